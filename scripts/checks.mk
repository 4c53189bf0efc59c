# GATE-LEVEL CHECKS
# Scan shift through every chain and a four-state reset, on the final netlist
# of each level. The top's run reads the partitions' netlists below it. Each
# check also has a test that spoils a lane netlist and expects it to fail.
CHECK_LEVELS   := dwe_lane dwe_setup dwe_top
CHECK_BUILD    ?= build
CHECK_WORK     ?= $(CHECK_BUILD)/gate_sim
SCAN_SIMULATOR ?= verilator
CHECK_CELLS    := $(CHECK_WORK)/cells/asap7_cells.v

GATE_NETLIST_dwe_lane  ?= $(CHECK_BUILD)/dwe_lane/6_final.v
GATE_NETLIST_dwe_setup ?= $(CHECK_BUILD)/dwe_setup/6_final.v
GATE_NETLIST_dwe_top   ?= $(CHECK_BUILD)/dwe_top/6_final.v
SCAN_CHAINS_dwe_lane   ?= $(CHECK_BUILD)/dwe_lane/scan_chains.txt
SCAN_CHAINS_dwe_setup  ?= $(CHECK_BUILD)/dwe_setup/scan_chains.txt
SCAN_CHAINS_dwe_top    ?= $(CHECK_BUILD)/dwe_top/scan_chains.txt

GATE_NETLISTS := $(foreach level,$(CHECK_LEVELS),-netlist $(level)=$(GATE_NETLIST_$(level)))
SCAN_CHAINS   := $(foreach level,$(CHECK_LEVELS),-chains $(level)=$(SCAN_CHAINS_$(level)))

SCAN_SHIFT_LEVELS := $(addprefix scan-shift-,$(CHECK_LEVELS))
RESET_LEVELS      := $(addprefix reset-four-state-,$(CHECK_LEVELS))

.PHONY: scan-shift reset-four-state scan-shift-test reset-four-state-test $(SCAN_SHIFT_LEVELS) \
  $(RESET_LEVELS) gate-sim-cells gate-sim-cells-test

# CELL MODELS
# One target writes the models that every gate-level check reads. It runs
# once a make, before any check, and writes them again when the generator
# changed or the file is empty or cut short.
$(eval $(call stamp,$(CHECK_WORK)/cells/inputs.sha256,scripts/gate_sim.tcl scripts/gate_sim_cells.tcl))

gate-sim-cells: $(CHECK_WORK)/cells/inputs.sha256
	tclsh scripts/gate_sim_cells.tcl $(CHECK_CELLS) $<

# An empty model file with a current date and the right inputs, as a killed
# run leaves it. The checks must refuse it and the target must write it again.
CELLS_TEST := $(CHECK_WORK)/cells_test

gate-sim-cells-test: $(CHECK_WORK)/cells/inputs.sha256
	rm -rf $(CELLS_TEST)
	mkdir -p $(CELLS_TEST)
	cp $< $(CELLS_TEST)/asap7_cells.v.inputs
	touch $(CELLS_TEST)/asap7_cells.v
	! tclsh scripts/reset_four_state.tcl dwe_lane -cells $(CELLS_TEST)/asap7_cells.v \
	  -work $(CELLS_TEST)/reset > $(CELLS_TEST)/empty.log 2>&1
	grep -q 'asap7_cells.v is missing or empty' $(CELLS_TEST)/empty.log
	tclsh scripts/gate_sim_cells.tcl $(CELLS_TEST)/asap7_cells.v $< | tee $(CELLS_TEST)/write.log
	grep -q '^cell models written' $(CELLS_TEST)/write.log
	grep -q '^module INVx1_ASAP7_75t_R' $(CELLS_TEST)/asap7_cells.v
	@echo "PASS gate-sim-cells-test: the empty models were refused and written again"

# Verilator builds on 4 threads, so the levels run one after the other.
.NOTPARALLEL: scan-shift reset-four-state scan-shift-test reset-four-state-test

# SCAN SHIFT
scan-shift: $(SCAN_SHIFT_LEVELS)

$(SCAN_SHIFT_LEVELS): scan-shift-%: gate-sim-cells
	tclsh scripts/scan_shift.tcl $* $(GATE_NETLISTS) $(SCAN_CHAINS) -simulator $(SCAN_SIMULATOR) -cells $(CHECK_CELLS) \
	  -work $(CHECK_WORK)/scan_shift/$*

# Three spoiled lanes: flops 100 and 300 of chain 0 trade SI, flop 500 of
# chain 1 takes SI from a constant, and one clock gate loses its scan enable.
# Each run must fail, the first two on their own chain alone.
SCAN_TEST := $(CHECK_WORK)/scan_shift_test

scan-shift-test: gate-sim-cells
	mkdir -p $(SCAN_TEST)
	for mode in swap tie gate; do \
	  tclsh tests/cases/scan_shift_broken_chain.tcl $$mode $(GATE_NETLIST_dwe_lane) \
	    $(SCAN_CHAINS_dwe_lane) $(SCAN_TEST)/$$mode.v || exit 1; \
	done
	for mode in swap tie gate; do \
	  tclsh scripts/scan_shift.tcl dwe_lane -netlist dwe_lane=$(SCAN_TEST)/$$mode.v \
	    -chains dwe_lane=$(SCAN_CHAINS_dwe_lane) -simulator $(SCAN_SIMULATOR) -cells $(CHECK_CELLS) \
	    -work $(SCAN_TEST)/$$mode > $(SCAN_TEST)/$$mode.log; \
	  status=$$?; \
	  cat $(SCAN_TEST)/$$mode.log; \
	  test $$status -eq 1 || { echo "FAIL scan-shift-test: $$mode gave exit status $$status"; exit 1; }; \
	done
	grep -Eq '^0 +clk .*FAIL length' $(SCAN_TEST)/swap.log
	grep -Eq '^1 +clk .* pass$$' $(SCAN_TEST)/swap.log
	grep -Eq '^1 +clk .*FAIL pattern not seen' $(SCAN_TEST)/tie.log
	grep -Eq '^0 +clk .* pass$$' $(SCAN_TEST)/tie.log
	grep -Eq '^FAIL clock gate .* has SE = 0 in shift' $(SCAN_TEST)/gate.log
	@echo "PASS scan-shift-test: the broken chains and the held clock gate were found"

# FOUR-STATE RESET
reset-four-state: $(RESET_LEVELS)

$(RESET_LEVELS): reset-four-state-%: gate-sim-cells
	tclsh scripts/reset_four_state.tcl $* $(GATE_NETLISTS) -cells $(CHECK_CELLS) -work $(CHECK_WORK)/reset_four_state/$*

# A spoiled lane whose req_valid flop has lost its reset. The run must fail
# on req_valid alone.
RESET_TEST := $(CHECK_WORK)/reset_four_state_test

reset-four-state-test: gate-sim-cells
	mkdir -p $(RESET_TEST)
	tclsh tests/cases/reset_four_state_stuck_output.tcl $(GATE_NETLIST_dwe_lane) req_valid \
	  $(RESET_TEST)/stuck.v
	tclsh scripts/reset_four_state.tcl dwe_lane -netlist dwe_lane=$(RESET_TEST)/stuck.v -cells $(CHECK_CELLS) \
	  -work $(RESET_TEST)/run > $(RESET_TEST)/stuck.log; \
	status=$$?; \
	cat $(RESET_TEST)/stuck.log; \
	test $$status -eq 1 || { echo "FAIL reset-four-state-test: exit status $$status"; exit 1; }
	grep -Eq '^req_valid .*FAIL unknown' $(RESET_TEST)/stuck.log
	test "$$(grep -c FAIL $(RESET_TEST)/stuck.log)" -eq 2
	@echo "PASS reset-four-state-test: the unknown req_valid was found"

# LANE TESTBENCH
# A frame-start clear that meets an issued hit probe, on dwe_lane alone. The
# run must end with its pass line, within the wall-clock limit.
LANE_C2_WORK    := $(CHECK_BUILD)/lane_c2
LANE_C2_BINARY  := $(LANE_C2_WORK)/obj/Vdwe_lane_tb
LANE_C2_CASE    := tests/cases/clear_behind_hit
LANE_C2_SECONDS ?= 300
LANE_C2_SOURCES := rtl/dwe_pkg.sv rtl/dwe_sram_256x64.sv rtl/dwe_clock_gate.sv \
  $(sort $(wildcard rtl/dwe_lane*.sv)) tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  tb/lane/dwe_lane_tb.sv

.PHONY: lane-c2 lane-c2-test

$(LANE_C2_BINARY): $(LANE_C2_SOURCES)
	mkdir -p $(LANE_C2_WORK)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 2 --top-module dwe_lane_tb \
	  --Mdir $(LANE_C2_WORK)/obj $(LANE_C2_SOURCES) > $(LANE_C2_WORK)/build.log 2>&1 \
	  || { tail -20 $(LANE_C2_WORK)/build.log; exit 1; }

lane-c2: $(LANE_C2_BINARY)
	timeout $(LANE_C2_SECONDS) $(LANE_C2_BINARY) +case=$(LANE_C2_CASE) > $(LANE_C2_WORK)/run.log 2>&1; \
	status=$$?; \
	cat $(LANE_C2_WORK)/run.log; \
	test $$status -eq 0 || { echo "FAIL lane-c2: exit status $$status"; exit 1; }
	grep -q '^LANE PASS clear_behind_hit' $(LANE_C2_WORK)/run.log

# Three spoiled runs that must fail: a flipped texel that only pixel A reads,
# B taken one cycle late, and A marked as a frame start, so that it misses.
lane-c2-test: $(LANE_C2_BINARY)
	for spoil in fill late clear; do \
	  timeout $(LANE_C2_SECONDS) $(LANE_C2_BINARY) +case=$(LANE_C2_CASE) +spoil=$$spoil \
	    > $(LANE_C2_WORK)/$$spoil.log 2>&1; \
	  status=$$?; \
	  cat $(LANE_C2_WORK)/$$spoil.log; \
	  test $$status -eq 1 || { echo "FAIL lane-c2-test: $$spoil gave exit status $$status"; exit 1; }; \
	done
	grep -q '^ERROR .* result 9: ' $(LANE_C2_WORK)/fill.log
	test "$$(grep -c '^ERROR' $(LANE_C2_WORK)/fill.log)" -eq 3
	grep -q 'the clear never met A' $(LANE_C2_WORK)/late.log
	grep -q 'A took .* cycles, a lone hit' $(LANE_C2_WORK)/clear.log
	grep -q 'the clear never met A' $(LANE_C2_WORK)/clear.log
	@echo "PASS lane-c2-test: the spoiled texel, the late pixel and the extra clear were found"

# ECO MARGINS
# Slack and free area at the stages that the two ECOs change, on the final
# databases: the lane's normalize stage (ECO A) and the dispatcher's lane
# choice (ECO B).
ECO_MARGIN_WORK := $(CHECK_WORK)/eco_margins

.PHONY: eco-margins eco-margins-test eco-margins-dwe_lane eco-margins-dwe_top

eco-margins: eco-margins-dwe_lane eco-margins-dwe_top

eco-margins-dwe_lane eco-margins-dwe_top: eco-margins-%:
	@mkdir -p $(ECO_MARGIN_WORK)
	ECO_LEVEL=$* ECO_DB=$(CHECK_BUILD)/$*/6_final.odb ECO_SPEF=$(CHECK_BUILD)/$*/6_final.spef \
	  ECO_SDC=constraints/$*.func.sdc openroad -exit -no_splash -threads 4 \
	  -log $(ECO_MARGIN_WORK)/$*.log scripts/eco_margins.tcl > /dev/null
	tail -n 1 $(ECO_MARGIN_WORK)/$*.log

# 800 ps of setup uncertainty leaves the normalize stage short, and the run
# must say so.
eco-margins-test:
	@mkdir -p $(ECO_MARGIN_WORK)
	! ECO_LEVEL=dwe_lane ECO_DB=$(CHECK_BUILD)/dwe_lane/6_final.odb ECO_SPEF=$(CHECK_BUILD)/dwe_lane/6_final.spef \
	  ECO_SDC=tests/cases/eco_margins_tight.sdc openroad -exit -no_splash -threads 4 \
	  -log $(ECO_MARGIN_WORK)/tight.log scripts/eco_margins.tcl > /dev/null
	grep -E "^dwe_lane +normalize +slack -?[0-9.]+ ps \(at least 500\).* FAIL$$" $(ECO_MARGIN_WORK)/tight.log
	@echo "PASS eco-margins-test: the tight constraints left the normalize stage short"
