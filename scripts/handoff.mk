# The views that chip integration takes, gathered in build/handoff from the
# finished levels. The manifest in doc/integration.rst lists every file,
# and make check-handoff holds the folder to it. Included by the Makefile
# after flow/spc_top/top.mk. The six-tone derivative's views go to
# build/k6/handoff by the same rules under its own make (k6-handoff, which
# make handoff runs too), held to the derivative's manifest, with its own
# budget tables.

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := spc_top spc_chain spc_basis
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_BUDGET := $(if $(PART),budget.rst budget_$(PART)_before.rst budget_$(PART)_second.rst budget_$(PART)_after.rst,budget.rst budget_before.rst budget_after.rst)
HANDOFF_MANIFEST := $(if $(PART),Derivative manifest,Manifest)
HANDOFF_CHECK = tclsh scripts/check_handoff.tcl $(1) doc/integration.rst "$(HANDOFF_MANIFEST)"

HANDOFF_FILES := $(HANDOFF)/gds/spc_top.gds \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/lef/$(level).lef $(HANDOFF)/netlist/$(level).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib $(HANDOFF)/spef/$(level)_$(corner).spef \
      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level)_$(mode)_$(corner).sdc))) \
  $(addprefix $(HANDOFF)/budget/,$(HANDOFF_BUDGET)) $(HANDOFF)/power/sram_power.csv $(HANDOFF)/integration.rst

.PHONY: handoff handoff-sdc check-handoff test-check-handoff
handoff: $(HANDOFF_FILES) $(if $(PART),,k6-handoff)
	$(call HANDOFF_CHECK,$(HANDOFF)) > $(HANDOFF).log || { grep -v '^PASS' $(HANDOFF).log; exit 1; }
	tail -n 1 $(HANDOFF).log

ifeq ($(PART),)
.PHONY: k6-handoff
k6-handoff: k6-source
	$(K6_MAKE) views-spc_top handoff
endif

handoff-sdc: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(level)/views/$(level)_$(mode)_$(corner).sdc)))

# Stand-alone constraints of each level, mode and corner: the level's SDC
# read on its routed database and written with the port delays resolved,
# since the committed ones source a Tcl file of the sign-off install
define resolved_sdc_rules
stamp_inputs_$(1)/resolved_sdc = flow/common/resolved_sdc.tcl flow/$(1)/settings.tcl $$(FLOW_COMMON) \
  constraints/$(1)/func.sdc constraints/$(1)/shift.sdc constraints/$(1)/ports.sdc constraints/common/derates.sdc

$(BUILD)/$(1)/views/$(1)_$(2)_%.sdc: $(BUILD)/$(1)/final/final.odb $(BUILD)/$(1)/final/final.spef \
  $(if $(filter spc_top,$(1)),$(TOP_VIEWS)) $$$$(call stamp,$(1)/resolved_sdc)
	LEVEL=$(1) MODE=$(2) CORNER=$$* $$(PNR) -log $(BUILD)/$(1)/views/resolved_sdc_$(2)_$$*.log flow/common/resolved_sdc.tcl
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call resolved_sdc_rules,$(level),$(mode)))))

# copies of the finished views
$(HANDOFF)/gds/spc_top.gds: $(TOP)/final/final.gds
	@mkdir -p $(@D)
	cp $< $@

define handoff_level_rules
$(HANDOFF)/lef/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/netlist/$(1).v: $(BUILD)/$(1)/final/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/lib/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/sdc/$(1)_%.sdc: $(BUILD)/$(1)/views/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# The kit has one set of extraction rules, so the routed level's one
# extraction serves every corner, as in sign-off; each corner gets its
# own file so that a reader finds one for every timing view.
$(HANDOFF)/spef/$(1)_%.spef: $(BUILD)/$(1)/final/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))

# The budget record from the documents. The table after the rebudget is
# written by its own run, and the hand-off is incomplete without it.
$(HANDOFF)/budget/%.rst: FORCE
	@mkdir -p $(@D)
	@test -s doc/$*.rst || { echo "handoff: doc/$*.rst does not exist"; exit 1; }
	cp doc/$*.rst $@

stamp_inputs_handoff/power = scripts/sram_power.tcl signoff/spc_chain.limits.toml signoff/spc_basis.limits.toml

$(HANDOFF)/power/sram_power.csv: $(BUILD)/spc_chain/final/final.def $(BUILD)/spc_basis/final/final.def $(TOP)/final/final.def \
  $$(call stamp,handoff/power)
	@mkdir -p $(@D)
	tclsh scripts/sram_power.tcl $@ $(BUILD)

$(HANDOFF)/integration.rst: FORCE
	@mkdir -p $(@D)
	cp doc/integration.rst $@

check-handoff:
	$(call HANDOFF_CHECK,$(HANDOFF)) > $(HANDOFF).log || { grep -v '^PASS' $(HANDOFF).log; exit 1; }
	tail -n 1 $(HANDOFF).log

# The check must fail on a copy of the folder with one listed file taken
# out and another emptied. The copy links to the other files. Like the
# check itself, this target reads the folder that make handoff left and
# never starts the layout.
HANDOFF_BAD := $(BUILD)/tests/handoff
HANDOFF_DROPPED := lib/spc_chain_fast.lib
HANDOFF_EMPTIED := sdc/spc_top_func_slow.sdc

test-check-handoff:
	test -s $(HANDOFF)/$(HANDOFF_DROPPED) && test -s $(HANDOFF)/$(HANDOFF_EMPTIED) \
	  || { echo "test-check-handoff: make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cd $(HANDOFF) && find . -type f | while read name; do \
	  mkdir -p $(abspath $(HANDOFF_BAD))/$$(dirname $$name); ln -s $$(pwd)/$$name $(abspath $(HANDOFF_BAD))/$$name; done
	rm $(HANDOFF_BAD)/$(HANDOFF_DROPPED)
	rm $(HANDOFF_BAD)/$(HANDOFF_EMPTIED) && touch $(HANDOFF_BAD)/$(HANDOFF_EMPTIED)
	if tclsh scripts/check_handoff.tcl $(HANDOFF_BAD) doc/integration.rst > $(HANDOFF_BAD).log; \
	then echo "check_handoff passed a folder without $(HANDOFF_DROPPED)"; exit 1; fi
	grep '^FAIL missing $(HANDOFF_DROPPED)$$' $(HANDOFF_BAD).log
	grep '^FAIL empty $(HANDOFF_EMPTIED)$$' $(HANDOFF_BAD).log
