// =============================================================================
// case_file.hpp : text case files and their expected output
// =============================================================================
#pragma once

#include <cstdint>
#include <iosfwd>
#include <stdexcept>
#include <string>
#include <vector>

#include "counting.hpp"
#include "frame.hpp"
#include "pipeline.hpp"

namespace readout {

class CaseError : public std::runtime_error {
public:
    CaseError(const std::string& source, int line, const std::string& message)
        : std::runtime_error(source + ":" + std::to_string(line) + ": " + message) {}
};

// noiseless signal of one placed electron in one pixel, before the clip to the rows
struct PlacedDeposit {
    int    x;
    int    y;
    double signal;
};

// electron placed by an electron, electrons, dose, track or tracks line
struct PlacedElectron {
    double x      = 0;
    double y      = 0;
    double energy = 0;
    bool   track  = false;
    std::vector<PlacedDeposit> deposits;
};

#ifdef READOUT_WITH_TRACKS
struct Track;

// the placed electron of a track of the track model
PlacedElectron placed_track(const Track& track);
#endif

// one frame of a case with the settings in force when it was read
struct CaseFrame {
    SensorFrame      frame;
    PipelineSettings settings;
    uint64_t         timestamp = 0;
    uint16_t         scan      = 0;
    std::vector<PlacedElectron> electrons;  // in the order they were placed
};

// HOT_PIXEL_DATA write of a case: before case frame `frame`, inside it once
// row `row` has been sent, while the stripe domain is held in reset (never
// applied), or in sys_clk cycle `cycle` after the release of a stripe reset
struct HotPixelWrite {
    enum class When { before, row, reset, release };
    When     when    = When::before;
    int      frame   = 0;
    int      row     = 0;
    int      cycle   = 0;
    uint32_t address = 0;  // HOT_PIXEL_ADDRESS
    uint32_t data    = 0;  // HOT_PIXEL_DATA
    int      line    = 0;
};

struct Case {
    std::vector<CaseFrame> frames;
    std::vector<HotPixelWrite> hot_pixel_writes;  // in case order
    bool                   counting = false;
    CountingSettings       counting_settings;
    bool                   event = false;
};

Case parse_case(std::istream& input, const std::string& source);
Case read_case(const std::string& path);

// expected records, markers and fraction words as text
void write_expected(const Case& test_case, std::ostream& out);

// raw rows as text, one line per row
void write_raw(const Case& test_case, std::ostream& out);

}  // namespace readout
