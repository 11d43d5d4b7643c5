// One subcarrier lane: input capture, delay line and complex FIR.
`default_nettype none

module cdpc_lane #(
  parameter TAPS = 4
) (
  input  wire                clock,
  input  wire                test_enable,
  input  wire                reset,
  input  wire                enable,
  input  wire [8:0]          delay,
  input  wire [16*TAPS-1:0]  taps,
  input  wire                tap_write,
  input  wire                sample_valid,
  input  wire [7:0]          sample_i,
  input  wire [7:0]          sample_q,
  output wire [9:0]          out_i,
  output wire [9:0]          out_q
);

// INPUT CAPTURE
// The valid is captured with the samples and applied after the flops, so
// that the valid pin drives one flop per lane instead of 16 multiplexers.
reg       capture_valid;
reg [7:0] capture_i;
reg [7:0] capture_q;

always @(posedge clock) begin
  capture_valid <= sample_valid;
  capture_i <= sample_i;
  capture_q <= sample_q;
end

wire [7:0] valid_i = capture_valid ? capture_i : 8'd0;
wire [7:0] valid_q = capture_valid ? capture_q : 8'd0;

// DELAY LINE
wire [7:0] delayed_i;
wire [7:0] delayed_q;

cdpc_delay_line u_delay_line (
  .clock       (clock),
  .test_enable (test_enable),
  .reset       (reset),
  .enable      (enable),
  .delay       (delay),
  .sample_i    (valid_i),
  .sample_q    (valid_q),
  .delayed_i   (delayed_i),
  .delayed_q   (delayed_q)
);

// TRANSPORT TO FIR
reg [7:0] transport_i;
reg [7:0] transport_q;

always @(posedge clock) begin
  transport_i <= delayed_i;
  transport_q <= delayed_q;
end

// FIR
cdpc_fir #(
  .TAPS (TAPS)
) u_fir (
  .clock       (clock),
  .test_enable (test_enable),
  .reset       (reset),
  .enable      (enable),
  .taps        (taps),
  .tap_write   (tap_write),
  .sample_i    (transport_i),
  .sample_q    (transport_q),
  .out_i       (out_i),
  .out_q       (out_q)
);

endmodule

`default_nettype wire
