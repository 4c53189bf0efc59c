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
# Every level from its RTL to GDS, then the whole sign-off run of each level,
# partitions first, because the top's levels check reads their runs. The ECO
# revision follows on the base's routed databases.
SIGNOFF_THREADS ?= 8
ECO_LEVELS := dwe_lane_eco dwe_top_eco

# Every step goes ahead when an earlier one fails (the ECO levels' runs then
# fail on what is missing), and the recipe fails at its end if any did.
signoff: dwe_lane.final dwe_setup.final dwe_lane.views dwe_setup.views dwe_top.final
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) -k scan-shift reset-four-state flat-timing check-targets || status=1; \
	$(MAKE) eco-layout || status=1; \
	for level in $(ECO_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --out build/signoff/$$level || status=1; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# Both revisions into build/views/base and build/views/eco. The views are
# made by a make of their own once the layouts exist, because their rules
# look for the layouts when the make file is read.
views: dwe_lane.final dwe_setup.final dwe_lane.views dwe_setup.views dwe_top.final eco-layout
	$(MAKE) --no-print-directory views-base views-eco

# CONTINUOUS INTEGRATION
ci: model-test bench lane-c2 lane-c2-test dwe_lane.check early

clean:
	rm -rf build/*
