// Delay-line SRAM, one 128x64 register file with a clock gate on each port.
`default_nettype none

module cdpc_sram (
  input  wire        clock,
  input  wire        test_enable,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data
);

// PORT CLOCKS
// The macro charges its energy on every clock edge, whatever the enables say, so the ports are gated. The read
// enable of the macro stays high: its model drives X on an edge without it, and the gate already skips the idle edges.
wire write_clock;
wire read_clock;

cdpc_clock_gate u_write_gate (
  .clock       (clock),
  .enable      (write_enable),
  .test_enable (test_enable),
  .gated_clock (write_clock)
);

cdpc_clock_gate u_read_gate (
  .clock       (clock),
  .enable      (read_enable),
  .test_enable (test_enable),
  .gated_clock (read_clock)
);

// MACRO
fakeregfile_128x64 u_macro (
  .wclk      (write_clock),
  .wen_in    (write_enable),
  .waddr_in  (write_address),
  .wdata_in  (write_data),
  .wmask_in  ({64{1'b1}}),
  .rclk      (read_clock),
  .ren_in    (1'b1),
  .raddr_in  (read_address),
  .rdata_out (read_data)
);

endmodule

`default_nettype wire
