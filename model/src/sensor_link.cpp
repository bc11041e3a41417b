// =============================================================================
// sensor_link.cpp : sensor lane encoder and reference decoder
// =============================================================================
#include "sensor_link.hpp"

#include <algorithm>
#include <stdexcept>
#include <string>

namespace readout {

// =============================================================================
// Encoder
// =============================================================================

std::vector<LinkRow> link_rows(const std::vector<SensorFrame>& frames) {
    std::vector<LinkRow> rows;
    for (const auto& frame : frames) {
        LinkRow sync;
        sync.frame_sync = true;
        rows.push_back(sync);

        for (const auto& row : frame.rows) {
            LinkRow pixel_row;
            pixel_row.number = row.number;
            pixel_row.pixels = row.pixels;
            rows.push_back(std::move(pixel_row));
        }
    }
    return rows;
}

int lane_column(int side, int lane, int word) {
    return side * SIDE_COLUMNS + lane * COLUMNS_PER_LANE + word;
}

std::array<uint16_t, ROW_WORDS> lane_row_words(const LinkRow& row, int side, int lane) {
    if (side != SIDE_LEFT && side != SIDE_RIGHT) throw std::out_of_range("side");
    if (lane < 0 || lane >= LANES_PER_SIDE) throw std::out_of_range("lane");

    std::array<uint16_t, ROW_WORDS> words;
    words.fill(TRAINING_WORD);
    words[0] = SYNC_WORD_0;
    words[1] = SYNC_WORD_1;
    words[2] = SYNC_WORD_2;

    if (row.frame_sync) {
        words[3] = CODE_FRAME;
        words[4] = ROW_NUMBER_BASE;
        words[5] = ROW_NUMBER_BASE;
        return words;
    }

    if (row.number >= SENSOR_ROWS) throw std::out_of_range("row number");
    if (row.pixels.size() != size_t(SENSOR_COLUMNS)) throw std::invalid_argument("row width");
    words[3] = CODE_ROW;
    words[4] = uint16_t(ROW_NUMBER_BASE + (row.number >> 5));
    words[5] = uint16_t(ROW_NUMBER_BASE + (row.number & 0x1F));

    for (int w = 0; w < COLUMNS_PER_LANE; ++w) {
        uint16_t value = row.pixels[lane_column(side, lane, w)];
        if (value < PIXEL_MIN || value > PIXEL_MAX)
            throw std::out_of_range("pixel value " + std::to_string(value) + " outside 4..1019");
        words[ROW_OVERHEAD_WORDS + w] = value;
    }
    return words;
}

LaneWords encode_words(const std::vector<LinkRow>& rows, int side) {
    LaneWords lanes;
    for (const auto& row : rows)
        for (int lane = 0; lane < LANES_PER_SIDE; ++lane) {
            auto words = lane_row_words(row, side, lane);
            lanes[lane].insert(lanes[lane].end(), words.begin(), words.end());
        }
    return lanes;
}

LaneBits encode_bits(const std::vector<LinkRow>& rows, int side, const LinkOptions& options) {
    LaneBitStream stream(rows, side, options);
    LaneBits lanes;
    uint64_t total = uint64_t(rows.size()) * ROW_WORDS * LINK_WORD_BITS;
    int longest_skew = 0;
    for (int skew : options.skew_bits) longest_skew = std::max(longest_skew, skew);

    for (uint64_t i = 0; i < total + uint64_t(longest_skew); ++i) {
        uint8_t bits = stream.next();
        for (int lane = 0; lane < LANES_PER_SIDE; ++lane) lanes[lane].push_back((bits >> lane) & 1);
    }
    return lanes;
}

LaneBitStream::LaneBitStream(std::vector<LinkRow> rows, int side, const LinkOptions& options)
    : rows_(std::move(rows)), side_(side), options_(options) {
    cached_row_.fill(~uint64_t(0));
    if (side != SIDE_LEFT && side != SIDE_RIGHT) throw std::out_of_range("side");
    for (int skew : options_.skew_bits)
        if (skew < 0) throw std::out_of_range("negative lane skew");
}

uint8_t LaneBitStream::lane_bit(int lane, uint64_t count) {
    const uint64_t row_bits = uint64_t(ROW_WORDS) * LINK_WORD_BITS;
    uint64_t skew = uint64_t(options_.skew_bits[lane]);

    // idle bits continue the training word, 0 first, so 0101 before and after
    if (count < skew) return uint8_t(count & 1);
    uint64_t position = count - skew;
    uint64_t row = position / row_bits;
    if (row >= rows_.size()) return uint8_t(position & 1);

    if (cached_row_[lane] != row) {
        cache_[lane] = lane_row_words(rows_[row], side_, lane);
        cached_row_[lane] = row;
    }
    uint64_t offset = position % row_bits;
    uint16_t word = cache_[lane][offset / LINK_WORD_BITS];
    return uint8_t((word >> (LINK_WORD_BITS - 1 - offset % LINK_WORD_BITS)) & 1);
}

uint8_t LaneBitStream::next() {
    uint8_t bits = 0;
    for (int lane = 0; lane < LANES_PER_SIDE; ++lane) {
        uint8_t bit = lane_bit(lane, bit_count_);
        if ((options_.invert >> lane) & 1) bit ^= 1;
        bits |= uint8_t(bit << lane);
    }
    ++bit_count_;
    return bits;
}

bool LaneBitStream::done() const {
    const uint64_t row_bits = uint64_t(ROW_WORDS) * LINK_WORD_BITS;
    uint64_t longest_skew = 0;
    for (int skew : options_.skew_bits) longest_skew = std::max<uint64_t>(longest_skew, uint64_t(skew));
    return bit_count_ >= rows_.size() * row_bits + longest_skew;
}

// =============================================================================
// Reference decoder
// =============================================================================

namespace {

// first bit of the first 30-bit sync sequence, or -1
long find_sync(const std::vector<uint8_t>& bits, uint8_t invert, size_t from) {
    const int ones = LINK_WORD_BITS, zeros = 2 * LINK_WORD_BITS;
    for (size_t start = from; start + ones + zeros <= bits.size(); ++start) {
        bool match = true;
        for (int i = 0; i < ones + zeros && match; ++i)
            match = uint8_t(bits[start + i] ^ invert) == (i < ones ? 1 : 0);
        if (match) return long(start);
    }
    return -1;
}

uint16_t read_word(const std::vector<uint8_t>& bits, size_t start, uint8_t invert) {
    uint16_t word = 0;
    for (int i = 0; i < LINK_WORD_BITS; ++i) word = uint16_t((word << 1) | (bits[start + i] ^ invert));
    return word;
}

}  // namespace

std::vector<DecodedRow> decode_side(const LaneBits& bits, uint8_t invert) {
    const size_t row_bits = size_t(ROW_WORDS) * LINK_WORD_BITS;
    std::array<long, LANES_PER_SIDE> start{};
    size_t rows = ~size_t(0);

    for (int lane = 0; lane < LANES_PER_SIDE; ++lane) {
        start[lane] = find_sync(bits[lane], uint8_t((invert >> lane) & 1), 0);
        if (start[lane] < 0) return {};
        rows = std::min(rows, (bits[lane].size() - size_t(start[lane])) / row_bits);
    }

    std::vector<DecodedRow> decoded;
    for (size_t r = 0; r < rows; ++r) {
        DecodedRow row;
        row.pixels.assign(SIDE_COLUMNS, 0);
        std::array<uint16_t, ROW_WORDS> reference{};

        for (int lane = 0; lane < LANES_PER_SIDE; ++lane) {
            uint8_t lane_invert = uint8_t((invert >> lane) & 1);
            size_t base = size_t(start[lane]) + r * row_bits;
            std::array<uint16_t, ROW_WORDS> words;
            for (int w = 0; w < ROW_WORDS; ++w)
                words[w] = read_word(bits[lane], base + size_t(w) * LINK_WORD_BITS, lane_invert);

            bool overhead_ok = words[0] == SYNC_WORD_0 && words[1] == SYNC_WORD_1 &&
                               words[2] == SYNC_WORD_2 &&
                               (words[3] == CODE_ROW || words[3] == CODE_FRAME) &&
                               (words[4] & 0x3E0) == ROW_NUMBER_BASE &&
                               (words[5] & 0x3E0) == ROW_NUMBER_BASE;
            for (int w = 6; w < ROW_OVERHEAD_WORDS; ++w) overhead_ok = overhead_ok && words[w] == TRAINING_WORD;
            if (!overhead_ok) row.error = true;

            if (lane == 0) {
                reference = words;
            } else {
                for (int w = 3; w < 6; ++w)
                    if (words[w] != reference[w]) row.error = true;
            }

            for (int w = 0; w < COLUMNS_PER_LANE; ++w)
                row.pixels[lane * COLUMNS_PER_LANE + w] = words[ROW_OVERHEAD_WORDS + w];
        }

        row.frame_sync = reference[3] == CODE_FRAME;
        row.number = uint16_t(((reference[4] & 0x1F) << 5) | (reference[5] & 0x1F));
        if (row.frame_sync) row.pixels.clear();
        decoded.push_back(std::move(row));
    }
    return decoded;
}

std::vector<SensorFrame> assemble_frames(const std::vector<DecodedRow>& left,
                                         const std::vector<DecodedRow>& right,
                                         uint32_t first_number) {
    std::vector<SensorFrame> frames;
    size_t rows = std::min(left.size(), right.size());
    bool in_frame = false;
    bool lost = false;

    for (size_t r = 0; r < rows; ++r) {
        const DecodedRow& a = left[r];
        const DecodedRow& b = right[r];
        bool sync = a.frame_sync && b.frame_sync && !a.error && !b.error;

        if (sync) {
            SensorFrame frame;
            frame.number = first_number + uint32_t(frames.size());
            frames.push_back(std::move(frame));
            in_frame = true;
            lost = false;
            continue;
        }
        if (!in_frame || lost) continue;

        SensorFrame& frame = frames.back();
        if (a.error || b.error || a.frame_sync || b.frame_sync || a.number != b.number) {
            frame.status.partial = true;
            frame.status.first_lost_row = a.number;
            lost = true;
            continue;
        }

        SensorRow row;
        row.number = a.number;
        row.pixels = a.pixels;
        row.pixels.insert(row.pixels.end(), b.pixels.begin(), b.pixels.end());
        frame.rows.push_back(std::move(row));
    }
    return frames;
}

}  // namespace readout
