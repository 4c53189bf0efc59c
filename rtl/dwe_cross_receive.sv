// Destination side of a four-phase handshake that captures the source snapshot.
module dwe_cross_receive #(
  parameter int               WIDTH        = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE  = '0,
  parameter logic             ACK_IN_RESET = 1'b0   // acknowledge held in reset
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             req,           // from the source clock
  input  logic [WIDTH-1:0] snapshot,      // held by the source while req is high
  output logic             ack,
  output logic [WIDTH-1:0] data
);

  logic req_synced;
  logic capture;
  logic data_clk;

  dwe_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (req_synced)
  );

  assign capture = req_synced & !ack;

  // With ACK_IN_RESET = 1 the source drops a request raised before this
  // side's reset and loads no snapshot until the reset ends, so no snapshot
  // from before the reset is captured after it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ack <= ACK_IN_RESET;
    else
      ack <= req_synced;
  end

  // CAPTURE
  dwe_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (capture | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n)
      data <= RESET_VALUE;
    else
      data <= snapshot;
  end

endmodule
