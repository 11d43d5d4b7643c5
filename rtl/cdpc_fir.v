// Complex FIR of one lane, rounded and saturated to the 10-bit lane output.
`default_nettype none

module cdpc_fir #(
  parameter TAPS = 4
) (
  input  wire               clock,
  input  wire               test_enable,
  input  wire               reset,
  input  wire               enable,
  input  wire [16*TAPS-1:0] taps,
  input  wire               tap_write,    // a TAP register of this lane loads at the next edge
  input  wire [7:0]         sample_i,
  input  wire [7:0]         sample_q,
  output wire [9:0]         out_i,
  output wire [9:0]         out_q
);

// CARRY-SAVE TREES
// Operands left after a number of levels, each level taking three to two.
function integer remaining;
  input integer count;
  input integer levels;
  integer level;
  begin
    remaining = count;
    for (level = 0; level < levels; level = level + 1)
      if (remaining > 2)
        remaining = remaining - remaining / 3;
  end
endfunction

function integer depth;
  input integer count;
  integer level;
  begin
    depth = 0;
    for (level = 0; level < 16; level = level + 1)
      if (remaining(count, level) > 2)
        depth = level + 1;
  end
endfunction

// Index of a level's first operand when all levels share one array.
function integer start;
  input integer count;
  input integer levels;
  integer level;
  begin
    start = 0;
    for (level = 0; level < levels; level = level + 1)
      start = start + remaining(count, level);
  end
endfunction

// The real sum stays within +-32,640 per tap, the imaginary sum reaches
// +32,768 per tap, so the real sum can be one bit narrower at two and four taps.
localparam REAL_WIDTH = (TAPS == 2) ? 17 : 18;
localparam IMAG_WIDTH = (TAPS == 4) ? 19 : 18;
localparam ROWS = 16;
localparam ROW_LEVELS = depth(ROWS);
localparam TERMS = 2 * TAPS + 1;
localparam TERM_LEVELS = depth(TERMS);

// TAP COPY
// The configuration registers sit at the north edge, so the products read a
// copy kept beside the lane. A tap write reaches the products one cycle later.
// The copy loads behind its own gate, in the cycle after a TAP load, in the
// lane's first enabled cycle, since a load behind the closed lane gate is
// lost, and through the core reset.
reg tap_loaded;   // a TAP load in the previous cycle
reg was_enabled;

always @(posedge clock) begin
  if (reset) begin
    tap_loaded <= 1'b0;
    was_enabled <= 1'b0;
  end else begin
    tap_loaded <= tap_write;
    was_enabled <= enable;
  end
end

wire copy_enable = tap_loaded | (enable & ~was_enabled) | reset;
wire copy_clock;

cdpc_clock_gate u_copy_gate (
  .clock       (clock),
  .enable      (copy_enable),
  .test_enable (test_enable),
  .gated_clock (copy_clock)
);

reg [16*TAPS-1:0] tap_copy;

always @(posedge copy_clock) begin
  tap_copy <= taps;
end

// HISTORY
reg  [16*TAPS-17:0] history;   // sample j cycles old in bits 16j-1:16j-16
wire [16*TAPS-1:0]  operands = {history, sample_q, sample_i};

always @(posedge clock) begin
  history <= operands[16*TAPS-17:0];
end

// PRODUCTS
// Each part adds the 16 rows of two signed Baugh-Wooley arrays and stays in
// carry save, since the carry-propagate add does not fit the cycle. The row
// constants are left out, which biases part 0 by 65,025 and part 1 by 65,024
// and keeps every vector non-negative below 2^17; the tap sum takes it off.
wire [16:0] product_sum [0:2*TAPS-1];     // hI xI - hQ xQ of tap j at 2j, hI xQ + hQ xI at 2j+1
wire [16:0] product_carry [0:2*TAPS-1];

genvar j;
genvar p;
genvar r;
genvar l;
genvar i;
generate
  for (j = 0; j < TAPS; j = j + 1) begin : tap
    for (p = 0; p < 2; p = p + 1) begin : part
      wire [7:0]  coefficient_i = tap_copy[16*j+7:16*j];
      wire [7:0]  coefficient_q = tap_copy[16*j+15:16*j+8];
      wire [7:0]  data_i = operands[16*j+7:16*j];
      wire [7:0]  data_q = operands[16*j+15:16*j+8];
      wire [7:0]  data_first = (p == 0) ? data_i : data_q;
      wire [7:0]  data_second = (p == 0) ? data_q : data_i;
      wire [7:0]  negate = (p == 0) ? 8'hFF : 8'h00;
      wire [16:0] tree [0:start(ROWS, ROW_LEVELS+1)-1];

      for (r = 0; r < 8; r = r + 1) begin : row
        wire [7:0] flip = (r == 7) ? 8'h7F : 8'h80;
        wire [7:0] first = (coefficient_i & {8{data_first[r]}}) ^ flip;
        wire [7:0] second = (coefficient_q & {8{data_second[r]}}) ^ flip ^ negate;

        assign tree[r] = {9'd0, first} << r;
        assign tree[r+8] = {9'd0, second} << r;
      end

      for (l = 0; l < ROW_LEVELS; l = l + 1) begin : level
        localparam COUNT = remaining(ROWS, l);
        localparam FROM = start(ROWS, l);
        localparam TO = start(ROWS, l + 1);

        for (i = 0; i < COUNT / 3; i = i + 1) begin : compress
          wire [16:0] x = tree[FROM+3*i];
          wire [16:0] y = tree[FROM+3*i+1];
          wire [16:0] z = tree[FROM+3*i+2];

          assign tree[TO+2*i] = x ^ y ^ z;
          assign tree[TO+2*i+1] = {(x[15:0] & y[15:0]) | (x[15:0] & z[15:0]) | (y[15:0] & z[15:0]), 1'b0};
        end

        for (i = 0; i < COUNT % 3; i = i + 1) begin : pass
          assign tree[TO+2*(COUNT/3)+i] = tree[FROM+3*(COUNT/3)+i];
        end
      end

      reg [16:0] sum;
      reg [16:0] carry;

      always @(posedge clock) begin
        sum <= tree[start(ROWS, ROW_LEVELS)];
        carry <= tree[start(ROWS, ROW_LEVELS)+1];
      end

      assign product_sum[2*j+p] = sum;
      assign product_carry[2*j+p] = carry;
    end
  end
endgenerate

// TAP SUM, ROUNDING AND LANE OUTPUT
// Component 0 is the real part and component 1 the imaginary part.
wire [19:0] lanes;

genvar c;
genvar t;
generate
  for (c = 0; c < 2; c = c + 1) begin : component
    localparam WIDTH = (c == 0) ? REAL_WIDTH : IMAG_WIDTH;
    localparam BIAS = (c == 0) ? 65025 : 65024;
    localparam UNBIAS = (1 << WIDTH) - TAPS * BIAS;

    wire [WIDTH-1:0] tree [0:start(TERMS, TERM_LEVELS+1)-1];

    for (t = 0; t < TAPS; t = t + 1) begin : term
      assign tree[2*t] = {{(WIDTH-17){1'b0}}, product_sum[2*t+c]};
      assign tree[2*t+1] = {{(WIDTH-17){1'b0}}, product_carry[2*t+c]};
    end

    assign tree[TERMS-1] = UNBIAS[WIDTH-1:0];

    for (l = 0; l < TERM_LEVELS; l = l + 1) begin : level
      localparam COUNT = remaining(TERMS, l);
      localparam FROM = start(TERMS, l);
      localparam TO = start(TERMS, l + 1);

      for (i = 0; i < COUNT / 3; i = i + 1) begin : compress
        wire [WIDTH-1:0] x = tree[FROM+3*i];
        wire [WIDTH-1:0] y = tree[FROM+3*i+1];
        wire [WIDTH-1:0] z = tree[FROM+3*i+2];

        assign tree[TO+2*i] = x ^ y ^ z;
        assign tree[TO+2*i+1] = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
      end

      for (i = 0; i < COUNT % 3; i = i + 1) begin : pass
        assign tree[TO+2*(COUNT/3)+i] = tree[FROM+3*(COUNT/3)+i];
      end
    end

    // The fraction byte is added in this stage, which has room for it, and
    // only its carry and the two facts that the rounding needs go on.
    wire [WIDTH-1:0] tree_sum = tree[start(TERMS, TERM_LEVELS)];
    wire [WIDTH-1:0] tree_carry = tree[start(TERMS, TERM_LEVELS)+1];
    wire [8:0]       fraction = {1'b0, tree_sum[7:0]} + {1'b0, tree_carry[7:0]};

    reg [WIDTH-9:0] sum;
    reg [WIDTH-9:0] carry;
    reg             fraction_carry;
    reg             half;          // fraction of one half or more
    reg             above_half;    // fraction of more than one half

    always @(posedge clock) begin
      sum <= tree_sum[WIDTH-1:8];
      carry <= tree_carry[WIDTH-1:8];
      fraction_carry <= fraction[8];
      half <= fraction[7];
      above_half <= fraction[7] & (|fraction[6:0]);
    end

    // Finish the tap sum here, with the rounding. Both candidates are added
    // at once, and the sign picks one: a fraction of exactly one half rounds
    // up only for positive sums, which takes ties away from zero.
    wire [WIDTH-9:0] truncated = sum + carry + {{(WIDTH-9){1'b0}}, fraction_carry};
    wire [WIDTH-9:0] raised = sum + carry + {{(WIDTH-10){1'b0}}, fraction_carry, ~fraction_carry};
    wire             round = above_half | (half & ~truncated[WIDTH-9]);
    wire [WIDTH-9:0] rounded = round ? raised : truncated;
    wire [9:0]       value;

    if (WIDTH == 17) begin : extend
      assign value = {rounded[8], rounded};
    end else if (WIDTH == 18) begin : exact
      assign value = rounded;
    end else begin : saturate
      // Only +512 can overflow, from four taps and samples all at -128 - j128.
      assign value = (~rounded[10] & rounded[9]) ? 10'd511 : rounded[9:0];
    end

    reg [9:0] lane;

    always @(posedge clock) begin
      if (reset || !enable)
        lane <= 10'd0;
      else
        lane <= value;
    end

    assign lanes[10*c +: 10] = lane;
  end
endgenerate

assign out_i = lanes[9:0];
assign out_q = lanes[19:10];

endmodule

`default_nettype wire
