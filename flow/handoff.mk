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

$(HANDOFF_DIR)/scan_chains.json: $$(LAYOUT_OUT)/scan_chains.json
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
$(LAYOUT_OUT)/clock_modes_%.txt: $$(FINAL_ODB) $(HANDOFF_DIR)/rrb_%.spef $(addprefix constraints/,$(addsuffix .sdc,$(HANDOFF_MODES))) \
    constraints/common.tcl flow/clock_modes.tcl
	@echo "clock modes: $* corner, log in $(LAYOUT_OUT)/clock_modes_$*.log"
	@cd $(CURDIR) && CLOCK_CORNER=$* CLOCK_THREADS=$(HANDOFF_THREADS) CLOCK_MODES="$(HANDOFF_MODES)" \
	    CLOCK_SDC_DIR=$(CURDIR)/constraints FINAL_ODB=$(abspath $(FINAL_ODB)) \
	    CLOCK_SPEF=$(abspath $(HANDOFF_DIR)/rrb_$*.spef) CLOCK_OUT=$(abspath $@) \
	    $(PNR) -exit flow/clock_modes.tcl > $(LAYOUT_OUT)/clock_modes_$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(LAYOUT_OUT)/clock_modes_$*.log; exit 1; }

$(LAYOUT_OUT)/clock_modes.txt: $(foreach corner,$(HANDOFF_CORNERS),$(LAYOUT_OUT)/clock_modes_$(corner).txt)
	@cat $^ > $@

targets-check: $(LAYOUT_OUT)/clock_modes.txt $$(LAST_NETLIST) $$(FINAL_LOG)
	@$(MAKE) --no-print-directory targets-check-only

targets-check-only:
	@$(PYTHON) scripts/check_targets.py --self-test
	@$(PYTHON) scripts/check_targets.py --clock $(LAYOUT_OUT)/clock_modes.txt --log $(FINAL_LOG) --netlist $(LAST_NETLIST)

# static drop with march c- on every macro at once, on the final layout
IR_INPUTS := $(FLOW_LOAD) constraints/mbist.sdc constraints/common.tcl flow/settings/ir.tcl flow/ir_mbist.tcl
IR_ACTIVITY ?= build/gls/activity/mbist.vcd

$(LAYOUT_OUT)/ir_mbist.log: $$(FINAL_ODB) $(IR_INPUTS) $(IR_ACTIVITY) $(LAYOUT_OUT)/VDD.vsrc $(LAYOUT_OUT)/VSS.vsrc
	@echo "ir: mbist peak, log in $@"
	@cd $(CURDIR) && env -u FREE_TEST_INPUTS FLOW_DIR=$(CURDIR)/flow FLOW_OUT=$(abspath $(LAYOUT_OUT)) \
	    FLOW_SDC=$(abspath constraints/mbist.sdc) FLOW_IN=$(abspath $(FINAL_ODB)) \
	    IR_ACTIVITY=$(abspath $(IR_ACTIVITY)) IR_WINDOW="$$(sed -n 's/^activity: window \([0-9]*\) \([0-9]*\) ps$$/\1 \2/p' $(IR_ACTIVITY:.vcd=.log))" \
	    $(PNR) -exit flow/ir_mbist.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

.PHONY: ir-check ir-check-only
ir-check: $(LAYOUT_OUT)/ir_mbist.log
	@$(MAKE) --no-print-directory ir-check-only

ir-check-only:
	@$(PYTHON) scripts/check_ir.py --self-test
	@$(PYTHON) scripts/check_ir.py $(LAYOUT_OUT)/ir_mbist.log

# committed views: LEF, timing views, mode constraints and scan chains, each marked as generated
VIEWS_DIR ?= build/views
VIEW_NAMES := rrb.lef $(foreach corner,$(HANDOFF_CORNERS),rrb_$(corner).lib) $(addsuffix .sdc,$(HANDOFF_MODES)) \
    scan_chains.json
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,$(VIEW_NAMES))
WRITE_VIEW = $(PYTHON) scripts/write_views.py

$(VIEWS_DIR)/rrb.lef: $(HANDOFF_DIR)/rrb.lef scripts/write_views.py
	@$(WRITE_VIEW) $< $@ --generator flow/handoff.tcl --banner '$(PNR_BANNER)'

$(VIEWS_DIR)/rrb_%.lib: $(HANDOFF_DIR)/rrb_%.lib scripts/write_views.py
	@$(WRITE_VIEW) $< $@ --generator flow/handoff.tcl --banner '$(PNR_BANNER)'

# The port budgets count from a register clock pin near the mean arrival, which the sign-off
# helper picks on the layout, and the constraints find the test mode register and the flops
# of each clock by querying the design. A top has neither the helper nor the same timer, so
# the session logs the pins and every query's answer, and the views name them literally.
$(HANDOFF_DIR)/reference_pins_%.txt $(HANDOFF_DIR)/queries_%.txt $(HANDOFF_DIR)/canonical_%.sdc: $$(LAST_NETLIST) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rrb_$(corner).spef) constraints/%.sdc constraints/common.tcl \
    flow/reference_pins.tcl
	@echo "views: reference pins and design objects of $*, log in $(HANDOFF_DIR)/reference_pins_$*.log"
	@rm -f $(HANDOFF_DIR)/reference_pins_$*.txt $(HANDOFF_DIR)/queries_$*.txt $(HANDOFF_DIR)/canonical_$*.sdc
	@env -u FREE_TEST_INPUTS VIEW_THREADS=$(HANDOFF_THREADS) VIEW_NETLIST=$(LAST_NETLIST) VIEW_SDC=constraints/$*.sdc \
	    VIEW_SPEF_SLOW=$(HANDOFF_DIR)/rrb_slow.spef VIEW_SPEF_FAST=$(HANDOFF_DIR)/rrb_fast.spef \
	    VIEW_PINS=$(HANDOFF_DIR)/reference_pins_$*.txt VIEW_QUERIES=$(HANDOFF_DIR)/queries_$*.txt \
	    VIEW_CANONICAL=$(HANDOFF_DIR)/canonical_$*.sdc \
	    $(STA) -no_init -no_splash -exit flow/reference_pins.tcl > $(HANDOFF_DIR)/reference_pins_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/reference_pins_$*.log; rm -f $(HANDOFF_DIR)/reference_pins_$*.txt; exit 1; }
	@test -s $(HANDOFF_DIR)/reference_pins_$*.txt || { echo "views: no reference pin found for $*"; exit 1; }
	@test -s $(HANDOFF_DIR)/queries_$*.txt || { echo "views: no design query logged for $*"; exit 1; }
	@test -s $(HANDOFF_DIR)/canonical_$*.sdc || { echo "views: no canonical constraints written for $*"; exit 1; }

$(VIEWS_DIR)/%.sdc: constraints/%.sdc constraints/common.tcl $(HANDOFF_DIR)/reference_pins_%.txt $(HANDOFF_DIR)/queries_%.txt \
    scripts/write_views.py scripts/literal_sdc.tcl
	@$(WRITE_VIEW) $< $@ --pins $(HANDOFF_DIR)/reference_pins_$*.txt --queries $(HANDOFF_DIR)/queries_$*.txt

$(VIEWS_DIR)/scan_chains.json: $$(LAYOUT_OUT)/scan_chains.json scripts/write_views.py
	@$(WRITE_VIEW) $< $@ --generator "flow/scan.tcl after the clock tree"

.PHONY: views views-commit views-check views-check-only views-sdc-check views-sdc-check-only

views: $(VIEW_FILES)
	@cd $(VIEWS_DIR) && ls -l $(VIEW_NAMES)

views-commit: views
	@mkdir -p views
	@cp $(VIEW_FILES) views/
	@git status --short views

# Each mode's view must be plain SDC, must read into OpenSTA on the routed netlist with the
# cell and macro libraries alone loaded and no warning, and must leave OpenSTA holding the
# same constraints as the mode's own SDC with the sign-off helper on the layout. Copies of
# the first view with the test mode value from a method call, with that pin misspelled and
# with a derate changed must fail.
VIEWS_SDC_DIR ?= build/views-sdc

views-sdc-check: $(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/$(mode).sdc $(HANDOFF_DIR)/canonical_$(mode).sdc) $$(LAST_NETLIST)
	@$(MAKE) --no-print-directory views-sdc-check-only

views-sdc-check-only:
	@$(PYTHON) scripts/check_views_sdc.py $(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/$(mode).sdc) \
	    --canonical $(HANDOFF_DIR) --netlist $(LAST_NETLIST) --sta $(STA) --out $(VIEWS_SDC_DIR) --threads $(HANDOFF_THREADS)

# Each timing view against flat timing of the routed netlist at its corner, with the same
# clocks and port delays. The view written from the constraints with the input driver
# left in must fail.
VIEWS_CHECK_DIR ?= build/views-check
VIEWS_LOAD ?= 10
VIEWS_CHECK = VIEWS_THREADS=$(HANDOFF_THREADS) VIEWS_LOAD=$(VIEWS_LOAD) $(STA) -no_init -no_splash -exit flow/views_check.tcl

$(VIEWS_CHECK_DIR)/flat_%.rpt $(VIEWS_CHECK_DIR)/environment_%.tcl: $$(LAST_NETLIST) $(HANDOFF_DIR)/rrb_%.spef \
    $(HANDOFF_DIR)/model/func.sdc flow/views_check.tcl
	@mkdir -p $(@D)
	@echo "views check: flat timing at the $* corner, log in $(VIEWS_CHECK_DIR)/flat_$*.log"
	@rm -f $(VIEWS_CHECK_DIR)/flat_$*.rpt
	@VIEWS_CORNER=$* VIEWS_SIDE=flat VIEWS_NETLIST=$(LAST_NETLIST) VIEWS_SPEF=$(HANDOFF_DIR)/rrb_$*.spef \
	    VIEWS_SDC=$(HANDOFF_DIR)/model/func.sdc VIEWS_ENVIRONMENT=$(VIEWS_CHECK_DIR)/environment_$*.tcl \
	    VIEWS_REPORT=$(VIEWS_CHECK_DIR)/flat_$*.rpt $(VIEWS_CHECK) > $(VIEWS_CHECK_DIR)/flat_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_CHECK_DIR)/flat_$*.log; exit 1; }

$(VIEWS_CHECK_DIR)/rrb_view.v: $$(LAST_NETLIST) scripts/check_views.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/check_views.py --wrapper $< $@

$(VIEWS_CHECK_DIR)/view_%.rpt: $(VIEWS_DIR)/rrb_%.lib $(VIEWS_CHECK_DIR)/rrb_view.v $(VIEWS_CHECK_DIR)/environment_%.tcl flow/views_check.tcl
	@rm -f $@
	@VIEWS_CORNER=$* VIEWS_SIDE=view VIEWS_LIBERTY=$< VIEWS_WRAPPER=$(VIEWS_CHECK_DIR)/rrb_view.v \
	    VIEWS_ENVIRONMENT=$(VIEWS_CHECK_DIR)/environment_$*.tcl VIEWS_REPORT=$@ $(VIEWS_CHECK) > $(@:.rpt=.log) 2>&1 \
	    || { tail -20 $(@:.rpt=.log); exit 1; }

# Self-test views at the slow corner, written by OpenSTA from the constraints with and
# without the input driver. The layout tool's writer gives the same bytes either way, so
# it cannot make the bad view.
SELFTEST_VIEW = env -u FREE_TEST_INPUTS VIEW_THREADS=$(HANDOFF_THREADS) $(STA) -no_init -no_splash -exit flow/views_selftest.tcl

$(VIEWS_CHECK_DIR)/selftest/rrb_slow_%.lib: $$(LAST_NETLIST) $(HANDOFF_DIR)/rrb_slow.spef $(HANDOFF_DIR)/model/func.sdc \
    constraints/func.sdc constraints/common.tcl flow/views_selftest.tcl
	@grep -q set_driving_cell constraints/common.tcl || { echo "views check: the constraints have no input driver"; exit 1; }
	@mkdir -p $(@D)
	@echo "views check: $* self-test view, log in $(@:.lib=.log)"
	@rm -f $@
	@VIEW_CORNER=slow VIEW_NETLIST=$(LAST_NETLIST) VIEW_SPEF=$(HANDOFF_DIR)/rrb_slow.spef \
	    VIEW_SDC=$(if $(filter driven,$*),constraints/func.sdc,$(HANDOFF_DIR)/model/func.sdc) VIEW_LIBERTY=$@ \
	    $(SELFTEST_VIEW) > $(@:.lib=.log) 2>&1 || { tail -20 $(@:.lib=.log); rm -f $@; exit 1; }
	@test -s $@ || { echo "views check: no $* self-test view written"; exit 1; }

$(VIEWS_CHECK_DIR)/selftest_%.rpt: $(VIEWS_CHECK_DIR)/selftest/rrb_slow_%.lib $(VIEWS_CHECK_DIR)/rrb_view.v \
    $(VIEWS_CHECK_DIR)/environment_slow.tcl flow/views_check.tcl
	@rm -f $@
	@VIEWS_CORNER=slow VIEWS_SIDE=view VIEWS_LIBERTY=$< VIEWS_WRAPPER=$(VIEWS_CHECK_DIR)/rrb_view.v \
	    VIEWS_ENVIRONMENT=$(VIEWS_CHECK_DIR)/environment_slow.tcl VIEWS_REPORT=$@ $(VIEWS_CHECK) > $(@:.rpt=.log) 2>&1 \
	    || { tail -20 $(@:.rpt=.log); exit 1; }

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_CHECK_DIR)/environment_$(corner).tcl) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/reference_pins_$(mode).txt $(HANDOFF_DIR)/queries_$(mode).txt \
        $(HANDOFF_DIR)/canonical_$(mode).sdc) \
    $(foreach kind,driven undriven,$(VIEWS_CHECK_DIR)/selftest/rrb_slow_$(kind).lib)

# The fast view against slow flat timing stands for a view that took another corner's figures.
# The driven view must fail against flat timing, and its difference from the undriven view
# shows what the driver alone adds.
views-check: $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_CHECK_DIR)/flat_$(corner).rpt $(VIEWS_CHECK_DIR)/view_$(corner).rpt) \
    $(VIEWS_CHECK_DIR)/selftest_driven.rpt $(VIEWS_CHECK_DIR)/selftest_undriven.rpt
	@status=0; \
	$(PYTHON) scripts/check_views.py --self-test || status=1; \
	echo "views check: the fast view against slow flat timing must fail"; \
	$(PYTHON) scripts/check_views.py --flat $(VIEWS_CHECK_DIR)/flat_slow.rpt --view $(VIEWS_CHECK_DIR)/view_fast.rpt \
	    --expect-failure-at clk deq_ready elig_valid ring_out_valid || status=1; \
	echo "views check: the slow view written with set_driving_cell must fail against slow flat timing. It is written"; \
	echo "views check: by OpenSTA, since the layout tool's writer gives the same view with and without the driver."; \
	echo "views check: OpenSTA's views also lack the on-chip derate, so this failure is not the driver's alone."; \
	$(PYTHON) scripts/check_views.py --flat $(VIEWS_CHECK_DIR)/flat_slow.rpt --view $(VIEWS_CHECK_DIR)/selftest_driven.rpt \
	    --expect-failure-at clk elig_valid ring_out_valid || status=1; \
	echo "views check: the driver alone, OpenSTA's view with set_driving_cell against OpenSTA's view without it"; \
	$(PYTHON) scripts/check_views.py --flat $(VIEWS_CHECK_DIR)/selftest_undriven.rpt --view $(VIEWS_CHECK_DIR)/selftest_driven.rpt \
	    --expect-failure-at clk elig_valid ring_out_valid || status=1; \
	$(PYTHON) scripts/check_views.py --pending signoff/pending \
	    $(foreach corner,$(HANDOFF_CORNERS),--flat $(VIEWS_CHECK_DIR)/flat_$(corner).rpt --view $(VIEWS_CHECK_DIR)/view_$(corner).rpt) \
	    || status=1; \
	exit $$status

# the views against the flat reports already built: each view is timed again and judged,
# and nothing else is remade
views-check-only:
	@for corner in $(HANDOFF_CORNERS); do \
	    test -f $(VIEWS_CHECK_DIR)/flat_$$corner.rpt || { echo "views check: no flat report at the $$corner corner"; exit 1; }; \
	    VIEWS_CORNER=$$corner VIEWS_SIDE=view VIEWS_LIBERTY=$(VIEWS_DIR)/rrb_$$corner.lib VIEWS_WRAPPER=$(VIEWS_CHECK_DIR)/rrb_view.v \
	        VIEWS_ENVIRONMENT=$(VIEWS_CHECK_DIR)/environment_$$corner.tcl VIEWS_REPORT=$(VIEWS_CHECK_DIR)/view_$$corner.rpt \
	        $(VIEWS_CHECK) > $(VIEWS_CHECK_DIR)/view_$$corner.log 2>&1 || { tail -20 $(VIEWS_CHECK_DIR)/view_$$corner.log; exit 1; }; \
	done
	@$(PYTHON) scripts/check_views.py --pending signoff/pending \
	    $(foreach corner,$(HANDOFF_CORNERS),--flat $(VIEWS_CHECK_DIR)/flat_$(corner).rpt --view $(VIEWS_CHECK_DIR)/view_$(corner).rpt)
