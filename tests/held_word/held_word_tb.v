`timescale 1ns/1ps

module held_word_tb;

  localparam CYCLES = 40000;
  localparam RESET_CYCLES = 32;
  localparam MAX_DELAY = 500;
  localparam STRETCH = 4096;               // lane cycles counted at a fixed delay
  localparam STRETCH_DELAY = 137;
  localparam SHOWN = 6;                    // failures printed for each item

  // DEVICE UNDER TEST
  reg        clk = 0;
  reg        reset = 1;
  reg        enable = 0;
  reg  [8:0] delay = 0;
  reg  [7:0] sample_i = 0;
  reg  [7:0] sample_q = 0;
  wire [7:0] delayed_i;
  wire [7:0] delayed_q;
  wire [3:0] lane_gate_enable;
  wire       bank_gate_enable;
  wire       lane_clock;

  cdpc_clock_control u_control (
    .clock(clk),
    .reset(reset),
    .enable({3'b000, enable}),
    .lane_gate_enable(lane_gate_enable),
    .bank_gate_enable(bank_gate_enable)
  );

  cdpc_clock_gate u_lane_gate (
    .clock(clk),
    .enable(lane_gate_enable[0]),
    .test_enable(1'b0),
    .gated_clock(lane_clock)
  );

  cdpc_delay_line u_line (
    .clock(lane_clock),
    .test_enable(1'b0),
    .reset(reset),
    .enable(enable),
    .delay(delay),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .delayed_i(delayed_i),
    .delayed_q(delayed_q)
  );

  always #0.5 clk = ~clk;

  // MACRO PORTS
  wire        read_clock = u_line.u_sram.u_macro.rclk;
  wire        write_clock = u_line.u_sram.u_macro.wclk;
  wire [6:0]  read_address = u_line.u_sram.u_macro.raddr_in;
  wire [6:0]  write_address = u_line.u_sram.u_macro.waddr_in;
  wire [63:0] write_data = u_line.u_sram.u_macro.wdata_in;
  wire        write_enable = u_line.u_sram.u_macro.wen_in;
  wire [63:0] read_data = u_line.u_sram.read_data;

  // The shadow follows the write port; the last read address and the cycle of each write are kept beside it.
  reg [63:0] shadow [0:127];
  integer    written_in [0:127];
  integer    lane_edges = 0;
  integer    read_edges = 0;
  integer    write_edges = 0;
  integer    write_edges_unwritten = 0;
  reg [6:0]  last_read = 0;
  integer    last_read_cycle = -1;
  integer    cycle = 0;                    // cycle c begins at clk edge c
  integer    w;

  initial
    for (w = 0; w < 128; w = w + 1) begin
      shadow[w] = {64{1'bx}};
      written_in[w] = -1;
    end

  always @(posedge lane_clock) lane_edges = lane_edges + 1;

  always @(posedge read_clock) begin
    read_edges = read_edges + 1;
    last_read = read_address;
    last_read_cycle = cycle;
  end

  always @(posedge write_clock) begin
    write_edges = write_edges + 1;
    if (write_enable === 1'b1) begin
      shadow[write_address] = write_data;
      written_in[write_address] = cycle;
    end else begin
      write_edges_unwritten = write_edges_unwritten + 1;
    end
  end

  // INPUT HISTORY
  // Inputs change in the low phase of the clock and are recorded at the edge that samples them.
  reg [15:0] sample_at [0:CYCLES-1];
  reg [8:0]  delay_at [0:CYCLES-1];
  reg        running_at [0:CYCLES-1];
  reg        reset_at [0:CYCLES-1];
  integer    start_at [0:CYCLES-1];        // first cycle of the running stretch, or -1

  always @(posedge clk) begin
    sample_at[cycle] = {sample_q, sample_i};
    delay_at[cycle] = delay;
    reset_at[cycle] = reset;
    running_at[cycle] = enable & ~reset;
    if (!running_at[cycle])
      start_at[cycle] = -1;
    else if (cycle > 0 && running_at[cycle - 1])
      start_at[cycle] = start_at[cycle - 1];
    else
      start_at[cycle] = cycle;
    cycle = cycle + 1;
  end

  // ITEMS
  localparam ITEMS = 8;
  localparam DELAYED = 0;
  localparam HELD_WORD = 1;
  localparam DUE_WORD = 2;
  localparam FIRST_READ = 3;
  localparam READ_GATE = 4;
  localparam WRITE_GATE = 5;
  localparam EDGES = 6;
  localparam COVERAGE = 7;

  integer failures [0:ITEMS-1];
  integer checked [0:ITEMS-1];
  integer i;

  initial
    for (i = 0; i < ITEMS; i = i + 1) begin
      failures[i] = 0;
      checked[i] = 0;
    end

  function [8*10-1:0] item_name(input integer item);
    case (item)
      DELAYED: item_name = "delayed";
      HELD_WORD: item_name = "held_word";
      DUE_WORD: item_name = "due_word";
      FIRST_READ: item_name = "first_read";
      READ_GATE: item_name = "read_gate";
      WRITE_GATE: item_name = "write_gate";
      EDGES: item_name = "edges";
      default: item_name = "coverage";
    endcase
  endfunction

  task report(input integer item, input string what);
    begin
      if (failures[item] < SHOWN)
        $display("FAIL %0s: cycle %0d, %0s", item_name(item), cycle, what);
      failures[item] = failures[item] + 1;
    end
  endtask

  // MONITOR
  // Position is counted here from the lane edges, as the RTL counts it, to find the due word on its own.
  integer    position = -1;
  integer    position_at [0:CYCLES-1];
  reg        valid = 0;                    // the previous lane cycle ran, so the held word counts
  reg        valid_before = 0;
  reg [6:0]  due_before = 0;
  reg [6:0]  held_before = 0;
  integer    seen_lane = 0;
  integer    seen_read = 0;
  integer    seen_write = 0;
  integer    seen_unwritten = 0;
  reg        lane_passed;
  reg        read_passed;
  reg        write_passed;
  reg        expect_read;
  reg        expect_write;
  reg        checking = 0;
  reg [15:0] expected;
  integer    t;
  integer    source;
  integer    index;
  integer    selects_at_0 = 0;
  integer    selects_at_500 = 0;

  always @(negedge clk) begin
    if (cycle >= CYCLES - 2) begin
      $display("FAIL run: watchdog at cycle %0d", cycle);
      $finish;
    end
    lane_passed = lane_edges != seen_lane;
    read_passed = read_edges != seen_read;
    write_passed = write_edges != seen_write;
    seen_lane = lane_edges;
    seen_read = read_edges;
    seen_write = write_edges;

    // position
    if (lane_passed)
      position = reset_at[cycle - 1] ? 0 : (position < 0) ? -1 : (position + 1) % 512;
    position_at[cycle] = position;

    if (checking) begin
      // gate schedule
      expect_read = lane_passed && (!valid_before || due_before !== held_before);
      expect_write = lane_passed && position_at[cycle - 1] % 4 == 0;
      checked[READ_GATE] = checked[READ_GATE] + lane_passed;
      checked[WRITE_GATE] = checked[WRITE_GATE] + lane_passed;
      if (read_passed && !lane_passed)
        report(READ_GATE, "read edge without a lane edge");
      else if (lane_passed && !valid_before && running_at[cycle - 1]) begin
        checked[FIRST_READ] = checked[FIRST_READ] + 1;
        if (!read_passed)
          report(FIRST_READ, $sformatf("no read edge at the end of the first running cycle, word %0d due and %0d held",
            due_before, held_before));
      end else if (read_passed && !expect_read)
        report(READ_GATE, $sformatf("read edge of word %0d with that word held and valid", last_read));
      else if (!read_passed && expect_read)
        report(READ_GATE, $sformatf("no read edge with word %0d due and word %0d held%0s", due_before, held_before,
          valid_before ? "" : ", not valid"));
      if (write_passed !== expect_write)
        report(WRITE_GATE, $sformatf("write edge %0d, expected %0d at position %0d", write_passed, expect_write,
          position_at[cycle - 1]));
      if (write_edges_unwritten != seen_unwritten)
        report(WRITE_GATE, "write edge with wen low");

      // held word and due word
      if (u_line.select_ready === 1'b1) begin
        checked[HELD_WORD] = checked[HELD_WORD] + 1;
        if (read_data !== shadow[last_read])
          report(HELD_WORD, $sformatf("macro output %h, word %0d read in cycle %0d now holds %h (written in cycle %0d)",
            read_data, last_read, last_read_cycle, shadow[last_read], written_in[last_read]));
        index = (position_at[cycle - 2] - delay_at[cycle - 3] + 512) % 512;
        checked[DUE_WORD] = checked[DUE_WORD] + 1;
        if (last_read !== index / 4)
          report(DUE_WORD, $sformatf("the macro holds word %0d, the due sample %0d lies in word %0d (delay %0d)",
            last_read, index, index / 4, delay_at[cycle - 3]));
      end

      // delayed output
      // The output of cycle e is the input of cycle e - 6 - D, D being the delay input of cycle e - 4. The lane must
      // run in cycles e - 3 to e - 1, and e - 3 must lie at least D + 4 cycles after the start of the stretch.
      t = cycle - 3;
      expected = 16'd0;
      source = -1;
      if (running_at[t] && running_at[t + 1] && running_at[t + 2] && t - start_at[t] >= delay_at[t - 1] + 4) begin
        source = t - 3 - delay_at[t - 1];
        expected = sample_at[source];
        if (delay_at[t - 1] == 0) selects_at_0 = selects_at_0 + 1;
        if (delay_at[t - 1] == MAX_DELAY) selects_at_500 = selects_at_500 + 1;
      end
      checked[DELAYED] = checked[DELAYED] + 1;
      if ({delayed_q, delayed_i} !== expected) begin
        if (source >= 0)
          report(DELAYED, $sformatf("output %h, expected %h, the input of cycle %0d (delay %0d)", {delayed_q, delayed_i},
            expected, source, delay_at[t - 1]));
        else
          report(DELAYED, $sformatf("output %h, expected zero", {delayed_q, delayed_i}));
      end
    end

    // state for the next edge
    seen_unwritten = write_edges_unwritten;
    if (lane_passed) valid = running_at[cycle - 1];
    valid_before = valid;
    due_before = u_line.read_word;
    held_before = last_read;
  end

  // FIXED-DELAY FIGURE
  integer stretch_lane = 0;
  integer stretch_read = 0;
  integer stretch_write = 0;

  task count_stretch;
    integer lane_from;
    integer read_from;
    integer write_from;
    begin
      lane_from = lane_edges;
      read_from = read_edges;
      write_from = write_edges;
      repeat (STRETCH) @(negedge clk);
      stretch_lane = lane_edges - lane_from;
      stretch_read = read_edges - read_from;
      stretch_write = write_edges - write_from;
      checked[EDGES] = checked[EDGES] + 1;
      if (stretch_lane != STRETCH || stretch_read != STRETCH / 4 || stretch_write != STRETCH / 4)
        report(EDGES, $sformatf("%0d lane, %0d read and %0d write edges in %0d cycles at delay %0d, expected %0d, %0d and %0d",
          stretch_lane, stretch_read, stretch_write, STRETCH, STRETCH_DELAY, STRETCH, STRETCH / 4, STRETCH / 4));
    end
  endtask

  // STIMULUS
  integer seed = 1;
  reg [31:0] word;

  always @(negedge clk) begin
    #0.1;
    word = $random(seed);
    sample_i = word[7:0];
    sample_q = word[15:8];
  end

  task step(input integer cycles);
    repeat (cycles) begin
      @(negedge clk);
      #0.1;
    end
  endtask

  // The configuration clamps a write above 500 to 500, and the line only ever sees its register.
  function [8:0] clamp(input [31:0] value);
    clamp = (value > MAX_DELAY) ? MAX_DELAY : value[8:0];
  endfunction

  function [8:0] new_delay(input [8:0] from);
    reg [31:0] pick;
    integer    target;
    begin
      pick = $random(seed);
      case (pick[3:0])
        0, 1, 2, 3: target = from + (pick[7:4] % 9) - 4;
        4, 5: target = pick[31:8] % (MAX_DELAY + 1);
        6: target = 0;
        7: target = MAX_DELAY;
        8: target = -1;
        9: target = 501 + pick[7:4] % 11;
        10, 11: target = (from >= 256) ? from - 256 + (pick[7:4] % 5) - 2 : from + 256 + (pick[7:4] % 5) - 2;
        default: target = pick[31:8] % 40;
      endcase
      if (target == -1)
        new_delay = clamp($random(seed));
      else
        new_delay = clamp((target < 0) ? 0 : target);
    end
  endfunction

  // DELAY CHANGES
  // Each change is filed by the position in the cycle where the line takes it, and by whether the due word moves.
  integer changes [0:7];                   // phase, then phase + 4 for a move into another word
  integer changed_phase;
  integer old_index;
  integer new_index;

  initial
    for (i = 0; i < 8; i = i + 1) changes[i] = 0;

  task set_delay(input [8:0] value);
    begin
      if (running_at[cycle - 1] && position_at[cycle - 1] >= 0) begin
        changed_phase = (position_at[cycle - 1] + 1) % 4;
        old_index = (position_at[cycle - 1] + 1 - delay + 512) % 512;
        new_index = (position_at[cycle - 1] + 1 - value + 512) % 512;
        if (old_index / 4 != new_index / 4) changed_phase = changed_phase + 4;
        if (value != delay) changes[changed_phase] = changes[changed_phase] + 1;
      end
      delay = value;
    end
  endtask

  task delay_changes(input integer count, input integer longest_wait);
    integer n;
    reg [31:0] pick;
    begin
      for (n = 0; n < count; n = n + 1) begin
        set_delay(new_delay(delay));
        pick = $random(seed);
        step(1 + pick[15:0] % longest_wait);
      end
    end
  endtask

  // STOPS, STARTS AND RESETS
  integer stops_in_flush = 0;
  integer stops_past_flush = 0;
  integer restarts_same = 0;
  integer restarts_moved = 0;
  integer resets_running = 0;
  integer resets_stopped = 0;

  task stop_start(input integer stopped, input move, input integer run);
    begin
      enable = 0;
      step(stopped);
      if (stopped < 16) stops_in_flush = stops_in_flush + 1;
      else stops_past_flush = stops_past_flush + 1;
      if (move) begin
        set_delay(new_delay(delay));
        restarts_moved = restarts_moved + 1;
      end else begin
        restarts_same = restarts_same + 1;
      end
      step(1);
      enable = 1;
      step(run);
    end
  endtask

  task reset_pulse(input integer length);
    begin
      if (enable) resets_running = resets_running + 1;
      else resets_stopped = resets_stopped + 1;
      reset = 1;
      step(length);
      reset = 0;
    end
  endtask

  integer n;
  integer total;
  reg [31:0] pick;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("seed %0d", seed);

    // POWER-ON RESET
    step(RESET_CYCLES);
    reset = 0;
    step(4);
    checking = 1;

    // FIXED DELAY
    delay = STRETCH_DELAY;
    step(2);
    enable = 1;
    step(STRETCH_DELAY + 20);
    count_stretch;

    // DELAYS 0 AND 500
    set_delay(0);
    step(40);
    set_delay(MAX_DELAY);
    step(MAX_DELAY + 40);
    set_delay(clamp(32'hFFFF_0000));
    step(20);
    set_delay(0);
    step(30);

    // DELAY CHANGES
    delay_changes(400, 6);
    delay_changes(300, 40);

    // STOPS AND STARTS
    for (n = 0; n < 24; n = n + 1) begin
      pick = $random(seed);
      if (n % 3 == 2) set_delay(pick[20:12] % 24);
      stop_start((n % 2) ? 1 + pick[3:0] % 15 : 17 + pick[11:4] % 60, n % 4 >= 2, delay + 30 + pick[7:0] % 20);
      delay_changes(8, 5);
    end
    set_delay(MAX_DELAY);
    stop_start(40, 0, MAX_DELAY + 30);
    stop_start(5, 0, MAX_DELAY + 30);

    // RESETS
    for (n = 0; n < 12; n = n + 1) begin
      pick = $random(seed);
      set_delay(pick[8:0] % 60);
      step(pick[15:10] + 8);
      reset_pulse(RESET_CYCLES + pick[18:16]);
      step(delay + 20 + pick[22:19]);
      if (n % 3 == 0) begin
        enable = 0;
        step(10 + pick[26:23]);
        reset_pulse(RESET_CYCLES);
        step(30);
        enable = 1;
        step(delay + 20);
      end
      delay_changes(10, 4);
    end

    // MIXED TRAFFIC
    for (n = 0; n < 40; n = n + 1) begin
      pick = $random(seed);
      case (pick[2:0])
        0: stop_start(1 + pick[8:3] % 40, pick[9], 20 + pick[14:10]);
        1: begin
          reset_pulse(RESET_CYCLES);
          step(10 + pick[14:10]);
        end
        default: delay_changes(20, 12);
      endcase
    end
    set_delay(20);
    step(60);

    // VERDICT
    checking = 0;
    if (changes[0] + changes[1] + changes[2] + changes[3] + changes[4] + changes[5] + changes[6] + changes[7] == 0
        || stops_in_flush == 0 || stops_past_flush == 0 || restarts_same == 0 || restarts_moved == 0
        || resets_running == 0 || resets_stopped == 0 || selects_at_0 == 0 || selects_at_500 == 0)
      report(COVERAGE, "a kind of stimulus was never applied");
    for (i = 0; i < 8; i = i + 1)
      if (changes[i] < 4)
        report(COVERAGE, $sformatf("%0d delay changes at phase %0d %0s", changes[i], i % 4,
          (i >= 4) ? "into another word" : "within the word"));
    checked[COVERAGE] = 1;

    $display("delay changes by phase 0-3, within the word: %0d %0d %0d %0d, into another word: %0d %0d %0d %0d",
      changes[0], changes[1], changes[2], changes[3], changes[4], changes[5], changes[6], changes[7]);
    $display("stops %0d in the flush and %0d past it, restarts %0d at the same delay and %0d moved, resets %0d running and %0d stopped",
      stops_in_flush, stops_past_flush, restarts_same, restarts_moved, resets_running, resets_stopped);
    $display("edges at delay %0d: %0d lane, %0d read (%0.3f), %0d write (%0.3f)", STRETCH_DELAY, stretch_lane,
      stretch_read, 1.0 * stretch_read / stretch_lane, stretch_write, 1.0 * stretch_write / stretch_lane);
    for (i = 0; i < ITEMS; i = i + 1)
      if (checked[i] == 0) report(i, "never checked");
    total = 0;
    for (i = 0; i < ITEMS; i = i + 1) total = total + failures[i];
    if (failures[DELAYED] == 0)
      $display("PASS delayed: %0d cycles, the output of cycle e is the input of cycle e - 6 - D(e - 4), %0d at delay 0 and %0d at 500",
        checked[DELAYED], selects_at_0, selects_at_500);
    if (failures[HELD_WORD] == 0)
      $display("PASS held_word: the macro output equals the memory word last read in %0d selecting cycles", checked[HELD_WORD]);
    if (failures[DUE_WORD] == 0)
      $display("PASS due_word: the word last read holds the due sample in %0d selecting cycles", checked[DUE_WORD]);
    if (failures[FIRST_READ] == 0)
      $display("PASS first_read: a read in the first running cycle of %0d starts and reset ends", checked[FIRST_READ]);
    if (failures[READ_GATE] == 0)
      $display("PASS read_gate: read edges exactly where the due word moved or was not valid, %0d lane edges",
        checked[READ_GATE]);
    if (failures[WRITE_GATE] == 0)
      $display("PASS write_gate: write edges exactly at position 0 mod 4, %0d lane edges", checked[WRITE_GATE]);
    $display("held word: %0d clk cycles", cycle);
    if (total == 0)
      $display("PASS held_word_tb: %0d checks", checked[DELAYED] + checked[HELD_WORD] + checked[READ_GATE]);
    else
      $display("FAIL held_word_tb: %0d failures", total);
    $finish;
  end

endmodule
