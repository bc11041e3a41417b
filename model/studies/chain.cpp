// =============================================================================
// chain.cpp : correction, labeling and truth for the studies
// =============================================================================
#include "chain.hpp"

#include <algorithm>
#include <cmath>
#include <numeric>

namespace study {

using namespace readout;

namespace {

int find_root(std::vector<int>& parent, int i) {
    while (parent[i] != i) {
        parent[i] = parent[parent[i]];
        i = parent[i];
    }
    return i;
}

}  // namespace

Labeled correct_and_label(const Frame& frame, int threshold, int hit_level) {
    static const std::vector<double> pedestal = column_pedestals({});
    int width = frame.width, height = frame.height;
    std::vector<int> intensity(static_cast<size_t>(width) * height, 0);

    // offsets, common mode per stripe row, threshold
    for (int fy = 0; fy < height; ++fy) {
        for (int start = 0; start < width; start += STRIPE) {
            int end = std::min(width, start + STRIPE);
            std::vector<int> corrected(end - start);
            long sum = 0, count = 0;
            for (int fx = start; fx < end; ++fx) {
                int x = frame.x0 + fx;
                int table = static_cast<int>(std::lround(pedestal[x]));
                corrected[fx - start] = frame.raw[static_cast<size_t>(fy) * width + fx] - table;
                if (corrected[fx - start] < hit_level) {
                    sum += corrected[fx - start];
                    ++count;
                }
            }
            long common = 0;
            if (count > 0) common = sum >= 0 ? sum / count : -((-sum + count - 1) / count);
            for (int fx = start; fx < end; ++fx) {
                long value = corrected[fx - start] - common;
                if (value >= threshold)
                    intensity[static_cast<size_t>(fy) * width + fx] =
                        static_cast<int>(std::min<long>(value, 1023));
            }
        }
    }

    // 8-connected labels
    std::vector<int> parent(intensity.size());
    std::iota(parent.begin(), parent.end(), 0);
    for (int fy = 0; fy < height; ++fy) {
        for (int fx = 0; fx < width; ++fx) {
            int index = fy * width + fx;
            if (intensity[index] == 0) continue;
            const int dx[] = {-1, -1, 0, 1};
            const int dy[] = {0, -1, -1, -1};
            for (int k = 0; k < 4; ++k) {
                int nx = fx + dx[k], ny = fy + dy[k];
                if (nx < 0 || nx >= width || ny < 0) continue;
                int neighbour = ny * width + nx;
                if (intensity[neighbour] == 0) continue;
                int a = find_root(parent, index), b = find_root(parent, neighbour);
                if (a != b) parent[std::max(a, b)] = std::min(a, b);
            }
        }
    }

    // blobs in raster order of their first pixel
    Labeled result;
    std::vector<int> blob_of_root(intensity.size(), -1);
    std::vector<int> blob_of_pixel(intensity.size(), -1);
    for (int index = 0; index < static_cast<int>(intensity.size()); ++index) {
        if (intensity[index] == 0) continue;
        int root = find_root(parent, index);
        if (blob_of_root[root] < 0) {
            blob_of_root[root] = static_cast<int>(result.blobs.size());
            result.blobs.emplace_back();
        }
        int blob = blob_of_root[root];
        blob_of_pixel[index] = blob;
        result.blobs[blob].pixels.push_back({static_cast<uint16_t>(frame.x0 + index % width),
                                             static_cast<uint16_t>(frame.y0 + index / width),
                                             static_cast<uint16_t>(intensity[index])});
    }
    for (auto& blob : result.blobs) blob.moments = moments_of(blob.pixels);

    // truth
    result.blob_of_track.assign(frame.tracks.size(), -1);
    std::vector<double> share(result.blobs.size(), 0.0);
    for (size_t t = 0; t < frame.tracks.size(); ++t) {
        const Track& track = frame.tracks[t];
        std::vector<int> touched;
        for (const auto& deposit : track.deposits) {
            int fx = deposit.x - frame.x0, fy = deposit.y - frame.y0;
            if (fx < 0 || fx >= width || fy < 0 || fy >= height) continue;
            int blob = blob_of_pixel[static_cast<size_t>(fy) * width + fx];
            if (blob < 0) continue;
            if (share[blob] == 0) touched.push_back(blob);
            share[blob] += deposit.signal;
        }
        int best = -1;
        for (int blob : touched)
            if (best < 0 || share[blob] > share[best]) best = blob;
        if (best >= 0 && share[best] >= 0.5 * track.energy) {
            result.blob_of_track[t] = best;
            result.blobs[best].electrons.push_back(static_cast<int>(t));
        }
        for (int blob : touched) share[blob] = 0;
    }
    return result;
}

IsolatedCase isolated_case(uint64_t seed) {
    IsolatedCase result;
    result.seed = seed;
    Frame frame = isolated_frame(seed);
    Labeled labeled = correct_and_label(frame);
    result.track = frame.tracks[0];
    result.track.deposits.clear();
    int blob = labeled.blob_of_track[0];
    if (blob >= 0) {
        result.found = true;
        result.blob = labeled.blobs[blob];
    }
    return result;
}

double head_error(const BlobEstimate& estimate, const Track& track) {
    double x = (estimate.x_q2 + 0.5) / 4.0, y = (estimate.y_q2 + 0.5) / 4.0;
    return std::hypot(x - track.entry_x, y - track.entry_y);
}

}  // namespace study
