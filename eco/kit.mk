# late kit update, applied to copies at build time
ECO_DIR := $(BUILD_DIR)/eco
ECO_KIT := $(ECO_DIR)/kit
ECO_KIT_INPUTS := $(ECO_DIR)/hash/kit_inputs.txt
ECO_CAP_SCALE := 1.08
ECO_CAP_LAYERS := M2 M3 M4 M5 M6 M7

.PHONY: eco-kit eco-kit-check eco-kit-check-test

eco-kit: $(ECO_KIT)/banned.txt

# The kit files are listed from the flow's settings, so the list and its sums
# are taken on every call. The sum file is replaced only when a sum differs.
$(ECO_DIR)/hash/kit_inputs.md5: FORCE
	@mkdir -p $(@D)
	@tclsh eco/kit_inputs.tcl > $(ECO_KIT_INPUTS)
	@md5sum $$(cut -d' ' -f2 $(ECO_KIT_INPUTS)) eco/kit_inputs.tcl eco/kit_update.py eco/kit.mk flow/settings.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_KIT)/banned.txt: $(ECO_DIR)/hash/kit_inputs.md5
	python3 eco/kit_update.py $(ECO_KIT_INPUTS) $(ECO_KIT) $(ECO_CAP_SCALE) $(ECO_CAP_LAYERS)

eco-kit-check: $(ECO_KIT)/banned.txt
	python3 eco/kit_check.py $(ECO_KIT_INPUTS) $(ECO_KIT) $(ECO_CAP_SCALE) $(ECO_CAP_LAYERS)

eco-kit-check-test: $(ECO_KIT)/banned.txt
	ECO_CAP_SCALE=$(ECO_CAP_SCALE) ECO_CAP_LAYERS="$(ECO_CAP_LAYERS)" tests/eco_kit/run.sh
