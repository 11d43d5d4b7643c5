`timescale 1ns/1ps

module register_port_tb;

  localparam int LATENCY = 18;
  localparam int MAX_DELAY = 500;
  localparam int HISTORY = 32768;          // clk cycles; the watchdog stops a run before
  localparam int REG_HISTORY = 8192;
  localparam int REG_HALF_PS = 2500;       // reg_clk at 200 MHz whatever clk is
  localparam int ACK_TIMEOUT = 40;
  localparam int SHOWN = 20;

  localparam bit [5:0] ID_ADDRESS = 6'h00;
  localparam bit [5:0] ENABLE_ADDRESS = 6'h01;
  localparam bit [23:0] ID_PREFIX = 24'h4344_02;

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

  cdpc dut (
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

  // REPORTING
  int misses = 0;
  int seed = 1;

  task automatic miss(input string item, input string detail);
    misses++;
    if (misses <= SHOWN)
      $display("FAIL %s: %s", item, detail);
  endtask

  // CLOCKS
  // clk edges fall on even picoseconds and reg_clk edges on odd ones, so that the two never meet.
  real period_ns = 1.0;
  int clk_half_ps = 0;
  int reg_phase_ps = 0;

  int cycle = 0;                           // clk edges so far; cycle c begins at edge c
  int reg_cycle = 0;
  int clk_edges_before [REG_HISTORY];      // clk edges before each reg_clk edge
  bit reset_pin_at [HISTORY];              // rst_n at each clk edge
  bit valid_at [HISTORY];                  // sc_valid of each cycle
  bit [63:0] dac_i_at [HISTORY];
  bit [63:0] dac_q_at [HISTORY];

  initial begin
    wait (clk_half_ps > 0);
    forever #(clk_half_ps / 1000.0) clk = ~clk;
  end

  initial begin
    wait (reg_phase_ps > 0);
    #(reg_phase_ps / 1000.0);
    forever #(REG_HALF_PS / 1000.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle++;
    reset_pin_at[cycle] = rst_n;
  end

  always @(posedge reg_clk) begin
    reg_cycle++;
    clk_edges_before[reg_cycle] = cycle;
  end

  // R(c) is rst_n at edge c - 1 inverted, through the two-flop synchronizer.
  function automatic bit core_reset(input int c);
    return (c < 2) ? 1'b1 : !reset_pin_at[c - 1];
  endfunction

  // SAMPLES AND OUTPUTS
  // A value set at the falling edge inside cycle c is the pin value of cycle c.
  bit steady = 0;                          // full-scale I sample on steady_lane, sc_valid high
  int steady_lane = 0;
  int first_nonzero = -1;
  int last_nonzero = -1;
  int quiet_from = 0;                      // every output zero from here on
  int release_cycle = -1;                  // rst_n rises in this cycle

  always @(negedge clk) begin
    if (cycle >= HISTORY - 2) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
    if (cycle == release_cycle) rst_n = 1;
    dac_i_at[cycle] = dac_i;
    dac_q_at[cycle] = dac_q;

    if (cycle >= 2 * LATENCY) begin
      bit expected;
      expected = valid_at[cycle - LATENCY];
      for (int c = cycle - LATENCY; c < cycle; c++)
        if (core_reset(c)) expected = 0;
      if (dac_valid !== expected)
        miss("dac_valid", $sformatf("cycle %0d reads %b, expected %b", cycle, dac_valid, expected));
    end
    if (cycle > 0 && (dac_i !== 64'd0 || dac_q !== 64'd0)) begin
      if (first_nonzero < 0) first_nonzero = cycle;
      last_nonzero = cycle;
    end

    if (steady) begin
      sc_valid = 1;
      sc_i = 32'd127 << (8 * steady_lane);
      sc_q = 0;
    end else begin
      sc_valid = $urandom_range(1);
      sc_i = $urandom;
      sc_q = $urandom;
    end
    valid_at[cycle] = sc_valid;
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  // REGISTER MODEL
  int taps = 4;
  bit [31:0] shadow [64];

  function automatic bit [5:0] delay_address(input int lane);
    return 6'(8 + 8 * lane);
  endfunction

  function automatic bit [5:0] tap_address(input int lane, input int j);
    return 6'(9 + 8 * lane + j);
  endfunction

  task automatic reset_shadow();
    foreach (shadow[a]) shadow[a] = 0;
    shadow[ID_ADDRESS] = {ID_PREFIX, 8'(taps)};
    for (int k = 0; k < 4; k++)
      shadow[tap_address(k, 0)] = 32'h0000_007F;
  endtask

  task automatic store(input bit [5:0] address, input bit [31:0] data);
    if (address == ENABLE_ADDRESS)
      shadow[address] = {28'd0, data[3:0]};
    else if (address >= 8 && address < 40 && address[2:0] == 0)
      shadow[address] = (data > MAX_DELAY) ? MAX_DELAY : data;
    else if (address >= 8 && address < 40 && address[2:0] <= taps)
      shadow[address] = {16'd0, data[15:0]};
  endtask

  // REGISTER ACCESS
  // A request is raised at a falling edge with the port idle, so the next rising edge accepts it. The fields may
  // be changed at the falling edge after that, since the port captures them at the accepting edge only.
  bit alter = 0;
  bit alter_write;
  bit [5:0] alter_address;
  bit [31:0] alter_data;
  bit waits_on_core = 0;
  int idle_from = 0;
  int accept_edge;
  int ack_edge;
  bit [31:0] held_rdata = 0;
  bit [31:0] rdata;

  task automatic wait_ack();
    int waited = 0;
    while (csr_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    ack_edge = reg_cycle;
    rdata = csr_rdata;
    csr_req = 0;
    if (csr_ack !== 1'b1) begin
      miss("ack", $sformatf("no csr_ack within %0d cycles of the request at reg edge %0d", ACK_TIMEOUT, accept_edge));
    end else begin
      @(negedge reg_clk);
      if (csr_ack !== 1'b0) miss("ack", $sformatf("csr_ack high for more than one cycle at reg edge %0d", ack_edge));
      if (csr_rdata !== rdata) miss("rdata_hold", $sformatf("csr_rdata changed one cycle after the ack at %0d", ack_edge));
    end
    held_rdata = rdata;
    idle_from = ack_edge + 5;
  endtask

  task automatic access(input bit write, input bit [5:0] address, input bit [31:0] data);
    do @(negedge reg_clk); while (reg_cycle < idle_from);
    if (csr_rdata !== held_rdata)
      miss("rdata_hold", $sformatf("csr_rdata %08h, the last access left %08h", csr_rdata, held_rdata));
    csr_req = 1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    accept_edge = reg_cycle + 1;
    @(negedge reg_clk);
    if (alter) begin
      csr_we = alter_write;
      csr_addr = alter_address;
      csr_wdata = alter_data;
      alter = 0;
    end
    wait_ack();
    if (!waits_on_core && (ack_edge - accept_edge < 3 || ack_edge - accept_edge > 8))
      miss("ack", $sformatf("csr_ack %0d cycles after the accepting edge %0d", ack_edge - accept_edge, accept_edge));
    if (write && rdata !== 32'd0)
      miss("write_rdata", $sformatf("write of %02h returned %08h", address, rdata));
    if (write) store(address, data);
  endtask

  task automatic check_read(input string item, input bit [5:0] address);
    access(0, address, 32'($urandom));
    if (rdata !== shadow[address])
      miss(item, $sformatf("register %02h reads %08h, expected %08h", address, rdata, shadow[address]));
  endtask

  // The switch cycle of an access: the core sees the request two clk edges after the accepting edge, through the
  // request synchronizer, and executes it at the third.
  function automatic int switch_cycle();
    return clk_edges_before[accept_edge] + 3;
  endfunction

  // LANE 0 REFERENCE
  // Lane 0 alone, started in cycle lane_start on the steady sample 127 + j0 at zero delay, with tap set taps_before
  // until the switch cycle tap_written and taps_after from then on.
  localparam int PROTOTYPE [32] = '{-1, -4, -9, -18, -27, -33, -30, -15, 20, 74, 148, 235, 326, 409, 473, 508,
    508, 473, 409, 326, 235, 148, 74, 20, -15, -30, -33, -27, -18, -9, -4, -1};
  localparam int SAMPLE_I = 127;
  localparam int SAMPLE_Q = 0;

  int lane_start;
  int tap_written;
  bit [15:0] taps_before [4];
  bit [15:0] taps_after [4];

  function automatic int round_off(input longint value, input int bits);
    longint negative = (value < 0) ? 1 : 0;
    return int'((value + (longint'(1) <<< (bits - 1)) - negative) >>> bits);
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // The tap copy delays a TAP write by one cycle, so z(c) uses the taps of cycle c - 4.
  function automatic void lane_output(input int c, output int out_i, output int out_q);
    longint sum_i = 0;
    longint sum_q = 0;
    out_i = 0;
    out_q = 0;
    if (c - 1 < lane_start) return;
    for (int j = 0; j < taps; j++) begin
      bit [15:0] tap = (c - 4 >= tap_written) ? taps_after[j] : taps_before[j];
      int tap_i = int'(signed'(tap[7:0]));
      int tap_q = int'(signed'(tap[15:8]));
      if (c - 11 - j >= lane_start) begin
        sum_i += tap_i * SAMPLE_I - tap_q * SAMPLE_Q;
        sum_q += tap_i * SAMPLE_Q + tap_q * SAMPLE_I;
      end
    end
    out_i = clamp(round_off(sum_i, 8), -512, 511);
    out_q = clamp(round_off(sum_q, 8), -512, 511);
  endfunction

  // Lane 0 sits in bin -2, so its IDFT output is 512 (-j)^p z and needs no twiddle constant.
  function automatic void dac_sample(input int c, input int p, output int code_i, output int code_q);
    longint sum_i = 0;
    longint sum_q = 0;
    for (int m = 0; m < 4; m++) begin
      int z_i;
      int z_q;
      int v_i;
      int v_q;
      int rotated;
      lane_output(c - 7 - m, z_i, z_q);
      v_i = 512 * z_i;
      v_q = 512 * z_q;
      for (int r = 0; r < p % 4; r++) begin
        rotated = v_q;
        v_q = -v_i;
        v_i = rotated;
      end
      sum_i += PROTOTYPE[p + 8 * m] * v_i;
      sum_q += PROTOTYPE[p + 8 * m] * v_q;
    end
    code_i = clamp(round_off(sum_i, 19), -127, 127);
    code_q = clamp(round_off(sum_q, 19), -127, 127);
  endfunction

  // TESTS
  // Lane k alone, fed a constant full-scale sample. Its first nonzero output is 18 cycles after the switch, and
  // after the disable the last branch history carries it for ten more cycles.
  task automatic lane_start_stop(input int lane);
    int start;
    int stop;
    steady_lane = lane;
    steady = 1;
    wait_clk(4);
    first_nonzero = -1;
    access(1, ENABLE_ADDRESS, 32'(1 << lane));
    start = switch_cycle();
    wait_clk(LATENCY + 40);
    if (first_nonzero != start + LATENCY)
      miss("switch_cycle", $sformatf("lane %0d enabled in cycle %0d: first output in cycle %0d, expected %0d", lane,
        start, first_nonzero, start + LATENCY));
    access(1, ENABLE_ADDRESS, 32'd0);
    stop = switch_cycle();
    wait_clk(LATENCY + 12);
    if (last_nonzero != stop + 10)
      miss("switch_cycle", $sformatf("lane %0d disabled in cycle %0d: last output in cycle %0d, expected %0d", lane,
        stop, last_nonzero, stop + 10));
    steady = 0;
    quiet_from = stop + 11;
  endtask

  // TAP_0_0 goes from the lane's own taps to -128 + j64 while lane 0 runs. Every DAC sample from the lane's start
  // to 24 cycles after the switch is compared with the reference.
  localparam bit [15:0] NEW_TAP = 16'h4080;

  task automatic tap_switch();
    int last;
    int first_wrong = -1;
    int wrong = 0;
    int offset;
    int stop;
    string detail;
    bit moves = 0;

    for (int j = 0; j < 4; j++) begin
      taps_before[j] = 16'(shadow[tap_address(0, j)]);
      taps_after[j] = taps_before[j];
    end
    taps_after[0] = NEW_TAP;

    steady_lane = 0;
    steady = 1;
    wait_clk(4);
    access(1, ENABLE_ADDRESS, 32'd1);
    lane_start = switch_cycle();
    wait_clk(LATENCY + 20);
    access(1, tap_address(0, 0), 32'(NEW_TAP));
    tap_written = switch_cycle();
    last = tap_written + LATENCY + 6;
    wait_clk(LATENCY + 10);

    // compare
    for (int c = lane_start; c <= last; c++) begin
      string samples = "";
      for (int p = 0; p < 8; p++) begin
        int code_i;
        int code_q;
        int read_i = int'(signed'(dac_i_at[c][8 * p +: 8]));
        int read_q = int'(signed'(dac_q_at[c][8 * p +: 8]));
        dac_sample(c, p, code_i, code_q);
        if (samples == "" && (read_i != code_i || read_q != code_q))
          samples = $sformatf("sample %0d reads (%0d, %0d), expected (%0d, %0d)", p, read_i, read_q, code_i, code_q);
      end
      if (samples != "") begin
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = c;
          detail = samples;
        end
      end
    end
    if (wrong > 0) begin
      offset = first_wrong - tap_written;
      miss("tap_switch", $sformatf("TAP_0_0 written in cycle s = %0d: cycle s %s %0d is the first of %0d wrong, %s",
        tap_written, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, wrong, detail));
    end

    // The old and new taps must differ at the ports, or a switch in the wrong cycle would pass.
    for (int p = 0; p < 8; p++) begin
      int old_i;
      int old_q;
      int new_i;
      int new_q;
      dac_sample(tap_written - 1, p, old_i, old_q);
      dac_sample(last, p, new_i, new_q);
      if (old_i != new_i || old_q != new_q) moves = 1;
    end
    if (!moves) miss("tap_switch", "the old and new taps give the same DAC samples");

    access(1, ENABLE_ADDRESS, 32'd0);
    stop = switch_cycle();
    steady = 0;
    quiet_from = stop + 11;
  endtask

  // Every bit of the write data, one at a time, into DELAY and TAP registers of all four lanes.
  task automatic walking_one();
    for (int b = 0; b < 32; b++) begin
      access(1, delay_address(b % 4), 32'd1 << b);
      check_read("write_bits", delay_address(b % 4));
    end
    for (int b = 0; b < 32; b++) begin
      access(1, tap_address(b % 4, (b / 4) % taps), 32'd1 << b);
      check_read("write_bits", tap_address(b % 4, (b / 4) % taps));
    end
  endtask

  // Fields changed right after the accepting edge must not reach the access.
  task automatic held_fields();
    alter = 1;
    alter_write = 1;
    alter_address = ENABLE_ADDRESS;
    alter_data = 32'hF;
    check_read("held_fields", delay_address(3));
    check_read("held_fields", ENABLE_ADDRESS);

    alter = 1;
    alter_write = 1;
    alter_address = delay_address(0);
    alter_data = 32'd200;
    access(1, delay_address(1), 32'd300);
    check_read("held_fields", delay_address(0));
    check_read("held_fields", delay_address(1));
  endtask

  // A write accepted in core reset waits for its end and then lands on the reset configuration. Its fields are
  // changed after the accepting edge, while it waits.
  task automatic core_reset_wait();
    int after_reset;
    while (reg_cycle < idle_from) @(negedge reg_clk);
    @(negedge clk) rst_n = 0;
    release_cycle = cycle + 44;
    wait_clk(4);
    alter = 1;
    alter_write = 1;
    alter_address = delay_address(1);
    alter_data = 32'd400;
    waits_on_core = 1;
    access(1, delay_address(2), 32'd77);
    waits_on_core = 0;
    if (cycle <= release_cycle) miss("core_wait", "csr_ack before the core reset ended");
    reset_shadow();
    store(delay_address(2), 32'd77);

    // R ends at the second clk edge after rst_n rises.
    after_reset = 0;
    for (int e = ack_edge; e > 0 && clk_edges_before[e] >= release_cycle + 2; e--) after_reset++;
    if (after_reset < 3 || after_reset > 5)
      miss("core_wait", $sformatf("csr_ack %0d reg cycles after the core reset ended", after_reset));
    check_read("core_wait", ENABLE_ADDRESS);
    check_read("core_wait", delay_address(1));
    check_read("core_wait", delay_address(2));
  endtask

  // A request held through a register reset is accepted at the third edge after reg_rst_n rises, with the fields
  // present there; they change right after that edge.
  task automatic reset_accept();
    int fall_edge;
    int rise_edge;
    bit acked = 0;
    while (reg_cycle < idle_from) @(negedge reg_clk);
    reg_rst_n = 0;
    fall_edge = reg_cycle;
    while (reg_cycle < fall_edge + 3) @(negedge reg_clk);
    csr_req = 1;
    csr_we = 1;
    csr_addr = delay_address(1);
    csr_wdata = 32'd123;
    while (reg_cycle < fall_edge + 12) begin
      @(negedge reg_clk);
      if (csr_ack !== 1'b0) acked = 1;
    end
    if (acked) miss("reset_accept", "csr_ack during the register reset");
    if (csr_rdata !== 32'd0) miss("reset_accept", $sformatf("csr_rdata %08h after the register reset", csr_rdata));
    reg_rst_n = 1;
    rise_edge = reg_cycle;
    while (reg_cycle < rise_edge + 3) begin
      @(negedge reg_clk);
      if (reg_cycle < rise_edge + 3 && csr_ack !== 1'b0) acked = 1;
    end
    if (acked) miss("reset_accept", "csr_ack before the third edge after the reset");
    accept_edge = rise_edge + 3;
    csr_addr = delay_address(2);
    csr_wdata = 32'd321;
    held_rdata = 0;
    wait_ack();
    if (ack_edge - accept_edge < 3 || ack_edge - accept_edge > 8)
      miss("reset_accept", $sformatf("csr_ack %0d cycles after the third edge after the reset", ack_edge - accept_edge));
    store(delay_address(1), 32'd123);
    check_read("reset_accept", delay_address(1));
    check_read("reset_accept", delay_address(2));
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($urandom(seed));
    clk_half_ps = 2 * int'(period_ns * 250.0);
    reg_phase_ps = 2 * int'($urandom_range(REG_HALF_PS - 1)) + 1;
    $display("seed %0d: clk %0d ps, reg_clk %0d ps", seed, 2 * clk_half_ps, 2 * REG_HALF_PS);

    // both resets, then the ID
    wait_reg(10);
    @(negedge clk) rst_n = 1;
    @(negedge reg_clk) reg_rst_n = 1;
    wait_reg(3);
    if (csr_ack !== 1'b0 || csr_rdata !== 32'd0)
      miss("reset", $sformatf("csr_ack %b, csr_rdata %08h after reset", csr_ack, csr_rdata));
    access(0, ID_ADDRESS, 32'd0);
    taps = rdata[7:0];
    if (rdata[31:8] !== ID_PREFIX || taps < 2 || taps > 4) begin
      miss("id", $sformatf("ID reads %08h", rdata));
      taps = 4;
    end
    reset_shadow();

    for (int k = 0; k < 4; k++) lane_start_stop(k);
    tap_switch();
    walking_one();
    held_fields();
    core_reset_wait();
    reset_accept();

    wait_clk(LATENCY + 4);
    if (last_nonzero >= quiet_from)
      miss("dac", $sformatf("nonzero output in cycle %0d with every lane disabled", last_nonzero));
    $display("%0d clk cycles, %0d reg_clk cycles", cycle, reg_cycle);
    if (misses == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d misses", misses);
    $finish;
  end

endmodule
