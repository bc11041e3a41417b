// =============================================================================
// event.hpp : event words and event packets
// =============================================================================
#pragma once

#include <cstdint>
#include <vector>

#include "counting.hpp"
#include "formats.hpp"

namespace readout {

struct EventFrame {
    std::vector<uint64_t> words;          // events then the nine marker words
    FrameMarker           marker;         // words 1, 2 and 8 filled
    std::vector<Packet>   packets;        // packets closed by this frame
};

// Event image, without the ring's reserve drops: every record becomes k event
// words with the frame's scan position, and the stream is cut into packets of
// up to 180 words, closed early at marker word 8.
class EventVariant {
public:
    EventFrame frame(const std::vector<ElectronRecord>& records, const FrameMarker& marker,
                     uint64_t timestamp, uint16_t scan);

    uint64_t words_sent() const { return words_sent_; }

private:
    void close_packet(std::vector<Packet>& packets);

    std::vector<uint64_t> pending_;
    uint64_t              words_sent_ = 0;
    uint32_t              sequence_   = 0;
};

}  // namespace readout
