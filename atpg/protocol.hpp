// Scan protocol: capture kinds and port values
#pragma once

#include <string>
#include <vector>

#include "circuit.hpp"

namespace atpg {

constexpr int CaptureCore = 0;
constexpr int CaptureApb = 1;
constexpr int CaptureReset = 2;
constexpr int CaptureKinds = 3;
constexpr int ShiftCycle = 3;
constexpr int BeforePulse = 4;

class Protocol {
public:
    // With the held ports free, to tell which faults only those ports make untestable
    Protocol(const Circuit& circuit, bool held_free = false);

    bool available(int kind) const { return available_[kind]; }
    bool compares_outputs(int kind) const { return kind != CaptureReset; }
    static const char* name(int kind);

    // Value of a port that the pattern does not set: Zero, One or Unknown; Free means the pattern sets it
    static constexpr uint8_t Free = 3;
    uint8_t input_value(int configuration, const InputPort& port) const;

    // Pattern slots: free inputs first, then every flop's loaded value
    std::vector<int> slots;
    std::vector<int> slot_of_node;
    int free_inputs = 0;

private:
    bool available_[CaptureKinds] = {false, false, false};
    bool held_free_ = false;
};

}  // namespace atpg
