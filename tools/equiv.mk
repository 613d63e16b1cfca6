# equivalence of each level's routed netlist with its RTL, included after the level variables of the Makefile
.PHONY: equiv-slice equiv-top equiv-case-slice equiv-case-top

EQUIV_DIR ?= build/equiv
EQUIV_SLICE_NETLIST ?= $(SLICE)/final.v
EQUIV_TOP_NETLIST ?= $(TOP)/final.v
EQUIV_CASE ?= tests/cases/equiv_xor_inverted.sed
EQUIV_BUDGET ?= 1800
EQUIV_THREADS := 4

EQUIV_SYNTH = gatesyn tools/equiv/stages.tcl threads=$(EQUIV_THREADS)
EQUIV_REF = gatesyn ref --threads $(EQUIV_THREADS)

# the libraries of synthesis, macros last
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
  OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib) \
  $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

# the layout stitches the scan chains to scan_out, which the RTL ties low, so both sides drop that port
EQUIV_SCAN_OUT := scan_out

EQUIV_BLOCK_NAMES := $(foreach block,$(TOP_BLOCKS),$(word 1,$(subst :, ,$(block))))
EQUIV_BLOCK_FILES := $(foreach block,$(TOP_BLOCKS),$(wordlist 2,3,$(subst :, ,$(block))))

# equiv_check LEVEL NETLIST NAME SED FOLDER: the layout's NETLIST (edited by SED if given) against the reference,
# in $(EQUIV_DIR)/FOLDER
define equiv_check
	@test -f $(2) || { echo "equivalence: no layout netlist $(2)"; exit 1; }
	$(if $(4),sed -f $(4) $(2) > $(EQUIV_DIR)/$(5)/$(3)_edited.v && \
	  ! cmp -s $(2) $(EQUIV_DIR)/$(5)/$(3)_edited.v || \
	  { echo "equivalence: $(4) changes nothing in the netlist"; exit 1; })
	python3 tools/equiv/generate.py --template tools/equiv/$(1).yaml --job $(EQUIV_DIR)/$(5)/$(3).yaml \
	  --netlist $(if $(4),$(EQUIV_DIR)/$(5)/$(3)_edited.v,$(2)) --netlist-out $(EQUIV_DIR)/$(5)/in/$(3).v \
	  --remove-port $(EQUIV_SCAN_OUT) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --set name=$(3) --set threads=$(EQUIV_THREADS) --set budget=$(EQUIV_BUDGET)
	@cmp -s $(EQUIV_DIR)/$(5)/synth/1_synth.v $(dir $(2))1_synth.v || \
	  echo "equivalence: note that the stages come from a netlist other than $(dir $(2))1_synth.v"
	@cd "$$(realpath $(EQUIV_DIR)/$(5))" && start=$$(date +%s) && \
	  timeout $$(($(EQUIV_BUDGET) + 300)) $(EQUIV) $(3).yaml > $(3).out 2>&1; status=$$?; \
	  seconds=$$(($$(date +%s) - start)); \
	  grep -h "Verdict:" $(3).out || tail -n 5 $(3).out; \
	  case $$status in \
	    0) echo "equivalence: $(5) netlist matches the RTL, $$seconds s" ;; \
	    1) echo "equivalence: $(5) netlist differs from the RTL, $$seconds s" ;; \
	    2) echo "equivalence: $(5) check gave no answer, $$seconds s" ;; \
	    *) echo "equivalence: $(5) check could not run, exit $$status, $$seconds s" ;; \
	  esac; \
	  exit $$status
endef

# equiv_level LEVEL SHORT DESIGN SDC MACROS BLOCKS RTL BLOCK_FILES BOXES NETLIST FOLDER: stages, reference and the
# checks, in $(EQUIV_DIR)/FOLDER
define equiv_level
$(EQUIV_DIR)/$(11)/synth.inputs: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) $(4) $(7) $(8) tools/synth.tcl tools/equiv/stages.tcl > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# synthesis again, with its inner stages as hints for the checker. The stages instantiate the hardened blocks
# without defining them, and the checker skips such stages, so the reference's boxes are added to each.
$(EQUIV_DIR)/$(11)/synth/1_synth.v: $(EQUIV_DIR)/$(11)/synth.inputs $(EQUIV_DIR)/$(11)/in/ref.v
	rm -rf $(EQUIV_DIR)/$(11)/in/stages
	$(EQUIV_SYNTH) design=$(3) sdc=$(4) out=$(EQUIV_DIR)/$(11)/synth macros=$(5) blocks=$(6) \
	  stages=$(EQUIV_DIR)/$(11)/in/stages > $(EQUIV_DIR)/$(11)/synth.log 2>&1
	for stage in $(EQUIV_DIR)/$(11)/in/stages/*.v; do cat $(EQUIV_DIR)/$(11)/in/ref.v.boxes >> $$$$stage; done

$(EQUIV_DIR)/$(11)/in/ref.v: $(EQUIV_DIR)/$(11)/synth.inputs
	mkdir -p $$(@D)
	$(EQUIV_REF) --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(9)) \
	  --remove-port $(EQUIV_SCAN_OUT) --findings $(EQUIV_DIR)/$(11)/ref.findings -o $$@ $(7) \
	  > $(EQUIV_DIR)/$(11)/ref.log 2>&1

equiv-$(2): $(EQUIV_DIR)/$(11)/synth/1_synth.v $(EQUIV_DIR)/$(11)/in/ref.v
	$$(call equiv_check,$(1),$(10),equiv,,$(11))

equiv-case-$(2): $(EQUIV_DIR)/$(11)/synth/1_synth.v $(EQUIV_DIR)/$(11)/in/ref.v
	$$(call equiv_check,$(1),$(10),equiv_case,$$(EQUIV_CASE),$(11))
endef
$(eval $(call equiv_level,vrf_slice,slice,$(SLICE_DESIGN),$(SLICE_SDC),$(SLICE_MACROS),,\
  $(SLICE_RTL),,,$$(EQUIV_SLICE_NETLIST),vrf_slice))
$(eval $(call equiv_level,vrf_top,top,$(TOP_DESIGN),$(TOP_SYNTH_SDC),fakeregfile_128x64,$(TOP_BLOCKS),$(TOP_RTL),\
  $(EQUIV_BLOCK_FILES),$(EQUIV_BLOCK_NAMES),$$(EQUIV_TOP_NETLIST),vrf_top))
