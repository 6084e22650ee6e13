// Stuck-at test generator

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <stdexcept>
#include <string>

#include "analysis.hpp"
#include "chain_test.hpp"
#include "circuit.hpp"
#include "faults.hpp"
#include "generator.hpp"
#include "output.hpp"
#include "protocol.hpp"

namespace {

void usage() {
    std::fprintf(stderr,
                 "usage: mrr_atpg --model FILE --out DIR [--seed N] [--threads N] [--time-limit S]\n"
                 "                [--backtracks N] [--conflicts N] [--batch N] [--random-stop F]\n"
                 "                [--random-blocks N] [--no-podem] [--no-sat] [--no-compact]\n"
                 "                [--program-patterns N] [--memory-blocks N] [--memory-words N]\n"
                 "                [--pulses N]\n");
}

}  // namespace

int main(int argc, char** argv) {
    using namespace atpg;
    std::string model;
    std::string out;
    Options options;
    try {
        for (int i = 1; i < argc; ++i) {
            std::string argument = argv[i];
            auto value = [&]() -> std::string {
                if (i + 1 >= argc) throw std::runtime_error(argument + " needs a value");
                return argv[++i];
            };
            if (argument == "--model") model = value();
            else if (argument == "--out") out = value();
            else if (argument == "--seed") options.seed = std::stoull(value());
            else if (argument == "--threads") options.threads = std::stoi(value());
            else if (argument == "--time-limit") options.time_limit = std::stod(value());
            else if (argument == "--backtracks") options.backtracks = std::stoi(value());
            else if (argument == "--conflicts") options.conflicts = std::stoi(value());
            else if (argument == "--batch") options.batch = std::stoi(value());
            else if (argument == "--random-stop") options.random_stop = std::stod(value());
            else if (argument == "--random-blocks") options.random_blocks = std::stoi(value());
            else if (argument == "--no-podem") options.structural = false;
            else if (argument == "--no-sat") options.sat = false;
            else if (argument == "--no-compact") options.compact = false;
            else if (argument == "--program-patterns") options.program_patterns = std::stoi(value());
            else if (argument == "--memory-blocks") options.memory_blocks = std::stoi(value());
            else if (argument == "--pulses") options.pulses = std::stoi(value());
            else if (argument == "--memory-words") options.memory_words = std::stoi(value());
            else {
                usage();
                throw std::runtime_error("unknown option " + argument);
            }
        }
        if (model.empty() || out.empty()) {
            usage();
            throw std::runtime_error("--model and --out are required");
        }
        if (options.threads < 1) throw std::runtime_error("--threads must be at least 1");
        if (options.pulses < 2 || options.pulses > 4) throw std::runtime_error("--pulses must be 2 to 4");

        auto start = std::chrono::steady_clock::now();
        Circuit circuit(model);
        Protocol protocol(circuit);
        Analysis analysis(circuit, protocol);
        FaultList faults(circuit);
        std::fprintf(stderr, "atpg: %s: %d nodes, %zu chains (longest %d), %d faults, %zu collapsed\n",
                     circuit.design.c_str(), circuit.size(), circuit.chains.size(), circuit.longest_chain,
                     faults.size(), faults.representatives.size());
        ChainTest chain_test(circuit, protocol, analysis);
        Generator generator(circuit, protocol, analysis, chain_test, faults, options);
        generator.run();

        write_patterns(out + "/patterns.jsonl", circuit, protocol, chain_test, generator.patterns, options);
        write_faults(out + "/faults.tsv", circuit, faults);
        write_details(out + "/fault_details.tsv", circuit, faults);
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        write_summary(out + "/summary.json", circuit, faults, generator.patterns, generator, options, seconds);
        std::fprintf(stderr, "atpg: wrote %d patterns to %s in %.1f s\n", generator.patterns.size() + 2, out.c_str(),
                     seconds);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "atpg: error: %s\n", error.what());
        return 2;
    }
    return 0;
}
