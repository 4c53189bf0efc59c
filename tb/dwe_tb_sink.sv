`timescale 1ns/1ps

module dwe_tb_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [63:0] pix_data
);

  localparam int SLOTS = 6;
  localparam int MAX_BEATS = 16384;
  localparam int PLAN = 16;
  localparam int TIMED_FRAMES = 2;

  // EXPECTED FRAMES AND PLAN
  logic [63:0] expected [SLOTS][2][MAX_BEATS];
  int          beat_count [SLOTS];
  int          plan [PLAN];
  int          plan_length = 0;
  bit          plan_repeat = 0;
  int          ready_percent = 100;

  // STATE
  longint cycle = 0;
  int     frame = 0;                // frames since the core reset, the one arriving now
  int     beat = 0;
  int     frames_done = 0;          // since the core reset
  int     frames_total = 0;         // since time 0
  int     beats_total = 0;
  longint last_beat_cycle = 0;
  longint longest_gap = 0;
  longint beat_cycle [TIMED_FRAMES][MAX_BEATS];
  realtime frame_end_time [$];      // since time 0
  bit     rst_seen_low = 0;
  bit     waiting = 0;
  logic [63:0] waiting_data;
  logic [63:0] load_buffer [MAX_BEATS];
  int     errors = 0;
  int     mismatches = 0;

  initial begin
    pix_ready = 1'b0;
    for (int i = 0; i < SLOTS; i++) beat_count[i] = 0;
    for (int i = 0; i < PLAN; i++) plan[i] = 0;
  end

  // PIXEL CASES
  // The ECO revision rounds pixels differently, so its runs read the
  // expected pixels from another folder (+pixel_root=tests/cases/eco/).
  string pixel_root = "tests/cases/";

  initial void'($value$plusargs("pixel_root=%s", pixel_root));

  task automatic load(int slot, string name, int count);
    for (int parity = 0; parity < 2; parity++) begin
      for (int i = 0; i < MAX_BEATS; i++) load_buffer[i] = 64'hDEAD_BEEF_DEAD_BEEF;
      $readmemh({pixel_root, name, parity ? "/pixels_p1.hex" : "/pixels_p0.hex"}, load_buffer);
      if (count < 1 || count > MAX_BEATS || load_buffer[count - 1] === 64'hDEAD_BEEF_DEAD_BEEF
          || (count < MAX_BEATS && load_buffer[count] !== 64'hDEAD_BEEF_DEAD_BEEF)) begin
        $display("BENCH FAIL %s%s/pixels_p%0d.hex does not hold %0d beats", pixel_root, name, parity, count);
        errors++;
      end
      for (int i = 0; i < MAX_BEATS; i++) expected[slot][parity][i] = load_buffer[i];
    end
    beat_count[slot] = count;
  endtask

  function automatic int slot_of(int index);
    if (index < plan_length) return plan[index];
    if (plan_repeat && plan_length > 0) return plan[plan_length - 1];
    return -1;
  endfunction

  always @(posedge clk) begin
    int slot;
    int parity;
    cycle++;

    if (!rst_n) rst_seen_low = 1;
    if (rst_n && rst_seen_low) begin
      rst_seen_low = 0;
      frame = 0;
      beat = 0;
      frames_done = 0;
    end

    // beat held until taken
    if (waiting && rst_n && (!pix_valid || pix_data != waiting_data)) begin
      $display("BENCH FAIL pix_valid or pix_data changed before pix_ready at %0t", $time);
      errors++;
    end
    waiting = rst_n && pix_valid && !pix_ready;
    waiting_data = pix_data;

    // beat taken, outside a core reset
    if (pix_valid && pix_ready && rst_n) begin
      slot = slot_of(frame);
      parity = (frame + 1) & 1;
      if (slot < 0) begin
        $display("BENCH FAIL pixel beat 0x%016x after the last planned frame at %0t", pix_data, $time);
        errors++;
      end else begin
        if (pix_data !== expected[slot][parity][beat]) begin
          mismatches++;
          if (mismatches <= 8) begin
            $display("BENCH FAIL frame %0d (parity %0d) beat %0d: got 0x%016x expected 0x%016x at %0t",
                     frame, parity, beat, pix_data, expected[slot][parity][beat], $time);
          end
          errors++;
        end
        if (frame < TIMED_FRAMES) beat_cycle[frame][beat] = cycle;
        if (beats_total > 0 && cycle - last_beat_cycle > longest_gap) longest_gap = cycle - last_beat_cycle;
        last_beat_cycle = cycle;
        beats_total++;
        beat++;
        if (beat == beat_count[slot]) begin
          frame++;
          beat = 0;
          frames_done++;
          frames_total++;
          frame_end_time.push_back($realtime);
        end
      end
    end

    pix_ready <= ($urandom_range(99) < ready_percent);
  end

endmodule
