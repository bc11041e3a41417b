// =============================================================================
// accuracy.cpp : head accuracy on isolated tracks
// =============================================================================
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "chain.hpp"

using namespace readout;

namespace {

enum Cause { FOUND_NONE, NOT_PROFILE, WRONG_END, OFF_AXIS, ALONG_AXIS, CAUSES };

const char* CAUSE_NAME[CAUSES] = {"no blob", "box or centroid mode", "wrong end", "entry off the axis",
                                  "error along the axis"};

struct Miss {
    uint64_t seed;
    double length, entry_x, entry_y, head_x, head_y, error;
    Cause cause;
};

}  // namespace

int main(int argc, char** argv) {
    if (argc < 3) {
        std::printf("usage: accuracy FIRST_SEED LAST_SEED [DATE]\n");
        return 2;
    }
    uint64_t first = std::strtoull(argv[1], nullptr, 10);
    uint64_t last = std::strtoull(argv[2], nullptr, 10);
    std::string date = argc > 3 ? argv[3] : "not given";
    bool evaluation = first >= EVALUATION_SEED_FIRST && last <= EVALUATION_SEED_LAST;
    bool tuning = last <= TUNING_SEED_LAST;
    if (first > last || (!evaluation && !tuning)) {
        std::printf("accuracy: seeds must lie within one range\n");
        return 2;
    }

    EstimatorSettings settings = default_estimator_settings();
    long total = 0, hits = 0;
    long cause_count[CAUSES] = {};
    long length_total[7] = {}, length_hits[7] = {};
    std::vector<Miss> misses;

    for (uint64_t seed = first; seed <= last; ++seed) {
        study::IsolatedCase item = study::isolated_case(seed);
        const Track& track = item.track;
        int length_bin = std::min(6, static_cast<int>((track.length - 0.5) * 2));
        ++total;
        ++length_total[length_bin];

        Miss miss{seed, track.length, track.entry_x, track.entry_y, 0, 0, 99, FOUND_NONE};
        if (item.found) {
            EstimatorTrace trace;
            BlobEstimate estimate =
                estimate_blob_traced(item.blob.moments, item.blob.pixels, settings, &trace);
            miss.head_x = (estimate.x_q2 + 0.5) / 4;
            miss.head_y = (estimate.y_q2 + 0.5) / 4;
            miss.error = study::head_error(estimate, track);
            if (miss.error <= 0.5) {
                ++hits;
                ++length_hits[length_bin];
                continue;
            }

            // causes, first that applies
            double angle = (trace.sector + 0.5) * M_PI / 64;
            double ux = std::cos(angle), uy = std::sin(angle);
            const auto& m = item.blob.moments;
            double cx = static_cast<double>(m.s_ix) / m.s_i + 0.5;
            double cy = static_cast<double>(m.s_iy) / m.s_i + 0.5;
            double across = -(track.entry_x - cx) * uy + (track.entry_y - cy) * ux;
            bool travel_up = std::cos(track.direction) * ux + std::sin(track.direction) * uy > 0;
            if (trace.mode != EstimatorTrace::PROFILE)
                miss.cause = NOT_PROFILE;
            else if (trace.head_low != travel_up)
                miss.cause = WRONG_END;
            else if (std::fabs(across) > 0.5)
                miss.cause = OFF_AXIS;
            else
                miss.cause = ALONG_AXIS;
        }
        ++cause_count[miss.cause];
        misses.push_back(miss);
    }

    // -- report
    std::printf("Head accuracy on isolated tracks\n");
    std::printf("================================\n\n");
    std::printf("Command ``accuracy %s %s``, run on %s, with the reset values of the ESTIMATOR\n",
                argv[1], argv[2], date.c_str());
    std::printf("registers. Seeds %llu to %llu are %s seeds.\n\n",
                static_cast<unsigned long long>(first), static_cast<unsigned long long>(last),
                evaluation ? "evaluation" : "tuning");
    std::printf("Result\n------\n\n");
    std::printf("The following table gives the share of tracks whose head is within 0.5 pixel of\n");
    std::printf("the true entry point. The target is 90%%.\n\n");
    std::printf("==========  ==========  ==========\n");
    std::printf("Tracks      Hits        Share\n");
    std::printf("==========  ==========  ==========\n");
    std::printf("%-10ld  %-10ld  %.2f %%\n", total, hits, 100.0 * hits / total);
    std::printf("==========  ==========  ==========\n\n");

    std::printf("The following table gives the share by projected track length.\n\n");
    std::printf("============  ==========  ==========\n");
    std::printf("Length (px)   Tracks      Share\n");
    std::printf("============  ==========  ==========\n");
    for (int bin = 0; bin < 7; ++bin)
        std::printf("%.1f to %.1f    %-10ld  %.2f %%\n", 0.5 + bin * 0.5, 1.0 + bin * 0.5,
                    length_total[bin], length_total[bin] ? 100.0 * length_hits[bin] / length_total[bin] : 0.0);
    std::printf("============  ==========  ==========\n\n");

    std::printf("Misses\n------\n\n");
    std::printf("Each miss is given the first cause that applies, in the order of the table.\n\n");
    std::printf("=========================  ==========  ==========\n");
    std::printf("Cause                      Misses      Of tracks\n");
    std::printf("=========================  ==========  ==========\n");
    for (int cause = 0; cause < CAUSES; ++cause)
        std::printf("%-25s  %-10ld  %.2f %%\n", CAUSE_NAME[cause], cause_count[cause],
                    100.0 * cause_count[cause] / total);
    std::printf("=========================  ==========  ==========\n\n");

    std::printf("The following table lists the first 30 misses.\n\n");
    std::printf("=========  ======  ================  ================  ======  =========================\n");
    std::printf("Seed       Length  Entry             Head              Error   Cause\n");
    std::printf("=========  ======  ================  ================  ======  =========================\n");
    for (size_t i = 0; i < misses.size() && i < 30; ++i) {
        const Miss& miss = misses[i];
        std::printf("%-9llu  %-6.2f  %7.2f, %7.2f  %7.2f, %7.2f  %-6.2f  %s\n",
                    static_cast<unsigned long long>(miss.seed), miss.length, miss.entry_x, miss.entry_y,
                    miss.head_x, miss.head_y, miss.error, CAUSE_NAME[miss.cause]);
    }
    std::printf("=========  ======  ================  ================  ======  =========================\n");
    return 0;
}
