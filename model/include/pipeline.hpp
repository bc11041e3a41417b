// =============================================================================
// pipeline.hpp : correction, labeling, moments, records and markers
// =============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "estimator.hpp"
#include "formats.hpp"
#include "frame.hpp"

namespace readout {

// =============================================================================
// Correction
// =============================================================================

struct CorrectionSettings {
    uint16_t threshold = DEFAULT_THRESHOLD;  // THRESHOLD[11:0], unsigned
    uint16_t hit_level = DEFAULT_HIT_LEVEL;  // HIT_LEVEL[11:0], two's complement
    std::array<uint16_t, SENSOR_COLUMNS> offsets{};  // 10 bits per column

    // The common mode is rounded down, as the estimator's count limits were
    // tuned on it. Clear gives the round to nearest of release 1.0.
    bool round_down_common_mode = true;

    // Clear gives the correction and markers of release 1.0, without the list.
    bool hot_pixel_list = true;
};

// =============================================================================
// Hot-pixel list
// =============================================================================

constexpr int      HOT_PIXEL_WORDS = 256;
constexpr uint32_t HOT_PIXEL_END   = 0;

// word a(n) of entry n, the walk's shift-register order
uint8_t hot_pixel_next_word(uint8_t address);
uint8_t hot_pixel_word(int entry);

// list words in the layout of HOT_PIXEL_DATA, column within the stripe
uint32_t hot_pixel_entry(int row, int column);
uint32_t hot_pixel_commit(int half);

// HOT_PIXEL_ADDRESS of a stripe's word
uint32_t hot_pixel_address(int stripe, int word);

// Both halves of every stripe's list with list_half and pending. A reset
// changes none of it.
struct HotPixelTables {
    std::array<std::array<std::array<uint32_t, HOT_PIXEL_WORDS>, STRIPES>, 2> words{};  // [half][stripe][word]
    int  list_half = 0;
    bool pending   = false;

    // table write as the hold issues it
    void write(uint32_t address, uint32_t data);

    // swap when a commit is pending
    void frame_start();

    // entry n of a stripe's active list
    uint32_t active_entry(int stripe, int entry) const;
};

// walk of one frame over the active half, p = 256 once entry 255 has matched
struct HotPixelWalk {
    const HotPixelTables*    tables = nullptr;
    std::array<int, STRIPES> position{};

    // next pixel the stripe takes, p steps on a match
    bool take(int stripe, int row, int column);

    // OR of the stripes' list_open at frame_end
    bool open() const;
};

// HIT_LEVEL as a signed value
int hit_level_value(uint16_t hit_level);

// reciprocal table entry R[n] = floor((65536 + floor(n/2)) / n), n = 1..128
uint32_t common_mode_reciprocal(int n);

struct StripeCommonMode {
    int     count = 0;  // n, non-hit pixels
    int64_t sum   = 0;  // S, sum of d over them
    int     value = 0;  // cm
};

// a listed pixel adds nothing to n or S
StripeCommonMode stripe_common_mode(const int* offset_corrected, uint16_t hit_level, bool round_down = false,
                                    const bool* listed = nullptr);

// corrected value c of every column, and the foreground intensity (0 elsewhere)
struct CorrectedRow {
    uint16_t                             number = 0;
    std::array<int, SENSOR_COLUMNS>      value{};
    std::array<uint16_t, SENSOR_COLUMNS> intensity{};
    std::array<StripeCommonMode, STRIPES> common_mode{};
};

// The walk is used only with settings.hot_pixel_list set. A listed pixel keeps
// its c and gets intensity 0.
CorrectedRow              correct_row(const SensorRow& row, const CorrectionSettings& settings,
                                      HotPixelWalk* walk = nullptr);
std::vector<CorrectedRow> correct_frame(const SensorFrame& frame, const CorrectionSettings& settings,
                                        HotPixelWalk* walk = nullptr);

// =============================================================================
// Labeling and moments
// =============================================================================

// 8-connected set of foreground pixels over all 1024 columns, pixels in raster
// order (row, then column). Two rows are adjacent only when their numbers differ
// by one.
struct Blob {
    std::vector<BlobPixel> pixels;
    Moments                moments;
    bool                   tall = false;  // more than 512 rows, measured as oversized
};

std::vector<Blob> label_frame(const std::vector<CorrectedRow>& rows);

// sums of the first 1024 pixels in raster order, oversized past them
Moments accumulate_moments(const std::vector<BlobPixel>& pixels);

// =============================================================================
// Records and markers
// =============================================================================

struct PipelineSettings {
    CorrectionSettings correction;
    EstimatorSettings  estimator;
};

// register reset values, including the estimator's when it is linked
PipelineSettings default_pipeline_settings();

struct FrameResult {
    std::vector<ElectronRecord> records;  // canonical order
    FrameMarker                 marker;   // words 0 and 3 to 7 filled
    std::vector<Blob>           blobs;
};

// true when the library was built with the estimator
bool estimator_linked();

// Records and marker of one frame. A dropped frame gives no records. A blob of
// more than 1024 pixels or 512 rows gives no record and is counted in word 7.
FrameResult process_frame(const SensorFrame& frame, const PipelineSettings& settings);

// The same with the hot-pixel list when settings.correction.hot_pixel_list is
// set: the swap at frame_start, the walk, and list_half and list_open in the
// marker. A dropped frame takes no pixel and reports no open list. With the
// switch clear the tables are left alone and the result is that of
// process_frame above.
FrameResult process_frame(const SensorFrame& frame, const PipelineSettings& settings,
                          HotPixelTables& tables);

// marker of a frame from its records, without the estimator
FrameMarker frame_marker(const SensorFrame& frame, const std::vector<ElectronRecord>& records,
                         uint64_t oversized_blobs);

}  // namespace readout
