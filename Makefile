# Dresden-DWE build and sign-off

SHELL := /bin/bash
.DELETE_ON_ERROR:
export TMPDIR := /tmp

LEVELS := dwe_lane dwe_setup dwe_top
THREADS ?= 4

-include flow/synth/synth.mk
-include flow/flow.mk
-include model/murphi/model.mk
-include scripts/checks.mk
-include scripts/targets.mk
-include eco/eco.mk
-include flow/eco/eco_flow.mk
-include scripts/views.mk

.PHONY: ci bench early model-test synth clean signoff views

# FUNCTION
# The levels run side by side under make -j.
BENCH_LEVELS := $(addprefix bench-,$(LEVELS))
.PHONY: $(BENCH_LEVELS)

bench: $(BENCH_LEVELS)

$(BENCH_LEVELS): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_bench/$*

model-test:
	python3 -m pytest -q model

# PHYSICAL
synth: $(foreach level,$(LEVELS),build/$(level)/1_synth.v)

early: build/dwe_lane/3_place.odb build/dwe_setup/1_synth.v build/dwe_top/1_synth.v
	signoff run signoff/dwe_lane.toml --early build/dwe_lane/3_place.odb -j $(THREADS) --out build/signoff_early/dwe_lane
	signoff run signoff/dwe_setup.toml --early build/dwe_setup/1_synth.v -j $(THREADS) --out build/signoff_early/dwe_setup
	signoff run signoff/dwe_top.toml --early build/dwe_top/1_synth.v -j $(THREADS) --out build/signoff_early/dwe_top

# SIGN-OFF
# Every level from its RTL to GDS, the whole sign-off run of each level, the
# project's own checks, then the ECO revision on the base's routed databases.
# Under make -j the steps run side by side as their inputs allow: the
# partitions' runs and the ECO lane beside the top's layout, the top's run and
# the project's checks beside the ECO top's layout. The top's levels check
# reads the partitions' runs, so each top runs after them.
SIGNOFF_THREADS ?= 8
# Threads of the runs that go beside a layout; the ECO top's run, the last,
# takes SIGNOFF_THREADS.
SIGNOFF_SIDE_THREADS ?= $(SIGNOFF_THREADS)
ECO_LEVELS := dwe_lane_eco dwe_top_eco
SIGNOFF_STEPS := $(addprefix signoff-,$(LEVELS) $(ECO_LEVELS)) signoff-checks signoff-checks-eco \
  signoff-eco-lane signoff-eco-top
SIGNOFF_STATUS := build/signoff_status
SIGNOFF_THREADS_dwe_top_eco := $(SIGNOFF_THREADS)

.PHONY: $(SIGNOFF_STEPS)

# Each step writes its exit status to SIGNOFF_STATUS/STEP and goes on, so a
# failed step stops none of the others (a step that needs what failed then
# fails on what is missing). The recipe of signoff fails at its end if any
# step did.
signoff_step = mkdir -p $(SIGNOFF_STATUS) && rm -f $(SIGNOFF_STATUS)/$@; \
  { $(1); }; echo $$? > $(SIGNOFF_STATUS)/$@

signoff-dwe_lane: dwe_lane.final dwe_lane.views
signoff-dwe_setup: dwe_setup.final dwe_setup.views
signoff-dwe_top: dwe_top.final signoff-dwe_lane signoff-dwe_setup
signoff-dwe_lane_eco: signoff-eco-lane
signoff-dwe_top_eco: signoff-eco-top signoff-dwe_lane_eco signoff-dwe_setup

$(addprefix signoff-,$(LEVELS) $(ECO_LEVELS)): signoff-%:
	$(call signoff_step,signoff run signoff/$*.toml -j $(or $(SIGNOFF_THREADS_$*),$(SIGNOFF_SIDE_THREADS)) --out build/signoff/$*)

signoff-checks: signoff-dwe_lane signoff-dwe_setup signoff-dwe_top
	$(call signoff_step,$(MAKE) -k scan-shift reset-four-state flat-timing check-targets)

signoff-checks-eco: signoff-dwe_lane_eco signoff-dwe_setup signoff-dwe_top_eco
	$(call signoff_step,$(MAKE) -k checks-eco)

# The ECO top's make looks at the ECO lane again, so it follows the lane's.
signoff-eco-lane: dwe_lane.final dwe_lane.views
	$(call signoff_step,$(MAKE) dwe_lane.eco)

signoff-eco-top: signoff-eco-lane dwe_setup.final dwe_setup.views dwe_top.final
	$(call signoff_step,$(MAKE) dwe_top.eco)

signoff: $(SIGNOFF_STEPS)
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  code=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo missing); \
	  echo "$$step: exit status $$code"; \
	  test "$$code" = 0 || status=1; \
	done; \
	exit $$status

# ECO REVISION CHECKS
# Scan shift, the four-state reset and flat timing of the ECO revision: its
# lane and top with the base revision's setup. The ECOs add no register, so
# the chains are the base revision's. Flat timing reads the ECO levels' own
# sign-off runs through a folder of links named as the base levels.
ECO_CHECK_GATES := CHECK_WORK=build/gate_sim/eco GATE_NETLIST_dwe_lane=build/eco/dwe_lane/6_final.v \
  GATE_NETLIST_dwe_top=build/eco/dwe_top/6_final.v SCAN_CHAINS_dwe_lane=build/eco/dwe_lane/scan_chains.txt \
  SCAN_CHAINS_dwe_top=build/eco/dwe_top/scan_chains.txt
ECO_CHECK_SIGNOFF := build/flat_check/eco_signoff

.PHONY: checks-eco flat-timing-eco
checks-eco: flat-timing-eco
	$(MAKE) -k scan-shift reset-four-state $(ECO_CHECK_GATES)

flat-timing-eco:
	rm -rf $(ECO_CHECK_SIGNOFF)
	mkdir -p $(ECO_CHECK_SIGNOFF)
	ln -s $(abspath build/signoff/dwe_lane_eco) $(ECO_CHECK_SIGNOFF)/dwe_lane
	ln -s $(abspath build/signoff/dwe_setup) $(ECO_CHECK_SIGNOFF)/dwe_setup
	ln -s $(abspath build/signoff/dwe_top_eco) $(ECO_CHECK_SIGNOFF)/dwe_top
	scripts/flat_timing.sh $(ECO_CHECK_SIGNOFF) build/flat_check/eco_flat_timing

# HAND-OFF VIEWS
# Both revisions into build/views/base and build/views/eco. The views are
# made by a make of their own once the layouts exist, because their rules
# look for the layouts when the make file is read.
views: dwe_lane.final dwe_setup.final dwe_lane.views dwe_setup.views dwe_top.final eco-layout
	$(MAKE) --no-print-directory views-base views-eco

# CONTINUOUS INTEGRATION
ci: model-test bench lane-c2 lane-c2-test abstract-check-test dwe_lane.check early

clean:
	rm -rf build/*
