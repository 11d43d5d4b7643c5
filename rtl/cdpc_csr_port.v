// Register clock side of the register port.
module cdpc_csr_port #(
  parameter TAPS = 4,
  parameter REGISTERS = 3 + 4 * (1 + TAPS)
) (
  input             clock,
  input             reset,
  input             csr_req,
  input             csr_we,
  input      [5:0]  csr_addr,
  input      [31:0] csr_wdata,
  output reg        csr_ack,
  output reg [31:0] csr_rdata,
  output reg        request,         // to the core clock domain
  output reg        write,
  output reg [REGISTERS-1:0] select,  // one bit per register, in read mux order
  output reg [31:0] write_data,
  input             core_ack,        // from the core clock domain
  input      [31:0] core_data        // held by the core while core_ack is high
);

  wire ack_synced;
  reg  busy;

  cdpc_sync u_ack_sync (
    .clock(clock),
    .data(core_ack),
    .synced(ack_synced)
  );

  // HANDSHAKE
  wire accept = csr_req & ~busy;
  wire done = request & ack_synced;

  always @(posedge clock) begin
    if (reset)
      busy <= 1'b0;
    else if (accept)
      busy <= 1'b1;
    else if (!request && !ack_synced)
      busy <= 1'b0;
  end

  always @(posedge clock) begin
    if (reset)
      request <= 1'b0;
    else if (accept)
      request <= 1'b1;
    else if (ack_synced)
      request <= 1'b0;
  end

  // ADDRESS DECODE
  // The register is selected here, in reg_clk, so that only a flop per
  // register crosses and the core's write enables stay short.
  reg [REGISTERS-1:0] decoded;
  integer lane;
  integer tap;

  always @* begin
    decoded = {REGISTERS{1'b0}};
    decoded[0] = csr_addr == 6'h00;
    decoded[1] = csr_addr == 6'h01;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      decoded[2+(1+TAPS)*lane] = csr_addr == 8 + 8 * lane;
      for (tap = 0; tap < TAPS; tap = tap + 1)
        decoded[3+(1+TAPS)*lane+tap] = csr_addr == 9 + 8 * lane + tap;
    end
    decoded[REGISTERS-1] = csr_addr == 6'h02;
  end

  // CAPTURED FIELDS
  // No reset: the core may still execute the access while the register reset
  // clears the request, and it must see the fields as captured. In reset they
  // may reload, but only after the request is already down.
  always @(posedge clock) begin
    if (accept) begin
      write <= csr_we;
      select <= decoded;
      write_data <= csr_wdata;
    end
  end

  // COMPLETION
  always @(posedge clock) begin
    if (reset)
      csr_ack <= 1'b0;
    else
      csr_ack <= done;
  end

  always @(posedge clock) begin
    if (reset)
      csr_rdata <= 32'd0;
    else if (done)
      csr_rdata <= write ? 32'd0 : core_data;
  end

endmodule
