// =============================================================================
// sensor_link.hpp : sensor lane encoder and reference decoder
// =============================================================================
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

#include "frame.hpp"

namespace readout {

constexpr int SIDE_LEFT  = 0;
constexpr int SIDE_RIGHT = 1;

// one row time: a frame sync or a pixel row with all 1024 columns
struct LinkRow {
    bool                  frame_sync = false;
    uint16_t              number     = 0;
    std::vector<uint16_t> pixels;
};

using LaneWords = std::array<std::vector<uint16_t>, LANES_PER_SIDE>;
using LaneBits  = std::array<std::vector<uint8_t>, LANES_PER_SIDE>;

struct LinkOptions {
    std::array<int, LANES_PER_SIDE> skew_bits{};  // lane delay, idle bits sent first
    uint8_t                         invert = 0;   // lane polarity, bit l for lane l
};

// =============================================================================
// Encoder
// =============================================================================

// frame sync row followed by the frame's pixel rows, for every frame
std::vector<LinkRow> link_rows(const std::vector<SensorFrame>& frames);

// sensor column of pixel word w on a lane
int lane_column(int side, int lane, int word);

std::array<uint16_t, ROW_WORDS> lane_row_words(const LinkRow& row, int side, int lane);
LaneWords encode_words(const std::vector<LinkRow>& rows, int side);
LaneBits  encode_bits(const std::vector<LinkRow>& rows, int side, const LinkOptions& options = {});

// Bit-serial source for a testbench. Each call of next() returns the next bit of
// every lane of the side, lane l in bit l, most significant word bit first. After
// the last row the lanes carry the 0101 idle pattern.
class LaneBitStream {
public:
    LaneBitStream(std::vector<LinkRow> rows, int side, const LinkOptions& options = {});

    uint8_t  next();
    bool     done() const;
    uint64_t bits_sent() const { return bit_count_; }
    size_t   row_times() const { return rows_.size(); }

private:
    uint8_t lane_bit(int lane, uint64_t count);

    std::vector<LinkRow> rows_;
    int                  side_;
    LinkOptions          options_;
    uint64_t             bit_count_ = 0;
    std::array<uint64_t, LANES_PER_SIDE>                        cached_row_;
    std::array<std::array<uint16_t, ROW_WORDS>, LANES_PER_SIDE> cache_{};
};

// =============================================================================
// Reference decoder
// =============================================================================

struct DecodedRow {
    bool                  frame_sync = false;
    bool                  error      = false;  // overhead or lane disagreement
    uint16_t              number     = 0;
    std::vector<uint16_t> pixels;              // the side's 512 columns
};

// Finds each lane's word boundary from its first sync sequence, aligns the lanes
// on it and decodes every complete row time that follows.
std::vector<DecodedRow> decode_side(const LaneBits& bits, uint8_t invert = 0);

// Joins the two sides row by row into frames, from the first frame sync on.
// A row with an error on either side ends the frame as partial.
std::vector<SensorFrame> assemble_frames(const std::vector<DecodedRow>& left,
                                         const std::vector<DecodedRow>& right,
                                         uint32_t first_number);

}  // namespace readout
