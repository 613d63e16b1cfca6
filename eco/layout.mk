# the starvation guard on the routed base slice, in stages of its own, and the checks of its layout
.PHONY: eco-slice eco-abstract-slice eco-top eco-timing-slice eco-scan-slice eco-case-scan-slice

ECO_LAYOUT := build/vrf_slice_eco
ECO_LAYOUT_ENV = LEVEL=vrf_slice BUILD_DIR=$(ECO_LAYOUT) SDC=$(SLICE_SDC) BASE_DB=$(SLICE)/final.odb

eco-slice: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.gds

# the guard's cells, placed, routed and filled on the base's final database
$(ECO_LAYOUT)/3_fill.inputs: $(SLICE)/final.odb FORCE
	$(call stamp,$(SLICE)/final.odb eco/vrf_slice/guard.tcl $(SLICE_FLOW) $(SLICE_SDC))

$(ECO_LAYOUT)/3_fill.odb: $(ECO_LAYOUT)/3_fill.inputs
	$(ECO_LAYOUT_ENV) $(PNR) eco/vrf_slice/guard.tcl > $(ECO_LAYOUT)/logs/guard.log 2>&1

# setup and hold repair of the guard on its extracted wires, routed and filled again
$(ECO_LAYOUT)/final.inputs: $(ECO_LAYOUT)/3_fill.odb FORCE
	$(call stamp,$(ECO_LAYOUT)/3_fill.odb eco/vrf_slice/repair.tcl flow/vrf_slice/clock_report.tcl $(SLICE_FLOW) \
	  $(SLICE_SDC))

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.inputs
	$(ECO_LAYOUT_ENV) $(PNR) eco/vrf_slice/repair.tcl > $(ECO_LAYOUT)/logs/repair.log 2>&1
$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.odb ;

$(ECO_LAYOUT)/gds.inputs: $(ECO_LAYOUT)/final.def FORCE
	$(call stamp,$(ECO_LAYOUT)/final.def eco/gds.tcl flow/common/gds.tcl $(SLICE_FLOW))

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/gds.inputs
	$(ECO_LAYOUT_ENV) $(PNR) eco/gds.tcl > $(ECO_LAYOUT)/logs/gds.log 2>&1

$(ECO_LAYOUT)/extract.inputs: $(ECO_LAYOUT)/final.odb FORCE
	$(call stamp,$(ECO_LAYOUT)/final.odb flow/common/extract.tcl $(SLICE_FLOW))

$(ECO_LAYOUT)/final.spef: $(ECO_LAYOUT)/extract.inputs
	$(ECO_LAYOUT_ENV) $(PNR) flow/common/extract.tcl > $(ECO_LAYOUT)/logs/extract.log 2>&1

# views of the ECO's routed slice, as the base's routed views are written
ECO_ROUTED := $(ECO_LAYOUT)/routed
ECO_ROUTED_VIEWS := $(ECO_ROUTED)/vrf_slice.lef $(ECO_ROUTED)/vrf_slice_SS.lib $(ECO_ROUTED)/vrf_slice_TT.lib \
  $(ECO_ROUTED)/vrf_slice_FF.lib
eco-abstract-slice: $(ECO_ROUTED_VIEWS)

$(ECO_ROUTED)/vrf_slice.inputs: $(ECO_LAYOUT)/final.spef FORCE
	$(call stamp,$(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.spef flow/vrf_slice/abstract.tcl $(SLICE_FLOW) \
	  $(SLICE_SDC))

$(ECO_ROUTED)/vrf_slice.lef: $(ECO_ROUTED)/vrf_slice.inputs
	VIEW_STAGE=final $(ECO_LAYOUT_ENV) $(PNR) flow/vrf_slice/abstract.tcl > $(ECO_LAYOUT)/logs/abstract_routed.log 2>&1

$(ECO_ROUTED)/vrf_slice_%.lib: $(ECO_ROUTED)/vrf_slice.lef
	CORNER=$* VIEW_STAGE=final $(ECO_LAYOUT_ENV) $(PNR) flow/vrf_slice/abstract.tcl \
	  > $(ECO_LAYOUT)/logs/abstract_routed_$*.log 2>&1

# the top of the ECO revision: its netlist synthesized with the ECO's slice views, and the base top's routed layout,
# which the ECO leaves as it is, with the ECO's slice merged into its GDS
ECO_TOP := build/vrf_top_eco
ECO_TOP_DESIGN := design_eco.json
ECO_TOP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_TOP_DESIGN))
ECO_TOP_ENV = LEVEL=vrf_top BUILD_DIR=$(ECO_TOP) SLICE_VIEWS=$(ECO_ROUTED) BLOCK_LEF=$(ECO_ROUTED)/vrf_slice.lef \
  BLOCK_GDS=$(ECO_LAYOUT)/final.gds

eco-top: $(ECO_TOP)/1_synth.v $(ECO_TOP)/final.def $(ECO_TOP)/final.gds

$(ECO_TOP)/1_synth.inputs: $(ECO)/sources.done $(ECO_ROUTED)/vrf_slice.lef FORCE
	$(call stamp,$(ECO_TOP_DESIGN) $(ECO_TOP_RTL) $(TOP_SYNTH_SDC) $(TOP_SDC) $(ECO_ROUTED)/vrf_slice.lef $(ECO_ROUTED)/vrf_slice_SS.lib \
	  tools/synth.tcl tools/tools.mk)

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/1_synth.inputs
	$(SYNTH) design=$(ECO_TOP_DESIGN) sdc=$(TOP_SYNTH_SDC) out=$(ECO_TOP) macros=fakeregfile_128x64 \
	  blocks=vrf_slice:$(ECO_ROUTED)/vrf_slice_SS.lib:$(ECO_ROUTED)/vrf_slice.lef > $(ECO_TOP)/logs/1_synth.log 2>&1

$(ECO_TOP)/final.inputs: $(TOP)/final.def FORCE
	$(call stamp,$(TOP)/final.def)

$(ECO_TOP)/final.def: $(ECO_TOP)/final.inputs
	cp $(TOP)/final.def $@

# the stage reads the top's settings, which name the base slice's placed abstract
$(ECO_TOP)/gds.inputs: $(ECO_TOP)/final.def $(ECO_LAYOUT)/final.gds $(ECO_ROUTED)/vrf_slice.lef $(SLICE)/vrf_slice.lef \
  FORCE
	$(call stamp,$(ECO_TOP)/final.def $(ECO_LAYOUT)/final.gds $(ECO_ROUTED)/vrf_slice.lef eco/gds.tcl flow/common/gds.tcl \
	  $(TOP_FLOW))

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.inputs
	$(ECO_TOP_ENV) $(PNR) eco/gds.tcl > $(ECO_TOP)/logs/gds.log 2>&1

# timing of the base and of the ECO on their extracted wires
eco-timing-slice: $(SLICE)/final.spef $(ECO_LAYOUT)/final.spef
	@for dir in $(SLICE) $(ECO_LAYOUT); do \
	  LEVEL=vrf_slice BUILD_DIR=$$dir SDC=$(SLICE_SDC) $(PNR) eco/vrf_slice/timing.tcl > $$dir/logs/timing.log 2>&1 || \
	    { echo "timing of $$dir did not run, see $$dir/logs/timing.log"; exit 1; }; \
	  grep -E "^(stage|setup|loop|through)" $$dir/final_extracted.report.txt; \
	done

# the ECO's routed netlist against the patched RTL
EQUIV_ECO_NETLIST ?= $(ECO_LAYOUT)/final.v
$(EQUIV_DIR)/vrf_slice_eco/synth.inputs: $(ECO)/sources.done
$(eval $(call equiv_level,vrf_slice,slice-eco,$(ECO_SLICE_DESIGN),$(SLICE_SDC),$(SLICE_MACROS),,\
  $(ECO_SLICE_RTL),,,$$(EQUIV_ECO_NETLIST),vrf_slice_eco))

# scan shift through every chain of the ECO's netlist, the chains that take the guard's flops longer, and a copy
# with the guard's chain cut, which must fail
ECO_SCAN_CASE ?= tests/cases/eco_scan_guard_link.sed
ECO_SCAN_ENV = SCAN_DB=$(ECO_LAYOUT)/final.odb SCAN_ADDED=$(ECO_LAYOUT)/logs/guard.log PNR="$(PNR)" \
  GATE_SIM="$(GATE_SIM)"

eco-scan-slice: $(ECO_LAYOUT)/final.odb
	$(ECO_SCAN_ENV) tests/scan/run.sh vrf_slice $(ECO_LAYOUT)/scan

eco-case-scan-slice: $(ECO_LAYOUT)/final.odb
	$(ECO_SCAN_ENV) tests/scan/run.sh vrf_slice $(ECO_LAYOUT)/scan_case $(ECO_SCAN_CASE)
