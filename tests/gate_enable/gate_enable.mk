GATE_ENABLE_DIR := $(BUILD_DIR)/gate_enable
GATE_ENABLE_RTL ?= rtl
GATE_ENABLE_SBY := tests/gate_enable/gate_enable.sby
GATE_ENABLE_CELLS = $(filter-out tb/models/fakeram%,$(sort $(wildcard tb/models/*.sv))) tests/gate_enable/memories.sv
GATE_ENABLE_MEMORIES := u_fetch.u_stage_mem0 u_fetch.u_stage_mem1 u_prop.u_band_mem0 u_prop.u_band_mem1 \
  u_prop.u_band_mem2 u_prop.u_band_mem3 u_sad.u_coarse_mem u_sad.u_cur_mem u_sad.u_win_mem0 u_sad.u_win_mem1
GATE_ENABLE_JOBS := 4

.PHONY: gate-enable-proof gate-enable-fault

# $(call gate_enable_prove,RTL_DIR,OUT_DIR,TASKS): the reader's list of the product's defines, the RTL
# in RTL_DIR and the cells, then the proof of TASKS (every memory when empty) under OUT_DIR
gate_enable_prove = mkdir -p $(2); \
  ( for define in $(ENGINE_DEFINES); do echo "-D$$define"; done; \
    for file in $$(ls $(1)/lae*.sv | sort) $(GATE_ENABLE_CELLS); do echo "$$(realpath $$file)"; done ) > $(2)/sources.f; \
  GATE_ENABLE_SOURCES=$(2)/sources.f sby -f -j $(GATE_ENABLE_JOBS) --prefix $(2)/gate_enable $(GATE_ENABLE_SBY) $(3) \
    > $(2)/sby.log 2>&1

# a line a memory with the verdict of its proof; fails unless every memory is proved
gate-enable-proof:
	@rm -rf $(GATE_ENABLE_DIR)/proof
	@start=$$(date +%s); \
	$(call gate_enable_prove,$(GATE_ENABLE_RTL),$(GATE_ENABLE_DIR)/proof,); \
	failed=0; \
	for memory in $(GATE_ENABLE_MEMORIES); do \
	  task=$(GATE_ENABLE_DIR)/proof/gate_enable_$${memory##*.u_}; \
	  verdict=$$(cut -d ' ' -f 1 $$task/status 2>/dev/null); \
	  if [ "$$verdict" = PASS ]; then \
	    echo "$$memory: proved from any state"; \
	  else \
	    echo "$$memory: NOT PROVED ($${verdict:-no result}), see $$task/logfile.txt"; failed=1; \
	  fi; \
	done; \
	echo "gate enable proof: $$(($$(date +%s) - start)) s on $(GATE_ENABLE_JOBS) threads"; \
	exit $$failed

# The enable of one memory narrowed to its reads, on a copy of the RTL. The proof of that memory
# must end in a counterexample and the bench run must stop on the memory's own assertion.
GATE_ENABLE_FAULT_DIR := $(GATE_ENABLE_DIR)/fault
GATE_ENABLE_FAULT_MEMORY := u_prop.u_band_mem2
GATE_ENABLE_FAULT_TASK := $(lastword $(subst .u_, ,$(GATE_ENABLE_FAULT_MEMORY)))
GATE_ENABLE_FAULT_FILE := lae_prop.sv
GATE_ENABLE_FAULT_EDIT := s/^\( *\.clock_enable *(sram_ce\[2\]\)),$$/\1 \& !sram_we[2]),/
GATE_ENABLE_FAULT_TEST := functional
GATE_ENABLE_FAULT_FILES = $(addprefix $(GATE_ENABLE_FAULT_DIR)/,$(BENCH_RTL)) $(BENCH_MODELS) $(BENCH_SOURCES) tb/lae_tb.sv

gate-enable-fault:
	@rm -rf $(GATE_ENABLE_FAULT_DIR) && mkdir -p $(GATE_ENABLE_FAULT_DIR)/rtl
	@cp $(BENCH_RTL) $(GATE_ENABLE_FAULT_DIR)/rtl/
	@sed -i '$(GATE_ENABLE_FAULT_EDIT)' $(GATE_ENABLE_FAULT_DIR)/rtl/$(GATE_ENABLE_FAULT_FILE)
	@changed=$$(diff rtl/$(GATE_ENABLE_FAULT_FILE) $(GATE_ENABLE_FAULT_DIR)/rtl/$(GATE_ENABLE_FAULT_FILE) | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then \
	  echo "gate enable fault: the edit changed $$changed lines of rtl/$(GATE_ENABLE_FAULT_FILE), not one"; exit 1; \
	fi; \
	diff rtl/$(GATE_ENABLE_FAULT_FILE) $(GATE_ENABLE_FAULT_DIR)/rtl/$(GATE_ENABLE_FAULT_FILE) | grep '^>' | sed 's/^> */  mutant: /'

	@start=$$(date +%s); \
	task=$(GATE_ENABLE_FAULT_DIR)/proof/gate_enable_$(GATE_ENABLE_FAULT_TASK); \
	$(call gate_enable_prove,$(GATE_ENABLE_FAULT_DIR)/rtl,$(GATE_ENABLE_FAULT_DIR)/proof,$(GATE_ENABLE_FAULT_TASK)); \
	verdict=$$(cut -d ' ' -f 1 $$task/status 2>/dev/null); \
	if [ "$$verdict" = FAIL ] && [ -s $$task/engine_0/trace.vcd ] \
	    && grep -q 'Assert failed in lae: $(GATE_ENABLE_FAULT_MEMORY).clock_enable_covers_ce$$' $$task/logfile.txt; then \
	  echo "gate enable fault: the proof of $(GATE_ENABLE_FAULT_MEMORY) fails as it must ($$(($$(date +%s) - start)) s)"; \
	  grep -m 1 'failed assertion' $$task/logfile.txt | sed 's/.*summary: */  /'; \
	else \
	  echo "gate enable fault: the proof of $(GATE_ENABLE_FAULT_MEMORY) did not fail on its assertion ($${verdict:-no result})"; \
	  echo "  see $$task/logfile.txt"; exit 1; \
	fi

	@start=$$(date +%s%N); \
	log=$(GATE_ENABLE_FAULT_DIR)/$(GATE_ENABLE_FAULT_TEST).log; \
	$(call simulate,lae_tb,$(GATE_ENABLE_FAULT_FILES)) +test=$(GATE_ENABLE_FAULT_TEST) \
	  $(call bench_cases,$(GATE_ENABLE_FAULT_TEST)) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	if [ $$status != 0 ] && grep -m 1 -A 1 '^ERROR' $$log | grep -q 'dut\.$(GATE_ENABLE_FAULT_MEMORY)\.clock_enable_covers_ce$$'; then \
	  echo "gate enable fault: the $(GATE_ENABLE_FAULT_TEST) run fails first on the assertion of $(GATE_ENABLE_FAULT_MEMORY) ($$((($$(date +%s%N) - start) / 1000000)) ms)"; \
	  grep -m 1 -A 1 '^ERROR' $$log | sed 's/^ */  /'; \
	else \
	  echo "gate enable fault: the $(GATE_ENABLE_FAULT_TEST) run did not stop on the assertion of $(GATE_ENABLE_FAULT_MEMORY) (exit status $$status)"; \
	  echo "  see $$log"; exit 1; \
	fi
