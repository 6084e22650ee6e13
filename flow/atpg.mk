# Stuck-at test patterns on the routed netlists

.PHONY: atpg-tool atpg atpg-levels atpg-flat atpg-partition atpg-test atpg-rule

ATPG_BUILD = $(BUILD_ROOT)/atpg
ATPG_BIN = $(ATPG_BUILD)/bin/mrr_atpg
ATPG_CXXFLAGS = -O2 -std=c++17 -pthread -Wall -Wextra
ATPG_SOURCES = $(wildcard atpg/*.cpp)
ATPG_HEADERS = $(wildcard atpg/*.hpp)
ATPG_OBJECTS = $(patsubst atpg/%.cpp,$(ATPG_BUILD)/obj/%.o,$(ATPG_SOURCES))

# The thread count and seed fix the patterns: a rerun with the same values writes the same files
ATPG_THREADS ?= 4
ATPG_SEED ?= 1
ATPG_TIME_LIMIT ?= 1500

# Shift-affecting faults are simulated through the chain test and this many capture patterns, which settle
# nearly all that the whole test would
ATPG_PROGRAM_PATTERNS ?= 64

# Ports held by the scan protocol in every cycle
ATPG_PROTOCOL = --constant test_mode=1 --constant mbist_mode=0 --constant mbist_start=0
ATPG_RUN = python3 scripts/atpg.py --tool $(ATPG_BIN) --threads $(ATPG_THREADS) --seed $(ATPG_SEED) \
  --time-limit $(ATPG_TIME_LIMIT) --option "--program-patterns $(ATPG_PROGRAM_PATTERNS)" $(ATPG_PROTOCOL)

$(ATPG_BUILD)/obj/%.o: atpg/%.cpp $(ATPG_HEADERS)
	@mkdir -p $(dir $@)
	g++ $(ATPG_CXXFLAGS) -c $< -o $@

$(ATPG_BIN): $(ATPG_OBJECTS)
	@mkdir -p $(dir $@)
	g++ $(ATPG_CXXFLAGS) -o $@ $(ATPG_OBJECTS) -lcadical

atpg-tool: $(ATPG_BIN)

# The whole block through the top's ports and its 20 chains: the tester's patterns
atpg-flat: $(ATPG_BIN) $(POWER_BUILD)/netlist/mrr_top.v $(POWER_BUILD)/netlist/mrr_resolver.v \
    $(TOP)/scan_chains.txt $(RESOLVER)/scan_chains.txt
	$(ATPG_RUN) --netlist $(POWER_BUILD)/netlist/mrr_top.v --netlist $(POWER_BUILD)/netlist/mrr_resolver.v \
	  --top mrr_top --scope top --chains $(TOP)/scan_chains.txt \
	  --chains $(RESOLVER)/scan_chains.txt:u_part0:0 --chains $(RESOLVER)/scan_chains.txt:u_part1:4 \
	  --chains $(RESOLVER)/scan_chains.txt:u_part2:8 --chains $(RESOLVER)/scan_chains.txt:u_part3:12 \
	  --out $(ATPG_BUILD)/flat

# The partition alone, its own ports driven as the top drives them in test
atpg-partition: $(ATPG_BIN) $(POWER_BUILD)/netlist/mrr_resolver.v $(RESOLVER)/scan_chains.txt
	$(ATPG_RUN) --netlist $(POWER_BUILD)/netlist/mrr_resolver.v --top mrr_resolver \
	  --chains $(RESOLVER)/scan_chains.txt --constant part_id=0 --out $(ATPG_BUILD)/partition

atpg-levels: atpg-flat atpg-partition

atpg: power-netlists
	$(MAKE) --no-print-directory atpg-levels

# Tiny netlists checked against an exhaustive simulation
atpg-test:
	python3 -m pytest -q tests/atpg

# Unit check of the SRAM model's BIST selection rule, on a model written by hand
ATPG_RULE = $(ATPG_BUILD)/bin/memory_rule

$(ATPG_RULE): tests/atpg/memory_rule.cpp $(filter-out %/main.o,$(ATPG_OBJECTS)) $(ATPG_HEADERS)
	@mkdir -p $(dir $@)
	g++ $(ATPG_CXXFLAGS) -Iatpg -o $@ $< $(filter-out %/main.o,$(ATPG_OBJECTS)) -lcadical

atpg-rule: $(ATPG_RULE)
