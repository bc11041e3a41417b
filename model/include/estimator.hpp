// =============================================================================
// estimator.hpp : blob moments and the head estimator
// =============================================================================
#pragma once

#include <cstdint>
#include <vector>

namespace readout {

// one foreground pixel of a blob, global sensor coordinates
struct BlobPixel {
    uint16_t x;          // column 0..1023
    uint16_t y;          // row 0..1023
    uint16_t intensity;  // corrected value 1..1023
};

// exact integer sums, layout of the moment record in the specification
struct Moments {
    uint32_t n = 0;
    uint16_t x_min = 0, x_max = 0, y_min = 0, y_max = 0;
    uint64_t s_i = 0, s_ix = 0, s_iy = 0, s_ixx = 0, s_iyy = 0, s_ixy = 0;
    bool oversized = false;
};

// register-settable estimator parameters, defaults are the reset values
struct EstimatorSettings {
    uint32_t words[6] = {0, 0, 0, 0, 0, 0};  // ESTIMATOR registers 0x0048..0x005C
};

EstimatorSettings default_estimator_settings();

struct BlobEstimate {
    uint16_t x_q2;          // head column, unsigned 10.2
    uint16_t y_q2;          // head row, unsigned 10.2
    uint16_t intensity;     // summed intensity, saturating at 4095
    uint8_t  multiplicity;  // k, 1..7
};

// moments of a pixel list, as the labeler accumulates them
Moments moments_of(const std::vector<BlobPixel>& pixels);

// the result must not depend on the order of pixels
BlobEstimate estimate_blob(const Moments& moments, const std::vector<BlobPixel>& pixels,
                           const EstimatorSettings& settings);

}  // namespace readout
