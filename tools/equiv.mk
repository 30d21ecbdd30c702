.PHONY: equiv-tile equiv-top test-equiv-check

# EQUIVALENCE CHECK
# eqcheck refuses a path through a symbolic link and an input in its own
# folder, so every job runs in the resolved build folder with its inputs in in/.
EQUIV_STAGE ?= detail_place
EQUIV_WALL_S ?= 600
EQUIV_PHYSICAL := TAPCELL* FILLER* DECAP*

comma := ,
empty :=
space := $(empty) $(empty)
equiv_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# $(call equiv_inputs,LEVEL,FOLDER,LIBERTY,BOXES): the reference from the RTL,
# the placed netlist, and a copy of it without the scan outputs, which are tied
# low in the RTL and stitched in layout.
define equiv_inputs
@rm -rf $(2) && mkdir -p $(2)/in
@$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) \
	--remove-port scan_out --threads $(TOOL_THREADS) --findings $(2)/ref_findings.txt \
	-o $(2)/in/ref.v $(EQUIV_RTL_$(1)) > $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }
@printf '%s\n' \
	'write_verilog -remove_cells {$(EQUIV_PHYSICAL)} $(2)/in/$(EQUIV_STAGE).v' \
	'foreach bterm [[ord::get_db_block] getBTerms] {' \
	'    if {[string match scan_out* [$$bterm getName]]} { odb::dbBTerm_destroy $$bterm }' \
	'}' \
	'write_verilog -remove_cells {$(EQUIV_PHYSICAL)} $(2)/in/$(EQUIV_STAGE)_scanless.v' \
	| $(PNR_TOOL) -threads $(TOOL_THREADS) -no_splash -db $(BUILD)/$(1)/$(EQUIV_STAGE).odb -exit /dev/stdin \
	> $(2)/netlist.log 2>&1 || { tail -n 20 $(2)/netlist.log; exit 1; }
endef

# $(call equiv_job,LEVEL,FOLDER,CANDIDATE,LIBERTY)
equiv_job = sed -e "s|@CANDIDATE@|$(3)|" -e "s|@LIBERTY@|$(call equiv_list,$(realpath $(4)))|" \
	-e "s|@HINTS@|$(call equiv_list,$(realpath $(BUILD)/$(1)/synth_stages))|" \
	-e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv/$(1).yaml > $(2)/job.yaml

# $(call equiv_run,FOLDER,EXPECTED): only the expected exit status passes;
# 2 is no answer and fails like any other.
equiv_run = cd "$$(realpath $(1))" && start=$$(date +%s) && \
	{ $(EQUIV_TOOL) --config job.yaml > run.txt 2>&1; echo $$? > status; } && \
	echo $$(( $$(date +%s) - start )) > seconds && \
	echo "  $$(sed -n 's/.*Verdict: \([^:]*\).*/\1/p' run.txt) in $$(cat seconds) s" && \
	if [ "$$(cat status)" != $(2) ]; then tail -n 20 run.txt; echo; exit 1; fi

# TILE
EQUIV_TILE := $(BUILD)/stu_tile/equiv
EQUIV_RTL_stu_tile = $(RTL_stu_tile)

equiv-tile: $(BUILD)/stu_tile/$(EQUIV_STAGE).odb | platform
	@echo "equivalence: stu_tile $(EQUIV_STAGE)"
	$(call equiv_inputs,stu_tile,$(EQUIV_TILE),$(LIB_SLOW))
	@$(call equiv_job,stu_tile,$(EQUIV_TILE),in/$(EQUIV_STAGE)_scanless.v,$(LIB_SLOW))
	@$(call equiv_run,$(EQUIV_TILE),0)

# The first AND2x2 of the tile's netlist becomes an OR2x2, and the check must
# find the difference (exit 1).
EQUIV_FAULT := $(BUILD)/stu_tile/equiv_fault

test-equiv-check: $(BUILD)/stu_tile/$(EQUIV_STAGE).odb | platform
	@echo "equivalence fault test: stu_tile $(EQUIV_STAGE) with one gate changed"
	$(call equiv_inputs,stu_tile,$(EQUIV_FAULT),$(LIB_SLOW))
	@sed '0,/^ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(EQUIV_FAULT)/in/$(EQUIV_STAGE)_scanless.v \
		> $(EQUIV_FAULT)/in/damaged.v
	@changed=$$(diff $(EQUIV_FAULT)/in/$(EQUIV_STAGE)_scanless.v $(EQUIV_FAULT)/in/damaged.v | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "no AND2x2 to change in the netlist"; exit 1; fi
	@$(call equiv_job,stu_tile,$(EQUIV_FAULT),in/damaged.v,$(LIB_SLOW))
	@$(call equiv_run,$(EQUIV_FAULT),1)

# TOP
# The tiles and SRAMs are compared at their pins. The tile is a box of its own
# RTL in the reference and must not also be given as a library cell.
EQUIV_TOP := $(BUILD)/stu_top/equiv
EQUIV_RTL_stu_top = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
EQUIV_RAM_LIBS := $(foreach ram,fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

equiv-top: $(BUILD)/stu_top/$(EQUIV_STAGE).odb | platform
	@echo "equivalence: stu_top $(EQUIV_STAGE)"
	$(call equiv_inputs,stu_top,$(EQUIV_TOP),$(LIB_SLOW) $(EQUIV_RAM_LIBS),stu_tile)
	@$(call equiv_job,stu_top,$(EQUIV_TOP),in/$(EQUIV_STAGE)_scanless.v,$(LIB_SLOW) $(EQUIV_RAM_LIBS))
	@$(call equiv_run,$(EQUIV_TOP),0)

# ECO CHANGES
# The released and the patched synthesized top compared register by register.
# They must differ (exit 1), and every register whose next state differs under
# its own name is listed; registers that the patch adds have no partner and
# are found by the cone script itself.
ECO_CHANGES := $(ECO)/changes
$(ECO)/changed.txt: $(TOP)/synth.v $(ECO)/synth.v tools/equiv/eco_changes.yaml | platform
	@echo "equivalence: released against patched synthesis"
	@rm -rf $(ECO_CHANGES) && mkdir -p $(ECO_CHANGES)/in
	@cp $(TOP)/synth.v $(ECO_CHANGES)/in/released.v && cp $(ECO)/synth.v $(ECO_CHANGES)/in/patched.v
	@sed -e "s|@LIBERTY@|$(call equiv_list,$(realpath $(ECO_LIBERTY)))|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
		-e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv/eco_changes.yaml > $(ECO_CHANGES)/job.yaml
	@$(call equiv_run,$(ECO_CHANGES),1)
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); diagnosis = report["diagnosis"]; \
		failing = diagnosis["failing"]; \
		assert diagnosis["failing_found"] == len(failing) and not diagnosis.get("undecided"), "incomplete list of differences"; \
		names = sorted({item["candidate"].rsplit(":", 1)[0] for item in failing if item["golden"] == item["candidate"]}); \
		print("\n".join(names))' $(ECO_CHANGES)/report.json > $@
	@echo "  $$(wc -l < $@) registers changed"
