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

    // The RTL rounds the common mode to nearest. The estimator's count limits
    // were tuned on a common mode rounded down, which this switch gives. Off
    // by default, so the model stays equal to the RTL.
    bool round_down_common_mode = false;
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

StripeCommonMode stripe_common_mode(const int* offset_corrected, uint16_t hit_level, bool round_down = false);

// corrected value c of every column, and the foreground intensity (0 elsewhere)
struct CorrectedRow {
    uint16_t                             number = 0;
    std::array<int, SENSOR_COLUMNS>      value{};
    std::array<uint16_t, SENSOR_COLUMNS> intensity{};
    std::array<StripeCommonMode, STRIPES> common_mode{};
};

CorrectedRow              correct_row(const SensorRow& row, const CorrectionSettings& settings);
std::vector<CorrectedRow> correct_frame(const SensorFrame& frame, const CorrectionSettings& settings);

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

// marker of a frame from its records, without the estimator
FrameMarker frame_marker(const SensorFrame& frame, const std::vector<ElectronRecord>& records,
                         uint64_t oversized_blobs);

}  // namespace readout
