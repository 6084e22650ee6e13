// SAT-based test search (CaDiCaL)

#include "sat_search.hpp"

#include <algorithm>
#include <cadical.hpp>

#include "encoder.hpp"

namespace atpg {

SatSearch::SatSearch(const Circuit& circuit, const Protocol& protocol, const Analysis& analysis)
    : circuit_(circuit), protocol_(protocol), analysis_(analysis) {
    mark_.assign(circuit.size(), 0);
    good_.assign(circuit.size(), Rails{0, 0});
    faulty_.assign(circuit.size(), Rails{0, 0});
    difference_.assign(circuit.size(), 0);
    path_.assign(circuit.size(), 0);
}

// Encode the fault-free and faulty circuits side by side and require a difference at a compared point, as in
// "Evaluation for hard-to detect faults of test generation algorithms", section 3. The binary instance proves
// a fault untestable. Where SRAM outputs reach the cone, a second instance keeps them unknown with two rails per
// signal, built from the simulator's own cell programs so that its solution is a pattern the simulator confirms.
Proof SatSearch::run(int kind, const Fault& fault, int conflicts, Cube& cube) {
    const Circuit& circuit = circuit_;
    const std::vector<uint8_t>& base = analysis_.base(kind);
    if (++epoch_ >= 0x7fffffffu) {
        std::fill(mark_.begin(), mark_.end(), 0);
        epoch_ = 1;
    }
    uint32_t cone_mark = ++epoch_;
    cone_mark_ = cone_mark;

    // Collect the fault cone
    std::vector<int> cone;
    std::vector<int> stack;
    auto enter = [&](int node) {
        if (mark_[node] == cone_mark || circuit.nodes[node].kind == Kind::MemorySink) return;
        if (!analysis_.node_reaches_compare(node)) return;
        mark_[node] = cone_mark;
        stack.push_back(node);
    };
    enter(fault.node);
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        cone.push_back(node);
        const Node& record = circuit.nodes[node];
        for (uint32_t i = 0; i < record.fanout_count; ++i) enter(circuit.fanout[record.fanout_begin + i]);
    }
    // Collect the fan-in of the cone up to constants
    uint32_t region_mark = ++epoch_;
    std::vector<int> region(cone.begin(), cone.end());
    auto reach = [&](int node) {
        if (mark_[node] == region_mark || mark_[node] == cone_mark) return;
        mark_[node] = region_mark;
        stack.push_back(node);
    };
    if (fault.slot >= 0) reach(circuit.fanin_of(fault.node, fault.slot));
    // The faulty copy of a cone node reads every input, even where the fault-free value is constant
    for (int node : cone) {
        const Node& record = circuit.nodes[node];
        for (uint32_t slot = 0; slot < record.fanin_count; ++slot) reach(circuit.fanin[record.fanin_begin + slot]);
    }
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        region.push_back(node);
        if (base[node] != Unknown) continue;
        const Node& record = circuit.nodes[node];
        for (uint32_t slot = 0; slot < record.fanin_count; ++slot) reach(circuit.fanin[record.fanin_begin + slot]);
    }
    auto by_level = [&](int a, int b) {
        int la = circuit.nodes[a].level;
        int lb = circuit.nodes[b].level;
        return la != lb ? la < lb : a < b;
    };
    std::sort(region.begin(), region.end(), by_level);
    std::sort(cone.begin(), cone.end(), by_level);

    bool unknowns = false;
    for (int node : region)
        if (circuit.nodes[node].kind == Kind::Unknown && base[node] == Unknown) unknowns = true;

    // Solve the binary miter: unsatisfiable proves the fault untestable whatever the SRAMs hold
    Cube binary_cube;
    int outcome = solve(kind, fault, region, cone, false, conflicts, binary_cube);
    if (outcome == 20) return Proof::Untestable;
    if (outcome != 10) return Proof::Aborted;
    if (!unknowns) {
        cube.values = std::move(binary_cube.values);
        return Proof::Found;
    }

    // Solve again with the SRAM outputs unknown, as the tester sees them
    outcome = solve(kind, fault, region, cone, true, conflicts, cube);
    if (outcome == 10) return Proof::Found;
    if (outcome == 20) return Proof::Blocked;
    return Proof::Aborted;
}

int SatSearch::solve(int kind, const Fault& fault, const std::vector<int>& region, const std::vector<int>& cone,
                     bool unknown, int conflicts, Cube& cube) {
    const Circuit& circuit = circuit_;
    const std::vector<uint8_t>& base = analysis_.base(kind);
    CaDiCaL::Solver solver;
    Encoder encoder(solver);
    std::vector<Rails>& good = good_;
    std::vector<Rails>& faulty = faulty_;
    std::vector<int> free_nodes;
    std::vector<int> free_variables;
    Rails inputs[8];

    // Encode the fault-free circuit
    for (int node : region) {
        const Node& record = circuit.nodes[node];
        if (base[node] != Unknown) {
            good[node] = Encoder::constant(base[node]);
            continue;
        }
        switch (record.kind) {
            case Kind::State:
            case Kind::Input: {
                int variable = encoder.fresh();
                good[node] = {variable, -variable};
                free_nodes.push_back(node);
                free_variables.push_back(variable);
                break;
            }
            case Kind::Unknown:
                if (unknown) {
                    good[node] = Encoder::constant(Unknown);
                } else {
                    int variable = encoder.fresh();
                    good[node] = {variable, -variable};
                }
                break;
            case Kind::Port:
            case Kind::Output: good[node] = good[circuit.fanin_of(node, 0)]; break;
            case Kind::Gate:
            case Kind::Capture:
                for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                    inputs[slot] = good[circuit.fanin[record.fanin_begin + slot]];
                good[node] = encoder.evaluate(circuit.functions[record.function], inputs);
                break;
            default: good[node] = Encoder::constant(Unknown);
        }
    }

    // Encode the faulty cone and a difference variable on each of its nodes
    auto in_cone = [&](int node) { return mark_[node] == cone_mark_; };
    Rails inject = Encoder::constant(fault.inject);
    std::vector<int>& difference = difference_;
    std::vector<int> detections;
    for (int node : cone) {
        const Node& record = circuit.nodes[node];
        Rails result;
        if (fault.slot < 0 && node == fault.node) {
            result = inject;
        } else {
            for (uint32_t slot = 0; slot < record.fanin_count; ++slot) {
                int source = circuit.fanin[record.fanin_begin + slot];
                inputs[slot] = in_cone(source) ? faulty[source] : good[source];
            }
            if (fault.slot >= 0 && node == fault.node) inputs[fault.slot] = inject;
            if (record.kind == Kind::Port || record.kind == Kind::Output) result = inputs[0];
            else if (record.kind == Kind::Gate || record.kind == Kind::Capture)
                result = encoder.evaluate(circuit.functions[record.function], inputs);
            else result = Encoder::constant(Unknown);
        }
        faulty[node] = result;
        int differ = encoder.disjunction(encoder.conjunction(good[node].one, result.zero),
                                         encoder.conjunction(good[node].zero, result.one));
        difference[node] = differ;
        if (circuit.observation(node) && analysis_.node_observable(kind, node) && differ != Encoder::False)
            detections.push_back(differ);
    }
    if (detections.empty()) return 20;
    for (int literal : detections) solver.add(literal);
    solver.add(0);

    // Require a path of differences from the fault to a compared point. Path variables only imply a difference,
    // so that a difference dying on one branch never rules out a detection through another.
    std::vector<int>& path = path_;
    for (int node : cone) path[node] = difference[node] == Encoder::False ? Encoder::False : encoder.fresh();
    for (int node : cone) {
        if (path[node] == Encoder::False) continue;
        encoder.clause({-path[node], difference[node]});
        if (circuit.observation(node) && analysis_.node_observable(kind, node)) continue;
        const Node& record = circuit.nodes[node];
        solver.add(-path[node]);
        for (uint32_t i = 0; i < record.fanout_count; ++i) {
            int load = circuit.fanout[record.fanout_begin + i];
            if (in_cone(load) && path[load] != Encoder::False) solver.add(path[load]);
        }
        solver.add(0);
    }
    if (path[fault.node] == Encoder::False) return 20;
    encoder.clause({path[fault.node]});

    solver.limit("conflicts", conflicts);
    int outcome = solver.solve();
    if (outcome == 10) {
        cube.values.clear();
        for (size_t i = 0; i < free_nodes.size(); ++i) {
            int slot = protocol_.slot_of_node[free_nodes[i]];
            if (slot >= 0) cube.values.push_back({slot, static_cast<uint8_t>(solver.val(free_variables[i]) > 0)});
        }
    }
    return outcome;
}

}  // namespace atpg
