// Configuration registers and their read mux.
module cdpc_config #(
  parameter TAPS = 4,
  parameter REGISTERS = 2 + 4 * (1 + TAPS)
) (
  input                 clock,
  input                 reset,
  input                 write_enable,
  input  [REGISTERS-1:0] select,      // decoded address, one bit per register
  input  [31:0]         write_data,
  output [31:0]         read_data,
  output reg [3:0]      enable,
  output [35:0]         delay,        // D_k in bits 9k+8:9k
  output [64*TAPS-1:0]  taps          // TAP_k_j in bits 16(TAPS k+j)+15:16(TAPS k+j)
);

  localparam [31:0] ID = 32'h4344_0100 | TAPS;
  localparam [8:0]  DELAY_LIMIT = 9'd500;

  wire [32*REGISTERS-1:0] read_terms;

  // ID AND ENABLE
  always @(posedge clock) begin
    if (reset)
      enable <= 4'd0;
    else if (write_enable && select[1])
      enable <= write_data[3:0];
  end

  assign read_terms[31:0] = {32{select[0]}} & ID;
  assign read_terms[63:32] = {32{select[1]}} & {28'd0, enable};

  // DELAY AND TAPS
  wire       delay_over = write_data > {23'd0, DELAY_LIMIT};
  wire [8:0] delay_value = delay_over ? DELAY_LIMIT : write_data[8:0];

  genvar k;
  genvar j;
  generate
    for (k = 0; k < 4; k = k + 1) begin : lane
      localparam DELAY_SELECT = 2 + (1 + TAPS) * k;
      reg [8:0] delay_register;

      always @(posedge clock) begin
        if (reset)
          delay_register <= 9'd0;
        else if (write_enable && select[DELAY_SELECT])
          delay_register <= delay_value;
      end

      assign delay[9*k+8:9*k] = delay_register;
      assign read_terms[32*(2+(1+TAPS)*k)+31:32*(2+(1+TAPS)*k)] = {32{select[DELAY_SELECT]}} & {23'd0, delay_register};

      for (j = 0; j < TAPS; j = j + 1) begin : tap
        localparam        TAP_SELECT = 3 + (1 + TAPS) * k + j;
        localparam [15:0] TAP_RESET = (j == 0) ? 16'h007F : 16'h0000;
        reg [15:0] tap_register;

        always @(posedge clock) begin
          if (reset)
            tap_register <= TAP_RESET;
          else if (write_enable && select[TAP_SELECT])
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
