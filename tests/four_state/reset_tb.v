`timescale 1ns/1ps

module reset_tb;

  localparam CORE_RESET_CYCLES = 32;
  localparam REGISTER_RESET_CYCLES = 8;
  localparam CYCLES = 300;                 // clk cycles in each phase after reset
  localparam WATCHDOG = 200;               // reg_clk cycles for one register access
  localparam [7:0] ID_VERSION = `ID_VERSION; // the release's version field of the ID register

  // DEVICE UNDER TEST
  reg         clk = 0;
  reg         reg_clk = 0;
  reg         rst_n = 0;
  reg         reg_rst_n = 0;
  reg         sc_valid = 1'bx;
  reg  [31:0] sc_i = {32{1'bx}};
  reg  [31:0] sc_q = {32{1'bx}};
  wire        dac_valid;
  wire [63:0] dac_i;
  wire [63:0] dac_q;
  reg         csr_req = 0;
  reg         csr_we = 1'bx;
  reg  [5:0]  csr_addr = {6{1'bx}};
  reg  [31:0] csr_wdata = {32{1'bx}};
  wire        csr_ack;
  wire [31:0] csr_rdata;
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  // reg_clk is a little off 200 MHz and starts out of phase, so that its edges wander across clk.
  always #0.5 clk = ~clk;

  initial begin
    #1.37;
    forever #2.507 reg_clk = ~reg_clk;
  end

  // MONITORS
  // Outputs are judged in the middle of their clock's low phase, from the release of their reset on.
  reg core_checked = 0;
  reg register_checked = 0;
  reg zero_expected = 0;
  integer core_cycle = 0;
  integer register_cycle = 0;
  integer failures = 0;
  integer unknown_valid = 0;
  integer unknown_data = 0;
  integer unknown_ack = 0;
  integer unknown_rdata = 0;
  integer nonzero_data = 0;
  integer active_data = 0;

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  always @(posedge reg_clk)
    register_cycle <= register_cycle + 1;

  always @(negedge clk)
    if (core_checked) begin
      if (^dac_valid === 1'bx) begin
        if (unknown_valid == 0)
          $display("FAIL dac_valid: %b at %0.3f ns, clk cycle %0d", dac_valid, $realtime, core_cycle);
        unknown_valid = unknown_valid + 1;
      end
      if (^{dac_i, dac_q} === 1'bx) begin
        if (unknown_data == 0)
          $display("FAIL dac_data: dac_i %h dac_q %h at %0.3f ns, clk cycle %0d", dac_i, dac_q, $realtime, core_cycle);
        unknown_data = unknown_data + 1;
      end else if (zero_expected && {dac_i, dac_q} !== 128'd0) begin
        if (nonzero_data == 0)
          $display("FAIL dac_zero: dac_i %h dac_q %h with every lane disabled, at %0.3f ns", dac_i, dac_q, $realtime);
        nonzero_data = nonzero_data + 1;
      end else if ({dac_i, dac_q} !== 128'd0) begin
        active_data = active_data + 1;
      end
    end

  always @(negedge reg_clk)
    if (register_checked) begin
      if (^csr_ack === 1'bx) begin
        if (unknown_ack == 0)
          $display("FAIL csr_ack: %b at %0.3f ns, reg_clk cycle %0d", csr_ack, $realtime, register_cycle);
        unknown_ack = unknown_ack + 1;
      end
      if (^csr_rdata === 1'bx) begin
        if (unknown_rdata == 0)
          $display("FAIL csr_rdata: %h at %0.3f ns, reg_clk cycle %0d", csr_rdata, $realtime, register_cycle);
        unknown_rdata = unknown_rdata + 1;
      end
    end

  // STATE
  // The configuration registers, the tap copies and the held-word flags must be known from the release of rst_n on.
  // The held word has no reset of its own, but it follows the reset position and delay three edges later, well inside
  // the shortest core reset, and an unknown word would reach the SRAM read gate's enable in a netlist simulation.
  localparam TAPS = `TAPS;

  wire [16*TAPS-1:0] tap_copy [0:3];
  wire [3:0]         held_valid = {dut.u_lane3.u_delay_line.held_valid, dut.u_lane2.u_delay_line.held_valid,
                                   dut.u_lane1.u_delay_line.held_valid, dut.u_lane0.u_delay_line.held_valid};
  wire [6:0]         held_word [0:3];

  assign tap_copy[0] = dut.u_lane0.u_fir.tap_copy;
  assign tap_copy[1] = dut.u_lane1.u_fir.tap_copy;
  assign tap_copy[2] = dut.u_lane2.u_fir.tap_copy;
  assign tap_copy[3] = dut.u_lane3.u_fir.tap_copy;
  assign held_word[0] = dut.u_lane0.u_delay_line.held_word;
  assign held_word[1] = dut.u_lane1.u_delay_line.held_word;
  assign held_word[2] = dut.u_lane2.u_delay_line.held_word;
  assign held_word[3] = dut.u_lane3.u_delay_line.held_word;

  integer unknown_config = 0;
  integer unknown_copy = 0;
  integer unknown_held = 0;
  integer k;
  integer j;

  always @(negedge clk)
    if (core_checked) begin
      if (^dut.u_config.enable === 1'bx) begin
        if (unknown_config == 0)
          $display("FAIL config: ENABLE %b at %0.3f ns, clk cycle %0d", dut.u_config.enable, $realtime, core_cycle);
        unknown_config = unknown_config + 1;
      end
      if (^dut.u_config.clip === 1'bx) begin
        if (unknown_config == 0)
          $display("FAIL config: CLIP %b at %0.3f ns, clk cycle %0d", dut.u_config.clip, $realtime, core_cycle);
        unknown_config = unknown_config + 1;
      end
      for (k = 0; k < 4; k = k + 1) begin
        if (^dut.u_config.delay[9*k+:9] === 1'bx) begin
          if (unknown_config == 0)
            $display("FAIL config: DELAY_%0d %h at %0.3f ns, clk cycle %0d", k, dut.u_config.delay[9*k+:9], $realtime,
              core_cycle);
          unknown_config = unknown_config + 1;
        end
        for (j = 0; j < TAPS; j = j + 1)
          if (^dut.u_config.taps[16*(TAPS*k+j)+:16] === 1'bx) begin
            if (unknown_config == 0)
              $display("FAIL config: TAP_%0d_%0d %h at %0.3f ns, clk cycle %0d", k, j,
                dut.u_config.taps[16*(TAPS*k+j)+:16], $realtime, core_cycle);
            unknown_config = unknown_config + 1;
          end
        if (^tap_copy[k] === 1'bx) begin
          if (unknown_copy == 0)
            $display("FAIL tap_copy: lane %0d %h at %0.3f ns, clk cycle %0d", k, tap_copy[k], $realtime, core_cycle);
          unknown_copy = unknown_copy + 1;
        end
        if (^{held_valid[k], held_word[k]} === 1'bx) begin
          if (unknown_held == 0)
            $display("FAIL held_word: lane %0d held_valid %b held_word %h at %0.3f ns, clk cycle %0d", k, held_valid[k],
              held_word[k], $realtime, core_cycle);
          unknown_held = unknown_held + 1;
        end
      end
    end

  // STIMULUS
  // The requester holds its fields only while it requests; between accesses they are unknown.
  task access(input write, input [5:0] address, input [31:0] data, output [31:0] read_data);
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
        $display("FAIL access: no csr_ack for address %h within %0d reg_clk cycles", address, WATCHDOG);
        failures = failures + 1;
      end
      #0.1;
      read_data = csr_rdata;
      @(negedge reg_clk);
      csr_req = 0;
      csr_we = 1'bx;
      csr_addr = {6{1'bx}};
      csr_wdata = {32{1'bx}};
      repeat (8) @(posedge reg_clk);
    end
  endtask

  reg [31:0] samples;
  reg [31:0] read_data;
  reg random_samples = 0;
  integer seed = 11;

  always @(negedge clk)
    if (random_samples) begin
      samples = $random(seed);
      sc_valid = samples[0];
      sc_i = $random(seed);
      sc_q = $random(seed);
    end

  initial begin
    $display("TAPS %0d", `TAPS);

    // RESET
    // Both resets are held for their minimum lengths, with the samples unknown as long as rst_n is low.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.25 rst_n = 1;
        random_samples = 1;
        core_checked = 1;
      end
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        #1.25 reg_rst_n = 1;
        register_checked = 1;
      end
    join

    // LANES DISABLED
    zero_expected = 1;
    if (csr_rdata !== 32'd0) begin
      $display("FAIL csr_rdata: %h after the register reset, not zero", csr_rdata);
      failures = failures + 1;
    end
    repeat (CYCLES) @(posedge clk);
    access(0, 6'h00, 32'd0, read_data);
    if (read_data !== {16'h4344, ID_VERSION, 8'd`TAPS}) begin
      $display("FAIL id: read %h", read_data);
      failures = failures + 1;
    end
    zero_expected = 0;

    // ONE LANE
    access(1, 6'h08, 32'd37, read_data);
    access(1, 6'h01, 32'd1, read_data);
    repeat (CYCLES) @(posedge clk);

    // ALL LANES
    access(1, 6'h10, 32'd3, read_data);
    access(1, 6'h18, 32'd200, read_data);
    access(1, 6'h20, 32'd501, read_data);
    access(1, 6'h01, 32'd15, read_data);
    repeat (CYCLES) @(posedge clk);
    access(0, 6'h01, 32'd0, read_data);
    if (read_data !== 32'd15) begin
      $display("FAIL enable: read %h", read_data);
      failures = failures + 1;
    end

    if (active_data < CYCLES) begin
      $display("FAIL lanes: DAC samples nonzero in only %0d cycles with lanes enabled", active_data);
      failures = failures + 1;
    end
    failures = failures + unknown_valid + unknown_data + unknown_ack + unknown_rdata + nonzero_data;
    failures = failures + unknown_config + unknown_copy + unknown_held;
    $display("four-state: %0d clk cycles after reset, %0d with DAC samples; unknown dac_valid %0d, dac data %0d, csr_ack %0d, csr_rdata %0d; nonzero idle %0d",
      core_cycle - CORE_RESET_CYCLES, active_data, unknown_valid, unknown_data, unknown_ack, unknown_rdata, nonzero_data);
    $display("four-state: unknown in clk cycles, configuration %0d, tap copies %0d, held words %0d", unknown_config,
      unknown_copy, unknown_held);
    if (failures == 0)
      $display("PASS taps%0d: outputs and state known after reset", `TAPS);
    else
      $display("FAIL taps%0d: %0d failures", `TAPS, failures);
    $finish;
  end

endmodule
