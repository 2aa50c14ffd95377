SIM := poppy
SIM_FLAGS := --timescale 1ns/1ps --build-threads 4
FOURSTATE_DIR := build/fourstate
FOURSTATE_FILES := $(sort $(wildcard rtl/lae*.sv)) $(sort $(wildcard tb/models/*.sv)) tests/fourstate/lae_fourstate_tb.sv
SIM_BENCH_FILES := $(sort $(wildcard rtl/lae*.sv)) $(sort $(wildcard tb/models/*.sv)) \
  tb/lae_axi_memory.sv tb/lae_axi_checker.sv tb/lae_bench.sv tb/lae_tb.sv
SIM_BENCH_RUN ?= functional

.PHONY: fourstate fourstate-fault bench-fourstate

# the simulator exits 1 on $error or a failed assertion, RTL assertions included
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@if $(SIM) sim $(SIM_FLAGS) $(FOURSTATE_FILES) --top lae_fourstate_tb > $(FOURSTATE_DIR)/fourstate.log 2>&1 \
	    && [ "$$(tail -1 $(FOURSTATE_DIR)/fourstate.log)" = "FOURSTATE PASS" ]; then \
	  echo "fourstate: pass"; \
	else \
	  echo "fourstate: FAIL, see $(FOURSTATE_DIR)/fourstate.log"; grep -m 5 'ERROR\|FAIL' $(FOURSTATE_DIR)/fourstate.log; exit 1; \
	fi

# with the core reset pin left unknown the check must fail
fourstate-fault:
	@mkdir -p $(FOURSTATE_DIR)
	@$(SIM) sim $(SIM_FLAGS) $(FOURSTATE_FILES) --top lae_fourstate_tb +bad_input > $(FOURSTATE_DIR)/fault.log 2>&1; \
	if grep -q 'FOURSTATE FAIL' $(FOURSTATE_DIR)/fault.log && grep -q 'unknown clk control output' $(FOURSTATE_DIR)/fault.log; then \
	  echo "fourstate fault: failed as expected"; grep -m 1 'unknown clk control output' $(FOURSTATE_DIR)/fault.log; \
	else \
	  echo "fourstate fault: the check did not fail on an unknown reset"; exit 1; \
	fi

# one testbench run in four states (SIM_BENCH_RUN=NAME)
bench-fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@if $(SIM) sim $(SIM_FLAGS) $(SIM_BENCH_FILES) --top lae_tb +test=$(SIM_BENCH_RUN) +period_ns=1.25 \
	    > $(FOURSTATE_DIR)/bench_$(SIM_BENCH_RUN).log 2>&1 \
	    && [ "$$(tail -1 $(FOURSTATE_DIR)/bench_$(SIM_BENCH_RUN).log)" = "BENCH PASS" ]; then \
	  echo "$(SIM_BENCH_RUN) in four states: pass"; \
	else \
	  echo "$(SIM_BENCH_RUN) in four states: FAIL, see $(FOURSTATE_DIR)/bench_$(SIM_BENCH_RUN).log"; \
	  grep -m 5 'ERROR\|BENCH FAIL' $(FOURSTATE_DIR)/bench_$(SIM_BENCH_RUN).log; exit 1; \
	fi
