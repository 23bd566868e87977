# ECO 1 of release 1.1 on the routed database of release 1.0
ECO1_OUT := build/eco1
ECO1_FROM := $(FLOW_OUT)/6_eco.odb

$(ECO1_OUT)/6_eco1.stamp: $(ECO1_FROM) $(FLOW_CONSTRAINTS) $(FLOW_LOAD) flow/settings/pdn.tcl flow/settings/place.tcl \
    flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl flow/settings/eco1.tcl flow/eco1.tcl FORCE
	$(call stamp,eco1)

$(ECO1_OUT)/6_eco1.odb: $(ECO1_OUT)/6_eco1.stamp
	@echo "flow: eco1, log in $(ECO1_OUT)/6_eco1.log"
	@cd $(CURDIR) && env $(FLOW_ENV) $(ECO1_STAGE_ENV) FLOW_OUT=$(abspath $(ECO1_OUT)) FLOW_IN=$(abspath $(ECO1_FROM)) \
	    $(PNR) -exit flow/eco1.tcl > $(ECO1_OUT)/6_eco1.log 2>&1 || { tail -30 $(ECO1_OUT)/6_eco1.log; exit 1; }

$(ECO1_OUT)/6_eco1.def $(ECO1_OUT)/6_eco1.v $(ECO1_OUT)/6_eco1.summary: $(ECO1_OUT)/6_eco1.odb
	@test -f $@

# the ECO moves no scan flop and leaves the grid alone, so the chains and feed points stand
$(ECO1_OUT)/scan_chains.json $(ECO1_OUT)/VDD.vsrc $(ECO1_OUT)/VSS.vsrc: $(ECO1_OUT)/%: $(FLOW_OUT)/%
	@mkdir -p $(@D)
	@cp $< $@

$(ECO1_OUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(LAYOUT_LEFS) --reference-dir $(abspath $(ECO1_OUT))

$(ECO1_OUT)/final.gds: $(ECO1_OUT)/6_eco1.def $(ECO1_OUT)/klayout.lyt
	@echo "flow: eco1 gds, log in $(ECO1_OUT)/6_gds.log"
	@GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=rrb -rd in_def=$(abspath $<) \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(abspath $@) \
	    -rd tech_file=$(abspath $(ECO1_OUT)/klayout.lyt) -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_OUT)/6_gds.log 2>&1 || { tail -20 $(ECO1_OUT)/6_gds.log; exit 1; }

.PHONY: eco1 eco1-gds
eco1: $(ECO1_OUT)/6_eco1.def $(ECO1_OUT)/6_eco1.v $(ECO1_OUT)/6_eco1.summary $(addprefix $(ECO1_OUT)/,scan_chains.json VDD.vsrc VSS.vsrc)
eco1-gds: $(ECO1_OUT)/final.gds

# The hand-off, the project's checks and sign-off take the layout of the last release.
# LAYOUT=base points them at the routed database of release 1.0 instead.
LAYOUT ?= eco1
ifeq ($(LAYOUT),eco1)
LAYOUT_OUT := $(ECO1_OUT)
ROUTED_DEF := $(ECO1_OUT)/6_eco1.def
FINAL_GDS := $(ECO1_OUT)/final.gds
LAST_NETLIST := $(ECO1_OUT)/6_eco1.v
FLOW_SUMMARY := $(ECO1_OUT)/6_eco1.summary
FINAL_ODB := $(ECO1_OUT)/6_eco1.odb
CI_FLOW := $(ROUTED_DEF)
SIGNOFF_CONFIG := signoff/rrb_eco1.toml
SIGNOFF_DESIGN = $(ECO1_DESIGN)
else ifeq ($(LAYOUT),base)
LAYOUT_OUT := $(FLOW_OUT)
SIGNOFF_CONFIG := signoff/rrb.toml
SIGNOFF_DESIGN := design.json
else
$(error LAYOUT is eco1 or base, not $(LAYOUT))
endif

# the patched copy of the project: the ECO's changes to the RTL and the bench
ECO1_PATCH := eco/eco1.patch
ECO1_SRC := $(ECO1_OUT)/src
ECO1_DESIGN := $(ECO1_OUT)/design.json
ECO1_COPIED := design.json rtl models tb tests model

$(ECO1_OUT)/src.stamp: $(ECO1_PATCH) $(shell find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*' | sort) FORCE
	$(call stamp,eco1 copy)

$(ECO1_DESIGN): $(ECO1_OUT)/src.stamp scripts/eco_design.py
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	@patch -s -p1 -d $(ECO1_SRC) < $(ECO1_PATCH)
	@$(PYTHON) scripts/eco_design.py $(ECO1_SRC) $@

.PHONY: eco1-src eco1-bench
eco1-src: $(ECO1_DESIGN)

eco1-bench: $(ECO1_DESIGN)
	$(SIGNOFF) run signoff/rrb_eco1.toml -j $(THREADS) --only lock,design,bench --out build/signoff-eco1-bench

# An RTL change in the patch is synthesized from the copy, and the cones that differ from
# release 1.0's synthesis are copied into the routed netlist that the ECO stage takes on.
ECO1_RTL_CHANGE := $(shell grep -qs '^+++ b/rtl/' $(ECO1_PATCH) && echo yes)
ifeq ($(ECO1_RTL_CHANGE),yes)
ECO1_SYNTH_DIR := $(ECO1_OUT)/synth
ECO1_DESIGN_FILES = $(addprefix $(ECO1_SRC)/,$(DESIGN_FILES))

$(ECO1_SYNTH_DIR)/$(TOP).v: $(ECO1_DESIGN)
	@$(MAKE) --no-print-directory $(ECO1_SYNTH_DIR)/$(TOP).v -f $(firstword $(MAKEFILE_LIST)) \
	    SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_NETLIST=$(ECO1_SYNTH_DIR)/$(TOP).v DESIGN_FILES="$(ECO1_DESIGN_FILES)" \
	    ECO1_RTL_CHANGE=built

$(ECO1_OUT)/cones.v: $(SYNTH_NETLIST) $(ECO1_SYNTH_DIR)/$(TOP).v $(FLOW_OUT)/6_eco.v scripts/eco_cones.py
	@echo "eco1: cones of the RTL change, log in $(ECO1_OUT)/cones.log"
	@$(PYTHON) scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO1_SYNTH_DIR)/$(TOP).v $(FLOW_OUT)/6_eco.v $@ \
	    $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --report $(ECO1_OUT)/cones.txt > $(ECO1_OUT)/cones.log 2>&1 \
	    || { tail -5 $(ECO1_OUT)/cones.log; exit 1; }
	@tail -1 $(ECO1_OUT)/cones.log

$(ECO1_OUT)/6_eco1.stamp: $(ECO1_OUT)/cones.v
$(ECO1_OUT)/6_eco1.odb: ECO1_STAGE_ENV = ECO1_CONES=$(abspath $(ECO1_OUT)/cones.v)

ifeq ($(LAYOUT),eco1)
EQUIV_DESIGN_FILES = $(ECO1_DESIGN_FILES)
EQUIV_SYNTH_DIR := $(ECO1_SYNTH_DIR)
endif
endif
