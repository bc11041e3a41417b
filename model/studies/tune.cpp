// =============================================================================
// tune.cpp : head-fit settings search on tuning seeds
// =============================================================================
#include <cstdio>
#include <cstdlib>
#include <vector>

#include "chain.hpp"

using namespace readout;

namespace {

struct Fit {
    uint32_t variance, gain, edge_weight, edge_level, min_pixels;
    int32_t bias;
};

EstimatorSettings settings_of(const Fit& fit) {
    EstimatorSettings settings = default_estimator_settings();
    settings.words[3] = (static_cast<uint32_t>(fit.bias & 0xFF) << 24) | (fit.gain << 16) |
                        (fit.variance << 8) | (settings.words[3] & 0xFF);
    settings.words[4] = (fit.edge_level << 16) | (fit.min_pixels << 8) | fit.edge_weight;
    return settings;
}

double hit_share(const std::vector<study::IsolatedCase>& cases, const Fit& fit) {
    EstimatorSettings settings = settings_of(fit);
    int hits = 0;
    for (const auto& item : cases) {
        if (!item.found) continue;
        BlobEstimate estimate = estimate_blob(item.blob.moments, item.blob.pixels, settings);
        if (study::head_error(estimate, item.track) <= 0.5) ++hits;
    }
    return static_cast<double>(hits) / cases.size();
}

}  // namespace

int main(int argc, char** argv) {
    uint64_t first = TUNING_SEED_FIRST;
    uint64_t last = argc > 1 ? std::strtoull(argv[1], nullptr, 10) : 20000;
    if (last > TUNING_SEED_LAST) {
        std::printf("tune: seed %llu is outside the tuning range\n", static_cast<unsigned long long>(last));
        return 1;
    }

    std::vector<study::IsolatedCase> cases;
    for (uint64_t seed = first; seed <= last; ++seed) cases.push_back(study::isolated_case(seed));

    // coordinate search from the reset values
    Fit best{DEFAULT_VARIANCE, DEFAULT_GAIN, DEFAULT_EDGE_WEIGHT, DEFAULT_EDGE_LEVEL,
             DEFAULT_MIN_PIXELS, static_cast<int8_t>(DEFAULT_BIAS)};
    double best_share = hit_share(cases, best);
    std::printf("start %.4f\n", best_share);
    for (int round = 0; round < 3; ++round) {
        for (int parameter = 0; parameter < 6; ++parameter) {
            for (int value = 0; value < 256; ++value) {
                Fit trial = best;
                switch (parameter) {
                    case 0: trial.variance = value; break;
                    case 1: trial.gain = value; break;
                    case 2: if (value > 16) continue; trial.edge_weight = value; break;
                    case 3: trial.edge_level = value; break;
                    case 4: if (value > 15) continue; trial.min_pixels = value; break;
                    case 5: trial.bias = value - 128; break;
                }
                double share = hit_share(cases, trial);
                if (share > best_share) {
                    best_share = share;
                    best = trial;
                }
            }
            std::printf("round %d parameter %d: variance %u gain %u edge weight %u edge level %u "
                        "min pixels %u bias %d share %.4f\n",
                        round, parameter, best.variance, best.gain, best.edge_weight, best.edge_level,
                        best.min_pixels, best.bias, best_share);
        }
    }
    std::printf("seeds %llu to %llu, %zu tracks\n", static_cast<unsigned long long>(first),
                static_cast<unsigned long long>(last), cases.size());
    return 0;
}
