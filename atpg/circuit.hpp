// Capture model of a flat netlist
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "logic.hpp"

namespace atpg {

enum class Kind : uint8_t { Input, Output, Tie, Constant, Gate, State, Capture, Unknown, MemorySink, Port };

// Capture inputs, in the order written by the front end
constexpr int SlotData = 0;
constexpr int SlotScanData = 1;
constexpr int SlotScanEnable = 2;
constexpr int SlotClock = 3;
constexpr int SlotReset = 4;
constexpr int SlotState = 5;

enum class Role : uint8_t { Free, Clock, Reset, ScanEnable, ScanIn, Constant };

struct Node {
    Kind kind = Kind::Gate;
    int function = -1;
    int scope = 0;
    int unit = 0;
    bool clock = false;
    uint32_t fanin_begin = 0;
    uint32_t fanin_count = 0;
    uint32_t fanout_begin = 0;
    uint32_t fanout_count = 0;
    int level = 0;
    std::string instance;
    std::string pin;
};

struct InputPort {
    int node;
    Role role;
    int value;
    std::string name;
};

struct OutputPort {
    int node;
    int chain;
    std::string name;
};

struct Chain {
    int index;
    std::vector<int> captures;
};

class Circuit {
public:
    explicit Circuit(const std::string& path);

    int size() const { return static_cast<int>(nodes.size()); }
    int fanin_of(int node, int slot) const { return fanin[nodes[node].fanin_begin + slot]; }
    const std::string& fanin_pin(int node, int slot) const { return pins[nodes[node].fanin_begin + slot]; }
    bool observation(int node) const { return nodes[node].kind == Kind::Capture || nodes[node].kind == Kind::Output; }
    const Function& function_of(int node) const { return functions[nodes[node].function]; }

    std::string design;
    std::vector<std::string> scopes;
    std::vector<std::string> units;
    std::vector<Function> functions;
    std::vector<Node> nodes;
    std::vector<int> fanin;
    std::vector<std::string> pins;
    std::vector<int> fanout;
    std::vector<uint8_t> fanout_slot;
    std::vector<int> order;
    int levels = 0;
    std::vector<InputPort> inputs;
    std::vector<OutputPort> outputs;
    std::vector<Chain> chains;
    std::vector<int> capture_of_state;
    std::vector<int> chain_of_capture;
    std::vector<int> position_of_capture;
    std::vector<int> scan_out_of_chain;
    int longest_chain = 0;

    // Nodes of the spare cells that the front end found tied and unused
    std::vector<uint8_t> spare;

private:
    void connect();
};

}  // namespace atpg
