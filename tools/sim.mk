# Simulation targets

SIMULATOR ?= poppy
SIM_DIR ?= build/sim
SIM_RTL_DIR ?= rtl
SIM_TB_DIR ?= tb
SIM_RTL = $(SIM_RTL_DIR)/are_pkg.sv $(filter-out %/are_pkg.sv,$(sort $(wildcard $(SIM_RTL_DIR)/*.sv)))
SIM_MACROS := $(sort $(wildcard $(SIM_TB_DIR)/macro/*.sv))
SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# The probes are bound inside the design, so only these targets compile them;
# the sign-off bench in design.json leaves them out
SIM_BENCH := $(SIM_TB_DIR)/are_tb_pkg.sv $(SIM_TB_DIR)/are_tb.sv $(SIM_TB_DIR)/are_tb_probes.sv
SIM_PERIOD_NS := 0.909
SIM_BINARY := $(SIM_DIR)/verilator/Vare_tb

# Bench runs as the design file lists them, with a comma between two plusargs of one run
SIM_DESIGN ?= design.json
BENCH_RUNS := $(shell python3 -c 'import json; \
	print(" ".join(run.replace("+", "").replace(" ", ",") for run in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))' \
	2>/dev/null)
ifeq ($(BENCH_RUNS),)
BENCH_RUNS := test=workload test=numerics test=buckets,then=bucket_rate test=config test=tags,then=residual_reset \
	test=port_reset test=core_reset test=ring_reset test=stalls,then=answer_rate test=credits,then=group_rate \
	test=restart test=overlap
endif

TEST ?= workload
SEED ?= 1

# One run in the four-state simulator
sim:
	@mkdir -p $(SIM_DIR)
	@echo "sim: $(TEST), seed $(SEED)"
	@$(SIMULATOR) sim $(SIM_RTL) $(SIM_MACROS) $(SIM_BENCH) -v $(SIM_CELLS) --top are_tb --timescale 1ns/1ps \
	  +test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$(TEST).sim.log 2>&1; \
	  status=$$?; \
	  grep -E "^(ERROR|FIGURE|BENCH)" $(SIM_DIR)/$(TEST).sim.log; \
	  verdict=$$(grep -v "^- " $(SIM_DIR)/$(TEST).sim.log | grep -v "^\s*$$" | tail -n 1); \
	  [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || { echo "sim: $(TEST) failed, log in $(SIM_DIR)/$(TEST).sim.log"; exit 1; }

# Source list of the last build. It is rewritten only when it changes, so that a switch
# between revision A and B sources rebuilds the binary even if no file is newer.
SIM_SOURCES = $(SIM_RTL) $(SIM_MACROS) $(SIM_BENCH)

$(SIM_DIR)/sources: FORCE
	@mkdir -p $(SIM_DIR)
	@echo "$(SIM_SOURCES)" | cmp -s - $@ || echo "$(SIM_SOURCES)" > $@

FORCE:

# Every bench run in Verilator, as sign-off runs them
$(SIM_BINARY): $(SIM_RTL) $(SIM_MACROS) $(SIM_BENCH) $(SIM_DIR)/sources
	@mkdir -p $(SIM_DIR)
	@echo "bench: building with Verilator from $(SIM_RTL_DIR) and $(SIM_TB_DIR)"
	@verilator --binary --timing -Wno-fatal -j 3 --top-module are_tb --timescale 1ns/1ps \
	  -Mdir $(SIM_DIR)/verilator -o Vare_tb $(SIM_SOURCES) -v $(SIM_CELLS) > $(SIM_DIR)/verilator.log 2>&1 \
	  || { grep -E "%Error" $(SIM_DIR)/verilator.log | head -20; exit 1; }
	@touch $@

bench: $(SIM_BINARY)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr ',' '_'); \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) $$(echo $$run | tr ',' '\n' | sed 's/^/+/') +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }"); \
	  verdict=$$(grep -v "^- " $(SIM_DIR)/$$name.log | tail -n 1); \
	  printf "bench: %-32s %6s s  %s\n" $$run $$seconds "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	echo "bench: all runs $$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$total_start }") s"; \
	exit $$failed

# Four-state check that no control output is unknown after reset
xcheck:
	@SIMULATE="$(SIMULATOR) sim -v $(SIM_CELLS) --top are_xcheck_tb --timescale 1ns/1ps" RTL_DIR=$(SIM_RTL_DIR) tests/xcheck

# Latency from the registered pop to the egress write, with an optional LATENCY_LIMIT in
# core cycles
latency:
	@SIMULATE="$(SIMULATOR) sim -v $(SIM_CELLS) --top are_latency_tb --timescale 1ns/1ps" RTL_DIR=$(SIM_RTL_DIR) \
	  tests/latency $(LATENCY_LIMIT)

# Scan shift through every chain of a placed level. The top's chains run on through the
# partitions' netlists.
SCAN_NETLISTS_are_top := build/are_slice/place.v build/are_requant/place.v

scan-shift: $(if $(LEVEL),build/$(LEVEL)/place.v $(SCAN_NETLISTS_$(LEVEL)))
	@[ -n "$(LEVEL)" ] || { echo "scan-shift: name the level, such as LEVEL=are_slice"; exit 2; }
	@SIMULATE="$(SIMULATOR) sim --top are_scan_tb --timescale 1ns/10ps -nospecify" \
	  CELL_DIR=$(FLOW_HOME)/platforms/asap7/verilog/stdcell tests/scan_shift $(LEVEL)

# Revision B: the same checks on the patched copies of the RTL and testbench. The top's
# chains are read from revision A's list, since B's top is an ECO on A's routed top, and run
# through B's routed top, A's slices and B's requantizer.
SIM_REV_B := build/rev_b
SIM_REV_B_ENV := RTL_DIR=$(SIM_REV_B)/rtl TB_DIR=$(SIM_REV_B)/tb

xcheck-b: $(SIM_REV_B)/patched
	@SIMULATE="$(SIMULATOR) sim -v $(SIM_CELLS) --top are_xcheck_tb --timescale 1ns/1ps" $(SIM_REV_B_ENV) tests/xcheck

latency-b: $(SIM_REV_B)/patched
	@SIMULATE="$(SIMULATOR) sim -v $(SIM_CELLS) --top are_latency_tb --timescale 1ns/1ps" $(SIM_REV_B_ENV) \
	  tests/latency $(LATENCY_LIMIT)

SCAN_B_NETLIST_are_requant := $(SIM_REV_B)/are_requant/place.v
SCAN_B_NETLIST_are_top := $(SIM_REV_B)/are_top/final.v
SCAN_B_NETLISTS_are_requant := $(SCAN_B_NETLIST_are_requant)
SCAN_B_NETLISTS_are_top := $(SCAN_B_NETLIST_are_top) build/are_slice/place.v $(SCAN_B_NETLIST_are_requant)

scan-shift-b: $(SIM_REV_B)/patched $(SCAN_B_NETLISTS_$(LEVEL))
	@[ "$(LEVEL)" = are_requant ] || [ "$(LEVEL)" = are_top ] \
	  || { echo "scan-shift-b: name the level, LEVEL=are_requant or LEVEL=are_top"; exit 2; }
	@SIMULATE="$(SIMULATOR) sim --top are_scan_tb --timescale 1ns/10ps -nospecify" \
	  CELL_DIR=$(FLOW_HOME)/platforms/asap7/verilog/stdcell SCAN_RUN=rev_b SCAN_PACKAGE=$(SIM_REV_B)/rtl/are_pkg.sv \
	  SCAN_NETLIST_are_requant=$(SCAN_B_NETLIST_are_requant) SCAN_CHAINS_are_requant=$(SIM_REV_B)/are_requant/scan_chains.txt \
	  SCAN_NETLIST_are_top=$(SCAN_B_NETLIST_are_top) SCAN_CHAINS_are_top=build/are_top/scan_chains.txt \
	  tests/scan_shift $(LEVEL)

.PHONY: sim bench xcheck latency scan-shift FORCE xcheck-b latency-b scan-shift-b
