`timescale 1ns/1ps

module dwe_tb_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [47:0]  req_data,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [255:0] fill_data,
  input  logic [31:0]  source_size_even,  // SRC_SIZE of the frame of each parity
  input  logic [31:0]  source_size_odd
);

  localparam int TILES = 256;
  localparam int MAX_REQUESTS = 65536;
  localparam int SLOTS = 6;
  localparam int PLAN = 16;
  localparam int LANE_REQUESTS = 2048;   // per lane and frame

  // SETTINGS
  int  ready_percent = 100;
  int  latency_min = 0;
  int  latency_max = 0;
  bit  shuffle = 0;               // random tile and beat order
  bit  keep_after_reset = 0;      // old tiles are still sent after a core reset, until discard_old_tiles()
  int  slow_lane = -1;            // one request of this lane waits slow_latency cycles
  int  slow_index = 0;
  int  slow_latency = 0;
  int  duplicates = 0;            // repeated beats to send, with wrong texels
  int  stale_left [4];            // next tiles of each lane sent first with a wrong tag and wrong texels
  bit  check_requests = 1;        // request order, slots and tags against the case files
  bit  first_pixels_only = 0;     // the case lists each lane's first four pixels after a core reset
  string request_root = "tests/cases/";

  // TILE TABLE
  bit          tile_busy [TILES];
  bit [47:0]   tile_request [TILES];
  bit [31:0]   tile_sent [TILES];
  bit [31:0]   tile_size [TILES];
  longint      tile_ready_cycle [TILES];
  int          tile_epoch [TILES];
  bit [31:0]   tile_stale [TILES];   // beats still to send with the wrong tag
  bit [1:0]    tile_stale_tag [TILES];
  int          tile_order [$];

  // EXPECTED REQUESTS AND PLAN
  logic [31:0] expected_request [SLOTS][4][LANE_REQUESTS];   // {slot, level, tile y, tile x} as from a pointer of 0
  int          expected_count [SLOTS][4];
  logic [31:0] load_buffer [4 + 4 * LANE_REQUESTS];
  int          plan [PLAN];
  int          plan_length = 0;
  bit          plan_repeat = 0;

  // REQUEST ORDER PER LANE, SINCE THE CORE RESET
  int       lane_frame [4];
  bit       lane_parity [4];
  int       lane_index [4];          // requests of the lane's current frame
  bit [2:0] lane_offset [4];         // victim pointer at the frame start
  bit [2:0] lane_pointer [4];        // slot after the last victim
  bit [1:0] lane_tag [4];
  int       request_mismatches = 0;

  // RECORD
  longint cycle = 0;
  int     epoch = 0;
  int     requests = 0;
  int     lane_requests [4];
  longint request_cycle [MAX_REQUESTS];
  int     beats_sent = 0;
  int     late_beats = 0;             // old-epoch beats taken after the reset
  int     duplicates_sent = 0;
  int     stale_sent = 0;
  int     slow_tile = -1;
  bit     slow_pending = 0;
  longint slow_start = 0;
  int     tiles_done_during_slow = 0;
  int     errors = 0;

  // BEAT ON THE PORT
  int  beat_tile = -1;
  int  beat_index = 0;
  bit  beat_duplicate = 0;
  bit  beat_stale = 0;
  bit  rst_seen_low = 0;
  // Set at the first edge after rst_n is first released. Before it, requests come from the
  // random start state: the block's reset synchronizer and port gate let a handshake complete
  // on the first three edges of a reset (dwe_tb_reset), and the power-up reset is the first.
  bit  released_once = 0;
  bit  request_waiting = 0;
  bit [47:0] request_waiting_data;

  initial begin
    req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    for (int i = 0; i < TILES; i++) begin
      tile_busy[i] = 0;
      tile_sent[i] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      lane_requests[i] = 0;
      stale_left[i] = 0;
    end
    for (int i = 0; i < PLAN; i++) plan[i] = 0;
    restart_lanes();
  end

  function automatic void restart_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      lane_frame[lane] = -1;
      lane_parity[lane] = 0;
      lane_index[lane] = 0;
      lane_offset[lane] = 0;
      lane_pointer[lane] = 0;
      lane_tag[lane] = 0;
    end
  endfunction

  task automatic load(int slot, string name);
    int total;
    for (int i = 0; i < 4 + 4 * LANE_REQUESTS; i++) load_buffer[i] = 32'hDEAD_BEEF;
    $readmemh({request_root, name, "/requests.hex"}, load_buffer);
    total = 4;
    for (int lane = 0; lane < 4; lane++) begin
      if (load_buffer[lane] > LANE_REQUESTS) begin
        $display("BENCH FAIL %s%s/requests.hex: %0d requests for lane %0d", request_root, name, load_buffer[lane], lane);
        errors++;
        expected_count[slot][lane] = 0;
      end else begin
        expected_count[slot][lane] = load_buffer[lane];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < expected_count[slot][lane]; k++) expected_request[slot][lane][k] = load_buffer[total + k];
      total += expected_count[slot][lane];
    end
    if (load_buffer[total - 1] === 32'hDEAD_BEEF || load_buffer[total] !== 32'hDEAD_BEEF) begin
      $display("BENCH FAIL %s%s/requests.hex does not hold %0d requests", request_root, name, total - 4);
      errors++;
    end
  endtask

  function automatic int slot_of(int index);
    if (index < plan_length) return plan[index];
    if (plan_repeat && plan_length > 0) return plan[plan_length - 1];
    return -1;
  endfunction

  function automatic void request_error(string message);
    request_mismatches++;
    errors++;
    if (request_mismatches <= 8) $display("BENCH FAIL %s at %0t", message, $time);
  endfunction

  // A lane's first request with the other parity opens its next frame, so the one before must be complete.
  function automatic void check_request(bit [47:0] request);
    int lane;
    int slot;
    bit listed;
    bit [31:0] expected;
    bit [2:0] expected_slot;
    lane = request[21:20];
    if (lane_frame[lane] < 0 || request[19] != lane_parity[lane]) begin
      if (lane_frame[lane] >= 0) check_lane_complete(lane);
      lane_frame[lane]++;
      lane_parity[lane] = request[19];
      lane_index[lane] = 0;
      lane_offset[lane] = lane_pointer[lane];
      if (request[19] != ((lane_frame[lane] + 1) & 1)) begin
        request_error($sformatf("lane %0d opens frame %0d with parity %0d", lane, lane_frame[lane], request[19]));
      end
    end
    slot = slot_of(lane_frame[lane]);
    listed = slot >= 0 && lane_index[lane] < expected_count[slot][lane]
             && !(first_pixels_only && lane_frame[lane] > 0);
    if (slot < 0) begin
      request_error($sformatf("lane %0d: tile request after the last planned frame", lane));
    end else if (listed) begin
      expected = expected_request[slot][lane][lane_index[lane]];
      expected_slot = expected[24:22] + lane_offset[lane];
      if (request[18:0] != expected[18:0] || request[24:22] != expected_slot || request[26:25] != lane_tag[lane]) begin
        request_error($sformatf("lane %0d frame %0d request %0d: level %0d tile (%0d, %0d) slot %0d tag %0d, expected level %0d tile (%0d, %0d) slot %0d tag %0d",
                                lane, lane_frame[lane], lane_index[lane], request[18:16], request[7:0], request[15:8],
                                request[24:22], request[26:25], expected[18:16], expected[7:0], expected[15:8],
                                expected_slot, lane_tag[lane]));
      end
    end else if (!first_pixels_only) begin
      request_error($sformatf("lane %0d frame %0d: request %0d beyond the %0d of the case", lane, lane_frame[lane],
                              lane_index[lane], expected_count[slot][lane]));
    end
    lane_index[lane]++;
    lane_pointer[lane] = request[24:22] + 3'd1;
    lane_tag[lane] = request[26:25] + 2'd1;
  endfunction

  function automatic void check_lane_complete(int lane);
    int slot;
    slot = slot_of(lane_frame[lane]);
    if (!check_requests || slot < 0) return;
    if (first_pixels_only) begin
      if (lane_frame[lane] == 0 && lane_index[lane] < expected_count[slot][lane]) begin
        request_error($sformatf("lane %0d frame 0: %0d tile requests, expected at least %0d", lane,
                                lane_index[lane], expected_count[slot][lane]));
      end
    end else if (lane_index[lane] != expected_count[slot][lane]) begin
      request_error($sformatf("lane %0d frame %0d: %0d tile requests, expected %0d", lane, lane_frame[lane],
                              lane_index[lane], expected_count[slot][lane]));
    end
  endfunction

  // Called once every frame begun has left the block.
  function automatic void check_frames_complete();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_frame[lane] >= 0) check_lane_complete(lane);
    end
  endfunction

  function automatic bit [29:0] texel(int x, int y, int level, int parity, bit [31:0] size);
    int width;
    int height;
    int luma;
    int blue;
    int red;
    width = size[12:0] >> level;
    height = size[28:16] >> level;
    if (width < 1) width = 1;
    if (height < 1) height = 1;
    if (x >= width || y >= height) return 30'h3FFF_FFFF;
    luma = (5 * x + 3 * y + 64 * level + 512 * parity) & 1023;
    blue = (x * y + 17 * level + 300 * parity + 128) & 1023;
    red = (37 * (x ^ (2 * y)) + 91 * level + 5 * parity) & 1023;
    return {red[9:0], blue[9:0], luma[9:0]};
  endfunction

  function automatic bit [255:0] beat(int tile, int index, bit corrupt, bit stale);
    bit [255:0] data;
    bit [47:0]  request;
    int x;
    int y;
    request = tile_request[tile];
    data = '0;
    for (int i = 0; i < 8; i++) begin
      x = 16 * request[7:0] + 4 * (index & 3) + (i & 3);
      y = 16 * request[15:8] + 2 * (index >> 2) + (i >> 2);
      data[30 * i +: 30] = corrupt ? 30'h3FFF_FFFF
                                   : texel(x, y, request[18:16], request[19], tile_size[tile]);
    end
    data[244:240] = index[4:0];
    data[247:245] = request[24:22];
    data[249:248] = request[21:20];
    data[251:250] = stale ? tile_stale_tag[tile] : request[26:25];
    return data;
  endfunction

  function automatic bit tile_eligible(int tile);
    return tile_busy[tile] && tile_ready_cycle[tile] <= cycle && tile_sent[tile] != '1;
  endfunction

  // Picks the next beat: in order from the oldest tile, or at random over every tile that is ready.
  function automatic void choose_beat();
    int candidates [$];
    int free_beats [$];
    int tile;
    beat_tile = -1;
    beat_duplicate = 0;
    beat_stale = 0;
    foreach (tile_order[k]) begin
      if (tile_eligible(tile_order[k])) candidates.push_back(tile_order[k]);
    end
    if (candidates.size() == 0) return;
    if (keep_after_reset) begin
      foreach (candidates[k]) begin
        if (tile_epoch[candidates[k]] != epoch) begin
          tile = candidates[k];
          candidates.delete();
          candidates.push_back(tile);
          break;
        end
      end
    end
    tile = shuffle ? candidates[$urandom_range(candidates.size() - 1)] : candidates[0];
    beat_tile = tile;

    // The wrong-tag beats go first, while no index of the tile has been
    // received, so that only the tag check can drop them.
    if (tile_stale[tile] != '0) begin
      for (int b = 0; b < 32; b++) begin
        if (tile_stale[tile][b]) free_beats.push_back(b);
      end
      beat_index = shuffle ? free_beats[$urandom_range(free_beats.size() - 1)] : free_beats[0];
      beat_stale = 1;
      return;
    end

    for (int b = 0; b < 32; b++) begin
      if (!tile_sent[tile][b]) free_beats.push_back(b);
    end
    beat_index = shuffle ? free_beats[$urandom_range(free_beats.size() - 1)] : free_beats[0];
    if (duplicates_sent < duplicates && tile_sent[tile] != '0 && tile_epoch[tile] == epoch
        && $urandom_range(7) == 0) begin
      for (int b = 0; b < 32; b++) begin
        if (tile_sent[tile][b]) begin
          beat_index = b;
          beat_duplicate = 1;
          break;
        end
      end
    end
  endfunction

  function automatic void retire(int tile);
    tile_busy[tile] = 0;
    foreach (tile_order[k]) begin
      if (tile_order[k] == tile) begin
        tile_order.delete(k);
        break;
      end
    end
    if (slow_pending && tile == slow_tile) slow_pending = 0;
    if (slow_pending) tiles_done_during_slow++;
  endfunction

  // Old tiles are dropped once the block has taken its first mesh node, before
  // any lane can request a slot again with the tag of an old tile. The beat on
  // the port still completes.
  function automatic void discard_old_tiles();
    int old_tiles [$];
    foreach (tile_order[k]) begin
      if (tile_epoch[tile_order[k]] != epoch) old_tiles.push_back(tile_order[k]);
    end
    foreach (old_tiles[k]) begin
      if (old_tiles[k] == beat_tile) begin
        tile_sent[beat_tile] = '1;
        tile_sent[beat_tile][beat_index] = 1'b0;
      end else begin
        retire(old_tiles[k]);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    // first edge after a core reset
    if (!rst_n) rst_seen_low = 1;
    if (rst_n && rst_seen_low) begin
      rst_seen_low = 0;
      released_once = 1;
      epoch++;
      restart_lanes();
      if (!keep_after_reset) begin
        foreach (tile_order[k]) tile_busy[tile_order[k]] = 0;
        tile_order.delete();
        fill_valid <= 1'b0;
        beat_tile = -1;
      end
    end

    // fill beat taken
    if (fill_valid && fill_ready && beat_tile >= 0) begin
      if (beat_duplicate) begin
        duplicates_sent++;
      end else if (beat_stale) begin
        tile_stale[beat_tile][beat_index] = 0;
        stale_sent++;
      end else begin
        tile_sent[beat_tile][beat_index] = 1;
        if (rst_n && tile_epoch[beat_tile] != epoch) late_beats++;
        if (tile_sent[beat_tile] == '1) retire(beat_tile);
      end
      beats_sent++;
      beat_tile = -1;
    end

    // request held until taken
    if (request_waiting && rst_n && (!req_valid || req_data != request_waiting_data)) begin
      $display("BENCH FAIL req_valid or req_data changed before req_ready at %0t", $time);
      errors++;
    end
    request_waiting = rst_n && req_valid && !req_ready;
    request_waiting_data = req_data;

    // request taken
    if (req_valid && req_ready) begin
      int tile;
      tile = -1;
      for (int i = 0; i < TILES; i++) begin
        if (!tile_busy[i]) begin
          tile = i;
          break;
        end
      end
      if (tile < 0) begin
        $display("BENCH FAIL fetcher model has no room for a request at %0t", $time);
        errors++;
      end else begin
        if (rst_n && req_data[47:27] != 0) begin
          $display("BENCH FAIL reserved request bits 0x%06x at %0t", req_data[47:27], $time);
          errors++;
        end
        // A request taken in the power-up reset belongs to no frame; it is dropped at the release.
        if (check_requests && released_once) check_request(req_data);
        tile_busy[tile] = 1;
        tile_request[tile] = req_data;
        tile_sent[tile] = '0;
        tile_size[tile] = req_data[19] ? source_size_odd : source_size_even;
        tile_epoch[tile] = epoch;
        tile_stale[tile] = '0;
        if (stale_left[req_data[21:20]] > 0) begin
          stale_left[req_data[21:20]]--;
          tile_stale[tile] = '1;
          tile_stale_tag[tile] = req_data[26:25] + 2'($urandom_range(3, 1));
        end
        tile_ready_cycle[tile] = cycle + latency_min + $urandom_range(latency_max - latency_min);
        if (req_data[21:20] == slow_lane && lane_requests[req_data[21:20]] == slow_index) begin
          tile_ready_cycle[tile] = cycle + slow_latency;
          slow_tile = tile;
          slow_pending = 1;
          slow_start = cycle;
          tiles_done_during_slow = 0;
        end
        tile_order.push_back(tile);
        if (requests < MAX_REQUESTS) request_cycle[requests] = cycle;
        requests++;
        lane_requests[req_data[21:20]]++;
      end
    end

    // next beat, held until it is taken
    if (!fill_valid || fill_ready || beat_tile < 0) begin
      if (beat_tile < 0) choose_beat();
      if (beat_tile >= 0) begin
        fill_valid <= 1'b1;
        fill_data <= beat(beat_tile, beat_index, beat_duplicate || beat_stale, beat_stale);
      end else begin
        fill_valid <= 1'b0;
      end
    end

    req_ready <= ($urandom_range(99) < ready_percent);
  end

endmodule
