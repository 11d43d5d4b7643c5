// One polyphase branch of the synthesis bank with its DAC code register.
`default_nettype none

module cdpc_branch #(
  parameter BRANCH = 0,                       // p
  parameter G0 = -1,                          // g[p]
  parameter G1 = 20,                          // g[p+8]
  parameter G2 = 508,                         // g[p+16]
  parameter G3 = -15,                         // g[p+24]
  parameter WIDTH = BRANCH % 2 == 1 ? 21 : 12  // bits of V_p / 2^SCALE
) (
  input  wire             clock,
  input  wire             reset,
  input  wire [WIDTH-1:0] sample_i,           // V_p / 2^SCALE
  input  wire [WIDTH-1:0] sample_q,
  output reg  [7:0]       code_i,
  output reg  [7:0]       code_q,
  output wire             clamp               // either code takes its limit at the next edge
);

  // SIZES
  function integer magnitude;
    input integer value;
    magnitude = value < 0 ? -value : value;
  endfunction

  function integer width;
    input integer bound;
    integer position;
    begin
      width = 1;
      for (position = 0; position < 31; position = position + 1)
        if (bound >= (1 << position))
          width = position + 2;
    end
  endfunction

  localparam SCALE = BRANCH % 2 == 1 ? 1 : 9;
  localparam LIMIT = BRANCH % 2 == 1 ? 256 * 1024 + 181 * 2048 : 2048;   // largest |V_p| / 2^SCALE
  localparam SUM_WIDTH = width((magnitude(G0) + magnitude(G1) + magnitude(G2) + magnitude(G3)) * LIMIT);
  localparam DROP = 19 - SCALE;

  // COEFFICIENT DIGITS
  function integer coefficient;
    input integer tap;
    coefficient = tap == 0 ? G0 : tap == 1 ? G1 : tap == 2 ? G2 : G3;
  endfunction

  // Digit of a coefficient in non-adjacent signed form, so that each product is a short shift-add
  function integer digit;
    input integer value;
    input integer position;
    integer rest;
    integer step;
    begin
      rest = value;
      digit = 0;
      for (step = 0; step <= position; step = step + 1) begin
        digit = rest % 2 == 0 ? 0 : 2 - (rest & 3);
        rest = (rest - digit) / 2;
      end
    end
  endfunction

  // Row of each digit, after the constant row
  function integer row_index;
    input integer tap;
    input integer position;
    integer earlier;
    integer place;
    begin
      row_index = 1;
      for (earlier = 0; earlier < 4; earlier = earlier + 1)
        for (place = 0; place < 12; place = place + 1)
          if ((earlier < tap || earlier == tap && place < position) && digit(coefficient(earlier), place) != 0)
            row_index = row_index + 1;
    end
  endfunction

  function integer digit_weights;
    input integer value;
    integer position;
    begin
      digit_weights = 0;
      for (position = 0; position < 12; position = position + 1)
        if (digit(value, position) != 0)
          digit_weights = digit_weights + (1 << position);
    end
  endfunction

  function integer negative_digits;
    input integer value;
    integer position;
    begin
      negative_digits = 0;
      for (position = 0; position < 12; position = position + 1)
        if (digit(value, position) == -1)
          negative_digits = negative_digits + (1 << position);
    end
  endfunction

  // Each row enters with its sign bit inverted and no sign extension, and a digit -1 as the inverted
  // sample plus 2^position. The first row is the constant that restores the sign weights and adds
  // those powers of two, modulo 2^SUM_WIDTH.
  localparam ROWS = row_index(4, 0);                 // constant row and one row per digit
  localparam NEGATIVE = negative_digits(G0) + negative_digits(G1) + negative_digits(G2) + negative_digits(G3);
  localparam WEIGHTS = digit_weights(G0) + digit_weights(G1) + digit_weights(G2) + digit_weights(G3);
  localparam SIGNS = (WEIGHTS % (1 << (SUM_WIDTH - WIDTH + 1))) << (WIDTH - 1);
  localparam OFFSET = NEGATIVE - SIGNS + (NEGATIVE < SIGNS ? 1 << SUM_WIDTH : 0);

  // Full-adder tree: the rows are taken three at a time in arrival order, which gives the minimum depth.
  function [2*SUM_WIDTH-1:0] carry_save;
    input [ROWS*SUM_WIDTH-1:0] rows;
    reg [(3*ROWS-4)*SUM_WIDTH-1:0] queue;
    reg [SUM_WIDTH-1:0] a;
    reg [SUM_WIDTH-1:0] b;
    reg [SUM_WIDTH-1:0] c;
    integer step;
    begin
      queue = 0;
      queue[ROWS*SUM_WIDTH-1:0] = rows;
      for (step = 0; step < ROWS - 2; step = step + 1) begin
        a = queue[3*step*SUM_WIDTH +: SUM_WIDTH];
        b = queue[(3*step+1)*SUM_WIDTH +: SUM_WIDTH];
        c = queue[(3*step+2)*SUM_WIDTH +: SUM_WIDTH];
        queue[(ROWS+2*step)*SUM_WIDTH +: SUM_WIDTH] = a ^ b ^ c;
        queue[(ROWS+2*step+1)*SUM_WIDTH +: SUM_WIDTH] = (a & b | a & c | b & c) << 1;
      end
      carry_save = queue[(3*ROWS-6)*SUM_WIDTH +: 2*SUM_WIDTH];
    end
  endfunction

  // TRANSPORT AND HISTORY
  reg [WIDTH-1:0] transport_i;
  reg [WIDTH-1:0] transport_q;
  reg [WIDTH-1:0] history1_i;
  reg [WIDTH-1:0] history1_q;
  reg [WIDTH-1:0] history2_i;
  reg [WIDTH-1:0] history2_q;
  reg [WIDTH-1:0] history3_i;
  reg [WIDTH-1:0] history3_q;

  always @(posedge clock) begin
    transport_i <= sample_i;
    transport_q <= sample_q;
    history1_i <= transport_i;
    history1_q <= transport_q;
    history2_i <= history1_i;
    history2_q <= history1_q;
    history3_i <= history2_i;
    history3_q <= history2_q;
  end

  // PRODUCTS
  // The four products are summed in carry-save; the carry-propagate add is the next stage.
  wire [4*WIDTH-1:0] taps_i = {history3_i, history2_i, history1_i, transport_i};
  wire [4*WIDTH-1:0] taps_q = {history3_q, history2_q, history1_q, transport_q};
  wire [ROWS*SUM_WIDTH-1:0] rows_i;
  wire [ROWS*SUM_WIDTH-1:0] rows_q;

  assign rows_i[SUM_WIDTH-1:0] = OFFSET[SUM_WIDTH-1:0];
  assign rows_q[SUM_WIDTH-1:0] = OFFSET[SUM_WIDTH-1:0];

  genvar tap;
  genvar position;
  generate
    for (tap = 0; tap < 4; tap = tap + 1) begin : term
      wire [WIDTH-1:0] value_i = taps_i[tap*WIDTH +: WIDTH];
      wire [WIDTH-1:0] value_q = taps_q[tap*WIDTH +: WIDTH];

      for (position = 0; position < 12; position = position + 1) begin : shift
        localparam DIGIT = digit(coefficient(tap), position);
        localparam ROW = row_index(tap, position);
        if (DIGIT == 1) begin : plus
          assign rows_i[ROW*SUM_WIDTH +: SUM_WIDTH] = {{(SUM_WIDTH-WIDTH){1'b0}}, ~value_i[WIDTH-1], value_i[WIDTH-2:0]} << position;
          assign rows_q[ROW*SUM_WIDTH +: SUM_WIDTH] = {{(SUM_WIDTH-WIDTH){1'b0}}, ~value_q[WIDTH-1], value_q[WIDTH-2:0]} << position;
        end else if (DIGIT == -1) begin : minus
          assign rows_i[ROW*SUM_WIDTH +: SUM_WIDTH] = {{(SUM_WIDTH-WIDTH){1'b0}}, value_i[WIDTH-1], ~value_i[WIDTH-2:0]} << position;
          assign rows_q[ROW*SUM_WIDTH +: SUM_WIDTH] = {{(SUM_WIDTH-WIDTH){1'b0}}, value_q[WIDTH-1], ~value_q[WIDTH-2:0]} << position;
        end
      end
    end
  endgenerate

  reg [SUM_WIDTH-1:0] products_sum_i;
  reg [SUM_WIDTH-1:0] products_sum_q;
  reg [SUM_WIDTH-1:0] products_carry_i;
  reg [SUM_WIDTH-1:0] products_carry_q;

  always @(posedge clock) begin
    {products_carry_i, products_sum_i} <= carry_save(rows_i);
    {products_carry_q, products_sum_q} <= carry_save(rows_q);
  end

  // BRANCH SUM
  reg [SUM_WIDTH-1:0] sum_i;                  // y_p / 2^SCALE
  reg [SUM_WIDTH-1:0] sum_q;

  always @(posedge clock) begin
    sum_i <= products_sum_i + products_carry_i;
    sum_q <= products_sum_q + products_carry_q;
  end

  // ROUNDING AND SATURATION
  // Adding 2^(DROP-1) - s before the shift rounds ties away from zero; one guard bit keeps the sum exact.
  wire [SUM_WIDTH:0] biased_i = {sum_i[SUM_WIDTH-1], sum_i} + {{(SUM_WIDTH-DROP+1){1'b0}}, ~sum_i[SUM_WIDTH-1], {(DROP-1){sum_i[SUM_WIDTH-1]}}};
  wire [SUM_WIDTH:0] biased_q = {sum_q[SUM_WIDTH-1], sum_q} + {{(SUM_WIDTH-DROP+1){1'b0}}, ~sum_q[SUM_WIDTH-1], {(DROP-1){sum_q[SUM_WIDTH-1]}}};
  wire overflow_i = biased_i[SUM_WIDTH:DROP+7] != {(SUM_WIDTH-DROP-6){biased_i[SUM_WIDTH]}};
  wire overflow_q = biased_q[SUM_WIDTH:DROP+7] != {(SUM_WIDTH-DROP-6){biased_q[SUM_WIDTH]}};
  // A rounded -128 takes the negative limit as well, so that every code lies in -127 to +127 and can be negated.
  wire clamp_i = overflow_i || biased_i[DROP+7:DROP] == 8'h80;
  wire clamp_q = overflow_q || biased_q[DROP+7:DROP] == 8'h80;
  assign clamp = clamp_i | clamp_q;

  wire [7:0] limit_i = {biased_i[SUM_WIDTH], {6{~biased_i[SUM_WIDTH]}}, 1'b1};
  wire [7:0] limit_q = {biased_q[SUM_WIDTH], {6{~biased_q[SUM_WIDTH]}}, 1'b1};

  always @(posedge clock) begin
    if (reset) begin
      code_i <= 8'd0;
      code_q <= 8'd0;
    end else begin
      code_i <= clamp_i ? limit_i : biased_i[DROP+7:DROP];
      code_q <= clamp_q ? limit_q : biased_q[DROP+7:DROP];
    end
  end

endmodule

`default_nettype wire
