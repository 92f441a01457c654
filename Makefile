include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all ci lint bench bench-run synth-slice place-slice check-floorplan check-floorplan-fails \
        equiv-slice early-slice FORCE
all: place-slice

FIELD := python3 scripts/design_field.py

# CONTENT KEYS
# A stage depends on a key file that holds the hash of its inputs' content and
# settings.  The key is rewritten only when that hash changes, so a stage is
# redone when its inputs change, not when their dates do.
# $(call keyed,FILES,SETTINGS)
define keyed
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# DESIGN
TOP_RTL := $(shell $(FIELD) design.json files)
BENCH_TOP := $(shell $(FIELD) design.json bench top)
BENCH_FILES := $(shell $(FIELD) design.json bench files)

lint:
	$(call lint,rde_top,$(TOP_RTL) $(wildcard rtl/models/*.sv))

# Each entry of the bench's plusargs is one run.
bench:
	@test -n "$(BENCH_TOP)" || { echo "design.json has no bench yet"; exit 1; }
	mkdir -p build/bench
	python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	while read -r run; do \
	    name=$$(echo "$$run" | tr -c 'A-Za-z0-9_=\n' '_'); \
	    echo "bench run $$run"; \
	    $(MAKE) --no-print-directory bench-run BENCH_RUN="$$run" BENCH_LOG=build/bench/$$name.log || exit 1; \
	done

# The macros' and the clock gate's models come first, unless the bench names them.
MODEL_FILES := $(filter-out $(BENCH_FILES),$(wildcard rtl/models/*.sv))

bench-run:
	$(call simulate,$(BENCH_TOP),$(MODEL_FILES) $(TOP_RTL) $(BENCH_FILES),$(BENCH_RUN),$(BENCH_LOG))

include mk/slice.mk
-include mk/top.mk
-include model/model.mk
-include mk/checks.mk

# CI
# What every landing runs: the sign-off checks on the sources of each level,
# the slice's flow through global placement with the floorplan check and the
# proof of its netlist, and the early sign-off of each level.  Every step
# runs, and the target fails if any did.
CI_STEPS := \
    "signoff run signoff/rde_slice.toml --only lock,design,bench --out build/ci/slice-bench" \
    "signoff run signoff/rde_top.toml --only lock,design,bench --out build/ci/top-bench" \
    "$(MAKE) place-slice" \
    "$(MAKE) check-floorplan" \
    "$(MAKE) check-floorplan-fails" \
    "$(MAKE) equiv-slice" \
    "$(MAKE) early-slice" \
    "$(MAKE) early-top"

ci: FORCE
	@failed=""; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    sh -c "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "CI FAILED:$$failed\n"; exit 1; fi; \
	echo "CI PASSED"

FORCE:
