# Equivalence of the eco1 chain's last netlist with the patched RTL, in
# the three jobs of the release's spc_chain (tools/equiv.mk). Included by
# the Makefile after eco/eco.mk.

ECO1_EQUIV ?= $(ECO1_BUILD)/equiv
ECO1_EQUIV_RTL := $(addprefix $(ECO1_SOURCE)/,$(RTL_spc_chain))
ECO1_EQUIV_SYNTH := $(ECO1_BUILD)/synth/synth.v
ECO1_EQUIV_HIER := $(ECO1_BUILD)/synth/synth_hier.v
ECO1_EQUIV_LAST := $(ECO1_BUILD)/spc_chain/final/final.v

# reference of the patched RTL with the multipliers as boxes
$(ECO1_EQUIV)/in/ref.v: $(ECO1_SOURCE)/applied.txt tools/equiv_eco1.mk
	@mkdir -p $(@D)
	$(GATESYN) ref --top spc_chain $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(APART_MODULES_spc_chain)) \
	  --boxes-by-parameters --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(ECO1_EQUIV_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail $(@D)/ref.log; exit 1; }
	$(call EQUIV_READ_CHECK,$(@D)/findings.txt)

$(ECO1_EQUIV)/boxed/net.v $(ECO1_EQUIV)/boxed/modules.txt &: $(ECO1_EQUIV_SYNTH) $(ECO1_EQUIV)/in/ref.v scripts/box_modules.tcl
	@mkdir -p $(@D)
	tclsh scripts/box_modules.tcl $(ECO1_EQUIV_HIER) $(ECO1_EQUIV)/in/ref.v.boxes \
	  "$(foreach module,$(APART_MODULES_spc_chain),$(module) $(module)__*)" $(ECO1_EQUIV)/boxed/net.v $(ECO1_EQUIV)/boxed/modules.txt

$(ECO1_EQUIV)/in/net.v: $(ECO1_EQUIV)/boxed/net.v scripts/drop_outputs.tcl
	tclsh scripts/drop_outputs.tcl $< $@ scan_out

$(ECO1_EQUIV)/job.yaml: tools/equiv.yaml tools/equiv_spc_chain.yaml tools/equiv_eco1.mk $(ECO1_EQUIV_SYNTH)
	@mkdir -p $(@D)
	sed -e "s|@TOP@|spc_chain|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@HINTS@|$(realpath $(ECO1_BUILD))/synth/stages|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv.yaml > $@.tmp
	echo >> $@.tmp
	cat tools/equiv_spc_chain.yaml >> $@.tmp
	mv $@.tmp $@

$(ECO1_EQUIV)/equiv.log: $(ECO1_EQUIV)/job.yaml $(ECO1_EQUIV)/in/ref.v $(ECO1_EQUIV)/in/net.v
	rm -f $@
	$(EQUIV_RUN); status=$$?; grep -h Verdict $(@D)/run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status, see $(@D)/run.log"; exit 1; fi
	cp $(@D)/run.log $@

# each multiplier module of the patched synthesis
$(ECO1_EQUIV)/apart/apart.log: $(ECO1_EQUIV)/boxed/modules.txt tools/equiv_apart.sh tools/equiv_apart.yaml
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(ECO1_EQUIV_HIER) $(@D)/in/net.v
	$(call EQUIV_APART_ENV,spc_chain) RTL="$(ECO1_EQUIV_RTL)" bash tools/equiv_apart.sh $(@D) $< > $(@D)/summary.txt 2>&1; \
	  status=$$?; cat $(@D)/summary.txt; \
	  if [ $$status -ne 0 ]; then echo "a module proof failed, see $(@D)"; exit 1; fi
	cp $(@D)/summary.txt $@

# The ECO's last netlist against the patched synthesis. Outside the
# changed cones its cells are the release's, which the patch leaves with
# the same register names.
$(ECO1_EQUIV)/layout/in/gold.v: $(ECO1_EQUIV_SYNTH) scripts/drop_outputs.tcl
	@mkdir -p $(@D)
	tclsh scripts/drop_outputs.tcl $(ECO1_EQUIV_HIER) $@ scan_out

$(ECO1_EQUIV)/layout/in/net.v: $(ECO1_EQUIV_LAST) scripts/drop_outputs.tcl
	@mkdir -p $(@D)
	tclsh scripts/drop_outputs.tcl $< $@ scan_out

$(ECO1_EQUIV)/layout/job.yaml: tools/equiv_layout.yaml tools/equiv_eco1.mk
	@mkdir -p $(@D)
	sed -e "s|@TOP@|spc_chain|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv_layout.yaml > $@

$(ECO1_EQUIV)/layout/equiv.log: $(ECO1_EQUIV)/layout/job.yaml $(ECO1_EQUIV)/layout/in/gold.v $(ECO1_EQUIV)/layout/in/net.v
	rm -f $@
	$(EQUIV_RUN); status=$$?; grep -h Verdict $(@D)/run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status, see $(@D)/run.log"; exit 1; fi
	cp $(@D)/run.log $@

.PHONY: eco1-equiv test-eco1-equiv
eco1-equiv: $(ECO1_EQUIV)/equiv.log $(ECO1_EQUIV)/apart/apart.log $(ECO1_EQUIV)/layout/equiv.log

# The layout's job must reject a copy of the ECO's last netlist with its
# first XOR2 cell made an XNOR2, with exit 1 (not equivalent), not 2.
ECO1_EQUIV_BAD := $(ECO1_EQUIV)/bad_input

test-eco1-equiv: $(ECO1_EQUIV_BAD)/rejected.log

$(ECO1_EQUIV_BAD)/rejected.log: $(ECO1_EQUIV)/layout/in/net.v $(ECO1_EQUIV)/layout/in/gold.v $(ECO1_EQUIV)/layout/job.yaml \
  tests/cases/equiv/change_gate.tcl
	rm -rf $(@D)
	mkdir -p $(@D)/in
	tclsh tests/cases/equiv/change_gate.tcl $(ECO1_EQUIV)/layout/in/net.v $(@D)/in/net.v
	cp $(ECO1_EQUIV)/layout/in/gold.v $(@D)/in/gold.v
	cp $(ECO1_EQUIV)/layout/job.yaml $(@D)/job.yaml
	$(EQUIV_RUN); status=$$?; grep -h Verdict $(@D)/run.log; \
	  if [ $$status -ne 1 ]; then echo "eqcheck exit $$status on a changed gate, not 1"; exit 1; fi
	cp $(@D)/run.log $@
