// Unknown-value watch on the control outputs, bound into the testbench
module tlk_xwatch
  import tlk_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic [127:0]     trk_data,
  input logic             bist_done,
  input logic [7:0]       bist_fail,
  input logic [NSCAN-1:0] scan_out
);

  localparam int NEVER = 32'h7fff_ffff;
  localparam int MAX_REPORTS = 4;

  // cycle n ends with rising edge n + 1, so the falling edge after rising edge n lies in cycle n
  int cycle = 0;
  int armed_from = NEVER;
  int start_unknown = -1;
  int start_valid_unknown = 0;
  int checked = 0;
  int unknown_cycles = 0;

  function automatic int unknown_bits();
    logic [NSCAN+136:0] watched;
    int count;
    watched = {trk_data, bist_done, bist_fail, scan_out};
    count = 0;
    foreach (watched[i]) begin
      count += int'($isunknown(watched[i]));
    end
    return count;
  endfunction

  // cycle 0 has no falling edge, so its reset level is read just after time 0
  initial begin
    #1ps;
    if (rst_n === 1'b0) begin
      armed_from = RESET_DEPTH + 1;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (start_unknown < 0) begin
      start_unknown = unknown_bits();
      for (int q = 0; q < 4; q++) begin
        start_valid_unknown += int'($isunknown(trk_data[32 * q]));
      end
    end
    if (armed_from == NEVER && rst_n === 1'b0) begin
      armed_from = cycle + RESET_DEPTH + 1;
    end
    if (cycle >= armed_from) begin
      checked++;
      if (unknown_bits() > 0) begin
        unknown_cycles++;
        if (unknown_cycles <= MAX_REPORTS) begin
          $display("XWATCH cycle %0d: unknown control output, trk_data %h bist_done %b bist_fail %b scan_out %b",
                   cycle, trk_data, bist_done, bist_fail, scan_out);
        end
      end
    end
  end

  final begin
    $display("XWATCH start_unknown_bits %0d start_unknown_valid %0d checked_cycles %0d unknown_cycles %0d",
             start_unknown, start_valid_unknown, checked, unknown_cycles);
    if (start_valid_unknown != 4) begin
      $error("XWATCH the outputs were known before the reset acted, so the run did not start from X");
    end
    if (checked == 0 || unknown_cycles > 0) begin
      $error("XWATCH FAIL");
    end
  end

endmodule

bind tlk_tb tlk_xwatch u_xwatch (
  .clk      (clk),
  .rst_n    (rst_n),
  .trk_data (trk_data),
  .bist_done(bist_done),
  .bist_fail(bist_fail),
  .scan_out (scan_out)
);
