# spc_top's layout and the flat timing; included by the Makefile after
# tools/tools.mk, with BUILD set

TOP := $(BUILD)/spc_top
TOP_PARTITIONS := spc_chain spc_basis
TOP_PARTITION_DIR := $(TOP)/partitions
TOP_VIEWS := $(foreach partition,$(TOP_PARTITIONS),$(addprefix $(TOP_PARTITION_DIR)/$(partition),.lef .v _slow.lib _typical.lib _fast.lib))
TOP_FLOW := flow/spc_top/settings.tcl flow/spc_top/load.tcl flow/spc_top/corners.tcl flow/common/load.tcl

.PHONY: spc_top top-views top-place flat-timing budget-table signoff-early-spc_top

spc_top: $(TOP)/placed.def
top-views: $(TOP_VIEWS)
top-place: $(TOP)/placed.def

# Partitions: a copy of each placed database, then its abstract, netlist
# and a timing view per corner, each corner in a session of its own.
# TOP_PARTITION_SOURCE= takes the copies as they are, without making the
# partitions first.
TOP_PARTITION_SOURCE ?= $(BUILD)/%/placed.def
$(TOP_PARTITION_DIR)/%.odb: $(TOP_PARTITION_SOURCE)
	@mkdir -p $(@D)
	cp $(BUILD)/$*/placed.odb $@

$(TOP_PARTITION_DIR)/%.lef $(TOP_PARTITION_DIR)/%.v $(TOP_PARTITION_DIR)/%_placed.spef: $(TOP_PARTITION_DIR)/%.odb flow/spc_top/abstract.tcl flow/spc_top/corners.tcl
	PARTITION=$* $(PNR) -log $(TOP_PARTITION_DIR)/$*_abstract.log flow/spc_top/abstract.tcl

$(TOP_PARTITION_DIR)/%_slow.lib: $(TOP_PARTITION_DIR)/%.odb flow/spc_top/partition_view.tcl flow/spc_top/corners.tcl constraints/%/func.sdc
	PARTITION=$* CORNER=slow $(PNR) -log $(TOP_PARTITION_DIR)/$*_slow.log flow/spc_top/partition_view.tcl

$(TOP_PARTITION_DIR)/%_typical.lib: $(TOP_PARTITION_DIR)/%.odb flow/spc_top/partition_view.tcl flow/spc_top/corners.tcl constraints/%/func.sdc
	PARTITION=$* CORNER=typical $(PNR) -log $(TOP_PARTITION_DIR)/$*_typical.log flow/spc_top/partition_view.tcl

$(TOP_PARTITION_DIR)/%_fast.lib: $(TOP_PARTITION_DIR)/%.odb flow/spc_top/partition_view.tcl flow/spc_top/corners.tcl constraints/%/func.sdc
	PARTITION=$* CORNER=fast $(PNR) -log $(TOP_PARTITION_DIR)/$*_fast.log flow/spc_top/partition_view.tcl

# layout stages
$(TOP)/floorplan.odb: $(TOP)/synth/synth.v $(TOP_VIEWS) flow/spc_top/floorplan.tcl flow/common/floorplan_procs.tcl $(TOP_FLOW) constraints/spc_top/func.sdc
	$(PNR) -log $(TOP)/floorplan.log flow/spc_top/floorplan.tcl

$(TOP)/grid.odb: $(TOP)/floorplan.odb flow/spc_top/grid.tcl $(TOP_FLOW)
	$(PNR) -log $(TOP)/grid.log flow/spc_top/grid.tcl

$(TOP)/scan.odb: $(TOP)/grid.odb flow/spc_top/scan.tcl flow/spc_top/groups.tcl $(TOP_FLOW)
	$(PNR) -log $(TOP)/scan.log flow/spc_top/scan.tcl

$(TOP)/placed.def: $(TOP)/scan.odb flow/spc_top/place.tcl $(TOP_FLOW)
	$(PNR) -log $(TOP)/place.log flow/spc_top/place.tcl

# Flat timing of both levels, each mode and corner in a session of its
# own, on the placed netlists until routed ones exist; then the budget
# table from the functional mode, setup at SS and hold at FF
FLAT := $(BUILD)/flat
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_INPUTS := $(TOP)/placed.def $(TOP_PARTITION_DIR)/spc_chain_placed.spef $(TOP_PARTITION_DIR)/spc_basis_placed.spef \
  $(TOP_PARTITION_DIR)/spc_chain.v $(TOP_PARTITION_DIR)/spc_basis.v

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)/summary.txt)
budget-table: $(FLAT)/budget_table.rst

$(FLAT)/%/summary.txt: $(FLAT_INPUTS) scripts/flat_timing.tcl flow/spc_top/corners.tcl constraints/spc_top/func.sdc constraints/spc_top/shift.sdc
	@mkdir -p $(@D)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  $(PNR) -log $(FLAT)/$*.log scripts/flat_timing.tcl

$(FLAT)/budget_table.rst: $(FLAT)/func_slow/summary.txt $(FLAT)/func_fast/summary.txt scripts/budget_table.tcl
	tclsh scripts/budget_table.tcl $(FLAT)/func_slow $(FLAT)/func_fast $@

# constraints and taps of the placed top, against the partitions' views
signoff-early-spc_top: $(TOP)/placed.def $(TOP_VIEWS)
	signoff run signoff/spc_top.toml --early $(TOP)/placed.def --out $(BUILD)/signoff_early/spc_top

# the bump feed points that sign-off reads, kept in the repository so that
# a configuration can be read before the layout exists
.PHONY: top-sources check-top-sources
top-sources: $(TOP)/grid.odb
	{ echo "# bump feed points of spc_top on M9, written by flow/spc_top/grid.tcl"; \
	  echo "# (build/spc_top/power_sources.toml) and copied here by make top-sources"; \
	  cat $(TOP)/power_sources.toml; } > signoff/spc_top.sources.toml

check-top-sources: $(TOP)/grid.odb
	tail -n +3 signoff/spc_top.sources.toml | cmp - $(TOP)/power_sources.toml
