# Workload power at TT by group, on each database's final netlist and views
# with the activity of its sign-off run, and each memory's clock-pin edges
# against the enabled cycles of the memory-use run. Both read sign-off's
# outputs, so they run after the sign-off command.
STA ?= sta
POWER_THREADS ?= 4

.PHONY: report-power eco-report-power metal-report-power report-power-test

# $(call power_groups,DATABASE,NETLIST,SIGNOFF_RUN,LIB_DIR,REPORT_DIR)
define power_groups
@mkdir -p $(5)
@DATABASE=$(1) NETLIST=$(2) VIEW_DIR=$(VIEWS_DIR)/$(1) ACTIVITY=$(3)/activity/activity.tcl SIGNOFF_REPORT=$(3)/report.json \
  MEMORY_USE=$(MEMORY_USE_FIGURES) LIMITS=signoff/$(PRODUCT).limits.toml LIB_DIR=$(4) REPORT=$(5)/power_groups.txt THREADS=$(POWER_THREADS) \
  $(STA) -no_init -exit scripts/report_power_groups.tcl > $(5)/power_groups.log 2>&1; \
  status=$$?; grep -E '^(power_|share_|hold_|gating_|goal_|cycles|edges|annotated|note|pass|FAIL)' $(5)/power_groups.log; \
  if [ $$status -ne 0 ] || ! grep -q '^pass ' $(5)/power_groups.log; then echo "see $(5)/power_groups.log"; exit 1; fi
endef

report-power: $(MEMORY_USE_FIGURES)
	$(call power_groups,frozen,$(FINAL_VERILOG),$(SIGNOFF_DIR)/$(DESIGN),$(FROZEN_LIB_DIR),$(REPORTS))

eco-report-power: $(MEMORY_USE_FIGURES)
	$(call power_groups,eco,$(ECO_FINAL_VERILOG),$(SIGNOFF_DIR)/$(DESIGN)-eco,$(ECO_LIB_DIR),$(ECO_REPORTS))

metal-report-power: $(MEMORY_USE_FIGURES)
	$(call power_groups,metal,$(METAL_VERILOG),$(SIGNOFF_DIR)/$(DESIGN)-metal,$(ECO_LIB_DIR),$(METAL_REPORTS))

# The frozen layout with one memory gate's enable moved to a tie-high net,
# and sign-off's workload run on it. The run takes a copy of the
# configuration whose variant is the frozen one with that DEF.
POWER_TEST_DIR := $(BUILD_DIR)/tests/power_groups
POWER_TEST_MEMORY := u_prop.u_band_mem0
TIED_DIR := $(POWER_TEST_DIR)/tied
TIED_DEF := $(TIED_DIR)/$(DESIGN).def
TIED_VERILOG := $(TIED_DIR)/$(DESIGN).v
TIED_SIGNOFF := $(TIED_DIR)/signoff

$(TIED_DEF): $(FINAL_DEF) tests/power_groups/tie_gate.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@IN_DEF=$(FINAL_DEF) MEMORY=$(POWER_TEST_MEMORY) OUT_DEF=$@.new OUT_VERILOG=$(TIED_VERILOG) \
	  $(VIEWER) -exit -no_init tests/power_groups/tie_gate.tcl > $(TIED_DIR)/tie_gate.log 2>&1 \
	  || { tail -3 $(TIED_DIR)/tie_gate.log; echo "see $(TIED_DIR)/tie_gate.log"; exit 1; }
	@grep '^tied ' $(TIED_DIR)/tie_gate.log
	@mv $@.new $@

$(TIED_VERILOG): $(TIED_DEF)

$(TIED_SIGNOFF)/activity/activity.tcl: $(TIED_DEF) signoff/$(DESIGN).toml signoff/frozen.toml
	@sed -e 's|^def = .*|def = "$(TIED_DEF)"|' signoff/frozen.toml > $(TIED_DIR)/tied.toml
	@sed -e 's|^include = .*|include = ["signoff/$(DESIGN).limits.toml", "$(TIED_DIR)/tied.toml"]|' \
	  signoff/$(DESIGN).toml > $(TIED_DIR)/$(DESIGN).toml
	@echo "sign-off's workload run on $(TIED_DEF)"
	@signoff run $(TIED_DIR)/$(DESIGN).toml -D variant=tied --only power -j $(SIGNOFF_JOBS) --out $(TIED_SIGNOFF) \
	  > $(TIED_DIR)/signoff.log 2>&1; \
	  if [ ! -s $@ ] || ! grep -q '"workload_ns"' $(TIED_SIGNOFF)/report.json; then \
	    grep -E '^(PASS|FAIL|ERROR) |^ +fail |^SIGNOFF' $(TIED_DIR)/signoff.log; \
	    echo "the workload run on the tied layout left no activity, see $(TIED_DIR)/signoff.log"; exit 1; \
	  fi

report-power-test: $(MEMORY_USE_FIGURES) $(TIED_SIGNOFF)/activity/activity.tcl
	STA=$(STA) MEMORY_USE=$(MEMORY_USE_FIGURES) TIED_NETLIST=$(TIED_VERILOG) TIED_SIGNOFF=$(TIED_SIGNOFF) \
	  TIED_MEMORY=$(POWER_TEST_MEMORY) tests/power_groups/run.sh
