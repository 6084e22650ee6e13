// Constants and reachability under the protocol

#include "analysis.hpp"

#include <algorithm>

namespace atpg {

namespace {

bool critical_slot(int slot) {
    return slot == SlotScanData || slot == SlotScanEnable || slot == SlotClock || slot == SlotReset;
}

}  // namespace

Analysis::Analysis(const Circuit& circuit, const Protocol& protocol) : circuit_(circuit), protocol_(protocol) {
    int size = circuit.size();

    // Propagate the constants of each configuration
    for (int configuration = 0; configuration <= CaptureKinds; ++configuration) {
        std::vector<uint8_t>& values = base_[configuration];
        values.assign(size, Unknown);
        std::vector<uint8_t> port(size, Unknown);
        for (const InputPort& input : circuit.inputs) {
            uint8_t value = protocol.input_value(configuration, input);
            port[input.node] = value == Protocol::Free ? Unknown : value;
        }
        uint8_t inputs[8];
        for (int node : circuit.order) {
            const Node& record = circuit.nodes[node];
            switch (record.kind) {
                case Kind::Input: values[node] = port[node]; break;
                case Kind::Port:
                case Kind::Output: values[node] = values[circuit.fanin_of(node, 0)]; break;
                case Kind::Gate:
                case Kind::Capture:
                case Kind::Tie:
                case Kind::Constant:
                    for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                        inputs[slot] = values[circuit.fanin[record.fanin_begin + slot]];
                    values[node] = circuit.functions[record.function].evaluate(inputs);
                    break;
                default: values[node] = Unknown;
            }
        }
    }

    // Find sensitizable paths to compared points
    for (int kind = 0; kind < CaptureKinds; ++kind) {
        observable_[kind].assign(size, 0);
        if (!protocol.available(kind)) continue;
        for (auto it = circuit.order.rbegin(); it != circuit.order.rend(); ++it) {
            int node = *it;
            const Node& record = circuit.nodes[node];
            if (record.kind == Kind::Capture || (record.kind == Kind::Output && protocol.compares_outputs(kind))) {
                observable_[kind][node] = 1;
                continue;
            }
            for (uint32_t i = 0; i < record.fanout_count && !observable_[kind][node]; ++i) {
                int load = circuit.fanout[record.fanout_begin + i];
                if (observable_[kind][load] && passes(kind, load, circuit.fanout_slot[record.fanout_begin + i]))
                    observable_[kind][node] = 1;
            }
        }
    }

    // Mark what reaches SRAM inputs, compared points and the pins that shifting uses
    memory_.assign(size, 0);
    compare_.assign(size, 0);
    shift_.assign(size, 0);
    distance_.assign(size, 1 << 20);
    for (auto it = circuit.order.rbegin(); it != circuit.order.rend(); ++it) {
        int node = *it;
        const Node& record = circuit.nodes[node];
        if (record.kind == Kind::MemorySink) continue;
        if (record.kind == Kind::Capture || record.kind == Kind::Output) {
            compare_[node] = 1;
            distance_[node] = 0;
            if (record.kind == Kind::Output) {
                for (const OutputPort& port : circuit.outputs)
                    if (port.node == node && port.chain >= 0) shift_[node] = 1;
            }
            continue;
        }
        for (uint32_t i = 0; i < record.fanout_count; ++i) {
            int load = circuit.fanout[record.fanout_begin + i];
            int slot = circuit.fanout_slot[record.fanout_begin + i];
            const Node& target = circuit.nodes[load];
            if (target.kind == Kind::MemorySink) {
                memory_[node] = 1;
                continue;
            }
            memory_[node] |= memory_[load];
            compare_[node] |= compare_[load];
            distance_[node] = std::min(distance_[node], distance_[load] + 1);
            if (target.kind == Kind::Capture) shift_[node] |= critical_slot(slot) ? 1 : 0;
            else shift_[node] |= shift_[load];
        }
    }
}

bool Analysis::passes(int kind, int node, int slot) const {
    const Node& record = circuit_.nodes[node];
    if (record.kind == Kind::Port || record.kind == Kind::Output) return true;
    if (record.kind != Kind::Gate && record.kind != Kind::Capture) return false;
    const Function& function = circuit_.functions[record.function];
    const std::vector<uint8_t>& values = base_[kind];
    uint32_t fixed_mask = 0;
    uint32_t fixed_value = 0;
    for (int i = 0; i < function.inputs(); ++i) {
        if (i == slot) continue;
        uint8_t value = values[circuit_.fanin_of(node, i)];
        if (value == Unknown) continue;
        fixed_mask |= 1u << i;
        if (value == One) fixed_value |= 1u << i;
    }
    for (uint32_t vector = 0; vector < (1u << function.inputs()); ++vector) {
        if ((vector >> slot) & 1) continue;
        if ((vector & fixed_mask) != fixed_value) continue;
        if (function.binary(vector) != function.binary(vector | (1u << slot))) return true;
    }
    return false;
}

bool Analysis::observable(int kind, const Fault& fault) const {
    if (!protocol_.available(kind)) return false;
    if (fault.slot < 0) return observable_[kind][fault.node] != 0;
    return observable_[kind][fault.node] != 0 && passes(kind, fault.node, fault.slot);
}

bool Analysis::reaches_memory(const Fault& fault) const {
    if (fault.slot >= 0) return circuit_.nodes[fault.node].kind == Kind::MemorySink || memory_[fault.node];
    return memory_[fault.node] != 0;
}

bool Analysis::reaches_compare(const Fault& fault) const {
    if (fault.slot >= 0 && circuit_.nodes[fault.node].kind == Kind::MemorySink) return false;
    return compare_[fault.node] != 0;
}

bool Analysis::reaches_shift(const Fault& fault) const {
    const Node& record = circuit_.nodes[fault.node];
    if (fault.slot >= 0 && record.kind == Kind::Capture) return critical_slot(fault.slot);
    if (fault.slot >= 0 && record.kind == Kind::MemorySink) return false;
    return shift_[fault.node] != 0;
}

bool Analysis::tied(const Fault& fault, const FaultList& faults) const {
    int driver = faults.driver(fault);
    for (int configuration = 0; configuration <= CaptureKinds; ++configuration) {
        if (configuration < CaptureKinds && !protocol_.available(configuration)) continue;
        if (base_[configuration][driver] != fault.inject) return false;
    }
    return true;
}

}  // namespace atpg
