# the flow's own gate on each routed level, against the pending list; DEF, SPEF, DRC_REPORT and CHECKS in the
# environment stand in for the level's own layout, parasitics, route report and the full set of checks
.PHONY: gate-slice gate-top

GATE_PENDING ?= signoff/pending

# each level's last detailed route is that of its repair stage on the routed database
gate-slice:
	$(SLICE_ENV) PENDING=$(GATE_PENDING) DRC_REPORT=$${DRC_REPORT:-$(SLICE)/5_3_eco.drc.rpt} $(PNR) checks/flow_gate.tcl

gate-top:
	$(TOP_LATE_ENV) PENDING=$(GATE_PENDING) DRC_REPORT=$${DRC_REPORT:-$(TOP)/5_3_eco.drc.rpt} $(PNR) checks/flow_gate.tcl
