# SIMULATOR
# $(call simulate,LOG,TOP,FILES): poppy compiles and runs at once, in four
# states from all-X, and exits 1 on an $error or a failed assertion. The cell
# models run without their specify blocks.
SIM_SEED ?= 1
simulate = $(SIM_TOOL) sim --top $(2) --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(TOOL_THREADS) \
	-nospecify $(3) > $(1) 2>&1

# $(call simulate_timed,LOG,TOP,FILES,ANNOTATIONS,REPORT,THREADS,LIMIT,DELAYS):
# the same with delays and timing checks for the timed gate-level simulation.
# ANNOTATIONS lists SCOPE=SDF in the order given, each read with the DELAYS
# of its triples (max or min). The SRAM models are
# timed at their pins, wires to a scope's own ports act, negative limits act,
# and every violation goes to REPORT without disturbing the flops. With LIMIT
# the run stops at the time step of the report's LIMIT-th row.
simulate_timed = $(SIM_TOOL) sim --top $(2) --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(6) --build-threads $(6) \
	$(foreach item,$(4),-sdf $(8):$(item)) -sdf_macro fakeram_256x128,fakeram_256x64 -sdf_port_wires +neg_tchk \
	-tchk_report $(5) $(if $(7),-tchk_report_limit $(7)) $(3) > $(1) 2>&1

# $(call sim_verdict,LOG): the bench's own lines and the run's errors, then
# the run's exit status, which the caller has left in $$status. A failed
# assertion of the design fails the run, whatever the bench printed.
sim_verdict = grep -E '^(ERROR|chain|scan shift|reset from unknown)' $(1) | head -n 30; \
	test $$status -eq 0 || { echo "simulation failed: $$(grep -c '^ERROR' $(1)) errors, see $(1)"; false; }

# LAYOUT TOOL
# $(call layout_script,SCRIPT,SETTINGS): a check script in laypnr, which
# prints its own verdict; the tool's notes on reading files and on cells
# without a timing view (taps and fill) are left out.
layout_script = { $(2) $(PNR_TOOL) -threads $(TOOL_THREADS) -no_splash -exit $(1) 2>&1 \
	| grep -v '^read \|^wrote \|^generated-by:\|^\[INFO ODB-\|STA-0198\|LPN-0068\|EST-032'; \
	test $${PIPESTATUS[0]} -eq 0; }

# TESTBENCH
# make bench TEST=workload runs one run of the top-level testbench in the
# simulator, with the RTL, the bench and the SRAM models of design.json and
# signoff/stu_top.toml; BENCH_ARGS adds plusargs (+seed=2). BENCH_DESIGN
# names another design description, such as the ECO's, and BENCH_DIR its logs.
# The core clock runs at the grade's period (CLK_PERIOD_NS).
TEST ?= workload
BENCH_ARGS ?=
BENCH_DESIGN ?= design.json
BENCH_DIR ?= $(BUILD)/bench
BENCH_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(BENCH_DESIGN)) \
	tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
.PHONY: bench
bench:
	@mkdir -p $(BENCH_DIR)
	@$(SIM_TOOL) sim --top stu_tb --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(TOOL_THREADS) -nospecify \
		$(BENCH_FILES) +test=$(TEST) $(BENCH_ARGS) +period_ns=$(CLK_PERIOD_NS) > $(BENCH_DIR)/$(TEST).log 2>&1; \
	status=$$?; tail -n 3 $(BENCH_DIR)/$(TEST).log; test $$status -eq 0 && grep -q '^BENCH PASS' $(BENCH_DIR)/$(TEST).log
