// Good-circuit and fault simulation, 64 patterns per word
#pragma once

#include <cstdint>
#include <vector>

#include "circuit.hpp"
#include "faults.hpp"
#include "protocol.hpp"

namespace atpg {

class Simulator {
public:
    Simulator(const Circuit& circuit, const Protocol& protocol);

    // Slot words set the free inputs and the loaded flop values; the configuration sets every other port
    void good(int configuration, const std::vector<Word3>& slots, std::vector<Word3>& values) const;
    Word3 evaluate(int node, const Word3* inputs) const;
    bool observed(int kind, int node) const { return observed_[kind][node] != 0; }

    const Circuit& circuit() const { return circuit_; }
    const Protocol& protocol() const { return protocol_; }

private:
    const Circuit& circuit_;
    const Protocol& protocol_;
    std::vector<uint8_t> observed_[CaptureKinds];
};

class FaultSimulator {
public:
    FaultSimulator(const Simulator& simulator, int threads);

    // Detecting patterns of each target fault, as a mask over the block
    void run(int kind, const std::vector<Word3>& good, uint64_t valid, const FaultList& faults,
             const std::vector<int>& targets, std::vector<uint64_t>& masks);

private:
    struct Context {
        std::vector<Word3> faulty;
        std::vector<uint32_t> stamp;
        std::vector<uint32_t> queued;
        std::vector<std::vector<int>> buckets;
        uint32_t epoch = 0;
    };

    uint64_t simulate(const Fault& fault, int kind, const std::vector<Word3>& good, uint64_t valid,
                      Context& context) const;

    const Simulator& simulator_;
    const Circuit& circuit_;
    int threads_;
    std::vector<Context> contexts_;
};

}  // namespace atpg
