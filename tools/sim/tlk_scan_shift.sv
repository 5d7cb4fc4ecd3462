// Scan capture and shift through every chain of a stitched level, driven and checked at its pins
module tlk_scan_shift #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  input  logic [CHAINS-1:0] last_flop
);

  localparam int MAX_LENGTH = 1000;
  localparam int TAIL = 64;
  localparam int SHIFT = MAX_LENGTH + TAIL;
  localparam int MAX_REPORTS = 4;
  localparam int CAPTURES = 4;

  // one line a chain, in scan_in order: {scan_out index, length, inverted after the last flop, inverted}
  logic [35:0] chain_word [0:CHAINS-1];
  int exit_port [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit exit_inverted [CHAINS];
  bit pattern [CHAINS][SHIFT];
  int first_one [CHAINS];
  int mismatches [CHAINS];
  logic [0:CAPTURES-1] captured [CHAINS];
  logic [0:CAPTURES-1] strobed [CHAINS];
  int longest = 0;
  int failures = 0;
  bit [CHAINS-1:0] port_taken = '0;
  string lengths_file;

  task automatic fail(input string reason);
    $error("SCAN FAIL %s", reason);
    failures++;
  endtask

  initial begin
    logic sampled;
    logic expected;
    logic [CHAINS-1:0] loaded;
    int ones = 0;
    int zeros = 0;
    int changed = 0;

    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;

    if (!$value$plusargs("scan_lengths=%s", lengths_file)) begin
      fail("no +scan_lengths=FILE given");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      chain_word[c] = 'x;
    end
    $readmemh(lengths_file, chain_word);
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_word[c])) begin
        fail($sformatf("%s has no line for chain %0d", lengths_file, c));
        $finish;
      end
      exit_port[c] = int'(chain_word[c][35:20]);
      length[c] = int'(chain_word[c][19:4]);
      exit_inverted[c] = chain_word[c][1];
      inverted[c] = chain_word[c][0];
      if (exit_port[c] >= CHAINS || port_taken[exit_port[c]] || length[c] < 1 || length[c] > MAX_LENGTH) begin
        fail($sformatf("chain %0d: scan_out index %0d or length %0d out of range", c, exit_port[c], length[c]));
        $finish;
      end
      port_taken[exit_port[c]] = 1'b1;
      longest = (length[c] > longest) ? length[c] : longest;
      first_one[c] = -1;
      mismatches[c] = 0;
      // the first bit is 1, so the first 1 out of a flushed chain marks its length
      pattern[c][0] = 1'b1;
      for (int t = 1; t < SHIFT; t++) begin
        pattern[c][t] = 1'($urandom);
      end
    end
    $display("SCAN %0d chains, longest %0d flops", CHAINS, longest);

    // capture rounds from random state, test_mode held at 1
    for (int r = 0; r < CAPTURES; r++) begin
      repeat (longest + 8) begin
        @(negedge clk);
        for (int c = 0; c < CHAINS; c++) begin
          scan_in[c] = 1'($urandom);
        end
      end
      @(negedge clk);
      loaded = last_flop;
      scan_en = 1'b0;
      @(negedge clk);

      // Strobe before scan_en rises again. The last flop now shows at scan_out
      // through the AND with test_mode, where the AND with scan_en gave 0.
      for (int c = 0; c < CHAINS; c++) begin
        captured[c][r] = last_flop[c];
        strobed[c][r] = scan_out[exit_port[c]];
        expected = last_flop[c] ^ exit_inverted[c];
        if ($isunknown(last_flop[c])) begin
          fail($sformatf("chain %0d capture %0d: last flop holds %b", c, r, last_flop[c]));
        end else if (strobed[c][r] !== expected) begin
          fail($sformatf("chain %0d capture %0d: scan_out[%0d] %b, expected %b from its last flop",
                         c, r, exit_port[c], strobed[c][r], expected));
        end
        ones += int'(last_flop[c] === 1'b1);
        zeros += int'(last_flop[c] === 1'b0);
        changed += int'(last_flop[c] !== loaded[c]);
      end
      scan_en = 1'b1;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d capture: last flop %b, scan_out[%0d] %b", c, captured[c], exit_port[c], strobed[c]);
    end
    $display("SCAN capture: %0d strobes of the last flops, %0d at 1, %0d at 0, %0d changed at the capture edge",
             CAPTURES * CHAINS, ones, zeros, changed);
    if (ones == 0) begin
      fail("no last flop captured a 1, so a scan_out held at 0 would pass");
    end
    if (zeros == 0) begin
      fail("no last flop captured a 0, so a scan_out held at 1 would pass");
    end

    // flush with zeros, then shift the patterns in and compare what leaves
    scan_in = '0;
    repeat (longest + 8) @(negedge clk);
    for (int t = 0; t < SHIFT; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        sampled = scan_out[exit_port[c]];
        expected = ((t >= length[c]) ? pattern[c][t - length[c]] : 1'b0) ^ inverted[c];
        if (sampled !== expected) begin
          mismatches[c]++;
          if (mismatches[c] <= MAX_REPORTS) begin
            $display("SCAN chain %0d shift %0d: scan_out[%0d] %b, expected %b", c, t, exit_port[c], sampled, expected);
          end
        end
        if (first_one[c] < 0 && (sampled ^ inverted[c]) === 1'b1) begin
          first_one[c] = t;
        end
        scan_in[c] = pattern[c][t];
      end
    end

    // outside scan test: scan_out held low, shifting or not
    @(negedge clk);
    test_mode = 1'b0;
    for (int cycle = 0; cycle < 4; cycle++) begin
      scan_en = (cycle < 2);
      @(negedge clk);
      if (scan_out !== '0) begin
        fail($sformatf("scan_out %b while test_mode is 0 and scan_en %b", scan_out, scan_en));
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d: scan_in[%0d] -> scan_out[%0d], length %0d, measured %0d, mismatches %0d",
               c, c, exit_port[c], length[c], first_one[c], mismatches[c]);
      if (first_one[c] != length[c] || mismatches[c] > 0) begin
        fail($sformatf("chain %0d shifts through %0d flops with %0d mismatches, against %0d in the netlist",
                       c, first_one[c], mismatches[c], length[c]));
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
