// Track merge slice of one quadrant, placed under its partition
//
// The slice keeps its quadrant's keys of the last HIST cycles, with a valid
// bit for each track that was sent out. The first stage compares both
// neighbours' keys against them, and the right neighbour's key against this
// quadrant's key of the same cycle, and registers the flags. The second
// applies the valid bits, returns one hit bit to each neighbour and decides
// this quadrant's track from the hit bits that come back.

// Synthesis keeps the slice's borders. Optimised across them, the hit logic
// moved into the reader's slice, so the flags and history valid bits crossed
// between slices in place of one hit bit.
(* keep_hierarchy *)
module tlk_merge_slice
  import tlk_pkg::*;
#(
  parameter int QUADRANT = 0,
  localparam int KEYW = OUTER + OUTER * (LW + TAGW)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  trk_valid,
  input  logic [LW-1:0]         trk_index,
  input  logic [TIMEW-1:0]      trk_time,
  input  logic [3:0]            trk_mask,
  input  logic                  trk_refit,
  input  logic [3:0]            trk_lr,
  input  logic [OUTER*LW-1:0]   trk_key_index,
  input  logic [OUTER*TAGW-1:0] trk_key_tag,
  output logic [KEYW-1:0]       key_to_left,
  output logic [KEYW-1:0]       key_to_right,
  input  logic                  valid_from_left,
  input  logic [KEYW-1:0]       key_from_left,
  input  logic                  valid_from_right,
  input  logic [KEYW-1:0]       key_from_right,
  output logic                  hit_to_left,
  output logic                  hit_to_right,
  input  logic                  hit_from_left,
  input  logic                  hit_from_right,
  output logic [31:0]           trk_word
);

  localparam int HW = $clog2(HIST);

  function automatic logic [7:0] global_sector(input logic [LW-1:0] index);
    int sector;
    sector = int'(index) - 8 + QUADRANT * QSECT;
    if (sector < 0) begin
      sector = sector + SECTORS;
    end
    if (sector >= SECTORS) begin
      sector = sector - SECTORS;
    end
    return 8'(sector);
  endfunction

  // Keys are compared in local indices. A sector that two neighbours share
  // has local indices exactly QSECT apart, so the history keeps the keys as
  // they come and only the new key is shifted, once for each neighbour.
  logic [OUTER-1:0][LW+TAGW-1:0] link;
  logic [OUTER-1:0][LW+TAGW-1:0] link_up;
  logic [OUTER-1:0][LW+TAGW-1:0] link_down;
  logic [OUTER-1:0]              up_fits;
  logic [OUTER-1:0]              down_fits;

  for (genvar o = 0; o < OUTER; o++) begin : g_link
    logic [LW-1:0]   index;
    logic [TAGW-1:0] tag;
    logic [LW:0]     up;

    assign index = trk_key_index[LW*o +: LW];
    assign tag = trk_key_tag[TAGW*o +: TAGW];
    assign up = (LW+1)'(index) + (LW+1)'(QSECT);

    assign link[o] = {index, tag};
    assign link_up[o] = {up[LW-1:0] & {LW{trk_mask[o]}}, tag};
    assign link_down[o] = {(index - LW'(QSECT)) & {LW{trk_mask[o]}}, tag};
    assign up_fits[o] = ~trk_mask[o] | ~up[LW];
    assign down_fits[o] = ~trk_mask[o] | (int'(index) >= QSECT);
  end

  // the left neighbour holds the sector at index + QSECT, the right one at index - QSECT
  logic [KEYW-1:0] key;
  logic            fits_left;
  logic            fits_right;
  logic [31:1]     word;

  assign key = {trk_mask, link};
  assign key_to_left = {trk_mask, link_up};
  assign key_to_right = {trk_mask, link_down};
  assign fits_left = &up_fits;
  assign fits_right = &down_fits;
  assign word = {trk_time, trk_lr, trk_refit, trk_mask, global_sector(trk_index)};

  // History slot written this cycle, the oldest one. Every slice counts its
  // own copy to avoid a pointer net along the strip.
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

  // history keys, first stage
  logic [HIST-1:0][KEYW-1:0] history_key;

  for (genvar e = 0; e < HIST; e++) begin : g_history_key
    logic gated_clk;

    tlk_clock_gate u_gate (
      .clk        (clk),
      .enable     (((int'(slot) == e) & trk_valid) | ~reset_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    logic [KEYW-1:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= key;
    end

    assign history_key[e] = stored;
  end

  // neighbours' compares, first stage
  logic [HIST-1:0] left_equal;
  logic [HIST-1:0] right_equal;
  logic            same_equal;

  for (genvar e = 0; e < HIST; e++) begin : g_compare
    assign left_equal[e] = history_key[e] == key_from_left;
    assign right_equal[e] = history_key[e] == key_from_right;
  end

  assign same_equal = trk_valid & (key == key_from_right);

  // A neighbour's flags are read only with its own word, so they take the
  // gate of that word's valid bit.
  logic            left_gated_clk;
  logic            right_gated_clk;
  logic [HIST-1:0] left_flag;
  logic [HIST-1:0] right_flag;
  logic            same_flag;

  tlk_clock_gate u_left_gate (
    .clk        (clk),
    .enable     (valid_from_left | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (left_gated_clk)
  );

  always_ff @(posedge left_gated_clk) begin
    left_flag <= left_equal;
  end

  tlk_clock_gate u_right_gate (
    .clk        (clk),
    .enable     (valid_from_right | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (right_gated_clk)
  );

  always_ff @(posedge right_gated_clk) begin
    right_flag <= right_equal;
    same_flag <= same_equal;
  end

  // own word, first stage
  logic        pending_valid;
  logic [31:1] pending_word;
  logic        pending_fits_left;
  logic        pending_fits_right;
  logic        word_gated_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= trk_valid;
    end
  end

  tlk_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (trk_valid | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (word_gated_clk)
  );

  always_ff @(posedge word_gated_clk) begin
    pending_word <= word;
    pending_fits_left <= fits_left;
    pending_fits_right <= fits_right;
  end

  // Valid bits are written a cycle after their keys, in pending_slot, so a
  // decision sees the bits of exactly the tracks its flags were taken from.
  // The previous track's bit has just been written, and the slot that its own
  // key has just replaced still holds the bit of the track HIST cycles older.
  logic [HW-1:0] pending_slot;

  always_ff @(posedge clk) begin
    pending_slot <= slot;
  end

  // history valid bits, second stage
  logic [HIST-1:0] history_valid;
  logic            sent;

  for (genvar e = 0; e < HIST; e++) begin : g_history_valid
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        history_valid[e] <= 1'b0;
      end else if (int'(pending_slot) == e) begin
        history_valid[e] <= sent;
      end
    end
  end

  // hits for the neighbours, second stage
  assign hit_to_left = |(left_flag & history_valid);
  assign hit_to_right = same_flag | (|(right_flag & history_valid));

  // duplicate decision, second stage
  logic duplicate;

  assign duplicate = (pending_fits_left & hit_from_left) | (pending_fits_right & hit_from_right);
  assign sent = pending_valid & ~duplicate & reset_n;

  // output register; an empty slot is all zeros
  logic        valid;
  logic [31:1] track;
  logic        output_gated_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= sent;
    end
  end

  tlk_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (pending_valid | valid | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    track <= sent ? pending_word : '0;
  end

  assign trk_word = {track, valid};

endmodule
