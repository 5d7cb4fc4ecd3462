// Memory BIST controller
//
// One command a cycle goes to every collar: March C- on port 0 with the
// solid and then the checkerboard background, then four passes in which
// port 0 writes a background while port 1 reads the word written in the
// cycle before. After the last command we wait until its compare has come
// back through the stages, then raise bist_done and stop the clock.
module tlk_bist_ctrl #(
  parameter int CMD_STAGES = 3,
  parameter int FAIL_STAGES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               bist_en,
  input  logic               bist_start,
  output tlk_pkg::bist_cmd_t cmd,
  input  logic [7:0]         fail,
  output logic               bist_done,
  output logic [7:0]         bist_fail
);

  import tlk_pkg::*;

  // command at the collar to fail flag at its output
  localparam int COLLAR_LATENCY = 3;
  localparam logic [8:0] DRAIN_LAST = 9'(CMD_STAGES + COLLAR_LATENCY + FAIL_STAGES);

  typedef enum logic [3:0] {
    MARCH_W0,
    MARCH_R0W1_UP,
    MARCH_R1W0_UP,
    MARCH_R0W1_DOWN,
    MARCH_R1W0_DOWN,
    MARCH_R0,
    PORT1_UP,
    PORT1_DOWN,
    DRAIN
  } step_t;

  // start
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (bist_en & bist_start) begin
      started <= 1'b1;
    end
  end

  // clock gate, open from the start to the end of the run
  logic gated_clk;

  tlk_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     ((started & ~bist_done) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // sequence
  step_t      step;
  logic       background;
  logic       second;
  logic [8:0] count;

  logic pair;
  logic port1;
  logic down;
  logic last_address;
  logic advance;
  logic step_end;

  assign pair = (step == MARCH_R0W1_UP) | (step == MARCH_R1W0_UP)
              | (step == MARCH_R0W1_DOWN) | (step == MARCH_R1W0_DOWN);
  assign port1 = (step == PORT1_UP) | (step == PORT1_DOWN);
  assign down = (step == MARCH_R0W1_DOWN) | (step == MARCH_R1W0_DOWN) | (step == PORT1_DOWN);
  assign last_address = &count;

  // A port-1 pass ends with one cycle without a port-0 access (second = 1),
  // in which port 1 reads the last word written. The next pass writes that
  // word first, and a port-1 read of the word port 0 writes is undefined.
  always_comb begin
    if (pair) begin
      advance = second;
      step_end = second & last_address;
    end else if (port1) begin
      advance = ~second;
      step_end = second;
    end else begin
      advance = 1'b1;
      step_end = (step != DRAIN) & last_address;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      step <= MARCH_W0;
      background <= 1'b0;
      second <= 1'b0;
      count <= '0;
    end else begin
      if (advance) begin
        count <= count + 9'd1;
      end
      if (pair) begin
        second <= ~second;
      end else if (port1) begin
        second <= ~second & last_address;
      end
      if (step_end) begin
        case (step)
          MARCH_R0: begin
            if (background) begin
              step <= PORT1_UP;
            end else begin
              step <= MARCH_W0;
            end
            background <= 1'b1;
          end
          PORT1_DOWN: begin
            if (background) begin
              step <= PORT1_UP;
            end else begin
              step <= DRAIN;
            end
            background <= 1'b0;
          end
          default: begin
            step <= step_t'(step + 4'd1);
          end
        endcase
      end
    end
  end

  // command
  logic p0_en;
  logic p0_we;
  logic inverse;

  always_comb begin
    case (step)
      MARCH_W0: begin
        p0_we = 1'b1;
        inverse = 1'b0;
      end
      MARCH_R0W1_UP, MARCH_R0W1_DOWN: begin
        p0_we = second;
        inverse = second;
      end
      MARCH_R1W0_UP, MARCH_R1W0_DOWN: begin
        p0_we = second;
        inverse = ~second;
      end
      PORT1_UP: begin
        p0_we = ~second;
        inverse = 1'b1;
      end
      PORT1_DOWN: begin
        p0_we = ~second;
        inverse = 1'b0;
      end
      default: begin
        p0_we = 1'b0;
        inverse = 1'b0;
      end
    endcase
  end

  assign p0_en = (step != DRAIN) & ~(port1 & second);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cmd.p0_en <= 1'b0;
      cmd.p0_we <= 1'b0;
      cmd.p1_en <= 1'b0;
    end else begin
      cmd.p0_en <= p0_en;
      cmd.p0_we <= p0_we;
      cmd.p1_en <= port1 & cmd.p0_we;
    end
  end

  // Port 1 reads the word that port 0 wrote with the previous command.
  always_ff @(posedge gated_clk) begin
    cmd.p0_addr <= count ^ {9{down}};
    cmd.p0_pat <= {background, inverse};
    cmd.p1_addr <= cmd.p0_addr;
    cmd.p1_pat <= cmd.p0_pat;
  end

  // result
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      if ((step == DRAIN) & (count == DRAIN_LAST)) begin
        bist_done <= 1'b1;
      end
      bist_fail <= fail;
    end
  end

endmodule
