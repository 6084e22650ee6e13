// Tester cycle player for the stuck-at patterns

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <mutex>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

#include "verilated.h"
#include "Vmrr_top.h"
#include "ports.h"

namespace {

struct Event {
    double time;
    char kind;
};

struct Port {
    std::string name;
    int width;
    void* data;
    size_t bytes;
};

struct Signal {
    std::string name;
    bool input = false;
    std::string port;
    int bit = 0;
    std::vector<Event> waves[128];
};

struct Marker {
    size_t cycle;
    int owner;
};

// Vectors as read from the cycle file
struct Vectors {
    double period = 0;
    std::vector<Signal> signals;
    std::vector<double> times;
    std::vector<uint32_t> changes;
    std::vector<size_t> cycle_start;
    std::map<int, size_t> pattern_start;
    std::map<int, std::vector<char>> pattern_state;
    std::vector<Marker> owners;
    int patterns = 0;
};

struct Job {
    std::string name;
    int fault = 0;
    int first = 0;
    int last = 0;
    bool stop = false;
};

struct Result {
    long cycles = 0;
    long compares = 0;
    long mismatches = 0;
    int failing_patterns = 0;
    int first_failing = -1;
    double seconds = 0;
    std::vector<std::string> details;
};

[[noreturn]] void fail(const std::string& text) {
    fprintf(stderr, "harness: %s\n", text.c_str());
    exit(2);
}

uint32_t code(int signal, char character) { return (uint32_t(signal) << 8) | uint8_t(character); }

Vectors read_vectors(const char* path) {
    std::ifstream in(path);
    if (!in) fail(std::string("cannot open ") + path);
    Vectors vectors;
    std::vector<char> state;
    std::string line;
    std::getline(in, line);
    if (line != "mrr-vectors 1") fail(std::string(path) + " is not a cycle file");
    bool finished = false;
    long number = 1;
    while (std::getline(in, line)) {
        number++;
        if (line.empty()) fail("empty line " + std::to_string(number));
        if (line[0] == 'v') {
            vectors.cycle_start.push_back(vectors.changes.size());
            const char* text = line.c_str() + 1;
            while (*text) {
                while (*text == ' ') text++;
                if (!*text) break;
                char character = *text;
                char* end;
                long signal = strtol(text + 1, &end, 10);
                bool known = end != text + 1 && signal >= 0 && size_t(signal) < vectors.signals.size();
                if (!known || (*end && *end != ' ')) fail("cannot read line " + std::to_string(number));
                if (vectors.signals[signal].waves[uint8_t(character) & 127].empty())
                    fail("line " + std::to_string(number) + ": no waveform for " + character);
                state[signal] = character;
                vectors.changes.push_back(code(signal, character));
                text = end;
            }
            continue;
        }
        std::istringstream fields(line);
        std::string keyword;
        fields >> keyword;
        if (keyword == "period") {
            fields >> vectors.period;
        } else if (keyword == "signal") {
            Signal signal;
            std::string direction;
            size_t index;
            fields >> index >> signal.name >> direction;
            if (index != vectors.signals.size()) fail("signals out of order at line " + std::to_string(number));
            signal.input = direction == "in";
            size_t bracket = signal.name.find('[');
            signal.port = signal.name.substr(0, bracket);
            if (bracket != std::string::npos) signal.bit = atoi(signal.name.c_str() + bracket + 1);
            vectors.signals.push_back(signal);
            state.push_back(0);
        } else if (keyword == "wave") {
            size_t index;
            std::string character, event;
            fields >> index >> character;
            if (index >= vectors.signals.size() || character.size() != 1)
                fail("bad wave at line " + std::to_string(number));
            auto& wave = vectors.signals[index].waves[uint8_t(character[0]) & 127];
            while (fields >> event) {
                size_t colon = event.find(':');
                if (colon == std::string::npos || colon + 2 != event.size())
                    fail("bad event at line " + std::to_string(number));
                double time = atof(event.substr(0, colon).c_str());
                if (time < 0 || time >= vectors.period)
                    fail("event outside the period at line " + std::to_string(number));
                wave.push_back({time, event[colon + 1]});
                bool known = false;
                for (double seen : vectors.times) known |= seen == time;
                if (!known) vectors.times.push_back(time);
            }
            if (wave.empty()) fail("wave without events at line " + std::to_string(number));
            fields.clear();
        } else if (keyword == "start") {
            int pattern;
            fields >> pattern;
            vectors.pattern_start[pattern] = vectors.cycle_start.size();
            vectors.pattern_state[pattern] = state;
            vectors.patterns = std::max(vectors.patterns, pattern + 1);
        } else if (keyword == "owner") {
            int owner;
            fields >> owner;
            vectors.owners.push_back({vectors.cycle_start.size(), owner});
        } else if (keyword == "finish") {
            finished = true;
        } else {
            fail("cannot read line " + std::to_string(number) + ": " + line);
        }
        if (fields.fail()) fail("cannot read line " + std::to_string(number) + ": " + line);
    }
    if (!finished) fail(std::string(path) + " ends without its finish line");
    vectors.cycle_start.push_back(vectors.changes.size());
    std::sort(vectors.times.begin(), vectors.times.end());
    return vectors;
}

class Player {
  public:
    Player(const Vectors& vectors, const Job& job, int seed) : vectors_(vectors), job_(job) {
        context_ = std::make_unique<VerilatedContext>();
        context_->randReset(2);
        context_->randSeed(seed);
        model_ = std::make_unique<Vmrr_top>(context_.get());
        std::vector<Port> ports;
#define MRR_PORT_ENTRY(name, width) ports.push_back({#name, width, (void*)&model_->name, sizeof(model_->name)});
        MRR_PORTS(MRR_PORT_ENTRY)
#undef MRR_PORT_ENTRY
        for (const Signal& signal : vectors.signals) {
            const Port* found = nullptr;
            for (const Port& port : ports)
                if (port.name == signal.port) found = &port;
            if (!found) fail("the model has no port " + signal.port);
            if (signal.bit >= found->width)
                fail("the model's " + signal.port + " has no bit " + std::to_string(signal.bit));
            if (found->bytes > 8) fail("port " + signal.port + " is wider than 64 bits");
            bits_.push_back({found->data, found->bytes, signal.bit});
        }
#ifdef MRR_FAULT_PORT
        model_->fault = job.fault;
#else
        if (job.fault) fail("the model was built without fault sites");
#endif
    }

    Result run() {
        Result result;
        auto begin = std::chrono::steady_clock::now();
        auto start = vectors_.pattern_start.find(job_.first);
        if (start == vectors_.pattern_start.end()) fail("no pattern " + std::to_string(job_.first));
        std::vector<char> state = vectors_.pattern_state.at(job_.first);
        size_t cycle = start->second;

        // Start the first pattern with the setup cycles before it
        if (job_.first == 0) {
            std::fill(state.begin(), state.end(), 0);
            cycle = 0;
        }
        model_->eval();
        size_t marker = 0;
        int owner = -2;
        advance(marker, owner, cycle);
        size_t cycles = vectors_.cycle_start.size() - 1;
        int failing = -1;
        for (; cycle < cycles; cycle++) {
            advance(marker, owner, cycle);
            if (owner > job_.last) break;
            for (size_t change = vectors_.cycle_start[cycle]; change < vectors_.cycle_start[cycle + 1]; change++) {
                uint32_t value = vectors_.changes[change];
                state[value >> 8] = char(value & 0xff);
            }
            bool compared = owner >= job_.first && owner <= job_.last;
            long before = result.mismatches;
            play(state, compared, owner, cycle, result);
            result.cycles++;
            if (result.mismatches > before && owner != failing) {
                failing = owner;
                result.failing_patterns++;
                if (result.first_failing < 0) result.first_failing = owner;
            }
            if (job_.stop && result.mismatches) break;
        }
        result.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
        model_->final();
        return result;
    }

  private:
    struct Bit {
        void* data;
        size_t bytes;
        int bit;
    };

    // Follow the owner markers up to a cycle: the compares of a cycle belong to its owner's pattern
    void advance(size_t& marker, int& owner, size_t cycle) {
        while (marker < vectors_.owners.size() && vectors_.owners[marker].cycle <= cycle)
            owner = vectors_.owners[marker++].owner;
    }

    bool set(const Bit& bit, int value) {
        uint64_t word = 0;
        memcpy(&word, bit.data, bit.bytes);
        uint64_t next = (word & ~(uint64_t(1) << bit.bit)) | (uint64_t(value) << bit.bit);
        if (next == word) return false;
        memcpy(bit.data, &next, bit.bytes);
        return true;
    }

    int get(const Bit& bit) {
        uint64_t word = 0;
        memcpy(&word, bit.data, bit.bytes);
        return int((word >> bit.bit) & 1);
    }

    // Apply the events of one tester cycle in time order, evaluating after each time that drives a change
    void play(const std::vector<char>& state, bool compared, int owner, size_t cycle, Result& result) {
        for (double time : vectors_.times) {
            bool changed = false;
            for (size_t index = 0; index < state.size(); index++) {
                const Signal& signal = vectors_.signals[index];
                if (!signal.input) continue;
                for (const Event& event : signal.waves[uint8_t(state[index]) & 127])
                    if (event.time == time) changed |= set(bits_[index], event.kind == 'U');
            }
            if (changed) model_->eval();
            for (size_t index = 0; index < state.size(); index++) {
                const Signal& signal = vectors_.signals[index];
                if (signal.input) continue;
                for (const Event& event : signal.waves[uint8_t(state[index]) & 127]) {
                    if (event.time != time || event.kind == 'X') continue;
                    if (!compared) continue;
                    result.compares++;
                    int expected = event.kind == 'H';
                    int seen = get(bits_[index]);
                    if (seen == expected) continue;
                    result.mismatches++;
                    if (result.details.size() < 20) {
                        char text[256];
                        snprintf(text, sizeof text, "pattern %d cycle %zu %s expected %c got %d", owner, cycle,
                                 signal.name.c_str(), event.kind, seen);
                        result.details.push_back(text);
                    }
                }
            }
        }
    }

    const Vectors& vectors_;
    const Job& job_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vmrr_top> model_;
    std::vector<Bit> bits_;
};

std::vector<Job> read_jobs(const char* path) {
    std::ifstream in(path);
    if (!in) fail(std::string("cannot open ") + path);
    std::vector<Job> jobs;
    std::string line;
    while (std::getline(in, line)) {
        if (line.empty()) continue;
        std::istringstream fields(line);
        Job job;
        int stop;
        fields >> job.name >> job.fault >> job.first >> job.last >> stop;
        if (fields.fail()) fail("cannot read job " + line);
        job.stop = stop != 0;
        jobs.push_back(job);
    }
    return jobs;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 4) fail("usage: harness CYCLE_FILE JOB_FILE THREADS");
    Verilated::commandArgs(argc, argv);

    // Read the cycles and the jobs
    auto begin = std::chrono::steady_clock::now();
    Vectors vectors = read_vectors(argv[1]);
    std::vector<Job> jobs = read_jobs(argv[2]);
    int threads = atoi(argv[3]);
    printf("harness: %zu signals, %d patterns, %zu cycles read in %.1f s, %zu jobs on %d threads\n",
           vectors.signals.size(), vectors.patterns, vectors.cycle_start.size() - 1,
           std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count(), jobs.size(), threads);
    fflush(stdout);
    for (const Job& job : jobs)
        if (job.first > job.last || !vectors.pattern_start.count(job.first) || job.last >= vectors.patterns)
            fail("job " + job.name + " asks for patterns " + std::to_string(job.first) + " to " +
                 std::to_string(job.last));

    // Run the jobs, each on a fresh model
    std::atomic<size_t> next{0};
    std::mutex output;
    std::vector<std::thread> workers;
    for (int worker = 0; worker < threads; worker++) {
        workers.emplace_back([&]() {
            for (size_t index = next++; index < jobs.size(); index = next++) {
                const Job& job = jobs[index];
                Player player(vectors, job, int(index) + 1);
                Result result = player.run();
                std::lock_guard<std::mutex> lock(output);
                for (const std::string& detail : result.details)
                    printf("mismatch %s %s\n", job.name.c_str(), detail.c_str());
                printf("job name=%s fault=%d first=%d last=%d cycles=%ld compares=%ld mismatches=%ld failing=%d "
                       "first_failing=%d seconds=%.2f\n",
                       job.name.c_str(), job.fault, job.first, job.last, result.cycles, result.compares,
                       result.mismatches, result.failing_patterns, result.first_failing, result.seconds);
                fflush(stdout);
            }
        });
    }
    for (std::thread& worker : workers) worker.join();
    return 0;
}
