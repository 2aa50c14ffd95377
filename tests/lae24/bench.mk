# The testbench's own case lists name the base's cases. The derivative runs
# the same twelve runs, each naming its own cases under tests/cases/lae24.
BENCH_CASES_workload := workload
BENCH_CASES_functional := edges flat align window
BENCH_CASES_stress := chain band align flat
BENCH_CASES_chain := chain band
BENCH_CASES_backpressure := qp random edges
BENCH_CASES_axi_error := random chain
BENCH_CASES_core_reset := random
BENCH_CASES_apb_reset := flat
BENCH_CASES_reset_core := qp
BENCH_CASES_reset_apb := qp
BENCH_CASES_reset_both := qp
BENCH_CASES_pauses := pauses

comma := ,
empty :=
space := $(empty) $(empty)

# $(call bench_cases,TEST): the +cases= of TEST for the product, nothing for the base
bench_cases = $(if $(CASE_PREFIX),+cases=$(subst $(space),$(comma),$(addprefix $(CASE_PREFIX),$(BENCH_CASES_$(1)))))

ifeq ($(PRODUCT),lae24)
LAE24_RUNS := $(addprefix lae24-,$(BENCH_RUNS))

.PHONY: $(addprefix bench-,$(LAE24_RUNS)) $(addprefix bench-verilator-,$(LAE24_RUNS)) \
  $(addprefix bench-random-,$(LAE24_RUNS))

$(addprefix bench-,$(LAE24_RUNS)): bench-lae24-%:
	$(call bench_run,$*,$(call simulate,lae_tb,$(BENCH_FILES)) +test=$* $(call bench_cases,$*))

$(addprefix bench-verilator-,$(LAE24_RUNS)): bench-verilator-lae24-%: $(BENCH_BIN)
	$(call bench_run,verilator/$*,$(BENCH_BIN) +test=$* $(call bench_cases,$*))

$(addprefix bench-random-,$(LAE24_RUNS)): bench-random-lae24-%: $(BENCH_BIN)
	$(call bench_run,random_$*,$(BENCH_BIN) +test=$* $(call bench_cases,$*) +verilator+rand+reset+2 \
	  +verilator+seed+$(RANDOM_SEED))

# make bench, bench-verilator and bench-random run these instead
BENCH_RUNS := $(LAE24_RUNS)
endif
