# the flow's own gate on each routed level, against the pending list; DEF, SPEF, DRC_REPORT and CHECKS in the
# environment stand in for the level's own layout, parasitics, route report and the full set of checks
.PHONY: gate-slice gate-top

GATE_PENDING ?= signoff/pending

gate-slice:
	$(SLICE_ENV) PENDING=$(GATE_PENDING) $(PNR) checks/flow_gate.tcl

gate-top:
	$(TOP_LATE_ENV) PENDING=$(GATE_PENDING) $(PNR) checks/flow_gate.tcl
