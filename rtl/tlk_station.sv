// Crossbar station above one partition: candidates and parameter writes
module tlk_station
  import tlk_pkg::*;
#(
  parameter int QUADRANT = 0
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [CANDS-1:0]       member,
  input  logic [CANDS-1:0][7:0]  sector,
  input  logic [CANDS-1:0][9:0]  drift,
  input  logic [CANDS-1:0]       lr,
  input  logic [TAGW-1:0]        tag,
  input  logic                   param_valid,
  input  logic                   param_select,
  input  logic [31:0]            param_data,
  output logic [CANDS*CW-1:0]    cand_data,
  output logic [TAGW-1:0]        cand_tag,
  output logic                   cfg_valid,
  output logic                   cfg_select,
  output logic [31:0]            cfg_data
);

  function automatic logic [LW-1:0] local_index(input logic [7:0] global_sector);
    int index;
    index = int'(global_sector) - QUADRANT * QSECT + 8;
    if (index < 0) begin
      index = index + SECTORS;
    end
    if (index >= SECTORS) begin
      index = index - SECTORS;
    end
    return LW'(index);
  endfunction

  // candidate words
  logic [CANDS-1:0] valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= member;
    end
  end

  for (genvar j = 0; j < CANDS; j++) begin : g_cand
    logic [CW-1:1] word;
    logic          gated_clk;

    tlk_clock_gate u_gate (
      .clk        (clk),
      .enable     (member[j] | ~reset_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= {local_index(sector[j]), lr[j], drift[j]};
    end

    assign cand_data[CW*j +: CW] = {word, valid[j]};
  end

  // time tag, every cycle
  always_ff @(posedge clk) begin
    cand_tag <= tag;
  end

  // weights and cuts, third stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= param_valid;
    end
  end

  logic param_clk;

  tlk_clock_gate u_param_gate (
    .clk        (clk),
    .enable     (param_valid | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (param_clk)
  );

  always_ff @(posedge param_clk) begin
    cfg_select <= param_select;
    cfg_data <= param_data;
  end

endmodule
