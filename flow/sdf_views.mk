.PHONY: sdf-views sdf-views-tile sdf-views-top test-sdf-cells

# SDF VIEWS
# Delays of each routed level at each corner for timed simulation, written
# by the timer from the hand-off's own SPEF of that corner with the clock
# trees as built, one corner a session as for the timing views.
SDF_TOP ?= $(or $(HANDOFF_TOP),$(UNIT_TOP))
sdf_files = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(2)_$(corner).sdf)
TILE_SDF := $(call sdf_files,$(TILE_LEVEL),stu_tile)
TOP_SDF := $(call sdf_files,$(SDF_TOP),stu_top)

# $(call sdf_session,LEVEL,CORNER,SETTINGS): one timer session that writes $@.
sdf_session = $(call layout_script,flow/sdf_views.tcl,$(3) VIEW_CORNER=$(2) VIEW_DIR=$(@D) \
	VIEW_SDC=$(@D)/$(1).sdc SDF_FILE=$@) > $@.log || { tail -n 30 $@.log; exit 1; }

# TILE
$(TILE_VIEWS)/stu_tile_%.sdf.md5: $(TILE_LIBS) FORCE
	@$(call stamp,$(BUILD)/$(TILE_LEVEL)/final.odb $(TILE_VIEWS)/stu_tile.sdc $(TILE_VIEWS)/stu_tile_$*.spef $(LIB_$*) \
		flow/sdf_views.tcl $(FLOW_COMMON) flow/$(TILE_LEVEL).cfg.tcl $(GRADE_BASE_$(TILE_LEVEL)),$*)

$(TILE_VIEWS)/stu_tile_%.sdf: $(TILE_VIEWS)/stu_tile_%.sdf.md5 | platform
	@echo "sdf view: $(TILE_LEVEL) $*"
	@$(call sdf_session,stu_tile,$*,$(call pnr_env,$(TILE_LEVEL)) LIBERTY="$(LIB_$*)")

# TOPS
# The released top and the changed one, or the 1.1 GHz grade's top, each
# from its own build folder with the grade's tile view and the SRAMs' typical
# view of the corner. The tiles'
# cells are removed from the top's file afterwards, because a parent
# annotates each tile instance with the tile's own SDF and the abstract's
# arcs would stand on top of the real cells' delays.
define top_sdf_rule
$$(BUILD)/$(1)/views/stu_top_%.sdf.md5: $(2) FORCE
	@$$(call stamp,$$(BUILD)/$(1)/final.odb $$(BUILD)/$(1)/final.v $$(BUILD)/$(1)/views/stu_top.sdc $$(BUILD)/$(1)/views/stu_top_$$*.spef \
		$$(LIB_$$*) $$(RAM_LIBS) $$(TILE_VIEWS)/stu_tile_$$*.lib flow/sdf_views.tcl flow/sdf_cells.py \
		$$(FLOW_COMMON) flow/$$(TOP_LEVEL).cfg.tcl $$(GRADE_BASE_$$(TOP_LEVEL)),$$*)

$$(BUILD)/$(1)/views/stu_top_%.sdf: $$(BUILD)/$(1)/views/stu_top_%.sdf.md5 | platform
	@echo "sdf view: $(1) $$*"
	@$$(call sdf_session,stu_top,$$*,$$(top_env) BUILD_DIR=$$(BUILD)/$(1) \
		LIBERTY="$$(LIB_$$*) $$(RAM_LIBS) $$(TILE_VIEWS)/stu_tile_$$*.lib")
	@python3 flow/sdf_cells.py --remove stu_tile --instances $$$$(grep -cE '^\s*stu_tile\s' $$(BUILD)/$(1)/final.v) $$@
endef
ifeq ($(GRADE),1000)
$(eval $(call top_sdf_rule,stu_top_eco,$(ECO_HANDOFF_LIBS)))
endif
$(eval $(call top_sdf_rule,$(TOP_LEVEL),$(TOP_HANDOFF_LIBS)))

sdf-views-tile: $(TILE_SDF)
sdf-views-top: $(TOP_SDF)
sdf-views: sdf-views-tile sdf-views-top

# EXTRACTION
# The worst slack of each level in its main mode at SS and FF, timed with
# the hand-off's SPEF and then with sign-off's own extraction from the last
# sign-off run, so that a difference between the two can be laid to the
# extraction or to the timer.
SIGNOFF_BUILD ?= $(BUILD)/signoff
EXTRACTION_CORNERS := SS FF
extraction_spefs = $(BUILD)/$(1)/views/$(2)_$(3).spef $(SIGNOFF_BUILD)/$(1)/parasitics/$(3).spef
extraction_session = $(call layout_script,flow/sdf_extraction.tcl,$(3) VIEW_CORNER=$(2) COMPARE_NAME=$(1) \
	COMPARE_SDC=constraints/$(4).func.sdc COMPARE_SPEF=$(5)) | grep '^extraction'

sdf-extraction: | platform
	@set -o pipefail; $(foreach corner,$(EXTRACTION_CORNERS),$(foreach spef,$(call extraction_spefs,$(TILE_LEVEL),stu_tile,$(corner)),\
		$(call extraction_session,$(TILE_LEVEL),$(corner),$(call pnr_env,$(TILE_LEVEL)) LIBERTY="$(LIB_$(corner))",$(TILE_LEVEL),$(spef)) && )) \
	$(foreach corner,$(EXTRACTION_CORNERS),$(foreach spef,$(call extraction_spefs,$(SDF_TOP),stu_top,$(corner)),\
		$(call extraction_session,$(SDF_TOP),$(corner),$(top_env) BUILD_DIR=$(BUILD)/$(SDF_TOP) \
		LIBERTY="$(LIB_$(corner)) $(RAM_LIBS) $(TILE_VIEWS)/stu_tile_$(corner).lib",$(TOP_LEVEL),$(spef)) && )) true
.PHONY: sdf-extraction

# The removal must refuse a file whose tile instances do not carry the same
# CELL entries.
test-sdf-cells:
	@mkdir -p $(BUILD)/sdf_cells
	@cp tests/cases/sdf_cells_bad.sdf $(BUILD)/sdf_cells/case.sdf
	@if python3 flow/sdf_cells.py --remove stu_tile --instances 2 $(BUILD)/sdf_cells/case.sdf \
		> $(BUILD)/sdf_cells/case.txt 2>&1; then echo "sdf cells passed a bad case"; exit 1; fi
	@grep -q 'FAIL .* 3 stu_tile entries found, expected 2 instances alike (u_tile_0 1, u_tile_1 2)' \
		$(BUILD)/sdf_cells/case.txt || { cat $(BUILD)/sdf_cells/case.txt; echo "sdf cells missed the bad case"; exit 1; }
	@echo "sdf cells rejects tests/cases/sdf_cells_bad.sdf"
