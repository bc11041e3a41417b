// =============================================================================
// tb_estimator_core.cpp : estimator_core records against estimate_blob
// =============================================================================
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "Vestimator_core.h"
#include "chain.hpp"
#include "estimator.hpp"
#include "tracks.hpp"
#include "verilated.h"

using namespace readout;

namespace {

struct Blob {
    Moments moments;
    std::vector<BlobPixel> pixels;
    EstimatorSettings settings;
    uint16_t frame;
    uint64_t expected;
    std::string origin;
};

int passed = 0, failed = 0;

void report(bool good, const std::string& what) {
    if (good) {
        ++passed;
        return;
    }
    ++failed;
    if (failed <= 12) std::printf("FAIL %s\n", what.c_str());
}

uint64_t record_of(const BlobEstimate& estimate, uint16_t frame) {
    return (uint64_t{estimate.x_q2} << 52) | (uint64_t{estimate.y_q2} << 40) |
           (uint64_t{estimate.intensity} << 28) | (uint64_t{frame & 0xFFFu} << 16) | estimate.multiplicity;
}

// moment record bits, layout of the specification
void pack_moments(const Moments& m, uint32_t* words) {
    std::memset(words, 0, 8 * sizeof(uint32_t));
    auto put = [&](int lsb, int width, uint64_t value) {
        for (int bit = 0; bit < width; ++bit)
            if ((value >> bit) & 1) words[(lsb + bit) / 32] |= 1u << ((lsb + bit) % 32);
    };
    put(0, 11, m.n);
    put(11, 10, m.x_min);
    put(21, 10, m.x_max);
    put(31, 10, m.y_min);
    put(41, 10, m.y_max);
    put(51, 20, m.s_i);
    put(71, 30, m.s_ix);
    put(101, 30, m.s_iy);
    put(131, 40, m.s_ixx);
    put(171, 40, m.s_iyy);
    put(211, 40, m.s_ixy);
    put(251, 1, m.oversized);
}

// -- blob sources
std::vector<BlobPixel> random_blob(TrackRandom& random, int span, int count, int intensity_max) {
    int width = 1 + static_cast<int>(random.uniform() * span);
    int height = 1 + static_cast<int>(random.uniform() * span);
    int x0 = static_cast<int>(random.uniform() * (1025 - width));
    int y0 = static_cast<int>(random.uniform() * (1025 - height));
    if (random.uniform() < 0.1) x0 = random.uniform() < 0.5 ? 0 : 1024 - width;
    if (random.uniform() < 0.1) y0 = random.uniform() < 0.5 ? 0 : 1024 - height;
    std::vector<int> cells(width * height);
    for (int i = 0; i < width * height; ++i) cells[i] = i;
    for (int i = width * height - 1; i > 0; --i)
        std::swap(cells[i], cells[static_cast<int>(random.uniform() * (i + 1))]);
    count = std::max(1, std::min(count, width * height));
    std::vector<BlobPixel> pixels;
    for (int i = 0; i < count; ++i)
        pixels.push_back({static_cast<uint16_t>(x0 + cells[i] % width), static_cast<uint16_t>(y0 + cells[i] / width),
                          static_cast<uint16_t>(1 + static_cast<int>(random.uniform() * intensity_max))});
    return pixels;
}

EstimatorSettings random_settings(TrackRandom& random) {
    EstimatorSettings settings;
    for (auto& word : settings.words) word = static_cast<uint32_t>(random.next());
    if (random.uniform() < 0.5) settings.words[4] &= 0xFF0F0F;
    return settings;
}

}  // namespace

int main(int argc, char** argv) {
    bool plant = argc > 1 && std::strcmp(argv[1], "--break") == 0;
    TrackRandom random(0x65737469ULL);
    EstimatorSettings defaults = default_estimator_settings();
    std::vector<Blob> blobs;

    auto add = [&](std::vector<BlobPixel> pixels, const std::string& origin, bool any_settings) {
        Blob blob;
        blob.moments = moments_of(pixels);
        blob.settings = any_settings && random.uniform() < 0.3 ? random_settings(random) : defaults;
        blob.frame = static_cast<uint16_t>(random.next() & 0xFFF);
        blob.expected = record_of(estimate_blob(blob.moments, pixels, blob.settings), blob.frame);
        for (size_t i = pixels.size(); i > 1; --i)
            std::swap(pixels[i - 1], pixels[static_cast<size_t>(random.uniform() * i)]);
        blob.pixels = std::move(pixels);
        blob.origin = origin;
        blobs.push_back(std::move(blob));
    };

    // =========================================================================
    // Model properties
    // =========================================================================

    // -- pixel order does not change the estimate
    for (int i = 0; i < 2000; ++i) {
        std::vector<BlobPixel> pixels = random_blob(random, 8, 1 + static_cast<int>(random.uniform() * 30), 200);
        Moments m = moments_of(pixels);
        BlobEstimate first = estimate_blob(m, pixels, defaults);
        std::reverse(pixels.begin(), pixels.end());
        BlobEstimate second = estimate_blob(m, pixels, defaults);
        report(record_of(first, 0) == record_of(second, 0), "model: estimate depends on pixel order");
    }

    // -- a single pixel reports its own centre
    for (int i = 0; i < 200; ++i) {
        std::vector<BlobPixel> pixels = random_blob(random, 1, 1, 1023);
        BlobEstimate estimate = estimate_blob(moments_of(pixels), pixels, defaults);
        report(estimate.x_q2 == pixels[0].x * 4 + 2 && estimate.y_q2 == pixels[0].y * 4 + 2,
               "model: single pixel not at its centre");
    }

    // =========================================================================
    // Blobs for the core
    // =========================================================================

    for (uint64_t seed = 1; seed <= 1500; ++seed) {
        study::IsolatedCase item = study::isolated_case(seed);
        if (item.found) add(item.blob.pixels, "isolated seed " + std::to_string(seed), true);
    }
    {
        Frame frame = flood_frame(1, 0.0191);
        study::Labeled labeled = study::correct_and_label(frame);
        for (size_t i = 0; i < labeled.blobs.size() && i < 3000; ++i)
            add(labeled.blobs[i].pixels, "flood seed 1 blob " + std::to_string(i), false);
    }
    for (int i = 0; i < 3000; ++i)
        add(random_blob(random, 8, 1 + static_cast<int>(random.uniform() * 24), random.uniform() < 0.5 ? 150 : 1023),
            "random compact " + std::to_string(i), true);
    for (int i = 0; i < 300; ++i)
        add(random_blob(random, 40, 1 + static_cast<int>(random.uniform() * 200), 1023),
            "random wide " + std::to_string(i), true);
    for (int i = 0; i < 3; ++i) add(random_blob(random, 40, 1100, 1023), "oversized", true);
    add({{0, 0, 500}}, "corner 0 0", false);
    add({{1023, 1023, 1023}}, "corner 1023 1023", false);
    add({{1022, 1023, 20}, {1023, 1022, 40}, {1023, 1023, 300}}, "corner triple", false);

    // -- heavy end and a faint diagonal tail, pixels more than 8 pixels along the axis
    for (int corner = 0; corner < 4; ++corner) {
        std::vector<BlobPixel> pixels;
        for (int step = 0; step < 8; ++step) {
            int along_x = corner & 1 ? 7 - step : step, along_y = corner & 2 ? 7 - step : step;
            uint16_t intensity = step < 2 ? 900 : step == 7 ? 100 : 20;
            pixels.push_back({static_cast<uint16_t>(300 + along_x), static_cast<uint16_t>(500 + along_y), intensity});
        }
        add(pixels, "diagonal tail " + std::to_string(corner), false);
    }

    // =========================================================================
    // Core
    // =========================================================================

    auto context = std::make_unique<VerilatedContext>();
    auto core = std::make_unique<Vestimator_core>(context.get());

    auto tick = [&]() {
        core->stripe_clk = 0;
        core->eval();
        core->stripe_clk = 1;
        core->eval();
    };

    for (int pass = 0; pass < 3; ++pass) {
        // pass 0: stalls and back-pressure with a reset; 1: next start early, 2: next start late
        bool stalls = pass == 0, early = pass != 2;
        size_t next_start = 0, next_pixel_blob = 0, pixel_index = 0, next_record = 0;
        size_t reset_at = stalls ? blobs.size() * 2 / 5 : blobs.size() + 1;
        long cycles = 0, idle = 0, pixel_count = 0;
        bool reset_done = false;

        core->stripe_reset = 1;
        for (int i = 0; i < 3; ++i) tick();
        core->stripe_reset = 0;

        while (next_record < blobs.size() && idle < 20000) {
            // -- mid-traffic reset, blobs in flight are lost
            if (!reset_done && next_start >= reset_at && next_record + 2 < next_start) {
                reset_done = true;
                core->stripe_reset = 1;
                core->start_valid = 1;
                core->pixel_valid = 1;
                core->eval();
                report(!core->start_ready && !core->pixel_ready, "core: ready while in reset");
                tick();
                tick();
                core->eval();
                report(!core->start_ready && !core->pixel_ready && !core->record_valid,
                       "core: ready or valid while in reset");
                core->stripe_reset = 0;
                next_record = next_pixel_blob = next_start;
                pixel_index = 0;
                core->start_valid = 0;
                core->pixel_valid = 0;
                core->eval();
                report(core->start_ready, "core: start not accepted in the first cycle after reset");
                continue;
            }

            // -- start port
            bool started_all_pixels = next_pixel_blob >= next_start;
            bool may_start = next_start < blobs.size() &&
                             (early ? next_start <= next_pixel_blob + 1 : started_all_pixels);
            bool offer_start = may_start && (!stalls || random.uniform() < 0.7);
            core->start_valid = offer_start;
            if (offer_start) {
                const Blob& blob = blobs[next_start];
                Moments m = blob.moments;
                if (plant && next_start % 97 == 5) m.s_i += 1;
                pack_moments(m, core->start_moments.data());
                core->start_frame = blob.frame;
                for (int w = 0; w < 6; ++w) core->estimator_settings[w] = blob.settings.words[w];
            } else {
                for (int w = 0; w < 6; ++w) core->estimator_settings[w] = static_cast<uint32_t>(random.next());
            }

            // -- pixel port
            bool offer_pixel = next_pixel_blob < next_start && (!stalls || random.uniform() < 0.8);
            core->pixel_valid = offer_pixel;
            if (offer_pixel) {
                const Blob& blob = blobs[next_pixel_blob];
                const BlobPixel& pixel = blob.pixels[pixel_index];
                core->pixel_x = pixel.x;
                core->pixel_y = pixel.y;
                core->pixel_intensity = pixel.intensity;
                core->pixel_last = pixel_index + 1 == blob.pixels.size();
            }

            core->record_ready = !stalls || random.uniform() < 0.7;
            core->stripe_clk = 0;
            core->eval();

            // -- transfers seen before the edge
            bool start_taken = core->start_valid && core->start_ready;
            bool pixel_taken = core->pixel_valid && core->pixel_ready;
            bool record_taken = core->record_valid && core->record_ready;
            uint64_t record = core->record_data;

            core->stripe_clk = 1;
            core->eval();
            ++cycles;
            ++idle;

            if (start_taken) {
                ++next_start;
                idle = 0;
            }
            if (pixel_taken) {
                ++pixel_count;
                idle = 0;
                if (++pixel_index == blobs[next_pixel_blob].pixels.size()) {
                    pixel_index = 0;
                    ++next_pixel_blob;
                }
            }
            if (record_taken) {
                idle = 0;
                const Blob& blob = blobs[next_record];
                char text[200];
                std::snprintf(text, sizeof text, "core: %s record %016llx, model %016llx", blob.origin.c_str(),
                              static_cast<unsigned long long>(record),
                              static_cast<unsigned long long>(blob.expected));
                report(record == blob.expected, text);
                ++next_record;
            }
        }
        report(next_record == blobs.size(), "core: stalled before the last record");

        std::printf("pass %d (%s): %zu blobs, %ld pixels, %ld cycles, %.1f cycles per blob, %.1f beyond one per pixel\n",
                    pass, stalls ? "stalls, back-pressure, reset" : early ? "next start early" : "next start late",
                    blobs.size(), pixel_count, cycles, static_cast<double>(cycles) / blobs.size(),
                    static_cast<double>(cycles - pixel_count) / blobs.size());
    }

    core->final();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
