`timescale 1ns/1ps

module lane_gates_tb #(
  parameter int TAPS = 4
);

  localparam int HISTORY = 60000;          // clk cycles; the watchdog stops a run before
  localparam int REG_HALF_PS = 2500;       // reg_clk at 200 MHz
  localparam int CLK_HALF_PS = 416;        // clk at 0.833 ns, on even picoseconds
  localparam int CORE_RESET_CYCLES = 40;
  localparam int REGISTER_RESET_CYCLES = 8;
  localparam int FLUSH_CYCLES = 16;
  localparam int ACK_TIMEOUT = 40;
  localparam int SHOWN = 6;
  localparam int MAX_DELAY = 500;

  localparam bit [5:0] ID_ADDRESS = 6'h00;
  localparam bit [5:0] ENABLE_ADDRESS = 6'h01;
  localparam bit [5:0] CLIP_ADDRESS = 6'h02;
  localparam bit [31:0] ID = 32'h4344_0200 | TAPS;

  // DEVICE UNDER TEST
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic sc_valid = 0;
  logic [31:0] sc_i = 0;
  logic [31:0] sc_q = 0;
  wire dac_valid;
  wire [63:0] dac_i;
  wire [63:0] dac_q;
  logic csr_req = 0;
  logic csr_we = 0;
  logic [5:0] csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire [8:0] scan_out;

  cdpc #(
    .TAPS(TAPS)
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  // clk edges fall on even picoseconds and reg_clk edges on odd ones, so that the two never meet.
  int seed = 1;
  int reg_phase_ps = 0;
  int cycle = 0;                           // clk edges so far; cycle c begins at edge c
  int reg_cycle = 0;

  initial forever #(CLK_HALF_PS / 1000.0) clk = ~clk;

  initial begin
    wait (reg_phase_ps > 0);
    #(reg_phase_ps / 1000.0);
    forever #(REG_HALF_PS / 1000.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle++;
  always @(posedge reg_clk) reg_cycle++;

  // PROBES
  wire [16*TAPS-1:0] copy_of [4];
  wire [15:0] fir_input [4];
  wire [19:0] fir_output [4];

  assign copy_of[0] = dut.u_lane0.u_fir.tap_copy;
  assign copy_of[1] = dut.u_lane1.u_fir.tap_copy;
  assign copy_of[2] = dut.u_lane2.u_fir.tap_copy;
  assign copy_of[3] = dut.u_lane3.u_fir.tap_copy;
  assign fir_input[0] = {dut.u_lane0.u_fir.sample_q, dut.u_lane0.u_fir.sample_i};
  assign fir_input[1] = {dut.u_lane1.u_fir.sample_q, dut.u_lane1.u_fir.sample_i};
  assign fir_input[2] = {dut.u_lane2.u_fir.sample_q, dut.u_lane2.u_fir.sample_i};
  assign fir_input[3] = {dut.u_lane3.u_fir.sample_q, dut.u_lane3.u_fir.sample_i};
  assign fir_output[0] = {dut.u_lane0.out_q, dut.u_lane0.out_i};
  assign fir_output[1] = {dut.u_lane1.out_q, dut.u_lane1.out_i};
  assign fir_output[2] = {dut.u_lane2.out_q, dut.u_lane2.out_i};
  assign fir_output[3] = {dut.u_lane3.out_q, dut.u_lane3.out_i};

  // REPORTING
  localparam int ITEMS = 10;
  localparam int TAP_COPY = 0;
  localparam int PRODUCTS = 1;
  localparam int TAP_WRITE = 2;
  localparam int DISABLED_WRITE = 3;
  localparam int PORT_RESET = 4;
  localparam int RESET_VALUES = 5;
  localparam int RESET_COPY = 6;
  localparam int ACCESS = 7;
  localparam int COVERAGE = 8;
  localparam int RUN = 9;

  function automatic string item_name(input int item);
    case (item)
      TAP_COPY: return "tap_copy";
      PRODUCTS: return "products";
      TAP_WRITE: return "tap_write";
      DISABLED_WRITE: return "disabled_write";
      PORT_RESET: return "port_reset";
      RESET_VALUES: return "reset_values";
      RESET_COPY: return "reset_copy";
      ACCESS: return "access";
      COVERAGE: return "coverage";
      default: return "run";
    endcase
  endfunction

  int failures [ITEMS];
  int checked [ITEMS];

  task automatic report(input int item, input string what);
    if (failures[item] < SHOWN) $display("FAIL %s: %s", item_name(item), what);
    failures[item]++;
  endtask

  // HISTORY
  // Everything is sampled in the low phase of clk, so a value of cycle c is the one that edge c + 1 takes.
  bit [15:0] tap_at [4][4][HISTORY];       // lane, tap, cycle: the TAP register
  bit [16*TAPS-1:0] copy_at [4][HISTORY];
  bit [15:0] input_at [4][HISTORY];
  bit enable_at [4][HISTORY];
  bit strobe_at [4][HISTORY];
  bit lane_open_at [4][HISTORY];           // the lane gate passes the edge that ends the cycle
  bit reset_at [HISTORY];
  bit port_reset_at [HISTORY];
  bit access_at [HISTORY];
  bit checking = 0;

  function automatic int byte_value(input bit [7:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int round_bits(input longint value, input int bits);
    longint bias = (longint'(1) <<< (bits - 1)) - ((value < 0) ? 1 : 0);
    return int'((value + bias) >>> bits);
  endfunction

  function automatic int saturate(input int value, input int width);
    int top = (1 << (width - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  // The output of cycle c is the FIR of the TAP registers of cycle c - 4 and the FIR inputs of cycles c - 3 - j.
  function automatic bit [19:0] reference(input int lane, input int c);
    longint sum_i = 0;
    longint sum_q = 0;
    for (int j = 0; j < TAPS; j++) begin
      int h_i = byte_value(tap_at[lane][j][c - 4][7:0]);
      int h_q = byte_value(tap_at[lane][j][c - 4][15:8]);
      int x_i = byte_value(input_at[lane][c - 3 - j][7:0]);
      int x_q = byte_value(input_at[lane][c - 3 - j][15:8]);
      sum_i += h_i * x_i - h_q * x_q;
      sum_q += h_i * x_q + h_q * x_i;
    end
    return {10'(saturate(round_bits(sum_q, 8), 10)), 10'(saturate(round_bits(sum_i, 8), 10))};
  endfunction

  function automatic bit [16*TAPS-1:0] taps_of(input int lane, input int c);
    bit [16*TAPS-1:0] value;
    for (int j = 0; j < TAPS; j++) value[16 * j +: 16] = tap_at[lane][j][c];
    return value;
  endfunction

  int nonzero_products = 0;
  string during [2] = '{"", " in the core reset"};

  always @(negedge clk) begin
    if (cycle >= HISTORY - 2) begin
      $display("FAIL run: watchdog at cycle %0d", cycle);
      $finish;
    end
    reset_at[cycle] = dut.core_reset;
    port_reset_at[cycle] = dut.handshake_reset;
    access_at[cycle] = dut.u_csr_core.access;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++)
        tap_at[k][j][cycle] = (j < TAPS) ? dut.u_config.taps[16 * (TAPS * k + j) +: 16] : 16'd0;
      copy_at[k][cycle] = copy_of[k];
      input_at[k][cycle] = fir_input[k];
      enable_at[k][cycle] = dut.u_config.enable[k];
      strobe_at[k][cycle] = dut.u_config.tap_write[k];
      lane_open_at[k][cycle] = dut.lane_gate_enable[k];
    end

    // The copy follows the TAP registers one cycle late whenever the lane runs or the core is in reset.
    if (checking)
      for (int k = 0; k < 4; k++) begin
        int c;
        bit running;
        bit [19:0] expected;
        c = cycle;
        running = enable_at[k][c - 1] && !reset_at[c - 1];
        if (running || reset_at[c - 1]) begin
          checked[TAP_COPY]++;
          if (copy_at[k][c] !== taps_of(k, c - 1))
            report(TAP_COPY, $sformatf("lane %0d, cycle %0d: copy %h, the TAP registers of cycle %0d hold %h%s", k, c,
              copy_at[k][c], c - 1, taps_of(k, c - 1), during[reset_at[c - 1]]));
        end
        expected = running ? reference(k, c) : 20'd0;
        checked[PRODUCTS]++;
        if (expected != 0) nonzero_products++;
        if (fir_output[k] !== expected)
          report(PRODUCTS, $sformatf("lane %0d, cycle %0d: output (%0d, %0d), expected (%0d, %0d) from the taps of cycle %0d",
            k, c, signed'(fir_output[k][9:0]), signed'(fir_output[k][19:10]), signed'(expected[9:0]),
            signed'(expected[19:10]), c - 4));
      end
  end

  // TRAFFIC
  always @(negedge clk) begin
    sc_valid = ($urandom_range(7) != 0);
    sc_i = $urandom;
    sc_q = $urandom;
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  // REGISTER ACCESS
  // A request is raised at a falling edge of reg_clk with the port idle, so the next rising edge accepts it.
  int idle_from = 0;
  int accept_edge;
  int accept_cycle;                        // clk cycle in which the accepting edge falls
  bit [31:0] rdata;

  function automatic bit [5:0] delay_address(input int lane);
    return 6'(8 + 8 * lane);
  endfunction

  function automatic bit [5:0] tap_address(input int lane, input int j);
    return 6'(9 + 8 * lane + j);
  endfunction

  function automatic string register_name(input bit [5:0] address);
    if (address == ID_ADDRESS) return "ID";
    if (address == ENABLE_ADDRESS) return "ENABLE";
    if (address == CLIP_ADDRESS) return "CLIP";
    if (address < 8) return $sformatf("address %02h", address);
    if (address[2:0] == 0) return $sformatf("DELAY_%0d", address[5:3] - 1);
    return $sformatf("TAP_%0d_%0d", address[5:3] - 1, address[2:0] - 1);
  endfunction

  task automatic raise(input bit write, input bit [5:0] address, input bit [31:0] data);
    do @(negedge reg_clk); while (reg_cycle < idle_from);
    csr_req = 1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    accept_edge = reg_cycle + 1;
    @(posedge reg_clk);
    accept_cycle = cycle;
  endtask

  task automatic finish_access(input bit [5:0] address);
    int waited = 0;
    @(negedge reg_clk);
    while (csr_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    rdata = csr_rdata;
    csr_req = 0;
    checked[ACCESS]++;
    if (csr_ack !== 1'b1) report(ACCESS, $sformatf("no csr_ack for %s within %0d reg_clk cycles", register_name(address),
      ACK_TIMEOUT));
    idle_from = reg_cycle + 5;
  endtask

  task automatic access(input bit write, input bit [5:0] address, input bit [31:0] data);
    raise(write, address, data);
    finish_access(address);
  endtask

  // CONFIGURATION SHADOW
  bit [3:0] enables = 0;
  bit [8:0] delays [4];
  bit [15:0] taps [4][4];

  task automatic reset_shadow();
    enables = 0;
    for (int k = 0; k < 4; k++) begin
      delays[k] = 0;
      for (int j = 0; j < 4; j++) taps[k][j] = (j == 0) ? 16'h007F : 16'h0000;
    end
  endtask

  function automatic bit [31:0] shadow(input bit [5:0] address);
    if (address == ID_ADDRESS) return ID;
    if (address == ENABLE_ADDRESS) return {28'd0, enables};
    if (address < 8) return 32'd0;
    if (address[2:0] == 0) return {23'd0, delays[address[5:3] - 1]};
    return {16'd0, taps[address[5:3] - 1][address[2:0] - 1]};
  endfunction

  task automatic set_enables(input bit [3:0] mask);
    access(1, ENABLE_ADDRESS, {28'd0, mask});
    enables = mask;
  endtask

  task automatic set_delay(input int lane, input bit [31:0] value);
    access(1, delay_address(lane), value);
    delays[lane] = (value > MAX_DELAY) ? 9'(MAX_DELAY) : value[8:0];
  endtask

  // The strobe of a TAP write is found in the history after the access; n is its cycle.
  int strobe_cycle;

  task automatic find_strobe(input int lane, input int from);
    strobe_cycle = -1;
    for (int c = from; c < cycle; c++)
      if (strobe_at[lane][c]) begin
        strobe_cycle = c;
        break;
      end
  endtask

  function automatic bit [15:0] random_tap();
    bit [15:0] value;
    do value = 16'($urandom); while (value[7:0] == 8'h80 || value[15:8] == 8'h80);
    return value;
  endfunction

  // A TAP write on a running lane: the register loads at the end of strobe cycle n, the copy at the end of n + 1.
  int running_writes = 0;

  task automatic check_tap_timing(input int lane, input int j, input bit [15:0] old_value, input bit [15:0] value,
                                  input int item, input string context_text);
    int n = strobe_cycle;
    if (tap_at[lane][j][n] !== old_value || tap_at[lane][j][n + 1] !== value)
      report(item, $sformatf("TAP_%0d_%0d reads %h in strobe cycle n = %0d and %h in n + 1, expected %h and %h%s", lane, j,
        tap_at[lane][j][n], n, tap_at[lane][j][n + 1], old_value, value, context_text));
    if (copy_at[lane][n + 1][16 * j +: 16] !== old_value || copy_at[lane][n + 2][16 * j +: 16] !== value)
      report(item, $sformatf("lane %0d copy of tap %0d is %h in cycle n + 1 and %h in n + 2 for the strobe of TAP_%0d_%0d in cycle n = %0d, expected %h and %h%s",
        lane, j, copy_at[lane][n + 1][16 * j +: 16], copy_at[lane][n + 2][16 * j +: 16], lane, j, n, old_value, value,
        context_text));
  endtask

  task automatic write_tap(input int lane, input int j, input bit [15:0] value, input int item);
    int from = cycle;
    bit [15:0] old_value = taps[lane][j];
    access(1, tap_address(lane, j), {16'($urandom), value});
    taps[lane][j] = value;
    wait_clk(4);
    find_strobe(lane, from);
    checked[item]++;
    if (strobe_cycle < 0) begin
      report(item, $sformatf("no TAP strobe of lane %0d seen for TAP_%0d_%0d", lane, lane, j));
    end else if (enable_at[lane][strobe_cycle] && enable_at[lane][strobe_cycle + 2]) begin
      check_tap_timing(lane, j, old_value, value, item, "");
      running_writes++;
    end
  endtask

  task automatic check_readback(input int item, input bit [5:0] address, input string when);
    access(0, address, 32'($urandom));
    checked[item]++;
    if (rdata !== shadow(address))
      report(item, $sformatf("%s reads %08h %s, expected %08h", register_name(address), rdata, when, shadow(address)));
  endtask

  // CASE 1: TAP WRITES TO A DISABLED LANE
  // The writes land past the lane's flush, with its clock stopped, and the lane must take them in its first enabled
  // cycle. No write can land inside a flush, since two accesses are at least 25 clk cycles apart.
  int disabled_past_flush = 0;
  int disabled_in_flush = 0;

  task automatic disabled_lane_writes(input int lane);
    bit [15:0] value [4];
    int start;
    int from;
    set_enables(enables & ~(4'b1 << lane));
    wait_clk(FLUSH_CYCLES + 8);
    for (int j = 0; j < TAPS; j++) begin
      value[j] = random_tap();
      from = cycle;
      access(1, tap_address(lane, j), {16'd0, value[j]});
      taps[lane][j] = value[j];
      find_strobe(lane, from);
      if (strobe_cycle >= 0 && !lane_open_at[lane][strobe_cycle] && !lane_open_at[lane][strobe_cycle + 1])
        disabled_past_flush++;
      else if (strobe_cycle >= 0)
        disabled_in_flush++;
    end
    wait_clk(8);
    from = cycle;
    set_enables(enables | (4'b1 << lane));
    wait_clk(3);
    start = -1;
    for (int c = from; c < cycle; c++)
      if (enable_at[lane][c] && !enable_at[lane][c - 1]) start = c;
    checked[DISABLED_WRITE]++;
    if (start < 0) begin
      report(DISABLED_WRITE, $sformatf("lane %0d never started", lane));
    end else begin
      for (int j = 0; j < TAPS; j++)
        if (copy_at[lane][start + 1][16 * j +: 16] !== value[j])
          report(DISABLED_WRITE, $sformatf("lane %0d started in cycle %0d with tap %0d of its copy at %h in cycle %0d, TAP_%0d_%0d written past the flush holds %h",
            lane, start, j, copy_at[lane][start + 1][16 * j +: 16], start + 1, lane, j, value[j]));
    end
    wait_clk(delays[lane] + 40);
  endtask

  // CASE 2: REGISTER-PORT RESET AROUND A TAP STROBE
  // reg_rst_n falls at a clk falling edge a number of cycles after the accepting edge, or with the request. The
  // handshake reset follows two clk edges later and stops an access not yet made; a strobe already made stands.
  int port_trials = 0;
  int port_landed = 0;
  int port_abandoned = 0;
  int port_reset_next = 0;                 // landed with the handshake reset in the cycle after the strobe

  task automatic port_reset_trial(input int lane, input int j, input int offset);
    bit [15:0] old_value = taps[lane][j];
    bit [15:0] value = random_tap();
    int fall_cycle;
    int from = cycle;
    string timing;
    do @(negedge reg_clk); while (reg_cycle < idle_from);
    csr_req = 1;
    csr_we = 1;
    csr_addr = tap_address(lane, j);
    csr_wdata = {16'd0, value};
    if (offset < 0) begin
      reg_rst_n = 0;
      fall_cycle = cycle;
      @(posedge reg_clk);
      accept_cycle = cycle;
    end else begin
      @(posedge reg_clk);
      accept_cycle = cycle;
      @(negedge clk);
      repeat (offset) @(negedge clk);
      reg_rst_n = 0;
      fall_cycle = cycle;
    end
    @(negedge reg_clk);
    csr_req = 0;
    wait_reg(REGISTER_RESET_CYCLES);
    reg_rst_n = 1;
    wait_reg(4);
    idle_from = reg_cycle;

    port_trials++;
    find_strobe(lane, from);
    timing = $sformatf("reg_rst_n fell in cycle %0d, %0d after the accepting edge's cycle", fall_cycle,
      fall_cycle - accept_cycle);
    checked[PORT_RESET]++;
    if (strobe_cycle >= 0) begin
      taps[lane][j] = value;
      port_landed++;
      if (port_reset_at[strobe_cycle + 1] && !port_reset_at[strobe_cycle]) port_reset_next++;
      if (port_reset_at[strobe_cycle])
        report(PORT_RESET, $sformatf("TAP_%0d_%0d strobe in the handshake reset, %s", lane, j, timing));
      if (enable_at[lane][strobe_cycle] && enable_at[lane][strobe_cycle + 2])
        check_tap_timing(lane, j, old_value, value, PORT_RESET, $sformatf(", %s", timing));
      else
        report(COVERAGE, $sformatf("lane %0d not running around the strobe, %s", lane, timing));
    end else begin
      port_abandoned++;
    end
    if ((strobe_cycle >= 0) != (fall_cycle >= accept_cycle + 1))
      report(PORT_RESET, $sformatf("TAP_%0d_%0d write %s, %s", lane, j, (strobe_cycle >= 0) ? "made" : "abandoned", timing));
    check_readback(PORT_RESET, tap_address(lane, j), $sformatf("after the register-port reset (%s)", timing));
    check_readback(PORT_RESET, delay_address(lane), "after the register-port reset");
    check_readback(PORT_RESET, ENABLE_ADDRESS, "after the register-port reset");
  endtask

  // CASE 4: CORE RESET IN MID-TRAFFIC
  // The first read is raised inside the reset, so that the core makes it in the first cycle after R.
  int core_resets = 0;

  function automatic bit [16*TAPS-1:0] reset_taps();
    bit [16*TAPS-1:0] value = 0;
    value[15:0] = 16'h007F;
    return value;
  endfunction

  task automatic core_reset_traffic(input bit [5:0] first);
    int release_cycle;
    int end_cycle;
    set_enables(4'hF);
    for (int k = 0; k < 4; k++) begin
      set_delay(k, 1 + $urandom_range(40));
      for (int j = 0; j < TAPS; j++) write_tap(k, j, random_tap() | 16'h0101, TAP_WRITE);
    end
    wait_clk(60);

    @(negedge clk);
    rst_n = 0;
    wait_clk(10);
    fork
      begin
        wait_clk(CORE_RESET_CYCLES - 10);
        rst_n = 1;
        release_cycle = cycle;
      end
      raise(0, first, 32'd0);
    join
    reset_shadow();
    finish_access(first);
    checked[RESET_VALUES]++;
    if (rdata !== shadow(first))
      report(RESET_VALUES, $sformatf("%s reads %08h in the first access after the core reset, expected %08h",
        register_name(first), rdata, shadow(first)));
    core_resets++;

    // end of R and the copies there
    end_cycle = -1;
    for (int c = release_cycle; c < cycle; c++)
      if (reset_at[c - 1] && !reset_at[c]) begin
        end_cycle = c;
        break;
      end
    checked[RESET_COPY]++;
    if (end_cycle < 0) begin
      report(RESET_COPY, "the core reset did not end");
    end else begin
      for (int k = 0; k < 4; k++)
        if (copy_at[k][end_cycle] !== reset_taps())
          report(RESET_COPY, $sformatf("lane %0d copy %h in the first cycle after the core reset, the reset taps are %h",
            k, copy_at[k][end_cycle], reset_taps()));
      if (!access_at[end_cycle]) begin
        report(RESET_VALUES, $sformatf("the read of %s raised in the core reset was not made in cycle %0d, the first after it",
          register_name(first), end_cycle));
      end
    end

    for (int a = 0; a < 40; a++) begin
      bit [5:0] address = 6'(a);
      if (address == first || (a > 2 && a < 8) || (a >= 8 && a[2:0] > TAPS)) continue;
      check_readback(RESET_VALUES, address, "after the core reset");
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    reg_phase_ps = 2 * int'($urandom_range(REG_HALF_PS - 1)) + 1;
    $display("TAPS %0d, seed %0d, reg_clk phase %0d ps", TAPS, seed, reg_phase_ps);
    foreach (failures[i]) begin
      failures[i] = 0;
      checked[i] = 0;
    end
    reset_shadow();

    // POWER-ON RESET
    wait_reg(10);
    @(negedge clk) rst_n = 1;
    @(negedge reg_clk) reg_rst_n = 1;
    wait_reg(3);
    wait_clk(8);
    checking = 1;
    for (int a = 0; a < 40; a++)
      if (a < 3 || (a >= 8 && a[2:0] <= TAPS)) check_readback(RESET_VALUES, 6'(a), "after power-on");

    // LANES RUNNING
    for (int k = 0; k < 4; k++) begin
      set_delay(k, $urandom_range(3));
      for (int j = 0; j < TAPS; j++) write_tap(k, j, random_tap(), TAP_WRITE);
    end
    set_enables(4'hF);
    wait_clk(60);

    // CASE 3: TAP WRITES ON RUNNING LANES
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 4; k++)
        for (int j = 0; j < TAPS; j++) write_tap(k, j, random_tap(), TAP_WRITE);
    wait_clk(30);

    // CASE 1
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 4; k++) disabled_lane_writes(k);

    // CASE 2
    for (int offset = -1; offset <= 4; offset++)
      for (int repeat_count = 0; repeat_count < 3; repeat_count++)
        port_reset_trial((offset + 1 + repeat_count) % 4, (offset + 1) % TAPS, offset);
    wait_clk(20);

    // CASE 4
    core_reset_traffic(ENABLE_ADDRESS);
    core_reset_traffic(delay_address(2));
    core_reset_traffic(tap_address(3, TAPS - 1));
    core_reset_traffic(tap_address(1, 0));
    wait_clk(20);

    // VERDICT
    checking = 0;
    if (running_writes < 8 * TAPS) report(COVERAGE, $sformatf("%0d TAP writes timed on running lanes", running_writes));
    if (disabled_past_flush < 8 * TAPS || disabled_in_flush > 0)
      report(COVERAGE, $sformatf("%0d TAP writes past the flush and %0d in it", disabled_past_flush, disabled_in_flush));
    if (port_landed == 0 || port_abandoned == 0 || port_reset_next == 0)
      report(COVERAGE, $sformatf("register-port resets: %0d writes landed, %0d abandoned, %0d with the reset in the next cycle",
        port_landed, port_abandoned, port_reset_next));
    if (nonzero_products < 1000) report(COVERAGE, $sformatf("only %0d nonzero lane outputs", nonzero_products));
    checked[COVERAGE]++;
    checked[RUN]++;
    foreach (checked[i])
      if (checked[i] == 0) report(i, "never checked");

    $display("tap writes: %0d timed on running lanes, %0d to disabled lanes past the flush",
      running_writes, disabled_past_flush);
    $display("register-port resets: %0d trials, %0d writes landed (%0d with the reset in the cycle after the strobe), %0d abandoned",
      port_trials, port_landed, port_reset_next, port_abandoned);
    $display("core resets: %0d, %0d reset-value reads", core_resets, checked[RESET_VALUES]);
    for (int i = 0; i < ITEMS; i++)
      if (failures[i] == 0 && i != COVERAGE && i != RUN)
        $display("PASS %s: %0d checks", item_name(i), checked[i]);
    $display("lane gates: %0d clk cycles, %0d reg_clk cycles, %0d nonzero lane outputs", cycle, reg_cycle,
      nonzero_products);
    if (failures.sum() == 0) $display("PASS taps%0d: copies, products and reset values as specified", TAPS);
    else $display("FAIL taps%0d: %0d failures", TAPS, failures.sum());
    $finish;
  end

endmodule
