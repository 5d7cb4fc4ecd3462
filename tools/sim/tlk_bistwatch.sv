// BIST result watch: run length and each macro's fail flag, bound into the testbench
module tlk_bistwatch
  import tlk_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       bist_en,
  input logic       bist_start,
  input logic       bist_done,
  input logic [7:0] bist_fail
);

  localparam int NEVER = 32'h7fff_ffff;
  localparam int LIMIT = 25000;

  // the falling edge after rising edge n lies in cycle n, as the testbench counts
  int cycle = 0;
  int accept_from = NEVER;
  int start_cycle = NEVER;
  int done_cycle = NEVER;
  logic [7:0] flags = 'x;
  logic rst_n_before = 1'b1;
  logic [7:0] expected = '0;
  logic [7:0] port1_only = '0;

  // macros named in a comma-separated list such as 0,3,5,6
  function automatic logic [7:0] macro_set(input string numbers);
    int value;
    bit digits;
    macro_set = '0;
    value = 0;
    digits = 1'b0;
    for (int i = 0; i <= numbers.len(); i++) begin
      if (i < numbers.len() && numbers[i] >= "0" && numbers[i] <= "9") begin
        value = 10 * value + (numbers[i] - "0");
        digits = 1'b1;
      end else begin
        if (digits && value < 8) begin
          macro_set[value] = 1'b1;
        end
        value = 0;
        digits = 1'b0;
      end
    end
  endfunction

  initial begin
    string numbers;
    if ($value$plusargs("sram_fault=%s", numbers)) begin
      expected = macro_set(numbers);
    end
    if ($value$plusargs("sram_fault_port1=%s", numbers)) begin
      port1_only = macro_set(numbers) & expected;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // A reset abandons a run that has not finished, as in the testbench.
  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      accept_from = NEVER;
      if (done_cycle == NEVER) begin
        start_cycle = NEVER;
      end
    end else if (rst_n_before === 1'b0) begin
      accept_from = cycle + RESET_DEPTH;
    end
    rst_n_before = rst_n;
    if (start_cycle == NEVER && cycle >= accept_from && bist_en === 1'b1 && bist_start === 1'b1) begin
      start_cycle = cycle;
    end
    if (start_cycle != NEVER && done_cycle == NEVER && bist_done === 1'b1) begin
      done_cycle = cycle;
      flags = bist_fail;
    end
  end

  final begin
    string fault;
    if (start_cycle == NEVER || done_cycle == NEVER) begin
      $error("BISTWATCH FAIL no BIST run finished (start cycle %0d)", start_cycle);
    end else begin
      $display("BISTWATCH run from cycle %0d to %0d: %0d cycles", start_cycle, done_cycle, done_cycle - start_cycle);
      for (int m = 0; m < 8; m++) begin
        fault = !expected[m] ? "none" : port1_only[m] ? "port 1 only" : "stored";
        $display("BISTWATCH macro %0d (quadrant %0d %s table): fault %s, bist_fail %b, expected %b",
                 m, m / 2, (m % 2 == 0) ? "window" : "offset", fault, flags[m], expected[m]);
      end
      if (done_cycle - start_cycle >= LIMIT || flags !== expected) begin
        $error("BISTWATCH FAIL %0d cycles, bist_fail %b against %b", done_cycle - start_cycle, flags, expected);
      end else begin
        $display("BISTWATCH PASS");
      end
    end
  end

endmodule

bind tlk_tb tlk_bistwatch u_bistwatch (
  .clk       (clk),
  .rst_n     (rst_n),
  .bist_en   (bist_en),
  .bist_start(bist_start),
  .bist_done (bist_done),
  .bist_fail (bist_fail)
);
