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
