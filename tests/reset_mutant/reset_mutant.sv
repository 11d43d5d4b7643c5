module reset_mutant_pair #(
  parameter TAPS = 4
) (
  input                clock,
  input                reset,
  input                enable,
  input [8:0]          delay,
  input [16*TAPS-1:0]  taps,
  input                tap_write,
  input                sample_valid,
  input [7:0]          sample_i,
  input [7:0]          sample_q,
  output               same_outputs,
  output               same_ports,
  output               same_state
);

  // LANES
  wire [9:0] original_i;
  wire [9:0] original_q;
  wire [9:0] mutant_i;
  wire [9:0] mutant_q;

  cdpc_lane #(
    .TAPS(TAPS)
  ) original (
    .clock(clock),
    .test_enable(1'b0),
    .reset(reset),
    .enable(enable),
    .delay(delay),
    .taps(taps),
    .tap_write(tap_write),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .out_i(original_i),
    .out_q(original_q)
  );

  cdpc_lane_mutant #(
    .TAPS(TAPS)
  ) mutant (
    .clock(clock),
    .test_enable(1'b0),
    .reset(reset),
    .enable(enable),
    .delay(delay),
    .taps(taps),
    .tap_write(tap_write),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .out_i(mutant_i),
    .out_q(mutant_q)
  );

  assign same_outputs = original_i == mutant_i && original_q == mutant_q;

  // EVERY REGISTER OF THE LANE
  `define SAME(name) (original.name == mutant.name)

  wire same_line = `SAME(u_delay_line.position) && `SAME(u_delay_line.gather) &&
    `SAME(u_delay_line.delay_copy) && `SAME(u_delay_line.read_word) && `SAME(u_delay_line.read_offset) &&
    `SAME(u_delay_line.select_offset) && `SAME(u_delay_line.fill) && `SAME(u_delay_line.read_ready) &&
    `SAME(u_delay_line.select_ready) && `SAME(u_delay_line.delayed_i) && `SAME(u_delay_line.delayed_q) &&
    `SAME(u_delay_line.held_word) && `SAME(u_delay_line.held_valid) && `SAME(u_delay_line.read_data);

  wire [TAPS-1:0] same_products;

  genvar j;
  generate
    for (j = 0; j < TAPS; j = j + 1) begin : tap
      assign same_products[j] = `SAME(u_fir.tap[j].part[0].sum) && `SAME(u_fir.tap[j].part[0].carry) &&
        `SAME(u_fir.tap[j].part[1].sum) && `SAME(u_fir.tap[j].part[1].carry);
    end
  endgenerate

  wire same_fir = `SAME(u_fir.tap_loaded) && `SAME(u_fir.was_enabled) && `SAME(u_fir.tap_copy) &&
    `SAME(u_fir.history) && (&same_products) &&
    `SAME(u_fir.component[0].sum) && `SAME(u_fir.component[0].carry) &&
    `SAME(u_fir.component[0].fraction_carry) && `SAME(u_fir.component[0].half) &&
    `SAME(u_fir.component[0].above_half) && `SAME(u_fir.component[0].lane) &&
    `SAME(u_fir.component[1].sum) && `SAME(u_fir.component[1].carry) &&
    `SAME(u_fir.component[1].fraction_carry) && `SAME(u_fir.component[1].half) &&
    `SAME(u_fir.component[1].above_half) && `SAME(u_fir.component[1].lane);

  assign same_state = `SAME(capture_valid) && `SAME(capture_i) && `SAME(capture_q) && same_line &&
    `SAME(transport_i) && `SAME(transport_q) && same_fir;

  // SRAM
  // A read returns a free word, the same in both copies. That is sound while both write the same words to the same
  // addresses and read the same address, which same_ports states. A copy that holds its word instead of reading
  // keeps an older free word, which is all that the other copy's read of the same address can be compared with.
  assign same_ports = `SAME(u_delay_line.write_enable) && `SAME(u_delay_line.position[8:2]) &&
    `SAME(u_delay_line.sample_i) && `SAME(u_delay_line.sample_q) && `SAME(u_delay_line.gather) &&
    `SAME(u_delay_line.read_word);

  always @*
    assume (`SAME(u_delay_line.u_sram.fresh));

endmodule

// ONE CYCLE OUTSIDE A RESET START
// Both copies run the same logic while reset and ENABLE are not both high, so equal states stay equal.
module reset_mutant_step #(
  parameter TAPS = 4
) (
  input                clock,
  input                reset,
  input                enable,
  input [8:0]          delay,
  input [16*TAPS-1:0]  taps,
  input                tap_write,
  input                sample_valid,
  input [7:0]          sample_i,
  input [7:0]          sample_q
);

  wire same_outputs;
  wire same_ports;
  wire same_state;

  reset_mutant_pair #(
    .TAPS(TAPS)
  ) pair (
    .clock(clock),
    .reset(reset),
    .enable(enable),
    .delay(delay),
    .taps(taps),
    .tap_write(tap_write),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .same_outputs(same_outputs),
    .same_ports(same_ports),
    .same_state(same_state)
  );

  reg started = 0;

  always @(posedge clock)
    started <= 1;

  always @* begin
    if (!started)
      assume (same_state && !(reset && enable));
    else
      step: assert (same_state);
  end

endmodule

// THE FIRST CYCLES OF A RESET
// From equal states at the first reset edge, with the reset held and ENABLE clear from the second edge, the
// outputs stay equal and the states are equal again after WINDOW edges.
module reset_mutant_window #(
  parameter TAPS = 4,
  parameter WINDOW = TAPS + 4
) (
  input                clock,
  input                reset,
  input                enable,
  input [8:0]          delay,
  input [16*TAPS-1:0]  taps,
  input                tap_write,
  input                sample_valid,
  input [7:0]          sample_i,
  input [7:0]          sample_q
);

  wire same_outputs;
  wire same_ports;
  wire same_state;

  reset_mutant_pair #(
    .TAPS(TAPS)
  ) pair (
    .clock(clock),
    .reset(reset),
    .enable(enable),
    .delay(delay),
    .taps(taps),
    .tap_write(tap_write),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .same_outputs(same_outputs),
    .same_ports(same_ports),
    .same_state(same_state)
  );

  reg [5:0] cycle = 6'd0;

  always @(posedge clock)
    if (cycle != 6'd63)
      cycle <= cycle + 6'd1;

  always @* begin
    if (cycle == 0)
      assume (same_state);
    if (cycle < WINDOW)
      assume (reset);
    if (cycle != 0 && cycle < WINDOW)
      assume (!enable);
    if (cycle <= WINDOW) begin
      outputs: assert (same_outputs);
      ports: assert (same_ports);
    end
    if (cycle == WINDOW)
      state: assert (same_state);
  end

endmodule

// ANY RUN FROM EQUAL STATES
// The run is split into single cycles and reset windows, each taken from the two tasks above.
module reset_mutant_proof #(
  parameter TAPS = 4,
  parameter WINDOW = TAPS + 4,
  parameter MINIMUM = 31   // 32 rst_n cycles, less one edge that metastability can take
) (
  input                clock,
  input                reset,
  input                enable,
  input [8:0]          delay,
  input [16*TAPS-1:0]  taps,
  input                tap_write,
  input                sample_valid,
  input [7:0]          sample_i,
  input [7:0]          sample_q
);

  wire same_outputs;
  wire same_ports;
  wire same_state;

  reset_mutant_pair #(
    .TAPS(TAPS)
  ) pair (
    .clock(clock),
    .reset(reset),
    .enable(enable),
    .delay(delay),
    .taps(taps),
    .tap_write(tap_write),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .same_outputs(same_outputs),
    .same_ports(same_ports),
    .same_state(same_state)
  );

  // RESET HISTORY
  reg       started = 1'b0;
  reg [5:0] held = 6'd0;     // reset edges in a row before this cycle, saturating
  reg       stepped = 1'b0;  // the last edge left equal states under the step task's conditions
  reg       windowed = 1'b0; // this reset began from equal states and has kept the window task's conditions

  always @(posedge clock) begin
    started <= 1'b1;

    if (!reset)
      held <= 6'd0;
    else if (held != MINIMUM)
      held <= held + 6'd1;

    stepped <= same_state && !(reset && enable);

    if (!reset)
      windowed <= 1'b0;
    else if (held == 0)
      windowed <= same_state;
    else if (enable)
      windowed <= 1'b0;
  end

  // ASSUMPTIONS
  // A core reset lasts at least MINIMUM edges and ENABLE is clear from its second edge on.
  always @* begin
    if (!started)
      assume (same_state);
    assume (held <= MINIMUM);
    if (held != 0 && held < MINIMUM)
      assume (reset);
    if (reset && held != 0)
      assume (!enable);
  end

  // RESULTS OF THE STEP AND WINDOW TASKS
  always @* begin
    if (stepped)
      assume (same_state);
    if (windowed && held != 0 && held <= WINDOW)
      assume (same_outputs && same_ports);
    if (windowed && held == WINDOW)
      assume (same_state);
  end

  // PROPERTIES
  always @* begin
    outputs: assert (same_outputs);
    ports: assert (same_ports);
    if (held == 0 || held >= WINDOW)
      state: assert (same_state);
    if (held != 0 && held <= WINDOW)
      window: assert (windowed);
  end

endmodule
