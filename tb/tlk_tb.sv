// Self-checking testbench of the segment linker at its pins, driven by the reference model's cases
module tlk_tb;
  import tlk_pkg::*;

  localparam int MAX_LINES = 16384;
  localparam int BIST_LIMIT = 25000;
  // March C- makes 10 accesses per word on the single port 0, for each of the two backgrounds
  localparam int BIST_SHORTEST = 2 * 10 * 512;
  localparam int MAX_REPORTS = 4;
  localparam int REPORT_CYCLES = 8;
  localparam int ISOLATION = 24;
  localparam int LATENCY_SEARCH = 64;
  localparam int SUSTAINED_MIN = 1500;
  localparam int MODE_SETTLE = RESET_DEPTH + 2;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int LONG_AGO = -1_000_000;

  // stimulus and expectation words
  localparam int STIM_WAIT = 405;
  localparam int STIM_SCAN_EN = 404;
  localparam int STIM_TEST_MODE = 403;
  localparam int STIM_BIST_START = 402;
  localparam int STIM_BIST_EN = 401;
  localparam int STIM_RST_N = 400;
  localparam int EXPECT_CHECK = 132;

  logic clk;
  logic rst_n;
  logic [399:0] seg_data;
  logic [127:0] trk_data;
  logic scan_en;
  logic test_mode;
  logic [NSCAN-1:0] scan_in;
  logic [NSCAN-1:0] scan_out;
  logic bist_en;
  logic bist_start;
  logic bist_done;
  logic [7:0] bist_fail;

  tlk_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .seg_data  (seg_data),
    .trk_data  (trk_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .bist_en   (bist_en),
    .bist_start(bist_start),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  logic [407:0] stim [0:MAX_LINES-1];
  logic [143:0] expect_word [0:MAX_LINES-1];
  logic [31:0] length_word [0:0];

  string test_name = "";
  real period_ns = 9.615;
  int period_ps = 9615;
  int skew_ps = 961;
  int length = 0;
  int wait_lines = 0;
  bit clock_on = 1'b0;
  bit failed = 1'b0;

  // run state
  int cycle = 0;
  int line = 0;
  int errors = 0;
  int first_error_cycle = NEVER;
  int first_error_line = 0;
  int armed_from = NEVER;
  int accept_from = NEVER;
  bit reset_seen = 1'b0;
  bit rst_n_before = 1'b1;
  bit waiting = 1'b0;
  int wait_cycles = 0;

  // BIST state
  int bist_en_last = LONG_AGO;
  int bist_start_cycle = NEVER;
  int bist_done_cycle = NEVER;
  int flags_clear_from = NEVER;
  int bist_figure = -1;
  logic bist_done_before = 1'b0;
  logic [7:0] bist_fail_before = '0;
  bit [7:0] reset_history = '0;

  // enables as decoded from the stimulus, for the latency probe
  bit [3:0] enables = 4'b0;

  // latency and throughput
  int last_seed_cycle = LONG_AGO;
  bit probe_active = 1'b0;
  int probe_cycle = 0;
  int probe_quadrant = 0;
  int probe_sector = 0;
  int latency = -1;
  int full_first = -1;
  int full_last = -1;
  longint tracks_since_full = 0;
  longint tracks_at_full_last = 0;

  function automatic string track_fields(input logic [31:0] word);
    return $sformatf("%08h (time %0d lr %4b refit %0d mask %4b sector %0d valid %0d)",
                     word, word[31:18], word[17:14], word[13], word[12:9], word[8:1], word[0]);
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

  task automatic report(input string message);
    errors++;
    if (first_error_cycle == NEVER) begin
      first_error_cycle = cycle;
      first_error_line = line;
    end
    if (errors <= MAX_REPORTS) begin
      $display("%s", message);
    end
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
    limit = length + wait_lines * (BIST_LIMIT + 1) + 100;
    repeat (limit) @(posedge clk);
    finish_fail($sformatf("watchdog time-out after %0d cycles at line %0d", limit, line));
  end

  task automatic apply(input logic [407:0] word);
    seg_data = word[399:0];
    rst_n = word[STIM_RST_N];
    bist_en = word[STIM_BIST_EN];
    bist_start = word[STIM_BIST_START];
    test_mode = word[STIM_TEST_MODE];
    scan_en = word[STIM_SCAN_EN];
    for (int i = 0; i < NSCAN; i++) begin
      scan_in[i] = 1'($urandom);
    end
  endtask

  // reset, enables and seeds of the cycle just applied
  task automatic follow_stimulus(input logic [407:0] word);
    logic [19:0] segment;
    logic [19:0] config_word [4];
    logic [31:0] config_data;
    int seeds;
    int sector;
    bit accepted;

    if (!word[STIM_RST_N]) begin
      if (rst_n_before) begin
        if (!reset_seen) begin
          armed_from = cycle + RESET_DEPTH + 1;
        end
        reset_seen = 1'b1;
        flags_clear_from = cycle + RESET_DEPTH + 1;
      end
      accept_from = NEVER;
      enables = 4'b0;
      // A reset ends or abandons the run, so the next start is measured afresh.
      bist_start_cycle = NEVER;
      bist_done_cycle = NEVER;
    end else if (!rst_n_before) begin
      accept_from = cycle + RESET_DEPTH;
    end
    rst_n_before = word[STIM_RST_N];
    reset_history[cycle % 8] = !word[STIM_RST_N];

    if (word[STIM_BIST_EN]) begin
      bist_en_last = cycle;
    end
    if (word[STIM_BIST_EN] && word[STIM_BIST_START] && cycle >= accept_from && bist_start_cycle == NEVER) begin
      bist_start_cycle = cycle;
    end

    if (word[STIM_BIST_EN] || word[STIM_TEST_MODE]) begin
      enables = 4'b0;
    end
    accepted = cycle >= accept_from;

    seeds = 0;
    for (int k = 0; k < SLOTS; k++) begin
      segment = word[20 * (SLOTS * SEED_SL + k) +: 20];
      sector = int'(segment[19:12]);
      if (accepted && segment[0] && sector < SECTORS && enables[sector / QSECT]) begin
        seeds++;
        if (!probe_active && latency < 0 && cycle - last_seed_cycle > ISOLATION) begin
          probe_active = 1'b1;
          probe_cycle = cycle;
          probe_quadrant = sector / QSECT;
          probe_sector = sector;
        end
      end
    end
    if (probe_active && probe_cycle == cycle && seeds != 1) begin
      probe_active = 1'b0;
    end
    if (seeds > 0) begin
      last_seed_cycle = cycle;
    end

    // an enable write applies to the seeds of the next cycle
    for (int k = 0; k < 4; k++) begin
      config_word[k] = word[20 * k +: 20];
    end
    config_data = {config_word[3][16:1], config_word[2][16:1]};
    if (accepted && config_word[0][0] && config_word[0][19:12] == 8'(CONFIG_SECTOR)
        && config_word[0][10:9] == TARGET_ENABLE && !word[STIM_BIST_EN] && !word[STIM_TEST_MODE]) begin
      enables[config_word[0][8:7]] = config_data[0];
    end
  endtask

  // checks of one sampled cycle
  task automatic check_cycle(input logic [407:0] word, input logic [143:0] expected, input bit compare);
    logic [31:0] actual_slot;
    logic [31:0] expected_slot;
    bit armed;
    bit outside_bist;
    int valid_slots;

    armed = cycle >= armed_from;
    outside_bist = !word[STIM_BIST_EN] && cycle - bist_en_last > MODE_SETTLE;

    if (armed) begin
      if ($isunknown(trk_data)) begin
        report($sformatf("cycle %0d line %0d: trk_data has unknown bits %h", cycle, line, trk_data));
      end
      if ($isunknown({bist_done, bist_fail})) begin
        report($sformatf("cycle %0d line %0d: bist_done or bist_fail unknown", cycle, line));
      end
      for (int q = 0; q < SLOTS; q++) begin
        actual_slot = trk_data[32 * q +: 32];
        if (!actual_slot[0] && actual_slot != '0) begin
          report($sformatf("cycle %0d line %0d slot %0d: invalid slot not zero, actual %s",
                           cycle, line, q, track_fields(actual_slot)));
        end
        if (actual_slot[0] && int'(actual_slot[8:1]) / QSECT != q) begin
          report($sformatf("cycle %0d line %0d slot %0d: seed sector of another quadrant, actual %s",
                           cycle, line, q, track_fields(actual_slot)));
        end
        if (actual_slot[0] && (actual_slot[12:9] == '0 || (actual_slot[17:14] & ~actual_slot[12:9]) != '0)) begin
          report($sformatf("cycle %0d line %0d slot %0d: empty mask or lr bit outside the mask, actual %s",
                           cycle, line, q, track_fields(actual_slot)));
        end
      end
      if (!word[STIM_TEST_MODE] && scan_out != '0) begin
        report($sformatf("cycle %0d line %0d: scan_out %h while test_mode is 0", cycle, line, scan_out));
      end
      if (outside_bist && (bist_done !== 1'b0 || bist_fail !== 8'h00)) begin
        report($sformatf("cycle %0d line %0d: bist_done %b bist_fail %02h outside BIST mode",
                         cycle, line, bist_done, bist_fail));
      end
      // after a reset the flags stay 0 until the next run has started
      if (cycle >= flags_clear_from && (bist_start_cycle == NEVER || cycle <= bist_start_cycle)
          && (bist_done !== 1'b0 || bist_fail !== 8'h00)) begin
        report($sformatf("cycle %0d line %0d: bist_done %b bist_fail %02h after a reset, before a run has started",
                         cycle, line, bist_done, bist_fail));
      end
      // the flags stay until the reset reaches them, RESET_DEPTH + 1 cycles after rst_n falls
      if (!reset_history[(cycle + 8 - RESET_DEPTH - 1) % 8]) begin
        if (bist_done_before === 1'b1 && bist_done !== 1'b1) begin
          report($sformatf("cycle %0d line %0d: bist_done fell without a reset", cycle, line));
        end
        if ((bist_fail_before & ~bist_fail) != '0) begin
          report($sformatf("cycle %0d line %0d: bist_fail %02h cleared a bit of %02h without a reset",
                           cycle, line, bist_fail, bist_fail_before));
        end
        if (bist_done_before === 1'b1 && bist_fail !== bist_fail_before) begin
          report($sformatf("cycle %0d line %0d: bist_fail changed from %02h to %02h after bist_done",
                           cycle, line, bist_fail_before, bist_fail));
        end
      end
      if (waiting && trk_data != '0) begin
        report($sformatf("cycle %0d line %0d: trk_data %h during the BIST wait", cycle, line, trk_data));
      end
    end

    bist_done_before = bist_done;
    bist_fail_before = bist_fail;

    if (bist_start_cycle != NEVER && bist_done_cycle == NEVER) begin
      if (bist_done === 1'b1) begin
        bist_done_cycle = cycle;
        if (bist_figure < 0) begin
          bist_figure = cycle - bist_start_cycle;
        end
        if (cycle - bist_start_cycle < BIST_SHORTEST) begin
          report($sformatf("cycle %0d line %0d: bist_done after %0d cycles, too few for the March C- on port 0",
                           cycle, line, cycle - bist_start_cycle));
        end
      end else if (cycle - bist_start_cycle >= BIST_LIMIT) begin
        finish_fail($sformatf("bist_done time-out, %0d cycles after bist_start in cycle %0d",
                              BIST_LIMIT, bist_start_cycle));
      end
    end

    if (compare) begin
      for (int q = 0; q < SLOTS; q++) begin
        actual_slot = trk_data[32 * q +: 32];
        expected_slot = expected[32 * q +: 32];
        if (expected[128 + q] && actual_slot !== expected_slot) begin
          report($sformatf("mismatch cycle %0d slot %0d: expected %s, actual %s",
                           line, q, track_fields(expected_slot), track_fields(actual_slot)));
        end
      end
      if (expected[EXPECT_CHECK] && (bist_done !== 1'b1 || bist_fail !== expected[140:133])) begin
        report($sformatf("mismatch cycle %0d: expected bist_done 1 bist_fail %02h, actual bist_done %b bist_fail %02h",
                         line, expected[140:133], bist_done, bist_fail));
      end
    end

    // latency probe and sustained window
    if (probe_active && cycle > probe_cycle) begin
      actual_slot = trk_data[32 * probe_quadrant +: 32];
      if (actual_slot[0] && int'(actual_slot[8:1]) == probe_sector) begin
        latency = cycle - probe_cycle;
        probe_active = 1'b0;
      end else if (cycle - probe_cycle > LATENCY_SEARCH) begin
        probe_active = 1'b0;
      end
    end
    valid_slots = 0;
    for (int q = 0; q < SLOTS; q++) begin
      valid_slots += int'(trk_data[32 * q]);
    end
    if (armed && valid_slots == SLOTS && full_first < 0) begin
      full_first = cycle;
    end
    if (full_first >= 0) begin
      tracks_since_full += longint'(valid_slots);
      if (valid_slots == SLOTS) begin
        full_last = cycle;
        tracks_at_full_last = tracks_since_full;
      end
    end
  endtask

  task automatic print_figures();
    real throughput;
    int window;

    $display("FIGURE cycles %0d", cycle + 1);
    if (test_name == "workload") begin
      if (latency < 0) begin
        finish_fail("no isolated seed gave a track, so the latency was not measured");
      end
      if (full_first < 0) begin
        finish_fail("no cycle had all four slots valid, so the throughput was not measured");
      end
      window = full_last - full_first + 1;
      throughput = real'(tracks_at_full_last) / real'(SLOTS * window);
      $display("sustained window: cycles %0d to %0d, %0d tracks", full_first, full_last, tracks_at_full_last);
      if (window < SUSTAINED_MIN) begin
        finish_fail($sformatf("sustained window of %0d cycles is shorter than %0d", window, SUSTAINED_MIN));
      end
      $display("FIGURE seeds_per_quadrant_clock %0.4f", throughput);
      $display("FIGURE seed_latency_cycles %0d", latency);
    end
    if (wait_lines > 0) begin
      if (bist_figure < 0) begin
        finish_fail("the BIST run was not measured");
      end
      $display("FIGURE bist_cycles %0d", bist_figure);
    end
  endtask

  // Appends one case to the stimulus and expectation lines. A case that follows
  // another starts with its own reset, which clears what the one before left,
  // and keeps bist_en, since bist_en may change only while rst_n is low.
  task automatic load_case(input string name);
    int first;
    int lines;

    first = length;
    length_word[0] = '0;
    if (name.len() > 0) begin
      $readmemh($sformatf("tests/cases/%s/length.hex", name), length_word);
    end
    lines = int'(length_word[0]);
    if (lines <= 0 || first + lines > MAX_LINES) begin
      finish_fail($sformatf("case %s: length %0d is missing or out of range", name, lines));
    end
    // the padding bits above each word stay set where a file ends early
    for (int n = first; n < first + lines; n++) begin
      stim[n] = '1;
      expect_word[n] = '1;
    end
    $readmemh($sformatf("tests/cases/%s/stim.hex", name), stim, first, first + lines - 1);
    $readmemh($sformatf("tests/cases/%s/expect.hex", name), expect_word, first, first + lines - 1);
    length = first + lines;
    if (first > 0
        && (stim[first][STIM_RST_N] !== 1'b0 || stim[first][STIM_BIST_EN] !== stim[first - 1][STIM_BIST_EN])) begin
      finish_fail($sformatf("case %s: line %0d follows another case without a reset or changes bist_en", name, first));
    end
  endtask

  // main loop
  initial begin
    logic [407:0] word;
    bit done_now;
    string remaining;
    int comma;

    rst_n = 1'b1;
    seg_data = '0;
    bist_en = 1'b0;
    bist_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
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

    // +test=A,B runs the cases one after another in one simulation
    remaining = test_name;
    while (remaining.len() > 0) begin
      comma = 0;
      while (comma < remaining.len() && remaining[comma] != ",") begin
        comma++;
      end
      load_case(remaining.substr(0, comma - 1));
      remaining = remaining.substr(comma + 1, remaining.len() - 1);
    end
    for (int n = 0; n < length; n++) begin
      if ($isunknown(stim[n]) || $isunknown(expect_word[n]) || stim[n][407:406] != '0 || expect_word[n][143:141] != '0) begin
        finish_fail($sformatf("case %s: line %0d of stim.hex or expect.hex is missing", test_name, n));
      end
      wait_lines += int'(stim[n][STIM_WAIT]);
    end
    $display("case %s: %0d lines, %0d BIST waits, period %0d ps", test_name, length, wait_lines, period_ps);

    word = stim[0];
    apply(word);
    follow_stimulus(word);
    clock_on = 1'b1;
    #((period_ps - period_ps / 2 - skew_ps) * 1ps);

    forever begin
      waiting = word[STIM_WAIT] && bist_done !== 1'b1;
      if (waiting) begin
        wait_cycles++;
        if (wait_cycles > BIST_LIMIT) begin
          finish_fail($sformatf("line %0d: bist_done did not rise within %0d cycles", line, BIST_LIMIT));
        end
      end
      check_cycle(word, expect_word[line], !waiting);

      if (errors > 0 && (errors >= MAX_REPORTS || cycle >= first_error_cycle + REPORT_CYCLES)) begin
        finish_fail($sformatf("first error in cycle %0d, %0d in all", first_error_line, errors));
      end

      done_now = !waiting && line == length - 1;
      if (done_now) begin
        break;
      end
      if (!waiting) begin
        line++;
        wait_cycles = 0;
      end

      @(posedge clk);
      #(skew_ps * 1ps);
      cycle++;
      word = stim[line];
      apply(word);
      follow_stimulus(word);
      #((period_ps - 2 * skew_ps) * 1ps);
    end

    if (errors > 0) begin
      finish_fail($sformatf("first error in cycle %0d, %0d in all", first_error_line, errors));
    end
    if (bist_start_cycle != NEVER && bist_done_cycle == NEVER) begin
      finish_fail($sformatf("the BIST run of cycle %0d never finished", bist_start_cycle));
    end
    print_figures();
    $display("BENCH PASS");
    $finish;
  end

endmodule
