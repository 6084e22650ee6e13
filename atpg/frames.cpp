// Core captures of several pulses

#include "frames.hpp"

#include <algorithm>
#include <map>

#include "parallel.hpp"

namespace atpg {

Frames::Frames(const Circuit& circuit, const Protocol& protocol, const Simulator& simulator,
               const Memories& memories, int threads)
    : circuit_(circuit), protocol_(protocol), simulator_(simulator), memories_(memories), threads_(threads),
      contexts_(threads) {
    for (Context& context : contexts_) {
        context.faulty.resize(circuit.size());
        context.stamp.assign(circuit.size(), 0);
        context.queued.assign(circuit.size(), 0);
        context.buckets.resize(circuit.levels + 1);
        context.touched.assign(memories.size(), 0);
    }
}

namespace {

// Lanes where a is known and equal to b
uint64_t same(Word3 a, Word3 b) { return (a.one & b.one) | (a.zero & b.zero); }

}  // namespace

void Frames::evaluate_cone(std::vector<Word3>& cone, const Fault* fault) const {
    const Circuit& circuit = circuit_;
    Word3 inputs[8];
    for (size_t i = 0; i < memories_.select_cone.size(); ++i) {
        int node = memories_.select_cone[i];
        const Node& record = circuit.nodes[node];
        bool leaf = record.kind == Kind::State || record.kind == Kind::Input || record.kind == Kind::Unknown;
        if (!leaf) {
            for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                inputs[slot] = cone[memories_.cone_index[circuit.fanin[record.fanin_begin + slot]]];
            if (fault && fault->node == node && fault->slot >= 0) inputs[fault->slot] = word_constant(fault->inject);
            cone[i] = simulator_.evaluate(node, inputs);
        }
        if (fault && fault->node == node && fault->slot < 0) cone[i] = word_constant(fault->inject);
    }
}

Word3 Frames::select_before(const std::vector<Word3>& cone, int index, const Fault* fault) const {
    const Macro& macro = memories_.macros[index];
    if (fault && fault->node == macro.sink && fault->slot == macro.select) return word_constant(fault->inject);
    return cone[memories_.cone_index[circuit_.fanin_of(macro.sink, macro.select)]];
}

std::vector<int> Frames::select_slots() const {
    std::vector<int> result;
    for (int node : memories_.select_cone) {
        Kind kind = circuit_.nodes[node].kind;
        if (kind != Kind::State && kind != Kind::Input) continue;
        if (protocol_.slot_of_node[node] >= 0) result.push_back(protocol_.slot_of_node[node]);
        int source = kind == Kind::State ? memories_.shift_source[node] : -1;
        if (source >= 0) result.push_back(protocol_.slot_of_node[source]);
    }
    std::sort(result.begin(), result.end());
    result.erase(std::unique(result.begin(), result.end()), result.end());
    return result;
}

void Frames::good(const std::vector<Word3>& slots, int pulses, uint64_t valid, Run& run) const {
    const Circuit& circuit = circuit_;
    run.pulses = pulses;
    run.valid = valid;
    std::vector<Word3> ports(circuit.size());
    for (const InputPort& port : circuit.inputs) {
        uint8_t value = protocol_.input_value(CaptureCore, port);
        ports[port.node] = value == Protocol::Free ? slots[protocol_.slot_of_node[port.node]] : word_constant(value);
    }

    // Evaluate A_BIST_EN before the last shift edge: every flop holds the next position's load
    run.shift.assign(memories_.select_cone.size(), Word3{0, 0});
    for (size_t i = 0; i < memories_.select_cone.size(); ++i) {
        int node = memories_.select_cone[i];
        const Node& record = circuit.nodes[node];
        if (record.kind == Kind::State) {
            int source = memories_.shift_source[node];
            if (source >= 0) run.shift[i] = slots[protocol_.slot_of_node[source]];
        } else if (record.kind == Kind::Input) {
            for (const InputPort& port : circuit.inputs)
                if (port.node == node) run.shift[i] = word_constant(protocol_.input_value(ShiftCycle, port));
        }
    }
    evaluate_cone(run.shift, nullptr);
    std::vector<Word3> before(memories_.size());
    run.blocked.assign(memories_.size(), 0);
    for (int m = 0; m < memories_.size(); ++m) {
        before[m] = select_before(run.shift, m, nullptr);
        run.blocked[m] = ~(before[m].one | before[m].zero);
    }

    // Run the frames, again from the start whenever a pulse finds another A_BIST_EN that is not steady
    Word3 inputs[8];
    bool steady = false;
    while (!steady) {
        steady = true;
        run.values.assign(pulses, std::vector<Word3>(circuit.size()));
        run.macros.assign(pulses, {});
        std::vector<Word3> state(circuit.size());
        for (int node = 0; node < circuit.size(); ++node)
            if (circuit.nodes[node].kind == Kind::State) state[node] = slots[protocol_.slot_of_node[node]];
        std::vector<MacroState> macros;
        for (int m = 0; m < memories_.size(); ++m) {
            macros.push_back(memories_.initial(m));
            macros.back().blocked = run.blocked[m];
        }
        for (int frame = 0; frame < pulses && steady; ++frame) {
            run.macros[frame] = macros;
            std::vector<Word3>& values = run.values[frame];
            for (int node : circuit.order) {
                const Node& record = circuit.nodes[node];
                switch (record.kind) {
                    case Kind::Input: values[node] = ports[node]; break;
                    case Kind::State: values[node] = state[node]; break;
                    case Kind::Unknown: {
                        int macro = memories_.macro_of_output[node];
                        values[node] = macro >= 0 ? macros[macro].output[memories_.bit_of_output[node]] : Word3{0, 0};
                        break;
                    }
                    case Kind::MemorySink: values[node] = Word3{0, 0}; break;
                    default:
                        for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                            inputs[slot] = values[circuit.fanin[record.fanin_begin + slot]];
                        values[node] = simulator_.evaluate(node, inputs);
                }
            }
            for (int m = 0; m < memories_.size(); ++m) {
                const Macro& macro = memories_.macros[m];
                uint64_t moved = ~same(values[circuit.fanin_of(macro.sink, macro.select)], before[m]) & ~run.blocked[m];
                if (!moved) continue;
                run.blocked[m] |= moved;
                steady = false;
            }
            if (!steady || frame + 1 == pulses) break;

            // Pulse: every flop takes its captured value and every SRAM sees its pins
            for (int node = 0; node < circuit.size(); ++node)
                if (circuit.nodes[node].kind == Kind::State) state[node] = values[circuit.capture_of_state[node]];
            for (int m = 0; m < memories_.size(); ++m) {
                int sink = memories_.macros[m].sink;
                std::vector<Word3> pins(circuit.nodes[sink].fanin_count);
                for (size_t slot = 0; slot < pins.size(); ++slot) pins[slot] = values[circuit.fanin_of(sink, slot)];
                memories_.pulse(m, macros[m], pins);
            }
        }
    }
}

void Frames::run(const Run& good, const FaultList& faults, const std::vector<int>& targets,
                 std::vector<uint64_t>& masks) {
    masks.assign(targets.size(), 0);
    parallel_for(threads_, static_cast<int>(targets.size()), 16, [&](int index, int thread) {
        masks[index] = simulate(faults.faults[targets[index]], good, contexts_[thread]);
    });
}

uint64_t Frames::simulate(const Fault& fault, const Run& good, Context& context) const {
    // Find A_BIST_EN before the last shift edge in the faulty circuit
    std::vector<Word3> before(memories_.size());
    const std::vector<Word3>* cone = &good.shift;
    std::vector<Word3> faulty;
    bool in_cone = memories_.cone_index[fault.node] >= 0;
    for (const Macro& macro : memories_.macros) in_cone = in_cone || fault.node == macro.sink;
    if (in_cone) {
        faulty = good.shift;
        evaluate_cone(faulty, &fault);
        cone = &faulty;
    }
    std::vector<uint64_t> extra(memories_.size());
    for (int m = 0; m < memories_.size(); ++m) {
        before[m] = select_before(*cone, m, in_cone ? &fault : nullptr);
        extra[m] = ~(before[m].one | before[m].zero) & ~good.blocked[m];
    }

    // Block in the faulty circuit what its own A_BIST_EN leaves unsteady, and simulate again from the start
    while (true) {
        bool restart = false;
        uint64_t detected = pass(fault, good, before, extra, restart, context);
        if (!restart) return detected;
    }
}

uint64_t Frames::pass(const Fault& fault, const Run& good, const std::vector<Word3>& before,
                      std::vector<uint64_t>& extra, bool& restart, Context& context) const {
    const Circuit& circuit = circuit_;
    Word3 inject = word_constant(fault.inject);
    Kind site = circuit.nodes[fault.node].kind;
    bool source = fault.slot < 0 && (site == Kind::State || site == Kind::Input || site == Kind::Unknown);
    int pinned_macro = fault.slot >= 0 && site == Kind::MemorySink ? memories_.macro_of_sink[fault.node] : -1;
    std::vector<std::pair<int, Word3>> carried;
    std::map<int, MacroState> diverged;
    uint64_t detected = 0;
    for (int m = 0; m < memories_.size(); ++m) {
        if (!extra[m]) continue;
        diverged[m] = good.macros[0][m];
        diverged[m].blocked |= extra[m];
    }

    for (int frame = 0; frame < good.pulses; ++frame) {
        const std::vector<Word3>& reference = good.values[frame];
        if (++context.epoch == 0) {
            std::fill(context.stamp.begin(), context.stamp.end(), 0);
            std::fill(context.queued.begin(), context.queued.end(), 0);
            context.epoch = 1;
        }
        uint32_t epoch = context.epoch;
        int lowest = circuit.levels;
        int highest = -1;
        auto value = [&](int node) { return context.stamp[node] == epoch ? context.faulty[node] : reference[node]; };
        auto enqueue = [&](int node) {
            if (context.queued[node] == epoch) return;
            context.queued[node] = epoch;
            context.buckets[circuit.nodes[node].level].push_back(node);
            lowest = std::min(lowest, circuit.nodes[node].level);
            highest = std::max(highest, circuit.nodes[node].level);
        };
        auto schedule = [&](int node) {
            const Node& record = circuit.nodes[node];
            for (uint32_t i = 0; i < record.fanout_count; ++i) {
                int load = circuit.fanout[record.fanout_begin + i];
                int macro = memories_.macro_of_sink[load];
                if (macro >= 0) context.touched[macro] = 1;
                else if (circuit.nodes[load].kind != Kind::MemorySink) enqueue(load);
            }
        };
        auto set = [&](int node, Word3 word) {
            if (word == reference[node] && context.stamp[node] != epoch) return;
            context.faulty[node] = word;
            context.stamp[node] = epoch;
            schedule(node);
        };

        // Start from the flops that captured differently, the SRAM outputs that differ and the fault
        for (const auto& [node, word] : carried) set(node, word);
        for (auto& [macro, state] : diverged) {
            const Macro& pins = memories_.macros[macro];
            for (size_t bit = 0; bit < pins.outputs.size(); ++bit)
                if (pins.outputs[bit] >= 0) set(pins.outputs[bit], state.output[bit]);
        }
        if (source) set(fault.node, inject);
        else if (pinned_macro < 0) enqueue(fault.node);
        if (pinned_macro >= 0) context.touched[pinned_macro] = 1;

        // Propagate level by level
        std::vector<std::pair<int, Word3>> next;
        Word3 inputs[8];
        for (int level = lowest; level <= highest; ++level) {
            std::vector<int>& bucket = context.buckets[level];
            for (size_t i = 0; i < bucket.size(); ++i) {
                int node = bucket[i];
                const Node& record = circuit.nodes[node];
                if (record.kind == Kind::State || record.kind == Kind::Input || record.kind == Kind::Unknown) continue;
                for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                    inputs[slot] = value(circuit.fanin[record.fanin_begin + slot]);
                if (fault.slot >= 0 && node == fault.node) inputs[fault.slot] = inject;
                Word3 result = simulator_.evaluate(node, inputs);
                if (fault.slot < 0 && node == fault.node) result = inject;
                if (result == reference[node]) continue;
                context.faulty[node] = result;
                context.stamp[node] = epoch;
                if (record.kind == Kind::Capture) {
                    if (frame + 1 == good.pulses) detected |= word_differ(reference[node], result);
                    else next.emplace_back(circuit.fanin_of(node, SlotState), result);
                    continue;
                }
                if (record.kind == Kind::Output) {
                    if (frame == 0) detected |= word_differ(reference[node], result);
                    continue;
                }
                schedule(node);
            }
            bucket.clear();
        }

        // Check that A_BIST_EN holds its value from before the last shift edge
        for (int m = 0; m < memories_.size(); ++m) {
            const Macro& macro = memories_.macros[m];
            Word3 select = value(circuit.fanin_of(macro.sink, macro.select));
            if (m == pinned_macro && fault.slot == macro.select) select = inject;
            uint64_t moved = ~same(select, before[m]) & ~good.blocked[m] & ~extra[m];
            if (!moved) continue;
            extra[m] |= moved;
            restart = true;
        }
        if (restart) break;
        if (frame + 1 == good.pulses) break;

        // Pulse every SRAM whose pins or contents differ
        for (int macro = 0; macro < memories_.size(); ++macro) {
            bool forked = diverged.count(macro) != 0;
            if (!context.touched[macro] && !forked) continue;
            context.touched[macro] = 0;
            if (!forked) diverged[macro] = good.macros[frame][macro];
            int sink = memories_.macros[macro].sink;
            std::vector<Word3> pins(circuit.nodes[sink].fanin_count);
            for (size_t slot = 0; slot < pins.size(); ++slot) pins[slot] = value(circuit.fanin_of(sink, slot));
            if (macro == pinned_macro) pins[fault.slot] = inject;
            memories_.pulse(macro, diverged[macro], pins);
        }
        carried.swap(next);
    }
    std::fill(context.touched.begin(), context.touched.end(), 0);
    return detected & good.valid;
}

}  // namespace atpg
