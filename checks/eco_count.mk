# cells that the ECO adds, removes, resizes or moves on the routed slice, against its limit
.PHONY: eco-count

BASE_DEF ?= $(SLICE)/final.def
ECO_DEF ?=
ECO_LIMIT ?= 250

eco-count:
	@test -n "$(ECO_DEF)" || { echo "ECO CELLS CANNOT RUN: no ECO_DEF given"; exit 2; }
	python3 checks/eco_cells.py --limit $(ECO_LIMIT) $(BASE_DEF) $(ECO_DEF)
