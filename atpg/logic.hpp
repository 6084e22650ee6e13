// Three-valued logic
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace atpg {

// Scalar values
constexpr uint8_t Zero = 0;
constexpr uint8_t One = 1;
constexpr uint8_t Unknown = 2;

// Two words per signal: a set bit in 'one' means 1, in 'zero' means 0, in neither means unknown
struct Word3 {
    uint64_t one = 0;
    uint64_t zero = 0;

    bool operator==(const Word3& other) const { return one == other.one && zero == other.zero; }
    bool operator!=(const Word3& other) const { return !(*this == other); }
};

inline Word3 word_constant(uint8_t value) {
    if (value == One) return {~0ULL, 0};
    if (value == Zero) return {0, ~0ULL};
    return {0, 0};
}

inline Word3 word_and(Word3 a, Word3 b) { return {a.one & b.one, a.zero | b.zero}; }
inline Word3 word_or(Word3 a, Word3 b) { return {a.one | b.one, a.zero & b.zero}; }
inline Word3 word_not(Word3 a) { return {a.zero, a.one}; }
inline Word3 word_xor(Word3 a, Word3 b) {
    return {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}

// Bits where both are known and differ
inline uint64_t word_differ(Word3 good, Word3 faulty) { return (good.one & faulty.zero) | (good.zero & faulty.one); }

inline uint8_t word_bit(Word3 word, int bit) {
    if ((word.one >> bit) & 1) return One;
    if ((word.zero >> bit) & 1) return Zero;
    return Unknown;
}

enum class Operation : uint8_t { Input, PushZero, PushOne, Not, And, Or, Xor };

struct Instruction {
    Operation operation;
    uint8_t input;
};

// Cell function as a postfix program, with its scalar table built from the same program
class Function {
public:
    Function(std::string name, int inputs, const std::vector<std::string>& program);

    const std::string& name() const { return name_; }
    int inputs() const { return inputs_; }
    const std::vector<Instruction>& program() const { return program_; }
    bool is_buffer() const { return buffer_; }

    Word3 evaluate(const Word3* values) const;
    uint8_t evaluate(const uint8_t* values) const;
    bool binary(uint32_t inputs) const { return (truth_ >> inputs) & 1; }

private:
    std::string name_;
    int inputs_;
    std::vector<Instruction> program_;
    std::vector<uint8_t> table_;
    uint64_t truth_ = 0;
    bool buffer_ = false;
};

}  // namespace atpg
