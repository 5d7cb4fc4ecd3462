// Scan shift bench of the partition's stitched netlist
module tlk_scan_linker_tb;
  import tlk_pkg::*;

  logic clk = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [SCAN_LINKER-1:0] scan_in;
  logic [SCAN_LINKER-1:0] scan_out;
  logic [SCAN_LINKER-1:0] last_flop;

  // shift clock, 25 MHz
  always #20ns clk = ~clk;

  tlk_linker dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .cand_data    ('0),
    .cand_tag     ('0),
    .seed_valid   (1'b0),
    .seed_index   ('0),
    .seed_drift   ('0),
    .seed_arrival ('0),
    .seed_window  ('0),
    .seed_offset  ('0),
    .cfg_valid    (1'b0),
    .cfg_select   (1'b0),
    .cfg_data     ('0),
    .trk_valid    (),
    .trk_index    (),
    .trk_time     (),
    .trk_mask     (),
    .trk_refit    (),
    .trk_lr       (),
    .trk_key_index(),
    .trk_key_tag  (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // last flops' Q, probed by the module that sim_scan.sh writes
  tlk_scan_last_flops u_last_flops (
    .q(last_flop)
  );

  tlk_scan_shift #(.CHAINS(SCAN_LINKER)) u_shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .last_flop(last_flop)
  );

endmodule
