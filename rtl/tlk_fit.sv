// Track fit: weighted mean time, worst deviation against its cut, refit and track word
//
// The fit and the refit each own one Booth multiplier spread over two stages,
// partial products and carry-save rows in the first, the final sum in the
// second. While the first fit runs, the refit operands S1 - w*r and R(W1 - w)
// are prepared for every superlayer, so that once the worst one is known the
// refit only selects them. The output register clears when no track leaves.
module tlk_fit
  import tlk_pkg::*;
#(
  localparam int RW = TAGW + 6,
  localparam int AW = RW - 1,
  localparam int PW = AW + 4,
  localparam int SW = PW + 3
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          stage7_clock,
  input  logic                          stage8_clock,
  input  logic                          stage9_clock,
  input  logic                          stage10_clock,
  input  logic                          stage11_clock,
  input  logic                          stage12_clock,
  input  logic                          stage12_valid,
  input  logic [OUTER-1:0]              linked_early,
  input  logic [3:0]                    seed_weight,
  input  logic [OUTER-1:0][3:0]         outer_weight_early,
  input  logic [OUTER-1:0][3:0]         outer_weight,
  input  logic [OUTER-1:0]              linked,
  input  logic [OUTER-1:0][AW-1:0]      magnitude,
  input  logic [OUTER-1:0]              negative,
  input  logic [OUTER-1:0]              winner_lr,
  input  logic [OUTER-1:0][TAGW-1:0]    winner_tag,
  input  logic [OUTER-1:0][2:0]         winner_position,
  input  logic [OUTER-1:0][PW-1:0]      weighted,
  input  logic [OUTER-1:0][LW-1:0]      window_shift,
  input  logic [OUTER-1:0][7:0]         cut,
  input  logic [TIMEW-1:0]              base_time_early,
  input  logic [TIMEW-1:0]              base_time,
  input  logic [LW-1:0]                 seed_index,
  output logic                          trk_valid,
  output logic [LW-1:0]                 trk_index,
  output logic [TIMEW-1:0]              trk_time,
  output logic [OUTER-1:0]              trk_mask,
  output logic                          trk_refit,
  output logic [OUTER-1:0]              trk_lr,
  output logic [OUTER*LW-1:0]           trk_key_index,
  output logic [OUTER*TAGW-1:0]         trk_key_tag
);

  // radix-4 Booth digits of an unsigned 17-bit multiplier, {two, one, negative} each
  function automatic logic [26:0] recode(input logic [16:0] value);
    logic [18:0] bits;
    logic [26:0] digits;
    bits = {1'b0, value, 1'b0};
    for (int j = 0; j < 9; j++) begin
      digits[3*j] = bits[2*j+2] & ~(bits[2*j+1] & bits[2*j]);
      digits[3*j+1] = bits[2*j+1] ^ bits[2*j];
      digits[3*j+2] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
    end
    return digits;
  endfunction

  // stage 6: weight sum W1
  logic [6:0] weight_sum;

  always_ff @(posedge stage7_clock) begin
    weight_sum <= 7'(seed_weight)
                + (linked_early[0] ? 7'(outer_weight_early[0]) : 7'd0)
                + (linked_early[1] ? 7'(outer_weight_early[1]) : 7'd0)
                + (linked_early[2] ? 7'(outer_weight_early[2]) : 7'd0)
                + (linked_early[3] ? 7'(outer_weight_early[3]) : 7'd0);
  end

  // stage 7: S1, signed residuals, R(W1) and the refit weight sums
  logic [16:0]                reciprocal1;
  logic [OUTER-1:0][PW:0]     term;
  logic [SW-1:0]              sum1;

  tlk_recip_table u_recip1 (
    .weight_sum(weight_sum),
    .reciprocal(reciprocal1)
  );

  for (genvar o = 0; o < OUTER; o++) begin : g_term
    assign term[o] = linked[o] ? (negative[o] ? -(PW+1)'(weighted[o]) : (PW+1)'(weighted[o])) : '0;
  end

  assign sum1 = SW'(signed'(term[0])) + SW'(signed'(term[1])) + SW'(signed'(term[2])) + SW'(signed'(term[3]));

  logic [26:0]                 digits1_8;
  logic [SW-1:0]               sum1_8;
  logic [OUTER-1:0][PW:0]      term_8;
  logic [OUTER-1:0][6:0]       weight_refit_8;
  logic [OUTER-1:0][RW-1:0]    residual_8;
  logic [OUTER-1:0]            mask_8;
  logic [OUTER-1:0]            lr_8;
  logic [OUTER-1:0][TAGW-1:0]  tag_8;
  logic [OUTER-1:0][LW-1:0]    key_index_8;

  always_ff @(posedge stage8_clock) begin
    digits1_8 <= recode(reciprocal1);
    sum1_8 <= sum1;
    term_8 <= term;
    for (int o = 0; o < OUTER; o++) begin
      weight_refit_8[o] <= weight_sum - 7'(outer_weight[o]);
      residual_8[o] <= negative[o] ? -RW'(magnitude[o]) : RW'(magnitude[o]);
      key_index_8[o] <= window_shift[o] + LW'(winner_position[o]);
    end
    mask_8 <= linked;
    lr_8 <= winner_lr;
    tag_8 <= winner_tag;
  end

  // stage 8: fit product rows, refit sums and reciprocals for every superlayer
  logic [27:0]             product1_sum;
  logic [27:0]             product1_carry;
  logic [OUTER-1:0][16:0]  reciprocal2;

  tlk_linker_multiplier #(
    .WIDTH(28)
  ) u_product1 (
    .multiplicand(sum1_8),
    .digits      (digits1_8),
    .addend      (28'h000_8000),
    .sum         (product1_sum),
    .carry       (product1_carry)
  );

  for (genvar o = 0; o < OUTER; o++) begin : g_recip2
    tlk_recip_table u_recip2 (
      .weight_sum(weight_refit_8[o]),
      .reciprocal(reciprocal2[o])
    );
  end

  logic [27:0]                 product1_sum_9;
  logic [27:0]                 product1_carry_9;
  logic [OUTER-1:0][16:0]      reciprocal2_9;
  logic [OUTER-1:0][SW-1:0]    sum2_9;
  logic [OUTER-1:0][RW-1:0]    residual_9;
  logic [OUTER-1:0]            mask_9;
  logic [OUTER-1:0]            lr_9;
  logic [OUTER-1:0][TAGW-1:0]  tag_9;
  logic [OUTER-1:0][LW-1:0]    key_index_9;

  always_ff @(posedge stage9_clock) begin
    product1_sum_9 <= product1_sum;
    product1_carry_9 <= product1_carry;
    reciprocal2_9 <= reciprocal2;
    for (int o = 0; o < OUTER; o++) begin
      sum2_9[o] <= sum1_8 - SW'(signed'(term_8[o]));
    end
    residual_9 <= residual_8;
    mask_9 <= mask_8;
    lr_9 <= lr_8;
    tag_9 <= tag_8;
    key_index_9 <= key_index_8;
  end

  // stage 9: D1 and the deviations r - D1 and D1 - r
  logic [RW-1:0] fit1;

  assign fit1 = RW'((product1_sum_9 + product1_carry_9) >> 16);

  logic [RW-1:0]               fit1_10;
  logic [OUTER-1:0][RW:0]      deviation_10;
  logic [OUTER-1:0][RW:0]      deviation_negated_10;
  logic [OUTER-1:0][16:0]      reciprocal2_10;
  logic [OUTER-1:0][SW-1:0]    sum2_10;
  logic [OUTER-1:0]            mask_10;
  logic [OUTER-1:0]            lr_10;
  logic [OUTER-1:0][TAGW-1:0]  tag_10;
  logic [OUTER-1:0][LW-1:0]    key_index_10;

  always_ff @(posedge stage10_clock) begin
    fit1_10 <= fit1;
    for (int o = 0; o < OUTER; o++) begin
      deviation_10[o] <= (RW+1)'(signed'(residual_9[o])) - (RW+1)'(signed'(fit1));
      deviation_negated_10[o] <= (RW+1)'(signed'(fit1)) - (RW+1)'(signed'(residual_9[o]));
    end
    reciprocal2_10 <= reciprocal2_9;
    sum2_10 <= sum2_9;
    mask_10 <= mask_9;
    lr_10 <= lr_9;
    tag_10 <= tag_9;
    key_index_10 <= key_index_9;
  end

  // stage 10: worst superlayer, cut and refit operands
  logic [OUTER-1:0][RW-1:0] deviation;
  logic [OUTER-1:0]         beyond_cut;
  logic [OUTER-1:0]         worst;
  logic                     drop;
  logic [SW-1:0]            sum2;
  logic [16:0]              reciprocal2_selected;

  for (genvar o = 0; o < OUTER; o++) begin : g_deviation
    assign deviation[o] = deviation_10[o][RW] ? deviation_negated_10[o][RW-1:0] : deviation_10[o][RW-1:0];
    assign beyond_cut[o] = deviation[o] > RW'(cut[o]);
  end

  // Superlayer o is the worst when no linked one below it deviates as much and
  // none above it deviates more.
  always_comb begin
    for (int o = 0; o < OUTER; o++) begin
      worst[o] = mask_10[o];
      for (int p = 0; p < OUTER; p++) begin
        if (p < o && mask_10[p] && deviation[p] >= deviation[o]) begin
          worst[o] = 1'b0;
        end
        if (p > o && mask_10[p] && deviation[p] > deviation[o]) begin
          worst[o] = 1'b0;
        end
      end
    end
  end

  assign drop = |(worst & beyond_cut);

  always_comb begin
    sum2 = '0;
    reciprocal2_selected = '0;
    for (int o = 0; o < OUTER; o++) begin
      sum2 = sum2 | (sum2_10[o] & {SW{worst[o]}});
      reciprocal2_selected = reciprocal2_selected | (reciprocal2_10[o] & {17{worst[o]}});
    end
  end

  logic [SW-1:0]               sum2_11;
  logic [26:0]                 digits2_11;
  logic [TIMEW-1:0]            time1_11;
  logic [OUTER-1:0]            mask_11;
  logic                        refit_11;
  logic [OUTER-1:0]            lr_11;
  logic [OUTER-1:0][TAGW-1:0]  tag_11;
  logic [OUTER-1:0][LW-1:0]    key_index_11;

  always_ff @(posedge stage11_clock) begin
    sum2_11 <= sum2;
    digits2_11 <= recode(reciprocal2_selected);
    time1_11 <= base_time_early + TIMEW'(signed'(fit1_10));
    mask_11 <= mask_10 & ~(worst & {OUTER{drop}});
    refit_11 <= drop;
    lr_11 <= lr_10;
    tag_11 <= tag_10;
    key_index_11 <= key_index_10;
  end

  // stage 11: refit product rows, with the seed's base time added above the rounding bit
  logic [29:0] product2_sum;
  logic [29:0] product2_carry;

  tlk_linker_multiplier #(
    .WIDTH(30)
  ) u_product2 (
    .multiplicand(sum2_11),
    .digits      (digits2_11),
    .addend      ({base_time, 16'h8000}),
    .sum         (product2_sum),
    .carry       (product2_carry)
  );

  logic [29:0]                 product2_sum_12;
  logic [29:0]                 product2_carry_12;
  logic [TIMEW-1:0]            time1_12;
  logic [OUTER-1:0]            mask_12;
  logic                        refit_12;
  logic [OUTER-1:0]            lr_12;
  logic [OUTER-1:0][TAGW-1:0]  tag_12;
  logic [OUTER-1:0][LW-1:0]    key_index_12;

  always_ff @(posedge stage12_clock) begin
    product2_sum_12 <= product2_sum;
    product2_carry_12 <= product2_carry;
    time1_12 <= time1_11;
    mask_12 <= mask_11;
    refit_12 <= refit_11;
    lr_12 <= lr_11;
    tag_12 <= tag_11;
    key_index_12 <= key_index_11;
  end

  // stage 12: refit time and the track word
  logic [TIMEW-1:0] time2;
  logic [TIMEW-1:0] fitted_time;
  logic             emit;
  logic             output_clock;

  assign time2 = TIMEW'((product2_sum_12 + product2_carry_12) >> 16);
  assign fitted_time = refit_12 ? time2 : time1_12;

  // The reset term keeps a track from loading in the first reset cycle, because
  // trk_valid clears in that cycle and the other outputs must clear with it.
  assign emit = stage12_valid & (|mask_12) & reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trk_valid <= 1'b0;
    end else begin
      trk_valid <= emit;
    end
  end

  // The output register also opens in the cycle after a track, to return to zero.
  tlk_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (stage12_valid | trk_valid | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (output_clock)
  );

  always_ff @(posedge output_clock) begin
    trk_index <= emit ? seed_index : '0;
    trk_time <= emit ? fitted_time : '0;
    trk_mask <= emit ? mask_12 : '0;
    trk_refit <= emit & refit_12;
    for (int o = 0; o < OUTER; o++) begin
      trk_lr[o] <= emit & mask_12[o] & lr_12[o];
      trk_key_index[LW*o+:LW] <= (emit & mask_12[o]) ? key_index_12[o] : '0;
      trk_key_tag[TAGW*o+:TAGW] <= (emit & mask_12[o]) ? tag_12[o] : '0;
    end
  end

endmodule
