// SRAM macros across the pulses of a capture
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "circuit.hpp"
#include "logic.hpp"

namespace atpg {

// Pins of one macro, as slots of its sink node; buses are indexed from bit 0
struct Macro {
    std::string name;
    int sink = -1;
    std::vector<int> outputs;
    int clock = -1;
    int enable = -1;
    int write = -1;
    int read = -1;
    int select = -1;
    int bist_clock = -1;
    int bist_enable = -1;
    int bist_write = -1;
    int bist_read = -1;
    std::vector<int> address;
    std::vector<int> data;
    std::vector<int> mask;
    std::vector<int> bist_address;
    std::vector<int> bist_data;
    std::vector<int> bist_mask;
};

// Contents and output register of one macro for 64 patterns. Only words written in this capture are known.
// A write that may or may not happen keeps both words as unknown bits, and one to an unknown address makes
// the lane forget every word written before it. A blocked lane keeps the macro unknown for the whole capture.
struct MacroState {
    struct Write {
        uint64_t lanes = 0;
        uint64_t forget = 0;
        std::array<uint32_t, 64> address{};
        std::vector<Word3> data;
    };
    std::vector<Word3> output;
    std::vector<Write> writes;
    uint64_t blocked = 0;
};

class Memories {
public:
    explicit Memories(const Circuit& circuit);

    int size() const { return static_cast<int>(macros.size()); }
    MacroState initial(int macro) const;

    // One clock edge: pins holds the value of every sink slot before the edge
    void pulse(int macro, MacroState& state, const std::vector<Word3>& pins) const;

    std::vector<Macro> macros;
    std::vector<int> macro_of_sink;
    std::vector<int> macro_of_output;
    std::vector<int> bit_of_output;

    // Fan-in of every A_BIST_EN pin back to flops, ports and SRAM outputs, in level order
    std::vector<int> select_cone;
    std::vector<int> cone_index;

    // Flop that holds a flop's loaded value before the last shift edge: the next chain position, or -1 for
    // the last one
    std::vector<int> shift_source;

private:
    const Circuit& circuit_;
};

}  // namespace atpg
