// Chain test and the faults that it shows
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "analysis.hpp"
#include "circuit.hpp"
#include "faults.hpp"
#include "protocol.hpp"

namespace atpg {

struct ChainVerdict {
    bool affects_shift = false;
    bool detected = false;
    int pattern = -1;
    std::string cause;
    std::vector<int> takes_data;
};

class ChainTest {
public:
    ChainTest(const Circuit& circuit, const Protocol& protocol, const Analysis& analysis);

    // Loaded value of each chain position in chain pattern 0 or 1
    const std::vector<std::vector<uint8_t>>& load(int pattern) const { return loads_[pattern]; }

    // Classify every fault that can change shifting; the verdict says whether simulation may still be trusted
    void classify(const FaultList& faults, const std::vector<int>& candidates, int threads,
                  std::vector<ChainVerdict>& verdicts) const;

private:
    struct Effect {
        int chain;
        int position;
        int type;
        uint8_t value;
    };
    struct Context {
        std::vector<uint8_t> faulty;
        std::vector<uint32_t> stamp;
        std::vector<uint32_t> queued;
        std::vector<std::vector<int>> buckets;
        std::vector<int> touched;
        uint32_t epoch = 0;
        std::vector<Word3> words;
        std::vector<uint8_t> scalar;
        std::vector<uint32_t> mark;
        uint32_t mark_epoch = 0;
    };

    ChainVerdict judge(const Fault& fault, Context& context) const;
    void effects(const Fault& fault, Context& context, std::vector<Effect>& found) const;
    bool constant_chain(const std::vector<Effect>& found, int chain, int& pattern) const;
    bool data_capture(const Fault& fault, const std::vector<Effect>& found, Context& context, int& pattern) const;
    bool every_tail(const Fault& fault, int capture, Context& context, int& pattern) const;
    Word3 state_word(int chain, int position, int block) const;
    uint8_t applied(int chain, long cycle) const;

    const Circuit& circuit_;
    const Protocol& protocol_;
    const Analysis& analysis_;
    std::vector<std::vector<uint8_t>> loads_[2];
    std::vector<std::vector<uint8_t>> sequence_;
    std::vector<std::vector<uint64_t>> sequence_one_;
    std::vector<std::vector<uint64_t>> sequence_zero_;
    long offset_ = 0;
    std::vector<Word3> shift_inputs_;
    long length_ = 0;
    long cycles_ = 0;
    int blocks_ = 0;
};

}  // namespace atpg
