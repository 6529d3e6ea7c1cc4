// Ray generator

module rce_raygen
  import rce_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 stop,

  // frame
  input  logic                                 frame_start,
  input  logic [PIXEL_W-1:0]                   frame_width,
  input  logic [PIXEL_W-1:0]                   frame_height,
  input  logic [15:0]                          cx,
  input  logic [15:0]                          cy,
  input  logic [23:0]                          inv_fx,
  input  logic [23:0]                          inv_fy,
  input  logic [8:0][DIR_W-1:0]                rotation,
  output logic                                 flush,

  // rays to the clusters
  input  logic [CLUSTERS-1:0][PIPES-1:0]       ray_credit,
  output logic [CLUSTERS-1:0]                  ray_valid,
  output logic                                 ray_pipe,
  output logic [PIXEL_W-1:0]                   ray_pixel_x,
  output logic [PIXEL_W-1:0]                   ray_pixel_y,
  output logic [DIR_W-1:0]                     ray_dir_x,
  output logic [DIR_W-1:0]                     ray_dir_y,
  output logic [DIR_W-1:0]                     ray_dir_z,
  output logic [NORM_W-1:0]                    ray_inv_norm
);

  localparam int PIPELINES = CLUSTERS * PIPES;
  localparam int PIPE_INDEX_W = $clog2(PIPELINES);
  localparam int TILE_W = PIXEL_W - 3;
  localparam int CREDIT_W = $clog2(RAY_SLOTS + 1);

  // saturate to signed 16 bits
  function automatic logic [15:0] sat16(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      sat16 = 16'h7FFF;
    end else if (value < -48'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // Table N[i] = round(32768 / sqrt(1 + i / 16)) for i = 0 to 63, typed in from
  // the output of the reference model's table generator.
  function automatic logic [15:0] norm_table(input logic [5:0] index);
    case (index)
      6'd0: norm_table = 16'd32768;
      6'd1: norm_table = 16'd31790;
      6'd2: norm_table = 16'd30894;
      6'd3: norm_table = 16'd30070;
      6'd4: norm_table = 16'd29309;
      6'd5: norm_table = 16'd28602;
      6'd6: norm_table = 16'd27945;
      6'd7: norm_table = 16'd27330;
      6'd8: norm_table = 16'd26755;
      6'd9: norm_table = 16'd26214;
      6'd10: norm_table = 16'd25705;
      6'd11: norm_table = 16'd25225;
      6'd12: norm_table = 16'd24770;
      6'd13: norm_table = 16'd24339;
      6'd14: norm_table = 16'd23930;
      6'd15: norm_table = 16'd23541;
      6'd16: norm_table = 16'd23170;
      6'd17: norm_table = 16'd22817;
      6'd18: norm_table = 16'd22479;
      6'd19: norm_table = 16'd22155;
      6'd20: norm_table = 16'd21845;
      6'd21: norm_table = 16'd21548;
      6'd22: norm_table = 16'd21263;
      6'd23: norm_table = 16'd20988;
      6'd24: norm_table = 16'd20724;
      6'd25: norm_table = 16'd20470;
      6'd26: norm_table = 16'd20225;
      6'd27: norm_table = 16'd19988;
      6'd28: norm_table = 16'd19760;
      6'd29: norm_table = 16'd19539;
      6'd30: norm_table = 16'd19326;
      6'd31: norm_table = 16'd19119;
      6'd32: norm_table = 16'd18919;
      6'd33: norm_table = 16'd18725;
      6'd34: norm_table = 16'd18536;
      6'd35: norm_table = 16'd18354;
      6'd36: norm_table = 16'd18176;
      6'd37: norm_table = 16'd18004;
      6'd38: norm_table = 16'd17837;
      6'd39: norm_table = 16'd17674;
      6'd40: norm_table = 16'd17515;
      6'd41: norm_table = 16'd17361;
      6'd42: norm_table = 16'd17211;
      6'd43: norm_table = 16'd17064;
      6'd44: norm_table = 16'd16921;
      6'd45: norm_table = 16'd16782;
      6'd46: norm_table = 16'd16646;
      6'd47: norm_table = 16'd16514;
      6'd48: norm_table = 16'd16384;
      6'd49: norm_table = 16'd16257;
      6'd50: norm_table = 16'd16134;
      6'd51: norm_table = 16'd16013;
      6'd52: norm_table = 16'd15895;
      6'd53: norm_table = 16'd15779;
      6'd54: norm_table = 16'd15666;
      6'd55: norm_table = 16'd15555;
      6'd56: norm_table = 16'd15447;
      6'd57: norm_table = 16'd15341;
      6'd58: norm_table = 16'd15237;
      6'd59: norm_table = 16'd15135;
      6'd60: norm_table = 16'd15035;
      6'd61: norm_table = 16'd14937;
      6'd62: norm_table = 16'd14841;
      6'd63: norm_table = 16'd14747;
    endcase
  endfunction

  // Differences N[i] - N[i + 1] of the same table, so that no subtraction
  // sits behind the lookup.
  function automatic logic [9:0] slope_table(input logic [5:0] index);
    case (index)
      6'd0: slope_table = 10'd978;
      6'd1: slope_table = 10'd896;
      6'd2: slope_table = 10'd824;
      6'd3: slope_table = 10'd761;
      6'd4: slope_table = 10'd707;
      6'd5: slope_table = 10'd657;
      6'd6: slope_table = 10'd615;
      6'd7: slope_table = 10'd575;
      6'd8: slope_table = 10'd541;
      6'd9: slope_table = 10'd509;
      6'd10: slope_table = 10'd480;
      6'd11: slope_table = 10'd455;
      6'd12: slope_table = 10'd431;
      6'd13: slope_table = 10'd409;
      6'd14: slope_table = 10'd389;
      6'd15: slope_table = 10'd371;
      6'd16: slope_table = 10'd353;
      6'd17: slope_table = 10'd338;
      6'd18: slope_table = 10'd324;
      6'd19: slope_table = 10'd310;
      6'd20: slope_table = 10'd297;
      6'd21: slope_table = 10'd285;
      6'd22: slope_table = 10'd275;
      6'd23: slope_table = 10'd264;
      6'd24: slope_table = 10'd254;
      6'd25: slope_table = 10'd245;
      6'd26: slope_table = 10'd237;
      6'd27: slope_table = 10'd228;
      6'd28: slope_table = 10'd221;
      6'd29: slope_table = 10'd213;
      6'd30: slope_table = 10'd207;
      6'd31: slope_table = 10'd200;
      6'd32: slope_table = 10'd194;
      6'd33: slope_table = 10'd189;
      6'd34: slope_table = 10'd182;
      6'd35: slope_table = 10'd178;
      6'd36: slope_table = 10'd172;
      6'd37: slope_table = 10'd167;
      6'd38: slope_table = 10'd163;
      6'd39: slope_table = 10'd159;
      6'd40: slope_table = 10'd154;
      6'd41: slope_table = 10'd150;
      6'd42: slope_table = 10'd147;
      6'd43: slope_table = 10'd143;
      6'd44: slope_table = 10'd139;
      6'd45: slope_table = 10'd136;
      6'd46: slope_table = 10'd132;
      6'd47: slope_table = 10'd130;
      6'd48: slope_table = 10'd127;
      6'd49: slope_table = 10'd123;
      6'd50: slope_table = 10'd121;
      6'd51: slope_table = 10'd118;
      6'd52: slope_table = 10'd116;
      6'd53: slope_table = 10'd113;
      6'd54: slope_table = 10'd111;
      6'd55: slope_table = 10'd108;
      6'd56: slope_table = 10'd106;
      6'd57: slope_table = 10'd104;
      6'd58: slope_table = 10'd102;
      6'd59: slope_table = 10'd100;
      6'd60: slope_table = 10'd98;
      6'd61: slope_table = 10'd96;
      6'd62: slope_table = 10'd94;
      6'd63: slope_table = 10'd93;
    endcase
  endfunction


  logic reset_n;

  // take the reset through this unit's own stage
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // register the ray credit ports
  logic [PIPELINES-1:0] credit_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= ray_credit;
    end
  end

  // Register the start and the frame size here, because the configuration
  // copy also feeds the far end of the strip.
  logic              start;
  logic [TILE_W-1:0] tiles_x_last;
  logic [TILE_W-1:0] tiles_y_last;
  logic              tiles_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start <= 1'b0;
      tiles_x_last <= '0;
      tiles_y_last <= '0;
      tiles_any <= 1'b0;
    end else begin
      start <= frame_start;
      tiles_x_last <= frame_width[PIXEL_W-1:3] - 1'b1;
      tiles_y_last <= frame_height[PIXEL_W-1:3] - 1'b1;
      tiles_any <= (frame_width[PIXEL_W-1:3] != '0) && (frame_height[PIXEL_W-1:3] != '0);
    end
  end

  // walk the tiles in frame order
  logic [TILE_W-1:0] next_tile_x;
  logic [TILE_W-1:0] next_tile_y;
  logic              tiles_left;

  // give the lowest pipeline without a tile the next one
  logic [PIPELINES-1:0]    tile_open;
  logic [PIPELINES-1:0]    deal_first;
  logic [PIPE_INDEX_W-1:0] deal_index;
  logic                    deal_any;
  logic                    deal;

  rce_first_set #(.N(PIPELINES)) u_deal (
    .request (~tile_open),
    .first   (deal_first),
    .index   (deal_index),
    .any     (deal_any)
  );

  assign deal = tiles_left && deal_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_tile_x <= '0;
      next_tile_y <= '0;
      tiles_left <= 1'b0;
      flush <= 1'b0;
    end else begin
      flush <= start;
      if (start) begin
        next_tile_x <= '0;
        next_tile_y <= '0;
        tiles_left <= tiles_any;
      end else if (deal) begin
        if (next_tile_x == tiles_x_last) begin
          next_tile_x <= '0;
          next_tile_y <= next_tile_y + 1'b1;
          if (next_tile_y == tiles_y_last) begin
            tiles_left <= 1'b0;
          end
        end else begin
          next_tile_x <= next_tile_x + 1'b1;
        end
      end
    end
  end

  // Pick one pipeline a cycle that holds a credit and has rays left. No
  // ray is issued from the first cycle of a drain.
  logic [PIPELINES-1:0]    eligible;
  logic [PIPELINES-1:0]    issue;
  logic [PIPE_INDEX_W-1:0] issue_index;
  logic                    issue_any;

  rce_arbiter #(.N(PIPELINES)) u_arbiter (
    .clk         (clk),
    .rst_n       (reset_n),
    .request     (eligible),
    .grant       (issue),
    .grant_index (issue_index),
    .granted     (issue_any)
  );

  // track each pipeline's tile and credits
  logic [PIPELINES-1:0][TILE_W-1:0] tile_x;
  logic [PIPELINES-1:0][TILE_W-1:0] tile_y;
  logic [PIPELINES-1:0][5:0]        tile_pixel;

  for (genvar p = 0; p < PIPELINES; p++) begin : g_pipeline
    logic [CREDIT_W-1:0] credits;
    logic [TILE_W-1:0]   open_x;
    logic [TILE_W-1:0]   open_y;
    logic [5:0]          pixel;
    logic                open;

    assign eligible[p] = open && (credits != '0) && !stop;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credits <= '0;
        open <= 1'b0;
        open_x <= '0;
        open_y <= '0;
        pixel <= '0;
      end else begin
        credits <= credits + CREDIT_W'(credit_in[p]) - CREDIT_W'(issue[p]);
        if (deal && deal_first[p]) begin
          open <= 1'b1;
          open_x <= next_tile_x;
          open_y <= next_tile_y;
          pixel <= '0;
        end else if (issue[p]) begin
          pixel <= pixel + 1'b1;
          if (pixel == 6'd63) begin
            open <= 1'b0;
          end
        end
      end
    end

    assign tile_open[p] = open;
    assign tile_x[p] = open_x;
    assign tile_y[p] = open_y;
    assign tile_pixel[p] = pixel;
  end

  // issue the pixel (stage 0)
  logic                    s0_valid;
  logic [PIPE_INDEX_W-1:0] s0_pipe;
  logic [PIXEL_W-1:0]      s0_u;
  logic [PIXEL_W-1:0]      s0_v;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s0_valid <= 1'b0;
      s0_pipe <= '0;
      s0_u <= '0;
      s0_v <= '0;
    end else begin
      s0_valid <= issue_any;
      s0_pipe <= issue_index;
      s0_u <= {tile_x[issue_index], tile_pixel[issue_index][2:0]};
      s0_v <= {tile_y[issue_index], tile_pixel[issue_index][5:3]};
    end
  end

  // Carry the ray's pipeline and pixel beside the arithmetic.
  localparam int TRAIL = 10;
  localparam int TAG_W = 1 + PIPE_INDEX_W + 2 * PIXEL_W;

  logic [TRAIL:1][TAG_W-1:0] trail;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trail <= '0;
    end else begin
      trail[1] <= {s0_valid, s0_pipe, s0_v, s0_u};
      for (int i = 2; i <= TRAIL; i++) begin
        trail[i] <= trail[i-1];
      end
    end
  end

  // offset from the principal point (stage 1, Q.4)
  logic signed [17:0] s1_du;
  logic signed [17:0] s1_dv;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_du <= '0;
      s1_dv <= '0;
    end else begin
      s1_du <= 18'({s0_u, 4'd8}) - 18'(cx);
      s1_dv <= 18'({s0_v, 4'd8}) - 18'(cy);
    end
  end

  // multiply by 4-bit slices of 1/f (stage 2)
  localparam int FOCAL_SLICES = 6;

  logic [FOCAL_SLICES-1:0][21:0] s2_a_part;
  logic [FOCAL_SLICES-1:0][21:0] s2_b_part;

  for (genvar k = 0; k < FOCAL_SLICES; k++) begin : g_focal
    logic signed [4:0]  fx_slice;
    logic signed [4:0]  fy_slice;
    logic signed [21:0] a_part;
    logic signed [21:0] b_part;

    assign fx_slice = $signed({1'b0, inv_fx[4*k +: 4]});
    assign fy_slice = $signed({1'b0, inv_fy[4*k +: 4]});
    assign a_part = s1_du * fx_slice;
    assign b_part = s1_dv * fy_slice;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        s2_a_part[k] <= '0;
        s2_b_part[k] <= '0;
      end else begin
        s2_a_part[k] <= a_part;
        s2_b_part[k] <= b_part;
      end
    end
  end

  // add the low and high slices (stage 3)
  logic signed [30:0] s3_a_low;
  logic signed [30:0] s3_a_high;
  logic signed [30:0] s3_b_low;
  logic signed [30:0] s3_b_high;

  function automatic logic signed [30:0] slice_sum(input logic [21:0] part0, input logic [21:0] part1,
                                                   input logic [21:0] part2);
    logic signed [30:0] wide0;
    logic signed [30:0] wide1;
    logic signed [30:0] wide2;
    wide0 = $signed(part0);
    wide1 = $signed(part1);
    wide2 = $signed(part2);
    slice_sum = wide0 + (wide1 <<< 4) + (wide2 <<< 8);
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_a_low <= '0;
      s3_a_high <= '0;
      s3_b_low <= '0;
      s3_b_high <= '0;
    end else begin
      s3_a_low <= slice_sum(s2_a_part[0], s2_a_part[1], s2_a_part[2]);
      s3_a_high <= slice_sum(s2_a_part[3], s2_a_part[4], s2_a_part[5]);
      s3_b_low <= slice_sum(s2_b_part[0], s2_b_part[1], s2_b_part[2]);
      s3_b_high <= slice_sum(s2_b_part[3], s2_b_part[4], s2_b_part[5]);
    end
  end

  // Form a and b (stage 4, Q2.14). Keep one copy for each rotation row and
  // one for the squares, because a single register bit would fan out to
  // every multiplier of stage 5.
  localparam int COPIES = 4;

  logic signed [43:0]       a_product;
  logic signed [43:0]       b_product;
  logic signed [43:0]       a_low_wide;
  logic signed [43:0]       a_high_wide;
  logic signed [43:0]       b_low_wide;
  logic signed [43:0]       b_high_wide;
  logic [15:0]              a_value;
  logic [15:0]              b_value;
  logic [COPIES-1:0][15:0]  s4_a;
  logic [COPIES-1:0][15:0]  s4_b;

  assign a_low_wide = s3_a_low;
  assign a_high_wide = s3_a_high;
  assign b_low_wide = s3_b_low;
  assign b_high_wide = s3_b_high;
  assign a_product = (a_high_wide <<< 12) + a_low_wide;
  assign b_product = (b_high_wide <<< 12) + b_low_wide;
  assign a_value = sat16(48'(a_product >>> 14));
  assign b_value = sat16(48'(b_product >>> 14));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_a <= '0;
      s4_b <= '0;
    end else begin
      s4_a <= {COPIES{a_value}};
      s4_b <= {COPIES{b_value}};
    end
  end

  // multiply by 4-bit slices of a and b (stage 5)
  localparam int SLICES = 4;

  function automatic logic signed [4:0] slice_of(input logic [15:0] value, input int k);
    if (k == SLICES - 1) begin
      slice_of = $signed({value[15], value[15:12]});
    end else begin
      slice_of = $signed({1'b0, value[4*k +: 4]});
    end
  endfunction

  logic [2:0][SLICES-1:0][20:0] s5_ra;
  logic [2:0][SLICES-1:0][20:0] s5_rb;
  logic [SLICES-1:0][20:0]      s5_aa;
  logic [SLICES-1:0][20:0]      s5_bb;

  for (genvar i = 0; i < 3; i++) begin : g_rotate
    logic signed [15:0] r0;
    logic signed [15:0] r1;

    assign r0 = rotation[3*i];
    assign r1 = rotation[3*i+1];

    for (genvar k = 0; k < SLICES; k++) begin : g_slice
      logic signed [20:0] ra;
      logic signed [20:0] rb;

      assign ra = r0 * slice_of(s4_a[i], k);
      assign rb = r1 * slice_of(s4_b[i], k);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          s5_ra[i][k] <= '0;
          s5_rb[i][k] <= '0;
        end else begin
          s5_ra[i][k] <= ra;
          s5_rb[i][k] <= rb;
        end
      end
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_square
    logic signed [15:0] a_square;
    logic signed [15:0] b_square;
    logic signed [20:0] aa;
    logic signed [20:0] bb;

    assign a_square = s4_a[COPIES-1];
    assign b_square = s4_b[COPIES-1];
    assign aa = a_square * slice_of(s4_a[COPIES-1], k);
    assign bb = b_square * slice_of(s4_b[COPIES-1], k);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        s5_aa[k] <= '0;
        s5_bb[k] <= '0;
      end else begin
        s5_aa[k] <= aa;
        s5_bb[k] <= bb;
      end
    end
  end

  // Add the slices in pairs (stage 6), then the pairs (stage 7). A single
  // four-input sum behind the slice products missed the cycle.
  function automatic logic signed [24:0] pair_of(input logic [20:0] low, input logic [20:0] high);
    logic signed [24:0] wide_low;
    logic signed [24:0] wide_high;
    wide_low = $signed(low);
    wide_high = $signed(high);
    pair_of = wide_low + (wide_high <<< 4);
  endfunction

  function automatic logic signed [32:0] product_of(input logic [1:0][24:0] pair);
    logic signed [32:0] wide_low;
    logic signed [32:0] wide_high;
    wide_low = $signed(pair[0]);
    wide_high = $signed(pair[1]);
    product_of = wide_low + (wide_high <<< 8);
  endfunction

  logic [2:0][1:0][24:0] s6_ra;
  logic [2:0][1:0][24:0] s6_rb;
  logic [1:0][24:0]      s6_aa;
  logic [1:0][24:0]      s6_bb;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s6_ra <= '0;
      s6_rb <= '0;
      s6_aa <= '0;
      s6_bb <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 2; j++) begin
          s6_ra[i][j] <= pair_of(s5_ra[i][2*j], s5_ra[i][2*j+1]);
          s6_rb[i][j] <= pair_of(s5_rb[i][2*j], s5_rb[i][2*j+1]);
        end
      end
      for (int j = 0; j < 2; j++) begin
        s6_aa[j] <= pair_of(s5_aa[2*j], s5_aa[2*j+1]);
        s6_bb[j] <= pair_of(s5_bb[2*j], s5_bb[2*j+1]);
      end
    end
  end

  logic [2:0][32:0]   s7_ra;
  logic [2:0][32:0]   s7_rb;
  logic signed [32:0] s7_aa;
  logic signed [32:0] s7_bb;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s7_ra <= '0;
      s7_rb <= '0;
      s7_aa <= '0;
      s7_bb <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        s7_ra[i] <= product_of(s6_ra[i]);
        s7_rb[i] <= product_of(s6_rb[i]);
      end
      s7_aa <= product_of(s6_aa);
      s7_bb <= product_of(s6_bb);
    end
  end

  // form d and a^2 + b^2 (stage 8, Q2.14)
  logic [2:0][DIR_W-1:0] s8_d;
  logic [15:0]           s8_s;
  logic signed [33:0]    square_sum;
  logic signed [33:0]    aa_wide;
  logic signed [33:0]    bb_wide;

  assign aa_wide = s7_aa;
  assign bb_wide = s7_bb;
  assign square_sum = aa_wide + bb_wide;

  for (genvar i = 0; i < 3; i++) begin : g_direction
    logic signed [33:0] ra;
    logic signed [33:0] rb;
    logic signed [33:0] r2;
    logic signed [33:0] sum;

    assign ra = $signed(s7_ra[i]);
    assign rb = $signed(s7_rb[i]);
    assign r2 = $signed(rotation[3*i+2]);
    assign sum = ra + rb + (r2 <<< 14);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        s8_d[i] <= '0;
      end else begin
        s8_d[i] <= sat16(48'(sum >>> 14));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s8_s <= '0;
    end else if (square_sum[33:30] != 4'd0) begin
      s8_s <= 16'hFFFF;
    end else begin
      s8_s <= square_sum[29:14];
    end
  end

  // look up the norm table (stage 9)
  logic [15:0]           s9_norm;
  logic [9:0]            s9_slope;
  logic [9:0]            s9_fraction;
  logic [2:0][DIR_W-1:0] s9_d;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s9_norm <= '0;
      s9_slope <= '0;
      s9_fraction <= '0;
      s9_d <= '0;
    end else begin
      s9_norm <= norm_table(s8_s[15:10]);
      s9_slope <= slope_table(s8_s[15:10]);
      s9_fraction <= s8_s[9:0];
      s9_d <= s8_d;
    end
  end

  // interpolate in two halves (stage 10)
  logic [15:0]           s10_norm;
  logic [14:0]           s10_step_high;
  logic [14:0]           s10_step_low;
  logic [2:0][DIR_W-1:0] s10_d;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s10_norm <= '0;
      s10_step_high <= '0;
      s10_step_low <= '0;
      s10_d <= '0;
    end else begin
      s10_norm <= s9_norm;
      s10_step_high <= s9_slope * s9_fraction[9:5];
      s10_step_low <= s9_slope * s9_fraction[4:0];
      s10_d <= s9_d;
    end
  end

  // drive one ray bus to all clusters
  logic                    out_valid;
  logic [PIPE_INDEX_W-1:0] out_pipe;
  logic [PIXEL_W-1:0]      out_u;
  logic [PIXEL_W-1:0]      out_v;
  logic                    ray_clk;

  assign {out_valid, out_pipe, out_v, out_u} = trail[TRAIL];

  rce_clock_gate u_ray_gate (
    .clk       (clk),
    .enable    (out_valid || !reset_n),
    .test_mode (test_mode),
    .gated_clk (ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    if (!reset_n) begin
      ray_pipe <= 1'b0;
      ray_pixel_x <= '0;
      ray_pixel_y <= '0;
      ray_dir_x <= '0;
      ray_dir_y <= '0;
      ray_dir_z <= '0;
      ray_inv_norm <= '0;
    end else begin
      ray_pipe <= (PIPES > 1) ? out_pipe[0] : 1'b0;
      ray_pixel_x <= out_u;
      ray_pixel_y <= out_v;
      ray_dir_x <= s10_d[0];
      ray_dir_y <= s10_d[1];
      ray_dir_z <= s10_d[2];
      ray_inv_norm <= s10_norm - 16'(({s10_step_high, 5'd0} + 20'(s10_step_low)) >> 10);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ray_valid <= '0;
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
        ray_valid[c] <= out_valid && (out_pipe / PIPE_INDEX_W'(PIPES) == PIPE_INDEX_W'(c));
      end
    end
  end

endmodule
