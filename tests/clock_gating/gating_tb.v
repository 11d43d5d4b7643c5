`timescale 1ns/1ps

module gating_tb;

  localparam CORE_RESET_CYCLES = 32;
  localparam REGISTER_RESET_CYCLES = 8;
  localparam FLUSH_CYCLES = 16;            // lane flush and bank drain
  localparam MEASURED = 40;                // cycles after a disable in which edges are counted
  localparam CYCLES = 8192;
  localparam WATCHDOG = 200;               // reg_clk cycles for one register access
  localparam SHOWN = 4;                    // failures printed for each item
  localparam GATES = 5;                    // lanes 0 to 3, then the bank
  localparam BANK = 4;
  localparam TAPS = `TAPS;
  localparam REGISTERS = 3 + 4 * (1 + TAPS);
  localparam CONFIG_GATES = REGISTERS - 2;  // ENABLE, DELAY_k and TAP_k_j; ID and CLIP have none
  localparam SRAM_GATES = 8;                // write and read port of lane k at 2k and 2k + 1
  localparam CONFIG = SRAM_GATES;           // register r at CONFIG + r - 1
  localparam COPY = CONFIG + CONFIG_GATES;  // tap copy of lane k at COPY + k
  localparam UNITS = COPY + 4;
  localparam WINDOW = 400;                  // full-rate cycles in which edges are counted

  // DEVICE UNDER TEST
  reg         clk = 0;
  reg         reg_clk = 0;
  reg         rst_n = 0;
  reg         reg_rst_n = 0;
  reg         sc_valid = 0;
  reg  [31:0] sc_i = 0;
  reg  [31:0] sc_q = 0;
  wire        dac_valid;
  wire [63:0] dac_i;
  wire [63:0] dac_q;
  reg         csr_req = 0;
  reg         csr_we = 0;
  reg  [5:0]  csr_addr = 0;
  reg  [31:0] csr_wdata = 0;
  wire        csr_ack;
  wire [31:0] csr_rdata;
  reg         scan_en = 0;
  reg         test_mode = 0;
  reg         full_rate = 0;
  wire [8:0]  scan_out;

  cdpc #(
    .TAPS(`TAPS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .sc_valid(sc_valid),
    .sc_i(sc_i),
    .sc_q(sc_q),
    .dac_valid(dac_valid),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #0.5 clk = ~clk;

  initial begin
    #1.37;
    forever #2.507 reg_clk = ~reg_clk;
  end

  // PROBES
  // The gated clocks and the gates' pins are read inside the design; the configuration gives EN_k.
  wire [GATES-1:0] gated_clock = {dut.bank_clock, dut.lane_clock};
  wire [GATES-1:0] test_pin = {dut.u_bank_gate.u_gate.SE, dut.u_lane_gate3.u_gate.SE, dut.u_lane_gate2.u_gate.SE,
                               dut.u_lane_gate1.u_gate.SE, dut.u_lane_gate0.u_gate.SE};
  wire [GATES-1:0] counting = {dut.u_clock_control.drain != 5'd0,
                               dut.u_clock_control.lane[3].flush != 5'd0, dut.u_clock_control.lane[2].flush != 5'd0,
                               dut.u_clock_control.lane[1].flush != 5'd0, dut.u_clock_control.lane[0].flush != 5'd0};
  wire [3:0] lane_enable = dut.u_config.enable;

  integer edges [0:GATES-1];
  integer seen [0:GATES-1];
  integer g;

  initial
    for (g = 0; g < GATES; g = g + 1) begin
      edges[g] = 0;
      seen[g] = 0;
    end

  always @(posedge gated_clock[0]) edges[0] = edges[0] + 1;
  always @(posedge gated_clock[1]) edges[1] = edges[1] + 1;
  always @(posedge gated_clock[2]) edges[2] = edges[2] + 1;
  always @(posedge gated_clock[3]) edges[3] = edges[3] + 1;
  always @(posedge gated_clock[4]) edges[4] = edges[4] + 1;

  // GATES BEHIND THE LANE GATES AND ON CLK
  // Each SRAM port, configuration register and tap copy has a gate of its own. An edge through one of them sets its
  // bit, which the sampling in the middle of the cycle takes and clears.
  wire [SRAM_GATES-1:0] sram_clock = {
    dut.u_lane3.u_delay_line.u_sram.read_clock, dut.u_lane3.u_delay_line.u_sram.write_clock,
    dut.u_lane2.u_delay_line.u_sram.read_clock, dut.u_lane2.u_delay_line.u_sram.write_clock,
    dut.u_lane1.u_delay_line.u_sram.read_clock, dut.u_lane1.u_delay_line.u_sram.write_clock,
    dut.u_lane0.u_delay_line.u_sram.read_clock, dut.u_lane0.u_delay_line.u_sram.write_clock};
  wire [SRAM_GATES-1:0] sram_test = {
    dut.u_lane3.u_delay_line.u_sram.u_read_gate.u_gate.SE, dut.u_lane3.u_delay_line.u_sram.u_write_gate.u_gate.SE,
    dut.u_lane2.u_delay_line.u_sram.u_read_gate.u_gate.SE, dut.u_lane2.u_delay_line.u_sram.u_write_gate.u_gate.SE,
    dut.u_lane1.u_delay_line.u_sram.u_read_gate.u_gate.SE, dut.u_lane1.u_delay_line.u_sram.u_write_gate.u_gate.SE,
    dut.u_lane0.u_delay_line.u_sram.u_read_gate.u_gate.SE, dut.u_lane0.u_delay_line.u_sram.u_write_gate.u_gate.SE};
  wire [3:0] copy_clock = {dut.u_lane3.u_fir.copy_clock, dut.u_lane2.u_fir.copy_clock, dut.u_lane1.u_fir.copy_clock,
                           dut.u_lane0.u_fir.copy_clock};
  wire [3:0] copy_test = {dut.u_lane3.u_fir.u_copy_gate.u_gate.SE, dut.u_lane2.u_fir.u_copy_gate.u_gate.SE,
                          dut.u_lane1.u_fir.u_copy_gate.u_gate.SE, dut.u_lane0.u_fir.u_copy_gate.u_gate.SE};
  wire [CONFIG_GATES:1] config_clock = dut.u_config.register_clock;
  wire [CONFIG_GATES:1] config_test;
  wire [UNITS-1:0] unit_clock = {copy_clock, config_clock, sram_clock};
  wire [UNITS-1:0] unit_test = {copy_test, config_test, sram_test};
  reg  [UNITS-1:0] unit_edge = 0;

  genvar u;
  generate
    for (u = 1; u <= CONFIG_GATES; u = u + 1) begin : config_probe
      assign config_test[u] = dut.u_config.gate[u].u_gate.u_gate.SE;
    end
    for (u = 0; u < UNITS; u = u + 1) begin : unit_probe
      always @(posedge unit_clock[u]) unit_edge[u] = 1'b1;
    end
  endgenerate

  // The macros' pins and the register port's strobes give each gate its functional enable.
  wire [3:0] sram_write = {dut.u_lane3.u_delay_line.u_sram.u_macro.wen_in, dut.u_lane2.u_delay_line.u_sram.u_macro.wen_in,
                           dut.u_lane1.u_delay_line.u_sram.u_macro.wen_in, dut.u_lane0.u_delay_line.u_sram.u_macro.wen_in};
  wire [27:0] read_address = {dut.u_lane3.u_delay_line.u_sram.u_macro.raddr_in,
                              dut.u_lane2.u_delay_line.u_sram.u_macro.raddr_in,
                              dut.u_lane1.u_delay_line.u_sram.u_macro.raddr_in,
                              dut.u_lane0.u_delay_line.u_sram.u_macro.raddr_in};
  wire [REGISTERS-1:0] load = {REGISTERS{dut.config_write}} & dut.select;

  // HISTORY
  // Cycle n begins at clk edge n; everything is sampled in the middle of the cycle.
  reg [GATES-1:0] enable_at [0:CYCLES-1];  // EN_k, and any lane for the bank
  reg [GATES-1:0] passed_at [0:CYCLES-1];  // the gated clock passed edge n
  reg [GATES-1:0] test_at [0:CYCLES-1];
  reg [GATES-1:0] counting_at [0:CYCLES-1];
  reg             reset_pin_at [0:CYCLES-1];
  reg             scan_at [0:CYCLES-1];
  reg [UNITS-1:0] unit_passed_at [0:CYCLES-1];
  reg [UNITS-1:0] unit_test_at [0:CYCLES-1];
  reg [UNITS-1:0] unit_enable_at [0:CYCLES-1];  // functional enable, from the reference below
  integer cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ITEMS
  localparam ITEMS = 15;
  localparam LANE_RUN = 0;
  localparam FLUSH = 1;
  localparam LANE_ENABLE = 2;
  localparam BANK_RUN = 3;
  localparam DRAIN = 4;
  localparam BANK_ENABLE = 5;
  localparam RESET_OPEN = 6;
  localparam SCAN_OPEN = 7;
  localparam TEST_ENABLE = 8;
  localparam SRAM_WRITE = 9;
  localparam SRAM_READ = 10;
  localparam CONFIG_LOAD = 11;
  localparam TAP_COPY = 12;
  localparam FULL_RATE = 13;
  localparam RUN = 14;

  integer failures [0:ITEMS-1];
  integer checked [0:ITEMS-1][0:GATES-1];
  integer measured [0:GATES-1];
  integer measured_wrong [0:GATES-1];
  integer i;
  integer k;

  initial
    for (i = 0; i < ITEMS; i = i + 1) begin
      failures[i] = 0;
      for (k = 0; k < GATES; k = k + 1)
        checked[i][k] = 0;
    end

  initial
    for (k = 0; k < GATES; k = k + 1) begin
      measured[k] = 0;
      measured_wrong[k] = 0;
    end

  integer unit_edges [0:UNITS-1];
  integer opened [0:UNITS-1];        // edges due to the functional enable, outside reset and scan
  integer closed [0:UNITS-1];        // edges held back by it
  integer scan_low [0:UNITS-1];      // cycles with scan_en high and the functional enable low
  integer reset_held [0:UNITS-1];    // core reset cycles of a configuration or copy gate
  integer unit;

  initial
    for (unit = 0; unit < UNITS; unit = unit + 1) begin
      unit_edges[unit] = 0;
      opened[unit] = 0;
      closed[unit] = 0;
      scan_low[unit] = 0;
      reset_held[unit] = 0;
    end

  // Opened, closed or reset counts of gates first, first + step, ... below last.
  localparam OPENED = 0;
  localparam CLOSED = 1;
  localparam RESET_HELD = 2;

  function integer tally(input integer which, input integer first, input integer last, input integer step);
    integer n;
    begin
      tally = 0;
      for (n = first; n < last; n = n + step)
        tally = tally + ((which == OPENED) ? opened[n] : (which == CLOSED) ? closed[n] : reset_held[n]);
    end
  endfunction

  function [8*12-1:0] item_name(input integer item);
    case (item)
      LANE_RUN: item_name = "lane_run";
      FLUSH: item_name = "flush";
      LANE_ENABLE: item_name = "lane_enable";
      BANK_RUN: item_name = "bank_run";
      DRAIN: item_name = "drain";
      BANK_ENABLE: item_name = "bank_enable";
      RESET_OPEN: item_name = "reset_open";
      SCAN_OPEN: item_name = "scan_open";
      TEST_ENABLE: item_name = "test_enable";
      SRAM_WRITE: item_name = "sram_write";
      SRAM_READ: item_name = "sram_read";
      CONFIG_LOAD: item_name = "config_load";
      TAP_COPY: item_name = "tap_copy";
      FULL_RATE: item_name = "full_rate";
      default: item_name = "run";
    endcase
  endfunction

  function [8*6-1:0] gate_name(input integer gate);
    gate_name = (gate == BANK) ? "bank" : (gate == 0) ? "lane 0" : (gate == 1) ? "lane 1" : (gate == 2) ? "lane 2" : "lane 3";
  endfunction

  // Names as in the register map: sram 0 write, sram 0 read, ENABLE, DELAY_0, TAP_0_1, copy 0.
  function [8*12-1:0] unit_name(input integer unit);
    reg [7:0] first;
    reg [7:0] second;
    integer r;
    begin
      r = unit - CONFIG + 1;
      first = "0" + (r - 2) / (1 + TAPS);
      second = "0" + (r - 2) % (1 + TAPS) - 1;
      if (unit < CONFIG) begin
        first = "0" + unit / 2;
        unit_name = (unit % 2 == 0) ? {"sram ", first, " write"} : {"sram ", first, " read"};
      end else if (unit >= COPY) begin
        first = "0" + unit - COPY;
        unit_name = {"copy ", first};
      end else if (r == 1)
        unit_name = "ENABLE";
      else if ((r - 2) % (1 + TAPS) == 0)
        unit_name = {"DELAY_", first};
      else
        unit_name = {"TAP_", first, "_", second};
    end
  endfunction

  function integer unit_item(input integer unit);
    unit_item = (unit >= COPY) ? TAP_COPY : (unit >= CONFIG) ? CONFIG_LOAD : (unit % 2 == 0) ? SRAM_WRITE : SRAM_READ;
  endfunction

  task unit_report(input integer item, input integer unit, input integer c, input [8*72-1:0] what);
    begin
      if (failures[item] < SHOWN)
        $display("FAIL %0s: %0s %0s, cycle %0d (edge %0d), EN %b, R %0d, scan_en %0d", item_name(item), unit_name(unit),
          what, c, c + 1, enable_at[c][3:0], core_reset(c), scan_at[c]);
      failures[item] = failures[item] + 1;
    end
  endtask

  task report(input integer item, input integer gate, input integer c, input [8*72-1:0] what);
    begin
      if (failures[item] < SHOWN)
        $display("FAIL %0s: %0s %0s, cycle %0d (edge %0d), EN %b, R %0d, scan_en %0d", item_name(item), gate_name(gate), what,
          c, c + 1, enable_at[c][3:0], core_reset(c), scan_at[c]);
      failures[item] = failures[item] + 1;
    end
  endtask

  // SCHEDULE
  // R(c) is rst_n of cycle c - 2 inverted, through the two-flop synchronizer. A gate open in cycle c passes the edge
  // that ends it, edge c + 1, through its latch.
  function core_reset(input integer c);
    core_reset = (c < 2) ? 1'b1 : !reset_pin_at[c - 2];
  endfunction

  // EN fell at edge s when it reads 1 in cycle s - 1 and 0 in cycle s; the flush holds cycles s to s + 15 open.
  function fell(input integer gate, input integer s);
    fell = s >= 1 && enable_at[s - 1][gate] && !enable_at[s][gate];
  endfunction

  function in_flush(input integer gate, input integer c);
    integer s;
    begin
      in_flush = 0;
      for (s = c - FLUSH_CYCLES + 1; s <= c; s = s + 1)
        if (fell(gate, s)) in_flush = 1;
    end
  endfunction

  task check_cycle(input integer c);
    integer gate;
    integer t;
    integer n;
    integer count;
    integer last;
    reg quiet;
    reg open;
    reg passed;
    reg source;
    reg on;
    begin
      for (gate = 0; gate < GATES; gate = gate + 1) begin
        passed = passed_at[c + 1][gate];

        // test pins
        checked[TEST_ENABLE][gate] = checked[TEST_ENABLE][gate] + 1;
        if (test_at[c][gate] !== scan_at[c])
          report(TEST_ENABLE, gate, c, "test pin differs from scan_en");

        // gate open or closed
        open = scan_at[c] || core_reset(c) || enable_at[c][gate] || in_flush(gate, c);
        if (scan_at[c]) begin
          checked[SCAN_OPEN][gate] = checked[SCAN_OPEN][gate] + 1;
          if (!passed) report(SCAN_OPEN, gate, c, "missed an edge with scan_en high");
        end else if (core_reset(c)) begin
          checked[RESET_OPEN][gate] = checked[RESET_OPEN][gate] + 1;
          if (!passed) report(RESET_OPEN, gate, c, "missed an edge in core reset");
        end else if (enable_at[c][gate]) begin
          t = (gate == BANK) ? BANK_RUN : LANE_RUN;
          checked[t][gate] = checked[t][gate] + 1;
          if (!passed) report(t, gate, c, "missed an edge while enabled");
        end else if (open) begin
          t = (gate == BANK) ? DRAIN : FLUSH;
          checked[t][gate] = checked[t][gate] + 1;
          if (!passed) report(t, gate, c, "missed an edge within 16 cycles of the disable");
        end else begin
          t = (gate == BANK) ? BANK_ENABLE : LANE_ENABLE;
          checked[t][gate] = checked[t][gate] + 1;

          // An extra edge is put down to the first gate input that explains it.
          if (passed) begin
            if (test_at[c][gate])
              report(TEST_ENABLE, gate, c, "passed an edge through its test pin");
            else if (counting_at[c][gate])
              report((gate == BANK) ? DRAIN : FLUSH, gate, c, "passed an edge past 16 cycles, its counter still running");
            else
              report(t, gate, c, "passed an edge while disabled past 16 cycles");
          end
        end

        // edges after a disable
        t = c - MEASURED;
        if (t >= 4 && fell(gate, t)) begin
          quiet = 1;
          for (n = t; n <= c; n = n + 1)
            if (enable_at[n][gate] || core_reset(n) || scan_at[n]) quiet = 0;
          if (quiet) begin
            count = 0;
            last = t;
            for (n = t + 1; n <= c + 1; n = n + 1)
              if (passed_at[n][gate]) begin
                count = count + 1;
                last = n;
              end
            measured[gate] = measured[gate] + 1;
            if (count != FLUSH_CYCLES || last != t + FLUSH_CYCLES) begin
              measured_wrong[gate] = measured_wrong[gate] + 1;
              $display("NOTE %0s: %0d edges after EN fell at edge %0d, the last at edge %0d", gate_name(gate), count, t, last);
            end
          end
        end
      end

      // gates behind the lane gates and on clk
      for (n = 0; n < UNITS; n = n + 1) begin
        source = (n >= CONFIG && n < COPY) ? 1'b1 : passed_at[c + 1][(n < CONFIG) ? n / 2 : n - COPY];
        passed = unit_passed_at[c + 1][n];
        on = unit_enable_at[c][n];
        t = unit_item(n);

        if (unit_test_at[c][n] !== scan_at[c])
          unit_report(TEST_ENABLE, n, c, "test pin differs from scan_en");

        if (scan_at[c]) begin
          if (!on) scan_low[n] = scan_low[n] + 1;
          if (!passed) unit_report(SCAN_OPEN, n, c, on ? "missed an edge with scan_en high" : "missed an edge with scan_en high and its enable low");
        end else if (core_reset(c) && n >= CONFIG) begin
          reset_held[n] = reset_held[n] + 1;
          if (!passed) unit_report(RESET_OPEN, n, c, "missed an edge in core reset");
        end else begin
          if (source && !core_reset(c)) begin
            if (on) opened[n] = opened[n] + 1;
            else closed[n] = closed[n] + 1;
          end
          if (passed && !(source && on)) begin
            if (unit_test_at[c][n])
              unit_report(TEST_ENABLE, n, c, "passed an edge through its test pin");
            else
              unit_report(t, n, c, source ? "passed an edge with its enable low" : "passed an edge that its lane gate held");
          end else if (!passed && source && on)
            unit_report(t, n, c, "missed an edge with its enable high");
        end
      end
    end
  endtask

  // REFERENCE
  // The functional enable of each gate, from the macros' pins, the register port's strobes and the lane enables:
  // a write port opens on a write, a read port when the address differs from the word at the macro output or the lane
  // did not run at its last edge, a register on its load, and a tap copy in the cycle after a TAP load of its lane, in
  // the lane's first enabled cycle and in core reset. State moves only on its lane's edges, as the lane's flops do.
  reg [6:0] last_read [0:3];          // word at the macro output
  reg [3:0] ran = 0;                  // the lane ran at its last edge
  reg [3:0] tap_loaded = 0;           // a TAP load of the lane at its last edge
  reg [3:0] was_enabled = 0;
  reg [3:0] tap_load_before = 0;      // a TAP load in the cycle before
  reg [27:0] read_address_before = 0;
  reg [UNITS-1:0] function_now;

  task reference(input integer c);
    integer lane;
    integer r;
    reg [3:0] tap_load;
    begin
      // edge c, which ends cycle c - 1
      for (lane = 0; lane < 4; lane = lane + 1)
        if (c >= 1 && passed_at[c][lane]) begin
          if (unit_passed_at[c][2 * lane + 1])
            last_read[lane] = read_address_before[7 * lane +: 7];
          ran[lane] = enable_at[c - 1][lane] && !core_reset(c - 1);
          tap_loaded[lane] = tap_load_before[lane] && !core_reset(c - 1);
          was_enabled[lane] = enable_at[c - 1][lane] && !core_reset(c - 1);
        end

      // cycle c
      for (lane = 0; lane < 4; lane = lane + 1) begin
        tap_load[lane] = |load[2 + (1 + TAPS) * lane + 1 +: TAPS];
        function_now[2 * lane] = sram_write[lane] === 1'b1;
        function_now[2 * lane + 1] = !ran[lane] || read_address[7 * lane +: 7] !== last_read[lane];
        function_now[COPY + lane] = core_reset(c) || tap_loaded[lane] || (enable_at[c][lane] && !was_enabled[lane]);
      end
      for (r = 1; r <= CONFIG_GATES; r = r + 1)
        function_now[CONFIG + r - 1] = core_reset(c) || load[r] === 1'b1;
      unit_enable_at[c] = function_now;
      tap_load_before = tap_load;
      read_address_before = read_address;
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= CYCLES - 2) begin
      $display("FAIL run: watchdog at clk cycle %0d", cycle);
      $finish;
    end
    enable_at[cycle] = {|lane_enable, lane_enable};
    test_at[cycle] = test_pin;
    counting_at[cycle] = counting;
    reset_pin_at[cycle] = rst_n;
    scan_at[cycle] = scan_en;
    for (g = 0; g < GATES; g = g + 1) begin
      passed_at[cycle][g] = edges[g] != seen[g];
      seen[g] = edges[g];
    end
    unit_passed_at[cycle] = unit_edge;
    unit_test_at[cycle] = unit_test;
    for (g = 0; g < UNITS; g = g + 1)
      unit_edges[g] = unit_edges[g] + unit_edge[g];
    unit_edge = 0;
    reference(cycle);

    // The synchronizer and the gates hold unknowns until the second edge of the power-on reset.
    if (cycle >= 5)
      check_cycle(cycle - 1);
  end

  // STIMULUS
  task access(input write, input [5:0] address, input [31:0] data);
    integer waited;
    begin
      @(negedge reg_clk);
      csr_req = 1;
      csr_we = write;
      csr_addr = address;
      csr_wdata = data;
      waited = 0;
      @(posedge reg_clk);
      while (csr_ack !== 1'b1 && waited < WATCHDOG) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      if (waited >= WATCHDOG) begin
        $display("FAIL run: no csr_ack for address %h within %0d reg_clk cycles", address, WATCHDOG);
        failures[RUN] = failures[RUN] + 1;
      end
      @(negedge reg_clk);
      csr_req = 0;
      repeat (3) @(posedge reg_clk);
    end
  endtask

  task wait_clk(input integer count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until the configuration holds the new enables, so that the following steps are timed from the switch.
  task set_enable(input [3:0] mask);
    begin
      access(1, 6'h01, {28'd0, mask});
      while (lane_enable !== mask) @(posedge clk);
    end
  endtask

  task core_reset_pulse;
    begin
      @(posedge clk);
      #0.25 rst_n = 0;
      wait_clk(CORE_RESET_CYCLES);
      #0.25 rst_n = 1;
    end
  endtask

  task scan_pulse(input integer length, input shift);
    begin
      @(posedge clk);
      #0.25 scan_en = 1;
      test_mode = shift;
      wait_clk(length);
      #0.25 scan_en = 0;
      test_mode = 0;
    end
  endtask

  reg [31:0] samples;
  integer seed = 5;

  always @(negedge clk) begin
    samples = $random(seed);
    sc_valid = samples[0] | full_rate;
    sc_i = $random(seed);
    sc_q = $random(seed);
  end

  integer total;
  integer wrong;
  integer count;
  integer window_start [0:UNITS-1];
  reg [35:0] delays = {9'd500, 9'd3, 9'd200, 9'd37};   // DELAY_3 to DELAY_0 in the full-rate window

  initial begin
    $display("TAPS %0d", `TAPS);

    // POWER-ON RESET
    fork
      begin
        wait_clk(CORE_RESET_CYCLES);
        #0.25 rst_n = 1;
      end
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        #1.25 reg_rst_n = 1;
      end
    join
    wait_clk(80);

    // ONE LANE, THEN THE BANK DRAINS
    set_enable(4'b0001);
    wait_clk(60);
    set_enable(4'b0000);
    wait_clk(60);

    // LANES ON AND OFF ONE BY ONE
    set_enable(4'b0010);
    set_enable(4'b0110);
    set_enable(4'b1110);
    set_enable(4'b1111);
    wait_clk(30);
    set_enable(4'b1101);
    wait_clk(MEASURED + 4);
    set_enable(4'b1001);
    wait_clk(MEASURED + 4);
    set_enable(4'b1000);
    wait_clk(MEASURED + 4);
    set_enable(4'b0000);
    wait_clk(MEASURED + 20);

    // LANES SWAPPED IN ONE WRITE, THEN ALL OFF AT ONCE
    set_enable(4'b0011);
    wait_clk(30);
    set_enable(4'b1100);
    wait_clk(MEASURED + 4);
    set_enable(4'b1111);
    wait_clk(30);
    set_enable(4'b0000);
    wait_clk(MEASURED + 20);

    // FULL RATE
    // Every register loads once with the lanes stopped, so the copies load in the lanes' first enabled cycle. With a
    // sample in every cycle and no access, each SRAM port then passes one edge in four and no register or copy gate
    // passes any. TAP loads follow with the lanes running.
    for (k = 0; k < 4; k = k + 1) begin
      access(1, 8 + 8 * k, delays[9 * k +: 9]);
      for (i = 0; i < TAPS; i = i + 1)
        access(1, 9 + 8 * k + i, 32'h0101 * (4 * k + i + 1));
    end
    full_rate = 1;
    set_enable(4'b1111);
    wait_clk(40);
    @(negedge clk);
    #0.1;
    for (i = 0; i < UNITS; i = i + 1)
      window_start[i] = unit_edges[i];
    wait_clk(WINDOW);
    @(negedge clk);
    #0.1;
    for (i = 0; i < UNITS; i = i + 1) begin
      count = unit_edges[i] - window_start[i];
      if (i < CONFIG && count != WINDOW / 4) begin
        $display("FAIL full_rate: %0s passed %0d edges in %0d cycles, not %0d", unit_name(i), count, WINDOW, WINDOW / 4);
        failures[FULL_RATE] = failures[FULL_RATE] + 1;
      end else if (i >= CONFIG && count != 0) begin
        $display("FAIL full_rate: %0s passed %0d edges in %0d cycles without a load", unit_name(i), count, WINDOW);
        failures[FULL_RATE] = failures[FULL_RATE] + 1;
      end
    end
    full_rate = 0;
    for (k = 0; k < 4; k = k + 1)
      access(1, 9 + 8 * k + TAPS - 1, 32'h7f7f);
    set_enable(4'b0000);
    wait_clk(MEASURED + 20);

    // CORE RESET WITH THE LANES RUNNING
    set_enable(4'b1111);
    wait_clk(20);
    core_reset_pulse;
    wait_clk(60);

    // CORE RESET IN A FLUSH
    set_enable(4'b0101);
    wait_clk(30);
    set_enable(4'b0000);
    wait_clk(5);
    core_reset_pulse;
    wait_clk(60);

    // REGISTER RESET WITH THE LANES RUNNING
    set_enable(4'b1010);
    @(posedge reg_clk);
    #1.25 reg_rst_n = 0;
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    #1.25 reg_rst_n = 1;
    repeat (3) @(posedge reg_clk);
    set_enable(4'b0000);
    wait_clk(MEASURED + 20);

    // SCAN ENABLE IN IDLE, WITH LANES RUNNING AND IN A FLUSH
    scan_pulse(24, 0);
    wait_clk(30);
    scan_pulse(24, 1);
    wait_clk(30);
    set_enable(4'b1111);
    scan_pulse(24, 0);
    wait_clk(30);
    set_enable(4'b0000);
    wait_clk(6);
    scan_pulse(30, 0);
    wait_clk(60);

    // VERDICT
    @(negedge clk);
    @(negedge clk);
    for (i = 0; i < UNITS; i = i + 1) begin
      if (scan_low[i] == 0) begin
        $display("FAIL scan_open: %0s not exercised with its enable low", unit_name(i));
        failures[SCAN_OPEN] = failures[SCAN_OPEN] + 1;
      end
      if (i >= CONFIG && reset_held[i] == 0) begin
        $display("FAIL reset_open: %0s not exercised", unit_name(i));
        failures[RESET_OPEN] = failures[RESET_OPEN] + 1;
      end
      if (opened[i] == 0 || closed[i] == 0) begin
        $display("FAIL %0s: %0s not exercised, %0d edges with its enable high and %0d low", item_name(unit_item(i)),
          unit_name(i), opened[i], closed[i]);
        failures[unit_item(i)] = failures[unit_item(i)] + 1;
      end
    end

    total = 0;
    for (i = 0; i < ITEMS - 1; i = i + 1) begin
      wrong = 0;
      for (k = 0; k < GATES; k = k + 1)
        if (checked[i][k] == 0 && i < SRAM_WRITE && !((i == LANE_RUN || i == FLUSH || i == LANE_ENABLE) && k == BANK)
            && !((i == BANK_RUN || i == DRAIN || i == BANK_ENABLE) && k != BANK))
          wrong = wrong + 1;
      if (wrong > 0) begin
        $display("FAIL %0s: not exercised on %0d gates", item_name(i), wrong);
        failures[i] = failures[i] + 1;
      end
      if (i == FLUSH || i == DRAIN)
        for (k = 0; k < GATES; k = k + 1)
          if ((k == BANK) == (i == DRAIN) && (measured[k] < 2 || measured_wrong[k] > 0)) begin
            $display("FAIL %0s: %0s, %0d of %0d disables not followed by exactly %0d edges", item_name(i), gate_name(k),
              measured_wrong[k], measured[k], FLUSH_CYCLES);
            failures[i] = failures[i] + 1;
          end
      total = total + failures[i];
    end
    total = total + failures[RUN];

    for (i = 0; i < ITEMS - 1; i = i + 1)
      if (failures[i] == 0)
        case (i)
          LANE_RUN: $display("PASS lane_run: every edge passed in %0d lane cycles with EN_k = 1", sum(LANE_RUN));
          FLUSH: $display("PASS flush: %0d lane disables, each followed by exactly %0d edges and none in the next %0d cycles",
            measured[0] + measured[1] + measured[2] + measured[3], FLUSH_CYCLES, MEASURED - FLUSH_CYCLES);
          LANE_ENABLE: $display("PASS lane_enable: no edge in %0d lane cycles disabled past the flush", sum(LANE_ENABLE));
          BANK_RUN: $display("PASS bank_run: every edge passed in %0d cycles with a lane enabled", sum(BANK_RUN));
          DRAIN: $display("PASS drain: %0d stops of the last lane, each followed by exactly %0d bank edges", measured[BANK],
            FLUSH_CYCLES);
          BANK_ENABLE: $display("PASS bank_enable: no bank edge in %0d idle cycles", sum(BANK_ENABLE));
          RESET_OPEN: $display("PASS reset_open: every gate passed every edge in %0d cycles of core reset", checked[RESET_OPEN][0]);
          SCAN_OPEN: $display("PASS scan_open: every gate passed every edge in %0d cycles with scan_en high", checked[SCAN_OPEN][0]);
          TEST_ENABLE: $display("PASS test_enable: every gate's test pin followed scan_en in %0d cycles", checked[TEST_ENABLE][0]);
          SRAM_WRITE: $display("PASS sram_write: the write ports passed exactly the %0d lane edges with a write and held %0d",
            tally(OPENED, 0, CONFIG, 2), tally(CLOSED, 0, CONFIG, 2));
          SRAM_READ: $display("PASS sram_read: the read ports passed exactly the %0d lane edges with a word to read and held %0d",
            tally(OPENED, 1, CONFIG, 2), tally(CLOSED, 1, CONFIG, 2));
          CONFIG_LOAD: $display("PASS config_load: the register gates passed exactly their %0d loads and %0d reset edges, and held %0d",
            tally(OPENED, CONFIG, COPY, 1), tally(RESET_HELD, CONFIG, COPY, 1), tally(CLOSED, CONFIG, COPY, 1));
          TAP_COPY: $display("PASS tap_copy: the copy gates passed exactly the %0d edges after a TAP load or at a lane start, and held %0d",
            tally(OPENED, COPY, UNITS, 1), tally(CLOSED, COPY, UNITS, 1));
          FULL_RATE: $display("PASS full_rate: in %0d cycles at full rate, %0d edges on each SRAM port and none on %0d register and copy gates",
            WINDOW, WINDOW / 4, UNITS - CONFIG);
        endcase

    $display("clock gating: %0d clk cycles, %0d lane and %0d bank disables measured", cycle,
      measured[0] + measured[1] + measured[2] + measured[3], measured[BANK]);
    if (total == 0)
      $display("PASS taps%0d: gated clocks follow the schedule", `TAPS);
    else
      $display("FAIL taps%0d: %0d failures", `TAPS, total);
    $finish;
  end

  function integer sum(input integer item);
    integer gate;
    begin
      sum = 0;
      for (gate = 0; gate < GATES; gate = gate + 1)
        sum = sum + checked[item][gate];
    end
  endfunction

endmodule
