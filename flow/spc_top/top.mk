# spc_top's layout and the flat timing; included by the Makefile after
# tools/tools.mk, with BUILD set

TOP := $(BUILD)/spc_top
TOP_PARTITIONS := spc_chain spc_basis
TOP_PARTITION_DIR := $(TOP)/partitions
TOP_VIEWS := $(foreach partition,$(TOP_PARTITIONS),$(addprefix $(TOP_PARTITION_DIR)/$(partition),.lef .v .spef _slow.lib _typical.lib _fast.lib))
TOP_FLOW := flow/spc_top/settings.tcl $(call part_settings,spc_top) flow/spc_top/corners.tcl flow/common/load.tcl

.PHONY: spc_top final-spc_top top-views top-place flat-timing budget-table signoff-early-spc_top

spc_top: $(TOP)/placed.def
final-spc_top: $(TOP)/final/final.def $(TOP)/final/final.gds
top-views: $(TOP_VIEWS)
top-place: $(TOP)/placed.def

# Partitions: the abstract, netlist, parasitics and a timing view per
# corner of each finished partition, copied so that every stage of the top
# reads the same files
$(TOP_PARTITION_DIR)/%.lef: $(BUILD)/$$*/views/$$*.lef
	@mkdir -p $(@D)
	cp $< $@

$(TOP_PARTITION_DIR)/%.v: $(BUILD)/%/final/final.v
	@mkdir -p $(@D)
	cp $< $@

$(TOP_PARTITION_DIR)/%.spef: $(BUILD)/%/final/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(TOP_PARTITION_DIR)/spc_chain_%.lib: $(BUILD)/spc_chain/views/spc_chain_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(TOP_PARTITION_DIR)/spc_basis_%.lib: $(BUILD)/spc_basis/views/spc_basis_%.lib
	@mkdir -p $(@D)
	cp $< $@

# layout stages, with the stamps of the top's own scripts
stamp_inputs_spc_top/floorplan = flow/spc_top/floorplan.tcl flow/common/floorplan_procs.tcl flow/common/timing.tcl $(TOP_FLOW) \
  constraints/spc_top/func.sdc
stamp_inputs_spc_top/grid = flow/spc_top/grid.tcl flow/common/via_procs.tcl $(TOP_FLOW)
stamp_inputs_spc_top/scan = flow/spc_top/scan.tcl flow/common/scan_procs.tcl flow/common/density.tcl flow/common/timing.tcl $(TOP_FLOW)
stamp_inputs_spc_top/place = flow/spc_top/place.tcl flow/common/threshold.tcl flow/common/density.tcl flow/common/timing.tcl $(TOP_FLOW)

$(TOP)/floorplan.odb: $(TOP)/synth/synth.v $(TOP_VIEWS) $$(call stamp,spc_top/floorplan)
	$(PNR) -log $(TOP)/floorplan.log flow/spc_top/floorplan.tcl

$(TOP)/grid.odb: $(TOP)/floorplan.odb $$(call stamp,spc_top/grid)
	$(PNR) -log $(TOP)/grid.log flow/spc_top/grid.tcl

$(TOP)/scan.odb: $(TOP)/grid.odb $$(call stamp,spc_top/scan)
	$(PNR) -log $(TOP)/scan.log flow/spc_top/scan.tcl

$(TOP)/placed.def: $(TOP)/scan.odb $$(call stamp,spc_top/place)
	$(PNR) -log $(TOP)/place.log flow/spc_top/place.tcl

# clock tree, routing, threshold swaps and fill by the common stages,
# against the partitions' views; the GDS takes in the partitions' own
$(TOP)/cts.odb: $(TOP_VIEWS)
stamp_inputs_spc_top/cts += $(TOP_FLOW)
$(TOP)/final/final.gds: private GDS_LEFS += $(TOP_PARTITION_DIR)/spc_chain.lef $(TOP_PARTITION_DIR)/spc_basis.lef
$(TOP)/final/final.gds: private GDS_BLOCKS = spc_chain=$(BUILD)/spc_chain/final/final.gds spc_basis=$(BUILD)/spc_basis/final/final.gds
$(TOP)/final/final.gds: $(BUILD)/spc_chain/final/final.gds $(BUILD)/spc_basis/final/final.gds

# Flat timing of both levels from their finished netlists and parasitics,
# each mode and corner in a session of its own; then the budget table from
# the functional mode, setup at SS and hold at FF
FLAT := $(BUILD)/flat
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_INPUTS := $(TOP)/final/final.v $(TOP)/final/final.spef $(TOP_VIEWS)

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)/summary.txt)

# every group of every mode and corner met, with constrained ends
.PHONY: check-flat test-check-flat
check-flat: flat-timing
	tclsh scripts/check_flat.tcl $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)/summary.txt)

test-check-flat:
	if tclsh scripts/check_flat.tcl tests/cases/check_flat/failing_hold.txt; \
	then echo "check_flat passed a failing summary"; exit 1; fi
budget-table: $(FLAT)/budget_table.rst

stamp_inputs_flat/timing = scripts/flat_timing.tcl flow/spc_top/corners.tcl constraints/spc_top/func.sdc constraints/spc_top/shift.sdc \
  constraints/spc_top/ports.sdc constraints/common/derates.sdc
stamp_inputs_flat/budget_table = scripts/budget_table.tcl

$(FLAT)/%/summary.txt: $(FLAT_INPUTS) $$(call stamp,flat/timing)
	@mkdir -p $(@D)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) FLAT_OUT=$(FLAT) \
	  FLAT_TOP_NETLIST=$(TOP)/final/final.v FLAT_TOP_SPEF=$(TOP)/final/final.spef \
	  FLAT_CHAIN_NETLIST=$(TOP_PARTITION_DIR)/spc_chain.v FLAT_CHAIN_SPEF=$(TOP_PARTITION_DIR)/spc_chain.spef \
	  FLAT_BASIS_NETLIST=$(TOP_PARTITION_DIR)/spc_basis.v FLAT_BASIS_SPEF=$(TOP_PARTITION_DIR)/spc_basis.spef \
	  $(PNR) -log $(FLAT)/$*.log scripts/flat_timing.tcl

$(FLAT)/budget_table.rst: $(FLAT)/func_slow/summary.txt $(FLAT)/func_fast/summary.txt $$(call stamp,flat/budget_table)
	tclsh scripts/budget_table.tcl $(FLAT)/func_slow $(FLAT)/func_fast $@

# The budget record's tables before and after the rebudget, kept in the
# documents. budget-before was taken from run r07, whose partitions were
# closed on the first budget, and budget-after is taken from the run that
# closes them on the second.
.PHONY: budget-before budget-after
# The derivative (PART = k6) keeps its own pair, doc/budget_k6_before.rst
# and doc/budget_k6_after.rst.
BUDGET_DOC := doc/budget$(if $(PART),_$(PART))
BUDGET_NAMES_before := $(if $(PART),"$(PART)-budget-before" "the six-tone derivative's")
BUDGET_NAMES_after := $(if $(PART),"$(PART)-budget-after" "the six-tone derivative's")
budget-before: $(FLAT)/func_slow/summary.txt $(FLAT)/func_fast/summary.txt scripts/budget_table.tcl
	tclsh scripts/budget_table.tcl $(FLAT)/func_slow $(FLAT)/func_fast $(BUDGET_DOC)_before.rst first $(BUDGET_NAMES_before)

budget-after: $(FLAT)/func_slow/summary.txt $(FLAT)/func_fast/summary.txt scripts/budget_table.tcl
	tclsh scripts/budget_table.tcl $(FLAT)/func_slow $(FLAT)/func_fast $(BUDGET_DOC)_after.rst second $(BUDGET_NAMES_after)

# constraints and taps of the placed top, against the partitions' views
signoff-early-spc_top: $(TOP)/placed.def $(TOP_VIEWS)
	signoff run signoff/spc_top.toml --early $(TOP)/placed.def --out $(BUILD)/signoff_early/spc_top

# the bump feed points that sign-off reads, kept in the repository so that
# a configuration can be read before the layout exists; the derivative's
# (PART = k6) in a file of its own
TOP_SOURCES := signoff/spc_top$(if $(PART),_$(PART)).sources.toml
.PHONY: top-sources check-top-sources
top-sources: $(TOP)/grid.odb
	{ echo "# bump feed points of spc_top on M9, written by flow/spc_top/grid.tcl"; \
	  echo "# ($(TOP)/power_sources.toml) and copied here by make top-sources"; \
	  cat $(TOP)/power_sources.toml; } > $(TOP_SOURCES)

check-top-sources: $(TOP)/grid.odb
	tail -n +3 $(TOP_SOURCES) | cmp - $(TOP)/power_sources.toml
