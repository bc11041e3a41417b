// =============================================================================
// dose_study.cpp : labeler work and queue backlog under flood dose
// =============================================================================
#include <algorithm>
#include <atomic>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <map>
#include <string>
#include <thread>
#include <vector>

#include "dose.hpp"
#include "pipeline.hpp"

#ifdef READOUT_WITH_TRACKS
#include "tracks.hpp"

using namespace readout;

namespace {

// =============================================================================
// Study settings
// =============================================================================

constexpr double   RATED_ELECTRONS   = 20000;  // per frame, the customer's figure
constexpr uint64_t LIBRARY_SEED      = 900000;  // + chunk
constexpr uint64_t FRAME_SEED_BASE   = 300000;  // + 100000 per dose multiple + frame
constexpr int      LIBRARY_CHUNK     = 1000;
constexpr int      STUDY_THRESHOLD   = 15;
constexpr int      STUDY_HIT_LEVEL   = 15;

struct Options {
    int                 frames   = 10000;
    int                 streams  = 4;
    int                 jobs     = 4;
    int                 library  = 100000;
    int                 depth    = 1 << 30;
    int                 ring     = 1024;
    int                 inject   = -1;  // frame whose stripe 0 loses a completion
    std::vector<double> multiples = {1.0, 2.0};
};

struct FrameSummary {
    int      electrons   = 0;
    int      queue_peak  = 0;  // largest of the eight stripes
    int      labels_peak = 0;
    int      ring_peak   = 0;
    int      walk_peak   = 0;
    StripeFrameWork total;     // sums over stripes, peaks as largest
};

void add(StripeFrameWork& total, const StripeFrameWork& work) {
    total.queue_peak = std::max(total.queue_peak, work.queue_peak);
    total.queue_overflows += work.queue_overflows;
    total.label_overflows += work.label_overflows;
    total.ring_overflows += work.ring_overflows;
    total.walk_losses += work.walk_losses;
    total.oversized += work.oversized;
    total.overrun_rows += work.overrun_rows;
    total.labels_peak = std::max(total.labels_peak, work.labels_peak);
    total.ring_peak = std::max(total.ring_peak, work.ring_peak);
    total.walk_peak = std::max(total.walk_peak, work.walk_peak);
    total.rows_over += work.rows_over;
    total.backlog_rows += work.backlog_rows;
    total.merges += work.merges;
    total.completions += work.completions;
    total.closed += work.closed;
    total.closed_pixels += work.closed_pixels;
    total.work_cycles += work.work_cycles;
    total.runs += work.runs;
    total.pixels += work.pixels;
}

// =============================================================================
// Frames
// =============================================================================

// Tracks are drawn once, entering at (512 + u, 512 + v), and placed on each
// frame by an integer shift, which keeps the sub-pixel entry and the shape.
std::vector<Track> track_library(const Options& options) {
    std::vector<Track> library(size_t(options.library));
    int chunks = (options.library + LIBRARY_CHUNK - 1) / LIBRARY_CHUNK;
    std::atomic<int> next{0};
    auto worker = [&]() {
        for (int chunk = next++; chunk < chunks; chunk = next++) {
            TrackRandom random(LIBRARY_SEED + uint64_t(chunk));
            int end = std::min(options.library, (chunk + 1) * LIBRARY_CHUNK);
            for (int i = chunk * LIBRARY_CHUNK; i < end; ++i)
                library[size_t(i)] = generate_track(random, 512 + random.uniform(), 512 + random.uniform(),
                                                    TrackParameters{});
        }
    };
    std::vector<std::thread> threads;
    for (int j = 0; j < options.jobs; ++j) threads.emplace_back(worker);
    for (auto& thread : threads) thread.join();
    return library;
}

CorrectionSettings study_correction() {
    CorrectionSettings settings;
    settings.threshold = STUDY_THRESHOLD;
    settings.hit_level = STUDY_HIT_LEVEL;
    auto pedestals = column_pedestals(SensorParameters{});
    for (int c = 0; c < SENSOR_COLUMNS; ++c)
        settings.offsets[c] = uint16_t(std::clamp<long>(std::lround(pedestals[c]), 0, 1023));
    return settings;
}

FrameSummary run_frame(uint64_t seed, double dose, const std::vector<Track>& library,
                       const CorrectionSettings& correction, std::vector<StripeLabeler>& labelers, bool inject) {
    TrackRandom random(seed);
    FrameSummary summary;
    summary.electrons = int(random.poisson(dose * SENSOR_COLUMNS * SENSOR_ROWS));

    std::vector<Track> tracks;
    tracks.reserve(size_t(summary.electrons));
    for (int i = 0; i < summary.electrons; ++i) {
        const Track& source = library[random.next() % library.size()];
        int shift_x = int(1024 * random.uniform()) - 512;
        int shift_y = int(1024 * random.uniform()) - 512;
        Track track;
        for (const auto& deposit : source.deposits) {
            int x = deposit.x + shift_x, y = deposit.y + shift_y;
            if (x >= 0 && x < SENSOR_COLUMNS && y >= 0 && y < SENSOR_ROWS)
                track.deposits.push_back({x, y, deposit.signal});
        }
        tracks.push_back(std::move(track));
    }
    Frame exposed = expose(random, 0, 0, SENSOR_COLUMNS, SENSOR_ROWS, std::move(tracks), SensorParameters{});

    for (auto& labeler : labelers) labeler.start_frame();
    SensorRow row;
    row.pixels.resize(SENSOR_COLUMNS);
    std::array<uint8_t, SENSOR_COLUMNS> foreground;
    for (int r = 0; r < SENSOR_ROWS; ++r) {
        row.number = uint16_t(r);
        std::copy(exposed.raw.begin() + r * SENSOR_COLUMNS, exposed.raw.begin() + (r + 1) * SENSOR_COLUMNS,
                  row.pixels.begin());
        CorrectedRow corrected = correct_row(row, correction);
        for (int c = 0; c < SENSOR_COLUMNS; ++c) foreground[c] = corrected.intensity[c] != 0;
        for (int s = 0; s < STRIPES; ++s) labelers[s].row(r, foreground.data() + s * STRIPE_COLUMNS);
    }
    if (inject) labelers[0].inject_completion_loss();
    for (auto& labeler : labelers) {
        labeler.finish_frame();
        add(summary.total, labeler.take_work());
    }
    summary.queue_peak = summary.total.queue_peak;
    summary.labels_peak = summary.total.labels_peak;
    summary.ring_peak = summary.total.ring_peak;
    summary.walk_peak = summary.total.walk_peak;
    return summary;
}

// stripe rows by backlog after queueing, executor cycles and walk queue
struct DoseResult {
    std::vector<FrameSummary> frames;
    std::vector<uint64_t>     backlog, usage, walk;
};

void merge(std::vector<uint64_t>& total, const std::vector<uint64_t>& histogram) {
    if (total.size() < histogram.size()) total.resize(histogram.size(), 0);
    for (size_t i = 0; i < histogram.size(); ++i) total[i] += histogram[i];
}

DoseResult run_dose(double multiple, const Options& options, const std::vector<Track>& library) {
    double dose = multiple * RATED_ELECTRONS / double(SENSOR_COLUMNS * SENSOR_ROWS);
    uint64_t seed_base = FRAME_SEED_BASE + uint64_t(std::lround(multiple * 100000));
    CorrectionSettings correction = study_correction();
    std::vector<FrameSummary> frames(size_t(options.frames));
    std::vector<DoseResult> streams(size_t(options.streams));

    // each stream is a continuous run of frames, so backlog carries over
    std::atomic<int> next{0};
    auto worker = [&]() {
        for (int stream = next++; stream < options.streams; stream = next++) {
            LabelerCosts costs;
            costs.ring_entries = options.ring;
            std::vector<StripeLabeler> labelers(STRIPES, StripeLabeler(costs, options.depth));
            int first = int(int64_t(options.frames) * stream / options.streams);
            int last = int(int64_t(options.frames) * (stream + 1) / options.streams);
            for (int f = first; f < last; ++f)
                frames[size_t(f)] =
                    run_frame(seed_base + uint64_t(f), dose, library, correction, labelers, f == options.inject);

            auto& part = streams[size_t(stream)];
            for (const auto& labeler : labelers) {
                merge(part.backlog, labeler.backlog_histogram());
                merge(part.usage, labeler.usage_histogram());
                merge(part.walk, labeler.walk_histogram());
            }
        }
    };
    std::vector<std::thread> threads;
    for (int j = 0; j < std::min(options.jobs, options.streams); ++j) threads.emplace_back(worker);
    for (auto& thread : threads) thread.join();

    DoseResult result;
    result.frames = std::move(frames);
    for (const auto& part : streams) {
        merge(result.backlog, part.backlog);
        merge(result.usage, part.usage);
        merge(result.walk, part.walk);
    }
    return result;
}

// =============================================================================
// Report
// =============================================================================

// survival P(peak >= q) per frame, and the depth where a log-linear fit of its
// tail reaches the target
struct TailFit {
    double slope = 0, intercept = 0;
    int    first = 0, last = 0;
    double depth_at_target = 0;
};

TailFit fit_tail(const std::vector<uint64_t>& histogram, double target) {
    double samples = 0;
    for (uint64_t count : histogram) samples += double(count);
    std::vector<std::pair<int, double>> survival;
    double above = samples;
    for (size_t value = 0; value < histogram.size(); ++value) {
        if (histogram[value] == 0) continue;
        survival.push_back({int(value), above / samples});
        above -= double(histogram[value]);
    }

    // fit where at least 10 samples and at most a thousandth of all lie above
    TailFit fit;
    double sx = 0, sy = 0, sxx = 0, sxy = 0;
    int points = 0;
    for (auto [value, probability] : survival) {
        if (probability > 1e-3 || probability * samples < 10) continue;
        double y = std::log10(probability);
        sx += value;
        sy += y;
        sxx += double(value) * value;
        sxy += value * y;
        if (points == 0) fit.first = value;
        fit.last = value;
        ++points;
    }
    if (points < 3) return fit;
    fit.slope = (points * sxy - sx * sy) / (points * sxx - sx * sx);
    fit.intercept = (sy - fit.slope * sx) / points;
    if (fit.slope < 0) fit.depth_at_target = (std::log10(target) - fit.intercept) / fit.slope;
    return fit;
}

void print_histogram(const char* title, const std::vector<uint64_t>& histogram) {
    double samples = 0;
    for (uint64_t count : histogram) samples += double(count);
    std::printf("%s: value rows P(>=value)\n", title);
    double above = samples;
    for (size_t value = 0; value < histogram.size(); ++value) {
        if (histogram[value] == 0) continue;
        std::printf("  %4zu %11llu %.3e\n", value, (unsigned long long)histogram[value], above / samples);
        above -= double(histogram[value]);
    }
}

void report(double multiple, const DoseResult& result, const Options& options) {
    const std::vector<FrameSummary>& frames = result.frames;
    StripeFrameWork total;
    std::map<int, int> histogram;
    double electrons = 0;
    int frames_over = 0;
    for (const auto& frame : frames) {
        add(total, frame.total);
        histogram[frame.queue_peak]++;
        electrons += frame.electrons;
        const StripeFrameWork& work = frame.total;
        if (work.queue_overflows > 0 || work.label_overflows > 0 || work.ring_overflows > 0 || work.walk_losses > 0)
            ++frames_over;
    }
    double n = double(frames.size());
    double stripe_rows = n * STRIPES * (SENSOR_ROWS + 1);

    uint64_t seed_base = FRAME_SEED_BASE + uint64_t(std::lround(multiple * 100000));
    std::printf("\n== dose %.1f x rated (%.5f electrons per pixel), %zu frames, %d streams, seeds %llu to %llu\n",
                multiple, multiple * RATED_ELECTRONS / (SENSOR_COLUMNS * SENSOR_ROWS), frames.size(),
                options.streams, (unsigned long long)seed_base, (unsigned long long)(seed_base + frames.size() - 1));
    std::printf("electrons per frame          %10.1f\n", electrons / n);
    std::printf("blobs closed per frame       %10.1f\n", total.closed / n);
    std::printf("foreground pixels per frame  %10.1f\n", total.pixels / n);
    std::printf("runs per stripe row          %10.3f\n", total.runs / stripe_rows);
    std::printf("merges per stripe row        %10.3f\n", total.merges / stripe_rows);
    std::printf("completions per stripe row   %10.3f\n", total.completions / stripe_rows);
    std::printf("executor cycles per row      %10.2f of %d\n", total.work_cycles / stripe_rows, LabelerCosts{}.window);
    std::printf("rows with new work > window  %10.4f\n", total.rows_over / stripe_rows);
    std::printf("rows ending with backlog     %10.4f\n", total.backlog_rows / stripe_rows);
    std::printf("rows running into next pass  %10.4f\n", total.overrun_rows / stripe_rows);
    std::printf("largest queue backlog        %10d\n", total.queue_peak);
    std::printf("largest labels in use        %10d of %d\n", total.labels_peak, LABELS);
    std::printf("largest ring distance        %10d of %d\n", total.ring_peak, options.ring);
    std::printf("largest walk queue           %10d of %d\n", total.walk_peak, LabelerCosts{}.walk_queue);
    std::printf("queue overflows              %10d\n", total.queue_overflows);
    std::printf("label overflows              %10d\n", total.label_overflows);
    std::printf("ring overflows               %10d\n", total.ring_overflows);
    std::printf("walk queue full losses       %10d\n", total.walk_losses);
    std::printf("oversized blobs              %10d\n", total.oversized);
    std::printf("frames with any overflow     %10d\n", frames_over);
    if (options.inject >= 0) {
        std::printf("queue overflows by frame from the injected loss at frame %d:", options.inject);
        int last = std::min(int(frames.size()), options.inject + 10);
        for (int f = options.inject; f < last; ++f) std::printf(" %d", frames[size_t(f)].total.queue_overflows);
        std::printf("\n");
    }

    std::printf("queue backlog per frame (largest of 8 stripes): value frames P(>=value)\n");
    int above = int(frames.size());
    for (const auto& [value, count] : histogram) {
        std::printf("  %4d %7d %.3e\n", value, count, double(above) / n);
        above -= count;
    }

    // A loss needs a row whose backlog, with its own entries queued, exceeds
    // the depth, so a frame loses with at most 8 x 1025 times that row rate.
    print_histogram("backlog per stripe row after queueing", result.backlog);
    print_histogram("executor cycles used per stripe row", result.usage);
    print_histogram("blobs waiting for the walk per stripe row", result.walk);

    double rows_per_frame = double(STRIPES) * (SENSOR_ROWS + 1);
    double target = 1e-8 / rows_per_frame;
    TailFit fit = fit_tail(result.backlog, target);
    if (fit.slope < 0)
        std::printf("row tail fit log10 P(>=q) = %.4f %+.4f q over q = %d..%d; P = %.2e (1e-8 per frame) at q = %.1f\n",
                    fit.intercept, fit.slope, fit.first, fit.last, target, fit.depth_at_target);
    else
        std::printf("row tail fit: fewer than three points\n");
}

int usage() {
    std::fprintf(stderr,
                 "usage: dose_study [--frames N] [--jobs J] [--streams S] [--library L] [--depth D] "
                 "[--inject F] [--multiples a,b] [--ring R]\n");
    return 2;
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        if (i + 1 >= argc) return usage();
        std::string value = argv[++i];
        if (argument == "--frames") options.frames = std::stoi(value);
        else if (argument == "--jobs") options.jobs = std::stoi(value);
        else if (argument == "--streams") options.streams = std::stoi(value);
        else if (argument == "--library") options.library = std::stoi(value);
        else if (argument == "--depth") options.depth = std::stoi(value);
        else if (argument == "--inject") options.inject = std::stoi(value);
        else if (argument == "--ring") options.ring = std::stoi(value);
        else if (argument == "--multiples") {
            options.multiples.clear();
            for (size_t start = 0; start < value.size();) {
                size_t comma = value.find(',', start);
                options.multiples.push_back(std::stod(value.substr(start, comma - start)));
                start = comma == std::string::npos ? value.size() : comma + 1;
            }
        } else return usage();
    }
    if (options.jobs < 1 || options.jobs > 4) {
        std::fprintf(stderr, "dose_study: --jobs is 1 to 4\n");
        return 2;
    }
    if (options.frames < options.streams || options.streams < 1 || options.library < 1 || options.ring < 1) return usage();

    std::printf("dose_study frames %d streams %d library %d (seeds from %llu) depth %d ring %d threshold %d "
                "hit_level %d\n",
                options.frames, options.streams, options.library, (unsigned long long)LIBRARY_SEED, options.depth,
                options.ring, STUDY_THRESHOLD, STUDY_HIT_LEVEL);
    std::vector<Track> library = track_library(options);
    for (double multiple : options.multiples) {
        DoseResult result = run_dose(multiple, options, library);
        report(multiple, result, options);
        std::fflush(stdout);
    }
    return 0;
}

#else

int main() {
    std::fprintf(stderr, "dose_study: the model was built without the track generator\n");
    return 1;
}

#endif
