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

$(ECO1_BUILD)/spc_chain/final/final.odb $(ECO1_BUILD)/spc_chain/final/final.def: $(ECO1_BUILD)/cells.tcl $(ECO1_START) \
  flow/eco/eco1.tcl flow/common/scan_procs.tcl flow/spc_chain/settings.tcl $(ROUTE_COMMON)
	@mkdir -p $(ECO1_BUILD)/spc_chain
	LEVEL=spc_chain STAGE_BUILD=$(ECO1_BUILD)/spc_chain ECO_START=$(ECO1_START) ECO_CELLS=$< \
	  $(PNR) -log $(ECO1_BUILD)/spc_chain/eco1.log flow/eco/eco1.tcl

$(ECO1_BUILD)/spc_chain/final/final.gds: $(ECO1_BUILD)/spc_chain/final/final.def flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd def_file=$< -rd top=spc_chain -rd out=$@ -rd platform=$(PLATFORM) \
	  -rd "lefs=$(GDS_LEFS)" -rd "cells=$(GDS_CELLS)" -rd "blocks=" -rd "allow_empty=$(GDS_ALLOW_EMPTY)" > $(ECO1_BUILD)/spc_chain/gds.log 2>&1 \
	  || { tail $(ECO1_BUILD)/spc_chain/gds.log; exit 1; }

# Sign-off's inputs for the ECO: the start layouts for the frozen checks,
# the gates that the stage removed, the ECO chain's timing views (one
# corner a session, from the release's view constraints) and the top's GDS
# with the ECO chain merged in.
eco1-signoff-inputs: $(ECO1_BUILD)/start.def $(ECO1_BUILD)/frozen_except.toml \
  $(foreach corner,slow typical fast,$(ECO1_BUILD)/spc_chain/views/spc_chain_$(corner).lib) \
  $(ECO1_BUILD)/spc_top/start.def $(ECO1_BUILD)/spc_top/final.gds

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

$(ECO1_BUILD)/spc_top/start.def: $(TOP)/final/final.def
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_BUILD)/spc_top/final.gds: $(TOP)/final/final.def $(ECO1_BUILD)/spc_chain/final/final.gds $(BUILD)/spc_basis/final/final.gds flow/common/gds.py
	@mkdir -p $(@D)
	klayout -zz -r flow/common/gds.py -rd def_file=$< -rd top=spc_top -rd out=$@ -rd platform=$(PLATFORM) \
	  -rd "lefs=$(GDS_LEFS) $(TOP_PARTITION_DIR)/spc_chain.lef $(TOP_PARTITION_DIR)/spc_basis.lef" -rd "cells=$(GDS_CELLS)" \
	  -rd "blocks=spc_chain=$(ECO1_BUILD)/spc_chain/final/final.gds spc_basis=$(BUILD)/spc_basis/final/final.gds" \
	  -rd "allow_empty=$(GDS_ALLOW_EMPTY)" > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }
