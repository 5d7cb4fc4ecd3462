// Linker partition of one phi quadrant
//
// Candidates are written into the hit store one cycle after their input
// register. A seed runs through 13 register stages: two prepare its constants,
// stage 3 reads the windows from the store (late enough that no forwarding is
// needed), stages 4 to 6 find the nearest candidate per outer superlayer, and
// stages 7 to 12 fit, cut and refit. Weights and cuts are copied into the seed's
// pipeline as it leaves the input register.
module tlk_linker
  import tlk_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [CANDS*CW-1:0]      cand_data,
  input  logic [TAGW-1:0]          cand_tag,
  input  logic                     seed_valid,
  input  logic [LW-1:0]            seed_index,
  input  logic [9:0]               seed_drift,
  input  logic [ARRW-1:0]          seed_arrival,
  input  logic [31:0]              seed_window,
  input  logic [31:0]              seed_offset,
  input  logic                     cfg_valid,
  input  logic                     cfg_select,
  input  logic [31:0]              cfg_data,
  output logic                     trk_valid,
  output logic [LW-1:0]            trk_index,
  output logic [TIMEW-1:0]         trk_time,
  output logic [OUTER-1:0]         trk_mask,
  output logic                     trk_refit,
  output logic [OUTER-1:0]         trk_lr,
  output logic [OUTER*LW-1:0]      trk_key_index,
  output logic [OUTER*TAGW-1:0]    trk_key_tag,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after placement, and test mode has no use here.
  input  logic                     test_mode,
  input  logic [SCAN_LINKER-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_LINKER-1:0]   scan_out
);

  localparam int ENTRY_W = 11 + TAGW;
  localparam int WINDOW = 8;
  localparam int RW = TAGW + 6;
  localparam int AW = RW - 1;
  localparam int PW = AW + 4;
  localparam int LAST = 12;

  assign scan_out = '0;

  // reset tree, levels 3 and 4
  logic reset_level3_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_level3_n <= rst_n;
    reset_n <= reset_level3_n;
  end

  // seed valid pipeline and stage clocks
  logic [LAST:1] stage_valid;
  logic [LAST:2] stage_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], seed_valid};
    end
  end

  for (genvar n = 2; n <= LAST; n++) begin : g_stage_gate
    tlk_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_valid[n-1] | ~reset_n),
      .test_enable(scan_en),
      .gated_clk  (stage_clock[n])
    );
  end

  // seed input register
  logic             seed_clock;
  logic [LW-1:0]    seed_index_1;
  logic [9:0]       seed_drift_1;
  logic [ARRW-1:0]  seed_arrival_1;
  logic [31:0]      seed_window_1;
  logic [31:0]      seed_offset_1;

  tlk_clock_gate u_seed_gate (
    .clk        (clk),
    .enable     (seed_valid | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    seed_index_1 <= seed_index;
    seed_drift_1 <= seed_drift;
    seed_arrival_1 <= seed_arrival;
    seed_window_1 <= seed_window;
    seed_offset_1 <= seed_offset;
  end

  // candidate input register, one gate per slot
  logic [CANDS-1:0]          cand_valid_1;
  logic [CANDS-1:0][LW-1:0]  cand_index_1;
  logic [CANDS-1:0]          cand_lr_1;
  logic [CANDS-1:0][9:0]     cand_drift_1;
  logic [TAGW-1:0]           cand_tag_1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid_1 <= '0;
    end else begin
      for (int j = 0; j < CANDS; j++) begin
        cand_valid_1[j] <= cand_data[CW*j];
      end
    end
    cand_tag_1 <= cand_tag;
  end

  for (genvar j = 0; j < CANDS; j++) begin : g_cand
    logic             slot_clock;
    logic [LW+10:0]   word_q;

    tlk_clock_gate u_gate (
      .clk        (clk),
      .enable     (cand_data[CW*j] | ~reset_n),
      .test_enable(scan_en),
      .gated_clk  (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      word_q <= cand_data[CW*j+1+:CW-1];
    end

    assign {cand_index_1[j], cand_lr_1[j], cand_drift_1[j]} = word_q;
  end

  // configuration input register
  logic        cfg_clock;
  logic        cfg_valid_1;
  logic        cfg_select_1;
  logic [31:0] cfg_data_1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid_1 <= 1'b0;
    end else begin
      cfg_valid_1 <= cfg_valid;
    end
  end

  tlk_clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (cfg_valid | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    cfg_select_1 <= cfg_select;
    cfg_data_1 <= cfg_data;
  end

  // Weights and cuts keep their values through a reset, and every clock gate
  // opens during reset, so these two registers hold through a load enable instead.
  logic [19:0] weight_register;
  logic [31:0] cut_register;

  always_ff @(posedge clk) begin
    if (cfg_valid_1 && !cfg_select_1) begin
      weight_register <= cfg_data_1[19:0];
    end
    if (cfg_valid_1 && cfg_select_1) begin
      cut_register <= cfg_data_1;
    end
  end

  // seed constants, stages 2 and 3
  logic [TIMEW-1:0]          base_time_2;
  logic [OUTER-1:0][RW-1:0]  residual_base_3;
  logic [OUTER-1:0][AW-1:0]  residual_base_negated_3;
  logic [TAGW-1:0]           newest_tag_3;
  logic [TAGW-1:0]           age_low_3;
  logic [TAGW-1:0]           age_high_3;
  logic [OUTER-1:0][LW-1:0]  window_shift_3;
  logic [OUTER-1:0]          window_empty_3;

  tlk_linker_seed u_seed (
    .stage2_clock         (stage_clock[2]),
    .stage3_clock         (stage_clock[3]),
    .seed_drift           (seed_drift_1),
    .seed_arrival         (seed_arrival_1),
    .seed_window          (seed_window_1),
    .seed_offset          (seed_offset_1),
    .cand_tag             (cand_tag_1),
    .base_time            (base_time_2),
    .residual_base        (residual_base_3),
    .residual_base_negated(residual_base_negated_3),
    .newest_tag           (newest_tag_3),
    .age_low              (age_low_3),
    .age_high             (age_high_3),
    .window_shift         (window_shift_3),
    .window_empty         (window_empty_3)
  );

  // seed fields carried along the pipeline
  logic [LW-1:0]            index_12;
  logic [19:0]              weight_6;
  logic [31:0]              cut_10;
  logic [TIMEW-1:0]         base_time_10;
  logic [TIMEW-1:0]         base_time_11;
  logic [OUTER-1:0][LW-1:0] window_shift_7;

  tlk_linker_delay #(
    .WIDTH(LW),
    .DEPTH(11)
  ) u_index_delay (
    .stage_clock(stage_clock[12:2]),
    .source     (seed_index_1),
    .staged     (index_12)
  );

  tlk_linker_delay #(
    .WIDTH(20),
    .DEPTH(5)
  ) u_weight_delay (
    .stage_clock(stage_clock[6:2]),
    .source     (weight_register),
    .staged     (weight_6)
  );

  tlk_linker_delay #(
    .WIDTH(32),
    .DEPTH(9)
  ) u_cut_delay (
    .stage_clock(stage_clock[10:2]),
    .source     (cut_register),
    .staged     (cut_10)
  );

  tlk_linker_delay #(
    .WIDTH(TIMEW),
    .DEPTH(8)
  ) u_base_delay (
    .stage_clock(stage_clock[10:3]),
    .source     (base_time_2),
    .staged     (base_time_10)
  );

  tlk_linker_delay #(
    .WIDTH(OUTER*LW),
    .DEPTH(4)
  ) u_shift_delay (
    .stage_clock(stage_clock[7:4]),
    .source     (window_shift_3),
    .staged     (window_shift_7)
  );

  always_ff @(posedge stage_clock[11]) begin
    base_time_11 <= base_time_10;
  end

  // superlayers 0, 1, 3 and 4 are the outer ones
  logic [OUTER-1:0][3:0] outer_weight_6;
  logic [OUTER-1:0][3:0] outer_weight_7;

  assign outer_weight_6 = {weight_6[19:16], weight_6[15:12], weight_6[7:4], weight_6[3:0]};

  always_ff @(posedge stage_clock[7]) begin
    outer_weight_7 <= outer_weight_6;
  end

  // hit store and window read
  logic [OUTER-1:0][STORE-1:0]               entry_valid;
  logic [OUTER-1:0][STORE-1:0][ENTRY_W-1:0]  entry_data;
  logic [OUTER-1:0][WINDOW-1:0]              window_valid_4;
  logic [OUTER-1:0][WINDOW-1:0][ENTRY_W-1:0] window_data_4;

  tlk_hit_store u_hit_store (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .cand_valid (cand_valid_1),
    .cand_index (cand_index_1),
    .cand_lr    (cand_lr_1),
    .cand_drift (cand_drift_1),
    .cand_tag   (cand_tag_1),
    .entry_valid(entry_valid),
    .entry_data (entry_data)
  );

  tlk_window_read u_window_read (
    .stage4_clock(stage_clock[4]),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .window_shift(window_shift_3),
    .window_empty(window_empty_3),
    .window_valid(window_valid_4),
    .window_data (window_data_4)
  );

  // nearest candidate
  logic [OUTER-1:0]            linked_6;
  logic [OUTER-1:0]            linked_7;
  logic [OUTER-1:0][AW-1:0]    magnitude_7;
  logic [OUTER-1:0]            negative_7;
  logic [OUTER-1:0]            lr_7;
  logic [OUTER-1:0][TAGW-1:0]  tag_7;
  logic [OUTER-1:0][2:0]       position_7;
  logic [OUTER-1:0][PW-1:0]    weighted_7;

  tlk_nearest u_nearest (
    .stage4_clock         (stage_clock[4]),
    .stage5_clock         (stage_clock[5]),
    .stage6_clock         (stage_clock[6]),
    .stage7_clock         (stage_clock[7]),
    .residual_base        (residual_base_3),
    .residual_base_negated(residual_base_negated_3),
    .newest_tag           (newest_tag_3),
    .age_low              (age_low_3),
    .age_high             (age_high_3),
    .window_valid         (window_valid_4),
    .window_data          (window_data_4),
    .outer_weight         (outer_weight_6),
    .linked_early         (linked_6),
    .linked               (linked_7),
    .magnitude            (magnitude_7),
    .negative             (negative_7),
    .winner_lr            (lr_7),
    .winner_tag           (tag_7),
    .winner_position      (position_7),
    .weighted             (weighted_7)
  );

  // fit, cut, refit and output register
  tlk_fit u_fit (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .stage7_clock      (stage_clock[7]),
    .stage8_clock      (stage_clock[8]),
    .stage9_clock      (stage_clock[9]),
    .stage10_clock     (stage_clock[10]),
    .stage11_clock     (stage_clock[11]),
    .stage12_clock     (stage_clock[12]),
    .stage12_valid     (stage_valid[12]),
    .linked_early      (linked_6),
    .seed_weight       (weight_6[11:8]),
    .outer_weight_early(outer_weight_6),
    .outer_weight      (outer_weight_7),
    .linked            (linked_7),
    .magnitude         (magnitude_7),
    .negative          (negative_7),
    .winner_lr         (lr_7),
    .winner_tag        (tag_7),
    .winner_position   (position_7),
    .weighted          (weighted_7),
    .window_shift      (window_shift_7),
    .cut               (cut_10),
    .base_time_early   (base_time_10),
    .base_time         (base_time_11),
    .seed_index        (index_12),
    .trk_valid         (trk_valid),
    .trk_index         (trk_index),
    .trk_time          (trk_time),
    .trk_mask          (trk_mask),
    .trk_refit         (trk_refit),
    .trk_lr            (trk_lr),
    .trk_key_index     (trk_key_index),
    .trk_key_tag       (trk_key_tag)
  );

endmodule
