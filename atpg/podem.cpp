// Structural test search (PODEM)

#include "podem.hpp"

#include <algorithm>

namespace atpg {

Controllability::Controllability(const Circuit& circuit, const Protocol& protocol, const Analysis& analysis) {
    for (int kind = 0; kind < CaptureKinds; ++kind) {
        if (!protocol.available(kind)) continue;
        std::vector<uint32_t>& cost = cost_[kind];
        cost.assign(2 * circuit.size(), Infinite);
        const std::vector<uint8_t>& base = analysis.base(kind);
        for (int node : circuit.order) {
            const Node& record = circuit.nodes[node];
            uint32_t* own = &cost[2 * node];
            switch (record.kind) {
                case Kind::State: own[0] = own[1] = 1; break;
                case Kind::Input:
                    if (base[node] == Unknown) own[0] = own[1] = 1;
                    else own[base[node]] = 0;
                    break;
                case Kind::Tie:
                case Kind::Constant:
                    if (base[node] != Unknown) own[base[node]] = 0;
                    break;
                case Kind::Port:
                case Kind::Output: {
                    int source = circuit.fanin_of(node, 0);
                    own[0] = cost[2 * source];
                    own[1] = cost[2 * source + 1];
                    break;
                }
                case Kind::Gate:
                case Kind::Capture: {
                    const Function& function = circuit.functions[record.function];
                    int width = function.inputs();
                    for (uint32_t vector = 0; vector < (1u << width); ++vector) {
                        uint64_t sum = 1;
                        for (int i = 0; i < width && sum < Infinite; ++i)
                            sum += cost[2 * circuit.fanin_of(node, i) + ((vector >> i) & 1)];
                        uint8_t value = function.binary(vector) ? 1 : 0;
                        if (sum < own[value]) own[value] = static_cast<uint32_t>(sum);
                    }
                    break;
                }
                default: break;
            }
        }
    }
}

Podem::Podem(const Circuit& circuit, const Protocol& protocol, const Analysis& analysis,
             const Controllability& controllability)
    : circuit_(circuit), protocol_(protocol), analysis_(analysis), controllability_(controllability) {
    free_.assign(circuit.size(), 0);
    for (int slot : protocol.slots) free_[slot] = 1;
    queued_.assign(circuit.size(), 0);
    buckets_.resize(circuit.levels + 1);
}

void Podem::prepare(int kind) {
    if (kind == kind_) return;
    kind_ = kind;
    good_ = analysis_.base(kind);
    faulty_ = good_;
}

void Podem::evaluate(int node, uint8_t& good, uint8_t& faulty) const {
    const Node& record = circuit_.nodes[node];
    uint8_t good_inputs[8];
    uint8_t faulty_inputs[8];
    for (uint32_t slot = 0; slot < record.fanin_count; ++slot) {
        int source = circuit_.fanin[record.fanin_begin + slot];
        good_inputs[slot] = good_[source];
        faulty_inputs[slot] = faulty_[source];
    }
    if (fault_->slot >= 0 && node == fault_->node) faulty_inputs[fault_->slot] = fault_->inject;
    if (record.kind == Kind::Port || record.kind == Kind::Output) {
        good = good_inputs[0];
        faulty = faulty_inputs[0];
    } else {
        const Function& function = circuit_.functions[record.function];
        good = function.evaluate(good_inputs);
        faulty = function.evaluate(faulty_inputs);
    }
    if (fault_->slot < 0 && node == fault_->node) faulty = fault_->inject;
}

void Podem::schedule_loads(int node) {
    const Node& record = circuit_.nodes[node];
    for (uint32_t i = 0; i < record.fanout_count; ++i) {
        int load = circuit_.fanout[record.fanout_begin + i];
        const Node& target = circuit_.nodes[load];
        if (target.kind == Kind::MemorySink || queued_[load] == epoch_) continue;
        queued_[load] = epoch_;
        buckets_[target.level].push_back(load);
        lowest_ = std::min(lowest_, target.level);
        highest_ = std::max(highest_, target.level);
    }
}

void Podem::imply() {
    for (int level = lowest_; level <= highest_; ++level) {
        std::vector<int>& bucket = buckets_[level];
        for (size_t i = 0; i < bucket.size(); ++i) {
            int node = bucket[i];
            uint8_t good;
            uint8_t faulty;
            evaluate(node, good, faulty);
            if (good == good_[node] && faulty == faulty_[node]) continue;
            trail_.push_back({node, good_[node], faulty_[node]});
            good_[node] = good;
            faulty_[node] = faulty;
            if (is_difference(node)) differences_.push_back(node);
            schedule_loads(node);
        }
        bucket.clear();
    }
    lowest_ = circuit_.levels;
    highest_ = -1;
    if (++epoch_ == 0) {
        std::fill(queued_.begin(), queued_.end(), 0);
        epoch_ = 1;
    }
}

void Podem::assign(int node, uint8_t value) {
    trail_.push_back({node, good_[node], faulty_[node]});
    good_[node] = value;
    faulty_[node] = (fault_->slot < 0 && node == fault_->node) ? fault_->inject : value;
    if (is_difference(node)) differences_.push_back(node);
    schedule_loads(node);
    imply();
}

void Podem::undo(size_t trail, size_t differences) {
    while (trail_.size() > trail) {
        const Change& change = trail_.back();
        good_[change.node] = change.good;
        faulty_[change.node] = change.faulty;
        trail_.pop_back();
    }
    differences_.resize(differences);
}

bool Podem::detected() const {
    for (int node : differences_)
        if (circuit_.observation(node) && analysis_.node_observable(kind_, node)) return true;
    return false;
}

bool Podem::objective(int& node, uint8_t& value) {
    // Activate the fault first
    uint8_t wanted = fault_->inject ^ 1;
    if (good_[site_driver_] == Unknown) {
        node = site_driver_;
        value = wanted;
        return true;
    }
    if (good_[site_driver_] != wanted) return false;

    // Then push the difference one gate further, nearest compared point first
    std::vector<int> frontier;
    for (int source : differences_) {
        const Node& record = circuit_.nodes[source];
        for (uint32_t i = 0; i < record.fanout_count; ++i) {
            int load = circuit_.fanout[record.fanout_begin + i];
            if (circuit_.nodes[load].kind == Kind::MemorySink || is_difference(load)) continue;
            if (good_[load] != Unknown && faulty_[load] != Unknown) continue;
            if (!analysis_.node_observable(kind_, load)) continue;
            frontier.push_back(load);
        }
    }
    if (fault_->slot >= 0 && !is_difference(fault_->node) &&
        (good_[fault_->node] == Unknown || faulty_[fault_->node] == Unknown))
        frontier.push_back(fault_->node);
    std::sort(frontier.begin(), frontier.end(), [&](int a, int b) {
        int da = analysis_.distance(a);
        int db = analysis_.distance(b);
        return da != db ? da < db : a < b;
    });
    frontier.erase(std::unique(frontier.begin(), frontier.end()), frontier.end());

    for (int gate : frontier) {
        const Node& record = circuit_.nodes[gate];
        if (record.kind == Kind::Port || record.kind == Kind::Output) continue;
        const Function& function = circuit_.functions[record.function];
        uint8_t good_inputs[8];
        uint8_t faulty_inputs[8];
        for (uint32_t slot = 0; slot < record.fanin_count; ++slot) {
            int source = circuit_.fanin[record.fanin_begin + slot];
            good_inputs[slot] = good_[source];
            faulty_inputs[slot] = faulty_[source];
        }
        if (fault_->slot >= 0 && gate == fault_->node) faulty_inputs[fault_->slot] = fault_->inject;
        int best_slot = -1;
        uint8_t best_value = 0;
        int best_score = 0;
        uint32_t best_cost = Controllability::Infinite;
        for (uint32_t slot = 0; slot < record.fanin_count; ++slot) {
            if (good_inputs[slot] != Unknown) continue;
            int source = circuit_.fanin[record.fanin_begin + slot];
            for (uint8_t candidate = 0; candidate < 2; ++candidate) {
                uint32_t cost = controllability_.cost(kind_, source, candidate);
                if (cost >= Controllability::Infinite) continue;
                uint8_t saved_good = good_inputs[slot];
                uint8_t saved_faulty = faulty_inputs[slot];
                good_inputs[slot] = candidate;
                if (faulty_inputs[slot] == Unknown) faulty_inputs[slot] = candidate;
                uint8_t good = function.evaluate(good_inputs);
                uint8_t faulty = function.evaluate(faulty_inputs);
                good_inputs[slot] = saved_good;
                faulty_inputs[slot] = saved_faulty;
                int score = 1;
                if (good != Unknown && faulty != Unknown) score = good != faulty ? 2 : 0;
                if (score == 0) continue;
                if (score > best_score || (score == best_score && cost < best_cost)) {
                    best_score = score;
                    best_cost = cost;
                    best_slot = static_cast<int>(slot);
                    best_value = candidate;
                }
            }
        }
        if (best_slot < 0) continue;
        node = circuit_.fanin_of(gate, best_slot);
        value = best_value;
        return true;
    }
    return false;
}

bool Podem::backtrace(int& node, uint8_t& value) const {
    for (int steps = 0; steps < 100000; ++steps) {
        if (free_[node]) return good_[node] == Unknown;
        const Node& record = circuit_.nodes[node];
        if (record.kind == Kind::Port || record.kind == Kind::Output) {
            node = circuit_.fanin_of(node, 0);
            continue;
        }
        if (record.kind != Kind::Gate && record.kind != Kind::Capture) return false;
        const Function& function = circuit_.functions[record.function];
        uint8_t inputs[8];
        for (uint32_t slot = 0; slot < record.fanin_count; ++slot) inputs[slot] = good_[circuit_.fanin_of(node, slot)];
        int direct_slot = -1;
        uint8_t direct_value = 0;
        uint32_t direct_cost = Controllability::Infinite;
        int open_slot = -1;
        uint8_t open_value = 0;
        uint32_t open_cost = 0;
        for (uint32_t slot = 0; slot < record.fanin_count; ++slot) {
            if (inputs[slot] != Unknown) continue;
            int source = circuit_.fanin_of(node, slot);
            for (uint8_t candidate = 0; candidate < 2; ++candidate) {
                uint32_t cost = controllability_.cost(kind_, source, candidate);
                if (cost >= Controllability::Infinite) continue;
                inputs[slot] = candidate;
                uint8_t result = function.evaluate(inputs);
                inputs[slot] = Unknown;
                if (result == value) {
                    if (cost < direct_cost) {
                        direct_cost = cost;
                        direct_slot = static_cast<int>(slot);
                        direct_value = candidate;
                    }
                } else if (result == Unknown && (open_slot < 0 || cost > open_cost)) {
                    open_cost = cost;
                    open_slot = static_cast<int>(slot);
                    open_value = candidate;
                }
            }
        }
        if (direct_slot >= 0) {
            node = circuit_.fanin_of(node, direct_slot);
            value = direct_value;
        } else if (open_slot >= 0) {
            node = circuit_.fanin_of(node, open_slot);
            value = open_value;
        } else {
            return false;
        }
    }
    return false;
}

Search Podem::run(int kind, const Fault& fault, int backtrack_limit, Cube& cube) {
    prepare(kind);
    fault_ = &fault;
    site_driver_ = fault.slot < 0 ? fault.node : circuit_.fanin_of(fault.node, fault.slot);
    trail_.clear();
    differences_.clear();
    lowest_ = circuit_.levels;
    highest_ = -1;

    // Inject the fault into the fault-free state of this capture kind
    if (fault.slot < 0) {
        trail_.push_back({fault.node, good_[fault.node], faulty_[fault.node]});
        faulty_[fault.node] = fault.inject;
        if (is_difference(fault.node)) differences_.push_back(fault.node);
        schedule_loads(fault.node);
    } else {
        queued_[fault.node] = epoch_;
        buckets_[circuit_.nodes[fault.node].level].push_back(fault.node);
        lowest_ = highest_ = circuit_.nodes[fault.node].level;
    }
    imply();

    std::vector<Decision> decisions;
    int backtracks = 0;
    Search result = Search::Aborted;
    for (int steps = 0; steps < 20000; ++steps) {
        if (detected()) {
            result = Search::Found;
            break;
        }
        int node = -1;
        uint8_t value = 0;
        if (objective(node, value) && backtrace(node, value)) {
            decisions.push_back({node, value, false, trail_.size(), differences_.size()});
            assign(node, value);
            continue;
        }

        // Conflict: flip the latest decision not yet flipped
        bool resumed = false;
        while (!decisions.empty()) {
            Decision& last = decisions.back();
            undo(last.trail, last.differences);
            if (!last.flipped) {
                last.flipped = true;
                last.value ^= 1;
                assign(last.node, last.value);
                resumed = true;
                break;
            }
            decisions.pop_back();
        }
        if (!resumed) {
            result = Search::NoTest;
            break;
        }
        if (++backtracks > backtrack_limit) break;
    }

    cube.values.clear();
    if (result == Search::Found)
        for (const Decision& decision : decisions)
            cube.values.push_back({protocol_.slot_of_node[decision.node], decision.value});
    undo(0, 0);
    return result;
}

}  // namespace atpg
