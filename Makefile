include tools/tools.mk

BUILD := build
LEVELS := spc_chain spc_basis

RTL_COMMON := rtl/spc_pkg.sv $(wildcard rtl/common/*.sv)
RTL_spc_chain ?= $(RTL_COMMON) $(wildcard rtl/chain/*.sv)
RTL_spc_basis ?= $(RTL_COMMON) $(wildcard rtl/basis/*.sv)
RTL_spc_top ?= $(RTL_COMMON) $(wildcard rtl/chain/*.sv) $(wildcard rtl/basis/*.sv) $(wildcard rtl/top/*.sv)

BLACKBOXES_spc_chain :=
BLACKBOXES_spc_basis :=
BLACKBOXES_spc_top := spc_chain spc_basis

FLOW_COMMON := flow/common/load.tcl

.PHONY: all synth place check-floorplan test-check-floorplan clean $(LEVELS) $(addprefix synth-,$(LEVELS) spc_top)
.DELETE_ON_ERROR:
.SECONDARY:

all: place

synth: $(addprefix synth-,$(LEVELS) spc_top)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.def)
check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/check_floorplan.log)

$(LEVELS): %: $(BUILD)/%/placed.def $(BUILD)/%/check_floorplan.log

# synthesis, scan ready
$(addprefix synth-,$(LEVELS) spc_top): synth-%: $(BUILD)/%/synth/synth.v
	@cat $(BUILD)/$*/synth/thresholds.txt

.SECONDEXPANSION:
$(BUILD)/%/synth/synth.v: $$(RTL_$$*) constraints/$$*/func.sdc constraints/$$*/ports.sdc constraints/common/derates.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTH) $* $(@D) constraints/$*/func.sdc $(THREADS) "$(BLACKBOXES_$*)" $(RTL_$*) > $(@D)/synth.log 2>&1

# layout stages, each from the database of the one before
$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth/synth.v flow/%/floorplan.tcl flow/%/settings.tcl $(FLOW_COMMON) constraints/%/func.sdc
	@mkdir -p $(BUILD)/$*/reports
	LEVEL=$* $(PNR) -log $(BUILD)/$*/floorplan.log flow/$*/floorplan.tcl

$(BUILD)/%/grid.odb: $(BUILD)/%/floorplan.odb flow/common/grid.tcl flow/%/settings.tcl $(FLOW_COMMON)
	LEVEL=$* $(PNR) -log $(BUILD)/$*/grid.log flow/common/grid.tcl

$(BUILD)/%/scan.odb: $(BUILD)/%/grid.odb flow/common/scan.tcl flow/%/settings.tcl $(FLOW_COMMON)
	LEVEL=$* $(PNR) -log $(BUILD)/$*/scan.log flow/common/scan.tcl

$(BUILD)/%/placed.def: $(BUILD)/%/scan.odb flow/common/place.tcl flow/%/settings.tcl $(FLOW_COMMON)
	LEVEL=$* $(PNR) -log $(BUILD)/$*/place.log flow/common/place.tcl

# floorplan and scan targets held against the placed database
$(BUILD)/%/check_floorplan.log: $(BUILD)/%/placed.def scripts/check_floorplan.tcl flow/%/settings.tcl
	LEVEL=$* $(PNR) scripts/check_floorplan.tcl > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# the check must fail on a partition with a pin moved off its edge
test-check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/tests/$(level)/moved_pin.log)

$(BUILD)/tests/%/moved_pin.log: $(BUILD)/%/placed.def scripts/check_floorplan.tcl tests/cases/check_floorplan/moved_pin.tcl
	@mkdir -p $(@D)
	LEVEL=$* $(PNR) tests/cases/check_floorplan/moved_pin.tcl > $(@D)/moved_pin_generator.log 2>&1
	if LEVEL=$* CHECK_DB=$(BUILD)/tests/$*/moved_pin.odb $(PNR) scripts/check_floorplan.tcl > $@.tmp 2>&1; \
	then echo "check_floorplan passed a moved pin"; exit 1; fi
	grep "^FAIL pin" $@.tmp
	mv $@.tmp $@

# sign-off of the constraints and taps on the placed partitions
signoff-early-%: $(BUILD)/%/placed.def
	signoff run signoff/$*.toml --early $(BUILD)/$*/placed.def --out $(BUILD)/signoff_early/$*

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) spc_top signoff_early tests)
