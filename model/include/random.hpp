// =============================================================================
// random.hpp : portable pseudo-random numbers for cases
// =============================================================================
#pragma once

#include <cstdint>

namespace readout {

// splitmix64, integer only, so a seed gives the same case on every host
class Random64 {
public:
    explicit Random64(uint64_t seed) : state_(seed) {}

    uint64_t next() {
        uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        return z ^ (z >> 31);
    }

    // uniform in 0..limit-1
    uint64_t below(uint64_t limit) { return limit == 0 ? 0 : next() % limit; }

    // uniform in low..high
    int64_t between(int64_t low, int64_t high) {
        return low + int64_t(below(uint64_t(high - low + 1)));
    }

    // sum of four uniforms in -width..width, a bell-shaped integer noise
    int noise(int width) {
        int sum = 0;
        for (int i = 0; i < 4; ++i) sum += int(between(-width, width));
        return sum / 2;
    }

private:
    uint64_t state_;
};

}  // namespace readout
