// SRAM macros across the pulses of a capture

#include "memory.hpp"

#include <algorithm>
#include <map>
#include <stdexcept>

namespace atpg {

namespace {

uint8_t merge(uint8_t a, uint8_t b) { return a == b ? a : Unknown; }

void put(Word3& word, int lane, uint8_t value) {
    uint64_t bit = 1ULL << lane;
    word.one &= ~bit;
    word.zero &= ~bit;
    if (value == One) word.one |= bit;
    if (value == Zero) word.zero |= bit;
}

void bus(std::vector<int>& slots, int index, int slot) {
    if (static_cast<int>(slots.size()) <= index) slots.resize(index + 1, -1);
    slots[index] = slot;
}

}  // namespace

Memories::Memories(const Circuit& circuit) : circuit_(circuit) {
    macro_of_sink.assign(circuit.size(), -1);
    macro_of_output.assign(circuit.size(), -1);
    bit_of_output.assign(circuit.size(), -1);
    std::map<std::pair<int, std::string>, int> by_name;
    for (int node = 0; node < circuit.size(); ++node) {
        const Node& record = circuit.nodes[node];
        if (record.kind != Kind::MemorySink) continue;
        Macro macro;
        macro.name = circuit.scopes[record.scope] + "/" + record.instance;
        macro.sink = node;
        for (uint32_t slot = 0; slot < record.fanin_count; ++slot) {
            const std::string& pin = circuit.fanin_pin(node, static_cast<int>(slot));
            std::string base = pin.substr(0, pin.find('['));
            int index = pin.find('[') == std::string::npos ? 0 : std::stoi(pin.substr(pin.find('[') + 1));
            int at = static_cast<int>(slot);
            if (base == "A_CLK") macro.clock = at;
            else if (base == "A_MEN") macro.enable = at;
            else if (base == "A_WEN") macro.write = at;
            else if (base == "A_REN") macro.read = at;
            else if (base == "A_BIST_EN") macro.select = at;
            else if (base == "A_BIST_CLK") macro.bist_clock = at;
            else if (base == "A_BIST_MEN") macro.bist_enable = at;
            else if (base == "A_BIST_WEN") macro.bist_write = at;
            else if (base == "A_BIST_REN") macro.bist_read = at;
            else if (base == "A_ADDR") bus(macro.address, index, at);
            else if (base == "A_DIN") bus(macro.data, index, at);
            else if (base == "A_BM") bus(macro.mask, index, at);
            else if (base == "A_BIST_ADDR") bus(macro.bist_address, index, at);
            else if (base == "A_BIST_DIN") bus(macro.bist_data, index, at);
            else if (base == "A_BIST_BM") bus(macro.bist_mask, index, at);
            else if (base != "A_DLY") throw std::runtime_error("SRAM " + macro.name + " has an unknown pin " + pin);
        }
        bool complete = macro.clock >= 0 && macro.enable >= 0 && macro.write >= 0 && macro.read >= 0 &&
                        macro.select >= 0 && macro.bist_clock >= 0 && macro.bist_enable >= 0 &&
                        macro.bist_write >= 0 && macro.bist_read >= 0 && !macro.address.empty() &&
                        macro.address.size() == macro.bist_address.size() && macro.data.size() == macro.mask.size() &&
                        macro.data.size() == macro.bist_data.size() && macro.data.size() == macro.bist_mask.size();
        for (const std::vector<int>* slots : {&macro.address, &macro.data, &macro.mask, &macro.bist_address,
                                              &macro.bist_data, &macro.bist_mask})
            complete = complete && std::find(slots->begin(), slots->end(), -1) == slots->end();
        if (!complete) throw std::runtime_error("SRAM " + macro.name + " lacks a pin of the single-port BIST macro");
        macro.outputs.assign(macro.data.size(), -1);
        by_name[{record.scope, record.instance}] = size();
        macro_of_sink[node] = size();
        macros.push_back(std::move(macro));
    }
    for (int node = 0; node < circuit.size(); ++node) {
        const Node& record = circuit.nodes[node];
        if (record.kind != Kind::Unknown || record.pin.rfind("A_DOUT[", 0) != 0) continue;
        auto found = by_name.find({record.scope, record.instance});
        if (found == by_name.end()) continue;
        int bit = std::stoi(record.pin.substr(7));
        Macro& macro = macros[found->second];
        if (bit < 0 || bit >= static_cast<int>(macro.outputs.size()))
            throw std::runtime_error("SRAM " + macro.name + " has output " + record.pin + " beyond its width");
        macro.outputs[bit] = node;
        macro_of_output[node] = found->second;
        bit_of_output[node] = bit;
    }

    // Collect the A_BIST_EN cones
    cone_index.assign(circuit.size(), -1);
    std::vector<int> stack;
    for (const Macro& macro : macros) stack.push_back(circuit.fanin_of(macro.sink, macro.select));
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        if (cone_index[node] >= 0) continue;
        cone_index[node] = 0;
        select_cone.push_back(node);
        Kind kind = circuit.nodes[node].kind;
        if (kind == Kind::State || kind == Kind::Input || kind == Kind::Unknown) continue;
        for (uint32_t slot = 0; slot < circuit.nodes[node].fanin_count; ++slot)
            stack.push_back(circuit.fanin_of(node, static_cast<int>(slot)));
    }
    std::sort(select_cone.begin(), select_cone.end(), [&](int a, int b) {
        int la = circuit.nodes[a].level;
        int lb = circuit.nodes[b].level;
        return la != lb ? la < lb : a < b;
    });
    for (size_t i = 0; i < select_cone.size(); ++i) cone_index[select_cone[i]] = static_cast<int>(i);

    // Link each flop to the next position of its chain
    shift_source.assign(circuit.size(), -1);
    for (const Chain& chain : circuit.chains)
        for (size_t p = 0; p + 1 < chain.captures.size(); ++p)
            shift_source[circuit.fanin_of(chain.captures[p], SlotState)] =
                circuit.fanin_of(chain.captures[p + 1], SlotState);
}

MacroState Memories::initial(int macro) const {
    MacroState state;
    state.output.assign(macros[macro].data.size(), Word3{0, 0});
    return state;
}

// The kit's model: on a clock edge with A_MEN high, A_WEN writes A_DIN through the bit mask A_BM, and A_REN
// loads A_DOUT with the word read, or with the word just written when both are high. A_BIST_EN selects the
// A_BIST_ pins. A_DOUT holds otherwise.
void Memories::pulse(int index, MacroState& state, const std::vector<Word3>& pins) const {
    const Macro& macro = macros[index];
    size_t width = macro.data.size();
    size_t bits = macro.address.size();
    MacroState::Write written;
    written.data.assign(width, Word3{0, 0});
    std::vector<Word3> output = state.output;
    for (int lane = 0; lane < 64; ++lane) {
        if ((state.blocked >> lane) & 1) {
            for (size_t bit = 0; bit < width; ++bit) put(output[bit], lane, Unknown);
            continue;
        }
        uint8_t select = word_bit(pins[macro.select], lane);
        auto pick = [&](int functional, int bist) {
            uint8_t a = word_bit(pins[functional], lane);
            uint8_t b = word_bit(pins[bist], lane);
            return select == One ? b : select == Zero ? a : merge(a, b);
        };

        // Enumerate the binary cases that the control pins allow
        uint8_t control[4] = {pick(macro.clock, macro.bist_clock), pick(macro.enable, macro.bist_enable),
                              pick(macro.write, macro.bist_write), pick(macro.read, macro.bist_read)};
        bool can_write = false;
        bool must_write = true;
        bool hold = false;
        bool through = false;
        bool read = false;
        for (int code = 0; code < 16; ++code) {
            bool fits = true;
            for (int i = 0; i < 4; ++i)
                if (control[i] != Unknown && control[i] != ((code >> i) & 1)) fits = false;
            if (!fits) continue;
            bool clock = code & 1;
            bool enable = code & 2;
            bool write = code & 4;
            bool reading = code & 8;
            bool writes = clock && enable && write;
            can_write = can_write || writes;
            must_write = must_write && writes;
            if (writes && reading) through = true;
            else if (clock && enable && !write && reading) read = true;
            else hold = true;
        }
        if (!can_write && !through && !read) continue;

        // Find the address and the word it holds
        bool known = true;
        uint32_t address = 0;
        for (size_t bit = 0; bit < bits; ++bit) {
            uint8_t value = pick(macro.address[bit], macro.bist_address[bit]);
            if (value == Unknown) known = false;
            if (value == One) address |= 1u << bit;
        }
        const MacroState::Write* source = nullptr;
        if (known)
            for (auto it = state.writes.rbegin(); it != state.writes.rend(); ++it) {
                if ((it->forget >> lane) & 1) break;
                if (((it->lanes >> lane) & 1) && it->address[lane] == address) {
                    source = &*it;
                    break;
                }
            }

        for (size_t bit = 0; bit < width; ++bit) {
            uint8_t old = source ? word_bit(source->data[bit], lane) : Unknown;
            uint8_t data = pick(macro.data[bit], macro.bist_data[bit]);
            uint8_t mask = pick(macro.mask[bit], macro.bist_mask[bit]);
            uint8_t fresh = mask == One ? data : mask == Zero ? old : merge(old, data);
            uint8_t held = word_bit(state.output[bit], lane);
            uint8_t next = Unknown;
            bool first = true;
            auto join = [&](uint8_t value) {
                next = first ? value : merge(next, value);
                first = false;
            };
            if (hold) join(held);
            if (through) join(fresh);
            if (read) join(old);
            put(output[bit], lane, next);
            put(written.data[bit], lane, must_write ? fresh : merge(old, fresh));
        }
        if (can_write && known) {
            written.lanes |= 1ULL << lane;
            written.address[lane] = address;
        } else if (can_write) {
            written.forget |= 1ULL << lane;
        }
    }
    state.output.swap(output);
    if (written.lanes || written.forget) state.writes.push_back(std::move(written));
}

}  // namespace atpg
