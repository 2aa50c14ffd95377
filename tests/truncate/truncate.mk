TRUNCATE_DEFINE := LAE_QP_TRUNCATE=1
TRUNCATE_CASES := tests/cases/truncate
TRUNCATE_DIR := build/bench_truncate

.PHONY: bench-truncate bench-truncate-fault bench-netlist bench-netlist-fault $(addprefix bench-truncate-,$(BENCH_RUNS))

# a run's case list as the bench sets it, with every case taken from TRUNCATE_CASES
truncate_list = /^ *"[a-z_", ]*": begin/ { labels = $$0 } \
  /case_list = "/ && index(labels, run) { split($$0, part, "\""); print part[2]; exit }

$(TRUNCATE_DIR)/%.cases: tb/lae_bench.sv
	@mkdir -p $(@D)
	@awk -v run='"$*"' '$(truncate_list)' $< | sed 's|[^,][^,]*|$(TRUNCATE_CASES)/&.case|g' > $@.new
	@grep -q . $@.new || { echo "no case list for the run $* in $<"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# the twelve runs on the RTL of release 1.2's offset step
$(addprefix bench-truncate-,$(BENCH_RUNS)): bench-truncate-%: $(TRUNCATE_DIR)/%.cases
	$(call bench_run,truncate/$*,$(call simulate,lae_tb,$(BENCH_FILES),,$(TRUNCATE_DEFINE)) +test=$* +cases=$$(cat $<))

bench-truncate:
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-truncate-$$run || failed=1; \
	done; \
	exit $$failed

# the same RTL must fail the qp case of the rounded offset on a result word
bench-truncate-fault:
	@mkdir -p $(BENCH_DIR)/logs/truncate
	@log=$(BENCH_DIR)/logs/truncate/fault.log; \
	$(call simulate,lae_tb,$(BENCH_FILES),,$(TRUNCATE_DEFINE)) +test=backpressure +cases=tests/cases/qp.case \
	  +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'BENCH FAIL' $$log && grep -m 1 '^ERROR' $$log | grep -q '\.case descriptor [0-9]* result word'; then \
	  echo "truncate fault: failed as expected"; grep -m 1 '^ERROR' $$log; \
	else \
	  echo "truncate fault: the RTL under $(TRUNCATE_DEFINE) did not fail on the cases of the rounded offset"; exit 1; \
	fi

# The bench on a gate-level netlist, by default the final netlist of the base layout, which
# is built with release 1.2's offset step, against its cases. The netlist is copied first.
NETLIST_BENCH ?= build/flow/final/lae.v
NETLIST_CASES ?= $(TRUNCATE_CASES)/qp.case
NETLIST_TEST ?= backpressure
NETLIST_DIR := build/bench_netlist
NETLIST_FILES = $(NETLIST_DIR)/cells.v $(SCAN_MEMORIES) $(NETLIST_DIR)/netlist.v $(BENCH_SOURCES) tb/lae_tb.sv
NETLIST_SIM = $(call simulate_gates,lae_tb,$(NETLIST_FILES)) +test=$(NETLIST_TEST)

# the kit's cell models of every master that the netlist uses
define netlist_inputs
@rm -rf $(NETLIST_DIR) && mkdir -p $(NETLIST_DIR) && cp $(NETLIST_BENCH) $(NETLIST_DIR)/netlist.v
@python3 -c 'import sys; sys.path.insert(0, "scripts"); import scan_shift; \
scan_shift.write_cells(scan_shift.read_instances(sys.argv[1]), sys.argv[2], sys.argv[3])' \
  $(NETLIST_DIR)/netlist.v $(SCAN_CELL_MODELS) $(NETLIST_DIR)/cells.v
endef

bench-netlist:
	$(netlist_inputs)
	$(call bench_run,netlist/$(NETLIST_TEST)_$(subst /,_,$(basename $(NETLIST_CASES))),$(NETLIST_SIM) +cases=$(NETLIST_CASES))

# the same netlist must fail the qp case of the other offset step on a result word
NETLIST_OTHER_CASES ?= tests/cases/qp.case

bench-netlist-fault:
	$(netlist_inputs)
	@mkdir -p $(BENCH_DIR)/logs/netlist
	@log=$(BENCH_DIR)/logs/netlist/fault.log; \
	$(NETLIST_SIM) +cases=$(NETLIST_OTHER_CASES) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'BENCH FAIL' $$log && grep -m 1 '^ERROR' $$log | grep -q '\.case descriptor [0-9]* result word'; then \
	  echo "netlist fault: $(NETLIST_BENCH) fails $(NETLIST_OTHER_CASES), as it must"; grep '^ERROR\|^BENCH FAIL' $$log; \
	else \
	  echo "netlist fault: $(NETLIST_BENCH) did not fail on $(NETLIST_OTHER_CASES) at a result word"; tail -3 $$log; exit 1; \
	fi
