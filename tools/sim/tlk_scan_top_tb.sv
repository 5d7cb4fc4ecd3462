// Scan shift bench of the top's stitched netlist with its four partitions
module tlk_scan_top_tb;
  import tlk_pkg::*;

  logic clk = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [NSCAN-1:0] scan_in;
  logic [NSCAN-1:0] scan_out;
  logic [NSCAN-1:0] last_flop;

  // shift clock, 25 MHz
  always #20ns clk = ~clk;

  tlk_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .seg_data  ('0),
    .trk_data  (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .bist_en   (1'b0),
    .bist_start(1'b0),
    .bist_done (),
    .bist_fail ()
  );

  // last flops' Q, probed by the module that sim_scan.sh writes
  tlk_scan_last_flops u_last_flops (
    .q(last_flop)
  );

  tlk_scan_shift #(.CHAINS(NSCAN)) u_shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .last_flop(last_flop)
  );

endmodule
