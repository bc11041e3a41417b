// =============================================================================
// accounting.cpp : outcome of every placed electron at the rated dose
// =============================================================================
#include <algorithm>
#include <array>
#include <atomic>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

#include "case_file.hpp"
#include "pipeline.hpp"
#include "tracks.hpp"

using namespace readout;

namespace {

constexpr double RATED_DOSE = 0.0191;
constexpr int    MAX_TRUE   = 8;

// =============================================================================
// Outcomes
// =============================================================================

enum Outcome {
    ISOLATED,          // alone in its blob, k = 1
    ALONE_HIGH,        // alone in its blob, k > 1
    MULTI_RIGHT,       // blob of m > 1 electrons, k = m
    MULTI_HIGH,        // blob of m > 1, k > m
    MULTI_LOW_COUNTED, // blob of m > 1, k < m, one of the k counted
    MULTI_LOW_MISSED,  // blob of m > 1, k < m, one of the m - k not counted
    OVERSIZED,         // blob above 1024 pixels or 512 rows, no record, marker word 7
    MINOR_SHARE,       // foreground pixels, but under half its signal in any one blob
    BELOW_OWN,         // no foreground pixel, own noiseless peak below the threshold
    BELOW_NOISE,       // no foreground pixel, own noiseless peak at or above the threshold
    OUTSIDE,           // no signal inside the frame's rows
    OUTCOMES
};

const char* OUTCOME_NAME[OUTCOMES] = {
    "counted, alone in its blob, k = 1",
    "counted, alone in its blob, k > 1",
    "counted, blob of m > 1, k = m",
    "counted, blob of m > 1, k > m",
    "counted, blob of m > 1, k < m",
    "not counted, blob of m > 1, k < m",
    "not counted, oversized blob (marker word 7)",
    "not counted, under half its signal in one blob",
    "not counted, no pixel over threshold, own peak below it",
    "not counted, no pixel over threshold, own peak at or above it",
    "not counted, no signal in the frame",
};

bool counted(int outcome) { return outcome <= MULTI_LOW_COUNTED; }

enum CommonMode { CM_DESIGN, CM_SIGNAL_FREE, CM_NEIGHBOURS, CM_NEIGHBOURS_ROWS };
enum Multiplicity { K_DESIGN, K_TRUE };

struct Options {
    bool         flood      = false;
    std::string  case_path;
    uint64_t     first      = 0;
    int          frames     = 0;
    int          threshold  = -1;
    int          hit_level  = 1 << 16;
    CommonMode   common     = CM_DESIGN;
    Multiplicity multiplicity = K_DESIGN;
    bool         round_down = CorrectionSettings{}.round_down_common_mode;
    int          jobs       = 1;
    std::string  plant;
};

struct CaseText {
    std::string header, frame_rest, body;
};

// =============================================================================
// Tallies
// =============================================================================

struct Tally {
    long frames = 0;
    long placed = 0;
    long outcome[OUTCOMES] = {};
    long model_events = 0;          // sum of k of the model's records
    long events = 0;                // sum of k of this study's records
    long excess = 0;                // k - m where k > m, m >= 1
    long orphan_fragment = 0;       // events of blobs with no electron, some true signal
    long orphan_noise = 0;          // events of blobs with no electron, no true signal
    long orphan_blobs = 0;
    long blobs = 0;
    long oversized_blobs = 0;
    long split_electrons = 0;       // foreground signal in more than one blob
    long edge_electrons = 0;        // assigned to a blob over a stripe edge
    long edge_missed = 0;
    long edge_multi = 0, edge_multi_right = 0;
    long inner_multi = 0, inner_multi_right = 0;
    long in_blobs = 0;              // electrons assigned to a blob with a record
    long blob_events = 0;           // sum of k over every blob with a record
    long confusion[MAX_TRUE + 1][8] = {};
    double score_sum[MAX_TRUE + 1] = {};
    long stripe_rows[4] = {};       // by pixels with 1 ADU of true signal: 0-9, 10-19, 20-39, 40+
    long bias_sum[4] = {};          // common mode used less the signal-free one
    long failures = 0;
    std::string failure_text;

    void add(const Tally& t) {
        frames += t.frames;
        placed += t.placed;
        for (int i = 0; i < OUTCOMES; ++i) outcome[i] += t.outcome[i];
        model_events += t.model_events;
        events += t.events;
        excess += t.excess;
        orphan_fragment += t.orphan_fragment;
        orphan_noise += t.orphan_noise;
        orphan_blobs += t.orphan_blobs;
        blobs += t.blobs;
        oversized_blobs += t.oversized_blobs;
        split_electrons += t.split_electrons;
        edge_electrons += t.edge_electrons;
        edge_missed += t.edge_missed;
        edge_multi += t.edge_multi;
        edge_multi_right += t.edge_multi_right;
        inner_multi += t.inner_multi;
        inner_multi_right += t.inner_multi_right;
        in_blobs += t.in_blobs;
        blob_events += t.blob_events;
        for (int m = 0; m <= MAX_TRUE; ++m) {
            for (int k = 0; k < 8; ++k) confusion[m][k] += t.confusion[m][k];
            score_sum[m] += t.score_sum[m];
        }
        for (int i = 0; i < 4; ++i) {
            stripe_rows[i] += t.stripe_rows[i];
            bias_sum[i] += t.bias_sum[i];
        }
        failures += t.failures;
        failure_text += t.failure_text;
    }
};

// =============================================================================
// Frame sources
// =============================================================================

CaseText load_case_text(const std::string& path) {
    std::ifstream input(path);
    if (!input) throw std::runtime_error("cannot open " + path);
    CaseText text;
    int state = 0;
    for (std::string line; std::getline(input, line);) {
        std::istringstream fields(line.substr(0, line.find('#')));
        std::vector<std::string> words;
        for (std::string word; fields >> word;) words.push_back(word);
        if (words.empty() || words[0] == "bench") continue;
        if (words[0] == "frame" && state == 0) {
            state = 1;
            for (size_t i = 2; i < words.size(); ++i) text.frame_rest += " " + words[i];
        } else if (words[0] == "end" && state == 1) {
            state = 2;
        } else if (state == 0) {
            text.header += line + "\n";
        } else if (state == 1) {
            text.body += line + "\n";
        } else {
            throw std::runtime_error(path + ": line after the frame block");
        }
    }
    if (state != 2) throw std::runtime_error(path + ": no frame block");
    return text;
}

// frame N of the case as the long-run bench builds it, seed N
CaseFrame case_frame(const CaseText& text, uint64_t number, const std::string& source) {
    std::istringstream input(text.header + "frame " + std::to_string(number) + text.frame_rest + "\n" +
                             text.body + "end\n");
    Case parsed = parse_case(input, source);
    return std::move(parsed.frames.at(0));
}

// flood frame of the track model with a calibrated offset table
CaseFrame flood_case_frame(uint64_t seed) {
    static const std::vector<double> pedestal = column_pedestals({});
    Frame flood = flood_frame(seed, RATED_DOSE);

    CaseFrame frame;
    frame.frame.number = uint32_t(seed);
    for (int r = 0; r < flood.height; ++r) {
        SensorRow row = blank_row(uint16_t(r), 0);
        for (int c = 0; c < flood.width; ++c) row.pixels[c] = flood.raw[size_t(r) * flood.width + c];
        frame.frame.rows.push_back(std::move(row));
    }
    frame.settings = default_pipeline_settings();
    for (int c = 0; c < SENSOR_COLUMNS; ++c)
        frame.settings.correction.offsets[c] = uint16_t(std::clamp<long>(std::lround(pedestal[c]), 0, 1023));
    for (const auto& track : flood.tracks) frame.electrons.push_back(placed_track(track));
    return frame;
}

// =============================================================================
// One frame
// =============================================================================

void fail(Tally& tally, const std::string& text) {
    ++tally.failures;
    tally.failure_text += "FAIL " + text + "\n";
}

Tally account_frame(const CaseFrame& input, const Options& options, bool plant_here) {
    Tally tally;
    tally.frames = 1;
    const SensorFrame& frame = input.frame;
    PipelineSettings settings = input.settings;
    if (options.threshold >= 0) settings.correction.threshold = uint16_t(options.threshold);
    if (options.hit_level != 1 << 16) settings.correction.hit_level = uint16_t(options.hit_level & 0xFFF);
    settings.correction.round_down_common_mode = options.round_down;
    const int threshold = std::max(int(settings.correction.threshold & 0xFFF), 1);

    const int rows = int(frame.rows.size());
    const int first_row = rows ? frame.rows[0].number : 0;
    auto index_of = [&](int x, int y) -> long {
        if (x < 0 || x >= SENSOR_COLUMNS || y < first_row || y >= first_row + rows) return -1;
        return long(y - first_row) * SENSOR_COLUMNS + x;
    };

    // -- noiseless signal of every pixel
    std::vector<float> signal(size_t(rows) * SENSOR_COLUMNS, 0.0f);
    for (const auto& electron : input.electrons)
        for (const auto& deposit : electron.deposits) {
            long index = index_of(deposit.x, deposit.y);
            if (index >= 0) signal[index] += float(deposit.signal);
        }

    // -- the model's own records
    FrameResult model = process_frame(frame, settings);
    for (const auto& record : model.records) tally.model_events += record.multiplicity;

    // -- correction, with the common mode of the design or of the signal-free pixels
    std::vector<CorrectedRow> corrected = correct_frame(frame, settings.correction);
    if (options.common != CM_DESIGN) {
        const int level = hit_level_value(settings.correction.hit_level);
        std::vector<uint8_t> hit_above(SENSOR_COLUMNS, 0), hit_here(SENSOR_COLUMNS, 0);
        for (int r = 0; r < rows; ++r) {
            hit_above.swap(hit_here);
            if (r == 0 || frame.rows[r].number != frame.rows[r - 1].number + 1)
                std::fill(hit_above.begin(), hit_above.end(), 0);
            CorrectedRow& row = corrected[r];
            for (int s = 0; s < STRIPES; ++s) {
                // an excluded pixel reads 2047, above any hit level, so the mean skips it
                std::array<int, STRIPE_COLUMNS> d, masked;
                for (int i = 0; i < STRIPE_COLUMNS; ++i) {
                    int c = s * STRIPE_COLUMNS + i;
                    d[i] = int(frame.rows[r].pixels[c] & 0x3FF) - int(settings.correction.offsets[c] & 0x3FF);
                    hit_here[c] = d[i] >= level;
                }
                for (int i = 0; i < STRIPE_COLUMNS; ++i) {
                    int c = s * STRIPE_COLUMNS + i;
                    bool out = false;
                    if (options.common == CM_SIGNAL_FREE) out = signal[size_t(r) * SENSOR_COLUMNS + c] > 0;
                    if (options.common == CM_NEIGHBOURS || options.common == CM_NEIGHBOURS_ROWS)
                        out = (i > 0 && hit_here[c - 1]) || (i + 1 < STRIPE_COLUMNS && hit_here[c + 1]);
                    if (options.common == CM_NEIGHBOURS_ROWS)
                        for (int j = std::max(i - 1, 0); j <= std::min(i + 1, STRIPE_COLUMNS - 1); ++j)
                            out |= hit_above[s * STRIPE_COLUMNS + j] != 0;
                    masked[i] = out ? 2047 : d[i];
                }
                row.common_mode[s] = stripe_common_mode(masked.data(), settings.correction.hit_level,
                                                        settings.correction.round_down_common_mode);

                for (int i = 0; i < STRIPE_COLUMNS; ++i) {
                    int c = s * STRIPE_COLUMNS + i;
                    int value = d[i] - row.common_mode[s].value;
                    row.value[c] = value;
                    row.intensity[c] = value >= threshold ? uint16_t(std::min(value, 1023)) : 0;
                }
            }
        }
    }

    // -- common mode against the mean of the signal-free pixels, by signal pixels in the stripe row
    for (int r = 0; r < rows; ++r)
        for (int s = 0; s < STRIPES; ++s) {
            std::array<int, STRIPE_COLUMNS> masked;
            int busy = 0;
            for (int i = 0; i < STRIPE_COLUMNS; ++i) {
                int c = s * STRIPE_COLUMNS + i;
                bool lit = signal[size_t(r) * SENSOR_COLUMNS + c] > 0;
                busy += signal[size_t(r) * SENSOR_COLUMNS + c] >= 1.0f;
                masked[i] = lit ? 2047 : int(frame.rows[r].pixels[c] & 0x3FF) - int(settings.correction.offsets[c] & 0x3FF);
            }
            int reference = stripe_common_mode(masked.data(), settings.correction.hit_level,
                                               settings.correction.round_down_common_mode).value;
            int bin = busy < 10 ? 0 : busy < 20 ? 1 : busy < 40 ? 2 : 3;
            ++tally.stripe_rows[bin];
            tally.bias_sum[bin] += corrected[r].common_mode[s].value - reference;
        }

    std::vector<Blob> blobs = label_frame(corrected);
    tally.blobs = long(blobs.size());

    std::vector<int> blob_at(signal.size(), -1);
    for (size_t b = 0; b < blobs.size(); ++b)
        for (const auto& pixel : blobs[b].pixels) blob_at[index_of(pixel.x, pixel.y)] = int(b);

    // -- each electron to the blob holding the largest part of its signal
    struct Member {
        int    electron;
        double share;
    };
    std::vector<std::vector<Member>> members(blobs.size());
    std::vector<int> outcome(input.electrons.size(), -1);
    std::vector<std::pair<int, double>> shares;
    for (size_t e = 0; e < input.electrons.size(); ++e) {
        const PlacedElectron& electron = input.electrons[e];
        double inside = 0, peak = 0;
        shares.clear();
        for (const auto& deposit : electron.deposits) {
            long index = index_of(deposit.x, deposit.y);
            if (index < 0) continue;
            inside += deposit.signal;
            peak = std::max(peak, deposit.signal);
            int blob = blob_at[index];
            if (blob < 0) continue;
            auto found = std::find_if(shares.begin(), shares.end(), [&](const auto& s) { return s.first == blob; });
            if (found == shares.end()) shares.push_back({blob, deposit.signal});
            else found->second += deposit.signal;
        }
        if (shares.size() > 1) ++tally.split_electrons;
        if (inside <= 0) {
            outcome[e] = OUTSIDE;
            continue;
        }
        if (shares.empty()) {
            outcome[e] = peak < threshold ? BELOW_OWN : BELOW_NOISE;
            continue;
        }
        auto best = shares.front();
        for (const auto& s : shares)
            if (s.second > best.second) best = s;
        if (best.second < 0.5 * inside) {
            outcome[e] = MINOR_SHARE;
            continue;
        }
        members[best.first].push_back({int(e), best.second});
    }

    // -- blob outcomes
    EstimatorSettings estimator = settings.estimator;
    uint32_t count_weight = estimator.words[3] & 0xFF;
    bool planted_event = false;
    for (size_t b = 0; b < blobs.size(); ++b) {
        const Blob& blob = blobs[b];
        auto& list = members[b];
        int m = int(list.size());
        std::sort(list.begin(), list.end(), [](const Member& a, const Member& c) {
            return a.share != c.share ? a.share > c.share : a.electron < c.electron;
        });

        if (blob.moments.oversized || blob.tall) {
            ++tally.oversized_blobs;
            for (const auto& member : list) outcome[member.electron] = OVERSIZED;
            continue;
        }

        int k = estimate_blob(blob.moments, blob.pixels, estimator).multiplicity;
        if (options.multiplicity == K_TRUE) k = m;
        tally.events += k;
        tally.blob_events += k;
        tally.in_blobs += m;
        uint64_t score = std::min<uint64_t>((blob.moments.s_i & 0xFFFFF) + ((count_weight * (blob.moments.n & 0x7FF)) >> 2),
                                            0xFFFF);
        ++tally.confusion[std::min(m, MAX_TRUE)][std::min(k, 7)];
        tally.score_sum[std::min(m, MAX_TRUE)] += double(score);
        if (plant_here && options.plant == "event" && !planted_event && m == 1) {
            tally.events += 1;
            planted_event = true;
        }

        if (m == 0) {
            ++tally.orphan_blobs;
            bool fragment = false;
            for (const auto& pixel : blob.pixels) fragment |= signal[index_of(pixel.x, pixel.y)] > 0;
            (fragment ? tally.orphan_fragment : tally.orphan_noise) += k;
            continue;
        }

        for (int j = 0; j < m; ++j) {
            int e = list[j].electron;
            if (m == 1) outcome[e] = k == 1 ? ISOLATED : ALONE_HIGH;
            else if (k == m) outcome[e] = MULTI_RIGHT;
            else if (k > m) outcome[e] = MULTI_HIGH;
            else outcome[e] = j < k ? MULTI_LOW_COUNTED : MULTI_LOW_MISSED;
        }
        tally.excess += std::max(k - m, 0);

        bool edge = blob.moments.x_min / STRIPE_COLUMNS != blob.moments.x_max / STRIPE_COLUMNS;
        if (edge) {
            tally.edge_electrons += m;
            tally.edge_missed += std::max(m - k, 0);
        }
        if (m > 1) {
            (edge ? tally.edge_multi : tally.inner_multi) += 1;
            (edge ? tally.edge_multi_right : tally.inner_multi_right) += k == m;
        }
    }

    // -- the two sums
    tally.placed = long(input.electrons.size());
    if (plant_here && options.plant == "electron" && !outcome.empty()) outcome.back() = -1;
    long counted_electrons = 0;
    for (int value : outcome) {
        if (value < 0) continue;
        ++tally.outcome[value];
        counted_electrons += counted(value);
    }
    long outcome_sum = 0;
    for (long count : tally.outcome) outcome_sum += count;
    std::string name = "frame " + std::to_string(frame.number);
    if (outcome_sum != tally.placed)
        fail(tally, name + ": outcomes sum to " + std::to_string(outcome_sum) + ", placed " +
                        std::to_string(tally.placed));
    long parts = counted_electrons + tally.excess + tally.orphan_fragment + tally.orphan_noise;
    if (parts != tally.events)
        fail(tally, name + ": counted " + std::to_string(counted_electrons) + " + excess " +
                        std::to_string(tally.excess) + " + blobs without an electron " +
                        std::to_string(tally.orphan_fragment + tally.orphan_noise) + " = " + std::to_string(parts) +
                        ", events " + std::to_string(tally.events));
    bool design = options.common == CM_DESIGN && options.multiplicity == K_DESIGN;
    if (design && tally.events != tally.model_events)
        fail(tally, name + ": events " + std::to_string(tally.events) + ", model " +
                        std::to_string(tally.model_events));
    if (design && tally.oversized_blobs != long(model.marker.oversized_blobs))
        fail(tally, name + ": oversized blobs " + std::to_string(tally.oversized_blobs) + ", marker word 7 " +
                        std::to_string(model.marker.oversized_blobs));
    return tally;
}

// =============================================================================
// Report
// =============================================================================

void print_report(const Tally& t, const Options& options, int argc, char** argv) {
    std::printf("command:");
    for (int i = 0; i < argc; ++i) std::printf(" %s", argv[i]);
    std::printf("\n\n");
    std::printf("frames %ld, seeds %llu to %llu, source %s\n", t.frames,
                static_cast<unsigned long long>(options.first),
                static_cast<unsigned long long>(options.first + options.frames - 1),
                options.flood ? "flood_frame (track model, Poisson count)" : options.case_path.c_str());
    std::printf("electrons placed %ld (%.1f a frame), events %ld (%.1f a frame), model events %ld\n",
                t.placed, double(t.placed) / t.frames, t.events, double(t.events) / t.frames, t.model_events);
    std::printf("events / placed %.4f, sum of k over electrons in blobs %.4f\n\n",
                double(t.events) / t.placed, double(t.blob_events) / t.in_blobs);

    std::printf("| Outcome | Electrons | Share |\n|---|---:|---:|\n");
    long counted_total = 0;
    for (int i = 0; i < OUTCOMES; ++i) {
        std::printf("| %s | %ld | %.3f%% |\n", OUTCOME_NAME[i], t.outcome[i], 100.0 * t.outcome[i] / t.placed);
        if (counted(i)) counted_total += t.outcome[i];
    }
    std::printf("| placed | %ld | 100%% |\n\n", t.placed);

    std::printf("| Events | Count | Per placed electron |\n|---|---:|---:|\n");
    std::printf("| counted electrons | %ld | %.4f |\n", counted_total, double(counted_total) / t.placed);
    std::printf("| k above m, m >= 1 | %ld | %.4f |\n", t.excess, double(t.excess) / t.placed);
    std::printf("| blobs without an electron, some true signal | %ld | %.4f |\n", t.orphan_fragment,
                double(t.orphan_fragment) / t.placed);
    std::printf("| blobs without an electron, no true signal | %ld | %.4f |\n", t.orphan_noise,
                double(t.orphan_noise) / t.placed);
    std::printf("| events (sum of k) | %ld | %.4f |\n\n", t.events, double(t.events) / t.placed);

    std::printf("blobs %ld, oversized %ld, without an electron %ld\n", t.blobs, t.oversized_blobs, t.orphan_blobs);
    std::printf("electrons with foreground signal in more than one blob %ld\n", t.split_electrons);
    std::printf("electrons in blobs over a stripe edge %ld, of them not counted %ld\n", t.edge_electrons,
                t.edge_missed);
    std::printf("blobs of m > 1 with k = m: over a stripe edge %ld of %ld (%.2f%%), elsewhere %ld of %ld (%.2f%%)\n\n",
                t.edge_multi_right, t.edge_multi, t.edge_multi ? 100.0 * t.edge_multi_right / t.edge_multi : 0.0,
                t.inner_multi_right, t.inner_multi, t.inner_multi ? 100.0 * t.inner_multi_right / t.inner_multi : 0.0);

    std::printf("| Stripe rows by pixels with 1 ADU or more of true signal | 0-9 | 10-19 | 20-39 | 40+ | all |\n");
    std::printf("|---|---:|---:|---:|---:|---:|\n");
    long all_rows = 0, all_bias = 0;
    std::printf("| stripe rows |");
    for (int i = 0; i < 4; ++i) {
        std::printf(" %ld |", t.stripe_rows[i]);
        all_rows += t.stripe_rows[i];
        all_bias += t.bias_sum[i];
    }
    std::printf(" %ld |\n| common mode less the signal-free one, mean ADU |", all_rows);
    for (int i = 0; i < 4; ++i) std::printf(" %.3f |", t.stripe_rows[i] ? double(t.bias_sum[i]) / t.stripe_rows[i] : 0.0);
    std::printf(" %.3f |\n\n", all_rows ? double(all_bias) / all_rows : 0.0);

    std::printf("| m | k=0 | k=1 | k=2 | k=3 | k=4 | k=5 | k=6 | k=7 | mean score |\n");
    std::printf("|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|\n");
    for (int m = 0; m <= MAX_TRUE; ++m) {
        long sum = 0;
        for (int k = 0; k < 8; ++k) sum += t.confusion[m][k];
        if (sum == 0) continue;
        std::printf("| %d%s |", m, m == MAX_TRUE ? "+" : "");
        for (int k = 0; k < 8; ++k) std::printf(" %ld |", t.confusion[m][k]);
        std::printf(" %.0f |\n", t.score_sum[m] / sum);
    }
    std::printf("\n");
}

int usage() {
    std::fprintf(stderr,
                 "usage: accounting case CASE FIRST_FRAME FRAMES [options]\n"
                 "       accounting flood FIRST_SEED FRAMES [options]\n"
                 "options: --threshold T  --hit-level H  --common-mode design|signal-free\n"
                 "         --common-mode neighbours|neighbours-rows  --round-down-common-mode on|off\n"
                 "         --k design|true  --jobs J  --plant electron|event\n");
    return 2;
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    int next = 1;
    if (argc < 4) return usage();
    if (std::strcmp(argv[1], "case") == 0 && argc >= 5) {
        options.case_path = argv[2];
        options.first = std::strtoull(argv[3], nullptr, 10);
        options.frames = std::atoi(argv[4]);
        next = 5;
    } else if (std::strcmp(argv[1], "flood") == 0) {
        options.flood = true;
        options.first = std::strtoull(argv[2], nullptr, 10);
        options.frames = std::atoi(argv[3]);
        next = 4;
    } else {
        return usage();
    }
    for (; next + 1 < argc; next += 2) {
        std::string name = argv[next], value = argv[next + 1];
        if (name == "--threshold") options.threshold = std::atoi(value.c_str());
        else if (name == "--hit-level") options.hit_level = std::atoi(value.c_str());
        else if (name == "--common-mode" && value == "design") options.common = CM_DESIGN;
        else if (name == "--common-mode" && value == "signal-free") options.common = CM_SIGNAL_FREE;
        else if (name == "--common-mode" && value == "neighbours") options.common = CM_NEIGHBOURS;
        else if (name == "--common-mode" && value == "neighbours-rows") options.common = CM_NEIGHBOURS_ROWS;
        else if (name == "--round-down-common-mode" && (value == "on" || value == "off"))
            options.round_down = value == "on";
        else if (name == "--k" && (value == "design" || value == "true"))
            options.multiplicity = value == "design" ? K_DESIGN : K_TRUE;
        else if (name == "--jobs") options.jobs = std::max(1, std::atoi(value.c_str()));
        else if (name == "--plant" && (value == "electron" || value == "event")) options.plant = value;
        else return usage();
    }
    if (next != argc || options.frames < 1) return usage();

    CaseText text;
    if (!options.flood) text = load_case_text(options.case_path);

    // -- frames in parallel, tallies merged in frame order
    std::vector<Tally> tallies(options.frames);
    std::atomic<int> cursor{0};
    std::atomic<bool> broken{false};
    std::string error;
    auto worker = [&]() {
        for (int i = cursor++; i < options.frames && !broken; i = cursor++) {
            try {
                uint64_t number = options.first + uint64_t(i);
                CaseFrame frame = options.flood ? flood_case_frame(number)
                                                : case_frame(text, number, options.case_path);
                tallies[i] = account_frame(frame, options, i == 0);
            } catch (const std::exception& e) {
                error = e.what();
                broken = true;
            }
        }
    };
    std::vector<std::thread> threads;
    for (int j = 0; j < options.jobs; ++j) threads.emplace_back(worker);
    for (auto& thread : threads) thread.join();
    if (broken) {
        std::fprintf(stderr, "accounting: %s\n", error.c_str());
        return 1;
    }

    Tally total;
    for (const auto& tally : tallies) total.add(tally);
    print_report(total, options, argc, argv);
    if (total.failures) {
        std::printf("%s", total.failure_text.c_str());
        std::printf("accounting: %ld check(s) failed\n", total.failures);
        return 1;
    }
    std::printf("accounting: every electron has one outcome and the events equal the model's, %ld frames\n",
                total.frames);
    return 0;
}
