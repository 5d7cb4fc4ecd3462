// Seed preparation: per-seed constants for the window read and the residuals
//
// The seed side of every residual is folded into one constant per outer
// superlayer, together with its negation, so that a stage-4 entry needs only a
// three-input sum for r and for -r. The newest tag comes from the candidate
// register in the cycle the seed leaves stage 2, which is the tag of the last
// candidates the seed may see.
module tlk_linker_seed
  import tlk_pkg::*;
#(
  localparam int RW = TAGW + 6
) (
  input  logic                       stage2_clock,
  input  logic                       stage3_clock,
  input  logic [9:0]                 seed_drift,
  input  logic [ARRW-1:0]            seed_arrival,
  input  logic [31:0]                seed_window,
  input  logic [31:0]                seed_offset,
  input  logic [TAGW-1:0]            cand_tag,
  output logic [TIMEW-1:0]           base_time,
  output logic [OUTER-1:0][RW-1:0]   residual_base,
  output logic [OUTER-1:0][RW-2:0]   residual_base_negated,
  output logic [TAGW-1:0]            newest_tag,
  output logic [TAGW-1:0]            age_low,
  output logic [TAGW-1:0]            age_high,
  output logic [OUTER-1:0][LW-1:0]   window_shift,
  output logic [OUTER-1:0]           window_empty
);

  localparam int AGE_MAX = (1 << TAGW) - 1;

  // stage 2: offset minus seed drift minus 32 times the seed tag, and 2 minus that
  logic [TAGW-1:0]          seed_tag;
  logic [TIMEW-1:0]         base_q;
  logic [OUTER-1:0][RW-1:0] direct_q;
  logic [OUTER-1:0][RW-2:0] negated_q;
  logic [OUTER-1:0][LW-1:0] shift_q;
  logic [OUTER-1:0]         empty_q;

  always_ff @(posedge stage2_clock) begin
    seed_tag <= seed_arrival[TAGW-1:0];
    base_q <= TIMEW'({seed_arrival, 5'b0}) + TIMEW'(seed_drift);
    for (int o = 0; o < OUTER; o++) begin
      direct_q[o] <= RW'(signed'(seed_offset[8*o+:8])) - RW'(seed_drift) - RW'({seed_arrival[TAGW-1:0], 5'b0});
      negated_q[o] <= (RW-1)'(2) - (RW-1)'(signed'(seed_offset[8*o+:8])) + (RW-1)'(seed_drift) + (RW-1)'({seed_arrival[TAGW-1:0], 5'b0});
      shift_q[o] <= seed_window[8*o+:LW];
      empty_q[o] <= |seed_window[8*o+LW+:8-LW];
    end
  end

  assign base_time = base_q;

  // stage 3: seed age against the newest tag and the linkable age range
  logic [TAGW-1:0] seed_age;
  logic            seed_wrap;

  assign seed_age = cand_tag - seed_tag;
  assign seed_wrap = seed_tag > cand_tag;

  // The 2048 of a wrapped seed tag flips the top bit of the constant for r.
  always_ff @(posedge stage3_clock) begin
    newest_tag <= cand_tag;
    for (int o = 0; o < OUTER; o++) begin
      residual_base[o] <= direct_q[o] ^ {seed_wrap, (RW-1)'(0)};
    end
    residual_base_negated <= negated_q;
    if (seed_age >= TAGW'(LINK_LATE)) begin
      age_low <= seed_age - TAGW'(LINK_LATE);
    end else begin
      age_low <= '0;
    end
    if (seed_age <= TAGW'(AGE_MAX - LINK_EARLY)) begin
      age_high <= seed_age + TAGW'(LINK_EARLY);
    end else begin
      age_high <= TAGW'(AGE_MAX);
    end
    window_shift <= shift_q;
    window_empty <= empty_q;
  end

endmodule
