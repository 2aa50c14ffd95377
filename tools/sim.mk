SIM := poppy
SIM_FLAGS := --timescale 1ns/1ps --build-threads 4
FOURSTATE_DIR := $(BUILD_DIR)/fourstate
FOURSTATE_FILES := $(sort $(wildcard rtl/lae*.sv)) $(sort $(wildcard tb/models/*.sv)) tests/fourstate/lae_fourstate_tb.sv

# the testbench's command up to its plusargs, $(call simulate,TOP,FILES[,PARAMETER=VALUE[,DEFINE=VALUE]]),
# in four states on one thread; the simulator exits 1 on $error or a failed assertion
simulate = $(SIM) sim $(SIM_FLAGS) --threads 1 $(2) --top $(1) $(addprefix -G,$(3)) $(addprefix +define+,$(4) $(ENGINE_DEFINES))

# the same for a gate-level netlist, $(call simulate_gates,TOP,FILES), with the cells' zero delays left out
simulate_gates = $(SIM) sim $(SIM_FLAGS) --threads 4 -nospecify $(2) --top $(1)

.PHONY: fourstate fourstate-fault

# the simulator exits 1 on $error or a failed assertion, RTL assertions included
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@if $(SIM) sim $(SIM_FLAGS) $(addprefix +define+,$(ENGINE_DEFINES)) $(FOURSTATE_FILES) --top lae_fourstate_tb > $(FOURSTATE_DIR)/fourstate.log 2>&1 \
	    && [ "$$(tail -1 $(FOURSTATE_DIR)/fourstate.log)" = "FOURSTATE PASS" ]; then \
	  echo "fourstate: pass"; \
	else \
	  echo "fourstate: FAIL, see $(FOURSTATE_DIR)/fourstate.log"; grep -m 5 'ERROR\|FAIL' $(FOURSTATE_DIR)/fourstate.log; exit 1; \
	fi

# with the core reset pin left unknown the check must fail
fourstate-fault:
	@mkdir -p $(FOURSTATE_DIR)
	@$(SIM) sim $(SIM_FLAGS) $(addprefix +define+,$(ENGINE_DEFINES)) $(FOURSTATE_FILES) --top lae_fourstate_tb +bad_input > $(FOURSTATE_DIR)/fault.log 2>&1; \
	if grep -q 'FOURSTATE FAIL' $(FOURSTATE_DIR)/fault.log && grep -q 'unknown clk control output' $(FOURSTATE_DIR)/fault.log; then \
	  echo "fourstate fault: failed as expected"; grep -m 1 'unknown clk control output' $(FOURSTATE_DIR)/fault.log; \
	else \
	  echo "fourstate fault: the check did not fail on an unknown reset"; exit 1; \
	fi
