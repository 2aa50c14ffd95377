SYNTH := gatesyn
PNR := laypnr
VIEWER := openroad
EQUIV := eqcheck

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = ROUTER_HOOKS=tools/router.tcl $(PNR) -exit
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit
EQUIV_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equivalence/run.py
PATCH_MAP_RUN = $(SYNTH) tools/map_patch.tcl
GATE_PROOF_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tclsh tools/gate_proof/prove.tcl

.PHONY: eqcheck
eqcheck: equivalence
