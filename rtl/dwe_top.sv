// Top of the dewarp engine with four lanes, setup and the shared units between them.
module dwe_top
  import dwe_pkg::*;
  import dwe_top_pkg::*;
(
  input  logic                 clk,
  input  logic                 hclk,
  input  logic                 rst_n,
  input  logic                 hresetn,

  // MESH
  input  logic                 mesh_valid,
  output logic                 mesh_ready,
  input  logic [63:0]          mesh_data,

  // TILE REQUESTS
  output logic                 req_valid,
  input  logic                 req_ready,
  output logic [47:0]          req_data,

  // TILE FILLS
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [FILL_BITS-1:0] fill_data,

  // PIXELS
  output logic                 pix_valid,
  input  logic                 pix_ready,
  output logic [63:0]          pix_data,

  // AHB-LITE
  input  logic                 ahb_hsel,
  input  logic [31:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [2:0]           ahb_hburst,
  input  logic [3:0]           ahb_hprot,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  // TEST
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [11:0]          scan_in,
  output logic [11:0]          scan_out
);

  localparam int RESULT_BITS = TAG_BITS + TEXEL_BITS;

  // RESETS
  logic                                port_open;
  logic                                core_rst_n;
  logic [LANES-1:0]                    lane_rst_n;
  logic                                setup_rst_n;
  logic                                core_in_reset;

  // SETUP
  logic                                setup_mesh_ready;
  logic                                cfg_start;
  logic [8:0]                          cfg_out_width;
  logic [8:0]                          cfg_out_height;
  logic [2:0]                          cfg_max_level;
  logic                                cfg_parity;
  logic [12:0]                         cfg_src_width;
  logic [12:0]                         cfg_src_height;
  logic                                mesh_error;
  logic                                setup_fp_valid;
  logic [SETUP_FP_BITS-1:0]            setup_fp_data;
  logic                                setup_credit;

  // DISPATCHER
  logic [LANES-1:0]                    dispatch_valid;
  logic [LANE_FP_BITS-1:0]             dispatch_data;

  // SPINE
  logic [LANES-1:0]                    spine_fp_valid;
  logic [LANE_FP_BITS-1:0]             spine_fp_data;
  logic [LANES-1:0]                    spine_res_valid;
  logic [LANES-1:0][RESULT_BITS-1:0]   spine_res_data;
  logic [LANES-1:0]                    spine_req_valid;
  logic [LANES-1:0][LANE_REQ_BITS-1:0] spine_req_data;
  logic [LANES-1:0][1:0]               spine_flags;
  logic [LANES-1:0]                    credit;
  logic [LANES-1:0]                    res_valid;
  logic [LANES-1:0][TAG_BITS-1:0]      res_tag;
  logic [LANES-1:0][TEXEL_BITS-1:0]    res_pixel;
  logic [LANES-1:0]                    res_dropped;
  logic [LANES-1:0]                    req_lane_valid;
  logic [LANES-1:0][LANE_REQ_BITS-1:0] req_lane_data;

  // LANES
  logic [LANES-1:0]                    lane_fp_valid;
  logic [LANES-1:0][LANE_FP_BITS-1:0]  lane_fp_data;
  logic [LANES-1:0]                    lane_credit;
  logic [LANES-1:0]                    lane_res_valid;
  logic [LANES-1:0][TAG_BITS-1:0]      lane_res_tag;
  logic [LANES-1:0][TEXEL_BITS-1:0]    lane_res_pixel;
  logic [LANES-1:0]                    lane_res_dropped;
  logic [LANES-1:0]                    lane_req_valid;
  logic [LANES-1:0][LANE_REQ_BITS-1:0] lane_req_data;
  logic [LANES-1:0]                    fill_lane_valid;
  logic [FILL_BITS-1:0]                fill_lane_data;
  logic [LANES-1:0]                    lane1_fill_out_valid;
  logic [FILL_BITS-1:0]                lane1_fill_out_data;
  logic [LANES-1:0]                    lane2_fill_out_valid;
  logic [FILL_BITS-1:0]                lane2_fill_out_data;

  // REORDER BUFFER
  logic                                retire;
  logic                                record_valid;
  logic [1:0]                          record_flags;
  logic                                frame_end;

  // CROSSINGS
  dwe_config_t                         shadow;
  dwe_config_t                         config_snapshot;
  dwe_config_t                         pending;
  logic                                config_dirty;
  logic                                config_load;
  logic                                config_open;
  logic                                config_req;
  logic                                config_ack;
  dwe_status_t                         core_status;
  dwe_status_t                         status_snapshot;
  dwe_status_t                         fabric_status;
  logic                                status_req;
  logic                                status_ack;

  // The top's own chains are stitched after synthesis.
  assign scan_out[11:10] = 2'b00;

  // RESET CONTROL
  dwe_reset_control u_reset_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .port_open     (port_open),
    .core_rst_n    (core_rst_n),
    .lane_rst_n    (lane_rst_n),
    .setup_rst_n   (setup_rst_n),
    .core_in_reset (core_in_reset)
  );

  // SETUP
  assign mesh_ready = setup_mesh_ready & port_open;

  dwe_setup u_setup (
    .clk            (clk),
    .rst_n          (setup_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .mesh_valid     (mesh_valid & port_open),
    .mesh_ready     (setup_mesh_ready),
    .mesh_data      (mesh_data[48:0]),
    .cfg_start      (cfg_start),
    .cfg_out_width  (cfg_out_width),
    .cfg_out_height (cfg_out_height),
    .cfg_max_level  (cfg_max_level),
    .cfg_parity     (cfg_parity),
    .cfg_mesh_error (mesh_error),
    .fp_valid       (setup_fp_valid),
    .fp_data        (setup_fp_data),
    .credit_return  (setup_credit)
  );

  // DISPATCHER
  dwe_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .setup_valid  (setup_fp_valid),
    .setup_data   (setup_fp_data),
    .setup_credit (setup_credit),
    .lane_valid   (dispatch_valid),
    .lane_data    (dispatch_data),
    .lane_credit  (credit),
    .retire       (retire),
    .record_valid (record_valid),
    .record_flags (record_flags)
  );

  // LANES
  // LANE0 is fed over setup from the fill register, LANE1 feeds LANE2 and
  // LANE3 through its own fill feedthrough.
  // fill_out_valid[3] is always 0, so the next lane takes a tie there and the function is unchanged.
  dwe_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .fp_valid       (lane_fp_valid[0]),
    .fp_data        (lane_fp_data[0]),
    .credit_return  (lane_credit[0]),
    .res_valid      (lane_res_valid[0]),
    .res_tag        (lane_res_tag[0]),
    .res_pixel      (lane_res_pixel[0]),
    .res_dropped    (lane_res_dropped[0]),
    .req_valid      (lane_req_valid[0]),
    .req_data       (lane_req_data[0]),
    .fill_in_valid  ({3'b000, fill_lane_valid[0]}),
    .fill_in_data   (fill_lane_data),
    .fill_out_valid (),
    .fill_out_data  (),
    .cfg_src_width  (cfg_src_width),
    .cfg_src_height (cfg_src_height)
  );

  dwe_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .fp_valid       (lane_fp_valid[1]),
    .fp_data        (lane_fp_data[1]),
    .credit_return  (lane_credit[1]),
    .res_valid      (lane_res_valid[1]),
    .res_tag        (lane_res_tag[1]),
    .res_pixel      (lane_res_pixel[1]),
    .res_dropped    (lane_res_dropped[1]),
    .req_valid      (lane_req_valid[1]),
    .req_data       (lane_req_data[1]),
    .fill_in_valid  ({1'b0, fill_lane_valid[3:1]}),
    .fill_in_data   (fill_lane_data),
    .fill_out_valid (lane1_fill_out_valid),
    .fill_out_data  (lane1_fill_out_data),
    .cfg_src_width  (cfg_src_width),
    .cfg_src_height (cfg_src_height)
  );

  dwe_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .fp_valid       (lane_fp_valid[2]),
    .fp_data        (lane_fp_data[2]),
    .credit_return  (lane_credit[2]),
    .res_valid      (lane_res_valid[2]),
    .res_tag        (lane_res_tag[2]),
    .res_pixel      (lane_res_pixel[2]),
    .res_dropped    (lane_res_dropped[2]),
    .req_valid      (lane_req_valid[2]),
    .req_data       (lane_req_data[2]),
    .fill_in_valid  ({1'b0, lane1_fill_out_valid[2:0]}),
    .fill_in_data   (lane1_fill_out_data),
    .fill_out_valid (lane2_fill_out_valid),
    .fill_out_data  (lane2_fill_out_data),
    .cfg_src_width  (cfg_src_width),
    .cfg_src_height (cfg_src_height)
  );

  dwe_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .fp_valid       (lane_fp_valid[3]),
    .fp_data        (lane_fp_data[3]),
    .credit_return  (lane_credit[3]),
    .res_valid      (lane_res_valid[3]),
    .res_tag        (lane_res_tag[3]),
    .res_pixel      (lane_res_pixel[3]),
    .res_dropped    (lane_res_dropped[3]),
    .req_valid      (lane_req_valid[3]),
    .req_data       (lane_req_data[3]),
    .fill_in_valid  ({1'b0, lane2_fill_out_valid[2:0]}),
    .fill_in_data   (lane2_fill_out_data),
    .fill_out_valid (),
    .fill_out_data  (),
    .cfg_src_width  (cfg_src_width),
    .cfg_src_height (cfg_src_height)
  );

  // SPINE REGISTERS
  // Every long spine bus has a register stage at each end, the west one next
  // to the dispatcher, reorder buffer and arbiter and the east one at the
  // lane's pins, so that each spine crossing is a path of wire and repeaters.
  dwe_spine_register #(
    .VALIDS (LANES),
    .WIDTH  (LANE_FP_BITS)
  ) u_footprint_west (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (dispatch_valid),
    .in_data   (dispatch_data),
    .out_valid (spine_fp_valid),
    .out_data  (spine_fp_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_spine
    dwe_spine_register #(
      .WIDTH (LANE_FP_BITS)
    ) u_footprint_east (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (spine_fp_valid[lane]),
      .in_data   (spine_fp_data),
      .out_valid (lane_fp_valid[lane]),
      .out_data  (lane_fp_data[lane])
    );

    dwe_spine_register #(
      .WIDTH (RESULT_BITS)
    ) u_result_east (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (lane_res_valid[lane]),
      .in_data   ({lane_res_tag[lane], lane_res_pixel[lane]}),
      .out_valid (spine_res_valid[lane]),
      .out_data  (spine_res_data[lane])
    );

    dwe_spine_register #(
      .WIDTH (RESULT_BITS)
    ) u_result_west (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (spine_res_valid[lane]),
      .in_data   (spine_res_data[lane]),
      .out_valid (res_valid[lane]),
      .out_data  ({res_tag[lane], res_pixel[lane]})
    );

    dwe_spine_register #(
      .WIDTH (LANE_REQ_BITS)
    ) u_request_east (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (lane_req_valid[lane]),
      .in_data   (lane_req_data[lane]),
      .out_valid (spine_req_valid[lane]),
      .out_data  (spine_req_data[lane])
    );

    dwe_spine_register #(
      .WIDTH (LANE_REQ_BITS)
    ) u_request_west (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (spine_req_valid[lane]),
      .in_data   (spine_req_data[lane]),
      .out_valid (req_lane_valid[lane]),
      .out_data  (req_lane_data[lane])
    );

    dwe_spine_flags #(
      .WIDTH (2)
    ) u_flags_east (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_flags  ({lane_credit[lane], lane_res_dropped[lane]}),
      .out_flags (spine_flags[lane])
    );

    dwe_spine_flags #(
      .WIDTH (2)
    ) u_flags_west (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_flags  (spine_flags[lane]),
      .out_flags ({credit[lane], res_dropped[lane]})
    );
  end

  // REORDER BUFFER
  dwe_reorder u_reorder (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .port_open    (port_open),
    .record_valid (record_valid),
    .record_tag   (dispatch_data[83:79]),
    .record_flags (record_flags),
    .retire       (retire),
    .result_valid (res_valid),
    .result_tag   (res_tag),
    .result_pixel (res_pixel),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .frame_end    (frame_end)
  );

  // TILE REQUESTS
  dwe_miss_arbiter u_miss_arbiter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_open  (port_open),
    .lane_valid (req_lane_valid),
    .lane_data  (req_lane_data),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data)
  );

  // TILE FILLS
  dwe_fill_distribute u_fill_distribute (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_open  (port_open),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .lane_valid (fill_lane_valid),
    .lane_data  (fill_lane_data)
  );

  // FRAME CONTROL
  dwe_frame_control u_frame_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pending        (pending),
    .frame_end      (frame_end),
    .mesh_error     (mesh_error),
    .dropped        (res_dropped),
    .cfg_start      (cfg_start),
    .cfg_out_width  (cfg_out_width),
    .cfg_out_height (cfg_out_height),
    .cfg_max_level  (cfg_max_level),
    .cfg_parity     (cfg_parity),
    .cfg_src_width  (cfg_src_width),
    .cfg_src_height (cfg_src_height),
    .status         (core_status)
  );

  // REGISTERS
  dwe_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr[7:2]),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .shadow        (shadow),
    .dirty         (config_dirty),
    .snapshot_load (config_load),
    .transfer_open (config_open),
    .core_in_reset (core_in_reset),
    .status        (fabric_status)
  );

  // CONFIGURATION CROSSING
  dwe_cross_send #(
    .WIDTH ($bits(dwe_config_t))
  ) u_config_send (
    .clk       (hclk),
    .rst_n     (hresetn),
    .scan_en   (scan_en),
    .send      (config_dirty),
    .data      (shadow),
    .ack       (config_ack),
    .req       (config_req),
    .snapshot  (config_snapshot),
    .load      (config_load),
    .in_flight (config_open)
  );

  dwe_cross_receive #(
    .WIDTH       ($bits(dwe_config_t)),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_receive (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .req      (config_req),
    .snapshot (config_snapshot),
    .ack      (config_ack),
    .data     (pending)
  );

  // STATUS CROSSING
  dwe_cross_send #(
    .WIDTH ($bits(dwe_status_t))
  ) u_status_send (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .send      (1'b1),
    .data      (core_status),
    .ack       (status_ack),
    .req       (status_req),
    .snapshot  (status_snapshot),
    .load      (),
    .in_flight ()
  );

  // A fabric reset acknowledges the core's requests, so that reads give the
  // reset value until a snapshot taken after the fabric reset arrives.
  dwe_cross_receive #(
    .WIDTH        ($bits(dwe_status_t)),
    .ACK_IN_RESET (1'b1)
  ) u_status_receive (
    .clk      (hclk),
    .rst_n    (hresetn),
    .scan_en  (scan_en),
    .req      (status_req),
    .snapshot (status_snapshot),
    .ack      (status_ack),
    .data     (fabric_status)
  );

endmodule
