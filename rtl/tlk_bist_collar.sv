// BIST collar of one table SRAM
//
// While bist_ports is 1 the controller's command drives both ports of the
// macro, otherwise the functional requests do. bist_ports is bist_en delayed
// to the cycle in which a table write reaches port 0, so a write sent in
// functional mode is made even where bist_en changes, or a run is abandoned,
// during the reset that follows it. Every BIST read is compared two cycles
// after its command, port 0 against dout0 registered here and port 1 against
// the functional capture register outside, which keeps dout1 free of collar
// logic. Any mismatch sets the sticky fail flag.
module tlk_bist_collar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_ports,
  input  logic              test_mode,
  input  tlk_pkg::bist_cmd_t cmd,
  input  logic              f_p0_en,
  input  logic              f_p0_we,
  input  logic [8:0]        f_addr0,
  input  logic [31:0]       f_din0,
  input  logic              f_p1_en,
  input  logic [8:0]        f_addr1,
  output logic              csb0,
  output logic              web0,
  output logic [3:0]        wmask0,
  output logic [8:0]        addr0,
  output logic [31:0]       din0,
  output logic              csb1,
  output logic [8:0]        addr1,
  input  logic [31:0]       dout0,
  input  logic [31:0]       read1_data,
  output logic              fail
);

  import tlk_pkg::*;

  // port muxes
  logic p0_en;
  logic p1_en;

  assign p0_en = bist_ports ? cmd.p0_en : f_p0_en;
  assign p1_en = bist_ports ? cmd.p1_en : f_p1_en;
  assign csb0 = test_mode | ~p0_en;
  assign web0 = bist_ports ? ~cmd.p0_we : ~f_p0_we;
  assign wmask0 = 4'b1111;
  assign addr0 = bist_ports ? cmd.p0_addr : f_addr0;
  assign din0 = bist_ports ? bist_pattern(cmd.p0_pat) : f_din0;
  assign csb1 = test_mode | ~p1_en;
  assign addr1 = bist_ports ? cmd.p1_addr : f_addr1;

  // expected data beside the read
  logic       read0_issued;
  logic       read0_due;
  logic       read1_issued;
  logic       read1_due;
  logic [1:0] pattern0_issued;
  logic [1:0] pattern0_due;
  logic [1:0] pattern1_issued;
  logic [1:0] pattern1_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read0_issued <= 1'b0;
      read0_due <= 1'b0;
      read1_issued <= 1'b0;
      read1_due <= 1'b0;
    end else begin
      read0_issued <= cmd.p0_en & ~cmd.p0_we;
      read0_due <= read0_issued;
      read1_issued <= cmd.p1_en;
      read1_due <= read1_issued;
    end
  end

  always_ff @(posedge clk) begin
    pattern0_issued <= cmd.p0_pat;
    pattern0_due <= pattern0_issued;
    pattern1_issued <= cmd.p1_pat;
    pattern1_due <= pattern1_issued;
  end

  // port-0 read data, half-cycle path from the macro
  logic [31:0] read0_data;

  always_ff @(posedge clk) begin
    read0_data <= dout0;
  end

  // compare
  logic mismatch0;
  logic mismatch1;

  assign mismatch0 = read0_due & (read0_data != bist_pattern(pattern0_due));
  assign mismatch1 = read1_due & (read1_data != bist_pattern(pattern1_due));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      fail <= fail | mismatch0 | mismatch1;
    end
  end

endmodule
