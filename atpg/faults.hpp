// Stuck-at fault list
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "circuit.hpp"

namespace atpg {

enum class FaultClass : uint8_t {
    Undetected,
    DetectedSimulation,
    DetectedChain,
    UntestableRedundant,
    UntestableTied,
    UntestableUnused,
    UnknownBlocked,
    Aborted
};

const char* class_name(FaultClass value);
bool is_detected(FaultClass value);
bool is_untestable(FaultClass value);

// Stem faults sit on a node's output (slot -1), pin faults on one of its inputs
struct Fault {
    int node;
    int slot;
    uint8_t stuck;
    uint8_t inject;
    int representative;
};

class FaultList {
public:
    explicit FaultList(const Circuit& circuit);

    int size() const { return static_cast<int>(faults.size()); }
    int driver(const Fault& fault) const {
        return fault.slot < 0 ? fault.node : circuit_.fanin_of(fault.node, fault.slot);
    }
    const std::string& pin_name(const Fault& fault) const;

    std::vector<Fault> faults;
    std::vector<int> representatives;
    std::vector<FaultClass> state;
    std::vector<int> pattern;
    std::vector<std::string> cause;

private:
    const Circuit& circuit_;
};

}  // namespace atpg
