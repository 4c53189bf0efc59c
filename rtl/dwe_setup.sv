// Setup partition, from warp mesh rows to footprint beats.
module dwe_setup
  import dwe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        mesh_valid,
  output logic        mesh_ready,
  input  logic [48:0] mesh_data,
  input  logic        cfg_start,
  input  logic [8:0]  cfg_out_width,
  input  logic [8:0]  cfg_out_height,
  input  logic [2:0]  cfg_max_level,
  input  logic        cfg_parity,
  output logic        cfg_mesh_error,
  output logic        fp_valid,
  output logic [SETUP_FP_BITS-1:0] fp_data,
  input  logic        credit_return
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // RESET AND CONFIGURATION PORTS
  // Sizes above 255 cells are outside the interface, so bit 8 is not read.
  logic       reset_n;
  logic       start_q;
  logic [7:0] width_q;
  logic [7:0] height_q;
  logic [2:0] max_level_q;
  logic       parity_q;
  logic       credit_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      start_q <= cfg_start;
      credit_q <= credit_return;
    end
  end

  always_ff @(posedge clk) begin
    width_q <= cfg_out_width[7:0];
    height_q <= cfg_out_height[7:0];
    max_level_q <= cfg_max_level;
    parity_q <= cfg_parity;
  end

  // FRAME CONFIGURATION
  logic       frame_start;
  logic [7:0] width;
  logic [7:0] height;
  logic [2:0] max_level;
  logic       parity;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_start <= 1'b0;
      width <= '0;
      height <= '0;
      max_level <= '0;
      parity <= 1'b0;
    end else begin
      frame_start <= start_q;
      if (start_q) begin
        width <= width_q;
        height <= height_q;
        max_level <= max_level_q;
        parity <= parity_q;
      end
    end
  end

  // MESH LOADER AND ROW BUFFERS
  logic        band_ready;
  logic        row_release;
  logic        read_enable;
  logic [1:0]  read_top;
  logic [1:0]  read_bottom;
  logic [7:0]  read_column;
  logic [47:0] read_top_node;
  logic [47:0] read_bottom_node;

  dwe_setup_loader u_loader (
    .clk, .scan_en, .mesh_valid, .mesh_ready, .mesh_data,
    .rst_n            (reset_n),
    .frame_start      (frame_start),
    .width            (width),
    .height           (height),
    .mesh_error       (cfg_mesh_error),
    .band_ready       (band_ready),
    .row_release      (row_release),
    .read_enable      (read_enable),
    .read_top         (read_top),
    .read_bottom      (read_bottom),
    .read_column      (read_column),
    .read_top_node    (read_top_node),
    .read_bottom_node (read_bottom_node)
  );

  // CELL ENGINE
  logic               record_valid;
  logic               record_take;
  logic signed [28:0] record_row_u;
  logic signed [28:0] record_row_v;
  logic signed [28:0] record_across_u;
  logic signed [28:0] record_across_v;
  logic signed [24:0] record_down_u;
  logic signed [24:0] record_down_v;
  logic signed [25:0] record_turn_u;
  logic signed [25:0] record_turn_v;
  logic [26:0]        record_jxu2;
  logic [26:0]        record_jxv2;
  logic signed [27:0] record_jxuv;
  logic [3:0]         record_flags;

  dwe_setup_cells u_cells (
    .clk, .scan_en,
    .rst_n            (reset_n),
    .frame_start      (frame_start),
    .width            (width),
    .height           (height),
    .band_ready       (band_ready),
    .row_release      (row_release),
    .read_enable      (read_enable),
    .read_top         (read_top),
    .read_bottom      (read_bottom),
    .read_column      (read_column),
    .read_top_node    (read_top_node),
    .read_bottom_node (read_bottom_node),
    .record_valid, .record_take, .record_row_u, .record_row_v, .record_across_u, .record_across_v,
    .record_down_u, .record_down_v, .record_turn_u, .record_turn_v, .record_jxu2, .record_jxv2,
    .record_jxuv, .record_flags
  );

  // PIXEL GROUPS
  // The whole group pipeline holds while a finished group waits for a credit.
  logic               advance;
  logic               group_valid;
  logic signed [21:0] pixel_u   [SETUP_PIXELS];
  logic signed [21:0] pixel_v   [SETUP_PIXELS];
  logic signed [13:0] pixel_jyu [SETUP_PIXELS];
  logic signed [13:0] pixel_jyv [SETUP_PIXELS];
  logic [3:0]         pixel_tag [SETUP_PIXELS];
  logic [26:0]        jxu2;
  logic [26:0]        jxv2;
  logic signed [27:0] jxuv;

  dwe_setup_pixels u_pixels (
    .clk, .scan_en, .advance,
    .rst_n (reset_n),
    .record_valid, .record_take, .record_row_u, .record_row_v, .record_across_u, .record_across_v,
    .record_down_u, .record_down_v, .record_turn_u, .record_turn_v, .record_jxu2, .record_jxv2,
    .record_jxuv, .record_flags,
    .group_valid, .pixel_u, .pixel_v, .pixel_jyu, .pixel_jyv, .pixel_tag,
    .jxu2, .jxv2, .jxuv
  );

  // FOOTPRINTS
  logic [SETUP_PIXELS-1:0] done_valid;
  logic [78:0]             word [SETUP_PIXELS];
  logic [3:0]              tag  [SETUP_PIXELS];

  for (genvar k = 0; k < SETUP_PIXELS; k++) begin : pixel
    dwe_setup_footprint u_footprint (
      .clk, .scan_en, .advance,
      .rst_n       (reset_n),
      .max_level   (max_level),
      .in_valid    (group_valid),
      .in_u        (pixel_u[k]),
      .in_v        (pixel_v[k]),
      .in_jyu      (pixel_jyu[k]),
      .in_jyv      (pixel_jyv[k]),
      .in_jxu2     (jxu2),
      .in_jxv2     (jxv2),
      .in_jxuv     (jxuv),
      .in_tag      (pixel_tag[k]),
      .out_valid   (done_valid[k]),
      .out_word    (word[k]),
      .out_tag     (tag[k])
    );
  end

  // CREDITS AND FOOTPRINT PORT
  logic [3:0] credits;
  logic       send;
  logic       port_clk;

  assign send = done_valid[0] && (credits != 4'd0);
  assign advance = !done_valid[0] || (credits != 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 4'(SETUP_CREDITS);
      fp_valid <= 1'b0;
    end else begin
      credits <= credits - 4'(send) + 4'(credit_q);
      fp_valid <= send;
    end
  end

  dwe_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    fp_data <= {tag[0], parity, word[0]};
  end

endmodule
