// Trilinear sampler

module rce_sampler
  import rce_pkg::*;
#(
  parameter int CONTEXT_W = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic [VOXEL_W-1:0]       trunc_value,

  // corner voxels, rows in bank order
  input  logic                     in_valid,
  input  logic [4*VOXEL_W-1:0]     in_low,
  input  logic [4*VOXEL_W-1:0]     in_high,
  input  logic [3:0]               in_low_trunc,
  input  logic [3:0]               in_high_trunc,
  input  logic [7:0]               in_weight_x,
  input  logic [8:0]               in_weight_y,
  input  logic [8:0]               in_weight_z,
  input  logic [CONTEXT_W-1:0]     in_context,

  // interpolated value
  output logic                     out_valid,
  output logic [VOXEL_W-1:0]       out_value,
  output logic [CONTEXT_W-1:0]     out_context
);

  logic [4*VOXEL_W-1:0]     row_low;
  logic [4*VOXEL_W-1:0]     row_high;
  logic                     along_x_valid;
  logic [4*VOXEL_W-1:0]     along_x;
  logic [18+CONTEXT_W-1:0]  along_x_context;
  logic                     along_y_valid;
  logic [2*VOXEL_W-1:0]     along_y;
  logic [9+CONTEXT_W-1:0]   along_y_context;

  // read unallocated corners as the truncation value
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      row_low[b*VOXEL_W +: VOXEL_W] = in_low_trunc[b] ? trunc_value : in_low[b*VOXEL_W +: VOXEL_W];
      row_high[b*VOXEL_W +: VOXEL_W] = in_high_trunc[b] ? trunc_value : in_high[b*VOXEL_W +: VOXEL_W];
    end
  end

  // interpolate along x, one row in each bank
  rce_sampler_lerp #(
    .LANES     (4),
    .CONTEXT_W (18 + CONTEXT_W)
  ) u_along_x (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .in_valid    (in_valid),
    .in_low      (row_low),
    .in_high     (row_high),
    .in_weight   ({1'b0, in_weight_x}),
    .in_context  ({in_weight_z, in_weight_y, in_context}),
    .out_valid   (along_x_valid),
    .out_value   (along_x),
    .out_context (along_x_context)
  );

  // Interpolate along y between banks {z, 0} and {z, 1}, whatever the rows they
  // hold. Where bank {z, 1} holds row y, the weight comes as 256 - w_y, which
  // gives exactly the lerp with its ends swapped.
  rce_sampler_lerp #(
    .LANES     (2),
    .CONTEXT_W (9 + CONTEXT_W)
  ) u_along_y (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .in_valid    (along_x_valid),
    .in_low      ({along_x[2*VOXEL_W +: VOXEL_W], along_x[0 +: VOXEL_W]}),
    .in_high     ({along_x[3*VOXEL_W +: VOXEL_W], along_x[VOXEL_W +: VOXEL_W]}),
    .in_weight   (along_x_context[CONTEXT_W +: 9]),
    .in_context  ({along_x_context[CONTEXT_W + 9 +: 9], along_x_context[CONTEXT_W-1:0]}),
    .out_valid   (along_y_valid),
    .out_value   (along_y),
    .out_context (along_y_context)
  );

  // interpolate along z between the pairs of even and odd z
  rce_sampler_lerp #(
    .LANES     (1),
    .CONTEXT_W (CONTEXT_W)
  ) u_along_z (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .in_valid    (along_y_valid),
    .in_low      (along_y[0 +: VOXEL_W]),
    .in_high     (along_y[VOXEL_W +: VOXEL_W]),
    .in_weight   (along_y_context[CONTEXT_W +: 9]),
    .in_context  (along_y_context[CONTEXT_W-1:0]),
    .out_valid   (out_valid),
    .out_value   (out_value),
    .out_context (out_context)
  );

endmodule
