include tools/tools.mk

BUILD := build
LEVELS := spc_chain spc_basis

# The part. Empty for the main part (K = 8). make k6 builds the six-tone
# derivative with PART = k6, under build/k6, from a copy of the sources
# (RTL_ROOT) and SPC_TONES set to 6. The stage scripts
# read PART for the part's settings file (flow/LEVEL/PART.tcl) and folder.
PART ?=
export PART
RTL_ROOT ?=
SYNTH_DEFINES_k6 := SPC_TONES=6
part_settings = $(if $(PART),flow/$(1)/$(PART).tcl)
part_constraints = $(if $(PART),$(wildcard constraints/$(1)/*_$(PART).sdc))
mode_sdc = $(or $(and $(PART),$(wildcard constraints/$(1)/$(2)_$(PART).sdc)),constraints/$(1)/$(2).sdc)

RTL_COMMON := $(RTL_ROOT)rtl/spc_pkg.sv $(wildcard $(RTL_ROOT)rtl/common/*.sv)
RTL_spc_chain ?= $(RTL_COMMON) $(wildcard $(RTL_ROOT)rtl/chain/*.sv)
RTL_spc_basis ?= $(RTL_COMMON) $(wildcard $(RTL_ROOT)rtl/basis/*.sv)
RTL_spc_top ?= $(RTL_COMMON) $(wildcard $(RTL_ROOT)rtl/chain/*.sv) $(wildcard $(RTL_ROOT)rtl/basis/*.sv) $(wildcard $(RTL_ROOT)rtl/top/*.sv)

BLACKBOXES_spc_chain :=
BLACKBOXES_spc_basis :=
BLACKBOXES_spc_top := spc_chain spc_basis

# units of the top that are placed by region, so their cells keep their names
KEEP_MODULES_spc_top := spc_axi_slave spc_register_file spc_tdd_sequencer spc_input_station spc_output_station spc_power_meter

# modules that the equivalence check proves apart from their level
APART_MODULES_spc_chain := spc_chain_multiplier

FLOW_COMMON := flow/common/load.tcl
ROUTE_COMMON := $(FLOW_COMMON) flow/common/timing.tcl flow/common/stage_timing.tcl flow/common/report.tcl

# kit views for the GDS merge; the macros have none, and stay empty cells
PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
MACROS := fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
GDS_BLOCKS :=

# Content stamps: a stage depends on the stamp of the repository files that
# it reads, besides the build files of the stages before it. scripts/stamp.sh
# rewrites a stamp only when the hash of its files changes, so that a build
# folder is reused after a fresh checkout or a touch. stamp_inputs_LEVEL/NAME
# lists the files of the stamp LEVEL/NAME. The stamps are written while make
# reads the prerequisites, also under make -n, because a stamp made by a rule
# of its own counts as new to every later target of a pattern rule with
# several targets.
STAMPS := $(BUILD)/stamps
stamp = $(shell sh scripts/stamp.sh $(STAMPS)/$(1).sum $(stamp_inputs_$(1)))$(STAMPS)/$(1).sum

# A stamp has no recipe of its own. Without this rule make would search its
# implicit rules for one, which can reach a stage's targets through
# intermediate files.
$(STAMPS)/%.sum: ;

define level_stamps
stamp_inputs_$(1)/synth = $$(RTL_$(1)) constraints/$(1)/func.sdc $$(call part_constraints,$(1)) constraints/$(1)/ports.sdc constraints/common/derates.sdc tools/synth.tcl
stamp_inputs_$(1)/floorplan = flow/$(1)/floorplan.tcl flow/common/floorplan_procs.tcl flow/common/timing.tcl flow/$(1)/settings.tcl $$(call part_settings,$(1)) \
  $$(FLOW_COMMON) constraints/$(1)/func.sdc $$(call part_constraints,$(1))
stamp_inputs_$(1)/grid = flow/common/grid.tcl flow/common/via_procs.tcl flow/$(1)/settings.tcl $$(call part_settings,$(1)) $$(FLOW_COMMON)
stamp_inputs_$(1)/scan = flow/common/scan.tcl flow/common/scan_procs.tcl flow/common/density.tcl flow/common/timing.tcl \
  flow/$(1)/settings.tcl $$(call part_settings,$(1)) $$(FLOW_COMMON)
stamp_inputs_$(1)/place = flow/common/place.tcl flow/common/threshold.tcl flow/common/density.tcl flow/common/timing.tcl \
  flow/$(1)/settings.tcl $$(call part_settings,$(1)) $$(FLOW_COMMON)
stamp_inputs_$(1)/cts = flow/common/cts.tcl flow/common/clock_procs.tcl flow/$(1)/settings.tcl $$(call part_settings,$(1)) $$(ROUTE_COMMON) constraints/$(1)/func.sdc $$(call part_constraints,$(1))
stamp_inputs_$(1)/global_route = flow/common/global_route.tcl flow/common/route_procs.tcl flow/$(1)/settings.tcl $$(call part_settings,$(1)) $$(ROUTE_COMMON)
stamp_inputs_$(1)/detail_route = flow/common/detail_route.tcl flow/$(1)/settings.tcl $$(call part_settings,$(1)) $$(ROUTE_COMMON)
stamp_inputs_$(1)/eco = flow/common/eco.tcl flow/common/threshold.tcl flow/$(1)/settings.tcl $$(call part_settings,$(1)) $$(ROUTE_COMMON)
stamp_inputs_$(1)/finish = flow/common/finish.tcl flow/$(1)/settings.tcl $$(call part_settings,$(1)) $$(ROUTE_COMMON)
stamp_inputs_$(1)/gds = flow/common/gds.py
stamp_inputs_$(1)/view_sdc = constraints/$(1)/func.sdc $$(call part_constraints,$(1)) constraints/$(1)/ports.sdc
stamp_inputs_$(1)/abstract = flow/common/abstract.tcl $$(FLOW_COMMON)
stamp_inputs_$(1)/timing_model = flow/common/timing_model.tcl constraints/common/derates.sdc $$(FLOW_COMMON)
stamp_inputs_$(1)/check_floorplan = scripts/check_floorplan.tcl flow/$(1)/settings.tcl $$(call part_settings,$(1))
stamp_inputs_$(1)/moved_pin = scripts/check_floorplan.tcl tests/cases/check_floorplan/moved_pin.tcl
endef
$(foreach level,$(LEVELS) spc_top,$(eval $(call level_stamps,$(level))))

.PHONY: all synth place final views check-floorplan test-check-floorplan clean $(LEVELS) $(addprefix synth-,$(LEVELS) spc_top) \
  $(addprefix final-,$(LEVELS)) $(addprefix views-,$(LEVELS))
.DELETE_ON_ERROR:
.SECONDARY:

all: final views

synth: $(addprefix synth-,$(LEVELS) spc_top)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.def)
final: $(addprefix final-,$(LEVELS))
views: $(addprefix views-,$(LEVELS))
check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/check_floorplan.log)

$(LEVELS): %: $(BUILD)/%/placed.def $(BUILD)/%/check_floorplan.log

# synthesis, scan ready
$(addprefix synth-,$(LEVELS) spc_top): synth-%: $(BUILD)/%/synth/synth.v
	@cat $(BUILD)/$*/synth/thresholds.txt

.SECONDEXPANSION:

# routed partition and its views for spc_top
$(addprefix final-,$(LEVELS)): final-%: $(BUILD)/%/final/final.def $(BUILD)/%/final/final.gds
$(addprefix views-,$(LEVELS)): views-%: $$(addprefix $(BUILD)/$$*/views/$$*,.lef _slow.lib _typical.lib _fast.lib)
$(BUILD)/%/synth/synth.v: $$(call stamp,$$*/synth)
	@mkdir -p $(@D)
	SYNTH_DEFINES="$(SYNTH_DEFINES_$(PART))" SYNTH_KEEP_MODULES="$(KEEP_MODULES_$*)" SYNTH_APART_MODULES="$(APART_MODULES_$*)" $(SYNTH) $* $(@D) $(call mode_sdc,$*,func) $(THREADS) "$(BLACKBOXES_$*)" $(RTL_$*) > $(@D)/synth.log 2>&1

# layout stages, each from the database of the one before
$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth/synth.v $$(call stamp,$$*/floorplan)
	@mkdir -p $(BUILD)/$*/reports
	LEVEL=$* $(PNR) -log $(BUILD)/$*/floorplan.log flow/$*/floorplan.tcl

$(BUILD)/%/grid.odb: $(BUILD)/%/floorplan.odb $$(call stamp,$$*/grid)
	LEVEL=$* $(PNR) -log $(BUILD)/$*/grid.log flow/common/grid.tcl

$(BUILD)/%/scan.odb: $(BUILD)/%/grid.odb $$(call stamp,$$*/scan)
	LEVEL=$* $(PNR) -log $(BUILD)/$*/scan.log flow/common/scan.tcl

$(BUILD)/%/placed.def: $(BUILD)/%/scan.odb $$(call stamp,$$*/place)
	LEVEL=$* $(PNR) -log $(BUILD)/$*/place.log flow/common/place.tcl

# clock tree, global and detailed routing, fill, each from the database of
# the one before
$(BUILD)/%/cts.odb: $(BUILD)/%/placed.def $$(call stamp,$$*/cts)
	LEVEL=$* $(PNR) -log $(BUILD)/$*/cts.log flow/common/cts.tcl

$(BUILD)/%/global_route.odb: $(BUILD)/%/cts.odb $$(call stamp,$$*/global_route)
	LEVEL=$* $(PNR) -log $(BUILD)/$*/global_route.log flow/common/global_route.tcl

$(BUILD)/%/routed.odb: $(BUILD)/%/global_route.odb $$(call stamp,$$*/detail_route)
	LEVEL=$* $(PNR) -log $(BUILD)/$*/detail_route.log flow/common/detail_route.tcl

# threshold swaps on the routed database for the last setup misses
$(BUILD)/%/eco.odb: $(BUILD)/%/routed.odb $$(call stamp,$$*/eco)
	LEVEL=$* $(PNR) -log $(BUILD)/$*/eco.log flow/common/eco.tcl

$(BUILD)/%/final/final.odb $(BUILD)/%/final/final.def $(BUILD)/%/final/final.v $(BUILD)/%/final/final.spef: $(BUILD)/%/eco.odb $$(call stamp,$$*/finish)
	LEVEL=$* $(PNR) -log $(BUILD)/$*/finish.log flow/common/finish.tcl

# GDS: the DEF with the kit's cell layouts
$(BUILD)/%/final/final.gds: $(BUILD)/%/final/final.def $$(call stamp,$$*/gds)
	klayout -zz -r flow/common/gds.py -rd def_file=$< -rd top=$* -rd out=$@ -rd platform=$(PLATFORM) \
	  -rd "lefs=$(GDS_LEFS)" -rd "cells=$(GDS_CELLS)" -rd "blocks=$(GDS_BLOCKS)" -rd "allow_empty=$(GDS_ALLOW_EMPTY)" > $(BUILD)/$*/gds.log 2>&1 \
	  || { tail $(BUILD)/$*/gds.log; exit 1; }

# Views of the partition, each in a session of its own. The timing views
# take the partition's constraints without set_driving_cell.
$(BUILD)/%/views/func.sdc: $$(call stamp,$$*/view_sdc)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/$*/ports.sdc > $(@D)/ports.sdc
	{ $(if $(call part_constraints,$*),echo "set part_budget constraints/$*/budget_$(PART).sdc";) \
	  sed 's|constraints/$*/ports.sdc|$(@D)/ports.sdc|' constraints/$*/func.sdc; } > $@
	grep -q '^source $(@D)/ports.sdc' $@
	! grep -q set_driving_cell $@ $(@D)/ports.sdc

define view_rules
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/final/final.odb $$$$(call stamp,$(1)/abstract)
	@mkdir -p $$(@D)
	LEVEL=$(1) $$(PNR) -log $(BUILD)/$(1)/views/abstract.log flow/common/abstract.tcl

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/final/final.odb $(BUILD)/$(1)/final/final.spef $(BUILD)/$(1)/views/func.sdc $$$$(call stamp,$(1)/timing_model)
	LEVEL=$(1) CORNER=$$* $$(PNR) -log $(BUILD)/$(1)/views/timing_model_$$*.log flow/common/timing_model.tcl
endef
$(foreach level,$(LEVELS) spc_top,$(eval $(call view_rules,$(level))))

# Port slack of each finished partition against its own budgets, each mode
# and corner in a session of its own
PORT_RUNS := func_slow func_fast shift_fast
.PHONY: port-timing
port-timing: $(foreach level,$(LEVELS),$(foreach run,$(PORT_RUNS),$(BUILD)/ports/$(level)/$(run)/ports.tsv))

$(BUILD)/ports/%/ports.tsv: $(BUILD)/$$(*D)/final/final.odb $(BUILD)/$$(*D)/final/final.spef scripts/port_timing.tcl \
  constraints/$$(*D)/$$(firstword $$(subst _, ,$$(*F))).sdc constraints/$$(*D)/ports.sdc $$(call part_constraints,$$(*D)) \
  constraints/common/derates.sdc $(FLOW_COMMON)
	@mkdir -p $(@D)
	LEVEL=$(*D) MODE=$(firstword $(subst _, ,$(*F))) CORNER=$(lastword $(subst _, ,$(*F))) \
	  $(PNR) -log $(@D)/port_timing.log scripts/port_timing.tcl

# spc_top's own abstract and timing views
.PHONY: views-spc_top
views-spc_top: $(addprefix $(BUILD)/spc_top/views/spc_top,.lef _slow.lib _typical.lib _fast.lib)

# floorplan and scan targets held against the placed database
$(BUILD)/%/check_floorplan.log: $(BUILD)/%/placed.def $$(call stamp,$$*/check_floorplan)
	LEVEL=$* $(PNR) scripts/check_floorplan.tcl > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# the check must fail on a partition with a pin moved off its edge
test-check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/tests/$(level)/moved_pin.log)

$(BUILD)/tests/%/moved_pin.log: $(BUILD)/%/placed.def $$(call stamp,$$*/moved_pin)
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
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) spc_top signoff_early tests stamps handoff)

# no control output unknown after reset, in a four-state simulation
.PHONY: xcheck
xcheck:
	XCHECK_SIMULATOR="$(XCHECK_SIMULATOR)" bash scripts/xcheck.sh $(XCHECK_ARGS)

# spc_top layout and flat timing
include flow/spc_top/top.mk

# own checks of the targets that sign-off does not measure
include scripts/checks.mk

# equivalence of each level's last netlist with its RTL
include tools/equiv.mk

# the hand-off views for chip integration, and their check
include scripts/handoff.mk

# Layout pictures for the documents, from the finished DEFs: the top with
# its partitions and macros, and a routed chain. Both are committed.
PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
PICTURE_PARTITIONS := spc_chain=$(BUILD)/spc_chain/final/final.def spc_basis=$(BUILD)/spc_basis/final/final.def

.PHONY: picture
picture: doc/figures/spc_top.png doc/figures/spc_chain.png

doc/figures/spc_top.png: $(BUILD)/spc_top/final/final.def $(BUILD)/spc_chain/final/final.def $(BUILD)/spc_basis/final/final.def \
  $(TOP_PARTITION_DIR)/spc_chain.lef $(TOP_PARTITION_DIR)/spc_basis.lef scripts/picture.py
	$(PYTHON) scripts/picture.py --level spc_top --def $< --out $@ \
	  --lef $(PICTURE_LEFS) $(TOP_PARTITION_DIR)/spc_chain.lef $(TOP_PARTITION_DIR)/spc_basis.lef --partition $(PICTURE_PARTITIONS)

doc/figures/spc_chain.png: $(BUILD)/spc_chain/final/final.def scripts/picture.py
	$(PYTHON) scripts/picture.py --level spc_chain --def $< --out $@ --lef $(PICTURE_LEFS)

# every check of a landing; the last line counts them
.PHONY: ci
ci:
	bash scripts/ci.sh

# the routed top of a part other than the main one, from its build
.PHONY: part-picture
part-picture: $(BUILD)/spc_top/final/final.def $(BUILD)/spc_chain/final/final.def $(BUILD)/spc_basis/final/final.def \
  $(TOP_PARTITION_DIR)/spc_chain.lef $(TOP_PARTITION_DIR)/spc_basis.lef scripts/picture.py
	$(PYTHON) scripts/picture.py --level spc_top --def $< --out doc/figures/spc_top_$(PART).png \
	  --lef $(PICTURE_LEFS) $(TOP_PARTITION_DIR)/spc_chain.lef $(TOP_PARTITION_DIR)/spc_basis.lef \
	  --partition spc_chain=$(BUILD)/spc_chain/final/final.def spc_basis=$(BUILD)/spc_basis/final/final.def

# every level from the checkout to GDS, its sign-off and the own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# The six-tone derivative: a copy of the sources, set to K = 6 by
# SPC_TONES, built under build/k6 by the rules above with PART = k6. Its
# sign-off configurations are signoff/*_k6.toml, whose design files name
# the copy.
ifeq ($(PART),)
K6_BUILD := $(BUILD)/k6
K6_SOURCE := $(K6_BUILD)/src
K6_MAKE = $(MAKE) --no-print-directory PART=k6 BUILD=$(K6_BUILD) RTL_ROOT=$(K6_SOURCE)/ THREADS=$(THREADS)
K6_COPIED := rtl tb doc models designs constraints
K6_INPUTS := $(shell find rtl tb models designs constraints -type f) $(wildcard doc/*.rst)

.PHONY: k6 k6-source k6-synth k6-place
k6-source: $(K6_SOURCE)/copied.txt

$(K6_SOURCE)/copied.txt: $(K6_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(K6_COPIED) $(@D)/
	echo "$(K6_COPIED)" > $@

k6-synth: k6-source
	$(K6_MAKE) synth

.PHONY: k6-check-netlists
k6-check-netlists: k6-source
	$(K6_MAKE) check-netlists NETLIST_STAMPS=tests/cases/netlists_k6.sha256

k6-place: k6-source
	$(K6_MAKE) place check-floorplan

# the derivative's routed top, committed
.PHONY: k6-picture
k6-picture: k6-source
	$(K6_MAKE) part-picture

k6: k6-source
	$(K6_MAKE) final-spc_basis views-spc_basis final-spc_chain views-spc_chain final-spc_top

# flat timing over the four placements, both modes, SS and FF, and the
# derivative's budget tables
.PHONY: k6-check-flat k6-budget-before k6-budget-after k6-port-timing k6-rebudget k6-check-levels
# the second budget from the flat timing and port timing of a build on the
# first (run r13)
k6-rebudget: k6-source
	$(K6_MAKE) flat-timing port-timing
	python3 scripts/rebudget.py $(K6_BUILD)/flat $(K6_BUILD)/ports doc/budget_k6_second.rst "Second port budget of the six-tone derivative"

k6-check-flat: k6-source
	$(K6_MAKE) check-flat

k6-budget-before k6-budget-after k6-port-timing k6-check-levels: k6-%: k6-source
	$(K6_MAKE) $*

# The capture register's reset value changes no output of
# spc_chain_control: proved on the module from a start of zeros with every
# input free, at K = 8 and at the derivative's K = 6. The same proof must
# find the difference of a capture that inverts a bit.
K6_MUTANT_BUILD := $(K6_BUILD)/mutants

.PHONY: mutant-proof test-mutant-proof k6-mutant-proof test-k6-mutant-proof
mutant-proof: scripts/mutant_proof.sh tests/cases/mutants/spc_chain_eco1_28.patch
	bash scripts/mutant_proof.sh rtl tests/cases/mutants/spc_chain_eco1_28.patch spc_chain_control $(BUILD)/mutants/capture

test-mutant-proof: scripts/mutant_proof.sh tests/cases/mutants/eco1_bad_capture.patch
	@mkdir -p $(BUILD)/mutants
	if bash scripts/mutant_proof.sh rtl tests/cases/mutants/eco1_bad_capture.patch spc_chain_control \
	  $(BUILD)/mutants/bad_capture > $(BUILD)/mutants/bad_capture.log 2>&1; \
	then cat $(BUILD)/mutants/bad_capture.log; echo "mutant_proof passed a capture with an inverted bit"; exit 1; fi
	grep '^MUTANT DIFFERS' $(BUILD)/mutants/bad_capture.log

k6-mutant-proof: k6-source scripts/mutant_proof.sh tests/cases/mutants/spc_chain_eco1_28.patch
	MUTANT_DEFINES="$(SYNTH_DEFINES_k6)" bash scripts/mutant_proof.sh $(K6_SOURCE)/rtl tests/cases/mutants/spc_chain_eco1_28.patch \
	  spc_chain_control $(K6_MUTANT_BUILD)/capture

test-k6-mutant-proof: k6-source scripts/mutant_proof.sh tests/cases/mutants/eco1_bad_capture.patch
	@mkdir -p $(K6_MUTANT_BUILD)
	if MUTANT_DEFINES="$(SYNTH_DEFINES_k6)" bash scripts/mutant_proof.sh $(K6_SOURCE)/rtl tests/cases/mutants/eco1_bad_capture.patch \
	  spc_chain_control $(K6_MUTANT_BUILD)/bad_capture > $(K6_MUTANT_BUILD)/bad_capture.log 2>&1; \
	then cat $(K6_MUTANT_BUILD)/bad_capture.log; echo "mutant_proof passed a capture with an inverted bit at K = 6"; exit 1; fi
	grep '^MUTANT DIFFERS' $(K6_MUTANT_BUILD)/bad_capture.log
endif
