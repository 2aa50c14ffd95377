DESIGN := lae
RTL_FILES ?= $(sort $(wildcard rtl/lae*.sv))
SDC ?= constraints/func.sdc

# The base (lae, 15 engines), the derivative (lae24, 24 engines) or the
# speed grade (lae1g, the base at 1 GHz), each with a build folder of its
# own; the last two are built on the updated kit. Synthesis, the equivalence
# check and the flow's settings read these from the environment.
PRODUCT ?= lae
ifeq ($(PRODUCT),lae24)
BUILD_DIR := build/lae24
DESIGN_FILE := design_lae24.json
ENGINE_DEFINES := LAE_ENGINES=24
CASE_ENGINES := 24
CASE_DIR := tests/cases/lae24
CASE_PREFIX := lae24/
else ifeq ($(PRODUCT),lae1g)
BUILD_DIR := build/lae1g
DESIGN_FILE := design_lae1g.json
ENGINE_DEFINES := LAE_1GHZ
CASE_ENGINES := 15
CASE_DIR := tests/cases
CASE_PREFIX :=
SDC := constraints/lae1g/func.sdc
else ifeq ($(PRODUCT),lae)
BUILD_DIR := build
DESIGN_FILE := design.json
ENGINE_DEFINES :=
CASE_ENGINES := 15
CASE_DIR := tests/cases
CASE_PREFIX :=
else
$(error PRODUCT is lae, lae24 or lae1g, not $(PRODUCT))
endif
SIGNOFF_CONFIG := signoff/$(PRODUCT).toml
SDC_DIR := $(dir $(SDC))
# products built on the updated kit from their first synthesis, with no ECO
NEW_KIT_PRODUCTS := lae24 lae1g
NEW_KIT := $(filter $(PRODUCT),$(NEW_KIT_PRODUCTS))
PRODUCT_SETTINGS := $(if $(NEW_KIT),flow/updated_kit.tcl flow/$(PRODUCT).tcl)
export PRODUCT
export RTL_DEFINES := $(ENGINE_DEFINES)
export BUILD_DIR

FLOW_DIR := $(BUILD_DIR)/flow
REPORTS := $(FLOW_DIR)/reports
LOGS := $(FLOW_DIR)/logs
HASH := $(FLOW_DIR)/hash

NETLIST := $(FLOW_DIR)/1_synth/$(DESIGN).v
FLOORPLAN_DB := $(FLOW_DIR)/2_1_floorplan.odb
SCAN_DB := $(FLOW_DIR)/2_2_scan.odb
GRID_DB := $(FLOW_DIR)/2_3_grid.odb
SPARE_DB := $(FLOW_DIR)/2_4_spares.odb
GLOBAL_DB := $(FLOW_DIR)/3_1_global.odb
STITCHED_DB := $(FLOW_DIR)/3_2_stitched.odb
PLACED_DB := $(FLOW_DIR)/3_3_placed.odb
PLACED_DEF := $(FLOW_DIR)/$(DESIGN)_placed.def
PLACED_VERILOG := $(FLOW_DIR)/$(DESIGN)_placed.v
PLACED_TIMING := $(REPORTS)/placed_timing.txt
CI_REPORT := $(REPORTS)/ci_checks.txt
CTS_DB := $(FLOW_DIR)/4_cts.odb
GROUTED_DB := $(FLOW_DIR)/5_1_grouted.odb
DETAILED_DB := $(FLOW_DIR)/5_2_routed.odb
DETAILED_DEF := $(FLOW_DIR)/$(DESIGN)_routed.def
ROUTED_DB := $(FLOW_DIR)/5_3_recovered.odb
FINAL_DEF := $(FLOW_DIR)/final/$(DESIGN).def
FINAL_VERILOG := $(FLOW_DIR)/final/$(DESIGN).v
FINAL_GDS := $(FLOW_DIR)/final/$(DESIGN).gds
MACRO_MASTERS := fakeram_256x128 fakeram_256x64 fakeram7_128x64
PICTURE := doc/images/$(PRODUCT)_placed.png
EQUIV_DIR := $(FLOW_DIR)/equivalence

SETTINGS := flow/settings.tcl flow/load.tcl tools/router.tcl $(PRODUCT_SETTINGS)
CONSTRAINTS := $(SETTINGS) flow/constraints.tcl $(SDC)
LATE_CONSTRAINTS := $(CONSTRAINTS) flow/load_corners.tcl flow/report_stage.tcl

.PHONY: synth floorplan place picture flow-ci equivalence early flow-clean FORCE
.PHONY: cts route-global route final

synth: $(NETLIST)
floorplan: $(GRID_DB)
place: $(PLACED_DB) $(PLACED_TIMING)
picture: $(PICTURE)
flow-ci: $(CI_REPORT)
cts: $(CTS_DB)
route-global: $(GROUTED_DB)
route: $(FINAL_DEF)
final: $(FINAL_VERILOG) $(FINAL_GDS)
equivalence: $(EQUIV_DIR)/pass

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD_DIR)/signoff-early

flow-clean:
	rm -rf $(FLOW_DIR)

# A stage reruns when the content of an input changes: each input has a
# checksum file that is rewritten only when the sum differs, and the stages
# depend on those files instead of the inputs.
hashes = $(foreach file,$(1),$(HASH)/$(file).md5)

$(HASH)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HASH)/rtl_files.txt: FORCE
	@mkdir -p $(@D)
	@echo $(abspath $(RTL_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# $(call stage,NAME,COMMAND): runs a step into its log and notes its time
define stage
@mkdir -p $(LOGS) $(REPORTS)
@echo "$(1)"
@start=$$(date +%s); \
if $(2) > $(LOGS)/$(1).log 2>&1; then \
  echo "$(1) $$(($$(date +%s) - start)) s" >> $(REPORTS)/runtimes.txt; \
else \
  tail -25 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; \
fi
endef

# Synthesis and the equivalence check read one copy of the RTL, taken when
# synthesis starts, so that edits made during a run cannot part them.
RTL_COPY := $(FLOW_DIR)/1_synth/rtl
RTL_COPIES = $(addprefix $(RTL_COPY)/,$(notdir $(RTL_FILES)))

$(NETLIST): $(call hashes,$(RTL_FILES) $(SDC) tools/synth.tcl flow/settings.tcl $(PRODUCT_SETTINGS)) $(HASH)/rtl_files.txt
	@test -n "$(RTL_FILES)" || (echo "no RTL in rtl/"; exit 1)
	@rm -rf $(RTL_COPY) && mkdir -p $(RTL_COPY) && cp $(RTL_FILES) $(RTL_COPY)/
	$(call stage,1_synth,REPORT_DIR=$(REPORTS) $(SYNTH_RUN) $(@D) $(SDC) $(RTL_COPIES))

$(FLOORPLAN_DB): $(call hashes,$(NETLIST) flow/floorplan.tcl $(SETTINGS) $(SDC))
	$(call stage,2_1_floorplan,NETLIST=$(NETLIST) SDC_FILE=$(SDC) REPORT_DIR=$(REPORTS) OUT_DB=$@ \
	  $(PNR_RUN) flow/floorplan.tcl)

$(SCAN_DB): $(call hashes,$(FLOORPLAN_DB) flow/scan_insert.tcl $(SETTINGS))
	$(call stage,2_2_scan_insert,IN_DB=$(FLOORPLAN_DB) REPORT_DIR=$(REPORTS) OUT_DB=$@ \
	  $(PNR_RUN) flow/scan_insert.tcl)

$(GRID_DB): $(call hashes,$(SCAN_DB) flow/power_grid.tcl $(SETTINGS))
	$(call stage,2_3_power_grid,IN_DB=$(SCAN_DB) REPORT_DIR=$(REPORTS) OUT_DB=$@ \
	  $(PNR_RUN) flow/power_grid.tcl)

$(SPARE_DB): $(call hashes,$(GRID_DB) flow/spares.tcl $(SETTINGS))
	$(call stage,2_4_spares,IN_DB=$(GRID_DB) REPORT_DIR=$(REPORTS) OUT_DB=$@ \
	  $(PNR_RUN) flow/spares.tcl)

$(GLOBAL_DB): $(call hashes,$(SPARE_DB) flow/place_global.tcl $(CONSTRAINTS))
	$(call stage,3_1_place_global,IN_DB=$(SPARE_DB) SDC_FILE=$(SDC) OUT_DB=$@ \
	  $(PNR_RUN) flow/place_global.tcl)

$(STITCHED_DB): $(call hashes,$(GLOBAL_DB) flow/scan_stitch.tcl $(CONSTRAINTS))
	$(call stage,3_2_scan_stitch,IN_DB=$(GLOBAL_DB) SDC_FILE=$(SDC) REPORT_DIR=$(REPORTS) OUT_DB=$@ \
	  $(PNR_RUN) flow/scan_stitch.tcl)

$(PLACED_DB): $(call hashes,$(STITCHED_DB) flow/place_detail.tcl $(CONSTRAINTS))
	$(call stage,3_3_place_detail,IN_DB=$(STITCHED_DB) SDC_FILE=$(SDC) OUT_DB=$@ \
	  OUT_DEF=$(PLACED_DEF) OUT_VERILOG=$(PLACED_VERILOG) $(PNR_RUN) flow/place_detail.tcl)

$(PLACED_DEF) $(PLACED_VERILOG): $(PLACED_DB)

# after placement; none of these is part of ci
$(CTS_DB): $(call hashes,$(PLACED_DB) flow/cts.tcl flow/macro_clock.tcl flow/scan_reorder.tcl $(LATE_CONSTRAINTS))
	$(call stage,4_cts,IN_DB=$(PLACED_DB) SDC_FILE=$(SDC) REPORT_DIR=$(REPORTS) OUT_DB=$@ \
	  $(PNR_RUN) flow/cts.tcl)

$(GROUTED_DB): $(call hashes,$(CTS_DB) flow/route_global.tcl flow/macro_clock.tcl $(LATE_CONSTRAINTS))
	$(call stage,5_1_route_global,IN_DB=$(CTS_DB) SDC_FILE=$(SDC) REPORT_DIR=$(REPORTS) OUT_DB=$@ \
	  $(PNR_RUN) flow/route_global.tcl)

$(DETAILED_DEF): $(call hashes,$(GROUTED_DB) flow/route_detail.tcl $(LATE_CONSTRAINTS))
	$(call stage,5_2_route_detail,IN_DB=$(GROUTED_DB) SDC_FILE=$(SDC) REPORT_DIR=$(REPORTS) OUT_DB=$(DETAILED_DB) \
	  OUT_DEF=$@ $(PNR_RUN) flow/route_detail.tcl)

$(DETAILED_DB): $(DETAILED_DEF)

# thresholds raised where the slack allows; the flavors share one layout, so nothing is rerouted
$(FINAL_DEF): $(call hashes,$(DETAILED_DEF) flow/recover_power.tcl $(LATE_CONSTRAINTS))
	@mkdir -p $(@D)
	$(call stage,5_3_recover_power,IN_DB=$(DETAILED_DB) SDC_FILE=$(SDC) REPORT_DIR=$(REPORTS) OUT_DB=$(ROUTED_DB) \
	  OUT_DEF=$@ $(PNR_RUN) flow/recover_power.tcl)

$(FINAL_VERILOG): $(call hashes,$(FINAL_DEF) flow/final.tcl $(SETTINGS))
	$(call stage,5_4_final,IN_DB=$(ROUTED_DB) OUT_VERILOG=$@ OUT_VERILOG_PG=$(FLOW_DIR)/final/$(DESIGN)_pg.v \
	  $(PNR_RUN) flow/final.tcl)

# the GDS merge runs in KLayout's Python module
$(FINAL_GDS): $(call hashes,$(FINAL_DEF) flow/stream_gds.py)
	$(call stage,5_5_stream_gds,IN_DEF=$(FINAL_DEF) OUT_GDS=$@ MACROS="$(MACRO_MASTERS)" python3 flow/stream_gds.py)

$(PLACED_TIMING): $(call hashes,$(PLACED_DB) flow/report_placed.tcl $(CONSTRAINTS))
	$(call stage,3_4_report_placed,IN_DB=$(PLACED_DB) SDC_FILE=$(SDC) REPORT_DIR=$(REPORTS) \
	  $(PNR_RUN) flow/report_placed.tcl)

$(CI_REPORT): $(call hashes,$(PLACED_DB) flow/check.tcl $(CONSTRAINTS))
	$(call stage,3_5_check,IN_DB=$(PLACED_DB) SDC_FILE=$(SDC) REPORT_DIR=$(REPORTS) \
	  $(PNR_RUN) flow/check.tcl)

# The viewer leaves out cells under about a pixel, so the layout is drawn
# large and then scaled down to a small file.
$(PICTURE): $(call hashes,$(PLACED_DEF) flow/picture.tcl flow/settings.tcl)
	@mkdir -p $(@D)
	$(call stage,picture,IN_DEF=$(PLACED_DEF) OUT_IMAGE=$(FLOW_DIR)/$(DESIGN)_placed_full.png IMAGE_WIDTH=1100 \
	  $(PICTURE_RUN) flow/picture.tcl)
	convert $(FLOW_DIR)/$(DESIGN)_placed_full.png -resize 720x -colors 64 $@

$(EQUIV_DIR)/pass: $(call hashes,$(PLACED_VERILOG) $(NETLIST) tools/equivalence/run.py tools/equivalence/job.yaml.in)
	$(call stage,4_equivalence,$(EQUIV_RUN) $(EQUIV_DIR) $(PLACED_VERILOG) $(FLOW_DIR)/1_synth/stages $(RTL_COPIES))

# The speed grade's constraints are the base's with clk at 1.0 ns and the
# crossings bounded by one period of it. They are committed, so that
# sign-off reads them, and must stay what this rule writes.
LAE1G_SDCS := constraints/lae1g/func.sdc constraints/lae1g/shift.sdc
.PHONY: constraints-lae1g constraints-check constraints-check-fault

# $(call lae1g_sdc,BASE_SDC): the speed grade's copy on standard output
lae1g_sdc = { echo "\# generated by make constraints-lae1g from $(1): clk at 1.0 ns, crossings bounded by 1.0 ns"; \
  sed -e 's/^create_clock -name clk -period 1250 /create_clock -name clk -period 1000 /' \
    -e 's/^set_max_delay 1250 /set_max_delay 1000 /' -e 's/^\# scan at 40% of the period/\# scan at 50% of the period/' $(1); }

constraints-lae1g:
	@mkdir -p constraints/lae1g
	@for mode in func shift; do $(call lae1g_sdc,constraints/$$mode.sdc) > constraints/lae1g/$$mode.sdc; done

# each copy against what the rule writes, and the clock and bounds that it must hold
CONSTRAINTS_SOURCE ?= constraints
constraints-check:
	@mkdir -p $(BUILD_DIR)/constraints
	@failed=0; source=$(CONSTRAINTS_SOURCE); \
	for mode in func shift; do \
	  $(call lae1g_sdc,$$source/$$mode.sdc) | sed "1s|$$source/|constraints/|" > $(BUILD_DIR)/constraints/$$mode.sdc; \
	  if ! diff -q $(BUILD_DIR)/constraints/$$mode.sdc $$source/lae1g/$$mode.sdc > /dev/null; then \
	    echo "constraints check: constraints/lae1g/$$mode.sdc differs from what make constraints-lae1g writes"; failed=1; \
	  fi; \
	  if grep -q -E '^(set_max_delay 1250|create_clock -name clk -period 1250)' $$source/lae1g/$$mode.sdc; then \
	    echo "constraints check: constraints/lae1g/$$mode.sdc keeps a 1.25 ns clock or bound"; failed=1; \
	  fi; \
	done; \
	if [ $$(grep -c '^set_max_delay 1000 ' $$source/lae1g/func.sdc) != 3 ] || \
	   [ $$(grep -c '^create_clock -name clk -period 1000 ' $$source/lae1g/func.sdc) != 1 ] || \
	   [ $$(grep -c '^set_max_delay 1000 ' $$source/lae1g/shift.sdc) != 2 ]; then \
	  echo "constraints check: the speed grade's clock or crossing bounds are not all at 1.0 ns"; failed=1; \
	fi; \
	if [ $$failed = 0 ]; then echo "constraints check: the speed grade's constraints are the base's at 1.0 ns"; fi; \
	exit $$failed

# a base constraint changed after the copies were written must fail the check
constraints-check-fault:
	@rm -rf $(BUILD_DIR)/constraints_fault && mkdir -p $(BUILD_DIR)/constraints_fault/source/lae1g
	@cp constraints/*.sdc $(BUILD_DIR)/constraints_fault/source/
	@cp constraints/lae1g/*.sdc $(BUILD_DIR)/constraints_fault/source/lae1g/
	@sed -i 's/^set_load 5 /set_load 6 /' $(BUILD_DIR)/constraints_fault/source/func.sdc
	@if $(MAKE) --no-print-directory constraints-check CONSTRAINTS_SOURCE=$(BUILD_DIR)/constraints_fault/source \
	    BUILD_DIR=$(BUILD_DIR)/constraints_fault > $(BUILD_DIR)/constraints_fault/run.log 2>&1; then \
	  echo "constraints check: passed with a changed base constraint"; exit 1; \
	elif grep -q 'constraints/lae1g/func.sdc differs' $(BUILD_DIR)/constraints_fault/run.log; then \
	  echo "constraints check: fails on a changed base constraint, as it must"; \
	else \
	  echo "constraints check: failed for another reason"; tail -3 $(BUILD_DIR)/constraints_fault/run.log; exit 1; \
	fi

# model, cases and testbench
.PHONY: model-check cases-check cases-check-fault check-floorplan check-floorplan-test signoff-ci ci signoff

# a table fault and a fault of the QP offset's rounding must each fail the self-test
model-check:
	python3 model/lae_model.py --selftest
	@for fault in recip round; do \
	  if python3 model/lae_model.py --selftest --inject $$fault > /dev/null 2>&1; then \
	    echo "the model self-test did not fail on the injected $$fault fault"; exit 1; \
	  else echo "model self-test fails on the injected $$fault fault, as it must"; fi; \
	done

# The committed cases must be exactly what the generator writes. The
# derivative's cases stand in a folder of the base's, which its check leaves out.
cases-check:
	@rm -rf $(BUILD_DIR)/cases && mkdir -p $(BUILD_DIR)/cases
	python3 model/gen_cases.py --engines $(CASE_ENGINES) --out $(BUILD_DIR)/cases > $(BUILD_DIR)/cases/generate.log
	diff -r -q -x generate.log -x lae24 $(BUILD_DIR)/cases $(CASE_DIR)

# the qp case's offset check must fail on a rounding fault of the model and on a product that no block reaches
cases-check-fault:
	@mkdir -p $(BUILD_DIR)/cases_fault
	@for fault in round target; do \
	  log=$(BUILD_DIR)/cases_fault/$$fault.log; \
	  if python3 model/gen_cases.py --engines $(CASE_ENGINES) --case qp --inject $$fault --out $(BUILD_DIR)/cases_fault/$$fault \
	      > $$log 2>&1; then \
	    echo "case generator: passed with the $$fault fault"; exit 1; \
	  elif grep -q '^qp: \(descriptor .* block .* gives\|no strength and delta give\)' $$log; then \
	    echo "case generator: fails on the $$fault fault, as it must"; grep '^qp: ' $$log; \
	  else echo "case generator: failed on the $$fault fault for another reason"; tail -3 $$log; exit 1; fi; \
	done

# the bench's folder, its Verilator build included, follows the product's
override BENCH_DIR := $(BUILD_DIR)/bench
include tb/bench.mk
VERILATOR_FLAGS += $(addprefix +define+,$(ENGINE_DEFINES))
include tests/lae24/bench.mk

# the speed grade's testbench runs clk at 1.0 ns
ifeq ($(PRODUCT),lae1g)
BENCH_PERIOD_NS := 1.0
endif

# the parameter bench at every engine count of the search size table, at a read latency of 200
PARAM_ENGINES_ALL := 15 16 17 18 20 24
.PHONY: bench-param-all bench-param-latency bench-param-narrow
bench-param-all:
	@$(MAKE) --no-print-directory bench-param PARAM_ENGINES="$(PARAM_ENGINES_ALL)"

# N = 24 with every read's latency drawn from 10 to 200 cycles, checked against the model
bench-param-latency:
	@mkdir -p $(BENCH_DIR)/logs
	@cases=$$(ls tests/cases/n24/*.case | paste -sd, -); log=$(BENCH_DIR)/logs/param24-latency.log; \
	$(call simulate,lae_param_tb,$(PARAM_FILES),ENGINES=24) +test=param +cases=$$cases +latency=10:200 \
	  +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	grep '^FIGURE' $$log | sed "s/^/  /"; \
	if [ $$status = 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then echo "param 24, latency 10 to 200: pass"; \
	else echo "param 24, latency 10 to 200: FAIL (exit status $$status)"; grep -m 5 'ERROR\|BENCH FAIL' $$log; exit 1; fi

# The former parameter workload, 6x2 against 24x2 blocks. From N = 20 on their row
# start-ups differ, and the difference enters block_cycles, so N = 20 and 24 fail it.
bench-param-narrow:
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for engines in $(PARAM_ENGINES_ALL); do \
	  log=$(BENCH_DIR)/logs/param$$engines-narrow.log; \
	  $(call simulate,lae_param_tb,$(PARAM_FILES),ENGINES=$$engines) +test=param +cases=tests/cases/narrow/n$$engines/workload.case \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  if [ $$status = 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then echo "narrow $$engines: pass"; \
	  else echo "narrow $$engines: FAIL (exit status $$status)"; grep -m 2 'ERROR' $$log; failed=1; fi; \
	  grep '^FIGURE block_cycles' $$log | sed "s/^/  /"; \
	done; exit $$failed

# The workload at a read latency of 10, of 200 and drawn from 10 to 200 for
# each read. The derivative's bars are block_cycles at most 80.00 at the
# fixed latencies and the row start-up at most 550 cycles at 200. With drawn
# latencies the two passes start apart and the difference moves with the
# draws, so that figure has no bar. That no block inside a row waits there
# is held by bench-read-order. The base's figures are recorded without bars.
WORKLOAD_DIR := $(BENCH_DIR)/latencies
WORKLOAD_LATENCIES := 10 200 10:200
WORKLOAD_STARTUP_LATENCY := 200
ifeq ($(PRODUCT),lae24)
WORKLOAD_BLOCK_MAX := 80.00
WORKLOAD_STARTUP_MAX := 550
endif
# the speed grade's DRAM answers in 250 ns, 250 cycles at 1 GHz
ifeq ($(PRODUCT),lae1g)
WORKLOAD_LATENCIES := 250
WORKLOAD_STARTUP_LATENCY := 250
WORKLOAD_BLOCK_MAX := 128.00
endif
.PHONY: bench-workload-latencies bench-workload-latencies-fault

# $(call within,VALUE,MAX): a shell test that VALUE is a number no greater than MAX
within = awk -v value="$(1)" -v max="$(2)" 'BEGIN { exit !(value ~ /^[0-9.]+$$/ && value + 0 <= max + 0) }'

# $(call workload_latencies,FOLDER,CASES,LATENCIES,STARTUP_LATENCY): a workload run a latency, its
# figures and a FAIL line for a failed run or a figure over its bar
workload_latencies = mkdir -p $(1); failed=0; \
  for latency in $(3); do \
    log=$(1)/latency_$$(echo $$latency | tr : _).log; \
    $(call simulate,lae_tb,$(BENCH_FILES)) +test=workload +cases=$(2) +latency=$$latency \
      +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
    block=$$(sed -n 's/^FIGURE block_cycles //p' $$log); \
    startup=$$(sed -n 's/^FIGURE row_startup_cycles //p' $$log); \
    load=$$(sed -n 's/^FIGURE frame_load_pct //p' $$log); \
    echo "latency $$latency: block_cycles $${block:-none}, row_startup_cycles $${startup:-none}, frame_load_pct $${load:-none}"; \
    if [ $$status != 0 ] || [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ]; then \
      echo "  FAIL: the run failed (exit status $$status), see $$log"; failed=1; \
    fi; \
    if [ -n "$(WORKLOAD_BLOCK_MAX)" ] && [ $$latency = $${latency%:*} ] && ! $(call within,$$block,$(WORKLOAD_BLOCK_MAX)); then \
      echo "  FAIL: block_cycles $${block:-none} over $(WORKLOAD_BLOCK_MAX)"; failed=1; \
    fi; \
    if [ -n "$(WORKLOAD_STARTUP_MAX)" ] && [ $$latency = $(4) ] && ! $(call within,$$startup,$(WORKLOAD_STARTUP_MAX)); then \
      echo "  FAIL: row_startup_cycles $${startup:-none} over $(WORKLOAD_STARTUP_MAX)"; failed=1; \
    fi; \
  done; exit $$failed

bench-workload-latencies:
	@$(call workload_latencies,$(WORKLOAD_DIR),$(CASE_PREFIX)workload,$(WORKLOAD_LATENCIES),$(WORKLOAD_STARTUP_LATENCY))

# The sustained propagate and QP rates on rows of other widths, from the workload's passes of
# 14 and 135 rows at a read latency of 200: a pass of 6 rows is read ahead almost whole at some
# widths, so the difference to it counts the rings' filling as well. RATE_DRAWS lists seeds of
# other draws of the passes' records (intra log-uniform from 1 to 16,384, inter up to 1.5 intra,
# vectors over the clamp range), each measured in place of the workload's own records.
# Figures only: the specification states which widths keep the rates.
RATE_WIDTHS := 1 8 17 20 24 33 64 160 240
RATE_ROWS := 14,135
RATE_DRAWS :=
RATE_DIR := $(BENCH_DIR)/rate_widths
.PHONY: bench-rate-widths

bench-rate-widths:
	@mkdir -p $(RATE_DIR)
	@failed=0; \
	for width in $(RATE_WIDTHS); do \
	for draw in $(or $(RATE_DRAWS),workload); do \
	  name=w$$width$$( [ $$draw = workload ] || echo _d$$draw ); \
	  label="width $$width$$( [ $$draw = workload ] || echo ", draw $$draw" )"; \
	  python3 model/gen_cases.py --engines $(CASE_ENGINES) --case workload --rate-width $$width --rate-rows $(RATE_ROWS) \
	    $$( [ $$draw = workload ] || echo --rate-draw $$draw ) \
	    --out $(RATE_DIR)/$$name > $(RATE_DIR)/$$name.generate.log || { echo "$$label: no case"; failed=1; continue; }; \
	  log=$(RATE_DIR)/$$name.log; \
	  $(call simulate,lae_tb,$(BENCH_FILES)) +test=workload +cases=$(RATE_DIR)/$$name/workload.case +latency=200 \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  propagate=$$(sed -n 's/^FIGURE propagate_cycles_per_block //p' $$log); \
	  qp=$$(sed -n 's/^FIGURE qp_cycles_per_block //p' $$log); \
	  if [ $$status = 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && [ -n "$$propagate" ] && [ -n "$$qp" ]; then \
	    echo "$$label: propagate_cycles_per_block $$propagate, qp_cycles_per_block $$qp"; \
	  else \
	    echo "$$label: FAIL (exit status $$status), see $$log"; failed=1; \
	  fi; \
	done; done; exit $$failed

# At a latency of 250 the 128 reads in flight no longer cover the derivative's rate, so its
# own workload there must fail both the block bar and the start-up bar.
WORKLOAD_FAULT_DIR := $(WORKLOAD_DIR)/fault

bench-workload-latencies-fault:
	@test -n "$(WORKLOAD_BLOCK_MAX)" || { echo "workload latencies fault: $(PRODUCT) has no bars"; exit 1; }
	@mkdir -p $(WORKLOAD_FAULT_DIR)
	@report=$(WORKLOAD_FAULT_DIR)/latency250.txt; \
	if ( $(call workload_latencies,$(WORKLOAD_FAULT_DIR)/latency250,$(CASE_PREFIX)workload,250,250) ) > $$report 2>&1; then \
	  echo "workload latencies fault: passed at a latency of 250"; cat $$report; exit 1; \
	elif grep -q '^  FAIL: block_cycles [0-9.]* over' $$report && grep -q '^  FAIL: row_startup_cycles [0-9.]* over' $$report \
	    && ! grep -q 'run failed' $$report; then \
	  echo "workload latencies fault: a latency of 250 fails the block and start-up bars, as it must"; cat $$report; \
	else \
	  echo "workload latencies fault: the run at 250 did not fail both bars alone"; cat $$report; exit 1; \
	fi

# The bench on a gate-level netlist, by default the final netlist of the base
# layout, against its cases. The netlist is copied first.
NETLIST_BENCH ?= $(FINAL_VERILOG)
NETLIST_CASES ?= tests/cases/qp.case
NETLIST_TEST ?= backpressure
NETLIST_DIR := $(BUILD_DIR)/bench_netlist
NETLIST_FILES = $(NETLIST_DIR)/cells.v $(SCAN_MEMORIES) $(NETLIST_DIR)/netlist.v $(BENCH_SOURCES) tb/lae_tb.sv
NETLIST_SIM = $(call simulate_gates,lae_tb,$(NETLIST_FILES)) +test=$(NETLIST_TEST)
.PHONY: bench-netlist bench-netlist-fault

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

# The same netlist must fail the qp case of release 1.2's offset step on a
# result word. That case is written by the model into the bench's folder.
NETLIST_OTHER_CASES ?= $(NETLIST_DIR)/truncate/qp.case

bench-netlist-fault:
	$(netlist_inputs)
	@python3 model/gen_cases.py --case qp --truncate --out $(NETLIST_DIR)/truncate > $(NETLIST_DIR)/truncate.log
	@mkdir -p $(BENCH_DIR)/logs/netlist
	@log=$(BENCH_DIR)/logs/netlist/fault.log; \
	$(NETLIST_SIM) +cases=$(NETLIST_OTHER_CASES) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'BENCH FAIL' $$log && grep -m 1 '^ERROR' $$log | grep -q '\.case descriptor [0-9]* result word'; then \
	  echo "netlist fault: $(NETLIST_BENCH) fails $(NETLIST_OTHER_CASES), as it must"; grep '^ERROR\|^BENCH FAIL' $$log; \
	else \
	  echo "netlist fault: $(NETLIST_BENCH) did not fail on $(NETLIST_OTHER_CASES) at a result word"; tail -3 $$log; exit 1; \
	fi

# floorplan, pin, chain and track rules on the placed layout
UTILIZATION_TARGET := $(if $(filter lae24,$(PRODUCT)),0.587,0.592)
check-floorplan: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) NETLIST=$(NETLIST) SCAN_ORDER=$(REPORTS)/placed_scan_chain_order.txt UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	  $(VIEWER) -exit -no_init scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(FAIL|floorplan check)' $(REPORTS)/check_floorplan.txt; exit $$status

check-floorplan-test: $(PLACED_DEF)
	SCAN_ORDER=$(REPORTS)/placed_scan_chain_order.txt UTILIZATION_TARGET=$(UTILIZATION_TARGET) tests/floorplan_check/run.sh

SIGNOFF_JOBS ?= 8

# the RTL and its cases
SIGNOFF_CI_CHECKS := $(if $(NEW_KIT),lock$(comma)design$(comma)bench,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)


signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff-ci

# The full sign-off: the layout to GDS, the ECO of the late kit update on
# it, the hand-off views of both databases, the sign-off command in both
# modes at every corner on each, and the project's own scripts on each. The
# derivative has no ECO, so it has one database and one sign-off run. An
# own script that fails counts as open only while signoff/pending lists it.
SIGNOFF_DIR := $(BUILD_DIR)/signoff
SIGNOFF_FLAGS ?=
ifneq ($(NEW_KIT),)
SIGNOFF_BUILDS := final views
SIGNOFF_RUNS := signoff-run
OWN_CHECKS := scan-shift fourstate check-targets check-abstract check-floorplan check-pin-order check-view-sdc \
  banned-check banned-check-test report-hold-buffers report-power report-spares report-clock-tree gate-use \
  bench-write-limit bench-read-order bench-propagate-rate
# the speed grade's RTL form against the base's
ifeq ($(PRODUCT),lae1g)
OWN_CHECKS += rtl-forms-check mutant-equivalence
endif
else
SIGNOFF_BUILDS := final eco views
SIGNOFF_RUNS := signoff-run signoff-run-eco
OWN_CHECKS := scan-shift fourstate check-targets check-abstract check-floorplan check-pin-order check-view-sdc \
  eco-scan-shift eco-check-targets eco-equivalence eco-banned-check eco-moved-check \
  report-hold-buffers report-power eco-report-power report-power-test report-spares eco-report-spares \
  report-clock-tree eco-report-clock-tree gate-use bench-write-limit bench-read-order bench-propagate-rate
endif

.PHONY: signoff-run signoff-run-eco signoff-run-metal signoff-own
signoff:
	$(MAKE) $(SIGNOFF_BUILDS)
	@status=0; \
	for run in $(SIGNOFF_RUNS) signoff-own; do \
	  $(MAKE) --no-print-directory $$run || status=1; \
	done; exit $$status

signoff-run:
	@mkdir -p $(SIGNOFF_DIR)
	@signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(DESIGN) \
	  > $(SIGNOFF_DIR)/$(DESIGN).log 2>&1; echo $$? > $(SIGNOFF_DIR)/status
	@grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) |^ +fail |^SIGNOFF' $(SIGNOFF_DIR)/$(DESIGN).log
	@test "$$(cat $(SIGNOFF_DIR)/status)" = 0

signoff-run-eco:
	@mkdir -p $(SIGNOFF_DIR)
	@signoff run signoff/$(DESIGN).toml -D variant=eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_DIR)/$(DESIGN)-eco > $(SIGNOFF_DIR)/$(DESIGN)-eco.log 2>&1; echo $$? > $(SIGNOFF_DIR)/status-eco
	@grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) |^ +fail |^SIGNOFF' $(SIGNOFF_DIR)/$(DESIGN)-eco.log
	@test "$$(cat $(SIGNOFF_DIR)/status-eco)" = 0

# a change on metal layers, after make metal-eco with its change; not part of make signoff
signoff-run-metal:
	@mkdir -p $(SIGNOFF_DIR)
	@signoff run signoff/$(DESIGN).toml -D variant=metal -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_DIR)/$(DESIGN)-metal > $(SIGNOFF_DIR)/$(DESIGN)-metal.log 2>&1; echo $$? > $(SIGNOFF_DIR)/status-metal
	@grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) |^ +fail |^SIGNOFF' $(SIGNOFF_DIR)/$(DESIGN)-metal.log
	@test "$$(cat $(SIGNOFF_DIR)/status-metal)" = 0

signoff-own:
	@mkdir -p $(SIGNOFF_DIR)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  elif grep -q "^$$check " signoff/pending; then \
	    echo "OPEN  $$check (signoff/pending), see $(SIGNOFF_DIR)/$$check.log"; \
	  else \
	    echo "FAIL  $$check, see $(SIGNOFF_DIR)/$$check.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# the test command of the README: the base's checks, and the derivative's
# beside them in a make of its own
ci: ci-$(PRODUCT)

# the derivative's cases, lock, design and bench, its flow through placement
# with the flow checks, its equivalence proof and the early sign-off run
ci-lae24: cases-check signoff-ci flow-ci place check-floorplan check-floorplan-test equivalence early \
  bench-read-order bench-read-order-fault bench-write-limit bench-propagate-rate

# the speed grade's as the derivative's, with its constraints checked against
# the base's and the core reset's minimum seen on the APB side at 1 GHz
ci-lae1g: constraints-check cases-check signoff-ci flow-ci place check-floorplan check-floorplan-test equivalence early \
  constraints-check-fault rtl-forms-check rtl-forms-check-fault mutant-equivalence mutant-equivalence-fault \
  bench-reset-status bench-reset-status-fault bench-write-limit bench-propagate-rate bench-read-order

ci-lae: model-check cases-check cases-check-fault bench-fault fourstate fourstate-fault signoff-ci flow-ci place check-floorplan check-floorplan-test \
  scan-ci equivalence early check-pin-order-test eco-kit-check eco-kit-check-test \
  eco-banned-check-test eco-moved-check-test report-hold-buffers-test report-spares-test bench-reset-ahead bench-reset-ahead-fault \
  memory-use memory-use-fault metal-patch-test gate-enable-proof gate-enable-fault gate-use gate-use-fault \
  bench-write-limit bench-write-limit-fault bench-propagate-rate bench-propagate-rate-fault bench-read-order

# scan shift through every chain of the placed netlist, and its fault cases
.PHONY: scan-ci
scan-ci: $(PLACED_VERILOG)
	$(MAKE) scan-shift scan-shift-fault SCAN_NETLIST=$(PLACED_VERILOG) SCAN_CHAINS=$(REPORTS)/placed_scan_chains.txt \
	  SCAN_ORDER=$(REPORTS)/placed_scan_chain_order.txt

# tool command lines, and the tool's own name for the equivalence target
include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include flow/views.mk
include flow/targets.mk
include eco/kit.mk
include eco/eco.mk
include tests/reset_ahead/reset_ahead.mk
include tests/reset_status/reset_status.mk
include tests/write_limit/write_limit.mk
include tests/read_order/read_order.mk
include tests/propagate_rate/propagate_rate.mk
include tests/rtl_forms/rtl_forms.mk
include tests/memory_use/memory_use.mk
include tests/gate_use/gate_use.mk
include tests/gate_enable/gate_enable.mk
include tests/gate_proof/gate_proof.mk
include scripts/power.mk
include metal/metal.mk
include scripts/spares.mk

# hold buffers of each database by the endpoint that they protect
HOLD_REPORT_RUN = $(VIEWER) -exit -no_init scripts/report_hold_buffers.tcl
.PHONY: report-hold-buffers eco-report-hold-buffers report-hold-buffers-test

# $(call hold_report,DEF,REPORT_DIR): the report, its chains and its log in REPORT_DIR
hold_report = IN_DEF=$(1) SDC_FILE=$(SDC) OUT_REPORT=$(2)/hold_buffers.txt OUT_CHAINS=$(2)/hold_chains.tsv \
  $(HOLD_REPORT_RUN) > $(2)/hold_buffers.log 2>&1; status=$$?; \
  if [ $$status = 0 ]; then sed -n '/^class/,/^$$/p' $(2)/hold_buffers.txt; grep '^pass hold_cells' $(2)/hold_buffers.log; \
  else tail -3 $(2)/hold_buffers.log; echo "hold buffer report failed, see $(2)/hold_buffers.log"; fi; exit $$status

report-hold-buffers: $(FINAL_DEF)
	@mkdir -p $(REPORTS)
	@$(call hold_report,$(FINAL_DEF),$(REPORTS))

eco-report-hold-buffers: $(ECO_DEF)
	@mkdir -p $(ECO_REPORTS)
	@$(call hold_report,$(ECO_DEF),$(ECO_REPORTS))

# a layout without hold buffers, the placed one, must make the report fail
report-hold-buffers-test: $(PLACED_DEF)
	@mkdir -p $(BUILD_DIR)/hold_report_test
	@if ( $(call hold_report,$(PLACED_DEF),$(BUILD_DIR)/hold_report_test) ) > $(BUILD_DIR)/hold_report_test/run.txt 2>&1; then \
	  echo "hold buffer report: passed on a layout without hold buffers"; exit 1; \
	elif grep -q 'no instance matches' $(BUILD_DIR)/hold_report_test/hold_buffers.log; then \
	  echo "hold buffer report: fails on a layout without hold buffers, as it must"; \
	else \
	  echo "hold buffer report: failed for another reason"; tail -3 $(BUILD_DIR)/hold_report_test/hold_buffers.log; exit 1; \
	fi

# the tree stage's hold slack on placement and on global-route parasitics, with no repair between
.PHONY: report-hold-shift
report-hold-shift: $(CTS_DB)
	@IN_DB=$(CTS_DB) SDC_FILE=$(SDC) $(PNR_RUN) scripts/report_hold_shift.tcl > $(REPORTS)/hold_shift.txt 2>&1; \
	  status=$$?; grep -E '^(hold_ends|mean_change)' $(REPORTS)/hold_shift.txt; exit $$status

# the derivative and the speed grade are built on the updated kit from their
# first synthesis, and their sign-off configurations name the kit's
# extraction rules
ifneq ($(NEW_KIT),)
$(NETLIST): $(call hashes,$(ECO_KIT)/banned.txt)
signoff-ci signoff-run: $(ECO_KIT)/banned.txt
endif
