// =============================================================================
// tracks.cpp : synthetic electron tracks and sensor frames
// =============================================================================
#include "tracks.hpp"

#include <algorithm>
#include <cmath>

namespace readout {

namespace {

constexpr double PI = 3.14159265358979323846;

constexpr uint64_t SALT_CALIBRATION = 0x6361'6c69'6272'6174ULL;
constexpr uint64_t SALT_ISOLATED    = 0x6973'6f6c'6174'6564ULL;
constexpr uint64_t SALT_FLOOD       = 0x666c'6f6f'6420'6265ULL;

uint64_t splitmix64(uint64_t& x) {
    uint64_t z = (x += 0x9E37'79B9'7F4A'7C15ULL);
    z = (z ^ (z >> 30)) * 0xBF58'476D'1CE4'E5B9ULL;
    z = (z ^ (z >> 27)) * 0x94D0'49BB'1331'11EBULL;
    return z ^ (z >> 31);
}

uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }

int uniform_int(TrackRandom& random, int count) {
    return static_cast<int>(random.uniform() * count);
}

double normal_cdf(double x) { return 0.5 * std::erfc(-x / std::sqrt(2.0)); }

// share of a Gaussian blur around centre that falls in [edge, edge+1)
double cell_share(double edge, double centre, double sigma) {
    return normal_cdf((edge + 1 - centre) / sigma) - normal_cdf((edge - centre) / sigma);
}

}  // namespace

// =============================================================================
// Random numbers
// =============================================================================

TrackRandom::TrackRandom(uint64_t seed) {
    uint64_t x = seed;
    for (auto& word : state_) word = splitmix64(x);
}

uint64_t TrackRandom::next() {
    uint64_t result = rotl(state_[1] * 5, 7) * 9;
    uint64_t t = state_[1] << 17;
    state_[2] ^= state_[0];
    state_[3] ^= state_[1];
    state_[1] ^= state_[2];
    state_[0] ^= state_[3];
    state_[2] ^= t;
    state_[3] = rotl(state_[3], 45);
    return result;
}

double TrackRandom::uniform() { return static_cast<double>(next() >> 11) * 0x1.0p-53; }

double TrackRandom::normal() {
    double radius = std::sqrt(-2.0 * std::log(1.0 - uniform()));
    return radius * std::cos(2.0 * PI * uniform());
}

double TrackRandom::gamma(double shape) {
    if (shape < 1.0) {
        double boost = std::pow(1.0 - uniform(), 1.0 / shape);
        return gamma(shape + 1.0) * boost;
    }

    // Marsaglia and Tsang
    double d = shape - 1.0 / 3.0;
    double c = 1.0 / std::sqrt(9.0 * d);
    for (;;) {
        double x = normal();
        double v = 1.0 + c * x;
        if (v <= 0) continue;
        v = v * v * v;
        double u = 1.0 - uniform();
        if (u < 1.0 - 0.0331 * x * x * x * x) return d * v;
        if (std::log(u) < 0.5 * x * x + d * (1.0 - v + std::log(v))) return d * v;
    }
}

uint32_t TrackRandom::poisson(double mean) {
    if (mean <= 0) return 0;

    if (mean < 64.0) {
        double limit = std::exp(-mean);
        double product = 1.0;
        uint32_t count = 0;
        for (;;) {
            product *= uniform();
            if (product <= limit) return count;
            ++count;
        }
    }

    double value = std::round(mean + std::sqrt(mean) * normal());
    return value < 0 ? 0 : static_cast<uint32_t>(value);
}

// =============================================================================
// Tracks
// =============================================================================

Track generate_track(TrackRandom& random, double x, double y, const TrackParameters& p) {
    Track track;
    track.entry_x   = x;
    track.entry_y   = y;
    track.direction = 2.0 * PI * random.uniform();
    track.length    = p.length_min + (p.length_max - p.length_min) * random.uniform();

    // total deposit, Moyal approximation of the Landau spread
    double z = random.normal();
    double landau = -std::log(std::max(z * z, 1e-300));
    landau = std::clamp(landau, p.landau_min, p.landau_max);
    double energy = p.energy_mpv * (p.energy_base + p.energy_per_pixel * track.length) *
                    (1.0 + p.landau_width * landau);

    // path with multiple scattering and clumped deposit
    int steps = std::max(1, static_cast<int>(std::ceil(track.length / p.step)));
    double ds = track.length / steps;
    std::vector<double> mid_x(steps), mid_y(steps), weight(steps);
    double px = x, py = y, angle = track.direction, total = 0;
    for (int k = 0; k < steps; ++k) {
        double s = (k + 0.5) * ds;
        double rise = 1.0 / std::sqrt(1.0 - p.deposit_rise * s / track.length);
        mid_x[k] = px + 0.5 * ds * std::cos(angle);
        mid_y[k] = py + 0.5 * ds * std::sin(angle);
        double shape = p.clump_shape * ds;
        weight[k] = rise * ds * random.gamma(shape) / shape;
        total += weight[k];
        px += ds * std::cos(angle);
        py += ds * std::sin(angle);
        angle += p.scatter * rise * std::sqrt(ds) * random.normal();
    }

    // local grid around the path
    double reach = 4.0 * p.diffusion;
    int gx0 = static_cast<int>(std::floor(*std::min_element(mid_x.begin(), mid_x.end()) - reach));
    int gx1 = static_cast<int>(std::floor(*std::max_element(mid_x.begin(), mid_x.end()) + reach));
    int gy0 = static_cast<int>(std::floor(*std::min_element(mid_y.begin(), mid_y.end()) - reach));
    int gy1 = static_cast<int>(std::floor(*std::max_element(mid_y.begin(), mid_y.end()) + reach));
    int gw = gx1 - gx0 + 1, gh = gy1 - gy0 + 1;
    std::vector<double> grid(static_cast<size_t>(gw) * gh, 0.0);

    // diffusion and pixel integration
    for (int k = 0; k < steps; ++k) {
        double charge = weight[k] * energy / total;
        int cx0 = static_cast<int>(std::floor(mid_x[k] - reach));
        int cx1 = static_cast<int>(std::floor(mid_x[k] + reach));
        int cy0 = static_cast<int>(std::floor(mid_y[k] - reach));
        int cy1 = static_cast<int>(std::floor(mid_y[k] + reach));
        for (int cy = cy0; cy <= cy1; ++cy) {
            double share_y = cell_share(cy, mid_y[k], p.diffusion);
            for (int cx = cx0; cx <= cx1; ++cx) {
                double share = share_y * cell_share(cx, mid_x[k], p.diffusion);
                grid[static_cast<size_t>(cy - gy0) * gw + (cx - gx0)] += charge * share;
            }
        }
    }

    // sensor clip
    for (int gy = 0; gy < gh; ++gy) {
        for (int gx = 0; gx < gw; ++gx) {
            double signal = grid[static_cast<size_t>(gy) * gw + gx];
            int sx = gx0 + gx, sy = gy0 + gy;
            if (signal < 0.01 || sx < 0 || sx >= 1024 || sy < 0 || sy >= 1024) continue;
            track.deposits.push_back({sx, sy, static_cast<float>(signal)});
            track.energy += signal;
        }
    }
    return track;
}

// =============================================================================
// Frames
// =============================================================================

std::vector<double> column_pedestals(const SensorParameters& sensor) {
    TrackRandom random(sensor.calibration_seed ^ SALT_CALIBRATION);
    std::vector<double> pedestal(1024);
    for (auto& value : pedestal) value = sensor.dark + sensor.column_sigma * random.normal();
    return pedestal;
}

Frame expose(TrackRandom& random, int x0, int y0, int width, int height,
             std::vector<Track> tracks, const SensorParameters& sensor) {
    Frame frame;
    frame.x0 = x0;
    frame.y0 = y0;
    frame.width = width;
    frame.height = height;
    frame.tracks = std::move(tracks);

    std::vector<double> signal(static_cast<size_t>(width) * height, 0.0);
    for (const auto& track : frame.tracks) {
        for (const auto& deposit : track.deposits) {
            int fx = deposit.x - x0, fy = deposit.y - y0;
            if (fx < 0 || fx >= width || fy < 0 || fy >= height) continue;
            signal[static_cast<size_t>(fy) * width + fx] += deposit.signal;
        }
    }

    std::vector<double> pedestal = column_pedestals(sensor);
    std::vector<double> common(height);
    for (auto& value : common) value = sensor.row_sigma * random.normal();

    // shot noise on carriers, read noise, clip
    frame.raw.resize(signal.size());
    for (int fy = 0; fy < height; ++fy) {
        for (int fx = 0; fx < width; ++fx) {
            size_t index = static_cast<size_t>(fy) * width + fx;
            double value = pedestal[x0 + fx] + common[fy];
            if (signal[index] > 0) {
                double carriers = signal[index] * sensor.carriers_per_adu;
                value += random.poisson(carriers) / sensor.carriers_per_adu;
            }
            value += sensor.read_noise * random.normal();
            long rounded = std::lround(value);
            frame.raw[index] = static_cast<uint16_t>(
                std::clamp<long>(rounded, sensor.clip_low, sensor.clip_high));
        }
    }
    return frame;
}

Frame isolated_frame(uint64_t seed, const TrackParameters& parameters,
                     const SensorParameters& sensor) {
    TrackRandom random(seed ^ SALT_ISOLATED);

    int stripe = uniform_int(random, 8);
    int x0 = stripe * ISOLATED_WIDTH;
    int y0 = uniform_int(random, 1024 - ISOLATED_HEIGHT + 1);
    double x = x0 + ISOLATED_MARGIN_X + (ISOLATED_WIDTH - 2 * ISOLATED_MARGIN_X) * random.uniform();
    double y = y0 + ISOLATED_MARGIN_Y + (ISOLATED_HEIGHT - 2 * ISOLATED_MARGIN_Y) * random.uniform();

    std::vector<Track> tracks;
    tracks.push_back(generate_track(random, x, y, parameters));
    return expose(random, x0, y0, ISOLATED_WIDTH, ISOLATED_HEIGHT, std::move(tracks), sensor);
}

Frame flood_frame(uint64_t seed, double dose, const TrackParameters& parameters,
                  const SensorParameters& sensor) {
    TrackRandom random(seed ^ SALT_FLOOD);

    uint32_t count = random.poisson(dose * 1024.0 * 1024.0);
    std::vector<Track> tracks;
    tracks.reserve(count);
    for (uint32_t i = 0; i < count; ++i) {
        double x = 1024.0 * random.uniform();
        double y = 1024.0 * random.uniform();
        tracks.push_back(generate_track(random, x, y, parameters));
    }
    return expose(random, 0, 0, 1024, 1024, std::move(tracks), sensor);
}

}  // namespace readout
