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

# The register clock tree of a routed database at TT (with the workload's
# activity), SS and FF, each corner in a timer run of its own.
.PHONY: report-clock-tree eco-report-clock-tree report-clock-tree-fault

# $(call clock_tree,DATABASE,NETLIST,SIGNOFF_RUN,LIB_DIR,REPORT_DIR[,SETTINGS])
define clock_tree
@mkdir -p $(5)
@status=0; \
for corner in tt ss ff; do \
  activity=""; if [ $$corner = tt ]; then activity=$(3)/activity/activity.tcl; fi; \
  env DATABASE=$(1) CORNER=$$corner NETLIST=$(2) SPEF=$(VIEWS_DIR)/$(1)/$(DESIGN)_$$corner.spef \
    SDC=$(VIEWS_DIR)/$(1)/$(DESIGN)_func.sdc LIB_DIR=$(4) ACTIVITY=$$activity THREADS=$(POWER_THREADS) \
    REPORT=$(5)/clock_tree_$$corner.txt $(6) $(STA) -no_init -exit scripts/report_clock_tree.tcl \
    > $(5)/clock_tree_$$corner.log 2>&1; \
  run=$$?; \
  grep -E '^(tree_cap|clock_slew|insertion|memory|power|pass|FAIL)' $(5)/clock_tree_$$corner.log | sed "s/^/$$corner /"; \
  if [ $$run -ne 0 ] || ! grep -q '^pass ' $(5)/clock_tree_$$corner.log; then \
    echo "$$corner: see $(5)/clock_tree_$$corner.log"; status=1; \
  fi; \
done; \
exit $$status
endef

report-clock-tree:
	$(call clock_tree,frozen,$(FINAL_VERILOG),$(SIGNOFF_DIR)/$(DESIGN),$(FROZEN_LIB_DIR),$(REPORTS))

eco-report-clock-tree:
	$(call clock_tree,eco,$(ECO_FINAL_VERILOG),$(SIGNOFF_DIR)/$(DESIGN)-eco,$(ECO_LIB_DIR),$(ECO_REPORTS))

# The tree walked from clk alone: the pclk registers are left unreached,
# and the report must fail on that.
report-clock-tree-fault:
	@mkdir -p $(REPORTS)/clock_tree_fault
	@if env DATABASE=frozen CORNER=ss NETLIST=$(FINAL_VERILOG) SPEF=$(VIEWS_DIR)/frozen/$(DESIGN)_ss.spef \
	    SDC=$(VIEWS_DIR)/frozen/$(DESIGN)_func.sdc LIB_DIR=$(FROZEN_LIB_DIR) CLOCK_PORTS=clk THREADS=$(POWER_THREADS) \
	    REPORT=$(REPORTS)/clock_tree_fault/clock_tree_ss.txt $(STA) -no_init -exit scripts/report_clock_tree.tcl \
	    > $(REPORTS)/clock_tree_fault/clock_tree_ss.log 2>&1; then \
	  echo "clock tree fault: the report passed with the pclk root left out"; exit 1; \
	elif grep -q '^FAIL clock tree frozen ss tree: the tree reaches .* register clock pins' $(REPORTS)/clock_tree_fault/clock_tree_ss.log; then \
	  echo "clock tree fault: failed as expected"; grep '^FAIL' $(REPORTS)/clock_tree_fault/clock_tree_ss.log; \
	else \
	  echo "clock tree fault: the report failed for another reason"; tail -3 $(REPORTS)/clock_tree_fault/clock_tree_ss.log; exit 1; \
	fi
