# TIMED GATE-LEVEL SIMULATION
# make gls-timed CORNER=ss|ff: the changed top's routed netlist with the
# tile's routed netlist in all eight instances and the SRAM models, each level
# annotated with its own SDF at its own scope and the cells' timing checks on,
# running the timed bench (tb/timed_tb.sv) from power-up with every node
# unknown. SS takes the maximum delays and the latest input change, FF the
# minimum delays and the earliest. The timed scan shift follows when its rule
# exists.
.PHONY: gls-timed gls-timed-run check-synchronizers test-gls-timed test-check-timing-checks

CORNER ?= ss
GLS_CORNER = $(if $(filter ss SS,$(CORNER)),SS,$(if $(filter ff FF,$(CORNER)),FF,$(error CORNER must be ss or ff)))
GLS_DELAYS = $(if $(filter SS,$(GLS_CORNER)),max,min)
GLS = $(BUILD)/gls_timed$(GRADE_SUFFIX)/$(GLS_CORNER)$(GLS_SUFFIX)
GLS_THREADS ?= 6
GLS_SEED ?= 1

# NETLISTS AND SDF
# The grade's top with release 1.2's function and the grade's tile.
GLS_LEVEL := $(UNIT_TOP)
GLS_NETLISTS = $(BUILD)/$(GLS_LEVEL)/final.v $(BUILD)/$(TILE_LEVEL)/final.v
GLS_TOP_SDF = $(BUILD)/$(GLS_LEVEL)/views/stu_top_$(GLS_CORNER).sdf
GLS_TILE_SDF = $(BUILD)/$(TILE_LEVEL)/views/stu_tile_$(GLS_CORNER).sdf
GLS_SCOPE := timed_tb.dut
GLS_TILES = $(shell awk '$$1 == "stu_tile" { print $$2 }' $(BUILD)/$(GLS_LEVEL)/final.v)
GLS_RAM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
GLS_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(BUILD)/eco/design.json 2>/dev/null)

# The top's own file first, then the tiles', then the wires into the tiles as
# increments on the tiles' own wires (checks/timed_sdf.py). A faulted run
# names a tile in GLS_DROP to leave it without its file.
GLS_SDF = $(GLS)/sdf
GLS_ANNOTATED = $(GLS_SCOPE)=stu_top.sdf $(foreach tile,$(filter-out $(GLS_DROP),$(GLS_TILES)),$(GLS_SCOPE).$(tile)=stu_tile.sdf) \
	$(GLS_SCOPE)=stu_top_wires.sdf
GLS_ANNOTATIONS = $(foreach item,$(GLS_ANNOTATED),$(subst =,=$(GLS_SDF)/,$(item)))
GLS_EXPECTED = $(GLS_SCOPE)=stu_top.sdf $(foreach tile,$(GLS_TILES),$(GLS_SCOPE).$(tile)=stu_tile.sdf) \
	$(GLS_SCOPE)=stu_top_wires.sdf

# BENCH
# The patched bench of the ECO, made by the ECO's source rule and copied for
# the run, since those sources are written again whenever the patches change.
GLS_BENCH := stu_fp_pkg.sv stu_model_pkg.sv stu_bench_if.sv stu_bench_pkg.sv
GLS_BENCH_FILES = $(addprefix $(GLS)/tb/,$(GLS_BENCH)) tb/stu_timed_pkg.sv tb/timed_tb.sv

# PORT TIMING
# Every input and output delay of the functional mode, read from the
# constraints by the name of its port group. The delays count from the mean
# clock arrival at the unit's port registers, which sign-off reports for each
# clock and corner, so the bench's clocks are the pin clocks delayed by that
# arrival. A run without the report or a delay fails.
GLS_SDC := constraints/stu_top.sdc
GLS_MODE_SDC := constraints/$(TOP_LEVEL).func.sdc
GLS_REPORT ?= $(BUILD)/signoff/$(GLS_LEVEL)/report.json
gls_setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" { print $$3 }' $(GLS_MODE_SDC))
gls_delay = $(shell awk '$$1 == "$(1)" && $$NF == "$$$(2)" { for (i = 1; i < NF; i++) if ($$i == "-$(3)") print $$(i + 1) }' \
	$(GLS_SDC))
gls_arrival = $(shell python3 -c 'import json, sys; \
	print(round(1000 * json.load(open(sys.argv[1]))["figures"]["clock_arrival_$(1)_func_$(GLS_CORNER)_ns"], 1))' \
	$(GLS_REPORT) 2>/dev/null)
GLS_EDGE = $(if $(filter SS,$(GLS_CORNER)),max,min)
GLS_TIMING = +clk_period_ps=$(call gls_setting,clk_period) +pclk_period_ps=$(call gls_setting,pclk_period) \
	+clk_arrival_ps=$(call gls_arrival,clk) +pclk_arrival_ps=$(call gls_arrival,pclk) \
	+router_input_ps=$(call gls_delay,set_input_delay,router_in,$(GLS_EDGE)) \
	+apb_input_ps=$(call gls_delay,set_input_delay,apb_in,$(GLS_EDGE)) \
	+router_output_ps=$(call gls_delay,set_output_delay,router_out,max) \
	+apb_output_ps=$(call gls_delay,set_output_delay,apb_out,max)
GLS_OUTPUT_HOLD = $(call gls_delay,set_output_delay,router_out,min) $(call gls_delay,set_output_delay,apb_out,min)

# The simulator neither applies nor reports some of the top's wires into its
# own output ports, so that many are allowed and no more. Scratch copies of
# the SDF, each without one group of port wires, found them: rx_ready,
# tx_valid, tx_data, apb_pready and apb_pslverr (36 wires, each under 0.6 ps
# at SS) in the tops of both grades, which the same flow lays out.
GLS_OUTPUT_WIRES_1000 := 36
GLS_OUTPUT_WIRES_1100 := 36
GLS_OUTPUT_WIRES := $(GLS_OUTPUT_WIRES_$(GRADE))

# TIMING CHECKS
# The first stages of the synchronizers lose their checks in the run's copy of
# the top's file, and the report is judged against the same list. A faulted
# run stops at the time step of its first violation (GLS_LIMIT).
GLS_SYNCHRONIZERS := checks/synchronizers.txt
GLS_LIMIT ?=
timing_checks_list = python3 checks/timing_checks.py --synchronizers $(GLS_SYNCHRONIZERS)

check-synchronizers:
	@$(timing_checks_list) list --netlist $(BUILD)/$(GLS_LEVEL)/final.v --rtl $(GLS_RTL)

# RUN
# Every part runs and prints its verdict, and the run fails if any failed.
gls-timed-run: $(ECO_DESIGN) | platform
	@mkdir -p $(GLS)/tb
	@test -n "$(GLS_TILES)" || { echo "gls-timed: no tile instance in $(BUILD)/$(GLS_LEVEL)/final.v"; exit 1; }
	@for value in $(GLS_TIMING); do case $$value in *=) echo "gls-timed: no value for $$value"; exit 1;; esac; done
	@test "$(GLS_OUTPUT_HOLD)" = "0.0 0.0" || { echo "gls-timed: output hold delays '$(GLS_OUTPUT_HOLD)', 0.0 expected"; exit 1; }
	@$(timing_checks_list) list --netlist $(BUILD)/$(GLS_LEVEL)/final.v --rtl $(GLS_RTL)
	@python3 checks/timed_sdf.py --top $(GLS_TOP_SDF) --tile $(GLS_TILE_SDF) --tiles $(GLS_TILES) \
		--synchronizers $(GLS_SYNCHRONIZERS) $(if $(GLS_FAULT),--fault $(GLS_FAULT)) --out $(GLS_SDF) | tee $(GLS)/sdf.txt
	@python3 checks/cell_models.py --models $(GLS_RAM_MODELS) --kit $(KIT_MODELS) --netlists $(GLS_NETLISTS) \
		--output $(GLS)/cells.v > /dev/null
	@cp $(addprefix $(BUILD)/eco/tb/,$(GLS_BENCH)) $(GLS)/tb/
	@echo "gls-timed $(GLS_CORNER): $(GLS_DELAYS) delays, seed $(GLS_SEED), $(GLS_TIMING)"
	@rm -f $(GLS)/timing_checks.txt; status=0; \
	/usr/bin/time -v -o $(GLS)/time.txt $(call simulate_timed,$(GLS)/sim.log,timed_tb,$(GLS)/cells.v $(GLS_NETLISTS) \
		$(GLS_BENCH_FILES) +seed=$(GLS_SEED) $(GLS_TIMING),$(GLS_ANNOTATIONS),$(GLS)/timing_checks.txt,$(GLS_THREADS),$(GLS_LIMIT),$(GLS_DELAYS)) \
		|| status=1; \
	grep -E '^(ERROR|FATAL|BENCH|run |port times|scan_out|[a-z ]+: [0-9]+ results)' $(GLS)/sim.log | head -n 60; \
	grep -q '^BENCH PASS' $(GLS)/sim.log || { echo "gls-timed: the bench did not pass"; status=1; }; \
	$(timing_checks_list) annotation --neither $(GLS_OUTPUT_WIRES) $(GLS)/sim.log $(addprefix --annotated ,$(GLS_EXPECTED)) || status=1; \
	$(timing_checks_list) report $(GLS)/timing_checks.txt --scope $(GLS_SCOPE) || status=1; \
	grep -E 'Elapsed|Maximum resident' $(GLS)/time.txt; \
	if [ $$status -eq 0 ]; then echo "gls-timed $(GLS_CORNER): PASS"; else echo "gls-timed $(GLS_CORNER): FAIL"; fi; \
	test $$status -eq 0

gls-timed: gls-timed-run
	@if grep -q '^gls-timed-scan:' checks/gls_scan.mk 2>/dev/null; then \
		$(MAKE) --no-print-directory gls-timed-scan CORNER=$(CORNER); fi

# PLANTED FAULTS
# Each file of eco/timed_faults changes a run-time copy of one SDF, or leaves
# a tile without its file, and the run must fail with the fault's own line.
GLS_FAULTS := $(wildcard eco/timed_faults/*.fault)
fault_key = $(shell awk '$$1 == "$(2)" { sub(/^[^ ]+ +/, ""); print }' $(1))

test-gls-timed: $(addprefix test-gls-timed-,$(basename $(notdir $(GLS_FAULTS))))

test-gls-timed-%: eco/timed_faults/%.fault
	$(call reject,gls-timed-$*,$(MAKE) --no-print-directory gls-timed-run CORNER=$(call fault_key,$<,corner) \
		GLS_SUFFIX=_$* GLS_LIMIT=$(call fault_key,$<,limit) GLS_DROP=$(call fault_key,$<,drop) \
		$(if $(call fault_key,$<,sdf),GLS_FAULT=$<),'$(call fault_key,$<,expect)')

# The report judge on a report that holds one row of each kind outside the
# list, one synchronizer row and a line it cannot read.
test-check-timing-checks:
	$(call reject,timing-checks,$(timing_checks_list) report tests/cases/check_timing_checks.txt --scope timed_tb.dut,\
		'FAIL 2 violations on 2 instances outside the synchronizer list' 'FAIL line 5 unparsed' \
		'waived      1 at u_cdc.u_commit_req_sync.first_stage$$_DFF_P_')
	$(call reject,synchronizer-list,$(timing_checks_list) list --netlist tests/cases/check_scan_shift.v \
		--rtl $(GLS_RTL),'FAIL u_cdc.u_commit_req_sync.first_stage$$_DFF_P_: listed but not in')
