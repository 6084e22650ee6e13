// Loads that write an SRAM word and read it back

#include "memory_search.hpp"

#include <algorithm>

namespace atpg {

namespace {

constexpr int MostFrames = 4;

}  // namespace

MemorySearch::MemorySearch(const Circuit& circuit, const Protocol& protocol, const Analysis& analysis,
                           const Memories& memories)
    : circuit_(circuit), protocol_(protocol), analysis_(analysis), memories_(memories) {
    mark_.assign(MostFrames, std::vector<uint32_t>(circuit.size(), 0));
    rails_.assign(MostFrames, std::vector<Rails>(circuit.size(), Rails{0, 0}));
    input_mark_.assign(circuit.size(), 0);
    input_variable_.assign(circuit.size(), 0);
}

// The frames up to the read are unrolled as one instance, and A_BIST_EN's cones up to the last pulse: a flop's
// value in frame f is its capture function over frame f - 1, the inputs hold their values, and SRAM outputs
// are unknown (two rails a net) because no word has been read yet. Constants of the core capture are folded in.
bool MemorySearch::run(int index, int writes, int flip, int pulses, Random& random, int conflicts, Cube& cube) {
    const Circuit& circuit = circuit_;
    const Macro& macro = memories_.macros[index];
    const std::vector<uint8_t>& base = analysis_.base(CaptureCore);
    int frames = std::min(std::max(pulses, writes + 1), MostFrames);
    uint32_t epoch = ++epoch_;

    // Collect the cones of the macro's pins in every frame, back through the flops to the load
    std::vector<int> slots{macro.clock,      macro.enable,     macro.write,      macro.read,    macro.select,
                           macro.bist_clock, macro.bist_enable, macro.bist_write, macro.bist_read};
    for (const std::vector<int>* bus : {&macro.address, &macro.bist_address, &macro.data, &macro.bist_data,
                                        &macro.mask, &macro.bist_mask})
        slots.insert(slots.end(), bus->begin(), bus->end());
    std::vector<std::vector<int>> members(frames);
    std::vector<std::vector<int>> stacks(frames);
    auto need = [&](int frame, int node) {
        if (mark_[frame][node] == epoch) return;
        mark_[frame][node] = epoch;
        stacks[frame].push_back(node);
    };
    for (int frame = 0; frame <= writes; ++frame)
        for (int slot : slots) need(frame, circuit.fanin_of(macro.sink, slot));
    for (int frame = 0; frame < frames; ++frame)
        for (const Macro& other : memories_.macros) need(frame, circuit.fanin_of(other.sink, other.select));
    for (int frame = frames - 1; frame >= 0; --frame) {
        while (!stacks[frame].empty()) {
            int node = stacks[frame].back();
            stacks[frame].pop_back();
            members[frame].push_back(node);
            const Node& record = circuit.nodes[node];
            if (base[node] != Unknown || record.kind == Kind::Input || record.kind == Kind::Unknown) continue;
            if (record.kind == Kind::State) {
                if (frame > 0) need(frame - 1, circuit.capture_of_state[node]);
                continue;
            }
            for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                need(frame, circuit.fanin[record.fanin_begin + slot]);
        }
    }

    // Encode the frames in order
    CaDiCaL::Solver solver;
    Encoder encoder(solver);
    std::vector<std::pair<int, int>> free;
    auto variable = [&](int node) {
        if (input_mark_[node] != epoch) {
            input_mark_[node] = epoch;
            input_variable_[node] = encoder.fresh();
            free.emplace_back(node, input_variable_[node]);
        }
        return Rails{input_variable_[node], -input_variable_[node]};
    };
    Rails inputs[8];
    for (int frame = 0; frame < frames; ++frame) {
        std::vector<int>& list = members[frame];
        std::sort(list.begin(), list.end(), [&](int a, int b) {
            int la = circuit.nodes[a].level;
            int lb = circuit.nodes[b].level;
            return la != lb ? la < lb : a < b;
        });
        std::vector<Rails>& rails = rails_[frame];
        for (int node : list) {
            const Node& record = circuit.nodes[node];
            if (base[node] != Unknown) {
                rails[node] = Encoder::constant(base[node]);
                continue;
            }
            switch (record.kind) {
                case Kind::Input:
                    rails[node] = protocol_.slot_of_node[node] >= 0 ? variable(node) : Encoder::constant(Unknown);
                    break;
                case Kind::State:
                    rails[node] = frame == 0 ? variable(node) : rails_[frame - 1][circuit.capture_of_state[node]];
                    break;
                case Kind::Port:
                case Kind::Output: rails[node] = rails[circuit.fanin_of(node, 0)]; break;
                case Kind::Gate:
                case Kind::Capture:
                    for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                        inputs[slot] = rails[circuit.fanin[record.fanin_begin + slot]];
                    rails[node] = encoder.evaluate(circuit.functions[record.function], inputs);
                    break;
                default: rails[node] = Encoder::constant(Unknown);
            }
        }
    }

    // Pins as the macro sees them after its BIST selection
    auto pin = [&](int frame, int functional, int bist) {
        const std::vector<Rails>& rails = rails_[frame];
        Rails select = rails[circuit.fanin_of(macro.sink, macro.select)];
        Rails a = rails[circuit.fanin_of(macro.sink, functional)];
        Rails b = rails[circuit.fanin_of(macro.sink, bist)];
        int one = encoder.disjunction(encoder.disjunction(encoder.conjunction(select.zero, a.one),
                                                          encoder.conjunction(select.one, b.one)),
                                      encoder.conjunction(a.one, b.one));
        int zero = encoder.disjunction(encoder.disjunction(encoder.conjunction(select.zero, a.zero),
                                                           encoder.conjunction(select.one, b.zero)),
                                       encoder.conjunction(a.zero, b.zero));
        return Rails{one, zero};
    };
    auto require = [&](Rails rails, int value) { encoder.clause({value ? rails.one : rails.zero}); };
    auto equal = [&](Rails a, Rails b) {
        return encoder.disjunction(encoder.conjunction(a.one, b.one), encoder.conjunction(a.zero, b.zero));
    };
    auto opposite = [&](Rails a, Rails b) {
        return encoder.disjunction(encoder.conjunction(a.one, b.zero), encoder.conjunction(a.zero, b.one));
    };

    // Hold every A_BIST_EN at 0 from before the last shift edge, when each flop holds the next position's load
    std::vector<Rails> shift(memories_.select_cone.size());
    for (size_t i = 0; i < shift.size(); ++i) {
        int node = memories_.select_cone[i];
        const Node& record = circuit.nodes[node];
        if (record.kind == Kind::State) {
            int source = memories_.shift_source[node];
            shift[i] = source >= 0 ? variable(source) : Encoder::constant(Unknown);
        } else if (record.kind == Kind::Input) {
            shift[i] = Encoder::constant(Unknown);
            for (const InputPort& port : circuit.inputs)
                if (port.node == node) shift[i] = Encoder::constant(protocol_.input_value(ShiftCycle, port));
        } else if (record.kind == Kind::Unknown) {
            shift[i] = Encoder::constant(Unknown);
        } else if (record.kind == Kind::Port || record.kind == Kind::Output) {
            shift[i] = shift[memories_.cone_index[circuit.fanin_of(node, 0)]];
        } else {
            for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                inputs[slot] = shift[memories_.cone_index[circuit.fanin[record.fanin_begin + slot]]];
            shift[i] = encoder.evaluate(circuit.functions[record.function], inputs);
        }
    }
    for (const Macro& other : memories_.macros) {
        int select = circuit.fanin_of(other.sink, other.select);
        require(shift[memories_.cone_index[select]], 0);
        for (int frame = 0; frame < frames; ++frame) require(rails_[frame][select], 0);
    }

    // Write in the first frames, then read the first address
    size_t width = macro.data.size();
    std::vector<Rails> first_address;
    for (size_t bit = 0; bit < macro.address.size(); ++bit)
        first_address.push_back(pin(0, macro.address[bit], macro.bist_address[bit]));
    std::vector<int> data_literals;
    for (int frame = 0; frame < writes; ++frame) {
        require(pin(frame, macro.clock, macro.bist_clock), 1);
        require(pin(frame, macro.enable, macro.bist_enable), 1);
        require(pin(frame, macro.write, macro.bist_write), 1);
        for (size_t bit = 0; bit < macro.address.size(); ++bit) {
            Rails address = pin(frame, macro.address[bit], macro.bist_address[bit]);
            if (frame == 0) encoder.clause({address.one, address.zero});
            else if (static_cast<int>(bit) == flip) encoder.clause({opposite(address, first_address[bit])});
            else encoder.clause({equal(address, first_address[bit])});
        }
        for (size_t bit = 0; bit < width; ++bit) {
            require(pin(frame, macro.mask[bit], macro.bist_mask[bit]), 1);
            Rails data = pin(frame, macro.data[bit], macro.bist_data[bit]);
            encoder.clause({data.one, data.zero});
            data_literals.push_back(random.below(2) ? data.one : data.zero);
        }
    }
    int read = writes;
    require(pin(read, macro.clock, macro.bist_clock), 1);
    require(pin(read, macro.enable, macro.bist_enable), 1);
    require(pin(read, macro.write, macro.bist_write), 0);
    require(pin(read, macro.read, macro.bist_read), 1);
    for (size_t bit = 0; bit < macro.address.size(); ++bit)
        encoder.clause({equal(pin(read, macro.address[bit], macro.bist_address[bit]), first_address[bit])});

    // Prefer random words and a random load, so that repeated runs write both values on every bit
    for (const auto& [node, literal] : free) solver.phase(random.below(2) ? literal : -literal);
    for (int literal : data_literals) solver.assume(literal);
    solver.limit("conflicts", conflicts);
    int outcome = solver.solve();
    if (outcome == 20) {
        solver.limit("conflicts", conflicts);
        outcome = solver.solve();
    }
    if (outcome != 10) return false;
    cube.values.clear();
    for (const auto& [node, literal] : free)
        cube.values.push_back({protocol_.slot_of_node[node], static_cast<uint8_t>(solver.val(literal) > 0)});
    return true;
}

}  // namespace atpg
