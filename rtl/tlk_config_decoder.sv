// Configuration decoder
//
// A configuration cycle in the pin register is decoded into one register:
// table writes go on to the write register of the addressed quadrant, weight
// and cut writes pass one more stage here before the station of the quadrant.
// The quadrant enables are written straight from the pin register, so an
// enable applies to seeds of the next cycle on.
module tlk_config_decoder
  import tlk_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       bist_en,
  input  logic                       test_mode,
  input  logic                       config_cycle,
  input  logic [SLOTS-1:0][SEGW-1:0] config_words,
  output logic [3:0]                 enable,
  output logic                       table_valid,
  output logic                       table_select,
  output logic [1:0]                 table_quadrant,
  output logic [8:0]                 table_address,
  output logic [31:0]                table_data,
  output logic [3:0]                 param_valid,
  output logic                       param_select,
  output logic [31:0]                param_data
);

  // fields
  logic [1:0]  target;
  logic [1:0]  quadrant;
  logic [8:0]  address;
  logic [31:0] data;
  logic        test_or_bist;

  assign target = config_words[0][10:9];
  assign quadrant = config_words[0][8:7];
  assign address = config_words[1][9:1];
  assign data = {config_words[3][16:1], config_words[2][16:1]};

  // test_mode and bist_en are sampled with the segments, so the mode of a
  // configuration cycle travels with it and applies to the seeds and writes
  // of that cycle, even where bist_en changes during a reset
  logic test_mode_sampled;
  logic bist_en_sampled;

  always_ff @(posedge clk) begin
    test_mode_sampled <= test_mode;
    bist_en_sampled <= bist_en;
  end

  assign test_or_bist = bist_en_sampled | test_mode_sampled;

  // quadrant enables, cleared in BIST and scan test
  logic [3:0] enable_stored;

  always_ff @(posedge clk) begin
    if (!reset_n | test_or_bist) begin
      enable_stored <= '0;
    end else if (config_cycle & (target == TARGET_ENABLE)) begin
      enable_stored[quadrant] <= data[0];
    end
  end

  assign enable = enable_stored & {4{~test_or_bist}};

  // decoder register
  logic table_request;
  logic param_request;
  logic param_decoded;

  assign table_request = config_cycle & ~target[1] & (int'(address[WS-1:0]) < QSECT) & ~bist_en_sampled;
  assign param_request = config_cycle & (target == TARGET_PARAM);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_valid <= 1'b0;
      param_decoded <= 1'b0;
    end else begin
      table_valid <= table_request;
      param_decoded <= param_request;
    end
  end

  logic decoder_clk;

  tlk_clock_gate u_decoder_gate (
    .clk        (clk),
    .enable     (config_cycle | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (decoder_clk)
  );

  always_ff @(posedge decoder_clk) begin
    table_select <= target[0];
    table_quadrant <= quadrant;
    table_address <= address;
    table_data <= data;
  end

  // weights and cuts, second stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      param_valid <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        param_valid[q] <= param_decoded & (table_quadrant == 2'(q));
      end
    end
  end

  logic param_clk;

  tlk_clock_gate u_param_gate (
    .clk        (clk),
    .enable     (param_decoded | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (param_clk)
  );

  always_ff @(posedge param_clk) begin
    param_select <= table_address[0];
    param_data <= table_data;
  end

endmodule
