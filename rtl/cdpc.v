// Chromatic-dispersion pre-compensator for one polarization.
module cdpc #(
  parameter TAPS = 4
) (
  input         clk,
  input         rst_n,
  input         reg_clk,
  input         reg_rst_n,
  input         sc_valid,
  input  [31:0] sc_i,
  input  [31:0] sc_q,
  output        dac_valid,
  output [63:0] dac_i,
  output [63:0] dac_q,
  input         csr_req,
  input         csr_we,
  input  [5:0]  csr_addr,
  input  [31:0] csr_wdata,
  output        csr_ack,
  output [31:0] csr_rdata,
  input         scan_en,
  input         test_mode,
  input  [8:0]  scan_in,
  output [8:0]  scan_out
);

  localparam LATENCY = 18;
  localparam REGISTERS = 3 + 4 * (1 + TAPS);

  // RESETS
  wire core_reset;
  wire register_reset;
  wire handshake_reset;

  cdpc_reset_sync u_core_reset_sync (
    .clock(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  cdpc_reset_sync u_reg_reset_sync (
    .clock(reg_clk),
    .reset_n(reg_rst_n),
    .test_mode(test_mode),
    .reset(register_reset)
  );

  cdpc_reset_sync u_handshake_reset_sync (
    .clock(clk),
    .reset_n(reg_rst_n),
    .test_mode(test_mode),
    .reset(handshake_reset)
  );

  // REGISTER PORT
  wire        request;
  wire        write;
  wire [REGISTERS-1:0] select;
  wire [31:0] write_data;
  wire        core_ack;
  wire [31:0] core_data;
  wire [31:0] config_data;
  wire        config_write;

  cdpc_csr_port #(
    .TAPS(TAPS)
  ) u_csr_port (
    .clock(reg_clk),
    .reset(register_reset),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .request(request),
    .write(write),
    .select(select),
    .write_data(write_data),
    .core_ack(core_ack),
    .core_data(core_data)
  );

  cdpc_csr_core u_csr_core (
    .clock(clk),
    .reset(handshake_reset),
    .core_reset(core_reset),
    .request(request),
    .write(write),
    .config_data(config_data),
    .config_write(config_write),
    .ack(core_ack),
    .read_data(core_data)
  );

  // CONFIGURATION
  wire [3:0]           enable;
  wire [3:0]           clip_stage;
  wire [35:0]          delay;
  wire [64*TAPS-1:0]   taps;
  wire [3:0]           tap_write;

  cdpc_config #(
    .TAPS(TAPS)
  ) u_config (
    .clock(clk),
    .test_enable(scan_en),
    .reset(core_reset),
    .write_enable(config_write),
    .select(select),
    .write_data(write_data),
    .read_data(config_data),
    .clip_stage(clip_stage),
    .enable(enable),
    .delay(delay),
    .taps(taps),
    .tap_write(tap_write)
  );

  // CLOCK GATES
  wire [3:0] lane_gate_enable;
  wire       bank_gate_enable;
  wire [3:0] lane_clock;
  wire       bank_clock;

  cdpc_clock_control u_clock_control (
    .clock(clk),
    .reset(core_reset),
    .enable(enable),
    .lane_gate_enable(lane_gate_enable),
    .bank_gate_enable(bank_gate_enable)
  );

  cdpc_clock_gate u_lane_gate0 (
    .clock(clk),
    .enable(lane_gate_enable[0]),
    .test_enable(scan_en),
    .gated_clock(lane_clock[0])
  );

  cdpc_clock_gate u_lane_gate1 (
    .clock(clk),
    .enable(lane_gate_enable[1]),
    .test_enable(scan_en),
    .gated_clock(lane_clock[1])
  );

  cdpc_clock_gate u_lane_gate2 (
    .clock(clk),
    .enable(lane_gate_enable[2]),
    .test_enable(scan_en),
    .gated_clock(lane_clock[2])
  );

  cdpc_clock_gate u_lane_gate3 (
    .clock(clk),
    .enable(lane_gate_enable[3]),
    .test_enable(scan_en),
    .gated_clock(lane_clock[3])
  );

  cdpc_clock_gate u_bank_gate (
    .clock(clk),
    .enable(bank_gate_enable),
    .test_enable(scan_en),
    .gated_clock(bank_clock)
  );

  // LANES
  wire [39:0] lane_i;
  wire [39:0] lane_q;

  cdpc_lane #(
    .TAPS(TAPS)
  ) u_lane0 (
    .clock(lane_clock[0]),
    .test_enable(scan_en),
    .reset(core_reset),
    .enable(enable[0]),
    .delay(delay[8:0]),
    .taps(taps[16*TAPS-1:0]),
    .tap_write(tap_write[0]),
    .sample_valid(sc_valid),
    .sample_i(sc_i[7:0]),
    .sample_q(sc_q[7:0]),
    .out_i(lane_i[9:0]),
    .out_q(lane_q[9:0])
  );

  cdpc_lane #(
    .TAPS(TAPS)
  ) u_lane1 (
    .clock(lane_clock[1]),
    .test_enable(scan_en),
    .reset(core_reset),
    .enable(enable[1]),
    .delay(delay[17:9]),
    .taps(taps[32*TAPS-1:16*TAPS]),
    .tap_write(tap_write[1]),
    .sample_valid(sc_valid),
    .sample_i(sc_i[15:8]),
    .sample_q(sc_q[15:8]),
    .out_i(lane_i[19:10]),
    .out_q(lane_q[19:10])
  );

  cdpc_lane #(
    .TAPS(TAPS)
  ) u_lane2 (
    .clock(lane_clock[2]),
    .test_enable(scan_en),
    .reset(core_reset),
    .enable(enable[2]),
    .delay(delay[26:18]),
    .taps(taps[48*TAPS-1:32*TAPS]),
    .tap_write(tap_write[2]),
    .sample_valid(sc_valid),
    .sample_i(sc_i[23:16]),
    .sample_q(sc_q[23:16]),
    .out_i(lane_i[29:20]),
    .out_q(lane_q[29:20])
  );

  cdpc_lane #(
    .TAPS(TAPS)
  ) u_lane3 (
    .clock(lane_clock[3]),
    .test_enable(scan_en),
    .reset(core_reset),
    .enable(enable[3]),
    .delay(delay[35:27]),
    .taps(taps[64*TAPS-1:48*TAPS]),
    .tap_write(tap_write[3]),
    .sample_valid(sc_valid),
    .sample_i(sc_i[31:24]),
    .sample_q(sc_q[31:24]),
    .out_i(lane_i[39:30]),
    .out_q(lane_q[39:30])
  );

  // BANK
  cdpc_bank u_bank (
    .clock(bank_clock),
    .reset(core_reset),
    .lane_i(lane_i),
    .lane_q(lane_q),
    .clip_stage(clip_stage),
    .dac_i(dac_i),
    .dac_q(dac_q)
  );

  // OUTPUT VALID
  cdpc_valid_pipe #(
    .DEPTH(LATENCY)
  ) u_valid_pipe (
    .clock(clk),
    .reset(core_reset),
    .sample_valid(sc_valid),
    .output_valid(dac_valid)
  );

  // SCAN
  // Tied off until the flow stitches the chains to these pins.
  assign scan_out = 9'd0;

endmodule
