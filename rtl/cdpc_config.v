// Configuration registers and their read mux.
module cdpc_config #(
  parameter TAPS = 4,
  parameter REGISTERS = 3 + 4 * (1 + TAPS)
) (
  input                 clock,
  input                 test_enable,
  input                 reset,
  input                 write_enable,
  input  [REGISTERS-1:0] select,      // decoded address, one bit per register
  input  [31:0]         write_data,
  input  [3:0]          clip_stage,   // limited codes, one bit per pair of branches
  output [31:0]         read_data,
  output reg [3:0]      enable,
  output [35:0]         delay,        // D_k in bits 9k+8:9k
  output [64*TAPS-1:0]  taps,         // TAP_k_j in bits 16(TAPS k+j)+15:16(TAPS k+j)
  output [3:0]          tap_write     // a TAP_k register loads at the next edge
);

  localparam [31:0] ID = 32'h4344_0200 | TAPS;
  localparam        CLIP_SELECT = REGISTERS - 1;
  localparam [8:0]  DELAY_LIMIT = 9'd500;

  wire [32*REGISTERS-1:0] read_terms;

  // GATED REGISTERS
  // ENABLE, DELAY and TAP load rarely, so each sits behind a gate that opens on its load strobe. The core reset opens
  // every gate too, or a register would keep its value through a reset.
  wire [REGISTERS-1:0] load = {REGISTERS{write_enable}} & select;
  wire [CLIP_SELECT-1:1] register_clock;

  genvar r;
  generate
    for (r = 1; r < CLIP_SELECT; r = r + 1) begin : gate
      cdpc_clock_gate u_gate (
        .clock       (clock),
        .enable      (load[r] | reset),
        .test_enable (test_enable),
        .gated_clock (register_clock[r])
      );
    end
  endgenerate

  // ID AND ENABLE
  always @(posedge register_clock[1]) begin
    if (reset)
      enable <= 4'd0;
    else
      enable <= write_data[3:0];
  end

  assign read_terms[31:0] = {32{select[0]}} & ID;
  assign read_terms[63:32] = {32{select[1]}} & {28'd0, enable};

  // CLAMP STATUS
  // A set wins over a clearing write in the same cycle, and the core reset wins over both.
  reg clip;

  always @(posedge clock) begin
    if (reset)
      clip <= 1'b0;
    else if (|clip_stage)
      clip <= 1'b1;
    else if (write_enable && select[CLIP_SELECT] && write_data[0])
      clip <= 1'b0;
  end

  assign read_terms[32*CLIP_SELECT+31:32*CLIP_SELECT] = {32{select[CLIP_SELECT]}} & {31'd0, clip};

  // DELAY AND TAPS
  wire       delay_over = write_data > {23'd0, DELAY_LIMIT};
  wire [8:0] delay_value = delay_over ? DELAY_LIMIT : write_data[8:0];

  genvar k;
  genvar j;
  generate
    for (k = 0; k < 4; k = k + 1) begin : lane
      localparam DELAY_SELECT = 2 + (1 + TAPS) * k;
      reg [8:0] delay_register;

      always @(posedge register_clock[DELAY_SELECT]) begin
        if (reset)
          delay_register <= 9'd0;
        else
          delay_register <= delay_value;
      end

      assign delay[9*k+8:9*k] = delay_register;
      assign tap_write[k] = |load[DELAY_SELECT+TAPS:DELAY_SELECT+1];
      assign read_terms[32*(2+(1+TAPS)*k)+31:32*(2+(1+TAPS)*k)] = {32{select[DELAY_SELECT]}} & {23'd0, delay_register};

      for (j = 0; j < TAPS; j = j + 1) begin : tap
        localparam        TAP_SELECT = 3 + (1 + TAPS) * k + j;
        localparam [15:0] TAP_RESET = (j == 0) ? 16'h007F : 16'h0000;
        reg [15:0] tap_register;

        always @(posedge register_clock[TAP_SELECT]) begin
          if (reset)
            tap_register <= TAP_RESET;
          else
            tap_register <= write_data[15:0];
        end

        assign taps[16*(TAPS*k+j)+15:16*(TAPS*k+j)] = tap_register;
        assign read_terms[32*(3+(1+TAPS)*k+j)+31:32*(3+(1+TAPS)*k+j)] = {32{select[TAP_SELECT]}} & {16'd0, tap_register};
      end
    end
  endgenerate

  // READ MUX
  reg [31:0] read_any;
  integer    n;

  always @* begin
    read_any = 32'd0;
    for (n = 0; n < REGISTERS; n = n + 1)
      read_any = read_any | read_terms[32*n+:32];
  end

  assign read_data = read_any;

endmodule
