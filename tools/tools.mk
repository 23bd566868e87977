SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# options of the layout tool beyond OpenROAD's, sourced by the stages that use them
PNR_HOOKS := tools/pnr_hooks.tcl
ECO1_HOOKS := tools/eco_hooks.tcl

# the first line of each file the layout tool writes, with its name and build
PNR_BANNER := generated-by: laypnr

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# slow-corner cell libraries, three threshold flavours, then the macros
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
    $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(NLDM)/fakeregfile_128x64.lib $(NLDM)/fakeram7_128x64.lib

# synthesis
SYNTH_INPUTS := design.json $(DESIGN_FILES) tools/synth.tcl constraints/func.sdc constraints/common.tcl

$(SYNTH_DIR)/inputs.stamp: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_VERSION) top=$(TOP) lanes=$(LANES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	@echo "synthesis: $(TOP) with LANES=$(LANES), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	@$(SYNTH) tools/synth.tcl top $(TOP) lanes $(LANES) out $(SYNTH_DIR) threads $(THREADS) \
	    sdc constraints/func.sdc include "$(DESIGN_INC)" sources "$(DESIGN_FILES)" \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@sed -n 's/^Note: \[FLOW-04[0-2]\] /estimate /p' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/summary.txt

# equivalence of the last netlist with the rtl, scan held off
EQUIV_DIR := build/equiv/lanes$(LANES)
EQUIV_WALL ?= 1800
# an ECO with an RTL change proves its netlist against the changed RTL and its synthesis
EQUIV_DESIGN_FILES ?= $(DESIGN_FILES)
EQUIV_SYNTH_DIR ?= $(SYNTH_DIR)
EQUIV_INPUTS = $(LAST_NETLIST) $(EQUIV_SYNTH_DIR)/$(TOP).v design.json $(EQUIV_DESIGN_FILES) tools/eqcheck_job.py tools/remove_ports.py

# the flow names its last netlist after this file is read
.SECONDEXPANSION:
$(EQUIV_DIR)/inputs.stamp: $$(EQUIV_INPUTS) FORCE
	$(call stamp,$(SYNTH_VERSION) $(EQUIV_VERSION) top=$(TOP) lanes=$(LANES) wall=$(EQUIV_WALL))

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.stamp
	@$(MAKE) --no-print-directory equiv-only

# the proof alone on the netlist already built, which remakes neither synthesis nor the layout
.PHONY: equiv-only
equiv-only:
	@rm -rf $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(EQUIV_DIR)/hints $(EQUIV_DIR)/equivalent
	@mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	@echo "equivalence: $(LAST_NETLIST) against the rtl, log in $(EQUIV_DIR)/eqcheck.log"
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) -G LANES=$(LANES) \
	    $(addprefix -I ,$(DESIGN_INC)) --all-boxes --remove-port scan_out \
	    --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/ref.v $(EQUIV_DESIGN_FILES) \
	    > $(EQUIV_DIR)/ref/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref/ref.log; exit 1; }
	@$(PYTHON) tools/remove_ports.py $(LAST_NETLIST) $(EQUIV_DIR)/net/$(TOP).v --top $(TOP) --port scan_out
	@cp -r $(EQUIV_SYNTH_DIR)/hints $(EQUIV_DIR)/hints
	@$(PYTHON) tools/eqcheck_job.py $(EQUIV_DIR)/job.yaml --top $(TOP) \
	    --reference ref/ref.v --netlist net/$(TOP).v --findings $(EQUIV_DIR)/ref/findings.txt \
	    $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --clock clk --clock ring_clk --clock tck \
	    --constant scan_en=0 --ignore 'TAPCELL*' --ignore 'FILLER*' --ignore 'DECAP*' \
	    --hints hints --threads $(THREADS) --wall $(EQUIV_WALL)
	@cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep 'Verdict' eqcheck.out || tail -5 eqcheck.out; \
	    if [ $$status -eq 1 ]; then echo "equivalence: $(LAST_NETLIST) differs from the rtl"; fi; \
	    test $$status -eq 0 && touch equivalent
	@test -f $(EQUIV_DIR)/equivalent

# the equivalence check must fail on a netlist with one AND gate turned into an OR
EQUIV_FAULT_DIR := build/equiv/fault$(LANES)

equiv-fault: $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_FAULT_DIR)
	@awk '!done && /^  AND2x2_ASAP7_75t_R / { sub(/AND2x2/, "OR2x2"); done = 1 } { print }' $< > $(EQUIV_FAULT_DIR)/$(TOP).v
	@if cmp -s $< $(EQUIV_FAULT_DIR)/$(TOP).v; then echo "equiv-fault: no gate to change"; exit 1; fi
	@if $(MAKE) --no-print-directory equiv LAST_NETLIST=$(EQUIV_FAULT_DIR)/$(TOP).v EQUIV_DIR=$(EQUIV_FAULT_DIR)/run; then \
	    echo "equiv-fault: the changed netlist passed"; exit 1; \
	else echo "equiv-fault: the changed netlist failed, as it must"; fi

# the class state against its forms before the bounds changes
CLASS_BOUNDS = SYNTH=$(SYNTH) EQUIV=$(EQUIV) $(PYTHON) tools/class_bounds.py $(addprefix --lib ,$(CELL_LIBS)) --threads $(THREADS)

# gate-level benches, preprocessed into one source when built and run from it in four states
GLS_BUILD = $(SIM) pp -E --timescale 1ns/1ps
gls_lint = $(SIM) sim --lint-only --top $(1) --timescale 1ns/1ps
gls_run = $(SIM) sim --top $(1) --timescale 1ns/1ps --threads $(GLS_THREADS) --build-threads $(GLS_THREADS)

# The activity run starts the block in two states from random values, as the silicon does. From X
# about 24,000 nets of the unreset datapath stay unknown through the window and count no toggles.
gls_activity = $(call gls_run,$(1)) --two-state=random:$(3) --two-state-module $(2)

# four-state reset check of the routed netlist, from X with the kit's cell models
FOURSTATE_DIR := build/fourstate
FOURSTATE_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_THREADS ?= 4
FOURSTATE_SEED ?= 1
FOURSTATE_CUTS ?= deq_ready elig_valid

# the kit's flops take their inputs through specify blocks, hence -nospecify
FOURSTATE_SIM = $(SIM) sim --top reset_xcheck_tb --timescale 1ns/1ps -nospecify --seed $(FOURSTATE_SEED) \
    --threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS) \
    $(FOURSTATE_DIR)/cells.v $(GLS_MODELS)

.PHONY: fourstate-sim

# the routed netlist must pass, and each copy with the flop of one output cut from reset must fail on that output
fourstate-sim:
	@test -f $(GLS_NETLIST) || { echo "fourstate-sim: no netlist at $(GLS_NETLIST)"; exit 1; }
	@mkdir -p $(FOURSTATE_DIR)
	@$(PYTHON) scripts/reset_xcheck.py cells $(GLS_NETLIST) $(FOURSTATE_DIR)/cells.v --kit $(FOURSTATE_KIT)
	@passed=0; failed=0; start=$$(date +%s); \
	if $(FOURSTATE_SIM) $(GLS_NETLIST) tests/reset_xcheck.sv > $(FOURSTATE_DIR)/routed.log 2>&1 \
	    && grep -q '^reset-xcheck: PASS' $(FOURSTATE_DIR)/routed.log; \
	then passed=$$((passed + 1)); echo "fourstate-sim: $(GLS_NETLIST) passes in $$(( $$(date +%s) - start )) s"; \
	else failed=$$((failed + 1)); echo "fourstate-sim: $(GLS_NETLIST) FAIL"; tail -8 $(FOURSTATE_DIR)/routed.log; fi; \
	for port in $(FOURSTATE_CUTS); do \
	    log=$(FOURSTATE_DIR)/cut_$$port.log; \
	    if ! $(PYTHON) scripts/reset_xcheck.py cut $(GLS_NETLIST) $(FOURSTATE_DIR)/cut_$$port.v --port $$port > $$log 2>&1; \
	    then failed=$$((failed + 1)); echo "fourstate-sim: no cut for $$port"; tail -3 $$log; \
	    elif $(FOURSTATE_SIM) $(FOURSTATE_DIR)/cut_$$port.v tests/reset_xcheck.sv >> $$log 2>&1; \
	    then failed=$$((failed + 1)); echo "fourstate-sim: the netlist with $$port cut from reset passed"; \
	    elif grep -q "reset-xcheck: FAIL: .*\b$$port\b" $$log; \
	    then passed=$$((passed + 1)); echo "fourstate-sim: the netlist with $$port cut from reset failed on it, as it must"; \
	    else failed=$$((failed + 1)); echo "fourstate-sim: the netlist with $$port cut from reset failed without naming it"; tail -5 $$log; fi; \
	done; \
	echo "fourstate-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# one capture pattern on the routed netlist, with the kit's cell models and no timing checks
CAPTURE_THREADS ?= 4
CAPTURE_SIM = $(SIM) sim --top capture_tb --timescale 1ns/1ps -nospecify --seed 1 \
    --threads $(CAPTURE_THREADS) --build-threads $(CAPTURE_THREADS)
