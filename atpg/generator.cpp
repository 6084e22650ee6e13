// Test generation flow

#include "generator.hpp"

#include <algorithm>
#include <cstdio>
#include <memory>
#include <stdexcept>

#include "frames.hpp"
#include "memory.hpp"
#include "memory_search.hpp"
#include "parallel.hpp"
#include "podem.hpp"
#include "program.hpp"
#include "sat_search.hpp"
#include "unload_check.hpp"

namespace atpg {

namespace {

// Outcome of the deterministic search in one capture kind
constexpr uint8_t Untried = 0;
constexpr uint8_t Tested = 1;
constexpr uint8_t Redundant = 2;
constexpr uint8_t Blocked = 3;
constexpr uint8_t GaveUp = 4;
constexpr uint8_t Unconfirmed = 5;

int lowest_bit(uint64_t mask) { return __builtin_ctzll(mask); }

}  // namespace

Generator::Generator(const Circuit& circuit, const Protocol& protocol, const Analysis& analysis,
                     const ChainTest& chain_test, FaultList& faults, const Options& options)
    : patterns(static_cast<int>(protocol.slots.size())),
      circuit_(circuit),
      protocol_(protocol),
      analysis_(analysis),
      chain_test_(chain_test),
      faults_(faults),
      options_(options),
      simulator_(circuit, protocol),
      fault_simulator_(simulator_, options.threads),
      random_(options.seed) {
    eligible_.assign(faults.size(), 0);
    for (auto& outcome : outcome_) outcome.assign(faults.size(), Untried);
    start_ = last_ = std::chrono::steady_clock::now();
}

void Generator::check_time(const std::string& step) const {
    double elapsed = std::chrono::duration<double>(std::chrono::steady_clock::now() - start_).count();
    if (elapsed > options_.time_limit)
        throw std::runtime_error("time limit of " + std::to_string(static_cast<int>(options_.time_limit)) +
                                 " s reached during " + step);
}

void Generator::log(const std::string& step, const std::string& note) {
    auto now = std::chrono::steady_clock::now();
    double seconds = std::chrono::duration<double>(now - last_).count();
    double total = std::chrono::duration<double>(now - start_).count();
    last_ = now;
    timings.push_back({step, seconds, note});
    std::fprintf(stderr, "atpg: %-28s %8.1f s (%7.1f s total)  %s\n", step.c_str(), seconds, total, note.c_str());
}

void Generator::run() {
    classify();
    for (int kind = 0; kind < CaptureKinds; ++kind) {
        if (!protocol_.available(kind)) continue;
        random_phase(kind);
        if (options_.structural || options_.sat) deterministic_phase(kind);
    }
    if (options_.compact) compact();
    final_pass();
    unload_check();
    program_check();
    finish_classes();
    memory_phase();
    separate_held();
    settle_spares();
}

void Generator::classify() {
    std::vector<int> shift_candidates;
    int tied = 0;
    int memory = 0;
    for (int id : faults_.representatives) {
        const Fault& fault = faults_.faults[id];
        const Node& record = circuit_.nodes[fault.node];
        if (analysis_.tied(fault, faults_)) {
            faults_.state[id] = FaultClass::UntestableTied;
            faults_.cause[id] = "the net is constant at the stuck value";
            ++tied;
            continue;
        }
        if (fault.slot < 0 && record.kind == Kind::Unknown) {
            faults_.state[id] = FaultClass::UnknownBlocked;
            faults_.cause[id] = "SRAM output";
            ++memory;
            continue;
        }
        if (fault.slot >= 0 && record.kind == Kind::MemorySink) {
            faults_.state[id] = FaultClass::UnknownBlocked;
            faults_.cause[id] = "SRAM input";
            ++memory;
            continue;
        }
        if (analysis_.reaches_shift(fault)) shift_candidates.push_back(id);
        eligible_[id] = 1;
    }
    log("constants and SRAM pins", std::to_string(tied) + " tied, " + std::to_string(memory) + " SRAM pins");

    // Faults that can change shifting are judged by the chain test, and never by capture simulation
    std::vector<ChainVerdict> verdicts;
    chain_test_.classify(faults_, shift_candidates, options_.threads, verdicts);
    int chain = 0;
    int lost = 0;
    for (size_t i = 0; i < shift_candidates.size(); ++i) {
        int id = shift_candidates[i];
        const ChainVerdict& verdict = verdicts[i];
        if (verdict.detected) {
            faults_.state[id] = FaultClass::DetectedChain;
            faults_.pattern[id] = verdict.pattern;
            eligible_[id] = 0;
            ++chain;
        } else if (verdict.affects_shift) {
            faults_.state[id] = FaultClass::Undetected;
            faults_.cause[id] = verdict.cause;
            eligible_[id] = 0;
            ++lost;
            shift_faults_.push_back(id);
            if (!verdict.takes_data.empty()) {
                enable_faults_.push_back(id);
                enable_flops_.push_back(verdict.takes_data);
            }
        }
    }
    check_time("chain test rules");
    log("chain test rules", std::to_string(shift_candidates.size()) + " examined, " + std::to_string(chain) +
                                " detected by the chain test, " + std::to_string(lost) + " not shown");

    int unobservable = 0;
    for (int id : faults_.representatives) {
        if (!eligible_[id]) continue;
        const Fault& fault = faults_.faults[id];
        bool seen = false;
        for (int kind = 0; kind < CaptureKinds; ++kind) seen = seen || analysis_.observable(kind, fault);
        if (seen) continue;
        eligible_[id] = 0;
        ++unobservable;
        if (analysis_.reaches_memory(fault)) {
            faults_.state[id] = FaultClass::UnknownBlocked;
            faults_.cause[id] = "reaches only SRAM inputs";
        } else if (analysis_.reaches_compare(fault)) {
            faults_.state[id] = FaultClass::UntestableTied;
            faults_.cause[id] = "every path is blocked by a constant";
        } else {
            faults_.state[id] = FaultClass::UntestableUnused;
            faults_.cause[id] = "reaches no compared point";
        }
    }
    int targets = 0;
    for (int id : faults_.representatives) targets += eligible_[id];
    log("observability", std::to_string(unobservable) + " unobservable, " + std::to_string(targets) + " targets");
}

std::vector<int> Generator::targets(int kind) const {
    std::vector<int> result;
    for (int id : faults_.representatives)
        if (eligible_[id] && faults_.state[id] == FaultClass::Undetected && analysis_.observable(kind, faults_.faults[id]))
            result.push_back(id);
    return result;
}

int Generator::simulate_new(int kind, std::vector<Pattern>& fresh, std::vector<int>& live) {
    int found = 0;
    std::vector<Word3> slot_words;
    std::vector<Word3> good;
    std::vector<uint64_t> masks;
    for (size_t begin = 0; begin < fresh.size(); begin += 64) {
        size_t end = std::min(fresh.size(), begin + 64);
        std::vector<const Pattern*> block;
        for (size_t i = begin; i < end; ++i) block.push_back(&fresh[i]);
        uint64_t valid = block.size() >= 64 ? ~0ULL : ((1ULL << block.size()) - 1);
        patterns.words(block, slot_words);
        simulator_.good(kind, slot_words, good);
        fault_simulator_.run(kind, good, valid, faults_, live, masks);

        // Keep the patterns that detect a fault first
        int credit[64] = {0};
        for (size_t i = 0; i < live.size(); ++i)
            if (masks[i]) ++credit[lowest_bit(masks[i])];
        int index[64];
        for (size_t i = 0; i < block.size(); ++i) {
            index[i] = -1;
            if (credit[i] == 0) continue;
            index[i] = patterns.size();
            patterns.patterns.push_back(fresh[begin + i]);
        }
        std::vector<int> remaining;
        for (size_t i = 0; i < live.size(); ++i) {
            if (masks[i]) {
                faults_.state[live[i]] = FaultClass::DetectedSimulation;
                faults_.pattern[live[i]] = index[lowest_bit(masks[i])];
                ++found;
            } else {
                remaining.push_back(live[i]);
            }
        }
        live.swap(remaining);
    }
    return found;
}

void Generator::random_phase(int kind) {
    std::vector<int> live = targets(kind);
    size_t initial = live.size();
    int blocks = 0;
    int kept_before = patterns.size();
    int threshold = std::max(4, static_cast<int>(options_.random_stop * faults_.representatives.size()));
    while (!live.empty() && blocks < options_.random_blocks) {
        std::vector<Pattern> fresh;
        for (int i = 0; i < 64; ++i) fresh.push_back(patterns.random(kind, random_));
        int found = simulate_new(kind, fresh, live);
        ++blocks;
        check_time(std::string("random ") + Protocol::name(kind) + " patterns");
        if (found < threshold) break;
    }
    log(std::string("random ") + Protocol::name(kind),
        std::to_string(blocks * 64) + " simulated, " + std::to_string(patterns.size() - kept_before) + " kept, " +
            std::to_string(initial - live.size()) + " of " + std::to_string(initial) + " detected");
}

// Give the faults that PODEM abandons to SAT: in "Evaluation for hard-to detect faults of test generation
// algorithms", section 4, the faults hard for path sensitization and those hard for SAT hardly overlap.
void Generator::deterministic_phase(int kind) {
    std::vector<int> live = targets(kind);
    std::vector<int> queue;
    for (int id : live)
        if (outcome_[kind][id] == Untried) queue.push_back(id);
    size_t initial = queue.size();

    // Shuffle the targets so that one batch holds faults of unrelated logic, whose cubes merge
    for (size_t i = queue.size(); i > 1; --i) std::swap(queue[i - 1], queue[random_.below(i)]);
    int kept_before = patterns.size();

    Controllability controllability(circuit_, protocol_, analysis_);
    std::vector<std::unique_ptr<Podem>> searches;
    std::vector<std::unique_ptr<SatSearch>> solvers;
    for (int thread = 0; thread < options_.threads; ++thread) {
        searches.emplace_back(new Podem(circuit_, protocol_, analysis_, controllability));
        solvers.emplace_back(new SatSearch(circuit_, protocol_, analysis_));
    }

    int podem_found = 0;
    int sat_found = 0;
    int proved = 0;
    int blocked = 0;
    int aborted = 0;
    std::vector<int> hard;
    double stage_seconds[2] = {0, 0};
    for (int stage = 0; stage < 2; ++stage) {
        auto stage_start = std::chrono::steady_clock::now();
        bool use_sat = stage == 1;
        if (use_sat && !options_.sat) break;
        if (!use_sat && !options_.structural) {
            hard = queue;
            continue;
        }
        std::vector<int>& work = use_sat ? hard : queue;
        std::vector<int> next_hard;
        size_t position = 0;
        while (position < work.size()) {
            std::vector<int> batch;
            while (position < work.size() && static_cast<int>(batch.size()) < options_.batch) {
                int id = work[position++];
                if (faults_.state[id] == FaultClass::Undetected) batch.push_back(id);
            }
            if (batch.empty()) break;
            std::vector<Cube> cubes(batch.size());
            std::vector<int> results(batch.size());
            parallel_for(options_.threads, static_cast<int>(batch.size()), 1, [&](int index, int thread) {
                const Fault& fault = faults_.faults[batch[index]];
                cubes[index].fault = batch[index];
                if (use_sat) {
                    Proof proof = solvers[thread]->run(kind, fault, options_.conflicts, cubes[index]);
                    results[index] = proof == Proof::Found ? Tested
                                     : proof == Proof::Untestable ? Redundant
                                     : proof == Proof::Blocked    ? Blocked
                                                                  : GaveUp;
                } else {
                    Search search = searches[thread]->run(kind, fault, options_.backtracks, cubes[index]);
                    results[index] = search == Search::Found ? Tested : GaveUp;
                }
            });

            std::vector<Cube> found_cubes;
            for (size_t i = 0; i < batch.size(); ++i) {
                int id = batch[i];
                if (results[i] == Tested) {
                    found_cubes.push_back(cubes[i]);
                    (use_sat ? sat_found : podem_found) += 1;
                } else if (!use_sat) {
                    next_hard.push_back(id);
                } else {
                    outcome_[kind][id] = static_cast<uint8_t>(results[i]);
                    proved += results[i] == Redundant;
                    blocked += results[i] == Blocked;
                    aborted += results[i] == GaveUp;
                }
            }
            std::vector<int> placement;
            std::vector<Pattern> fresh =
                patterns.merge(kind, found_cubes, random_, static_cast<int>(found_cubes.size()) + 1, placement);
            simulate_new(kind, fresh, live);
            for (const Cube& cube : found_cubes) {
                int id = cube.fault;
                if (faults_.state[id] == FaultClass::DetectedSimulation) {
                    outcome_[kind][id] = Tested;
                } else if (!use_sat) {
                    next_hard.push_back(id);
                } else {
                    outcome_[kind][id] = Unconfirmed;
                    ++confirmations_failed;
                }
            }
            check_time(std::string(use_sat ? "SAT search, " : "structural search, ") + Protocol::name(kind));
        }
        if (!use_sat) hard.swap(next_hard);
        stage_seconds[stage] = std::chrono::duration<double>(std::chrono::steady_clock::now() - stage_start).count();
    }
    log(std::string("deterministic ") + Protocol::name(kind),
        std::to_string(initial) + " targets, " + std::to_string(podem_found) + " by PODEM, " +
            std::to_string(sat_found) + " by SAT, " + std::to_string(proved) + " proved untestable, " +
            std::to_string(blocked) + " behind SRAM outputs, " + std::to_string(aborted) + " aborted, " +
            std::to_string(patterns.size() - kept_before) + " patterns (PODEM " +
            std::to_string(static_cast<int>(stage_seconds[0])) + " s, SAT " +
            std::to_string(static_cast<int>(stage_seconds[1])) + " s)");
}

void Generator::compact() {
    // Simulate the patterns last to first and keep each one that detects a fault no later pattern does
    std::vector<int> detected;
    for (int id : faults_.representatives)
        if (faults_.state[id] == FaultClass::DetectedSimulation) detected.push_back(id);
    std::vector<uint8_t> keep(patterns.size(), 0);
    std::vector<Word3> slot_words;
    std::vector<Word3> good;
    std::vector<uint64_t> masks;
    int end = patterns.size();
    while (end > 0 && !detected.empty()) {
        int kind = patterns.patterns[end - 1].kind;
        std::vector<const Pattern*> block;
        std::vector<int> numbers;
        for (int index = end - 1; index >= 0 && block.size() < 64 && patterns.patterns[index].kind == kind; --index) {
            block.push_back(&patterns.patterns[index]);
            numbers.push_back(index);
        }
        end -= static_cast<int>(block.size());
        uint64_t valid = block.size() >= 64 ? ~0ULL : ((1ULL << block.size()) - 1);
        patterns.words(block, slot_words);
        simulator_.good(kind, slot_words, good);
        std::vector<int> live;
        for (int id : detected)
            if (analysis_.observable(kind, faults_.faults[id])) live.push_back(id);
        fault_simulator_.run(kind, good, valid, faults_, live, masks);
        std::vector<uint8_t> hit(faults_.size(), 0);
        for (size_t i = 0; i < live.size(); ++i) {
            if (!masks[i]) continue;
            keep[numbers[lowest_bit(masks[i])]] = 1;
            hit[live[i]] = 1;
        }
        std::vector<int> remaining;
        for (int id : detected)
            if (!hit[id]) remaining.push_back(id);
        detected.swap(remaining);
        check_time("compaction");
    }
    std::vector<Pattern> kept;
    for (int index = 0; index < patterns.size(); ++index)
        if (keep[index]) kept.push_back(std::move(patterns.patterns[index]));
    int before = patterns.size();
    patterns.patterns.swap(kept);
    log("reverse-order compaction", std::to_string(before) + " to " + std::to_string(patterns.size()) + " patterns");
}

void Generator::final_pass() {
    // Simulate the final set in tester order to find each fault's first pattern
    std::vector<int> detected;
    for (int id : faults_.representatives)
        if (faults_.state[id] == FaultClass::DetectedSimulation) {
            detected.push_back(id);
            faults_.state[id] = FaultClass::Undetected;
            faults_.pattern[id] = -1;
        }
    size_t total = detected.size();
    std::vector<Word3> slot_words;
    std::vector<Word3> good;
    std::vector<uint64_t> masks;
    int begin = 0;
    while (begin < patterns.size() && !detected.empty()) {
        int kind = patterns.patterns[begin].kind;
        std::vector<const Pattern*> block;
        int index = begin;
        while (index < patterns.size() && block.size() < 64 && patterns.patterns[index].kind == kind)
            block.push_back(&patterns.patterns[index++]);
        uint64_t valid = block.size() >= 64 ? ~0ULL : ((1ULL << block.size()) - 1);
        patterns.words(block, slot_words);
        simulator_.good(kind, slot_words, good);
        std::vector<int> live;
        for (int id : detected)
            if (analysis_.observable(kind, faults_.faults[id])) live.push_back(id);
        fault_simulator_.run(kind, good, valid, faults_, live, masks);
        std::vector<uint8_t> hit(faults_.size(), 0);
        for (size_t i = 0; i < live.size(); ++i) {
            if (!masks[i]) continue;
            faults_.state[live[i]] = FaultClass::DetectedSimulation;
            faults_.pattern[live[i]] = begin + lowest_bit(masks[i]);
            hit[live[i]] = 1;
        }
        std::vector<int> remaining;
        for (int id : detected)
            if (!hit[id]) remaining.push_back(id);
        detected.swap(remaining);
        begin = index;
        check_time("final simulation");
    }
    for (int id : detected) {
        faults_.state[id] = FaultClass::Undetected;
        faults_.cause[id] = "lost in compaction";
    }
    log("final simulation", std::to_string(total - detected.size()) + " of " + std::to_string(total) +
                                " detected again, " + std::to_string(patterns.size()) + " patterns");
    if (!detected.empty()) throw std::runtime_error("the final pattern set lost detected faults");
    cross_check();
}

void Generator::cross_check() {
    // Simulate the faults that no pattern may show; one shown means a wrong proof and stops the run
    std::vector<int> settled;
    for (int id : faults_.representatives) {
        FaultClass state = faults_.state[id];
        if (is_untestable(state) || state == FaultClass::UnknownBlocked) settled.push_back(id);
    }
    for (int kind = 0; kind < CaptureKinds; ++kind)
        for (int id : faults_.representatives)
            if (outcome_[kind][id] == Redundant || outcome_[kind][id] == Blocked) settled.push_back(id);
    std::sort(settled.begin(), settled.end());
    settled.erase(std::unique(settled.begin(), settled.end()), settled.end());
    std::vector<Word3> slot_words;
    std::vector<Word3> good;
    std::vector<uint64_t> masks;
    int begin = 0;
    while (begin < patterns.size()) {
        int kind = patterns.patterns[begin].kind;
        std::vector<const Pattern*> block;
        int index = begin;
        while (index < patterns.size() && block.size() < 64 && patterns.patterns[index].kind == kind)
            block.push_back(&patterns.patterns[index++]);
        uint64_t valid = block.size() >= 64 ? ~0ULL : ((1ULL << block.size()) - 1);
        patterns.words(block, slot_words);
        simulator_.good(kind, slot_words, good);
        std::vector<int> live;
        for (int id : settled) {
            bool claimed = is_untestable(faults_.state[id]) || faults_.state[id] == FaultClass::UnknownBlocked ||
                           outcome_[kind][id] == Redundant || outcome_[kind][id] == Blocked;
            if (claimed) live.push_back(id);
        }
        fault_simulator_.run(kind, good, valid, faults_, live, masks);
        for (size_t i = 0; i < live.size(); ++i)
            if (masks[i])
                throw std::runtime_error("fault " + std::to_string(live[i]) + ", classed " +
                                         class_name(faults_.state[live[i]]) + " or unprovable in a " +
                                         Protocol::name(kind) + " capture, is shown by pattern " +
                                         std::to_string(2 + begin + __builtin_ctzll(masks[i])));
        begin = index;
    }
    log("cross-check", std::to_string(settled.size()) + " faults proved untestable or blocked, none shown by a pattern");
}

void Generator::unload_check() {
    UnloadCheck check(circuit_, protocol_, simulator_);
    std::vector<int> first;
    check.run(enable_faults_, enable_flops_, faults_, patterns, options_.threads, first);
    int shown = 0;
    for (size_t i = 0; i < enable_faults_.size(); ++i) {
        if (first[i] < 0) continue;
        int id = enable_faults_[i];
        faults_.state[id] = FaultClass::DetectedSimulation;
        faults_.pattern[id] = first[i];
        faults_.cause[id].clear();
        ++shown;
    }
    check_time("unload check");
    log("scan enable faults in unloads", std::to_string(shown) + " of " + std::to_string(enable_faults_.size()) +
                                            " shown by a capture pattern's unload");
}

void Generator::program_check() {
    std::vector<int> ids;
    for (int id : shift_faults_)
        if (faults_.state[id] == FaultClass::Undetected) ids.push_back(id);
    if (ids.empty() || options_.program_patterns <= 0) return;
    ProgramSimulation program(circuit_, protocol_, simulator_, analysis_, chain_test_);
    std::vector<int> first;
    program.run(ids, faults_, patterns, options_.program_patterns, options_.threads, first);
    int chain = 0;
    int capture = 0;
    int simulated = std::min(options_.program_patterns, patterns.size());
    std::string window = "the chain test and " + std::to_string(simulated) + " capture patterns";
    for (size_t i = 0; i < ids.size(); ++i) {
        int id = ids[i];
        if (first[i] == ProgramSimulation::NotSimulated) continue;
        if (first[i] < 0) {
            bool enable = faults_.cause[id].rfind("scan enable", 0) == 0;
            faults_.cause[id] = std::string(enable ? "scan enable stuck at 0" : "changes shifting") +
                                ", not shown in " + window;
            continue;
        }
        faults_.cause[id].clear();
        if (first[i] < 2) {
            faults_.state[id] = FaultClass::DetectedChain;
            faults_.pattern[id] = first[i];
            ++chain;
        } else {
            faults_.state[id] = FaultClass::DetectedSimulation;
            faults_.pattern[id] = first[i] - 2;
            ++capture;
        }
    }
    check_time("test program simulation");
    log("shift faults in the test", std::to_string(chain + capture) + " of " + std::to_string(ids.size()) +
                                        " shown (" + std::to_string(chain) + " in the chain test), " +
                                        std::to_string(program.skipped) + " not simulated, " +
                                        std::to_string(simulated) + " capture patterns simulated");
}

void Generator::memory_phase() {
    single_patterns_ = patterns.size();
    if (options_.memory_blocks <= 0 || !protocol_.available(CaptureCore)) return;
    Memories memories(circuit_);
    Frames frames(circuit_, protocol_, simulator_, memories, options_.threads);
    std::vector<int> live;
    for (int id : faults_.representatives) {
        FaultClass state = faults_.state[id];
        if (state == FaultClass::UnknownBlocked || state == FaultClass::Aborted ||
            (state == FaultClass::Undetected && eligible_[id]))
            live.push_back(id);
    }
    size_t initial = live.size();

    // Simulate up to 64 patterns of one pulse count and keep those that detect a fault first
    Frames::Run run;
    std::vector<uint64_t> masks;
    std::vector<Word3> slot_words;
    auto simulate = [&](std::vector<Pattern>& fresh) {
        int found = 0;
        std::vector<const Pattern*> block;
        for (const Pattern& pattern : fresh) block.push_back(&pattern);
        uint64_t valid = block.size() >= 64 ? ~0ULL : ((1ULL << block.size()) - 1);
        patterns.words(block, slot_words);
        frames.good(slot_words, fresh[0].pulses, valid, run);
        frames.run(run, faults_, live, masks);
        int credit[64] = {0};
        for (size_t i = 0; i < live.size(); ++i)
            if (masks[i]) ++credit[lowest_bit(masks[i])];
        int index[64];
        for (size_t i = 0; i < block.size(); ++i) {
            index[i] = -1;
            if (credit[i] == 0) continue;
            index[i] = patterns.size();
            patterns.patterns.push_back(fresh[i]);
        }
        std::vector<int> remaining;
        for (size_t i = 0; i < live.size(); ++i) {
            int id = live[i];
            if (!masks[i]) {
                remaining.push_back(id);
                continue;
            }
            faults_.state[id] = FaultClass::DetectedSimulation;
            faults_.pattern[id] = index[lowest_bit(masks[i])];
            faults_.cause[id].clear();
            ++found;
        }
        live.swap(remaining);
        return found;
    };

    // Random patterns of several pulses until two blocks in a row find nothing. Load 0 where A_BIST_EN is set
    // from, so that no SRAM is blocked for a change of its BIST selection.
    std::vector<int> quiet = frames.select_slots();
    int random_found = 0;
    int blocks = 0;
    int idle = 0;
    while (blocks < options_.memory_blocks && !live.empty() && idle < 2) {
        std::vector<Pattern> fresh;
        for (int i = 0; i < 64; ++i) {
            fresh.push_back(patterns.random(CaptureCore, random_));
            fresh.back().pulses = options_.pulses;
            for (int slot : quiet) fresh.back().set(slot, 0);
        }
        int found = simulate(fresh);
        random_found += found;
        idle = found ? 0 : idle + 1;
        ++blocks;
        check_time("random patterns of several pulses");
    }
    log("random several-pulse core", std::to_string(blocks * 64) + " simulated with " +
                                         std::to_string(options_.pulses) + " pulses, " +
                                         std::to_string(patterns.size() - single_patterns_) + " kept, " +
                                         std::to_string(random_found) + " of " + std::to_string(initial) +
                                         " detected");

    // Write words into each SRAM and read them back: one word, or two whose addresses differ in one bit
    struct Job {
        int macro;
        int writes;
        int flip;
        int pulses;
        uint64_t seed;
    };
    std::vector<Job> jobs;
    for (int macro = 0; macro < memories.size(); ++macro) {
        // A pulse after the one that registers the word read lets a register whose scan enable is stuck at 1
        // take its neighbour instead of the word
        for (int round = 0; round < options_.memory_words; ++round) {
            int pulses = std::min(options_.pulses, 3 + round % 2);
            jobs.push_back({macro, 1, -1, pulses, random_.next()});
        }
        if (options_.pulses < 4) continue;

        // Two writes to one address show a bit that the mask or the data holds, two to neighbouring
        // addresses an address bit
        for (int round = 0; round < options_.memory_words / 2; ++round)
            jobs.push_back({macro, 2, -1, 4, random_.next()});
        for (size_t bit = 0; bit < memories.macros[macro].address.size(); ++bit)
            jobs.push_back({macro, 2, static_cast<int>(bit), 4, random_.next()});
    }
    std::vector<Cube> cubes(jobs.size());
    std::vector<uint8_t> solved(jobs.size(), 0);
    std::vector<std::unique_ptr<MemorySearch>> searches;
    for (int thread = 0; thread < options_.threads; ++thread)
        searches.emplace_back(new MemorySearch(circuit_, protocol_, analysis_, memories));
    parallel_for(options_.threads, static_cast<int>(jobs.size()), 1, [&](int index, int thread) {
        Random stream(jobs[index].seed);
        const Job& job = jobs[index];
        solved[index] = searches[thread]->run(job.macro, job.writes, job.flip, job.pulses, stream, options_.conflicts,
                                              cubes[index]);
    });
    int kept_before = patterns.size();
    int targeted_found = 0;
    int solutions = 0;
    for (int pulses = 3; pulses <= options_.pulses; ++pulses) {
        std::vector<Cube> group;
        for (size_t i = 0; i < jobs.size(); ++i)
            if (solved[i] && jobs[i].pulses == pulses) group.push_back(cubes[i]);
        solutions += static_cast<int>(group.size());
        std::vector<int> placement;
        std::vector<Pattern> merged =
            patterns.merge(CaptureCore, group, random_, static_cast<int>(group.size()) + 1, placement);
        for (size_t begin = 0; begin < merged.size() && !live.empty(); begin += 64) {
            std::vector<Pattern> fresh(merged.begin() + begin, merged.begin() + std::min(merged.size(), begin + 64));
            for (Pattern& pattern : fresh) pattern.pulses = pulses;
            targeted_found += simulate(fresh);
        }
        check_time("SRAM write and read patterns");
    }
    log("SRAM write and read", std::to_string(jobs.size()) + " searches, " + std::to_string(solutions) +
                                   " solved, " + std::to_string(patterns.size() - kept_before) + " kept, " +
                                   std::to_string(targeted_found) + " detected");

    // Simulate the faults proved untestable against the new patterns; one shown means a wrong proof
    std::vector<int> settled;
    for (int id : faults_.representatives)
        if (is_untestable(faults_.state[id])) settled.push_back(id);
    for (int begin = single_patterns_; begin < patterns.size();) {
        std::vector<const Pattern*> block;
        int pulses = patterns.patterns[begin].pulses;
        int index = begin;
        while (index < patterns.size() && block.size() < 64 && patterns.patterns[index].pulses == pulses)
            block.push_back(&patterns.patterns[index++]);
        uint64_t valid = block.size() >= 64 ? ~0ULL : ((1ULL << block.size()) - 1);
        patterns.words(block, slot_words);
        frames.good(slot_words, pulses, valid, run);
        frames.run(run, faults_, settled, masks);
        for (size_t i = 0; i < settled.size(); ++i)
            if (masks[i])
                throw std::runtime_error("fault " + std::to_string(settled[i]) + ", classed " +
                                         class_name(faults_.state[settled[i]]) + ", is shown by pattern " +
                                         std::to_string(2 + begin + lowest_bit(masks[i])));
        begin = index;
    }
    propagate_classes();
    check_time("patterns of several pulses");
    log("cross-check, several pulses", std::to_string(settled.size()) + " untestable faults, none shown");
}

void Generator::finish_classes() {
    for (int id : faults_.representatives) {
        if (faults_.state[id] != FaultClass::Undetected || !eligible_[id]) continue;
        const Fault& fault = faults_.faults[id];
        bool all_redundant = true;
        bool all_settled = true;
        bool gave_up = false;
        bool unconfirmed = false;
        bool untried = false;
        for (int kind = 0; kind < CaptureKinds; ++kind) {
            if (!analysis_.observable(kind, fault)) continue;
            uint8_t outcome = outcome_[kind][id];
            if (outcome != Redundant) all_redundant = false;
            if (outcome != Redundant && outcome != Blocked) all_settled = false;
            gave_up = gave_up || outcome == GaveUp;
            unconfirmed = unconfirmed || outcome == Unconfirmed;
            untried = untried || outcome == Untried;
        }
        if (all_redundant && analysis_.reaches_memory(fault)) {
            // A capture of several pulses can write the effect into an SRAM and read it back, which the
            // single-capture proof does not cover
            faults_.state[id] = FaultClass::UnknownBlocked;
            faults_.cause[id] = "untestable in one capture, reaches an SRAM input";
        } else if (all_redundant) {
            faults_.state[id] = FaultClass::UntestableRedundant;
            faults_.cause[id] = "proved untestable by SAT";
        } else if (all_settled) {
            faults_.state[id] = FaultClass::UnknownBlocked;
            faults_.cause[id] = "shows only through an SRAM output";
        } else if (gave_up) {
            faults_.state[id] = FaultClass::Aborted;
            faults_.cause[id] = "search limits reached";
        } else if (unconfirmed) {
            faults_.cause[id] = "SAT pattern not confirmed by simulation";
        } else if (untried) {
            faults_.cause[id] = "not targeted";
        }
    }
    propagate_classes();
}

void Generator::separate_held() {
    // Check the untestable faults again with the held ports free
    Protocol loose(circuit_, true);
    Analysis relaxed(circuit_, loose);
    std::string ports;
    for (const InputPort& port : circuit_.inputs)
        if (port.role == Role::Constant) ports += (ports.empty() ? "" : ", ") + port.name;
    std::vector<int> candidates;
    for (int id : faults_.representatives)
        if (faults_.state[id] == FaultClass::UntestableTied || faults_.state[id] == FaultClass::UntestableRedundant)
            candidates.push_back(id);
    std::vector<uint8_t> held(candidates.size(), 0);
    std::vector<std::unique_ptr<SatSearch>> solvers;
    for (int thread = 0; thread < options_.threads; ++thread)
        solvers.emplace_back(new SatSearch(circuit_, loose, relaxed));
    parallel_for(options_.threads, static_cast<int>(candidates.size()), 4, [&](int index, int thread) {
        const Fault& fault = faults_.faults[candidates[index]];
        if (relaxed.tied(fault, faults_)) return;
        for (int kind = 0; kind < CaptureKinds && !held[index]; ++kind) {
            if (!relaxed.observable(kind, fault)) continue;
            Cube cube;
            Proof proof = solvers[thread]->run(kind, fault, options_.conflicts, cube);
            if (proof == Proof::Found || proof == Proof::Blocked) held[index] = 1;
        }
    });
    int count = 0;
    for (size_t i = 0; i < candidates.size(); ++i) {
        if (!held[i]) continue;
        faults_.cause[candidates[i]] = "untestable only because " + ports + " are held";
        ++count;
    }
    for (int id = 0; id < faults_.size(); ++id) faults_.cause[id] = faults_.cause[faults_.faults[id].representative];
    check_time("held ports");
    log("untestable by held ports", std::to_string(count) + " of " + std::to_string(candidates.size()) +
                                        " untestable faults are testable with " + ports + " free");
}

void Generator::settle_spares() {
    // Give the faults of unused spare cells a cause of their own
    // The front end found these cells tied and unused from the netlist alone, so any class but tied or unused means
    // that the two disagree, and the run stops.
    int tied = 0;
    int unused = 0;
    for (int id = 0; id < faults_.size(); ++id) {
        const Fault& fault = faults_.faults[id];
        if (!circuit_.spare[fault.node]) continue;
        FaultClass state = faults_.state[id];
        const Node& record = circuit_.nodes[fault.node];
        if (state == FaultClass::UntestableTied) {
            faults_.cause[id] = "unused spare cell, constant at the stuck value";
            ++tied;
        } else if (state == FaultClass::UntestableUnused) {
            faults_.cause[id] = "unused spare cell, reaches no compared point";
            ++unused;
        } else {
            throw std::runtime_error("spare cell " + circuit_.scopes[record.scope] + " " + record.instance + " " +
                                     faults_.pin_name(fault) + " stuck-at-" + std::to_string(fault.stuck) + " is " +
                                     class_name(state) + ", not tied or unused");
        }
    }
    log("spare cells", std::to_string(tied + unused) + " faults: " + std::to_string(tied) + " tied, " +
                           std::to_string(unused) + " unused");
}

void Generator::propagate_classes() {
    // Every member of a class takes its representative's result
    for (int id = 0; id < faults_.size(); ++id) {
        int representative = faults_.faults[id].representative;
        faults_.state[id] = faults_.state[representative];
        faults_.pattern[id] = faults_.pattern[representative];
        faults_.cause[id] = faults_.cause[representative];
    }
}

}  // namespace atpg
