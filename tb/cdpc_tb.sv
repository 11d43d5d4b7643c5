`timescale 1ns/1ps

module cdpc_tb;

  // LIMITS AND CONSTANTS
  localparam int HISTORY = 65536;          // clk cycles recorded; the watchdog ends a run before
  localparam int ACCESSES = 4096;
  localparam int LINES = 4096;
  localparam int ERROR_LIMIT = 20;
  localparam int SHOWN_MISMATCHES = 8;
  localparam int NO_SWITCH = -1;
  localparam int MAX_DELAY = 500;
  localparam int LATENCY = 18;
  localparam int DAC_LIMIT = 127;          // symmetric, so -128 never appears
  localparam int FULL_SCALE_CYCLES = 200;
  localparam int BURST_LENGTH = 16;
  localparam int BURST_TAIL = 40;          // from the end of a burst to the last code that it moves
  localparam int LOOK_BACK = 30000;        // cycles searched for the event that set a CLIP value

  localparam bit [5:0] ID_ADDRESS = 6'h00;
  localparam bit [5:0] ENABLE_ADDRESS = 6'h01;
  localparam bit [5:0] CLIP_ADDRESS = 6'h02;
  localparam bit [23:0] ID_PREFIX = 24'h4344_02;

  localparam int G [32] = '{
    -1, -4, -9, -18, -27, -33, -30, -15,
    20, 74, 148, 235, 326, 409, 473, 508,
    508, 473, 409, 326, 235, 148, 74, 20,
    -15, -30, -33, -27, -18, -9, -4, -1};

  localparam int DATA_ZERO = 0;
  localparam int DATA_RANDOM = 1;
  localparam int DATA_CORNER = 2;
  localparam int DATA_FIXED = 3;
  localparam int DATA_IMPULSE = 4;
  localparam int DATA_VECTORS = 5;
  localparam int DATA_BURST = 6;

  localparam int ACCESS_OPEN = 0;
  localparam int ACCESS_DONE = 1;
  localparam int ACCESS_ABANDONED = 2;

  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_NOP = 2;

  localparam int SWITCH_ENABLE = 0;
  localparam int SWITCH_DELAY = 1;
  localparam int SWITCH_TAP = 2;
  localparam int SWITCH_CLIP = 3;
  localparam int TELL_APART_TRIES = 8;

  localparam int RUN_NONE = -1;
  localparam int RUN_WORKLOAD = 0;
  localparam int RUN_VECTORS = 1;
  localparam int RUN_IDLE = 2;
  localparam int RUN_DELAYS = 3;
  localparam int RUN_REGISTERS = 4;
  localparam int RUN_LIVE = 5;
  localparam int RUN_CORE_RESET = 6;
  localparam int RUN_REGISTER_RESET = 7;
  localparam int RUN_RESETS = 8;
  localparam int RUN_EXTREMES = 9;
  localparam int RUN_SCAN_RESET = 10;
  localparam int RUN_CLIP = 11;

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
  logic scan_en = 0;
  logic test_mode = 0;
  logic [8:0] scan_in = 0;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  string test_name = "workload";
  int seed = 1;
  int started_run = RUN_NONE;
  bit run_finished = 0;
  real period_ns = 1.0;
  real reg_period_ns = 5.0;
  int clk_half_ps = 500;
  int reg_half_ps = 2512;
  int reg_phase_ps = 1;
  int reg_clk_cycles = 5;                  // clk cycles per reg_clk cycle, rounded

  int cycle = 0;                           // clk edges so far; cycle c begins at edge c
  int reg_cycle = 0;
  int reg_edge_clk = 0;                    // clk cycle at the latest reg_clk edge
  int errors = 0;
  int mismatches = 0;
  int taps = 3;
  event tick;
  event reg_tick;

  int data_mode = DATA_ZERO;
  int valid_percent = 100;
  int impulse_at [4] = '{-1, -1, -1, -1};
  bit [15:0] fixed_sample [4] = '{0, 0, 0, 0};
  int burst_from = 0;                      // fixed samples in these pin cycles, zero around them
  int burst_to = 0;
  int burst_first_offset = 0;              // first and last limited code of a burst, from its ends
  int burst_last_offset = 0;
  bit blind = 0;                           // outputs undefined, as during a scan shift
  bit reg_blind = 0;

  // pin and output history
  bit [15:0] x_history [4][HISTORY];       // Q in 15:8, I in 7:0, zero when sc_valid is low
  bit valid_history [HISTORY];
  bit reset_pin_history [HISTORY];
  bit test_history [HISTORY];
  bit blind_history [HISTORY];
  bit out_valid [HISTORY];
  bit [63:0] out_i [HISTORY];
  bit [63:0] out_q [HISTORY];
  bit register_pin_history [HISTORY];      // reg_rst_n per reg_clk cycle
  bit register_test_history [HISTORY];
  int reg_at_clk [HISTORY];                // reg_clk edges before each clk edge
  int clk_at_reg [HISTORY];                // clk edges before each reg_clk edge

  // configuration timeline
  bit [3:0] config_enable [HISTORY];
  bit [8:0] config_delay [4][HISTORY];
  bit [15:0] config_tap [4][4][HISTORY];
  int run_start [4][HISTORY];
  int switch_at [int];
  int config_done = 0;

  // reference
  bit [15:0] u_history [4][HISTORY];
  int z_i [4][HISTORY];
  int z_q [4][HISTORY];
  int v_i [8][HISTORY];
  int v_q [8][HISTORY];
  bit expected_valid [HISTORY];
  bit [63:0] expected_i [HISTORY];
  bit [63:0] expected_q [HISTORY];
  int rounded_code [HISTORY][16];          // branch sums rounded by 19 bits, I of samples 0 to 7 then Q
  bit limit_history [HISTORY];             // L(c)
  bit clip_history [HISTORY];              // CLIP(c)
  int check_next = 1;

  // register accesses
  int access_count = 0;
  bit access_we [ACCESSES];
  bit [5:0] access_address [ACCESSES];
  bit [31:0] access_data [ACCESSES];
  int access_kind [ACCESSES];
  int access_state [ACCESSES];
  int access_start [ACCESSES];                // clk cycle at the first reg_clk edge that saw the request
  int access_end [ACCESSES];                // clk cycle at the acknowledging edge, or the abandon bound
  int access_first_edge [ACCESSES];
  int access_ack_edge [ACCESSES];
  bit [31:0] access_rdata [ACCESSES];
  int access_switch [ACCESSES];
  bit access_final [ACCESSES];
  bit access_hold [ACCESSES];              // request stays high across the acknowledge
  bit access_waited [ACCESSES];            // acknowledged after waiting on the core reset
  int access_accept_low [ACCESSES];        // reg_clk edges that may have accepted the request
  int access_accept_high [ACCESSES];
  bit access_told_apart [ACCESSES];        // switch one cycle early and late both fail
  bit access_counted [ACCESSES];
  int pending_start = -1;
  int open_access = -1;
  bit chain_open = 0;
  int resolve_index = 0;
  int read_index = 0;
  int writes_unresolved = 0;

  // switch cycles by register kind
  int switch_told_apart [4] = '{0, 0, 0, 0};
  int switch_not_told_apart [4] = '{0, 0, 0, 0};
  int switch_without_effect [4] = '{0, 0, 0, 0};
  int switch_by_edges [4] = '{0, 0, 0, 0};  // accepting edge not known exactly
  int switch_by_window [4] = '{0, 0, 0, 0};

  // CLIP checks
  int clip_reads_exact = 0;                // read at its known switch cycle
  int clip_reads_window = 0;
  int clip_reads_one = 0;
  int clip_set_due = 0;                    // first limited code in cycle s - 2, reads 1
  int clip_set_early = 0;                  // first limited code in cycle s - 1, reads the old 0
  int clip_held = 0;                       // 1 with no limited code in cycle s - 2
  int clip_cleared = 0;                    // 0 from a clear of a set CLIP
  int clip_clear_told = 0;                 // cleared after a limited code in s - 2, which a clear one cycle early loses to
  int clip_set_wins = 0;                   // limited code in s - 1 of a clearing write
  int clip_low_writes = 0;                 // writes with bit 0 low to a set CLIP
  int clip_core_reset = 0;                 // 0 after rst_n cleared a set CLIP
  int clip_limit_before_reset = 0;         // limited code in the cycle before R
  int clip_both_resets = 0;
  int clip_register_reset = 0;             // 1 kept through reg_rst_n
  int clip_set_in_register_reset = 0;      // set while the register port was in reset
  int clip_after_reset = 0;                // access in the first cycle after R
  int unused_reads = 0;                    // addresses 0x03 to 0x07
  int id_reads = 0;
  int register_resets = 0;
  int register_reset_from [64];            // clk cycles of each reg_rst_n pulse
  int register_reset_to [64];

  // register port monitor
  bit [31:0] held_rdata = 0;
  bit ack_before = 0;
  int last_ack_edge = -100;
  int previous_done = -1;
  int port_release_edge = -100;
  int register_fall_clk = 0;
  bit core_reset_now = 1;
  int last_core_reset_cycle = 0;
  int core_reset_end_edge = -100;

  // model vectors
  int vector_count = 0;
  int vector_base = -1;
  bit vector_valid [LINES];
  bit [31:0] vector_sc_i [LINES];
  bit [31:0] vector_sc_q [LINES];
  bit vector_dac_valid [LINES];
  bit [63:0] vector_dac_i [LINES];
  bit [63:0] vector_dac_q [LINES];
  bit vector_limit [LINES];
  int vector_write_count = 0;
  bit vector_flag_known [HISTORY];         // vector line played in this cycle, with its clamp flag
  bit vector_flag [HISTORY];
  int vector_lines_played = 0;
  int vector_flags_checked = 0;
  int vector_flags_limited = 0;
  bit [5:0] vector_write_address [64];
  bit [31:0] vector_write_data [64];

  // REPORTING
  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d (reg %0d, %0t): %s", cycle, reg_cycle, $realtime, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: error limit reached in test %s", test_name);
      $finish;
    end
  endtask

  function automatic int maximum(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int minimum(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  // ARITHMETIC
  function automatic int round_bits(input longint value, input int bits);
    longint bias;
    bias = (64'sd1 <<< (bits - 1)) - ((value < 0) ? 64'sd1 : 64'sd0);
    return int'((value + bias) >>> bits);
  endfunction

  function automatic int saturate(input int value, input int width);
    int top;
    top = (1 << (width - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic bit [7:0] dac_code(input longint y);
    int rounded;
    rounded = round_bits(y, 19);
    if (rounded > DAC_LIMIT) return 8'(DAC_LIMIT);
    if (rounded < -DAC_LIMIT) return 8'(-DAC_LIMIT);
    return 8'(rounded);
  endfunction

  function automatic int low_byte(input bit [15:0] word);
    return int'($signed(word[7:0]));
  endfunction

  function automatic int high_byte(input bit [15:0] word);
    return int'($signed(word[15:8]));
  endfunction

  function automatic bit [15:0] sample_word(input int i, input int q);
    bit [7:0] i_byte;
    bit [7:0] q_byte;
    i_byte = i[7:0];
    q_byte = q[7:0];
    return {q_byte, i_byte};
  endfunction

  // REGISTER MAP
  function automatic int delay_address(input int lane);
    return 8 + 8 * lane;
  endfunction

  function automatic int tap_address(input int lane, input int j);
    return 9 + 8 * lane + j;
  endfunction

  function automatic bit writable(input bit [5:0] address);
    int offset;
    if (address == ENABLE_ADDRESS || address == CLIP_ADDRESS) return 1;
    if (address < 8 || address >= 40) return 0;
    offset = int'(address[2:0]);
    return offset <= taps;
  endfunction

  function automatic bit [31:0] register_value(input bit [5:0] address, input int t);
    int lane;
    int offset;
    if (address == ID_ADDRESS) return {ID_PREFIX, 8'(taps)};
    if (address == ENABLE_ADDRESS) return {28'd0, config_enable[t]};
    if (address == CLIP_ADDRESS) return {31'd0, clip_history[t]};
    if (address < 8 || address >= 40) return 0;
    lane = int'(address[5:3]) - 1;
    offset = int'(address[2:0]);
    if (offset == 0) return {23'd0, config_delay[lane][t]};
    if (offset <= taps) return {16'd0, config_tap[lane][offset - 1][t]};
    return 0;
  endfunction

  // CONFIGURATION TIMELINE
  // In test_mode the synchronizers are bypassed and each reset pin acts in its own cycle.
  function automatic bit core_reset(input int t);
    if (t < 2) return 1;
    if (test_history[t]) return !reset_pin_history[t];
    return !reset_pin_history[t - 2];
  endfunction

  function automatic bit port_reset(input int r);
    if (r < 2) return 1;
    if (register_test_history[r]) return !register_pin_history[r];
    return !register_pin_history[r - 2];
  endfunction

  task automatic reset_configuration(input int t);
    config_enable[t] = 0;
    for (int k = 0; k < 4; k++) begin
      config_delay[k][t] = 0;
      for (int j = 0; j < 4; j++)
        config_tap[k][j][t] = (j == 0) ? 16'h007F : 16'h0000;
    end
  endtask

  task automatic apply_write(input int t, input bit [5:0] address, input bit [31:0] data);
    int lane;
    int offset;
    if (address == ENABLE_ADDRESS) begin
      config_enable[t] = data[3:0];
    end else if (address >= 8 && address < 40) begin
      lane = int'(address[5:3]) - 1;
      offset = int'(address[2:0]);
      if (offset == 0)
        config_delay[lane][t] = (data > MAX_DELAY) ? 9'(MAX_DELAY) : data[8:0];
      else if (offset <= taps)
        config_tap[lane][offset - 1][t] = data[15:0];
    end
  endtask

  task automatic commit_configuration(input int t);
    if (core_reset(t - 1)) begin
      reset_configuration(t);
    end else begin
      config_enable[t] = config_enable[t - 1];
      for (int k = 0; k < 4; k++) begin
        config_delay[k][t] = config_delay[k][t - 1];
        for (int j = 0; j < 4; j++)
          config_tap[k][j][t] = config_tap[k][j][t - 1];
      end
      if (switch_at.exists(t))
        apply_write(t, access_address[switch_at[t]], access_data[switch_at[t]]);
    end
    for (int k = 0; k < 4; k++) begin
      if (config_enable[t][k] && !core_reset(t))
        run_start[k][t] = (config_enable[t - 1][k] && !core_reset(t - 1)) ? run_start[k][t - 1] : t;
      else
        run_start[k][t] = HISTORY;
    end
  endtask

  function automatic bit outside_codes(input int rounded);
    return rounded > DAC_LIMIT || rounded < -DAC_LIMIT;
  endfunction

  function automatic bit clears_clip(input int t);
    int index;
    if (!switch_at.exists(t)) return 0;
    index = switch_at[t];
    return access_address[index] == CLIP_ADDRESS && access_data[index][0];
  endfunction

  // REFERENCE EQUATIONS
  function automatic void idft(input int lane_i [4], input int lane_q [4], output int idft_i [8], output int idft_q [8]);
    int a_i, a_q, b_i, b_q, c_i, c_q, d_i, d_q;
    a_i = lane_i[1] + lane_i[2];
    a_q = lane_q[1] + lane_q[2];
    b_i = lane_i[2] - lane_i[1];
    b_q = lane_q[2] - lane_q[1];
    c_i = lane_i[0] + lane_i[3];
    c_q = lane_q[0] + lane_q[3];
    d_i = lane_i[3] - lane_i[0];
    d_q = lane_q[3] - lane_q[0];
    idft_i[0] = 512 * (c_i + a_i);
    idft_q[0] = 512 * (c_q + a_q);
    idft_i[1] = -512 * d_q + 362 * (a_i - b_q);
    idft_q[1] = 512 * d_i + 362 * (a_q + b_i);
    idft_i[2] = 512 * (-c_i - b_q);
    idft_q[2] = 512 * (-c_q + b_i);
    idft_i[3] = 512 * d_q + 362 * (-a_i - b_q);
    idft_q[3] = -512 * d_i + 362 * (-a_q + b_i);
    idft_i[4] = 512 * (c_i - a_i);
    idft_q[4] = 512 * (c_q - a_q);
    idft_i[5] = -512 * d_q - 362 * (a_i - b_q);
    idft_q[5] = 512 * d_i - 362 * (a_q + b_i);
    idft_i[6] = 512 * (-c_i + b_q);
    idft_q[6] = 512 * (-c_q - b_i);
    idft_i[7] = 512 * d_q + 362 * (a_i + b_q);
    idft_q[7] = -512 * d_i + 362 * (a_q - b_i);
  endfunction

  task automatic reference_cycle(input int t);
    bit active;
    bit [15:0] u;
    int source;
    longint sum_i;
    longint sum_q;
    int h_i;
    int h_q;
    int s_i;
    int s_q;
    int lane_i [4];
    int lane_q [4];
    int idft_i [8];
    int idft_q [8];
    longint y_i;
    longint y_q;
    bit [63:0] word_i;
    bit [63:0] word_q;
    bit valid;
    bit limited;

    // lanes
    for (int k = 0; k < 4; k++) begin
      active = (t >= 16) && config_enable[t - 1][k] && !core_reset(t - 1);
      u = 0;
      if (active) begin
        source = t - 7 - int'(config_delay[k][t - 4]);
        if (source >= run_start[k][t - 1])
          u = x_history[k][source];
      end
      u_history[k][t] = u;
      z_i[k][t] = 0;
      z_q[k][t] = 0;
      if (active) begin
        sum_i = 0;
        sum_q = 0;
        for (int j = 0; j < taps; j++) begin
          h_i = low_byte(config_tap[k][j][t - 3]);
          h_q = high_byte(config_tap[k][j][t - 3]);
          s_i = low_byte(u_history[k][t - 4 - j]);
          s_q = high_byte(u_history[k][t - 4 - j]);
          sum_i += longint'(h_i * s_i - h_q * s_q);
          sum_q += longint'(h_i * s_q + h_q * s_i);
        end
        z_i[k][t] = saturate(round_bits(sum_i, 8), 10);
        z_q[k][t] = saturate(round_bits(sum_q, 8), 10);
      end
    end

    // IDFT
    for (int k = 0; k < 4; k++) begin
      lane_i[k] = (t >= 3) ? z_i[k][t - 3] : 0;
      lane_q[k] = (t >= 3) ? z_q[k][t - 3] : 0;
    end
    idft(lane_i, lane_q, idft_i, idft_q);
    for (int p = 0; p < 8; p++) begin
      v_i[p][t] = idft_i[p];
      v_q[p][t] = idft_q[p];
    end

    // polyphase branches and clamp status
    word_i = 0;
    word_q = 0;
    limited = 0;
    for (int p = 0; p < 8; p++) begin
      y_i = 0;
      y_q = 0;
      for (int m = 0; m < 4; m++) begin
        if (t - 4 - m >= 0) begin
          y_i += longint'(G[p + 8 * m]) * longint'(v_i[p][t - 4 - m]);
          y_q += longint'(G[p + 8 * m]) * longint'(v_q[p][t - 4 - m]);
        end
      end
      rounded_code[t][p] = round_bits(y_i, 19);
      rounded_code[t][8 + p] = round_bits(y_q, 19);
      limited |= outside_codes(rounded_code[t][p]) || outside_codes(rounded_code[t][8 + p]);
      word_i[8 * p +: 8] = dac_code(y_i);
      word_q[8 * p +: 8] = dac_code(y_q);
    end
    if (core_reset(t - 1)) begin
      word_i = 0;
      word_q = 0;
    end
    expected_i[t] = word_i;
    expected_q[t] = word_q;
    limit_history[t] = limited;
    if (core_reset(t - 1)) clip_history[t] = 0;
    else if (limit_history[t - 1]) clip_history[t] = 1;
    else if (clears_clip(t)) clip_history[t] = 0;
    else clip_history[t] = clip_history[t - 1];

    // dac_valid
    valid = (t >= LATENCY) && valid_history[t - LATENCY];
    for (int c = t - LATENCY; c < t; c++)
      if (core_reset(c)) valid = 0;
    expected_valid[t] = valid;
  endtask

  function automatic bit judged(input int t);
    return t >= 3 && !blind_history[t];
  endfunction

  function automatic bit outputs_match(input int t);
    return out_valid[t] == expected_valid[t] && out_i[t] == expected_i[t] && out_q[t] == expected_q[t];
  endfunction

  task automatic report_mismatch(input int t);
    mismatches++;
    if (mismatches <= SHOWN_MISMATCHES) begin
      $display("  cycle %0d: dac_valid %0d expected %0d", t, out_valid[t], expected_valid[t]);
      $display("  cycle %0d: dac_i %016h expected %016h", t, out_i[t], expected_i[t]);
      $display("  cycle %0d: dac_q %016h expected %016h", t, out_q[t], expected_q[t]);
    end
    fail($sformatf("outputs of cycle %0d differ from the reference", t));
  endtask

  // CANDIDATE SWITCH CYCLES
  task automatic set_switch(input int index, input int s);
    if (access_switch[index] != NO_SWITCH && switch_at.exists(access_switch[index]))
      switch_at.delete(access_switch[index]);
    access_switch[index] = s;
    if (s != NO_SWITCH)
      switch_at[s] = index;
  endtask

  // Switch cycle of an access accepted at a known reg_clk edge that did not wait on the core reset, else NO_SWITCH.
  function automatic int known_switch(input int index);
    int s;
    if (access_state[index] != ACCESS_DONE || access_waited[index]) return NO_SWITCH;
    if (access_accept_low[index] != access_accept_high[index]) return NO_SWITCH;
    s = clk_at_reg[access_accept_low[index]] + 3;
    if (core_reset(s - 1) || s >= access_end[index]) return NO_SWITCH;
    return s;
  endfunction

  // CLIP changes without a write, so a read of it is held to the cycle before its switch where that is known.
  // A read that waited on the core reset runs after it and sees none of the cycles before.
  function automatic int first_read_cycle(input int index);
    int first;
    first = access_start[index];
    if (access_address[index] == CLIP_ADDRESS && access_waited[index])
      for (int c = access_start[index]; c < access_end[index]; c++)
        if (c >= 0 && core_reset(c)) first = c + 1;
    return first;
  endfunction

  function automatic bit read_matches(input int index);
    int s;
    if (access_address[index] == CLIP_ADDRESS) begin
      s = known_switch(index);
      if (s != NO_SWITCH) return register_value(CLIP_ADDRESS, s - 1) == access_rdata[index];
    end
    for (int c = first_read_cycle(index); c < access_end[index]; c++)
      if (c >= 0 && !core_reset(c) && register_value(access_address[index], c) == access_rdata[index])
        return 1;
    return 0;
  endfunction

  function automatic bit [31:0] read_expected(input int index);
    int s;
    s = (access_address[index] == CLIP_ADDRESS) ? known_switch(index) : NO_SWITCH;
    return register_value(access_address[index], (s != NO_SWITCH) ? s - 1 : access_end[index] - 1);
  endfunction

  function automatic int next_write(input int index);
    for (int j = index + 1; j < access_count; j++)
      if (access_kind[j] == KIND_WRITE) return j;
    return -1;
  endfunction

  function automatic int settle(input int index);
    int longest;
    longest = 0;
    if (access_address[index] == ENABLE_ADDRESS)
      for (int k = 0; k < 4; k++)
        longest = maximum(longest, int'(config_delay[k][config_done]));
    return 40 + longest;
  endfunction

  // Returns the first cycle that the candidate fails to explain, or -1.
  task automatic try_candidate(input int index, input int limit, output int failed);
    int first;
    int following;
    first = access_start[index] + 1;
    failed = -1;
    for (int t = config_done + 1; t <= limit; t++)
      commit_configuration(t);
    for (int t = check_next; t <= limit; t++) begin
      reference_cycle(t);
      if (t >= first && judged(t) && !outputs_match(t)) begin
        failed = t;
        return;
      end
    end
    following = next_write(index);
    for (int j = index + 1; j < access_count && (following < 0 || j < following); j++)
      if (access_kind[j] == KIND_READ && access_state[j] == ACCESS_DONE && access_end[j] - 1 <= limit)
        if (!read_matches(j)) begin
          failed = access_end[j];
          return;
        end
  endtask

  function automatic bit resolution_ready(input int index, input bit final_pass, output int limit);
    int following;
    int readback;
    limit = 0;
    if (access_state[index] == ACCESS_OPEN || access_start[index] < 0) return 0;
    following = next_write(index);
    readback = -1;
    for (int j = index + 1; j < access_count && (following < 0 || j < following); j++)
      if (readback < 0 && access_kind[j] == KIND_READ && access_address[j] == access_address[index]
          && access_state[j] == ACCESS_DONE)
        readback = j;
    limit = access_end[index] + settle(index);
    if (access_state[index] == ACCESS_ABANDONED) begin
      if (readback < 0 && !final_pass) return 0;
      if (readback >= 0) limit = maximum(limit, access_end[readback] + 2);
    end
    if (following >= 0) begin
      if (access_start[following] < 0 && !final_pass) return 0;
      if (access_start[following] >= 0) limit = minimum(limit, access_start[following] + 1);
    end
    if (cycle < limit && !final_pass) return 0;
    limit = minimum(limit, cycle - 1);
    return 1;
  endfunction

  function automatic int switch_kind(input bit [5:0] address);
    if (address == ENABLE_ADDRESS) return SWITCH_ENABLE;
    if (address == CLIP_ADDRESS) return SWITCH_CLIP;
    return (address[2:0] == 0) ? SWITCH_DELAY : SWITCH_TAP;
  endfunction

  function automatic string register_name(input bit [5:0] address);
    int lane;
    lane = int'(address[5:3]) - 1;
    case (switch_kind(address))
      SWITCH_ENABLE: return "ENABLE";
      SWITCH_DELAY: return $sformatf("DELAY_%0d", lane);
      SWITCH_CLIP: return "CLIP";
      default: return $sformatf("TAP_%0d_%0d", lane, int'(address[2:0]) - 1);
    endcase
  endfunction

  // The core executes an access at the third clk edge after the accepting reg_clk edge, through the two-flop
  // request synchronizer. The bench reads the taps of cycle c - 3, so a TAP write lands one cycle later here.
  function automatic int accepted_switch(input int index, input int edge_number);
    int s;
    s = clk_at_reg[edge_number] + 3;
    if (core_reset(s - 1)) return NO_SWITCH;
    return (switch_kind(access_address[index]) == SWITCH_TAP) ? s + 1 : s;
  endfunction

  // Valid right after a try at s: the write changes a running lane, with no core reset from s - 2 to limit.
  function automatic bit switch_visible(input int index, input int s, input int limit);
    int lane;
    int offset;
    for (int t = s - 2; t <= limit; t++)
      if (core_reset(t)) return 0;
    if (access_address[index] == CLIP_ADDRESS) return 0;
    if (access_address[index] == ENABLE_ADDRESS) return config_enable[s] != config_enable[s - 1];
    lane = int'(access_address[index][5:3]) - 1;
    offset = int'(access_address[index][2:0]);
    if (!config_enable[s - 1][lane] || !config_enable[s][lane]) return 0;
    if (offset == 0) return config_delay[lane][s] != config_delay[lane][s - 1];
    return config_tap[lane][offset - 1][s] != config_tap[lane][offset - 1][s - 1];
  endfunction

  task automatic search_window(input int index, input int limit, output bit found, output int count,
                               output int best_switch, output int best_failed);
    int failed;
    best_switch = NO_SWITCH;
    best_failed = -1;
    found = 0;
    count = 0;
    for (int s = access_start[index] + 1; s <= access_end[index] + 1 && !found; s++) begin

      // the last value stands for no switch, allowed only for an abandoned write
      if (s > access_end[index] && access_state[index] != ACCESS_ABANDONED) break;
      if (s <= access_end[index] && core_reset(s - 1)) continue;
      count++;
      set_switch(index, (s > access_end[index]) ? NO_SWITCH : s);
      try_candidate(index, limit, failed);
      if (failed < 0) found = 1;
      else if (failed > best_failed) begin
        best_failed = failed;
        best_switch = access_switch[index];
      end
    end
    if (!found) set_switch(index, best_switch);
  endtask

  // A switch one cycle early and one cycle late must both fail, or the outputs did not pin it down.
  task automatic tell_apart(input int index, input int s, input int limit);
    int kind;
    int early;
    int late;
    kind = switch_kind(access_address[index]);
    if (!switch_visible(index, s, limit)) begin
      switch_without_effect[kind]++;
      return;
    end
    set_switch(index, s - 1);
    try_candidate(index, limit, early);
    set_switch(index, s + 1);
    try_candidate(index, limit, late);
    set_switch(index, s);
    access_told_apart[index] = early >= 0 && late >= 0;
    if (access_told_apart[index]) switch_told_apart[kind]++;
    else switch_not_told_apart[kind]++;
  endtask

  task automatic resolve_write(input int index, input int limit);
    int failed;
    int best_switch;
    int best_failed;
    int count;
    int kind;
    int s;
    int due_first;
    int due_last;
    bit found;
    kind = switch_kind(access_address[index]);
    found = 0;
    count = 0;
    due_first = NO_SWITCH;
    due_last = NO_SWITCH;

    // switch cycles of the reg_clk edges that may have accepted the request
    if (access_state[index] == ACCESS_DONE && !access_waited[index])
      for (int a = access_accept_low[index]; a <= access_accept_high[index] && !found; a++) begin
        s = accepted_switch(index, a);
        if (s == NO_SWITCH) continue;
        if (due_first == NO_SWITCH) due_first = s;
        due_last = s;
        count++;
        set_switch(index, s);
        try_candidate(index, limit, failed);
        if (failed < 0) found = 1;
      end

    if (count > 0) begin
      if (!found) begin
        search_window(index, limit, found, count, best_switch, best_failed);
        fail($sformatf("%s <= %08h: the switch due in cycle %0d..%0d (accepting reg_clk edge %0d..%0d) does not explain the outputs and reads; %s",
          register_name(access_address[index]), access_data[index], due_first, due_last, access_accept_low[index],
          access_accept_high[index], found ? $sformatf("cycle %0d does", access_switch[index])
          : $sformatf("nor does any cycle in %0d..%0d", access_start[index] + 1, access_end[index])));
      end else if (access_accept_low[index] == access_accept_high[index]) begin
        tell_apart(index, access_switch[index], limit);
      end else begin
        switch_by_edges[kind]++;
      end
    end else begin
      search_window(index, limit, found, count, best_switch, best_failed);
      switch_by_window[kind]++;
      if (!found)
        fail($sformatf("write %02h <= %08h: none of %0d switch cycles in %0d..%0d explains the outputs and reads (best %0d fails at %0d)",
          access_address[index], access_data[index], count, access_start[index] + 1, access_end[index], best_switch, best_failed));
    end
    if (kind == SWITCH_CLIP && found) begin
      s = known_switch(index);
      if (access_waited[index] || (s != NO_SWITCH && access_switch[index] == s && core_reset(s - 2)))
        clip_after_reset++;
    end
    access_final[index] = 1;
    writes_unresolved--;
  endtask

  // CLIP CHECK COUNTS
  function automatic bit in_register_reset(input int t);
    for (int n = 0; n < register_resets; n++)
      if (t >= register_reset_from[n] && t <= register_reset_to[n]) return 1;
    return 0;
  endfunction

  function automatic bit register_reset_between(input int from, input int to);
    for (int n = 0; n < register_resets; n++)
      if (register_reset_from[n] > from && register_reset_to[n] < to) return 1;
    return 0;
  endfunction

  function automatic bit register_reset_overlaps(input int from, input int to);
    for (int n = 0; n < register_resets; n++)
      if (register_reset_from[n] <= to && register_reset_to[n] >= from) return 1;
    return 0;
  endfunction

  // Counts what a checked CLIP read showed, from the event that gave CLIP its value in the cycle that the read sees.
  task automatic count_read(input int index);
    int s;
    int t;
    int rise;
    int first;
    if (access_address[index] == ID_ADDRESS) id_reads++;
    if (access_address[index] >= 3 && access_address[index] <= 7) unused_reads++;
    if (access_address[index] != CLIP_ADDRESS) return;
    clip_reads_one += access_rdata[index][0];
    s = known_switch(index);
    if (s != NO_SWITCH) begin
      clip_reads_exact++;
      if (limit_history[s - 1] && !clip_history[s - 1]) clip_set_early++;
    end else begin
      clip_reads_window++;
      if (!access_waited[index] || first_read_cycle(index) == access_start[index]) return;
      clip_after_reset++;
      s = first_read_cycle(index) + 1;
    end

    t = s - 1;
    while (t > 2 && t > s - LOOK_BACK && !core_reset(t - 1) && !limit_history[t - 1] && !clears_clip(t)) t--;
    if (core_reset(t - 1)) begin
      first = t - 1;
      while (first > 1 && core_reset(first - 1)) first--;
      if (known_switch(index) != NO_SWITCH && t == s - 1) clip_after_reset++;
      if (clip_history[first]) clip_core_reset++;
      if (limit_history[first - 1]) clip_limit_before_reset++;
      if (register_reset_overlaps(first, t)) clip_both_resets++;
    end else if (limit_history[t - 1]) begin
      if (t == s - 1 && !clip_history[s - 2]) clip_set_due++;
      if (t < s - 1) clip_held++;
      if (clears_clip(t)) clip_set_wins++;
      rise = t;
      while (rise > 2 && rise > s - LOOK_BACK && clip_history[rise - 1]) rise--;
      if (in_register_reset(rise - 1)) clip_set_in_register_reset++;
      if (register_reset_between(rise, s - 1)) clip_register_reset++;
      for (int j = 0; j < index; j++)
        if (!access_counted[j] && access_we[j] && access_address[j] == CLIP_ADDRESS && !access_data[j][0]
            && known_switch(j) > t && known_switch(j) < s) begin
          access_counted[j] = 1;
          clip_low_writes++;
        end
    end else if (clears_clip(t) && clip_history[t - 1]) begin
      clip_cleared++;
      if (limit_history[t - 2]) clip_clear_told++;
    end
  endtask

  // CHECKER
  task automatic check_step(input bit final_pass);
    int limit;
    int j;

    // resolve the oldest open write
    while (resolve_index < access_count && (access_kind[resolve_index] != KIND_WRITE || access_final[resolve_index]))
      resolve_index++;
    if (resolve_index < access_count && resolution_ready(resolve_index, final_pass, limit)) begin
      resolve_write(resolve_index, limit);
      resolve_index++;
      while (resolve_index < access_count && (access_kind[resolve_index] != KIND_WRITE || access_final[resolve_index]))
        resolve_index++;
    end

    // commit configuration
    limit = cycle - 1;
    if (resolve_index < access_count && access_start[resolve_index] >= 0)
      limit = minimum(limit, access_start[resolve_index]);
    while (config_done < limit) begin
      config_done++;
      commit_configuration(config_done);
    end

    // outputs
    while (check_next <= config_done + 1 && check_next <= cycle) begin
      reference_cycle(check_next);
      if (judged(check_next) && !outputs_match(check_next))
        report_mismatch(check_next);
      if (vector_flag_known[check_next]) begin
        vector_flags_checked++;
        vector_flags_limited += limit_history[check_next];
        if (vector_flag[check_next] != limit_history[check_next])
          fail($sformatf("clamp flag %0d of the vector line in cycle %0d, the equations give L = %0d",
            vector_flag[check_next], check_next, limit_history[check_next]));
      end
      check_next++;
    end

    // reads
    while (read_index < access_count) begin
      j = read_index;
      if (access_kind[j] != KIND_READ) begin
        if (access_kind[j] == KIND_WRITE && !access_final[j]) break;
        read_index++;
        continue;
      end
      if (access_state[j] == ACCESS_OPEN) break;
      if (access_state[j] == ACCESS_DONE) begin
        if (config_done < access_end[j] - 1) break;
        if (!read_matches(j))
          fail($sformatf("read %02h returned %08h, expected %08h (configuration in cycles %0d..%0d%s)",
            access_address[j], access_rdata[j], read_expected(j), access_start[j], access_end[j] - 1,
            (access_address[j] == CLIP_ADDRESS && known_switch(j) != NO_SWITCH)
            ? $sformatf(", switch cycle %0d", known_switch(j)) : ""));
        count_read(j);
      end
      access_final[j] = 1;
      read_index++;
    end
  endtask

  // CLK DOMAIN
  always @(posedge clk) begin
    cycle = cycle + 1;
    for (int k = 0; k < 4; k++)
      x_history[k][cycle - 1] = sc_valid ? {sc_q[8 * k +: 8], sc_i[8 * k +: 8]} : 16'h0000;
    valid_history[cycle - 1] = sc_valid;
    reset_pin_history[cycle - 1] = rst_n;
    test_history[cycle - 1] = test_mode;
    reg_at_clk[cycle] = reg_cycle;
    if (core_reset(cycle - 1)) begin
      core_reset_now = 1;
      last_core_reset_cycle = cycle - 1;
    end else if (core_reset_now) begin
      core_reset_now = 0;
      core_reset_end_edge = reg_at_clk[cycle - 1];
    end
  end

  task automatic drive_inputs();
    bit valid;
    bit [15:0] sample;
    int line;
    valid = $urandom_range(99) < valid_percent;
    if (data_mode == DATA_VECTORS && vector_base >= 0 && cycle - vector_base < vector_count) begin
      line = cycle - vector_base;
      sc_valid = vector_valid[line];
      sc_i = vector_sc_i[line];
      sc_q = vector_sc_q[line];
    end else begin
      for (int k = 0; k < 4; k++) begin
        case (data_mode)
          DATA_ZERO: sample = 0;
          DATA_RANDOM: sample = 16'($urandom);
          DATA_CORNER: sample = sample_word($urandom_range(1) ? 127 : -128, $urandom_range(1) ? 127 : -128);
          DATA_FIXED: sample = fixed_sample[k];
          DATA_IMPULSE: sample = (cycle == impulse_at[k]) ? sample_word(127, 0) : 16'h0000;
          DATA_BURST: sample = (cycle >= burst_from && cycle < burst_to) ? fixed_sample[k] : 16'h0000;
          default: sample = 0;
        endcase

        // garbage while sc_valid is low
        if (!valid) sample = 16'($urandom);
        sc_i[8 * k +: 8] = sample[7:0];
        sc_q[8 * k +: 8] = sample[15:8];
      end
      sc_valid = valid;
    end
    if (test_mode && scan_en) scan_in[7:0] = 8'($urandom);
  endtask

  task automatic check_vector_line();
    int line;
    line = cycle - vector_base;
    if (vector_base < 0 || line < 0 || line >= vector_count) return;
    vector_flag_known[cycle] = 1;
    vector_flag[cycle] = vector_limit[line];
    vector_lines_played++;
    if (dac_valid !== vector_dac_valid[line] || dac_i !== vector_dac_i[line] || dac_q !== vector_dac_q[line]) begin
      mismatches++;
      if (mismatches <= SHOWN_MISMATCHES) begin
        $display("  line %0d: dac_valid %0d dac_i %016h dac_q %016h", line, dac_valid, dac_i, dac_q);
        $display("  line %0d: expected  %0d dac_i %016h dac_q %016h", line, vector_dac_valid[line],
          vector_dac_i[line], vector_dac_q[line]);
      end
      fail($sformatf("model vector line %0d differs", line));
    end
  endtask

  // Checked apart from the reference, so that a -128 fails on every run that shows one
  task automatic check_code_range();
    if (!judged(cycle)) return;
    for (int p = 0; p < 8; p++) begin
      if (dac_i[8 * p +: 8] === 8'h80)
        fail($sformatf("dac_i sample %0d is 8'h80 (-128); every DAC code must lie in -127 to +127", p));
      if (dac_q[8 * p +: 8] === 8'h80)
        fail($sformatf("dac_q sample %0d is 8'h80 (-128); every DAC code must lie in -127 to +127", p));
    end
  endtask

  always @(negedge clk) begin
    if (cycle > 0) begin
      if (cycle >= HISTORY - 2) begin
        $display("BENCH FAIL: watchdog at cycle %0d in test %s", cycle, test_name);
        $finish;
      end
      out_valid[cycle] = dac_valid;
      out_i[cycle] = dac_i;
      out_q[cycle] = dac_q;
      blind_history[cycle] = blind;
      check_code_range();
      if (data_mode == DATA_VECTORS) check_vector_line();
      drive_inputs();
      check_step(0);
      -> tick;
    end
  end

  // REG_CLK DOMAIN
  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    reg_edge_clk = cycle;
    clk_at_reg[reg_cycle] = cycle;
    register_pin_history[reg_cycle - 1] = reg_rst_n;
    register_test_history[reg_cycle - 1] = test_mode;
    if (pending_start >= 0 && csr_req) begin
      access_start[pending_start] = cycle;
      access_first_edge[pending_start] = reg_cycle;
      pending_start = -1;
    end
  end

  task automatic abandon(input int index);
    access_state[index] = ACCESS_ABANDONED;
    access_end[index] = register_fall_clk + 3;
    open_access = -1;
  endtask

  task automatic check_ack_timing(input int index, input int r);
    int low;
    int high;
    int earliest;
    int latest;
    int wait_end;
    bit overlapped;
    bit must_wait;
    bit in_normal;
    bit in_wait;

    // accepting edge, from the previous access and the port's reset
    low = access_first_edge[index];
    high = low;
    if (previous_done >= 0) begin
      low = maximum(low, last_ack_edge + 2);
      high = maximum(high, last_ack_edge + 5);
      if (!access_waited[previous_done]) begin
        low = maximum(low, access_accept_low[previous_done] + 7);
        high = maximum(access_first_edge[index], minimum(high, access_accept_high[previous_done] + 11));
      end
    end
    low = maximum(low, port_release_edge);
    high = maximum(maximum(high, port_release_edge), low);
    earliest = low + 3;
    latest = high + 8;
    in_normal = r >= earliest && r <= latest;

    // an access that reaches the core in reset waits for its end
    overlapped = last_core_reset_cycle >= access_start[index] && !core_reset_now;
    must_wait = overlapped && core_reset(access_start[index] + 3);
    wait_end = core_reset_end_edge;
    in_wait = overlapped && r >= wait_end + 3 && r <= wait_end + 5;
    if (must_wait ? !in_wait : !(in_normal || in_wait))
      fail($sformatf("csr_ack in reg cycle %0d, outside %0d..%0d for the request first seen at edge %0d%s",
        r, earliest, latest, access_first_edge[index],
        overlapped ? $sformatf(" or %0d..%0d after the core reset", wait_end + 3, wait_end + 5) : ""));
    access_waited[index] = in_wait && (must_wait || !in_normal);
    access_accept_low[index] = access_waited[index] ? low : maximum(low, r - 8);
    access_accept_high[index] = access_waited[index] ? high : minimum(high, r - 3);
  endtask

  task automatic complete_access(input int r);
    check_ack_timing(open_access, r);
    access_rdata[open_access] = csr_rdata;
    access_end[open_access] = reg_edge_clk;
    access_ack_edge[open_access] = r;
    access_state[open_access] = ACCESS_DONE;
    if (access_we[open_access] && csr_rdata != 0)
      fail($sformatf("csr_rdata %08h on a write acknowledge", csr_rdata));
    if (!access_hold[open_access]) csr_req = 0;
    previous_done = open_access;
    open_access = -1;
  endtask

  task automatic csr_monitor();
    int r;
    bit cleared;
    r = reg_cycle;
    cleared = port_reset(r - 1);
    if (r < 3 || reg_blind) begin
      ack_before = csr_ack;
      return;
    end

    // from the third reg_clk edge after reg_rst_n falls an access is abandoned
    if (cleared) begin
      if (open_access >= 0 && access_first_edge[open_access] >= 0)
        abandon(open_access);
      if (csr_ack) fail("csr_ack high while the register port is in reset");
      if (csr_rdata != 0) fail($sformatf("csr_rdata %08h while the register port is in reset", csr_rdata));
      held_rdata = 0;
      last_ack_edge = -100;
      previous_done = -1;
      port_release_edge = r + 1;
    end else if (csr_ack) begin
      if (open_access < 0 || access_state[open_access] != ACCESS_OPEN || access_first_edge[open_access] < 0)
        fail("csr_ack without an outstanding access");
      else if (ack_before)
        fail("csr_ack high for more than one cycle");
      else
        complete_access(r);
      held_rdata = csr_rdata;
      last_ack_edge = r;
    end else if (csr_rdata != held_rdata) begin
      fail($sformatf("csr_rdata changed to %08h between acknowledges (held %08h)", csr_rdata, held_rdata));
      held_rdata = csr_rdata;
    end
    ack_before = csr_ack;
  endtask

  always @(negedge reg_clk) begin
    if (reg_cycle > 0) begin
      if (reg_cycle >= HISTORY - 2) begin
        $display("BENCH FAIL: watchdog at reg cycle %0d", reg_cycle);
        $finish;
      end
      csr_monitor();
      if (test_mode && scan_en) scan_in[8] = 1'($urandom);
      -> reg_tick;
    end
  end

  // REGISTER ACCESSES
  task automatic wait_clk(input int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_reg(input int count);
    repeat (count) @(reg_tick);
  endtask

  task automatic wait_settled();
    int guard;
    guard = 0;
    while (writes_unresolved > 0) begin
      @(tick);
      guard++;
      if (guard > 4000) begin
        fail("configuration writes never settled");
        return;
      end
    end
  endtask

  task automatic csr_issue(input bit we, input bit [5:0] address, input bit [31:0] data, input bit hold,
                           output int index);
    index = access_count;
    if (index >= ACCESSES) begin
      $display("BENCH FAIL: access log full");
      $finish;
    end
    access_count++;
    access_we[index] = we;
    access_address[index] = address;
    access_data[index] = data;
    access_kind[index] = !we ? KIND_READ : (writable(address) ? KIND_WRITE : KIND_NOP);

    // a CLIP write with bit 0 low changes nothing
    if (we && address == CLIP_ADDRESS && !data[0]) access_kind[index] = KIND_NOP;
    access_state[index] = ACCESS_OPEN;
    access_start[index] = -1;
    access_end[index] = -1;
    access_first_edge[index] = -1;
    access_ack_edge[index] = -1;
    access_rdata[index] = 0;
    access_switch[index] = NO_SWITCH;
    access_final[index] = access_kind[index] == KIND_NOP;
    access_hold[index] = hold;
    access_waited[index] = 0;
    access_told_apart[index] = 0;
    access_counted[index] = 0;
    if (access_kind[index] == KIND_WRITE) writes_unresolved++;
    csr_req = 1;
    csr_we = we;
    csr_addr = address;
    csr_wdata = we ? data : $urandom;
    pending_start = index;
    open_access = index;
  endtask

  task automatic csr_finish(input int index, input bit hold);
    int waited;
    waited = 0;
    while (access_state[index] == ACCESS_OPEN) begin
      @(reg_tick);
      waited++;
      if (waited > 60 && !core_reset_now && reg_cycle > core_reset_end_edge + 30) begin
        fail($sformatf("no csr_ack for the access to %02h", access_address[index]));
        access_state[index] = ACCESS_ABANDONED;
        access_end[index] = cycle;
        if (access_start[index] < 0) access_start[index] = cycle;
        open_access = -1;
      end
    end
    chain_open = hold && access_state[index] == ACCESS_DONE;
    if (!chain_open) csr_req = 0;
  endtask

  // The port is idle again at most 5 edges after csr_ack, so a request raised at the next reg_tick is accepted
  // at the first edge that sees it, whether or not this task began at a reg_tick.
  task automatic wait_port_idle();
    while (reg_cycle < last_ack_edge + 4) @(reg_tick);
  endtask

  task automatic csr_access(input bit we, input bit [5:0] address, input bit [31:0] data, input bit hold,
                            output int index);
    if (!chain_open) @(reg_tick);
    csr_issue(we, address, data, hold, index);
    csr_finish(index, hold);
  endtask

  task automatic csr_read(input bit [5:0] address, output bit [31:0] data);
    int index;
    csr_access(0, address, 0, 0, index);
    data = access_rdata[index];
  endtask

  task automatic csr_read_check(input bit [5:0] address);
    bit [31:0] data;
    csr_read(address, data);
  endtask

  // Waits until earlier writes have settled, so that each switch is resolved alone, and until the port is
  // surely idle, so that the first edge that sees the request accepts it and fixes its switch cycle.
  task automatic csr_write(input bit [5:0] address, input bit [31:0] data);
    int index;
    wait_settled();
    wait_port_idle();
    csr_access(1, address, data, 0, index);
  endtask

  // For writes that change nothing at the outputs, such as taps of disabled lanes.
  task automatic csr_write_unsettled(input bit [5:0] address, input bit [31:0] data, input bit hold);
    int index;
    csr_access(1, address, data, hold, index);
  endtask

  task automatic read_id();
    bit [31:0] id;
    csr_read(ID_ADDRESS, id);
    if (id[31:8] != ID_PREFIX || id[7:0] < 2 || id[7:0] > 4) begin
      fail($sformatf("ID reads %08h", id));
      taps = 3;
    end else begin
      taps = int'(id[7:0]);
    end
    $display("ID %08h, TAPS %0d", id, taps);
  endtask

  // RESETS
  task automatic power_on_reset();
    wait_reg(10);
    @(tick);
    rst_n = 1;
    @(reg_tick);
    reg_rst_n = 1;
    wait_reg(3);
  endtask

  // Holds rst_n low for exactly length clk edges.
  task automatic core_reset_pulse(input int length);
    rst_n = 0;
    repeat (length) @(tick);
    rst_n = 1;
  endtask

  // Holds reg_rst_n low for exactly length reg_clk edges; the requester drops its request.
  task automatic register_reset_pulse(input int length);
    int number;
    reg_rst_n = 0;
    register_fall_clk = cycle;
    csr_req = 0;
    chain_open = 0;
    number = register_resets;
    if (number < 64) begin
      register_reset_from[number] = cycle;
      register_reset_to[number] = HISTORY;
      register_resets++;
    end
    repeat (length) @(reg_tick);
    reg_rst_n = 1;
    if (number < 64) register_reset_to[number] = cycle + 1;
  endtask

  // STIMULUS HELPERS
  function automatic bit [15:0] random_tap(input int range);
    int i;
    int q;
    if (range == 0) begin
      i = $urandom_range(1) ? 127 : -128;
      q = $urandom_range(1) ? 127 : -128;
    end else begin
      i = int'($urandom_range(2 * range)) - range;
      q = int'($urandom_range(2 * range)) - range;
    end
    return sample_word(i, q);
  endfunction

  function automatic bit [15:0] corner(input int number);
    case (number % 4)
      0: return sample_word(-128, -128);
      1: return sample_word(-128, 127);
      2: return sample_word(127, -128);
      default: return sample_word(127, 127);
    endcase
  endfunction

  // Programs disabled lanes; range 0 gives corner taps, a negative range leaves the taps.
  task automatic program_lanes(input int delays [4], input int range);
    wait_settled();
    for (int k = 0; k < 4; k++) begin
      csr_write_unsettled(6'(delay_address(k)), delays[k], range >= 0 || k < 3);
      if (range >= 0)
        for (int j = 0; j < taps; j++)
          csr_write_unsettled(6'(tap_address(k, j)), {16'($urandom), random_tap(range)}, k < 3 || j < taps - 1);
    end
  endtask

  task automatic program_corner_taps(input int pattern);
    wait_settled();
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < taps; j++)
        csr_write_unsettled(6'(tap_address(k, j)),
          (pattern < 0) ? random_tap(0) : corner(pattern), k < 3 || j < taps - 1);
  endtask

  task automatic random_delays(output int delays [4], input int longest);
    for (int k = 0; k < 4; k++)
      delays[k] = $urandom_range(longest);
  endtask

  // A tap far from the old one on both axes, so that a switch one cycle off shows at the outputs.
  function automatic bit [15:0] distant_tap(input bit [15:0] old);
    int i;
    int q;
    i = int'($urandom_range(40, 90));
    q = int'($urandom_range(40, 90));
    if (low_byte(old) >= 0) i = -i;
    if (high_byte(old) >= 0) q = -q;
    return sample_word(i, q);
  endfunction

  task automatic write_told_apart(input bit [5:0] address, input bit [31:0] data, output bit told);
    csr_write(address, data);
    wait_settled();
    told = access_told_apart[access_count - 1];
  endtask

  function automatic bit output_active(input int t);
    return out_i[t] != 0 || out_q[t] != 0;
  endfunction

  task automatic print_figure_time(input string name);
    $display("FIGURE %s %0d", name, int'($realtime));
  endtask

  // MODEL VECTORS
  task automatic load_vectors(input string path);
    int file;
    int fields;
    int line_taps;
    int line_cycles;
    int address;
    bit [31:0] data;
    bit [31:0] valid;
    bit [31:0] word_i;
    bit [31:0] word_q;
    bit [31:0] out_flag;
    bit [63:0] out_word_i;
    bit [63:0] out_word_q;
    bit [31:0] limit_flag;
    string line;
    string title;
    vector_count = 0;
    vector_write_count = 0;
    line_cycles = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        if ($sscanf(line, "// csr %h %h", address, data) == 2) begin
          vector_write_address[vector_write_count] = 6'(address);
          vector_write_data[vector_write_count] = data;
          vector_write_count++;
        end else if ($sscanf(line, "// %s TAPS %d, %d cycles", title, line_taps, line_cycles) == 3) begin
          if (line_taps != taps) fail($sformatf("%s is for TAPS %0d", path, line_taps));
        end
        continue;
      end
      if (line.len() <= 1) continue;
      fields = $sscanf(line, "%h %h %h %h %h %h %h", valid, word_i, word_q, out_flag, out_word_i, out_word_q,
        limit_flag);
      if (fields != 7 || limit_flag > 1 || vector_count >= LINES) begin
        fail($sformatf("%s: unparsed line %0d: %s", path, vector_count, line));
        break;
      end
      vector_valid[vector_count] = valid[0];
      vector_sc_i[vector_count] = word_i;
      vector_sc_q[vector_count] = word_q;
      vector_dac_valid[vector_count] = out_flag[0];
      vector_dac_i[vector_count] = out_word_i;
      vector_dac_q[vector_count] = out_word_q;
      vector_limit[vector_count] = limit_flag[0];
      vector_count++;
    end
    $fclose(file);
    if (line_cycles != vector_count || vector_write_count == 0)
      fail($sformatf("%s: %0d lines and %0d writes, header says %0d cycles", path, vector_count,
        vector_write_count, line_cycles));
    $display("%s: %0d writes, %0d cycles", path, vector_write_count, vector_count);
  endtask

  task automatic play_vectors(input string name);
    load_vectors($sformatf("tests/cases/model_%s_taps%0d.hex", name, taps));
    data_mode = DATA_RANDOM;
    valid_percent = 0;
    wait_settled();
    for (int w = 0; w < vector_write_count; w++) begin
      if (vector_write_address[w] == ENABLE_ADDRESS) csr_write(vector_write_address[w], vector_write_data[w]);
      else csr_write_unsettled(vector_write_address[w], vector_write_data[w], 0);
    end
    wait_clk(32 + $urandom_range(8));
    @(tick);
    vector_base = cycle + 1;
    data_mode = DATA_VECTORS;
    wait_clk(vector_count + 1);
    data_mode = DATA_RANDOM;
    vector_base = -1;
    $display("vectors %s: %0d cycles compared", name, vector_count);
  endtask

  // RUNS
  task automatic run_workload();
    int latency [4];
    int delays [4];
    int first;
    int window_start;
    int window_end;
    int valid_count;

    // impulse latency per lane
    data_mode = DATA_IMPULSE;
    valid_percent = 100;
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_settled();
    wait_clk(30);
    for (int k = 0; k < 4; k++) begin
      @(tick);
      impulse_at[k] = cycle + 1;
      wait_clk(40);
      latency[k] = -1;
      for (int t = impulse_at[k] + 1; t <= impulse_at[k] + 38 && latency[k] < 0; t++)
        if (output_active(t)) latency[k] = t - impulse_at[k];
      $display("lane %0d latency %0d", k, latency[k]);
    end
    for (int k = 0; k < 4; k++)
      if (latency[k] != LATENCY) fail($sformatf("lane %0d latency %0d, expected %0d", k, latency[k], LATENCY));
    $display("FIGURE latency_cycles %0d", maximum(maximum(latency[0], latency[1]), maximum(latency[2], latency[3])));

    // sustained random traffic
    data_mode = DATA_RANDOM;
    csr_write(ENABLE_ADDRESS, 0);
    random_delays(delays, MAX_DELAY);
    program_lanes(delays, 48);
    csr_write(ENABLE_ADDRESS, 32'hF);
    @(tick);
    window_start = cycle + LATENCY;
    print_figure_time("sustained_from_ns");
    wait_clk(3000);
    window_end = cycle;
    print_figure_time("sustained_to_ns");
    valid_count = 0;
    for (int t = window_start; t < window_end; t++)
      valid_count += out_valid[t];
    $display("FIGURE samples_per_cycle %0.3f", 8.0 * valid_count / (window_end - window_start));
    first = 0;
    for (int t = window_start; t < window_end; t++)
      if (output_active(t)) first++;
    $display("sustained window: %0d cycles, %0d with nonzero DAC samples", window_end - window_start, first);

    // full-scale traffic
    csr_write(ENABLE_ADDRESS, 0);
    delays = '{0, 0, 0, 0};
    program_lanes(delays, 0);
    valid_percent = 100;
    csr_write(ENABLE_ADDRESS, 32'hF);
    @(tick);
    window_start = cycle + LATENCY;
    wait_clk(FULL_SCALE_CYCLES);
    count_limits(window_start, cycle);
    read_clip();
    clear_clip();
    read_clip();
  endtask

  // Corner taps on random samples take the branch sums past both limits, so that the clamp acts in this run too.
  task automatic count_limits(input int from, input int to);
    int negative;
    int positive;
    bit [7:0] code;
    negative = 0;
    positive = 0;
    for (int t = from; t < to; t++)
      for (int p = 0; p < 16; p++) begin
        code = (p < 8) ? out_i[t][8 * p +: 8] : out_q[t][8 * (p - 8) +: 8];
        negative += code == 8'(-DAC_LIMIT);
        positive += code == 8'(DAC_LIMIT);
      end
    $display("full-scale window: %0d cycles, %0d DAC samples at -127 and %0d at +127", to - from, negative, positive);
    if (negative == 0 || positive == 0) fail("full-scale traffic did not reach both DAC code limits");
  endtask

  task automatic run_vectors();
    play_vectors("workload");
    read_clip();
    @(tick);
    core_reset_pulse(32);
    wait_clk(4);
    play_vectors("extremes");
    read_clip();
    @(tick);
    core_reset_pulse(32);
    wait_clk(4);
    play_vectors("rounding");
    read_clip();
    @(tick);
    core_reset_pulse(32);
    wait_clk(4);
    play_vectors("boundary");
    read_clip();
  endtask

  task automatic run_idle();
    int delays [4];
    data_mode = DATA_RANDOM;
    valid_percent = 90;
    random_delays(delays, 40);
    program_lanes(delays, 48);
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(200);

    // idle from mid-traffic
    csr_write(ENABLE_ADDRESS, 0);
    valid_percent = 50;
    wait_settled();
    wait_clk(40);
    print_figure_time("idle_from_ns");
    wait_clk(1200);
    print_figure_time("idle_to_ns");
    for (int t = cycle - 1200; t < cycle; t++)
      if (output_active(t)) begin
        fail($sformatf("DAC samples nonzero in idle at cycle %0d", t));
        break;
      end
    read_clip();

    // re-enable
    valid_percent = 90;
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(150);

    // lanes off one by one
    valid_percent = 100;
    csr_write(ENABLE_ADDRESS, 32'hE);
    wait_clk(30);
    csr_write(ENABLE_ADDRESS, 32'hC);
    wait_clk(30);
    csr_write(ENABLE_ADDRESS, 32'h8);
    wait_clk(60);
    csr_write(ENABLE_ADDRESS, 0);
    wait_settled();
    wait_clk(100);
    for (int t = cycle - 80; t < cycle; t++)
      if (output_active(t)) begin
        fail($sformatf("DAC samples nonzero after the bank drain at cycle %0d", t));
        break;
      end

    // single lanes from idle
    valid_percent = 90;
    for (int k = 0; k < 4; k++) begin
      csr_write(ENABLE_ADDRESS, 32'(1 << k));
      wait_clk(50);
      csr_write(ENABLE_ADDRESS, 0);
      wait_clk(25);
    end
    csr_write(ENABLE_ADDRESS, 32'h5);
    wait_clk(60);
    csr_write(ENABLE_ADDRESS, 32'hA);
    wait_clk(60);
    csr_write(ENABLE_ADDRESS, 0);
    wait_settled();
    wait_clk(60);
    read_clip();
  endtask

  task automatic run_delays();
    int delays [4];
    bit [31:0] above [10];
    bit [31:0] data;
    data_mode = DATA_RANDOM;
    valid_percent = 85;
    delays = '{0, 500, 0, 500};
    program_lanes(delays, 48);
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(560);
    csr_write(ENABLE_ADDRESS, 0);
    delays = '{500, 0, 500, 0};
    program_lanes(delays, 48);
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(560);

    // delays above 500
    above = '{32'd501, 32'd511, 32'd512, 32'h0000_0205, 32'h0000_03FF, 32'h0000_1000,
              32'h8000_0001, 32'hFFFF_FE00, 32'hFFFF_FFFF, 32'h0001_0000};
    above[9] = above[9] | $urandom_range(500);
    for (int k = 0; k < 4; k++) begin
      csr_write(6'(delay_address(k)), k[0] ? 32'd3 : 32'd0);
      wait_clk(20);
    end
    for (int n = 0; n < 10; n++) begin
      csr_write(6'(delay_address(n % 4)), above[n]);
      csr_read(6'(delay_address(n % 4)), data);
      if (data != MAX_DELAY) fail($sformatf("DELAY_%0d written %08h reads %08h", n % 4, above[n], data));
      wait_clk(10);
    end
    wait_clk(560);
    read_clip();
  endtask

  task automatic run_registers();
    bit [31:0] data;
    int index;
    data_mode = DATA_ZERO;
    valid_percent = 50;

    // reset values, back to back
    for (int a = 0; a < 64; a++)
      csr_access(0, 6'(a), 0, a < 63, index);
    wait_reg(3);

    // write and read every address
    for (int a = 0; a < 64; a++)
      csr_access(1, 6'(a), $urandom, a < 63, index);
    for (int a = 63; a >= 0; a--) begin
      csr_access(0, 6'(a), 0, a % 8 != 0, index);
      if (a % 8 == 0) wait_reg($urandom_range(6));
    end

    // read after write
    for (int a = 0; a < 64; a++) begin
      if (a % 3 == 0) begin
        csr_access(1, 6'(a), $urandom, 1, index);
        csr_access(1, 6'(a), $urandom, 1, index);
      end else begin
        csr_access(1, 6'(a), $urandom, 1, index);
      end
      csr_access(0, 6'(a), 0, 0, index);
      wait_reg($urandom_range(4));
    end

    // read data held
    csr_access(1, ENABLE_ADDRESS, 32'h5, 0, index);
    wait_reg(12);
    csr_read(ENABLE_ADDRESS, data);
    wait_reg(15);
    csr_access(1, ID_ADDRESS, $urandom, 0, index);
    wait_reg(9);
    csr_read(ID_ADDRESS, data);
    wait_reg(7);

    // configuration to data path
    csr_write(ENABLE_ADDRESS, 0);
    wait_settled();
    wait_clk(30);
    data_mode = DATA_RANDOM;
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < taps; j++)
        csr_write_unsettled(6'(tap_address(k, j)), {16'($urandom), random_tap(60)}, 0);
    for (int k = 0; k < 4; k++)
      csr_write_unsettled(6'(delay_address(k)), $urandom_range(30), 0);
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(150);
    read_clip();
  endtask

  function automatic int clk_edges_before(input int r);
    longint t;
    t = longint'(reg_phase_ps) + longint'(2 * r - 1) * longint'(reg_half_ps);
    return int'((t + clk_half_ps) / (2 * clk_half_ps));
  endfunction

  // Waits for the reg_clk edge at which a csr_write issued next switches in the given word phase. Each edge
  // moves the phase by its clk cycles modulo 4, two at the specified clocks, so odd steps wait for the drift.
  task automatic wait_switch_phase(input int phase);
    @(reg_tick);
    wait_port_idle();
    for (int n = 0; n < 64 && (clk_edges_before(reg_cycle + 2) + 3) % 4 != phase; n++)
      @(reg_tick);
  endtask

  task automatic live_delay_steps(input int lane, input int from, input int step, input int pairs);
    bit [3:0] covered_up;
    bit [3:0] covered_down;
    int attempts;
    int target;
    int index;
    covered_up = 0;
    covered_down = 0;
    attempts = 0;
    csr_write(6'(delay_address(lane)), from);
    target = from;
    while ((covered_up != 4'hF || (pairs && covered_down != 4'hF)) && attempts < (pairs ? 48 : 24)) begin
      wait_settled();
      wait_switch_phase((pairs ? attempts / 2 : attempts) % 4);
      if (pairs) target = (target == from) ? from + step : from;
      else target = target + step;
      if (target > MAX_DELAY || target < 0) target = from;
      csr_write(6'(delay_address(lane)), target);
      index = access_count - 1;
      wait_settled();
      if (access_switch[index] >= 0) begin
        if (pairs && target == from) covered_down[access_switch[index] % 4] = 1;
        else covered_up[access_switch[index] % 4] = 1;
      end
      attempts++;
    end
    $display("live DELAY_%0d %0d %s%0d: %0d writes, switch phases %b%s", lane, from, pairs ? "<->" : "+",
      pairs ? from + step : step, attempts, covered_up, pairs ? $sformatf(" and %b", covered_down) : "");
    if (covered_up != 4'hF || (pairs && covered_down != 4'hF))
      $display("NOTE: not every word phase was reached by a switch");
  endtask

  task automatic run_live();
    int delays [4];
    bit [15:0] tap;
    bit told;
    bit stopped;
    bit started;
    data_mode = DATA_RANDOM;
    valid_percent = 95;
    delays = '{0, 150, 37, 100};
    program_lanes(delays, 48);
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(520);

    // delay steps at each word phase
    live_delay_steps(0, 0, 500, 1);
    live_delay_steps(1, 150, 1, 0);
    live_delay_steps(1, 200, 2, 0);
    live_delay_steps(1, 260, 3, 0);
    live_delay_steps(2, 37, -1, 0);
    live_delay_steps(3, 100, 150, 1);

    // every tap on running lanes
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < taps; j++) begin
        told = 0;
        for (int n = 0; n < TELL_APART_TRIES && !told; n++) begin
          wait_settled();
          tap = 16'(register_value(6'(tap_address(k, j)), config_done));
          write_told_apart(6'(tap_address(k, j)), {16'($urandom), distant_tap(tap)}, told);
          wait_clk($urandom_range(20));
        end
        if (!told)
          fail($sformatf("TAP_%0d_%0d: none of %0d writes on the running lane told its switch cycle apart", k, j,
            TELL_APART_TRIES));
      end

    // enables on running lanes
    for (int k = 0; k < 4; k++)
      csr_write(6'(delay_address(k)), $urandom_range(40));
    csr_write(ENABLE_ADDRESS, 32'hB);
    wait_clk(40);
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(40);
    csr_write(ENABLE_ADDRESS, 32'h6);
    wait_clk(40);
    csr_write(ENABLE_ADDRESS, 32'h9);
    wait_clk(40);
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(100);

    // each lane stopped and restarted while the others run
    for (int k = 0; k < 4; k++) begin
      stopped = 0;
      started = 0;
      for (int n = 0; n < TELL_APART_TRIES && !(stopped && started); n++) begin
        write_told_apart(ENABLE_ADDRESS, 32'hF & ~(32'd1 << k), told);
        stopped |= told;
        wait_clk(40);
        write_told_apart(ENABLE_ADDRESS, 32'hF, told);
        started |= told;
        wait_clk(40);
      end
      if (!stopped) fail($sformatf("ENABLE: none of %0d stops of lane %0d told its switch cycle apart", TELL_APART_TRIES, k));
      if (!started) fail($sformatf("ENABLE: none of %0d restarts of lane %0d told its switch cycle apart", TELL_APART_TRIES, k));
    end
    wait_clk(60);
    read_clip();
  endtask

  task automatic run_core_reset();
    int delays [4];
    int index;
    int assert_cycle;
    int target;
    bit [31:0] data;
    bit [31:0] mask;
    data_mode = DATA_RANDOM;
    valid_percent = 85;
    random_delays(delays, 40);
    program_lanes(delays, 48);
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk($urandom_range(100, 300));

    // rst_n alone in mid-traffic
    read_clip();
    @(tick);
    core_reset_pulse(32);
    wait_clk(3);
    read_clip();
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(60);

    // rst_n in each access phase
    for (int write = 0; write < 2; write++)
      for (int phase = -1; phase <= 12; phase++) begin
        csr_write(ENABLE_ADDRESS, 32'hF);
        wait_settled();
        wait_clk($urandom_range(3, 20));
        if (phase < 0) begin
          @(tick);
          fork core_reset_pulse(32); join_none
        end
        @(reg_tick);
        mask = 32'($urandom_range(1, 14));
        csr_issue(write[0], ENABLE_ADDRESS, mask, 0, index);
        if (phase >= 0) begin
          while (access_first_edge[index] < 0) @(reg_tick);
          repeat (phase) @(reg_tick);
          @(tick);
          fork core_reset_pulse(32); join_none
        end
        csr_finish(index, 0);
        while (!rst_n) @(tick);
        wait_clk(4);
        if (write) csr_read(ENABLE_ADDRESS, data);
        wait_settled();
        wait_clk(40);
      end

    // request as R ends, the issue edge stepped through one reg_clk period
    for (int offset = 0; offset <= reg_clk_cycles; offset++) begin
      wait_settled();
      @(tick);
      assert_cycle = cycle;
      fork core_reset_pulse(32); join_none
      target = assert_cycle + 34 - offset;
      while (cycle < target - reg_clk_cycles) @(reg_tick);
      csr_issue(1, ENABLE_ADDRESS, 32'h5 << (offset % 2), 0, index);
      csr_finish(index, 0);
      $display("request first seen in cycle %0d, R ends before cycle %0d", access_start[index], assert_cycle + 34);
      csr_read(ENABLE_ADDRESS, data);
      wait_settled();
      wait_clk(50);
    end

    // normal operation
    csr_write(ENABLE_ADDRESS, 0);
    random_delays(delays, 60);
    program_lanes(delays, 48);
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(200);
    read_clip();
  endtask

  // A write in flight at the register reset must read back whole or not at all.
  task automatic register_reset_in_access(input bit write, input int phase);
    int index;
    int lane;
    bit [5:0] address;
    bit [31:0] data;
    bit [31:0] current;
    wait_settled();
    lane = phase % 4;
    address = write ? 6'(tap_address(lane, phase % taps)) : 6'(delay_address(lane));
    current = register_value(address, config_done);
    wait_clk($urandom_range(10));
    @(reg_tick);
    csr_issue(write, address, {16'($urandom), ~current[15:0]}, 0, index);
    while (access_first_edge[index] < 0) @(reg_tick);
    repeat (phase) @(reg_tick);
    register_reset_pulse(8);
    if (access_state[index] == ACCESS_OPEN) fail("access neither acknowledged nor abandoned");
    wait_reg($urandom_range(2, 4));
    csr_read(address, data);
    if (write && data != current && data != {16'd0, ~current[15:0]})
      fail($sformatf("write %02h in flight at the register reset read back %08h (old %08h)", address, data, current));
    wait_clk(30);
  endtask

  task automatic run_register_reset();
    int delays [4];
    int index;
    bit [5:0] address;
    data_mode = DATA_RANDOM;
    valid_percent = 90;
    random_delays(delays, 40);
    program_lanes(delays, 48);
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(150);

    // reg_rst_n alone in mid-traffic
    @(reg_tick);
    register_reset_pulse(8);
    wait_reg(3);
    for (int k = 0; k < 4; k++) begin
      csr_read_check(6'(delay_address(k)));
      csr_read_check(6'(tap_address(k, 0)));
    end
    csr_read_check(ENABLE_ADDRESS);
    csr_read_check(CLIP_ADDRESS);

    // reg_rst_n in each access phase
    for (int write = 1; write >= 0; write--)
      for (int phase = 0; phase <= 12; phase++)
        register_reset_in_access(write[0], phase);

    // request held through the reset
    wait_settled();
    @(reg_tick);
    fork register_reset_pulse(8); join_none
    wait_reg(3);
    csr_issue(0, ENABLE_ADDRESS, 0, 0, index);
    csr_finish(index, 0);
    wait_reg(3);

    // request right after the reset
    for (int write = 0; write < 2; write++) begin
      wait_settled();
      @(reg_tick);
      register_reset_pulse(8);
      @(reg_tick);
      @(reg_tick);
      address = 6'(tap_address(write + 1, 0));
      csr_issue(write[0], address, random_tap(60), 0, index);
      csr_finish(index, 0);
      if (access_state[index] != ACCESS_DONE) fail("request after the register reset not completed");
      csr_read_check(address);
      wait_clk(40);
    end
  endtask

  task automatic both_resets(input int order);
    int delays [4];
    int index;
    bit [5:0] address;
    bit [31:0] current;
    bit [31:0] data;
    data_mode = DATA_RANDOM;
    valid_percent = 90;
    csr_write(ENABLE_ADDRESS, 0);
    random_delays(delays, 40);
    program_lanes(delays, 48);
    csr_write(ENABLE_ADDRESS, 32'($urandom_range(1, 15)));
    wait_settled();
    wait_clk($urandom_range(40, 160));

    // write in flight
    address = 6'(tap_address($urandom_range(3), 0));
    current = register_value(address, config_done);
    @(reg_tick);
    csr_issue(1, address, {16'd0, ~current[15:0]}, 0, index);
    wait_reg($urandom_range(0, 6));
    case (order)
      0: begin
        @(tick);
        fork core_reset_pulse(32); join_none
        @(reg_tick);
        register_reset_pulse(8);
      end
      1: begin
        @(tick);
        fork core_reset_pulse(32); join_none
        wait_clk(6);
        @(reg_tick);
        register_reset_pulse(8);
      end
      2: begin
        @(reg_tick);
        fork register_reset_pulse(8); join_none
        wait_clk(12);
        @(tick);
        core_reset_pulse(32);
      end
      default: begin
        @(reg_tick);
        fork register_reset_pulse(8); join_none
        wait_clk(4);
        @(tick);
        core_reset_pulse(32);
      end
    endcase
    while (!rst_n || !reg_rst_n) @(tick);
    if (access_state[index] == ACCESS_OPEN) csr_finish(index, 0);
    wait_reg(3);

    // ready after both
    read_id();
    read_clip();
    csr_read(address, data);
    csr_read_check(ENABLE_ADDRESS);
    random_delays(delays, 60);
    program_lanes(delays, 48);
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(150);
  endtask

  task automatic run_resets();
    both_resets(0);
    both_resets(1);
    both_resets(2);
    both_resets(3);
  endtask

  task automatic extreme_segment(input int tap_pattern, input int data_pattern, input int length);
    csr_write(ENABLE_ADDRESS, 0);
    wait_settled();
    wait_clk(30);
    clear_clip();
    program_corner_taps(tap_pattern);
    for (int k = 0; k < 4; k++)
      fixed_sample[k] = corner((data_pattern < 0) ? $urandom_range(3) : data_pattern);
    data_mode = (data_pattern == -2) ? DATA_CORNER : DATA_FIXED;
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(length);
    read_clip();
    data_mode = DATA_CORNER;
  endtask

  task automatic run_extremes();
    int delays [4];
    data_mode = DATA_CORNER;
    valid_percent = 100;
    extreme_segment(0, 0, 80);
    extreme_segment(3, 3, 80);
    extreme_segment(1, 2, 80);
    extreme_segment(2, 1, 80);
    valid_percent = 90;
    extreme_segment(-1, -2, 300);
    extreme_segment(-1, -1, 120);
    csr_write(ENABLE_ADDRESS, 0);
    random_delays(delays, 8);
    program_lanes(delays, -1);
    extreme_segment(0, -2, 200);
  endtask

  task automatic run_scan_reset();
    int delays [4];
    int index;
    bit [5:0] address;
    data_mode = DATA_RANDOM;
    valid_percent = 90;
    random_delays(delays, 40);
    program_lanes(delays, 48);
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_settled();
    wait_clk(100);

    // capture mode reset
    @(tick);
    test_mode = 1;
    wait_clk(60);
    @(tick);
    core_reset_pulse(32);
    wait_clk(4);
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_settled();
    wait_clk(60);

    // capture mode register reset: alone, in an access, with a request held through it and right after it
    @(reg_tick);
    register_reset_pulse(8);
    wait_reg(1);
    csr_read_check(ENABLE_ADDRESS);
    for (int phase = 0; phase <= 8; phase += 2)
      register_reset_in_access(phase % 4 != 2, phase);
    wait_settled();
    @(reg_tick);
    fork register_reset_pulse(8); join_none
    wait_reg(3);
    csr_issue(0, ENABLE_ADDRESS, 0, 0, index);
    csr_finish(index, 0);
    for (int write = 0; write < 2; write++) begin
      wait_settled();
      @(reg_tick);
      register_reset_pulse(8);
      address = 6'(tap_address(write + 2, 0));
      csr_issue(write[0], address, random_tap(60), 0, index);
      csr_finish(index, 0);
      if (access_state[index] != ACCESS_DONE) fail("request after the register reset in test_mode not completed");
      csr_read_check(address);
    end
    wait_clk(40);
    @(tick);
    test_mode = 0;
    wait_clk(3);

    // scan shift
    @(tick);
    blind = 1;
    reg_blind = 1;
    test_mode = 1;
    scan_en = 1;
    wait_clk(300);
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    wait_clk(3);

    // both resets, minimum lengths
    fork
      begin
        @(tick);
        core_reset_pulse(32);
      end
      begin
        @(reg_tick);
        register_reset_pulse(8);
      end
      begin
        while (!core_reset(cycle - 1)) @(tick);
        blind = 0;
      end
      begin
        while (!port_reset(reg_cycle - 1)) @(reg_tick);
        reg_blind = 0;
      end
    join
    wait_reg(3);

    // normal operation
    read_id();
    read_clip();
    random_delays(delays, 60);
    program_lanes(delays, 48);
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(200);
  endtask

  // CLAMP STATUS
  localparam real PI = 3.141592653589793;
  localparam bit [15:0] BEAM_TAP = 16'h007F;

  bit single_high [16];                    // codes that set CLIP alone, over +127 and under -127
  bit single_low [16];
  int boundary_sets = 0;                   // rounded -128 or +128 alone
  int boundary_holds = 0;                  // -127 or +127 alone, CLIP stays 0
  int burst_steps = BURST_LENGTH + 12;     // a variable, so that Verilator keeps the loop over it rolled
  int planned_bursts = 0;
  int planned_code [64];
  int planned_sign [64];
  int planned_value [64];

  task automatic read_clip();
    wait_port_idle();
    csr_read_check(CLIP_ADDRESS);
  endtask

  task automatic clear_clip();
    csr_write(CLIP_ADDRESS, {31'($urandom), 1'b1});
  endtask

  task automatic wait_reference(input int t);
    int guard;
    guard = 0;
    while (check_next <= t && guard < 4000) begin
      @(tick);
      guard++;
    end
    if (check_next <= t) fail($sformatf("reference stopped before cycle %0d", t));
  endtask

  // Samples that line up the four lanes on one IDFT output: code is the I (0 to 7) or Q (8 to 15) part of sample
  // code % 8, and the sign of amplitude gives the direction.
  function automatic bit [15:0] beam_sample(input int lane, input int code, input real amplitude);
    int bin;
    real angle;
    bin = (lane < 2) ? lane - 2 : lane - 1;
    angle = ((code >= 8) ? PI / 2.0 : 0.0) - 2.0 * PI * real'(bin * (code % 8)) / 8.0;
    return sample_word(int'(amplitude * $cos(angle)), int'(amplitude * $sin(angle)));
  endfunction

  // Extremes of every rounded branch sum for a burst into a bank at rest, with taps 0 and 1 at BEAM_TAP, the other
  // taps zero and one delay on every lane.
  function automatic void burst_codes(input bit [15:0] samples [4], output int highest [16], output int lowest [16]);
    int lane_i [4];
    int lane_q [4];
    int idft_i [8];
    int idft_q [8];
    int past_i [4][8];
    int past_q [4][8];
    int sum_i;
    int sum_q;
    int rounded;
    longint y_i;
    longint y_q;
    int steps;
    steps = burst_steps;
    for (int code = 0; code < 16; code++) begin
      highest[code] = 0;
      lowest[code] = 0;
    end
    for (int m = 0; m < 4; m++)
      for (int p = 0; p < 8; p++) begin
        past_i[m][p] = 0;
        past_q[m][p] = 0;
      end
    for (int n = 0; n < steps; n++) begin
      for (int k = 0; k < 4; k++) begin
        sum_i = 0;
        sum_q = 0;
        for (int j = 0; j < 2; j++)
          if (n - j >= 0 && n - j < BURST_LENGTH) begin
            sum_i += low_byte(BEAM_TAP) * low_byte(samples[k]);
            sum_q += low_byte(BEAM_TAP) * high_byte(samples[k]);
          end
        lane_i[k] = saturate(round_bits(sum_i, 8), 10);
        lane_q[k] = saturate(round_bits(sum_q, 8), 10);
      end
      idft(lane_i, lane_q, idft_i, idft_q);
      for (int m = 3; m > 0; m--)
        for (int p = 0; p < 8; p++) begin
          past_i[m][p] = past_i[m - 1][p];
          past_q[m][p] = past_q[m - 1][p];
        end
      for (int p = 0; p < 8; p++) begin
        past_i[0][p] = idft_i[p];
        past_q[0][p] = idft_q[p];
        y_i = 0;
        y_q = 0;
        for (int m = 0; m < 4; m++) begin
          y_i += longint'(G[p + 8 * m]) * longint'(past_i[m][p]);
          y_q += longint'(G[p + 8 * m]) * longint'(past_q[m][p]);
        end
        rounded = round_bits(y_i, 19);
        highest[p] = maximum(highest[p], rounded);
        lowest[p] = minimum(lowest[p], rounded);
        rounded = round_bits(y_q, 19);
        highest[8 + p] = maximum(highest[8 + p], rounded);
        lowest[8 + p] = minimum(lowest[8 + p], rounded);
      end
    end
  endfunction

  // A burst that takes one code past the limit (value 0) or exactly to value, with every other code inside the range.
  function automatic void find_burst(input int code, input int sign, input int value, output bit [15:0] samples [4],
                                    output bit found);
    int highest [16];
    int lowest [16];
    int peak;
    found = 0;

    // the lanes grow in turn, a quarter at a time, so that the target moves by about half a code per step
    for (int step = 0; step < 1200 && !found; step++) begin
      for (int k = 0; k < 4; k++)
        samples[k] = beam_sample(k, code, sign * (45.0 + 0.25 * real'((step + 3 - k) / 4)));
      burst_codes(samples, highest, lowest);
      peak = (sign > 0) ? highest[code] : lowest[code];
      found = (value == 0) ? (peak > DAC_LIMIT + 8 || peak < -DAC_LIMIT - 8) : peak == value;
      if (outside_codes((sign > 0) ? lowest[code] : highest[code])) found = 0;
      for (int other = 0; other < 16; other++)
        if (other != code && (outside_codes(highest[other]) || outside_codes(lowest[other]))) found = 0;
    end
  endfunction

  task automatic setup_beam();
    csr_write(ENABLE_ADDRESS, 0);
    wait_settled();
    for (int k = 0; k < 4; k++) begin
      csr_write_unsettled(6'(delay_address(k)), 0, 1);
      for (int j = 0; j < taps; j++)
        csr_write_unsettled(6'(tap_address(k, j)), {16'($urandom), (j < 2) ? BEAM_TAP : 16'h0000}, k < 3 || j < taps - 1);
    end
    data_mode = DATA_BURST;
    valid_percent = 100;
    burst_from = 0;
    burst_to = 0;
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_settled();
    wait_clk(40);
  endtask

  task automatic start_burst(input bit [15:0] samples [4]);
    fixed_sample = samples;
    data_mode = DATA_BURST;
    @(tick);
    burst_from = cycle + 2;
    burst_to = burst_from + BURST_LENGTH;
  endtask

  // One code alone past the limit or at a boundary value, from CLIP cleared, then a read.
  task automatic clip_burst(input int code, input int sign, input int value);
    bit [15:0] samples [4];
    bit found;
    bit alone;
    int highest [16];
    int lowest [16];
    int from;
    int high;
    int low;
    string name;
    name = $sformatf("%s of sample %0d", (code < 8) ? "I" : "Q", code % 8);
    find_burst(code, sign, value, samples, found);
    if (!found) begin
      fail($sformatf("no burst takes %s alone to %0d", name, (value == 0) ? sign * 128 : value));
      return;
    end
    burst_codes(samples, highest, lowest);
    clear_clip();
    wait_settled();
    start_burst(samples);
    from = burst_from;
    wait_clk(BURST_LENGTH + BURST_TAIL);
    read_clip();

    // the reference must show the planned codes, and no other limited code
    wait_reference(from + BURST_LENGTH + BURST_TAIL);
    alone = 1;
    for (int c = 0; c < 16; c++) begin
      high = 0;
      low = 0;
      for (int t = from; t < from + BURST_LENGTH + BURST_TAIL; t++) begin
        high = maximum(high, rounded_code[t][c]);
        low = minimum(low, rounded_code[t][c]);
      end
      if (high != highest[c] || low != lowest[c]) begin
        fail($sformatf("burst for %s: code %0d reaches %0d..%0d in the reference, %0d..%0d planned", name, c, low,
          high, lowest[c], highest[c]));
        alone = 0;
      end
    end
    if (!alone) return;
    if (value == 0 && sign > 0) single_high[code] = 1;
    if (value == 0 && sign < 0) single_low[code] = 1;
    if (outside_codes(value)) boundary_sets++;
    else if (value != 0) boundary_holds++;
  endtask

  task automatic plan_burst(input int code, input int sign, input int value);
    planned_code[planned_bursts] = code;
    planned_sign[planned_bursts] = sign;
    planned_value[planned_bursts] = value;
    planned_bursts++;
  endtask

  // First and last limited codes of the present burst samples, from the reference.
  task automatic measure_burst();
    int first;
    int last;
    start_burst(fixed_sample);
    wait_reference(burst_to + BURST_TAIL);
    first = -1;
    last = -1;
    for (int t = burst_from; t < burst_to + BURST_TAIL; t++)
      if (limit_history[t]) begin
        if (first < 0) first = t;
        last = t;
      end
    if (first < 0) begin
      fail("burst limits no code");
      return;
    end
    for (int t = first; t <= last; t++)
      if (!limit_history[t]) fail($sformatf("burst leaves a gap in its limited codes at cycle %0d", t));
    burst_first_offset = first - burst_from;
    burst_last_offset = last - burst_to;
    $display("burst of %0d cycles limits codes from %0d cycles after its start to %0d after its end", BURST_LENGTH,
      burst_first_offset, burst_last_offset);
  endtask

  // An access to CLIP whose switch cycle s is known ahead, with a burst placed so that its first (or last) limited
  // code falls in cycle s + offset.
  task automatic clip_aligned(input bit write, input bit to_last, input int offset);
    int lead;
    int edge_number;
    int predicted;
    int index;
    wait_settled();
    wait_port_idle();
    @(reg_tick);
    lead = 12;
    edge_number = reg_cycle + 2 + lead;
    predicted = clk_edges_before(edge_number) + 3;
    if (to_last) begin
      burst_to = predicted + offset - burst_last_offset;
      burst_from = burst_to - BURST_LENGTH;
    end else begin
      burst_from = predicted + offset - burst_first_offset;
      burst_to = burst_from + BURST_LENGTH;
    end
    if (burst_from <= cycle + 1) fail("burst planned too late for the access");
    wait_reg(lead);
    csr_access(write, CLIP_ADDRESS, write ? {31'($urandom), 1'b1} : 32'd0, 0, index);
    if (access_first_edge[index] != edge_number || clk_at_reg[edge_number] + 3 != predicted)
      $display("NOTE: CLIP %s accepted at edge %0d, planned %0d", write ? "write" : "read", access_first_edge[index],
        edge_number);
  endtask

  task automatic start_clamping();
    wait_settled();
    for (int k = 0; k < 4; k++)
      csr_write_unsettled(6'(tap_address(k, 0)), {16'($urandom), random_tap(0)}, k < 3);
    data_mode = DATA_CORNER;
    valid_percent = 100;
    csr_write(ENABLE_ADDRESS, 32'hF);
  endtask

  task automatic quiet_traffic();
    int longest;
    longest = 0;
    for (int k = 0; k < 4; k++)
      longest = maximum(longest, int'(config_delay[k][config_done]));
    data_mode = DATA_ZERO;
    wait_clk(BURST_TAIL + longest);
  endtask

  task automatic run_clip();
    int delays [4];
    int index;
    int from;
    int limited;
    int assert_cycle;
    int target;
    int planned;
    int order;
    bit [15:0] samples [4];
    bit found;

    // reset value, unused addresses and ID
    data_mode = DATA_RANDOM;
    valid_percent = 90;
    read_clip();
    for (int a = 3; a < 8; a++)
      csr_access(1, 6'(a), $urandom, a < 7, index);
    csr_access(1, ID_ADDRESS, $urandom, 0, index);
    for (int a = 7; a >= 0; a--)
      csr_access(0, 6'(a), 0, a > 0, index);
    wait_reg(3);

    // traffic inside the code range
    random_delays(delays, 40);
    program_lanes(delays, 16);
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_settled();
    from = cycle;
    for (int n = 0; n < 4; n++) begin
      wait_clk($urandom_range(50, 150));
      read_clip();
    end
    wait_reference(cycle - 1);
    limited = 0;
    for (int t = from; t < cycle - 1; t++)
      limited += limit_history[t];
    $display("random traffic inside the range: %0d cycles, %0d with limited codes", cycle - 1 - from, limited);
    if (limited != 0) fail("traffic meant to stay inside the code range limited codes");

    // full-scale traffic sets CLIP, and neither writes with bit 0 low nor clears that meet limited codes take it down
    csr_write(ENABLE_ADDRESS, 0);
    program_corner_taps(-1);
    data_mode = DATA_CORNER;
    valid_percent = 100;
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(60);
    read_clip();
    csr_write(CLIP_ADDRESS, {31'($urandom), 1'b0});
    csr_write(CLIP_ADDRESS, 32'hFFFF_FFFE);
    read_clip();
    clear_clip();
    read_clip();
    quiet_traffic();
    csr_write(CLIP_ADDRESS, 32'h0000_0000);
    read_clip();
    clear_clip();
    read_clip();
    read_clip();

    // writes elsewhere with bit 0 set leave a set CLIP, and no other address reads it
    data_mode = DATA_CORNER;
    wait_clk(60);
    quiet_traffic();
    csr_write(ENABLE_ADDRESS, 32'hF);
    csr_write(6'(tap_address(0, taps - 1)), 32'hFFFF_FFFF);
    csr_write(CLIP_ADDRESS, 32'hFFFF_FFFE);
    csr_write(CLIP_ADDRESS, {31'($urandom), 1'b0});
    for (int a = 3; a < 8; a++)
      csr_access(1, 6'(a), 32'hFFFF_FFFF, a < 7, index);
    csr_access(1, ID_ADDRESS, 32'hFFFF_FFFF, 0, index);
    wait_reg(3);
    for (int a = 0; a < 64; a++)
      csr_access(0, 6'(a), 0, a < 63, index);
    wait_reg(3);
    read_clip();
    clear_clip();

    // each code alone, both ways, then rounded sums at the boundary
    setup_beam();
    planned_bursts = 0;
    for (int code = 0; code < 16; code++) begin
      plan_burst(code, 1, 0);
      plan_burst(code, -1, 0);
    end
    for (int p = 0; p < 8; p++) begin
      plan_burst(p + 8 * (p % 2), 1, DAC_LIMIT + 1);
      plan_burst(p + 8 * ((p + 1) % 2), -1, -DAC_LIMIT - 1);
      if (p % 2 == 0) begin
        plan_burst(p + 8 * ((p / 2) % 2), 1, DAC_LIMIT);
        plan_burst(p + 1 + 8 * ((p / 2) % 2), -1, -DAC_LIMIT);
      end
    end

    // The bursts are played from one call, because Verilator copies clip_burst and find_burst into every caller.
    for (int n = 0; n < planned_bursts; n++)
      clip_burst(planned_code[n], planned_sign[n], planned_value[n]);

    // set and clear at their exact cycles, for three burst shapes
    for (int round = 0; round < 3; round++) begin
      find_burst((round == 0) ? 2 : (round == 1) ? 13 : 7, (round == 1) ? -1 : 1, 0, samples, found);
      fixed_sample = samples;
      measure_burst();
      for (int offset = -3; offset <= 0; offset++) begin
        clear_clip();
        clip_aligned(0, 0, offset);
        read_clip();
      end
      for (int offset = -3; offset <= 0; offset++) begin
        clip_aligned(1, 1, offset);
        read_clip();
      end
    end

    // idle keeps CLIP either way
    start_burst(fixed_sample);
    wait_clk(BURST_LENGTH + BURST_TAIL);
    csr_write(ENABLE_ADDRESS, 0);
    data_mode = DATA_RANDOM;
    valid_percent = 50;
    wait_settled();
    wait_clk(200);
    read_clip();
    clear_clip();
    wait_clk(200);
    read_clip();

    // a limited code in the cycle before R
    setup_beam();
    clear_clip();
    wait_settled();
    @(tick);
    planned = cycle + 60;
    burst_to = planned + 1 - burst_last_offset;
    burst_from = burst_to - BURST_LENGTH;
    while (cycle < planned) @(tick);
    core_reset_pulse(32);
    wait_clk(3);
    read_clip();

    // rst_n in full-scale traffic, then the core sets CLIP again
    start_clamping();
    wait_clk(60);
    read_clip();
    @(tick);
    core_reset_pulse(32);
    wait_clk(3);
    read_clip();
    start_clamping();
    wait_clk(60);
    read_clip();

    // accesses as R ends, the issue edge stepped through one reg_clk period
    for (int offset = 0; offset <= reg_clk_cycles + 1; offset++) begin
      start_clamping();
      wait_clk(60);
      @(tick);
      assert_cycle = cycle;
      fork core_reset_pulse(32); join_none
      target = assert_cycle + 34 - offset;
      while (cycle < target - reg_clk_cycles) @(reg_tick);
      csr_issue(offset % 2, CLIP_ADDRESS, (offset % 2) ? {31'($urandom), 1'b1} : 32'd0, 0, index);
      csr_finish(index, 0);
      read_clip();
    end

    // reg_rst_n alone keeps CLIP, in full-scale and in quiet traffic
    start_clamping();
    wait_clk(60);
    @(reg_tick);
    register_reset_pulse(8);
    wait_reg(3);
    read_clip();
    quiet_traffic();
    @(reg_tick);
    register_reset_pulse(8);
    wait_reg(3);
    read_clip();

    // limited codes that begin while the port is in reset
    for (int n = 0; n < 2; n++) begin
      clear_clip();
      read_clip();
      @(reg_tick);
      fork register_reset_pulse(8); join_none
      wait_reg(1);
      data_mode = DATA_CORNER;
      while (!reg_rst_n) @(reg_tick);
      wait_reg(3);
      read_clip();
      quiet_traffic();
    end

    // access in the first reg_clk cycle after reg_rst_n ends
    for (int write = 0; write < 2; write++) begin
      @(reg_tick);
      register_reset_pulse(8);
      @(reg_tick);
      @(reg_tick);
      csr_issue(write[0], CLIP_ADDRESS, write ? {31'($urandom), 1'b1} : 32'd0, 0, index);
      csr_finish(index, 0);
      if (access_state[index] != ACCESS_DONE) fail("CLIP access after the register reset not completed");
      read_clip();
      data_mode = DATA_CORNER;
      wait_clk(60);
      quiet_traffic();
      read_clip();
    end

    // clearing writes abandoned by reg_rst_n take effect whole or not at all
    for (int phase = 0; phase <= 8; phase++) begin
      data_mode = DATA_CORNER;
      wait_clk(40);
      quiet_traffic();
      wait_settled();
      @(reg_tick);
      csr_issue(1, CLIP_ADDRESS, {31'($urandom), 1'b1}, 0, index);
      while (access_first_edge[index] < 0) @(reg_tick);
      repeat (phase) @(reg_tick);
      register_reset_pulse(8);
      if (access_state[index] == ACCESS_OPEN) fail("CLIP write neither acknowledged nor abandoned");
      wait_reg($urandom_range(2, 4));
      read_clip();
    end

    // both resets with CLIP set
    for (order = 0; order < 3; order++) begin
      start_clamping();
      wait_clk(60);
      read_clip();
      fork
        begin
          @(tick);
          if (order == 1) wait_clk(12);
          core_reset_pulse(32);
        end
        begin
          @(reg_tick);
          if (order == 2) wait_reg(3);
          register_reset_pulse(8);
        end
      join
      wait_reg(3);
      read_clip();
      read_id();
    end

    // normal operation after the resets
    random_delays(delays, 60);
    program_lanes(delays, 16);
    data_mode = DATA_RANDOM;
    valid_percent = 90;
    csr_write(ENABLE_ADDRESS, 32'hF);
    wait_clk(200);
    read_clip();
  endtask

  // Each kind of CLIP check must have been made at least once in the clip run.
  task automatic check_clip_coverage();
    int high;
    int low;
    high = 0;
    low = 0;
    for (int code = 0; code < 16; code++) begin
      high += single_high[code];
      low += single_low[code];
    end
    $display("CLIP checks: %0d of 16 codes set CLIP alone over +127 and %0d under -127, %0d boundary sums at -128 or +128 set it, %0d at -127 or +127 left it",
      high, low, boundary_sets, boundary_holds);
    if (high != 16 || low != 16 || boundary_sets != 16 || boundary_holds != 8)
      fail("not every code set CLIP alone, or not every boundary sum was checked");
    if (clip_set_due == 0 || clip_set_early == 0 || clip_held == 0 || clip_cleared == 0 || clip_clear_told == 0
        || clip_set_wins == 0 || clip_low_writes == 0 || clip_core_reset == 0 || clip_limit_before_reset == 0
        || clip_both_resets == 0 || clip_register_reset == 0 || clip_set_in_register_reset == 0
        || clip_after_reset == 0 || unused_reads < 5 || id_reads == 0)
      fail("the clip run left a kind of CLIP check unmade");
  endtask

  task automatic report_switches();
    string names [4] = '{"ENABLE", "DELAY", "TAP", "CLIP"};
    for (int kind = 0; kind < 4; kind++)
      $display("%s switches: %0d at the due cycle (%0d told apart from one cycle early and late, %0d not told apart, %0d %s",
        names[kind], switch_told_apart[kind] + switch_not_told_apart[kind] + switch_without_effect[kind],
        switch_told_apart[kind], switch_not_told_apart[kind], switch_without_effect[kind],
        $sformatf("without effect at the outputs), %0d among the edges that may have accepted, %0d in the window",
        switch_by_edges[kind], switch_by_window[kind]));
  endtask

  task automatic report_clip();
    $display("CLIP checks: %0d reads (%0d at the known switch cycle, %0d in a window, %0d reading 1)",
      clip_reads_exact + clip_reads_window, clip_reads_exact, clip_reads_window, clip_reads_one);
    $display("CLIP checks: set cycle %0d at s = c + 2 and %0d at s = c + 1, %0d held, %0d cleared (%0d after a limited code in s - 2), %0d set over a clear, %0d writes with bit 0 low",
      clip_set_due, clip_set_early, clip_held, clip_cleared, clip_clear_told, clip_set_wins, clip_low_writes);
    $display("CLIP checks: %0d cleared by rst_n (%0d with a limited code just before R), %0d after both resets, %0d kept through reg_rst_n (%0d set during it), %0d accesses in the first cycle after R",
      clip_core_reset, clip_limit_before_reset, clip_both_resets, clip_register_reset, clip_set_in_register_reset,
      clip_after_reset);
    $display("CLIP checks: %0d reads of 0x03 to 0x07, %0d ID reads, %0d vector clamp flags (%0d limited)",
      unused_reads, id_reads, vector_flags_checked, vector_flags_limited);
  endtask

  task automatic finish_run();
    while (open_access >= 0) @(reg_tick);
    wait_settled();
    wait_clk(40);
    check_step(1);
    if (check_next <= cycle) fail($sformatf("outputs checked only up to cycle %0d", check_next - 1));
    if (read_index < access_count) fail("register reads left unchecked");
    if (vector_flags_checked != vector_lines_played)
      fail($sformatf("%0d vector lines played, %0d clamp flags checked", vector_lines_played, vector_flags_checked));
    report_switches();
    report_clip();
    if (test_name == "clip") check_clip_coverage();
    $display("FIGURE cycles %0d", cycle);
    $display("simulated time %0.1f ns", $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // MAIN
  initial begin
    real skew;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) reg_period_ns = 5.0;
    void'($urandom(seed));

    // Clock edges fall on even picoseconds and reg_clk edges on odd ones, so that they never meet.
    skew = seed[0] ? 0.0048 : -0.0056;
    clk_half_ps = 2 * int'(period_ns * 250.0);
    reg_half_ps = 2 * int'(reg_period_ns * 250.0 * (1.0 + skew));
    reg_phase_ps = 2 * int'($urandom_range(reg_half_ps / 2 - 1)) + 1;
    reg_clk_cycles = int'(real'(reg_half_ps) / real'(clk_half_ps));
    $display("test %s seed %0d: clk %0d ps, reg_clk %0d ps", test_name, seed, 2 * clk_half_ps, 2 * reg_half_ps);

    reset_configuration(0);
    for (int k = 0; k < 4; k++) begin
      run_start[k][0] = HISTORY;
      u_history[k][0] = 0;
      z_i[k][0] = 0;
      z_q[k][0] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      v_i[p][0] = 0;
      v_q[p][0] = 0;
    end

    fork
      forever #(clk_half_ps / 1000.0) clk = ~clk;
      begin
        #(reg_phase_ps / 1000.0);
        forever #(reg_half_ps / 1000.0) reg_clk = ~reg_clk;
      end
    join_none

    data_mode = DATA_RANDOM;
    valid_percent = 50;
    power_on_reset();
    read_id();
    read_clip();
    case (test_name)
      "workload": started_run = RUN_WORKLOAD;
      "vectors": started_run = RUN_VECTORS;
      "idle": started_run = RUN_IDLE;
      "delays": started_run = RUN_DELAYS;
      "registers": started_run = RUN_REGISTERS;
      "live": started_run = RUN_LIVE;
      "core_reset": started_run = RUN_CORE_RESET;
      "reg_reset": started_run = RUN_REGISTER_RESET;
      "resets": started_run = RUN_RESETS;
      "extremes": started_run = RUN_EXTREMES;
      "scan_reset": started_run = RUN_SCAN_RESET;
      "clip": started_run = RUN_CLIP;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (started_run != RUN_NONE) wait (run_finished);
    finish_run();
  end

  // RUN PROCESSES
  // Each run has a process of its own. Verilator copies every task into its caller and splits a process into C++
  // functions only between its top-level statements, so runs called from one case statement would form a single
  // function that takes minutes to compile.
  initial begin
    wait (started_run == RUN_WORKLOAD);
    run_workload();
    run_finished = 1;
  end

  initial begin
    wait (started_run == RUN_VECTORS);
    run_vectors();
    run_finished = 1;
  end

  initial begin
    wait (started_run == RUN_IDLE);
    run_idle();
    run_finished = 1;
  end

  initial begin
    wait (started_run == RUN_DELAYS);
    run_delays();
    run_finished = 1;
  end

  initial begin
    wait (started_run == RUN_REGISTERS);
    run_registers();
    run_finished = 1;
  end

  initial begin
    wait (started_run == RUN_LIVE);
    run_live();
    run_finished = 1;
  end

  initial begin
    wait (started_run == RUN_CORE_RESET);
    run_core_reset();
    run_finished = 1;
  end

  initial begin
    wait (started_run == RUN_REGISTER_RESET);
    run_register_reset();
    run_finished = 1;
  end

  initial begin
    wait (started_run == RUN_RESETS);
    run_resets();
    run_finished = 1;
  end

  initial begin
    wait (started_run == RUN_EXTREMES);
    run_extremes();
    run_finished = 1;
  end

  initial begin
    wait (started_run == RUN_SCAN_RESET);
    run_scan_reset();
    run_finished = 1;
  end

  initial begin
    wait (started_run == RUN_CLIP);
    run_clip();
    run_finished = 1;
  end

endmodule
