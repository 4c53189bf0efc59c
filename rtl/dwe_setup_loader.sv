// Mesh node intake into the three row buffers, with their read port.
module dwe_setup_loader (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        mesh_valid,
  output logic        mesh_ready,
  input  logic [48:0] mesh_data,
  input  logic        frame_start,
  input  logic [7:0]  width,            // cells per line, nodes per row less one
  input  logic [7:0]  height,           // cell rows, node rows less one
  output logic        mesh_error,
  output logic        band_ready,       // two unreleased rows are complete
  input  logic        row_release,
  input  logic        read_enable,
  input  logic [1:0]  read_top,
  input  logic [1:0]  read_bottom,
  input  logic [7:0]  read_column,
  output logic [47:0] read_top_node,    // the cycle after read_enable
  output logic [47:0] read_bottom_node
);

  // PORT REGISTERS
  logic        mesh_valid_q;
  logic        ready_d;                 // mesh_ready one cycle late, to pair with mesh_valid_q
  logic [48:0] mesh_data_q;
  logic        accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_valid_q <= 1'b0;
      ready_d <= 1'b0;
    end else begin
      mesh_valid_q <= mesh_valid;
      ready_d <= mesh_ready;
    end
  end

  always_ff @(posedge clk) begin
    mesh_data_q <= mesh_data;
  end

  assign accepted = mesh_valid_q && ready_d;

  // WRITE POSITION
  // ahead counts complete rows that the cell engine has not released, so the
  // row being written needs ahead <= 2 and the row after it ahead <= 1.
  logic       loading;
  logic       expect_first;
  logic [7:0] write_row;
  logic [7:0] write_column;
  logic [7:0] columns_left;
  logic [1:0] write_buffer;
  logic [1:0] ahead;
  logic       row_done;
  logic       last_row;

  assign row_done = accepted && (columns_left == 8'd0);
  assign last_row = (write_row == height);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      expect_first <= 1'b0;
      write_row <= '0;
      write_column <= '0;
      columns_left <= '0;
      write_buffer <= '0;
      ahead <= '0;
      mesh_error <= 1'b0;
    end else if (frame_start) begin
      loading <= 1'b1;
      expect_first <= 1'b1;
      write_row <= '0;
      write_column <= '0;
      columns_left <= width;
      write_buffer <= '0;
      ahead <= '0;
      mesh_error <= 1'b0;
    end else begin
      mesh_error <= accepted && (mesh_data_q[48] != expect_first);
      if (accepted) begin
        expect_first <= 1'b0;
      end
      if (row_done) begin
        write_row <= write_row + 8'd1;
        write_column <= '0;
        columns_left <= width;
        write_buffer <= (write_buffer == 2'd2) ? 2'd0 : write_buffer + 2'd1;
        if (last_row) begin
          loading <= 1'b0;
        end
      end else if (accepted) begin
        write_column <= write_column + 8'd1;
        columns_left <= columns_left - 8'd1;
      end
      ahead <= ahead + 2'(row_done) - 2'(row_release);
    end
  end

  // READY
  // The node that may be accepted next cycle sits behind the one being written
  // now and the one that may be accepted in this cycle, so both are counted
  // whether or not mesh_valid is high.
  logic [1:0] in_flight;
  logic       fits_row;
  logic       room;

  assign in_flight = 2'(accepted) + 2'(mesh_ready);
  assign fits_row = (in_flight == 2'd0) || (in_flight == 2'd1 && columns_left != 8'd0) || (columns_left > 8'd1);
  assign room = fits_row ? (ahead <= 2'd2) : (!last_row && ahead <= 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_ready <= 1'b0;
    end else begin
      mesh_ready <= loading && !frame_start && room;
    end
  end

  assign band_ready = ahead[1];

  // ROW BUFFERS
  // The loader only writes the buffer of a row that the cell engine has
  // released, so a buffer never sees a read and a write in one cycle.
  logic [1:0]       read_top_q;
  logic [1:0]       read_bottom_q;
  logic [63:0]      read_data [3];

  for (genvar b = 0; b < 3; b++) begin : buffer
    logic write_here;
    logic read_here;

    assign write_here = accepted && (write_buffer == 2'(b));
    assign read_here = read_enable && (read_top == 2'(b) || read_bottom == 2'(b));

    dwe_sram_256x64 u_row (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (write_here || read_here),
      .write      (write_here),
      .address    (write_here ? write_column : read_column),
      .write_data ({16'h0000, mesh_data_q[47:0]}),
      .read_data  (read_data[b])
    );

`ifndef SYNTHESIS
    // The state before the first reset is arbitrary, so the check waits for it.
    logic checks_on = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n)
        checks_on <= 1'b1;
    end

    no_port_conflict : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(write_here && read_here));
`endif
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_top_q <= read_top;
      read_bottom_q <= read_bottom;
    end
  end

  always_comb begin
    case (read_top_q)
      2'd0:    read_top_node = read_data[0][47:0];
      2'd1:    read_top_node = read_data[1][47:0];
      default: read_top_node = read_data[2][47:0];
    endcase
    case (read_bottom_q)
      2'd0:    read_bottom_node = read_data[0][47:0];
      2'd1:    read_bottom_node = read_data[1][47:0];
      default: read_bottom_node = read_data[2][47:0];
    endcase
  end

endmodule
