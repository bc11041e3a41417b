// =============================================================================
// chain.hpp : correction, labeling and truth for the studies
// =============================================================================
#pragma once

#include <cstdint>
#include <vector>

#include "estimator.hpp"
#include "tracks.hpp"

namespace study {

constexpr int THRESHOLD = 15;
constexpr int HIT_LEVEL = 15;
constexpr int STRIPE    = 128;

struct Blob {
    std::vector<readout::BlobPixel> pixels;  // raster order
    readout::Moments moments;
    std::vector<int> electrons;              // tracks that belong to the blob
};

struct Labeled {
    std::vector<Blob> blobs;
    std::vector<int> blob_of_track;          // -1 when the track belongs to no blob
};

// one isolated track through the chain
struct IsolatedCase {
    uint64_t seed = 0;
    readout::Track track;   // deposits dropped
    bool found = false;     // the track belongs to a blob
    Blob blob;
};

IsolatedCase isolated_case(uint64_t seed);

// a hit when the quarter-pixel cell centre is within 0.5 pixel of the entry
double head_error(const readout::BlobEstimate& estimate, const readout::Track& track);

Labeled correct_and_label(const readout::Frame& frame, int threshold = THRESHOLD,
                          int hit_level = HIT_LEVEL);

}  // namespace study
