// Four single-port texel banks, shared between fill writes and probe reads.
module dwe_lane_banks
  import dwe_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 fill_write,
  input  logic [247:0]         fill_data,         // texels, beat and slot

  input  logic [3:0]           read_enable,
  input  logic [3:0][7:0]      read_address,
  output logic [3:0][59:0]     read_data
);

  // A beat's texel i goes to bank {i[2], i[0]}, in the upper half when i[1] is set.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int LOWER = 4 * (bank / 2) + (bank % 2);
    localparam int UPPER = LOWER + 2;

    logic [7:0]  address;
    logic [63:0] write_data;
    logic [63:0] word;

    assign address    = fill_write ? fill_data[247:240] : read_address[bank];
    assign write_data = {4'd0,
                         fill_data[TEXEL_BITS*UPPER +: TEXEL_BITS],
                         fill_data[TEXEL_BITS*LOWER +: TEXEL_BITS]};

    dwe_sram_256x64 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (fill_write || read_enable[bank]),
      .write      (fill_write),
      .address    (address),
      .write_data (write_data),
      .read_data  (word)
    );

    assign read_data[bank] = word[59:0];
  end

endmodule
