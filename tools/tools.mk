# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
TOOL_THREADS ?= 8

# SYNTHESIS
# $(call synthesize,LEVEL): the Makefile exports the SYNTH_* settings of that level.
synthesize = $(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	|| { tail -n 30 $(BUILD)/$(1)/synth.log; exit 1; }

# PLACE AND ROUTE
# $(call pnr_stage,LEVEL,STAGE): runs flow/STAGE.tcl on the level's database.
pnr_stage = $(PNR_TOOL) -threads $(TOOL_THREADS) -no_splash -exit \
	-log $(BUILD)/$(1)/$(2).log flow/$(2).tcl > /dev/null 2>&1 \
	|| { tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1; }

# $(call pnr_check,SCRIPT,SETTINGS): a check in flow/SCRIPT.tcl, which prints its own verdict.
pnr_check = { $(2) $(PNR_TOOL) -threads $(TOOL_THREADS) -no_splash -exit flow/$(1).tcl 2>&1 \
	| grep -v '^read \|^\[INFO ODB-\|^generated-by:'; test $${PIPESTATUS[0]} -eq 0; }
