// Pattern, fault and summary files
#pragma once

#include <string>

#include "chain_test.hpp"
#include "circuit.hpp"
#include "faults.hpp"
#include "generator.hpp"
#include "patterns.hpp"
#include "protocol.hpp"

namespace atpg {

void write_patterns(const std::string& path, const Circuit& circuit, const Protocol& protocol,
                    const ChainTest& chain_test, const PatternSet& patterns, const Options& options);
void write_faults(const std::string& path, const Circuit& circuit, const FaultList& faults);
void write_details(const std::string& path, const Circuit& circuit, const FaultList& faults);
void write_summary(const std::string& path, const Circuit& circuit, const FaultList& faults,
                   const PatternSet& patterns, const Generator& generator, const Options& options, double seconds);

}  // namespace atpg
