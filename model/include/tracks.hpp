// =============================================================================
// tracks.hpp : synthetic electron tracks and sensor frames
// =============================================================================
#pragma once

#include <cstdint>
#include <vector>

namespace readout {

// =============================================================================
// Random numbers
// =============================================================================

// xoshiro256** seeded through splitmix64, so every platform draws the same values
class TrackRandom {
public:
    explicit TrackRandom(uint64_t seed);

    uint64_t next();
    double   uniform();                // [0, 1)
    double   normal();                 // Box-Muller, one value per call
    double   gamma(double shape);      // unit mean scale 1
    uint32_t poisson(double mean);

private:
    uint64_t state_[4];
};

// =============================================================================
// Parameters
// =============================================================================

struct TrackParameters {
    double length_min      = 0.5;    // projected path length, pixels
    double length_max      = 4.0;
    double step            = 1.0 / 32;
    double deposit_rise    = 0.85;   // f in (1 - f s/L)^-1/2
    double scatter         = 0.15;   // rad per sqrt(pixel) at the entry
    double clump_shape     = 8.0;    // gamma shape per pixel of path
    double energy_mpv      = 300.0;  // ADU, most probable deposit at L = 2
    double energy_base     = 0.6;
    double energy_per_pixel = 0.2;
    double landau_width    = 0.12;
    double landau_min      = -3.0;
    double landau_max      = 12.0;
    double diffusion       = 0.30;   // pixels, sigma per axis
};

struct SensorParameters {
    double   dark             = 100.0;  // ADU
    double   column_sigma     = 10.0;
    double   row_sigma        = 4.0;
    double   read_noise       = 3.0;
    double   carriers_per_adu = 25.0;
    int      clip_low         = 4;
    int      clip_high        = 1019;
    uint64_t calibration_seed = 1;
};

// =============================================================================
// Seeds
// =============================================================================

constexpr uint64_t TUNING_SEED_FIRST     = 1;
constexpr uint64_t TUNING_SEED_LAST      = 999999;
constexpr uint64_t EVALUATION_SEED_FIRST = 1000000;
constexpr uint64_t EVALUATION_SEED_LAST  = 1999999;

// =============================================================================
// Tracks and frames
// =============================================================================

struct PixelDeposit {
    int   x;       // sensor column
    int   y;       // sensor row
    float signal;  // noiseless ADU
};

struct Track {
    double entry_x   = 0;  // sensor pixels, pixel c covers [c, c+1)
    double entry_y   = 0;
    double direction = 0;  // rad
    double length    = 0;  // pixels of projected path
    double energy    = 0;  // ADU deposited before the sensor edge
    std::vector<PixelDeposit> deposits;
};

// a rectangle of the sensor with its raw pixels and the tracks in it
struct Frame {
    int x0 = 0, y0 = 0;          // sensor position of raw[0]
    int width = 0, height = 0;
    std::vector<uint16_t> raw;   // row major, values clip_low..clip_high
    std::vector<Track> tracks;

    uint16_t at(int x, int y) const { return raw[(y - y0) * width + (x - x0)]; }
};

constexpr int ISOLATED_WIDTH  = 128;
constexpr int ISOLATED_HEIGHT = 32;
constexpr int ISOLATED_MARGIN_X = 16;
constexpr int ISOLATED_MARGIN_Y = 10;

// deposit of one electron entering at (x, y), clipped to the sensor
Track generate_track(TrackRandom& random, double x, double y, const TrackParameters& parameters);

// dark level plus column offset, the value a calibrated offset table holds
std::vector<double> column_pedestals(const SensorParameters& sensor);

// raw pixels of a rectangle holding the given tracks, noise drawn from random
Frame expose(TrackRandom& random, int x0, int y0, int width, int height,
             std::vector<Track> tracks, const SensorParameters& sensor);

// one track in a 128 x 32 window of one stripe
Frame isolated_frame(uint64_t seed, const TrackParameters& parameters = {},
                     const SensorParameters& sensor = {});

// full 1024 x 1024 frame at dose electrons per pixel, Poisson
Frame flood_frame(uint64_t seed, double dose, const TrackParameters& parameters = {},
                  const SensorParameters& sensor = {});

}  // namespace readout
