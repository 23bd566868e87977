FINAL_ODB ?= $(FLOW_OUT)/5_route.odb
FINAL_LOG ?= $(FINAL_ODB:.odb=.log)
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= $(or $(THREADS),4)
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift capture mbist
STA ?= sta

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,rrb.gds rrb.lef rrb.v scan_chains.json common.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),rrb_$(corner).lib rrb_$(corner).spef) $(addsuffix .sdc,$(HANDOFF_MODES)))

# the last stage's files are named at the end of the flow's make file
.SECONDEXPANSION:

# mode constraints, and a copy of func for the timing views without the input driver
$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_DIR)/common.tcl: constraints/common.tcl
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_DIR)/model/func.sdc: constraints/func.sdc constraints/common.tcl
	@mkdir -p $(@D)
	@cp constraints/func.sdc $@
	@sed '/^ *set_driving_cell/d' constraints/common.tcl > $(@D)/common.tcl
	@if grep -q set_driving_cell $(@D)/common.tcl; then echo "handoff: set_driving_cell left in $(@D)/common.tcl"; exit 1; fi

# timing view and parasitics, one corner a session; the slow session writes the LEF too
$(HANDOFF_DIR)/rrb_%.lib $(HANDOFF_DIR)/rrb_%.spef: $$(FINAL_ODB) $(HANDOFF_DIR)/model/func.sdc flow/handoff.tcl
	@echo "handoff: $* corner, log in $(HANDOFF_DIR)/handoff_$*.log"
	@cd $(CURDIR) && HANDOFF_CORNER=$* HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    FINAL_ODB=$(abspath $(FINAL_ODB)) HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/model/func.sdc) \
	    $(if $(filter slow,$*),HANDOFF_LEF=$(abspath $(HANDOFF_DIR)/rrb.lef)) \
	    $(PNR) -exit flow/handoff.tcl > $(HANDOFF_DIR)/handoff_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/handoff_$*.log; exit 1; }

$(HANDOFF_DIR)/rrb.lef: $(HANDOFF_DIR)/rrb_slow.lib
	@test -f $@

$(HANDOFF_DIR)/rrb.gds: $$(FINAL_GDS)
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_DIR)/rrb.v: $$(LAST_NETLIST)
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_DIR)/scan_chains.json: $$(FLOW_OUT)/scan_chains.json
	@mkdir -p $(@D)
	@cp $< $@

.PHONY: handoff handoff-check handoff-check-only targets-check targets-check-only

handoff: $(HANDOFF_VIEWS) handoff-check
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS))

# the LEF and both Liberty views must carry the netlist's ports
handoff-check: $(HANDOFF_DIR)/rrb.lef $(HANDOFF_DIR)/rrb.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rrb_$(corner).lib)
	@$(MAKE) --no-print-directory handoff-check-only

handoff-check-only:
	@$(PYTHON) scripts/check_handoff.py --self-test --sta $(STA)
	@$(PYTHON) scripts/check_handoff.py --sta $(STA) --lef $(HANDOFF_DIR)/rrb.lef --netlist $(HANDOFF_DIR)/rrb.v \
	    $(foreach corner,$(HANDOFF_CORNERS),--lib $(HANDOFF_DIR)/rrb_$(corner).lib)

# clock insertion and skew of clk in every mode, one corner a session on the extracted parasitics
$(FLOW_OUT)/clock_modes_%.txt: $$(FINAL_ODB) $(HANDOFF_DIR)/rrb_%.spef $(addprefix constraints/,$(addsuffix .sdc,$(HANDOFF_MODES))) \
    constraints/common.tcl flow/clock_modes.tcl
	@echo "clock modes: $* corner, log in $(FLOW_OUT)/clock_modes_$*.log"
	@cd $(CURDIR) && CLOCK_CORNER=$* CLOCK_THREADS=$(HANDOFF_THREADS) CLOCK_MODES="$(HANDOFF_MODES)" \
	    CLOCK_SDC_DIR=$(CURDIR)/constraints FINAL_ODB=$(abspath $(FINAL_ODB)) \
	    CLOCK_SPEF=$(abspath $(HANDOFF_DIR)/rrb_$*.spef) CLOCK_OUT=$(abspath $@) \
	    $(PNR) -exit flow/clock_modes.tcl > $(FLOW_OUT)/clock_modes_$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(FLOW_OUT)/clock_modes_$*.log; exit 1; }

$(FLOW_OUT)/clock_modes.txt: $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_OUT)/clock_modes_$(corner).txt)
	@cat $^ > $@

targets-check: $(FLOW_OUT)/clock_modes.txt $$(LAST_NETLIST) $$(FINAL_LOG)
	@$(MAKE) --no-print-directory targets-check-only

targets-check-only:
	@$(PYTHON) scripts/check_targets.py --self-test
	@$(PYTHON) scripts/check_targets.py --clock $(FLOW_OUT)/clock_modes.txt --log $(FINAL_LOG) --netlist $(LAST_NETLIST)

# static drop with march c- on every macro at once, on the final layout
IR_INPUTS := $(FLOW_LOAD) constraints/mbist.sdc constraints/common.tcl flow/settings/ir.tcl flow/ir_mbist.tcl
IR_ACTIVITY ?= build/gls/activity/mbist.vcd

$(FLOW_OUT)/ir_mbist.log: $$(FINAL_ODB) $(IR_INPUTS) $(IR_ACTIVITY)
	@echo "ir: mbist peak, log in $@"
	@cd $(CURDIR) && env -u FREE_TEST_INPUTS FLOW_DIR=$(CURDIR)/flow FLOW_OUT=$(abspath $(FLOW_OUT)) \
	    FLOW_SDC=$(abspath constraints/mbist.sdc) FLOW_IN=$(abspath $(FINAL_ODB)) \
	    IR_ACTIVITY=$(abspath $(IR_ACTIVITY)) IR_WINDOW="$$(sed -n 's/^activity: window \([0-9]*\) \([0-9]*\) ps$$/\1 \2/p' $(IR_ACTIVITY:.vcd=.log))" \
	    $(PNR) -exit flow/ir_mbist.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

.PHONY: ir-check ir-check-only
ir-check: $(FLOW_OUT)/ir_mbist.log
	@$(MAKE) --no-print-directory ir-check-only

ir-check-only:
	@$(PYTHON) scripts/check_ir.py --self-test
	@$(PYTHON) scripts/check_ir.py $(FLOW_OUT)/ir_mbist.log
