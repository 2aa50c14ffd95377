# The ECO of the late kit update, run on the frozen routed database. The kit
# update itself (banned.txt, lib/, rcx/ and the layer RC in $(ECO_KIT)) is
# written by eco/kit.mk.
ECO_DIR := $(BUILD_DIR)/eco
ECO_KIT := $(ECO_DIR)/kit
ECO_REPORTS := $(ECO_DIR)/reports
ECO_BANNED := $(ECO_KIT)/banned.txt
ECO_KIT_FILES := $(ECO_BANNED) $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx/rcx_patterns.rules
ECO_REPLACEMENTS := $(ECO_DIR)/replacements.txt
ECO_DB := $(ECO_DIR)/6_eco.odb
ECO_DEF := $(ECO_DIR)/final/$(DESIGN).def
ECO_VERILOG := $(ECO_DIR)/final/$(DESIGN).v
ECO_GDS := $(ECO_DIR)/final/$(DESIGN).gds
ECO_EQUIV_DIR := $(ECO_DIR)/equivalence
ECO_SIGNOFF_REPORT := $(SIGNOFF_DIR)/$(DESIGN)-eco/report.json

.PHONY: eco eco-stage eco-equivalence eco-banned-check eco-banned-check-test eco-moved-check eco-moved-check-test

eco: $(FINAL_VERILOG) $(FINAL_GDS) $(ECO_VERILOG) $(ECO_GDS)
eco-stage: $(ECO_DEF)
eco-equivalence: $(ECO_EQUIV_DIR)/pass

$(ROUTED_DB): $(FINAL_DEF)
$(ECO_DB): $(ECO_DEF)
$(filter-out $(ECO_BANNED),$(ECO_KIT_FILES)): $(ECO_BANNED)

# Logs and run times of these stages go to the ECO's own folders; private
# keeps the frozen stages that they may rebuild on the flow's.
ECO_STAGES := $(ECO_REPLACEMENTS) $(ECO_DEF) $(ECO_VERILOG) $(ECO_GDS) $(ECO_EQUIV_DIR)/pass
$(ECO_STAGES): private LOGS := $(ECO_DIR)/logs
$(ECO_STAGES): private REPORTS := $(ECO_REPORTS)

$(ECO_REPLACEMENTS): $(call hashes,$(ECO_BANNED) eco/replacements.py flow/settings.tcl)
	$(call stage,6_0_eco_replacements,python3 eco/replacements.py $(ECO_BANNED) $(ECO_KIT)/lib $@)

$(ECO_DEF): $(call hashes,$(ROUTED_DB) $(ECO_KIT_FILES) $(ECO_REPLACEMENTS) eco/eco.tcl eco/settings.tcl \
    eco/load_corners.tcl $(LATE_CONSTRAINTS))
	@mkdir -p $(@D)
	$(call stage,6_1_eco,IN_DB=$(ROUTED_DB) SDC_FILE=$(SDC) ECO_KIT=$(ECO_KIT) REPLACEMENTS=$(ECO_REPLACEMENTS) \
	  REPORT_DIR=$(ECO_REPORTS) OUT_DB=$(ECO_DB) OUT_DEF=$@ $(PNR_RUN) eco/eco.tcl)

$(ECO_VERILOG): $(call hashes,$(ECO_DEF) flow/final.tcl $(SETTINGS))
	$(call stage,6_2_eco_final,IN_DB=$(ECO_DB) OUT_VERILOG=$@ OUT_VERILOG_PG=$(ECO_DIR)/final/$(DESIGN)_pg.v \
	  $(PNR_RUN) flow/final.tcl)

$(ECO_GDS): $(call hashes,$(ECO_DEF) flow/stream_gds.py)
	$(call stage,6_3_eco_stream_gds,IN_DEF=$(ECO_DEF) OUT_GDS=$@ MACROS="$(MACRO_MASTERS)" python3 flow/stream_gds.py)

# the proof of the frozen netlist, on the ECO's final netlist
$(ECO_EQUIV_DIR)/pass: $(call hashes,$(ECO_VERILOG) $(NETLIST) tools/equivalence/run.py tools/equivalence/job.yaml.in)
	$(call stage,6_4_eco_equivalence,$(EQUIV_RUN) $(ECO_EQUIV_DIR) $(ECO_VERILOG) $(FLOW_DIR)/1_synth/stages $(RTL_COPIES))

# the two results of the ECO, on its final layout
eco-banned-check: $(ECO_DEF)
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/check_eco_banned.py $(ECO_DEF) $(ECO_BANNED) $(ECO_REPORTS)/banned_check.txt

eco-banned-check-test:
	tests/eco_banned/run.sh

# The derivative is built on the updated kit, so its final layout must hold
# no banned master. The test swaps a flop and a gate of that layout.
.PHONY: banned-check banned-check-test
banned-check: $(FINAL_DEF) $(ECO_BANNED)
	@mkdir -p $(REPORTS)
	python3 scripts/check_eco_banned.py $(FINAL_DEF) $(ECO_BANNED) $(REPORTS)/banned_check.txt

banned-check-test: $(FINAL_DEF) $(ECO_BANNED)
	FINAL_DEF=$(FINAL_DEF) BANNED=$(ECO_BANNED) WORK_DIR=$(BUILD_DIR)/tests/banned_final tests/banned_final/run.sh

eco-moved-check: $(ECO_DEF) $(FINAL_DEF)
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/check_eco_moved.py $(FINAL_DEF) $(ECO_DEF) --signoff $(ECO_SIGNOFF_REPORT) \
	  --report $(ECO_REPORTS)/moved_check.txt

eco-moved-check-test:
	tests/eco_moved/run.sh

# the own scripts of the frozen layout, on the ECO's
.PHONY: eco-scan-shift eco-check-targets

eco-scan-shift: $(ECO_VERILOG)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_VERILOG) SCAN_DIR=$(ECO_DIR)/scan_shift

eco-check-targets: $(ECO_DEF) $(NETLIST)
	@mkdir -p $(ECO_DIR)/targets
	FINAL_DEF=$(ECO_DEF) NETLIST=$(NETLIST) TARGETS_DIR=$(ECO_DIR)/targets \
	  $(VIEWER) -exit -no_init scripts/check_targets.tcl > $(ECO_DIR)/targets/check_targets.log 2>&1; \
	  status=$$?; grep -E '^(layout|PASS|FAIL|insertion|final utilization|targets check)' $(ECO_DIR)/targets/check_targets.log; \
	  grep -q '^targets check: 0 failed' $(ECO_DIR)/targets/check_targets.log && exit $$status; exit 1
