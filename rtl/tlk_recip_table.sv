// Reciprocal table for the track fit, R(W) = floor(65536 / W + 1/2) and R(0) = 0
module tlk_recip_table (
  input  logic [6:0]  weight_sum,
  output logic [16:0] reciprocal
);

  // five superlayers of weight 15
  localparam int LARGEST = 75;

  function automatic logic [127:0][16:0] build_table();
    logic [127:0][16:0] entries;
    for (int w = 0; w < 128; w++) begin
      if (w == 0 || w > LARGEST) begin
        entries[w] = '0;
      end else begin
        entries[w] = 17'((131072 + w) / (2 * w));
      end
    end
    return entries;
  endfunction

  localparam logic [127:0][16:0] TABLE = build_table();

  assign reciprocal = TABLE[weight_sum];

endmodule
