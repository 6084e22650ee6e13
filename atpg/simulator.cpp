// Good-circuit and fault simulation, 64 patterns per word

#include "simulator.hpp"

#include "parallel.hpp"

namespace atpg {

Simulator::Simulator(const Circuit& circuit, const Protocol& protocol) : circuit_(circuit), protocol_(protocol) {
    for (int kind = 0; kind < CaptureKinds; ++kind) {
        observed_[kind].assign(circuit.size(), 0);
        for (int node = 0; node < circuit.size(); ++node) {
            Kind type = circuit.nodes[node].kind;
            if (type == Kind::Capture || (type == Kind::Output && protocol.compares_outputs(kind)))
                observed_[kind][node] = 1;
        }
    }
}

Word3 Simulator::evaluate(int node, const Word3* inputs) const {
    const Node& record = circuit_.nodes[node];
    switch (record.kind) {
        case Kind::Port:
        case Kind::Output: return inputs[0];
        case Kind::Gate:
        case Kind::Capture:
        case Kind::Tie:
        case Kind::Constant: return circuit_.functions[record.function].evaluate(inputs);
        default: return Word3{0, 0};
    }
}

void Simulator::good(int configuration, const std::vector<Word3>& slots, std::vector<Word3>& values) const {
    values.resize(circuit_.size());
    std::vector<Word3> port_values(circuit_.size());
    for (const InputPort& port : circuit_.inputs) {
        uint8_t value = protocol_.input_value(configuration, port);
        port_values[port.node] = value == Protocol::Free ? slots[protocol_.slot_of_node[port.node]] : word_constant(value);
    }
    Word3 inputs[8];
    for (int node : circuit_.order) {
        const Node& record = circuit_.nodes[node];
        switch (record.kind) {
            case Kind::Input: values[node] = port_values[node]; break;
            case Kind::State: values[node] = slots[protocol_.slot_of_node[node]]; break;
            case Kind::Unknown:
            case Kind::MemorySink: values[node] = Word3{0, 0}; break;
            default:
                for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                    inputs[slot] = values[circuit_.fanin[record.fanin_begin + slot]];
                values[node] = evaluate(node, inputs);
        }
    }
}

FaultSimulator::FaultSimulator(const Simulator& simulator, int threads)
    : simulator_(simulator), circuit_(simulator.circuit()), threads_(threads), contexts_(threads) {
    for (Context& context : contexts_) {
        context.faulty.resize(circuit_.size());
        context.stamp.assign(circuit_.size(), 0);
        context.queued.assign(circuit_.size(), 0);
        context.buckets.resize(circuit_.levels + 1);
    }
}

void FaultSimulator::run(int kind, const std::vector<Word3>& good, uint64_t valid, const FaultList& faults,
                         const std::vector<int>& targets, std::vector<uint64_t>& masks) {
    masks.assign(targets.size(), 0);
    parallel_for(threads_, static_cast<int>(targets.size()), 64, [&](int index, int thread) {
        masks[index] = simulate(faults.faults[targets[index]], kind, good, valid, contexts_[thread]);
    });
}

uint64_t FaultSimulator::simulate(const Fault& fault, int kind, const std::vector<Word3>& good, uint64_t valid,
                                  Context& context) const {
    const Circuit& circuit = circuit_;
    if (++context.epoch == 0) {
        std::fill(context.stamp.begin(), context.stamp.end(), 0);
        std::fill(context.queued.begin(), context.queued.end(), 0);
        context.epoch = 1;
    }
    uint32_t epoch = context.epoch;
    int lowest = circuit.levels;
    int highest = -1;
    auto value = [&](int node) { return context.stamp[node] == epoch ? context.faulty[node] : good[node]; };
    auto schedule = [&](int node) {
        const Node& record = circuit.nodes[node];
        for (uint32_t i = 0; i < record.fanout_count; ++i) {
            int load = circuit.fanout[record.fanout_begin + i];
            if (context.queued[load] == epoch) continue;
            const Node& target = circuit.nodes[load];
            if (target.kind == Kind::MemorySink) continue;
            context.queued[load] = epoch;
            context.buckets[target.level].push_back(load);
            lowest = std::min(lowest, target.level);
            highest = std::max(highest, target.level);
        }
    };

    Word3 inject = word_constant(fault.inject);
    uint64_t detected = 0;
    Word3 inputs[8];
    if (fault.slot < 0) {
        if (!(word_differ(good[fault.node], inject) & valid)) return 0;
        context.faulty[fault.node] = inject;
        context.stamp[fault.node] = epoch;
        schedule(fault.node);
    } else {
        const Node& record = circuit.nodes[fault.node];
        if (record.kind == Kind::MemorySink) return 0;
        if (!(word_differ(good[circuit.fanin_of(fault.node, fault.slot)], inject) & valid)) return 0;
        for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
            inputs[slot] = static_cast<int>(slot) == fault.slot ? inject : good[circuit.fanin[record.fanin_begin + slot]];
        Word3 result = simulator_.evaluate(fault.node, inputs);
        if (simulator_.observed(kind, fault.node)) return word_differ(good[fault.node], result) & valid;
        if (result == good[fault.node]) return 0;
        context.faulty[fault.node] = result;
        context.stamp[fault.node] = epoch;
        schedule(fault.node);
    }

    for (int level = lowest; level <= highest; ++level) {
        std::vector<int>& bucket = context.buckets[level];
        for (size_t i = 0; i < bucket.size(); ++i) {
            int node = bucket[i];
            const Node& record = circuit.nodes[node];
            for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                inputs[slot] = value(circuit.fanin[record.fanin_begin + slot]);
            Word3 result = simulator_.evaluate(node, inputs);
            if (result == good[node]) continue;
            if (simulator_.observed(kind, node)) {
                detected |= word_differ(good[node], result) & valid;
                continue;
            }
            context.faulty[node] = result;
            context.stamp[node] = epoch;
            schedule(node);
        }
        bucket.clear();
    }
    return detected;
}

}  // namespace atpg
