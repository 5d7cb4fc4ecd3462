// Segment input register and classification
//
// The pin register takes seg_data every cycle, with an accept flag that is low
// while the internal reset is asserted. One cycle later the classification
// register holds the candidates of the four outer superlayers with their
// quadrant masks, the seeds with their quadrant, and the arrival count of the
// cycle, which also gives the candidates' time tag. For each quadrant the
// seeds are also put in list order here (seed_pick[q][m] marks the slot of
// its m-th seed), so the queue does not have to count them.
module tlk_input_stage
  import tlk_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  input  logic [SUPERLAYERS*SLOTS*SEGW-1:0]    seg_data,
  input  logic [3:0]                           enable,
  output logic                                 config_cycle,
  output logic [SLOTS-1:0][SEGW-1:0]           config_words,
  output logic [CANDS-1:0][3:0]                cand_quadrants,
  output logic [CANDS-1:0][7:0]                cand_sector,
  output logic [CANDS-1:0][9:0]                cand_drift,
  output logic [CANDS-1:0]                     cand_lr,
  output logic [3:0][SLOTS-1:0][SLOTS-1:0]     seed_pick,
  output logic [3:0][2:0]                      seed_count,
  output logic [SLOTS-1:0][9:0]                seed_drift,
  output logic [SLOTS-1:0]                     seed_lr,
  output logic [SLOTS-1:0][WS-1:0]             seed_sector,
  output logic [ARRW-1:0]                      arrival
);

  // quadrant membership with eight sectors of overlap on each side
  function automatic logic member(input logic [7:0] sector, input int quadrant);
    int index;
    index = int'(sector) - quadrant * QSECT + 8;
    if (index < 0) begin
      index = index + SECTORS;
    end
    if (index >= SECTORS) begin
      index = index - SECTORS;
    end
    return index < STORE;
  endfunction

  function automatic logic [1:0] quadrant_of(input logic [7:0] sector);
    if (int'(sector) >= 3 * QSECT) begin
      return 2'd3;
    end
    if (int'(sector) >= 2 * QSECT) begin
      return 2'd2;
    end
    if (int'(sector) >= QSECT) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // pin register
  logic [SUPERLAYERS*SLOTS-1:0][SEGW-1:0] segment;
  logic                                   accept;

  always_ff @(posedge clk) begin
    segment <= seg_data;
    accept <= reset_n;
  end

  // arrival count of the cycle in the pin register
  logic [ARRW-1:0] count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else if (accept) begin
      count <= count + 1'b1;
    end
  end

  // configuration cycle
  assign config_cycle = accept & segment[0][0] & (segment[0][19:12] == 8'(CONFIG_SECTOR));
  assign config_words = segment[SLOTS-1:0];

  // The stations keep only the low LW bits of a local index. Where 2**LW
  // divides SECTORS, those depend on the low LW sector bits alone, so the
  // bits above are not stored and read as 0.
  localparam int SECTOR_BITS = (SECTORS % (1 << LW) == 0) ? LW : 8;

  // candidates, j = 4*o + k
  logic [CANDS-1:0][SEGW-1:0] cand_word;
  logic [CANDS-1:0][3:0]      cand_mask;

  for (genvar j = 0; j < CANDS; j++) begin : g_cand
    localparam int O = j / SLOTS;
    localparam int K = j % SLOTS;
    localparam int SL = (O < SEED_SL) ? O : O + 1;

    logic in_range;
    logic valid;

    assign cand_word[j] = segment[SLOTS*SL+K];
    assign in_range = int'(cand_word[j][19:12]) < SECTORS;

    if (SL == 0) begin : g_config_slot
      assign valid = accept & cand_word[j][0] & in_range & ~config_cycle;
    end else begin : g_plain_slot
      assign valid = accept & cand_word[j][0] & in_range;
    end

    for (genvar q = 0; q < 4; q++) begin : g_mask
      assign cand_mask[j][q] = valid & member(cand_word[j][19:12], q);
    end

    logic gated_clk;

    tlk_clock_gate u_gate (
      .clk        (clk),
      .enable     (cand_word[j][0] | ~reset_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    logic [SECTOR_BITS+10:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= {cand_word[j][12 +: SECTOR_BITS], cand_word[j][11], cand_word[j][10:1]};
    end

    assign cand_sector[j] = 8'(stored[SECTOR_BITS+10:11]);
    assign cand_lr[j] = stored[10];
    assign cand_drift[j] = stored[9:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_quadrants <= '0;
    end else begin
      cand_quadrants <= cand_mask;
    end
  end

  // seeds
  logic [3:0][SLOTS-1:0] seed_mask;

  for (genvar k = 0; k < SLOTS; k++) begin : g_seed
    logic [SEGW-1:0] word;
    logic [1:0]      quadrant;
    logic            valid;

    assign word = segment[SLOTS*SEED_SL+k];
    assign quadrant = quadrant_of(word[19:12]);
    assign valid = accept & word[0] & (int'(word[19:12]) < SECTORS);

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      assign seed_mask[q][k] = valid & (quadrant == 2'(q)) & enable[q];
    end

    logic gated_clk;

    tlk_clock_gate u_gate (
      .clk        (clk),
      .enable     (word[0] | ~reset_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    logic [WS+10:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= {WS'(word[19:12] - 8'(quadrant * QSECT)), word[11], word[10:1]};
    end

    assign {seed_sector[k], seed_lr[k], seed_drift[k]} = stored;
  end

  // list order per quadrant
  logic [3:0][SLOTS-1:0][SLOTS-1:0] pick;
  logic [3:0][2:0]                  total;

  for (genvar q = 0; q < 4; q++) begin : g_order
    logic [SLOTS-1:0][2:0] rank;

    assign rank[0] = '0;

    for (genvar k = 1; k < SLOTS; k++) begin : g_rank
      assign rank[k] = rank[k-1] + 3'(seed_mask[q][k-1]);
    end

    assign total[q] = rank[SLOTS-1] + 3'(seed_mask[q][SLOTS-1]);

    for (genvar m = 0; m < SLOTS; m++) begin : g_position
      for (genvar k = 0; k < SLOTS; k++) begin : g_slot
        assign pick[q][m][k] = seed_mask[q][k] & (rank[k] == 3'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_pick <= '0;
      seed_count <= '0;
    end else begin
      seed_pick <= pick;
      seed_count <= total;
    end
  end

  // stamp of the cycle, loaded every cycle for the candidates' tag
  always_ff @(posedge clk) begin
    arrival <= count;
  end

endmodule
