// Hit store: the latest candidate of every local sector, per outer superlayer
//
// Every cycle the registered candidates are written to the entry of their
// local index, the highest slot winning when two hit one entry. When the top
// bit of the candidates' tag changes, every entry whose tag has the new top
// bit is cleared in the same cycle, so no valid entry is 2**TAGW cycles old.
module tlk_hit_store
  import tlk_pkg::*;
#(
  localparam int ENTRY_W = 11 + TAGW
) (
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     scan_en,
  input  logic [CANDS-1:0]                         cand_valid,
  input  logic [CANDS-1:0][LW-1:0]                 cand_index,
  input  logic [CANDS-1:0]                         cand_lr,
  input  logic [CANDS-1:0][9:0]                    cand_drift,
  input  logic [TAGW-1:0]                          cand_tag,
  output logic [OUTER-1:0][STORE-1:0]              entry_valid,
  output logic [OUTER-1:0][STORE-1:0][ENTRY_W-1:0] entry_data
);

  // tag expiry
  logic previous_top;
  logic tag_flip;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_top <= 1'b0;
    end else begin
      previous_top <= cand_tag[TAGW-1];
    end
  end

  assign tag_flip = cand_tag[TAGW-1] ^ previous_top;

  // candidate words of each superlayer
  logic [OUTER-1:0][SLOTS-1:0][10:0] slot_word;

  for (genvar j = 0; j < CANDS; j++) begin : g_word
    assign slot_word[j/SLOTS][j%SLOTS] = {cand_lr[j], cand_drift[j]};
  end

  // entries
  for (genvar o = 0; o < OUTER; o++) begin : g_outer
    for (genvar e = 0; e < STORE; e++) begin : g_entry
      logic [SLOTS-1:0]   hit;
      logic [1:0]         source;
      logic               write;
      logic               clear;
      logic [10:0]        write_word;
      logic               valid_q;
      logic [ENTRY_W-1:0] data_q;
      logic               entry_clock;

      for (genvar k = 0; k < SLOTS; k++) begin : g_slot
        assign hit[k] = cand_valid[SLOTS*o+k] & (cand_index[SLOTS*o+k] == LW'(e));
      end

      assign write = |hit;

      // highest slot that hits
      always_comb begin
        source = 2'd0;
        for (int k = 1; k < SLOTS; k++) begin
          if (hit[k]) begin
            source = 2'(k);
          end
        end
      end

      assign write_word = slot_word[o][source];

      assign clear = tag_flip & (data_q[TAGW-1] == cand_tag[TAGW-1]);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= write | (valid_q & ~clear);
        end
      end

      tlk_clock_gate u_gate (
        .clk        (clk),
        .enable     (write | clear | ~reset_n),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        data_q <= {write_word, cand_tag};
      end

      assign entry_valid[o][e] = valid_q;
      assign entry_data[o][e] = data_q;
    end
  end

endmodule
