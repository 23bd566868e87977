FLOW_OUT ?= build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
FLOW_CONSTRAINTS ?= $(FLOW_SDC) constraints/common.tcl
OPENROAD ?= openroad
PYTHON ?= python3

# the tool's command comes from the tool make file when the flow is run on its own
ifndef PNR
include tools/tools.mk
endif

ifndef stamp
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef
endif

.PHONY: FORCE
FORCE:

FLOW_ENV = FLOW_DIR=$(CURDIR)/flow $(if $(PNR_HOOKS),PNR_HOOKS=$(abspath $(PNR_HOOKS))) FLOW_OUT=$(abspath $(FLOW_OUT)) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
    FLOW_SDC=$(abspath $(FLOW_SDC)) FREE_TEST_INPUTS=1
FLOW_LOAD := flow/load.tcl flow/settings/floorplan.tcl
FLOW_STAGES := floorplan pdn place cts route eco

# one stage
define run_stage
	@echo "flow: $(1), log in $(FLOW_OUT)/$(2).log"
	@cd $(CURDIR) && env -u FLOW_IN $(FLOW_ENV) $(if $(3),FLOW_IN=$(abspath $(FLOW_OUT))/$(3).odb) \
	    $(PNR) -exit flow/$(1).tcl > $(FLOW_OUT)/$(2).log 2>&1 || { tail -30 $(FLOW_OUT)/$(2).log; exit 1; }
endef

$(FLOW_OUT)/1_floorplan.stamp: $(FLOW_NETLIST) $(FLOW_CONSTRAINTS) $(FLOW_LOAD) flow/floorplan.tcl flow/scan.tcl FORCE
	$(call stamp,floorplan)

$(FLOW_OUT)/1_floorplan.odb: $(FLOW_OUT)/1_floorplan.stamp
	$(call run_stage,floorplan,1_floorplan,)

$(FLOW_OUT)/2_pdn.stamp: $(FLOW_OUT)/1_floorplan.odb $(FLOW_CONSTRAINTS) $(FLOW_LOAD) flow/settings/pdn.tcl flow/pdn.tcl FORCE
	$(call stamp,pdn)

$(FLOW_OUT)/2_pdn.odb: $(FLOW_OUT)/2_pdn.stamp
	$(call run_stage,pdn,2_pdn,1_floorplan)

$(FLOW_OUT)/3_place.stamp: $(FLOW_OUT)/2_pdn.odb $(FLOW_CONSTRAINTS) $(FLOW_LOAD) flow/settings/pdn.tcl flow/settings/place.tcl \
    flow/place.tcl flow/scan.tcl flow/north_inputs.tcl FORCE
	$(call stamp,place)

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/3_place.stamp
	$(call run_stage,place,3_place,2_pdn)

$(FLOW_OUT)/4_cts.stamp: $(FLOW_OUT)/3_place.odb $(FLOW_CONSTRAINTS) $(FLOW_LOAD) flow/settings/pdn.tcl flow/settings/place.tcl \
    flow/settings/cts.tcl flow/cts.tcl flow/scan.tcl $(PNR_HOOKS) FORCE
	$(call stamp,cts)

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/4_cts.stamp
	$(call run_stage,cts,4_cts,3_place)

$(FLOW_OUT)/5_route.stamp: $(FLOW_OUT)/4_cts.odb $(FLOW_CONSTRAINTS) $(FLOW_LOAD) flow/settings/pdn.tcl flow/settings/place.tcl \
    flow/settings/cts.tcl flow/settings/route.tcl flow/route.tcl FORCE
	$(call stamp,route)

$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/5_route.stamp
	$(call run_stage,route,5_route,4_cts)

$(FLOW_OUT)/6_eco.stamp: $(FLOW_OUT)/5_route.odb $(FLOW_CONSTRAINTS) $(FLOW_LOAD) flow/settings/pdn.tcl flow/settings/place.tcl \
    flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl flow/eco.tcl flow/north_inputs.tcl $(PNR_HOOKS) FORCE
	$(call stamp,eco)

$(FLOW_OUT)/6_eco.odb: $(FLOW_OUT)/6_eco.stamp
	$(call run_stage,eco,6_eco,5_route)

$(FLOW_OUT)/%.def: $(FLOW_OUT)/%.odb
	@test -f $@

$(FLOW_OUT)/5_route.v: $(FLOW_OUT)/5_route.odb
	@test -f $@

# chains as stitched at placement, and as handed off after the tree stage's legalization
$(FLOW_OUT)/3_place_chains.json: $(FLOW_OUT)/3_place.odb
	@test -f $@

$(FLOW_OUT)/scan_chains.json: $(FLOW_OUT)/4_cts.odb
	@test -f $@

$(FLOW_OUT)/6_eco.v $(FLOW_OUT)/6_eco.summary: $(FLOW_OUT)/6_eco.odb
	@test -f $@

# results of the last stage
PLACED_DEF := $(FLOW_OUT)/3_place.def
ROUTED_DEF := $(FLOW_OUT)/6_eco.def
FINAL_GDS := $(FLOW_OUT)/final.gds
LAST_NETLIST := $(FLOW_OUT)/6_eco.v
FLOW_SUMMARY := $(FLOW_OUT)/6_eco.summary
CI_FLOW := $(ROUTED_DEF)
FLOORPLAN_CHECK := $(PYTHON) scripts/check_floorplan.py --self-test && \
    $(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --record $(FLOW_OUT)/1_floorplan.json \
    --chains $(FLOW_OUT)/3_place_chains.json

# stage pictures
$(FLOW_OUT)/%.png: $(FLOW_OUT)/%.def flow/picture.tcl
	@cd $(CURDIR) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(@:.png=.picture.log) 2>&1 || { tail -5 $(@:.png=.picture.log); exit 1; }

# routed layout in GDS
# the macros have no layout of their own, so their cells are allowed to stay empty
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_OUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(LAYOUT_LEFS) --reference-dir $(abspath $(FLOW_OUT))

$(FLOW_OUT)/final.gds: $(ROUTED_DEF) $(FLOW_OUT)/klayout.lyt
	@echo "flow: gds, log in $(FLOW_OUT)/6_gds.log"
	@GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=rrb -rd in_def=$(abspath $<) \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(abspath $@) \
	    -rd tech_file=$(abspath $(FLOW_OUT)/klayout.lyt) -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_OUT)/6_gds.log 2>&1 || { tail -20 $(FLOW_OUT)/6_gds.log; exit 1; }

.PHONY: floorplan pdn place cts route eco gds pictures
floorplan: $(FLOW_OUT)/1_floorplan.def
pdn: $(FLOW_OUT)/2_pdn.def
place: $(PLACED_DEF)
cts: $(FLOW_OUT)/4_cts.def
route: $(FLOW_OUT)/5_route.def
eco: $(ROUTED_DEF) $(LAST_NETLIST) $(FLOW_SUMMARY)
gds: $(FINAL_GDS)
pictures: $(addprefix $(FLOW_OUT)/,1_floorplan.png 3_place.png 4_cts.png 5_route.png 6_eco.png)

# the small picture of the routed layout in the README
doc/layout.png: $(ROUTED_DEF) flow/picture.tcl
	@cd $(CURDIR) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=640 \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_OUT)/layout_picture.log 2>&1 || { tail -5 $(FLOW_OUT)/layout_picture.log; exit 1; }

FINAL_ODB := $(FLOW_OUT)/6_eco.odb
LAYOUT_OUT := $(FLOW_OUT)

# scan chains of the routed layout, in the order of the chain definitions handed off
CHAINS_CHECK := $(PYTHON) scripts/check_floorplan.py --self-test --chains-only && \
    $(PYTHON) scripts/check_floorplan.py $(ROUTED_DEF) --chains-only --chains $(LAYOUT_OUT)/scan_chains.json
SIGNOFF_CONFIG := signoff/rrb.toml
SIGNOFF_DESIGN := design.json
include flow/handoff.mk

# pictures of the routed layout for the documents
# PICTURE_DIR may name the folder of a finished run, which is then read and not remade
PICTURE_DIR ?= $(FLOW_OUT)
PICTURE_RUN ?= $(notdir $(abspath $(PICTURE_DIR)))
PICTURE_THREADS ?= 2
LAYOUT_PICTURES = $(PYTHON) scripts/layout_pictures.py

.PHONY: layout-pictures
layout-pictures: doc/placement.png doc/clock_tree.png doc/congestion.png

doc/placement.png: $(PICTURE_DIR)/6_eco.def scripts/layout_pictures.py
	$(LAYOUT_PICTURES) placement $< $@ --title "rrb $(PICTURE_RUN), $(notdir $<): placement by unit"

doc/clock_tree.png: $(PICTURE_DIR)/6_eco.def scripts/layout_pictures.py
	$(LAYOUT_PICTURES) clock $< $@ --title "rrb $(PICTURE_RUN), $(notdir $<): clock tree of clk"

# the route stage again up to its last global route, for the grid that its database does not keep
$(FLOW_OUT)/pictures/congestion.map: $(PICTURE_DIR)/4_cts.odb flow/congestion_map.tcl $(FLOW_LOAD) $(FLOW_CONSTRAINTS)
	@mkdir -p $(@D)
	@echo "congestion map: log in $(@D)/congestion_map.log"
	@cd $(CURDIR) && env -u FLOW_IN $(FLOW_ENV) FLOW_IN=$(abspath $<) MAP_THREADS=$(PICTURE_THREADS) \
	    MAP_REPORT=$(abspath $(@D))/congestion_rerun.rpt MAP_FILE=$(abspath $@) \
	    $(PNR) -exit flow/congestion_map.tcl > $(@D)/congestion_map.log 2>&1 || { tail -20 $(@D)/congestion_map.log; exit 1; }

doc/congestion.png: $(PICTURE_DIR)/6_eco.def $(FLOW_OUT)/pictures/congestion.map $(PICTURE_DIR)/5_route_congestion.rpt \
    scripts/layout_pictures.py
	$(LAYOUT_PICTURES) congestion $< $@ --map $(FLOW_OUT)/pictures/congestion.map \
	    --stage-report $(PICTURE_DIR)/5_route_congestion.rpt --rerun-report $(FLOW_OUT)/pictures/congestion_rerun.rpt \
	    --title "rrb $(PICTURE_RUN), $(notdir $<): routing congestion"
