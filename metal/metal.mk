# A functional change made on metal layers alone in the ECO's routed
# database. The changed RTL is synthesized without the define of release 1.2,
# and its difference to the base netlist is mapped onto the free spare cells.
METAL_DIR := build/metal
METAL_REPORTS := $(METAL_DIR)/reports
METAL_NETLIST := $(METAL_DIR)/1_synth/$(DESIGN).v
METAL_RTL_COPY := $(METAL_DIR)/1_synth/rtl
METAL_RTL_COPIES = $(addprefix $(METAL_RTL_COPY)/,$(notdir $(RTL_FILES)))
METAL_PATCH := $(METAL_DIR)/patch.txt
METAL_PATCH_REPORT := $(METAL_DIR)/patch_report.txt
METAL_BASE_VERILOG ?= $(ECO_VERILOG)
METAL_BASE_DEF ?= $(ECO_DEF)
METAL_TEST_VERILOG ?= $(PLACED_VERILOG)
METAL_TEST_DEF ?= $(PLACED_DEF)
METAL_TEST_DIR := $(METAL_DIR)/test
METAL_SETTINGS ?= flow/settings.tcl

# registers that the new offset step may change, and the test-only outputs left out
METAL_SCOPE := u_qp.s6_offset*
METAL_FLAGS := --scope '$(METAL_SCOPE)' --ignore-output 'scan_out*' --settings $(METAL_SETTINGS) \
  --map-command '$(PATCH_MAP_RUN)'

# $(call derive_patch,BASE_VERILOG,BASE_DEF,FOLDER,PATCH,REPORT[,OPTIONS])
derive_patch = python3 metal/derive_patch.py --base $(1) --base-def $(2) --changed $(METAL_NETLIST) $(METAL_FLAGS) \
  --work $(3) --patch $(4) --report $(5) $(6)

.PHONY: metal-synth metal-patch metal-patch-test

metal-synth: $(METAL_NETLIST)
metal-patch: $(METAL_PATCH)

METAL_STAGES := $(METAL_NETLIST) $(METAL_PATCH)
$(METAL_STAGES): private LOGS := $(METAL_DIR)/logs
$(METAL_STAGES): private REPORTS := $(METAL_REPORTS)

# RTL_DEFINES is cleared so that a define given for the base cannot reach the changed netlist
$(METAL_NETLIST): $(call hashes,$(RTL_FILES) $(SDC) tools/synth.tcl flow/settings.tcl) $(HASH)/rtl_files.txt
	@test -n "$(RTL_FILES)" || (echo "no RTL in rtl/"; exit 1)
	@rm -rf $(METAL_RTL_COPY) && mkdir -p $(METAL_RTL_COPY) && cp $(RTL_FILES) $(METAL_RTL_COPY)/
	$(call stage,7_1_metal_synth,RTL_DEFINES= REPORT_DIR=$(METAL_REPORTS) $(SYNTH_RUN) $(@D) $(SDC) $(METAL_RTL_COPIES))

$(METAL_PATCH): $(call hashes,$(METAL_NETLIST) $(METAL_BASE_VERILOG) $(METAL_BASE_DEF) metal/derive_patch.py metal/patch.sdc \
    tools/map_patch.tcl $(METAL_SETTINGS))
	$(call stage,7_2_metal_patch,$(call derive_patch,$(METAL_BASE_VERILOG),$(METAL_BASE_DEF),$(METAL_DIR)/map,$@,$(METAL_PATCH_REPORT)))
	@sed -n '/^changed registers/,/^$$/p;/^spares: /p;/^mapping [0-9]/p;/^  added/p;/^self-check/p' $(METAL_PATCH_REPORT)

# no spare lies within 1 um of a gate, and the derivation must fail with that message
metal-patch-test: $(METAL_NETLIST) $(METAL_TEST_VERILOG) $(METAL_TEST_DEF)
	@rm -rf $(METAL_TEST_DIR) && mkdir -p $(METAL_TEST_DIR)
	@$(call derive_patch,$(METAL_TEST_VERILOG),$(METAL_TEST_DEF),$(METAL_TEST_DIR)/map,$(METAL_TEST_DIR)/patch.txt,\
	  $(METAL_TEST_DIR)/patch_report.txt,--reach 1) > $(METAL_TEST_DIR)/run.log 2>&1; status=$$?; \
	if [ $$status = 0 ]; then \
	  echo "metal patch: derived with a reach of 1 um, where it must fail"; exit 1; \
	elif [ $$status = 1 ] && grep -q '^derive_patch: error: no free spare of kind .* within 1.0 um of (.*) for patch gate ' \
	    $(METAL_TEST_DIR)/run.log; then \
	  echo "metal patch: fails with a reach of 1 um, as it must"; grep '^derive_patch: error' $(METAL_TEST_DIR)/run.log; \
	else \
	  echo "metal patch: failed for another reason (exit status $$status)"; tail -3 $(METAL_TEST_DIR)/run.log; exit 1; \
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
	$(call stage,7_8_metal_equivalence,RTL_DEFINES= $(EQUIV_RUN) $(METAL_EQUIV_DIR) $(METAL_VERILOG) \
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
