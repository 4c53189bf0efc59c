FLOW_BUILD   ?= build
FLOW_SDC     ?= constraints
FLOW_SCAN    ?= flow/scan
FLOW_THREADS := 4
ROUTE_THREADS ?= 7
PYTHON_EXE   ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad

FLOW_COMMON     := flow/common/platform.tcl flow/common/procs.tcl
FLOW_PARTITIONS := dwe_lane dwe_setup
FLOW_LEVELS     := $(FLOW_PARTITIONS) dwe_top

# Every stage runs in a session of its own, with its log and its time.
# Arguments: script, level, environment.
define run_openroad
	@mkdir -p $(FLOW_BUILD)/$(2)/logs $(FLOW_BUILD)/$(2)/reports
	BUILD_DIR=$(FLOW_BUILD) SDC_DIR=$(FLOW_SDC) SCAN_DIR=$(FLOW_SCAN) $(3) \
	/usr/bin/time -f "$(notdir $@) %e s" -o $(FLOW_BUILD)/$(2)/reports/$(notdir $@).time \
	$(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/$(2)/logs/$(notdir $@).log $(1)
endef

# INPUT STAMPS
# A stamp holds the hashes of what a stage reads and is rewritten only when
# one of them changes. Stages depend on stamps, never on the dates of
# sources, so a fresh checkout of the same content redoes nothing.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

define level_stamps
$(call stamp,$(FLOW_BUILD)/$(1)/2_floorplan.sha256,$(2) $(FLOW_SDC)/$(1).func.sdc \
  $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl)
$(call stamp,$(FLOW_BUILD)/$(1)/3_place.sha256,$(FLOW_BUILD)/$(1)/2_floorplan.sha256 \
  $(FLOW_SDC)/$(1).func.sdc $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/place.tcl \
  $(FLOW_SCAN)/scan_replace.tcl $(FLOW_SCAN)/scan_stitch.tcl)
$(call stamp,$(FLOW_BUILD)/$(1)/4_clock.sha256,$(FLOW_BUILD)/$(1)/3_place.sha256 \
  flow/$(1)/clock.tcl flow/common/clock_procs.tcl)
$(call stamp,$(FLOW_BUILD)/$(1)/5_route.sha256,$(FLOW_BUILD)/$(1)/4_clock.sha256 flow/common/route.tcl \
  $(wildcard flow/$(1)/route_options.tcl))
$(call stamp,$(FLOW_BUILD)/$(1)/5_3_eco.sha256,$(FLOW_BUILD)/$(1)/5_route.sha256 flow/common/eco_extract.tcl flow/common/eco.tcl \
  flow/common/sliver_pins.tcl $(wildcard flow/$(1)/eco_options.tcl))
$(call stamp,$(FLOW_BUILD)/$(1)/6_final.sha256,$(FLOW_BUILD)/$(1)/5_3_eco.sha256 flow/common/final.tcl)
$(call stamp,$(FLOW_BUILD)/$(1)/image.sha256,$(FLOW_BUILD)/$(1)/3_place.sha256 flow/common/image.tcl)
$(call stamp,$(FLOW_BUILD)/$(1)/report.sha256,$(FLOW_BUILD)/$(1)/3_place.sha256 flow/common/report.tcl)
endef

# The top's floorplan reads the partitions' views.
FLOW_VIEWS := $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/$(level).lef \
  $(foreach corner,slow typical fast,$(FLOW_BUILD)/$(level)/$(level)_$(corner).lib))

$(eval $(call level_stamps,dwe_lane,$(FLOW_BUILD)/dwe_lane/1_synth.v))
$(eval $(call level_stamps,dwe_setup,$(FLOW_BUILD)/dwe_setup/1_synth.v))
$(eval $(call level_stamps,dwe_top,$(FLOW_BUILD)/dwe_top/1_synth.v $(FLOW_VIEWS)))

# FLOORPLAN AND PLACEMENT
$(FLOW_BUILD)/%/2_floorplan.odb: $(FLOW_BUILD)/%/2_floorplan.sha256
	$(call run_openroad,flow/$*/floorplan.tcl,$*)

$(FLOW_BUILD)/%/3_1_global.odb: $(FLOW_BUILD)/%/3_place.sha256 $(FLOW_BUILD)/%/2_floorplan.odb
	$(call run_openroad,flow/$*/place.tcl,$*,PLACE_STEP=global)

$(FLOW_BUILD)/%/3_place.odb: $(FLOW_BUILD)/%/3_place.sha256 $(FLOW_BUILD)/%/3_1_global.odb
	$(call run_openroad,flow/$*/place.tcl,$*,PLACE_STEP=detail)

$(FLOW_BUILD)/%/reports/3_place_summary.rpt: $(FLOW_BUILD)/%/report.sha256 $(FLOW_BUILD)/%/3_place.odb
	$(call run_openroad,flow/common/report.tcl,$*,DESIGN=$*)

$(FLOW_BUILD)/%/reports/3_place.png: $(FLOW_BUILD)/%/image.sha256 $(FLOW_BUILD)/%/3_place.odb
	$(call run_openroad,flow/common/image.tcl,$*,IMAGE_DB=$(FLOW_BUILD)/$*/3_place.odb IMAGE_PNG=$@)

# CLOCK TREE, ROUTING AND FILL
$(FLOW_BUILD)/%/4_clock.odb: $(FLOW_BUILD)/%/4_clock.sha256 $(FLOW_BUILD)/%/3_place.odb
	$(call run_openroad,flow/$*/clock.tcl,$*)

$(FLOW_BUILD)/%/5_1_global.odb: $(FLOW_BUILD)/%/5_route.sha256 $(FLOW_BUILD)/%/4_clock.odb
	$(call run_openroad,flow/common/route.tcl,$*,DESIGN=$* ROUTE_STEP=global ROUTE_THREADS=$(ROUTE_THREADS))

$(FLOW_BUILD)/%/5_2_route.odb: $(FLOW_BUILD)/%/5_route.sha256 $(FLOW_BUILD)/%/5_1_global.odb
	$(call run_openroad,flow/common/route.tcl,$*,DESIGN=$* ROUTE_STEP=detail ROUTE_THREADS=$(ROUTE_THREADS))

# The last misses are mended on the routed database, timed on its extracted
# parasitics: buffers at unbuffered input ports, slew, setup and hold repair,
# and nets with router markers.
$(FLOW_BUILD)/%/5_3_eco_input.spef: $(FLOW_BUILD)/%/5_3_eco.sha256 $(FLOW_BUILD)/%/5_2_route.odb
	$(call run_openroad,flow/common/eco_extract.tcl,$*,DESIGN=$*)

$(FLOW_BUILD)/%/5_3_eco.odb: $(FLOW_BUILD)/%/5_3_eco.sha256 $(FLOW_BUILD)/%/5_2_route.odb $(FLOW_BUILD)/%/5_3_eco_input.spef
	$(call run_openroad,flow/common/eco.tcl,$*,DESIGN=$* ROUTE_THREADS=$(ROUTE_THREADS))

# (The functional ECO's make, FLOW_FUNCTIONAL_ECO = 1, has rules of its own
# for these databases: flow/eco/eco_flow.mk.)
ifneq ($(FLOW_FUNCTIONAL_ECO),1)
# The top runs the stage in rounds (flow/common/eco.tcl, ROUNDS): the
# first routes every net again once it has changed any, which moves the clock
# wires and takes back hold (T12); the second repairs on the first's
# extracted routes and keeps every wire that it does not change.
$(FLOW_BUILD)/dwe_top/5_3_eco_1.odb: $(FLOW_BUILD)/dwe_top/5_3_eco.sha256 $(FLOW_BUILD)/dwe_top/5_2_route.odb \
    $(FLOW_BUILD)/dwe_top/5_3_eco_input.spef
	$(call run_openroad,flow/common/eco.tcl,dwe_top,DESIGN=dwe_top ROUTE_THREADS=$(ROUTE_THREADS) ECO_OUTPUT=5_3_eco_1)

$(FLOW_BUILD)/dwe_top/5_3_eco_2.odb: $(FLOW_BUILD)/dwe_top/5_3_eco.sha256 $(FLOW_BUILD)/dwe_top/5_3_eco_1.odb
	$(call run_openroad,flow/common/eco.tcl,dwe_top,DESIGN=dwe_top ROUTE_THREADS=$(ROUTE_THREADS) ECO_ROUND=2 \
	  ECO_INPUT=5_3_eco_1 ECO_INPUT_SPEF=5_3_eco_1_output ECO_OUTPUT=5_3_eco_2)

# A third round sizes drivers to 300 ps, under the 320 ps limit, since the
# second round's route put one spine wire's slew 6.9 ps over it (T13).
$(FLOW_BUILD)/dwe_top/5_3_eco.odb: $(FLOW_BUILD)/dwe_top/5_3_eco.sha256 $(FLOW_BUILD)/dwe_top/5_3_eco_2.odb
	$(call run_openroad,flow/common/eco.tcl,dwe_top,DESIGN=dwe_top ROUTE_THREADS=$(ROUTE_THREADS) ECO_ROUND=3 \
	  ECO_INPUT=5_3_eco_2 ECO_INPUT_SPEF=5_3_eco_2_output ECO_OUTPUT=5_3_eco ECO_MAX_SLEW_PS=300)
endif

$(FLOW_BUILD)/%/6_final.odb $(FLOW_BUILD)/%/6_final.def $(FLOW_BUILD)/%/6_final.v $(FLOW_BUILD)/%/6_final.spef &: $(FLOW_BUILD)/%/6_final.sha256 \
    $(FLOW_BUILD)/%/5_3_eco.odb
	$(call run_openroad,flow/common/final.tcl,$*,DESIGN=$*)

# GDS
# KLayout reads the DEF with the LEFs named in a run-time copy of the kit's
# technology file, and replaces each cell by its drawn layout. The SRAM
# macros have no layout of their own.
FLOW_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FLOW_CELL_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
FLOW_LEFS_dwe_top := $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/$(level).lef)
FLOW_GDS_dwe_top := $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/6_final.gds)

$(FLOW_BUILD)/%/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_CELL_LEFS) $(FLOW_LEFS_$*) --reference-dir $(@D)

.SECONDEXPANSION:
$(FLOW_BUILD)/%/6_final.gds: $(FLOW_BUILD)/%/6_final.def $(FLOW_BUILD)/%/klayout.lyt $$(FLOW_GDS_$$*)
	GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "6_final.gds %e s" -o $(FLOW_BUILD)/$*/reports/6_final.gds.time \
	klayout -zz -rd design_name=$* -rd in_def=$< -rd in_files="$(FLOW_CELL_GDS) $(FLOW_GDS_$*)" \
	  -rd seal_file= -rd out_file=$(basename $@).tmp.gds -rd tech_file=$(FLOW_BUILD)/$*/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/$*/logs/6_final.gds.log 2>&1
	mv $(basename $@).tmp.gds $@

$(FLOW_BUILD)/%/reports/6_final.png: $(FLOW_BUILD)/%/image.sha256 $(FLOW_BUILD)/%/6_final.odb
	$(call run_openroad,flow/common/image.tcl,$*,IMAGE_DB=$(FLOW_BUILD)/$*/6_final.odb IMAGE_PNG=$@)

# PARTITION VIEWS
# One corner a session, or the fast view takes the slow clock-to-output.
define partition_views
$(call stamp,$(FLOW_BUILD)/$(1)/views.sha256,$(FLOW_BUILD)/$(1)/6_final.sha256 \
  $(FLOW_SDC)/$(1).func.sdc $(FLOW_COMMON) flow/common/abstract.tcl)

$(FLOW_BUILD)/$(1)/$(1).lef $(FLOW_BUILD)/$(1)/$(1)_slow.lib &: $(FLOW_BUILD)/$(1)/views.sha256 \
    $(FLOW_BUILD)/$(1)/6_final.odb
	$$(call run_openroad,flow/common/abstract.tcl,$(1),DESIGN=$(1) CORNER=ss)

$(FLOW_BUILD)/$(1)/$(1)_typical.lib: $(FLOW_BUILD)/$(1)/views.sha256 $(FLOW_BUILD)/$(1)/6_final.odb
	$$(call run_openroad,flow/common/abstract.tcl,$(1),DESIGN=$(1) CORNER=tt)

$(FLOW_BUILD)/$(1)/$(1)_fast.lib: $(FLOW_BUILD)/$(1)/views.sha256 $(FLOW_BUILD)/$(1)/6_final.odb
	$$(call run_openroad,flow/common/abstract.tcl,$(1),DESIGN=$(1) CORNER=ff)

$(1).views: $(FLOW_BUILD)/$(1)/$(1).lef $(foreach corner,slow typical fast,$(FLOW_BUILD)/$(1)/$(1)_$(corner).lib)
endef
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call partition_views,$(level))))

# LEVEL TARGETS
# LEVEL.global stops after global placement and the scan stitch, as CI does.
# LEVEL.place builds the placed database, its reports and its picture, and
# LEVEL.check holds them to the floorplan and scan targets.
.PHONY: place check_floorplan check-floorplan $(addsuffix .views,$(FLOW_PARTITIONS)) $(addsuffix .global,$(FLOW_LEVELS)) $(addsuffix .place,$(FLOW_LEVELS)) \
  $(addsuffix .check,$(FLOW_LEVELS)) $(addsuffix .final,$(FLOW_LEVELS))
$(addsuffix .global,$(FLOW_LEVELS)): %.global: $(FLOW_BUILD)/%/3_1_global.odb

$(addsuffix .place,$(FLOW_LEVELS)): %.place: $(FLOW_BUILD)/%/3_place.odb \
  $(FLOW_BUILD)/%/reports/3_place_summary.rpt $(FLOW_BUILD)/%/reports/3_place.png

$(addsuffix .final,$(FLOW_LEVELS)): %.final: $(FLOW_BUILD)/%/6_final.odb $(FLOW_BUILD)/%/6_final.gds \
  $(FLOW_BUILD)/%/reports/6_final.png

$(addsuffix .check,$(FLOW_LEVELS)): %.check: %.place
	BUILD_DIR=$(FLOW_BUILD) DESIGN=$* $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) \
	  scripts/check_floorplan.tcl

place: $(addsuffix .place,$(FLOW_LEVELS))
check_floorplan: $(addsuffix .check,$(FLOW_LEVELS))

# CI places only the lane, so its floorplan check is the lane's.
check-floorplan: dwe_lane.check

# A stage that fails after writing its database must not leave it behind
# looking current. Databases are kept, although pattern rules make them.
.DELETE_ON_ERROR:
.SECONDARY: $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/2_floorplan.odb \
  $(FLOW_BUILD)/$(level)/3_1_global.odb $(FLOW_BUILD)/$(level)/3_place.odb \
  $(FLOW_BUILD)/$(level)/4_clock.odb $(FLOW_BUILD)/$(level)/5_1_global.odb $(FLOW_BUILD)/$(level)/5_2_route.odb $(FLOW_BUILD)/$(level)/5_3_eco_input.spef $(FLOW_BUILD)/$(level)/5_3_eco.odb $(FLOW_BUILD)/dwe_top/5_3_eco_1.odb $(FLOW_BUILD)/dwe_top/5_3_eco_2.odb \
  $(foreach name,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds klayout.lyt,$(FLOW_BUILD)/$(level)/$(name)))

.PHONY: FORCE
FORCE:

# IR FEED POINTS
# The top's feed points follow its M9 straps, so they are written again
# whenever the floorplan moves them, and the file is committed.
.PHONY: power-sources
power-sources: $(FLOW_BUILD)/dwe_top/2_floorplan.odb
	DB=$< OUT=signoff/dwe_top.power.toml $(OPENROAD) -exit -no_splash scripts/make_power_sources.tcl

# ROUTED PICTURE
$(FLOW_BUILD)/%/reports/6_final_gds.png: $(FLOW_BUILD)/%/6_final.gds flow/common/gds_image.py
	klayout -zz -rd gds=$< -rd png=$@ -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -r flow/common/gds_image.py

# LAYOUT PICTURES
# The pictures in doc/images, drawn from each level's placed and routed
# databases, the top's with its partitions' own layouts inside them. They
# are committed, so make images runs by hand and not in sign-off or CI.
IMAGE_STAGES := routed placed
IMAGE_DATABASE_routed := 6_final.def
IMAGE_DATABASE_placed := 3_place.odb
IMAGE_METALS_dwe_lane := M2-M6
IMAGE_METALS_dwe_setup := M2-M5
IMAGE_METALS_dwe_top := M2-M7
IMAGE_PARTITIONS_dwe_top := $(FLOW_PARTITIONS)

# Arguments: level, stage.
define layout_image
doc/images/$(1)_$(2).png: doc/images/draw_layout.py $(FLOW_CELL_LEFS) $(FLOW_LEFS_$(1)) \
    $(foreach level,$(1) $(IMAGE_PARTITIONS_$(1)),$(FLOW_BUILD)/$(level)/$(IMAGE_DATABASE_$(2)))
	OPENROAD=$(OPENROAD) $(PYTHON_EXE) doc/images/draw_layout.py --def $(FLOW_BUILD)/$(1)/$(IMAGE_DATABASE_$(2)) \
	  $(foreach lef,$(FLOW_CELL_LEFS) $(FLOW_LEFS_$(1)),--lef $(lef)) \
	  $(foreach level,$(IMAGE_PARTITIONS_$(1)),--partition $(level)=$(FLOW_BUILD)/$(level)/$(IMAGE_DATABASE_$(2))) \
	  --metals $(IMAGE_METALS_$(1)) --stage $(2) --caption "$(1), $(2) ($(basename $(IMAGE_DATABASE_$(2))))" --png $$@
endef
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(IMAGE_STAGES),$(eval $(call layout_image,$(level),$(stage)))))

.PHONY: images
images: $(foreach level,$(FLOW_LEVELS),$(foreach stage,$(IMAGE_STAGES),doc/images/$(level)_$(stage).png))
