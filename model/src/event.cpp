// =============================================================================
// event.cpp : event words and event packets
// =============================================================================
#include "event.hpp"

#include <cstddef>

namespace readout {

void EventVariant::close_packet(std::vector<Packet>& packets) {
    if (pending_.empty()) return;
    Packet packet;
    packet.header.type = PACKET_EVENT;
    packet.header.sequence = sequence_++;
    packet.header.arg0 = uint32_t(words_sent_);
    packet.header.arg1 = uint32_t(pending_.size()) << 16;
    for (uint64_t word : pending_) put_be(packet.payload, word, 8);
    words_sent_ += pending_.size();
    pending_.clear();
    packets.push_back(std::move(packet));
}

EventFrame EventVariant::frame(const std::vector<ElectronRecord>& records, const FrameMarker& marker,
                               uint64_t timestamp, uint16_t scan) {
    EventFrame out;
    for (const auto& record : records)
        for (int i = 0; i < record.multiplicity; ++i) out.words.push_back(pack_event(record, scan));

    out.marker = marker;
    fill_variant_fields(out.marker, timestamp, scan, 0, 0);
    MarkerWords marker_words = pack_marker(out.marker);
    out.words.insert(out.words.end(), marker_words.begin(), marker_words.end());

    for (uint64_t word : out.words) {
        pending_.push_back(word);
        bool last_marker_word = is_marker_word(word) && marker_index(word) == MARKER_WORDS - 1;
        if (pending_.size() == size_t(EVENT_PACKET_WORDS) || last_marker_word) close_packet(out.packets);
    }
    return out;
}

}  // namespace readout
