// Shift-affecting faults through the whole test program

#include "program.hpp"

#include <algorithm>

#include "parallel.hpp"

namespace atpg {

namespace {

constexpr size_t LargestGroup = 256;
constexpr size_t LargestCone = 50000;

Word3 blend(Word3 base, Word3 other, uint64_t mask) {
    return {(base.one & ~mask) | (other.one & mask), (base.zero & ~mask) | (other.zero & mask)};
}

Word3 spread(Word3 word, int bit) {
    return {((word.one >> bit) & 1) ? ~0ULL : 0, ((word.zero >> bit) & 1) ? ~0ULL : 0};
}

bool critical_slot(int slot) {
    return slot == SlotScanData || slot == SlotScanEnable || slot == SlotClock || slot == SlotReset;
}

}  // namespace

struct ProgramSimulation::Scratch {
    std::vector<uint8_t> scalar;
    std::vector<uint8_t> changed;
    std::vector<uint32_t> mark;
    uint32_t epoch = 0;
    std::vector<std::vector<int>> buckets;
    std::vector<Word3> words;
    std::vector<Word3> bounded;
    std::vector<uint8_t> taken;
    std::vector<int> cone_leaf;
    std::vector<int> cone_index;
    std::vector<Word3> stored;
    std::vector<Word3> faulty;
    std::vector<uint32_t> stamp;
    std::vector<uint32_t> queued;
    std::vector<uint64_t> stem_mask;
    std::vector<int> injected;
    std::vector<std::vector<std::pair<uint64_t, int>>> pin_faults;
};

ProgramSimulation::ProgramSimulation(const Circuit& circuit, const Protocol& protocol, const Simulator& simulator,
                                     const Analysis& analysis, const ChainTest& chain_test)
    : circuit_(circuit), protocol_(protocol), simulator_(simulator), analysis_(analysis), chain_test_(chain_test) {
    length_ = circuit.longest_chain;
    blocks_ = static_cast<int>((length_ + 63) / 64);
    offset_.resize(circuit.chains.size());
    for (size_t c = 0; c < circuit.chains.size(); ++c)
        offset_[c] = static_cast<long>(circuit.chains[c].captures.size()) + 64;
    shift_inputs_.assign(circuit.size(), Word3{0, 0});
    scan_in_chain_.assign(circuit.size(), -1);
    for (const InputPort& port : circuit.inputs) {
        uint8_t value = protocol.input_value(ShiftCycle, port);
        shift_inputs_[port.node] = word_constant(value == Protocol::Free ? Zero : value);
        if (port.role == Role::ScanIn) scan_in_chain_[port.node] = port.value;
    }
}

// A stream holds, for one chain and one shift segment, the value that position q has at cycle k at index
// k - 1 - q: the state before the segment at negative indices, the bits applied at scan_in from index 0
void ProgramSimulation::build_stream(Stream& stream, int chain, const std::vector<uint8_t>& before,
                                     const std::vector<uint8_t>& applied) const {
    long n = static_cast<long>(circuit_.chains[chain].captures.size());
    size_t words = static_cast<size_t>((offset_[chain] + length_ + 192) / 64);
    stream.one.assign(words, 0);
    stream.zero.assign(words, 0);
    auto put = [&](long index, uint8_t value) {
        long at = index + offset_[chain];
        if (value == One) stream.one[at / 64] |= 1ULL << (at % 64);
        if (value == Zero) stream.zero[at / 64] |= 1ULL << (at % 64);
    };
    for (long q = 0; q < n; ++q) put(-1 - q, before[q]);
    for (long k = 0; k < length_; ++k) put(k, applied[k]);
}

Word3 ProgramSimulation::window(const Stream& stream, int chain, int position, int block) const {
    long start = 64L * block - 1 - position + offset_[chain];
    long index = start / 64;
    int shift = static_cast<int>(start % 64);
    auto take = [&](const std::vector<uint64_t>& bits) {
        uint64_t low = bits[index] >> shift;
        uint64_t high = shift ? bits[index + 1] << (64 - shift) : 0;
        return low | high;
    };
    return Word3{take(stream.one), take(stream.zero)};
}

uint8_t ProgramSimulation::bit_at(const Stream& stream, int chain, long index) const {
    long at = index + offset_[chain];
    if ((stream.one[at / 64] >> (at % 64)) & 1) return One;
    if ((stream.zero[at / 64] >> (at % 64)) & 1) return Zero;
    return Unknown;
}

bool ProgramSimulation::prepare(Lane& lane, Scratch& scratch) const {
    const Circuit& circuit = circuit_;
    const Fault& fault = *lane.fault;
    const std::vector<uint8_t>& good = analysis_.base(ShiftCycle);
    if (++scratch.epoch == 0) {
        std::fill(scratch.mark.begin(), scratch.mark.end(), 0);
        scratch.epoch = 1;
    }
    uint32_t epoch = scratch.epoch;

    // Find every flop whose scan input, scan enable, clock or reset can differ in shift. A net whose fault-free
    // value is not constant may differ in some cycle, so the fault is followed through it.
    int lowest = circuit.levels;
    int highest = -1;
    auto schedule = [&](int node) {
        const Node& record = circuit.nodes[node];
        for (uint32_t i = 0; i < record.fanout_count; ++i) {
            int load = circuit.fanout[record.fanout_begin + i];
            const Node& target = circuit.nodes[load];
            if (scratch.mark[load] == epoch || target.kind == Kind::MemorySink) continue;
            if (target.kind == Kind::Capture) {
                if (!critical_slot(circuit.fanout_slot[record.fanout_begin + i])) continue;
            } else if (!analysis_.reaches_shift(Fault{load, -1, 0, 0, 0})) {
                continue;
            }
            scratch.mark[load] = epoch;
            scratch.buckets[target.level].push_back(load);
            lowest = std::min(lowest, target.level);
            highest = std::max(highest, target.level);
        }
    };
    auto value = [&](int node) { return scratch.mark[node] == epoch ? scratch.scalar[node] : good[node]; };
    if (fault.slot < 0) {
        scratch.scalar[fault.node] = fault.inject;
        scratch.mark[fault.node] = epoch;
        if (good[fault.node] == fault.inject) return false;
        schedule(fault.node);
    } else {
        scratch.mark[fault.node] = epoch;
        scratch.buckets[circuit.nodes[fault.node].level].push_back(fault.node);
        lowest = highest = circuit.nodes[fault.node].level;
    }
    bool usable = true;
    uint8_t inputs[8];
    for (int level = lowest; level <= highest; ++level) {
        std::vector<int>& bucket = scratch.buckets[level];
        for (size_t i = 0; i < bucket.size(); ++i) {
            int node = bucket[i];
            const Node& record = circuit.nodes[node];
            if (record.kind == Kind::Capture) {
                lane.flops.push_back(node);
                continue;
            }
            for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                inputs[slot] = value(circuit.fanin[record.fanin_begin + slot]);
            if (fault.slot >= 0 && node == fault.node) inputs[fault.slot] = fault.inject;
            uint8_t result = Unknown;
            if (record.kind == Kind::Port || record.kind == Kind::Output) result = inputs[0];
            else if (record.kind == Kind::Gate) result = circuit.functions[record.function].evaluate(inputs);
            scratch.scalar[node] = result;
            if (result == good[node] && result != Unknown) continue;
            if (record.kind == Kind::Output) {
                usable = false;
                continue;
            }
            schedule(node);
        }
        bucket.clear();
    }
    for (int level = highest + 1; level < static_cast<int>(scratch.buckets.size()); ++level)
        scratch.buckets[level].clear();
    if (!usable || lane.flops.empty() || lane.flops.size() > LargestGroup) return false;
    std::sort(lane.flops.begin(), lane.flops.end(), [&](int a, int b) {
        int ca = circuit.chain_of_capture[a];
        int cb = circuit.chain_of_capture[b];
        return ca != cb ? ca < cb : circuit.position_of_capture[a] < circuit.position_of_capture[b];
    });
    lane.last_in_chain.assign(circuit.chains.size(), -1);
    for (size_t i = 0; i < lane.flops.size(); ++i) {
        lane.chain_of.push_back(circuit.chain_of_capture[lane.flops[i]]);
        lane.position_of.push_back(circuit.position_of_capture[lane.flops[i]]);
        lane.last_in_chain[lane.chain_of.back()] = static_cast<int>(i);
    }

    // Collect the fan-in cone of every slot of the affected flops
    if (++scratch.epoch == 0) {
        std::fill(scratch.mark.begin(), scratch.mark.end(), 0);
        scratch.epoch = 1;
    }
    epoch = scratch.epoch;
    std::vector<int> stack(lane.flops.begin(), lane.flops.end());
    for (int node : stack) scratch.mark[node] = epoch;
    while (!stack.empty() && lane.cone.size() <= LargestCone) {
        int node = stack.back();
        stack.pop_back();
        lane.cone.push_back(node);
        const Node& record = circuit.nodes[node];
        if (record.kind == Kind::State || record.kind == Kind::Input || record.kind == Kind::Unknown) continue;
        for (uint32_t slot = 0; slot < record.fanin_count; ++slot) {
            int source = circuit.fanin[record.fanin_begin + slot];
            if (scratch.mark[source] != epoch) {
                scratch.mark[source] = epoch;
                stack.push_back(source);
            }
        }
    }
    if (lane.cone.size() > LargestCone) return false;
    std::sort(lane.cone.begin(), lane.cone.end(), [&](int a, int b) {
        int la = circuit.nodes[a].level;
        int lb = circuit.nodes[b].level;
        return la != lb ? la < lb : a < b;
    });

    // Note for each flop that the cone reads the nearest affected flop at or above it in its chain
    for (int node : lane.cone) {
        if (circuit.nodes[node].kind != Kind::State) continue;
        int owner = circuit.capture_of_state[node];
        Leaf leaf{node, circuit.chain_of_capture[owner], circuit.position_of_capture[owner], -1, 0};
        for (size_t i = 0; i < lane.flops.size(); ++i)
            if (lane.chain_of[i] == leaf.chain && lane.position_of[i] <= leaf.position) {
                leaf.source = static_cast<int>(i);
                leaf.lag = leaf.position - lane.position_of[i];
            }
        if (leaf.source >= 0) lane.tail_leaves.push_back(static_cast<int>(lane.leaves.size()));
        lane.leaves.push_back(leaf);
    }

    // Keep the part of the cone that reads a position an affected flop writes
    if (++scratch.epoch == 0) {
        std::fill(scratch.mark.begin(), scratch.mark.end(), 0);
        scratch.epoch = 1;
    }
    epoch = scratch.epoch;
    for (int index : lane.tail_leaves) scratch.mark[lane.leaves[index].node] = epoch;
    for (int node : lane.cone) {
        const Node& record = circuit.nodes[node];
        bool reads = scratch.mark[node] == epoch;
        if (record.kind != Kind::State)
            for (uint32_t slot = 0; slot < record.fanin_count && !reads; ++slot)
                reads = scratch.mark[circuit.fanin[record.fanin_begin + slot]] == epoch;
        if (!reads) continue;
        scratch.mark[node] = epoch;
        lane.dependent.push_back(node);
    }
    return true;
}

void ProgramSimulation::shift(Lane& lane, const Segment& segment, Scratch& scratch, std::vector<Overlay>& tail) const {
    const Circuit& circuit = circuit_;
    const Fault& fault = *lane.fault;
    size_t count = lane.flops.size();
    Word3 inject = word_constant(fault.inject);
    std::vector<Word3>& values = scratch.words;
    scratch.bounded.resize(count * blocks_);
    scratch.taken.resize(count * length_);
    for (size_t i = 0; i < lane.leaves.size(); ++i) scratch.cone_leaf[lane.leaves[i].node] = static_cast<int>(i);
    for (size_t i = 0; i < lane.cone.size(); ++i) scratch.cone_index[lane.cone[i]] = static_cast<int>(i);
    scratch.stored.resize(lane.cone.size() * blocks_);

    auto overlay_range = [&](int chain, int low, int high) {
        auto begin = std::lower_bound(lane.overlay.begin(), lane.overlay.end(), Overlay{chain, low, 0});
        auto end = std::upper_bound(lane.overlay.begin(), lane.overlay.end(), Overlay{chain, high, 0});
        return std::make_pair(begin, end);
    };
    auto evaluate = [&](int node, Word3* inputs) {
        if (fault.slot >= 0 && node == fault.node) inputs[fault.slot] = inject;
        Word3 result = simulator_.evaluate(node, inputs);
        if (fault.slot < 0 && node == fault.node) result = inject;
        return result;
    };

    // Every cycle at once, 64 to a word, with each position that an affected flop has written unknown
    for (int block = 0; block < blocks_; ++block) {
        Word3 inputs[8];
        for (int node : lane.cone) {
            const Node& record = circuit.nodes[node];
            Word3 result{0, 0};
            if (record.kind == Kind::State) {
                const Leaf& leaf = lane.leaves[scratch.cone_leaf[node]];
                result = window(segment.streams[leaf.chain], leaf.chain, leaf.position, block);
                if (!lane.overlay.empty() && 64 * block <= leaf.position) {
                    auto [begin, end] =
                        overlay_range(leaf.chain, leaf.position - 64 * block - 63, leaf.position - 64 * block);
                    for (auto it = begin; it != end; ++it) {
                        uint64_t mask = 1ULL << (leaf.position - it->position - 64 * block);
                        result = blend(result, word_constant(it->value), mask);
                    }
                }
                if (leaf.source >= 0) {
                    long from = leaf.lag + 1 - 64L * block;
                    uint64_t covered = from <= 0 ? ~0ULL : from >= 64 ? 0 : ~0ULL << from;
                    result.one &= ~covered;
                    result.zero &= ~covered;
                }
                if (fault.slot < 0 && node == fault.node) result = inject;
            } else if (record.kind == Kind::Input) {
                int chain = scan_in_chain_[node];
                result = chain >= 0 ? window(segment.streams[chain], chain, -1, block) : shift_inputs_[node];
                if (fault.slot < 0 && node == fault.node) result = inject;
            } else if (record.kind != Kind::Unknown) {
                for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                    inputs[slot] = values[circuit.fanin[record.fanin_begin + slot]];
                result = evaluate(node, inputs);
            }
            values[node] = result;
            scratch.stored[scratch.cone_index[node] * blocks_ + block] = result;
        }
        for (size_t i = 0; i < count; ++i) scratch.bounded[i * blocks_ + block] = values[lane.flops[i]];
    }

    // Cycle by cycle where a position written by an affected flop holds a known value
    std::vector<uint8_t>& scalar = scratch.scalar;
    if (++scratch.epoch == 0) {
        std::fill(scratch.mark.begin(), scratch.mark.end(), 0);
        scratch.epoch = 1;
    }
    uint32_t dependent = scratch.epoch;
    for (int node : lane.dependent) scratch.mark[node] = dependent;
    auto leaf_value = [&](const Leaf& leaf, long cycle) -> uint8_t {
        if (leaf.source >= 0 && cycle >= leaf.lag + 1)
            return scratch.taken[leaf.source * length_ + cycle - 1 - leaf.lag];
        long index = cycle - 1 - leaf.position;
        if (index < 0) {
            auto [begin, end] = overlay_range(leaf.chain, static_cast<int>(leaf.position - cycle),
                                              static_cast<int>(leaf.position - cycle));
            if (begin != end) return begin->value;
        }
        return bit_at(segment.streams[leaf.chain], leaf.chain, index);
    };
    for (long cycle = 0; cycle < length_; ++cycle) {
        bool open = false;
        for (size_t i = 0; i < count; ++i) {
            uint8_t value = word_bit(scratch.bounded[i * blocks_ + cycle / 64], static_cast<int>(cycle % 64));
            scratch.taken[i * length_ + cycle] = value;
            open = open || value == Unknown;
        }
        if (!open) continue;
        bool informed = false;
        for (int index : lane.tail_leaves) {
            const Leaf& leaf = lane.leaves[index];
            if (cycle >= leaf.lag + 1 &&
                scratch.taken[leaf.source * length_ + cycle - 1 - leaf.lag] != Unknown) {
                informed = true;
                break;
            }
        }
        if (!informed) continue;
        uint8_t inputs[8];
        for (int node : lane.dependent) {
            const Node& record = circuit.nodes[node];
            uint8_t result = Unknown;
            if (record.kind == Kind::State) {
                result = leaf_value(lane.leaves[scratch.cone_leaf[node]], cycle);
            } else {
                for (uint32_t slot = 0; slot < record.fanin_count; ++slot) {
                    int source = circuit.fanin[record.fanin_begin + slot];
                    inputs[slot] = scratch.mark[source] == dependent
                                       ? scalar[source]
                                       : word_bit(scratch.stored[scratch.cone_index[source] * blocks_ + cycle / 64],
                                                  static_cast<int>(cycle % 64));
                }
                if (fault.slot >= 0 && node == fault.node) inputs[fault.slot] = fault.inject;
                if (record.kind == Kind::Port || record.kind == Kind::Output) result = inputs[0];
                else result = circuit.functions[record.function].evaluate(inputs);
            }
            if (fault.slot < 0 && node == fault.node) result = fault.inject;
            scalar[node] = result;
        }
        for (size_t i = 0; i < count; ++i)
            if (scratch.taken[i * length_ + cycle] == Unknown) scratch.taken[i * length_ + cycle] = scalar[lane.flops[i]];
    }

    // Compare what each scan_out shows against the unload
    if (segment.shown >= 0) {
        bool shown = false;
        for (size_t c = 0; c < circuit.chains.size() && !shown; ++c) {
            const Stream& stream = segment.streams[c];
            long n = static_cast<long>(circuit.chains[c].captures.size());
            int last = lane.last_in_chain[c];
            int low = last >= 0 ? lane.position_of[last] : 0;
            auto [begin, end] = overlay_range(static_cast<int>(c), low, static_cast<int>(n));
            for (auto it = begin; it != end && !shown; ++it) {
                uint8_t expected = bit_at(stream, static_cast<int>(c), -1 - it->position);
                shown = expected != Unknown && it->value != Unknown && expected != it->value;
            }
            if (last < 0) continue;
            long position = lane.position_of[last];
            for (long cycle = n - position; cycle < n && !shown; ++cycle) {
                uint8_t seen = scratch.taken[last * length_ + cycle - n + position];
                uint8_t expected = bit_at(stream, static_cast<int>(c), -1 - (n - 1 - cycle));
                shown = seen != Unknown && expected != Unknown && seen != expected;
            }
        }
        if (shown) {
            lane.detected = segment.shown;
            return;
        }
    }

    // Collect the chain tails that differ from the fault-free load
    tail.clear();
    for (size_t i = 0; i < count; ++i) {
        int chain = lane.chain_of[i];
        long n = static_cast<long>(circuit.chains[chain].captures.size());
        long end = i + 1 < count && lane.chain_of[i + 1] == chain ? lane.position_of[i + 1] : n;
        for (long q = lane.position_of[i]; q < end; ++q) {
            uint8_t value = scratch.taken[i * length_ + length_ - 1 - (q - lane.position_of[i])];
            if (value != bit_at(segment.streams[chain], chain, length_ - 1 - q))
                tail.push_back({chain, static_cast<int>(q), value});
        }
    }
}

void ProgramSimulation::capture(std::vector<Lane>& lanes, std::vector<std::vector<Overlay>>& tails,
                                const Block& block, int bit, int pattern, Scratch& scratch) const {
    const Circuit& circuit = circuit_;
    uint64_t active = 0;
    for (size_t l = 0; l < lanes.size(); ++l)
        if (lanes[l].usable && lanes[l].detected < 0) active |= 1ULL << l;
    std::vector<int> captured;

    // Outputs are compared before the pulse, which a reset capture simulates apart, with the resets high
    auto propagate = [&](const std::vector<Word3>& reference, bool outputs, bool flops) {
        if (++scratch.epoch == 0) {
            std::fill(scratch.stamp.begin(), scratch.stamp.end(), 0);
            std::fill(scratch.queued.begin(), scratch.queued.end(), 0);
            scratch.epoch = 1;
        }
        uint32_t epoch = scratch.epoch;
        int lowest = circuit.levels;
        int highest = -1;
        auto good = [&](int node) { return spread(reference[node], bit); };
        auto value = [&](int node) { return scratch.stamp[node] == epoch ? scratch.faulty[node] : good(node); };
        auto enqueue = [&](int node) {
            if (scratch.queued[node] == epoch) return;
            scratch.queued[node] = epoch;
            scratch.buckets[circuit.nodes[node].level].push_back(node);
            lowest = std::min(lowest, circuit.nodes[node].level);
            highest = std::max(highest, circuit.nodes[node].level);
        };
        auto schedule = [&](int node) {
            const Node& record = circuit.nodes[node];
            for (uint32_t i = 0; i < record.fanout_count; ++i) {
                int load = circuit.fanout[record.fanout_begin + i];
                if (circuit.nodes[load].kind != Kind::MemorySink) enqueue(load);
            }
        };
        auto set_lane = [&](int node, int lane, uint8_t state) {
            if (scratch.stamp[node] != epoch) {
                scratch.faulty[node] = good(node);
                scratch.stamp[node] = epoch;
            }
            scratch.faulty[node] = blend(scratch.faulty[node], word_constant(state), 1ULL << lane);
        };

        // Load each lane's chain tails and inject its fault
        for (size_t l = 0; l < lanes.size(); ++l) {
            if (!((active >> l) & 1)) continue;
            for (const Overlay& entry : tails[l]) {
                int state = circuit.fanin_of(circuit.chains[entry.chain].captures[entry.position], SlotState);
                set_lane(state, static_cast<int>(l), entry.value);
                schedule(state);
            }
            const Fault& fault = *lanes[l].fault;
            Kind type = circuit.nodes[fault.node].kind;
            if (fault.slot < 0 && (type == Kind::State || type == Kind::Input || type == Kind::Unknown)) {
                set_lane(fault.node, static_cast<int>(l), fault.inject);
                schedule(fault.node);
                continue;
            }
            if (scratch.pin_faults[fault.node].empty() && scratch.stem_mask[fault.node] == 0)
                scratch.injected.push_back(fault.node);
            if (fault.slot >= 0) scratch.pin_faults[fault.node].push_back({1ULL << l, fault.slot * 2 + fault.inject});
            else scratch.stem_mask[fault.node] |= 1ULL << l;
            enqueue(fault.node);
        }

        // Propagate level by level, 64 faults to a word
        Word3 inputs[8];
        for (int level = lowest; level <= highest; ++level) {
            std::vector<int>& bucket = scratch.buckets[level];
            for (size_t i = 0; i < bucket.size(); ++i) {
                int node = bucket[i];
                const Node& record = circuit.nodes[node];
                if (record.kind == Kind::State || record.kind == Kind::Input || record.kind == Kind::Unknown) continue;
                for (uint32_t slot = 0; slot < record.fanin_count; ++slot)
                    inputs[slot] = value(circuit.fanin[record.fanin_begin + slot]);
                for (const auto& [mask, code] : scratch.pin_faults[node])
                    inputs[code / 2] = blend(inputs[code / 2], word_constant(static_cast<uint8_t>(code % 2)), mask);
                Word3 result = simulator_.evaluate(node, inputs);
                for (uint64_t stuck = scratch.stem_mask[node]; stuck; stuck &= stuck - 1) {
                    int l = __builtin_ctzll(stuck);
                    result = blend(result, word_constant(lanes[l].fault->inject), 1ULL << l);
                }
                Word3 expected = good(node);
                if (result == expected) continue;
                scratch.faulty[node] = result;
                scratch.stamp[node] = epoch;
                if (record.kind == Kind::Capture) {
                    if (flops) captured.push_back(node);
                    continue;
                }
                if (record.kind == Kind::Output && outputs) {
                    uint64_t shown = word_differ(expected, result) & active;
                    for (; shown; shown &= shown - 1) {
                        int l = __builtin_ctzll(shown);
                        lanes[l].detected = pattern;
                        active &= ~(1ULL << l);
                    }
                }
                schedule(node);
            }
            bucket.clear();
        }
        for (int node : scratch.injected) {
            scratch.pin_faults[node].clear();
            scratch.stem_mask[node] = 0;
        }
        scratch.injected.clear();
        return good;
    };

    if (block.kind == CaptureReset) propagate(block.before, true, false);
    auto good = propagate(block.good, block.kind != CaptureReset, true);

    // The captured values that differ are the state that the next shift starts from
    for (size_t l = 0; l < lanes.size(); ++l) lanes[l].overlay.clear();
    for (int node : captured) {
        Word3 expected = good(node);
        Word3 result = scratch.faulty[node];
        uint64_t differ = ((expected.one ^ result.one) | (expected.zero ^ result.zero)) & active;
        for (; differ; differ &= differ - 1) {
            int l = __builtin_ctzll(differ);
            lanes[l].overlay.push_back({circuit.chain_of_capture[node], circuit.position_of_capture[node],
                                        word_bit(result, l)});
        }
    }
    for (size_t l = 0; l < lanes.size(); ++l) std::sort(lanes[l].overlay.begin(), lanes[l].overlay.end());
}

void ProgramSimulation::run(const std::vector<int>& ids, const FaultList& faults, const PatternSet& patterns,
                            int limit, int threads, std::vector<int>& first) {
    const Circuit& circuit = circuit_;
    first.assign(ids.size(), -1);
    skipped = 0;
    if (ids.empty()) return;
    int count = std::min(limit, patterns.size());
    size_t chains = circuit.chains.size();

    // Simulate the capture patterns fault-free, in blocks of one kind
    std::vector<Block> pattern_blocks;
    std::vector<int> block_of(count, -1);
    for (int begin = 0; begin < count;) {
        Block block;
        block.begin = begin;
        block.kind = patterns.patterns[begin].kind;
        std::vector<const Pattern*> members;
        int index = begin;
        while (index < count && members.size() < 64 && patterns.patterns[index].kind == block.kind) {
            block_of[index] = static_cast<int>(pattern_blocks.size());
            members.push_back(&patterns.patterns[index++]);
        }
        std::vector<Word3> slots;
        patterns.words(members, slots);
        simulator_.good(block.kind, slots, block.good);
        if (block.kind == CaptureReset) simulator_.good(BeforePulse, slots, block.before);
        pattern_blocks.push_back(std::move(block));
        begin = index;
    }

    // Describe each shift segment: the state before it and the bits applied
    auto load_of = [&](int pattern, int chain) {
        std::vector<uint8_t> load;
        for (int capture : circuit.chains[chain].captures) {
            if (pattern < 2) {
                load = chain_test_.load(pattern)[chain];
                break;
            }
            const Pattern& item = patterns.patterns[pattern - 2];
            load.push_back(item.get(protocol_.slot_of_node[circuit.fanin_of(capture, SlotState)]));
        }
        return load;
    };
    auto captured_of = [&](int pattern, int chain) {
        std::vector<uint8_t> state;
        const Block& block = pattern_blocks[block_of[pattern]];
        int bit = pattern - block.begin;
        for (int capture : circuit.chains[chain].captures) state.push_back(word_bit(block.good[capture], bit));
        return state;
    };
    int total = count + 3;
    std::vector<Segment> segments(total);
    parallel_for(threads, total, 8, [&](int s, int) {
        Segment& segment = segments[s];
        segment.shown = s >= 1 ? s - 1 : -1;
        segment.capture = s >= 2 && s - 2 < count ? s - 2 : -1;
        segment.streams.resize(chains);
        for (size_t c = 0; c < chains; ++c) {
            long n = static_cast<long>(circuit.chains[c].captures.size());
            std::vector<uint8_t> before(n, Unknown);
            if (s == 1 || s == 2) before = load_of(s - 1, static_cast<int>(c));
            else if (s >= 3) before = captured_of(s - 3, static_cast<int>(c));
            std::vector<uint8_t> applied(length_, Unknown);
            int loading = s;
            if (loading < 2 || loading - 2 < patterns.size()) {
                std::vector<uint8_t> load = load_of(loading, static_cast<int>(c));
                for (long k = length_ - n; k < length_; ++k) applied[k] = load[length_ - 1 - k];
            } else {
                for (long k = length_ - n; k < length_; ++k) applied[k] = Zero;
            }
            build_stream(segment.streams[c], static_cast<int>(c), before, applied);
        }
    });

    // Simulate groups of 64 faults through every segment and capture
    std::vector<Scratch> scratch(threads);
    for (Scratch& space : scratch) {
        space.scalar.assign(circuit.size(), Unknown);
        space.mark.assign(circuit.size(), 0);
        space.buckets.resize(circuit.levels + 1);
        space.words.resize(circuit.size());
        space.cone_leaf.assign(circuit.size(), -1);
        space.cone_index.assign(circuit.size(), -1);
        space.faulty.resize(circuit.size());
        space.stamp.assign(circuit.size(), 0);
        space.queued.assign(circuit.size(), 0);
        space.stem_mask.assign(circuit.size(), 0);
        space.pin_faults.resize(circuit.size());
    }
    std::vector<Lane> all(ids.size());
    parallel_for(threads, static_cast<int>(ids.size()), 16, [&](int index, int thread) {
        all[index].id = ids[index];
        all[index].fault = &faults.faults[ids[index]];
        all[index].usable = prepare(all[index], scratch[thread]);
    });

    // Group faults whose flops lie close together, so that their unknown tails overlap in a capture
    std::vector<int> order;
    for (size_t i = 0; i < all.size(); ++i) {
        if (all[i].usable) {
            order.push_back(static_cast<int>(i));
        } else {
            first[i] = NotSimulated;
            ++skipped;
        }
    }
    std::sort(order.begin(), order.end(), [&](int a, int b) {
        const Lane& x = all[a];
        const Lane& y = all[b];
        if (x.chain_of[0] != y.chain_of[0]) return x.chain_of[0] < y.chain_of[0];
        if (x.position_of[0] != y.position_of[0]) return x.position_of[0] < y.position_of[0];
        return a < b;
    });
    int groups = static_cast<int>((order.size() + 63) / 64);
    parallel_for(threads, groups, 1, [&](int group, int thread) {
        Scratch& space = scratch[thread];
        size_t begin = static_cast<size_t>(group) * 64;
        size_t end = std::min(order.size(), begin + 64);
        std::vector<Lane> lanes;
        for (size_t i = begin; i < end; ++i) lanes.push_back(std::move(all[order[i]]));
        std::vector<std::vector<Overlay>> tails(lanes.size());
        for (const Segment& segment : segments) {
            bool open = false;
            for (size_t l = 0; l < lanes.size(); ++l) {
                Lane& lane = lanes[l];
                if (!lane.usable || lane.detected >= 0) continue;
                shift(lane, segment, space, tails[l]);
                open = open || lane.detected < 0;
            }
            if (!open) break;
            if (segment.capture >= 0) {
                const Block& block = pattern_blocks[block_of[segment.capture]];
                capture(lanes, tails, block, segment.capture - block.begin, segment.capture + 2, space);
            } else {
                for (size_t l = 0; l < lanes.size(); ++l) lanes[l].overlay.swap(tails[l]);
            }
        }
        for (size_t l = 0; l < lanes.size(); ++l) first[order[begin + l]] = lanes[l].detected;
    });
}

}  // namespace atpg
