// =============================================================================
// test_event.cpp : event words and packets
// =============================================================================
#include "event.hpp"
#include "test.hpp"

using namespace readout;

TEST(event_words_and_packets) {
    EventVariant variant;
    std::vector<ElectronRecord> records;
    for (int i = 0; i < 100; ++i) records.push_back({uint16_t(i), 8, 50, 0x123, uint8_t(i < 5 ? 3 : 1)});
    FrameMarker marker;
    marker.frame_number = 0x5123;

    EventFrame out = variant.frame(records, marker, 77, 0xABCD);
    CHECK_EQ(out.words.size(), 110u + 9);
    CHECK_EQ(out.words[0], pack_event(records[0], 0xABCD));
    CHECK_EQ(out.words[0] & 0xFFFF, 0xABCDu);
    CHECK_EQ(out.words[2], out.words[0]);
    CHECK_EQ(marker_word_payload(out.words[111]), 77u);
    CHECK_EQ(out.packets.size(), 1u);
    if (out.packets.size() != 1) return;
    CHECK_EQ(out.packets[0].payload.size(), 119u * 8);
    CHECK_EQ(out.packets[0].header.arg1, 119u << 16);

    // a second frame of 200 events: one full packet, then the rest with the marker
    records.assign(200, ElectronRecord{1, 2, 3, 0x124, 1});
    marker.frame_number = 0x5124;
    out = variant.frame(records, marker, 78, 1);
    CHECK_EQ(out.packets.size(), 2u);
    if (out.packets.size() != 2) return;
    CHECK_EQ(out.packets[0].header.sequence, 1u);
    CHECK_EQ(out.packets[0].header.arg0, 119u);
    CHECK_EQ(out.packets[0].payload.size(), 180u * 8);
    CHECK_EQ(out.packets[1].header.arg0, 299u);
    CHECK_EQ(out.packets[1].header.arg1, 29u << 16);
    CHECK_EQ(out.packets[1].bytes()[2], PACKET_EVENT);
    CHECK_EQ(variant.words_sent(), 328u);
}
