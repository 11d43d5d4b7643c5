module stale_words (
  input       clock,
  input       reset,
  input       enable,
  input [8:0] delay,
  input [7:0] sample_i,
  input [7:0] sample_q
);

  wire [7:0] delayed_i;
  wire [7:0] delayed_q;

  cdpc_delay_line line (
    .clock(clock),
    .test_enable(1'b0),
    .reset(reset),
    .enable(enable),
    .delay(delay),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .delayed_i(delayed_i),
    .delayed_q(delayed_q)
  );

endmodule

// SRAM
// With scan off, a port gate passes an edge exactly when its enable is high, so the wrapper's gates are taken here as
// clock enables on the one clock. A cycle without a read keeps the last word read at the output, as the macro does.
module cdpc_sram (
  input             clock,
  input             test_enable,
  input             write_enable,
  input      [6:0]  write_address,
  input      [63:0] write_data,
  input             read_enable,
  input      [6:0]  read_address,
  output reg [63:0] read_data
);

  reg [63:0] memory [0:127];

  always @(posedge clock) begin
    if (write_enable)
      memory[write_address] <= write_data;
    if (read_enable)
      read_data <= memory[read_address];
  end

endmodule

module stale_check (
  input       clock,
  input       reset,
  input       running,
  input [8:0] position,
  input [8:0] fill,
  input       write_enable,
  input [8:0] delay,
  input [8:0] delay_copy,
  input       read_enable,
  input [6:0] read_word,
  input       held_valid,
  input [6:0] held_word,
  input       select_ready
);

  // WATCHED WORD
  // One word at an arbitrary address stands for all of them: it has no initial value and holds. It counts as written
  // once a write reaches it after the first reset edge, since what the SRAM held at that edge is the state in question.
  // A read is judged when it is made, and the word it returned stays at the output until the next read.
  reg [6:0] word;
  reg started = 0;
  reg written = 0;
  reg stale_read = 0;
  reg [6:0] last_read;   // word at the SRAM output

  always @(posedge clock) begin
    word <= word;
    started <= 1;
    if (started && write_enable && position[8:2] == word)
      written <= 1;
    if (read_enable) begin
      stale_read <= read_word == word && !written;
      last_read <= read_word;
    end
  end

  // The held word relies on the configuration's clamp: from a delay of 508 on, the word at the output could be written
  // again while it is held.
  always @* begin
    if (!started)
      assume (reset);
    assume (delay <= 9'd500);
  end

  // PROPERTIES
  // Every word younger than the fill count was written in this run of the lane, and the lane select never passes
  // a read of a word not written since the first reset.
  wire [8:0] age = position - {word, 2'b00};

  always @* begin
    if (started) begin
      assert (age == 0 || age > fill || written);
      assert (!(running && select_ready && stale_read));
    end
  end

  // HELD WORD
  // Invariants for the induction. A read at the edge that writes its word returns the old word; with the word held,
  // that happens only at word 0 in the first cycle after a reset, while the fill count still equals the position.
  always @* begin
    if (started) begin
      assert (delay_copy <= 9'd500);
      assert (!held_valid || held_word == last_read);
      assert (!stale_read || last_read == word);
      assert (!(held_valid && stale_read && written) || (word == 7'd0 && fill == position));
    end
  end

endmodule

bind cdpc_delay_line stale_check check (
  .clock(clock),
  .reset(reset),
  .running(running),
  .position(position),
  .fill(fill),
  .write_enable(write_enable),
  .delay(delay),
  .delay_copy(delay_copy),
  .read_enable(read_enable),
  .read_word(read_word),
  .held_valid(held_valid),
  .held_word(held_word),
  .select_ready(select_ready)
);
