# TIMED SCAN SHIFT
# make gls-timed-scan CORNER=ss|ff: the changed top's routed netlist with the
# tile's routed netlist in all eight instances and the SRAM models, each level
# annotated with its own SDF at its own scope, shifting every chain at 100 MHz
# with the cells' timing checks on. SS takes the maximum delays and the latest
# input change, FF the minimum delays and the earliest.
.PHONY: gls-timed-scan test-gls-timed-scan

CORNER ?= ss
GLS_SCAN_CORNER = $(if $(filter ss SS,$(CORNER)),SS,$(if $(filter ff FF,$(CORNER)),FF,$(error CORNER must be ss or ff)))
GLS_SCAN_DELAYS = $(if $(filter SS,$(GLS_SCAN_CORNER)),max,min)
GLS_SCAN = $(BUILD)/gls_scan$(GRADE_SUFFIX)/$(GLS_SCAN_CORNER)$(GLS_SCAN_SUFFIX)
GLS_SCAN_THREADS ?= 3

# NETLISTS AND SDF
# The run takes copies of both files (checks/timed_sdf.py): the top's without
# the synchronizers' first-stage checks, the top's wires into tile pins moved
# onto the tile's own wires from those pins, which the simulator would leave
# unresolved, and the tile's, which a planted fault may change. The top's file
# goes first, then the tiles', then the moved wires as increments.
GLS_SCAN_LEVEL := $(UNIT_TOP)
GLS_SCAN_NETLISTS = $(BUILD)/$(GLS_SCAN_LEVEL)/final.v $(BUILD)/$(TILE_LEVEL)/final.v
GLS_SCAN_TOP_SDF = $(BUILD)/$(GLS_SCAN_LEVEL)/views/stu_top_$(GLS_SCAN_CORNER).sdf
GLS_SCAN_TILE_SDF = $(BUILD)/$(TILE_LEVEL)/views/stu_tile_$(GLS_SCAN_CORNER).sdf
GLS_SCAN_SDF = $(GLS_SCAN)/sdf
GLS_SCAN_SCOPE := scan_timed_tb.u_dut.u_design
GLS_SCAN_TILES = $(shell awk '$$1 == "stu_tile" { print $$2 }' $(BUILD)/$(GLS_SCAN_LEVEL)/final.v)
GLS_SCAN_ANNOTATED = $(GLS_SCAN_SCOPE)=stu_top.sdf $(foreach tile,$(GLS_SCAN_TILES),$(GLS_SCAN_SCOPE).$(tile)=stu_tile.sdf) \
	$(GLS_SCAN_SCOPE)=stu_top_wires.sdf
GLS_SCAN_ANNOTATIONS = $(foreach item,$(GLS_SCAN_ANNOTATED),$(subst =,=$(GLS_SCAN_SDF)/,$(item)))

# PORT TIMING
# The shift mode's period and scan port delays come from its SDC. The delays
# count from the mean clock arrival at the unit's registers, which sign-off
# reports for each clock, mode and corner; a run without that report fails.
GLS_SCAN_SDC := constraints/$(TOP_LEVEL).shift.sdc
GLS_SCAN_REPORT ?= $(BUILD)/signoff/$(GLS_SCAN_LEVEL)/report.json
sdc_setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" { print $$3 }' $(GLS_SCAN_SDC))
sdc_min_delay = $(shell awk '/$(1)/ && / -min / { for (i = 1; i < NF; i++) if ($$i == "-min") print $$(i + 1) }' \
	constraints/stu_top.sdc | sort -u)
sign_off_arrival = $(shell python3 -c 'import json, sys; \
	print(round(1000 * json.load(open(sys.argv[1]))["figures"]["clock_arrival_$(1)_shift_$(GLS_SCAN_CORNER)_ns"], 1))' \
	$(GLS_SCAN_REPORT) 2>/dev/null)
GLS_SCAN_TIMING = +corner=$(GLS_SCAN_CORNER) \
	+period_ps=$(call sdc_setting,clk_period) +pclk_offset_ps=$(GLS_SCAN_PCLK_OFFSET) \
	+clk_arrival_ps=$(call sign_off_arrival,clk) +pclk_arrival_ps=$(call sign_off_arrival,pclk) \
	+input_delay_ps=$(if $(filter SS,$(GLS_SCAN_CORNER)),$(call sdc_setting,scan_delay),$(call sdc_min_delay,scan_in)) \
	+output_max_ps=$(call sdc_setting,scan_delay) +output_min_ps=$(call sdc_min_delay,scan_out)

# pclk's pin edges fall on clk's, as where one tester clock drives both. The
# clocks are asynchronous and no shift path crosses between them, but a
# crossing path still ends on a scan flop's functional input, whose timing
# check holds whatever scan_en selects, so the offset is a setting.
GLS_SCAN_PCLK_OFFSET ?= 0.0

# TIMING CHECKS
# The report is judged against the synchronizer list, which is held to the
# netlist and the RTL first.
GLS_SCAN_SYNCHRONIZERS := checks/synchronizers.txt
GLS_SCAN_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(BUILD)/eco/design.json 2>/dev/null)
scan_timing_checks = python3 checks/timing_checks.py --synchronizers $(GLS_SCAN_SYNCHRONIZERS)

# Every part runs and prints its verdict, and the run fails if any failed.
gls-timed-scan: | platform
	@set -e -o pipefail; mkdir -p $(GLS_SCAN); \
	test -n "$(GLS_SCAN_TILES)" || { echo "timed scan shift: no tile instance in $(BUILD)/$(GLS_SCAN_LEVEL)/final.v"; exit 1; }; \
	test "$(call sdc_setting,clk_period)" = "$(call sdc_setting,pclk_period)" || \
		{ echo "timed scan shift: clk and pclk periods differ in $(GLS_SCAN_SDC)"; exit 1; }; \
	for setting in $(GLS_SCAN_TIMING); do case $$setting in *=) \
		echo "timed scan shift: no value for $$setting from the constraints or $(GLS_SCAN_REPORT)"; exit 1;; esac; done; \
	test $(words $(GLS_SCAN_TIMING)) -eq 8 || { echo "timed scan shift: port timing '$(GLS_SCAN_TIMING)'"; exit 1; }; \
	$(scan_timing_checks) list --netlist $(BUILD)/$(GLS_SCAN_LEVEL)/final.v --rtl $(or $(GLS_SCAN_RTL),$(BUILD)/eco/design.json); \
	python3 checks/timed_sdf.py --top $(GLS_SCAN_TOP_SDF) --tile $(GLS_SCAN_TILE_SDF) --tiles $(GLS_SCAN_TILES) \
		--synchronizers $(GLS_SCAN_SYNCHRONIZERS) $(if $(GLS_SCAN_FAULT),--fault $(GLS_SCAN_FAULT)) --out $(GLS_SCAN_SDF) \
		| tee $(GLS_SCAN)/sdf.txt; \
	python3 checks/scan_chains.py --liberty $(LIB_SLOW) $(CHECK_RAM_LIBS) --top stu_top --bench $(GLS_SCAN) \
		$(GLS_SCAN_NETLISTS) > $(GLS_SCAN)/chains.txt || { cat $(GLS_SCAN)/chains.txt; exit 1; }; \
	tail -n 1 $(GLS_SCAN)/chains.txt; \
	python3 checks/cell_models.py --models $(CHECK_RAM_MODELS) --kit $(KIT_MODELS) --netlists $(GLS_SCAN_NETLISTS) \
		--output $(GLS_SCAN)/cells.v > /dev/null
	@echo "timed scan shift $(GLS_SCAN_CORNER): $(GLS_SCAN_DELAYS) delays, $(GLS_SCAN_TIMING)"
	@rm -f $(GLS_SCAN)/timing_checks.txt; status=0; \
	/usr/bin/time -v -o $(GLS_SCAN)/time.txt $(call simulate_timed,$(GLS_SCAN)/sim.log,scan_timed_tb,\
		$(GLS_SCAN)/cells.v $(GLS_SCAN_NETLISTS) $(GLS_SCAN)/scan_chains.sv $(GLS_SCAN)/scan_timed_dut.sv tb/scan_timed_tb.sv \
		$(GLS_SCAN_TIMING),$(GLS_SCAN_ANNOTATIONS),$(GLS_SCAN)/timing_checks.txt,$(GLS_SCAN_THREADS),,$(GLS_SCAN_DELAYS)) || status=1; \
	grep -E '^(ERROR|FATAL|chain|scan shift)' $(GLS_SCAN)/sim.log | head -n 60; \
	grep -q '^scan shift timed: passed' $(GLS_SCAN)/sim.log || { echo "timed scan shift: the bench did not pass"; status=1; }; \
	$(scan_timing_checks) annotation --neither $(GLS_OUTPUT_WIRES) $(GLS_SCAN)/sim.log $(addprefix --annotated ,$(GLS_SCAN_ANNOTATED)) || status=1; \
	$(scan_timing_checks) report $(GLS_SCAN)/timing_checks.txt --scope $(GLS_SCAN_SCOPE) || status=1; \
	grep -E 'Elapsed|Maximum resident' $(GLS_SCAN)/time.txt; \
	if [ $$status -eq 0 ]; then echo "timed scan shift $(GLS_SCAN_CORNER): PASS"; \
	else echo "timed scan shift $(GLS_SCAN_CORNER): FAIL"; fi; \
	test $$status -eq 0

# PLANTED FAULT
# A hold fault on a tile chain in a copy of the FF SDF, which must fail the
# run on the timing check alone, since every bit still shifts.
test-gls-timed-scan: CHECKS = $(BUILD)/gls_scan
test-gls-timed-scan:
	$(call reject,timed-scan-shift,$(MAKE) --no-print-directory gls-timed-scan CORNER=ff GLS_SCAN_SUFFIX=_fault \
		GLS_SCAN_FAULT=tests/cases/gls_scan_hold.fault,'VIOLATION hold at u_tile_[0-7].act_hold\[10\]' 'timed scan shift FF: FAIL')
