# ECOs on the release: each is a set of patches in eco/NAME that make
# applies to a copy of the sources, and a script on the release's routed
# database. Included by the Makefile.

ECO_BUILD := $(BUILD)/eco
ECO_SOURCES := $(RTL_spc_top) $(wildcard tb/*.sv) $(wildcard models/*.sv) doc/interface.rst scripts/eco_source.sh

# eco1: coherent weight read-back. The copy with every patch, and the
# release's RTL with only the testbench and model patches, on which the
# new testbench case must fail.
ECO1_SOURCE := $(ECO_BUILD)/eco1/src
ECO1_RELEASE_SOURCE := $(ECO_BUILD)/eco1/release_src
ECO1_BENCH_PATCHES := eco/eco1/bench.patch eco/eco1/model.patch

.PHONY: eco1-source eco1-pairs test-eco1-pairs
eco1-source: $(ECO1_SOURCE)/applied.txt

$(ECO1_SOURCE)/applied.txt: $(wildcard eco/eco1/*.patch) $(ECO_SOURCES)
	@mkdir -p $(ECO_BUILD)
	bash scripts/eco_source.sh eco1 $(@D) > $(ECO_BUILD)/eco1-source.log
	mv $(ECO_BUILD)/eco1-source.log $@

$(ECO1_RELEASE_SOURCE)/applied.txt: $(ECO1_BENCH_PATCHES) $(ECO_SOURCES)
	@mkdir -p $(ECO_BUILD)
	bash scripts/eco_source.sh eco1 $(@D) $(ECO1_BENCH_PATCHES) > $(ECO_BUILD)/eco1-release-source.log
	mv $(ECO_BUILD)/eco1-release-source.log $@

# the read-back case passes on the patched copy
eco1-pairs: $(ECO1_SOURCE)/applied.txt
	BENCH_SIMULATOR="$(BENCH_SIMULATOR)" BENCH_ERROR="$(REACH_ERROR)" \
	  bash scripts/weight_pairs.sh $(ECO1_SOURCE) $(ECO_BUILD)/eco1/pairs

# and fails on the release's RTL, with a torn pair
test-eco1-pairs: $(ECO1_RELEASE_SOURCE)/applied.txt
	if BENCH_SIMULATOR="$(BENCH_SIMULATOR)" BENCH_ERROR="$(REACH_ERROR)" \
	  bash scripts/weight_pairs.sh $(ECO1_RELEASE_SOURCE) $(ECO_BUILD)/eco1/release_pairs > $(ECO_BUILD)/eco1/release_pairs.txt; \
	then cat $(ECO_BUILD)/eco1/release_pairs.txt; echo "weight_pairs passed on the release's RTL"; exit 1; fi
	cat $(ECO_BUILD)/eco1/release_pairs.txt
	grep -q "not the halves of one weight value" $(ECO_BUILD)/eco1/release_pairs.txt

# The eco1 stage on the release's finished chain: the patched chain
# synthesized whole, the cones of the changed registers copied from it into
# the release database, then placed, stitched, repaired and routed.
ECO1_BUILD := $(ECO_BUILD)/eco1
ECO1_START := $(BUILD)/spc_chain/final/final.odb
ECO1_REGISTERS := u_control.cfg_rdata* u_control.captured_imaginary* u_control.last_read_*

.PHONY: eco eco1 eco1-signoff-inputs
eco eco1: $(ECO1_BUILD)/spc_chain/final/final.gds eco1-signoff-inputs

$(ECO1_BUILD)/synth/synth.v: $(ECO1_SOURCE)/applied.txt tools/synth.tcl constraints/spc_chain/func.sdc
	@mkdir -p $(@D)
	SYNTH_APART_MODULES="$(APART_MODULES_spc_chain)" $(SYNTH) spc_chain $(@D) constraints/spc_chain/func.sdc $(THREADS) "" \
	  $(addprefix $(ECO1_SOURCE)/,$(RTL_spc_chain)) > $(@D)/synth.log 2>&1

$(ECO1_BUILD)/cells.tcl: $(ECO1_BUILD)/synth/synth.v $(ECO1_START) scripts/eco_cones.tcl
	LEVEL=spc_chain STAGE_BUILD=$(ECO1_BUILD)/spc_chain ECO=eco1 ECO_NETLIST=$< ECO_REGISTERS="$(ECO1_REGISTERS)" \
	  ECO_START=$(ECO1_START) ECO_CELLS=$@ $(PNR) -log $(ECO1_BUILD)/cells.log scripts/eco_cones.tcl

$(ECO1_BUILD)/spc_chain/final/final.odb $(ECO1_BUILD)/spc_chain/final/final.def \
  $(ECO1_BUILD)/spc_chain/final/final.v $(ECO1_BUILD)/spc_chain/final/final.spef &: $(ECO1_BUILD)/cells.tcl $(ECO1_START) \
  flow/eco/eco1.tcl flow/common/scan_procs.tcl flow/spc_chain/settings.tcl $(ROUTE_COMMON)
	@mkdir -p $(ECO1_BUILD)/spc_chain
	LEVEL=spc_chain STAGE_BUILD=$(ECO1_BUILD)/spc_chain ECO_START=$(ECO1_START) ECO_CELLS=$< \
	  $(PNR) -log $(ECO1_BUILD)/spc_chain/eco1.log flow/eco/eco1.tcl

$(ECO1_BUILD)/spc_chain/final/final.gds: $(ECO1_BUILD)/spc_chain/final/final.def flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd def_file=$< -rd top=spc_chain -rd out=$@ -rd platform=$(PLATFORM) \
	  -rd "lefs=$(GDS_LEFS)" -rd "cells=$(GDS_CELLS)" -rd "blocks=" -rd "allow_empty=$(GDS_ALLOW_EMPTY)" > $(ECO1_BUILD)/spc_chain/gds.log 2>&1 \
	  || { tail $(ECO1_BUILD)/spc_chain/gds.log; exit 1; }

# Sign-off's inputs for the ECO: the chain's start layout for its frozen
# check, the gates that the stage removed, the ECO chain's timing views (one
# corner a session, from the release's view constraints) and the top's GDS
# with the ECO chain merged in.
eco1-signoff-inputs: $(ECO1_BUILD)/start.def $(ECO1_BUILD)/frozen_except.toml \
  $(foreach corner,slow typical fast,$(ECO1_BUILD)/spc_chain/views/spc_chain_$(corner).lib) \
  $(ECO1_BUILD)/spc_top/final.gds

$(ECO1_BUILD)/start.def: $(BUILD)/spc_chain/final/final.def
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_BUILD)/frozen_except.toml: $(ECO1_BUILD)/spc_chain/final/final.def
	{ echo '[frozen]'; printf 'except = ['; sed 's/.*/"&"/' $(ECO1_BUILD)/spc_chain/reports/eco1_removed.txt | paste -sd, - | sed 's/,/, /g'; echo ']'; } > $@

$(ECO1_BUILD)/spc_chain/views/func.sdc: $(BUILD)/spc_chain/views/func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_BUILD)/spc_chain/views/spc_chain_%.lib: $(ECO1_BUILD)/spc_chain/final/final.odb $(ECO1_BUILD)/spc_chain/views/func.sdc flow/common/timing_model.tcl
	LEVEL=spc_chain STAGE_BUILD=$(ECO1_BUILD)/spc_chain CORNER=$* $(PNR) -log $(ECO1_BUILD)/spc_chain/views/timing_model_$*.log flow/common/timing_model.tcl

$(ECO1_BUILD)/spc_top/final.gds: $(TOP)/final/final.def $(ECO1_BUILD)/spc_chain/final/final.gds $(BUILD)/spc_basis/final/final.gds flow/common/gds.py
	@mkdir -p $(@D)
	klayout -zz -r flow/common/gds.py -rd def_file=$< -rd top=spc_top -rd out=$@ -rd platform=$(PLATFORM) \
	  -rd "lefs=$(GDS_LEFS) $(TOP_PARTITION_DIR)/spc_chain.lef $(TOP_PARTITION_DIR)/spc_basis.lef" -rd "cells=$(GDS_CELLS)" \
	  -rd "blocks=spc_chain=$(ECO1_BUILD)/spc_chain/final/final.gds spc_basis=$(BUILD)/spc_basis/final/final.gds" \
	  -rd "allow_empty=$(GDS_ALLOW_EMPTY)" > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }

# The project's own checks on the ECO's views, as make signoff runs them on
# the release's: the finished chain database, scan shift through the ECO
# chain alone and through the top with four ECO chains, the four-state
# reset check on the patched RTL and with the ECO chain's netlist in its
# four placements, flat timing of the top with the ECO chain
# in every placement (and its port slack table), the partition drop check
# from the ECO sign-off runs, and the hand-off folder with the ECO's views.
ECO1_CHECKS := $(ECO1_BUILD)/checks
ECO1_FLAT := $(ECO1_BUILD)/flat

.PHONY: eco1-checks eco1-check-final eco1-scan-shift eco1-xcheck eco1-flat eco1-check-flat eco1-ports \
  eco1-partition-ir eco1-handoff
eco1-checks: eco1-check-final eco1-scan-shift eco1-xcheck eco1-check-flat eco1-partition-ir

eco1-check-final: $(ECO1_BUILD)/spc_chain/final/final.odb
	@mkdir -p $(ECO1_CHECKS)
	LEVEL=spc_chain STAGE_BUILD=$(ECO1_BUILD)/spc_chain $(PNR) scripts/check_final.tcl > $(ECO1_CHECKS)/final.log 2>&1 \
	  || { grep -v '^PASS' $(ECO1_CHECKS)/final.log | tail -n 20; exit 1; }
	tail -n 1 $(ECO1_CHECKS)/final.log

eco1-scan-shift: $(ECO1_BUILD)/spc_chain/final/final.v $(TOP)/final/final.v $(TOP_PARTITION_DIR)/spc_basis.v
	BUILD=$(BUILD) SCAN_CHAIN_BUILD=$(ECO1_BUILD)/spc_chain SCAN_SIMULATOR="$(SCAN_SIMULATOR)" \
	  bash scripts/scan_shift.sh spc_chain $(ECO1_CHECKS)/scan_shift/spc_chain $(ECO1_BUILD)/spc_chain/final/final.v
	BUILD=$(BUILD) SCAN_CHAIN_BUILD=$(ECO1_BUILD)/spc_chain SCAN_SIMULATOR="$(SCAN_SIMULATOR)" \
	  bash scripts/scan_shift.sh spc_top $(ECO1_CHECKS)/scan_shift/spc_top $(TOP)/final/final.v \
	  $(ECO1_BUILD)/spc_chain/final/final.v $(TOP_PARTITION_DIR)/spc_basis.v

eco1-xcheck: $(ECO1_SOURCE)/applied.txt $(ECO1_BUILD)/spc_chain/final/final.v
	XCHECK_SIMULATOR="$(XCHECK_SIMULATOR)" bash scripts/xcheck.sh $(ECO1_SOURCE)/rtl $(ECO1_CHECKS)/xcheck
	XCHECK_SIMULATOR="$(XCHECK_NETLIST_SIMULATOR)" XCHECK_CHAIN_NETLIST=$(ECO1_BUILD)/spc_chain/final/final.v \
	  bash scripts/xcheck.sh $(ECO1_SOURCE)/rtl $(ECO1_CHECKS)/xcheck_netlist

# the netlist form of the check on a copy of the ECO chain whose out_valid
# register has lost its reset, which must fail
.PHONY: test-eco1-xcheck
test-eco1-xcheck: $(ECO1_SOURCE)/applied.txt $(ECO1_BUILD)/spc_chain/final/final.v
	@mkdir -p $(ECO1_CHECKS)/lost_reset
	python3 tests/cases/xcheck/lost_reset_netlist.py $(ECO1_BUILD)/spc_chain/final/final.v $(ECO1_CHECKS)/lost_reset/spc_chain.v
	if XCHECK_SIMULATOR="$(XCHECK_NETLIST_SIMULATOR)" XCHECK_CHAIN_NETLIST=$(ECO1_CHECKS)/lost_reset/spc_chain.v \
	  bash scripts/xcheck.sh $(ECO1_SOURCE)/rtl $(ECO1_CHECKS)/lost_reset/run > $(ECO1_CHECKS)/lost_reset/verdict.log 2>&1; \
	then echo "xcheck passed a chain netlist whose out_valid register has no reset"; exit 1; fi
	grep '^XCHECK FAIL' $(ECO1_CHECKS)/lost_reset/run/xcheck.log
	grep -m 1 'out valid' $(ECO1_CHECKS)/lost_reset/run/xcheck.log

# Mutant 27 of sign-off's draw on the patched chain, the capture
# register's reset value, changes no output of spc_chain_control: proved on
# the module from a start of zeros with every input free. The same proof
# must find the difference of a capture that inverts a bit.
.PHONY: eco1-mutant-proof test-eco1-mutant-proof
eco1-mutant-proof: $(ECO1_SOURCE)/applied.txt scripts/mutant_proof.sh tests/cases/mutants/spc_chain_eco1_28.patch
	bash scripts/mutant_proof.sh $(ECO1_SOURCE)/rtl tests/cases/mutants/spc_chain_eco1_28.patch spc_chain_control $(ECO1_BUILD)/mutants/28

test-eco1-mutant-proof: $(ECO1_SOURCE)/applied.txt scripts/mutant_proof.sh tests/cases/mutants/eco1_bad_capture.patch
	@mkdir -p $(ECO1_BUILD)/mutants
	if bash scripts/mutant_proof.sh $(ECO1_SOURCE)/rtl tests/cases/mutants/eco1_bad_capture.patch spc_chain_control \
	  $(ECO1_BUILD)/mutants/bad_capture > $(ECO1_BUILD)/mutants/bad_capture.log 2>&1; \
	then cat $(ECO1_BUILD)/mutants/bad_capture.log; echo "mutant_proof passed a capture with an inverted bit"; exit 1; fi
	grep '^MUTANT DIFFERS' $(ECO1_BUILD)/mutants/bad_capture.log

# the same proof and its failing case on the six-tone derivative's sources,
# which carry eco1's patches, at K = 6
K6_MUTANT_BUILD := $(BUILD)/k6/mutants

.PHONY: k6-mutant-proof test-k6-mutant-proof
k6-mutant-proof: k6-source scripts/mutant_proof.sh tests/cases/mutants/spc_chain_eco1_28.patch
	MUTANT_DEFINES="$(SYNTH_DEFINES_k6)" bash scripts/mutant_proof.sh $(K6_SOURCE)/rtl tests/cases/mutants/spc_chain_eco1_28.patch \
	  spc_chain_control $(K6_MUTANT_BUILD)/capture

test-k6-mutant-proof: k6-source scripts/mutant_proof.sh tests/cases/mutants/eco1_bad_capture.patch
	@mkdir -p $(K6_MUTANT_BUILD)
	if MUTANT_DEFINES="$(SYNTH_DEFINES_k6)" bash scripts/mutant_proof.sh $(K6_SOURCE)/rtl tests/cases/mutants/eco1_bad_capture.patch \
	  spc_chain_control $(K6_MUTANT_BUILD)/bad_capture > $(K6_MUTANT_BUILD)/bad_capture.log 2>&1; \
	then cat $(K6_MUTANT_BUILD)/bad_capture.log; echo "mutant_proof passed a capture with an inverted bit at K = 6"; exit 1; fi
	grep '^MUTANT DIFFERS' $(K6_MUTANT_BUILD)/bad_capture.log

# The top's own layout, unchanged by the ECO: the top cell's own shapes and
# placements in the ECO top's merged GDS against the release's. The same
# comparison of the chain's cell must find the ECO's changes.
.PHONY: eco1-top-frozen test-eco1-top-frozen
eco1-top-frozen: $(TOP)/final/final.gds $(ECO1_BUILD)/spc_top/final.gds scripts/frozen_top.py
	$(PYTHON) scripts/frozen_top.py $(TOP)/final/final.gds $(ECO1_BUILD)/spc_top/final.gds spc_top

test-eco1-top-frozen: $(BUILD)/spc_chain/final/final.gds $(ECO1_BUILD)/spc_chain/final/final.gds scripts/frozen_top.py
	@mkdir -p $(ECO1_CHECKS)
	if $(PYTHON) scripts/frozen_top.py $(BUILD)/spc_chain/final/final.gds $(ECO1_BUILD)/spc_chain/final/final.gds spc_chain \
	  > $(ECO1_CHECKS)/frozen_chain.log 2>&1; \
	then echo "frozen_top passed the ECO's changed chain"; exit 1; fi
	grep '^FROZEN FAIL spc_chain' $(ECO1_CHECKS)/frozen_chain.log

ECO1_FLAT_INPUTS := $(FLAT_INPUTS) $(ECO1_BUILD)/spc_chain/final/final.v $(ECO1_BUILD)/spc_chain/final/final.spef

eco1-flat: $(foreach run,$(FLAT_RUNS),$(ECO1_FLAT)/$(run)/summary.txt)

$(ECO1_FLAT)/%/summary.txt: $(ECO1_FLAT_INPUTS) $$(call stamp,flat/timing)
	@mkdir -p $(@D)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) FLAT_OUT=$(ECO1_FLAT) \
	  FLAT_CHAIN_NETLIST=$(ECO1_BUILD)/spc_chain/final/final.v FLAT_CHAIN_SPEF=$(ECO1_BUILD)/spc_chain/final/final.spef \
	  $(PNR) -log $(ECO1_FLAT)/$*.log scripts/flat_timing.tcl

eco1-check-flat: eco1-flat
	tclsh scripts/check_flat.tcl $(foreach run,$(FLAT_RUNS),$(ECO1_FLAT)/$(run)/summary.txt)

# the port slack table of the top with the ECO chain, kept in the documents
eco1-ports: $(ECO1_FLAT)/func_slow/summary.txt $(ECO1_FLAT)/func_fast/summary.txt scripts/budget_table.tcl
	tclsh scripts/budget_table.tcl $(ECO1_FLAT)/func_slow $(ECO1_FLAT)/func_fast doc/eco1_ports.rst second eco1-ports \
	  "spc_chain with the ECO eco1"

# The drop check from the ECO's sign-off runs of the top and the chain, so
# it runs after them
eco1-partition-ir: $(ECO1_CHECKS)/partition_ir/VDD.log $(ECO1_CHECKS)/partition_ir/VSS.log

$(ECO1_CHECKS)/partition_ir/%.log: FORCE
	@mkdir -p $(@D)
	NET=$* IR_SIGNOFF=$(BUILD)/signoff/spc_top_eco1 IR_OUT=$(@D) \
	  IR_PARTITIONS="spc_chain $(BUILD)/signoff/spc_chain_eco1 spc_basis $(BUILD)/signoff/spc_basis" \
	  $(PARTITION_IR) > $@.tmp 2>&1 || { grep '^FAIL' $@.tmp; exit 1; }
	grep '^PASS' $@.tmp
	mv $@.tmp $@

# The hand-off folder with the ECO: the release's folder, with the top's
# GDS, and the chain's netlist, timing views, parasitics and resolved
# constraints replaced by the ECO's. The chain's LEF is the release's.
ECO1_HANDOFF := $(ECO1_BUILD)/handoff
ECO1_HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(ECO1_BUILD)/spc_chain/views/spc_chain_$(mode)_$(corner).sdc))

$(ECO1_BUILD)/spc_chain/views/spc_chain_func_%.sdc: $(ECO1_BUILD)/spc_chain/final/final.odb $$(call stamp,spc_chain/resolved_sdc)
	LEVEL=spc_chain STAGE_BUILD=$(ECO1_BUILD)/spc_chain MODE=func CORNER=$* $(PNR) -log $(ECO1_BUILD)/spc_chain/views/resolved_sdc_func_$*.log flow/common/resolved_sdc.tcl

$(ECO1_BUILD)/spc_chain/views/spc_chain_shift_%.sdc: $(ECO1_BUILD)/spc_chain/final/final.odb $$(call stamp,spc_chain/resolved_sdc)
	LEVEL=spc_chain STAGE_BUILD=$(ECO1_BUILD)/spc_chain MODE=shift CORNER=$* $(PNR) -log $(ECO1_BUILD)/spc_chain/views/resolved_sdc_shift_$*.log flow/common/resolved_sdc.tcl

eco1-handoff: $(HANDOFF_FILES) $(ECO1_BUILD)/spc_top/final.gds $(ECO1_HANDOFF_SDC) \
  $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_BUILD)/spc_chain/views/spc_chain_$(corner).lib)
	rm -rf $(ECO1_HANDOFF)
	cp -r $(HANDOFF) $(ECO1_HANDOFF)
	cp $(ECO1_BUILD)/spc_top/final.gds $(ECO1_HANDOFF)/gds/spc_top.gds
	cp $(ECO1_BUILD)/spc_chain/final/final.v $(ECO1_HANDOFF)/netlist/spc_chain.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(ECO1_BUILD)/spc_chain/views/spc_chain_$$corner.lib $(ECO1_HANDOFF)/lib/spc_chain_$$corner.lib; \
	  cp $(ECO1_BUILD)/spc_chain/final/final.spef $(ECO1_HANDOFF)/spef/spc_chain_$$corner.spef; \
	  for mode in $(HANDOFF_MODES); do \
	    cp $(ECO1_BUILD)/spc_chain/views/spc_chain_$${mode}_$$corner.sdc $(ECO1_HANDOFF)/sdc/spc_chain_$${mode}_$$corner.sdc; \
	  done; \
	done
	tclsh scripts/check_handoff.tcl $(ECO1_HANDOFF) doc/integration.rst > $(ECO1_HANDOFF).log || { grep -v '^PASS' $(ECO1_HANDOFF).log; exit 1; }
	tail -n 1 $(ECO1_HANDOFF).log
