// Synthesis bank: pair sums, IDFT and eight polyphase branches.
`default_nettype none

module cdpc_bank (
  input  wire        clock,
  input  wire        reset,
  input  wire [39:0] lane_i,    // z_k in bits 10k+9:10k
  input  wire [39:0] lane_q,
  output reg  [3:0]  clip_stage, // limited codes of branches 2k and 2k+1 in bit k
  output wire [63:0] dac_i,     // sample p in bits 8p+7:8p
  output wire [63:0] dac_q
);

  // IDFT
  // Even outputs are multiples of 512 and odd outputs multiples of 2, so only their upper bits are carried.
  wire [11:0] v0_i;
  wire [11:0] v0_q;
  wire [20:0] v1_i;
  wire [20:0] v1_q;
  wire [11:0] v2_i;
  wire [11:0] v2_q;
  wire [20:0] v3_i;
  wire [20:0] v3_q;
  wire [11:0] v4_i;
  wire [11:0] v4_q;
  wire [20:0] v5_i;
  wire [20:0] v5_q;
  wire [11:0] v6_i;
  wire [11:0] v6_q;
  wire [20:0] v7_i;
  wire [20:0] v7_q;

  cdpc_idft u_idft (
    .clock  (clock),
    .lane_i (lane_i),
    .lane_q (lane_q),
    .v0_i   (v0_i),
    .v0_q   (v0_q),
    .v1_i   (v1_i),
    .v1_q   (v1_q),
    .v2_i   (v2_i),
    .v2_q   (v2_q),
    .v3_i   (v3_i),
    .v3_q   (v3_q),
    .v4_i   (v4_i),
    .v4_q   (v4_q),
    .v5_i   (v5_i),
    .v5_q   (v5_q),
    .v6_i   (v6_i),
    .v6_q   (v6_q),
    .v7_i   (v7_i),
    .v7_q   (v7_q)
  );

  // POLYPHASE BRANCHES
  wire [7:0] clamp;

  cdpc_branch #(.BRANCH(0), .G0(-1), .G1(20), .G2(508), .G3(-15)) u_branch0 (
    .clock    (clock),
    .reset    (reset),
    .sample_i (v0_i),
    .sample_q (v0_q),
    .code_i   (dac_i[7:0]),
    .code_q   (dac_q[7:0]),
    .clamp    (clamp[0])
  );

  cdpc_branch #(.BRANCH(1), .G0(-4), .G1(74), .G2(473), .G3(-30)) u_branch1 (
    .clock    (clock),
    .reset    (reset),
    .sample_i (v1_i),
    .sample_q (v1_q),
    .code_i   (dac_i[15:8]),
    .code_q   (dac_q[15:8]),
    .clamp    (clamp[1])
  );

  cdpc_branch #(.BRANCH(2), .G0(-9), .G1(148), .G2(409), .G3(-33)) u_branch2 (
    .clock    (clock),
    .reset    (reset),
    .sample_i (v2_i),
    .sample_q (v2_q),
    .code_i   (dac_i[23:16]),
    .code_q   (dac_q[23:16]),
    .clamp    (clamp[2])
  );

  cdpc_branch #(.BRANCH(3), .G0(-18), .G1(235), .G2(326), .G3(-27)) u_branch3 (
    .clock    (clock),
    .reset    (reset),
    .sample_i (v3_i),
    .sample_q (v3_q),
    .code_i   (dac_i[31:24]),
    .code_q   (dac_q[31:24]),
    .clamp    (clamp[3])
  );

  cdpc_branch #(.BRANCH(4), .G0(-27), .G1(326), .G2(235), .G3(-18)) u_branch4 (
    .clock    (clock),
    .reset    (reset),
    .sample_i (v4_i),
    .sample_q (v4_q),
    .code_i   (dac_i[39:32]),
    .code_q   (dac_q[39:32]),
    .clamp    (clamp[4])
  );

  cdpc_branch #(.BRANCH(5), .G0(-33), .G1(409), .G2(148), .G3(-9)) u_branch5 (
    .clock    (clock),
    .reset    (reset),
    .sample_i (v5_i),
    .sample_q (v5_q),
    .code_i   (dac_i[47:40]),
    .code_q   (dac_q[47:40]),
    .clamp    (clamp[5])
  );

  cdpc_branch #(.BRANCH(6), .G0(-30), .G1(473), .G2(74), .G3(-4)) u_branch6 (
    .clock    (clock),
    .reset    (reset),
    .sample_i (v6_i),
    .sample_q (v6_q),
    .code_i   (dac_i[55:48]),
    .code_q   (dac_q[55:48]),
    .clamp    (clamp[6])
  );

  cdpc_branch #(.BRANCH(7), .G0(-15), .G1(508), .G2(20), .G3(-1)) u_branch7 (
    .clock    (clock),
    .reset    (reset),
    .sample_i (v7_i),
    .sample_q (v7_q),
    .code_i   (dac_i[63:56]),
    .code_q   (dac_q[63:56]),
    .clamp    (clamp[7])
  );

  // CLAMP STATUS STAGE
  // No reset: in reset the lanes feed zeros, so the sums and these flops are zero long before the reset ends.
  always @(posedge clock) begin
    clip_stage[0] <= clamp[0] | clamp[1];
    clip_stage[1] <= clamp[2] | clamp[3];
    clip_stage[2] <= clamp[4] | clamp[5];
    clip_stage[3] <= clamp[6] | clamp[7];
  end

endmodule

`default_nettype wire
