// =============================================================================
// frame.hpp : raw sensor frames as the pipeline receives them
// =============================================================================
#pragma once

#include <cstdint>
#include <vector>

#include "formats.hpp"

namespace readout {

struct SensorRow {
    uint16_t              number = 0;  // sensor row 0..1023
    std::vector<uint16_t> pixels;      // 1024 raw values, 4..1019
};

// pairing outcome, as the stripe sequencer reports it with frame_end
struct FrameStatus {
    bool     dropped        = false;
    bool     partial        = false;
    bool     left_missing   = false;
    bool     right_missing  = false;
    uint16_t first_lost_row = 0;
    bool     not_held       = false;  // the event sort held four older frames at its start
    bool     released_early = false;  // released at the event sort's lag limit
};

struct SensorFrame {
    uint32_t               number = 0;  // stripe frame counter
    std::vector<SensorRow> rows;        // increasing row numbers
    FrameStatus            status;
};

SensorRow blank_row(uint16_t number, uint16_t value);

}  // namespace readout
