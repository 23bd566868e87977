# gate-level simulation
GLS_DIR := build/gls
GLS_NETLIST ?= $(LAST_NETLIST)
GLS_CHAINS ?= $(dir $(GLS_NETLIST))scan_chains.json
GLS_THREADS ?= 4
VERILATOR ?= verilator

GLS_CELL_LIBS = $(foreach vt,RVT LVT SLVT, \
    $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
GLS_CELLS := $(GLS_DIR)/cells/asap7_logic.v tb/cells/asap7_seq.v
GLS_MODELS := models/fakeram7_128x64.sv models/fakeregfile_128x64.sv

.PHONY: scan-sim scan-sim-only scan-cut mbist-sim mbist-sim-only

# the netlist is stamped by content, and is never rebuilt from here
$(GLS_DIR)/netlist.stamp: FORCE
	@test -f $(GLS_NETLIST) || { echo "gls: no netlist at $(GLS_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(GLS_NETLIST) > $(@:.sv=.new.sv)
	@if cmp -s $(@:.sv=.new.sv) $@; then rm -f $(@:.sv=.new.sv); else mv $(@:.sv=.new.sv) $@; fi

$(GLS_DIR)/cells/asap7_logic.v: $(GLS_DIR)/netlist.stamp tb/cells/make_cells.py
	@$(PYTHON) tb/cells/make_cells.py $(GLS_NETLIST) $@ $(addprefix --lib ,$(GLS_CELL_LIBS))

# A bench is built into one source that holds the cells, the models and the netlist, so that a
# later run reads what was built and not what the files hold then.
define gls_build
@mkdir -p $(@D)
@$(GLS_BUILD) $(1) > $(@:.sv=.new.sv) 2> $(@D)/build.log || { tail -30 $(@D)/build.log; rm -f $(@:.sv=.new.sv); exit 1; }
@$(call gls_lint,$(2)) $(@:.sv=.new.sv) >> $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; rm -f $(@:.sv=.new.sv); exit 1; }
@mv $(@:.sv=.new.sv) $@
endef

MBIST_BUILD := $(GLS_DIR)/mbist/mbist_netlist_tb.sv

$(MBIST_BUILD): $(GLS_DIR)/netlist.stamp $(GLS_CELLS) $(GLS_MODELS) tests/mbist_netlist.sv
	@echo "mbist-sim: building $(GLS_NETLIST), log in $(@D)/build.log"
	$(call gls_build,-DMACRO_FAULT $(GLS_CELLS) $(GLS_MODELS) $(GLS_NETLIST) tests/mbist_netlist.sv,mbist_netlist_tb)

# a clean run, then one with bit 5 of g_bank[3].u_estimator (fail bit 21) stuck at 0
MBIST_FAULT_MACRO ?= g_bank[3].u_estimator
MBIST_FAULT_FLAG ?= 21
MBIST_SIM = $(call gls_run,mbist_netlist_tb) $(MBIST_BUILD)

mbist-sim: $(MBIST_BUILD)
	@$(MAKE) --no-print-directory mbist-sim-only

mbist-sim-only:
	@test -f $(MBIST_BUILD) || { echo "mbist-sim: no build at $(MBIST_BUILD)"; exit 1; }
	@passed=0; failed=0; \
	if $(MBIST_SIM) > $(GLS_DIR)/mbist/clean.log 2>&1 && grep -q 'mbist: PASS' $(GLS_DIR)/mbist/clean.log; \
	then passed=$$((passed + 1)); echo "mbist-sim: clean macros pass"; \
	else failed=$$((failed + 1)); echo "mbist-sim: clean macros FAIL"; tail -5 $(GLS_DIR)/mbist/clean.log; fi; \
	if $(MBIST_SIM) '+stuck_macro=$(MBIST_FAULT_MACRO)' +stuck_bit=5 +expect_fail=$(MBIST_FAULT_FLAG) \
	    > $(GLS_DIR)/mbist/fault.log 2>&1 && grep -q 'mbist: PASS' $(GLS_DIR)/mbist/fault.log \
	    && grep -q 'macro fault:' $(GLS_DIR)/mbist/fault.log; \
	then passed=$$((passed + 1)); echo "mbist-sim: stuck bit in $(MBIST_FAULT_MACRO) fails flag $(MBIST_FAULT_FLAG) alone"; \
	else failed=$$((failed + 1)); echo "mbist-sim: stuck bit run FAIL"; tail -5 $(GLS_DIR)/mbist/fault.log; fi; \
	echo "mbist-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# switching activity of the march at the core clock, for the drop analysis; only the block's own
# nets are dumped, which the layout tool spreads to their pins
ACTIVITY_BUILD := $(GLS_DIR)/activity/mbist_netlist_tb.sv
ACTIVITY_SEED ?= 2

$(ACTIVITY_BUILD): $(GLS_DIR)/netlist.stamp $(GLS_CELLS) $(GLS_MODELS) tests/mbist_netlist.sv
	@echo "activity: building $(GLS_NETLIST), log in $(@D)/build.log"
	$(call gls_build,$(GLS_CELLS) $(GLS_MODELS) $(GLS_NETLIST) tests/mbist_netlist.sv,mbist_netlist_tb)

$(IR_ACTIVITY) $(IR_ACTIVITY:.vcd=.log): $(ACTIVITY_BUILD)
	@$(call gls_activity,mbist_netlist_tb,$(TOP),$(ACTIVITY_SEED)) $< +clk_ps=833 +vcd=$(abspath $(IR_ACTIVITY)) \
	    > $(IR_ACTIVITY:.vcd=.log).new 2>&1 || { tail -5 $(IR_ACTIVITY:.vcd=.log).new; exit 1; }
	@grep -q '^activity: window ' $(IR_ACTIVITY:.vcd=.log).new || { echo "activity: no window in the log"; exit 1; }
	@mv $(IR_ACTIVITY:.vcd=.log).new $(IR_ACTIVITY:.vcd=.log)

# the flop list changes only with the set of chain flops, so a reordered definition needs no new build
$(GLS_DIR)/scan/flops.svh: $(GLS_DIR)/netlist.stamp scripts/scan_shift.py FORCE
	@test -f $(GLS_CHAINS) || { echo "scan-sim: no chain definition at $(GLS_CHAINS)"; exit 1; }
	@$(PYTHON) scripts/scan_shift.py prepare $(GLS_CHAINS) --out $(@D)

SCAN_BUILD := $(GLS_DIR)/scan/scan_shift_tb.sv

$(SCAN_BUILD): $(GLS_DIR)/netlist.stamp $(GLS_CELLS) $(GLS_MODELS) $(GLS_DIR)/scan/flops.svh tests/scan_shift.sv
	@echo "scan-sim: building $(GLS_NETLIST), log in $(@D)/build.log"
	$(call gls_build,-I$(@D) $(GLS_CELLS) $(GLS_MODELS) $(GLS_NETLIST) tests/scan_shift.sv,scan_shift_tb)

# the definition must pass, and the same one with two neighbouring flops of chain 5 exchanged must fail
SCAN_SWAP ?= 5:600
SCAN_SIM = $(call gls_run,scan_shift_tb)

scan-sim: $(SCAN_BUILD)
	@$(MAKE) --no-print-directory scan-sim-only

# the build's flop list must be that of the definition, which a reordered definition keeps
scan-sim-only:
	@test -f $(SCAN_BUILD) || { echo "scan-sim: no build at $(SCAN_BUILD)"; exit 1; }
	@passed=0; failed=0; \
	if $(PYTHON) scripts/scan_shift.py run $(GLS_CHAINS) --simulator '$(SCAN_SIM) $(SCAN_BUILD)' --out $(GLS_DIR)/scan/good; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(PYTHON) scripts/scan_shift.py run $(GLS_CHAINS) --simulator '$(SCAN_SIM) $(SCAN_BUILD)' --out $(GLS_DIR)/scan/swapped \
	    --swap $(SCAN_SWAP) --expect-mismatch; \
	then passed=$$((passed + 1)); echo "scan-sim: the swapped definition failed, as it must"; \
	else failed=$$((failed + 1)); echo "scan-sim: the swapped definition was not caught"; fi; \
	echo "scan-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# a copy of the netlist with the SI of chain 12 position 400 tied low must fail; it takes a build of its own
SCAN_CUT ?= 12:400

scan-cut:
	@mkdir -p $(GLS_DIR)/cut
	@$(PYTHON) scripts/scan_shift.py cut $(GLS_CHAINS) $(GLS_NETLIST) $(GLS_DIR)/cut/rrb.v --at $(SCAN_CUT)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(GLS_DIR)/cut/scan/scan_shift_tb.sv \
	    GLS_DIR=$(GLS_DIR)/cut GLS_NETLIST=$(GLS_DIR)/cut/rrb.v GLS_CHAINS=$(GLS_CHAINS)
	@if $(PYTHON) scripts/scan_shift.py run $(GLS_CHAINS) --simulator '$(SCAN_SIM) $(GLS_DIR)/cut/scan/scan_shift_tb.sv' \
	    --out $(GLS_DIR)/cut/scan/run --expect-mismatch; \
	then echo "scan-cut: the cut netlist failed, as it must"; echo "scan-cut: 1 passed, 0 failed"; \
	else echo "scan-cut: the cut netlist was not caught"; echo "scan-cut: 0 passed, 1 failed"; exit 1; fi

# the bench as sign-off builds it, with checkers that reach inside the design
CHECKED_DIR := build/bench-checked
CHECKED_THREADS ?= 3
# the clock gate of the rtl is the kit's cell
CHECKED_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_INC := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["inc"]))')

.PHONY: bench-checked

CHECKED_FILES := tb/group_pending_check.sv tb/group_pending_bind.sv
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace("+test=", "") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

# Runs a list on one build, each into a log of its own. A run passes on BENCH PASS with no failure or
# error line. The arguments are the label, the simulator, the runs and the log folder.
define bench_runs
@passed=0; failed=0; \
for run in $(3); do \
    log=$(4)/$$run.log; \
    $(2) +test=$$run +period_ns=0.833 > $$log 2>&1; \
    if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL\|%Error\|Assertion failed' $$log; then passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); echo "$(1): $$run failed, log in $$log"; grep -m 3 '%Error\|FAIL' $$log; fi; \
done; \
echo "$(1): $$passed passed, $$failed failed"; \
test $$failed -eq 0 -a $$passed -gt 0
endef

$(CHECKED_DIR)/V$(BENCH_TOP): $(DESIGN_FILES) $(GLS_MODELS) $(CHECKED_CELLS) $(BENCH_FILES) $(CHECKED_FILES) $(wildcard tb/*.svh) tests/tests.mk
	@echo "bench-checked: building the bench with the pending bit checker bound, log in $(@D)/build.log"
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(CHECKED_THREADS) \
	    --top-module $(BENCH_TOP) --Mdir $(@D) $(addprefix -I,$(BENCH_INC)) \
	    -v $(CHECKED_CELLS) $(GLS_MODELS) $(DESIGN_FILES) $(CHECKED_FILES) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	    || { tail -30 $(@D)/build.log; exit 1; }; \
	echo "bench-checked: built in $$(( $$(date +%s) - start )) s"

# every run of the bench's list with the group engine's pending bit checker bound
bench-checked: $(CHECKED_DIR)/V$(BENCH_TOP)
	$(call bench_runs,bench-checked,$<,$(BENCH_RUNS),$(CHECKED_DIR))

# The same bench on copies of the top whose LANES default is another count, since the bench never
# overrides the design's parameters. The runs are those whose timing or bank ownership depends on the
# lane count, and two that rebalance under traffic against the model. The builds of bench-lanes run one
# after another.
LANES_COUNTS := 3 5 6 7 8
LANES_RUNS ?= limit_alias lane_late limit_displaced limit_offered reset_access converge workload
LANES_TARGETS := $(addprefix bench-lanes,$(LANES_COUNTS))
LANES_TOPS := $(foreach count,$(LANES_COUNTS),build/bench-lanes$(count)/rrb.sv)
LANES_BUILDS := $(foreach count,$(LANES_COUNTS),build/bench-lanes$(count)/V$(BENCH_TOP))

.PHONY: bench-lanes $(LANES_TARGETS)

$(LANES_TOPS): build/bench-lanes%/rrb.sv: rtl/rrb.sv
	@mkdir -p $(@D)
	@sed 's/^\(  parameter int LANES = \)2$$/\1$*/' $< > $@
	@grep -q '^  parameter int LANES = $*$$' $@ || { echo "bench-lanes$*: no LANES default of 2 in $<"; rm -f $@; exit 1; }

$(LANES_BUILDS): build/bench-lanes%/V$(BENCH_TOP): build/bench-lanes%/rrb.sv $(DESIGN_FILES) $(GLS_MODELS) $(CHECKED_CELLS) \
    $(BENCH_FILES) $(CHECKED_FILES) $(wildcard tb/*.svh) tests/tests.mk
	@echo "bench-lanes$*: building the bench at $* lanes, log in $(@D)/build.log"
	@start=$$(date +%s); \
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(CHECKED_THREADS) \
	    --output-groups $(CHECKED_THREADS) --output-split-cfuncs 1000 \
	    --top-module $(BENCH_TOP) --Mdir $(@D) $(addprefix -I,$(BENCH_INC)) \
	    -v $(CHECKED_CELLS) $(GLS_MODELS) $(filter-out rtl/rrb.sv,$(DESIGN_FILES)) $< $(CHECKED_FILES) \
	    $(BENCH_FILES) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }; \
	echo "bench-lanes$*: built in $$(( $$(date +%s) - start )) s"

$(LANES_TARGETS): bench-lanes%: build/bench-lanes%/V$(BENCH_TOP)
	$(call bench_runs,bench-lanes$*,$<,$(LANES_RUNS),$(<D))

bench-lanes:
	@failed=""; \
	for count in $(LANES_COUNTS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-lanes$$count || failed="$$failed $$count"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-lanes: failed at$$failed lanes"; exit 1; fi; \
	echo "bench-lanes: passed at $(LANES_COUNTS) lanes"

# bounded proof of the group pending bit rule on the group engine alone, and its self-test
PENDING_DEPTH ?= 24

.PHONY: pending-proof

pending-proof:
	$(PYTHON) tests/formal/group_pending.py --depth $(PENDING_DEPTH)
	$(PYTHON) tests/formal/group_pending.py --depth $(PENDING_DEPTH) --self-test

# One capture pattern through the scan ports: scan entry through the TAP, a load, launch and
# capture pulses of clk one core period apart, and the unload, which must give the values
# predicted for a few synchronizer and reset flops and every ring_clk flop. The same run
# with the capture pulse left out must fail, and with the macros set to known contents
# after the load no unloaded bit may be unknown.
CAPTURE_DIR := build/capture
CAPTURE_RUNS := good skipped filled
CAPTURE_ARGS_good :=
CAPTURE_ARGS_skipped := +skip_capture
CAPTURE_ARGS_filled := +fill_macros
CAPTURE_JUDGE_good :=
CAPTURE_JUDGE_skipped := --expect-mismatch
CAPTURE_JUDGE_filled := --expect-known

.PHONY: capture-sim

capture-sim:
	@test -f $(GLS_NETLIST) || { echo "capture-sim: no netlist at $(GLS_NETLIST)"; exit 1; }
	@test -f $(GLS_CHAINS) || { echo "capture-sim: no chain definition at $(GLS_CHAINS)"; exit 1; }
	@mkdir -p $(CAPTURE_DIR)
	@$(PYTHON) scripts/reset_xcheck.py cells $(GLS_NETLIST) $(CAPTURE_DIR)/cells.v --kit $(FOURSTATE_KIT)
	@$(PYTHON) scripts/capture_pattern.py prepare $(GLS_CHAINS) --out $(CAPTURE_DIR)/pattern
	@passed=0; failed=0; \
	read load unload predicted < $(CAPTURE_DIR)/pattern/cycles.txt; \
	$(foreach run,$(CAPTURE_RUNS), \
	    start=$$(date +%s); \
	    $(CAPTURE_SIM) $(CAPTURE_DIR)/cells.v $(GLS_MODELS) $(GLS_NETLIST) tests/capture.sv tests/capture_macros.sv \
	        +data=$(CAPTURE_DIR)/pattern +dump=$(CAPTURE_DIR)/$(run).unload +load_cycles=$$load +unload_cycles=$$unload \
	        $(CAPTURE_ARGS_$(run)) > $(CAPTURE_DIR)/$(run).log 2>&1; \
	    echo "capture-sim: $(run) run ended with status $$? in $$(( $$(date +%s) - start )) s, log in $(CAPTURE_DIR)/$(run).log"; \
	    if $(PYTHON) scripts/capture_pattern.py judge $(GLS_CHAINS) --data $(CAPTURE_DIR)/pattern \
	        --log $(CAPTURE_DIR)/$(run).log --dump $(CAPTURE_DIR)/$(run).unload $(CAPTURE_JUDGE_$(run)); \
	    then passed=$$((passed + 1)); grep '^capture: ' $(CAPTURE_DIR)/$(run).log; \
	    else failed=$$((failed + 1)); echo "capture-sim: $(run) run FAIL"; tail -8 $(CAPTURE_DIR)/$(run).log; fi;) \
	echo "capture-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
