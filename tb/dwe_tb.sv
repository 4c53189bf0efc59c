`timescale 1ns/1ps

module dwe_tb;

  localparam bit [31:0] BASE = 32'h4001_0000;
  localparam bit [31:0] CTRL = 32'h00;
  localparam bit [31:0] OUT_SIZE = 32'h04;
  localparam bit [31:0] SRC_SIZE = 32'h08;
  localparam bit [31:0] LEVELS = 32'h0C;
  localparam bit [31:0] STATUS = 32'h10;
  localparam bit [31:0] FRAME_COUNT = 32'h14;
  localparam bit [31:0] DROP_COUNT = 32'h18;
  localparam bit [31:0] ID = 32'h1C;
  localparam bit [31:0] ID_VALUE = 32'h0D3E_0001;
  localparam bit [31:0] BUSY = 32'h1;
  localparam bit [31:0] MESH_ERROR = 32'h2;
  localparam bit [31:0] SYNC_PENDING = 32'h4;
  localparam int SLOTS = 6;
  localparam longint STALL_LIMIT = 20000;     // cycles with no transfer on any core port
  localparam int STATUS_LIMIT = 4000;         // hclk cycles for a status change to show
  localparam real STATUS_AGE_NS = 100.0;      // oldest status that a read may return
  localparam int STATUS_RESET_CYCLES = 10000;
  localparam int STATUS_READS = 40;
  localparam real HCLK_NS = 2.5;
  localparam int HIT_PIXELS_GOAL = 990;       // per 1000 cycles, one pixel per cycle from setup
  localparam int ANISO4_PIXELS_GOAL = 990;
  localparam int ANISO4_PROBES_GOAL = 3960;

  // CLOCKS
  real period_ns = 0.943;
  real clk_high_ns;
  real clk_low_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  // DUT PORTS
  logic         rst_n;
  logic         hresetn;
  logic         mesh_valid;
  logic         mesh_ready;
  logic [63:0]  mesh_data;
  logic         req_valid;
  logic         req_ready;
  logic [47:0]  req_data;
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic         pix_valid;
  logic         pix_ready;
  logic [63:0]  pix_data;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         test_mode;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic [31:0]  source_size_even;
  logic [31:0]  source_size_odd;

  assign ahb_hready = ahb_hreadyout;          // the only slave on the bus
  assign scan_en = 1'b0;
  assign scan_in = '0;

  dwe_top dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .mesh_valid    (mesh_valid),
    .mesh_ready    (mesh_ready),
    .mesh_data     (mesh_data),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  dwe_tb_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mesh_valid (mesh_valid),
    .mesh_ready (mesh_ready),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready)
  );

  dwe_tb_ahb u_ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hburst  (ahb_hburst),
    .hprot   (ahb_hprot),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hreadyout),
    .hresp   (ahb_hresp),
    .hrdata  (ahb_hrdata)
  );

  dwe_tb_mesh u_mesh (
    .clk              (clk),
    .rst_n            (rst_n),
    .mesh_valid       (mesh_valid),
    .mesh_ready       (mesh_ready),
    .mesh_data        (mesh_data),
    .source_size_even (source_size_even),
    .source_size_odd  (source_size_odd)
  );

  dwe_tb_fetch u_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .source_size_even (source_size_even),
    .source_size_odd  (source_size_odd)
  );

  dwe_tb_sink u_sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data)
  );

  // CASES
  logic [31:0] case_config [SLOTS][7];
  string       test_name = "workload";
  int          errors = 0;
  longint      cycle = 0;

  always @(posedge clk) cycle++;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 0.1 || period_ns > 100.0) period_ns = 0.943;
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    u_reset.period_ns = period_ns;
  end

  // At the default period the two clocks are coprime in picoseconds, so their phase drifts through every value.
  initial begin
    #0.05;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #0.83;
    forever begin
      #1.25 hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end
  end

  // CHECK HELPERS
  function automatic int total_errors();
    return errors + u_reset.errors + u_ahb.errors + u_mesh.errors + u_fetch.errors + u_sink.errors;
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL %s at %0t", message, $time);
    errors++;
  endtask

  task automatic finish_run();
    repeat (4) @(posedge clk);
    $display("run %s: %0d clk cycles, %0d frames, %0d pixel beats, %0d tile requests, %0d fill beats, %0d ahb transfers",
             test_name, cycle, u_sink.frames_total, u_sink.beats_total, u_fetch.requests,
             u_fetch.beats_sent, u_ahb.transfers);
    $display("core resets %0d, cycles with a handshake on the first edges of a core reset %0d (mesh %0d, req %0d, fill %0d, pix %0d), last reopen after %0d edges",
             u_reset.resets, u_reset.early_handshakes, u_reset.early_by_port[0], u_reset.early_by_port[1],
             u_reset.early_by_port[2], u_reset.early_by_port[3], u_reset.reopen_edges);
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
    end
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    finish_run();
  endtask

  function automatic longint activity();
    return u_mesh.nodes_taken + u_sink.beats_total + u_fetch.beats_sent + u_fetch.requests;
  endfunction

  // Waits for a condition on the core ports, failing when nothing moves for STALL_LIMIT cycles.
  longint progress_mark = 0;
  longint progress_cycle = 0;

  task automatic progress_start();
    progress_mark = activity();
    progress_cycle = cycle;
  endtask

  task automatic progress_check(string what);
    if (activity() != progress_mark) begin
      progress_mark = activity();
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > STALL_LIMIT) begin
      abort_run({"no transfer on any core port while waiting for ", what});
    end
  endtask

  task automatic wait_frames_begun(int count);
    progress_start();
    while (u_mesh.frames_begun < count) begin
      @(posedge clk);
      progress_check($sformatf("frame %0d to begin", count));
    end
  endtask

  task automatic wait_frames_done(int count);
    progress_start();
    while (u_sink.frames_done < count) begin
      @(posedge clk);
      progress_check($sformatf("frame %0d to end", count));
    end
  endtask

  task automatic wait_beats(int count);
    progress_start();
    while (u_sink.beat < count) begin
      @(posedge clk);
      progress_check($sformatf("beat %0d", count));
    end
  endtask

  // REGISTER ACCESS
  task automatic write_register(bit [31:0] offset, bit [31:0] value);
    u_ahb.write(BASE + offset, value);
  endtask

  task automatic read_register(bit [31:0] offset, output bit [31:0] value);
    u_ahb.read(BASE + offset, value);
  endtask

  task automatic expect_register(bit [31:0] offset, bit [31:0] value);
    bit [31:0] data;
    read_register(offset, data);
    if (data !== value) fail($sformatf("register 0x%02x reads 0x%08x, expected 0x%08x", offset, data, value));
  endtask

  // Reads a register until the masked bits match, and fails when they never do.
  task automatic poll_register(bit [31:0] offset, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    int polls;
    polls = 0;
    forever begin
      read_register(offset, data);
      if ((data & mask) == value) break;
      polls++;
      if (polls > STATUS_LIMIT / 4) begin
        fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                       what, offset, data, value, mask));
        break;
      end
      repeat (3) @(posedge hclk);
    end
  endtask

  // Writes the case's configuration and the CTRL word back to back.
  task automatic program_case(int slot, bit enable);
    int last;
    void'(u_ahb.push(1, BASE + OUT_SIZE, case_config[slot][0]));
    void'(u_ahb.push(1, BASE + SRC_SIZE, case_config[slot][1]));
    void'(u_ahb.push(1, BASE + LEVELS, case_config[slot][2]));
    last = u_ahb.push(1, BASE + CTRL, {30'd0, 1'b1, enable});
    u_ahb.wait_done(last);
  endtask

  task automatic stop_after_frame();
    write_register(CTRL, 32'h2);
  endtask

  // CASE FILES
  task automatic load_case(int slot, string name);
    logic [31:0] words [8];
    for (int i = 0; i < 8; i++) words[i] = 32'hDEAD_BEEF;
    $readmemh({"tests/cases/", name, "/config.hex"}, words);
    if (words[6] === 32'hDEAD_BEEF || words[7] !== 32'hDEAD_BEEF) begin
      abort_run({"tests/cases/", name, "/config.hex does not hold seven words"});
    end
    for (int i = 0; i < 7; i++) case_config[slot][i] = words[i];
    u_mesh.load(slot, name, words[3], words[1]);
    u_sink.load(slot, name, words[4]);
    u_fetch.load(slot, name);
    $display("case %s: OUT_SIZE 0x%08x SRC_SIZE 0x%08x LEVELS %0d, %0d nodes, %0d beats, %0d probes, %0d tiles per lane",
             name, words[0], words[1], words[2], words[3], words[4], words[5], words[6]);
  endtask

  // Frames since the core reset, the last one repeated while the mesh source is asked for more.
  task automatic plan_frames(int count, int first, int second = 0, int third = 0, int fourth = 0, int fifth = 0,
                             int sixth = 0);
    int slots [6];
    slots = '{first, second, third, fourth, fifth, sixth};
    for (int i = 0; i < 6; i++) begin
      u_mesh.plan[i] = slots[i];
      u_sink.plan[i] = slots[i];
      u_fetch.plan[i] = slots[i];
    end
    u_mesh.plan_length = count;
    u_sink.plan_length = count;
    u_fetch.plan_length = count;
    u_mesh.plan_repeat = 1;
    u_sink.plan_repeat = 1;
    u_fetch.plan_repeat = 1;
  endtask

  // Every frame begun has ended, the block takes no more nodes, and the status shows it.
  task automatic check_stopped(int frames);
    longint nodes;
    longint beats;
    poll_register(STATUS, SYNC_PENDING, 0, "SYNC_PENDING after the stop");
    wait_frames_done(u_mesh.frames_begun);
    u_fetch.check_frames_complete();
    nodes = u_mesh.nodes_taken;
    beats = u_sink.beats_total;
    repeat (1500) @(posedge clk);
    if (u_mesh.nodes_taken != nodes || u_sink.beats_total != beats) begin
      fail("the block went on after ENABLE was cleared with a COMMIT");
    end
    if (frames >= 0 && u_sink.frames_done != frames) begin
      fail($sformatf("%0d frames ran, expected %0d", u_sink.frames_done, frames));
    end
    if (u_sink.beat != 0) fail("a frame stopped part way");
    poll_register(STATUS, BUSY, 0, "BUSY after the stop");
    poll_register(FRAME_COUNT, 32'hFFFF_FFFF, u_sink.frames_done, "FRAME_COUNT after the stop");
  endtask

  // Runs the cases in order, each committed once the frame before it has begun, then stops.
  task automatic run_frames(int count, int first, int second = 0, int third = 0, int fourth = 0, int fifth = 0,
                            int sixth = 0);
    int slots [6];
    int begun;
    slots = '{first, second, third, fourth, fifth, sixth};
    plan_frames(count, first, second, third, fourth, fifth, sixth);
    begun = u_mesh.frames_begun;
    program_case(slots[0], 1);
    for (int k = 1; k < count; k++) begin
      wait_frames_begun(begun + k);
      program_case(slots[k], 1);
    end
    wait_frames_begun(begun + count);
    stop_after_frame();
    wait_frames_done(begun + count);
    check_stopped(begun + count);
  endtask

  function automatic real random_phase();
    return 0.05 + $urandom_range(900) / 1000.0;
  endfunction

  // THROUGHPUT
  // The window opens 100 cycles after the last tile request of the frame and closes at its last beat.
  task automatic measure(int frame, int slot, string name, output int pixels_per_kcycle);
    longint first_beat_cycle;
    longint last_beat_cycle;
    longint last_request;
    longint opening;
    int     beats;
    int     first;
    int     last;
    beats = u_sink.beat_count[slot];
    first_beat_cycle = u_sink.beat_cycle[frame][0];
    last_beat_cycle = u_sink.beat_cycle[frame][beats - 1];
    last_request = 0;
    for (int i = 0; i < u_fetch.requests; i++) begin
      if (u_fetch.request_cycle[i] <= last_beat_cycle) last_request = u_fetch.request_cycle[i];
    end
    opening = last_request + 100;
    first = 0;
    while (first < beats - 1 && u_sink.beat_cycle[frame][first] < opening) first++;
    last = beats - 1;
    pixels_per_kcycle = 0;
    if (last - first < 2) begin
      fail($sformatf("%s: no beats after the last tile request", name));
      return;
    end
    for (int i = 0; i < u_fetch.requests; i++) begin
      if (u_fetch.request_cycle[i] > u_sink.beat_cycle[frame][first]
          && u_fetch.request_cycle[i] <= u_sink.beat_cycle[frame][last]) begin
        fail($sformatf("%s: tile request in the window", name));
      end
    end
    pixels_per_kcycle = int'((2000 * longint'(last - first)) / (u_sink.beat_cycle[frame][last] - u_sink.beat_cycle[frame][first]));
    $display("%s: frame beats from cycle %0d to %0d, last tile request at %0d, window of %0d beats over %0d cycles",
             name, first_beat_cycle, last_beat_cycle, last_request, last - first,
             u_sink.beat_cycle[frame][last] - u_sink.beat_cycle[frame][first]);
    if (u_sink.beat_cycle[frame][last] - u_sink.beat_cycle[frame][first] < 4000) begin
      fail($sformatf("%s: window of %0d cycles is shorter than 4000", name,
                     u_sink.beat_cycle[frame][last] - u_sink.beat_cycle[frame][first]));
    end
  endtask

  // TESTS
  task automatic test_workload();
    int hit_rate;
    int aniso_rate;
    longint probes;
    int probe_rate;
    load_case(0, "hit");
    load_case(1, "aniso4");
    run_frames(2, 0, 1);
    measure(0, 0, "hit", hit_rate);
    measure(1, 1, "aniso4", aniso_rate);
    probes = case_config[1][5];
    probe_rate = int'((longint'(aniso_rate) * probes) / (2 * longint'(case_config[1][4])));
    $display("FIGURE hit_pixels_per_kcycle %0d", hit_rate);
    $display("FIGURE aniso4_pixels_per_kcycle %0d", aniso_rate);
    $display("FIGURE aniso4_probes_per_kcycle %0d", probe_rate);
    if (hit_rate < HIT_PIXELS_GOAL) fail($sformatf("hit throughput %0d below %0d", hit_rate, HIT_PIXELS_GOAL));
    if (aniso_rate < ANISO4_PIXELS_GOAL) fail($sformatf("aniso4 throughput %0d below %0d", aniso_rate, ANISO4_PIXELS_GOAL));
    if (probe_rate < ANISO4_PROBES_GOAL) fail($sformatf("aniso4 probe rate %0d below %0d", probe_rate, ANISO4_PROBES_GOAL));
  endtask

  task automatic random_traffic(int ready_percent, int latency_max);
    u_fetch.ready_percent = ready_percent;
    u_fetch.latency_min = 0;
    u_fetch.latency_max = latency_max;
    u_fetch.shuffle = 1;
    u_sink.ready_percent = ready_percent;
    u_mesh.valid_percent = ready_percent;
  endtask

  task automatic test_misses();
    load_case(0, "misses");
    random_traffic(50, 200);
    run_frames(1, 0);
  endtask

  task automatic test_clamp();
    load_case(0, "clamp");
    load_case(1, "sweep");
    load_case(2, "single");
    load_case(3, "coarse");
    load_case(4, "corner");
    random_traffic(80, 40);
    run_frames(5, 0, 1, 2, 3, 4);
  endtask

  task automatic test_frames();
    load_case(0, "small");
    random_traffic(90, 20);
    run_frames(2, 0, 0);
  endtask

  task automatic test_rotated();
    load_case(0, "rot0");
    load_case(1, "rot22");
    load_case(2, "rot30");
    load_case(3, "rot45");
    load_case(4, "rot90");
    load_case(5, "direction_norm");
    random_traffic(95, 10);
    run_frames(6, 0, 1, 2, 3, 4, 5);
  endtask

  task automatic test_lane_stall();
    load_case(0, "misses");
    u_fetch.latency_min = 4;
    u_fetch.latency_max = 30;
    u_fetch.shuffle = 1;
    u_fetch.slow_lane = 1;
    u_fetch.slow_index = 2;
    u_fetch.slow_latency = 3000;
    run_frames(1, 0);
    $display("slow fill of lane 1 started at cycle %0d, %0d other tiles filled meanwhile, longest pixel gap %0d cycles",
             u_fetch.slow_start, u_fetch.tiles_done_during_slow, u_sink.longest_gap);
    if (u_fetch.slow_tile < 0) fail("lane 1 made fewer than three tile requests");
    if (u_fetch.tiles_done_during_slow == 0) fail("no other tile was filled during the slow fill");
    if (u_sink.longest_gap < 1000) fail("the slow fill did not stall the block");
  endtask

  // Checks that a read in the first hclk cycle after rst_n rises is taken.
  task automatic read_after_core_release();
    int number;
    @(posedge rst_n);
    number = u_ahb.push(0, BASE + ID, 0);
    u_ahb.wait_done(number);
    if (u_ahb.result_aborted[number % 1024] || u_ahb.result_error[number % 1024]
        || u_ahb.result_data[number % 1024] !== ID_VALUE) begin
      fail("ID read in the first cycle after the core reset");
    end
  endtask

  // Asserts rst_n on the edge after the condition, holds it 16 cycles and releases it.
  task automatic core_reset_now(int next_slot);
    real assert_phase;
    real release_phase;
    longint reopen_mark;
    assert_phase = random_phase();
    release_phase = random_phase();
    #(assert_phase * period_ns);
    u_reset.drive(0);
    repeat (16) @(posedge clk);
    plan_frames(1, next_slot);
    fork
      read_after_core_release();
    join_none
    #(release_phase * period_ns);
    u_reset.drive(1);
    reopen_mark = cycle;
    u_reset.wait_open();
    while (u_mesh.frames_begun == 0) begin
      @(posedge clk);
      if (cycle - reopen_mark > 400) begin
        fail("no mesh node taken within 400 cycles of the core reset");
        break;
      end
    end
    $display("core reset at phase %.2f: ports reopened after %0d edges, first node after %0d cycles",
             assert_phase, u_reset.reopen_edges, cycle - reopen_mark);
  endtask

  task automatic wait_port_phase(int kind);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      case (kind)
        0: if (mesh_valid && mesh_ready) break;
        1: if (fill_valid && fill_ready && u_fetch.beat_tile >= 0 && u_fetch.tile_sent[u_fetch.beat_tile] != 0) break;
        2: if (req_valid && !req_ready) break;
        3: if (pix_valid && !pix_ready) break;
        default: if (pix_valid && pix_ready) break;
      endcase
      if (cycle - start > STALL_LIMIT) abort_run($sformatf("port phase %0d never seen", kind));
    end
  endtask

  task automatic test_core_reset();
    load_case(0, "small");
    load_case(1, "clamp");
    random_traffic(70, 40);
    plan_frames(1, 0);
    program_case(0, 1);

    // mid-traffic, at each kind of transfer
    for (int kind = 0; kind < 5; kind++) begin
      if (kind >= 2) wait_beats(8 * kind);
      wait_port_phase(kind);
      core_reset_now(0);
    end

    // in each cycle of a configuration transfer
    for (int delay = 0; delay < 12; delay++) begin
      int slot;
      slot = (delay + 1) & 1;
      wait_beats(16);
      plan_frames(2, 1 - slot, slot);
      program_case(slot, 1);
      repeat (delay) @(posedge hclk);
      @(posedge clk);
      core_reset_now(slot);
      poll_register(STATUS, SYNC_PENDING, 0, "SYNC_PENDING after a core reset");
    end

    // with the synchronizer bypassed, at a pixel transfer
    wait_beats(40);
    u_reset.set_test_mode(1);
    wait_port_phase(4);
    core_reset_now(0);
    u_reset.set_test_mode(0);
    if (u_reset.test_mode_resets != 1) fail("no core reset with test_mode high");

    wait_frames_done(1);
    stop_after_frame();
    check_stopped(-1);
    expect_register(DROP_COUNT, 0);
  endtask

  task automatic fabric_reset_then_access(int variant);
    int first;
    int second;
    if (variant & 1) begin
      first = u_ahb.push(0, BASE + ID, 0);
      second = u_ahb.push(1, BASE + LEVELS, 3);
    end else begin
      first = u_ahb.push(1, BASE + LEVELS, 5);
      second = u_ahb.push(0, BASE + LEVELS, 0);
    end
    u_ahb.fabric_reset(4);
    u_ahb.wait_done(second);
    if (u_ahb.result_aborted[first % 1024] || u_ahb.result_aborted[second % 1024]) begin
      fail("access in the first cycle after hresetn was lost");
    end
    if ((variant & 1) && u_ahb.result_data[first % 1024] !== ID_VALUE) begin
      fail($sformatf("ID read after hresetn gave 0x%08x", u_ahb.result_data[first % 1024]));
    end
    if (!(variant & 1) && u_ahb.result_data[second % 1024] !== 5) begin
      fail($sformatf("LEVELS written after hresetn reads 0x%08x", u_ahb.result_data[second % 1024]));
    end
    expect_register(OUT_SIZE, 32'h0440_0780);
    expect_register(SRC_SIZE, 32'h0438_0780);
    expect_register(CTRL, 0);
  endtask

  task automatic test_fabric_reset();
    load_case(0, "small");
    random_traffic(80, 30);
    plan_frames(1, 0);
    program_case(0, 1);
    wait_frames_begun(1);

    // idle bus
    fabric_reset_then_access(0);

    // write data phase
    wait_beats(20);
    void'(u_ahb.push(1, BASE + OUT_SIZE, 32'h0010_0010));
    wait (u_ahb.address_valid);
    fabric_reset_then_access(1);

    // read data phase
    void'(u_ahb.push(0, BASE + SRC_SIZE, 0));
    wait (u_ahb.address_valid);
    fabric_reset_then_access(0);

    // between the two cycles of an ERROR response
    void'(u_ahb.push(1, BASE + LEVELS, 1, 3'd1));
    wait (ahb_hresp && !ahb_hreadyout);
    fabric_reset_then_access(1);

    // in each cycle of a configuration transfer that stops the block
    for (int delay = 0; delay < 12; delay++) begin
      int last;
      wait_beats(8);
      void'(u_ahb.push(1, BASE + OUT_SIZE, case_config[0][0]));
      void'(u_ahb.push(1, BASE + SRC_SIZE, case_config[0][1]));
      void'(u_ahb.push(1, BASE + LEVELS, case_config[0][2]));
      last = u_ahb.push(1, BASE + CTRL, 32'h2);
      u_ahb.wait_done(last);
      repeat (delay) @(posedge hclk);
      fabric_reset_then_access(delay);
      program_case(0, 1);
      poll_register(STATUS, SYNC_PENDING, 0, "SYNC_PENDING after a fabric reset");
    end

    wait_frames_done(u_sink.frames_done + 1);
    stop_after_frame();
    check_stopped(-1);
  endtask

  task automatic test_both_resets();
    load_case(0, "small");
    load_case(1, "clamp");
    random_traffic(90, 20);
    for (int delay = 0; delay < 12; delay++) begin
      real skew;
      int last;
      plan_frames(1, 1);
      program_case(1, 1);
      repeat (delay) @(posedge hclk);
      skew = $urandom_range(3000) / 1000.0;

      // both resets at their minimum length, in either order
      fork
        begin
          if (delay & 1) #(skew);
          u_reset.drive(0);
          repeat (16) @(posedge clk);
          plan_frames(1, 0);
          #(random_phase() * period_ns);
          u_reset.drive(1);
        end
        begin
          if (!(delay & 1)) #(skew);
          void'(u_ahb.push(1, BASE + OUT_SIZE, case_config[0][0]));
          void'(u_ahb.push(1, BASE + SRC_SIZE, case_config[0][1]));
          void'(u_ahb.push(1, BASE + LEVELS, case_config[0][2]));
          last = u_ahb.push(1, BASE + CTRL, 32'h3);
          u_ahb.fabric_reset(4);
          u_ahb.wait_done(last);
          if (u_ahb.result_aborted[last % 1024]) fail("COMMIT in the first cycles after hresetn was lost");
        end
      join
      wait_frames_begun(1);
      stop_after_frame();
      wait_frames_done(1);
      check_stopped(1);
    end
  endtask

  function automatic int frames_ended_by(realtime moment);
    int count;
    count = 0;
    foreach (u_sink.frame_end_time[k]) begin
      if (u_sink.frame_end_time[k] <= moment) count++;
    end
    return count;
  endfunction

  task automatic test_fabric_reset_status();
    int        first;
    int        number;
    int        frames_at_reset;
    int        frames_at_release;
    int        cycles;
    int        bound;
    bit [31:0] value;
    string     values;

    // frames of one cell back to back
    load_case(0, "tiny");
    plan_frames(1, 0);
    program_case(0, 1);
    wait_frames_done(3);

    // long fabric reset while frames go on
    @(posedge hclk);
    first = u_ahb.push(0, BASE + FRAME_COUNT, 0);
    for (int i = 1; i < STATUS_READS; i++) void'(u_ahb.push(0, BASE + FRAME_COUNT, 0));
    u_ahb.fabric_reset(STATUS_RESET_CYCLES);
    u_ahb.wait_done(first + STATUS_READS - 1);
    frames_at_reset = frames_ended_by(u_ahb.reset_fall);
    frames_at_release = frames_ended_by(u_ahb.reset_rise);
    $display("hresetn low for %0d hclk cycles from %0t, %0d frames ended before it and %0d during it",
             int'((u_ahb.reset_rise - u_ahb.reset_fall) / HCLK_NS), u_ahb.reset_fall, frames_at_reset,
             frames_at_release - frames_at_reset);
    if (frames_at_release == frames_at_reset) fail("no frame ended during the fabric reset");

    // one read in every cycle from the first after the release
    values = "";
    for (int i = 0; i < STATUS_READS; i++) begin
      number = (first + i) % 1024;
      value = u_ahb.result_data[number];
      cycles = int'((u_ahb.result_time[number] - u_ahb.reset_rise) / HCLK_NS);
      bound = frames_ended_by(u_ahb.result_time[number] - STATUS_AGE_NS);
      values = {values, $sformatf(" %0d", value)};
      if (u_ahb.result_aborted[number] || u_ahb.result_error[number]) begin
        fail($sformatf("FRAME_COUNT read %0d after hresetn not completed", i));
      end else if (cycles != i + 1) begin
        fail($sformatf("FRAME_COUNT read %0d after hresetn starts its data phase %0d cycles after the release", i, cycles));
      end else if (value != 0 && value < bound) begin
        fail($sformatf("FRAME_COUNT read %0d after hresetn gave %0d, expected 0 or at least %0d", i, value, bound));
      end
    end
    $display("FRAME_COUNT after hresetn:%s", values);

    // The fabric reset cleared the sizes, so the stop commits the case's own again.
    program_case(0, 0);
    check_stopped(-1);
    expect_register(DROP_COUNT, 0);
  endtask

  task automatic test_late_fill();
    int duplicates_before;
    int expected_drops;
    load_case(0, "clamp");
    u_fetch.latency_min = 20;
    u_fetch.latency_max = 120;
    u_fetch.shuffle = 1;
    u_fetch.keep_after_reset = 1;
    plan_frames(1, 0);
    program_case(0, 1);
    wait_frames_done(1);

    // mid-fill in the second frame, with several tiles in flight
    progress_start();
    forever begin
      int partial;
      int pending;
      @(posedge clk);
      partial = 0;
      pending = 0;
      foreach (u_fetch.tile_order[k]) begin
        pending++;
        if (u_fetch.tile_sent[u_fetch.tile_order[k]] != 0) partial++;
      end
      if (partial >= 1 && pending >= 3 && fill_valid) break;
      progress_check("tiles in flight");
    end
    duplicates_before = u_fetch.duplicates_sent;
    $display("core reset with %0d tiles in flight at cycle %0d", u_fetch.tile_order.size(), cycle);
    core_reset_now(0);
    u_fetch.discard_old_tiles();
    u_fetch.duplicates = duplicates_before + 4;
    u_fetch.stale_left = '{2, 2, 2, 2};
    stop_after_frame();
    wait_frames_done(1);
    check_stopped(1);
    expected_drops = u_fetch.late_beats + u_fetch.duplicates_sent - duplicates_before + u_fetch.stale_sent;
    $display("late beats %0d, repeated beats %0d, wrong-tag beats %0d", u_fetch.late_beats,
             u_fetch.duplicates_sent - duplicates_before, u_fetch.stale_sent);
    if (u_fetch.late_beats == 0) fail("no beat of a request from before the reset was sent after it");
    if (u_fetch.stale_sent != 8 * 32) fail($sformatf("%0d wrong-tag beats sent, expected 256", u_fetch.stale_sent));
    poll_register(DROP_COUNT, 32'hFFFF_FFFF, expected_drops, "DROP_COUNT");
  endtask

  task automatic test_config();
    bit [31:0] data;
    int number;

    // reset values and read-only registers
    poll_register(STATUS, 32'hFFFF_FFFF, 0, "STATUS after reset");
    expect_register(CTRL, 0);
    expect_register(OUT_SIZE, 32'h0440_0780);
    expect_register(SRC_SIZE, 32'h0438_0780);
    expect_register(LEVELS, 4);
    expect_register(FRAME_COUNT, 0);
    expect_register(DROP_COUNT, 0);
    expect_register(ID, ID_VALUE);
    u_ahb.read(32'h7F3C_A51C, data);
    if (data !== ID_VALUE) fail("ID does not decode from haddr[7:2] alone");
    for (bit [31:0] offset = 32'h20; offset < 32'h100; offset += 4) begin
      write_register(offset, 32'hFFFF_FFFF);
      expect_register(offset, 0);
    end
    for (bit [31:0] offset = STATUS; offset <= ID; offset += 4) begin
      write_register(offset, 32'hFFFF_FFFF);
    end
    expect_register(STATUS, 0);
    expect_register(FRAME_COUNT, 0);
    expect_register(DROP_COUNT, 0);
    expect_register(ID, ID_VALUE);

    // field masks
    write_register(OUT_SIZE, 32'hFFFF_FFFF);
    expect_register(OUT_SIZE, 32'h1FF0_1FF0);
    write_register(SRC_SIZE, 32'hFFFF_FFFF);
    expect_register(SRC_SIZE, 32'h1FFF_1FFF);
    write_register(LEVELS, 32'hFFFF_FFFF);
    expect_register(LEVELS, 7);
    write_register(CTRL, 32'hFFFF_FFFD);
    expect_register(CTRL, 1);
    write_register(CTRL, 0);
    expect_register(CTRL, 0);

    // sizes other than a word get ERROR and change nothing
    write_register(OUT_SIZE, 32'h0120_0340);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      number = u_ahb.push(1, BASE + OUT_SIZE, 32'h0050_0060, size[2:0]);
      u_ahb.wait_done(number);
      if (!u_ahb.result_error[number % 1024]) fail($sformatf("write of size %0d not refused", size));
    end
    number = u_ahb.push(0, BASE + OUT_SIZE, 0, 3'd0);
    u_ahb.wait_done(number);
    if (!u_ahb.result_error[number % 1024]) fail("read of size 0 not refused");
    number = u_ahb.push(1, BASE + CTRL, 32'h3, 3'd1);
    u_ahb.wait_done(number);
    expect_register(OUT_SIZE, 32'h0120_0340);
    expect_register(CTRL, 0);

    // bursts are taken beat by beat, whatever hburst and hprot say
    void'(u_ahb.push(1, BASE + OUT_SIZE, 32'h0110_0220, 3'd2, 3'd3, 4'b1110, 0));
    void'(u_ahb.push(1, BASE + SRC_SIZE, 32'h0333_0444, 3'd2, 3'd3, 4'b1110, 1));
    void'(u_ahb.push(1, BASE + LEVELS, 32'h2, 3'd2, 3'd3, 4'b1110, 1));
    number = u_ahb.push(1, BASE + STATUS, 32'h0, 3'd2, 3'd3, 4'b1110, 1);
    u_ahb.wait_done(number);
    number = u_ahb.push(0, BASE + OUT_SIZE, 0, 3'd2, 3'd1, 4'b0001, 0);
    void'(u_ahb.push(0, BASE + SRC_SIZE, 0, 3'd2, 3'd1, 4'b0001, 1));
    void'(u_ahb.push(0, BASE + LEVELS, 0, 3'd2, 3'd1, 4'b0001, 1));
    u_ahb.wait_done(number + 2);
    if (u_ahb.result_data[number % 1024] !== 32'h0110_0220 || u_ahb.result_data[(number + 1) % 1024] !== 32'h0333_0444
        || u_ahb.result_data[(number + 2) % 1024] !== 2) begin
      fail("burst write and read back");
    end

    // writes never wait while the core is held in reset
    load_case(0, "small");
    load_case(1, "clamp");
    random_traffic(90, 20);
    u_reset.hold(random_phase());
    repeat (20) @(posedge clk);
    program_case(0, 1);
    expect_register(OUT_SIZE, case_config[0][0]);
    expect_register(SRC_SIZE, case_config[0][1]);
    expect_register(LEVELS, case_config[0][2]);
    expect_register(CTRL, 1);
    repeat (100) @(posedge hclk);
    read_register(STATUS, data);
    if (!(data & SYNC_PENDING)) fail("SYNC_PENDING clear while the core is held in reset");
    plan_frames(2, 0, 1);
    u_mesh.flip_frame = 1;
    u_mesh.flip_node = 5;
    repeat (200) @(posedge clk);
    u_reset.release_reset(random_phase());

    // a COMMIT racing the transfer of the one before, while frame 0 runs
    wait_frames_begun(1);
    void'(u_ahb.push(1, BASE + OUT_SIZE, 32'h0010_0010));
    void'(u_ahb.push(1, BASE + SRC_SIZE, 32'h0040_0040));
    void'(u_ahb.push(1, BASE + CTRL, 32'h3));
    void'(u_ahb.push(1, BASE + OUT_SIZE, case_config[1][0]));
    void'(u_ahb.push(1, BASE + SRC_SIZE, case_config[1][1]));
    void'(u_ahb.push(1, BASE + LEVELS, case_config[1][2]));
    number = u_ahb.push(1, BASE + CTRL, 32'h3);
    u_ahb.wait_done(number);
    wait_frames_done(1);
    read_register(STATUS, data);
    if (data & MESH_ERROR) fail("MESH_ERROR set by a clean frame");

    // a size change between frames, with one node whose frame bit is wrong
    wait_frames_begun(2);
    stop_after_frame();
    wait_frames_done(2);
    check_stopped(2);
    poll_register(STATUS, MESH_ERROR, MESH_ERROR, "MESH_ERROR after a wrong frame bit");
    u_mesh.flip_frame = -1;

    // a core reset clears the status, and the registers keep their values
    plan_frames(1, 1);
    u_reset.core_reset(random_phase(), 16, random_phase());
    poll_register(STATUS, 32'hFFFF_FFFF, 0, "STATUS after a core reset");
    expect_register(FRAME_COUNT, 0);
    expect_register(DROP_COUNT, 0);
    expect_register(OUT_SIZE, case_config[1][0]);
    expect_register(CTRL, 0);

    // a fabric reset returns the registers to their reset values
    u_ahb.fabric_reset(4);
    expect_register(CTRL, 0);
    expect_register(OUT_SIZE, 32'h0440_0780);
    expect_register(SRC_SIZE, 32'h0438_0780);
    expect_register(LEVELS, 4);
    expect_register(ID, ID_VALUE);
  endtask

  // RUN
  initial begin
    longint limit_ns;
    limit_ns = 2_000_000;
    #0;
    fork
      u_ahb.fabric_reset(6);
    join_none
    fork
      begin
        #(limit_ns);
        $display("BENCH FAIL watchdog: run %s still going after %0d ns", test_name, limit_ns);
        $finish;
      end
    join_none
    repeat (20) @(posedge clk);
    #(0.3 * period_ns);
    u_reset.drive(1);
    u_reset.wait_open();
    while (!hresetn) @(posedge hclk);

    case (test_name)
      "workload": test_workload();
      "misses": test_misses();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "fabric_reset_status": test_fabric_reset_status();
      "late_fill": test_late_fill();
      "rotated": test_rotated();
      "frames": test_frames();
      "config": test_config();
      "clamp": test_clamp();
      "lane_stall": test_lane_stall();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
