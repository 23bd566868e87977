TOP := rrb
LANES ?= 2
THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff

DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_INC := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')

SYNTH_DIR := build/synth/lanes$(LANES)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# A stage depends on a stamp of its inputs, which is rewritten only when their content
# or the stage's settings change, so that dates alone redo nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth model bench early equiv equiv-fault floorplan-check class-bounds ci signoff clean FORCE
.PHONY: flow-check flow-check-only floorplan-check-only chains-check chains-check-only
all: synth
FORCE:

include tools/tools.mk
include flow/flow.mk
include tests/tests.mk

# the flow may point these at its own results
PLACED_DEF ?= build/flow/place.def
LAST_NETLIST ?= $(SYNTH_NETLIST)
FINAL_GDS ?= build/flow/final.gds
CI_FLOW ?= $(PLACED_DEF)
FLOORPLAN_CHECK ?= $(PYTHON) scripts/check_floorplan.py $(PLACED_DEF)

synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/summary.txt

model:
	$(MAKE) -C model/murphi

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	$(SIGNOFF) run signoff/rrb.toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff-bench

early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/rrb.toml -j $(THREADS) --early $(PLACED_DEF)

equiv: $(EQUIV_DIR)/equivalent

flow-check: $(ROUTED_DEF)
	@$(MAKE) --no-print-directory flow-check-only

# A target ending in -only runs its check on the files already built and remakes nothing,
# since a copy of the build with new file dates could otherwise redo synthesis or the layout.
flow-check-only:
	$(PYTHON) scripts/check_flow.py --self-test
	$(PYTHON) scripts/check_flow.py $(FLOW_SUMMARY) --pending signoff/pending
	$(PYTHON) scripts/power_sources.py $(FLOW_OUT)/power_sources.toml $(SIGNOFF_CONFIG)

model-tests:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/make_vectors.py --check

floorplan-check: $(PLACED_DEF)
	@$(MAKE) --no-print-directory floorplan-check-only

floorplan-check-only:
	$(FLOORPLAN_CHECK)

chains-check: $(ROUTED_DEF)
	@$(MAKE) --no-print-directory chains-check-only

chains-check-only:
	$(CHAINS_CHECK)

# the class state against its reference, then against a copy with one bound moved
class-bounds:
	@$(CLASS_BOUNDS)
	@$(CLASS_BOUNDS) --self-test

# Every step runs, and the last line counts them. The steps on the RTL alone run beside
# synthesis and the layout, each group in order, so that CI takes about the layout's time.
CI_RTL_STEPS := model-tests bench bench-checked bench-lanes
CI_LAYOUT_STEPS := synth flow flow-check early equiv floorplan-check chains-check fourstate-sim capture-sim targets-check class-bounds pending-proof
CI_STEPS := $(CI_RTL_STEPS) $(CI_LAYOUT_STEPS)
CI_DIR := build/ci
.PHONY: ci-group $(addprefix ci-,$(CI_STEPS))

ci-group:
	@passed=0; failed=0; \
	for step in $(CI_GROUP); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed $$failed" > $(CI_COUNT)

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@echo "ci: $(CI_RTL_STEPS) beside $(CI_LAYOUT_STEPS); the RTL steps' output follows the layout's"
	@$(MAKE) --no-print-directory ci-group CI_GROUP="$(CI_RTL_STEPS)" CI_COUNT=$(CI_DIR)/rtl.count \
	    > $(CI_DIR)/rtl.log 2>&1 & rtl=$$!; \
	$(MAKE) --no-print-directory ci-group CI_GROUP="$(CI_LAYOUT_STEPS)" CI_COUNT=$(CI_DIR)/layout.count; \
	wait $$rtl; \
	cat $(CI_DIR)/rtl.log; \
	passed=0; failed=0; \
	for group in rtl layout; do \
	    if [ -s $(CI_DIR)/$$group.count ]; then read p f < $(CI_DIR)/$$group.count; \
	    else p=0; f=1; echo "ci: the $$group steps left no count"; fi; \
	    passed=$$((passed + p)); failed=$$((failed + f)); \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(CI_STEPS))

ci-model-tests: model-tests
ci-bench: bench
ci-bench-checked: bench-checked
ci-bench-lanes: bench-lanes
ci-class-bounds: class-bounds
ci-pending-proof: pending-proof
ci-synth: synth
ci-flow: $(CI_FLOW)
ci-early: early
ci-equiv: equiv
ci-flow-check: flow-check
ci-floorplan-check: floorplan-check
ci-chains-check: chains-check
ci-fourstate-sim: $(LAST_NETLIST)
	$(MAKE) --no-print-directory fourstate-sim
ci-capture-sim: $(LAST_NETLIST) $(GLS_CHAINS)
	$(MAKE) --no-print-directory capture-sim
ci-targets-check: targets-check

# the project's own checks come first, since they build what the whole run's faults copy
# (gate-level simulations, hand-off and committed views, the drop log); a release adds --release
SIGNOFF_FLAGS ?=
PROJECT_CHECKS ?= equiv flow-check floorplan-check chains-check scan-sim mbist-sim fourstate-sim capture-sim handoff views-check views-sdc-check targets-check ir-check

signoff: $(FINAL_GDS) $(LAST_NETLIST) $(SIGNOFF_DESIGN) views
	@status=0; \
	for check in $(PROJECT_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then echo "signoff: $$check passed"; \
	    else echo "signoff: $$check FAILED"; status=1; fi; \
	done; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

clean:
	rm -rf build/synth build/equiv build/signoff-bench build/signoff

# worst paths and endpoints of a whole sign-off run, for its run record
SIGNOFF_TIMING ?= build/signoff/rrb/timing
.PHONY: timing-summary
timing-summary:
	@$(PYTHON) scripts/timing_summary.py $(SIGNOFF_TIMING) --config signoff/rrb.toml $(if $(RUN),--run $(RUN))

# checksums of the hand-off views for the release notes, from an existing make handoff
.PHONY: handoff-sums
handoff-sums:
	@cd $(HANDOFF_DIR) && sha256sum rrb.gds rrb.v rrb_slow.spef rrb_fast.spef
	@sha256sum views/*
