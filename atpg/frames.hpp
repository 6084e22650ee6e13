// Core captures of several pulses
#pragma once

#include <cstdint>
#include <vector>

#include "circuit.hpp"
#include "faults.hpp"
#include "memory.hpp"
#include "protocol.hpp"
#include "simulator.hpp"

namespace atpg {

// Every frame evaluates the core capture with the inputs held; registers and SRAMs change at each pulse.
// Outputs are compared in the first frame and the flops unloaded after the last pulse.
class Frames {
public:
    Frames(const Circuit& circuit, const Protocol& protocol, const Simulator& simulator, const Memories& memories,
           int threads);

    struct Run {
        int pulses = 1;
        uint64_t valid = 0;
        std::vector<std::vector<Word3>> values;
        std::vector<std::vector<MacroState>> macros;
    };

    // Fault-free values of up to 64 patterns with the same pulse count
    void good(const std::vector<Word3>& slots, int pulses, uint64_t valid, Run& run) const;

    // Detecting patterns of each target fault, as a mask over the block
    void run(const Run& good, const FaultList& faults, const std::vector<int>& targets,
             std::vector<uint64_t>& masks);

private:
    struct Context {
        std::vector<Word3> faulty;
        std::vector<uint32_t> stamp;
        std::vector<uint32_t> queued;
        std::vector<std::vector<int>> buckets;
        std::vector<uint8_t> touched;
        uint32_t epoch = 0;
    };

    uint64_t simulate(const Fault& fault, const Run& good, Context& context) const;

    const Circuit& circuit_;
    const Protocol& protocol_;
    const Simulator& simulator_;
    const Memories& memories_;
    int threads_;
    std::vector<Context> contexts_;
    std::vector<Word3> inputs_;
};

}  // namespace atpg
