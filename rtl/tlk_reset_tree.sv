// Registered reset tree, four stages from the west edge
//
// Stage 1 samples rst_n at the west edge. Each quadrant has its own copy of
// stages 2 to 4, and stage 2 also drives the partition's rst_n pin, because
// the partition adds stages 3 and 4 behind its pin. Copy 4 of stages 2 to 4
// serves the logic that is not tied to a quadrant.
module tlk_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic [4:0] reset_n,
  output logic [3:0] linker_rst_n
);

  // west edge
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
  end

  // one copy per quadrant and one common copy
  logic [4:0] stage2;
  logic [4:0] stage3;

  always_ff @(posedge clk) begin
    stage2 <= {5{stage1}};
    stage3 <= stage2;
    reset_n <= stage3;
  end

  assign linker_rst_n = stage2[3:0];

endmodule
