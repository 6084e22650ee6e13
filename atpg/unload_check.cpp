// Scan enable faults shown in the unload after a capture

#include "unload_check.hpp"

#include <algorithm>
#include <map>

#include "parallel.hpp"

namespace atpg {

namespace {

constexpr size_t LargestCone = 200000;

}  // namespace

UnloadCheck::UnloadCheck(const Circuit& circuit, const Protocol& protocol, const Simulator& simulator)
    : circuit_(circuit), protocol_(protocol), simulator_(simulator) {
    shift_inputs_.assign(circuit.size(), Word3{0, 0});
    for (const InputPort& port : circuit.inputs) {
        uint8_t value = protocol.input_value(ShiftCycle, port);
        shift_inputs_[port.node] = word_constant(value == Protocol::Free ? Zero : value);
    }
}

UnloadCheck::Plan UnloadCheck::plan(const Fault& fault, const std::vector<int>& flops, std::vector<uint32_t>& mark,
                                    uint32_t& epoch) const {
    const Circuit& circuit = circuit_;
    Plan result;
    std::map<int, int> first;
    std::map<int, int> last;
    for (int capture : flops) {
        int chain = circuit.chain_of_capture[capture];
        int position = circuit.position_of_capture[capture];
        if (!first.count(chain) || position < first[chain]) first[chain] = position;
        if (!last.count(chain) || position > last[chain]) last[chain] = position;
    }
    result.first_position.assign(circuit.chains.size(), 1 << 30);
    for (const auto& [chain, position] : first) result.first_position[chain] = position;

    auto cone_of = [&](int start, std::vector<int>& cone) {
        if (++epoch == 0) {
            std::fill(mark.begin(), mark.end(), 0);
            epoch = 1;
        }
        std::vector<int> stack{start};
        mark[start] = epoch;
        while (!stack.empty() && cone.size() <= LargestCone) {
            int node = stack.back();
            stack.pop_back();
            cone.push_back(node);
            const Node& record = circuit.nodes[node];
            if (record.kind == Kind::State || record.kind == Kind::Input || record.kind == Kind::Unknown) continue;
            for (uint32_t slot = 0; slot < record.fanin_count; ++slot) {
                int source = circuit.fanin[record.fanin_begin + slot];
                if (mark[source] != epoch) {
                    mark[source] = epoch;
                    stack.push_back(source);
                }
            }
        }
        std::sort(cone.begin(), cone.end(),
                  [&](int a, int b) { return circuit.nodes[a].level < circuit.nodes[b].level; });
        return cone.size() <= LargestCone;
    };

    // Collect the last affected flop of each chain and the capture cones that its D reads
    std::vector<int> leaves;
    for (const auto& [chain, position] : last) {
        if (position == 0) continue;
        int capture = circuit.chains[chain].captures[position];
        std::vector<int> cone;
        if (!cone_of(circuit.fanin_of(capture, SlotData), cone)) return result;
        for (int node : cone)
            if (circuit.nodes[node].kind == Kind::State) leaves.push_back(circuit.capture_of_state[node]);
        result.last.push_back(capture);
        result.shift_cones.push_back(std::move(cone));
    }
    if (result.last.empty()) return result;
    std::sort(leaves.begin(), leaves.end());
    leaves.erase(std::unique(leaves.begin(), leaves.end()), leaves.end());
    if (++epoch == 0) {
        std::fill(mark.begin(), mark.end(), 0);
        epoch = 1;
    }
    std::vector<int> stack(leaves.begin(), leaves.end());
    for (int node : stack) mark[node] = epoch;
    while (!stack.empty() && result.capture_cone.size() <= LargestCone) {
        int node = stack.back();
        stack.pop_back();
        result.capture_cone.push_back(node);
        const Node& record = circuit.nodes[node];
        if (record.kind == Kind::State || record.kind == Kind::Input || record.kind == Kind::Unknown) continue;
        for (uint32_t slot = 0; slot < record.fanin_count; ++slot) {
            int source = circuit.fanin[record.fanin_begin + slot];
            if (mark[source] != epoch) {
                mark[source] = epoch;
                stack.push_back(source);
            }
        }
    }
    if (result.capture_cone.size() > LargestCone) return result;
    std::sort(result.capture_cone.begin(), result.capture_cone.end(),
              [&](int a, int b) { return circuit.nodes[a].level < circuit.nodes[b].level; });
    (void)fault;
    result.usable = true;
    return result;
}

// A flop whose scan enable is stuck at 0 loads its chain tail wrongly, but after a capture every flop holds a
// value computed from a load that is right everywhere else. So the first unload shift is evaluated with that
// tail loaded unknown. Where the flop then takes a known D that differs from its known scan input, the wrong
// bit reaches scan_out in the same unload.
void UnloadCheck::run(const std::vector<int>& ids, const std::vector<std::vector<int>>& takes_data,
                      const FaultList& faults, const PatternSet& patterns, int threads,
                      std::vector<int>& first_pattern) const {
    const Circuit& circuit = circuit_;
    first_pattern.assign(ids.size(), -1);
    if (ids.empty()) return;

    // Simulate every block of patterns fault-free
    struct Block {
        int begin;
        int kind;
        uint64_t valid;
        std::vector<Word3> slots;
        std::vector<Word3> good;
    };
    std::vector<Block> blocks;
    int begin = 0;
    while (begin < patterns.size()) {
        Block block;
        block.begin = begin;
        block.kind = patterns.patterns[begin].kind;
        std::vector<const Pattern*> members;
        int index = begin;
        while (index < patterns.size() && members.size() < 64 && patterns.patterns[index].kind == block.kind)
            members.push_back(&patterns.patterns[index++]);
        block.valid = members.size() >= 64 ? ~0ULL : ((1ULL << members.size()) - 1);
        patterns.words(members, block.slots);
        simulator_.good(block.kind, block.slots, block.good);
        blocks.push_back(std::move(block));
        begin = index;
    }

    struct Scratch {
        std::vector<Word3> captured;
        std::vector<Word3> shifted;
        std::vector<uint32_t> mark;
        uint32_t epoch = 0;
    };
    std::vector<Scratch> scratch(threads);
    for (Scratch& space : scratch) {
        space.captured.resize(circuit.size());
        space.shifted.resize(circuit.size());
        space.mark.assign(circuit.size(), 0);
    }

    parallel_for(threads, static_cast<int>(ids.size()), 4, [&](int index, int thread) {
        Scratch& space = scratch[thread];
        const Fault& fault = faults.faults[ids[index]];
        Plan route = plan(fault, takes_data[index], space.mark, space.epoch);
        if (!route.usable) return;
        for (const Block& block : blocks) {
            // Capture, with every position at or below an affected flop loaded unknown
            for (int node : route.capture_cone) {
                const Node& record = circuit.nodes[node];
                Word3 result{0, 0};
                if (record.kind == Kind::State) {
                    int owner = circuit.capture_of_state[node];
                    if (circuit.position_of_capture[owner] < route.first_position[circuit.chain_of_capture[owner]])
                        result = block.slots[protocol_.slot_of_node[node]];
                } else if (record.kind == Kind::Input) {
                    result = block.good[node];
                } else if (record.kind != Kind::Unknown) {
                    Word3 inputs[8];
                    for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                        inputs[slot] = space.captured[circuit.fanin[record.fanin_begin + slot]];
                    result = simulator_.evaluate(node, inputs);
                }
                space.captured[node] = result;
            }

            // First unload shift: each last affected flop takes D from the captured state
            uint64_t shown = 0;
            for (size_t i = 0; i < route.last.size(); ++i) {
                for (int node : route.shift_cones[i]) {
                    const Node& record = circuit.nodes[node];
                    Word3 result{0, 0};
                    if (record.kind == Kind::State) {
                        result = space.captured[circuit.capture_of_state[node]];
                    } else if (record.kind == Kind::Input) {
                        result = shift_inputs_[node];
                    } else if (record.kind != Kind::Unknown) {
                        Word3 inputs[8];
                        for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                            inputs[slot] = space.shifted[circuit.fanin[record.fanin_begin + slot]];
                        if (fault.slot >= 0 && node == fault.node) inputs[fault.slot] = word_constant(fault.inject);
                        result = simulator_.evaluate(node, inputs);
                    }
                    if (fault.slot < 0 && node == fault.node) result = word_constant(fault.inject);
                    space.shifted[node] = result;
                }
                int capture = route.last[i];
                const Chain& chain = circuit.chains[circuit.chain_of_capture[capture]];
                int above = chain.captures[circuit.position_of_capture[capture] - 1];
                shown |= word_differ(block.good[above], space.shifted[circuit.fanin_of(capture, SlotData)]);
            }
            shown &= block.valid;
            if (shown) {
                first_pattern[index] = block.begin + __builtin_ctzll(shown);
                return;
            }
        }
    });
}

}  // namespace atpg
