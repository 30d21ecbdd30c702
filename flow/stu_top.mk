.PHONY: tile-views check-floorplan-top test-floorplan-check-top

# TILE VIEWS
# The tile's abstract and one Liberty view a corner, each corner in a session
# of its own, from the tile's SDC without its driving cell, which would
# otherwise be counted into every arc of the view. The grade's tile level
# (TILE_LEVEL) writes them under its own build folder, named for the module.
TILE_VIEWS := $(BUILD)/$(TILE_LEVEL)/views
TILE_VIEW_STAGE ?= final
VIEW_CORNERS := SS TT FF
LIB_SS := $(LIB_SLOW)
LIB_TT := $(LIB_TYPICAL)
LIB_FF := $(LIB_FAST)
TILE_LEF := $(TILE_VIEWS)/stu_tile.lef
TILE_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/stu_tile_$(corner).lib)

$(TILE_VIEWS)/views.md5: $(BUILD)/$(TILE_LEVEL)/$(TILE_VIEW_STAGE).odb FORCE
	@mkdir -p $(@D)
	@$(call stamp,$< flow/tile_views.tcl $(FLOW_COMMON) flow/$(TILE_LEVEL).cfg.tcl constraints/$(TILE_LEVEL).sdc $(GRADE_BASE_$(TILE_LEVEL)),$(TILE_VIEW_STAGE))

tile_view = echo "tile views: $(1)" && $(call pnr_env,$(TILE_LEVEL)) LIBERTY="$(LIB_$(1))" VIEW_CORNER=$(1) \
	VIEW_DIR=$(TILE_VIEWS) VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_SDC=$(TILE_VIEWS)/stu_tile.sdc \
	VIEW_ABSTRACT=$(if $(filter SS,$(1)),1,0) $(call pnr_stage,$(TILE_LEVEL),tile_views)

$(TILE_LEF) $(TILE_LIBS) &: $(TILE_VIEWS)/views.md5 | platform
	@$(call flat_sdc,constraints/$(TILE_LEVEL).sdc) | sed -e '/set_driving_cell/d' > $(TILE_VIEWS)/stu_tile.sdc
	@$(foreach corner,$(VIEW_CORNERS),$(call tile_view,$(corner)) && ) true

tile-views: $(TILE_LEF) $(TILE_LIBS)

# TOP LIBRARIES
# The top reads the tile by its views and the SRAMs by the kit's, which have a
# typical view only.
TOP := $(BUILD)/$(TOP_LEVEL)
RAM_MASTERS := fakeram_256x128 fakeram_256x64
RAM_LEFS := $(foreach ram,$(RAM_MASTERS),$(PLATFORM_DIR)/lef/$(ram).lef)
RAM_LIBS := $(foreach ram,$(RAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
TOP_VIEWS := $(RAM_LEFS) $(RAM_LIBS) $(TILE_LEF) $(TILE_VIEWS)/stu_tile_SS.lib $(TILE_VIEWS)/stu_tile_FF.lib
top_env = $(call pnr_env,$(TOP_LEVEL)) CELL_LEFS="$(CELL_LEFS) $(RAM_LEFS) $(TILE_LEF)" \
	LIBERTY="$(LIB_SLOW) $(RAM_LIBS) $(TILE_VIEWS)/stu_tile_SS.lib"

# TOP SYNTHESIS
# The tile is a cell of its own view here, so its RTL stays out. The 1.1 GHz
# grade's top is release 1.2's function: the ECO's patched copies of the
# same files (flow/stu_top_eco.mk).
RTL_stu_top := $(filter-out rtl/stu_tile.sv rtl/stu_lane.sv,\
	$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
RTL_stu_top_1100 = $(addprefix $(ECO_SRC)/,$(RTL_stu_top))
TOP_SOURCES_stu_top_1100 = $(ECO_DESIGN) $(ECO_DESIGN_1100)

$(TOP)/synth.md5: $(TOP_SOURCES_$(TOP_LEVEL)) $(TOP_VIEWS) FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(RTL_$(TOP_LEVEL)) tools/synth.tcl constraints/$(TOP_LEVEL).sdc constraints/$(TOP_LEVEL).func.sdc $(GRADE_BASE_$(TOP_LEVEL)) $(TOP_VIEWS),$(DONT_USE))

$(TOP)/synth.v: private LIB_SLOW += $(RAM_LIBS) $(TILE_VIEWS)/stu_tile_SS.lib
$(TOP)/synth.v: $(TILE_VIEWS)/stu_tile_SS.lib

# TOP STAGES
# $(call top_stage,STAGE,INPUT,SCRIPT[,SETTINGS]): the top's own floorplan and
# grid scripts, and the shared ones for the rest, with the top's libraries.
define top_stage
$$(TOP)/$(1).md5: $$(TOP)/$(2) $$(TOP_VIEWS) FORCE
	@$$(call stamp,$$(TOP)/$(2) flow/$(3).tcl $$(FLOW_COMMON) flow/$$(TOP_LEVEL).cfg.tcl constraints/$$(TOP_LEVEL).sdc $$(GRADE_BASE_$$(TOP_LEVEL)) $$(TOP_VIEWS),$$(FLOW_DONT_USE))

$$(TOP)/$(1).odb: $$(TOP)/$(1).md5 | platform
	@echo "$(1): $$(TOP_LEVEL)"
	@$$(top_env) $(4) $$(call pnr_stage,$$(TOP_LEVEL),$(3))
endef
$(eval $(call top_stage,floorplan,synth.v,top_floorplan))
$(eval $(call top_stage,power_grid,floorplan.odb,top_power_grid))
$(eval $(call top_stage,scan_swap,power_grid.odb,top_scan_swap))
$(eval $(call top_stage,global_place,scan_swap.odb,global_place))
$(eval $(call top_stage,scan_stitch,global_place.odb,scan_stitch))
$(eval $(call top_stage,detail_place,scan_stitch.odb,detail_place))

# TOP CHECKS
check-floorplan-top: $(TOP)/detail_place.odb
	@$(call pnr_check,check_floorplan_top,$(top_env) CHECK_DESIGN=$<)

# The check must reject a square die, a flop and a grid strap in the keep-out,
# a wide tile channel, a south tile facing away, a macro facing another, a
# router pin on the north edge, a plain flop and an open tile chain.
TOP_BAD_CASE := tests/cases/floorplan_top_bad.def
test-floorplan-check-top:
	@mkdir -p $(BUILD)
	@if $(call pnr_check,check_floorplan_top,CHECK_DESIGN=$(TOP_BAD_CASE) \
		CELL_LEFS="$(word 1,$(CELL_LEFS)) $(word 1,$(RAM_LEFS)) tests/cases/floorplan_top_tile.lef") \
		> $(BUILD)/floorplan_top_bad.txt; then \
		cat $(BUILD)/floorplan_top_bad.txt; echo "top floorplan check passed a bad case"; exit 1; fi
	@for expected in "FAIL die 200.000 x 200.000" "intrusions, such as {VDD grid on M9} {instance u_apb_flop}" \
		"no placement blockage" "widest channel between tiles 20.000" "u_tile_1 pins on bottom, not top" \
		"u_ram_1 left pins face 3.28 um" "rx_valid off the left edge" "u_apb_flop (DFFHQNx1_ASAP7_75t_L) is no scan flop" \
		"chain scan_in[0]: through u_tile_0 to no scan output"; do \
		grep -qF "$$expected" $(BUILD)/floorplan_top_bad.txt || { cat $(BUILD)/floorplan_top_bad.txt; \
		echo "top floorplan check missed: $$expected"; exit 1; }; done
	@echo "top floorplan check rejects $(TOP_BAD_CASE)"

# POWER SOURCES
# The grid stage writes the bump feed points for sign-off. The committed copy
# is what the top's sign-off configuration includes; check-power-sources
# fails when the grid has moved and the copy is stale.
POWER_SOURCES := signoff/stu_top.sources.toml
$(TOP)/power_sources.committed: $(TOP)/power_grid.odb
	@{ echo "# Generated by flow/top_power_grid.tcl: make power-sources"; cat $(TOP)/power_sources.toml; } > $@

power-sources: $(TOP)/power_sources.committed
	cp $< $(POWER_SOURCES)

check-power-sources: $(TOP)/power_sources.committed
	@cmp -s $< $(POWER_SOURCES) || { echo "$(POWER_SOURCES) differs from the grid's feed points"; exit 1; }
	@echo "power sources match the grid"
.PHONY: power-sources check-power-sources

# PIN PLAN
# The tops of both grades place each pin from a committed plan, so that core
# integration takes either grade, and any later netlist, on one floorplan.
# make top-pins writes the plan from the 1.0 GHz grade's floorplan, placed
# afresh with pin_file unset in its settings; check-top-pins fails when that
# floorplan's pins differ from the plan. Both rules stand in the 1.0 GHz grade.
TOP_PINS := flow/stu_top.pins.tcl
$(BUILD)/stu_top/pins.committed: $(BUILD)/stu_top/floorplan.odb flow/write_pins.tcl
	@$(call pnr_check,write_pins,PINS_DESIGN=$< PINS_FILE=$@)

top-pins: $(BUILD)/stu_top/pins.committed
	$(if $(filter 1000,$(GRADE)),cp $< $(TOP_PINS),$(error top-pins stands in GRADE=1000))

check-top-pins: $(BUILD)/stu_top/pins.committed
	@cmp -s $< $(TOP_PINS) || { echo "$(TOP_PINS) differs from the 1.0 GHz grade's floorplan"; exit 1; }
	@echo "top pins match the 1.0 GHz grade's floorplan"
.PHONY: top-pins check-top-pins

# TOP LATE STAGES
# From the clock tree on, the fast corner is read beside the slow one, with
# the tile's fast view and the SRAMs' typical one.
TOP_LATE_ENV = LIBERTY_FAST="$(LIB_FAST) $(RAM_LIBS) $(TILE_VIEWS)/stu_tile_FF.lib"
$(eval $(call top_stage,cts,detail_place.odb,top_cts,$(TOP_LATE_ENV)))
$(eval $(call top_stage,global_route,cts.odb,global_route,$(TOP_LATE_ENV)))
$(eval $(call top_stage,detail_route,global_route.odb,detail_route,$(TOP_LATE_ENV)))
$(eval $(call top_stage,eco,detail_route.odb,eco,$(TOP_LATE_ENV)))
$(eval $(call top_stage,fill,eco.odb,fill,$(TOP_LATE_ENV)))
$(eval $(call top_stage,final,fill.odb,final,$(TOP_LATE_ENV)))

# TOP GDS
# The tile's own GDS fills its cell. The SRAMs have no layout in the kit and
# stay empty cells, which sign-off takes as black boxes.
TILE_GDS := $(BUILD)/$(TILE_LEVEL)/final.gds
$(TOP)/final.gds: $(TOP)/final.odb $(TILE_GDS) flow/gds.py
	@echo "gds: $(TOP_LEVEL)"
	@klayout -zz -r flow/gds.py -rd design=$(TOP)/final.def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(RAM_LEFS) $(TILE_LEF)" -rd cells="$(CELL_GDS) $(TILE_GDS)" \
		-rd empty="$(RAM_MASTERS)" > $(TOP)/gds.log 2>&1 || { tail -n 20 $(TOP)/gds.log; exit 1; }

# TOP PICTURE
$(TOP)/picture.ppm: $(TOP)/final.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/final.def PICTURE=$@ PICTURE_WIDTH=700 \
		CELL_LEFS="$(CELL_LEFS) $(RAM_LEFS) $(TILE_LEF)" \
		openroad -no_splash -exit flow/picture.tcl > $(TOP)/picture.log 2>&1 \
		|| { tail -n 20 $(TOP)/picture.log; exit 1; }

cts-top: $(TOP)/cts.odb
route-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds
picture-top: doc/stu_top.png
.PHONY: cts-top route-top gds-top picture-top

# TOP VIEWS
# The top's abstract and timing views for core integration, written like the
# tile's, each corner with the tile's and the SRAMs' views of that corner.
TOP_VIEWS_DIR := $(TOP)/views
TOP_HANDOFF_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS_DIR)/stu_top_$(corner).lib)
top_view = echo "top views: $(TOP_LEVEL) $(1)" && $(top_env) LIBERTY="$(LIB_$(1)) $(RAM_LIBS) $(TILE_VIEWS)/stu_tile_$(1).lib" \
	VIEW_CORNER=$(1) VIEW_DIR=$(TOP_VIEWS_DIR) VIEW_STAGE=final VIEW_SDC=$(TOP_VIEWS_DIR)/stu_top.sdc \
	VIEW_ABSTRACT=$(if $(filter SS,$(1)),1,0) $(call pnr_stage,$(TOP_LEVEL),tile_views)

$(TOP_VIEWS_DIR)/stu_top.lef $(TOP_HANDOFF_LIBS) &: $(TOP)/final.odb $(TILE_LIBS) flow/tile_views.tcl | platform
	@mkdir -p $(TOP_VIEWS_DIR)
	@$(call flat_sdc,constraints/$(TOP_LEVEL).sdc) | sed -e '/set_driving_cell/d' > $(TOP_VIEWS_DIR)/stu_top.sdc
	@$(foreach corner,$(VIEW_CORNERS),$(call top_view,$(corner)) && ) true

top-views: $(TOP_VIEWS_DIR)/stu_top.lef $(TOP_HANDOFF_LIBS)
.PHONY: top-views

# BUFFER CAUSES
# The buffers that the flow added to the top, counted by the pins that each
# buffer tree joins and by the repair that named them.
CAUSE_STAGE ?= global_route
buffer-causes-top: $(TOP)/$(CAUSE_STAGE).odb
	@$(call pnr_check,buffer_causes,$(top_env) CAUSE_DESIGN=$< CAUSE_NETLIST=$(TOP)/synth.v \
		CAUSE_REPORT=$(TOP)/$(CAUSE_STAGE)_causes.txt) && cat $(TOP)/$(CAUSE_STAGE)_causes.txt
.PHONY: buffer-causes-top
