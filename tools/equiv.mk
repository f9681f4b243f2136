# Equivalence of each level's last netlist with its RTL, by eqcheck, with
# the stages of the level's synthesis as hints. Included by the Makefile
# after BUILD, RTL_* and BLACKBOXES_* are set.

EQUIV_LEVELS := spc_chain spc_basis spc_top

# last netlist of each level's flow
EQUIV_NETLIST_spc_chain ?= $(BUILD)/spc_chain/final/final.v
EQUIV_NETLIST_spc_basis ?= $(BUILD)/spc_basis/final/final.v
EQUIV_NETLIST_spc_top ?= $(BUILD)/spc_top/final/final.v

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

# Reference: the RTL as one flat module of word-level cells, with the scan
# outputs taken off, since the RTL ties them to 0 and layout stitches them.
$(BUILD)/%/equiv/in/ref.v: $$(call stamp,$$*/equiv_ref)
	@mkdir -p $(@D)
	$(GATESYN) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	  --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(RTL_$*) > $(@D)/ref.log 2>&1 \
	  || { tail $(@D)/ref.log; exit 1; }

# candidate: a copy of the netlist with its scan outputs turned into wires
$(BUILD)/%/equiv/in/net.v: $$(EQUIV_NETLIST_$$*) $$(call stamp,equiv/drop_outputs)
	@mkdir -p $(@D)
	tclsh scripts/drop_outputs.tcl $< $@ scan_out

$(BUILD)/%/equiv/job.yaml: $(BUILD)/%/synth/synth.v $$(call stamp,$$*/equiv_job)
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

.PHONY: equiv $(addprefix equiv-,$(EQUIV_LEVELS)) test-equiv-bad-input
equiv: $(addprefix equiv-,$(EQUIV_LEVELS))
$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%: $(BUILD)/%/equiv/equiv.log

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
