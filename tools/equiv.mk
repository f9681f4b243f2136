# Equivalence of each level's last netlist with its RTL, by eqcheck, with
# the stages of the level's synthesis as hints. Included by the Makefile
# after BUILD, RTL_* and BLACKBOXES_* are set.

EQUIV_LEVELS := spc_chain spc_basis spc_top

# last netlist of each level's flow
EQUIV_LAST_spc_chain ?= $(BUILD)/spc_chain/final/final.v
EQUIV_NETLIST_spc_basis ?= $(BUILD)/spc_basis/final/final.v
EQUIV_NETLIST_spc_top ?= $(BUILD)/spc_top/final/final.v

# A level with modules of its own that are proved apart (APART_MODULES_LEVEL
# of the Makefile) is proved in three jobs. The level's own job takes the
# hierarchical netlist of synthesis with those modules as black boxes of the
# reference, every such module of that netlist is proved alone against its
# RTL, and the last netlist of layout is proved against the hierarchical
# netlist, in which only the SRAM macros are boxes.
EQUIV_NETLIST_spc_chain ?= $(if $(APART_MODULES_spc_chain),$(BUILD)/spc_chain/equiv/boxed/net.v,$(EQUIV_LAST_spc_chain))

# defines of a part built at another size (SPC_TONES=6 for k6), in every
# reference of its RTL
EQUIV_DEFINES ?= $(SYNTH_DEFINES_$(PART))

EQUIV_BUDGET_S ?= 1800
EQUIV_THREADS ?= 4

# the Liberty files of synthesis, the SRAM macros' last
EQUIV_LIB_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32,$(EQUIV_LIB_DIR)/$(macro).lib)
equiv_comma := ,
equiv_space := $() $()
EQUIV_LIBERTY := $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# content stamps of the repository files that each step reads
$(foreach level,$(EQUIV_LEVELS),$(eval stamp_inputs_$(level)/equiv_ref = $$(RTL_$(level)) tools/equiv.mk))
$(foreach level,$(EQUIV_LEVELS),$(eval stamp_inputs_$(level)/equiv_job = tools/equiv.yaml tools/equiv_$(level).yaml tools/equiv.mk))
stamp_inputs_equiv/drop_outputs = scripts/drop_outputs.tcl
stamp_inputs_equiv/change_gate = tests/cases/equiv/change_gate.tcl

# A read that can pass the end of an array (x Index in the findings) is an
# x in simulation and a don't-care to the proof, so the reference refuses it.
EQUIV_READ_CHECK = if grep -H '^x Index' $(1); then echo "a read can pass the end of an array"; exit 1; fi

# Reference: the RTL as one flat module of word-level cells, with the scan
# outputs taken off, since the RTL ties them to 0 and layout stitches them.
$(BUILD)/%/equiv/in/ref.v: $$(call stamp,$$*/equiv_ref)
	@mkdir -p $(@D)
	$(GATESYN) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES_$*) $(APART_MODULES_$*)) \
	  $(if $(APART_MODULES_$*),--boxes-by-parameters) $(addprefix -D ,$(EQUIV_DEFINES)) \
	  --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(RTL_$*) > $(@D)/ref.log 2>&1 \
	  || { tail $(@D)/ref.log; exit 1; }
	$(call EQUIV_READ_CHECK,$(@D)/findings.txt)

# candidate: a copy of the netlist with its scan outputs turned into wires
$(BUILD)/%/equiv/in/net.v: $$(EQUIV_NETLIST_$$*) $$(call stamp,equiv/drop_outputs)
	@mkdir -p $(@D)
	tclsh scripts/drop_outputs.tcl $< $@ scan_out

# the hierarchical netlist of synthesis with the modules proved apart as
# boxes of the reference, and the list of those modules
$(BUILD)/%/equiv/boxed/net.v $(BUILD)/%/equiv/boxed/modules.txt: $(BUILD)/%/synth/synth.v $(BUILD)/%/equiv/in/ref.v scripts/box_modules.tcl
	@mkdir -p $(@D)
	tclsh scripts/box_modules.tcl $(BUILD)/$*/synth/synth_hier.v $(BUILD)/$*/equiv/in/ref.v.boxes \
	  "$(foreach module,$(APART_MODULES_$*),$(module) $(module)__*)" $(@D)/net.v $(@D)/modules.txt

$(BUILD)/%/equiv/job.yaml: tools/equiv.yaml tools/equiv_%.yaml tools/equiv.mk $(BUILD)/%/synth/synth.v
	@mkdir -p $(@D)
	sed -e "s|@TOP@|$*|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@HINTS@|$(realpath $(BUILD))/$*/synth/stages|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv.yaml > $@.tmp
	echo >> $@.tmp
	cat tools/equiv_$*.yaml >> $@.tmp
	mv $@.tmp $@

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with the inputs in in/. Only exit 0 passes; 2,
# no answer within the budget, fails too.
EQUIV_RUN = (cd "$$(realpath $(@D))" && $(EQCHECK) --config job.yaml > run.log 2>&1)

$(BUILD)/%/equiv/equiv.log: $(BUILD)/%/equiv/job.yaml $(BUILD)/%/equiv/in/ref.v $(BUILD)/%/equiv/in/net.v
	rm -f $@
	$(EQUIV_RUN); status=$$?; grep -h Verdict $(@D)/run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status, see $(@D)/run.log"; exit 1; fi
	cp $(@D)/run.log $@

# every module proved apart, alone against its RTL
EQUIV_APART_ENV = GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_LIBERTY="$(EQUIV_LIBERTY)" \
  EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(EQUIV_THREADS) RTL="$(strip $(addprefix -D ,$(EQUIV_DEFINES)) $(RTL_$(1)))"

$(BUILD)/%/equiv/apart/apart.log: $(BUILD)/%/equiv/boxed/modules.txt tools/equiv_apart.sh tools/equiv_apart.yaml
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(BUILD)/$*/synth/synth_hier.v $(@D)/in/net.v
	$(call EQUIV_APART_ENV,$*) bash tools/equiv_apart.sh $(@D) $< > $(@D)/summary.txt 2>&1; status=$$?; cat $(@D)/summary.txt; \
	  if [ $$status -ne 0 ]; then echo "a module proof failed, see $(@D)"; exit 1; fi
	cp $(@D)/summary.txt $@

# the last netlist of layout against the hierarchical netlist of synthesis
$(BUILD)/%/equiv/layout/in/gold.v: $(BUILD)/%/synth/synth.v scripts/drop_outputs.tcl
	@mkdir -p $(@D)
	tclsh scripts/drop_outputs.tcl $(BUILD)/$*/synth/synth_hier.v $@ scan_out

$(BUILD)/%/equiv/layout/in/net.v: $$(EQUIV_LAST_$$*) scripts/drop_outputs.tcl
	@mkdir -p $(@D)
	tclsh scripts/drop_outputs.tcl $< $@ scan_out

$(BUILD)/%/equiv/layout/job.yaml: tools/equiv_layout.yaml tools/equiv.mk
	@mkdir -p $(@D)
	sed -e "s|@TOP@|$*|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv_layout.yaml > $@

$(BUILD)/%/equiv/layout/equiv.log: $(BUILD)/%/equiv/layout/job.yaml $(BUILD)/%/equiv/layout/in/gold.v $(BUILD)/%/equiv/layout/in/net.v
	rm -f $@
	$(EQUIV_RUN); status=$$?; grep -h Verdict $(@D)/run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status, see $(@D)/run.log"; exit 1; fi
	cp $(@D)/run.log $@

.PHONY: equiv $(addprefix equiv-,$(EQUIV_LEVELS)) test-equiv-bad-input test-equiv-read-past-end test-equiv-bad-multiplier
equiv: $(addprefix equiv-,$(EQUIV_LEVELS))
$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%: $(BUILD)/%/equiv/equiv.log \
  $$(if $$(APART_MODULES_$$*),$(BUILD)/$$*/equiv/apart/apart.log $(BUILD)/$$*/equiv/layout/equiv.log)

# the same proofs on the six-tone derivative under build/k6, against its
# RTL at K = 6
ifeq ($(PART),)
.PHONY: k6-equiv $(addprefix k6-equiv-,$(EQUIV_LEVELS))
k6-equiv $(addprefix k6-equiv-,$(EQUIV_LEVELS)): k6-%: k6-source
	$(K6_MAKE) $*
endif

# The check must reject a copy of a netlist with one gate changed. It
# reuses the level's reference and job, and must end in exit 1 (not
# equivalent), not in 2.
EQUIV_BAD_LEVEL ?= spc_basis
EQUIV_BAD := $(BUILD)/tests/equiv/$(EQUIV_BAD_LEVEL)

test-equiv-bad-input: $(EQUIV_BAD)/rejected.log

$(EQUIV_BAD)/in/net.v: $(BUILD)/$(EQUIV_BAD_LEVEL)/equiv/in/net.v $$(call stamp,equiv/change_gate)
	@mkdir -p $(@D)
	tclsh tests/cases/equiv/change_gate.tcl $< $@

$(EQUIV_BAD)/rejected.log: $(EQUIV_BAD)/in/net.v $(BUILD)/$(EQUIV_BAD_LEVEL)/equiv/job.yaml $(BUILD)/$(EQUIV_BAD_LEVEL)/equiv/in/ref.v
	rm -f $@
	cp $(BUILD)/$(EQUIV_BAD_LEVEL)/equiv/job.yaml $(@D)/job.yaml
	cp $(BUILD)/$(EQUIV_BAD_LEVEL)/equiv/in/ref.v $(BUILD)/$(EQUIV_BAD_LEVEL)/equiv/in/ref.v.boxes $(@D)/in/
	$(EQUIV_RUN); status=$$?; grep -h Verdict $(@D)/run.log; \
	  if [ $$status -ne 1 ]; then echo "eqcheck exit $$status on a changed gate, not 1"; exit 1; fi
	cp $(@D)/run.log $@

# The reference must refuse a read that can pass the end of an array.
EQUIV_READ_CASE := $(BUILD)/tests/equiv/read_past_end

test-equiv-read-past-end: $(EQUIV_READ_CASE)/refused.log

$(EQUIV_READ_CASE)/refused.log: tests/cases/equiv/read_past_end.sv tools/equiv.mk
	@mkdir -p $(@D)
	rm -f $@
	$(GATESYN) ref --top read_past_end --findings $(@D)/findings.txt -o $(@D)/ref.v $< > $(@D)/ref.log 2>&1
	if ( $(call EQUIV_READ_CHECK,$(@D)/findings.txt) ) > $@.tmp; then echo "a read past the end was not refused"; exit 1; fi
	cat $@.tmp
	mv $@.tmp $@

# The module proofs must find a gate changed inside a multiplier: the first
# XOR2 cell of the chain's hierarchical netlist, which lies in the first
# module that is proved apart. A job must end in exit 1, and none may end
# without an answer.
EQUIV_BAD_APART := $(BUILD)/tests/equiv/apart

test-equiv-bad-multiplier: $(EQUIV_BAD_APART)/rejected.log

$(EQUIV_BAD_APART)/rejected.log: $(BUILD)/spc_chain/equiv/apart/apart.log tests/cases/equiv/change_gate.tcl
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(BUILD)/spc_chain/equiv/apart/in/spc_chain_multiplier__* $(@D)/in/
	tclsh tests/cases/equiv/change_gate.tcl $(BUILD)/spc_chain/equiv/apart/in/net.v $(@D)/in/net.v
	$(call EQUIV_APART_ENV,spc_chain) bash tools/equiv_apart.sh $(@D) $(BUILD)/spc_chain/equiv/boxed/modules.txt difference > $(@D)/summary.txt 2>&1; \
	  status=$$?; cat $(@D)/summary.txt; \
	  if [ $$status -ne 0 ]; then echo "the module proofs did not reject exactly a changed gate"; exit 1; fi
	cp $(@D)/summary.txt $@

# Mutants of sign-off's mutant check that change no output: the module's
# RTL against a synthesis of the same RTL with the mutant's patch from
# tests/cases/mutants applied, from a reset. Under the six-tone
# derivative's make (k6-equiv-mutants) the RTL is the derivative's, at K = 6. The multipliers are boxes
# compared at their pins, so a mutant may only change logic around them.
MUTANT_PROOFS := spc_chain_27
MUTANT_TOP_spc_chain_27 := spc_chain_rls
MUTANT_TOP_bad_saturation := spc_chain_rls
MUTANT_BOXES := spc_chain_multiplier
MUTANT_OPTIONS = $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(MUTANT_BOXES)) --boxes-by-parameters

$(BUILD)/mutants/%/job.yaml: tools/equiv_mutant.yaml tests/cases/mutants/%.patch $(RTL_spc_chain) tools/equiv.mk
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp -r $(RTL_ROOT)rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < tests/cases/mutants/$*.patch
	$(GATESYN) ref --top $(MUTANT_TOP_$*) $(MUTANT_OPTIONS) $(addprefix -D ,$(EQUIV_DEFINES)) -o $(@D)/in/ref.v $(RTL_spc_chain) > $(@D)/ref.log 2>&1 \
	  || { tail $(@D)/ref.log; exit 1; }
	$(GATESYN) --top $(MUTANT_TOP_$*) $(MUTANT_OPTIONS) $(addprefix -D ,$(EQUIV_DEFINES)) --registers keep --same-polarity --threads $(EQUIV_THREADS) \
	  --stages $(@D)/stages -o $(@D)/in/net.v $(patsubst $(RTL_ROOT)%,$(@D)/%,$(RTL_spc_chain)) > $(@D)/synth.log 2>&1 \
	  || { tail $(@D)/synth.log; exit 1; }
	sed -e "s|@TOP@|$(MUTANT_TOP_$*)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv_mutant.yaml > $@

$(BUILD)/mutants/%/equiv.log: $(BUILD)/mutants/%/job.yaml
	rm -f $@
	$(EQUIV_RUN); status=$$?; grep -h Verdict $(@D)/run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status, see $(@D)/run.log"; exit 1; fi
	cp $(@D)/run.log $@

# the proofs of the survivors on the derivative's chain that the prover of
# sign-off's mutant check leaves undecided
.PHONY: equiv-mutants test-equiv-mutant-bad-input k6-equiv-mutants k6-test-equiv-mutant-bad-input
equiv-mutants: $(foreach mutant,$(MUTANT_PROOFS),$(BUILD)/mutants/$(mutant)/equiv.log)
ifeq ($(PART),)
k6-equiv-mutants k6-test-equiv-mutant-bad-input: k6-%: k6-source
	$(K6_MAKE) $*
endif

# The same proof must reject a mutant that changes the saturation, and end
# in exit 1 (not equivalent), not in 2.
test-equiv-mutant-bad-input: $(BUILD)/mutants/bad_saturation/job.yaml
	rm -f $(<D)/rejected.log
	(cd "$$(realpath $(<D))" && $(EQCHECK) --config job.yaml > run.log 2>&1); status=$$?; \
	  grep -h Verdict $(<D)/run.log; \
	  if [ $$status -ne 1 ]; then echo "eqcheck exit $$status on a changed saturation, not 1"; exit 1; fi
	cp $(<D)/run.log $(<D)/rejected.log
