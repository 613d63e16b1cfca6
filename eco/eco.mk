# ECO revision: the frozen sources are copied to build/eco and the patches under eco/ applied to the copies
.PHONY: eco-sources eco-synth-slice eco-case-patch eco-case-design

ECO := build/eco
ECO_RTL_PATCHES = $(sort $(wildcard eco/rtl/*.patch))
# patches of the testbench and the reference model go under eco/tb/, and tb/ and model/ are copied when there are any
ECO_BENCH_PATCHES = $(sort $(wildcard eco/tb/*.patch))
ECO_DESIGNS := designs/vrf_slice_eco.json=designs/vrf_slice.json design_eco.json=design.json
ECO_SOURCES = python3 scripts/eco_sources.py $(addprefix --rtl ,$(ECO_RTL_PATCHES)) \
  $(addprefix --bench ,$(ECO_BENCH_PATCHES))

eco-sources: $(ECO)/sources.done

$(ECO)/sources.inputs: FORCE
	$(call stamp,$(shell find rtl tb model -type f | sort) $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES) \
	  $(subst =, ,$(ECO_DESIGNS)) scripts/eco_sources.py)

$(ECO)/sources.done: $(ECO)/sources.inputs
	rm -f $@
	$(ECO_SOURCES) $(addprefix --design ,$(ECO_DESIGNS)) --out $(ECO)
	touch $@

# slice synthesis of the ECO revision, as for the base slice
ECO_SLICE := $(ECO)/vrf_slice
ECO_SLICE_DESIGN := designs/vrf_slice_eco.json
ECO_SLICE_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_SLICE_DESIGN))

eco-synth-slice: $(ECO_SLICE)/1_synth.v

$(ECO_SLICE)/1_synth.inputs: $(ECO)/sources.done FORCE
	$(call stamp,$(ECO_SLICE_DESIGN) $(ECO_SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk)

$(ECO_SLICE)/1_synth.v: $(ECO_SLICE)/1_synth.inputs
	$(SYNTH) design=$(ECO_SLICE_DESIGN) sdc=$(SLICE_SDC) out=$(ECO_SLICE) macros=$(SLICE_MACROS) \
	  > $(ECO_SLICE)/logs/1_synth.log 2>&1

# broken cases: a patch whose context no longer matches the frozen RTL, and a design description that still names
# the frozen file that a patch changes
ECO_CASE_PATCH ?= tests/cases/eco_patch_context.sed
ECO_CASE_DESIGN ?= tests/cases/eco_design_frozen_file.sed

eco-case-patch:
	rm -rf $(ECO)/case_patch && mkdir -p $(ECO)/case_patch
	sed -f $(ECO_CASE_PATCH) eco/rtl/vrf_regroup.patch > $(ECO)/case_patch/vrf_regroup.patch
	! cmp -s eco/rtl/vrf_regroup.patch $(ECO)/case_patch/vrf_regroup.patch || \
	  { echo "eco case: $(ECO_CASE_PATCH) changes nothing in the patch"; exit 1; }
	python3 scripts/eco_sources.py --rtl $(ECO)/case_patch/vrf_regroup.patch --out $(ECO)/case_patch/tree

eco-case-design:
	rm -rf $(ECO)/case_design && mkdir -p $(ECO)/case_design
	sed -f $(ECO_CASE_DESIGN) designs/vrf_slice_eco.json > $(ECO)/case_design/vrf_slice_eco.json
	! cmp -s designs/vrf_slice_eco.json $(ECO)/case_design/vrf_slice_eco.json || \
	  { echo "eco case: $(ECO_CASE_DESIGN) changes nothing in the design description"; exit 1; }
	$(ECO_SOURCES) --design $(ECO)/case_design/vrf_slice_eco.json=designs/vrf_slice.json \
	  --out $(ECO)/case_design/tree --name $(ECO)
