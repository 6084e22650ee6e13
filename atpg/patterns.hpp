// Capture patterns and test cubes
#pragma once

#include <cstdint>
#include <utility>
#include <vector>

#include "logic.hpp"
#include "random.hpp"

namespace atpg {

struct Pattern {
    int kind = 0;
    int pulses = 1;
    std::vector<uint64_t> bits;

    uint8_t get(int slot) const { return (bits[slot >> 6] >> (slot & 63)) & 1; }
    void set(int slot, uint8_t value) {
        uint64_t mask = 1ULL << (slot & 63);
        if (value) bits[slot >> 6] |= mask;
        else bits[slot >> 6] &= ~mask;
    }
};

// Slot values that detect one fault; every other slot may take any value
struct Cube {
    int fault = -1;
    std::vector<std::pair<int, uint8_t>> values;
};

class PatternSet {
public:
    explicit PatternSet(int slots) : slots_(slots) {}

    int slots() const { return slots_; }
    int size() const { return static_cast<int>(patterns.size()); }
    Pattern random(int kind, Random& random) const;

    // Slot words for up to 64 patterns, pattern i in bit i
    void words(const std::vector<const Pattern*>& block, std::vector<Word3>& slot_words) const;

    // Merge compatible cubes, then fill the free slots at random; placement gives each cube's pattern or -1
    std::vector<Pattern> merge(int kind, const std::vector<Cube>& cubes, Random& random, int limit,
                               std::vector<int>& placement) const;

    std::vector<Pattern> patterns;

private:
    int slots_;
};

}  // namespace atpg
