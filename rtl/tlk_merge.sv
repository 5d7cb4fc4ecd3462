// Track merge in the south band
//
// Each quadrant's track goes to its own slot of trk_data with the seed sector
// converted to global. A track is dropped when its key matches the key of
// quadrant q-1's track of the same cycle, or a key that quadrant q-1 or q+1
// sent out in one of the last HIST cycles. Keys are compared in local indices.
// A sector that two neighbours share has local indices exactly QSECT apart
// (the overlap is far narrower than a quadrant), so the history keeps the
// partition's keys as they come and only the new key is shifted by QSECT,
// once for each direction.
module tlk_merge
  import tlk_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic [3:0]                    trk_valid,
  input  logic [3:0][LW-1:0]            trk_index,
  input  logic [3:0][TIMEW-1:0]         trk_time,
  input  logic [3:0][3:0]               trk_mask,
  input  logic [3:0]                    trk_refit,
  input  logic [3:0][3:0]               trk_lr,
  input  logic [3:0][OUTER*LW-1:0]      trk_key_index,
  input  logic [3:0][OUTER*TAGW-1:0]    trk_key_tag,
  output logic [127:0]                  trk_data
);

  localparam int KEYW = OUTER + OUTER * (LW + TAGW);
  localparam int HW = $clog2(HIST);

  function automatic logic [7:0] global_sector(input logic [LW-1:0] index, input int quadrant);
    int sector;
    sector = int'(index) - 8 + quadrant * QSECT;
    if (sector < 0) begin
      sector = sector + SECTORS;
    end
    if (sector >= SECTORS) begin
      sector = sector - SECTORS;
    end
    return 8'(sector);
  endfunction

  // keys as sent, and as the left and right neighbour would see them
  logic [3:0][KEYW-1:0] key;
  logic [3:0][KEYW-1:0] key_seen_left;
  logic [3:0][KEYW-1:0] key_seen_right;
  logic [3:0]           fits_left;
  logic [3:0]           fits_right;
  logic [3:0][31:1]     word;

  for (genvar q = 0; q < 4; q++) begin : g_key
    logic [OUTER-1:0][LW+TAGW-1:0] link;
    logic [OUTER-1:0][LW+TAGW-1:0] link_up;
    logic [OUTER-1:0][LW+TAGW-1:0] link_down;
    logic [OUTER-1:0]              up_fits;
    logic [OUTER-1:0]              down_fits;

    for (genvar o = 0; o < OUTER; o++) begin : g_link
      logic [LW-1:0]   index;
      logic [TAGW-1:0] tag;
      logic [LW:0]     up;

      assign index = trk_key_index[q][LW*o +: LW];
      assign tag = trk_key_tag[q][TAGW*o +: TAGW];
      assign up = (LW+1)'(index) + (LW+1)'(QSECT);

      assign link[o] = {index, tag};
      assign link_up[o] = {up[LW-1:0] & {LW{trk_mask[q][o]}}, tag};
      assign link_down[o] = {(index - LW'(QSECT)) & {LW{trk_mask[q][o]}}, tag};
      assign up_fits[o] = ~trk_mask[q][o] | ~up[LW];
      assign down_fits[o] = ~trk_mask[q][o] | (int'(index) >= QSECT);
    end

    // q-1 holds the sector at index + QSECT, q+1 at index - QSECT
    assign key[q] = {trk_mask[q], link};
    assign key_seen_left[q] = {trk_mask[q], link_up};
    assign key_seen_right[q] = {trk_mask[q], link_down};
    assign fits_left[q] = &up_fits;
    assign fits_right[q] = &down_fits;

    assign word[q] = {trk_time[q], trk_lr[q], trk_refit[q], trk_mask[q], global_sector(trk_index[q], q)};
  end

  // history slot written this cycle, the oldest one
  logic [HW-1:0] slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot <= '0;
    end else if (int'(slot) == HIST - 1) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // history of sent keys
  logic [3:0][HIST-1:0]           history_valid;
  logic [3:0][HIST-1:0][KEYW-1:0] history_key;
  logic [3:0]                     sent;

  for (genvar q = 0; q < 4; q++) begin : g_history
    for (genvar e = 0; e < HIST; e++) begin : g_entry
      logic here;
      logic gated_clk;

      assign here = (int'(slot) == e);

      tlk_clock_gate u_gate (
        .clk        (clk),
        .enable     ((here & trk_valid[q]) | ~reset_n),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      logic [KEYW-1:0] stored;

      always_ff @(posedge gated_clk) begin
        stored <= key[q];
      end

      assign history_key[q][e] = stored;

      logic valid;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          valid <= 1'b0;
        end else if (here) begin
          valid <= sent[q];
        end
      end

      assign history_valid[q][e] = valid;
    end
  end

  // duplicate search
  for (genvar q = 0; q < 4; q++) begin : g_search
    localparam int LEFT = (q + 3) % 4;
    localparam int RIGHT = (q + 1) % 4;

    logic [HIST-1:0] left_match;
    logic [HIST-1:0] right_match;
    logic            same_cycle;
    logic            duplicate;

    for (genvar e = 0; e < HIST; e++) begin : g_entry
      assign left_match[e] = history_valid[LEFT][e] & (history_key[LEFT][e] == key_seen_left[q]);
      assign right_match[e] = history_valid[RIGHT][e] & (history_key[RIGHT][e] == key_seen_right[q]);
    end

    assign same_cycle = trk_valid[LEFT] & (key[LEFT] == key_seen_left[q]);
    assign duplicate = (fits_left[q] & (same_cycle | (|left_match))) | (fits_right[q] & (|right_match));
    assign sent[q] = trk_valid[q] & ~duplicate & reset_n;
  end

  // output register; an empty slot is all zeros
  for (genvar q = 0; q < 4; q++) begin : g_output
    logic        valid;
    logic [31:1] track;
    logic        gated_clk;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid <= 1'b0;
      end else begin
        valid <= sent[q];
      end
    end

    tlk_clock_gate u_gate (
      .clk        (clk),
      .enable     (trk_valid[q] | valid | ~reset_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      track <= sent[q] ? word[q] : '0;
    end

    assign trk_data[32*q +: 32] = {track, valid};
  end

endmodule
