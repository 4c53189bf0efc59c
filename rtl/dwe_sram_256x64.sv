// Single-port 256x64 SRAM wrapper around the fakeram macro.
module dwe_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,     // read or write this cycle
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data   // valid the cycle after a read, undefined otherwise
);

  // CLOCK GATE
  // The macro takes its clock-pin energy on every edge, enabled or not, so
  // the edge is passed only in a cycle that reads or writes it. The enable
  // must be exactly the macro's own: one taken a stage earlier stops the
  // edge that reads or writes.
  logic macro_clk;

  dwe_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
