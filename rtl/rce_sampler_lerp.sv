// Linear interpolation stage group

module rce_sampler_lerp
  import rce_pkg::*;
#(
  parameter int LANES = 1,
  parameter int CONTEXT_W = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       in_valid,
  input  logic [LANES*VOXEL_W-1:0]   in_low,
  input  logic [LANES*VOXEL_W-1:0]   in_high,
  input  logic [8:0]                 in_weight,
  input  logic [CONTEXT_W-1:0]       in_context,

  output logic                       out_valid,
  output logic [LANES*VOXEL_W-1:0]   out_value,
  output logic [CONTEXT_W-1:0]       out_context
);

  logic [2:0]               valid_q;
  logic [2:0]               stage_clk;

  // stage 1: differences
  logic signed [16:0]       difference1_q [LANES];
  logic [VOXEL_W-1:0]       low1_q [LANES];
  (* dont_touch = "true" *)
  logic [8:0]               weight1_q [LANES];
  logic [CONTEXT_W-1:0]     context1_q;

  // stage 2: products with each nibble of the weight, and its top bit
  logic signed [21:0]       part_low2_q [LANES];
  logic signed [21:0]       part_high2_q [LANES];
  logic signed [16:0]       part_top2_q [LANES];
  logic [VOXEL_W-1:0]       low2_q [LANES];
  logic [CONTEXT_W-1:0]     context2_q;


  rce_clock_gate u_gate1 (
    .clk       (clk),
    .enable    (in_valid || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage_clk[0])
  );

  rce_clock_gate u_gate2 (
    .clk       (clk),
    .enable    (valid_q[0] || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage_clk[1])
  );

  rce_clock_gate u_gate3 (
    .clk       (clk),
    .enable    (valid_q[1] || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage_clk[2])
  );

  // take h - e on 17 bits
  always_ff @(posedge stage_clk[0]) begin
    for (int k = 0; k < LANES; k++) begin
      logic signed [16:0] high;
      logic signed [16:0] low;
      high = 17'(signed'(in_high[k*VOXEL_W +: VOXEL_W]));
      low = 17'(signed'(in_low[k*VOXEL_W +: VOXEL_W]));
      difference1_q[k] <= high - low;
      low1_q[k] <= in_low[k*VOXEL_W +: VOXEL_W];
      weight1_q[k] <= in_weight;
    end
    context1_q <= in_context;
  end

  // Multiply by each nibble of w, so that each product has four rows. Each lane
  // has its own copy of w to keep the fan-out low. The weight reaches 256 only
  // for a lerp with its ends swapped.
  always_ff @(posedge stage_clk[1]) begin
    for (int k = 0; k < LANES; k++) begin
      logic signed [4:0] weight_low;
      logic signed [4:0] weight_high;
      weight_low = {1'b0, weight1_q[k][3:0]};
      weight_high = {1'b0, weight1_q[k][7:4]};
      part_low2_q[k] <= difference1_q[k] * weight_low;
      part_high2_q[k] <= difference1_q[k] * weight_high;
      part_top2_q[k] <= weight1_q[k][8] ? difference1_q[k] : 17'sd0;
      low2_q[k] <= low1_q[k];
    end
    context2_q <= context1_q;
  end

  // e + (((h - e) * w) >>> 8) equals (256 e + (h - e) * w) >>> 8, one sum
  always_ff @(posedge stage_clk[2]) begin
    for (int k = 0; k < LANES; k++) begin
      logic signed [26:0] sum;
      logic signed [26:0] base;
      base = 27'(signed'(low2_q[k]));
      sum = ((base + 27'(part_top2_q[k])) <<< 8) + 27'(part_low2_q[k]) + (27'(part_high2_q[k]) <<< 4);
      out_value[k*VOXEL_W +: VOXEL_W] <= sum[23:8];
    end
    out_context <= context2_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], in_valid};
    end
  end

  assign out_valid = valid_q[2];

endmodule
