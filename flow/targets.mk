# the specification's targets that the sign-off command does not judge, on the final layout
TARGETS_DIR := $(BUILD_DIR)/targets

.PHONY: check-targets check-targets-test

check-targets: $(FINAL_DEF) $(NETLIST)
	@mkdir -p $(TARGETS_DIR)
	FINAL_DEF=$(FINAL_DEF) NETLIST=$(NETLIST) SDC_FILE=$(SDC) TARGETS_DIR=$(TARGETS_DIR) UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	  $(VIEWER) -exit -no_init scripts/check_targets.tcl > $(TARGETS_DIR)/check_targets.log 2>&1; \
	  status=$$?; grep -E '^(layout|PASS|FAIL|insertion|final utilization|targets check)' $(TARGETS_DIR)/check_targets.log; \
	  grep -q '^targets check: 0 failed' $(TARGETS_DIR)/check_targets.log && exit $$status; exit 1

check-targets-test: $(FINAL_DEF) $(NETLIST)
	FINAL_DEF=$(FINAL_DEF) NETLIST=$(NETLIST) VIEWER=$(VIEWER) tests/targets_check/run.sh
