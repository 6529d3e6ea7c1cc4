// Ray position and block decode

module rce_march_position
  import rce_pkg::*;
#(
  parameter int CONTEXT_W = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     advance,

  // frame configuration
  input  logic [POS_W-1:0]         origin_x,
  input  logic [POS_W-1:0]         origin_y,
  input  logic [POS_W-1:0]         origin_z,
  input  logic [DEPTH_W-1:0]       t_far,
  input  logic [STEP_W-1:0]        trunc_step,

  // ray state read from the slot
  input  logic                     in_valid,
  input  logic                     in_finish,
  input  logic                     in_surface,
  input  logic [4:0]               in_slot,
  input  logic [DEPTH_W:0]         in_t,
  input  logic [3*DEPTH_W-1:0]     in_t_copies,
  input  logic [DIR_W-1:0]         in_dir_x,
  input  logic [DIR_W-1:0]         in_dir_y,
  input  logic [DIR_W-1:0]         in_dir_z,
  input  logic [NORM_W-1:0]        in_inv_norm,
  input  logic [2*PIXEL_W-1:0]     in_pixel,
  input  logic [CONTEXT_W-1:0]     in_context,

  // finished rays leave after the product sum
  output logic                     finish_valid,
  output logic [4:0]               finish_slot,
  output logic [2*PIXEL_W-1:0]     finish_pixel,
  output logic [RESULT_W-1:0]      finish_data,

  // decoded sample position
  output logic                     out_valid,
  output logic [4:0]               out_slot,
  output logic                     out_end,
  output logic [KEY_W-1:0]         out_block,
  output logic [8:0]               out_local,
  output logic [23:0]              out_fraction,
  output logic [12:0]              out_dt_trunc,
  output logic [12:0]              out_dt_block,
  output logic [CONTEXT_W-1:0]     out_context
);

  // stage 3: partial products, one for each nibble of d and of 1/|d|
  logic                     valid3_q;
  logic                     finish3_q;
  logic                     surface3_q;
  logic [4:0]               slot3_q;
  logic [23:0]              part3_q [3][3];
  logic signed [24:0]       part_top3_q [3];
  logic [15:0]              step_part3_q [4];
  logic [11:0]              block_step3_q;
  logic                     beyond3_q;
  logic [DEPTH_W-1:0]       t3_q;
  logic [2*PIXEL_W-1:0]     pixel3_q;
  logic [CONTEXT_W-1:0]     context3_q;

  // stage 4: t x d >>> 14 and the step lengths
  logic                     valid4_q;
  logic                     finish4_q;
  logic                     surface4_q;
  logic [4:0]               slot4_q;
  logic signed [22:0]       product4_q [3];
  logic [12:0]              dt_trunc4_q;
  logic [12:0]              dt_block4_q;
  logic                     beyond4_q;
  logic [DEPTH_W-1:0]       t4_q;
  logic [2*PIXEL_W-1:0]     pixel4_q;
  logic [CONTEXT_W-1:0]     context4_q;

  // stage 5: decoded position
  logic                     valid5_q;

  logic                     stage3_clk;
  logic                     stage4_clk;
  logic                     stage5_clk;
  logic [DIR_W-1:0]         direction [3];
  logic [POS_W-1:0]         origin [3];
  logic [DEPTH_W-1:0]       t_copy [3];
  logic signed [36:0]       product [3];
  logic [27:0]              step_product;
  logic [12:0]              dt_trunc;
  logic [12:0]              dt_block;
  logic [16:0]              scaled [3];
  logic [15:0]              point [3];
  logic signed [26:0]       position [3];
  logic                     in_range [3];

  assign direction[0] = in_dir_x;
  assign direction[1] = in_dir_y;
  assign direction[2] = in_dir_z;
  assign origin[0] = origin_x;
  assign origin[1] = origin_y;
  assign origin[2] = origin_z;

  rce_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    ((in_valid && advance) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage3_clk)
  );

  rce_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    ((valid3_q && advance) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage4_clk)
  );

  rce_clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    ((valid4_q && !finish4_q && advance) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage5_clk)
  );

  // Multiply t by each nibble of d, four rows apiece. The top nibble is signed.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      t_copy[i] = in_t_copies[i*DEPTH_W +: DEPTH_W];
    end
  end

  always_ff @(posedge stage3_clk) begin
    for (int i = 0; i < 3; i++) begin
      logic signed [3:0]  top;
      logic signed [20:0] t_signed;
      top = direction[i][15:12];
      t_signed = {1'b0, t_copy[i]};
      for (int k = 0; k < 3; k++) begin
        part3_q[i][k] <= t_copy[i] * direction[i][4*k +: 4];
      end
      part_top3_q[i] <= t_signed * top;
    end
    for (int k = 0; k < 4; k++) begin
      step_part3_q[k] <= trunc_step * in_inv_norm[4*k +: 4];
    end
    finish3_q <= in_finish;
    surface3_q <= in_surface;
    slot3_q <= in_slot;
    block_step3_q <= in_inv_norm[15:4];
    beyond3_q <= in_t > {1'b0, t_far};
    t3_q <= in_t[DEPTH_W-1:0];
    pixel3_q <= in_pixel;
    context3_q <= in_context;
  end

  // sum the partial products
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      product[i] = (37'(part_top3_q[i]) <<< 12)
                   + 37'({part3_q[i][2], 8'd0})
                   + 37'({part3_q[i][1], 4'd0})
                   + 37'(part3_q[i][0]);
    end
  end

  assign step_product = (28'(step_part3_q[3]) << 12) + (28'(step_part3_q[2]) << 8)
                        + (28'(step_part3_q[1]) << 4) + 28'(step_part3_q[0]);

  // clamp the step lengths to at least one
  assign dt_trunc = (step_product[27:15] == 13'd0) ? 13'd1 : step_product[27:15];
  assign dt_block = (block_step3_q == 12'd0) ? 13'd1 : {1'b0, block_step3_q};

  always_ff @(posedge stage4_clk) begin
    for (int i = 0; i < 3; i++) begin
      product4_q[i] <= product[i][36:14];
    end
    finish4_q <= finish3_q;
    surface4_q <= surface3_q;
    slot4_q <= slot3_q;
    dt_trunc4_q <= dt_trunc;
    dt_block4_q <= dt_block;
    beyond4_q <= beyond3_q;
    t4_q <= t3_q;
    pixel4_q <= pixel3_q;
    context4_q <= context3_q;
  end

  // form the result of a finished ray
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      scaled[i] = product4_q[i][22:6];
      if (scaled[i][16:15] == 2'b00 || scaled[i][16:15] == 2'b11) begin
        point[i] = scaled[i][15:0];
      end else if (scaled[i][16]) begin
        point[i] = 16'h8000;
      end else begin
        point[i] = 16'h7FFF;
      end
    end
  end

  assign finish_valid = valid4_q && finish4_q && advance;
  assign finish_slot = slot4_q;
  assign finish_pixel = pixel4_q;
  assign finish_data = surface4_q ? {t4_q[19:4], point[2], point[1], point[0]} : {16'hFFFF, 48'd0};

  // add the origin
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic signed [26:0] origin_wide;
      logic signed [26:0] product_wide;
      origin_wide = 27'(signed'(origin[i]));
      product_wide = 27'(product4_q[i]);
      position[i] = origin_wide + product_wide;
      in_range[i] = (position[i][26:24] == 3'b000) || (position[i][26:24] == 3'b111);
    end
  end

  always_ff @(posedge stage5_clk) begin
    out_slot <= slot4_q;
    out_end <= beyond4_q || !in_range[0] || !in_range[1] || !in_range[2];
    out_block <= {position[2][24:11], position[1][24:11], position[0][24:11]};
    out_local <= {position[2][10:8], position[1][10:8], position[0][10:8]};
    out_fraction <= {position[2][7:0], position[1][7:0], position[0][7:0]};
    out_dt_trunc <= dt_trunc4_q;
    out_dt_block <= dt_block4_q;
    out_context <= context4_q;
  end

  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3_q <= 1'b0;
      valid4_q <= 1'b0;
      valid5_q <= 1'b0;
    end else if (advance) begin
      valid3_q <= in_valid;
      valid4_q <= valid3_q;
      valid5_q <= valid4_q && !finish4_q;
    end
  end

  assign out_valid = valid5_q;

endmodule
