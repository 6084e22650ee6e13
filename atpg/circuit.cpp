// Capture model of a flat netlist

#include "circuit.hpp"

#include <algorithm>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace atpg {

namespace {

Kind kind_from(const std::string& text, int line) {
    if (text == "pi") return Kind::Input;
    if (text == "po") return Kind::Output;
    if (text == "tie") return Kind::Tie;
    if (text == "const") return Kind::Constant;
    if (text == "gate") return Kind::Gate;
    if (text == "ppi") return Kind::State;
    if (text == "cap") return Kind::Capture;
    if (text == "xsrc") return Kind::Unknown;
    if (text == "msink") return Kind::MemorySink;
    if (text == "port") return Kind::Port;
    throw std::runtime_error("model line " + std::to_string(line) + ": unknown node kind " + text);
}

}  // namespace

Circuit::Circuit(const std::string& path) {
    std::ifstream file(path);
    if (!file) throw std::runtime_error("cannot read model " + path);
    std::string line;
    int number = 0;
    auto fail = [&](const std::string& message) {
        throw std::runtime_error(path + ":" + std::to_string(number) + ": " + message);
    };
    auto next = [&](std::istringstream& stream) {
        std::string token;
        if (!(stream >> token)) fail("line ends early");
        return token;
    };

    std::getline(file, line);
    ++number;
    if (line != "mrr-atpg-model 1") fail("not a model file");
    int node_count = -1;
    std::vector<int> spares;
    while (std::getline(file, line)) {
        ++number;
        if (line.empty()) continue;
        std::istringstream stream(line);
        std::string keyword = next(stream);
        if (keyword == "design") {
            design = next(stream);
        } else if (keyword == "scopes" || keyword == "units") {
            int count = std::stoi(next(stream));
            auto& target = keyword == "scopes" ? scopes : units;
            for (int i = 0; i < count; ++i) target.push_back(next(stream));
        } else if (keyword == "function") {
            std::string name = next(stream);
            int inputs = std::stoi(next(stream));
            int length = std::stoi(next(stream));
            std::vector<std::string> program;
            for (int i = 0; i < length; ++i) program.push_back(next(stream));
            functions.emplace_back(name, inputs, program);
        } else if (keyword == "nodes") {
            node_count = std::stoi(next(stream));
            nodes.reserve(node_count);
            for (int index = 0; index < node_count; ++index) {
                if (!std::getline(file, line)) fail("model ends inside the node list");
                ++number;
                std::istringstream fields(line);
                Node node;
                node.kind = kind_from(next(fields), number);
                std::string function = next(fields);
                node.function = function == "-" ? -1 : std::stoi(function);
                node.scope = std::stoi(next(fields));
                node.unit = std::stoi(next(fields));
                node.instance = next(fields);
                node.pin = next(fields);
                node.clock = next(fields) == "1";
                int count = std::stoi(next(fields));
                node.fanin_begin = static_cast<uint32_t>(fanin.size());
                node.fanin_count = static_cast<uint32_t>(count);
                for (int i = 0; i < count; ++i) {
                    fanin.push_back(std::stoi(next(fields)));
                    pins.push_back(next(fields));
                }
                if (node.function >= static_cast<int>(functions.size())) fail("unknown function");
                if (node.function >= 0 && node.kind != Kind::MemorySink && node.kind != Kind::Port &&
                    node.kind != Kind::Output && functions[node.function].inputs() != count)
                    fail("function " + functions[node.function].name() + " takes " +
                         std::to_string(functions[node.function].inputs()) + " inputs, node has " +
                         std::to_string(count));
                nodes.push_back(std::move(node));
            }
        } else if (keyword == "input") {
            InputPort port{std::stoi(next(stream)), Role::Free, 0, ""};
            std::string role = next(stream);
            port.name = next(stream);
            if (role == "free") {
                port.role = Role::Free;
            } else if (role == "clock:core" || role == "clock:apb") {
                port.role = Role::Clock;
                port.value = role == "clock:core" ? 0 : 1;
            } else if (role == "reset") {
                port.role = Role::Reset;
            } else if (role == "scan_enable") {
                port.role = Role::ScanEnable;
            } else if (role.rfind("scan_in:", 0) == 0) {
                port.role = Role::ScanIn;
                port.value = std::stoi(role.substr(8));
            } else if (role == "const:0" || role == "const:1") {
                port.role = Role::Constant;
                port.value = role == "const:1" ? 1 : 0;
            } else {
                fail("unknown input role " + role);
            }
            inputs.push_back(port);
        } else if (keyword == "output") {
            OutputPort port{std::stoi(next(stream)), -1, ""};
            std::string role = next(stream);
            port.name = next(stream);
            if (role.rfind("scan_out:", 0) == 0) port.chain = std::stoi(role.substr(9));
            else if (role != "compare") fail("unknown output role " + role);
            outputs.push_back(port);
        } else if (keyword == "chain") {
            Chain chain;
            chain.index = std::stoi(next(stream));
            int length = std::stoi(next(stream));
            for (int i = 0; i < length; ++i) chain.captures.push_back(std::stoi(next(stream)));
            chains.push_back(std::move(chain));
        } else if (keyword == "spare") {
            int count = std::stoi(next(stream));
            for (int i = 0; i < count; ++i) spares.push_back(std::stoi(next(stream)));
        } else {
            fail("unknown keyword " + keyword);
        }
    }
    if (node_count < 0) throw std::runtime_error(path + ": no node list");
    for (int source : fanin)
        if (source < 0 || source >= size()) throw std::runtime_error(path + ": node reference out of range");
    spare.assign(nodes.size(), 0);
    for (int node : spares) {
        if (node < 0 || node >= size()) throw std::runtime_error(path + ": spare node out of range");
        spare[node] = 1;
    }
    connect();
}

void Circuit::connect() {
    // Build fanout lists
    std::vector<uint32_t> counts(nodes.size(), 0);
    for (int source : fanin) ++counts[source];
    uint32_t total = 0;
    for (size_t i = 0; i < nodes.size(); ++i) {
        nodes[i].fanout_begin = total;
        nodes[i].fanout_count = 0;
        total += counts[i];
    }
    fanout.resize(total);
    fanout_slot.resize(total);
    for (int node = 0; node < size(); ++node) {
        const Node& record = nodes[node];
        for (uint32_t slot = 0; slot < record.fanin_count; ++slot) {
            Node& source = nodes[fanin[record.fanin_begin + slot]];
            uint32_t at = source.fanout_begin + source.fanout_count++;
            fanout[at] = node;
            fanout_slot[at] = static_cast<uint8_t>(std::min<uint32_t>(slot, 255));
        }
    }

    // Levelize, failing on a combinational loop
    std::vector<uint32_t> waiting(nodes.size());
    order.clear();
    order.reserve(nodes.size());
    for (int node = 0; node < size(); ++node) {
        waiting[node] = nodes[node].fanin_count;
        nodes[node].level = 0;
        if (waiting[node] == 0) order.push_back(node);
    }
    for (size_t head = 0; head < order.size(); ++head) {
        int node = order[head];
        const Node& record = nodes[node];
        for (uint32_t i = 0; i < record.fanout_count; ++i) {
            int load = fanout[record.fanout_begin + i];
            nodes[load].level = std::max(nodes[load].level, record.level + 1);
            if (--waiting[load] == 0) order.push_back(load);
        }
    }
    if (order.size() != nodes.size()) {
        for (int node = 0; node < size(); ++node)
            if (waiting[node] != 0)
                throw std::runtime_error("combinational loop through " + nodes[node].instance + " " +
                                         nodes[node].pin + " in " + scopes[nodes[node].scope]);
    }
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return nodes[a].level < nodes[b].level; });
    levels = 0;
    for (const Node& node : nodes) levels = std::max(levels, node.level + 1);

    // Index flops and chains
    capture_of_state.assign(nodes.size(), -1);
    chain_of_capture.assign(nodes.size(), -1);
    position_of_capture.assign(nodes.size(), -1);
    for (int node = 0; node < size(); ++node) {
        if (nodes[node].kind != Kind::Capture) continue;
        if (nodes[node].fanin_count != 6) throw std::runtime_error("flop " + nodes[node].instance + " is not 6 inputs");
        int state = fanin_of(node, SlotState);
        if (nodes[state].kind != Kind::State) throw std::runtime_error("flop " + nodes[node].instance + " has no state");
        capture_of_state[state] = node;
    }
    std::sort(chains.begin(), chains.end(), [](const Chain& a, const Chain& b) { return a.index < b.index; });
    for (size_t c = 0; c < chains.size(); ++c) {
        if (chains[c].index != static_cast<int>(c)) throw std::runtime_error("chains are not numbered 0 to N-1");
        for (size_t p = 0; p < chains[c].captures.size(); ++p) {
            int capture = chains[c].captures[p];
            if (nodes[capture].kind != Kind::Capture) throw std::runtime_error("chain member is not a flop");
            chain_of_capture[capture] = static_cast<int>(c);
            position_of_capture[capture] = static_cast<int>(p);
        }
        longest_chain = std::max(longest_chain, static_cast<int>(chains[c].captures.size()));
    }
    for (int node = 0; node < size(); ++node)
        if (nodes[node].kind == Kind::Capture && chain_of_capture[node] < 0)
            throw std::runtime_error("flop " + nodes[node].instance + " is in no chain");
    scan_out_of_chain.assign(chains.size(), -1);
    for (const OutputPort& port : outputs) {
        if (port.chain < 0) continue;
        if (port.chain >= static_cast<int>(chains.size())) throw std::runtime_error("scan_out without a chain");
        scan_out_of_chain[port.chain] = port.node;
    }
    for (size_t c = 0; c < chains.size(); ++c)
        if (scan_out_of_chain[c] < 0) throw std::runtime_error("chain " + std::to_string(c) + " has no scan_out");
}

}  // namespace atpg
