// =============================================================================
// pipeline.cpp : correction, labeling, moments, records and markers
// =============================================================================
#include "pipeline.hpp"

#include <algorithm>
#include <numeric>
#include <stdexcept>

namespace readout {

// =============================================================================
// Correction
// =============================================================================

int hit_level_value(uint16_t hit_level) {
    int value = hit_level & 0xFFF;
    return value >= 0x800 ? value - 0x1000 : value;
}

uint32_t common_mode_reciprocal(int n) {
    if (n < 1 || n > STRIPE_COLUMNS) throw std::out_of_range("common-mode count");
    return uint32_t((65536 + n / 2) / n);
}

StripeCommonMode stripe_common_mode(const int* offset_corrected, uint16_t hit_level, bool round_down,
                                    const bool* listed) {
    StripeCommonMode mode;
    int level = hit_level_value(hit_level);
    for (int i = 0; i < STRIPE_COLUMNS; ++i)
        if (offset_corrected[i] < level && !(listed && listed[i])) {
            ++mode.count;
            mode.sum += offset_corrected[i];
        }

    // floor shift of a signed product, as the RTL's arithmetic shift
    if (mode.count > 0) {
        int64_t product = mode.sum * int64_t(common_mode_reciprocal(mode.count)) + (round_down ? 0 : 32768);
        mode.value = int(product >= 0 ? product >> 16 : -((-product + 65535) >> 16));
    }
    return mode;
}

CorrectedRow correct_row(const SensorRow& row, const CorrectionSettings& settings, HotPixelWalk* walk) {
    if (row.pixels.size() != size_t(SENSOR_COLUMNS)) throw std::invalid_argument("row width");
    CorrectedRow out;
    out.number = row.number;

    std::array<int, SENSOR_COLUMNS> offset_corrected;
    for (int c = 0; c < SENSOR_COLUMNS; ++c)
        offset_corrected[c] = int(row.pixels[c] & 0x3FF) - int(settings.offsets[c] & 0x3FF);

    // listed flags in arrival order, column 0 to 127 of each stripe
    std::array<bool, SENSOR_COLUMNS> listed{};
    if (settings.hot_pixel_list && walk)
        for (int c = 0; c < SENSOR_COLUMNS; ++c)
            listed[c] = walk->take(c / STRIPE_COLUMNS, row.number, c % STRIPE_COLUMNS);

    int threshold = std::max(int(settings.threshold & 0xFFF), 1);
    for (int s = 0; s < STRIPES; ++s) {
        const int* d = offset_corrected.data() + s * STRIPE_COLUMNS;
        const bool* stripe_listed = listed.data() + s * STRIPE_COLUMNS;
        out.common_mode[s] = stripe_common_mode(d, settings.hit_level, settings.round_down_common_mode,
                                                stripe_listed);

        for (int i = 0; i < STRIPE_COLUMNS; ++i) {
            int column = s * STRIPE_COLUMNS + i;
            int corrected = d[i] - out.common_mode[s].value;
            out.value[column] = corrected;
            bool foreground = corrected >= threshold && !stripe_listed[i];
            out.intensity[column] = foreground ? uint16_t(std::min(corrected, 1023)) : 0;
        }
    }
    return out;
}

std::vector<CorrectedRow> correct_frame(const SensorFrame& frame, const CorrectionSettings& settings,
                                        HotPixelWalk* walk) {
    std::vector<CorrectedRow> rows;
    rows.reserve(frame.rows.size());
    for (const auto& row : frame.rows) rows.push_back(correct_row(row, settings, walk));
    return rows;
}

// =============================================================================
// Hot-pixel list
// =============================================================================

uint8_t hot_pixel_next_word(uint8_t address) {
    unsigned feedback = ((address >> 7) ^ (address >> 5) ^ (address >> 4) ^ (address >> 3)) & 1;
    if ((address & 0x7F) == 0) feedback ^= 1;
    return uint8_t((unsigned(address) << 1 | feedback) & 0xFF);
}

uint8_t hot_pixel_word(int entry) {
    if (entry < 0 || entry >= HOT_PIXEL_WORDS) throw std::out_of_range("hot-pixel entry");
    uint8_t address = 0;
    for (int n = 0; n < entry; ++n) address = hot_pixel_next_word(address);
    return address;
}

uint32_t hot_pixel_entry(int row, int column) {
    if (row < 0 || row >= SENSOR_ROWS || column < 0 || column >= STRIPE_COLUMNS)
        throw std::out_of_range("hot-pixel entry");
    return (1u << 17) | uint32_t(row) << 7 | uint32_t(column);
}

uint32_t hot_pixel_commit(int half) { return (1u << 16) | uint32_t(half & 1); }

uint32_t hot_pixel_address(int stripe, int word) {
    return uint32_t(stripe & 7) << 8 | uint32_t(word & 0xFF);
}

void HotPixelTables::write(uint32_t address, uint32_t data) {
    data &= 0x3FFFF;

    // commit, only when it names the shadow half
    if ((data >> 16) == 1) {
        if (int(data & 1) != list_half) pending = true;
        return;
    }

    // entry or end word into the shadow half
    words[1 - list_half][(address >> 8) & 7][address & 0xFF] = data;
    pending = false;
}

void HotPixelTables::frame_start() {
    if (!pending) return;
    list_half ^= 1;
    pending = false;
}

uint32_t HotPixelTables::active_entry(int stripe, int entry) const {
    return words[list_half][stripe][hot_pixel_word(entry)];
}

bool HotPixelWalk::take(int stripe, int row, int column) {
    int& p = position[stripe];
    if (p > HOT_PIXEL_WORDS - 1) return false;
    uint32_t head = tables->active_entry(stripe, p);
    uint32_t key = uint32_t(row) * STRIPE_COLUMNS + uint32_t(column);
    if (!(head >> 17 & 1) || (head & 0x1FFFF) != key) return false;
    ++p;
    return true;
}

bool HotPixelWalk::open() const {
    bool open = false;
    for (int s = 0; s < STRIPES; ++s)
        if (position[s] <= HOT_PIXEL_WORDS - 1) open |= bool(tables->active_entry(s, position[s]) >> 17 & 1);
    return open;
}

// =============================================================================
// Labeling and moments
// =============================================================================

namespace {

uint32_t find_root(std::vector<uint32_t>& parent, uint32_t node) {
    while (parent[node] != node) {
        parent[node] = parent[parent[node]];
        node = parent[node];
    }
    return node;
}

void join(std::vector<uint32_t>& parent, uint32_t a, uint32_t b) {
    a = find_root(parent, a);
    b = find_root(parent, b);
    if (a != b) parent[std::max(a, b)] = std::min(a, b);
}

}  // namespace

std::vector<Blob> label_frame(const std::vector<CorrectedRow>& rows) {
    const uint32_t width = SENSOR_COLUMNS;
    const uint32_t none = ~uint32_t(0);
    std::vector<uint32_t> parent(rows.size() * width, none);

    // union of each pixel with its left and upper three neighbours
    for (size_t r = 0; r < rows.size(); ++r)
        for (uint32_t c = 0; c < width; ++c) {
            if (rows[r].intensity[c] == 0) continue;
            uint32_t index = uint32_t(r * width + c);
            parent[index] = index;
            if (c > 0 && rows[r].intensity[c - 1]) join(parent, index, index - 1);
            if (r == 0 || rows[r - 1].number + 1 != rows[r].number) continue;
            for (int dc = -1; dc <= 1; ++dc) {
                int neighbour = int(c) + dc;
                if (neighbour < 0 || neighbour >= int(width)) continue;
                if (rows[r - 1].intensity[neighbour]) join(parent, index, uint32_t((r - 1) * width + neighbour));
            }
        }

    // blobs in order of their first pixel
    std::vector<Blob> blobs;
    std::vector<uint32_t> blob_of_root(parent.size(), none);
    for (size_t r = 0; r < rows.size(); ++r)
        for (uint32_t c = 0; c < width; ++c) {
            uint32_t index = uint32_t(r * width + c);
            if (parent[index] == none) continue;
            uint32_t root = find_root(parent, index);
            if (blob_of_root[root] == none) {
                blob_of_root[root] = uint32_t(blobs.size());
                blobs.emplace_back();
            }
            blobs[blob_of_root[root]].pixels.push_back(
                {uint16_t(c), rows[r].number, rows[r].intensity[c]});
        }

    for (auto& blob : blobs) {
        blob.moments = accumulate_moments(blob.pixels);
        uint16_t top = blob.pixels.front().y, bottom = blob.pixels.back().y;
        blob.tall = bottom - top + 1 > BLOB_HEIGHT_LIMIT;
    }
    return blobs;
}

Moments accumulate_moments(const std::vector<BlobPixel>& pixels) {
    Moments m;
    for (const auto& pixel : pixels) {
        if (m.n == uint32_t(BLOB_PIXEL_LIMIT)) {
            m.oversized = true;
            break;
        }
        uint64_t x = pixel.x, y = pixel.y, i = pixel.intensity;
        if (m.n == 0) {
            m.x_min = m.x_max = pixel.x;
            m.y_min = m.y_max = pixel.y;
        }
        m.x_min = std::min(m.x_min, pixel.x);
        m.x_max = std::max(m.x_max, pixel.x);
        m.y_min = std::min(m.y_min, pixel.y);
        m.y_max = std::max(m.y_max, pixel.y);
        ++m.n;
        m.s_i += i;
        m.s_ix += i * x;
        m.s_iy += i * y;
        m.s_ixx += i * x * x;
        m.s_iyy += i * y * y;
        m.s_ixy += i * x * y;
    }
    return m;
}

// =============================================================================
// Records and markers
// =============================================================================

bool estimator_linked() {
#ifdef READOUT_WITH_ESTIMATOR
    return true;
#else
    return false;
#endif
}

PipelineSettings default_pipeline_settings() {
    PipelineSettings settings;
#ifdef READOUT_WITH_ESTIMATOR
    settings.estimator = default_estimator_settings();
#endif
    return settings;
}

FrameMarker frame_marker(const SensorFrame& frame, const std::vector<ElectronRecord>& records,
                         uint64_t oversized_blobs) {
    FrameMarker marker;
    marker.frame_number = frame.number;
    marker.dropped = frame.status.dropped;
    marker.partial = frame.status.partial;
    marker.left_missing = frame.status.left_missing;
    marker.right_missing = frame.status.right_missing;
    marker.first_lost_row = frame.status.partial ? frame.status.first_lost_row : 0;
    marker.oversized_blobs = oversized_blobs;
    for (const auto& record : records) {
        marker.electrons += record.multiplicity;
        if (record.multiplicity > 1) ++marker.multiple_blobs;
    }
    return marker;
}

namespace {

FrameResult frame_result(const SensorFrame& frame, const PipelineSettings& settings, HotPixelWalk* walk) {
    FrameResult result;
    uint64_t oversized = 0;

    if (!frame.status.dropped) {
        result.blobs = label_frame(correct_frame(frame, settings.correction, walk));
        for (const auto& blob : result.blobs) {
            if (blob.moments.oversized || blob.tall) {
                ++oversized;
                continue;
            }
#ifdef READOUT_WITH_ESTIMATOR
            BlobEstimate estimate = estimate_blob(blob.moments, blob.pixels, settings.estimator);
            ElectronRecord record;
            record.x_q2 = estimate.x_q2;
            record.y_q2 = estimate.y_q2;
            record.intensity = estimate.intensity;
            record.frame = uint16_t(frame.number & 0xFFF);
            record.multiplicity = estimate.multiplicity;
            result.records.push_back(record);
#else
            throw std::runtime_error("the model was built without the estimator (model/src/estimator.cpp)");
#endif
        }
    }

    sort_records(result.records);
    result.marker = frame_marker(frame, result.records, oversized);
    return result;
}

// A frame that the event sort does not hold keeps only its number and the
// flag. Its blobs are still labeled, as the channels label them.
FrameResult held_or_not(FrameResult result, const SensorFrame& frame) {
    result.marker.released_early = frame.status.released_early && !frame.status.not_held;
    if (!frame.status.not_held) return result;
    result.records.clear();
    result.marker = FrameMarker{};
    result.marker.frame_number = frame.number;
    result.marker.not_held = true;
    return result;
}

}  // namespace

FrameResult process_frame(const SensorFrame& frame, const PipelineSettings& settings) {
    return held_or_not(frame_result(frame, settings, nullptr), frame);
}

FrameResult process_frame(const SensorFrame& frame, const PipelineSettings& settings,
                          HotPixelTables& tables) {
    if (!settings.correction.hot_pixel_list) return held_or_not(frame_result(frame, settings, nullptr), frame);

    tables.frame_start();
    HotPixelWalk walk;
    walk.tables = &tables;
    FrameResult result = frame_result(frame, settings, &walk);

    // half and flag as the sort takes them with frame_end, the flag 0 in a
    // dropped frame, which brings no pixel
    result.marker.list_half = tables.list_half != 0;
    result.marker.list_open = !frame.status.dropped && walk.open();
    return held_or_not(result, frame);
}

}  // namespace readout
