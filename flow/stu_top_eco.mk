.PHONY: eco-sources eco-bench

# ECO SOURCES
# Release 1.2 is an ECO on the released top. The released RTL and bench stay
# as they are, and the ECO's copies are theirs with the patches in eco/
# applied. The ECO's design description is design.json with the patched
# copies' paths in place of the files that the patches change, so that the
# tile keeps its own sources; the bench keeps its twelve runs, and the patch
# adds the stall counter's scenarios to two of them.
ECO_SRC := $(BUILD)/eco
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_DESIGN := $(ECO_SRC)/design.json

$(ECO_SRC)/sources.md5: FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(sort $(wildcard rtl/*.sv) $(shell find tb -type f)) design.json $(ECO_PATCHES) flow/stu_top_eco.mk,$(ECO_SRC))

$(ECO_DESIGN): $(ECO_SRC)/sources.md5
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_SRC) < $$patch || exit 1; done
	@python3 -c 'import filecmp, json, sys; \
		design = json.load(open("design.json")); \
		patched = lambda path: path.startswith(("rtl/", "tb/")) and not filecmp.cmp(path, sys.argv[1] + "/" + path, shallow=False); \
		moved = lambda path: sys.argv[1] + "/" + path if patched(path) else path; \
		design["files"] = [moved(path) for path in design["files"]]; \
		design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@
	@echo "eco sources: $(ECO_PATCHES) applied in $(ECO_SRC)"

# The 1.1 GHz grade's top is built from the same patched sources by the full
# flow; its description is the ECO's with the grade's core period.
ECO_DESIGN_1100 := $(ECO_SRC)/design_1100.json
$(ECO_DESIGN_1100): $(ECO_DESIGN)
	@python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); \
		clock = next(clock for clock in design["clocks"] if clock["port"] == "clk"); \
		clock["period_ns"] = clock["target_ns"] = 0.909; \
		design["flow"] = {"config": "flow/stu_top_1100.cfg.tcl", "sdc": ["constraints/stu_top_1100.func.sdc"]}; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

eco-sources: $(ECO_DESIGN) $(ECO_DESIGN_1100)

# make eco-bench TEST=NAME runs one run of the ECO's bench on its RTL.
eco-bench: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO_DESIGN) BENCH_DIR=$(ECO_SRC)/bench TEST=$(TEST) BENCH_ARGS="$(BENCH_ARGS)"

# The ECO is release 1.2's change to the 1.0 GHz grade's released top, so
# its layout rules stand in that grade alone.
ifeq ($(GRADE),1000)

# ECO SYNTHESIS
# The patched RTL through the released synthesis script and settings, with
# the tile as a cell of its view, as for the released top.
ECO := $(BUILD)/stu_top_eco
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_stu_top))

$(ECO)/synth.md5: $(ECO_DESIGN) FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(ECO_RTL) tools/synth.tcl constraints/stu_top.sdc constraints/stu_top.func.sdc $(TOP_VIEWS),$(DONT_USE))

$(ECO)/synth.v: $(ECO)/synth.md5 | platform
	@echo "synthesis: stu_top_eco"
	@SYNTH_TOP=stu_top SYNTH_RTL="$(ECO_RTL)" SYNTH_NETLIST=$@ \
	SYNTH_SDC=constraints/stu_top.func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBERTY="$(LIB_SLOW) $(RAM_LIBS) $(TILE_VIEWS)/stu_tile_SS.lib" SYNTH_LEF="$(TECH_LEF) $(CELL_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_THREADS=$(TOOL_THREADS) \
	$(call synthesize,stu_top_eco)

synth-eco: $(ECO)/synth.v
.PHONY: synth-eco

# CHANGED CONES
# The registers whose next state differs between the released and the
# patched synthesis come from the equivalence check (tools/), and their cones
# are copied from the patched netlist onto the released routed netlist.
ECO_LIBERTY := $(LIB_SLOW) $(RAM_LIBS) $(TILE_VIEWS)/stu_tile_SS.lib
ECO_START := $(TOP)/final.odb

$(ECO)/eco_edits.tcl: $(ECO)/changed.txt $(TOP)/synth.v $(ECO)/synth.v $(TOP)/final.v flow/eco_cones.py
	@echo "eco cones: stu_top_eco"
	@python3 flow/eco_cones.py --liberty $(ECO_LIBERTY) --released $(TOP)/synth.v --patched $(ECO)/synth.v \
		--layout $(TOP)/final.v --changed $(ECO)/changed.txt --edits $@ --report $(ECO)/eco_cones.txt > /dev/null

# ECO STAGES
# The released routed top is read, never written. The patch stage copies the
# cones, sweeps the old ones, places and stitches the new cells and repairs
# the changed paths; the route stage routes what changed; fill and the final
# reports are the flow's own stages.
eco_env = $(top_env) BUILD_DIR=$(ECO) $(TOP_LATE_ENV)

$(ECO)/eco_patch.md5: $(ECO_START) $(ECO)/eco_edits.tcl $(TOP_VIEWS) FORCE
	@$(call stamp,$(ECO_START) $(TOP)/final.spef $(ECO)/eco_edits.tcl flow/eco_patch.tcl flow/stu_top_eco.cfg.tcl $(FLOW_COMMON) flow/stu_top.cfg.tcl constraints/stu_top.sdc $(TOP_VIEWS),$(FLOW_DONT_USE))

$(ECO)/eco_patch.odb: $(ECO)/eco_patch.md5 | platform
	@echo "eco_patch: stu_top_eco"
	@$(eco_env) ECO_START=$(ECO_START) ECO_SPEF=$(TOP)/final.spef ECO_EDITS=$(ECO)/eco_edits.tcl $(call pnr_stage,stu_top_eco,eco_patch)

define eco_stage
$$(ECO)/$(1).md5: $$(ECO)/$(2) $$(TOP_VIEWS) FORCE
	@$$(call stamp,$$(ECO)/$(2) flow/$(3).tcl flow/stu_top_eco.cfg.tcl $$(FLOW_COMMON) flow/stu_top.cfg.tcl constraints/stu_top.sdc $$(TOP_VIEWS),$$(FLOW_DONT_USE))

$$(ECO)/$(1).odb: $$(ECO)/$(1).md5 | platform
	@echo "$(1): stu_top_eco"
	@$$(eco_env) $$(call pnr_stage,stu_top_eco,$(3))
endef
$(eval $(call eco_stage,eco,eco_patch.odb,eco_route))
$(eval $(call eco_stage,fill,eco.odb,fill))
$(eval $(call eco_stage,final,fill.odb,final))

eco-patch: $(ECO)/eco_patch.odb
route-eco: $(ECO)/final.odb
.PHONY: eco-patch route-eco

# ECO GDS
$(ECO)/final.gds: $(ECO)/final.odb $(TILE_GDS) flow/gds.py
	@echo "gds: stu_top_eco"
	@klayout -zz -r flow/gds.py -rd design=$(ECO)/final.def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(RAM_LEFS) $(TILE_LEF)" -rd cells="$(CELL_GDS) $(TILE_GDS)" \
		-rd empty="$(RAM_MASTERS)" > $(ECO)/gds.log 2>&1 || { tail -n 20 $(ECO)/gds.log; exit 1; }

gds-eco: $(ECO)/final.gds
.PHONY: gds-eco

# ECO PICTURE
# The changed top drawn as the released one, with the cells that the ECO
# added marked: those in its routed DEF and not in the released one, fill
# aside.
def_cells = awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } inside && /^ *- / { print $$2 }' $(1) | sort

$(ECO)/new_cells.txt: $(ECO)/final.odb $(TOP)/final.odb
	@$(call def_cells,$(TOP)/final.def) > $(ECO)/released_cells.txt
	@$(call def_cells,$(ECO)/final.def) | comm -13 $(ECO)/released_cells.txt - | grep -v '^FILLER_' > $@
	@echo "eco picture: $$(wc -l < $@) cells added"

$(ECO)/picture.ppm: $(ECO)/final.odb $(ECO)/new_cells.txt flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO)/final.def PICTURE=$@ PICTURE_WIDTH=700 \
		PICTURE_NEW_CELLS=$(ECO)/new_cells.txt CELL_LEFS="$(CELL_LEFS) $(RAM_LEFS) $(TILE_LEF)" \
		openroad -no_splash -exit flow/picture.tcl > $(ECO)/picture.log 2>&1 \
		|| { tail -n 20 $(ECO)/picture.log; exit 1; }

picture-eco: doc/stu_top_eco.png
.PHONY: picture-eco

# ECO VIEWS
# The changed top's abstract and timing views, written as the released top's
# are, one corner a session.
ECO_VIEWS_DIR := $(ECO)/views
ECO_HANDOFF_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/stu_top_$(corner).lib)
eco_view = echo "top views: stu_top_eco $(1)" && $(top_env) BUILD_DIR=$(ECO) LIBERTY="$(LIB_$(1)) $(RAM_LIBS) $(TILE_VIEWS)/stu_tile_$(1).lib" \
	VIEW_CORNER=$(1) VIEW_DIR=$(ECO_VIEWS_DIR) VIEW_STAGE=final VIEW_SDC=$(ECO_VIEWS_DIR)/stu_top.sdc \
	VIEW_ABSTRACT=$(if $(filter SS,$(1)),1,0) $(call pnr_stage,stu_top_eco,tile_views)

$(ECO_VIEWS_DIR)/stu_top.lef $(ECO_HANDOFF_LIBS) &: $(ECO)/final.odb $(TILE_LIBS) flow/tile_views.tcl | platform
	@mkdir -p $(ECO_VIEWS_DIR)
	@sed -e '/set_driving_cell/d' constraints/stu_top.sdc > $(ECO_VIEWS_DIR)/stu_top.sdc
	@$(foreach corner,$(VIEW_CORNERS),$(call eco_view,$(corner)) && ) true

eco-views: $(ECO_VIEWS_DIR)/stu_top.lef $(ECO_HANDOFF_LIBS)
.PHONY: eco-views

# ECO CHECKS
# The own checks on the changed top, with the tile as released.
checks-eco: route-eco
	@$(MAKE) --no-print-directory checks CHECK_TOP=stu_top_eco CHECK_DESCRIPTION=$(ECO_DESIGN) CHECKS=$(BUILD)/checks_eco
.PHONY: checks-eco

# FROZEN EXCEPTIONS
# The ECO's sign-off configuration includes the [frozen] table that the patch
# stage's lists give: the gates swept from the changed cones, which are the
# only released cells removed, and the new registers and clock gates, which
# are the only sinks added to the clock tree. check-eco-frozen fails when the
# committed copy is stale.
ECO_FROZEN := signoff/stu_top_eco.frozen.toml
$(ECO)/frozen.committed: $(ECO)/eco_patch.odb
	@python3 -c 'import re, sys; \
		swept = sorted(line.strip() for line in open(sys.argv[1]) if line.strip()); \
		registers = sorted({re.split(r"[\[$$]", line.strip())[0] + "*" for line in open(sys.argv[2]) if line.strip()}); \
		quoted = lambda names: ",\n".join("    \"%s\"" % name for name in names); \
		print("# Generated from the ECO patch stage'"'"'s lists: make eco-frozen"); \
		print("[frozen]"); \
		print("start = \"build/stu_top/final.def\""); \
		print("keep = [\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"]"); \
		print("except = [\n" + quoted(registers) + ",\n" + quoted(swept) + ",\n]"); \
		print("reason = \"release 1.2 is an ECO on the routed top of release 1.1: the new registers and clock gates are the only sinks added to the clock tree, on its leaves, and the gates of the changed cones that nothing reads any more are the only cells removed\"")' \
		$(ECO)/eco_swept.txt $(ECO)/eco_registers.txt > $@

eco-frozen: $(ECO)/frozen.committed
	cp $< $(ECO_FROZEN)

check-eco-frozen: $(ECO)/frozen.committed
	@cmp -s $< $(ECO_FROZEN) || { echo "$(ECO_FROZEN) differs from the ECO's lists"; exit 1; }
	@echo "frozen exceptions match the ECO"
.PHONY: eco-frozen check-eco-frozen

endif
