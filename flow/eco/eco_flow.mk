# FUNCTIONAL ECO
# A changed level is synthesized again from the patched RTL, with the flow's
# own script and settings, and flow/eco/functional_eco.tcl edits its frozen
# routed database into ECO_BUILD/LEVEL/5_3_eco.odb. The base flow, run again
# with FLOW_BUILD at ECO_BUILD, fills it and writes the views and the GDS.
ECO_BUILD  ?= build/eco
ECO_RTL    ?= $(ECO_BUILD)/rtl
ECO_FROZEN ?= build
ECO_LIMIT  ?= 300

ECO_SYNTH_FILES_dwe_lane := $(patsubst $(RTL_DIR)/%,$(ECO_RTL)/%,$(SYNTH_FILES_dwe_lane))
ECO_SYNTH_FILES_dwe_top  := $(patsubst $(RTL_DIR)/%,$(ECO_RTL)/%,$(SYNTH_FILES_dwe_top))

# The functional ECO writes 5_3_eco.odb. The lane's is its ECO stage; the
# top's is renamed 5_3_eco_f and gets a round of the base ECO stage
# (flow/common/eco.tcl, round 2) below, which repairs the hold that the new
# cones miss on their routes (T11 trial: -21.3 ps at the changed endpoints
# after placement) and routes only the nets it changes.
ECO_FUNCTIONAL_dwe_lane := 5_3_eco
ECO_FUNCTIONAL_dwe_top  := 5_3_eco_f
ECO_AFTER_FUNCTIONAL_dwe_top = cd $(@D) && mv 5_3_eco.odb 5_3_eco_f.odb && mv 5_3_eco_output.spef 5_3_eco_f_output.spef \
  && mv reports/5_3_eco_drc.rpt reports/5_3_eco_f_drc.rpt && mv reports/5_3_eco.rpt reports/5_3_eco_f.rpt

# eco_level(level)
define eco_level
$(ECO_BUILD)/$(1)/rtl.sha256: $(ECO_RTL)/.patched FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(ECO_SYNTH_FILES_$(1)) flow/synth/synth.tcl > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(ECO_BUILD)/$(1)/1_synth.v: $(ECO_BUILD)/$(1)/rtl.sha256 $$(SYNTH_LIBERTY) $$(SYNTH_MACRO_LIBERTY)
	@mkdir -p $$(@D)
	SYNTH_LEVEL=$(1) SYNTH_TOP=$(1) SYNTH_OUTPUT=$$@.tmp SYNTH_PERIOD_PS=$$(SYNTH_PERIOD_PS) \
	SYNTH_FILES="$$(ECO_SYNTH_FILES_$(1))" SYNTH_BLACKBOXES="$$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_LIBERTY="$$(SYNTH_LIBERTY)" SYNTH_FLOP_LIBERTY="$$(SYNTH_FLOP_LIBERTY)" \
	SYNTH_MACRO_LIBERTY="$$(SYNTH_MACRO_LIBERTY)" TMPDIR=/tmp \
	taskset -c $$(SYNTH_CPUS) yosys -q -l $$(@D)/synth.log -c flow/synth/synth.tcl
	mv $$@.tmp $$@

$(ECO_BUILD)/$(1)/$(ECO_FUNCTIONAL_$(1)).odb: $(ECO_FROZEN)/$(1)/6_final.odb $(ECO_FROZEN)/$(1)/1_synth.v \
    $(ECO_BUILD)/$(1)/1_synth.v flow/eco/functional_eco.tcl flow/common/sliver_pins.tcl $$(wildcard flow/$(1)/functional_eco_options.tcl) \
    $$(ECO_VIEWS_$(1))
	@mkdir -p $$(@D)/logs $$(@D)/reports
	BUILD_DIR=$(ECO_BUILD) FROZEN_DIR=$(ECO_FROZEN) SDC_DIR=$$(FLOW_SDC) DESIGN=$(1) ROUTE_THREADS=$$(ROUTE_THREADS) \
	/usr/bin/time -f "$(ECO_FUNCTIONAL_$(1)).odb %e s" -o $$(@D)/reports/$(ECO_FUNCTIONAL_$(1)).odb.time \
	$$(OPENROAD) -exit -no_splash -threads $$(FLOW_THREADS) -log $$(@D)/logs/$(ECO_FUNCTIONAL_$(1)).odb.log \
	  flow/eco/functional_eco.tcl
	$$(ECO_AFTER_FUNCTIONAL_$(1))

$(ECO_BUILD)/$(1)/reports/eco_disturbance.txt: $(ECO_FROZEN)/$(1)/6_final.odb $(ECO_BUILD)/$(1)/6_final.odb \
    scripts/eco_disturbance.tcl
	FROZEN_DB=$(ECO_FROZEN)/$(1)/6_final.odb ECO_DB=$(ECO_BUILD)/$(1)/6_final.odb ECO_LIMIT=$$(ECO_LIMIT) \
	  $$(OPENROAD) -exit -no_splash -threads $$(FLOW_THREADS) scripts/eco_disturbance.tcl > $$@.tmp \
	  || { cat $$@.tmp; rm $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	cat $$@

# Only the cones, from the two netlists: the top's layout is not needed.
$(1).eco-cones: $(ECO_FROZEN)/$(1)/1_synth.v $(ECO_BUILD)/$(1)/1_synth.v
	@mkdir -p $(ECO_BUILD)/$(1)/logs
	BUILD_DIR=$(ECO_BUILD) FROZEN_DIR=$(ECO_FROZEN) SDC_DIR=$$(FLOW_SDC) DESIGN=$(1) ECO_STEP=cones \
	$$(OPENROAD) -exit -no_splash -threads $$(FLOW_THREADS) -log $(ECO_BUILD)/$(1)/logs/eco_cones.log \
	  flow/eco/functional_eco.tcl
endef

# Setup is unchanged by both ECOs. The ECO top reads setup's base views,
# through links where the flow looks for them.
ECO_SETUP_VIEWS := dwe_setup.lef dwe_setup_slow.lib dwe_setup_typical.lib dwe_setup_fast.lib 6_final.gds
ECO_LANE_VIEWS  := $(ECO_BUILD)/dwe_lane/dwe_lane.lef \
  $(foreach corner,slow typical fast,$(ECO_BUILD)/dwe_lane/dwe_lane_$(corner).lib)
ECO_VIEWS_dwe_top := $(ECO_LANE_VIEWS) $(ECO_BUILD)/dwe_setup/.linked

$(ECO_BUILD)/dwe_setup/.linked: $(addprefix $(ECO_FROZEN)/dwe_setup/,$(ECO_SETUP_VIEWS))
	@mkdir -p $(@D)
	for name in $(ECO_SETUP_VIEWS); do ln -sfr $(ECO_FROZEN)/dwe_setup/$$name $(@D)/$$name; done
	touch $@

$(foreach level,dwe_lane dwe_top,$(eval $(call eco_level,$(level))))

# The top's round keeps the frozen clock tree ([frozen] keep), so it adds no
# clock leaf buffer.
$(ECO_BUILD)/dwe_top/5_3_eco.odb: $(ECO_BUILD)/dwe_top/5_3_eco_f.odb flow/common/eco.tcl flow/common/sliver_pins.tcl \
    flow/dwe_top/eco_options.tcl
	BUILD_DIR=$(ECO_BUILD) SDC_DIR=$(FLOW_SDC) SCAN_DIR=$(FLOW_SCAN) DESIGN=dwe_top ROUTE_THREADS=$(ROUTE_THREADS) \
	ECO_ROUND=2 ECO_INPUT=5_3_eco_f ECO_INPUT_SPEF=5_3_eco_f_output ECO_OUTPUT=5_3_eco ECO_KEEP_CLOCK_TREE=1 \
	/usr/bin/time -f "5_3_eco.odb %e s" -o $(@D)/reports/5_3_eco.odb.time \
	$(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) -log $(@D)/logs/5_3_eco.odb.log flow/common/eco.tcl
$(ECO_BUILD)/dwe_top/rtl.sha256: build/dwe_top/dwe_lane.stub.v build/dwe_top/dwe_setup.stub.v

# ECO LEVELS
# The base flow runs in a make of its own, with FLOW_BUILD at ECO_BUILD, and
# everything under ECO_BUILD/LEVEL is made there. In this make the flow's
# patterns would take ECO_BUILD/LEVEL for a level of the base. The top takes
# the ECO lane and setup's base views and GDS, named by file so that nothing
# of setup is rebuilt under ECO_BUILD.
ECO_FLOW := --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_BUILD=$(ECO_BUILD) FLOW_FUNCTIONAL_ECO=1

.PHONY: dwe_lane.eco dwe_top.eco eco-layout eco-disturbance-test dwe_lane.eco-cones dwe_top.eco-cones

dwe_lane.eco: $(ECO_FROZEN)/dwe_lane/6_final.odb $(ECO_BUILD)/dwe_lane/1_synth.v
	$(MAKE) $(ECO_FLOW) $(ECO_BUILD)/dwe_lane/6_final.gds $(ECO_BUILD)/dwe_lane/reports/6_final.png dwe_lane.views \
	  $(ECO_BUILD)/dwe_lane/reports/eco_disturbance.txt

dwe_top.eco: dwe_lane.eco $(ECO_FROZEN)/dwe_top/6_final.odb $(ECO_BUILD)/dwe_top/1_synth.v $(ECO_BUILD)/dwe_setup/.linked
	$(MAKE) $(ECO_FLOW) FLOW_VIEWS="$(ECO_LANE_VIEWS) $(addprefix $(ECO_FROZEN)/dwe_setup/,$(filter %.lef %.lib,$(ECO_SETUP_VIEWS)))" \
	  FLOW_LEFS_dwe_top="$(ECO_BUILD)/dwe_lane/dwe_lane.lef $(ECO_FROZEN)/dwe_setup/dwe_setup.lef" \
	  FLOW_GDS_dwe_top="$(ECO_BUILD)/dwe_lane/6_final.gds $(ECO_FROZEN)/dwe_setup/6_final.gds" \
	  $(ECO_BUILD)/dwe_top/6_final.gds $(ECO_BUILD)/dwe_top/reports/6_final.png \
	  $(ECO_BUILD)/dwe_top/reports/eco_disturbance.txt

eco-layout: dwe_lane.eco dwe_top.eco

# DISTURBANCE CHECK ON A BAD INPUT
# Copies of the frozen lane with 300 and with 301 cells moved by one site.
# The first must pass and the second fail, on cells moved alone.
ECO_TEST := $(ECO_BUILD)/disturbance_test

eco-disturbance-test: $(ECO_FROZEN)/dwe_lane/6_final.odb
	@mkdir -p $(ECO_TEST)
	for count in 300 301; do \
	  DB=$< OUT=$(ECO_TEST)/moved_$$count.odb COUNT=$$count $(OPENROAD) -exit -no_splash \
	    tests/cases/eco_disturbance_moved.tcl > $(ECO_TEST)/moved_$$count.log 2>&1 || exit 1; \
	done
	FROZEN_DB=$< ECO_DB=$(ECO_TEST)/moved_300.odb ECO_LIMIT=$(ECO_LIMIT) $(OPENROAD) -exit -no_splash \
	  scripts/eco_disturbance.tcl > $(ECO_TEST)/check_300.log 2>&1 \
	  || { cat $(ECO_TEST)/check_300.log; echo "FAIL eco-disturbance-test: 300 moved cells failed"; exit 1; }
	FROZEN_DB=$< ECO_DB=$(ECO_TEST)/moved_301.odb ECO_LIMIT=$(ECO_LIMIT) $(OPENROAD) -exit -no_splash \
	  scripts/eco_disturbance.tcl > $(ECO_TEST)/check_301.log 2>&1; \
	status=$$?; \
	cat $(ECO_TEST)/check_301.log; \
	test $$status -eq 1 || { echo "FAIL eco-disturbance-test: 301 moved cells gave exit status $$status"; exit 1; }
	grep -q '^cells moved *301$$' $(ECO_TEST)/check_301.log
	grep -q '^FAIL 301 cells added or moved' $(ECO_TEST)/check_301.log
	@echo "PASS eco-disturbance-test: 300 moved cells pass and 301 fail"
