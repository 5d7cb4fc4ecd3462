// Nearest candidate: residuals of the 32 window entries and the minimum |r| per superlayer
//
// Stage 4 forms r and -r of every entry from three-input sums and tests its age
// against the seed's linkable range. Stages 5 and 6 run a tournament over the
// eight entries of each superlayer, where the higher position wins only with a
// strictly smaller |r|. Stage 6 also weights both finalists, so that the winner
// leaves with w * |r| ready for the fit.
module tlk_nearest
  import tlk_pkg::*;
#(
  localparam int ENTRY_W = 11 + TAGW,
  localparam int WINDOW = 8,
  localparam int RW = TAGW + 6,
  localparam int AW = RW - 1,
  localparam int PW = AW + 4
) (
  input  logic                                      stage4_clock,
  input  logic                                      stage5_clock,
  input  logic                                      stage6_clock,
  input  logic                                      stage7_clock,
  input  logic [OUTER-1:0][RW-1:0]                  residual_base,
  input  logic [OUTER-1:0][AW-1:0]                  residual_base_negated,
  input  logic [TAGW-1:0]                           newest_tag,
  input  logic [TAGW-1:0]                           age_low,
  input  logic [TAGW-1:0]                           age_high,
  input  logic [OUTER-1:0][WINDOW-1:0]              window_valid,
  input  logic [OUTER-1:0][WINDOW-1:0][ENTRY_W-1:0] window_data,
  input  logic [OUTER-1:0][3:0]                     outer_weight,
  output logic [OUTER-1:0]                          linked_early,
  output logic [OUTER-1:0]                          linked,
  output logic [OUTER-1:0][AW-1:0]                  magnitude,
  output logic [OUTER-1:0]                          negative,
  output logic [OUTER-1:0]                          winner_lr,
  output logic [OUTER-1:0][TAGW-1:0]                winner_tag,
  output logic [OUTER-1:0][2:0]                     winner_position,
  output logic [OUTER-1:0][PW-1:0]                  weighted
);

  typedef struct packed {
    logic            link;
    logic [AW-1:0]   magnitude;
    logic            negative;
    logic            lr;
    logic [TAGW-1:0] tag;
    logic [2:0]      position;
  } contender_t;

  function automatic logic upper_wins(
    input logic          lower_link,
    input logic [AW-1:0] lower_magnitude,
    input logic          upper_link,
    input logic [AW-1:0] upper_magnitude
  );
    return upper_link & (~lower_link | (upper_magnitude < lower_magnitude));
  endfunction

  function automatic contender_t pick(input contender_t lower, input contender_t upper);
    return upper_wins(lower.link, lower.magnitude, upper.link, upper.magnitude) ? upper : lower;
  endfunction

  // stage 4 seed constants
  logic [OUTER-1:0][RW-1:0] base_q;
  logic [OUTER-1:0][AW-1:0] base_negated_q;
  logic [TAGW-1:0]          newest_q;
  logic [TAGW-1:0]          low_q;
  logic [TAGW-1:0]          high_q;

  always_ff @(posedge stage4_clock) begin
    base_q <= residual_base;
    base_negated_q <= residual_base_negated;
    newest_q <= newest_tag;
    low_q <= age_low;
    high_q <= age_high;
  end

  for (genvar o = 0; o < OUTER; o++) begin : g_outer

    // stage 4: residual, |r| and linkable age of every entry
    contender_t [WINDOW-1:0] entry_next;
    contender_t [WINDOW-1:0] entry;

    for (genvar k = 0; k < WINDOW; k++) begin : g_entry
      logic [TAGW-1:0] tag;
      logic [9:0]      drift;
      logic            lr;
      logic [RW-1:0]   direct;
      logic [AW-1:0]   negated;
      logic            later;
      logic [RW-1:0]   residual;
      logic [TAGW-1:0] age;
      contender_t      result;

      assign {lr, drift, tag} = window_data[o][k];

      // r modulo 2**RW, whose top bit flips when the entry tag lies past the
      // newest tag, and the low bits of -r, which that flip does not touch
      assign direct = RW'(drift) + RW'({tag, 5'b0}) + base_q[o];
      assign negated = ~AW'(drift) + ~AW'({tag, 5'b0}) + base_negated_q[o];
      assign later = tag > newest_q;
      assign residual = direct ^ {later, (RW-1)'(0)};
      assign age = newest_q - tag;

      assign result.link = window_valid[o][k] & (age >= low_q) & (age <= high_q);
      assign result.negative = residual[RW-1];
      assign result.magnitude = residual[RW-1] ? negated : residual[AW-1:0];
      assign result.lr = lr;
      assign result.tag = tag;
      assign result.position = 3'(k);
      assign entry_next[k] = result;
    end

    always_ff @(posedge stage5_clock) begin
      entry <= entry_next;
    end

    // stage 5: two rounds of the tournament
    contender_t [3:0] round1;
    contender_t [1:0] finalist;

    for (genvar h = 0; h < 4; h++) begin : g_round1
      assign round1[h] = pick(entry[2*h], entry[2*h+1]);
    end

    always_ff @(posedge stage6_clock) begin
      finalist[0] <= pick(round1[0], round1[1]);
      finalist[1] <= pick(round1[2], round1[3]);
    end

    assign linked_early[o] = finalist[0].link | finalist[1].link;

    // stage 6: final round, with both finalists weighted in parallel
    logic [PW-1:0] weighted_lower;
    logic [PW-1:0] weighted_upper;
    logic          upper;
    contender_t    winner;
    logic [PW-1:0] weighted_q;

    assign weighted_lower = PW'(outer_weight[o]) * PW'(finalist[0].magnitude);
    assign weighted_upper = PW'(outer_weight[o]) * PW'(finalist[1].magnitude);
    assign upper = upper_wins(finalist[0].link, finalist[0].magnitude, finalist[1].link, finalist[1].magnitude);

    always_ff @(posedge stage7_clock) begin
      winner <= upper ? finalist[1] : finalist[0];
      weighted_q <= upper ? weighted_upper : weighted_lower;
    end

    assign linked[o] = winner.link;
    assign magnitude[o] = winner.magnitude;
    assign negative[o] = winner.negative;
    assign winner_lr[o] = winner.lr;
    assign winner_tag[o] = winner.tag;
    assign winner_position[o] = winner.position;
    assign weighted[o] = weighted_q;
  end

endmodule
