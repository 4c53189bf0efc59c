# ECO REVISION
# The frozen RTL is copied and patched, so that rtl/ still builds the base
# revision. A patch that needs an offset or fuzz, or leaves a reject, stops
# the build.
ECO_BUILD    ?= build/eco
ECO_RTL      := $(ECO_BUILD)/rtl
ECO_PATCHES  ?= eco/eco_a.patch eco/eco_b.patch
ECO_THREADS  ?= 4
ECO_SECONDS  ?= 120
ECO_PERIOD   ?= 0.943

.PHONY: eco-rtl eco-cases eco-bench eco-dispatch eco-held-lane eco-test eco-check
.NOTPARALLEL: eco-bench eco-dispatch eco-held-lane eco-test eco-check

eco-rtl: $(ECO_RTL)/.patched

$(ECO_RTL)/.patched: $(wildcard rtl/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_BUILD) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	    < $$patch_file > $(ECO_BUILD)/patch.log 2>&1; \
	  status=$$?; \
	  cat $(ECO_BUILD)/patch.log; \
	  if [ $$status -ne 0 ] || grep -qv '^patching file ' $(ECO_BUILD)/patch.log; then \
	    echo "FAIL eco-rtl: $$patch_file does not apply cleanly"; \
	    rm -rf $(ECO_RTL); \
	    exit 1; \
	  fi; \
	done
	touch $@

# EXPECTED FRAMES
# The benches read tests/cases/ from where they run, so the ECO runs start in
# a folder of their own that holds the ECO model's frames.
ECO_ROOT := $(ECO_BUILD)/root

# The cases with a generator of their own are made again with the ECO model.
ECO_OWN_CASES := coarse corner direction_norm

$(ECO_ROOT)/.cases: model/dwe_model.py model/make_cases.py tests/cases/frame_case.py \
    $(foreach case,$(ECO_OWN_CASES),tests/cases/$(case)/make_case.py)
	rm -rf $(ECO_ROOT)
	mkdir -p $(ECO_ROOT)
	python3 model/make_cases.py --eco --out $(ECO_ROOT)/tests/cases > $(ECO_BUILD)/cases.log
	for case in $(ECO_OWN_CASES); do \
	  python3 tests/cases/$$case/make_case.py --eco --out $(ECO_ROOT)/tests/cases >> $(ECO_BUILD)/cases.log || exit 1; \
	done
	touch $@

eco-cases: $(ECO_ROOT)/.cases

# BENCH BUILDS
eco_design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')

ECO_BASE_FILES  := $(call eco_design_list,["files"])
ECO_FILES       := $(patsubst rtl/%,$(ECO_RTL)/%,$(ECO_BASE_FILES))
ECO_BENCH_FILES := $(call eco_design_list,["bench"]["files"])
ECO_MODELS      := tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
ECO_PARTNERS    := $(filter-out tb/dwe_tb.sv,$(ECO_BENCH_FILES))

# The plusargs of one run are joined by commas.
ECO_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')

# eco_verilator_build(folder, top, files)
define eco_verilator_build
	mkdir -p $(1)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j $(ECO_THREADS) \
	  --top-module $(2) --Mdir $(1)/obj $(3) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

# A run passes when its last line before the simulator's report is BENCH PASS
# and nothing failed on the way. The shell variables run (plusargs joined by
# commas) and log name it.
# eco_bench_run(binary, folder to run in, extra plusargs)
define eco_bench_run
	( cd $(2) && exec timeout $(ECO_SECONDS) $(abspath $(1)) $$(echo $$run | tr ',' ' ') $(3) \
	  +period_ns=$(ECO_PERIOD) ) > $$log 2>&1; \
	status=$$?; \
	grep -E '^FIGURE|^BENCH' $$log; \
	if [ $$status -ne 0 ] || grep -q -e 'BENCH FAIL' -e '%Error' $$log \
	  || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "FAIL $$run $(3): exit status $$status, see $$log"; false; \
	fi
endef

eco_log_name = $$(echo $$run | tr -d '+' | tr ',=' '__').log

ECO_TB_WORK        := $(ECO_BUILD)/top_bench
ECO_TB_BINARY      := $(ECO_TB_WORK)/obj/Vdwe_eco_tb
ECO_HELD_BASE      := $(ECO_BUILD)/held_lane_base
ECO_HELD_ECO       := $(ECO_BUILD)/held_lane_eco
ECO_DISPATCH_FILES := rtl/dwe_pkg.sv rtl/dwe_clock_gate.sv rtl/dwe_dispatch.sv rtl/dwe_dispatch_select.sv
ECO_DISPATCH_BENCH := tb/models/ICGx1_ASAP7_75t_R.sv tb/eco/dwe_dispatch_tb.sv

$(ECO_TB_BINARY): $(ECO_RTL)/.patched $(ECO_BENCH_FILES) $(ECO_MODELS) tb/eco/dwe_eco_tb.sv
	$(call eco_verilator_build,$(ECO_TB_WORK),dwe_eco_tb,$(ECO_FILES) $(ECO_MODELS) $(ECO_BENCH_FILES) tb/eco/dwe_eco_tb.sv)

$(ECO_HELD_BASE)/obj/Vdwe_held_lane_tb: $(ECO_BASE_FILES) $(ECO_PARTNERS) $(ECO_MODELS) tb/eco/dwe_held_lane_tb.sv
	$(call eco_verilator_build,$(ECO_HELD_BASE),dwe_held_lane_tb,$(ECO_BASE_FILES) $(ECO_MODELS) $(ECO_PARTNERS) tb/eco/dwe_held_lane_tb.sv)

$(ECO_HELD_ECO)/obj/Vdwe_held_lane_tb: $(ECO_RTL)/.patched $(ECO_PARTNERS) $(ECO_MODELS) tb/eco/dwe_held_lane_tb.sv
	$(call eco_verilator_build,$(ECO_HELD_ECO),dwe_held_lane_tb,$(ECO_FILES) $(ECO_MODELS) $(ECO_PARTNERS) tb/eco/dwe_held_lane_tb.sv)

$(ECO_BUILD)/dispatch_base/obj/Vdwe_dispatch_tb: $(ECO_DISPATCH_FILES) $(ECO_DISPATCH_BENCH)
	$(call eco_verilator_build,$(ECO_BUILD)/dispatch_base,dwe_dispatch_tb,$(ECO_DISPATCH_FILES) $(ECO_DISPATCH_BENCH))

$(ECO_BUILD)/dispatch_eco/obj/Vdwe_dispatch_tb: $(ECO_RTL)/.patched $(ECO_DISPATCH_BENCH)
	$(call eco_verilator_build,$(ECO_BUILD)/dispatch_eco,dwe_dispatch_tb,$(patsubst rtl/%,$(ECO_RTL)/%,$(ECO_DISPATCH_FILES)) $(ECO_DISPATCH_BENCH))

# TOP BENCH ON THE ECO REVISION
# Every run of design.json, on the patched RTL against the ECO model's frames.
eco-bench: $(ECO_TB_BINARY) $(ECO_ROOT)/.cases
	@failed=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  log=$(abspath $(ECO_TB_WORK))/$(eco_log_name); \
	  echo "run $$run"; \
	  { $(call eco_bench_run,$(ECO_TB_BINARY),$(ECO_ROOT),); } || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "FAIL eco-bench: $$failed runs failed"; exit 1; }
	@echo "PASS eco-bench: every run of the top bench on the ECO revision"

# DISPATCHER BENCH
# Lane 2 full at frame starts, and random credits with one slow lane, on each
# revision against its own lane rule.
ECO_DISPATCH_RUNS := +test=frame_start_full +test=random,+seed=1 +test=random,+seed=2 +test=random,+seed=3

eco-dispatch: $(ECO_BUILD)/dispatch_base/obj/Vdwe_dispatch_tb $(ECO_BUILD)/dispatch_eco/obj/Vdwe_dispatch_tb
	@failed=0; \
	for run in $(ECO_DISPATCH_RUNS); do \
	  echo "base $$run"; \
	  log=$(abspath $(ECO_BUILD))/dispatch_base/$(eco_log_name); \
	  { $(call eco_bench_run,$(ECO_BUILD)/dispatch_base/obj/Vdwe_dispatch_tb,.,); } || failed=$$((failed + 1)); \
	  echo "ECO $$run"; \
	  log=$(abspath $(ECO_BUILD))/dispatch_eco/$(eco_log_name); \
	  { $(call eco_bench_run,$(ECO_BUILD)/dispatch_eco/obj/Vdwe_dispatch_tb,.,+eco); } || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "FAIL eco-dispatch: $$failed runs failed"; exit 1; }
	@echo "PASS eco-dispatch"

# HELD LANE
# Every fill of lane 1 comes late while the other lanes go on, once on each
# revision. The ECO dispatcher must deliver more pixels per cycle.
ECO_HELD_RUN ?= +case=misses,+lane=1,+hold=150,+latency=24

eco-held-lane: $(ECO_HELD_BASE)/obj/Vdwe_held_lane_tb $(ECO_HELD_ECO)/obj/Vdwe_held_lane_tb $(ECO_ROOT)/.cases
	@run=$(ECO_HELD_RUN); \
	echo "base revision"; \
	log=$(abspath $(ECO_HELD_BASE))/held_lane.log; \
	$(call eco_bench_run,$(ECO_HELD_BASE)/obj/Vdwe_held_lane_tb,.,) || exit 1; \
	echo "ECO revision"; \
	log=$(abspath $(ECO_HELD_ECO))/held_lane.log; \
	$(call eco_bench_run,$(ECO_HELD_ECO)/obj/Vdwe_held_lane_tb,$(ECO_ROOT),+eco) || exit 1; \
	base=$$(awk '/^FIGURE held_lane_pixels_per_kcycle/ {print $$3}' $(ECO_HELD_BASE)/held_lane.log); \
	eco=$$(awk '/^FIGURE held_lane_pixels_per_kcycle/ {print $$3}' $(ECO_HELD_ECO)/held_lane.log); \
	echo "held lane: base $$base, ECO $$eco pixels per kcycle"; \
	test -n "$$base" && test -n "$$eco" && test $$eco -gt $$base \
	  || { echo "FAIL eco-held-lane: the ECO revision is not faster"; exit 1; }

# CHECKS OF THE CHECKS
# A hunk moved by two lines and a hunk whose context is gone must both stop
# eco-rtl. The base RTL against the ECO frames must fail on the rounded
# pixels, the base dispatcher must fail under the ECO lane rule, and the top
# bench must fail on requests when the turn stays on the chosen lane.
ECO_SPOILED   := $(ECO_BUILD)/spoiled
ECO_TURN_RTL  := $(ECO_SPOILED)/turn/rtl
ECO_TURN_TB   := $(ECO_SPOILED)/turn/obj/Vdwe_eco_tb

$(ECO_TURN_TB): $(ECO_RTL)/.patched $(ECO_BENCH_FILES) $(ECO_MODELS) tb/eco/dwe_eco_tb.sv
	rm -rf $(ECO_TURN_RTL)
	mkdir -p $(ECO_SPOILED)/turn
	cp -r $(ECO_RTL) $(ECO_TURN_RTL)
	sed -i "s/pointer <= lane + 2'd1;/pointer <= lane;/" $(ECO_TURN_RTL)/dwe_dispatch_select.sv
	grep -q 'pointer <= lane;' $(ECO_TURN_RTL)/dwe_dispatch_select.sv
	$(call eco_verilator_build,$(ECO_SPOILED)/turn,dwe_eco_tb,$(patsubst $(ECO_RTL)/%,$(ECO_TURN_RTL)/%,$(ECO_FILES)) $(ECO_MODELS) $(ECO_BENCH_FILES) tb/eco/dwe_eco_tb.sv)

eco-test: $(ECO_HELD_BASE)/obj/Vdwe_held_lane_tb $(ECO_BUILD)/dispatch_base/obj/Vdwe_dispatch_tb $(ECO_TURN_TB) $(ECO_ROOT)/.cases
	@mkdir -p $(ECO_SPOILED)
	@sed '3s/^@@ -12,15 +12,24 @@/@@ -14,15 +14,24 @@/' eco/eco_b.patch > $(ECO_SPOILED)/moved.patch
	@sed 's/^ \(  logic \[1:0\] pointer;\)/ \1 \/\/ turn/' eco/eco_b.patch > $(ECO_SPOILED)/context.patch
	@for spoil in moved context; do \
	  if $(MAKE) --no-print-directory -f eco/eco.mk eco-rtl ECO_BUILD=$(ECO_SPOILED)/$$spoil \
	    ECO_PATCHES=$(ECO_SPOILED)/$$spoil.patch > $(ECO_SPOILED)/$$spoil.log 2>&1; then \
	    echo "FAIL eco-test: the $$spoil patch was applied"; exit 1; \
	  fi; \
	  grep -q 'does not apply cleanly' $(ECO_SPOILED)/$$spoil.log || exit 1; \
	done
	@cd $(ECO_ROOT) && timeout $(ECO_SECONDS) $(abspath $(ECO_HELD_BASE))/obj/Vdwe_held_lane_tb \
	  +case=hit +hold=0 +eco > $(abspath $(ECO_BUILD))/test_rounding.log 2>&1; \
	grep -q 'BENCH FAIL frame 0 (parity 1) beat' $(abspath $(ECO_BUILD))/test_rounding.log \
	  || { echo "FAIL eco-test: the base RTL passed against the ECO frames"; exit 1; }
	@timeout $(ECO_SECONDS) $(ECO_BUILD)/dispatch_base/obj/Vdwe_dispatch_tb +test=frame_start_full +eco \
	  > $(ECO_BUILD)/test_lane_rule.log 2>&1; \
	grep -q 'no footprint sent, although lane' $(ECO_BUILD)/test_lane_rule.log \
	  || { echo "FAIL eco-test: the base dispatcher passed under the ECO rule"; exit 1; }
	@cd $(ECO_ROOT) && timeout $(ECO_SECONDS) $(abspath $(ECO_TURN_TB)) +test=misses \
	  > $(abspath $(ECO_BUILD))/test_turn.log 2>&1; \
	grep -q 'BENCH FAIL lane 3 frame 0 request 0' $(abspath $(ECO_BUILD))/test_turn.log \
	  || { echo "FAIL eco-test: the top bench passed with the turn left on the chosen lane"; exit 1; }
	@echo "PASS eco-test: the spoiled patches stop, the base RTL fails on the rounding and the lane rule, and the turn left on the chosen lane fails on requests"

eco-check: eco-bench eco-dispatch eco-held-lane eco-test
