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
// The kit's data sheet allows no read or write one cycle before or after A_BIST_EN changes, which its model
// does not check. A macro is therefore blocked, unknown for the whole capture, in every pattern whose
// A_BIST_EN is not known and equal before the last shift edge and at every pulse.
class Frames {
public:
    Frames(const Circuit& circuit, const Protocol& protocol, const Simulator& simulator, const Memories& memories,
           int threads);

    struct Run {
        int pulses = 1;
        uint64_t valid = 0;
        std::vector<std::vector<Word3>> values;
        std::vector<std::vector<MacroState>> macros;
        std::vector<Word3> shift;
        std::vector<uint64_t> blocked;
    };

    // Fault-free values of up to 64 patterns with the same pulse count
    void good(const std::vector<Word3>& slots, int pulses, uint64_t valid, Run& run) const;

    // Detecting patterns of each target fault, as a mask over the block
    void run(const Run& good, const FaultList& faults, const std::vector<int>& targets,
             std::vector<uint64_t>& masks);

    // Pattern slots that hold A_BIST_EN at 0 over the capture when loaded with 0: the flops and free inputs
    // of its cones and the chain positions that feed those flops at the last shift edge
    std::vector<int> select_slots() const;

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
    uint64_t pass(const Fault& fault, const Run& good, const std::vector<Word3>& before,
                  std::vector<uint64_t>& extra, bool& restart, Context& context) const;

    // A_BIST_EN cones before the last shift edge
    void evaluate_cone(std::vector<Word3>& cone, const Fault* fault) const;
    Word3 select_before(const std::vector<Word3>& cone, int macro, const Fault* fault) const;

    const Circuit& circuit_;
    const Protocol& protocol_;
    const Simulator& simulator_;
    const Memories& memories_;
    int threads_;
    std::vector<Context> contexts_;
    std::vector<Word3> inputs_;
};

}  // namespace atpg
