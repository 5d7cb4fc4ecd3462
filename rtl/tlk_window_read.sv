// Window read: eight hit-store entries per outer superlayer from the window start
//
// A shifter moves the store down by the low LW bits of the window start, two
// bits per level, each level a 4:1 choice. Positions from STORE up read as
// empty, and a start with any higher bit set empties the whole window.
module tlk_window_read
  import tlk_pkg::*;
#(
  localparam int ENTRY_W = 11 + TAGW,
  localparam int WINDOW = 8
) (
  input  logic                                      stage4_clock,
  input  logic [OUTER-1:0][STORE-1:0]               entry_valid,
  input  logic [OUTER-1:0][STORE-1:0][ENTRY_W-1:0]  entry_data,
  input  logic [OUTER-1:0][LW-1:0]                  window_shift,
  input  logic [OUTER-1:0]                          window_empty,
  output logic [OUTER-1:0][WINDOW-1:0]              window_valid,
  output logic [OUTER-1:0][WINDOW-1:0][ENTRY_W-1:0] window_data
);

  localparam int DIGITS = (LW + 1) / 2;

  for (genvar o = 0; o < OUTER; o++) begin : g_outer

    // level d holds the positions that the digits below d can still reach
    for (genvar d = DIGITS; d >= 0; d--) begin : g_level
      localparam int SPAN = (d == DIGITS) ? WINDOW + (1 << LW) - 1 : WINDOW + (1 << (2 * d)) - 1;
      logic [SPAN-1:0][ENTRY_W:0] slot;

      if (d == DIGITS) begin : g_source
        for (genvar p = 0; p < SPAN; p++) begin : g_position
          if (p < STORE) begin : g_entry
            assign slot[p] = {entry_valid[o][p], entry_data[o][p]};
          end else begin : g_beyond
            assign slot[p] = '0;
          end
        end
      end else begin : g_shift
        localparam int BITS = (2 * d + 2 <= LW) ? 2 : 1;
        localparam int UNIT = 1 << (2 * d);
        logic [BITS-1:0] amount;

        assign amount = window_shift[o][2*d+:BITS];

        for (genvar p = 0; p < SPAN; p++) begin : g_position
          logic [(1<<BITS)-1:0][ENTRY_W:0] choice;

          for (genvar j = 0; j < (1 << BITS); j++) begin : g_choice
            assign choice[j] = g_level[d+1].slot[p+j*UNIT];
          end

          assign slot[p] = choice[amount];
        end
      end
    end

    logic [WINDOW-1:0]              valid_q;
    logic [WINDOW-1:0][ENTRY_W-1:0] data_q;

    always_ff @(posedge stage4_clock) begin
      for (int k = 0; k < WINDOW; k++) begin
        valid_q[k] <= g_level[0].slot[k][ENTRY_W] & ~window_empty[o];
        data_q[k] <= g_level[0].slot[k][ENTRY_W-1:0];
      end
    end

    assign window_valid[o] = valid_q;
    assign window_data[o] = data_q;
  end

endmodule
