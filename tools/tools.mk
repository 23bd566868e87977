SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# options of the layout tool beyond OpenROAD's, sourced by the stages that use them
PNR_HOOKS := tools/pnr_hooks.tcl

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
EQUIV_INPUTS = $(LAST_NETLIST) $(SYNTH_NETLIST) design.json $(DESIGN_FILES) tools/eqcheck_job.py tools/remove_ports.py

# the flow names its last netlist after this file is read
.SECONDEXPANSION:
$(EQUIV_DIR)/inputs.stamp: $$(EQUIV_INPUTS) FORCE
	$(call stamp,$(SYNTH_VERSION) $(EQUIV_VERSION) top=$(TOP) lanes=$(LANES) wall=$(EQUIV_WALL))

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.stamp
	@rm -rf $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(EQUIV_DIR)/hints $@
	@mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	@echo "equivalence: $(LAST_NETLIST) against the rtl, log in $(EQUIV_DIR)/eqcheck.log"
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) -G LANES=$(LANES) \
	    $(addprefix -I ,$(DESIGN_INC)) --all-boxes --remove-port scan_out \
	    --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/ref.v $(DESIGN_FILES) \
	    > $(EQUIV_DIR)/ref/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref/ref.log; exit 1; }
	@$(PYTHON) tools/remove_ports.py $(LAST_NETLIST) $(EQUIV_DIR)/net/$(TOP).v --top $(TOP) --port scan_out
	@cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/hints
	@$(PYTHON) tools/eqcheck_job.py $(EQUIV_DIR)/job.yaml --top $(TOP) \
	    --reference ref/ref.v --netlist net/$(TOP).v --findings $(EQUIV_DIR)/ref/findings.txt \
	    $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --clock clk --clock ring_clk --clock tck \
	    --constant scan_en=0 --ignore 'TAPCELL*' --ignore 'FILLER*' --ignore 'DECAP*' \
	    --hints hints --threads $(THREADS) --wall $(EQUIV_WALL)
	@cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep 'Verdict' eqcheck.out || tail -5 eqcheck.out; \
	    test $$status -eq 0 && touch equivalent
	@test -f $@

# the equivalence check must fail on a netlist with one AND gate turned into an OR
EQUIV_FAULT_DIR := build/equiv/fault$(LANES)

equiv-fault: $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_FAULT_DIR)
	@awk '!done && /^  AND2x2_ASAP7_75t_R / { sub(/AND2x2/, "OR2x2"); done = 1 } { print }' $< > $(EQUIV_FAULT_DIR)/$(TOP).v
	@if cmp -s $< $(EQUIV_FAULT_DIR)/$(TOP).v; then echo "equiv-fault: no gate to change"; exit 1; fi
	@if $(MAKE) --no-print-directory equiv LAST_NETLIST=$(EQUIV_FAULT_DIR)/$(TOP).v EQUIV_DIR=$(EQUIV_FAULT_DIR)/run; then \
	    echo "equiv-fault: the changed netlist passed"; exit 1; \
	else echo "equiv-fault: the changed netlist failed, as it must"; fi
