// Loads that write an SRAM word and read it back
#pragma once

#include <cstdint>
#include <vector>

#include "analysis.hpp"
#include "circuit.hpp"
#include "encoder.hpp"
#include "memory.hpp"
#include "patterns.hpp"
#include "protocol.hpp"
#include "random.hpp"

namespace atpg {

class MemorySearch {
public:
    MemorySearch(const Circuit& circuit, const Protocol& protocol, const Analysis& analysis, const Memories& memories);

    // Load and inputs with which the core pulses write one word into a macro, or two at addresses that differ
    // in bit flip (the same address if flip is negative), and then read the first address back; the read data
    // is registered by one more pulse. Every A_BIST_EN is 0 before the last shift edge and at every pulse.
    bool run(int macro, int writes, int flip, int pulses, Random& random, int conflicts, Cube& cube);

private:
    const Circuit& circuit_;
    const Protocol& protocol_;
    const Analysis& analysis_;
    const Memories& memories_;
    std::vector<std::vector<uint32_t>> mark_;
    std::vector<std::vector<Rails>> rails_;
    std::vector<uint32_t> input_mark_;
    std::vector<int> input_variable_;
    uint32_t epoch_ = 0;
};

}  // namespace atpg
