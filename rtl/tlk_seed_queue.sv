// Seed queue of one quadrant
//
// The head register takes one seed a cycle and is the port-1 address register
// of both tables. Each cycle the waiting seeds, oldest first, and then the
// cycle's new seeds in slot order form one list. Its first seed moves to the
// head, the next QDEPTH stay in the circular buffer and the rest are dropped.
// A seed that finds the buffer empty goes straight to the head.
module tlk_seed_queue
  import tlk_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic [SLOTS-1:0][SLOTS-1:0] arrive_pick,
  input  logic [2:0]                  arrive_count,
  input  logic [SLOTS-1:0][9:0]       arrive_drift,
  input  logic [SLOTS-1:0]            arrive_lr,
  input  logic [SLOTS-1:0][WS-1:0]    arrive_sector,
  input  logic [ARRW-1:0]             arrival,
  output logic                        head_valid,
  output logic [9:0]                  head_drift,
  output logic                        head_lr,
  output logic [WS-1:0]               head_sector,
  output logic [ARRW-1:0]             head_arrival
);

  if (QDEPTH < SLOTS) begin : g_depth_check
    $error("QDEPTH must hold at least one cycle of seeds");
  end

  localparam int SEEDW = ARRW + 10 + 1 + WS;
  localparam int PW = $clog2(QDEPTH);
  localparam int CNTW = $clog2(QDEPTH + 1);

  function automatic logic [PW-1:0] wrap(input int position);
    if (position >= QDEPTH) begin
      return PW'(position - QDEPTH);
    end
    return PW'(position);
  endfunction

  // new seeds in list order: ordered[m] is the m-th new seed
  logic [SLOTS-1:0][SEEDW-1:0] arriving_seed;
  logic [SLOTS-1:0][SEEDW-1:0] ordered;
  logic [SLOTS-1:0]            beyond;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    assign arriving_seed[k] = {arrival, arrive_drift[k], arrive_lr[k], arrive_sector[k]};
  end

  for (genvar m = 0; m < SLOTS; m++) begin : g_order
    always_comb begin
      ordered[m] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        ordered[m] = ordered[m] | (arriving_seed[k] & {SEEDW{arrive_pick[m][k]}});
      end
    end

    assign beyond[m] = |arrive_pick[m];
  end

  // fill and pointers
  logic [PW-1:0]   read_pointer;
  logic [PW-1:0]   read_pointer_next;
  logic [PW-1:0]   write_pointer;
  logic [CNTW-1:0] count;
  logic [CNTW-1:0] count_next;
  logic [CNTW:0]   listed;
  logic            empty;

  assign listed = (CNTW+1)'(count) + (CNTW+1)'(arrive_count);

  always_comb begin
    if (listed == '0) begin
      count_next = '0;
    end else if (int'(listed) > QDEPTH) begin
      count_next = CNTW'(QDEPTH);
    end else begin
      count_next = CNTW'(listed - 1'b1);
    end
  end

  assign read_pointer_next = empty ? read_pointer : wrap(int'(read_pointer) + 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      read_pointer <= read_pointer_next;
      write_pointer <= wrap(int'(read_pointer_next) + int'(count_next));
      count <= count_next;
      empty <= (listed <= (CNTW+1)'(1));
    end
  end

  // room for the m-th new seed behind the waiting ones
  logic [SLOTS-1:0] fits;

  for (genvar m = 0; m < SLOTS; m++) begin : g_fits
    assign fits[m] = empty | (int'(count) + m <= QDEPTH);
  end

  // buffer entries, each written only when a seed lands in it. The pointer
  // decode uses only the queue's own registers, so it runs beside the long
  // wires from the classification register.
  logic [QDEPTH-1:0][SEEDW-1:0] entry;

  for (genvar e = 0; e < QDEPTH; e++) begin : g_entry
    logic [SLOTS-1:0] at;
    logic [SLOTS-1:0] lands;
    logic             write;
    logic [SEEDW-1:0] incoming;

    for (genvar m = 0; m < SLOTS; m++) begin : g_distance
      assign at[m] = (int'(write_pointer) == (e - m + QDEPTH) % QDEPTH);
    end

    assign lands[0] = ~empty & at[0];

    for (genvar m = 1; m < SLOTS; m++) begin : g_lands
      assign lands[m] = empty ? at[m-1] : at[m];
    end

    assign write = |(lands & fits & beyond);

    always_comb begin
      incoming = '0;
      for (int m = 0; m < SLOTS; m++) begin
        incoming = incoming | (ordered[m] & {SEEDW{lands[m]}});
      end
    end

    logic gated_clk;

    tlk_clock_gate u_gate (
      .clk        (clk),
      .enable     (write | ~reset_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    logic [SEEDW-1:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= incoming;
    end

    assign entry[e] = stored;
  end

  // head register
  logic             head_load;
  logic [SEEDW-1:0] head_next;
  logic [SEEDW-1:0] head_seed;

  assign head_load = ~empty | beyond[0];
  assign head_next = empty ? ordered[0] : entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load;
    end
  end

  logic head_clk;

  tlk_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_seed <= head_next;
  end

  assign {head_arrival, head_drift, head_lr, head_sector} = head_seed;

endmodule
