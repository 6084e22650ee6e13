// Constants and reachability under the protocol
#pragma once

#include <cstdint>
#include <vector>

#include "circuit.hpp"
#include "faults.hpp"
#include "protocol.hpp"

namespace atpg {

class Analysis {
public:
    Analysis(const Circuit& circuit, const Protocol& protocol);

    // Scalar values with every free input and loaded value unknown
    const std::vector<uint8_t>& base(int configuration) const { return base_[configuration]; }

    // A fault effect at this site can reach a compared point in this capture kind
    bool observable(int kind, const Fault& fault) const;
    bool node_observable(int kind, int node) const { return observable_[kind][node] != 0; }
    bool passes(int kind, int node, int slot) const;

    bool reaches_memory(const Fault& fault) const;
    bool reaches_compare(const Fault& fault) const;
    bool reaches_shift(const Fault& fault) const;
    bool node_reaches_compare(int node) const { return compare_[node] != 0; }

    // The faulty value equals the fault-free constant in every capture kind and in shift
    bool tied(const Fault& fault, const FaultList& faults) const;

    int distance(int node) const { return distance_[node]; }

private:
    const Circuit& circuit_;
    const Protocol& protocol_;
    std::vector<uint8_t> base_[CaptureKinds + 1];
    std::vector<uint8_t> observable_[CaptureKinds];
    std::vector<uint8_t> memory_;
    std::vector<uint8_t> compare_;
    std::vector<uint8_t> shift_;
    std::vector<int> distance_;
};

}  // namespace atpg
