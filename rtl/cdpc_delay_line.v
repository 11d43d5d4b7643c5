// Gathered SRAM delay line with stateless read addressing, a held read word and a fill guard.
`default_nettype none

module cdpc_delay_line (
  input  wire       clock,
  input  wire       test_enable,
  input  wire       reset,
  input  wire       enable,
  input  wire [8:0] delay,      // 0 to 500, clamped by the configuration
  input  wire [7:0] sample_i,
  input  wire [7:0] sample_q,
  output reg  [7:0] delayed_i,
  output reg  [7:0] delayed_q
);

wire running = enable & ~reset;

// POSITION
// Position is the index of the oldest gathered sample, so the input
// register holds index position + 3 and a word is complete at position 0 mod 4.
reg [8:0] position;

always @(posedge clock) begin
  if (reset)
    position <= 9'd0;
  else
    position <= position + 9'd1;
end

// GATHER AND WRITE
reg [47:0] gather;   // newest sample in bits 47:32

always @(posedge clock) begin
  gather <= {sample_q, sample_i, gather[47:16]};
end

wire write_enable = position[1:0] == 2'd0;

// READ ADDRESS
// The sample at index position - D is due at the lane select three edges on.
reg  [8:0] delay_copy;
reg  [6:0] read_word;
reg  [1:0] read_offset;
reg  [1:0] select_offset;
wire [8:0] read_index = position - delay_copy;

always @(posedge clock) begin
  delay_copy <= delay;
  read_word <= read_index[8:2];
  read_offset <= read_index[1:0];
  select_offset <= read_offset;
end

// FILL GUARD
// The sample indexed now follows the lane start when the count is at least
// the delay plus four and the lane keeps running until that sample reaches
// the lane select.
reg  [8:0] fill;   // cycles since the lane started, saturating
reg        read_ready;
reg        select_ready;
wire       filled = {1'b0, fill} >= {1'b0, delay_copy} + 10'd4;

always @(posedge clock) begin
  if (!running)
    fill <= 9'd0;
  else if (fill != 9'd511)
    fill <= fill + 9'd1;
end

always @(posedge clock) begin
  read_ready <= filled & running;
  select_ready <= read_ready & running;
end

// HELD WORD
// The macro output keeps the last word read while its read clock is gated. The word of the previous cycle is the
// word at the output whenever the lane ran then, because a cycle without a read had the same word. No write ever
// reaches the held word: a word in use is written again only at a delay of 508, above the clamp of 500.
reg  [6:0] held_word;
reg        held_valid;
wire       read_enable = !held_valid || read_word != held_word;

always @(posedge clock) begin
  held_word <= read_word;
  held_valid <= running;
end

// SRAM
wire [63:0] read_data;

cdpc_sram u_sram (
  .clock         (clock),
  .test_enable   (test_enable),
  .write_enable  (write_enable),
  .write_address (position[8:2]),
  .write_data    ({sample_q, sample_i, gather}),
  .read_enable   (read_enable),
  .read_address  (read_word),
  .read_data     (read_data)
);

// LANE SELECT
wire [15:0] selected = read_data[16*select_offset +: 16];

always @(posedge clock) begin
  if (!running || !select_ready) begin
    delayed_i <= 8'd0;
    delayed_q <= 8'd0;
  end else begin
    delayed_i <= selected[7:0];
    delayed_q <= selected[15:8];
  end
end

endmodule

`default_nettype wire
