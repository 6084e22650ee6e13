// Structural test search (PODEM)
#pragma once

#include <cstdint>
#include <vector>

#include "analysis.hpp"
#include "circuit.hpp"
#include "faults.hpp"
#include "patterns.hpp"
#include "protocol.hpp"

namespace atpg {

enum class Search { Found, NoTest, Aborted };

// Cost of setting each node to 0 and to 1 from the free inputs, per capture kind
class Controllability {
public:
    Controllability(const Circuit& circuit, const Protocol& protocol, const Analysis& analysis);
    uint32_t cost(int kind, int node, uint8_t value) const { return cost_[kind][2 * node + value]; }
    static constexpr uint32_t Infinite = 1u << 30;

private:
    std::vector<uint32_t> cost_[CaptureKinds];
};

class Podem {
public:
    Podem(const Circuit& circuit, const Protocol& protocol, const Analysis& analysis,
          const Controllability& controllability);

    Search run(int kind, const Fault& fault, int backtrack_limit, Cube& cube);

private:
    struct Change {
        int node;
        uint8_t good;
        uint8_t faulty;
    };
    struct Decision {
        int node;
        uint8_t value;
        bool flipped;
        size_t trail;
        size_t differences;
    };

    void prepare(int kind);
    void assign(int node, uint8_t value);
    void imply();
    void schedule_loads(int node);
    void evaluate(int node, uint8_t& good, uint8_t& faulty) const;
    void undo(size_t trail, size_t differences);
    bool detected() const;
    bool objective(int& node, uint8_t& value);
    bool backtrace(int& node, uint8_t& value) const;
    bool is_difference(int node) const {
        return good_[node] != Unknown && faulty_[node] != Unknown && good_[node] != faulty_[node];
    }

    const Circuit& circuit_;
    const Protocol& protocol_;
    const Analysis& analysis_;
    const Controllability& controllability_;
    int kind_ = -1;
    const Fault* fault_ = nullptr;
    int site_driver_ = -1;
    std::vector<uint8_t> free_;
    std::vector<uint8_t> good_;
    std::vector<uint8_t> faulty_;
    std::vector<Change> trail_;
    std::vector<int> differences_;
    std::vector<uint32_t> queued_;
    uint32_t epoch_ = 0;
    std::vector<std::vector<int>> buckets_;
    int lowest_ = 0;
    int highest_ = -1;
};

}  // namespace atpg
