module position_mutant (
  input       clock,
  input       reset,
  input       enable,
  input [8:0] delay,
  input [7:0] sample_i,
  input [7:0] sample_q
);

  // DELAY LINES
  wire [7:0] original_i;
  wire [7:0] original_q;
  wire [7:0] mutant_i;
  wire [7:0] mutant_q;

  cdpc_delay_line original (
    .clock(clock),
    .test_enable(1'b0),
    .reset(reset),
    .enable(enable),
    .delay(delay),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .delayed_i(original_i),
    .delayed_q(original_q)
  );

  cdpc_delay_line_mutant mutant (
    .clock(clock),
    .test_enable(1'b0),
    .reset(reset),
    .enable(enable),
    .delay(delay),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .delayed_i(mutant_i),
    .delayed_q(mutant_q)
  );

  `define SAME(name) (original.name == mutant.name)

  wire same_outputs = original_i == mutant_i && original_q == mutant_q;

  wire same_control = `SAME(gather) && `SAME(delay_copy) && `SAME(read_offset) && `SAME(select_offset) &&
    `SAME(fill) && `SAME(read_ready) && `SAME(select_ready) && `SAME(held_valid);

  wire same_state = same_control && `SAME(position) && `SAME(read_word) && `SAME(held_word) &&
    `SAME(delayed_i) && `SAME(delayed_q) && `SAME(u_sram.read_data);

  // FIRST RESET
  // Up to the first reset edge both copies run the same logic from the same state. From that edge on the mutant's
  // position is the original's plus 128, and its read and held words follow one and two edges later.
  reg       started = 1'b0;
  reg [1:0] since = 2'd0;   // edges since the first reset edge, saturating
  wire      shifted = since != 2'd0;

  always @(posedge clock) begin
    started <= 1'b1;
    if (shifted ? since != 2'd3 : reset)
      since <= since + 2'd1;
  end

  // WATCHED WORD
  // One word at an arbitrary address of the original, and word 32 on in the mutant, stand for all of them. Their
  // contents are modelled from the first reset edge on, the write at that edge left out, so that what the SRAMs held
  // at that reset is never known. From that edge on every other read returns a free word of its own in each copy.
  reg  [6:0]  word;
  reg         original_known = 1'b0;
  reg         mutant_known = 1'b0;
  reg  [63:0] original_word;
  reg  [63:0] mutant_word;
  wire [6:0]  mutant_address = word + 7'd32;
  wire [8:0]  age = original.position - {word, 2'b00};

  always @(posedge clock) begin
    word <= word;
    if (shifted && original.write_enable && original.position[8:2] == word) begin
      original_word <= original.u_sram.write_data;
      original_known <= 1'b1;
    end
    if (shifted && mutant.write_enable && mutant.position[8:2] == mutant_address) begin
      mutant_word <= mutant.u_sram.write_data;
      mutant_known <= 1'b1;
    end
  end

  // Before the first reset edge both SRAMs hold the same words and are read at the same address. A read at the edge
  // that writes its word returns the old word, as in the stale-words proof.
  always @* begin
    if (!shifted)
      assume (original.u_sram.fresh == mutant.u_sram.fresh);
    if (shifted && original.read_enable && original.read_word == word && original_known)
      assume (original.u_sram.fresh == original_word);
    if (shifted && mutant.read_enable && mutant.read_word == mutant_address && mutant_known)
      assume (mutant.u_sram.fresh == mutant_word);
  end

  // WORDS AT THE SRAM OUTPUTS
  reg [6:0] original_last;
  reg [6:0] mutant_last;
  reg       original_good = 1'b0;   // read while its contents were known
  reg       mutant_good = 1'b0;

  always @(posedge clock) begin
    if (original.read_enable) begin
      original_last <= original.read_word;
      original_good <= shifted && original_known;
    end
    if (mutant.read_enable) begin
      mutant_last <= mutant.read_word;
      mutant_good <= shifted && mutant_known;
    end
  end

  wire original_stale = original_last == word && !original_good;
  wire mutant_stale = mutant_last == mutant_address && !mutant_good;

  // SOURCE OF THE OUTPUT
  reg       passed;   // the original's output took the lane select at the last edge
  reg [6:0] source;   // word that it came from

  always @(posedge clock) begin
    passed <= original.running && original.select_ready;
    source <= original_last;
  end

  // START
  // Any state, the same in both copies, SRAM contents included. Power-up and every state before the first reset
  // are covered, since the mutant differs from the original only in its reset value.
  always @* begin
    if (!started)
      assume (same_state && original_last == mutant_last);
  end

  // DELAY
  // The configuration clears DELAY at the lane's first reset edge and clamps every write to 500, so the delay is
  // free only up to that edge. The clamp is needed: at a delay of 508 a held word can be a word read before its
  // write, as in the stale-words proof.
  always @* begin
    if (shifted)
      assume (delay <= 9'd500);
  end

  // PROPERTY
  // The outputs are equal in every cycle, except where the original's came from a word other than the watched one.
  // The watched word is arbitrary, so every cycle is covered by the choice of its source word.
  always @* begin
    if (started)
      outputs: assert (same_outputs || (passed && source != word));
  end

  // REACH
  // A watched word passes the lane select after the first reset, so the assumptions leave the property's case open.
  always @* begin
    if (since == 2'd3)
      reached: cover (passed && source == word && original_i != 8'd0);
  end

`ifndef OUTPUTS_ONLY
  // INVARIANTS
  // Before the first reset edge the copies are equal. After it they differ by the position offset, the watched words
  // have the same contents, and the stale-words proof's invariants hold in each copy. Neither lane select passes a
  // stale read, and a known read of the watched word is the same word in both.
  always @* begin
    if (started && !shifted)
      equal: assert (same_state && original_last == mutant_last && !original_known && !mutant_known &&
        !original_good && !mutant_good);
    if (shifted) begin
      offset: assert (same_control && mutant.position == original.position + 9'd128);
      read_word: assert (mutant.read_word == original.read_word + (since == 2'd1 ? 7'd0 : 7'd32));
      held_word: assert (mutant.held_word == original.held_word + (since == 2'd3 ? 7'd32 : 7'd0));
      last_word: assert (since != 2'd3 || mutant_last == original_last + 7'd32);
      first_edge: assert (since != 2'd1 || (original.position == 9'd0 && original.fill == 9'd0 &&
        !original.held_valid && !original.read_ready && !original.select_ready && !original_known &&
        !original_good && !mutant_good));
      second_edge: assert (since != 2'd2 || (original.position <= 9'd1 && original.fill <= 9'd1 &&
        !original.select_ready && original_last == mutant_last && !original_good && !mutant_good));
      clamp: assert (since == 2'd1 || original.delay_copy <= 9'd500);
      contents: assert (original_known == mutant_known && (!original_known || original_word == mutant_word));
      young: assert (age == 0 || age > original.fill || original_known);
      original_held: assert (!original.held_valid || original.held_word == original_last);
      mutant_held: assert (!mutant.held_valid || mutant.held_word == mutant_last);
      original_word_zero: assert (!(original.held_valid && original_stale && original_known) ||
        (word == 7'd0 && original.fill == original.position));
      mutant_word_zero: assert (!(mutant.held_valid && mutant_stale && mutant_known) ||
        (word == 7'd0 && original.fill == original.position));
      original_select: assert (!(original.running && original.select_ready && original_stale));
      mutant_select: assert (!(mutant.running && mutant.select_ready && mutant_stale));
      read_data: assert (!(original_last == word && original_good && mutant_last == mutant_address && mutant_good) ||
        `SAME(u_sram.read_data));
    end
  end
`endif

endmodule

// SRAM
// With scan off, a port gate passes an edge exactly when its enable is high, so the gates are taken here as clock
// enables on the one clock. The read word is left undriven, so the proof takes it as free in every cycle, and a cycle
// without a read keeps the last word read at the output, as the macro does.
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

  wire [63:0] fresh;

  always @(posedge clock)
    if (read_enable)
      read_data <= fresh;

endmodule
