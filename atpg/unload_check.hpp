// Scan enable faults shown in the unload after a capture
#pragma once

#include <vector>

#include "circuit.hpp"
#include "faults.hpp"
#include "patterns.hpp"
#include "protocol.hpp"
#include "simulator.hpp"

namespace atpg {

class UnloadCheck {
public:
    UnloadCheck(const Circuit& circuit, const Protocol& protocol, const Simulator& simulator);

    // For each fault, the flops that take D instead of the scan input; gives the first pattern that shows it
    void run(const std::vector<int>& ids, const std::vector<std::vector<int>>& takes_data, const FaultList& faults,
             const PatternSet& patterns, int threads, std::vector<int>& first_pattern) const;

private:
    struct Plan {
        std::vector<int> last;
        std::vector<int> capture_cone;
        std::vector<std::vector<int>> shift_cones;
        std::vector<int> first_position;
        bool usable = false;
    };

    Plan plan(const Fault& fault, const std::vector<int>& flops, std::vector<uint32_t>& mark, uint32_t& epoch) const;

    const Circuit& circuit_;
    const Protocol& protocol_;
    const Simulator& simulator_;
    std::vector<Word3> shift_inputs_;
};

}  // namespace atpg
