// =============================================================================
// tb_event.cpp : event variant core unit testbench
// =============================================================================

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vvariant_core.h"
#include "verilated.h"

#ifndef SRAM_READ_LATENCY
#error "SRAM_READ_LATENCY must be given as the build's parameter"
#endif
#ifndef RING_ENTRIES
#error "RING_ENTRIES must be given with the build's FRACTION_LINES"
#endif

namespace {

constexpr int      kLatency      = SRAM_READ_LATENCY;
constexpr uint32_t kRing         = RING_ENTRIES;
constexpr uint32_t kReserve      = 64;
constexpr uint32_t kMarkerWords  = 9;
constexpr uint32_t kPacketWords  = 180;
constexpr uint32_t kSramWords    = 1u << 21;
constexpr uint32_t kFrameBase    = 4085;  // frame numbers cross a 12-bit wrap
constexpr uint64_t kWaitLimit    = 3000000;
constexpr uint32_t kEventVariant = 1;

uint64_t timestamp_of(uint32_t frame12) { return 0x9E3000000000ull | (uint64_t(frame12) * 0x20003ull); }
uint16_t scan_of(uint32_t frame12) { return uint16_t((frame12 * 0x9E37u) ^ 0xA5C3u); }

uint32_t intensity_of(uint64_t word) { return uint32_t(word >> 28) & 0xFFF; }
uint32_t frame_of(uint64_t word) { return uint32_t(word >> 16) & 0xFFF; }
int      index_of(uint64_t word) { return int(word >> 60); }
bool     is_marker(uint64_t word) { return intensity_of(word) == 0; }
uint64_t payload_of(uint64_t word) { return ((word >> 40) & 0xFFFFF) << 16 | (word & 0xFFFF); }

uint64_t marker_word(int index, uint32_t frame12, uint64_t payload) {
  return uint64_t(index) << 60 | ((payload >> 16) & 0xFFFFF) << 40 | uint64_t(frame12 & 0xFFF) << 16 |
         (payload & 0xFFFF);
}

std::string hex(uint64_t value) {
  char text[24];
  snprintf(text, sizeof text, "%016llx", (unsigned long long)value);
  return text;
}

// =============================================================================
// Stimulus and what came back
// =============================================================================

struct StreamItem {
  bool     idle;
  int      cycles;
  uint64_t word;
};

struct TakenWord {
  uint64_t word;
  int      epoch;
  uint64_t cycle;
};

struct SentWord {
  uint64_t word;
  int      epoch;
  uint64_t cycle;  // last byte of its packet
};

struct Epoch {
  std::vector<uint64_t> entry_written;  // cycle each ring entry became whole, in ring order
  std::vector<uint64_t> entry_read;     // cycle each ring entry was read out
  uint32_t max_fill = 0;                // entries written and not yet read
};

// =============================================================================
// Testbench
// =============================================================================

class Testbench {
 public:
  explicit Testbench(uint32_t seed) : rng_(seed), memory_(kSramWords, 0), written_(kSramWords, 0) {
    dut_ = std::make_unique<Vvariant_core>();
    for (auto& word : memory_) word = random36();
    epochs_.emplace_back();
  }

  int errors() const { return errors_; }

  // ---------------------------------------------------------------------------
  // One sys_clk cycle
  // ---------------------------------------------------------------------------

  void tick() {
    Vvariant_core& d = *dut_;
    bool in_reset = reset_cycles_ > 0;

    bool present = !stream_.empty() && !stream_.front().idle;
    d.record_valid = present;
    d.record_data  = present ? stream_.front().word : (uint64_t(rng_()) << 32 | rng_());
    d.record_marker = ((d.record_data >> 28) & 0xFFF) == 0;

    bool link_ready = link_stopped_ ? false : uniform() < link_probability_;
    d.packet_ready = link_ready;

    d.sram_response_valid = response_valid_[0];
    d.sram_response_data  = response_data_[0];
    d.frame_table_timestamp = timestamp_of(table_frame_);
    d.frame_table_scan      = scan_of(table_frame_);
    d.variant_register_write      = 0;
    d.variant_register_read       = 0;
    d.variant_register_address    = 0;
    d.variant_register_write_data = 0;
    d.sys_reset = in_reset;
    d.sram_request_ready = 0;
    d.sys_clk = 0;
    d.eval();

    // The controller's ready follows the direction of the presented request,
    // so it is set after the core's outputs have settled.
    bool sram_ready = !in_reset && uniform() < sram_probability_;
    if (turnaround_ && d.sram_request_valid && last_accepted_ && d.sram_request_write != last_write_)
      sram_ready = false;
    d.sram_request_ready = sram_ready;
    d.eval();

    if (in_reset && d.record_ready) fail("record_ready high during sys_reset");
    if (in_reset && d.packet_valid && link_ready) fail("packet byte taken during sys_reset");
    if (!in_reset && (d.variant_status >> 16) != kEventVariant)
      fail("variant_status[31:16] is " + std::to_string(d.variant_status >> 16) + ", not the event image");
    if (!in_reset && first_cycle_ && present) first_cycle_offers_++;

    bool took = !in_reset && present && d.record_ready;
    bool accepted = !in_reset && d.sram_request_valid && sram_ready;
    bool write = d.sram_request_write;
    uint32_t address = d.sram_request_address;
    uint64_t data = d.sram_request_data;
    observe_packet(d.packet_valid, link_ready, d.packet_data, d.packet_last, d.packet_length, in_reset);
    uint32_t next_table_frame = d.frame_table_frame;

    d.sys_clk = 1;
    d.eval();
    ++cycle_;

    // controller, fixed read latency
    for (int i = 0; i + 1 < kLatency; ++i) {
      response_valid_[i] = response_valid_[i + 1];
      response_data_[i]  = response_data_[i + 1];
    }
    response_valid_[kLatency - 1] = false;
    response_data_[kLatency - 1]  = random36();
    if (accepted) {
      last_accepted_ = true;
      last_write_ = write;
      if (write) {
        ring_write(address, data);
      } else {
        ring_read(address);
        response_valid_[kLatency - 1] = true;
        response_data_[kLatency - 1]  = memory_[address];
      }
    } else {
      last_accepted_ = false;
    }
    if (in_reset) for (auto& v : response_valid_) v = false;
    // the frame table answers two cycles after the frame is asked
    table_frame_ = table_asked_;
    table_asked_ = next_table_frame;

    if (took) {
      taken_.push_back({stream_.front().word, epoch(), cycle_});
      stream_.pop_front();
    } else if (!stream_.empty() && stream_.front().idle && --stream_.front().cycles <= 0) {
      stream_.pop_front();
    }
    first_cycle_ = false;
    if (reset_cycles_ > 0 && --reset_cycles_ == 0) first_cycle_ = true;
  }

  int epoch() const { return int(epochs_.size()) - 1; }
  Epoch& current() { return epochs_.back(); }

  // ---------------------------------------------------------------------------
  // Ring in the SRAM
  // ---------------------------------------------------------------------------

  // An entry is whole once both of its words are written. Every entry must be
  // read out before it is written again, and entries fill in ring order.
  void ring_write(uint32_t address, uint64_t data) {
    memory_[address] = data & 0xFFFFFFFFFull;
    if (address >= 2 * kRing) {
      fail("ring write at SRAM word " + std::to_string(address) + ", beyond the ring of " + std::to_string(kRing) +
           " entries");
      return;
    }
    uint32_t entry = address >> 1;
    if (written_[address]) fail("ring entry " + std::to_string(entry) + " written again before it was read");
    written_[address] = 1;
    if (!written_[2 * entry] || !written_[2 * entry + 1]) return;
    if (next_entry_ >= 0 && entry != uint32_t(next_entry_))
      fail("ring entry " + std::to_string(entry) + " written where entry " + std::to_string(next_entry_) +
           " was due");
    if (entry == 0 && !current().entry_written.empty()) ++wraps_;
    next_entry_ = int((entry + 1) % kRing);
    uint64_t word = (memory_[2 * entry] & 0xFFFFFFFFull) << 32 | (memory_[2 * entry + 1] & 0xFFFFFFFFull);
    ring_words_.push_back(word);
    current().entry_written.push_back(cycle_);
    uint32_t fill = uint32_t(current().entry_written.size() - current().entry_read.size());
    current().max_fill = std::max(current().max_fill, fill);
  }

  void ring_read(uint32_t address) {
    if (address >= 2 * kRing) {
      fail("ring read at SRAM word " + std::to_string(address) + ", beyond the ring");
      return;
    }
    if (!written_[address]) {
      fail("read of ring word " + std::to_string(address) + " that holds no unread entry");
      return;
    }
    written_[address] = 0;
    uint32_t entry = address >> 1;
    if (!written_[2 * entry] && !written_[2 * entry + 1]) current().entry_read.push_back(cycle_);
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
    } else if (length != packet_length_) {
      fail("packet_length changed inside a packet");
    }
    if (!ready) return;
    packet_bytes_.push_back(data);
    bool should_be_last = packet_bytes_.size() == packet_length_;
    if (last != should_be_last) fail("packet_last misplaced");
    if (should_be_last || packet_bytes_.size() > 2048) {
      in_packet_ = false;
      take_packet();
    }
  }

  uint32_t be32(size_t at) const {
    const auto& b = packet_bytes_;
    return uint32_t(b[at]) << 24 | uint32_t(b[at + 1]) << 16 | uint32_t(b[at + 2]) << 8 | b[at + 3];
  }

  void take_packet() {
    const auto& b = packet_bytes_;
    if (b.size() < 16 + 8 || (b.size() - 16) % 8 != 0) {
      fail("event packet of " + std::to_string(b.size()) + " bytes");
      return;
    }
    if (b[0] != 0xBD || b[1] != 0x5D) fail("packet magic");
    if (b[2] != 2) fail("packet type " + std::to_string(b[2]) + ", expected 2 (event data)");
    if (b[3] != 0) fail("event packet flags not zero");
    uint32_t sequence = be32(4), arg0 = be32(8), arg1 = be32(12);
    uint32_t words = uint32_t((b.size() - 16) / 8);
    if (sequence != packet_sequence_) fail("packet sequence " + std::to_string(sequence) + ", expected " +
                                           std::to_string(packet_sequence_));
    if (arg0 != uint32_t(words_sent_)) fail("arg0 " + std::to_string(arg0) + ", words sent before " +
                                            std::to_string(words_sent_));
    if ((arg1 & 0xFFFF) != 0 || (arg1 >> 16) != words) fail("arg1 does not give the packet's word count");
    if (words > kPacketWords) fail("event packet of " + std::to_string(words) + " words");
    ++packet_sequence_;
    ++packets_;

    // closed at 180 words or at marker word 8, never otherwise
    for (uint32_t i = 0; i < words; ++i) {
      uint64_t word = 0;
      for (int j = 0; j < 8; ++j) word = word << 8 | b[16 + 8 * i + j];
      bool closing = is_marker(word) && index_of(word) == 8;
      if (closing && i + 1 != words) fail("marker word 8 inside a packet, not at its end");
      if (i + 1 == words && !closing && words != kPacketWords)
        fail("packet of " + std::to_string(words) + " words closed without marker word 8");
      sent_.push_back({word, epoch(), cycle_});
    }
    words_sent_ += words;
  }

  // ---------------------------------------------------------------------------
  // Stream
  // ---------------------------------------------------------------------------

  uint32_t frame_number() const { return kFrameBase + frame_index_; }

  // Intensities differ within a frame, so every record can be found in the
  // output by its word.
  uint64_t make_record(int k) {
    uint64_t x = rng_() & 0xFFF, y = rng_() & 0xFFF;
    uint64_t intensity = 1 + (next_intensity_++ % 4095);
    uint64_t frame12 = frame_number() & 0xFFF;
    return x << 52 | y << 40 | intensity << 28 | frame12 << 16 | uint64_t(rng_() & 0x1FFF) << 3 | uint64_t(k & 7);
  }

  void push_record(int k) { stream_.push_back({false, 0, make_record(k)}); }
  void push_word(uint64_t word) { stream_.push_back({false, 0, word}); }
  void push_idle(int cycles) { if (cycles > 0) stream_.push_back({true, cycles, 0}); }

  // words 1, 2 and 8 leave the pipeline with a zero payload
  void push_marker() {
    uint32_t number = frame_number();
    for (int i = 0; i < int(kMarkerWords); ++i) {
      uint64_t payload = 0;
      if (i == 0) payload = uint64_t(number) << 4 | (rng_() & 0xF);
      else if (i >= 3 && i <= 7) payload = (uint64_t(rng_()) << 16 ^ rng_()) & 0xFFFFFFFFFull;
      push_word(marker_word(i, number, payload));
    }
    ++frame_index_;
    next_intensity_ = rng_() % 4095;
  }

  // pace: idle cycles per event after each record, to keep the ring from filling
  void push_frame(int records, int pace = 0) {
    for (int r = 0; r < records; ++r) {
      int k = 1 + int(rng_() % 7);
      push_record(k);
      push_idle(k * pace);
    }
    push_marker();
    push_idle(int(kMarkerWords) * pace);
  }

  bool wait_until(const std::string& what, const std::function<bool()>& done, uint64_t limit = kWaitLimit) {
    uint64_t start = cycle_;
    while (!done()) {
      tick();
      if (cycle_ - start > limit) { fail("time-out waiting for " + what); return false; }
    }
    return true;
  }

  bool drain_stream() { return wait_until("the record stream", [&] { return stream_.empty(); }); }

  // every frame taken has its marker word 8 sent
  bool settle() {
    if (!drain_stream()) return false;
    auto markers_taken = [&] {
      size_t n = 0;
      for (auto& t : taken_) n += t.epoch == epoch() && is_marker(t.word) && index_of(t.word) == 8;
      return n;
    };
    size_t want = markers_taken();
    bool ok = wait_until("the markers taken", [&] {
      size_t n = 0;
      for (auto& s : sent_) n += s.epoch == epoch() && is_marker(s.word) && index_of(s.word) == 8;
      return n >= want;
    });
    for (int i = 0; i < 400; ++i) tick();
    return ok;
  }

  void reset(int cycles = 5) {
    reset_cycles_ = cycles;
    epochs_.emplace_back();
    for (int i = 0; i < cycles; ++i) tick();
    std::fill(written_.begin(), written_.end(), 0);
    next_entry_ = -1;
    packet_sequence_ = 0;
    words_sent_ = 0;
    in_packet_ = false;
  }

  // ---------------------------------------------------------------------------
  // Comparison with the words taken
  // ---------------------------------------------------------------------------

  struct Frame {
    std::vector<size_t> words;  // indices into taken_ or sent_
    bool complete = false;
  };

  template <typename T>
  static std::vector<Frame> frames_of(const std::vector<T>& words, int epoch) {
    std::vector<Frame> frames(1);
    for (size_t i = 0; i < words.size(); ++i) {
      if (words[i].epoch != epoch) continue;
      frames.back().words.push_back(i);
      if (is_marker(words[i].word) && index_of(words[i].word) == 8) {
        frames.back().complete = true;
        frames.emplace_back();
      }
    }
    return frames;
  }

  static uint64_t event_of(uint64_t record) {
    return (record & ~0xFFFFull) | scan_of(frame_of(record));
  }

  // drops_allowed: records may be missing from the output, and only then.
  // cut: a sys reset ended the epoch, so its output may stop early.
  struct Outcome {
    uint64_t records = 0, dropped_records = 0, dropped_events = 0, frames = 0;
  };

  Outcome verify_epoch(int e, bool drops_allowed, bool cut = false) {
    Outcome out;
    auto input = frames_of(taken_, e);
    auto output = frames_of(sent_, e);
    const Epoch& ring = epochs_[size_t(e)];
    size_t complete_in = 0;
    for (auto& f : input) complete_in += f.complete;
    size_t complete_out = 0;
    for (auto& f : output) complete_out += f.complete;
    if (!cut && complete_out != complete_in)
      fail("epoch " + std::to_string(e) + ": " + std::to_string(complete_out) + " markers sent for " +
           std::to_string(complete_in) + " frames taken");
    if (!cut && !output.back().words.empty())
      fail("epoch " + std::to_string(e) + ": words sent after the last marker");

    uint64_t position = 0;  // output words before the current one, the ring fill it causes
    for (size_t f = 0; f < output.size() && f < input.size(); ++f) {
      const Frame& in = input[f];
      const Frame& sent = output[f];
      if (!in.complete) {
        if (!sent.words.empty()) fail("words sent for a frame whose marker was not taken");
        break;
      }
      if (cut && !sent.complete) break;
      size_t s = 0;
      auto more = [&] { return s < sent.words.size(); };
      auto next_sent = [&]() -> uint64_t { return more() ? sent_[sent.words[s]].word : 0; };
      auto shown = [&] { return more() ? hex(next_sent()) : std::string("none"); };
      uint32_t frame12 = 0;
      uint64_t drops = 0;
      bool broken = false;
      std::string name = "epoch " + std::to_string(e) + " frame " + std::to_string(f);
      for (size_t i = 0; i < in.words.size() && !broken; ++i) {
        const TakenWord& t = taken_[in.words[i]];
        if (!is_marker(t.word)) {
          int k = int(t.word & 7);
          if (k == 0) { fail(name + ": the bench sent a record with k = 0"); continue; }
          ++out.records;
          uint64_t event = event_of(t.word);
          int copies = 0;
          while (copies < k && more() && next_sent() == event) { ++copies; ++s; }
          if (copies == k) {
            // the reserve: the record found at least 64 entries free when its
            // first event was written (reads up to then counted as free)
            uint64_t written = position < ring.entry_written.size() ? ring.entry_written[position] : ~0ull;
            uint64_t read = uint64_t(std::upper_bound(ring.entry_read.begin(), ring.entry_read.end(), written) -
                                     ring.entry_read.begin());
            if (position - std::min(position, read) > kRing - kReserve)
              fail(name + ": record written with " + std::to_string(kRing - (position - read)) +
                   " entries free, inside the marker reserve");
            position += uint64_t(k);
            continue;
          }
          if (copies != 0) {
            fail(name + ": record " + hex(t.word) + " sent as " + std::to_string(copies) + " of its " +
                 std::to_string(k) + " events");
            broken = true;
            break;
          }
          ++out.dropped_records;
          drops += uint64_t(k);
          if (!drops_allowed) {
            fail(name + ": record " + hex(t.word) + " missing, next word sent " + shown());
            broken = true;
            break;
          }
          // A drop needs the ring at the reserve. Entries read out by the
          // time the record was taken count as free, and seven entries allow
          // for a record still being written.
          uint64_t read_by = uint64_t(std::upper_bound(ring.entry_read.begin(), ring.entry_read.end(), t.cycle) -
                                      ring.entry_read.begin());
          uint64_t fill = position - std::min(position, read_by);
          if (fill + kReserve + 7 < kRing)
            fail(name + ": record dropped with " + std::to_string(kRing - fill) + " entries free");
          continue;
        }

        int index = index_of(t.word);
        if (index == 0) frame12 = frame_of(t.word);
        uint64_t want = t.word;
        uint64_t ts = timestamp_of(frame_of(t.word));
        uint16_t scan = scan_of(frame_of(t.word));
        if (index == 1) want = marker_word(1, frame_of(t.word), ts & 0xFFFFFFFFFull);
        if (index == 2) want = marker_word(2, frame_of(t.word), (ts >> 36) << 24 | uint64_t(scan) << 8);
        if (index == 8) want = marker_word(8, frame_of(t.word), std::min<uint64_t>(drops, 65535) << 20);
        if (!more() || next_sent() != want) {
          fail(name + ": marker word " + std::to_string(index) + " sent as " + shown() + ", expected " + hex(want));
          broken = true;
          break;
        }
        ++s;
        ++position;
      }
      (void)frame12;
      if (!broken && s != sent.words.size())
        fail(name + ": " + std::to_string(sent.words.size() - s) + " words sent beyond the frame's records");
      if (broken) position = 0;
      out.dropped_events += drops;
      ++out.frames;
      if (broken) break;
    }
    return out;
  }

  void fail(const std::string& text) {
    if (errors_ < 12) printf("    cycle %llu: %s\n", (unsigned long long)cycle_, text.c_str());
    ++errors_;
  }

  uint64_t random36() { return (uint64_t(rng_()) << 32 | rng_()) & 0xFFFFFFFFFull; }
  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(rng_); }

  std::mt19937 rng_;
  double sram_probability_ = 1.0;
  double link_probability_ = 1.0;
  bool link_stopped_ = false;
  bool turnaround_ = true;
  uint64_t cycle_ = 0;
  uint64_t packets_ = 0;
  int wraps_ = 0;
  int first_cycle_offers_ = 0;
  std::deque<StreamItem> stream_;
  std::vector<TakenWord> taken_;
  std::vector<SentWord> sent_;
  std::vector<uint64_t> ring_words_;
  std::vector<Epoch> epochs_;

 private:
  std::unique_ptr<Vvariant_core> dut_;
  std::vector<uint64_t> memory_;
  std::vector<uint8_t> written_;  // word holds an entry not yet read
  int errors_ = 0;
  int reset_cycles_ = 0;
  bool first_cycle_ = false;
  bool response_valid_[16] = {};
  uint64_t response_data_[16] = {};
  bool last_accepted_ = false, last_write_ = false;
  uint32_t table_frame_ = 0;
  uint32_t table_asked_ = 0;
  int next_entry_ = -1;
  bool in_packet_ = false;
  std::vector<uint8_t> packet_bytes_;
  uint32_t packet_length_ = 0;
  uint32_t packet_sequence_ = 0;
  uint64_t words_sent_ = 0;
  uint32_t frame_index_ = 0;
  uint32_t next_intensity_ = 0;
};

// =============================================================================
// Tests
// =============================================================================

void start(Testbench& tb) { tb.reset(); }

// Each multiplicity from 1 to 7, several times, in frames of a few records.
int test_k_events_per_record() {
  Testbench tb(1);
  start(tb);
  for (int frame = 0; frame < 6; ++frame) {
    for (int k = 1; k <= 7; ++k) tb.push_record(k);
    for (int k = 7; k >= 1; --k) tb.push_record(k);
    tb.push_marker();
  }
  tb.settle();
  auto out = tb.verify_epoch(tb.epoch(), false);
  if (out.records != 6 * 14) tb.fail("records compared: " + std::to_string(out.records));
  return tb.errors();
}

// Random fields over frame numbers that cross the 12-bit wrap, each frame with
// its own table entry, with gaps in the stream.
int test_event_fields() {
  Testbench tb(2);
  start(tb);
  std::mt19937 rng(2);
  for (int frame = 0; frame < 24; ++frame) {
    int records = int(rng() % 30);
    for (int r = 0; r < records; ++r) {
      tb.push_record(1 + int(rng() % 7));
      if (rng() % 5 == 0) tb.push_idle(int(rng() % 9));
    }
    tb.push_marker();
  }
  tb.settle();
  tb.verify_epoch(tb.epoch(), false);
  return tb.errors();
}

// Frames without records, and frames whose marker follows its records at once.
int test_marker_words() {
  Testbench tb(3);
  start(tb);
  for (int frame = 0; frame < 30; ++frame) tb.push_frame(frame % 3 == 0 ? 2 : 0);
  tb.settle();
  tb.verify_epoch(tb.epoch(), false);
  return tb.errors();
}

// Frames sized to put marker word 8 at, before and after the 180-word mark, and
// frames of several full packets.
int test_packetization() {
  Testbench tb(4);
  start(tb);
  for (int events : {0, 171, 170, 172, 180, 181, 1, 351, 359, 360, 361, 900, 7, 720}) {
    int left = events;
    while (left > 0) {
      int k = std::min(left, 1 + int(tb.rng_() % 7));
      tb.push_record(k);
      left -= k;
    }
    tb.push_marker();
    tb.push_idle(10 * (events + int(kMarkerWords)));
  }
  tb.settle();
  tb.verify_epoch(tb.epoch(), false);
  if (tb.packets_ < 20) tb.fail("only " + std::to_string(tb.packets_) + " packets");
  return tb.errors();
}

// More than three times the ring through it with the link at full rate.
int test_ring_wrap() {
  Testbench tb(5);
  start(tb);
  uint64_t entries = 0;
  while (entries < 3 * uint64_t(kRing) + 100) {
    int records = 20 + int(tb.rng_() % 60);
    for (int r = 0; r < records; ++r) {
      int k = 1 + int(tb.rng_() % 7);
      tb.push_record(k);
      tb.push_idle(10 * k);
      entries += uint64_t(k);
    }
    tb.push_marker();
    entries += kMarkerWords;
  }
  tb.settle();
  tb.verify_epoch(tb.epoch(), false);
  if (tb.wraps_ < 3) tb.fail("ring wrapped " + std::to_string(tb.wraps_) + " times");
  return tb.errors();
}

// Controller and link stall at random, the load kept below the ring's size.
int test_random_stalls(uint32_t seed, double sram, double link) {
  Testbench tb(seed);
  start(tb);
  tb.sram_probability_ = sram;
  tb.link_probability_ = link;
  std::mt19937 rng(seed);
  for (int frame = 0; frame < 40; ++frame) {
    int records = int(rng() % 12);
    for (int r = 0; r < records; ++r) {
      tb.push_record(1 + int(rng() % 7));
      if (rng() % 3 == 0) tb.push_idle(int(rng() % 40));
    }
    tb.push_marker();
    tb.push_idle(int(rng() % 300));
  }
  tb.settle();
  tb.verify_epoch(tb.epoch(), false);
  return tb.errors();
}

// Link stopped while frames arrive: records stop at the reserve and are
// counted per frame, intake never stops, every marker is written whole, and
// all of it leaves once the link runs again.
int test_ring_full_reserve() {
  Testbench tb(6);
  start(tb);
  tb.link_stopped_ = true;
  uint64_t events = 0;
  int frames = 0;
  while (events < 2 * uint64_t(kRing) || frames < 12) {
    int records = 30 + int(tb.rng_() % 90);
    for (int r = 0; r < records; ++r) {
      int k = 1 + int(tb.rng_() % 7);
      tb.push_record(k);
      events += uint64_t(k);
    }
    tb.push_marker();
    ++frames;
  }
  bool drained = tb.wait_until("intake with the link stopped", [&] { return tb.stream_.empty(); }, 200000);
  if (!drained) tb.fail("the core stopped taking records while the ring was full");
  for (int i = 0; i < 2000; ++i) tb.tick();
  uint32_t fill = tb.current().max_fill;
  if (fill + kReserve + 7 < kRing) tb.fail("ring filled to " + std::to_string(fill) + " entries only");
  tb.link_stopped_ = false;
  tb.settle();
  auto out = tb.verify_epoch(tb.epoch(), true);
  printf("    %llu of %llu records dropped (%llu events), ring filled to %u of %u entries\n",
         (unsigned long long)out.dropped_records, (unsigned long long)out.records,
         (unsigned long long)out.dropped_events, fill, kRing);
  if (out.dropped_records == 0) tb.fail("no record was dropped");
  return tb.errors();
}

// With the link stopped, frames of markers alone fill the ring past the
// reserve until fewer than nine entries are free, then a marker is held with
// its counts while records of later frames are dropped.
int test_held_markers() {
  Testbench tb(7);
  start(tb);
  tb.link_stopped_ = true;
  int frames = int(2 * kRing / kMarkerWords);
  for (int f = 0; f < frames; ++f) tb.push_frame(f % 4 == 3 ? 3 : 0);
  tb.wait_until("the held marker", [&] {
    return tb.stream_.empty() || tb.current().entry_written.size() >= kRing;
  }, 400000);
  for (int i = 0; i < 20000; ++i) tb.tick();
  uint32_t fill = tb.current().max_fill;
  if (fill + kMarkerWords - 1 < kRing)
    tb.fail("markers filled the ring to " + std::to_string(fill) + " entries, more than eight left free");
  tb.link_stopped_ = false;
  tb.settle();
  auto out = tb.verify_epoch(tb.epoch(), true);
  printf("    %d frames, ring filled to %u of %u entries, %llu records dropped\n", frames, fill, kRing,
         (unsigned long long)out.dropped_records);
  return tb.errors();
}

// The link stops and starts every few frames, so frames are sent whole, in
// part or not at all, each with its own drop count.
int test_drop_counts_per_frame() {
  Testbench tb(8);
  start(tb);
  tb.link_probability_ = 0.9;
  uint64_t period = 6000;
  uint64_t begin = tb.cycle_;
  for (int frame = 0; frame < 60; ++frame) tb.push_frame(10 + int(tb.rng_() % 60));
  tb.wait_until("the stream", [&] {
    tb.link_stopped_ = ((tb.cycle_ - begin) / period) % 3 != 2;
    return tb.stream_.empty();
  });
  tb.link_stopped_ = false;
  tb.settle();
  auto out = tb.verify_epoch(tb.epoch(), true);
  printf("    %llu of %llu records dropped over %llu frames\n", (unsigned long long)out.dropped_records,
         (unsigned long long)out.records, (unsigned long long)out.frames);
  if (out.dropped_records == 0) tb.fail("no record was dropped");
  return tb.errors();
}

// One frame drops more than 65535 events, so word 8 saturates.
int test_drop_saturation() {
  Testbench tb(9);
  start(tb);
  tb.link_stopped_ = true;
  int records = int((65535 + 2 * kRing) / 7 + 200);
  for (int r = 0; r < records; ++r) tb.push_record(7);
  tb.push_marker();
  tb.push_frame(5);
  tb.drain_stream();
  tb.link_stopped_ = false;
  tb.settle();
  auto out = tb.verify_epoch(tb.epoch(), true);
  if (out.dropped_events <= 65535) tb.fail("only " + std::to_string(out.dropped_events) + " events dropped");
  return tb.errors();
}

// A sys reset with events in the ring, at several points of a burst: nothing
// from before the reset leaves after it, packets start again at sequence 0,
// a word offered in the first cycle after the reset is taken whole, and the
// traffic after the reset is exact.
int test_sys_reset_in_ring() {
  Testbench tb(10);
  start(tb);
  for (int trial = 0; trial < 6; ++trial) {
    tb.link_stopped_ = trial % 2 == 0;
    tb.link_probability_ = 0.3;
    for (int frame = 0; frame < 8; ++frame) tb.push_frame(40);
    for (int i = 0; i < 500 + trial * 900; ++i) tb.tick();
    int before = tb.epoch();
    tb.stream_.clear();
    tb.reset(1 + trial);
    tb.verify_epoch(before, true, true);

    // first cycle after the reset: a record is offered at once
    tb.link_stopped_ = false;
    tb.link_probability_ = 1.0;
    size_t offered = tb.first_cycle_offers_;
    tb.push_frame(6);
    tb.push_frame(0);
    tb.push_frame(25);
    tb.tick();
    if (tb.first_cycle_offers_ != int(offered) + 1) tb.fail("no word offered in the first cycle after the reset");
    tb.settle();
    tb.verify_epoch(tb.epoch(), false);
    for (auto& s : tb.sent_)
      if (s.epoch == tb.epoch())
        for (auto& t : tb.taken_)
          if (t.epoch < tb.epoch() && !is_marker(t.word) && (t.word & ~0xFFFFull) == (s.word & ~0xFFFFull))
            tb.fail("an event taken before the reset was sent after it");
  }
  return tb.errors();
}

// SRAM ready at random with the controller's turnaround, link at full rate.
int test_sram_stalls() {
  Testbench tb(11);
  start(tb);
  tb.sram_probability_ = 0.45;
  for (int frame = 0; frame < 30; ++frame) tb.push_frame(int(tb.rng_() % 40), 14);
  tb.settle();
  tb.verify_epoch(tb.epoch(), false);
  return tb.errors();
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::vector<std::pair<std::string, std::function<int()>>> tests = {
      {"k_events_per_record", test_k_events_per_record},
      {"event_fields", test_event_fields},
      {"marker_words", test_marker_words},
      {"packetization", test_packetization},
      {"ring_wrap", test_ring_wrap},
      {"random_stalls", [] { return test_random_stalls(12, 0.7, 0.6); }},
      {"random_stalls_slow_link", [] { return test_random_stalls(13, 0.9, 0.08); }},
      {"sram_stalls", test_sram_stalls},
      {"ring_full_reserve", test_ring_full_reserve},
      {"held_markers", test_held_markers},
      {"drop_counts_per_frame", test_drop_counts_per_frame},
      {"drop_saturation", test_drop_saturation},
      {"sys_reset_in_ring", test_sys_reset_in_ring},
  };
  // TB_FIRST_FAILURE stops at the first failing test, for planted faults
  const char* only = getenv("TB_ONLY");
  bool stop_early = getenv("TB_FIRST_FAILURE") != nullptr;
  int passed = 0, failed = 0;
  for (auto& [name, run] : tests) {
    if (only && name != only) continue;
    int errors = run();
    printf("%s L=%d %s\n", errors ? "FAIL" : "PASS", kLatency, name.c_str());
    fflush(stdout);
    (errors ? failed : passed)++;
    if (errors && stop_early) break;
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
