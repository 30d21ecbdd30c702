include tools/sim.mk

OWN_CHECKS := vt-mix stage-balance fanout flat-timing scan-shift reset-x ir-split
.PHONY: checks test-checks $(addprefix check-,$(OWN_CHECKS)) $(addprefix test-check-,$(OWN_CHECKS)) accept-top test-check-accept-top

# CHECK_TOP names the top's build folder, CHECK_DESCRIPTION its design
# description and CHECKS the folder of results, so that the same checks run
# on the released top, on the ECO's (make checks-eco) and on each grade's.
# The tile and the constraints are the grade's.
CHECK_DESCRIPTION_stu_top_1100 = $(ECO_DESIGN_1100)
CHECK_TOP ?= $(TOP_LEVEL)
CHECK_DESCRIPTION ?= $(or $(CHECK_DESCRIPTION_$(TOP_LEVEL)),design.json)
CHECKS ?= $(BUILD)/checks$(GRADE_SUFFIX)
REPORTS := $(CHECKS)/reports
CHECK_LEVELS := $(TILE_LEVEL) $(CHECK_TOP)
CHECK_RAM_LIBS := $(foreach ram,fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
CHECK_RAM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
TOP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_DESCRIPTION) 2>/dev/null)

# VIEWS
# A level's routed netlist, or else its placed database written as Verilog.
# With neither, the name of the routed netlist stands, and the check that
# reads it fails.
view = $(or $(wildcard $(BUILD)/$(1)/final.v),$(if $(wildcard $(BUILD)/$(1)/detail_place.odb),$(CHECKS)/$(1)/placed.v),$(BUILD)/$(1)/final.v)
spef = $(wildcard $(BUILD)/$(1)/final.spef)
views = $(filter $(CHECKS)/%,$(foreach level,$(1),$(call view,$(level))))
top_netlists = $(call view,$(CHECK_TOP)) $(call view,$(TILE_LEVEL))

$(CHECKS)/%/placed.v: $(BUILD)/%/detail_place.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	@$(call layout_script,checks/write_netlist.tcl,CHECK_DESIGN=$< CHECK_NETLIST=$@)

# VT MIX
check-vt-mix: $(call views,$(CHECK_LEVELS))
	@python3 checks/vt_mix.py --lef $(CELL_LEFS) -- $(foreach level,$(CHECK_LEVELS),$(level)=$(call view,$(level)))

test-check-vt-mix:
	$(call reject,vt-mix,python3 checks/vt_mix.py --lef $(CELL_LEFS) -- case=tests/cases/check_vt_mix.v,\
		'FAIL case: SLVT 33.3% of 6 cells')

# STAGE BALANCE
# The routed tile with its extracted parasitics, or the placed one with
# placement estimates until it is routed.
STAGE_ROUTED = $(and $(wildcard $(BUILD)/$(TILE_LEVEL)/final.odb),$(call spef,$(TILE_LEVEL)))
STAGE_DESIGN = $(if $(STAGE_ROUTED),$(BUILD)/$(TILE_LEVEL)/final.odb,$(BUILD)/$(TILE_LEVEL)/detail_place.odb)

# The report is also kept for the hand-off.
check-stage-balance: | platform
	@mkdir -p $(REPORTS)
	@set -o pipefail; $(call layout_script,checks/stage_balance.tcl,CHECK_DESIGN=$(STAGE_DESIGN) CHECK_SPEF=$(call spef,$(TILE_LEVEL)) \
		CHECK_SDC=constraints/$(TILE_LEVEL).func.sdc LIBERTY="$(LIB_SLOW)") | tee $(REPORTS)/stu_tile.stage_balance.txt

test-check-stage-balance: | platform
	$(call reject,stage-balance,$(call layout_script,checks/stage_balance.tcl,\
		CHECK_DESIGN=tests/cases/check_stage_balance.v CHECK_TOP=check_stage_case \
		CHECK_SDC=tests/cases/check_stage_balance.sdc LIBERTY="$(LIB_SLOW)"),\
		'FAIL spread' 'lane\[0\].u_lane.b1_stray is in no stage')

# FANOUT
# Each level's report is also kept for the hand-off.
check-fanout: $(call views,$(CHECK_LEVELS)) | platform
	@mkdir -p $(REPORTS)
	@status=0; set -o pipefail; \
	python3 checks/fanout.py --liberty $(LIB_SLOW) --top stu_tile $(call view,$(TILE_LEVEL)) \
		| tee $(REPORTS)/stu_tile.fanout.txt || status=1; \
	python3 checks/fanout.py --liberty $(LIB_SLOW) $(CHECK_RAM_LIBS) --top stu_top $(top_netlists) \
		| tee $(REPORTS)/stu_top.fanout.txt || status=1; \
	exit $$status

test-check-fanout: | platform
	$(call reject,fanout,python3 checks/fanout.py --liberty $(LIB_SLOW) --top check_fanout_case tests/cases/check_fanout.v,\
		'30        0  wide_register/QN' '1 over 24 sinks')

# FLAT TIMING
# Both levels' netlists, linked, with each level's SPEF, in one session for
# each mode and corner. The SRAMs have a typical view only.
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
flat_session = $(call layout_script,checks/flat_timing.tcl,FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_SDC=constraints/$(TOP_LEVEL).$(1).sdc LIBERTY="$(LIB_$(2)_ALL) $(CHECK_RAM_LIBS)" \
	TOP_NETLIST=$(call view,$(CHECK_TOP)) TILE_NETLIST=$(call view,$(TILE_LEVEL)) \
	TOP_SPEF=$(call spef,$(CHECK_TOP)) TILE_SPEF=$(call spef,$(TILE_LEVEL)))
LIB_SS_ALL = $(LIB_SLOW)
LIB_FF_ALL = $(LIB_FAST)

check-flat-timing: $(call views,$(CHECK_LEVELS)) | platform
	@status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		$(call flat_session,$(mode),$(corner)) || status=1;)) exit $$status

test-check-flat-timing: | platform
	$(call reject,flat-timing,$(call layout_script,checks/flat_timing.tcl,FLAT_MODE=case FLAT_CORNER=SS \
		FLAT_SDC=tests/cases/check_flat/flat.sdc LIBERTY="$(LIB_SLOW)" \
		TOP_NETLIST=tests/cases/check_flat/top.v TILE_NETLIST=tests/cases/check_flat/tile.v \
		TOP_SPEF=tests/cases/check_flat/top.spef TILE_SPEF=tests/cases/check_flat/tile.spef),\
		'launch/QN -> u_tile_0/capture/D' 'FAIL setup slack')

# SCAN SHIFT
# $(call scan_shift,NAME,TOP,NETLISTS): traces the chains, writes the bench's
# chain table and wrapper, and shifts a pattern through every chain.
scan_shift = mkdir -p $(CHECKS)/scan/$(1) && \
	python3 checks/scan_chains.py --liberty $(LIB_SLOW) $(CHECK_RAM_LIBS) --top $(2) --bench $(CHECKS)/scan/$(1) $(3) && \
	python3 checks/cell_models.py --models $(CHECK_RAM_MODELS) --kit $(KIT_MODELS) --netlists $(3) \
		--output $(CHECKS)/scan/$(1)/cells.v > /dev/null && \
	{ $(call simulate,$(CHECKS)/scan/$(1)/sim.log,scan_tb,$(CHECKS)/scan/$(1)/cells.v $(3) \
		$(CHECKS)/scan/$(1)/scan_chains.sv $(CHECKS)/scan/$(1)/scan_dut.sv tb/scan_tb.sv); \
	status=$$?; $(call sim_verdict,$(CHECKS)/scan/$(1)/sim.log); }

check-scan-shift: $(call views,$(CHECK_LEVELS)) | platform
	@status=0; \
	{ $(call scan_shift,stu_tile,stu_tile,$(call view,$(TILE_LEVEL))); } || status=1; \
	{ $(call scan_shift,stu_top,stu_top,$(top_netlists)); } || status=1; \
	exit $$status

test-check-scan-shift: | platform
	$(call reject,scan-shift,$(call scan_shift,case,check_scan_case,tests/cases/check_scan_shift.v),\
		'chain 1: scan_out\[1\] is 1 after 2 shifts' 'scan shift: failed')

# RESET FROM UNKNOWN
# The top's RTL in four states, with the kit's clock gate and the SRAM models.
# $(call reset_x,NAME,RTL)
reset_x = mkdir -p $(CHECKS)/reset/$(1) && \
	python3 checks/cell_models.py --models $(CHECK_RAM_MODELS) --kit $(KIT_MODELS) \
		--output $(CHECKS)/reset/$(1)/cells.v > /dev/null && \
	{ $(call simulate,$(CHECKS)/reset/$(1)/sim.log,reset_x_tb,$(CHECKS)/reset/$(1)/cells.v $(2) tb/reset_x_tb.sv); \
	status=$$?; $(call sim_verdict,$(CHECKS)/reset/$(1)/sim.log); }

check-reset-x:
	@$(call reset_x,stu_top,$(TOP_RTL))

test-check-reset-x:
	$(call reject,reset-x,$(call reset_x,case,tests/cases/check_reset_x.sv),\
		'tx_valid x' 'reset from unknown: failed')

# IR SPLIT
# The reports of the levels' whole runs, in their default folders unless named.
TILE_REPORT ?= $(BUILD)/signoff/$(TILE_LEVEL)/report.json
TOP_REPORT ?= $(BUILD)/signoff/$(CHECK_TOP)/report.json
check-ir-split:
	@python3 checks/ir_split.py --tile $(TILE_REPORT) --top $(TOP_REPORT)

test-check-ir-split:
	$(call reject,ir-split,python3 checks/ir_split.py --tile tests/cases/check_ir/tile_report.json \
		--top tests/cases/check_ir/top_report.json,'VDD      0.620   2.440    3.060  FAIL tile over 0.5')
	$(call reject,ir-split-missing,python3 checks/ir_split.py --tile tests/cases/check_ir/tile_report.json \
		--top tests/cases/check_ir/top_no_ir.json,'FAIL top: tests/cases/check_ir/top_no_ir.json has no ir_drop_pct')

# ACCEPTANCE OF THE TOP ABSTRACT
# The top's hand-off views alone, held to the integration notes, then timed
# in a stand-in parent at SS and FF. Every part runs and prints its verdict.
# $(call accept_top,VIEWS,PLAN,OUT): VIEWS is a folder with the top's
# LEF, GDS, netlist and Liberty named as the hand-off names them.
KLAYOUT_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyp
ACCEPT_CORNERS := SS FF
accept_top = mkdir -p $(3) && status=0; \
	python3 checks/accept_top.py abstract --lef $(1)/stu_top.lef --gds $(1)/stu_top.gds --netlist $(1)/stu_top.v \
		--liberty $(foreach corner,$(VIEW_CORNERS),$(1)/stu_top_$(corner).lib) --plan $(2) \
		--layers $(KLAYOUT_LAYERS) --limits signoff/$(TOP_LEVEL).limits.toml || status=1; \
	if python3 checks/accept_top.py parent --lef $(1)/stu_top.lef --netlist $(1)/stu_top.v --plan $(2) --out $(3); then \
		$(foreach corner,$(ACCEPT_CORNERS),$(call layout_script,checks/accept_top.tcl,ACCEPT_DIR=$(3) ACCEPT_CORNER=$(corner) \
			UNIT_LEF=$(1)/stu_top.lef UNIT_LIB=$(1)/stu_top_$(corner).lib) || status=1;) \
	else status=1; fi; \
	if [ $$status -eq 0 ]; then echo "accept top: PASS"; else echo "accept top: FAIL"; fi; test $$status -eq 0

# The 1.1 GHz grade's notes give its clock insertion and port budgets, and
# the rest is the 1.0 GHz grade's floorplan.
ACCEPT_PLAN_1000 := doc/integration.rst
ACCEPT_PLAN_1100 := doc/integration_1100.rst doc/integration.rst
accept-top: handoff
	@$(call accept_top,$(HANDOFF),$(ACCEPT_PLAN_$(GRADE)),$(CHECKS)/accept_top)

# A small unit whose views are written by the case's generator, first as
# they should be and then with one fault each.
ACCEPT_CASE := tests/cases/check_accept_top
accept_case = python3 $(ACCEPT_CASE)/make_case.py --out $(CHECKS)/cases/accept_$(1) --fault $(1) && \
	$(call accept_top,$(CHECKS)/cases/accept_$(1),$(ACCEPT_CASE)/plan.rst,$(CHECKS)/cases/accept_$(1)/parent)

test-check-accept-top:
	@mkdir -p $(CHECKS)/cases
	@{ $(call accept_case,none); } > $(CHECKS)/cases/accept-top-good.txt 2>&1 \
		|| { cat $(CHECKS)/cases/accept-top-good.txt; echo "accept-top: the check failed its good case"; exit 1; }
	$(call reject,accept-top-moved-pin,$(call accept_case,moved_pin),\
		'FAIL pin rx_data\[1\] at ' 'is off the west edge' 'on the north edge' 'accept top: FAIL')
	$(call reject,accept-top-obstruction,$(call accept_case,no_obstruction),\
		'FAIL M3: 7600.0 um2 of the outline is neither obstructed nor pin' 'accept top: FAIL')
	$(call reject,accept-top-budget,$(call accept_case,slow_arc),\
		'FAIL SS router in setup -200.0 ps at rx_data\[1\]' 'budgets at FF: passed' 'accept top: FAIL')

# ALL
# Every check runs, and the summary names those that failed.
checks:
	@failed=""; $(foreach check,$(OWN_CHECKS),echo "== $(check)"; $(MAKE) --no-print-directory check-$(check) \
		CHECK_TOP=$(CHECK_TOP) CHECK_DESCRIPTION=$(CHECK_DESCRIPTION) CHECKS=$(CHECKS) || failed="$$failed $(check)";) \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

test-checks: $(addprefix test-check-,$(OWN_CHECKS)) test-check-accept-top

# $(call reject,NAME,COMMAND,EXPECTED): the check must fail on its bad case
# and print every expected line, quoted for grep.
define reject
@mkdir -p $(CHECKS)/cases
@if { $(2); } > $(CHECKS)/cases/$(1).txt 2>&1; then cat $(CHECKS)/cases/$(1).txt; \
	echo "$(1): the check passed its bad case"; exit 1; fi
@for expected in $(3); do grep -q -- "$$expected" $(CHECKS)/cases/$(1).txt || { cat $(CHECKS)/cases/$(1).txt; \
	echo "$(1): the report lacks '$$expected'"; exit 1; }; done
@echo "$(1): rejects its bad case"
endef
