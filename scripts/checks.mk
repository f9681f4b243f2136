# The project's own checks of the targets that sign-off does not measure,
# each with its failure on a bad input. Included by the Makefile after
# tools/tools.mk, with BUILD set.

CHECKS := $(BUILD)/checks
CHECK_LEVELS := spc_chain spc_basis spc_top

.PHONY: check-levels test-check-levels scan-shift test-scan-shift test-xcheck check-final test-check-final \
  repeat-check test-repeat-check check-partition-ir test-check-partition-ir

# Floorplan, threshold and scan targets of every level, on its placed
# database and on its final one where that exists. These targets never
# start the layout, which CI runs before them, and they take seconds, so
# they run at every call on what the build holds.
CHECK_RUNS := $(foreach level,$(CHECK_LEVELS),$(level)/placed \
  $(if $(wildcard $(BUILD)/$(level)/final/final.odb),$(level)/final))

check-levels: $(foreach run,$(CHECK_RUNS),$(CHECKS)/levels/$(run).log)

$(CHECKS)/levels/%/placed.log: FORCE
	@mkdir -p $(@D)
	LEVEL=$* CHECK_DB=$(BUILD)/$*/placed.odb $(PNR) scripts/check_floorplan.tcl > $@.tmp 2>&1 \
	  || { grep -v '^PASS' $@.tmp | tail -n 20; exit 1; }
	mv $@.tmp $@

$(CHECKS)/levels/%/final.log: FORCE
	@mkdir -p $(@D)
	LEVEL=$* CHECK_DB=$(BUILD)/$*/final/final.odb $(PNR) scripts/check_floorplan.tcl > $@.tmp 2>&1 \
	  || { grep -v '^PASS' $@.tmp | tail -n 20; exit 1; }
	mv $@.tmp $@

# Each bad database, a placed one with the defect that its name gives,
# must fail the check with the line expected of that defect.
CHECK_DEFECTS := spc_chain/core spc_chain/slvt spc_basis/scan spc_top/channel spc_top/mirror spc_top/slvt \
  spc_top/scan spc_top/pin
defect_failure_core := FAIL (utilization|aspect)
defect_failure_slvt := FAIL slvt share
defect_failure_scan := FAIL scan chain 0: [0-9]+ flops
defect_failure_channel := FAIL channel
defect_failure_mirror := FAIL partition u_chain3
defect_failure_pin := FAIL pin dfe0_valid

test-check-levels: $(foreach defect,$(CHECK_DEFECTS),$(CHECKS)/bad_levels/$(defect).log)

$(CHECKS)/bad_levels/%.log: FORCE
	@mkdir -p $(@D)
	LEVEL=$(*D) DEFECT=$(*F) SOURCE_DB=$(BUILD)/$(*D)/placed.odb OUT_DB=$(@D)/$(*F).odb $(PNR) tests/cases/check_floorplan/bad_level.tcl > $(@D)/$(*F)_generator.log 2>&1 \
	  || { tail -n 5 $(@D)/$(*F)_generator.log; exit 1; }
	if LEVEL=$(*D) CHECK_DB=$(@D)/$(*F).odb $(PNR) scripts/check_floorplan.tcl > $@.tmp 2>&1; \
	then echo "check_floorplan passed $(*D) with the defect $(*F)"; exit 1; fi
	grep -E "^$(defect_failure_$(*F))" $@.tmp
	mv $@.tmp $@

# Scan shift through every chain of each level's finished netlist, at
# spc_top with the partitions' netlists that its views came from. A level
# that has not yet routed takes SCAN_NETLIST=placed.v or scan.v.
SCAN_NETLIST ?= final/final.v
scan_netlists = $(BUILD)/$(1)/$(SCAN_NETLIST) \
  $(if $(filter spc_top,$(1)),$(TOP_PARTITION_DIR)/spc_chain.v $(TOP_PARTITION_DIR)/spc_basis.v)

scan-shift: $(foreach level,$(CHECK_LEVELS),$(CHECKS)/scan_shift/$(level)/summary.txt)

$(CHECKS)/scan_shift/%/summary.txt: FORCE
	BUILD=$(BUILD) SCAN_SIMULATOR="$(SCAN_SIMULATOR)" bash scripts/scan_shift.sh $* $(@D) $(call scan_netlists,$*)

# The same on a copy of each netlist with one scan input reconnected,
# which must fail
test-scan-shift: $(foreach level,$(CHECK_LEVELS),$(CHECKS)/broken_chain/$(level)/verdict.log)

$(CHECKS)/broken_chain/%/verdict.log: FORCE
	@mkdir -p $(@D)
	python3 tests/cases/scan_shift/broken_chain.py $(firstword $(call scan_netlists,$*)) $(@D)/broken.v
	if BUILD=$(BUILD) SCAN_SIMULATOR="$(SCAN_SIMULATOR)" bash scripts/scan_shift.sh $* $(@D) $(@D)/broken.v \
	  $(wordlist 2,3,$(call scan_netlists,$*)) > $@.tmp 2>&1; \
	then echo "scan shift passed a broken chain of $*"; exit 1; fi
	grep '^SCAN FAIL' $(@D)/scan_shift.log
	mv $@.tmp $@

# The four-state reset check on a copy of the RTL without the reset of the
# AXI4-Lite write response, which must fail
test-xcheck: $(CHECKS)/lost_reset/verdict.log

$(CHECKS)/lost_reset/verdict.log: FORCE
	@mkdir -p $(@D)
	python3 tests/cases/xcheck/lost_reset.py rtl $(@D)/rtl
	if XCHECK_SIMULATOR="$(XCHECK_SIMULATOR)" bash scripts/xcheck.sh $(@D)/rtl $(@D)/run > $@.tmp 2>&1; \
	then echo "xcheck passed the RTL without a reset branch"; exit 1; fi
	grep '^XCHECK FAIL' $(@D)/run/xcheck.log
	mv $@.tmp $@

# The testbench's runs at RTL at every value of the sizing parameter, on a
# copy of the RTL with TONES changed: sign-off's runs and midburst, each
# with its time, and the workload run's four figures against their goals
TONES_VALUES ?= 4 6 8 10

.PHONY: bench-tones
bench-tones: $(foreach tones,$(TONES_VALUES),$(CHECKS)/tones/$(tones).log)

$(CHECKS)/tones/%.log: FORCE
	@mkdir -p $(@D)
	BENCH_SIMULATOR="$(BENCH_SIMULATOR)" bash scripts/bench_tones.sh $* $(CHECKS)/tones/$* > $@.tmp 2>&1 \
	  || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# The early-burst rule at K = 10 with every sample interval drawn from 5 to
# 9 cycles, at bench seeds 1 to EARLY_SEEDS
EARLY_SEEDS ?= 20
EARLY_ENV = BENCH_SIMULATOR="$(BENCH_SIMULATOR)" BENCH_ERROR="$(REACH_ERROR)" EARLY_SEEDS=$(EARLY_SEEDS)

.PHONY: early-uneven test-early-uneven
early-uneven: OUT_DIR ?= $(CHECKS)/early_uneven
early-uneven:
	$(EARLY_ENV) bash scripts/early_uneven.sh $(OUT_DIR)

# a run's log without its verdict lines, one without its last burst, and one
# with a break of the rule, which the check must each refuse
test-early-uneven: OUT_DIR ?= $(CHECKS)/early_uneven_bad
test-early-uneven:
	$(EARLY_ENV) EARLY_SEEDS=1 bash scripts/early_uneven.sh $(OUT_DIR)/run > /dev/null
	grep -v -E '^(run lead: |BENCH )' $(OUT_DIR)/run/seed1.log > $(OUT_DIR)/no_verdict.log
	grep -v '^early_uneven burst 3: ' $(OUT_DIR)/run/seed1.log > $(OUT_DIR)/short.log
	grep -v -E '^(run lead: |BENCH )' $(OUT_DIR)/run/seed1.log > $(OUT_DIR)/broken.log
	printf '%s\n' '$(BENCH_ERROR_START) early_uneven burst 1: chain 2 samples 30 to 35 leave unchanged, 6 in a row, after sample 29 of the burst was cancelled past the lead' \
	  'run lead: 1 cycles, 1 errors' 'BENCH FAIL' >> $(OUT_DIR)/broken.log
	if $(EARLY_ENV) bash scripts/early_uneven.sh $(OUT_DIR)/read $(OUT_DIR)/no_verdict.log $(OUT_DIR)/short.log \
	  > $(OUT_DIR)/verdict.log 2>&1; \
	then echo "the check read a log without a verdict line and one without its last burst"; exit 1; fi
	grep -x 'K=10 seed 1: FAIL no verdict line (exit unknown)' $(OUT_DIR)/verdict.log
	grep -x 'K=10 seed 2: FAIL 3 of 4 bursts started, 12 of 16 chain bursts cancelled again' $(OUT_DIR)/verdict.log
	grep -x 'EARLY_UNEVEN FAIL K=10: 2 of 2 runs not read' $(OUT_DIR)/verdict.log
	if $(EARLY_ENV) bash scripts/early_uneven.sh $(OUT_DIR)/read_broken $(OUT_DIR)/broken.log \
	  > $(OUT_DIR)/verdict_broken.log 2>&1; \
	then echo "the check passed a log with a break of the rule"; exit 1; fi
	grep -x 'EARLY_UNEVEN FAIL K=10: rule broken in 1 of 16 chain bursts (seeds 1 to 1, spacing 5 to 9 cycles)' $(OUT_DIR)/verdict_broken.log

# a workload log whose update latency is one cycle over its goal, which the
# figure check must fail
.PHONY: test-bench-figures
test-bench-figures:
	@mkdir -p $(CHECKS)/tones
	if bash scripts/bench_figures.sh tests/cases/bench_figures/late_update.log K=10 > $(CHECKS)/tones/late_update.log 2>&1; \
	then echo "the figure check passed an update latency of 61 cycles"; exit 1; fi
	grep -x 'K=10 FIGURE FAIL update_latency_cycles 61 (more than 60, or none)' $(CHECKS)/tones/late_update.log

# The P bank map and the P times x lane schedule at every K, that of K = 8
# as the specification and the RTL give it, and doc/lane_schedule.rst
# against the script's output
.PHONY: lane-schedule test-lane-schedule
lane-schedule:
	@mkdir -p $(CHECKS)/lane_schedule
	python3 scripts/lane_schedule.py --check
	python3 scripts/lane_schedule.py --write $(CHECKS)/lane_schedule/lane_schedule.rst
	cmp doc/lane_schedule.rst $(CHECKS)/lane_schedule/lane_schedule.rst \
	  || { echo "doc/lane_schedule.rst is out of date: scripts/lane_schedule.py --write doc/lane_schedule.rst"; exit 1; }

# a K = 6 schedule with two lanes on row 5 in step 9, and an RTL table at
# K = 6 with a step read twice, which must fail
test-lane-schedule:
	@mkdir -p $(CHECKS)/lane_schedule
	if python3 scripts/lane_schedule.py --check --tones 6 --schedule tests/cases/lane_schedule/bad_k6.txt \
	  > $(CHECKS)/lane_schedule/bad_k6.log 2>&1; \
	then echo "the lane schedule check passed two lanes on one row"; exit 1; fi
	grep -x 'LANES FAIL K=6: step 9: lanes 1 and 2 on row 5' $(CHECKS)/lane_schedule/bad_k6.log
	sed '/begin : g_six/,/begin : g_ten/s/4.d4: begin/4'"'"'d4: begin\n          step_slot = '"'"'{3'"'"'d0, 3'"'"'d0, 3'"'"'d0};/' \
	  rtl/chain/spc_chain_schedule.sv > $(CHECKS)/lane_schedule/bad_rtl.sv
	if python3 scripts/lane_schedule.py --check --tones 6 --rtl $(CHECKS)/lane_schedule/bad_rtl.sv \
	  > $(CHECKS)/lane_schedule/bad_rtl.log 2>&1; \
	then echo "the lane schedule check passed a wrong RTL table"; exit 1; fi
	grep -x "LANES FAIL K=6: the RTL's P times x table differs from the schedule" $(CHECKS)/lane_schedule/bad_rtl.log

.PHONY: FORCE
FORCE:

# The finished database of each level: router and antenna violations,
# legal placement, supplies, unrouted nets, unconstrained endpoints and
# negative slack that the pending list doesn't name
check-final: $(foreach level,$(CHECK_LEVELS),$(CHECKS)/final/$(level).log)

stamp_inputs_spc_chain/check_final = scripts/check_final.tcl signoff/pending
stamp_inputs_spc_basis/check_final = $(stamp_inputs_spc_chain/check_final)
stamp_inputs_spc_top/check_final = $(stamp_inputs_spc_chain/check_final)
stamp_inputs_spc_basis/damage = scripts/check_final.tcl tests/cases/check_final/damage.tcl

$(CHECKS)/final/%.log: $(BUILD)/%/final/final.odb $(BUILD)/%/final/final.spef $$(call stamp,$$*/check_final)
	@mkdir -p $(@D)
	LEVEL=$* $(PNR) scripts/check_final.tcl > $@.tmp 2>&1 || { grep -v '^PASS' $@.tmp | tail -n 20; exit 1; }
	mv $@.tmp $@

# a copy of the basis with an unrouted net and a loose supply pin must fail
test-check-final: $(CHECKS)/bad_final/spc_basis.log

$(CHECKS)/bad_final/%.log: $(BUILD)/%/final/final.odb $$(call stamp,$$*/damage)
	@mkdir -p $(@D)
	LEVEL=$* OUT_DB=$(@D)/$*.odb $(PNR) tests/cases/check_final/damage.tcl > $(@D)/$*_generator.log 2>&1 \
	  || { tail -n 5 $(@D)/$*_generator.log; exit 1; }
	if LEVEL=$* CHECK_DB=$(@D)/$*.odb $(PNR) scripts/check_final.tcl > $@.tmp 2>&1; \
	then echo "check_final passed a damaged $*"; exit 1; fi
	grep '^FAIL routed' $@.tmp
	grep '^FAIL supplies' $@.tmp
	mv $@.tmp $@

# Repeatability: the chain's placement and its detailed routing, each run
# twice from the same database, write the same files, the routing also at
# 8 and at 4 threads. A second placement from the database before scan
# insertion must differ.
repeat-check:
	scripts/repeat_stage.sh "$(PNR)" spc_chain flow/common/place.tcl scan.odb placed.odb placed.def placed.v
	FIRST_THREADS=8 SECOND_THREADS=4 scripts/repeat_stage.sh "$(PNR)" spc_chain flow/common/detail_route.tcl global_route.odb routed.odb

test-repeat-check:
	if SECOND_INPUT=$(BUILD)/spc_chain/grid.odb scripts/repeat_stage.sh "$(PNR)" spc_chain flow/common/place.tcl scan.odb placed.def; \
	then echo "repeat_stage passed two placements from different databases"; exit 1; fi

# Static drop of spc_top with each partition's current drawn at the cuts
# onto its M6 pins, as its own grid draws it. Sign-off's analysis draws a
# partition's whole current at the middle of its pin straps (see
# signoff/pending). It reads the last whole sign-off runs of the top (power)
# and of the partitions (power and currents), so it runs after them.
# A part's sign-off runs lie under the main build folder, so its caller
# names them (k6-check-partition-ir). PARTITION_IR_MARGIN asks every
# partition node to read that many percent under the top's limit.
PARTITION_IR_SIGNOFF ?= $(BUILD)/signoff/spc_top
PARTITION_IR_PARTITIONS ?= spc_chain $(BUILD)/signoff/spc_chain spc_basis $(BUILD)/signoff/spc_basis
PARTITION_IR_SOURCES ?= signoff/spc_top.sources.toml
PARTITION_IR_MARGIN ?= 0.15
PARTITION_IR_INPUTS = IR_PARTITIONS="$(PARTITION_IR_PARTITIONS)" IR_SOURCES=$(PARTITION_IR_SOURCES) IR_VIEWS=$(TOP_PARTITION_DIR) \
  IR_MARGIN=$(PARTITION_IR_MARGIN)
PARTITION_IR = openroad -no_splash -no_init -threads $(THREADS) -exit scripts/partition_ir.tcl

check-partition-ir: $(CHECKS)/partition_ir/VDD.log $(CHECKS)/partition_ir/VSS.log

$(CHECKS)/partition_ir/%.log: FORCE
	@mkdir -p $(@D)
	NET=$* IR_SIGNOFF=$(PARTITION_IR_SIGNOFF) IR_OUT=$(@D) IR_DEF=$(TOP)/final/final.def $(PARTITION_IR_INPUTS) \
	  $(PARTITION_IR) > $@.tmp 2>&1 \
	  || { grep '^FAIL' $@.tmp; exit 1; }
	grep '^PASS' $@.tmp
	mv $@.tmp $@

# the same on a copy of the top whose partitions keep only the M7 straps
# next to their middle, which must fail at the chains
test-check-partition-ir: $(CHECKS)/bad_partition_ir/VDD.log $(CHECKS)/bad_partition_ir/VSS.log

$(CHECKS)/bad_partition_ir/thin_straps.def: $(BUILD)/spc_top/final/final.odb tests/cases/partition_ir/thin_straps.tcl
	@mkdir -p $(@D)
	OUT_DEF=$@ $(PNR) tests/cases/partition_ir/thin_straps.tcl > $(@D)/generator.log 2>&1 \
	  || { tail -n 5 $(@D)/generator.log; exit 1; }

$(CHECKS)/bad_partition_ir/%.log: $(CHECKS)/bad_partition_ir/thin_straps.def FORCE
	if NET=$* IR_DEF=$< IR_SIGNOFF=$(PARTITION_IR_SIGNOFF) IR_OUT=$(@D)/$* $(PARTITION_IR_INPUTS) $(PARTITION_IR) > $@.tmp 2>&1; \
	then echo "partition_ir passed thin partition straps on $*"; exit 1; fi
	grep -E '^FAIL ir $* u_chain[0-3]: [0-9.]+ mV' $@.tmp
	mv $@.tmp $@

# The four-state reset check on the part's own sources with its defines,
# then with its chain's finished netlist in the four placements
.PHONY: part-xcheck
part-xcheck:
	XCHECK_SIMULATOR="$(XCHECK_SIMULATOR)" XCHECK_DEFINES="$(SYNTH_DEFINES_$(PART))" \
	  bash scripts/xcheck.sh $(RTL_ROOT)rtl $(CHECKS)/xcheck
	XCHECK_SIMULATOR="$(XCHECK_NETLIST_SIMULATOR)" XCHECK_DEFINES="$(SYNTH_DEFINES_$(PART))" \
	  XCHECK_CHAIN_NETLIST=$(BUILD)/spc_chain/final/final.v bash scripts/xcheck.sh $(RTL_ROOT)rtl $(CHECKS)/xcheck_netlist

# Every run of spc_top's bench at RTL with the assertion modules of tb/reach
# bound into the design. Each module rules out the state in which a mutant
# survivor of sign-off would differ. A run fails on a failed assertion, an
# error or a missing BENCH PASS. Each run takes about two threads, so
# make -j 2 keeps to four.
REACH_RUNS := $(shell python3 -c 'import json; print(len(json.load(open("designs/spc_top.json"))["bench"]["plusargs"]))')
REACH_LOGS := $(foreach run,$(shell seq 1 $(or $(REACH_RUNS),0)),$(CHECKS)/reach/run$(run).log)
REACH_ENV = REACH_SIMULATOR="$(REACH_SIMULATOR)" REACH_ERROR="$(REACH_ERROR)"

.PHONY: reach-assertions test-reach-assertions
reach-assertions: $(REACH_LOGS)
	@test -n "$(REACH_LOGS)" || { echo "no bench runs read from designs/spc_top.json"; exit 1; }
	@cat $(REACH_LOGS)

$(CHECKS)/reach/run%.log: FORCE
	@mkdir -p $(@D)
	$(REACH_ENV) bash scripts/reach_run.sh rtl $(CHECKS)/reach/run$* $* > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# Each assertion on a copy of the RTL with the patch of its own name from
# tests/cases/reach, which reaches the state that it rules out. The run
# must fail, and on that assertion.
REACH_CASES := $(patsubst tb/reach/%.sv,%,$(wildcard tb/reach/*.sv))
REACH_CASE_RUN ?= +test=lead

test-reach-assertions: $(foreach case,$(REACH_CASES),$(CHECKS)/bad_reach/$(case).log)
	@test -n "$(REACH_CASES)" || { echo "no assertion modules in tb/reach"; exit 1; }

$(CHECKS)/bad_reach/%.log: FORCE
	rm -rf $(CHECKS)/bad_reach/$*
	mkdir -p $(CHECKS)/bad_reach/$*
	cp -r rtl $(CHECKS)/bad_reach/$*/rtl
	patch -s -p1 -d $(CHECKS)/bad_reach/$* < tests/cases/reach/$*.patch
	if $(REACH_ENV) bash scripts/reach_run.sh $(CHECKS)/bad_reach/$*/rtl $(CHECKS)/bad_reach/$*/run $(REACH_CASE_RUN) > $@.tmp 2>&1; \
	then echo "the run passed with tests/cases/reach/$*.patch"; exit 1; fi
	grep -m 1 -E '$(REACH_ERROR).*: $*: ' $(CHECKS)/bad_reach/$*/run/run.log >> $@.tmp \
	  || { echo "the run with tests/cases/reach/$*.patch failed, but not on $*"; cat $@.tmp; exit 1; }
	mv $@.tmp $@

# setup slack of the chain's P bank paths at global route, the judgement of
# a chain change before detailed routing
.PHONY: bank-paths
bank-paths: $(CHECKS)/bank_paths.txt

$(CHECKS)/bank_paths.txt: $(BUILD)/spc_chain/global_route.odb scripts/bank_paths.tcl
	@mkdir -p $(@D)
	DB=$< LEVEL=spc_chain $(PNR) -log $(@D)/bank_paths.log scripts/bank_paths.tcl > /dev/null
	grep -E "^paths|MET|VIOLATED" $(@D)/bank_paths.log > $@
	cat $@

# The synthesized netlists at K = 8 against the content hashes recorded
# from the synthesis that the layouts were built from, so that a change of
# the RTL for other values of K leaves the laid-out part as it is. make netlist-stamps
# records the hashes of the netlists that the build holds, with
# NETLIST_NOTE as a comment. The derivative's build (make k6-check-netlists)
# reads tests/cases/netlists_k6.sha256.
NETLIST_STAMPS ?= tests/cases/netlists_k8.sha256

.PHONY: netlist-stamps check-netlists test-check-netlists

netlist-stamps: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/synth/synth.v)
	bash scripts/netlist_stamps.sh write $(NETLIST_STAMPS) $(BUILD) "$(NETLIST_NOTE)"

check-netlists: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/synth/synth.v)
	bash scripts/netlist_stamps.sh check $(NETLIST_STAMPS) $(BUILD)

# the same on a copy of the chain's netlist with one cell renamed, which
# must fail
test-check-netlists: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/synth/synth.v)
	rm -rf $(CHECKS)/bad_netlist
	mkdir -p $(CHECKS)/bad_netlist/spc_chain/synth
	for level in spc_basis spc_top; do mkdir -p $(CHECKS)/bad_netlist/$$level/synth; \
	  cp $(BUILD)/$$level/synth/synth.v $(CHECKS)/bad_netlist/$$level/synth/; done
	sed '0,/^  wire _00001_;/s//  wire _00001x_;/' $(BUILD)/spc_chain/synth/synth.v > $(CHECKS)/bad_netlist/spc_chain/synth/synth.v
	! cmp -s $(BUILD)/spc_chain/synth/synth.v $(CHECKS)/bad_netlist/spc_chain/synth/synth.v
	if bash scripts/netlist_stamps.sh check $(NETLIST_STAMPS) $(CHECKS)/bad_netlist > $(CHECKS)/bad_netlist/verdict.log 2>&1; \
	then echo "the netlist check passed a changed chain netlist"; exit 1; fi
	grep '^NETLIST FAIL spc_chain' $(CHECKS)/bad_netlist/verdict.log

# The same checks on the six-tone derivative's views under build/k6. Its
# partition drop check reads the derivative's sign-off runs, so it runs
# after them.
ifeq ($(PART),)
.PHONY: k6-check-final k6-scan-shift k6-xcheck k6-check-partition-ir

k6-check-final: k6-source
	$(K6_MAKE) check-final

k6-scan-shift: k6-source
	$(K6_MAKE) scan-shift

k6-xcheck: k6-source
	$(K6_MAKE) part-xcheck

k6-check-partition-ir: k6-source
	$(K6_MAKE) check-partition-ir PARTITION_IR_SIGNOFF=$(BUILD)/signoff/spc_top_k6 \
	  PARTITION_IR_PARTITIONS="spc_chain $(BUILD)/signoff/spc_chain_k6 spc_basis $(BUILD)/signoff/spc_basis_k6" \
	  PARTITION_IR_SOURCES=signoff/spc_top_k6.sources.toml PARTITION_IR_MARGIN=0.15
endif
