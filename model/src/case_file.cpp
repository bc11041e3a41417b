// =============================================================================
// case_file.cpp : text case files and their expected output
// =============================================================================
#include "case_file.hpp"

#include <algorithm>
#include <array>
#include <cmath>
#include <fstream>
#include <iomanip>
#include <map>
#include <memory>
#include <ostream>
#include <sstream>

#include "event.hpp"
#include "random.hpp"
#ifdef READOUT_WITH_TRACKS
#include "tracks.hpp"
#endif

namespace readout {

namespace {

// =============================================================================
// Sensor models
// =============================================================================

struct Signal {
    int    x;
    int    y;
    double value;
};

struct PlainSensor {
    int      dark         = 100;
    int      column_width = 0;
    uint64_t column_seed  = 1;
    int      row_width    = 0;
    int      noise_width  = 0;

    std::vector<int> column_offsets() const {
        std::vector<int> offsets(SENSOR_COLUMNS, 0);
        Random64 random(column_seed ^ 0xC01D0FF5E7ull);
        for (auto& value : offsets) value = int(random.between(-column_width, column_width));
        return offsets;
    }
};

enum class SensorKind { plain, tracks };

struct FrameDraft {
    CaseFrame             frame;
    uint64_t              seed = 0;
    std::vector<Signal>   signals;
    std::vector<Signal>   overrides;
    std::vector<PlacedElectron> electrons;
    int                   random_electrons = 0;
    int                   random_tracks    = 0;
    std::vector<std::pair<double, double>> tracks;
};

struct Parser {
    std::string source;
    int         line_number = 0;
    Case        result;
    PipelineSettings settings = default_pipeline_settings();
    SensorKind  sensor = SensorKind::plain;
    PlainSensor plain;
    std::unique_ptr<FrameDraft> draft;

    // hot-pixel writes: timing of the next lines, the lists being built and
    // the tables as written, which give a commit its default half
    HotPixelWrite::When          hot_when    = HotPixelWrite::When::before;
    bool                         hot_row_set = false;
    int                          hot_row     = 0;
    int                          hot_cycle   = 0;
    std::array<int, STRIPES>     hot_count{};
    std::array<int64_t, STRIPES> hot_last{};
    HotPixelTables               hot_tables;

    [[noreturn]] void error(const std::string& message) const {
        throw CaseError(source, line_number, message);
    }

    long long integer(const std::string& text, long long low, long long high) const {
        size_t used = 0;
        long long value = 0;
        try {
            value = std::stoll(text, &used, 0);
        } catch (...) {
            error("not an integer: " + text);
        }
        if (used != text.size()) error("not an integer: " + text);
        if (value < low || value > high)
            error(text + " outside " + std::to_string(low) + ".." + std::to_string(high));
        return value;
    }

    double real(const std::string& text) const {
        size_t used = 0;
        double value = 0;
        try {
            value = std::stod(text, &used);
        } catch (...) {
            error("not a number: " + text);
        }
        if (used != text.size() || !std::isfinite(value)) error("not a number: " + text);
        return value;
    }

    void expect(const std::vector<std::string>& words, size_t low, size_t high) const {
        if (words.size() < low || words.size() > high) error("wrong number of fields for " + words[0]);
    }

    void global(const std::vector<std::string>& w);
    void hot_pixel_line(const std::vector<std::string>& w);
    void hot_pixel_write(uint32_t address, uint32_t data);
    void hot_pixel_append(int stripe, int row, int column);
    void frame_line(const std::vector<std::string>& w);
    void begin_frame(const std::vector<std::string>& w);
    void end_frame();

    // bilinear share over the four pixels whose centres surround (x, y)
    void add_electron(double x, double y, double energy) {
        int cx = int(std::floor(x - 0.5)), cy = int(std::floor(y - 0.5));
        double wx = x - 0.5 - cx, wy = y - 0.5 - cy;
        size_t first = draft->signals.size();
        draft->signals.push_back({cx, cy, energy * (1 - wx) * (1 - wy)});
        draft->signals.push_back({cx + 1, cy, energy * wx * (1 - wy)});
        draft->signals.push_back({cx, cy + 1, energy * (1 - wx) * wy});
        draft->signals.push_back({cx + 1, cy + 1, energy * wx * wy});

        PlacedElectron placed;
        placed.x = x;
        placed.y = y;
        placed.energy = energy;
        for (size_t i = first; i < draft->signals.size(); ++i) {
            const Signal& signal = draft->signals[i];
            placed.deposits.push_back({signal.x, signal.y, signal.value});
        }
        draft->electrons.push_back(std::move(placed));
    }
};

// =============================================================================
// Settings lines
// =============================================================================

void Parser::global(const std::vector<std::string>& w) {
    const std::string& key = w[0];
    if (key == "threshold") {
        expect(w, 2, 2);
        settings.correction.threshold = uint16_t(integer(w[1], 0, 4095));
    } else if (key == "hit_level") {
        expect(w, 2, 2);
        long long value = integer(w[1], -2048, 4095);
        settings.correction.hit_level = uint16_t(value & 0xFFF);
    } else if (key == "estimator") {
        expect(w, 7, 7);
        for (int i = 0; i < 6; ++i) settings.estimator.words[i] = uint32_t(integer(w[1 + i], 0, 0xFFFFFFFFll));
    } else if (key == "offset") {
        expect(w, 3, 4);
        int first = int(integer(w[1], 0, 1023));
        int last = w.size() == 4 ? int(integer(w[2], first, 1023)) : first;
        uint16_t value = uint16_t(integer(w.back(), 0, 1023));
        for (int c = first; c <= last; ++c) settings.correction.offsets[c] = value;
    } else if (key == "sensor") {
        expect(w, 2, 2);
        if (w[1] == "plain") {
            sensor = SensorKind::plain;
        } else if (w[1] == "tracks") {
#ifdef READOUT_WITH_TRACKS
            sensor = SensorKind::tracks;
#else
            error("the model was built without the track generator");
#endif
        } else {
            error("sensor is plain or tracks");
        }
    } else if (key == "dark") {
        expect(w, 2, 2);
        plain.dark = int(integer(w[1], 0, 1023));
    } else if (key == "column_spread") {
        expect(w, 3, 3);
        plain.column_width = int(integer(w[1], 0, 500));
        plain.column_seed = uint64_t(integer(w[2], 0, 0x7FFFFFFFFFFFFFFFll));
    } else if (key == "row_spread") {
        expect(w, 2, 2);
        plain.row_width = int(integer(w[1], 0, 500));
    } else if (key == "noise") {
        expect(w, 2, 2);
        plain.noise_width = int(integer(w[1], 0, 500));
    } else if (key == "calibrate") {
        expect(w, 1, 1);
        if (sensor == SensorKind::plain) {
            auto offsets = plain.column_offsets();
            for (int c = 0; c < SENSOR_COLUMNS; ++c)
                settings.correction.offsets[c] = uint16_t(std::clamp(plain.dark + offsets[c], 0, 1023));
        } else {
#ifdef READOUT_WITH_TRACKS
            auto pedestals = column_pedestals(SensorParameters{});
            for (int c = 0; c < SENSOR_COLUMNS; ++c)
                settings.correction.offsets[c] = uint16_t(std::clamp<long>(std::lround(pedestals[c]), 0, 1023));
#endif
        }
    } else if (key == "event") {
        expect(w, 1, 1);
        if (result.counting) error("a case runs one variant");
        result.event = true;
    } else if (key == "counting") {
        if (result.event) error("a case runs one variant");
        result.counting = true;
        for (size_t i = 1; i + 1 < w.size(); i += 2) {
            if (w[i] == "frames_per_fraction")
                result.counting_settings.frames_per_fraction = int(integer(w[i + 1], 0, 65535));
            else if (w[i] == "lines")
                result.counting_settings.fraction_lines = int(integer(w[i + 1], 1, FRACTION_SIZE));
            else if (w[i] == "idle_frames")
                result.counting_settings.idle_frames = int(integer(w[i + 1], 0, 1000000));
            else
                error("unknown counting field " + w[i]);
        }
        if (w.size() % 2 == 0) error("counting takes name and value pairs");
    } else if (key == "frame") {
        begin_frame(w);
    } else if (key.compare(0, 9, "hot_pixel") == 0) {
        hot_pixel_line(w);
    } else {
        error("unknown line " + key);
    }
}

// =============================================================================
// Hot-pixel lines
// =============================================================================

void Parser::hot_pixel_write(uint32_t address, uint32_t data) {
    if (draft && !hot_row_set) error("a hot-pixel write inside a frame needs hot_pixel_at row ROW first");
    HotPixelWrite write;
    write.when    = hot_when;
    write.frame   = int(result.frames.size());
    write.row     = hot_row;
    write.cycle   = hot_cycle;
    write.address = address;
    write.data    = data & 0x3FFFF;
    write.line    = line_number;
    result.hot_pixel_writes.push_back(write);

    // a write refused in reset is never applied
    if (hot_when != HotPixelWrite::When::reset) hot_tables.write(address, data);
}

void Parser::hot_pixel_append(int stripe, int row, int column) {
    int64_t key = int64_t(row) * STRIPE_COLUMNS + column;
    int& count = hot_count[size_t(stripe)];
    if (count >= HOT_PIXEL_WORDS) error("more than 256 entries in the list of a stripe");
    if (count > 0 && key <= hot_last[size_t(stripe)])
        error("hot-pixel entries not in strictly increasing raster order (hot_pixel_word writes any word)");
    hot_pixel_write(hot_pixel_address(stripe, hot_pixel_word(count)), hot_pixel_entry(row, column));
    ++count;
    hot_last[size_t(stripe)] = key;
}

void Parser::hot_pixel_line(const std::vector<std::string>& w) {
    const std::string& key = w[0];
    if (key == "hot_pixel_at") {
        expect(w, 2, 3);
        if (w[1] == "row") {
            expect(w, 3, 3);
            if (!draft) error("hot_pixel_at row is for a frame block");
            hot_when    = HotPixelWrite::When::row;
            hot_row     = int(integer(w[2], 0, SENSOR_ROWS - 1));
            hot_row_set = true;
        } else if (draft) {
            error("inside a frame hot-pixel writes are timed by hot_pixel_at row ROW");
        } else if (w[1] == "before") {
            expect(w, 2, 2);
            hot_when = HotPixelWrite::When::before;
        } else if (w[1] == "reset") {
            expect(w, 2, 2);
            hot_when = HotPixelWrite::When::reset;
        } else if (w[1] == "release") {
            expect(w, 3, 3);
            hot_when  = HotPixelWrite::When::release;
            hot_cycle = int(integer(w[2], 1, 16));
        } else {
            error("hot_pixel_at is before, reset, release CYCLE or row ROW");
        }
    } else if (key == "hot_pixel") {
        if (w.size() < 4 || w.size() % 2 != 0) error("hot_pixel takes a stripe and row, column pairs");
        int stripe = int(integer(w[1], 0, STRIPES - 1));
        for (size_t i = 2; i < w.size(); i += 2)
            hot_pixel_append(stripe, int(integer(w[i], 0, SENSOR_ROWS - 1)),
                             int(integer(w[i + 1], 0, STRIPE_COLUMNS - 1)));
    } else if (key == "hot_pixel_block") {
        expect(w, 6, 6);
        int stripe = int(integer(w[1], 0, STRIPES - 1));
        int row = int(integer(w[2], 0, SENSOR_ROWS - 1)), column = int(integer(w[3], 0, STRIPE_COLUMNS - 1));
        int rows = int(integer(w[4], 1, SENSOR_ROWS - row)), columns = int(integer(w[5], 1, STRIPE_COLUMNS - column));
        for (int r = row; r < row + rows; ++r)
            for (int c = column; c < column + columns; ++c) hot_pixel_append(stripe, r, c);
    } else if (key == "hot_pixel_random") {
        expect(w, 6, 6);
        int stripe = int(integer(w[1], 0, STRIPES - 1));
        int count = int(integer(w[2], 0, HOT_PIXEL_WORDS));
        int first = int(integer(w[3], 0, SENSOR_ROWS - 1));
        int rows = int(integer(w[4], 1, SENSOR_ROWS - first));
        if (count > rows * STRIPE_COLUMNS) error("more entries than pixels in the rows");
        Random64 random(uint64_t(integer(w[5], 0, 0x7FFFFFFFFFFFFFFFll)) ^ 0x407B1CE5ull);
        std::vector<int> keys;
        while (int(keys.size()) < count) {
            int drawn = int(random.below(uint64_t(rows) * STRIPE_COLUMNS)) + first * STRIPE_COLUMNS;
            if (std::find(keys.begin(), keys.end(), drawn) == keys.end()) keys.push_back(drawn);
        }
        std::sort(keys.begin(), keys.end());
        for (int k : keys) hot_pixel_append(stripe, k / STRIPE_COLUMNS, k % STRIPE_COLUMNS);
    } else if (key == "hot_pixel_word") {
        expect(w, 4, 4);
        int stripe = int(integer(w[1], 0, STRIPES - 1));
        int word = int(integer(w[2], 0, HOT_PIXEL_WORDS - 1));
        uint32_t data = uint32_t(integer(w[3], 0, 0x3FFFF));
        if ((data >> 16) == 1) error("a commit is written with hot_pixel_commit");
        hot_pixel_write(hot_pixel_address(stripe, word), data);
    } else if (key == "hot_pixel_end") {
        std::vector<int> stripes;
        for (size_t i = 1; i < w.size(); ++i) stripes.push_back(int(integer(w[i], 0, STRIPES - 1)));
        if (stripes.empty())
            for (int stripe = 0; stripe < STRIPES; ++stripe) stripes.push_back(stripe);
        for (int stripe : stripes) {
            int& count = hot_count[size_t(stripe)];
            if (count < HOT_PIXEL_WORDS)
                hot_pixel_write(hot_pixel_address(stripe, hot_pixel_word(count)), HOT_PIXEL_END);
            count = 0;
        }
    } else if (key == "hot_pixel_commit") {
        expect(w, 1, 2);
        int half = w.size() == 2 ? int(integer(w[1], 0, 1)) : 1 - hot_tables.list_half;
        hot_pixel_write(0, hot_pixel_commit(half));
        hot_count.fill(0);
    } else {
        error("unknown line " + key);
    }
}

// =============================================================================
// Frame blocks
// =============================================================================

void Parser::begin_frame(const std::vector<std::string>& w) {
    if (w.size() < 2) error("frame needs a number");
    draft = std::make_unique<FrameDraft>();
    CaseFrame& frame = draft->frame;
    frame.frame.number = uint32_t(integer(w[1], 0, 0xFFFFFFFFll));
    draft->seed = frame.frame.number;
    int first = 0, count = SENSOR_ROWS;

    for (size_t i = 2; i < w.size(); ++i) {
        if (w[i] == "rows" && i + 2 < w.size()) {
            first = int(integer(w[i + 1], 0, SENSOR_ROWS - 1));
            count = int(integer(w[i + 2], 0, SENSOR_ROWS - first));
            i += 2;
        } else if (w[i] == "seed" && i + 1 < w.size()) {
            draft->seed = uint64_t(integer(w[++i], 0, 0x7FFFFFFFFFFFFFFFll));
        } else {
            error("unknown frame field " + w[i]);
        }
    }
    for (int r = 0; r < count; ++r) frame.frame.rows.push_back(blank_row(uint16_t(first + r), 0));

    hot_tables.frame_start();
    hot_row_set = false;
}

void Parser::frame_line(const std::vector<std::string>& w) {
    const std::string& key = w[0];
    CaseFrame& frame = draft->frame;
    if (key == "end") {
        expect(w, 1, 1);
        end_frame();
    } else if (key.compare(0, 9, "hot_pixel") == 0) {
        hot_pixel_line(w);
    } else if (key == "blob") {
        expect(w, 4, 6);
        int x = int(integer(w[1], 0, 1023)), y = int(integer(w[2], 0, 1023));
        double value = double(integer(w[3], 0, 1023));
        int width = w.size() > 4 ? int(integer(w[4], 1, 1024)) : 1;
        int height = w.size() > 5 ? int(integer(w[5], 1, 1024)) : 1;
        for (int dy = 0; dy < height; ++dy)
            for (int dx = 0; dx < width; ++dx) draft->signals.push_back({x + dx, y + dy, value});
    } else if (key == "pixel") {
        expect(w, 4, 4);
        draft->overrides.push_back({int(integer(w[1], 0, 1023)), int(integer(w[2], 0, 1023)),
                                    double(integer(w[3], PIXEL_MIN, PIXEL_MAX))});
    } else if (key == "electron") {
        expect(w, 4, 4);
        double x = real(w[1]), y = real(w[2]), energy = real(w[3]);
        if (x < 0 || x >= 1024 || y < 0 || y >= 1024 || energy < 0) error("electron outside the sensor");
        add_electron(x, y, energy);
    } else if (key == "electrons") {
        expect(w, 2, 2);
        draft->random_electrons += int(integer(w[1], 0, 1 << 22));
    } else if (key == "dose") {
        expect(w, 2, 2);
        double dose = real(w[1]);
        if (dose < 0 || dose > 1) error("dose outside 0..1 per pixel");
        draft->random_electrons += int(std::lround(dose * double(frame.frame.rows.size()) * SENSOR_COLUMNS));
    } else if (key == "track" || key == "tracks") {
#ifdef READOUT_WITH_TRACKS
        if (key == "track") {
            expect(w, 3, 3);
            draft->tracks.push_back({real(w[1]), real(w[2])});
        } else {
            expect(w, 2, 2);
            draft->random_tracks += int(integer(w[1], 0, 1 << 22));
        }
#else
        error("the model was built without the track generator");
#endif
    } else if (key == "timestamp") {
        expect(w, 2, 2);
        frame.timestamp = uint64_t(integer(w[1], 0, 0xFFFFFFFFFFFFll));
    } else if (key == "scan") {
        expect(w, 2, 2);
        frame.scan = uint16_t(integer(w[1], 0, 0xFFFF));
    } else if (key == "status") {
        expect(w, 2, 3);
        FrameStatus& status = frame.frame.status;
        if (w[1] == "dropped") status.dropped = true;
        else if (w[1] == "left_missing") status.left_missing = true;
        else if (w[1] == "right_missing") status.right_missing = true;
        else if (w[1] == "not_held") status.not_held = true;
        else if (w[1] == "released_early") status.released_early = true;
        else if (w[1] == "partial" && w.size() == 3) {
            status.partial = true;
            status.first_lost_row = uint16_t(integer(w[2], 0, 1023));
        } else error("status is dropped, left_missing, right_missing, not_held, released_early or partial ROW");
    } else {
        error("unknown frame line " + key);
    }
}

void Parser::end_frame() {
    CaseFrame& frame = draft->frame;
    SensorFrame& sensor_frame = frame.frame;
    size_t rows = sensor_frame.rows.size();
    int first = rows ? sensor_frame.rows[0].number : 0;
    Random64 random(draft->seed * 0x9E3779B97F4A7C15ull + 0x5EED);

    // random electrons: uniform entry, energy 150 to 450
    for (int i = 0; i < draft->random_electrons && rows > 0; ++i) {
        double x = double(random.below(1024 * 256)) / 256;
        double y = first + double(random.below(rows * 256)) / 256;
        double energy = 150 + double(random.below(301));
        add_electron(x, y, energy);
    }

    std::vector<double> value(rows * SENSOR_COLUMNS, 0.0);
    auto in_frame = [&](int x, int y) {
        return x >= 0 && x < SENSOR_COLUMNS && y >= first && y < first + int(rows);
    };

    if (sensor == SensorKind::plain) {
        auto columns = plain.column_offsets();
        for (size_t r = 0; r < rows; ++r) {
            int common = int(random.between(-plain.row_width, plain.row_width));
            for (int c = 0; c < SENSOR_COLUMNS; ++c)
                value[r * SENSOR_COLUMNS + c] = plain.dark + columns[c] + common + random.noise(plain.noise_width);
        }
        for (const auto& signal : draft->signals)
            if (in_frame(signal.x, signal.y)) value[(signal.y - first) * SENSOR_COLUMNS + signal.x] += signal.value;
    }

#ifdef READOUT_WITH_TRACKS
    TrackRandom track_random(draft->seed);
    std::vector<Track> tracks;
    for (auto [x, y] : draft->tracks) tracks.push_back(generate_track(track_random, x, y, TrackParameters{}));
    for (int i = 0; i < draft->random_tracks && rows > 0; ++i) {
        double x = 1024.0 * track_random.uniform();
        double y = first + double(rows) * track_random.uniform();
        tracks.push_back(generate_track(track_random, x, y, TrackParameters{}));
    }
    for (const auto& track : tracks) draft->electrons.push_back(placed_track(track));

    if (sensor == SensorKind::tracks) {
        Track extra;
        for (const auto& signal : draft->signals)
            if (in_frame(signal.x, signal.y)) extra.deposits.push_back({signal.x, signal.y, float(signal.value)});
        tracks.push_back(extra);
        Frame exposed = expose(track_random, 0, first, SENSOR_COLUMNS, int(rows), tracks, SensorParameters{});
        for (size_t i = 0; i < value.size(); ++i) value[i] = exposed.raw[i];
    } else {
        for (const auto& track : tracks)
            for (const auto& deposit : track.deposits)
                if (in_frame(deposit.x, deposit.y))
                    value[(deposit.y - first) * SENSOR_COLUMNS + deposit.x] += deposit.signal;
    }
#endif

    for (size_t r = 0; r < rows; ++r)
        for (int c = 0; c < SENSOR_COLUMNS; ++c) {
            long raw = std::lround(value[r * SENSOR_COLUMNS + c]);
            sensor_frame.rows[r].pixels[c] = uint16_t(std::clamp<long>(raw, PIXEL_MIN, PIXEL_MAX));
        }
    for (const auto& pixel : draft->overrides)
        if (in_frame(pixel.x, pixel.y))
            sensor_frame.rows[pixel.y - first].pixels[pixel.x] = uint16_t(pixel.value);

    frame.settings = settings;
    frame.electrons = std::move(draft->electrons);
    result.frames.push_back(std::move(frame));
    draft.reset();
    hot_when = HotPixelWrite::When::before;
}

}  // namespace

// =============================================================================
// Reading
// =============================================================================

Case parse_case(std::istream& input, const std::string& source) {
    Parser parser;
    parser.source = source;
    std::string line;

    while (std::getline(input, line)) {
        ++parser.line_number;
        line = line.substr(0, line.find('#'));
        std::istringstream fields(line);
        std::vector<std::string> words;
        for (std::string word; fields >> word;) words.push_back(word);
        if (words.empty()) continue;

        if (parser.draft) parser.frame_line(words);
        else parser.global(words);
    }
    if (parser.draft) parser.error("frame without end");
    return parser.result;
}

Case read_case(const std::string& path) {
    std::ifstream file(path);
    if (!file) throw CaseError(path, 0, "cannot open");
    return parse_case(file, path);
}

// =============================================================================
// Writing
// =============================================================================

namespace {

std::string hex(uint64_t value, int digits) {
    std::ostringstream text;
    text << std::hex << std::uppercase << std::setw(digits) << std::setfill('0') << value;
    return text.str();
}

}  // namespace

void write_expected(const Case& test_case, std::ostream& out) {
    std::unique_ptr<CountingVariant> counting;
    if (test_case.counting) counting = std::make_unique<CountingVariant>(test_case.counting_settings);
    EventVariant events;
    HotPixelTables tables;
    auto apply = [&](size_t frame, bool inside) {
        for (const auto& write : test_case.hot_pixel_writes)
            if (write.frame == int(frame) && (write.when == HotPixelWrite::When::row) == inside &&
                write.when != HotPixelWrite::When::reset)
                tables.write(write.address, write.data);
    };

    for (size_t index = 0; index < test_case.frames.size(); ++index) {
        const CaseFrame& case_frame = test_case.frames[index];
        const SensorFrame& frame = case_frame.frame;
        apply(index, false);
        FrameResult result = process_frame(frame, case_frame.settings, tables);
        apply(index, true);

        out << "frame " << frame.number << " rows " << frame.rows.size() << " blobs "
            << result.blobs.size() << " records " << result.records.size() << "\n";
        for (const auto& record : result.records)
            out << "record " << frame.number << " " << hex(pack_record(record), 16) << " x " << record.x_q2
                << " y " << record.y_q2 << " i " << record.intensity << " k " << int(record.multiplicity)
                << "\n";

        MarkerWords words = pack_marker(result.marker);
        for (int i = 0; i < MARKER_WORDS; ++i)
            out << "marker " << frame.number << " " << i << " " << hex(words[i], 16) << "\n";

        if (test_case.event) {
            EventFrame sent = events.frame(result.records, result.marker, case_frame.timestamp, case_frame.scan);
            for (uint64_t word : sent.words) {
                if (is_marker_word(word))
                    out << "sent_marker " << frame.number << " " << marker_index(word) << " " << hex(word, 16) << "\n";
                else
                    out << "event " << frame.number << " " << hex(word, 16) << "\n";
            }
        }

        if (!counting) continue;
        CountingFrame variant = counting->frame(result.records, result.marker, case_frame.timestamp, case_frame.scan);
        for (int i = 0; i < MARKER_WORDS; ++i)
            out << "sent_marker " << frame.number << " " << i << " " << hex(variant.marker_words[i], 16)
                << "\n";
        if (!variant.fraction_done) continue;

        const Fraction& fraction = variant.fraction;
        out << "fraction " << fraction.number << " bank " << fraction.bank << " frames " << fraction.frames
            << " words " << fraction.words.size() << " packets " << variant.fraction_packets.size() << "\n";
        for (size_t w = 0; w < fraction.words.size(); ++w)
            if (fraction.words[w] != 0)
                out << "fraction_word " << fraction.number << " " << hex(w, 5) << " "
                    << hex(fraction.words[w], 9) << "\n";
    }
}

void write_raw(const Case& test_case, std::ostream& out) {
    for (const auto& case_frame : test_case.frames) {
        const SensorFrame& frame = case_frame.frame;
        out << "raw_frame " << frame.number << " rows " << frame.rows.size() << "\n";
        for (const auto& row : frame.rows) {
            out << "row " << row.number;
            for (uint16_t value : row.pixels) out << " " << value;
            out << "\n";
        }
    }
}

#ifdef READOUT_WITH_TRACKS
PlacedElectron placed_track(const Track& track) {
    PlacedElectron placed;
    placed.x = track.entry_x;
    placed.y = track.entry_y;
    placed.energy = track.energy;
    placed.track = true;
    for (const auto& deposit : track.deposits) placed.deposits.push_back({deposit.x, deposit.y, deposit.signal});
    return placed;
}
#endif

}  // namespace readout

