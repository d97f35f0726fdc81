SHELL := /bin/bash
export TMPDIR := /tmp

include flow/Makefile.cluster
include flow/Makefile.top
include flow/Makefile.handoff

# Checks that signoff runs side by side: CI's partial runs share the machine with
# the cluster's placement, and a whole run of the top is mostly its drc.
SIGNOFF_CORES ?= 4
SIGNOFF_CORES_CLUSTER ?= 5
SIGNOFF_CORES_TOP ?= 10
CLUSTER_TOML := signoff/pea_cluster.toml

.PHONY: check model-test function-cluster function-top early-cluster early-top signoff signoff-cluster signoff-top \
        own-scripts own-script-tests latency-count slvt-share util-channels scan-shift reset-sim flat-timing exception-use handoff clean

# CONTINUOUS INTEGRATION
check: model-test own-script-tests function-top function-cluster cluster early-cluster early-top

# REFERENCE MODEL
build/model/obj/Vmodel_tb: model/pea_model_pkg.sv tests/model_tb.sv
	mkdir -p build/model
	verilator --binary --timing -j 2 -Mdir build/model/obj --top-module model_tb $^ > build/model/build.log
	touch $@

model-test: build/model/obj/Vmodel_tb
	$< | tee build/model/run.log | grep -E "^MODEL"
	grep -q "^MODEL PASS" build/model/run.log

# RTL AND BENCH
# The model's tests run first: the bench checks the RTL against the model.
function-top function-cluster: | model-test

function-top:
	signoff run $(TOP_TOML) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/pea_top.function

function-cluster:
	signoff run $(CLUSTER_TOML) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/pea_cluster.function

# CONSTRAINTS AND TAPS BEFORE ROUTING
early-cluster: $(CLUSTER_BUILD)/placed.odb
	signoff run $(CLUSTER_TOML) --early $< -j $(SIGNOFF_CORES) --out build/signoff/pea_cluster.early

# The top's early run takes views cut from the placed cluster, so that it does not
# wait for the cluster's routing. The placed cluster is made here first, so that the
# inner make finds it and does not build it a second time beside this one.
early-top: $(CLUSTER_BUILD)/placed.odb
	$(MAKE) --no-print-directory VIEWS_STAGE=placed $(CURDIR)/build/pea_top_early/synth.v
	signoff run $(TOP_TOML) --early build/pea_top_early/synth.v -D views=build/pea_cluster/views_placed \
	  -j $(SIGNOFF_CORES) --out build/signoff/pea_top.early

# SIGN-OFF
# Each level is rebuilt to GDS, then judged whole. RECORD=--record writes the
# figures to runs/signoff.csv.
RECORD ?=
signoff: signoff-cluster signoff-top own-scripts

signoff-cluster: $(CLUSTER_BUILD)/final.gds
	signoff run $(CLUSTER_TOML) -j $(SIGNOFF_CORES_CLUSTER) $(RECORD)

# The top's check 'levels' reads the cluster's verdict, so the cluster is judged first.
signoff-top: $(TOP_BUILD)/final.gds | signoff-cluster
	signoff run $(TOP_TOML) -j $(SIGNOFF_CORES_TOP) $(RECORD)

# OWN SCRIPTS
# Each writes its log to build/own and exits non-zero on a miss or when it cannot run.
OWN = build/own
FINAL_NETLISTS = $(TOP_BUILD)/final.v $(CLUSTER_BUILD)/final.v
$(CLUSTER_BUILD)/final.v $(CLUSTER_BUILD)/final.spef: $(CLUSTER_BUILD)/final.odb ;
$(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb ;

define own_script
	@mkdir -p $(OWN)
	set -o pipefail; $(2) 2>&1 | tee $(OWN)/$(1).log
endef

own-scripts: latency-count slvt-share util-channels scan-shift reset-sim flat-timing exception-use

latency-count: $(FINAL_NETLISTS)
	$(call own_script,latency_count,scripts/latency_count/run $^)

slvt-share: $(CLUSTER_BUILD)/final.odb $(TOP_BUILD)/final.odb
	$(call own_script,slvt_share,scripts/slvt_share/run $^)

util-channels: $(CLUSTER_BUILD)/final.odb $(TOP_BUILD)/final.odb
	$(call own_script,util_channels,scripts/util_channels/run $^)

# Every chain at both levels; the top's clusters are models of their traced chains
scan-shift: $(FINAL_NETLISTS)
	$(call own_script,scan_shift_cluster,scripts/scan_shift/run cluster $(CLUSTER_BUILD)/final.v)
	$(call own_script,scan_shift_top,scripts/scan_shift/run top $^)

# The top with its eight clusters at gate level, from an unknown state through both resets
reset-sim: $(FINAL_NETLISTS)
	$(call own_script,reset_sim,scripts/reset_sim/run $^)

# Both levels flat with their extracted parasitics, two sessions at a time
flat-timing: $(FINAL_NETLISTS) $(TOP_BUILD)/final.spef $(CLUSTER_BUILD)/final.spef $(HANDOFF_SEQ)
	$(call own_script,flat_timing,FLAT_JOBS=2 FLAT_SEQ_DIR=$(HANDOFF_KIT) scripts/flat_timing/run $(OWN)/flat_timing)

# Sign-off's check 'exceptions' finds no path under the two false paths of the shift
# constraints. Each is timed here before and after it is applied on the routed top.
exception-use: $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TOP_SDC) $(TOP_SHIFT_SDC)
	$(call own_script,exception_use,scripts/exception_use/run pea_top $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef \
	  $(TOP_SDC) $(TOP_SHIFT_SDC) shift $(TOP_FINAL_LIBERTY))

# INTEGRATION NOTES
# The pin and clock tables of doc/integration.rst, from the final databases. The
# tables name the run that built them: make block-facts FACTS_RUN=r21
block-facts: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.spef $(VIEW_FILES)
	@test -n "$(FACTS_RUN)" || { echo "block-facts: name the run, for example FACTS_RUN=r21"; exit 1; }
	scripts/block_facts/run $(TOP_BUILD)/final.odb $(CLUSTER_BUILD)/final.odb build/block_facts --doc doc --run $(FACTS_RUN)

# SELF-TESTS OF THE OWN SCRIPTS
# Each script must fail on its bad input in tests/cases.
define expect_fail
	@mkdir -p $(OWN)
	@if $(2) > $(OWN)/$(1).bad.log 2>&1; then echo "$(1): passed a bad input"; exit 1; fi
	@grep -q " FAIL " $(OWN)/$(1).bad.log || { echo "$(1): no FAIL verdict on its bad input"; exit 1; }
	@echo "$(1): fails on its bad input: $$(grep ' FAIL ' $(OWN)/$(1).bad.log | tail -1)"
endef

own-script-tests:
	$(call expect_fail,latency_count,scripts/latency_count/run tests/cases/latency_bad/top.v \
	  tests/cases/latency_bad/cluster.v --paths tests/cases/latency_bad/paths.txt)
	$(call expect_fail,slvt_share,scripts/slvt_share/run tests/cases/slvt_bad/slvt_bad.def)
	$(call expect_fail,util_channels,scripts/util_channels/run tests/cases/util_bad/util_bad.def \
	  tests/cases/util_bad/util_bad.def)
	tests/cases/flat_timing_bad/check $(CURDIR)/$(OWN)/flat_timing_selftest
	tests/cases/flat_timing_r24/check $(CURDIR)/$(OWN)/flat_timing_r24
	$(call expect_fail,exception_use,scripts/exception_use/run pea_top \
	  "tests/cases/flat_timing_bad/pea_top.v tests/cases/flat_timing_bad/pea_cluster.v" tests/cases/flat_timing_bad/pea_top.spef \
	  tests/cases/flat_timing_bad/pea_top.sdc tests/cases/exception_use_bad/unused.sdc func $(call kit_liberty,SS,R))
	scripts/scan_shift/selftest
	scripts/reset_sim/selftest
	$(call expect_fail,bump_sources,python3 scripts/bump_sources.py --check tests/cases/bump_sources_bad/pea_top.toml)
	$(call expect_fail,handoff_check,scripts/handoff_check/run tests/cases/handoff_bad/views \
	  tests/cases/handoff_bad/report.json --views timing --modes func --out $(OWN)/handoff_check_selftest)
	python3 scripts/bump_sources.py --check signoff/pea_top.toml

clean:
	rm -rf build/*
