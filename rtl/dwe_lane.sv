// Gather-filter lane with its tile cache, bilinear filter and axis accumulation.
module dwe_lane
  import dwe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,

  input  logic                    fp_valid,
  input  logic [LANE_FP_BITS-1:0] fp_data,
  output logic                    credit_return,

  output logic                    res_valid,
  output logic [TAG_BITS-1:0]     res_tag,
  output logic [TEXEL_BITS-1:0]   res_pixel,
  output logic                    res_dropped,

  output logic                    req_valid,
  output logic [LANE_REQ_BITS-1:0] req_data,

  input  logic [3:0]              fill_in_valid,
  input  logic [FILL_BITS-1:0]    fill_in_data,
  output logic [3:0]              fill_out_valid,
  output logic [FILL_BITS-1:0]    fill_out_data,

  input  logic [12:0]             cfg_src_width,
  input  logic [12:0]             cfg_src_height
);

  localparam int HIT_CYCLES = 9;   // input register to accumulator for a hit at an idle lane, limit 12

  // Chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // PIXEL QUEUE
  logic                head_valid;
  logic [21:0]         head_u;
  logic [21:0]         head_v;
  logic [15:0]         head_step_u;
  logic [15:0]         head_step_v;
  logic [1:0]          head_count;
  logic [2:0]          head_level;
  logic [TAG_BITS-1:0] head_tag;
  logic                head_clear;
  logic                head_parity;
  logic [11:0]         head_limit_x;
  logic [11:0]         head_limit_y;
  logic                pop;
  logic                arrival;

  dwe_lane_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fp_valid       (fp_valid),
    .fp_data        (fp_data),
    .cfg_src_width  (cfg_src_width),
    .cfg_src_height (cfg_src_height),
    .credit_return  (credit_return),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_u         (head_u),
    .head_v         (head_v),
    .head_step_u    (head_step_u),
    .head_step_v    (head_step_v),
    .head_count     (head_count),
    .head_level     (head_level),
    .head_tag       (head_tag),
    .head_clear     (head_clear),
    .head_parity    (head_parity),
    .head_limit_x   (head_limit_x),
    .head_limit_y   (head_limit_y),
    .arrival        (arrival)
  );

  // PROBE GENERATOR
  logic                issue;
  logic                probe_valid;
  logic                probe_first;
  logic                clear_tags;
  logic [11:0]         x_a;
  logic [11:0]         x_b;
  logic [11:0]         y_a;
  logic [11:0]         y_b;
  logic [2:0]          level;
  logic                parity;
  logic [1:0]          issue_x_a;
  logic [1:0]          issue_x_b;
  logic                issue_y_a;
  logic                issue_y_b;
  logic [7:0]          issue_fraction_x;
  logic [7:0]          issue_fraction_y;
  logic [1:0]          issue_shift;
  logic                issue_six;
  logic                issue_first;
  logic                issue_last;
  logic [TAG_BITS-1:0] issue_tag;

  dwe_lane_probe u_probe (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_u           (head_u),
    .head_v           (head_v),
    .head_step_u      (head_step_u),
    .head_step_v      (head_step_v),
    .head_count       (head_count),
    .head_level       (head_level),
    .head_tag         (head_tag),
    .head_clear       (head_clear),
    .head_parity      (head_parity),
    .head_limit_x     (head_limit_x),
    .head_limit_y     (head_limit_y),
    .pop              (pop),
    .issue            (issue),
    .probe_valid      (probe_valid),
    .probe_first      (probe_first),
    .clear_tags       (clear_tags),
    .x_a              (x_a),
    .x_b              (x_b),
    .y_a              (y_a),
    .y_b              (y_b),
    .level            (level),
    .parity           (parity),
    .issue_x_a        (issue_x_a),
    .issue_x_b        (issue_x_b),
    .issue_y_a        (issue_y_a),
    .issue_y_b        (issue_y_b),
    .issue_fraction_x (issue_fraction_x),
    .issue_fraction_y (issue_fraction_y),
    .issue_shift      (issue_shift),
    .issue_six        (issue_six),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_tag        (issue_tag)
  );

  // TAGS, ISSUE AND REQUESTS
  logic                accept;
  logic [2:0]          fill_slot;
  logic [4:0]          fill_beat;
  logic [7:0]          pending;
  logic [7:0][1:0]     request_tags;
  logic [7:0][31:0]    beat_masks;
  logic                issue_valid;
  logic [3:0]          read_enable;
  logic [3:0][7:0]     read_address;

  dwe_lane_tags u_tags (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .probe_valid  (probe_valid),
    .clear_tags   (clear_tags),
    .x_a          (x_a),
    .x_b          (x_b),
    .y_a          (y_a),
    .y_b          (y_b),
    .level        (level),
    .parity       (parity),
    .issue        (issue),
    .accept       (accept),
    .fill_slot    (fill_slot),
    .fill_beat    (fill_beat),
    .pending      (pending),
    .request_tags (request_tags),
    .beat_masks   (beat_masks),
    .issue_valid  (issue_valid),
    .read_enable  (read_enable),
    .read_address (read_address),
    .req_valid    (req_valid),
    .req_data     (req_data)
  );

  // FILL FEEDTHROUGH
  logic fill_write;

  dwe_lane_fill u_fill (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data),
    .res_dropped    (res_dropped),
    .pending        (pending),
    .request_tags   (request_tags),
    .beat_masks     (beat_masks),
    .accept         (accept),
    .fill_slot      (fill_slot),
    .fill_beat      (fill_beat),
    .fill_write     (fill_write)
  );

  // BANKS
  logic [3:0][59:0] read_data;

  dwe_lane_banks u_banks (
    .clk          (clk),
    .scan_en      (scan_en),
    .fill_write   (fill_write),
    .fill_data    (fill_out_data[247:0]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // TEXEL SELECT
  logic                texel_valid;
  logic [3:0][29:0]    texels;
  logic [7:0]          fraction_x;
  logic [7:0]          fraction_y;
  logic [1:0]          texel_shift;
  logic                texel_six;
  logic                texel_first;
  logic                texel_last;
  logic [TAG_BITS-1:0] texel_tag;

  dwe_lane_texel u_texel (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_x_a        (issue_x_a),
    .issue_x_b        (issue_x_b),
    .issue_y_a        (issue_y_a),
    .issue_y_b        (issue_y_b),
    .issue_fraction_x (issue_fraction_x),
    .issue_fraction_y (issue_fraction_y),
    .issue_shift      (issue_shift),
    .issue_six        (issue_six),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_tag        (issue_tag),
    .read_data        (read_data),
    .texel_valid      (texel_valid),
    .texels           (texels),
    .fraction_x       (fraction_x),
    .fraction_y       (fraction_y),
    .shift            (texel_shift),
    .six              (texel_six),
    .first            (texel_first),
    .last             (texel_last),
    .tag              (texel_tag)
  );

  // BILINEAR FILTER
  logic                value_valid;
  logic [2:0][17:0]    value;
  logic [1:0]          value_shift;
  logic                value_six;
  logic                value_first;
  logic                value_last;
  logic [TAG_BITS-1:0] value_tag;

  dwe_lane_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .texel_valid (texel_valid),
    .texels      (texels),
    .fraction_x  (fraction_x),
    .fraction_y  (fraction_y),
    .shift       (texel_shift),
    .six         (texel_six),
    .first       (texel_first),
    .last        (texel_last),
    .tag         (texel_tag),
    .value_valid (value_valid),
    .value       (value),
    .value_shift (value_shift),
    .value_six   (value_six),
    .value_first (value_first),
    .value_last  (value_last),
    .value_tag   (value_tag)
  );

  // AXIS WEIGHT, ACCUMULATE AND NORMALIZE
  logic accumulate_valid;

  dwe_lane_accum u_accum (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .value_valid      (value_valid),
    .value            (value),
    .value_shift      (value_shift),
    .value_six        (value_six),
    .value_first      (value_first),
    .value_last       (value_last),
    .value_tag        (value_tag),
    .accumulate_valid (accumulate_valid),
    .res_valid        (res_valid),
    .res_tag          (res_tag),
    .res_pixel        (res_pixel)
  );

  // LATENCY
  // An idle lane moves a pixel from the input register to the probe position
  // register in two cycles and issues its first probe in the third. An issued
  // probe reaches the accumulator HIT_CYCLES - 3 cycles later.
  logic arrival_idle;

  assign arrival_idle = arrival && !head_valid && !probe_valid;

`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, so the checks wait for it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !$past(arrival_idle, 2) || (probe_valid && probe_first));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !$past(issue_valid, HIT_CYCLES - 3) || accumulate_valid);

  // BANK PORTS
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(fill_write && (read_enable != 4'd0)));
`endif

endmodule
