// Self-checking testbench of one linker partition at its own pins, driven by the reference model's vectors
module tlk_linker_tb;
  import tlk_pkg::*;

  localparam int MAX_LINES = 4096;
  localparam int MAX_REPORTS = 4;
  localparam int REPORT_CYCLES = 8;
  localparam int NEVER = 32'h7fff_ffff;

  // stimulus word, from bit 0 up
  localparam int TAG_AT = CANDS * CW;
  localparam int OFFSET_AT = TAG_AT + TAGW;
  localparam int WINDOW_AT = OFFSET_AT + 32;
  localparam int ARRIVAL_AT = WINDOW_AT + 32;
  localparam int DRIFT_AT = ARRIVAL_AT + ARRW;
  localparam int INDEX_AT = DRIFT_AT + 10;
  localparam int SEED_VALID_AT = INDEX_AT + LW;
  localparam int CFG_DATA_AT = SEED_VALID_AT + 1;
  localparam int CFG_SELECT_AT = CFG_DATA_AT + 32;
  localparam int CFG_VALID_AT = CFG_SELECT_AT + 1;
  localparam int RST_N_AT = CFG_VALID_AT + 1;
  localparam int STIM_USED = RST_N_AT + 1;

  // expected word, from bit 0 up, with the care bit on top
  localparam int TIME_AT = 1 + LW;
  localparam int MASK_AT = TIME_AT + TIMEW;
  localparam int REFIT_AT = MASK_AT + OUTER;
  localparam int LR_AT = REFIT_AT + 1;
  localparam int KEY_INDEX_AT = LR_AT + OUTER;
  localparam int KEY_TAG_AT = KEY_INDEX_AT + OUTER * LW;
  localparam int CARE_AT = KEY_TAG_AT + OUTER * TAGW;
  localparam int EXPECT_USED = CARE_AT + 1;

  // each line has at least one spare bit on top, which stays 0 in a line that was read
  localparam int STIM_W = 4 * (STIM_USED / 4 + 1);
  localparam int EXPECT_W = 4 * (EXPECT_USED / 4 + 1);

  logic                   clk;
  logic                   rst_n;
  logic [CANDS*CW-1:0]    cand_data;
  logic [TAGW-1:0]        cand_tag;
  logic                   seed_valid;
  logic [LW-1:0]          seed_index;
  logic [9:0]             seed_drift;
  logic [ARRW-1:0]        seed_arrival;
  logic [31:0]            seed_window;
  logic [31:0]            seed_offset;
  logic                   cfg_valid;
  logic                   cfg_select;
  logic [31:0]            cfg_data;
  logic                   trk_valid;
  logic [LW-1:0]          trk_index;
  logic [TIMEW-1:0]       trk_time;
  logic [OUTER-1:0]       trk_mask;
  logic                   trk_refit;
  logic [OUTER-1:0]       trk_lr;
  logic [OUTER*LW-1:0]    trk_key_index;
  logic [OUTER*TAGW-1:0]  trk_key_tag;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_LINKER-1:0] scan_in;
  logic [SCAN_LINKER-1:0] scan_out;

  tlk_linker dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cand_data    (cand_data),
    .cand_tag     (cand_tag),
    .seed_valid   (seed_valid),
    .seed_index   (seed_index),
    .seed_drift   (seed_drift),
    .seed_arrival (seed_arrival),
    .seed_window  (seed_window),
    .seed_offset  (seed_offset),
    .cfg_valid    (cfg_valid),
    .cfg_select   (cfg_select),
    .cfg_data     (cfg_data),
    .trk_valid    (trk_valid),
    .trk_index    (trk_index),
    .trk_time     (trk_time),
    .trk_mask     (trk_mask),
    .trk_refit    (trk_refit),
    .trk_lr       (trk_lr),
    .trk_key_index(trk_key_index),
    .trk_key_tag  (trk_key_tag),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic [STIM_W-1:0] stim [0:MAX_LINES-1];
  logic [EXPECT_W-1:0] expect_word [0:MAX_LINES-1];
  logic [31:0] length_word [0:0];

  string test_name = "";
  real period_ns = 9.615;
  int period_ps = 9615;
  int skew_ps = 961;
  int length = 0;
  bit clock_on = 1'b0;
  bit failed = 1'b0;

  // run state
  int line = 0;
  int errors = 0;
  int first_error_line = NEVER;
  int checked = 0;
  int tracks = 0;
  int expected_tracks = 0;

  function automatic string output_fields(input logic [CARE_AT-1:0] word);
    return $sformatf("valid %0d index %0d time %0d mask %4b refit %0d lr %4b key_index %h key_tag %h",
                     word[0], word[1 +: LW], word[TIME_AT +: TIMEW], word[MASK_AT +: OUTER], word[REFIT_AT],
                     word[LR_AT +: OUTER], word[KEY_INDEX_AT +: OUTER * LW], word[KEY_TAG_AT +: OUTER * TAGW]);
  endfunction

  // $fatal gives the simulator a non-zero exit code. The caller stops here in
  // case the simulation ends only after the time step.
  task automatic finish_fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $fatal(1, "bench failed");
    end
    wait (!failed);
  endtask

  // clock
  initial begin
    clk = 1'b0;
    wait (clock_on);
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b1;
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // watchdog on edges, independent of the main loop
  initial begin
    int limit;
    wait (clock_on);
    limit = length + 100;
    repeat (limit) @(posedge clk);
    finish_fail($sformatf("watchdog time-out after %0d cycles at line %0d", limit, line));
  end

  task automatic apply(input logic [STIM_W-1:0] word);
    cand_data = word[0 +: CANDS * CW];
    cand_tag = word[TAG_AT +: TAGW];
    seed_offset = word[OFFSET_AT +: 32];
    seed_window = word[WINDOW_AT +: 32];
    seed_arrival = word[ARRIVAL_AT +: ARRW];
    seed_drift = word[DRIFT_AT +: 10];
    seed_index = word[INDEX_AT +: LW];
    seed_valid = word[SEED_VALID_AT];
    cfg_data = word[CFG_DATA_AT +: 32];
    cfg_select = word[CFG_SELECT_AT];
    cfg_valid = word[CFG_VALID_AT];
    rst_n = word[RST_N_AT];
    for (int i = 0; i < SCAN_LINKER; i++) begin
      scan_in[i] = 1'($urandom);
    end
  endtask

  // every output in every cycle where the model fixes it
  task automatic check_cycle(input logic [EXPECT_W-1:0] expected);
    logic [CARE_AT-1:0] actual;

    actual = {trk_key_tag, trk_key_index, trk_lr, trk_refit, trk_mask, trk_time, trk_index, trk_valid};
    if (!expected[CARE_AT]) begin
      return;
    end
    checked++;
    expected_tracks += int'(expected[0]);
    tracks += int'(trk_valid === 1'b1);
    if (actual !== expected[CARE_AT-1:0]) begin
      errors++;
      if (first_error_line == NEVER) begin
        first_error_line = line;
      end
      if (errors <= MAX_REPORTS) begin
        $display("mismatch cycle %0d: expected %s", line, output_fields(expected[CARE_AT-1:0]));
        $display("mismatch cycle %0d: actual   %s", line, output_fields(actual));
      end
    end
  endtask

  // main loop
  initial begin
    rst_n = 1'b0;
    cand_data = '0;
    cand_tag = '0;
    seed_valid = 1'b0;
    seed_index = '0;
    seed_drift = '0;
    seed_arrival = '0;
    seed_window = '0;
    seed_offset = '0;
    cfg_valid = 1'b0;
    cfg_select = 1'b0;
    cfg_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    length_word[0] = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      finish_fail("no +test=NAME given");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    skew_ps = period_ps / 10;
    if (period_ps < 100) begin
      finish_fail($sformatf("period_ns %f is too short", period_ns));
    end

    $readmemh($sformatf("tests/linker/%s/length.hex", test_name), length_word);
    length = int'(length_word[0]);
    if (length <= 0 || length > MAX_LINES) begin
      finish_fail($sformatf("vectors %s: length %0d is missing or out of range", test_name, length));
    end
    // the spare bits above each word stay set where a file ends early
    for (int n = 0; n < length; n++) begin
      stim[n] = '1;
      expect_word[n] = '1;
    end
    $readmemh($sformatf("tests/linker/%s/stim.hex", test_name), stim, 0, length - 1);
    $readmemh($sformatf("tests/linker/%s/expect.hex", test_name), expect_word, 0, length - 1);
    for (int n = 0; n < length; n++) begin
      if ($isunknown(stim[n]) || $isunknown(expect_word[n]) || stim[n][STIM_W-1:STIM_USED] != '0
          || expect_word[n][EXPECT_W-1:EXPECT_USED] != '0) begin
        finish_fail($sformatf("vectors %s: line %0d of stim.hex or expect.hex is missing", test_name, n));
      end
    end
    $display("vectors %s: %0d lines, period %0d ps", test_name, length, period_ps);

    apply(stim[0]);
    clock_on = 1'b1;
    #((period_ps - period_ps / 2 - skew_ps) * 1ps);

    forever begin
      check_cycle(expect_word[line]);
      if (errors > 0 && (errors >= MAX_REPORTS || line >= first_error_line + REPORT_CYCLES)) begin
        finish_fail($sformatf("first error in cycle %0d, %0d in all", first_error_line, errors));
      end
      if (line == length - 1) begin
        break;
      end
      line++;

      @(posedge clk);
      #(skew_ps * 1ps);
      apply(stim[line]);
      #((period_ps - 2 * skew_ps) * 1ps);
    end

    if (errors > 0) begin
      finish_fail($sformatf("first error in cycle %0d, %0d in all", first_error_line, errors));
    end
    // vectors that expect no track would check next to nothing
    if (expected_tracks == 0) begin
      finish_fail($sformatf("vectors %s expect no track", test_name));
    end
    $display("checked %0d cycles, %0d tracks", checked, tracks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
