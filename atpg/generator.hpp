// Test generation flow
#pragma once

#include <chrono>
#include <cstdint>
#include <string>
#include <vector>

#include "analysis.hpp"
#include "chain_test.hpp"
#include "circuit.hpp"
#include "faults.hpp"
#include "patterns.hpp"
#include "protocol.hpp"
#include "simulator.hpp"

namespace atpg {

struct Options {
    uint64_t seed = 1;
    int threads = 4;
    double time_limit = 1800;
    int backtracks = 100;
    int conflicts = 20000;
    int batch = 1024;
    double random_stop = 0.001;
    int random_blocks = 400;
    bool structural = true;
    bool sat = true;
    bool compact = true;
    int program_patterns = 1 << 30;
    int memory_blocks = 16;
    int memory_words = 8;
    int pulses = 4;
};

struct Timing {
    std::string step;
    double seconds;
    std::string note;
};

class Generator {
public:
    Generator(const Circuit& circuit, const Protocol& protocol, const Analysis& analysis, const ChainTest& chain_test,
              FaultList& faults, const Options& options);

    void run();

    PatternSet patterns;
    std::vector<Timing> timings;
    int confirmations_failed = 0;

private:
    void classify();
    void random_phase(int kind);
    void deterministic_phase(int kind);
    int simulate_new(int kind, std::vector<Pattern>& fresh, std::vector<int>& targets);
    void compact();
    void final_pass();
    void cross_check();
    void unload_check();
    void program_check();
    void memory_phase();
    void finish_classes();
    void separate_held();
    void settle_spares();
    void propagate_classes();
    std::vector<int> targets(int kind) const;
    void check_time(const std::string& step) const;
    void log(const std::string& step, const std::string& note);

    const Circuit& circuit_;
    const Protocol& protocol_;
    const Analysis& analysis_;
    const ChainTest& chain_test_;
    FaultList& faults_;
    Options options_;
    Simulator simulator_;
    FaultSimulator fault_simulator_;
    Random random_;
    std::vector<uint8_t> eligible_;
    std::vector<int> enable_faults_;
    std::vector<std::vector<int>> enable_flops_;
    std::vector<int> shift_faults_;
    int single_patterns_ = 0;
    std::vector<uint8_t> outcome_[CaptureKinds];
    std::chrono::steady_clock::time_point start_;
    std::chrono::steady_clock::time_point last_;
};

}  // namespace atpg
