// Chain test and the faults that it shows

#include "chain_test.hpp"

#include <algorithm>
#include <map>

#include "parallel.hpp"

namespace atpg {

namespace {

constexpr int EffectConstant = 0;
constexpr int EffectStopped = 1;
constexpr int EffectData = 2;
constexpr int EffectOther = 3;

// Cone evaluation gives up beyond this size and leaves the fault to the other classes
constexpr size_t LargestCone = 50000;
constexpr size_t LargestGroup = 256;

// Tail bits enumerated when a flop's D reads its own chain below it
constexpr int LargestTail = 10;

}  // namespace

ChainTest::ChainTest(const Circuit& circuit, const Protocol& protocol, const Analysis& analysis)
    : circuit_(circuit), protocol_(protocol), analysis_(analysis) {
    // Chain loads from PRBS-31 (x^31 + x^28 + 1) seeded with 0x2545f491, chain by chain, position 0 first.
    // An all-ones start would give 27 zeros first and leave a short chain without a 1.
    uint32_t lfsr = 0x2545f491u;
    auto bit = [&lfsr]() {
        uint32_t next = ((lfsr >> 30) ^ (lfsr >> 27)) & 1u;
        lfsr = ((lfsr << 1) | next) & 0x7fffffffu;
        return static_cast<uint8_t>(next);
    };
    for (int pattern = 0; pattern < 2; ++pattern) {
        loads_[pattern].resize(circuit.chains.size());
        for (size_t c = 0; c < circuit.chains.size(); ++c)
            for (size_t p = 0; p < circuit.chains[c].captures.size(); ++p) loads_[pattern][c].push_back(bit());
    }

    // Apply load 0, then load 1 while unloading 0, then the next load
    length_ = circuit.longest_chain;
    cycles_ = 3 * length_;
    blocks_ = static_cast<int>((cycles_ + 63) / 64);
    sequence_.resize(circuit.chains.size());
    for (size_t c = 0; c < circuit.chains.size(); ++c) {
        long n = static_cast<long>(circuit.chains[c].captures.size());
        sequence_[c].assign(cycles_, Unknown);
        for (int segment = 0; segment < 2; ++segment)
            for (long j = length_ - n; j < length_; ++j)
                sequence_[c][segment * length_ + j] = loads_[segment][c][length_ - 1 - j];
    }

    shift_inputs_.assign(circuit.size(), Word3{0, 0});
    for (const InputPort& port : circuit.inputs) {
        uint8_t value = protocol.input_value(ShiftCycle, port);
        shift_inputs_[port.node] = word_constant(value == Protocol::Free ? Zero : value);
    }

    // Packed copies, offset so that cycles before the first shift read as unknown
    offset_ = length_ + 128;
    size_t words = static_cast<size_t>((offset_ + cycles_ + 128) / 64 + 1);
    sequence_one_.assign(circuit.chains.size(), std::vector<uint64_t>(words, 0));
    sequence_zero_.assign(circuit.chains.size(), std::vector<uint64_t>(words, 0));
    for (size_t c = 0; c < circuit.chains.size(); ++c)
        for (long cycle = 0; cycle < cycles_; ++cycle) {
            long at = cycle + offset_;
            if (sequence_[c][cycle] == One) sequence_one_[c][at / 64] |= 1ULL << (at % 64);
            if (sequence_[c][cycle] == Zero) sequence_zero_[c][at / 64] |= 1ULL << (at % 64);
        }
}

uint8_t ChainTest::applied(int chain, long cycle) const {
    if (cycle < 0 || cycle >= cycles_) return Unknown;
    return sequence_[chain][cycle];
}

Word3 ChainTest::state_word(int chain, int position, int block) const {
    // Position q holds, before the shift edge of cycle t, the bit applied in cycle t - 1 - q
    long start = 64L * block - 1 - position + offset_;
    long index = start / 64;
    int shift = static_cast<int>(start % 64);
    auto window = [&](const std::vector<uint64_t>& bits) {
        uint64_t low = bits[index] >> shift;
        uint64_t high = shift ? bits[index + 1] << (64 - shift) : 0;
        return low | high;
    };
    return Word3{window(sequence_one_[chain]), window(sequence_zero_[chain])};
}

void ChainTest::classify(const FaultList& faults, const std::vector<int>& candidates, int threads,
                         std::vector<ChainVerdict>& verdicts) const {
    verdicts.assign(candidates.size(), ChainVerdict());
    std::vector<Context> contexts(threads);
    for (Context& context : contexts) {
        context.faulty.assign(circuit_.size(), Unknown);
        context.stamp.assign(circuit_.size(), 0);
        context.queued.assign(circuit_.size(), 0);
        context.buckets.resize(circuit_.levels + 1);
        context.words.resize(circuit_.size());
        context.scalar.assign(circuit_.size(), Unknown);
        context.mark.assign(circuit_.size(), 0);
    }
    parallel_for(threads, static_cast<int>(candidates.size()), 16, [&](int index, int thread) {
        verdicts[index] = judge(faults.faults[candidates[index]], contexts[thread]);
    });
}

void ChainTest::effects(const Fault& fault, Context& context, std::vector<Effect>& found) const {
    const Circuit& circuit = circuit_;
    const std::vector<uint8_t>& good = analysis_.base(ShiftCycle);
    if (++context.epoch == 0) {
        std::fill(context.stamp.begin(), context.stamp.end(), 0);
        std::fill(context.queued.begin(), context.queued.end(), 0);
        context.epoch = 1;
    }
    uint32_t epoch = context.epoch;
    context.touched.clear();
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
            if (target.kind == Kind::Capture) {
                int slot = circuit.fanout_slot[record.fanout_begin + i];
                if (slot == SlotData || slot == SlotState) continue;
            } else if (!analysis_.reaches_shift(Fault{load, -1, 0, 0, 0})) {
                continue;
            }
            context.queued[load] = epoch;
            context.buckets[target.level].push_back(load);
            lowest = std::min(lowest, target.level);
            highest = std::max(highest, target.level);
        }
    };

    // Inject the fault
    int pinned_node = -1;
    if (fault.slot < 0) {
        if (good[fault.node] == fault.inject) return;
        context.faulty[fault.node] = fault.inject;
        context.stamp[fault.node] = epoch;
        schedule(fault.node);
    } else {
        pinned_node = fault.node;
        context.queued[fault.node] = epoch;
        const Node& record = circuit.nodes[fault.node];
        context.buckets[record.level].push_back(fault.node);
        lowest = highest = record.level;
    }

    uint8_t inputs[8];
    for (int level = lowest; level <= highest; ++level) {
        std::vector<int>& bucket = context.buckets[level];
        for (size_t i = 0; i < bucket.size(); ++i) {
            int node = bucket[i];
            const Node& record = circuit.nodes[node];
            if (record.kind == Kind::Capture) {
                context.touched.push_back(node);
                continue;
            }
            for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                inputs[slot] = value(circuit.fanin[record.fanin_begin + slot]);
            if (node == pinned_node) inputs[fault.slot] = fault.inject;
            uint8_t result = Unknown;
            if (record.kind == Kind::Port || record.kind == Kind::Output) result = inputs[0];
            else if (record.kind == Kind::Gate) result = circuit.functions[record.function].evaluate(inputs);
            if (result == good[node]) continue;
            context.faulty[node] = result;
            context.stamp[node] = epoch;
            if (record.kind == Kind::Output) context.touched.push_back(node);
            else schedule(node);
        }
        bucket.clear();
    }

    // Classify each touched flop and scan_out
    for (int node : context.touched) {
        const Node& record = circuit.nodes[node];
        if (record.kind == Kind::Output) {
            for (size_t c = 0; c < circuit.chains.size(); ++c) {
                if (circuit.scan_out_of_chain[c] != node) continue;
                uint8_t result = value(node);
                found.push_back({static_cast<int>(c), static_cast<int>(circuit.chains[c].captures.size()),
                                 result == Unknown ? EffectOther : EffectConstant, result});
            }
            continue;
        }
        uint8_t slots[6];
        bool changed = false;
        for (int slot = 0; slot < 6; ++slot) {
            slots[slot] = value(circuit.fanin_of(node, slot));
            if (node == pinned_node && slot == fault.slot) slots[slot] = fault.inject;
            if (slot != SlotData && slot != SlotState && slots[slot] != good[circuit.fanin_of(node, slot)])
                changed = true;
        }
        if (!changed) continue;
        const Function& function = circuit.function_of(node);
        int chain = circuit.chain_of_capture[node];
        int position = circuit.position_of_capture[node];
        slots[SlotData] = Unknown;
        slots[SlotState] = Unknown;
        uint8_t next = function.evaluate(slots);
        if (next != Unknown) {
            found.push_back({chain, position, EffectConstant, next});
            continue;
        }
        uint8_t held[2];
        for (uint8_t state = 0; state < 2; ++state) {
            slots[SlotState] = state;
            held[state] = function.evaluate(slots);
        }
        slots[SlotState] = Unknown;
        if (held[0] == Zero && held[1] == One && slots[SlotClock] == Zero) {
            found.push_back({chain, position, EffectStopped, Unknown});
            continue;
        }
        bool takes_data = slots[SlotScanEnable] == Zero && slots[SlotClock] == One &&
                          slots[SlotReset] == good[circuit.fanin_of(node, SlotReset)] &&
                          slots[SlotScanData] == good[circuit.fanin_of(node, SlotScanData)];
        found.push_back({chain, position, takes_data ? EffectData : EffectOther, Unknown});
    }
}

bool ChainTest::constant_chain(const std::vector<Effect>& found, int chain, int& pattern) const {
    // The last effect on the chain decides what scan_out shows
    const Effect* last = nullptr;
    for (const Effect& effect : found)
        if (effect.chain == chain && (last == nullptr || effect.position > last->position)) last = &effect;
    if (last == nullptr) return false;
    for (const Effect& effect : found)
        if (effect.chain == chain && effect.position == last->position && effect.type != last->type) return false;
    if (last->type != EffectConstant && last->type != EffectStopped) return false;

    // Look for the opposite value among the compared bits
    long n = static_cast<long>(circuit_.chains[chain].captures.size());
    for (int segment = 0; segment < 2; ++segment) {
        bool seen[2] = {false, false};
        for (int load = 0; load <= segment; ++load)
            for (long p = 0; p < n; ++p) seen[loads_[load][chain][p]] = true;
        bool shown = last->type == EffectConstant ? seen[last->value ^ 1] : (seen[0] && seen[1]);
        if (shown) {
            pattern = segment;
            return true;
        }
    }
    return false;
}

bool ChainTest::data_capture(const Fault& fault, const std::vector<Effect>& found, Context& context,
                             int& pattern) const {
    const Circuit& circuit = circuit_;

    // Group the flops that take D by chain
    std::vector<int> members;
    std::map<int, std::vector<int>> positions;
    for (const Effect& effect : found) {
        members.push_back(circuit.chains[effect.chain].captures[effect.position]);
        positions[effect.chain].push_back(effect.position);
    }
    std::sort(members.begin(), members.end());
    members.erase(std::unique(members.begin(), members.end()), members.end());
    if (members.size() > LargestGroup) return false;
    for (auto& [chain, list] : positions) std::sort(list.begin(), list.end());
    auto member_of = [&](int capture) {
        return static_cast<int>(std::lower_bound(members.begin(), members.end(), capture) - members.begin());
    };

    // Collect the data cone of every member
    std::vector<std::vector<int>> cones(members.size());
    for (size_t i = 0; i < members.size(); ++i) {
        std::vector<int>& cone = cones[i];
        std::vector<int> stack{circuit.fanin_of(members[i], SlotData)};
        if (++context.mark_epoch == 0) {
            std::fill(context.mark.begin(), context.mark.end(), 0);
            context.mark_epoch = 1;
        }
        uint32_t mark = context.mark_epoch;
        context.mark[stack.back()] = mark;
        while (!stack.empty() && cone.size() <= LargestCone) {
            int node = stack.back();
            stack.pop_back();
            cone.push_back(node);
            const Node& record = circuit.nodes[node];
            if (record.kind == Kind::State || record.kind == Kind::Input || record.kind == Kind::Unknown) continue;
            for (uint32_t slot = 0; slot < record.fanin_count; ++slot) {
                int source = circuit.fanin[record.fanin_begin + slot];
                if (context.mark[source] != mark) {
                    context.mark[source] = mark;
                    stack.push_back(source);
                }
            }
        }
        if (cone.size() > LargestCone) return false;
        std::sort(cone.begin(), cone.end(),
                  [&](int a, int b) { return circuit.nodes[a].level < circuit.nodes[b].level; });
    }

    // Nearest member at or above a chain position, whose earlier captures that position now holds
    auto upstream = [&](int chain, int position) {
        auto it = positions.find(chain);
        if (it == positions.end()) return -1;
        const std::vector<int>& list = it->second;
        auto at = std::upper_bound(list.begin(), list.end(), position);
        if (at == list.begin()) return -1;
        return *(at - 1);
    };

    // First pass: every cycle at once, with each position below a member unknown
    Word3 inject = word_constant(fault.inject);
    std::vector<Word3>& values = context.words;
    std::vector<std::vector<Word3>> bounded(members.size(), std::vector<Word3>(blocks_));
    for (size_t i = 0; i < members.size(); ++i) {
        for (int block = 0; block < blocks_; ++block) {
            Word3 inputs[8];
            for (int node : cones[i]) {
                const Node& record = circuit.nodes[node];
                Word3 result{0, 0};
                if (record.kind == Kind::State) {
                    int owner = circuit.capture_of_state[node];
                    int c = circuit.chain_of_capture[owner];
                    int p = circuit.position_of_capture[owner];
                    if (upstream(c, p) < 0) result = state_word(c, p, block);
                } else if (record.kind == Kind::Input) {
                    result = shift_inputs_[node];
                } else if (record.kind != Kind::Unknown) {
                    for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                        inputs[slot] = values[circuit.fanin[record.fanin_begin + slot]];
                    if (fault.slot >= 0 && node == fault.node) inputs[fault.slot] = inject;
                    if (record.kind == Kind::Port) result = inputs[0];
                    else result = circuit.functions[record.function].evaluate(inputs);
                }
                if (fault.slot < 0 && node == fault.node) result = inject;
                values[node] = result;
            }
            bounded[i][block] = values[circuit.fanin_of(members[i], SlotData)];
        }
    }

    // Find the cone leaves in a chain tail
    std::vector<std::vector<int>> tails(members.size());
    for (size_t i = 0; i < members.size(); ++i)
        for (int node : cones[i]) {
            if (circuit.nodes[node].kind != Kind::State) continue;
            int owner = circuit.capture_of_state[node];
            if (upstream(circuit.chain_of_capture[owner], circuit.position_of_capture[owner]) >= 0)
                tails[i].push_back(node);
        }

    // Second pass, cycle by cycle: a position below a member holds what that member took earlier
    std::vector<std::vector<uint8_t>> taken(members.size(), std::vector<uint8_t>(cycles_, Unknown));
    std::vector<uint8_t>& scalar = context.scalar;
    auto held = [&](int chain, int position, long cycle) -> uint8_t {
        int above = upstream(chain, position);
        if (above < 0) return applied(chain, cycle - 1 - position);
        long when = cycle - 1 - (position - above);
        if (when < 0) return Unknown;
        return taken[member_of(circuit.chains[chain].captures[above])][when];
    };
    int best = -1;
    for (long cycle = 0; cycle < cycles_ && best != 0; ++cycle) {
        for (size_t i = 0; i < members.size(); ++i) {
            uint8_t value = word_bit(bounded[i][cycle / 64], static_cast<int>(cycle % 64));
            bool informed = false;
            if (value == Unknown) {
                for (int node : tails[i]) {
                    int owner = circuit.capture_of_state[node];
                    if (held(circuit.chain_of_capture[owner], circuit.position_of_capture[owner], cycle) != Unknown) {
                        informed = true;
                        break;
                    }
                }
            }
            if (informed) {
                uint8_t inputs[8];
                for (int node : cones[i]) {
                    const Node& record = circuit.nodes[node];
                    uint8_t result = Unknown;
                    if (record.kind == Kind::State) {
                        int owner = circuit.capture_of_state[node];
                        result = held(circuit.chain_of_capture[owner], circuit.position_of_capture[owner], cycle);
                    } else if (record.kind == Kind::Input) {
                        result = word_bit(shift_inputs_[node], 0);
                    } else if (record.kind != Kind::Unknown) {
                        for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                            inputs[slot] = scalar[circuit.fanin[record.fanin_begin + slot]];
                        if (fault.slot >= 0 && node == fault.node) inputs[fault.slot] = fault.inject;
                        if (record.kind == Kind::Port) result = inputs[0];
                        else result = circuit.functions[record.function].evaluate(inputs);
                    }
                    if (fault.slot < 0 && node == fault.node) result = fault.inject;
                    scalar[node] = result;
                }
                value = scalar[circuit.fanin_of(members[i], SlotData)];
            }
            taken[i][cycle] = value;
        }

        // The last member of a chain sends what it took straight to scan_out
        for (const auto& [chain, list] : positions) {
            int position = list.back();
            uint8_t value = taken[member_of(circuit.chains[chain].captures[position])][cycle];
            uint8_t expected = applied(chain, cycle - position);
            if (value == Unknown || expected == Unknown || value == expected) continue;
            long n = static_cast<long>(circuit.chains[chain].captures.size());
            long shown = cycle + n - position;
            long segment = shown / length_;
            long within = shown % length_;
            if (segment < 1 || segment > 2 || within >= n) continue;
            int index = static_cast<int>(segment - 1);
            if (best < 0 || index < best) best = index;
        }
    }
    pattern = best;
    return best >= 0;
}

bool ChainTest::every_tail(const Fault& fault, int capture, Context& context, int& pattern) const {
    const Circuit& circuit = circuit_;
    int chain = circuit.chain_of_capture[capture];
    int position = circuit.position_of_capture[capture];
    long n = static_cast<long>(circuit.chains[chain].captures.size());

    // Collect the data cone and its leaves in the flop's own chain tail
    std::vector<int> cone;
    std::vector<int> stack{circuit.fanin_of(capture, SlotData)};
    if (++context.mark_epoch == 0) {
        std::fill(context.mark.begin(), context.mark.end(), 0);
        context.mark_epoch = 1;
    }
    uint32_t mark = context.mark_epoch;
    context.mark[stack.back()] = mark;
    int deepest = -1;
    while (!stack.empty() && cone.size() <= LargestCone) {
        int node = stack.back();
        stack.pop_back();
        cone.push_back(node);
        const Node& record = circuit.nodes[node];
        if (record.kind == Kind::State) {
            int owner = circuit.capture_of_state[node];
            if (circuit.chain_of_capture[owner] == chain && circuit.position_of_capture[owner] >= position)
                deepest = std::max(deepest, circuit.position_of_capture[owner]);
            continue;
        }
        if (record.kind == Kind::Input || record.kind == Kind::Unknown) continue;
        for (uint32_t slot = 0; slot < record.fanin_count; ++slot) {
            int source = circuit.fanin[record.fanin_begin + slot];
            if (context.mark[source] != mark) {
                context.mark[source] = mark;
                stack.push_back(source);
            }
        }
    }
    int width = deepest - position + 1;
    if (cone.size() > LargestCone || deepest < 0 || width > LargestTail) return false;
    std::sort(cone.begin(), cone.end(), [&](int a, int b) { return circuit.nodes[a].level < circuit.nodes[b].level; });

    // From the first compared cycle on, every value of the tail is tried, one per bit lane
    long first = length_;
    long span = cycles_ - first;
    int lanes = 1 << width;
    int words = (lanes + 63) / 64;
    std::vector<Word3>& values = context.words;
    std::vector<Word3> taken(static_cast<size_t>(span) * words);
    bool shown_all[2] = {true, true};
    Word3 inject = word_constant(fault.inject);
    for (int word = 0; word < words; ++word) {
        uint64_t valid = lanes >= 64 ? ~0ULL : ((1ULL << lanes) - 1);
        uint64_t shown[2] = {0, 0};
        auto tail_bit = [&](int index) {
            uint64_t bits = 0;
            for (int lane = 0; lane < 64; ++lane)
                if (((64 * word + lane) >> index) & 1) bits |= 1ULL << lane;
            return Word3{bits & valid, ~bits & valid};
        };
        for (long cycle = first; cycle < cycles_; ++cycle) {
            for (int node : cone) {
                const Node& record = circuit.nodes[node];
                Word3 result{0, 0};
                if (record.kind == Kind::State) {
                    int owner = circuit.capture_of_state[node];
                    int c = circuit.chain_of_capture[owner];
                    int q = circuit.position_of_capture[owner];
                    if (c == chain && q >= position) {
                        long when = cycle - 1 - (q - position);
                        if (when >= first) result = taken[(when - first) * words + word];
                        else result = tail_bit(static_cast<int>(q - (cycle - first) - position));
                    } else {
                        result = word_constant(applied(c, cycle - 1 - q));
                    }
                } else if (record.kind == Kind::Input) {
                    result = shift_inputs_[node];
                } else if (record.kind != Kind::Unknown) {
                    Word3 inputs[8];
                    for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                        inputs[slot] = values[circuit.fanin[record.fanin_begin + slot]];
                    if (fault.slot >= 0 && node == fault.node) inputs[fault.slot] = inject;
                    if (record.kind == Kind::Port) result = inputs[0];
                    else result = circuit.functions[record.function].evaluate(inputs);
                }
                if (fault.slot < 0 && node == fault.node) result = inject;
                values[node] = result;
            }
            Word3 bit = values[circuit.fanin_of(capture, SlotData)];
            taken[(cycle - first) * words + word] = bit;
            long arrival = cycle + n - position;
            long segment = arrival / length_;
            if (segment < 1 || segment > 2 || arrival % length_ >= n) continue;
            uint64_t wrong = word_differ(word_constant(applied(chain, cycle - position)), bit) & valid;
            for (long s = segment - 1; s < 2; ++s) shown[s] |= wrong;
        }
        for (int s = 0; s < 2; ++s) shown_all[s] = shown_all[s] && shown[s] == valid;
        if (!shown_all[1]) return false;
    }
    pattern = shown_all[0] ? 0 : 1;
    return true;
}

ChainVerdict ChainTest::judge(const Fault& fault, Context& context) const {
    ChainVerdict verdict;
    std::vector<Effect> found;
    effects(fault, context, found);
    if (found.empty()) return verdict;
    verdict.affects_shift = true;

    // A chain whose scan_out is held constant shows the fault in the compare
    std::vector<int> chains;
    for (const Effect& effect : found) chains.push_back(effect.chain);
    std::sort(chains.begin(), chains.end());
    chains.erase(std::unique(chains.begin(), chains.end()), chains.end());
    int best = -1;
    for (int chain : chains) {
        int pattern = -1;
        if (constant_chain(found, chain, pattern) && (best < 0 || pattern < best)) best = pattern;
    }
    if (best >= 0) {
        verdict.detected = true;
        verdict.pattern = best;
        return verdict;
    }

    // Flops that take D instead of the scan input: follow the wrong bit of the last one in a chain
    bool only_data = std::all_of(found.begin(), found.end(), [](const Effect& e) { return e.type == EffectData; });
    if (only_data) {
        int pattern = -1;
        if (data_capture(fault, found, context, pattern) ||
            (found.size() == 1 &&
             every_tail(fault, circuit_.chains[found[0].chain].captures[found[0].position], context, pattern))) {
            verdict.detected = true;
            verdict.pattern = pattern;
            return verdict;
        }
        verdict.cause = "scan enable stuck at 0, not shown by the chain test";
        for (const Effect& effect : found)
            verdict.takes_data.push_back(circuit_.chains[effect.chain].captures[effect.position]);
        std::sort(verdict.takes_data.begin(), verdict.takes_data.end());
        return verdict;
    }
    verdict.cause = "changes shifting in a way the chain test does not show";
    return verdict;
}

}  // namespace atpg
