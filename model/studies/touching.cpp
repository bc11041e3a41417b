// =============================================================================
// touching.cpp : multiplicity of touching tracks at the rated dose
// =============================================================================
#include <algorithm>
#include <array>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "chain.hpp"

using namespace readout;

namespace {

constexpr double RATED_DOSE = 0.0191;

struct Sample {
    uint32_t intensity, pixels, electrons;
    readout::Moments moments;
    std::vector<BlobPixel> blob_pixels;
};

uint32_t score_of(const Sample& sample, uint32_t count_weight) {
    return std::min<uint32_t>(sample.intensity + ((count_weight * sample.pixels) >> 2), 0xFFFF);
}

// limits chosen one after the other, each the best split of what is left above the last
std::vector<uint32_t> choose_limits(const std::vector<Sample>& samples, uint32_t count_weight, long& right) {
    constexpr int STEPS = 8192 / 8 + 1;
    std::vector<std::array<long, 9>> histogram(STEPS + 1);
    for (const auto& sample : samples) {
        uint32_t step = std::min<uint32_t>(score_of(sample, count_weight) / 8, STEPS);
        ++histogram[step][std::min<uint32_t>(sample.electrons, 8)];
    }

    std::vector<uint32_t> limits;
    uint32_t floor_step = 0;
    for (uint32_t k = 1; k <= 6; ++k) {
        long below_k = 0, above_more = 0;
        for (uint32_t step = floor_step; step <= STEPS; ++step)
            for (uint32_t e = k + 1; e <= 8; ++e) above_more += histogram[step][e];
        long best = -1;
        uint32_t best_step = floor_step;
        for (uint32_t step = floor_step; step <= STEPS; ++step) {
            long good = below_k + above_more;
            if (good > best) {
                best = good;
                best_step = step;
            }
            below_k += histogram[step][k];
            for (uint32_t e = k + 1; e <= 8; ++e) above_more -= histogram[step][e];
        }
        limits.push_back(best_step * 8);
        floor_step = best_step;
    }

    right = 0;
    for (const auto& sample : samples) {
        uint32_t score = score_of(sample, count_weight), k = 1;
        for (uint32_t limit : limits) k += score >= limit;
        right += sample.electrons == k;
    }
    return limits;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 4) {
        std::printf("usage: touching tune|evaluate FIRST_SEED LAST_SEED [DATE]\n");
        return 2;
    }
    bool tune = std::strcmp(argv[1], "tune") == 0;
    uint64_t first = std::strtoull(argv[2], nullptr, 10);
    uint64_t last = std::strtoull(argv[3], nullptr, 10);
    std::string date = argc > 4 ? argv[4] : "not given";
    bool evaluation = first >= EVALUATION_SEED_FIRST && last <= EVALUATION_SEED_LAST;
    if (first > last || (tune && last > TUNING_SEED_LAST) || (!tune && !evaluation)) {
        std::printf("touching: tune takes tuning seeds and evaluate takes evaluation seeds\n");
        return 2;
    }

    // -- blobs of flood frames
    std::vector<Sample> samples;
    long electrons = 0, lost = 0;
    for (uint64_t seed = first; seed <= last; ++seed) {
        Frame frame = flood_frame(seed, RATED_DOSE);
        study::Labeled labeled = study::correct_and_label(frame);
        electrons += static_cast<long>(frame.tracks.size());
        for (int blob : labeled.blob_of_track) lost += blob < 0;
        for (auto& blob : labeled.blobs) {
            Sample sample{static_cast<uint32_t>(blob.moments.s_i), blob.moments.n,
                          static_cast<uint32_t>(blob.electrons.size()), blob.moments, {}};
            if (!tune) sample.blob_pixels = std::move(blob.pixels);
            samples.push_back(std::move(sample));
        }
    }

    if (tune) {
        long best_right = -1;
        uint32_t best_weight = 0;
        std::vector<uint32_t> best_limits;
        for (uint32_t weight = 0; weight <= 255; weight += 5) {
            long right;
            std::vector<uint32_t> limits = choose_limits(samples, weight, right);
            std::printf("count weight %2u: right %ld of %zu, limits", weight, right, samples.size());
            for (uint32_t limit : limits) std::printf(" %u", limit);
            std::printf("\n");
            if (right > best_right) {
                best_right = right;
                best_weight = weight;
                best_limits = limits;
            }
        }
        std::printf("best count weight %u, limits", best_weight);
        for (uint32_t limit : best_limits) std::printf(" %u", limit);
        std::printf(", seeds %llu to %llu\n", static_cast<unsigned long long>(first),
                    static_cast<unsigned long long>(last));
        return 0;
    }

    // -- confusion of true electrons against k
    EstimatorSettings settings = default_estimator_settings();
    long table[9][8] = {};
    long estimated = 0, truth = 0, right = 0, blobs_above_one = 0;
    for (const auto& sample : samples) {
        BlobEstimate estimate = estimate_blob(sample.moments, sample.blob_pixels, settings);
        int row = std::min<uint32_t>(sample.electrons, 8);
        ++table[row][estimate.multiplicity];
        estimated += estimate.multiplicity;
        truth += sample.electrons;
        right += sample.electrons == estimate.multiplicity;
        blobs_above_one += sample.electrons > 1;
    }

    std::printf("Multiplicity of touching tracks\n");
    std::printf("===============================\n\n");
    std::printf("Command ``touching evaluate %s %s``, run on %s, with the reset values of the\n",
                argv[2], argv[3], date.c_str());
    std::printf("ESTIMATOR registers. Seeds %llu to %llu are evaluation seeds, one flood frame each\n",
                static_cast<unsigned long long>(first), static_cast<unsigned long long>(last));
    std::printf("at %.4f electrons per pixel.\n\n", RATED_DOSE);
    std::printf("Summary\n-------\n\n");
    std::printf("The following table gives the totals.\n\n");
    std::printf("=====================================  ==========\n");
    std::printf("Quantity                               Value\n");
    std::printf("=====================================  ==========\n");
    std::printf("electrons generated                    %ld\n", electrons);
    std::printf("electrons in no blob                   %ld\n", lost);
    std::printf("blobs                                  %zu\n", samples.size());
    std::printf("blobs with more than one electron      %ld\n", blobs_above_one);
    std::printf("blobs with k equal to the truth        %.2f %%\n", 100.0 * right / samples.size());
    std::printf("sum of k over electrons in blobs       %.4f\n", static_cast<double>(estimated) / truth);
    std::printf("=====================================  ==========\n\n");
    std::printf("Confusion\n---------\n\n");
    std::printf("The following table gives the number of blobs by true electron count (rows, 8\n");
    std::printf("stands for 8 or more) and estimated k (columns).\n\n");
    std::printf("=====  ========  ========  ========  ========  ========  ========  ========\n");
    std::printf("True   k=1       k=2       k=3       k=4       k=5       k=6       k=7\n");
    std::printf("=====  ========  ========  ========  ========  ========  ========  ========\n");
    for (int row = 0; row <= 8; ++row) {
        long sum = 0;
        for (int k = 1; k <= 7; ++k) sum += table[row][k];
        if (sum == 0) continue;
        std::printf("%-5d", row);
        for (int k = 1; k <= 7; ++k) std::printf("  %-8ld", table[row][k]);
        std::printf("\n");
    }
    std::printf("=====  ========  ========  ========  ========  ========  ========  ========\n");
    return 0;
}
