// Behavioural simulation model of the 512x32 table SRAM, one read-write and one read port
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  localparam int WORDS = 512;
  localparam int FAULT_WORD = 300;

  logic [31:0] memory [0:WORDS-1];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;

  // stuck bits of the fault word, as stored and as port 1 reads them
  logic [31:0] stuck_one;
  logic [31:0] stuck_zero;
  logic [31:0] port1_stuck_one;
  logic [31:0] port1_stuck_zero;

  // table number from the instance path, -1 for any other path
  // A flattened netlist may spell the generate index as g_quadrant_2_ instead of g_quadrant[2].
  function automatic int macro_number(input string path);
    int quadrant;
    int table_index;
    int position;
    quadrant = -1;
    table_index = -1;
    for (int i = 0; i + 10 <= path.len(); i++) begin
      if (path.substr(i, i + 9) == "g_quadrant") begin
        position = i + 10;
        while (position < path.len() && (path[position] == "[" || path[position] == "_")) begin
          position++;
        end
        if (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
          quadrant = 0;
          while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
            quadrant = 10 * quadrant + (path[position] - "0");
            position++;
          end
        end
      end
      if (i + 13 <= path.len() && path.substr(i, i + 12) == "u_window_sram") begin
        table_index = 0;
      end
      if (i + 13 <= path.len() && path.substr(i, i + 12) == "u_offset_sram") begin
        table_index = 1;
      end
    end
    if (quadrant < 0 || table_index < 0) begin
      return -1;
    end
    return 2 * quadrant + table_index;
  endfunction

  // true when the comma-separated list of macro numbers names this macro
  function automatic bit listed(input string numbers, input int macro);
    int value;
    bit digits;
    value = 0;
    digits = 1'b0;
    for (int i = 0; i <= numbers.len(); i++) begin
      if (i < numbers.len() && numbers[i] >= "0" && numbers[i] <= "9") begin
        value = 10 * value + (numbers[i] - "0");
        digits = 1'b1;
      end else begin
        if (digits && value == macro) begin
          return 1'b1;
        end
        value = 0;
        digits = 1'b0;
      end
    end
    return 1'b0;
  endfunction

  // power-up contents and fault selection
  // A macro listed in +sram_fault (for example 0,3,5,6) gets one stuck bit in FAULT_WORD. When
  // +sram_fault_port1 lists it too, the word is stored correctly and only port 1 reads it wrong.
  initial begin
    string faulty;
    string port1_only;
    int macro;
    logic [31:0] bit_mask;
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = $urandom;
    end
    stuck_one = '0;
    stuck_zero = '0;
    port1_stuck_one = '0;
    port1_stuck_zero = '0;
    macro = macro_number($sformatf("%m"));
    if (macro >= 0 && $value$plusargs("sram_fault=%s", faulty) && listed(faulty, macro)) begin
      bit_mask = 32'd1 << ((7 + 9 * macro) % 32);
      if (!$value$plusargs("sram_fault_port1=%s", port1_only)) begin
        port1_only = "";
      end
      if (macro % 2 == 0) begin
        port1_stuck_one = bit_mask;
      end else begin
        port1_stuck_zero = bit_mask;
      end
      if (!listed(port1_only, macro)) begin
        stuck_one = port1_stuck_one;
        stuck_zero = port1_stuck_zero;
      end
    end
  end

  function automatic logic [31:0] stored(input logic [8:0] address);
    if (int'(address) == FAULT_WORD) begin
      return (memory[address] | stuck_one) & ~stuck_zero;
    end
    return memory[address];
  endfunction

  function automatic logic [31:0] stored_port1(input logic [8:0] address);
    if (int'(address) == FAULT_WORD) begin
      return (memory[address] | port1_stuck_one) & ~port1_stuck_zero;
    end
    return memory[address];
  endfunction

  // inputs latched at the rising edge
  // Read data turns to noise after every rising edge, as the kit model's turns unknown, so a design
  // that relies on data held from an earlier read will fail.
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    dout0 <= $urandom;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    dout1 <= $urandom;
  end

  // port 0 write or read at the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0_q[b]) begin
          memory[addr0_q][8*b +: 8] <= din0_q[8*b +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= stored(addr0_q);
    end
  end

  // port 1 read at the falling edge
  // The word that port 0 writes in the same cycle reads as noise, since the macro leaves it undefined.
  always @(negedge clk1) begin
    if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q) begin
        dout1 <= $urandom;
      end else begin
        dout1 <= stored_port1(addr1_q);
      end
    end
  end

endmodule
