// =============================================================================
// seam_load.cpp : fragment and seam blob load on model flood frames
// =============================================================================
// usage: seam_load FIRST_SEED LAST_SEED DOSE [LATENCY_ROWS]
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <vector>

#include "chain.hpp"
#include "tracks.hpp"

namespace {

struct Fragment {
    int first_edge_row;  // first row with a pixel in column 0 or 127 of its stripe
    int last_row;        // last row of the whole blob, when it can be measured
};

// 8-connected components of one blob's pixels inside one stripe
std::vector<std::vector<readout::BlobPixel>> split(const std::vector<readout::BlobPixel>& pixels) {
    std::vector<std::vector<readout::BlobPixel>> parts;
    std::vector<int> part(pixels.size(), -1);
    for (size_t i = 0; i < pixels.size(); ++i) {
        if (part[i] >= 0) continue;
        part[i] = int(parts.size());
        parts.push_back({});
        std::vector<size_t> stack{i};
        while (!stack.empty()) {
            size_t a = stack.back();
            stack.pop_back();
            parts.back().push_back(pixels[a]);
            for (size_t b = 0; b < pixels.size(); ++b)
                if (part[b] < 0 && std::abs(int(pixels[a].x) - int(pixels[b].x)) <= 1 &&
                    std::abs(int(pixels[a].y) - int(pixels[b].y)) <= 1) {
                    part[b] = part[i];
                    stack.push_back(b);
                }
        }
    }
    return parts;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 4) {
        std::printf("usage: seam_load FIRST_SEED LAST_SEED DOSE [LATENCY_ROWS]\n");
        return 2;
    }
    uint64_t first = std::strtoull(argv[1], nullptr, 10);
    uint64_t last = std::strtoull(argv[2], nullptr, 10);
    double dose = std::atof(argv[3]);
    int latency = argc > 4 ? std::atoi(argv[4]) : 6;

    long frames = 0, fragments = 0, seam_blobs = 0, seam_pixels = 0, merged = 0;
    int peak_slots = 0, peak_pixels = 0, largest = 0, most_members = 0;
    for (uint64_t seed = first; seed <= last; ++seed) {
        readout::Frame frame = readout::flood_frame(seed, dose);
        study::Labeled labeled = study::correct_and_label(frame);
        ++frames;
        std::vector<int> slots(1024 + latency + 2, 0), pixels(1024 + latency + 2, 0);
        for (const auto& blob : labeled.blobs) {
            bool edge = false;
            for (const auto& p : blob.pixels)
                if (p.x % 128 == 0 || p.x % 128 == 127) edge = true;
            if (!edge) continue;
            ++seam_blobs;
            seam_pixels += long(blob.pixels.size());
            largest = std::max(largest, int(blob.pixels.size()));
            int last_row = 0;
            for (const auto& p : blob.pixels) last_row = std::max(last_row, int(p.y));
            std::map<int, std::vector<readout::BlobPixel>> by_stripe;
            for (const auto& p : blob.pixels) by_stripe[p.x / 128].push_back(p);
            int members = 0;
            for (const auto& [stripe, part_pixels] : by_stripe)
                for (const auto& part : split(part_pixels)) {
                    ++members;
                    int first_edge = 1 << 20;
                    for (const auto& p : part)
                        if (p.x % 128 == 0 || p.x % 128 == 127) first_edge = std::min(first_edge, int(p.y));
                    if (first_edge == (1 << 20)) continue;
                    ++fragments;
                    for (int r = first_edge; r <= last_row + latency && r < int(slots.size()); ++r) ++slots[r];
                }
            if (by_stripe.size() > 1) ++merged;
            most_members = std::max(most_members, members);
            // pixels wait in the store from the blob's end until it is measured
            for (int r = last_row + 1; r <= last_row + latency && r < int(pixels.size()); ++r)
                pixels[r] += int(blob.pixels.size());
        }
        peak_slots = std::max(peak_slots, *std::max_element(slots.begin(), slots.end()));
        peak_pixels = std::max(peak_pixels, *std::max_element(pixels.begin(), pixels.end()));
    }
    std::printf("frames %ld, dose %.4f per pixel, latency %d rows\n", frames, dose, latency);
    std::printf("fragments per stripe per frame  %.1f\n", double(fragments) / frames / 8);
    std::printf("seam blobs per frame            %.1f (%.1f cross a seam)\n", double(seam_blobs) / frames,
                double(merged) / frames);
    std::printf("seam pixels per frame           %.1f\n", double(seam_pixels) / frames);
    std::printf("largest seam blob               %d pixels, most members %d\n", largest, most_members);
    std::printf("peak live fragments             %d\n", peak_slots);
    std::printf("peak pixels held                %d\n", peak_pixels);
    return 0;
}
