// Shift-affecting faults through the whole test program
#pragma once

#include <cstdint>
#include <vector>

#include "analysis.hpp"
#include "chain_test.hpp"
#include "circuit.hpp"
#include "faults.hpp"
#include "patterns.hpp"
#include "protocol.hpp"
#include "simulator.hpp"

namespace atpg {

class ProgramSimulation {
public:
    static constexpr int NotSimulated = -2;

    ProgramSimulation(const Circuit& circuit, const Protocol& protocol, const Simulator& simulator,
                      const Analysis& analysis, const ChainTest& chain_test);

    // First pattern in tester order (chain test 0 and 1, capture pattern i at i + 2) whose compares show each
    // fault, -1 if none does within the first limit capture patterns, or NotSimulated
    void run(const std::vector<int>& ids, const FaultList& faults, const PatternSet& patterns, int limit,
             int threads, std::vector<int>& first);

    // Faults that could not be simulated: a scan_out path, too many flops or too large a cone
    int skipped = 0;

private:
    struct Overlay {
        int chain;
        int position;
        uint8_t value;
        bool operator<(const Overlay& other) const {
            return chain != other.chain ? chain < other.chain : position < other.position;
        }
    };
    struct Leaf {
        int node;
        int chain;
        int position;
        int source;
        int lag;
    };
    struct Lane {
        int id = -1;
        const Fault* fault = nullptr;
        bool usable = false;
        std::vector<int> flops;
        std::vector<int> chain_of;
        std::vector<int> position_of;
        std::vector<int> cone;
        std::vector<Leaf> leaves;
        std::vector<int> tail_leaves;
        std::vector<int> dependent;
        std::vector<int> last_in_chain;
        std::vector<Overlay> overlay;
        int detected = -1;
    };
    struct Stream {
        std::vector<uint64_t> one;
        std::vector<uint64_t> zero;
    };
    struct Segment {
        int capture = -1;
        int shown = -1;
        std::vector<Stream> streams;
    };
    struct Block {
        int begin;
        int kind;
        std::vector<Word3> good;
        std::vector<Word3> before;
    };
    struct Scratch;

    bool prepare(Lane& lane, Scratch& scratch) const;
    void shift(Lane& lane, const Segment& segment, Scratch& scratch, std::vector<Overlay>& tail) const;
    void capture(std::vector<Lane>& lanes, std::vector<std::vector<Overlay>>& tails, const Block& block, int bit,
                 int pattern, Scratch& scratch) const;
    Word3 window(const Stream& stream, int chain, int position, int block) const;
    uint8_t bit_at(const Stream& stream, int chain, long index) const;
    void build_stream(Stream& stream, int chain, const std::vector<uint8_t>& before,
                      const std::vector<uint8_t>& applied) const;

    const Circuit& circuit_;
    const Protocol& protocol_;
    const Simulator& simulator_;
    const Analysis& analysis_;
    const ChainTest& chain_test_;
    long length_ = 0;
    int blocks_ = 0;
    std::vector<long> offset_;
    std::vector<Word3> shift_inputs_;
    std::vector<int> scan_in_chain_;
};

}  // namespace atpg
