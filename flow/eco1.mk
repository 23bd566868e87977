# ECO 1 of release 1.1 on the routed database of release 1.0. ECO1_CONES may name a routed
# netlist with an RTL change's cones copied in, which the stage then takes on first.
ECO1_OUT := build/eco1
ECO1_FROM := $(FLOW_OUT)/6_eco.odb

$(ECO1_OUT)/6_eco1.stamp: $(ECO1_FROM) $(FLOW_CONSTRAINTS) $(FLOW_LOAD) flow/settings/pdn.tcl flow/settings/place.tcl \
    flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl flow/settings/eco1.tcl flow/eco1.tcl \
    $(if $(ECO1_CONES),$(ECO1_CONES) $(ECO1_HOOKS)) FORCE
	$(call stamp,eco1)

$(ECO1_OUT)/6_eco1.odb: $(ECO1_OUT)/6_eco1.stamp
	@echo "flow: eco1, log in $(ECO1_OUT)/6_eco1.log"
	@cd $(CURDIR) && env $(FLOW_ENV) $(if $(ECO1_CONES),ECO1_CONES=$(abspath $(ECO1_CONES)) ECO1_HOOKS=$(abspath $(ECO1_HOOKS))) \
	    $(if $(ECO1_THREADS),ECO1_THREADS=$(ECO1_THREADS)) FLOW_OUT=$(abspath $(ECO1_OUT)) FLOW_IN=$(abspath $(ECO1_FROM)) \
	    $(PNR) -exit flow/eco1.tcl > $(ECO1_OUT)/6_eco1.log 2>&1 || { tail -30 $(ECO1_OUT)/6_eco1.log; exit 1; }

$(ECO1_OUT)/6_eco1.def $(ECO1_OUT)/6_eco1.v $(ECO1_OUT)/6_eco1.summary: $(ECO1_OUT)/6_eco1.odb
	@test -f $@

# The ECO moves no scan flop and leaves the grid alone, so the feed points stand, and so do
# the chains unless the cones bring new flops into them.
ECO1_CHAINS ?= $(FLOW_OUT)/scan_chains.json

$(ECO1_OUT)/VDD.vsrc $(ECO1_OUT)/VSS.vsrc: $(ECO1_OUT)/%: $(FLOW_OUT)/%
	@mkdir -p $(@D)
	@cp $< $@

$(ECO1_OUT)/scan_chains.json: $(ECO1_CHAINS)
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

# The patched copies of the project. The sign-off copy takes the bench changes of
# eco/eco1.patch, on the RTL of release 1.0 that the layout carries. The fix copy adds the
# lanes' RTL change of eco/eco1_fix.patch (design review, row G4), which the layout does
# not carry (Landing-RRB ECO 1, The lanes' fix).
ECO1_PATCH := eco/eco1.patch
ECO1_FIX_PATCH := eco/eco1_fix.patch
ECO1_SRC := $(ECO1_OUT)/src
ECO1_DESIGN := $(ECO1_OUT)/design.json
ECO1_FIX := $(ECO1_OUT)/fix
ECO1_FIX_DESIGN := $(ECO1_OUT)/design_fix.json
ECO1_COPIED := design.json rtl models tb tests model
ECO1_COPIED_FILES := $(shell find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*' | sort)

$(ECO1_OUT)/src.stamp: $(ECO1_PATCH) $(ECO1_COPIED_FILES) FORCE
	$(call stamp,eco1 copy)

$(ECO1_OUT)/fix.stamp: $(ECO1_PATCH) $(ECO1_FIX_PATCH) $(ECO1_COPIED_FILES) FORCE
	$(call stamp,eco1 fix copy)

# one copy: its folder, the patches in order, and its design description
define eco1_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r $(ECO1_COPIED) $(1)/
	@for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	@$(PYTHON) scripts/eco_design.py $(1) $(3)
endef

$(ECO1_DESIGN): $(ECO1_OUT)/src.stamp scripts/eco_design.py
	$(call eco1_copy,$(ECO1_SRC),$(ECO1_PATCH),$@)

$(ECO1_FIX_DESIGN): $(ECO1_OUT)/fix.stamp scripts/eco_design.py
	$(call eco1_copy,$(ECO1_FIX),$(ECO1_PATCH) $(ECO1_FIX_PATCH),$@)

.PHONY: eco1-src eco1-bench eco1-fix-bench eco1-cones
eco1-src: $(ECO1_DESIGN)

eco1-bench: $(ECO1_DESIGN)
	$(SIGNOFF) run signoff/rrb_eco1.toml -j $(THREADS) --only lock,design,bench --out build/signoff-eco1-bench

# the bench of the sign-off copy on the fixed RTL
eco1-fix-bench: $(ECO1_FIX_DESIGN)
	$(SIGNOFF) run signoff/rrb_eco1.toml -D copy=design_fix -j $(THREADS) --only design,bench --out build/signoff-eco1-fix-bench

# The fix synthesized, and its cones against those of release 1.0's synthesis, as far as
# the cones script takes them (Landing-RRB ECO 1, The lanes' fix).
ECO1_FIX_SYNTH_DIR := $(ECO1_OUT)/fix_synth
ECO1_FIX_FILES = $(addprefix $(ECO1_FIX)/,$(DESIGN_FILES))

# the inner make builds it with the synthesis rule, so this rule stands only outside it
ifneq ($(SYNTH_DIR),$(ECO1_FIX_SYNTH_DIR))
$(ECO1_FIX_SYNTH_DIR)/$(TOP).v: $(ECO1_FIX_DESIGN)
	@$(MAKE) --no-print-directory $@ -f $(firstword $(MAKEFILE_LIST)) \
	    SYNTH_DIR=$(ECO1_FIX_SYNTH_DIR) SYNTH_NETLIST=$@ DESIGN_FILES="$(ECO1_FIX_FILES)"
endif

eco1-cones: $(SYNTH_NETLIST) $(ECO1_FIX_SYNTH_DIR)/$(TOP).v $(FLOW_OUT)/6_eco.v scripts/eco_cones.py
	@$(PYTHON) scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO1_FIX_SYNTH_DIR)/$(TOP).v $(FLOW_OUT)/6_eco.v $(ECO1_OUT)/cones.v \
	    $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --report $(ECO1_OUT)/cones.txt

# The cones of the points that differ in function, copied down to the nets that the routed
# netlist already has, and the new flops stitched into its chains. Random values can take a
# rarely different net for an equal one, so each round checks the last copy on values of
# its own and copies what still differs, until a round finds nothing. The stage takes them
# with make eco1 ECO1_CONES=$(ECO1_FUNCTION)/cones.v ECO1_CHAINS=$(ECO1_FUNCTION)/scan_chains.json.
ECO1_FUNCTION := $(ECO1_OUT)/function
ECO1_ROUTED_NETLIST ?= $(FLOW_OUT)/6_eco.v
ECO1_FUNCTION_ROUNDS := 4
ECO1_FUNCTION_RUN = $(PYTHON) scripts/eco_function.py $(ECO1_FIX_SYNTH_DIR)/$(TOP).v \
    $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --words 1024

.PHONY: eco1-function
eco1-function: $(ECO1_FIX_SYNTH_DIR)/$(TOP).v $(ECO1_ROUTED_NETLIST) $(FLOW_OUT)/scan_chains.json scripts/eco_function.py
	@rm -rf $(ECO1_FUNCTION) && mkdir -p $(ECO1_FUNCTION)/0
	@$(ECO1_FUNCTION_RUN) $(ECO1_ROUTED_NETLIST) $(ECO1_FUNCTION)/0/cones.v --whole-buses \
	    --chains $(FLOW_OUT)/scan_chains.json --chains-out $(ECO1_FUNCTION)/0/scan_chains.json --report $(ECO1_FUNCTION)/0/report.txt
	@last=0; for round in $$(seq $(ECO1_FUNCTION_ROUNDS)); do \
	    mkdir -p $(ECO1_FUNCTION)/$$round; \
	    $(ECO1_FUNCTION_RUN) $(ECO1_FUNCTION)/$$last/cones.v $(ECO1_FUNCTION)/$$round/cones.v --salt round$$round --prefix eco1r$${round}_ \
	        --chains $(ECO1_FUNCTION)/$$last/scan_chains.json --chains-out $(ECO1_FUNCTION)/$$round/scan_chains.json \
	        --report $(ECO1_FUNCTION)/$$round/report.txt || exit 1; \
	    if grep -q ': 0 points changed' $(ECO1_FUNCTION)/$$round/report.txt; then break; fi; \
	    last=$$round; \
	done; \
	grep -q ': 0 points changed' $(ECO1_FUNCTION)/$$round/report.txt || { echo "eco1-function: still changing after $(ECO1_FUNCTION_ROUNDS) rounds"; exit 1; }; \
	cp $(ECO1_FUNCTION)/$$last/cones.v $(ECO1_FUNCTION)/$$last/scan_chains.json $(ECO1_FUNCTION)/
