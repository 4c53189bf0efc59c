# HAND-OFF VIEWS
# Each revision's views are made from its own build folder into
# VIEWS_DIR/REVISION. Setup is the same in both revisions, so the ECO
# revision takes the base revision's setup and its sign-off run.
VIEWS_DIR       ?= build/views
VIEWS_REVISIONS := base eco
VIEWS_LEVELS    := dwe_lane dwe_setup dwe_top
VIEWS_MODES     := func shift
VIEWS_SIGNOFF   ?= build/signoff
STA             ?= sta

VIEWS_FROM_base ?= build
VIEWS_FROM_eco  ?= build/eco
VIEWS_FROM_base_dwe_lane  ?= $(VIEWS_FROM_base)
VIEWS_FROM_base_dwe_setup ?= $(VIEWS_FROM_base)
VIEWS_FROM_base_dwe_top   ?= $(VIEWS_FROM_base)
VIEWS_FROM_eco_dwe_lane   ?= $(VIEWS_FROM_eco)
VIEWS_FROM_eco_dwe_setup  ?= $(VIEWS_FROM_base)
VIEWS_FROM_eco_dwe_top    ?= $(VIEWS_FROM_eco)

VIEWS_SIGNOFF_base_dwe_lane  ?= $(VIEWS_SIGNOFF)/dwe_lane
VIEWS_SIGNOFF_base_dwe_setup ?= $(VIEWS_SIGNOFF)/dwe_setup
VIEWS_SIGNOFF_base_dwe_top   ?= $(VIEWS_SIGNOFF)/dwe_top
VIEWS_SIGNOFF_eco_dwe_lane   ?= $(VIEWS_SIGNOFF)/dwe_lane_eco
VIEWS_SIGNOFF_eco_dwe_setup  ?= $(VIEWS_SIGNOFF)/dwe_setup
VIEWS_SIGNOFF_eco_dwe_top    ?= $(VIEWS_SIGNOFF)/dwe_top_eco

# Inputs are named by absolute path. In this make the flow's patterns would
# otherwise take build/eco/LEVEL for a level of the base and rebuild it. A
# missing input is not remade here: its copy or session fails and names it.
views_input = $(abspath $(1))
views_present = $(wildcard $(call views_input,$(1)))

# views_need(paths)
define views_need
	@for path in $(foreach path,$(1),$(call views_input,$(path))); do \
	  test -s $$path || { echo "FAIL views: $$path is missing"; exit 1; }; \
	done
endef

# views_copy(source)
define views_copy
	$(call views_need,$(1))
	@mkdir -p $(@D)
	cp $(call views_input,$(1)) $@.tmp
	mv $@.tmp $@
endef

# RESOLVED SDC CHECK
# A handed-over SDC must source nothing and must read back alone in a fresh
# sta session, against the hand-off netlist and views beside it.
# views_sdc_check(sdc, level, views folder, log)
define views_sdc_check
	@! grep -nE '(^|[;[{])[[:space:]]*source[[:space:]]' $(1) || { echo "FAIL views: $(1) sources a file"; exit 1; }
	@VIEWS_SDC=$(1) VIEWS_LEVEL=$(2) VIEWS_FOLDER=$(3) $(STA) -no_splash -no_init -exit scripts/views_sdc_check.tcl \
	  > $(4) 2>&1 || { tail -n 5 $(4); echo "FAIL views: $(1) does not read back alone"; exit 1; }
	@grep '^PASS' $(4)
endef

# ABSTRACT NOTCH CHECK
# The top's abstract must leave the notch free on every layer and give the L
# as an OVERLAP shape, against the die area of the final DEF.
# views_abstract_check(lef, def, log)
define views_abstract_check
	@python3 scripts/check_abstract_notch.py $(1) $(2) > $(3) 2>&1 || { cat $(3); echo "FAIL views: $(1) is not the L abstract"; exit 1; }
	@grep '^PASS' $(3)
endef

VIEWS_CORNER_ss := slow
VIEWS_CORNER_tt := typical
VIEWS_CORNER_ff := fast
VIEWS_SPEF_slow    := SS
VIEWS_SPEF_typical := TT
VIEWS_SPEF_fast    := FF

# views_level(revision, level)
define views_level
views_from_$(1)_$(2) := $$(VIEWS_FROM_$(1)_$(2))
views_results_$(1)_$(2) := $$(VIEWS_FROM_$(1)_$(2))/$(2)
views_signoff_$(1)_$(2) := $$(VIEWS_SIGNOFF_$(1)_$(2))

views_files_$(1)_$(2) := $(VIEWS_DIR)/$(1)/$(2).gds $(VIEWS_DIR)/$(1)/$(2).v $(VIEWS_DIR)/$(1)/$(2).lef \
  $(foreach corner,slow typical fast,$(VIEWS_DIR)/$(1)/$(2)_$(corner).lib $(VIEWS_DIR)/$(1)/$(2)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/$(2).$(mode).sdc)

# LAYOUT, NETLIST AND PARASITICS
$(VIEWS_DIR)/$(1)/$(2).gds: $$(call views_present,$$(views_results_$(1)_$(2))/6_final.gds)
	$$(call views_copy,$$(views_results_$(1)_$(2))/6_final.gds)

$(VIEWS_DIR)/$(1)/$(2).v: $$(call views_present,$$(views_results_$(1)_$(2))/6_final.v)
	$$(call views_copy,$$(views_results_$(1)_$(2))/6_final.v)

$(foreach corner,slow typical fast,
$(VIEWS_DIR)/$(1)/$(2)_$(corner).spef: $$(call views_present,$$(views_signoff_$(1)_$(2))/parasitics/$(VIEWS_SPEF_$(corner)).spef)
	$$(call views_copy,$$(views_signoff_$(1)_$(2))/parasitics/$(VIEWS_SPEF_$(corner)).spef)
)

# RESOLVED SDC
views_sdc_inputs_$(1)_$(2) := $$(views_results_$(1)_$(2))/6_final.odb \
  $$(foreach corner,SS TT FF,$$(views_signoff_$(1)_$(2))/parasitics/$$(corner).spef)

$(foreach mode,$(VIEWS_MODES),
$(VIEWS_DIR)/$(1)/$(2).$(mode).sdc: $(FLOW_SDC)/$(2).$(mode).sdc scripts/views_sdc.tcl scripts/views_sdc_check.tcl \
    $(FLOW_COMMON) flow/$(2)/setup.tcl $(VIEWS_DIR)/$(1)/$(2).v $$(call views_present,$$(views_sdc_inputs_$(1)_$(2))) \
    $(if $(filter dwe_top,$(2)),$(VIEWS_DIR)/$(1)/dwe_lane_slow.lib $(VIEWS_DIR)/$(1)/dwe_setup_slow.lib)
	$$(call views_need,$$(views_sdc_inputs_$(1)_$(2)))
	@mkdir -p $(VIEWS_DIR)/$(1)/logs
	DESIGN=$(2) BUILD_DIR=$$(call views_input,$$(views_from_$(1)_$(2))) \
	SIGNOFF_DIR=$$(call views_input,$$(views_signoff_$(1)_$(2))) SDC=$(FLOW_SDC)/$(2).$(mode).sdc OUT=$$@.tmp \
	  $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) -log $(VIEWS_DIR)/$(1)/logs/$(2).$(mode).sdc.log \
	  scripts/views_sdc.tcl > /dev/null
	$$(call views_sdc_check,$$@.tmp,$(2),$(VIEWS_DIR)/$(1),$(VIEWS_DIR)/$(1)/logs/$(2).$(mode).sdc_check.log)
	mv $$@.tmp $$@
)
endef

# PARTITION ABSTRACTS
# The flow writes them beside each partition's layout for the top.
# views_partition(revision, level)
define views_partition
$(VIEWS_DIR)/$(1)/$(2).lef: $$(call views_present,$$(views_results_$(1)_$(2))/$(2).lef)
	$$(call views_copy,$$(views_results_$(1)_$(2))/$(2).lef)

$(foreach corner,slow typical fast,
$(VIEWS_DIR)/$(1)/$(2)_$(corner).lib: $$(call views_present,$$(views_results_$(1)_$(2))/$(2)_$(corner).lib)
	$$(call views_copy,$$(views_results_$(1)_$(2))/$(2)_$(corner).lib)
)
endef

# TOP ABSTRACT
# One corner a session, as for the partitions. The top's session reads the
# partitions' abstracts of its own revision.
# views_top(revision)
define views_top
views_top_inputs_$(1) := $$(views_results_$(1)_dwe_top)/6_final.odb $$(views_results_$(1)_dwe_top)/6_final.spef \
  $$(foreach level,dwe_lane dwe_setup,$$(foreach corner,slow typical fast,$$(views_from_$(1)_dwe_top)/$$(level)/$$(level)_$$(corner).lib))

$(VIEWS_DIR)/$(1)/dwe_top.lef $(VIEWS_DIR)/$(1)/dwe_top_slow.lib &: $$(call views_present,$$(views_top_inputs_$(1))) \
    $$(call views_present,$$(views_results_$(1)_dwe_top)/6_final.def) scripts/views_abstract.tcl \
    scripts/check_abstract_notch.py $(FLOW_SDC)/dwe_top.func.sdc $(FLOW_COMMON) flow/dwe_top/setup.tcl
	$$(call views_top_session,$(1),ss)
	$$(call views_abstract_check,$(VIEWS_DIR)/$(1)/dwe_top.lef,$$(call views_input,$$(views_results_$(1)_dwe_top)/6_final.def),$(VIEWS_DIR)/$(1)/logs/dwe_top.lef_check.log)

$(foreach corner,tt ff,
$(VIEWS_DIR)/$(1)/dwe_top_$(VIEWS_CORNER_$(corner)).lib: $$(call views_present,$$(views_top_inputs_$(1))) \
    scripts/views_abstract.tcl $(FLOW_SDC)/dwe_top.func.sdc $(FLOW_COMMON) flow/dwe_top/setup.tcl
	$$(call views_top_session,$(1),$(corner))
)
endef

# views_top_session(revision, corner)
define views_top_session
	$(call views_need,$(views_top_inputs_$(1)))
	@mkdir -p $(VIEWS_DIR)/$(1)/logs
	DESIGN=dwe_top CORNER=$(2) BUILD_DIR=$(call views_input,$(views_from_$(1)_dwe_top)) SDC_DIR=$(FLOW_SDC) \
	OUT_DIR=$(VIEWS_DIR)/$(1) \
	  $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) -log $(VIEWS_DIR)/$(1)/logs/dwe_top_$(VIEWS_CORNER_$(2)).lib.log \
	  scripts/views_abstract.tcl > /dev/null
endef

$(foreach revision,$(VIEWS_REVISIONS),$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(revision),$(level)))))
$(foreach revision,$(VIEWS_REVISIONS),$(foreach level,dwe_lane dwe_setup,$(eval $(call views_partition,$(revision),$(level)))))
$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_top,$(revision))))

# TARGETS
# views-REVISION-LEVEL makes one level's views, views-REVISION all of them.
VIEWS_TARGETS := $(foreach revision,$(VIEWS_REVISIONS),$(foreach level,$(VIEWS_LEVELS),views-$(revision)-$(level)))
.PHONY: $(addprefix views-,$(VIEWS_REVISIONS)) $(VIEWS_TARGETS) views-sdc-test abstract-check-test

$(foreach revision,$(VIEWS_REVISIONS),$(foreach level,$(VIEWS_LEVELS),\
  $(eval views-$(revision)-$(level): $(views_files_$(revision)_$(level)))))
$(foreach revision,$(VIEWS_REVISIONS),\
  $(eval views-$(revision): $(foreach level,$(VIEWS_LEVELS),views-$(revision)-$(level))))

# BAD INPUTS
# The committed SDC, which sources a file of this machine, and a resolved SDC
# whose first reference register is renamed. Both checks must fail, each for
# its own reason.
VIEWS_TEST       := $(VIEWS_DIR)/sdc_test
VIEWS_TEST_LEVEL ?= dwe_lane

views-sdc-test: $(VIEWS_DIR)/base/$(VIEWS_TEST_LEVEL).func.sdc
	@mkdir -p $(VIEWS_TEST)
	sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {no_such_register\/CLK}]/' $< \
	  > $(VIEWS_TEST)/renamed.sdc
	grep -q no_such_register $(VIEWS_TEST)/renamed.sdc
	for name in sourced renamed; do \
	  sdc=$(VIEWS_TEST)/$$name.sdc; \
	  test $$name = renamed || sdc=$(FLOW_SDC)/$(VIEWS_TEST_LEVEL).func.sdc; \
	  $(MAKE) --no-print-directory views-sdc-check VIEWS_CHECK_SDC=$$sdc \
	    VIEWS_CHECK_FOLDER=$(VIEWS_DIR)/base VIEWS_CHECK_LOG=$(VIEWS_TEST)/$$name.log > $(VIEWS_TEST)/$$name.out 2>&1; \
	  status=$$?; \
	  cat $(VIEWS_TEST)/$$name.out; \
	  test $$status -ne 0 || { echo "FAIL views-sdc-test: the $$name SDC passed"; exit 1; }; \
	done
	grep -q '$(VIEWS_TEST_LEVEL).func.sdc sources a file' $(VIEWS_TEST)/sourced.out
	grep -q "^Warning.*no_such_register/CLK' not found" $(VIEWS_TEST)/renamed.log
	@echo "PASS views-sdc-test: the sourcing SDC and the renamed register were refused"

# One SDC through the check alone.
.PHONY: views-sdc-check
views-sdc-check:
	$(call views_sdc_check,$(VIEWS_CHECK_SDC),$(VIEWS_TEST_LEVEL),$(VIEWS_CHECK_FOLDER),$(VIEWS_CHECK_LOG))

# Release 1.0's abstract of the top, which covers the notch on every layer
# and has no OVERLAP shape, the L abstract written from the same database,
# and that L abstract with one AHB-Lite pin 0.01 um into the notch. Only the
# L abstract may pass.
ABSTRACT_CASE := tests/cases/abstract_notch
ABSTRACT_TEST := $(VIEWS_DIR)/abstract_test

abstract-check-test:
	@mkdir -p $(ABSTRACT_TEST)
	sed 's/RECT  291.516 160.56 291.6 160.584 ;/RECT  291.516 160.56 291.61 160.584 ;/' $(ABSTRACT_CASE)/l_outline.lef \
	  > $(ABSTRACT_TEST)/pin_in_notch.lef
	! cmp -s $(ABSTRACT_CASE)/l_outline.lef $(ABSTRACT_TEST)/pin_in_notch.lef
	for name in bounding_box pin_in_notch; do \
	  lef=$(ABSTRACT_TEST)/$$name.lef; \
	  test $$name = pin_in_notch || lef=$(ABSTRACT_CASE)/$$name.lef; \
	  python3 scripts/check_abstract_notch.py $$lef $(ABSTRACT_CASE)/die_area.def > $(ABSTRACT_TEST)/$$name.log 2>&1; \
	  status=$$?; \
	  cat $(ABSTRACT_TEST)/$$name.log; \
	  test $$status -eq 1 || { echo "FAIL abstract-check-test: the $$name abstract gave exit status $$status"; exit 1; }; \
	done
	grep -q '^FAIL .*: OBS LAYER Pad RECT 0 0 449.28 224.64 .* reaches into the notch' $(ABSTRACT_TEST)/bounding_box.log
	grep -q '^FAIL .*: OBS has no LAYER OVERLAP outline' $(ABSTRACT_TEST)/bounding_box.log
	test "$$(grep -c '^FAIL' $(ABSTRACT_TEST)/bounding_box.log)" -eq 21
	grep -q '^FAIL .*: PIN ahb_haddr\[0\] LAYER M4 RECT .* reaches into the notch' $(ABSTRACT_TEST)/pin_in_notch.log
	test "$$(grep -c '^FAIL' $(ABSTRACT_TEST)/pin_in_notch.log)" -eq 1
	python3 scripts/check_abstract_notch.py $(ABSTRACT_CASE)/l_outline.lef $(ABSTRACT_CASE)/die_area.def
	@echo "PASS abstract-check-test: the bounding-box abstract and the pin in the notch were refused, and the L abstract passed"
