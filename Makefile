include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: repair-routed-slice repair-routed-top flow synth-slice floorplan-slice place-slice grt-slice route-slice final-slice abstract-slice \
  abstract-routed-slice early-slice synth-top floorplan-top place-top grt-top route-top final-top extract-top flat-timing \
  ci FORCE

# settings that only the present router takes, which the layout scripts source by their hook step
PNR_HOOKS := tools/hooks

SLICE := build/vrf_slice
SLICE_DESIGN ?= designs/vrf_slice.json
SLICE_SDC ?= constraints/vrf_slice.func.sdc
SLICE_MACROS := fakeregfile_128x64
SLICE_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN))
# every stage reads the common set-up; a stage's own script and what it sources come with its rule
SLICE_FLOW := flow/common/stage.tcl flow/common/platform.tcl flow/vrf_slice/settings.tcl
SLICE_ENV = LEVEL=vrf_slice BUILD_DIR=$(SLICE) SDC=$(SLICE_SDC) NETLIST=$(SLICE)/1_synth.v PNR_HOOKS=$(PNR_HOOKS)

TOP := build/vrf_top
TOP_DESIGN ?= design.json
TOP_SDC ?= constraints/vrf_top.func.sdc
# synthesis reads the functional constraints with an allowance for the wires to the slices' op_ pins
TOP_SYNTH_SDC ?= constraints/vrf_top.synth.sdc
TOP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
TOP_BLOCKS := vrf_slice:$(SLICE)/vrf_slice_SS.lib:$(SLICE)/vrf_slice.lef
TOP_FLOW := flow/common/stage.tcl flow/common/platform.tcl flow/vrf_top/settings.tcl
TOP_PLACE_HOOKS := $(PNR_HOOKS)/vrf_top_place.tcl $(PNR_HOOKS)/vrf_top_repeaters.tcl $(PNR_HOOKS)/vrf_top_ports.tcl
TOP_ENV = LEVEL=vrf_top BUILD_DIR=$(TOP) SDC=$(TOP_SDC) NETLIST=$(TOP)/1_synth.v PNR_HOOKS=$(PNR_HOOKS)

# both levels through routing and extraction; under make -j2 the top's synthesis and placement run beside the
# slice's tree and routing, and the top's tree waits for the routed slice's views
flow: grt-slice final-slice abstract-routed-slice grt-top final-top extract-top

synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_3_scan.odb
place-slice: $(SLICE)/3_2_place.odb $(SLICE)/3_2_place.png
grt-slice: place-slice $(SLICE)/4_grt.odb $(SLICE)/4_grt.png
route-slice: $(SLICE)/5_2_route.odb
final-slice: $(SLICE)/final.odb $(SLICE)/final.png

abstract-slice: $(SLICE)/vrf_slice.lef $(SLICE)/vrf_slice_TT.lib $(SLICE)/vrf_slice_FF.lib
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_3_scan.odb $(TOP)/2_2_pdn.png
place-top: $(TOP)/3_2_place.odb $(TOP)/3_2_place.png
grt-top: place-top $(TOP)/4_grt.odb $(TOP)/4_grt.png
route-top: $(TOP)/5_2_route.odb
final-top: $(TOP)/final.odb $(TOP)/final.png
extract-top: $(TOP)/final.spef

# constraints and taps of the floorplan against the slice's limits
early-slice: $(SLICE)/2_3_scan.odb
	$(SIGNOFF) run signoff/vrf_slice.toml --early $(SLICE)/2_3_scan.def

# the project's test: sign-off of the sources, the flow at full size through routing with its gate and the
# equivalence of each routed level, early sign-off and the floorplan check of each placed level, and the
# four-state reset run, each with a case that must fail
ci:
	SIGNOFF="$(SIGNOFF)" SIM="$(SIM)" CHECK="$(CHECK)" MAKE="$(MAKE)" PNR="$(PNR)" GATE_SIM="$(GATE_SIM)" \
	  bash tests/ci.sh

# a stamp holds the hashes of a stage's inputs and is rewritten only when one of them changes
define stamp
	@mkdir -p $(@D)/logs
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# slice synthesis
$(SLICE)/1_synth.inputs: FORCE
	$(call stamp,$(SLICE_DESIGN) $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk)

$(SLICE)/1_synth.v: $(SLICE)/1_synth.inputs
	$(SYNTH) design=$(SLICE_DESIGN) sdc=$(SLICE_SDC) out=$(SLICE) macros=$(SLICE_MACROS) \
	  > $(SLICE)/logs/1_synth.log 2>&1

# slice layout: each stage reads the database of the one before
define slice_stage
$(SLICE)/$(1).inputs: $(SLICE)/$(3) FORCE
	$$(call stamp,$(SLICE)/$(3) flow/vrf_slice/$(2).tcl $(4) $(SLICE_FLOW) $(SLICE_SDC))

$(SLICE)/$(1).odb: $(SLICE)/$(1).inputs
	$(SLICE_ENV) $$(PNR) flow/vrf_slice/$(2).tcl > $(SLICE)/logs/$(1).log 2>&1
endef
$(eval $(call slice_stage,2_1_floorplan,floorplan,1_synth.v,flow/common/regions.tcl flow/common/macro_access.tcl))
$(eval $(call slice_stage,2_2_pdn,pdn,2_1_floorplan.odb))
$(eval $(call slice_stage,2_3_scan,scan_swap,2_2_pdn.odb))
$(eval $(call slice_stage,3_1_stitch,scan_stitch,2_3_scan.odb,flow/common/scan_chains.tcl))
$(eval $(call slice_stage,3_2_place,place,3_1_stitch.odb,flow/common/reports.tcl $(PNR_HOOKS)/vrf_slice_place.tcl))
$(eval $(call slice_stage,4_grt,grt,3_2_place.odb,flow/common/reports.tcl))
$(eval $(call slice_stage,5_2_route,route,4_cts.odb,flow/vrf_slice/clock_report.tcl $(PNR_HOOKS)/vrf_slice_ports.tcl \
  flow/common/ports.tcl))
# the last setup misses mended on the routed database, with extracted wires: hold buffers out of their data pins
# where hold has room, then sizes, buffers and pin swaps, the touched nets routed again; the finish stage reads it
$(eval $(call slice_stage,5_3_eco,eco,5_2_route.odb,$(PNR_HOOKS)/vrf_slice_eco.tcl))
repair-routed-slice: $(SLICE)/5_3_eco.odb
$(eval $(call slice_stage,final,finish,5_3_eco.odb,flow/common/gds.tcl))
# the finish stage writes its DEF, netlist and GDS beside the database
$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.gds: $(SLICE)/final.odb ;

# the tree's skew bound, which the tree builder otherwise trades for slack
SLICE_CTS_ARGS := -max_skew 20
$(SLICE)/4_cts.inputs: $(SLICE)/3_2_place.odb FORCE
	$(call stamp,$(SLICE)/3_2_place.odb flow/vrf_slice/cts.tcl flow/vrf_slice/clock_report.tcl $(SLICE_FLOW) $(SLICE_SDC))

$(SLICE)/4_cts.odb: $(SLICE)/4_cts.inputs
	CTS_ARGS="$(SLICE_CTS_ARGS)" $(SLICE_ENV) $(PNR) flow/vrf_slice/cts.tcl > $(SLICE)/logs/4_cts.log 2>&1

# abstract and slow timing view of the placed slice, for the top
$(SLICE)/vrf_slice.inputs: $(SLICE)/3_2_place.odb FORCE
	$(call stamp,$(SLICE)/3_2_place.odb flow/vrf_slice/abstract.tcl $(SLICE_FLOW) $(SLICE_SDC))

$(SLICE)/vrf_slice.lef: $(SLICE)/vrf_slice.inputs
	$(SLICE_ENV) $(PNR) flow/vrf_slice/abstract.tcl > $(SLICE)/logs/abstract.log 2>&1

$(SLICE)/vrf_slice_%.lib: $(SLICE)/vrf_slice.lef
	CORNER=$* $(SLICE_ENV) $(PNR) flow/vrf_slice/abstract.tcl > $(SLICE)/logs/abstract_$*.log 2>&1

# views of the routed slice with its tree and extracted wires, each corner in a session of its own, for the top's
# tree and later stages and for sign-off
SLICE_ROUTED := $(SLICE)/routed
SLICE_ROUTED_VIEWS := $(SLICE_ROUTED)/vrf_slice.lef $(SLICE_ROUTED)/vrf_slice_SS.lib $(SLICE_ROUTED)/vrf_slice_TT.lib \
  $(SLICE_ROUTED)/vrf_slice_FF.lib
abstract-routed-slice: $(SLICE_ROUTED_VIEWS)

$(SLICE_ROUTED)/vrf_slice.inputs: $(SLICE)/final.spef FORCE
	$(call stamp,$(SLICE)/final.odb $(SLICE)/final.spef flow/vrf_slice/abstract.tcl $(SLICE_FLOW) $(SLICE_SDC))

$(SLICE_ROUTED)/vrf_slice.lef: $(SLICE_ROUTED)/vrf_slice.inputs
	VIEW_STAGE=final $(SLICE_ENV) $(PNR) flow/vrf_slice/abstract.tcl > $(SLICE)/logs/abstract_routed.log 2>&1

$(SLICE_ROUTED)/vrf_slice_%.lib: $(SLICE_ROUTED)/vrf_slice.lef
	CORNER=$* VIEW_STAGE=final $(SLICE_ENV) $(PNR) flow/vrf_slice/abstract.tcl > $(SLICE)/logs/abstract_routed_$*.log 2>&1

# top synthesis, with the slice by its abstract and timing view
$(TOP)/1_synth.inputs: $(SLICE)/vrf_slice.lef FORCE
	$(call stamp,$(TOP_DESIGN) $(TOP_RTL) $(TOP_SYNTH_SDC) $(TOP_SDC) $(SLICE)/vrf_slice.lef $(SLICE)/vrf_slice_SS.lib \
	  tools/synth.tcl tools/tools.mk)

$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	$(SYNTH) design=$(TOP_DESIGN) sdc=$(TOP_SYNTH_SDC) out=$(TOP) macros=fakeregfile_128x64 blocks=$(TOP_BLOCKS) \
	  > $(TOP)/logs/1_synth.log 2>&1

# top layout
define top_stage
$(TOP)/$(1).inputs: $(TOP)/$(3) FORCE
	$$(call stamp,$(TOP)/$(3) flow/vrf_top/$(2).tcl $(4) $(TOP_FLOW) $(TOP_SDC) $(SLICE)/vrf_slice.lef)

$(TOP)/$(1).odb: $(TOP)/$(1).inputs
	$(TOP_ENV) $$(PNR) flow/vrf_top/$(2).tcl > $(TOP)/logs/$(1).log 2>&1
endef
$(eval $(call top_stage,2_1_floorplan,floorplan,1_synth.v,flow/common/regions.tcl flow/common/macro_access.tcl))
$(eval $(call top_stage,2_2_pdn,pdn,2_1_floorplan.odb))
$(eval $(call top_stage,2_3_scan,scan_swap,2_2_pdn.odb))
$(eval $(call top_stage,3_1_stitch,scan_stitch,2_3_scan.odb,flow/common/scan_chains.tcl))
$(eval $(call top_stage,3_2_place,place,3_1_stitch.odb,flow/common/reports.tcl $(TOP_PLACE_HOOKS)))
$(eval $(call top_stage,4_grt,grt,3_2_place.odb,flow/common/reports.tcl))

# from the tree on, the top sees each slice by the views of its routed layout
TOP_LATE_ENV = $(TOP_ENV) SLICE_VIEWS=$(SLICE_ROUTED)
define top_late_stage
$(TOP)/$(1).inputs: $(TOP)/$(3) $(SLICE_ROUTED_VIEWS) FORCE
	$$(call stamp,$(TOP)/$(3) flow/vrf_top/$(2).tcl $(4) $(TOP_FLOW) $(TOP_SDC) $(SLICE)/vrf_slice.lef $(SLICE_ROUTED_VIEWS))

$(TOP)/$(1).odb: $(TOP)/$(1).inputs
	$$(TOP_LATE_ENV) $$(PNR) flow/vrf_top/$(2).tcl > $(TOP)/logs/$(1).log 2>&1
endef
$(eval $(call top_late_stage,5_2_route,route,4_cts.odb,flow/vrf_slice/clock_report.tcl flow/vrf_top/balance.tcl \
  $(PNR_HOOKS)/vrf_top_route_clock.tcl))
# hold padding taken out of setup misses on the extracted wires of the routed database, then sizes, the touched
# nets routed again; the finish stage reads it
$(eval $(call top_late_stage,5_3_eco,eco,5_2_route.odb,$(PNR_HOOKS)/vrf_top_ports.tcl))
repair-routed-top: $(TOP)/5_3_eco.odb
$(eval $(call top_late_stage,final,finish,5_3_eco.odb,flow/common/gds.tcl))
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.gds: $(TOP)/final.odb ;

TOP_CTS_ARGS := -max_skew 20
$(TOP)/4_cts.inputs: $(TOP)/3_2_place.odb $(SLICE_ROUTED_VIEWS) FORCE
	$(call stamp,$(TOP)/3_2_place.odb flow/vrf_top/cts.tcl flow/vrf_slice/clock_report.tcl flow/vrf_top/balance.tcl \
	  $(PNR_HOOKS)/vrf_top_ports.tcl $(TOP_FLOW) $(TOP_SDC) \
	  $(SLICE)/vrf_slice.lef $(SLICE_ROUTED_VIEWS))

$(TOP)/4_cts.odb: $(TOP)/4_cts.inputs
	CTS_ARGS="$(TOP_CTS_ARGS)" $(TOP_LATE_ENV) $(PNR) flow/vrf_top/cts.tcl > $(TOP)/logs/4_cts.log 2>&1

# the top's GDS takes the slice's
$(TOP)/final.inputs: $(SLICE)/final.odb

# extracted parasitics of each routed level, and timing across the hierarchy with each slice by its own netlist
# and parasitics, in both modes at SS and FF, and the far slice's dispatch path (R9) at SS
$(SLICE)/extract.inputs: $(SLICE)/final.odb FORCE
	$(call stamp,$(SLICE)/final.odb flow/common/extract.tcl $(SLICE_FLOW))

$(SLICE)/final.spef: $(SLICE)/extract.inputs
	$(SLICE_ENV) $(PNR) flow/common/extract.tcl > $(SLICE)/logs/extract.log 2>&1

$(TOP)/extract.inputs: $(TOP)/final.odb FORCE
	$(call stamp,$(TOP)/final.odb flow/common/extract.tcl $(TOP_FLOW))

$(TOP)/final.spef: $(TOP)/extract.inputs
	$(TOP_ENV) $(PNR) flow/common/extract.tcl > $(TOP)/logs/extract.log 2>&1

FLAT_RUNS := func_SS func_FF shift_SS shift_FF
flat-timing: $(SLICE)/final.spef $(TOP)/final.spef checks/flat_timing.tcl
	@mkdir -p build/flat
	@status=0; for run in $(FLAT_RUNS); do \
	  MODE=$${run%_*} CORNER=$${run#*_} TOP=$(TOP) SLICE=$(SLICE) $(PNR) checks/flat_timing.tcl \
	    > build/flat/$$run.log 2>&1 || status=1; \
	  grep -h "^FLAT TIMING" build/flat/$$run.log || { echo "flat timing $$run gave no result"; status=1; }; \
	done; \
	grep -h "^R9 FAR-SLICE DISPATCH" build/flat/func_SS.log || { echo "flat timing func_SS gave no R9 result"; status=1; }; \
	exit $$status

# pictures: the grid by the router's viewer, placements with cells coloured by unit
TOP_COLOURS := u_stack=e6194b u_dispatch=3cb44b u_scatter=4363d8 u_regs=f58231 u_core_reset=ffe119
SLICE_COLOURS := u_regroup=e6194b u_write_path=3cb44b u_lane_map=ffe119 u_operand_out=4363d8 u_collector=f58231 \
  u_bank_array=911eb4
PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

$(SLICE)/final.png: $(SLICE)/final.odb flow/common/picture.tcl
	LEVEL=vrf_slice DEF=$(SLICE)/final.def IMAGE=$@ $(VIEW) flow/common/picture.tcl > $(SLICE)/logs/final.picture.log 2>&1

$(SLICE)/final_cells.png: $(SLICE)/final.odb flow/common/picture.tcl
	CELLS_ONLY=1 WIDTH=480 LEVEL=vrf_slice DEF=$(SLICE)/final.def IMAGE=$@ $(VIEW) flow/common/picture.tcl \
	  > $(SLICE)/logs/final_cells.picture.log 2>&1

$(TOP)/final_cells.png: $(TOP)/final.odb flow/common/picture.tcl
	CELLS_ONLY=1 WIDTH=1200 LEVEL=vrf_top DEF=$(TOP)/final.def IMAGE=$@ $(VIEW) flow/common/picture.tcl \
	  > $(TOP)/logs/final_cells.picture.log 2>&1

$(TOP)/final.png: $(TOP)/final.odb flow/common/picture.tcl
	LEVEL=vrf_top DEF=$(TOP)/final.def IMAGE=$@ $(VIEW) flow/common/picture.tcl > $(TOP)/logs/final.picture.log 2>&1

$(TOP)/2_2_pdn.png: $(TOP)/2_2_pdn.odb flow/common/picture.tcl
	LEVEL=vrf_top DEF=$(TOP)/2_2_pdn.def IMAGE=$@ $(VIEW) flow/common/picture.tcl > $(TOP)/logs/2_2_pdn.picture.log 2>&1

$(TOP)/3_2_place.png $(TOP)/4_grt.png: $(TOP)/%.png: $(TOP)/%.odb flow/common/picture.py
	$(PICTURE) $(TOP)/$*.def $@ 480 $(TOP_COLOURS) $(PICTURE_LEFS) $(SLICE)/vrf_slice.lef

$(SLICE)/3_2_place.png $(SLICE)/4_grt.png: $(SLICE)/%.png: $(SLICE)/%.odb flow/common/picture.py
	$(PICTURE) $(SLICE)/$*.def $@ 240 $(SLICE_COLOURS) $(PICTURE_LEFS)

FORCE:

include tools/equiv.mk
include checks/eco_count.mk
include checks/flow_gate.mk
include eco/eco.mk
include eco/layout.mk
include flow/handoff.mk
