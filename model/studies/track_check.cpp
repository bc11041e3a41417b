// =============================================================================
// track_check.cpp : statistical checks of the track generator
// =============================================================================
#include <cmath>
#include <cstdio>
#include <cstring>
#include <string>

#include "tracks.hpp"

using namespace readout;

namespace {

int passed = 0, failed = 0;

void check(bool condition, const std::string& name, double value) {
    std::printf("%s %-40s %.4f\n", condition ? "pass" : "FAIL", name.c_str(), value);
    condition ? ++passed : ++failed;
}

}  // namespace

int main(int argc, char** argv) {
    TrackParameters parameters;
    SensorParameters sensor;

    // a wrong read noise must be caught
    if (argc > 1 && std::strcmp(argv[1], "--wrong-noise") == 0) sensor.read_noise = 3.5;

    // -- reproducibility
    Frame first = isolated_frame(TUNING_SEED_FIRST, parameters, sensor);
    Frame again = isolated_frame(TUNING_SEED_FIRST, parameters, sensor);
    check(first.raw == again.raw, "same seed, same frame", 0);

    // -- isolated windows
    int clipped = 0, inside = 0, count = 0;
    double along = 0, length = 0, energy = 0, dark_sum = 0, dark_square = 0;
    long dark_count = 0;
    std::vector<double> pedestal = column_pedestals(sensor);
    for (uint64_t seed = 1; seed <= 4000; ++seed) {
        Frame frame = isolated_frame(seed, parameters, sensor);
        const Track& track = frame.tracks[0];
        ++count;

        for (uint16_t value : frame.raw)
            if (value < sensor.clip_low || value > sensor.clip_high) ++clipped;

        double weighted = 0;
        for (const auto& deposit : track.deposits) {
            bool in_window = deposit.x >= frame.x0 + 1 && deposit.x < frame.x0 + frame.width - 1 &&
                             deposit.y >= frame.y0 + 1 && deposit.y < frame.y0 + frame.height - 1;
            inside += in_window ? 0 : 1;
            double dx = deposit.x + 0.5 - track.entry_x, dy = deposit.y + 0.5 - track.entry_y;
            weighted += deposit.signal * (dx * std::cos(track.direction) + dy * std::sin(track.direction));
        }
        along += weighted / track.energy / track.length;
        length += track.length;
        energy += track.energy;

        // dark pixels, top and bottom rows of the window
        for (int y : {frame.y0, frame.y0 + frame.height - 1}) {
            for (int x = frame.x0; x < frame.x0 + frame.width; ++x) {
                double value = frame.at(x, y) - pedestal[x];
                dark_sum += value;
                dark_square += value * value;
                ++dark_count;
            }
        }
    }

    double dark_mean = dark_sum / dark_count;
    double dark_rms = std::sqrt(dark_square / dark_count - dark_mean * dark_mean);
    double expected_rms = std::hypot(3.0, 4.0);
    check(clipped == 0, "raw values within the link range", clipped);
    check(inside == 0, "isolated charge stays inside the window", inside);
    check(std::fabs(length / count - 2.25) < 0.05, "mean length 2.25 px", length / count);
    check(std::fabs(energy / count - 363.0) < 8.0, "mean deposit 363 ADU", energy / count);
    check(along / count > 0.53, "deposit weighted toward the track end", along / count);
    check(std::fabs(dark_rms / expected_rms - 1.0) < 0.05, "dark rms 5.0 ADU", dark_rms);

    // -- flood frames at the rated dose
    double electrons = 0;
    for (uint64_t seed = 1; seed <= 3; ++seed)
        electrons += flood_frame(seed, 0.0191, parameters, sensor).tracks.size();
    check(std::fabs(electrons / 3 / 20027.7 - 1.0) < 0.01, "flood count 0.0191 x 2^20", electrons / 3);

    // -- seed ranges
    check(TUNING_SEED_LAST < EVALUATION_SEED_FIRST, "tuning and evaluation seeds disjoint", 0);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
