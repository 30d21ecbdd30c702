SHELL := /bin/bash
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLATFORM := $(BUILD)/platform

include tools/tools.mk

# SPEED GRADES
# GRADE=1000 (the default) names the 1.0 GHz grade's levels, GRADE=1100 the
# 1.1 GHz grade's: a tile from the released RTL and a top from the RTL with
# release 1.2's patch, laid out by the same flow scripts at a 909 ps core
# period on the 1.0 GHz grade's floorplan. Each level reads its own settings
# (flow/LEVEL.cfg.tcl) and constraints (constraints/LEVEL.*.sdc), and a
# grade's level also those of the level that it is a grade of.
# UNIT_TOP is the top that carries release 1.2's function in the grade, which
# the hand-off, the timed simulations and the acceptance take,
# GRADE_SUFFIX names the grade's folders of results, and CLK_PERIOD_NS is
# the core period at which the testbench runs.
GRADE ?= 1000
ifeq ($(GRADE),1000)
TILE_LEVEL := stu_tile
TOP_LEVEL := stu_top
UNIT_TOP := stu_top_eco
GRADE_SUFFIX :=
CLK_PERIOD_NS := 1.0
else ifeq ($(GRADE),1100)
TILE_LEVEL := stu_tile_1100
TOP_LEVEL := stu_top_1100
UNIT_TOP := stu_top_1100
GRADE_SUFFIX := _1100
CLK_PERIOD_NS := 0.909
else
$(error GRADE is 1000 or 1100, not $(GRADE))
endif
GRADE_BASE_stu_top := flow/stu_top.pins.tcl
GRADE_BASE_stu_tile_1100 := flow/stu_tile.cfg.tcl constraints/stu_tile.sdc
GRADE_BASE_stu_top_1100 := flow/stu_top.cfg.tcl constraints/stu_top.sdc flow/stu_top.pins.tcl
TOP_stu_tile_1100 := stu_tile
TOP_stu_top_1100 := stu_top

# $(call flat_sdc,FILE): the SDC with each constraints file that it sources
# written in its place.
flat_sdc = python3 -c 'import re, sys; \
	flat = lambda path: "".join(flat(m.group(1)) if (m := re.match(r"\s*source\s+(constraints/\S+)", line)) else line \
		for line in open(path)); \
	sys.stdout.write(flat(sys.argv[1]))' $(1)

.PHONY: platform synth-tile floorplan-tile place-tile route-tile gds-tile picture-tile synth-top floorplan-top place-top clean FORCE
.PHONY: check-floorplan-tile test-floorplan-check
.SECONDARY:
.DELETE_ON_ERROR:

# PLATFORM
# Liberty is unpacked once per corner and threshold; LEF is read where it lies.
THRESHOLDS := LVT RVT SLVT
LIB_SETS := AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123
liberty = $(foreach vt,$(2),$(foreach set,$(LIB_SETS),\
	$(PLATFORM)/lib/asap7sc7p5t_$(word 1,$(subst _, ,$(set)))_$(vt)_$(1)_nldm_$(word 2,$(subst _, ,$(set))).lib))
LIB_SLOW := $(call liberty,SS,$(THRESHOLDS))
LIB_TYPICAL := $(call liberty,TT,$(THRESHOLDS))
LIB_FAST := $(call liberty,FF,$(THRESHOLDS))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(PLATFORM)/lib/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then gunzip -c $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz; \
	else cat $(PLATFORM_DIR)/lib/NLDM/$*.lib; fi > $@

platform: $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST)

# CELL CHOICE
# Small x1p and xp cells are left out for routability, scan flops until the
# swap, clock gates except where the RTL places them, and the Q flop, latches
# and reset flops, which have no scan twin. LVT is the main threshold and
# SLVT the fast one; RVT is read for the constraints' port driver and is kept
# for power recovery at the end of the flow.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R

# LEVELS
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
RTL_stu_tile ?= $(call design_files,stu_tile)
RTL_stu_top ?= $(call design_files,stu_top)
RTL_stu_tile_1100 ?= $(call design_files,stu_tile_1100)

# CONTENT STAMPS
# A stamp is rewritten only when the md5 of its inputs changes, so a stage is
# redone for a changed input and never for a newer date alone. The scratch
# copy is the shell's own, since runs side by side stamp the same sources.
stamp = { md5sum $(1); echo '$(2)'; } > $@.$$$$ && \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# SYNTHESIS
$(BUILD)/%/synth.md5: FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(RTL_$*) tools/synth.tcl constraints/$*.sdc constraints/$*.func.sdc $(GRADE_BASE_$*),$(DONT_USE))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.md5 | platform
	$(if $(RTL_$*),,$(error no RTL files for $*))
	@echo "synthesis: $*"
	@SYNTH_TOP=$(or $(TOP_$*),$*) SYNTH_RTL="$(RTL_$*)" SYNTH_NETLIST=$@ \
	SYNTH_SDC=constraints/$*.func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBERTY="$(LIB_SLOW)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_THREADS=$(TOOL_THREADS) \
	$(call synthesize,$*)

# PLACE AND ROUTE
# Each stage reads the database of the one before and writes its own.
export PLATFORM_DIR TECH_LEF CELL_LEFS
FLOW_COMMON := flow/common.tcl
pnr_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_SDC=constraints/$(1).sdc \
	LIBERTY="$(LIB_SLOW)" DONT_USE="$(FLOW_DONT_USE)"

define stage_rule
$$(BUILD)/%/$(1).md5: $$(BUILD)/%/$(2) FORCE
	@$$(call stamp,$$(BUILD)/$$*/$(2) flow/$(1).tcl $(FLOW_COMMON) flow/$$*.cfg.tcl constraints/$$*.sdc $$(GRADE_BASE_$$*),$$(FLOW_DONT_USE))

$$(BUILD)/%/$(1).odb: $$(BUILD)/%/$(1).md5 | platform
	@echo "$(1): $$*"
	@$$(call pnr_env,$$*) $(3) $$(call pnr_stage,$$*,$(1))
endef
$(eval $(call stage_rule,floorplan,synth.v))
$(eval $(call stage_rule,power_grid,floorplan.odb))
$(eval $(call stage_rule,scan_swap,power_grid.odb))
$(eval $(call stage_rule,global_place,scan_swap.odb))
$(eval $(call stage_rule,scan_stitch,global_place.odb))
$(eval $(call stage_rule,detail_place,scan_stitch.odb))

# Registers over the fanout limit are copied ahead of the clock tree. From
# the tree on, each stage also reads the fast corner for hold.
$(eval $(call stage_rule,register_copies,detail_place.odb))
LATE_ENV := LIBERTY_FAST="$$(LIB_FAST)"
$(eval $(call stage_rule,cts,register_copies.odb,$(LATE_ENV)))
$(eval $(call stage_rule,global_route,cts.odb,$(LATE_ENV)))
$(eval $(call stage_rule,detail_route,global_route.odb,$(LATE_ENV)))
$(eval $(call stage_rule,eco,detail_route.odb,$(LATE_ENV)))
$(eval $(call stage_rule,fill,eco.odb,$(LATE_ENV)))
$(eval $(call stage_rule,final,fill.odb,$(LATE_ENV)))

# GDS
# KLayout merges the routed DEF with the kit's cell layouts, which stay
# instances under the level's own cell.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/gds.py
	@echo "gds: $*"
	@klayout -zz -r flow/gds.py -rd design=$(BUILD)/$*/final.def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd cells="$(CELL_GDS)" > $(BUILD)/$*/gds.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$*/gds.log; exit 1; }

# PICTURE
# The layout viewer draws the routed DEF, and a palette of 125 colours keeps
# the committed picture small.
$(BUILD)/%/picture.ppm: $(BUILD)/%/final.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$*/final.def PICTURE=$@ PICTURE_WIDTH=700 \
		openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$*/picture.log; exit 1; }

doc/%.png: $(BUILD)/%/picture.ppm flow/picture.py
	python3 flow/picture.py $< $@ 5

# CHECKS
check-floorplan-tile: $(BUILD)/$(TILE_LEVEL)/detail_place.odb
	@$(call pnr_check,check_floorplan,LEVEL=$(TILE_LEVEL) CHECK_DESIGN=$<)

# The check must reject a small tile with its pins on the west edge, a plain
# flop, a chain of two clocks, a chain that ends on a synchronizer's first
# stage, an open chain and a utilization far from the target.
test-floorplan-check:
	@mkdir -p $(BUILD)
	@if $(call pnr_check,check_floorplan,LEVEL=stu_tile CHECK_DESIGN=tests/cases/floorplan_bad.def) \
		> $(BUILD)/floorplan_bad.txt; then \
		cat $(BUILD)/floorplan_bad.txt; echo "floorplan check passed a bad case"; exit 1; fi
	@for expected in "FAIL utilization" "FAIL pins" "r3 (DFFHQNx1_ASAP7_75t_L) is no scan flop" \
		"FAIL chain scan_in\[1\]: 2 flops to scan_out\[1\], clocks clk2 clk" \
		"ends on the synchronizer stage r5" "FAIL chain scan_in\[3\]: 0 flops"; do \
		grep -q "$$expected" $(BUILD)/floorplan_bad.txt || { cat $(BUILD)/floorplan_bad.txt; \
		echo "floorplan check missed: $$expected"; exit 1; }; done
	@echo "floorplan check rejects tests/cases/floorplan_bad.def"

# TARGETS
synth-tile: $(BUILD)/$(TILE_LEVEL)/synth.v
floorplan-tile: $(BUILD)/$(TILE_LEVEL)/scan_swap.odb
place-tile: $(BUILD)/$(TILE_LEVEL)/detail_place.odb
route-tile: $(BUILD)/$(TILE_LEVEL)/final.odb
gds-tile: $(BUILD)/$(TILE_LEVEL)/final.gds
picture-tile: doc/stu_tile.png
synth-top: $(BUILD)/$(TOP_LEVEL)/synth.v
floorplan-top: $(BUILD)/$(TOP_LEVEL)/scan_swap.odb
place-top: $(BUILD)/$(TOP_LEVEL)/detail_place.odb

clean:
	rm -rf $(BUILD)/stu_tile $(BUILD)/stu_top $(PLATFORM)

FORCE:

# TOP LEVEL
# The top has its own floorplan and grid stages, which override the rules above.
-include flow/stu_top.mk
-include flow/stu_top_eco.mk
-include tools/equiv.mk
-include checks/checks.mk
-include flow/sdf_views.mk
-include checks/gls_timed.mk
-include checks/gls_scan.mk

# SIGN-OFF
# Both speed grades side by side, each in a make of its own with its output
# in a file, once the sources that they share are made. In each grade, every
# level from its committed sources to GDS and the sign-off command on each,
# the tile first since the tops' level checks read its report. Then the own
# checks on the tops, the acceptance of the grade's hand-off views, and the
# timed gate-level simulations of the unit at SS and FF side by side, which
# take their port timing from the grade's sign-off report. The 1.0 GHz grade
# holds the released top and release 1.2's ECO on it, and runs both benches
# with late synchronizer resolution, which test the RTL of both grades. The
# top's committed bump feed points and the ECO's frozen exceptions are
# compared with what the flow gives first, since the configurations include
# them. Every step runs; the target fails if any of them fails.
SIGNOFF_LEVELS_1000 := stu_tile stu_top stu_top_eco
SIGNOFF_LEVELS_1100 := stu_tile_1100 stu_top_1100
SIGNOFF_BUILDS_1000 := gds-tile gds-top gds-eco
SIGNOFF_BUILDS_1100 := gds-tile gds-top
SIGNOFF_FIRST_1000 := check-power-sources check-eco-frozen check-top-pins
SIGNOFF_FIRST_1100 := check-power-sources
SIGNOFF_CHECKS_1000 := checks checks-eco accept-top bench-late eco-bench-late
SIGNOFF_CHECKS_1100 := checks accept-top eco-bench-late
GLS_OUT = $(BUILD)/gls_timed$(GRADE_SUFFIX)

.PHONY: signoff signoff-grade
signoff: platform eco-sources
	@status=0; start=$$(date +%s); \
	for grade in 1000 1100; do \
		$(MAKE) --no-print-directory signoff-grade GRADE=$$grade > $(BUILD)/signoff_$$grade.txt 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in 1000 1100; do echo "== grade $$grade"; cat $(BUILD)/signoff_$$grade.txt; done; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

signoff-grade: $(SIGNOFF_BUILDS_$(GRADE))
	@status=0; \
	$(foreach target,$(SIGNOFF_FIRST_$(GRADE)),$(MAKE) --no-print-directory $(target) || status=1;) \
	$(foreach level,$(SIGNOFF_LEVELS_$(GRADE)),signoff run signoff/$(level).toml -j $(TOOL_THREADS) || status=1;) \
	$(foreach target,$(SIGNOFF_CHECKS_$(GRADE)),$(MAKE) --no-print-directory $(target) || status=1;) \
	mkdir -p $(GLS_OUT); \
	$(MAKE) --no-print-directory gls-timed CORNER=ss > $(GLS_OUT)/ss.txt 2>&1 & ss=$$!; \
	$(MAKE) --no-print-directory gls-timed CORNER=ff > $(GLS_OUT)/ff.txt 2>&1 & ff=$$!; \
	wait $$ss || status=1; cat $(GLS_OUT)/ss.txt; \
	wait $$ff || status=1; cat $(GLS_OUT)/ff.txt; \
	exit $$status

# LATE RESOLUTION RUNS
# Every run of the released bench and of the ECO's, with the model that lets
# each synchronizer pass a share of its changes one cycle late, and in the
# ECO's bench the DRAIN_STALLS preload for its wrap. Both bind inside the
# design, which sign-off's bench may not do, so they run in the simulator
# alone, four at a time, each with its own log. The ECO's runs take the
# grade's core period.
LATE_MODEL := tb/stu_sync_late.sv
LATE_DIR := $(BUILD)/bench_late$(GRADE_SUFFIX)
LATE_JOBS ?= 4
comma := ,
LATE_RUNS := $(shell python3 -c 'import json, sys; \
	print(" ".join(",".join(run.split()) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json)
LATE_NUMBERS := $(shell seq $(words $(LATE_RUNS)))
late_args = $(subst $(comma), ,$(word $(1),$(LATE_RUNS)))
late_test = $(patsubst +test=%,%,$(filter +test=%,$(call late_args,$(1))))

# $(call late_run,BENCH,DESIGN,NUMBER,EXTRA FILES)
define late_run
@mkdir -p $(LATE_DIR)/$(1)
@$(MAKE) --no-print-directory bench BENCH_DESIGN=$(2) BENCH_DIR=$(LATE_DIR)/$(1)/$(3) TOOL_THREADS=1 \
	TEST=$(call late_test,$(3)) BENCH_ARGS="$(filter-out +test=%,$(call late_args,$(3))) $(4)" \
	> $(LATE_DIR)/$(1)/$(3).txt 2>&1; status=$$?; \
	printf '%-9s %-26s %s\n' $(1) "$(call late_args,$(3))" \
		"$$(grep -h -E '^(late synchronizer|BENCH)' $(LATE_DIR)/$(1)/$(3)/*.log | tr '\n' ' ')"; \
	exit $$status
endef

late-released-%:
	$(call late_run,released,design.json,$*,$(LATE_MODEL))

late-eco-%: $(ECO_DESIGN)
	$(call late_run,eco,$(ECO_DESIGN),$*,$(LATE_MODEL) $(ECO_SRC)/tb/stu_stall_preload.sv)

.PHONY: bench-late eco-bench-late
bench-late:
	@$(MAKE) --no-print-directory -j $(LATE_JOBS) $(addprefix late-released-,$(LATE_NUMBERS)) \
		&& echo "late resolution runs: released bench passed" \
		|| { echo "late resolution runs: released bench FAILED"; exit 1; }

eco-bench-late: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory -j $(LATE_JOBS) $(addprefix late-eco-,$(LATE_NUMBERS)) \
		&& echo "late resolution runs: ECO bench passed" \
		|| { echo "late resolution runs: ECO bench FAILED"; exit 1; }

# HAND-OFF
# The views that chip integration takes, from the routed databases of both
# levels: GDS, abstract LEF, Liberty, SPEF and SDF at each corner, the routed
# netlist and one SDC a mode, with the stage-balance and fanout reports. The
# manifest names each file's source and the commit. The own checks write the
# reports, and a failed verdict stays in its report. The top is release
# 1.2's function: in the 1.0 GHz grade the ECO on the released top
# (HANDOFF_TOP=stu_top gives release 1.1's), in the 1.1 GHz grade
# (GRADE=1100) that grade's top.
HANDOFF := $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_TOP ?= $(UNIT_TOP)
HANDOFF_MODES := func shift
handoff_views = $(1).gds:$(BUILD)/$(2)/final.gds $(1).v:$(BUILD)/$(2)/final.v \
	$(1).lef:$(BUILD)/$(2)/views/$(1).lef \
	$(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib:$(BUILD)/$(2)/views/$(1)_$(corner).lib \
		$(1)_$(corner).spef:$(BUILD)/$(2)/views/$(1)_$(corner).spef $(1)_$(corner).sdf:$(BUILD)/$(2)/views/$(1)_$(corner).sdf)
HANDOFF_FILES = $(call handoff_views,stu_tile,$(TILE_LEVEL)) $(call handoff_views,stu_top,$(HANDOFF_TOP)) \
	stu_tile.stage_balance.txt:$(REPORTS)/stu_tile.stage_balance.txt \
	stu_tile.fanout.txt:$(REPORTS)/stu_tile.fanout.txt stu_top.fanout.txt:$(REPORTS)/stu_top.fanout.txt
HANDOFF_BUILDS := $(if $(filter stu_top_eco,$(HANDOFF_TOP)),gds-eco eco-views,gds-top top-views)

.PHONY: handoff
handoff: gds-tile tile-views $(HANDOFF_BUILDS) sdf-views
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) && rm -f $(REPORTS)/*.txt
	@$(MAKE) --no-print-directory check-stage-balance check-fanout CHECK_TOP=$(HANDOFF_TOP) > /dev/null 2>&1 || true
	@{ echo "# Generated by make handoff"; echo "commit $$(git describe --always --dirty)"; \
		echo "top $(HANDOFF_TOP)"; } > $(HANDOFF)/manifest.txt
	@for pair in $(HANDOFF_FILES); do \
		name=$${pair%%:*}; source=$${pair#*:}; \
		cp $$source $(HANDOFF)/$$name || exit 1; \
		printf '%-28s %s\n' $$name $$source >> $(HANDOFF)/manifest.txt; \
	done
	@echo "views: flow/tile_views.tcl on each level's final.odb, one session a corner; each SPEF is the same extraction" \
		"with the kit's single rule set" >> $(HANDOFF)/manifest.txt
	@echo "sdf: flow/sdf_views.tcl on each level's final.odb, one session a corner, with the built clock trees and" \
		"the SPEF above of that corner, which is the flow's extraction (extract_parasitics, the kit's rcx_patterns.rules)" \
		"and not sign-off's; flow/sdf_cells.py removed the tile instances' CELL entries from stu_top_*.sdf" \
		>> $(HANDOFF)/manifest.txt
	@for pair in stu_tile:$(TILE_LEVEL) stu_top:$(TOP_LEVEL); do for mode in $(HANDOFF_MODES); do \
		name=$${pair%%:*}.$$mode.sdc; source=constraints/$${pair#*:}.$$mode.sdc; \
		$(call flat_sdc,$$source) > $(HANDOFF)/$$name || exit 1; \
		printf '%-28s %s\n' $$name "$$source with the constraints files that it sources" >> $(HANDOFF)/manifest.txt; \
	done; done
	@for report in stu_tile.stage_balance stu_tile.fanout stu_top.fanout; do \
		verdict=$$(grep -E '^(stage balance|fanout): ' $(HANDOFF)/$$report.txt | tail -n 1); \
		test -n "$$verdict" || { echo "$(HANDOFF)/$$report.txt has no verdict"; exit 1; }; \
		printf '%-28s %s\n' "$$report" "$$verdict" >> $(HANDOFF)/manifest.txt; \
	done
	@cat $(HANDOFF)/manifest.txt

# GRADE MEASUREMENT
# The routed tile of the 1.0 GHz grade timed at the 1.1 GHz grade's period,
# with sign-off's SS parasitics of that tile: each stage's shortfall, and what
# a threshold swap and a size step give on its worst paths.
MEASURE_SPEF ?= $(BUILD)/signoff/stu_tile/parasitics/SS.spef
.PHONY: grade-measure
grade-measure: $(BUILD)/stu_tile/final.odb | platform
	@mkdir -p $(BUILD)/grade
	@measure="LIBERTY=\"$(LIB_SLOW)\" MEASURE_DESIGN=$< MEASURE_SPEF=$(MEASURE_SPEF) MEASURE_SDC=constraints/stu_tile_1100.func.sdc"; \
	$(call pnr_check,grade_measure,eval $$measure MEASURE_REPORT=$(BUILD)/grade/survey.txt) && \
	$(call pnr_check,grade_measure,eval $$measure MEASURE_REPAIR=size MEASURE_REPORT=$(BUILD)/grade/size.txt) && \
	$(call pnr_check,grade_measure,eval $$measure MEASURE_REPAIR=vt_swap MEASURE_REPORT=$(BUILD)/grade/vt_swap.txt) && \
	cat $(BUILD)/grade/survey.txt $(BUILD)/grade/size.txt $(BUILD)/grade/vt_swap.txt > $(BUILD)/grade/stu_tile_909.txt
