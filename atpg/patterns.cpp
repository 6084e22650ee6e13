// Capture patterns and test cubes

#include "patterns.hpp"

namespace atpg {

Pattern PatternSet::random(int kind, Random& random) const {
    Pattern pattern;
    pattern.kind = kind;
    pattern.bits.resize((slots_ + 63) / 64);
    for (uint64_t& word : pattern.bits) word = random.next();
    return pattern;
}

void PatternSet::words(const std::vector<const Pattern*>& block, std::vector<Word3>& slot_words) const {
    slot_words.assign(slots_, Word3{0, 0});
    uint64_t valid = block.size() >= 64 ? ~0ULL : ((1ULL << block.size()) - 1);
    for (size_t i = 0; i < block.size(); ++i) {
        const std::vector<uint64_t>& bits = block[i]->bits;
        for (int word = 0; word < static_cast<int>(bits.size()); ++word) {
            uint64_t value = bits[word];
            int base = word * 64;
            int end = std::min(64, slots_ - base);
            for (int bit = 0; bit < end; ++bit)
                if ((value >> bit) & 1) slot_words[base + bit].one |= 1ULL << i;
        }
    }
    for (Word3& word : slot_words) word.zero = ~word.one & valid;
}

std::vector<Pattern> PatternSet::merge(int kind, const std::vector<Cube>& cubes, Random& random, int limit,
                                       std::vector<int>& placement) const {
    std::vector<std::vector<int8_t>> assigned;
    placement.assign(cubes.size(), -1);
    for (size_t index = 0; index < cubes.size(); ++index) {
        const Cube& cube = cubes[index];
        bool placed = false;
        for (size_t number = 0; number < assigned.size(); ++number) {
            std::vector<int8_t>& group = assigned[number];
            bool fits = true;
            for (const auto& [slot, value] : cube.values)
                if (group[slot] >= 0 && group[slot] != value) {
                    fits = false;
                    break;
                }
            if (!fits) continue;
            for (const auto& [slot, value] : cube.values) group[slot] = static_cast<int8_t>(value);
            placement[index] = static_cast<int>(number);
            placed = true;
            break;
        }
        if (placed) continue;
        if (static_cast<int>(assigned.size()) >= limit) continue;
        placement[index] = static_cast<int>(assigned.size());
        assigned.emplace_back(slots_, -1);
        for (const auto& [slot, value] : cube.values) assigned.back()[slot] = static_cast<int8_t>(value);
    }
    std::vector<Pattern> result;
    for (const std::vector<int8_t>& group : assigned) {
        Pattern pattern = this->random(kind, random);
        for (int slot = 0; slot < slots_; ++slot)
            if (group[slot] >= 0) pattern.set(slot, static_cast<uint8_t>(group[slot]));
        result.push_back(std::move(pattern));
    }
    return result;
}

}  // namespace atpg
