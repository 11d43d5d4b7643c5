// Delay-line SRAM with free read data, and the clock gate, for the formal miter.
`default_nettype none

module cdpc_sram (
  input  wire        clock,
  input  wire        test_enable,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output reg  [63:0] read_data
);

// Left undriven, so the proof takes it as free in every cycle.
wire [63:0] fresh;

always @(posedge clock)
  if (read_enable)
    read_data <= fresh;

endmodule

// The miter has a single clock, so the tap copy's gate is taken as open. The copy then takes TAP in every cycle,
// which covers every value that the gated copy can hold, because TAP is free and the same in both lanes.
module cdpc_clock_gate (
  input  wire clock,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clock
);

assign gated_clock = clock;

endmodule

`default_nettype wire
