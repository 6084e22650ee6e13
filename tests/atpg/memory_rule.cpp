// SRAM BIST selection rule in captures of several pulses

#include <cstdio>
#include <fstream>
#include <string>
#include <vector>

#include "analysis.hpp"
#include "circuit.hpp"
#include "faults.hpp"
#include "frames.hpp"
#include "memory.hpp"
#include "memory_search.hpp"
#include "patterns.hpp"
#include "protocol.hpp"
#include "random.hpp"
#include "simulator.hpp"

using namespace atpg;

namespace {

// One chain S, N, P, W, V, O. A_BIST_EN is S and P, and S, P and W take 0 at every pulse. W write-enables
// the macro, V holds the data and O registers A_DOUT. The BIST pins write the inverted data at the same
// address, so that a macro that switches to them mid-capture would show a wrong word.
const char* Model = R"(mrr-atpg-model 1
design rule
scopes 1 rule
units 1 rule
function capture 6 56 i3 ! i4 & i5 & i0 i1 & i3 & i4 & | i0 i2 ! & i3 & i4 & | i1 i2 & i3 & i4 & | i0 i1 & i4 & i5 & | i0 i2 ! & i4 & i5 & | i1 i2 & i4 & i5 & |
function const0 0 1 0
function const1 0 1 1
function and2 2 3 i0 i1 &
function inv 1 2 i0 !
nodes 22
pi - 0 0 - core_clk 1 0
pi - 0 0 - scan_en 0 0
pi - 0 0 - scan_in[0] 0 0
tie 1 0 0 u_low L_LO 0 0
tie 2 0 0 u_high L_HI 0 0
ppi - 0 0 u_s Q 0 0
ppi - 0 0 u_n Q 0 0
ppi - 0 0 u_p Q 0 0
ppi - 0 0 u_w Q 0 0
ppi - 0 0 u_v Q 0 0
ppi - 0 0 u_o Q 0 0
gate 3 0 0 u_select X 0 2 5 A 7 B
xsrc - 0 0 u_ram A_DOUT[0] 0 0
msink - 0 0 u_ram - 0 16 0 A_CLK 4 A_MEN 8 A_WEN 4 A_REN 11 A_BIST_EN 0 A_BIST_CLK 4 A_BIST_MEN 4 A_BIST_WEN 4 A_BIST_REN 3 A_ADDR[0] 9 A_DIN[0] 4 A_BM[0] 3 A_BIST_ADDR[0] 20 A_BIST_DIN[0] 4 A_BIST_BM[0] 4 A_DLY
cap 0 0 0 u_s - 0 6 3 D 2 SCD 1 SCE 0 CLK 4 RESET_B 5 -
cap 0 0 0 u_n - 0 6 6 D 5 SCD 1 SCE 0 CLK 4 RESET_B 6 -
cap 0 0 0 u_p - 0 6 3 D 6 SCD 1 SCE 0 CLK 4 RESET_B 7 -
cap 0 0 0 u_w - 0 6 3 D 7 SCD 1 SCE 0 CLK 4 RESET_B 8 -
cap 0 0 0 u_v - 0 6 9 D 8 SCD 1 SCE 0 CLK 4 RESET_B 9 -
cap 0 0 0 u_o - 0 6 12 D 9 SCD 1 SCE 0 CLK 4 RESET_B 10 -
gate 4 0 0 u_invert Y 0 1 9 A
po - 0 0 - - 0 1 10 scan_out[0]
input 0 clock:core core_clk
input 1 scan_enable scan_en
input 2 scan_in:0 scan_in[0]
output 21 scan_out:0 scan_out[0]
chain 0 6 14 15 16 17 18 19
)";

constexpr int NodeS = 5;
constexpr int NodeN = 6;
constexpr int NodeP = 7;
constexpr int NodeW = 8;
constexpr int NodeV = 9;
constexpr int NodeO = 10;
constexpr int NodeSelect = 11;
constexpr int NodeSink = 13;
constexpr int CaptureO = 19;

int failures = 0;

void check(bool condition, const std::string& message) {
    std::printf("%s: %s\n", condition ? "pass" : "FAIL", message.c_str());
    if (!condition) ++failures;
}

Word3 lanes(const std::vector<int>& values) {
    Word3 word;
    for (size_t lane = 0; lane < values.size(); ++lane)
        (values[lane] ? word.one : word.zero) |= 1ULL << lane;
    return word;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 2) {
        std::fprintf(stderr, "usage: memory_rule MODEL\n");
        return 2;
    }
    {
        std::ofstream file(argv[1]);
        file << Model;
    }
    Circuit circuit(argv[1]);
    Protocol protocol(circuit);
    Simulator simulator(circuit, protocol);
    Analysis analysis(circuit, protocol);
    Memories memories(circuit);
    Frames frames(circuit, protocol, simulator, memories, 1);

    // Load four patterns of two pulses that write V and read it back
    //   lane 0: S, N, P, W all 0 before the last shift edge and at both pulses, V 1
    //   lane 1: N 1, so S and P held 1 before the last shift edge
    //   lane 2: S and P loaded 1, so A_BIST_EN falls at the first pulse
    //   lane 3: as lane 0 with V 0
    std::vector<Word3> slots(protocol.slots.size());
    auto load = [&](int node, const std::vector<int>& values) { slots[protocol.slot_of_node[node]] = lanes(values); };
    load(NodeS, {0, 0, 1, 0});
    load(NodeN, {0, 1, 1, 0});
    load(NodeP, {1, 1, 1, 1});
    load(NodeW, {1, 1, 1, 1});
    load(NodeV, {1, 1, 1, 0});
    load(NodeO, {0, 0, 0, 0});
    Frames::Run run;
    frames.good(slots, 2, 0xf, run);
    Word3 captured = run.values[1][CaptureO];
    check(word_bit(captured, 0) == One && word_bit(captured, 3) == Zero,
          "steady A_BIST_EN: the word written at the first pulse is read at the second");
    check(word_bit(captured, 1) == Unknown, "A_BIST_EN 1 before the last shift edge: A_DOUT unknown");
    check(word_bit(captured, 2) == Unknown, "A_BIST_EN falling at the first pulse: A_DOUT unknown");
    check((run.blocked[0] & 0xf) == 0x6, "lanes 1 and 2 blocked, lanes 0 and 3 not");

    // Credit a data pin fault in the steady lane only, and no fault that moves A_BIST_EN in the faulty circuit
    FaultList faults(circuit);
    faults.faults.clear();
    faults.faults.push_back({NodeSink, 10, 0, 0, 0});
    faults.faults.push_back({NodeSelect, 0, 1, 1, 1});
    std::vector<uint64_t> masks;
    frames.run(run, faults, {0, 1}, masks);
    check(masks[0] == 0x1, "A_DIN stuck at 0 is shown in lane 0 only");
    check(masks[1] == 0, "u_select A stuck at 1, A_BIST_EN following P from 1 to 0, is shown in no lane");

    // The search holds A_BIST_EN at 0, and its pattern keeps the word known
    MemorySearch search(circuit, protocol, analysis, memories);
    Random random(7);
    Cube cube;
    bool found = search.run(0, 1, -1, 2, random, 1000, cube);
    check(found, "the search finds a write and a read");
    if (found) {
        PatternSet patterns(static_cast<int>(protocol.slots.size()));
        std::vector<int> placement;
        std::vector<Pattern> merged = patterns.merge(CaptureCore, {cube}, random, 2, placement);
        std::vector<const Pattern*> block{&merged[0]};
        patterns.words(block, slots);
        frames.good(slots, 2, 1, run);
        check((run.blocked[0] & 1) == 0 && word_bit(run.values[1][CaptureO], 0) != Unknown,
              "the search's pattern keeps A_BIST_EN steady and reads a known word");
    }

    // Hold every flop of the cone and the positions that feed them at 0 in random patterns
    std::vector<int> expected;
    for (int node : {NodeS, NodeN, NodeP, NodeW}) expected.push_back(protocol.slot_of_node[node]);
    check(frames.select_slots() == expected, "random patterns load 0 into S, N, P and W");

    std::printf("%s\n", failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
