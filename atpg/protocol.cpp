// Scan protocol: capture kinds and port values

#include "protocol.hpp"

namespace atpg {

Protocol::Protocol(const Circuit& circuit, bool held_free) : held_free_(held_free) {
    slot_of_node.assign(circuit.size(), -1);
    for (const InputPort& port : circuit.inputs) {
        if (port.role == Role::Clock) available_[port.value == 0 ? CaptureCore : CaptureApb] = true;
        if (port.role == Role::Reset) available_[CaptureReset] = true;
        if (port.role != Role::Free) continue;
        slot_of_node[port.node] = static_cast<int>(slots.size());
        slots.push_back(port.node);
    }
    free_inputs = static_cast<int>(slots.size());
    for (int node = 0; node < circuit.size(); ++node) {
        if (circuit.nodes[node].kind != Kind::State) continue;
        slot_of_node[node] = static_cast<int>(slots.size());
        slots.push_back(node);
    }
}

const char* Protocol::name(int kind) {
    switch (kind) {
        case CaptureCore: return "core";
        case CaptureApb: return "apb";
        case CaptureReset: return "reset";
        default: return "shift";
    }
}

uint8_t Protocol::input_value(int configuration, const InputPort& port) const {
    bool shift = configuration == ShiftCycle;
    if (configuration == BeforePulse && (port.role == Role::Clock || port.role == Role::Reset))
        return port.role == Role::Clock ? Zero : One;
    switch (port.role) {
        case Role::Constant:
            if (held_free_) return Unknown;
            return port.value ? One : Zero;
        case Role::Clock:
            if (shift) return One;
            if (configuration == CaptureReset) return Zero;
            return (configuration == CaptureCore) == (port.value == 0) ? One : Zero;
        case Role::Reset: return configuration == CaptureReset ? Zero : One;
        case Role::ScanEnable: return shift ? One : Zero;
        case Role::ScanIn: return shift ? Unknown : Zero;
        case Role::Free: return shift ? Zero : Free;
    }
    return Unknown;
}

}  // namespace atpg
