// Seed field carried unchanged through consecutive pipeline stages
module tlk_linker_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic [DEPTH-1:0] stage_clock,
  input  logic [WIDTH-1:0] source,
  output logic [WIDTH-1:0] staged
);

  for (genvar n = 0; n < DEPTH; n++) begin : g_stage
    logic [WIDTH-1:0] q;

    if (n == 0) begin : g_first
      always_ff @(posedge stage_clock[0]) begin
        q <= source;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[n]) begin
        q <= g_stage[n-1].q;
      end
    end
  end

  assign staged = g_stage[DEPTH-1].q;

endmodule
