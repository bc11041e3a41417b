// =============================================================================
// tb_counting.cpp : counting variant core unit testbench
// =============================================================================

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vvariant_core.h"
#include "verilated.h"

#ifndef SRAM_READ_LATENCY
#error "SRAM_READ_LATENCY must be given as the build's parameter"
#endif
#ifndef FRACTION_LINES
#error "FRACTION_LINES must be given as the build's parameter"
#endif

namespace {

constexpr int      kLatency       = SRAM_READ_LATENCY;
constexpr int      kLines         = FRACTION_LINES;
constexpr uint32_t kFractionWords = kLines * 512u;
constexpr uint32_t kSramWords     = 1u << 21;
constexpr uint64_t kWordMask      = 0xFFFFFFFFFull;
constexpr uint32_t kFrameBase     = 4090;  // frame numbers cross a 12-bit wrap
constexpr uint64_t kWaitLimit     = 4000000;
constexpr int      kCountMax      = 511;
constexpr int      kFrameEndExtra = 8;  // drain L + 3, losses 4, frame end 1
constexpr uint64_t kNoMarker      = ~0ull;

// register word indices
constexpr int kFramesPerFraction = 0x00;
constexpr int kStatusRegister    = 0x01;
constexpr int kFractionRegister  = 0x02;
constexpr int kSwapsHeld         = 0x05;
constexpr int kDrops             = 0x06;
constexpr int kSaturations       = 0x07;
constexpr int kElectrons         = 0x09;
constexpr int kCoalesced         = 0x0A;
constexpr int kMalformed         = 0x0C;
constexpr int kConfiguration     = 0x0D;

// variant_status bits
constexpr uint32_t kClearing      = 1u << 0;
constexpr uint32_t kAccumulating  = 1u << 1;
constexpr uint32_t kSweeping      = 1u << 2;
constexpr uint32_t kMarkerWaiting = 1u << 4;
constexpr uint32_t kResponseError = 1u << 5;

uint64_t timestamp_of(uint32_t frame12) { return 0xABC000000000ull | (uint64_t(frame12) * 0x10001ull); }
uint32_t scan_of(uint32_t frame12) { return (frame12 ^ 0x5A5Au) & 0xFFFFu; }

// =============================================================================
// Stimulus and captured output
// =============================================================================

struct Directive {
  std::vector<std::string> words;
  int line = 0;
};

struct StreamItem {
  bool idle;
  int cycles;
  uint64_t word;
  bool is_record;
  int x, y, k;
  uint32_t marker_frame = 0;  // on a marker's word 0
  bool seen = false;
};

struct SentRecord {
  int x, y, k;
};

struct SentFrame {
  uint32_t number;
  std::vector<SentRecord> records;
  uint64_t payload[9];
  bool begun = false;           // a word taken since the last reset
  bool begun_in_clear = false;  // its first word taken while clearing
  bool ended = false;           // word 8 taken
};

struct MarkerPacket {
  uint32_t frame;
  uint64_t words[9];
};

struct PacketSent {
  bool marker;
  uint64_t start, end;
  uint32_t number;
};

struct Fraction {
  uint32_t number = 0;
  std::vector<uint64_t> words;
  uint32_t next_offset = 0;
  bool complete = false;
};

// =============================================================================
// Testbench
// =============================================================================

class Testbench {
 public:
  explicit Testbench(uint32_t seed) : rng_(seed), memory_(kSramWords, 0) {
    dut_ = std::make_unique<Vvariant_core>();
    fill_sram(true);
  }

  int errors() const { return errors_; }

  // ---------------------------------------------------------------------------
  // One sys_clk cycle
  // ---------------------------------------------------------------------------

  void tick() {
    Vvariant_core& d = *dut_;
    bool in_reset = reset_cycles_ > 0;

    // stream word
    bool present = !stream_.empty() && !stream_.front().idle;
    d.record_valid = present;
    d.record_data = present ? stream_.front().word : (uint64_t(rng_()) << 32 | rng_());
    d.record_marker = ((d.record_data >> 28) & 0xFFF) == 0;

    // a marker waits from its word 0 at the head to the start of its packet
    if (present && !in_reset && !stream_.front().seen && d.record_marker && (d.record_data >> 60) == 0) {
      stream_.front().seen = true;
      markers_waiting_.push_back(cycle_);
      marker_seen_[stream_.front().marker_frame] = cycle_;
    }

    // controller ready, from a pattern or at random
    if (pattern_armed_ && present) { pattern_armed_ = false; pattern_running_ = true; }
    bool sram_ready;
    if (pattern_running_) {
      sram_ready = ready_pattern_[pattern_position_++] == '1';
      if (pattern_position_ >= ready_pattern_.size()) pattern_running_ = false;
    } else {
      sram_ready = uniform() < sram_ready_probability_;
    }
    d.sram_request_ready = sram_ready;

    bool link_ready = link_slow_ <= 1 || cycle_ % uint64_t(link_slow_) == 0;
    if (link_probability_ < 1.0) link_ready = uniform() < link_probability_;
    d.packet_ready = link_ready;

    d.sram_response_valid = response_valid_[0];
    d.sram_response_data = response_data_[0];
    d.frame_table_timestamp = timestamp_of(table_frame_);
    d.frame_table_scan = scan_of(table_frame_);
    d.variant_register_write = register_write_;
    d.variant_register_read = register_read_;
    d.variant_register_address = register_address_;
    d.variant_register_write_data = register_write_data_;
    d.sys_reset = in_reset;

    d.sys_clk = 0;
    d.eval();

    // handshakes seen before the edge
    if (in_reset && (d.record_ready || d.sram_request_valid || d.packet_valid))
      fail("port active during reset");
    if (!in_reset && (d.variant_status & kResponseError)) fail("read response out of step");
    bool took = present && d.record_ready;
    uint32_t status_before = d.variant_status;
    if (drain_start_ != 0 && d.record_ready) {
      drain_longest_ = std::max<uint64_t>(drain_longest_, cycle_ - drain_start_);
      drain_start_ = 0;
    }
    if (took && ((d.record_data >> 28) & 0xFFF) == 0 && (d.record_data >> 60) == 8) drain_start_ = cycle_;
    bool accepted = d.sram_request_valid && sram_ready;
    bool write = d.sram_request_write;
    uint32_t address = d.sram_request_address;
    uint64_t data = d.sram_request_data;

    // a request not taken stays on the port unchanged
    if (!in_reset && request_waiting_ &&
        (!d.sram_request_valid || write != waiting_write_ || address != waiting_address_ ||
         (write && (data & kWordMask) != waiting_data_)))
      fail("SRAM request changed before it was accepted");
    request_waiting_ = !in_reset && d.sram_request_valid && !sram_ready;
    waiting_write_ = write;
    waiting_address_ = address;
    waiting_data_ = data & kWordMask;
    status_now_ = d.variant_status;
    observe_packet(d.packet_valid, link_ready, d.packet_data, d.packet_last, d.packet_length, in_reset);
    uint32_t next_table_frame = d.frame_table_frame;
    if (took) stream_taken_cycle_ = cycle_;

    d.sys_clk = 1;
    d.eval();
    ++cycle_;

    // controller, fixed read latency
    for (int i = 0; i + 1 < kLatency; ++i) {
      response_valid_[i] = response_valid_[i + 1];
      response_data_[i] = response_data_[i + 1];
    }
    response_valid_[kLatency - 1] = false;
    response_data_[kLatency - 1] = (uint64_t(rng_()) << 32 | rng_()) & kWordMask;
    if (accepted && !in_reset) {
      if (write) {
        memory_[address] = data & kWordMask;
      } else {
        response_valid_[kLatency - 1] = true;
        response_data_[kLatency - 1] = memory_[address];
      }
    }
    if (in_reset) for (auto& v : response_valid_) v = false;
    // the frame table answers two cycles after the frame is asked
    table_frame_ = table_asked_;
    table_asked_ = next_table_frame;
    register_write_ = false;
    register_read_ = false;

    if (took) {
      const StreamItem& item = stream_.front();
      SentFrame& taking = current_frame();
      if (!taking.begun) {
        taking.begun = true;
        taking.begun_in_clear = (status_before & kClearing) != 0;
      }
      if (item.is_record) current_frame().records.push_back({item.x, item.y, item.k});
      if (!item.is_record && ((item.word >> 28) & 0xFFF) == 0 && (item.word >> 60) == 8) {
        SentFrame& f = current_frame();
        auto& payloads = marker_payloads_[f.number];
        for (int i = 0; i < 9; ++i) f.payload[i] = payloads[size_t(i)];
        f.ended = true;
        ++taken_frame_index_;
      }
      stream_.pop_front();
    } else if (!stream_.empty() && stream_.front().idle && --stream_.front().cycles <= 0) {
      stream_.pop_front();
    }
    if (reset_cycles_ > 0) --reset_cycles_;

    uint32_t status = d.variant_status;
    if (took && (status_before & kClearing) && !(status & kClearing)) ++last_clear_cycle_takes_;
    if (!in_reset && (status & kAccumulating) && !(previous_status_ & kAccumulating)) accumulation_seen_ = true;
    previous_status_ = status;
  }

  uint32_t status() const { return dut_->variant_status; }

  // bytes of the fraction packet being sent that the link has not taken, or -1
  int fraction_bytes_left() const {
    if (!in_packet_ || packet_length_ == 88) return -1;
    return int(packet_length_ - packet_bytes_.size());
  }
  uint32_t next_frame() const { return kFrameBase + frame_index_; }
  bool record_ready() const { return dut_->record_ready; }

  uint32_t read_register(int address) {
    register_read_ = true;
    register_address_ = address;
    tick();
    tick();
    return dut_->variant_register_read_data;
  }

  void write_register(int address, uint32_t value) {
    register_write_ = true;
    register_address_ = address;
    register_write_data_ = value;
    tick();
  }

  void fill_sram(bool random) {
    for (auto& word : memory_) word = random ? ((uint64_t(rng_()) << 32 | rng_()) & kWordMask) : 0;
  }

  // ---------------------------------------------------------------------------
  // Packet port
  // ---------------------------------------------------------------------------

  void observe_packet(bool valid, bool ready, uint8_t data, bool last, uint32_t length, bool in_reset) {
    if (in_reset) { in_packet_ = false; return; }
    if (!valid) {
      if (in_packet_) fail("packet_valid dropped inside a packet");
      return;
    }
    if (!in_packet_) {
      in_packet_ = true;
      packet_bytes_.clear();
      packet_length_ = length;
      packet_start_ = cycle_;
      packet_marker_wait_ = markers_waiting_.empty() ? kNoMarker : markers_waiting_.front();
    } else if (length != packet_length_) {
      fail("packet_length changed inside a packet");
    }
    if (!ready) return;
    packet_bytes_.push_back(data);
    bool should_be_last = packet_bytes_.size() == packet_length_;
    if (last != should_be_last) fail("packet_last misplaced");
    if (should_be_last) {
      in_packet_ = false;
      take_packet();
    }
  }

  uint32_t be32(size_t at) const {
    const auto& b = packet_bytes_;
    return (uint32_t(b[at]) << 24) | (uint32_t(b[at + 1]) << 16) | (uint32_t(b[at + 2]) << 8) | b[at + 3];
  }

  void take_packet() {
    const auto& b = packet_bytes_;
    if (b.size() < 16) { fail("packet shorter than its header"); return; }
    if (b[0] != 0xBD || b[1] != 0x5D) fail("packet magic");
    uint8_t type = b[2], flags = b[3];
    uint32_t seq = be32(4), arg0 = be32(8), arg1 = be32(12);

    if (type == 3) {
      if (b.size() != 88) { fail("marker packet length"); return; }
      if (flags != 0 || arg1 != 0) fail("marker header flags or arg1");
      if (seq != marker_seq_++) fail("marker sequence number");
      MarkerPacket m{};
      m.frame = arg0;
      for (int i = 0; i < 9; ++i)
        for (int j = 0; j < 8; ++j) m.words[i] = (m.words[i] << 8) | b[16 + 8 * i + j];
      markers_.push_back(m);
      packets_.push_back({true, packet_start_, cycle_, m.frame});
      if (markers_waiting_.empty()) fail("marker packet of a marker never seen at the head");
      else markers_waiting_.pop_front();
      if (verbose_) printf("    cycle %llu: marker %d sent\n", (unsigned long long)cycle_, int(m.frame - kFrameBase));
      return;
    }
    if (type != 1) { fail("packet type"); return; }

    if (seq != fraction_seq_++) fail("fraction sequence number");

    // The packetizer's readiness is registered, so a fraction packet may
    // still start in the cycle after a marker word reaches the head.
    if (packet_marker_wait_ != kNoMarker && packet_start_ >= packet_marker_wait_ + 2)
      fail("fraction packet started " + std::to_string(packet_start_ - packet_marker_wait_) +
           " cycles after a marker reached the head");
    packets_.push_back({false, packet_start_, cycle_, arg0});
    if (!markers_waiting_.empty() && cycle_ >= markers_waiting_.front() + 2) {
      if (status_now_ & kMarkerWaiting) ++ends_marker_pending_;
      else ++ends_marker_coming_;
    }
    if ((arg1 & 0xFF) != 0 || (flags & 0xFE) != 0) fail("fraction header reserved bits");
    uint32_t offset = arg1 >> 8;
    size_t body = b.size() - 16;
    if (body % 9 != 0 || offset >= kFractionWords) { fail("fraction packet shape"); return; }
    uint32_t words = uint32_t(body / 9 * 2);
    if (words != std::min<uint32_t>(320, kFractionWords - offset)) fail("fraction packet size");
    if (fractions_.empty() || fractions_.back().complete) {
      if (offset != 0) fail("fraction does not start at word 0");
      Fraction f;
      f.number = arg0;
      f.words.assign(kFractionWords, ~0ull);
      fractions_.push_back(f);
    }
    Fraction& f = fractions_.back();
    if (arg0 != f.number) fail("fraction number changed inside a fraction");
    if (offset != f.next_offset) { fail("fraction packet out of order"); return; }
    for (uint32_t p = 0; p < words / 2 && offset + 2 * p + 1 < kFractionWords; ++p) {
      unsigned __int128 v = 0;
      for (int j = 0; j < 9; ++j) v = (v << 8) | b[16 + 9 * p + j];
      f.words[offset + 2 * p] = uint64_t(v >> 36) & kWordMask;
      f.words[offset + 2 * p + 1] = uint64_t(v) & kWordMask;
    }
    f.next_offset = offset + words;
    bool last = flags & 1;
    if (verbose_ && last) printf("    cycle %llu: fraction %d sent\n", (unsigned long long)cycle_, int(f.number - kFrameBase));
    if (last != (f.next_offset == kFractionWords)) fail("last-packet flag");
    f.complete = last;
  }

  // ---------------------------------------------------------------------------
  // Stream
  // ---------------------------------------------------------------------------

  // frame of the next word taken from the stream
  SentFrame& current_frame() {
    uint32_t number = kFrameBase + taken_frame_index_;
    if (sent_frames_.empty() || sent_frames_.back().number != number) {
      SentFrame f{};
      f.number = number;
      sent_frames_.push_back(f);
    }
    return sent_frames_.back();
  }

  void push_record(int x, int y, int k) {
    uint64_t sx = (uint64_t(x) << 1) | (rng_() & 1);
    uint64_t sy = (uint64_t(y) << 1) | (rng_() & 1);
    uint64_t intensity = 1 + rng_() % 4095;
    uint64_t frame12 = (kFrameBase + frame_index_) & 0xFFF;
    stream_.push_back({false, 0, (sx << 52) | (sy << 40) | (intensity << 28) | (frame12 << 16) | uint64_t(k & 7),
                       true, x, y, k});
  }

  void push_raw(uint64_t word) { stream_.push_back({false, 0, word, false, 0, 0, 0}); }

  void push_marker() {
    uint32_t number = kFrameBase + frame_index_;
    std::vector<uint64_t> payloads(9, 0);
    for (int i = 0; i < 9; ++i) {
      uint64_t payload = 0;
      if (i == 0) payload = uint64_t(number) << 4;
      else if (i >= 3 && i <= 7) payload = (uint64_t(rng_()) << 16 ^ rng_()) & kWordMask;
      payloads[size_t(i)] = payload;
      push_raw((uint64_t(i) << 60) | (((payload >> 16) & 0xFFFFF) << 40) |
               (uint64_t(number & 0xFFF) << 16) | (payload & 0xFFFF));
      if (i == 0) stream_.back().marker_frame = number;
    }
    marker_payloads_[number] = payloads;
    ++frame_index_;
  }

  void push_idle(int cycles) { if (cycles > 0) stream_.push_back({true, cycles, 0, false, 0, 0, 0}); }

  bool wait_until(const std::string& what, const std::function<bool()>& done) {
    uint64_t start = cycle_;
    while (!done()) {
      tick();
      if (cycle_ - start > kWaitLimit) { fail("time-out waiting for " + what); return false; }
    }
    return true;
  }

  bool drain_stream() { return wait_until("the stream", [&] { return stream_.empty(); }); }
  bool wait_clear() { return wait_until("the bank clear", [&] { return !(status() & kClearing); }); }
  // The frame end of a marker just taken may still be running, so a few cycles
  // pass before the status is trusted.
  bool wait_sweep() {
    for (int i = 0; i < 32; ++i) tick();
    return wait_until("the sweep", [&] { return !(status() & (kSweeping | kMarkerWaiting)) && !in_packet_; });
  }

  void reset(int cycles = 4) {
    reset_cycles_ = cycles;
    for (int i = 0; i < cycles; ++i) tick();
    markers_.clear();
    fractions_.clear();
    marker_seq_ = 0;
    fraction_seq_ = 0;
    segment_first_frame_ = kFrameBase + taken_frame_index_;
    markers_waiting_.clear();
    for (auto& item : stream_) item.seen = false;
    current_frame().records.clear();
    current_frame().begun = false;
    current_frame().begun_in_clear = false;
    accumulation_seen_ = false;
    if (frames_per_fraction_ != 25) write_register(kFramesPerFraction, frames_per_fraction_);
  }

  void set_frames_per_fraction(uint32_t value) {
    frames_per_fraction_ = value;
    write_register(kFramesPerFraction, value);
  }

  // ---------------------------------------------------------------------------
  // Reference comparison of the segment since the last reset
  // ---------------------------------------------------------------------------

  void verify_segment() {
    uint32_t current = read_register(kFractionRegister);
    std::vector<uint32_t> bounds;
    for (auto& f : fractions_) if (f.complete) bounds.push_back(f.number);
    if (accumulation_seen_) bounds.push_back(current);
    for (size_t i = 1; i < bounds.size(); ++i)
      if (bounds[i] <= bounds[i - 1]) fail("fraction numbers do not increase");
    uint32_t first = bounds.empty() ? ~0u : bounds.front();

    // accumulation starts with the first frame begun after the clear
    const SentFrame* first_clean = nullptr;
    for (auto& sf : sent_frames_)
      if (sf.number >= segment_first_frame_ && sf.ended && !sf.begun_in_clear) { first_clean = &sf; break; }
    if (first_clean && first_clean->number != first) {
      char text[160];
      snprintf(text, sizeof text, "first fraction %d, frame %d was the first begun after the clear",
               bounds.empty() ? -1 : int(first - kFrameBase), int(first_clean->number - kFrameBase));
      fail(text);
    }

    // counts restart at each fraction boundary
    std::map<uint32_t, std::pair<uint32_t, uint32_t>> frame_loss;
    std::vector<std::map<uint32_t, int>> counts(std::max<size_t>(bounds.size(), 1));
    size_t fraction = 0;
    for (auto& sf : sent_frames_) {
      if (sf.number < segment_first_frame_) continue;
      uint32_t drops = 0, saturations = 0;
      bool accumulating = !bounds.empty() && sf.number >= first;
      while (fraction + 1 < bounds.size() && sf.number >= bounds[fraction + 1]) ++fraction;
      for (auto& r : sf.records) {
        if (r.k == 0) continue;
        if (!accumulating || r.y >= kLines) { drops += r.k; continue; }
        int& count = counts[fraction][uint32_t(r.y) * 2048u + uint32_t(r.x)];
        int sum = count + r.k;
        if (sum > kCountMax) { saturations += sum - kCountMax; sum = kCountMax; }
        count = sum;
      }
      frame_loss[sf.number] = {drops, saturations};
    }

    size_t index = 0;
    for (auto& f : fractions_) {
      if (!f.complete) continue;
      auto& expected = counts[index++];
      int mismatches = 0;
      for (uint32_t w = 0; w < kFractionWords; ++w) {
        for (int lane = 0; lane < 4; ++lane) {
          uint32_t position = (w >> 9) * 2048u + (w & 511u) * 4u + uint32_t(lane);
          auto it = expected.find(position);
          int want = it == expected.end() ? 0 : it->second;
          int got = int((f.words[w] >> (9 * lane)) & 511);
          if (got != want && mismatches++ < 4) {
            char text[160];
            snprintf(text, sizeof text, "fraction %d count at X=%u Y=%u is %d, expected %d",
                     int(f.number - kFrameBase), position % 2048, position / 2048, got, want);
            fail(text);
          }
        }
      }
    }

    bool any = false;
    uint32_t next_frame = 0;
    for (auto& m : markers_) {
      if (any && m.frame != next_frame) fail("marker packets not in frame order");
      any = true;
      next_frame = m.frame + 1;
      const SentFrame* sf = nullptr;
      for (auto& s : sent_frames_) if (s.number == m.frame) sf = &s;
      if (!sf) { fail("marker of a frame never sent"); continue; }
      uint32_t frame12 = m.frame & 0xFFF;
      uint64_t ts = timestamp_of(frame12);
      for (int i = 0; i < 9; ++i) {
        uint64_t w = m.words[i];
        if ((w >> 60) != uint64_t(i) || ((w >> 28) & 0xFFF) != 0 || ((w >> 16) & 0xFFF) != frame12)
          fail("marker word index, intensity or frame");
        uint64_t payload = (((w >> 40) & 0xFFFFF) << 16) | (w & 0xFFFF);
        uint64_t want = sf->payload[i];
        if (i == 1) want = ts & kWordMask;
        if (i == 2) want = ((ts >> 36) << 24) | (uint64_t(scan_of(frame12)) << 8);
        if (i == 8) {
          auto loss = frame_loss[m.frame];
          want = (uint64_t(std::min<uint32_t>(loss.first, 65535)) << 20) |
                 (uint64_t(std::min<uint32_t>(loss.second, 65535)) << 4);
        }
        if (payload != want) {
          char text[160];
          snprintf(text, sizeof text, "marker of frame %d word %d is %09llx, expected %09llx",
                   int(m.frame - kFrameBase), i, (unsigned long long)payload, (unsigned long long)want);
          fail(text);
        }
      }
    }
  }

  void settle() {
    drain_stream();
    for (int i = 0; i < 64; ++i) tick();
    wait_sweep();
  }

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  void run_case(const std::vector<Directive>& script) {
    std::vector<const Directive*> expects;
    for (const Directive& d : script) {
      const auto& w = d.words;
      auto number = [&](size_t i) { return i < w.size() ? std::stoll(w[i]) : 0ll; };
      const std::string& op = w[0];
      if (op == "latency") {
        continue;
      } else if (op == "lines") {
        if (number(1) > kLines) fail("case needs more fraction lines than the build has");
      } else if (op == "record") {
        push_record(int(number(1)), int(number(2)), int(number(3)));
      } else if (op == "repeat") {
        for (long long i = 0; i < number(1); ++i) push_record(int(number(3)), int(number(4)), int(number(5)));
      } else if (op == "marker") {
        push_marker();
      } else if (op == "idle") {
        push_idle(int(number(1)));
      } else if (op == "expect") {
        expects.push_back(&d);
      } else {
        if (!drain_stream()) return;
        if (op == "frames_per_fraction") set_frames_per_fraction(uint32_t(number(1)));
        else if (op == "sram") fill_sram(w[1] == "random");
        else if (op == "reset") reset();
        else if (op == "wait" && w[1] == "clear") wait_clear();
        else if (op == "wait" && w[1] == "sweep") wait_sweep();
        else if (op == "align") for (int i = 0; i < 64; ++i) tick();
        else if (op == "ready") { ready_pattern_ = w[1]; pattern_position_ = 0; pattern_armed_ = true; }
        else if (op == "link") link_slow_ = w[1] == "slow" ? int(number(2)) : 1;
        else fail("unknown directive on line " + std::to_string(d.line));
      }
    }
    settle();
    verify_segment();
    for (const Directive* d : expects) check_expect(*d);
  }

  void check_expect(const Directive& d) {
    const auto& w = d.words;
    auto number = [&](size_t i) { return i < w.size() ? std::stoll(w[i]) : 0ll; };
    std::string where = "line " + std::to_string(d.line) + ": ";
    std::vector<const Fraction*> complete;
    for (auto& f : fractions_) if (f.complete) complete.push_back(&f);
    if (w[1] == "fraction" || w[1] == "fraction_number") {
      size_t n = size_t(number(2));
      if (n >= complete.size()) { fail(where + "fraction not received"); return; }
      if (w[1] == "fraction_number") {
        long long got = (long long)complete[n]->number - kFrameBase;
        if (got != number(3)) fail(where + "fraction number " + std::to_string(got));
        return;
      }
      uint32_t x = uint32_t(number(3)), y = uint32_t(number(4));
      int got = int((complete[n]->words[y * 512 + x / 4] >> (9 * (x % 4))) & 511);
      if (got != number(5)) fail(where + "count " + std::to_string(got));
    } else if (w[1] == "marker") {
      size_t n = size_t(number(2));
      if (n >= markers_.size()) { fail(where + "marker not received"); return; }
      uint64_t word = markers_[n].words[8];
      uint64_t payload = (((word >> 40) & 0xFFFFF) << 16) | (word & 0xFFFF);
      long long saturations = (payload >> 4) & 0xFFFF, drops = (payload >> 20) & 0xFFFF;
      if (saturations != number(4) || drops != number(6))
        fail(where + "saturations " + std::to_string(saturations) + ", drops " + std::to_string(drops));
    } else if (w[1] == "held") {
      uint32_t held = read_register(kSwapsHeld);
      if (held != uint32_t(number(2))) fail(where + "held " + std::to_string(held));
    } else {
      fail(where + "unknown expect");
    }
  }

  void fail(const std::string& text) {
    if (errors_ < 12) printf("    cycle %llu: %s\n", (unsigned long long)cycle_, text.c_str());
    ++errors_;
  }

  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(rng_); }

  std::mt19937 rng_;
  bool verbose_ = getenv("TB_VERBOSE") != nullptr;
  double sram_ready_probability_ = 1.0;
  double link_probability_ = 1.0;
  int link_slow_ = 1;
  std::vector<MarkerPacket> markers_;
  std::vector<Fraction> fractions_;
  uint64_t cycle_ = 0;
  uint64_t stream_taken_cycle_ = 0;
  uint64_t drain_start_ = 0;
  uint64_t drain_longest_ = 0;
  int last_clear_cycle_takes_ = 0;
  std::vector<PacketSent> packets_;
  std::map<uint32_t, uint64_t> marker_seen_;
  int ends_marker_pending_ = 0;  // fraction packet ends with a marker waiting
  int ends_marker_coming_ = 0;

 private:
  std::unique_ptr<Vvariant_core> dut_;
  std::vector<uint64_t> memory_;
  int errors_ = 0;
  int reset_cycles_ = 0;
  bool response_valid_[16] = {};
  uint64_t response_data_[16] = {};
  uint32_t table_frame_ = 0;
  uint32_t table_asked_ = 0;
  bool register_write_ = false, register_read_ = false;
  int register_address_ = 0;
  uint32_t register_write_data_ = 0;
  bool request_waiting_ = false, waiting_write_ = false;
  uint32_t waiting_address_ = 0;
  uint64_t waiting_data_ = 0;
  std::string ready_pattern_;
  size_t pattern_position_ = 0;
  bool pattern_armed_ = false, pattern_running_ = false;
  bool in_packet_ = false;
  uint64_t packet_start_ = 0;
  uint64_t packet_marker_wait_ = 0;
  std::deque<uint64_t> markers_waiting_;
  uint32_t status_now_ = 0;
  std::vector<uint8_t> packet_bytes_;
  uint32_t packet_length_ = 0;
  uint32_t marker_seq_ = 0, fraction_seq_ = 0;
  uint32_t previous_status_ = 0;
  uint32_t frames_per_fraction_ = 25;
  std::deque<StreamItem> stream_;
  std::vector<SentFrame> sent_frames_;
  uint32_t frame_index_ = 0;
  uint32_t taken_frame_index_ = 0;
  std::map<uint32_t, std::vector<uint64_t>> marker_payloads_;
  uint32_t segment_first_frame_ = kFrameBase;
  bool accumulation_seen_ = false;
};

// =============================================================================
// Tests
// =============================================================================

std::vector<Directive> load_case(const std::string& path, bool& ok) {
  std::vector<Directive> script;
  std::ifstream in(path);
  ok = bool(in);
  std::string text;
  int line = 0;
  while (std::getline(in, text)) {
    ++line;
    text = text.substr(0, text.find('#'));
    std::istringstream fields(text);
    Directive d;
    d.line = line;
    for (std::string word; fields >> word;) d.words.push_back(word);
    if (!d.words.empty()) script.push_back(d);
  }
  return script;
}

int test_case_file(const std::string& path) {
  bool ok;
  auto script = load_case(path, ok);
  if (!ok || script.empty()) { printf("    cannot read %s\n", path.c_str()); return 1; }
  Testbench tb(1);
  tb.run_case(script);
  return tb.errors();
}

// start-up used by the generated tests
void start(Testbench& tb, uint32_t frames_per_fraction) {
  tb.reset();
  tb.set_frames_per_fraction(frames_per_fraction);
  tb.wait_clear();
}

int test_random_traffic(uint32_t seed, double sram_ready, double link, bool wait_for_sweeps,
                        size_t fractions_at_least) {
  Testbench tb(seed);
  start(tb, 3);
  tb.sram_ready_probability_ = sram_ready;
  tb.link_probability_ = link;
  std::mt19937 rng(seed);
  for (int frame = 0; frame < 14; ++frame) {
    int records = int(rng() % 120);
    for (int r = 0; r < records; ++r) {
      int x = int(rng() % 12), y = int(rng() % 3), k = 1 + int(rng() % 7);
      if (rng() % 50 == 0) y = kLines + int(rng() % 4);
      tb.push_record(x, y, k);
      if (rng() % 8 == 0) tb.push_idle(int(rng() % 6));
    }
    tb.push_marker();
    if (frame % 3 == 2 && wait_for_sweeps) { tb.drain_stream(); tb.wait_sweep(); }
  }
  tb.settle();
  tb.verify_segment();
  if (tb.fractions_.size() < fractions_at_least) tb.fail("too few fractions sent");
  return tb.errors();
}

int test_saturation_flood() {
  Testbench tb(7);
  start(tb, 2);
  for (int i = 0; i < 400; ++i) tb.push_record(i % 4, 0, 7);
  for (int i = 0; i < 40; ++i) tb.push_record(100 + (i % 8), 1, 7);
  tb.push_marker();
  for (int i = 0; i < 90; ++i) tb.push_record(i % 4, 0, 3);
  tb.push_marker();
  tb.settle();
  tb.verify_segment();
  uint32_t saturations = tb.read_register(kSaturations);
  uint32_t coalesced = tb.read_register(kCoalesced);
  // X = 0 to 3 take 100 x 7 in the first frame, then 23, 23, 22, 22 x 3
  if (saturations != 4 * (700 - 511) + 90 * 3) tb.fail("SATURATIONS " + std::to_string(saturations));
  if (coalesced == 0) tb.fail("no record was coalesced");
  return tb.errors();
}

// With the controller always ready, intake resumes within the frame-end bound
// after word 8 of a marker, whatever was in flight.
int test_frame_end_bound() {
  Testbench tb(9);
  start(tb, 1000);
  std::mt19937 rng(9);
  for (int frame = 0; frame < 40; ++frame) {
    int records = 1 + int(rng() % 12);
    for (int r = 0; r < records; ++r) tb.push_record(int(rng() % 8), 0, 1 + int(rng() % 7));
    tb.push_marker();
  }
  tb.settle();
  tb.verify_segment();
  printf("    longest frame end %llu cycles\n", (unsigned long long)tb.drain_longest_);
  if (tb.drain_longest_ > uint64_t(kLatency + kFrameEndExtra)) tb.fail("frame end beyond its bound");
  return tb.errors();
}

int test_registers() {
  Testbench tb(3);
  tb.reset();
  uint32_t configuration = tb.read_register(kConfiguration);
  uint32_t expected = (8u << 16) | (uint32_t(kLatency) << 12) | uint32_t(kLines);
  if (configuration != expected) tb.fail("CONFIGURATION");
  if (tb.read_register(kFramesPerFraction) != 25) tb.fail("FRAMES_PER_FRACTION after reset");
  tb.write_register(kFramesPerFraction, 0x12345);
  if (tb.read_register(kFramesPerFraction) != 0x2345) tb.fail("FRAMES_PER_FRACTION width");
  if (tb.read_register(0x3F) != 0) tb.fail("unlisted address reads non-zero");
  if (!(tb.read_register(kStatusRegister) & kClearing)) tb.fail("clear not running after reset");
  tb.wait_clear();
  uint32_t status = tb.read_register(kStatusRegister);
  if ((status & (kClearing | kAccumulating)) != kAccumulating) tb.fail("status after the clear");
  return tb.errors();
}

int test_reset_edges() {
  Testbench tb(5);
  start(tb, 2);
  tb.sram_ready_probability_ = 0.8;
  for (int i = 0; i < 200; ++i) tb.push_record(i % 16, i % 2, 1 + i % 7);
  for (int i = 0; i < 60; ++i) tb.tick();

  // reset in mid-traffic, a record waits in the first cycle after it
  tb.reset();
  if (!tb.record_ready()) tb.fail("record_ready low in the first cycle after reset");
  uint32_t drops_before = tb.read_register(kDrops);
  tb.drain_stream();
  uint32_t drops_after = tb.read_register(kDrops);
  if (drops_after <= drops_before) tb.fail("records during the clear not counted as drops");
  tb.wait_clear();
  tb.push_marker();
  tb.push_record(3, 1, 5);
  tb.push_raw(0x0000000010000000ull);  // k = 0
  tb.push_raw(0xF000000000000000ull);  // marker index 15
  tb.push_marker();
  tb.push_marker();
  tb.settle();
  tb.verify_segment();
  if (tb.read_register(kMalformed) != 2) tb.fail("MALFORMED");
  if (tb.read_register(kElectrons) != 5) tb.fail("ELECTRONS");
  return tb.errors();
}

// Accumulation starts at the end of the bank clear unless a word of the frame
// in progress was taken during the clear. The first word of frame A is placed
// at an offset from the end of the clear, so one step takes it in the last
// cycle of the clear.
int test_clear_start() {
  Testbench tb(21);
  tb.set_frames_per_fraction(2);
  tb.reset();
  uint64_t begin = tb.cycle_;
  tb.wait_clear();
  uint64_t length = tb.cycle_ - begin;
  if ((tb.status() & (kClearing | kAccumulating)) != kAccumulating)
    tb.fail("not accumulating after a clear in which no word was taken");

  auto three_frames = [&](uint32_t& first) {
    first = tb.next_frame();
    tb.push_record(1, 0, 2);
    tb.push_record(6, 1, 3);
    tb.push_marker();
    tb.push_record(1, 0, 1);
    tb.push_marker();
    tb.push_marker();
  };
  auto first_fraction = [&]() -> long long {
    for (auto& f : tb.fractions_) if (f.complete) return (long long)f.number;
    return -1;
  };

  for (int offset : {-10, -4, -3, -2, -1, 0, 1, 2, 40}) {
    tb.reset();
    uint64_t start = tb.cycle_;
    while (int64_t(tb.cycle_ - start) < int64_t(length) + offset) tb.tick();
    uint32_t first;
    three_frames(first);
    tb.settle();
    tb.verify_segment();
    // around the end of the clear the reference in verify_segment decides
    long long want = offset <= -4 ? (long long)first + 1 : offset >= 2 ? (long long)first : -1;
    if (want >= 0 && first_fraction() != want) {
      tb.fail("offset " + std::to_string(offset) + ": first fraction " + std::to_string(first_fraction() - kFrameBase) +
              ", expected " + std::to_string(want - kFrameBase));
    }
  }
  if (tb.last_clear_cycle_takes_ == 0) tb.fail("no word was taken in the last cycle of the clear");

  // a frame ended during the clear, none begun since
  tb.reset();
  tb.push_record(2, 0, 4);
  tb.push_marker();
  tb.drain_stream();
  tb.wait_clear();
  if (!(tb.status() & kAccumulating)) tb.fail("not accumulating after a frame ended in the clear");
  uint32_t first;
  three_frames(first);
  tb.settle();
  tb.verify_segment();
  if (first_fraction() != first) tb.fail("frame ended in the clear: first fraction " +
                                         std::to_string(first_fraction() - kFrameBase));

  // a malformed word begins the frame as well
  tb.reset();
  tb.push_raw(0x0000000010000000ull);
  tb.drain_stream();
  tb.wait_clear();
  if (tb.status() & kAccumulating) tb.fail("accumulating after a word taken in the clear");
  three_frames(first);
  tb.settle();
  tb.verify_segment();
  if (first_fraction() != first + 1) tb.fail("malformed word in the clear: first fraction " +
                                             std::to_string(first_fraction() - kFrameBase));
  return tb.errors();
}

// Markers reach the head of the FIFO at set times before the end of a fraction
// packet, one to three at a time, while a sweep keeps the next fraction packet
// ready. The link takes a byte every fourth cycle. Every marker must leave
// before the next fraction packet, and the markers of a group one after the
// other. With the SRAM ready one cycle in ten, the frame end waits on the
// drain, so a marker is still being collected when the packet ends.
int test_marker_priority() {
  Testbench tb(31);
  start(tb, 1);
  tb.link_slow_ = 4;
  tb.push_record(2, 1, 3);
  tb.push_marker();

  struct Group {
    uint32_t first, last;
  };
  std::vector<Group> groups;
  for (double ready : {1.0, 0.1}) {
    tb.sram_ready_probability_ = ready;
    for (int before : {0, 4, 8, 12, 16, 20, 24, 32, 40, 48, 64, 96}) {
      // a frame end starts the next sweep once the last one has finished
      bool kicked = false;
      auto sending = [&] {
        if (!kicked && !(tb.status() & kSweeping) && tb.fraction_bytes_left() < 0) {
          tb.push_marker();
          kicked = true;
        }
        return tb.fraction_bytes_left() * 4 > before + 64;
      };
      if (!tb.wait_until("a fraction packet", sending)) break;
      if (!tb.wait_until("the packet's end", [&] { return tb.fraction_bytes_left() * 4 <= before; })) break;
      Group group{tb.next_frame(), 0};
      int markers = 1 + (before / 4) % 3;
      for (int m = 0; m < markers; ++m) {
        if (ready < 1.0) for (int r = 0; r < 4; ++r) tb.push_record(r, 2 + m, 1 + r);
        tb.push_marker();
      }
      group.last = tb.next_frame() - 1;
      groups.push_back(group);
      tb.wait_until("the group's markers", [&] {
        return !tb.markers_.empty() && tb.markers_.back().frame == group.last;
      });
    }
  }
  tb.sram_ready_probability_ = 1.0;
  tb.settle();
  tb.verify_segment();

  // packets from the first marker's arrival to the last marker's packet
  for (const Group& group : groups) {
    uint64_t arrived = tb.marker_seen_[group.first];
    int fractions_before = 0;
    bool first_seen = false;
    for (const PacketSent& packet : tb.packets_) {
      if (packet.end < arrived) continue;
      if (packet.marker && packet.number == group.last) break;
      if (packet.marker && packet.number == group.first) first_seen = true;
      if (packet.marker) continue;
      if (first_seen) tb.fail("fraction packet between the markers of frames " +
                              std::to_string(group.first - kFrameBase) + " and " +
                              std::to_string(group.last - kFrameBase));
      else ++fractions_before;
    }
    if (fractions_before > 1)
      tb.fail(std::to_string(fractions_before) + " fraction packets before the marker of frame " +
              std::to_string(group.first - kFrameBase));
  }
  printf("    %zu groups, fraction packets ended with a marker coming %d and pending %d times\n", groups.size(),
         tb.ends_marker_coming_, tb.ends_marker_pending_);
  if (tb.ends_marker_coming_ == 0) tb.fail("no fraction packet ended while a marker was being collected");
  return tb.errors();
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string cases = argc > 1 ? argv[1] : "../../cases";
  std::vector<std::pair<std::string, std::function<int()>>> tests;

  for (const char* name : {"counting_coalesce_same_count", "counting_merge_into_write", "counting_marker_drain",
                           "counting_swap_drain", "counting_swap_held", "counting_clear_both_banks",
                           "counting_reset_in_sweep"}) {
    std::string path = cases + "/" + name + ".txt";
    tests.push_back({name, [path] { return test_case_file(path); }});
  }
  tests.push_back({"random_traffic_ready", [] { return test_random_traffic(11, 1.0, 1.0, true, 4); }});
  tests.push_back({"random_traffic_stalls", [] { return test_random_traffic(12, 0.6, 0.7, true, 4); }});
  tests.push_back({"random_traffic_slow_link", [] { return test_random_traffic(13, 0.8, 0.15, false, 1); }});
  tests.push_back({"saturation_flood", test_saturation_flood});
  tests.push_back({"frame_end_bound", test_frame_end_bound});
  tests.push_back({"registers", test_registers});
  tests.push_back({"reset_edges", test_reset_edges});
  tests.push_back({"clear_start", test_clear_start});
  tests.push_back({"marker_priority", test_marker_priority});

  int passed = 0, failed = 0;
  for (auto& [name, run] : tests) {
    int errors = run();
    printf("%s L=%d %s\n", errors ? "FAIL" : "PASS", kLatency, name.c_str());
    fflush(stdout);
    (errors ? failed : passed)++;
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
