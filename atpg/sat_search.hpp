// SAT-based test search (CaDiCaL)
#pragma once

#include <vector>

#include "analysis.hpp"
#include "circuit.hpp"
#include "encoder.hpp"
#include "faults.hpp"
#include "patterns.hpp"
#include "protocol.hpp"

namespace atpg {

enum class Proof { Found, Untestable, Blocked, Aborted };

class SatSearch {
public:
    SatSearch(const Circuit& circuit, const Protocol& protocol, const Analysis& analysis);

    // Found: the cube detects the fault with SRAM outputs unknown. Blocked: only free SRAM outputs would
    // show it. Untestable: not even then.
    Proof run(int kind, const Fault& fault, int conflicts, Cube& cube);

private:
    int solve(int kind, const Fault& fault, const std::vector<int>& region, const std::vector<int>& cone,
              bool unknown, int conflicts, Cube& cube);

    const Circuit& circuit_;
    const Protocol& protocol_;
    const Analysis& analysis_;
    std::vector<uint32_t> mark_;
    std::vector<Rails> good_;
    std::vector<Rails> faulty_;
    std::vector<int> difference_;
    std::vector<int> path_;
    uint32_t cone_mark_ = 0;
    uint32_t epoch_ = 0;
};

}  // namespace atpg
