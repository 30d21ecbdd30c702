.PHONY: eco-sources eco-bench

# ECO SOURCES
# Release 1.2 is an ECO on the released top. The released RTL and bench stay
# as they are, and the ECO's copies are theirs with the patches in eco/
# applied. The ECO's design description is design.json with the copies'
# paths and the ECO's own bench runs.
ECO_SRC := $(BUILD)/eco
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_TESTS := $(shell cat eco/tests.txt 2>/dev/null)
ECO_DESIGN := $(ECO_SRC)/design.json

$(ECO_SRC)/sources.md5: FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(sort $(wildcard rtl/*.sv) $(shell find tb -type f)) design.json $(ECO_PATCHES) eco/tests.txt,$(ECO_SRC))

$(ECO_DESIGN): $(ECO_SRC)/sources.md5
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_SRC) < $$patch || exit 1; done
	@python3 -c 'import json, sys; \
		design = json.load(open("design.json")); \
		moved = lambda path: sys.argv[1] + "/" + path if path.startswith(("rtl/", "tb/stu_")) else path; \
		design["files"] = [moved(path) for path in design["files"]]; \
		design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
		design["bench"]["plusargs"] += [line for line in open("eco/tests.txt").read().splitlines() if line]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@
	@echo "eco sources: $(ECO_PATCHES) applied in $(ECO_SRC)"

eco-sources: $(ECO_DESIGN)

# make eco-bench TEST=NAME runs one run of the ECO's bench on its RTL.
eco-bench: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO_DESIGN) BENCH_DIR=$(ECO_SRC)/bench TEST=$(TEST) BENCH_ARGS="$(BENCH_ARGS)"
