`timescale 1ns/1ps

module dwe_eco_tb;

  dwe_tb u_bench ();

  // The ECO dispatcher passes over a full lane, so which lane requests which
  // tile depends on timing, except in the first 16 footprints after a core
  // reset. The ECO case folders list the requests of those footprints alone.
  initial begin
    #1;
    u_bench.u_fetch.first_pixels_only = 1'b1;
    u_bench.u_fetch.request_root = u_bench.u_sink.pixel_root;
  end

endmodule
