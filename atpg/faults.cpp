// Stuck-at fault list

#include "faults.hpp"

#include <numeric>

namespace atpg {

const char* class_name(FaultClass value) {
    switch (value) {
        case FaultClass::Undetected: return "undetected";
        case FaultClass::DetectedSimulation: return "detected_sim";
        case FaultClass::DetectedChain: return "detected_chain";
        case FaultClass::UntestableRedundant: return "untestable_redundant";
        case FaultClass::UntestableTied: return "untestable_tied";
        case FaultClass::UntestableUnused: return "untestable_unused";
        case FaultClass::UnknownBlocked: return "unknown_blocked";
        case FaultClass::Aborted: return "aborted";
    }
    return "undetected";
}

bool is_detected(FaultClass value) {
    return value == FaultClass::DetectedSimulation || value == FaultClass::DetectedChain;
}

bool is_untestable(FaultClass value) {
    return value == FaultClass::UntestableRedundant || value == FaultClass::UntestableTied ||
           value == FaultClass::UntestableUnused;
}

namespace {

int find(std::vector<int>& parent, int item) {
    while (parent[item] != item) {
        parent[item] = parent[parent[item]];
        item = parent[item];
    }
    return item;
}

void unite(std::vector<int>& parent, int a, int b) {
    a = find(parent, a);
    b = find(parent, b);
    if (a == b) return;
    if (a < b) parent[b] = a;
    else parent[a] = b;
}

}  // namespace

FaultList::FaultList(const Circuit& circuit) : circuit_(circuit) {
    // Enumerate sites: the output pin first, then the input pins
    std::vector<int> stem(circuit.size(), -1);
    std::vector<int> pin_first(circuit.fanin.size(), -1);
    for (int node = 0; node < circuit.size(); ++node) {
        const Node& record = circuit.nodes[node];
        if (record.pin != "-" && record.kind != Kind::Output && record.kind != Kind::Capture &&
            record.kind != Kind::MemorySink) {
            stem[node] = size();
            for (uint8_t value = 0; value < 2; ++value) {
                uint8_t inject = record.clock ? 0 : value;
                faults.push_back({node, -1, value, inject, size()});
            }
        }
        for (uint32_t slot = 0; slot < record.fanin_count; ++slot) {
            if (circuit.pins[record.fanin_begin + slot] == "-") continue;
            pin_first[record.fanin_begin + slot] = size();
            bool clock = circuit.nodes[circuit.fanin_of(node, slot)].clock;
            for (uint8_t value = 0; value < 2; ++value)
                faults.push_back({node, static_cast<int>(slot), value, clock ? uint8_t(0) : value, size()});
        }
    }

    // Collapse by equivalence
    std::vector<int> parent(faults.size());
    std::iota(parent.begin(), parent.end(), 0);
    for (int node = 0; node < circuit.size(); ++node) {
        const Node& record = circuit.nodes[node];

        // An input value that fixes the output makes that pin fault equal to the output fault
        if (record.kind == Kind::Gate && stem[node] >= 0) {
            const Function& function = circuit.function_of(node);
            int width = function.inputs();
            for (int slot = 0; slot < width; ++slot) {
                int pin = pin_first[record.fanin_begin + slot];
                if (pin < 0) continue;
                if (record.clock && !function.is_buffer() && width != 1) continue;
                for (int value = 0; value < 2; ++value) {
                    int seen_one = 0;
                    int seen_zero = 0;
                    for (uint32_t vector = 0; vector < (1u << width); ++vector) {
                        if (((vector >> slot) & 1) != static_cast<uint32_t>(value)) continue;
                        if (function.binary(vector)) seen_one = 1;
                        else seen_zero = 1;
                    }
                    if (seen_one + seen_zero == 1) unite(parent, pin + value, stem[node] + seen_one);
                }
            }
        }

        // A net with one load: the driver's fault equals the load pin's fault
        if (stem[node] >= 0) {
            int loads = 0;
            int load_pin = -1;
            for (uint32_t i = 0; i < record.fanout_count; ++i) {
                int load = circuit.fanout[record.fanout_begin + i];
                int slot = circuit.fanout_slot[record.fanout_begin + i];
                if (circuit.nodes[load].kind == Kind::Capture && slot == SlotState) continue;
                ++loads;
                const Node& target = circuit.nodes[load];
                load_pin = pin_first[target.fanin_begin + slot];
            }
            if (loads == 1 && load_pin >= 0)
                for (int value = 0; value < 2; ++value) unite(parent, stem[node] + value, load_pin + value);

            // A hierarchical port is a buffer whose input carries no fault of its own
            int only = loads == 1 ? circuit.fanout[record.fanout_begin] : -1;
            for (uint32_t i = 0; i < record.fanout_count && loads == 1; ++i) {
                int load = circuit.fanout[record.fanout_begin + i];
                if (!(circuit.nodes[load].kind == Kind::Capture && circuit.fanout_slot[record.fanout_begin + i] == SlotState))
                    only = load;
            }
            if (only >= 0 && circuit.nodes[only].kind == Kind::Port && stem[only] >= 0)
                for (int value = 0; value < 2; ++value) unite(parent, stem[node] + value, stem[only] + value);
        }
    }
    for (int id = 0; id < size(); ++id) {
        faults[id].representative = find(parent, id);
        if (faults[id].representative == id) representatives.push_back(id);
    }
    state.assign(faults.size(), FaultClass::Undetected);
    pattern.assign(faults.size(), -1);
    cause.assign(faults.size(), "");
}

const std::string& FaultList::pin_name(const Fault& fault) const {
    if (fault.slot < 0) return circuit_.nodes[fault.node].pin;
    return circuit_.fanin_pin(fault.node, fault.slot);
}

}  // namespace atpg
