// =============================================================================
// accuracy_bounds.cpp : reachable head accuracy on tuning seeds
// =============================================================================
#include <algorithm>
#include <array>
#include <atomic>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <thread>
#include <vector>

#include "chain.hpp"

using namespace readout;

namespace {

constexpr double PI = 3.14159265358979323846;

// the isolated generator's seed constant, read from tracks.cpp
constexpr uint64_t SALT_ISOLATED = 0x6973'6f6c'6174'6564ULL;

// =============================================================================
// Path replay
// =============================================================================

// The draws of isolated_frame are repeated in the same order, so the replayed
// path carries the step deposits and turns that the frame was made from.
bool skip_draw = false;

struct Path {
    double entry_x = 0, entry_y = 0, direction = 0, length = 0;
    double exit_x = 0, exit_y = 0;
    double ds = 0;
    std::vector<double> rise, weight, turn;
};

Path replay_path(TrackRandom& random, const TrackParameters& p = {}) {
    Path path;

    int stripe = static_cast<int>(random.uniform() * 8);
    int x0 = stripe * ISOLATED_WIDTH;
    int y0 = static_cast<int>(random.uniform() * (1024 - ISOLATED_HEIGHT + 1));
    path.entry_x = x0 + ISOLATED_MARGIN_X + (ISOLATED_WIDTH - 2 * ISOLATED_MARGIN_X) * random.uniform();
    path.entry_y = y0 + ISOLATED_MARGIN_Y + (ISOLATED_HEIGHT - 2 * ISOLATED_MARGIN_Y) * random.uniform();
    path.direction = 2.0 * PI * random.uniform();
    path.length = p.length_min + (p.length_max - p.length_min) * random.uniform();
    if (!skip_draw) random.normal();

    int steps = std::max(1, static_cast<int>(std::ceil(path.length / p.step)));
    path.ds = path.length / steps;
    double px = path.entry_x, py = path.entry_y, angle = path.direction;
    for (int k = 0; k < steps; ++k) {
        double s = (k + 0.5) * path.ds;
        double rise = 1.0 / std::sqrt(1.0 - p.deposit_rise * s / path.length);
        double shape = p.clump_shape * path.ds;
        path.rise.push_back(rise);
        path.weight.push_back(rise * path.ds * random.gamma(shape) / shape);
        px += path.ds * std::cos(angle);
        py += path.ds * std::sin(angle);
        double normal = random.normal();
        path.turn.push_back(p.scatter * rise * std::sqrt(path.ds) * normal);
        angle += path.turn.back();
    }
    path.exit_x = px;
    path.exit_y = py;
    return path;
}

// The first row of the window holds no signal, so after the track its noise
// draws follow the row common modes one per pixel. Matching all 128 of them
// shows that the replay used exactly the generator's draws.
bool first_row_matches(uint64_t seed, TrackRandom& random, const SensorParameters& sensor = {}) {
    static const std::vector<double> pedestal = column_pedestals(sensor);
    Frame frame = isolated_frame(seed);
    double common = sensor.row_sigma * random.normal();
    for (int row = 1; row < frame.height; ++row) random.normal();
    for (int column = 0; column < frame.width; ++column) {
        double value = pedestal[frame.x0 + column] + common;
        value += sensor.read_noise * random.normal();
        long rounded = std::clamp<long>(std::lround(value), sensor.clip_low, sensor.clip_high);
        if (rounded != frame.raw[column]) return false;
    }
    return true;
}

// Log likelihood ratio of the true orientation against the reversed one, given
// the exact step deposits and the path's turns summed over segments of
// segment_steps steps (0 leaves the turns out). Deposits are gamma variates with
// a scale proportional to the rise, scaled to a total that carries no
// orientation, so the deposit term is 8L ln(sum u/rise' / sum u/rise). A turn is
// normal with a standard deviation proportional to the rise, so a segment's sum
// is normal with the sum of their variances.
double orientation_evidence(const Path& path, int segment_steps, const TrackParameters& p = {}) {
    int steps = static_cast<int>(path.rise.size());
    double forward = 0, reverse = 0;
    for (int k = 0; k < steps; ++k) {
        forward += path.weight[k] / path.rise[k];
        reverse += path.weight[k] / path.rise[steps - 1 - k];
    }
    double evidence = p.clump_shape * path.length * (std::log(reverse) - std::log(forward));
    if (segment_steps == 0) return evidence;

    // turn k lies between steps k and k+1, and is turn steps-2-k of the reversed path
    double unit = p.scatter * p.scatter * path.ds;
    for (int start = 0; start + 1 < steps; start += segment_steps) {
        double bend = 0, a = 0, b = 0;
        for (int k = start; k < std::min(start + segment_steps, steps - 1); ++k) {
            bend += path.turn[k];
            a += unit * path.rise[k] * path.rise[k];
            b += unit * path.rise[steps - 2 - k] * path.rise[steps - 2 - k];
        }
        evidence += 0.5 * std::log(b / a) - bend * bend / (2 * a) + bend * bend / (2 * b);
    }
    return evidence;
}

// =============================================================================
// Blob axis
// =============================================================================

struct Axis {
    double sum = 0, x = 0, y = 0;  // intensity and centroid, pixel centres at +0.5
    double angle = 0, spread = 0;  // principal axis and the variance along it
};

Axis axis_of(const study::Blob& blob) {
    double sx = 0, sy = 0, sxx = 0, syy = 0, sxy = 0;
    Axis axis;
    for (const auto& pixel : blob.pixels) {
        double x = pixel.x + 0.5, y = pixel.y + 0.5, i = pixel.intensity;
        axis.sum += i;
        sx += i * x;
        sy += i * y;
        sxx += i * x * x;
        syy += i * y * y;
        sxy += i * x * y;
    }
    axis.x = sx / axis.sum;
    axis.y = sy / axis.sum;
    double vxx = sxx / axis.sum - axis.x * axis.x, vyy = syy / axis.sum - axis.y * axis.y;
    double vxy = sxy / axis.sum - axis.x * axis.y;
    axis.angle = 0.5 * std::atan2(2 * vxy, vxx - vyy);
    axis.spread = 0.5 * (vxx + vyy) + std::sqrt(0.25 * (vxx - vyy) * (vxx - vyy) + vxy * vxy);
    return axis;
}

// =============================================================================
// Track model fit
// =============================================================================

double normal_cdf(double x) { return 0.5 * std::erfc(-x / std::sqrt(2.0)); }

struct Window {
    int x0 = 0, y0 = 0, width = 0, height = 0;
    std::vector<int> intensity;  // 0 below threshold
};

Window window_of(const study::Blob& blob) {
    Window w;
    const Moments& m = blob.moments;
    w.x0 = m.x_min - 2;
    w.y0 = m.y_min - 2;
    w.width = m.x_max - m.x_min + 5;
    w.height = m.y_max - m.y_min + 5;
    w.intensity.assign(static_cast<size_t>(w.width) * w.height, 0);
    for (const auto& pixel : blob.pixels)
        w.intensity[static_cast<size_t>(pixel.y - w.y0) * w.width + (pixel.x - w.x0)] = pixel.intensity;
    return w;
}

struct FitParameters {
    double x, y, angle, length, log_energy;
};

// negative log likelihood of a straight track of the model's physics
class TrackFit {
public:
    TrackFit(const Window& window, bool energy_prior) : w_(window), energy_prior_(energy_prior) {
        mean_.resize(w_.intensity.size());
        clump_.resize(w_.intensity.size());
        share_x_.resize(w_.width);
        share_y_.resize(w_.height);
    }

    double cost(const FitParameters& f) {
        if (f.length < 0.5 || f.length > 4.0 || f.log_energy < 2.0 || f.log_energy > 8.5) return 1e30;
        TrackParameters p;
        double energy = std::exp(f.log_energy);
        int steps = std::max(4, static_cast<int>(std::ceil(f.length * 16)));
        double ds = f.length / steps;
        double total = 0;
        for (int k = 0; k < steps; ++k) total += ds / std::sqrt(1.0 - p.deposit_rise * (k + 0.5) * ds / f.length);

        std::fill(mean_.begin(), mean_.end(), 0.0);
        std::fill(clump_.begin(), clump_.end(), 0.0);
        double cosine = std::cos(f.angle), sine = std::sin(f.angle);
        for (int k = 0; k < steps; ++k) {
            double s = (k + 0.5) * ds;
            double charge = energy * ds / std::sqrt(1.0 - p.deposit_rise * s / f.length) / total;
            double cx = f.x + s * cosine, cy = f.y + s * sine;
            for (int i = 0; i < w_.width; ++i)
                share_x_[i] = normal_cdf((w_.x0 + i + 1 - cx) / p.diffusion) - normal_cdf((w_.x0 + i - cx) / p.diffusion);
            for (int j = 0; j < w_.height; ++j)
                share_y_[j] = normal_cdf((w_.y0 + j + 1 - cy) / p.diffusion) - normal_cdf((w_.y0 + j - cy) / p.diffusion);
            double clump = charge * charge / (p.clump_shape * ds);
            for (int j = 0; j < w_.height; ++j) {
                if (share_y_[j] < 1e-9) continue;
                for (int i = 0; i < w_.width; ++i) {
                    double share = share_y_[j] * share_x_[i];
                    size_t index = static_cast<size_t>(j) * w_.width + i;
                    mean_[index] += charge * share;
                    clump_[index] += clump * share * share;
                }
            }
        }

        // read noise, rounding, shot noise and clumping; threshold 15 on integers
        double cost = 0;
        for (size_t index = 0; index < mean_.size(); ++index) {
            double variance = 9.0 + 1.0 / 12 + mean_[index] / 25.0 + clump_[index];
            int value = w_.intensity[index];
            if (value > 0) {
                double d = value - mean_[index];
                cost += 0.5 * d * d / variance + 0.5 * std::log(variance);
            } else {
                double below = normal_cdf((14.5 - mean_[index]) / std::sqrt(variance));
                cost -= std::log(std::max(below, 1e-300));
            }
        }

        // Landau prior of the deposit at this length
        if (energy_prior_) {
            double scale = 300.0 * (0.6 + 0.2 * f.length);
            double lambda = (energy / scale - 1.0) / 0.12;
            if (lambda < -3.0 || lambda > 12.0) return 1e30;
            cost += 0.5 * (lambda + std::exp(-lambda)) + std::log(scale) - f.log_energy;
        }
        return cost;
    }

private:
    const Window& w_;
    bool energy_prior_;
    std::vector<double> mean_, clump_, share_x_, share_y_;
};

// Nelder-Mead on the five fit parameters
FitParameters minimise(TrackFit& fit, FitParameters start, const FitParameters& step, double& best_cost) {
    constexpr int D = 5;
    auto to_array = [](const FitParameters& f) { return std::array<double, D>{f.x, f.y, f.angle, f.length, f.log_energy}; };
    auto from_array = [](const std::array<double, D>& a) { return FitParameters{a[0], a[1], a[2], a[3], a[4]}; };

    std::array<std::array<double, D>, D + 1> simplex;
    std::array<double, D + 1> value;
    simplex[0] = to_array(start);
    std::array<double, D> steps = to_array(step);
    for (int i = 0; i < D; ++i) {
        simplex[i + 1] = simplex[0];
        simplex[i + 1][i] += steps[i];
    }
    for (int i = 0; i <= D; ++i) value[i] = fit.cost(from_array(simplex[i]));

    for (int iteration = 0; iteration < 600; ++iteration) {
        std::array<int, D + 1> order;
        for (int i = 0; i <= D; ++i) order[i] = i;
        std::sort(order.begin(), order.end(), [&](int a, int b) { return value[a] < value[b]; });
        int best = order[0], worst = order[D], second = order[D - 1];
        if (value[worst] - value[best] < 1e-6) break;

        std::array<double, D> centre{};
        for (int i = 0; i <= D; ++i)
            if (i != worst)
                for (int d = 0; d < D; ++d) centre[d] += simplex[i][d] / D;
        auto along = [&](double t) {
            std::array<double, D> point;
            for (int d = 0; d < D; ++d) point[d] = centre[d] + t * (simplex[worst][d] - centre[d]);
            return point;
        };

        auto reflected = along(-1.0);
        double reflected_value = fit.cost(from_array(reflected));
        if (reflected_value < value[best]) {
            auto expanded = along(-2.0);
            double expanded_value = fit.cost(from_array(expanded));
            if (expanded_value < reflected_value) {
                simplex[worst] = expanded;
                value[worst] = expanded_value;
            } else {
                simplex[worst] = reflected;
                value[worst] = reflected_value;
            }
        } else if (reflected_value < value[second]) {
            simplex[worst] = reflected;
            value[worst] = reflected_value;
        } else {
            auto contracted = along(reflected_value < value[worst] ? -0.5 : 0.5);
            double contracted_value = fit.cost(from_array(contracted));
            if (contracted_value < std::min(reflected_value, value[worst])) {
                simplex[worst] = contracted;
                value[worst] = contracted_value;
            } else {
                for (int i = 0; i <= D; ++i) {
                    if (i == best) continue;
                    for (int d = 0; d < D; ++d) simplex[i][d] = simplex[best][d] + 0.5 * (simplex[i][d] - simplex[best][d]);
                    value[i] = fit.cost(from_array(simplex[i]));
                }
            }
        }
    }
    int best = static_cast<int>(std::min_element(value.begin(), value.end()) - value.begin());
    best_cost = value[best];
    return from_array(simplex[best]);
}

struct FitResult {
    FitParameters free;       // best over both orientations
    FitParameters oriented;   // best of the starts along the true direction
};

FitResult fit_blob(const study::Blob& blob, double true_direction, bool energy_prior) {
    Window window = window_of(blob);
    TrackFit fit(window, energy_prior);

    Axis axis = axis_of(blob);
    double length = std::clamp(std::sqrt(std::max(12.0 * (axis.spread - 0.17), 0.0)), 0.6, 3.9);

    FitResult result{};
    double best_free = 1e300, best_oriented = 1e300;
    for (int side = 0; side < 2; ++side) {
        double angle = axis.angle + side * PI;
        bool along_truth = std::cos(angle - true_direction) > 0;
        for (double scale : {1.0, 0.6, 1.4}) {
            double start_length = std::clamp(length * scale, 0.55, 3.95);
            FitParameters start{axis.x - 0.55 * start_length * std::cos(angle),
                                axis.y - 0.55 * start_length * std::sin(angle), angle, start_length,
                                std::log(std::max(axis.sum, 20.0))};
            double cost;
            FitParameters end = minimise(fit, start, {0.3, 0.3, 0.3, 0.4, 0.2}, cost);
            end = minimise(fit, end, {0.1, 0.1, 0.1, 0.1, 0.05}, cost);
            if (cost < best_free) {
                best_free = cost;
                result.free = end;
            }
            if (along_truth && cost < best_oriented) {
                best_oriented = cost;
                result.oriented = end;
            }
        }
    }
    return result;
}

// =============================================================================
// Learned end filter
// =============================================================================

// A logistic filter on the blob's profile along the axis (quarter-pixel bins
// from -4 to +4 pixels), its third moment, its size and the transverse spread
// per pixel of length, one filter per class of axis spread. It is the most
// general linear use of the profile, so it shows what a cheaper end feature can
// give beside the third moment.
constexpr int PROFILE_BINS = 32;
constexpr int FEATURES     = PROFILE_BINS + 4 + 24;
constexpr int CLASSES      = 4;
constexpr uint64_t TRAIN_FIRST = 200000;
constexpr uint64_t TRAIN_LAST  = 399999;

using Features = std::array<double, FEATURES>;

struct EndSample {
    Features values{};
    int spread_class = 0;
    bool entry_ahead = false;  // entry toward +axis
};

EndSample end_sample(const study::Blob& blob, const Axis& axis, double true_direction) {
    EndSample sample;
    double ux = std::cos(axis.angle), uy = std::sin(axis.angle);
    double third = 0;
    for (const auto& pixel : blob.pixels) {
        double dx = pixel.x + 0.5 - axis.x, dy = pixel.y + 0.5 - axis.y;
        double along = dx * ux + dy * uy, across = -dx * uy + dy * ux;
        double share = pixel.intensity / axis.sum;
        third += share * along * along * along;
        int bin = std::clamp(static_cast<int>(std::floor(along * 4)) + PROFILE_BINS / 2, 0, PROFILE_BINS - 1);
        sample.values[bin] += share;
        int coarse = std::clamp(static_cast<int>(std::floor(along)) + 4, 0, 7);
        sample.values[PROFILE_BINS + 4 + coarse] += share * across * across;
        sample.values[PROFILE_BINS + 12 + coarse] += share * std::fabs(across);
        sample.values[PROFILE_BINS + 20 + coarse / 2] += share * across * along;
    }
    sample.values[PROFILE_BINS] = third;
    sample.values[PROFILE_BINS + 1] = third / std::pow(axis.spread, 1.5);
    sample.values[PROFILE_BINS + 2] = blob.pixels.size() / 10.0;
    sample.values[PROFILE_BINS + 3] = 1.0;
    sample.spread_class = axis.spread < 0.3 ? 0 : axis.spread < 0.6 ? 1 : axis.spread < 1.0 ? 2 : 3;
    sample.entry_ahead = std::cos(true_direction) * ux + std::sin(true_direction) * uy < 0;
    return sample;
}

class EndFilter {
public:
    // Newton steps on the logistic loss with a small ridge
    void train(const std::vector<EndSample>& samples) {
        for (int group = 0; group < CLASSES; ++group) {
            Features& w = weight_[group];
            w.fill(0.0);
            for (int iteration = 0; iteration < 25; ++iteration) {
                std::vector<double> gradient(FEATURES, 0.0), hessian(FEATURES * FEATURES, 0.0);
                for (const auto& sample : samples) {
                    if (sample.spread_class != group) continue;
                    double p = 1.0 / (1.0 + std::exp(-dot(w, sample.values)));
                    double curvature = p * (1 - p);
                    for (int k = 0; k < FEATURES; ++k) {
                        gradient[k] += (p - sample.entry_ahead) * sample.values[k];
                        for (int l = 0; l < FEATURES; ++l)
                            hessian[k * FEATURES + l] += curvature * sample.values[k] * sample.values[l];
                    }
                }
                for (int k = 0; k < FEATURES; ++k) {
                    hessian[k * FEATURES + k] += 1e-3;
                    gradient[k] += 1e-3 * w[k];
                }
                std::vector<double> step = solve(hessian, gradient);
                for (int k = 0; k < FEATURES; ++k) w[k] -= step[k];
            }
        }
    }

    bool entry_ahead(const EndSample& sample) const { return dot(weight_[sample.spread_class], sample.values) > 0; }

private:
    static double dot(const Features& a, const Features& b) {
        double sum = 0;
        for (int k = 0; k < FEATURES; ++k) sum += a[k] * b[k];
        return sum;
    }

    // Gauss-Jordan with partial pivoting
    static std::vector<double> solve(std::vector<double> a, std::vector<double> b) {
        const int n = FEATURES;
        for (int column = 0; column < n; ++column) {
            int pivot = column;
            for (int row = column + 1; row < n; ++row)
                if (std::fabs(a[row * n + column]) > std::fabs(a[pivot * n + column])) pivot = row;
            for (int l = 0; l < n; ++l) std::swap(a[column * n + l], a[pivot * n + l]);
            std::swap(b[column], b[pivot]);
            for (int row = 0; row < n; ++row) {
                if (row == column) continue;
                double factor = a[row * n + column] / a[column * n + column];
                for (int l = 0; l < n; ++l) a[row * n + l] -= factor * a[column * n + l];
                b[row] -= factor * b[column];
            }
        }
        for (int k = 0; k < n; ++k) b[k] /= a[k * n + k];
        return b;
    }

    std::array<Features, CLASSES> weight_{};
};

// =============================================================================
// Scoring
// =============================================================================

bool hit(double x, double y, const Track& track) { return std::hypot(x - track.entry_x, y - track.entry_y) <= 0.5; }

// the 10.2 record cell, as the studies score it
bool hit_q2(double x, double y, const Track& track) {
    double qx = (std::clamp(std::floor(x * 4), 0.0, 4095.0) + 0.5) / 4;
    double qy = (std::clamp(std::floor(y * 4), 0.0, 4095.0) + 0.5) / 4;
    return hit(qx, qy, track);
}

int64_t floor_shift(int64_t value, int bits) { return value >= 0 ? value >> bits : ~((~value) >> bits); }

enum Method { CURRENT, CURRENT_TRUE_END, CURRENT_FILTER_END, FIT, FIT_TRUE_END, FIT_PRIOR, METHODS };
enum EndChoice { THIRD_MOMENT, FILTER, FIT_END, CHOICES };

constexpr int LEVELS = 5;
constexpr int LEVEL_SEGMENT[LEVELS] = {0, 32, 16, 8, 1};  // steps of 1/32 px per bend, 0 for none

struct Outcome {
    double length = 0;
    bool fitted = false;
    bool profile = false;                 // the current estimator's profile mode
    bool hit[METHODS] = {};
    bool end_right[CHOICES] = {};
    double end_bound[LEVELS] = {};        // chance of the right end from exact deposits and bends
    double hit_bound[LEVELS] = {};
};

Outcome score(uint64_t seed, bool with_fit, const EndFilter& filter) {
    Outcome outcome;
    study::IsolatedCase item = study::isolated_case(seed);
    TrackRandom random(seed ^ SALT_ISOLATED);
    Path path = replay_path(random);
    const Track& track = item.track;
    if (path.entry_x != track.entry_x || path.entry_y != track.entry_y || path.direction != track.direction ||
        path.length != track.length || (seed % 10 == 0 && !first_row_matches(seed, random))) {
        std::fprintf(stderr, "accuracy_bounds: replay of seed %llu differs from the generator\n",
                     static_cast<unsigned long long>(seed));
        std::exit(1);
    }
    outcome.length = track.length;

    // bounds, a chord above one pixel lets no head hit both ends
    double chord = std::hypot(path.exit_x - path.entry_x, path.exit_y - path.entry_y);
    for (int level = 0; level < LEVELS; ++level) {
        double evidence = orientation_evidence(path, LEVEL_SEGMENT[level]);
        outcome.end_bound[level] = 1.0 / (1.0 + std::exp(-std::fabs(evidence)));
        outcome.hit_bound[level] = chord > 1.0 ? outcome.end_bound[level] : 1.0;
    }
    if (!item.found) return outcome;

    // current estimator
    EstimatorSettings settings = default_estimator_settings();
    EstimatorTrace trace;
    BlobEstimate estimate = estimate_blob_traced(item.blob.moments, item.blob.pixels, settings, &trace);
    bool current_hit = study::head_error(estimate, track) <= 0.5;
    outcome.hit[CURRENT] = outcome.hit[CURRENT_TRUE_END] = outcome.hit[CURRENT_FILTER_END] = current_hit;
    outcome.profile = trace.mode == EstimatorTrace::PROFILE;
    Axis axis = axis_of(item.blob);

    if (outcome.profile) {
        double angle = (trace.sector + 0.5) * PI / 64;
        int64_t ux = std::lround(256 * std::cos(angle)), uy = std::lround(256 * std::sin(angle));
        auto head_hit = [&](bool head_low, bool check) {
            int64_t reach = head_low ? -trace.reach : trace.reach;
            int64_t hx = (int64_t{item.blob.moments.x_min} << 8) + 128 + (int64_t{trace.centroid_x} << 2) +
                         floor_shift(reach * ux, 4);
            int64_t hy = (int64_t{item.blob.moments.y_min} << 8) + 128 + (int64_t{trace.centroid_y} << 2) +
                         floor_shift(reach * uy, 4);
            BlobEstimate head = estimate;
            head.x_q2 = static_cast<uint16_t>(std::clamp<int64_t>(floor_shift(hx, 6), 0, 4095));
            head.y_q2 = static_cast<uint16_t>(std::clamp<int64_t>(floor_shift(hy, 6), 0, 4095));
            if (check && (head.x_q2 != estimate.x_q2 || head.y_q2 != estimate.y_q2)) {
                std::fprintf(stderr, "accuracy_bounds: head of seed %llu not reproduced\n",
                             static_cast<unsigned long long>(seed));
                std::exit(1);
            }
            return study::head_error(head, track) <= 0.5;
        };
        head_hit(trace.head_low, true);

        // low t is the entry when the track runs toward +sector
        bool truth_low = std::cos(track.direction) * std::cos(angle) + std::sin(track.direction) * std::sin(angle) > 0;
        outcome.end_right[THIRD_MOMENT] = trace.head_low == truth_low;
        outcome.hit[CURRENT_TRUE_END] = head_hit(truth_low, false);

        EndSample sample = end_sample(item.blob, axis, track.direction);
        bool ahead = filter.entry_ahead(sample);
        bool same_sense = std::cos(axis.angle - angle) > 0;
        bool filter_low = ahead != same_sense;
        outcome.end_right[FILTER] = ahead == sample.entry_ahead;
        outcome.hit[CURRENT_FILTER_END] = head_hit(filter_low, false);
    }

    if (with_fit) {
        outcome.fitted = true;
        FitResult fit = fit_blob(item.blob, track.direction, false);
        outcome.hit[FIT] = hit_q2(fit.free.x, fit.free.y, track);
        outcome.hit[FIT_TRUE_END] = hit_q2(fit.oriented.x, fit.oriented.y, track);
        outcome.end_right[FIT_END] = std::cos(fit.free.angle - track.direction) > 0;
        FitResult prior = fit_blob(item.blob, track.direction, true);
        outcome.hit[FIT_PRIOR] = hit_q2(prior.free.x, prior.free.y, track);
    }
    return outcome;
}

template <typename Work>
void run_parallel(size_t count, int jobs, Work work) {
    std::atomic<size_t> next{0};
    std::vector<std::thread> workers;
    for (int j = 0; j < jobs; ++j)
        workers.emplace_back([&] {
            for (size_t i = next++; i < count; i = next++) work(i);
        });
    for (auto& worker : workers) worker.join();
}

}  // namespace

int main(int argc, char** argv) {
    // a replay that misses one draw must be caught
    if (argc > 1 && std::string(argv[1]) == "--skip-draw") {
        skip_draw = true;
        ++argv;
        --argc;
    }
    if (argc < 4) {
        std::printf("usage: accuracy_bounds [--skip-draw] FIRST_SEED LAST_SEED FIT_EVERY [JOBS] [DATE]\n");
        return 2;
    }
    uint64_t first = std::strtoull(argv[1], nullptr, 10);
    uint64_t last = std::strtoull(argv[2], nullptr, 10);
    uint64_t fit_every = std::strtoull(argv[3], nullptr, 10);
    int jobs = argc > 4 ? std::atoi(argv[4]) : 4;
    std::string date = argc > 5 ? argv[5] : "not given";
    bool overlap = first <= TRAIN_LAST && last >= TRAIN_FIRST;
    if (first < TUNING_SEED_FIRST || last > TUNING_SEED_LAST || first > last || fit_every == 0 || jobs < 1 ||
        overlap) {
        std::printf("accuracy_bounds: seeds must be tuning seeds outside %llu to %llu\n",
                    static_cast<unsigned long long>(TRAIN_FIRST), static_cast<unsigned long long>(TRAIN_LAST));
        return 2;
    }

    // -- end filter on its own tuning seeds
    size_t train_count = TRAIN_LAST - TRAIN_FIRST + 1;
    std::vector<EndSample> samples(train_count);
    std::vector<char> usable(train_count, 0);
    run_parallel(train_count, jobs, [&](size_t i) {
        study::IsolatedCase item = study::isolated_case(TRAIN_FIRST + i);
        if (!item.found || item.blob.pixels.size() < 3) return;
        samples[i] = end_sample(item.blob, axis_of(item.blob), item.track.direction);
        usable[i] = 1;
    });
    std::vector<EndSample> training;
    for (size_t i = 0; i < train_count; ++i)
        if (usable[i]) training.push_back(samples[i]);
    EndFilter filter;
    filter.train(training);

    // -- scored seeds
    size_t count = last - first + 1;
    std::vector<Outcome> outcomes(count);
    run_parallel(count, jobs, [&](size_t i) { outcomes[i] = score(first + i, i % fit_every == 0, filter); });

    // -- totals by length, last row all
    constexpr int BINS = 7;
    long tracks[BINS + 1] = {}, fitted[BINS + 1] = {}, profile[BINS + 1] = {}, fitted_profile[BINS + 1] = {};
    long hits[METHODS][BINS + 1] = {}, ends[CHOICES][BINS + 1] = {};
    double end_bound[LEVELS][BINS + 1] = {}, hit_bound[LEVELS][BINS + 1] = {};
    for (const Outcome& o : outcomes) {
        int bin = std::min(BINS - 1, static_cast<int>((o.length - 0.5) * 2));
        for (int b : {bin, BINS}) {
            ++tracks[b];
            fitted[b] += o.fitted;
            profile[b] += o.profile;
            fitted_profile[b] += o.fitted && o.profile;
            for (int m = 0; m < METHODS; ++m)
                if (m < FIT || o.fitted) hits[m][b] += o.hit[m];
            if (o.profile) {
                ends[THIRD_MOMENT][b] += o.end_right[THIRD_MOMENT];
                ends[FILTER][b] += o.end_right[FILTER];
                if (o.fitted) ends[FIT_END][b] += o.end_right[FIT_END];
            }
            for (int level = 0; level < LEVELS; ++level) {
                end_bound[level][b] += o.end_bound[level];
                hit_bound[level][b] += o.hit_bound[level];
            }
        }
    }

    auto share = [](double part, long whole) { return whole ? 100.0 * part / whole : 0.0; };
    auto row_name = [](int b) {
        char name[16];
        if (b < BINS)
            std::snprintf(name, sizeof name, "%.1f to %.1f", 0.5 + 0.5 * b, 1.0 + 0.5 * b);
        else
            std::snprintf(name, sizeof name, "all");
        return std::string(name);
    };
    const char* rule = "==========  ========";

    std::printf("Command: accuracy_bounds %s %s %s %d, run on %s\n", argv[1], argv[2], argv[3], jobs, date.c_str());
    std::printf("Scored seeds %llu to %llu (tuning), %ld tracks, %ld fitted (every %llu).\n",
                static_cast<unsigned long long>(first), static_cast<unsigned long long>(last), tracks[BINS],
                fitted[BINS], static_cast<unsigned long long>(fit_every));
    std::printf("End filter trained on tuning seeds %llu to %llu, %zu blobs of 3 or more pixels.\n\n",
                static_cast<unsigned long long>(TRAIN_FIRST), static_cast<unsigned long long>(TRAIN_LAST),
                training.size());

    std::printf("Head within 0.5 pixel, by projected length (px)\n\n");
    std::printf("%s  ========  ========  ========  ========  ========  ========\n", rule);
    std::printf("Length      Tracks    Current   True end  Filter    Fit       Fit, end  Fit, E\n");
    std::printf("%s  ========  ========  ========  ========  ========  ========\n", rule);
    for (int b = 0; b <= BINS; ++b) {
        std::printf("%-10s  %-8ld", row_name(b).c_str(), tracks[b]);
        for (int m = 0; m < METHODS; ++m) std::printf("  %6.2f %%", share(hits[m][b], m < FIT ? tracks[b] : fitted[b]));
        std::printf("\n");
    }
    std::printf("%s  ========  ========  ========  ========  ========  ========\n\n", rule);

    std::printf("Right end, by projected length (px); estimators on profile-mode blobs, bounds on every track\n\n");
    std::printf("%s  ========  ========  ========  ========  ========  ========  ========  ========\n", rule);
    std::printf("Length      Blobs     Third     Filter    Fit       Deposit   Bend 1    Bend 1/2  Bend 1/4  Turns\n");
    std::printf("%s  ========  ========  ========  ========  ========  ========  ========  ========\n", rule);
    for (int b = 0; b <= BINS; ++b) {
        std::printf("%-10s  %-8ld  %6.2f %%  %6.2f %%  %6.2f %%", row_name(b).c_str(), profile[b],
                    share(ends[THIRD_MOMENT][b], profile[b]), share(ends[FILTER][b], profile[b]),
                    share(ends[FIT_END][b], fitted_profile[b]));
        for (int level = 0; level < LEVELS; ++level) std::printf("  %6.2f %%", share(end_bound[level][b], tracks[b]));
        std::printf("\n");
    }
    std::printf("%s  ========  ========  ========  ========  ========  ========  ========  ========\n\n", rule);

    std::printf("Upper bound of the head hit share, by projected length (px)\n\n");
    std::printf("==========  ========  ========  ========  ========  ========\n");
    std::printf("Length      Deposit   Bend 1    Bend 1/2  Bend 1/4  Turns\n");
    std::printf("==========  ========  ========  ========  ========  ========\n");
    for (int b = 0; b <= BINS; ++b) {
        std::printf("%-10s", row_name(b).c_str());
        for (int level = 0; level < LEVELS; ++level) std::printf("  %6.2f %%", share(hit_bound[level][b], tracks[b]));
        std::printf("\n");
    }
    std::printf("==========  ========  ========  ========  ========  ========\n");
    return 0;
}
