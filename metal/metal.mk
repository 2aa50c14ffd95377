# A functional change made on metal layers alone in the ECO's routed
# database. The change is a patch to the RTL (METAL_CHANGE, a unified diff
# with a/ and b/ prefixes), applied to a copy of the RTL, and METAL_SCOPE
# names the registers that it may reach. The changed netlist's difference to
# the base netlist is mapped onto the free spare cells.
METAL_CHANGE ?=
METAL_SCOPE ?=
METAL_DIR := $(BUILD_DIR)/metal
METAL_REPORTS := $(METAL_DIR)/reports
METAL_NETLIST := $(METAL_DIR)/1_synth/$(DESIGN).v
METAL_RTL_COPY := $(METAL_DIR)/1_synth/source
METAL_RTL_COPIES = $(addprefix $(METAL_RTL_COPY)/rtl/,$(notdir $(RTL_FILES)))
METAL_CHANGE_NOTE := $(METAL_DIR)/change.txt
METAL_PATCH := $(METAL_DIR)/patch.txt
METAL_PATCH_REPORT := $(METAL_DIR)/patch_report.txt
METAL_BASE_VERILOG ?= $(ECO_VERILOG)
METAL_BASE_DEF ?= $(ECO_DEF)
METAL_SETTINGS ?= flow/settings.tcl

# the test-only outputs are left out of the comparison
METAL_FLAGS = $(foreach pattern,$(METAL_SCOPE),--scope '$(pattern)') --ignore-output 'scan_out*' \
  --settings $(METAL_SETTINGS) --map-command '$(PATCH_MAP_RUN)'

# Stop before any database is built when no change is given, since the
# targets below would otherwise build the whole ECO database first.
METAL_CHANGE_GOALS := metal-synth metal-patch metal-eco metal-route metal-equivalence views-metal \
  metal-scan-shift metal-check-targets metal-banned-check metal-report-spares metal-report-power
ifneq ($(filter $(METAL_CHANGE_GOALS),$(MAKECMDGOALS)),)
ifeq ($(strip $(METAL_CHANGE)),)
$(error no change on metal layers is given; name the RTL patch and the registers that it may reach, \
  as in make metal-eco METAL_CHANGE=file.patch METAL_SCOPE='u_unit.register*')
endif
ifeq ($(strip $(METAL_SCOPE)),)
$(error METAL_CHANGE is given without METAL_SCOPE, the registers that the change may reach)
endif
endif

.PHONY: metal-synth metal-patch metal-patch-test metal-reach-test

metal-synth: $(METAL_NETLIST)
metal-patch: $(METAL_PATCH)

METAL_STAGES := $(METAL_NETLIST) $(METAL_PATCH)
$(METAL_STAGES): private LOGS := $(METAL_DIR)/logs
$(METAL_STAGES): private REPORTS := $(METAL_REPORTS)

# the change's file and scope, rewritten only when either differs
$(METAL_CHANGE_NOTE): FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(METAL_CHANGE)) $(METAL_SCOPE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_NETLIST): $(call hashes,$(RTL_FILES) $(METAL_CHANGE) $(SDC) tools/synth.tcl flow/settings.tcl) $(HASH)/rtl_files.txt \
    $(METAL_CHANGE_NOTE)
	@test -n "$(RTL_FILES)" || (echo "no RTL in rtl/"; exit 1)
	@test -n "$(METAL_CHANGE)" || (echo "no change on metal layers is given (METAL_CHANGE)"; exit 1)
	@rm -rf $(METAL_RTL_COPY) && mkdir -p $(METAL_RTL_COPY)/rtl && cp $(RTL_FILES) $(METAL_RTL_COPY)/rtl/
	@mkdir -p $(METAL_DIR)/logs
	@if ! patch -d $(METAL_RTL_COPY) -p1 --batch --no-backup-if-mismatch -r - < $(METAL_CHANGE) \
	    > $(METAL_DIR)/logs/7_0_metal_change.log 2>&1; then \
	  cat $(METAL_DIR)/logs/7_0_metal_change.log; echo "$(METAL_CHANGE) does not apply to the RTL"; exit 1; \
	fi
	@changed=0; for file in $(RTL_FILES); do cmp -s $$file $(METAL_RTL_COPY)/rtl/$$(basename $$file) || changed=1; done; \
	  test $$changed = 1 || (echo "$(METAL_CHANGE) changes none of the RTL files"; exit 1)
	$(call stage,7_1_metal_synth,REPORT_DIR=$(METAL_REPORTS) $(SYNTH_RUN) $(@D) $(SDC) $(METAL_RTL_COPIES))

# $(call derive_patch,BASE_VERILOG,BASE_DEF,FOLDER,PATCH,REPORT[,OPTIONS])
derive_patch = python3 metal/derive_patch.py --base $(1) --base-def $(2) --changed $(METAL_NETLIST) $(METAL_FLAGS) \
  --work $(3) --patch $(4) --report $(5) $(6)

$(METAL_PATCH): $(call hashes,$(METAL_NETLIST) $(METAL_BASE_VERILOG) $(METAL_BASE_DEF) metal/derive_patch.py metal/patch.sdc \
    tools/map_patch.tcl $(METAL_SETTINGS)) $(METAL_CHANGE_NOTE)
	$(call stage,7_2_metal_patch,$(call derive_patch,$(METAL_BASE_VERILOG),$(METAL_BASE_DEF),$(METAL_DIR)/map,$@,$(METAL_PATCH_REPORT)))
	@sed -n '/^changed registers/,/^$$/p;/^spares: /p;/^mapping [0-9]/p;/^  added/p;/^self-check/p' $(METAL_PATCH_REPORT)

# Release 1.2's offset step, as a change to the present RTL, on the placed
# layout. It is derived once with the normal reach, and must then fail with
# a reach of 1 um for want of a spare, so that reach alone makes it fail.
METAL_TEST_CHANGE := metal/tests/qp_truncate.patch
METAL_TEST_SCOPE := u_qp.s6_offset*
METAL_TEST_DIR := $(BUILD_DIR)/metal-test

metal-patch-test: $(PLACED_VERILOG) $(PLACED_DEF)
	@$(MAKE) --no-print-directory metal-patch metal-reach-test METAL_DIR=$(METAL_TEST_DIR) METAL_CHANGE=$(METAL_TEST_CHANGE) \
	  METAL_SCOPE='$(METAL_TEST_SCOPE)' METAL_BASE_VERILOG=$(PLACED_VERILOG) METAL_BASE_DEF=$(PLACED_DEF)

metal-reach-test: $(METAL_PATCH)
	@rm -rf $(METAL_DIR)/reach && mkdir -p $(METAL_DIR)/reach
	@$(call derive_patch,$(METAL_BASE_VERILOG),$(METAL_BASE_DEF),$(METAL_DIR)/reach/map,$(METAL_DIR)/reach/patch.txt,\
	  $(METAL_DIR)/reach/patch_report.txt,--reach 1) > $(METAL_DIR)/reach/run.log 2>&1; status=$$?; \
	if [ $$status = 0 ]; then \
	  echo "metal patch: derived with a reach of 1 um, where it must fail"; exit 1; \
	elif [ $$status = 1 ] && grep -q '^derive_patch: error: no free spare of kind .* within 1.0 um of (.*) for patch gate ' \
	    $(METAL_DIR)/reach/run.log; then \
	  echo "metal patch: fails with a reach of 1 um, as it must"; grep '^derive_patch: error' $(METAL_DIR)/reach/run.log; \
	else \
	  echo "metal patch: failed for another reason (exit status $$status)"; tail -3 $(METAL_DIR)/reach/run.log; exit 1; \
	fi

# the patch applied to the ECO's routed database: spares reconnected and
# the touched nets routed again, every cell left as it stands
METAL_DB := $(METAL_DIR)/7_metal.odb
METAL_DEF := $(METAL_DIR)/final/$(DESIGN).def
METAL_VERILOG := $(METAL_DIR)/final/$(DESIGN).v
METAL_GDS := $(METAL_DIR)/final/$(DESIGN).gds
METAL_CHANGED_NETS := $(METAL_REPORTS)/metal_changed_nets.txt
METAL_ROUTING := $(METAL_REPORTS)/routing_changes.txt
METAL_PATHS := $(METAL_REPORTS)/paths_func.txt $(METAL_REPORTS)/paths_shift.txt
METAL_EQUIV_DIR := $(METAL_DIR)/equivalence
METAL_SIGNOFF_REPORT = $(SIGNOFF_DIR)/$(DESIGN)-metal/report.json

.PHONY: metal-eco metal-route metal-equivalence

metal-eco: $(METAL_VERILOG) $(METAL_GDS) $(METAL_ROUTING) $(METAL_PATHS)
metal-route: $(METAL_DEF)
metal-equivalence: $(METAL_EQUIV_DIR)/pass

$(METAL_DB) $(METAL_CHANGED_NETS): $(METAL_DEF)

METAL_LAYOUT_STAGES := $(METAL_DEF) $(METAL_VERILOG) $(METAL_GDS) $(METAL_ROUTING) $(METAL_PATHS) $(METAL_EQUIV_DIR)/pass
$(METAL_LAYOUT_STAGES): private LOGS := $(METAL_DIR)/logs
$(METAL_LAYOUT_STAGES): private REPORTS := $(METAL_REPORTS)

$(METAL_DEF): $(call hashes,$(ECO_DB) $(METAL_PATCH) metal/apply_patch.tcl $(ECO_KIT_FILES) eco/settings.tcl \
    eco/load_corners.tcl $(LATE_CONSTRAINTS))
	@mkdir -p $(@D)
	$(call stage,7_3_metal_route,IN_DB=$(ECO_DB) SDC_FILE=$(SDC) ECO_KIT=$(ECO_KIT) PATCH=$(METAL_PATCH) \
	  REPORT_DIR=$(METAL_REPORTS) OUT_DB=$(METAL_DB) OUT_DEF=$@ $(PNR_RUN) metal/apply_patch.tcl)
	@cat $(METAL_REPORTS)/metal_summary.txt

$(METAL_VERILOG): $(call hashes,$(METAL_DEF) flow/final.tcl $(SETTINGS))
	$(call stage,7_4_metal_final,IN_DB=$(METAL_DB) OUT_VERILOG=$@ OUT_VERILOG_PG=$(METAL_DIR)/final/$(DESIGN)_pg.v \
	  $(PNR_RUN) flow/final.tcl)

$(METAL_GDS): $(call hashes,$(METAL_DEF) flow/stream_gds.py)
	$(call stage,7_5_metal_stream_gds,IN_DEF=$(METAL_DEF) OUT_GDS=$@ MACROS="$(MACRO_MASTERS)" python3 flow/stream_gds.py)

# the masks that the change needs: wires and vias by layer against the ECO's layout
$(METAL_ROUTING): $(call hashes,$(ECO_DEF) $(METAL_DEF) metal/compare_routing.py)
	$(call stage,7_6_metal_routing,python3 metal/compare_routing.py $(ECO_DEF) $(METAL_DEF) $@)
	@sed -n '/^nets_added/,/^wire_um_added/p;/^layers_changed/p' $@

# the changed nets' worst paths at each corner, in each mode
$(METAL_REPORTS)/paths_%.txt: $(call hashes,$(METAL_DEF) metal/report_paths.tcl constraints/%.sdc $(LATE_CONSTRAINTS))
	$(call stage,7_7_metal_paths_$*,IN_DB=$(METAL_DB) SDC_FILE=constraints/$*.sdc ECO_KIT=$(ECO_KIT) \
	  IN_SPEF=$(METAL_DIR)/metal.spef CHANGED_NETS=$(METAL_CHANGED_NETS) MODE=$* OUT_REPORT=$@ \
	  $(PNR_RUN) metal/report_paths.tcl)
	@cat $@

# the patched netlist against the changed RTL
$(METAL_EQUIV_DIR)/pass: $(call hashes,$(METAL_VERILOG) $(METAL_NETLIST) tools/equivalence/run.py tools/equivalence/job.yaml.in)
	$(call stage,7_8_metal_equivalence,$(EQUIV_RUN) $(METAL_EQUIV_DIR) $(METAL_VERILOG) \
	  $(METAL_DIR)/1_synth/stages $(METAL_RTL_COPIES))

# the own scripts of the frozen layout, on the patched one
.PHONY: metal-scan-shift metal-check-targets metal-banned-check

metal-scan-shift: $(METAL_VERILOG)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(METAL_VERILOG) SCAN_DIR=$(METAL_DIR)/scan_shift

metal-check-targets: $(METAL_DEF) $(NETLIST)
	@mkdir -p $(METAL_DIR)/targets
	FINAL_DEF=$(METAL_DEF) NETLIST=$(NETLIST) TARGETS_DIR=$(METAL_DIR)/targets \
	  $(VIEWER) -exit -no_init scripts/check_targets.tcl > $(METAL_DIR)/targets/check_targets.log 2>&1; \
	  status=$$?; grep -E '^(layout|PASS|FAIL|insertion|final utilization|targets check)' $(METAL_DIR)/targets/check_targets.log; \
	  grep -q '^targets check: 0 failed' $(METAL_DIR)/targets/check_targets.log && exit $$status; exit 1

metal-banned-check: $(METAL_DEF)
	@mkdir -p $(METAL_REPORTS)
	python3 scripts/check_eco_banned.py $(METAL_DEF) $(ECO_BANNED) $(METAL_REPORTS)/banned_check.txt
