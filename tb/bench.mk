BENCH_DIR := build/bench
BENCH_RTL ?= $(sort $(wildcard rtl/lae*.sv))
BENCH_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH_SOURCES := tb/lae_axi_memory.sv tb/lae_axi_checker.sv tb/lae_bench.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) tb/lae_tb.sv
PARAM_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) tests/param/lae_param_tb.sv
BENCH_RUNS := workload functional chain backpressure stress axi_error core_reset apb_reset reset_core reset_apb reset_both pauses
BENCH_PERIOD_NS := 1.25
PARAM_ENGINES := 15 24

.PHONY: bench bench-build bench-param bench-fault bench-random bench-verilator $(addprefix bench-,$(BENCH_RUNS)) \
  $(addprefix bench-random-,$(BENCH_RUNS)) $(addprefix bench-verilator-,$(BENCH_RUNS))

# $(call bench_run,NAME,COMMAND): a run passes when the simulator exits with status 0 and the last
# line before its own report is BENCH PASS
define bench_run
@mkdir -p $(dir $(BENCH_DIR)/logs/$(1))
@start=$$(date +%s%N); \
$(2) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$(1).log 2>&1; \
status=$$?; \
milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$(1).log | tail -1); \
seconds=$$(printf '%d.%03d' $$((milliseconds / 1000)) $$((milliseconds % 1000))); \
if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/logs/$(1).log; then \
  echo "$(1): pass ($$seconds s)"; \
else \
  echo "$(1): FAIL ($$seconds s, exit status $$status)"; grep -m 5 'ERROR\|BENCH FAIL\|%Error' $(BENCH_DIR)/logs/$(1).log; exit 1; \
fi
endef

# the runs in the project's simulator
$(addprefix bench-,$(BENCH_RUNS)): bench-%:
	$(call bench_run,$*,$(call simulate,lae_tb,$(BENCH_FILES)) +test=$*)

# every run, continuing past a failure so that all results are seen
bench:
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=1; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/logs/workload.log; \
	exit $$failed

# the bench must fail on a case with one expected result word inverted; the case is remade from
# the generated one whenever that changes, so that it fails on the inverted word and nothing else
tests/faults/flipped_result.case: tests/cases/flat.case
	python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	i = next(n for n, line in enumerate(lines) if line.startswith("result ")); \
	word = lines[i].split()[1]; flipped = "%016x" % (int(word, 16) ^ 1); lines[i] = "result " + flipped; \
	print("# deliberate test bug: bit 0 of the first expected result word inverted (%s became %s)" % (word, flipped)); \
	print("# made by tb/bench.mk from tests/cases/flat.case, the testbench must fail on it"); \
	print("\n".join(lines))' $< > $@

bench-fault: tests/faults/flipped_result.case
	@mkdir -p $(BENCH_DIR)/logs
	@$(call simulate,lae_tb,$(BENCH_FILES)) +test=functional +cases=tests/faults/flipped_result.case \
	  +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/fault.log 2>&1; \
	if grep -q 'BENCH FAIL' $(BENCH_DIR)/logs/fault.log && grep -m 1 '^ERROR' $(BENCH_DIR)/logs/fault.log | grep -q 'descriptor 0 result word 0'; then \
	  echo "fault: failed as expected"; grep -m 1 '^ERROR' $(BENCH_DIR)/logs/fault.log; \
	else \
	  echo "fault: the bench did not fail on the inverted result word"; grep -m 1 '^ERROR' $(BENCH_DIR)/logs/fault.log; exit 1; \
	fi

# ENGINES at both ends of its range, outside the sign-off bench
bench-param:
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for engines in $(PARAM_ENGINES); do \
	  cases=$$(ls tests/cases/n$$engines/*.case | paste -sd, -); \
	  log=$(BENCH_DIR)/logs/param$$engines.log; \
	  $(call simulate,lae_param_tb,$(PARAM_FILES),ENGINES=$$engines) +test=param +cases=$$cases \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status = 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then echo "param $$engines: pass"; \
	  else echo "param $$engines: FAIL (exit status $$status)"; grep -m 5 'ERROR\|BENCH FAIL' $$log; failed=1; fi; \
	  grep '^FIGURE' $$log | sed "s/^/  /"; \
	done; \
	exit $$failed

# Verilator, which the sign-off's bench check uses, and which alone gives the random start states
VERILATOR_FLAGS := --cc --exe --main --timing --assert --timescale 1ns/1ps -Wno-fatal \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups 4
VERILATOR_MAKE := -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1
BENCH_BIN := $(BENCH_DIR)/lae_tb/lae_tb

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module lae_tb -Mdir $(@D) -o lae_tb $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(@D)/build.log | head -40; exit 1; }
	$(MAKE) -s -C $(@D) -f Vlae_tb.mk $(VERILATOR_MAKE) >> $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(addprefix bench-verilator-,$(BENCH_RUNS)): bench-verilator-%: $(BENCH_BIN)
	$(call bench_run,verilator/$*,$(BENCH_BIN) +test=$*)

bench-verilator: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-verilator-$$run || failed=1; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/logs/verilator/workload.log; \
	exit $$failed

# every run again from a random start state of the design (RANDOM_SEED=N)
RANDOM_SEED ?= 1

bench-random: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-random-$$run || failed=1; \
	done; \
	exit $$failed

$(addprefix bench-random-,$(BENCH_RUNS)): bench-random-%: $(BENCH_BIN)
	$(call bench_run,random_$*,$(BENCH_BIN) +test=$* +verilator+rand+reset+2 +verilator+seed+$(RANDOM_SEED))
