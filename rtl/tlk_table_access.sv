// Table access of one quadrant: both SRAMs, their collars and the read pipeline
//
// The seed-queue head addresses port 1 of both tables in the cycle after it is
// loaded, and the capture registers beside the SRAMs take the read data at the
// next edge. A configuration write goes through the write register to port 0.
// When the write and a read present the same address to the same table at one
// edge, the capture register takes the write data instead of dout1, because
// the macro's read data is undefined then.
module tlk_table_access
  import tlk_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               bist_en,
  input  logic               test_mode,
  input  bist_cmd_t          bist_cmd,
  output logic [1:0]         bist_fail,
  input  logic               head_valid,
  input  logic [9:0]         head_drift,
  input  logic               head_lr,
  input  logic [WS-1:0]      head_sector,
  input  logic [ARRW-1:0]    head_arrival,
  input  logic               write_request,
  input  logic               write_select,
  input  logic [8:0]         write_address,
  input  logic [31:0]        write_data,
  output logic               seed_valid,
  output logic [LW-1:0]      seed_index,
  output logic [9:0]         seed_drift,
  output logic [ARRW-1:0]    seed_arrival,
  output logic [31:0]        seed_window,
  output logic [31:0]        seed_offset
);

  // read address from the head register
  logic [8:0] read_address;

  assign read_address = {head_drift[9 -: BINW], head_lr, head_sector};

  // write register
  logic        write_valid;
  logic        write_table;
  logic [8:0]  write_word_address;
  logic [31:0] write_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_request;
    end
  end

  logic write_clk;

  tlk_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_request | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_table <= write_select;
    write_word_address <= write_address;
    write_word <= write_data;
  end

  // BIST mode at the ports
  //
  // A write of configuration cycle c reaches port 0 in cycle c + 3, so bist_en
  // passes three registers before it selects the ports. A write then meets
  // the mode of its own cycle, and the write enable drives only the chip
  // selects.
  logic bist_en_sampled;
  logic bist_en_decoded;
  logic bist_ports;

  always_ff @(posedge clk) begin
    bist_en_sampled <= bist_en;
    bist_en_decoded <= bist_en_sampled;
    bist_ports <= bist_en_decoded;
  end

  // forwarding at the edge where both ports latch the same address
  logic        forward_hit;
  logic        forward_window;
  logic        forward_offset;
  logic [31:0] forward_word;

  assign forward_hit = write_valid & head_valid & (write_word_address == read_address);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_window <= 1'b0;
      forward_offset <= 1'b0;
    end else begin
      forward_window <= forward_hit & ~write_table;
      forward_offset <= forward_hit & write_table;
    end
  end

  logic forward_clk;

  tlk_clock_gate u_forward_gate (
    .clk        (clk),
    .enable     (forward_hit | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_word <= write_word;
  end

  // SRAMs and collars
  logic        window_csb0;
  logic        window_web0;
  logic [3:0]  window_wmask0;
  logic [8:0]  window_addr0;
  logic [31:0] window_din0;
  logic [31:0] window_dout0;
  logic        window_csb1;
  logic [8:0]  window_addr1;
  logic [31:0] window_dout1;
  logic [31:0] window_capture;

  tlk_bist_collar u_window_collar (
    .clk       (clk),
    .rst_n     (reset_n),
    .bist_ports(bist_ports),
    .test_mode (test_mode),
    .cmd       (bist_cmd),
    .f_p0_en   (write_valid & ~write_table),
    .f_p0_we   (1'b1),
    .f_addr0   (write_word_address),
    .f_din0    (write_word),
    .f_p1_en   (head_valid),
    .f_addr1   (read_address),
    .csb0      (window_csb0),
    .web0      (window_web0),
    .wmask0    (window_wmask0),
    .addr0     (window_addr0),
    .din0      (window_din0),
    .csb1      (window_csb1),
    .addr1     (window_addr1),
    .dout0     (window_dout0),
    .read1_data(window_capture),
    .fail      (bist_fail[0])
  );

  tlk_sram u_window_sram (
    .clk   (clk),
    .csb0  (window_csb0),
    .web0  (window_web0),
    .wmask0(window_wmask0),
    .addr0 (window_addr0),
    .din0  (window_din0),
    .dout0 (window_dout0),
    .csb1  (window_csb1),
    .addr1 (window_addr1),
    .dout1 (window_dout1)
  );

  logic        offset_csb0;
  logic        offset_web0;
  logic [3:0]  offset_wmask0;
  logic [8:0]  offset_addr0;
  logic [31:0] offset_din0;
  logic [31:0] offset_dout0;
  logic        offset_csb1;
  logic [8:0]  offset_addr1;
  logic [31:0] offset_dout1;
  logic [31:0] offset_capture;

  tlk_bist_collar u_offset_collar (
    .clk       (clk),
    .rst_n     (reset_n),
    .bist_ports(bist_ports),
    .test_mode (test_mode),
    .cmd       (bist_cmd),
    .f_p0_en   (write_valid & write_table),
    .f_p0_we   (1'b1),
    .f_addr0   (write_word_address),
    .f_din0    (write_word),
    .f_p1_en   (head_valid),
    .f_addr1   (read_address),
    .csb0      (offset_csb0),
    .web0      (offset_web0),
    .wmask0    (offset_wmask0),
    .addr0     (offset_addr0),
    .din0      (offset_din0),
    .csb1      (offset_csb1),
    .addr1     (offset_addr1),
    .dout0     (offset_dout0),
    .read1_data(offset_capture),
    .fail      (bist_fail[1])
  );

  tlk_sram u_offset_sram (
    .clk   (clk),
    .csb0  (offset_csb0),
    .web0  (offset_web0),
    .wmask0(offset_wmask0),
    .addr0 (offset_addr0),
    .din0  (offset_din0),
    .dout0 (offset_dout0),
    .csb1  (offset_csb1),
    .addr1 (offset_addr1),
    .dout1 (offset_dout1)
  );

  // seed beside the read
  logic            read_valid;
  logic [9:0]      read_drift;
  logic [WS-1:0]   read_sector;
  logic [ARRW-1:0] read_arrival;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= head_valid;
    end
  end

  logic read_clk;

  tlk_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (head_valid | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_drift <= head_drift;
    read_sector <= head_sector;
    read_arrival <= head_arrival;
  end

  // capture registers, one beside each SRAM; BIST compares every port-1 read
  logic capture_enable;

  assign capture_enable = read_valid | bist_en | ~reset_n;

  logic window_capture_clk;

  tlk_clock_gate u_window_capture_gate (
    .clk        (clk),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .gated_clk  (window_capture_clk)
  );

  always_ff @(posedge window_capture_clk) begin
    window_capture <= forward_window ? forward_word : window_dout1;
  end

  logic offset_capture_clk;

  tlk_clock_gate u_offset_capture_gate (
    .clk        (clk),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .gated_clk  (offset_capture_clk)
  );

  always_ff @(posedge offset_capture_clk) begin
    offset_capture <= forward_offset ? forward_word : offset_dout1;
  end

  // seed to the partition
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_valid <= 1'b0;
    end else begin
      seed_valid <= read_valid;
    end
  end

  logic seed_clk;

  tlk_clock_gate u_seed_gate (
    .clk        (clk),
    .enable     (read_valid | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_index <= LW'(read_sector) + LW'(8);
    seed_drift <= read_drift;
    seed_arrival <= read_arrival;
  end

  assign seed_window = window_capture;
  assign seed_offset = offset_capture;

endmodule
