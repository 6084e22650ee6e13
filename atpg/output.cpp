// Pattern, fault and summary files

#include "output.hpp"

#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>

#include "frames.hpp"
#include "memory.hpp"
#include "simulator.hpp"

namespace atpg {

namespace {

std::string quoted(const std::string& text) {
    std::string result = "\"";
    for (char c : text) {
        if (c == '"' || c == '\\') result += '\\';
        result += c;
    }
    return result + "\"";
}

char symbol(uint8_t value) { return value == One ? '1' : value == Zero ? '0' : 'X'; }

std::ofstream open(const std::string& path) {
    std::ofstream file(path);
    if (!file) throw std::runtime_error("cannot write " + path);
    return file;
}

std::string chain_port(const Circuit& circuit, bool input, int chain) {
    if (input) {
        for (const InputPort& port : circuit.inputs)
            if (port.role == Role::ScanIn && port.value == chain) return port.name;
        throw std::runtime_error("chain " + std::to_string(chain) + " has no scan_in port");
    }
    for (const OutputPort& port : circuit.outputs)
        if (port.chain == chain) return port.name;
    throw std::runtime_error("chain " + std::to_string(chain) + " has no scan_out port");
}

std::string string_list(const std::vector<std::string>& items) {
    std::string text = "[";
    for (size_t i = 0; i < items.size(); ++i) text += (i ? ", " : "") + quoted(items[i]);
    return text + "]";
}

}  // namespace

void write_patterns(const std::string& path, const Circuit& circuit, const Protocol& protocol,
                    const ChainTest& chain_test, const PatternSet& patterns, const Options& options) {
    std::ofstream file = open(path);

    // Write the header
    std::ostringstream header;
    header << "{\"format\": \"mrr-atpg-patterns 1\", \"design\": " << quoted(circuit.design)
           << ", \"seed\": " << options.seed << ", \"threads\": " << options.threads
           << ", \"shift_cycles\": " << circuit.longest_chain << ", \"chains\": [";
    for (size_t c = 0; c < circuit.chains.size(); ++c) {
        header << (c ? ", " : "") << "{\"index\": " << c << ", \"scan_in\": " << quoted(chain_port(circuit, true, c))
               << ", \"scan_out\": " << quoted(chain_port(circuit, false, c))
               << ", \"length\": " << circuit.chains[c].captures.size() << "}";
    }
    header << "], \"constants\": {";
    bool first = true;
    for (const InputPort& port : circuit.inputs) {
        if (port.role != Role::Constant) continue;
        header << (first ? "" : ", ") << quoted(port.name) << ": " << port.value;
        first = false;
    }
    std::vector<std::string> inputs;
    for (int slot = 0; slot < protocol.free_inputs; ++slot) {
        for (const InputPort& port : circuit.inputs)
            if (port.node == protocol.slots[slot]) inputs.push_back(port.name);
    }
    std::vector<std::string> outputs;
    for (const OutputPort& port : circuit.outputs) outputs.push_back(port.name);
    header << "}, \"inputs\": " << string_list(inputs) << ", \"outputs\": " << string_list(outputs) << "}";
    file << header.str() << "\n";

    // Write the chain test
    for (int pattern = 0; pattern < 2; ++pattern) {
        std::vector<std::string> loads;
        for (const std::vector<uint8_t>& chain : chain_test.load(pattern)) {
            std::string text;
            for (uint8_t bit : chain) text += symbol(bit);
            loads.push_back(text);
        }
        file << "{\"index\": " << pattern << ", \"kind\": \"chain\", \"load\": " << string_list(loads)
             << ", \"inputs\": \"\", \"outputs\": \"\", \"unload\": " << string_list(loads) << "}\n";
    }

    // Simulate the capture patterns again for their expected values
    Simulator simulator(circuit, protocol);
    Memories memories(circuit);
    Frames frames(circuit, protocol, simulator, memories, 1);
    Frames::Run run;
    std::vector<Word3> slot_words;
    std::vector<Word3> good;
    int begin = 0;
    while (begin < patterns.size()) {
        int kind = patterns.patterns[begin].kind;
        int pulses = patterns.patterns[begin].pulses;
        std::vector<const Pattern*> block;
        int end = begin;
        while (end < patterns.size() && block.size() < 64 && patterns.patterns[end].kind == kind &&
               patterns.patterns[end].pulses == pulses)
            block.push_back(&patterns.patterns[end++]);
        patterns.words(block, slot_words);
        if (pulses > 1) {
            frames.good(slot_words, pulses, ~0ULL, run);
            good = run.values.back();
        } else {
            simulator.good(kind, slot_words, good);
        }

        // Outputs are compared before the pulse, so a reset capture shows them with the resets still high, and
        // a capture of several pulses shows them before the first. No detection is credited to a reset capture's.
        std::vector<Word3> before;
        if (kind == CaptureReset) simulator.good(BeforePulse, slot_words, before);
        const std::vector<Word3>& compared = kind == CaptureReset ? before : pulses > 1 ? run.values.front() : good;
        for (size_t bit = 0; bit < block.size(); ++bit) {
            const Pattern& pattern = *block[bit];
            std::vector<std::string> loads;
            std::vector<std::string> unloads;
            for (const Chain& chain : circuit.chains) {
                std::string load;
                std::string unload;
                for (int capture : chain.captures) {
                    load += symbol(pattern.get(protocol.slot_of_node[circuit.fanin_of(capture, SlotState)]));
                    unload += symbol(word_bit(good[capture], static_cast<int>(bit)));
                }
                loads.push_back(load);
                unloads.push_back(unload);
            }
            std::string input_text;
            for (int slot = 0; slot < protocol.free_inputs; ++slot) input_text += symbol(pattern.get(slot));
            std::string output_text;
            for (const OutputPort& port : circuit.outputs)
                output_text += symbol(word_bit(compared[port.node], static_cast<int>(bit)));
            file << "{\"index\": " << 2 + begin + static_cast<int>(bit) << ", \"kind\": " << quoted(Protocol::name(kind));
            if (pulses > 1) file << ", \"captures\": " << pulses;
            file << ", \"load\": " << string_list(loads) << ", \"inputs\": " << quoted(input_text)
                 << ", \"outputs\": " << quoted(output_text) << ", \"unload\": " << string_list(unloads) << "}\n";
        }
        begin = end;
    }
    if (!file) throw std::runtime_error("cannot write " + path);
}

void write_faults(const std::string& path, const Circuit& circuit, const FaultList& faults) {
    std::ofstream file = open(path);
    file << "id\tscope\tinstance\tpin\tstuck\tclass\tpattern\trepresentative\n";
    for (int id = 0; id < faults.size(); ++id) {
        const Fault& fault = faults.faults[id];
        const Node& record = circuit.nodes[fault.node];
        FaultClass state = faults.state[id];
        std::string pattern = "-";
        if (state == FaultClass::DetectedSimulation) pattern = std::to_string(2 + faults.pattern[id]);
        if (state == FaultClass::DetectedChain) pattern = std::to_string(faults.pattern[id]);
        file << id << '\t' << circuit.scopes[record.scope] << '\t' << record.instance << '\t' << faults.pin_name(fault)
             << '\t' << static_cast<int>(fault.stuck) << '\t' << class_name(state) << '\t' << pattern << '\t'
             << fault.representative << '\n';
    }
    if (!file) throw std::runtime_error("cannot write " + path);
}

void write_details(const std::string& path, const Circuit& circuit, const FaultList& faults) {
    std::ofstream file = open(path);
    file << "id\tunit\tcause\n";
    for (int id = 0; id < faults.size(); ++id) {
        const Node& record = circuit.nodes[faults.faults[id].node];
        file << id << '\t' << circuit.units[record.unit] << '\t' << (faults.cause[id].empty() ? "-" : faults.cause[id])
             << '\n';
    }
    if (!file) throw std::runtime_error("cannot write " + path);
}

void write_summary(const std::string& path, const Circuit& circuit, const FaultList& faults,
                   const PatternSet& patterns, const Generator& generator, const Options& options, double seconds) {
    std::map<std::string, long> uncollapsed;
    std::map<std::string, long> collapsed;
    for (int id = 0; id < faults.size(); ++id) {
        ++uncollapsed[class_name(faults.state[id])];
        if (faults.faults[id].representative == id) ++collapsed[class_name(faults.state[id])];
    }
    std::map<std::string, long> kinds;
    for (const Pattern& pattern : patterns.patterns) ++kinds[Protocol::name(pattern.kind)];
    long length = circuit.longest_chain;
    long captures = patterns.size();
    long pulses = 0;
    std::map<std::string, long> several;
    for (const Pattern& pattern : patterns.patterns) {
        pulses += pattern.pulses;
        if (pattern.pulses > 1) ++several[std::to_string(pattern.pulses)];
    }
    long cycles = (2 + captures) * length + pulses + length;

    std::ofstream file = open(path);
    auto counts = [&](const std::map<std::string, long>& table) {
        std::string text = "{";
        bool first = true;
        for (const auto& [name, count] : table) {
            text += (first ? "" : ", ") + quoted(name) + ": " + std::to_string(count);
            first = false;
        }
        return text + "}";
    };
    file << "{\n  \"design\": " << quoted(circuit.design) << ",\n  \"seed\": " << options.seed
         << ",\n  \"threads\": " << options.threads << ",\n  \"faults\": " << faults.size()
         << ",\n  \"collapsed\": " << faults.representatives.size() << ",\n  \"classes\": " << counts(uncollapsed)
         << ",\n  \"collapsed_classes\": " << counts(collapsed) << ",\n  \"patterns\": " << 2 + captures
         << ",\n  \"pattern_kinds\": " << counts(kinds) << ",\n  \"several_pulses\": " << counts(several)
         << ",\n  \"chains\": " << circuit.chains.size()
         << ",\n  \"longest_chain\": " << length << ",\n  \"tester_cycles\": " << cycles
         << ",\n  \"test_time_ms\": " << cycles * 40e-6 << ",\n  \"unconfirmed\": " << generator.confirmations_failed
         << ",\n  \"seconds\": " << seconds << ",\n  \"steps\": [";
    for (size_t i = 0; i < generator.timings.size(); ++i) {
        const Timing& timing = generator.timings[i];
        file << (i ? ",\n    " : "\n    ") << "{\"step\": " << quoted(timing.step) << ", \"seconds\": " << timing.seconds
             << ", \"note\": " << quoted(timing.note) << "}";
    }
    file << "\n  ]\n}\n";
    if (!file) throw std::runtime_error("cannot write " + path);
}

}  // namespace atpg
