// Raycaster cluster

module rce_cluster
  import rce_pkg::*;
#(
  parameter int PIPES_PER_CLUSTER = PIPES
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [CLUSTER_CHAINS-1:0]       scan_in,
  output logic [CLUSTER_CHAINS-1:0]       scan_out,

  // frame configuration, held by the top
  input  logic                            cfg_flush,
  input  logic [POS_W-1:0]                cfg_origin_x,
  input  logic [POS_W-1:0]                cfg_origin_y,
  input  logic [POS_W-1:0]                cfg_origin_z,
  input  logic [DEPTH_W-1:0]              cfg_t_near,
  input  logic [DEPTH_W-1:0]              cfg_t_far,
  input  logic [STEP_W-1:0]               cfg_trunc_step,
  input  logic [VOXEL_W-1:0]              cfg_trunc_value,

  // rays from the ray generator
  input  logic                            ray_valid,
  input  logic                            ray_pipe,
  input  logic [PIXEL_W-1:0]              ray_pixel_x,
  input  logic [PIXEL_W-1:0]              ray_pixel_y,
  input  logic [DIR_W-1:0]                ray_dir_x,
  input  logic [DIR_W-1:0]                ray_dir_y,
  input  logic [DIR_W-1:0]                ray_dir_z,
  input  logic [NORM_W-1:0]               ray_inv_norm,
  output logic [PIPES_PER_CLUSTER-1:0]    ray_credit,

  // results to the output writer
  output logic                            result_valid,
  output logic [PIXEL_W-1:0]              result_pixel_x,
  output logic [PIXEL_W-1:0]              result_pixel_y,
  output logic [RESULT_W-1:0]             result_data,
  input  logic                            result_credit,

  // probes to the hash partition
  output logic                            probe_req_valid,
  output logic [KEY_W-1:0]                probe_req_key,
  output logic [PROBE_TAG_W-1:0]          probe_req_tag,
  input  logic                            probe_credit,
  input  logic                            probe_rsp_valid,
  input  logic [PROBE_TAG_W-1:0]          probe_rsp_tag,
  input  logic                            probe_rsp_hit,
  input  logic [PTR_W-1:0]                probe_rsp_pointer,

  // block fetches to the fetch unit
  output logic                            fetch_req_valid,
  output logic [PTR_W-1:0]                fetch_req_pointer,
  output logic [FETCH_TAG_W-1:0]          fetch_req_tag,
  input  logic                            fetch_credit,

  // cache fill beats
  input  logic                            fill_valid,
  input  logic [FETCH_TAG_W-1:0]          fill_tag,
  input  logic [BEAT_W-1:0]               fill_beat,
  input  logic [FILL_W-1:0]               fill_data,

  // performance counter events
  output logic [PIPES_PER_CLUSTER-1:0]    perf_step,
  output logic [PIPES_PER_CLUSTER-1:0]    perf_cycle
);

  localparam int PIPE_W = 1;

  // reset and configuration, registered at the input
  logic                            rst_n;
  logic                            flush_q;
  logic [POS_W-1:0]                origin_x_q;
  logic [POS_W-1:0]                origin_y_q;
  logic [POS_W-1:0]                origin_z_q;
  logic [DEPTH_W-1:0]              t_near_q;
  logic [DEPTH_W-1:0]              t_far_q;
  logic [STEP_W-1:0]               trunc_step_q;
  logic [VOXEL_W-1:0]              trunc_value_q;

  // input port registers
  logic                            ray_valid_q;
  logic                            ray_pipe_q;
  logic [PIXEL_W-1:0]              ray_pixel_x_q;
  logic [PIXEL_W-1:0]              ray_pixel_y_q;
  logic [DIR_W-1:0]                ray_dir_x_q;
  logic [DIR_W-1:0]                ray_dir_y_q;
  logic [DIR_W-1:0]                ray_dir_z_q;
  logic [NORM_W-1:0]               ray_inv_norm_q;
  logic                            result_credit_q;
  logic                            probe_credit_q;
  logic                            probe_rsp_valid_q;
  logic [PROBE_TAG_W-1:0]          probe_rsp_tag_q;
  logic                            probe_rsp_hit_q;
  logic [PTR_W-1:0]                probe_rsp_pointer_q;
  logic                            fetch_credit_q;
  logic                            fill_valid_q;
  logic [FETCH_TAG_W-1:0]          fill_tag_q;
  logic [BEAT_W-1:0]               fill_beat_q;
  logic [FILL_W-1:0]               fill_data_q;

  // per pipeline
  logic [PIPES_PER_CLUSTER-1:0]    pipe_ray_valid_q;
  logic [PIPES_PER_CLUSTER-1:0]    pipe_ray_done;
  logic [PIPES_PER_CLUSTER-1:0]    pipe_result_valid;
  logic [PIXEL_W-1:0]              pipe_result_pixel_x [PIPES_PER_CLUSTER];
  logic [PIXEL_W-1:0]              pipe_result_pixel_y [PIPES_PER_CLUSTER];
  logic [RESULT_W-1:0]             pipe_result_data [PIPES_PER_CLUSTER];
  logic [PIPES_PER_CLUSTER-1:0]    pipe_result_take;
  logic [PIPES_PER_CLUSTER-1:0]    pipe_probe_valid;
  logic [KEY_W-1:0]                pipe_probe_key [PIPES_PER_CLUSTER];
  logic [PIPES_PER_CLUSTER-1:0]    pipe_probe_grant;
  logic [PIPES_PER_CLUSTER-1:0]    pipe_response_valid;
  logic [PIPES_PER_CLUSTER-1:0]    pipe_fetch_valid;
  logic [PTR_W-1:0]                pipe_fetch_pointer [PIPES_PER_CLUSTER];
  logic [SLOT_W-1:0]               pipe_fetch_slot [PIPES_PER_CLUSTER];
  logic [PIPES_PER_CLUSTER-1:0]    pipe_fetch_grant;
  logic [PIPES_PER_CLUSTER-1:0]    pipe_fill_valid_q;
  logic [3:0]                      pipe_fill_banks_q [PIPES_PER_CLUSTER];
  logic [PIXEL_W-1:0]              ray_pixel_x_routed;
  logic [PIXEL_W-1:0]              ray_pixel_y_routed;
  logic [DIR_W-1:0]                ray_dir_x_routed;
  logic [DIR_W-1:0]                ray_dir_y_routed;
  logic [DIR_W-1:0]                ray_dir_z_routed;
  logic [NORM_W-1:0]               ray_inv_norm_routed;
  logic [SLOT_W-1:0]               pipe_fill_slot [PIPES_PER_CLUSTER];
  logic [3:0]                      pipe_fill_row [PIPES_PER_CLUSTER];
  logic [PIPES_PER_CLUSTER-1:0]    pipe_fill_last;
  logic [FILL_W-1:0]               pipe_fill_data [PIPES_PER_CLUSTER];
  logic [PIPES_PER_CLUSTER-1:0]    pipe_fill_select;
  logic [PIPES_PER_CLUSTER-1:0]    pipe_perf_step;
  logic [PIPES_PER_CLUSTER-1:0]    pipe_perf_cycle;

  // arbiters and credits
  logic [3:0]                      probe_credits_q;
  logic [3:0]                      fetch_credits_q;
  logic [3:0]                      result_credits_q;
  logic [PIPE_W-1:0]               probe_pointer_q;
  logic [PIPE_W-1:0]               fetch_pointer_q;
  logic [PIPE_W-1:0]               result_pointer_q;
  logic                            probe_send;
  logic                            fetch_send;
  logic                            result_send;
  logic [PIPE_W-1:0]               probe_choice;
  logic [PIPE_W-1:0]               fetch_choice;
  logic [PIPE_W-1:0]               result_choice;
  logic [5:0]                      ray_credits_q [PIPES_PER_CLUSTER];

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // Register the reset once, with no reset of its own.
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // configuration is held by the top between frames
  always_ff @(posedge core_clk) begin
    origin_x_q <= cfg_origin_x;
    origin_y_q <= cfg_origin_y;
    origin_z_q <= cfg_origin_z;
    t_near_q <= cfg_t_near;
    t_far_q <= cfg_t_far;
    trunc_step_q <= cfg_trunc_step;
    trunc_value_q <= cfg_trunc_value;
  end

  // input port registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
      ray_valid_q <= 1'b0;
      result_credit_q <= 1'b0;
      probe_credit_q <= 1'b0;
      probe_rsp_valid_q <= 1'b0;
      fetch_credit_q <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin
      flush_q <= cfg_flush;
      ray_valid_q <= ray_valid;
      result_credit_q <= result_credit;
      probe_credit_q <= probe_credit;
      probe_rsp_valid_q <= probe_rsp_valid;
      fetch_credit_q <= fetch_credit;
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ray_pipe_q <= ray_pipe;
    ray_pixel_x_q <= ray_pixel_x;
    ray_pixel_y_q <= ray_pixel_y;
    ray_dir_x_q <= ray_dir_x;
    ray_dir_y_q <= ray_dir_y;
    ray_dir_z_q <= ray_dir_z;
    ray_inv_norm_q <= ray_inv_norm;
    probe_rsp_tag_q <= probe_rsp_tag;
    probe_rsp_hit_q <= probe_rsp_hit;
    probe_rsp_pointer_q <= probe_rsp_pointer;
    fill_tag_q <= fill_tag;
    fill_beat_q <= fill_beat;
    fill_data_q <= fill_data;
  end

  // delay the ray by the routing register of its valid
  always_ff @(posedge core_clk) begin
    ray_pixel_x_routed <= ray_pixel_x_q;
    ray_pixel_y_routed <= ray_pixel_y_q;
    ray_dir_x_routed <= ray_dir_x_q;
    ray_dir_y_routed <= ray_dir_y_q;
    ray_dir_z_routed <= ray_dir_z_q;
    ray_inv_norm_routed <= ray_inv_norm_q;
  end

  // route rays, probe responses and fill beats to their pipeline
  for (genvar p = 0; p < PIPES_PER_CLUSTER; p++) begin : g_route
    logic                  fill_clk;
    logic [SLOT_W-1:0]     slot_q;
    logic [3:0]            row_q;
    logic                  last_q;
    logic [FILL_W-1:0]     data_q;

    assign pipe_response_valid[p] = probe_rsp_valid_q && (probe_rsp_tag_q == PROBE_TAG_W'(p));
    assign pipe_fill_select[p] = fill_valid_q && (fill_tag_q[FETCH_TAG_W-1] == 1'(p));

    // Beat k writes the banks of z = k div 4, so bit 2 of the beat picks the bank pair.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        pipe_ray_valid_q[p] <= 1'b0;
        pipe_fill_valid_q[p] <= 1'b0;
        pipe_fill_banks_q[p] <= '0;
      end else begin
        pipe_ray_valid_q[p] <= ray_valid_q && (ray_pipe_q == 1'(p));
        pipe_fill_valid_q[p] <= pipe_fill_select[p];
        pipe_fill_banks_q[p] <= pipe_fill_select[p] ? (fill_beat_q[2] ? 4'b1100 : 4'b0011) : 4'b0000;
      end
    end

    rce_clock_gate u_fill_gate (
      .clk       (core_clk),
      .enable    (pipe_fill_select[p] || !rst_n),
      .test_mode (test_mode),
      .gated_clk (fill_clk)
    );

    // keep the beat with its word offset 4(z >> 1) + (y >> 1) in the slot
    always_ff @(posedge fill_clk) begin
      slot_q <= fill_tag_q[SLOT_W-1:0];
      row_q <= {fill_beat_q[4:3], fill_beat_q[1:0]};
      last_q <= fill_beat_q == BEAT_W'(FILL_BEATS - 1);
      data_q <= fill_data_q;
    end

    assign pipe_fill_slot[p] = slot_q;
    assign pipe_fill_row[p] = row_q;
    assign pipe_fill_last[p] = last_q;
    assign pipe_fill_data[p] = data_q;
  end

  // march pipelines
  for (genvar p = 0; p < PIPES_PER_CLUSTER; p++) begin : g_pipe
    rce_march u_march (
      .clk              (core_clk),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .flush            (flush_q),
      .origin_x         (origin_x_q),
      .origin_y         (origin_y_q),
      .origin_z         (origin_z_q),
      .t_near           (t_near_q),
      .t_far            (t_far_q),
      .trunc_step       (trunc_step_q),
      .trunc_value      (trunc_value_q),
      .ray_valid        (pipe_ray_valid_q[p]),
      .ray_pixel_x      (ray_pixel_x_routed),
      .ray_pixel_y      (ray_pixel_y_routed),
      .ray_dir_x        (ray_dir_x_routed),
      .ray_dir_y        (ray_dir_y_routed),
      .ray_dir_z        (ray_dir_z_routed),
      .ray_inv_norm     (ray_inv_norm_routed),
      .ray_done         (pipe_ray_done[p]),
      .result_valid     (pipe_result_valid[p]),
      .result_pixel_x   (pipe_result_pixel_x[p]),
      .result_pixel_y   (pipe_result_pixel_y[p]),
      .result_data      (pipe_result_data[p]),
      .result_take      (pipe_result_take[p]),
      .probe_valid      (pipe_probe_valid[p]),
      .probe_key        (pipe_probe_key[p]),
      .probe_grant      (pipe_probe_grant[p]),
      .response_valid   (pipe_response_valid[p]),
      .response_hit     (probe_rsp_hit_q),
      .response_pointer (probe_rsp_pointer_q),
      .fetch_valid      (pipe_fetch_valid[p]),
      .fetch_pointer    (pipe_fetch_pointer[p]),
      .fetch_slot       (pipe_fetch_slot[p]),
      .fetch_grant      (pipe_fetch_grant[p]),
      .fill_valid       (pipe_fill_valid_q[p]),
      .fill_banks       (pipe_fill_banks_q[p]),
      .fill_slot        (pipe_fill_slot[p]),
      .fill_row         (pipe_fill_row[p]),
      .fill_last        (pipe_fill_last[p]),
      .fill_data        (pipe_fill_data[p]),
      .perf_step        (pipe_perf_step[p]),
      .perf_cycle       (pipe_perf_cycle[p])
    );
  end

  // first requester at or after the round-robin pointer, else the lowest
  function automatic logic [PIPE_W-1:0] round_robin(input logic [PIPES_PER_CLUSTER-1:0] request,
                                                    input logic [PIPE_W-1:0] pointer);
    logic [PIPE_W-1:0] choice;
    choice = '0;
    for (int p = PIPES_PER_CLUSTER - 1; p >= 0; p--) begin
      if (request[p]) begin
        choice = PIPE_W'(p);
      end
    end
    for (int p = PIPES_PER_CLUSTER - 1; p >= 0; p--) begin
      if (request[p] && PIPE_W'(p) >= pointer) begin
        choice = PIPE_W'(p);
      end
    end
    return choice;
  endfunction

  // probe arbiter, one probe a cycle against the probe credits
  // A credit that arrives this cycle may be spent at once, which closes the
  // credit loop in 5 cycles.
  assign probe_choice = round_robin(pipe_probe_valid, probe_pointer_q);
  assign probe_send = |pipe_probe_valid && (probe_credits_q != 4'd0 || probe_credit_q);

  always_comb begin
    for (int p = 0; p < PIPES_PER_CLUSTER; p++) begin
      pipe_probe_grant[p] = probe_send && (probe_choice == PIPE_W'(p));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      probe_req_valid <= 1'b0;
      probe_credits_q <= '0;
      probe_pointer_q <= '0;
    end else begin
      probe_req_valid <= probe_send;
      probe_credits_q <= probe_credits_q + 4'(probe_credit_q) - 4'(probe_send);
      if (probe_send) begin
        probe_pointer_q <= probe_choice + PIPE_W'(1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (probe_send) begin
      probe_req_key <= pipe_probe_key[probe_choice];
      probe_req_tag <= PROBE_TAG_W'(probe_choice);
    end
  end

  // fetch arbiter against the fetch credits
  assign fetch_choice = round_robin(pipe_fetch_valid, fetch_pointer_q);
  assign fetch_send = |pipe_fetch_valid && (fetch_credits_q != 4'd0);

  always_comb begin
    for (int p = 0; p < PIPES_PER_CLUSTER; p++) begin
      pipe_fetch_grant[p] = fetch_send && (fetch_choice == PIPE_W'(p));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fetch_req_valid <= 1'b0;
      fetch_credits_q <= '0;
      fetch_pointer_q <= '0;
    end else begin
      fetch_req_valid <= fetch_send;
      fetch_credits_q <= fetch_credits_q + 4'(fetch_credit_q) - 4'(fetch_send);
      if (fetch_send) begin
        fetch_pointer_q <= fetch_choice + PIPE_W'(1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fetch_send) begin
      fetch_req_pointer <= pipe_fetch_pointer[fetch_choice];
      fetch_req_tag <= {1'(fetch_choice), pipe_fetch_slot[fetch_choice]};
    end
  end

  // result arbiter against the result credits
  assign result_choice = round_robin(pipe_result_valid, result_pointer_q);
  assign result_send = |pipe_result_valid && (result_credits_q != 4'd0);

  always_comb begin
    for (int p = 0; p < PIPES_PER_CLUSTER; p++) begin
      pipe_result_take[p] = result_send && (result_choice == PIPE_W'(p));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_credits_q <= '0;
      result_pointer_q <= '0;
    end else begin
      result_valid <= result_send;
      result_credits_q <= result_credits_q + 4'(result_credit_q) - 4'(result_send);
      if (result_send) begin
        result_pointer_q <= result_choice + PIPE_W'(1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (result_send) begin
      result_pixel_x <= pipe_result_pixel_x[result_choice];
      result_pixel_y <= pipe_result_pixel_y[result_choice];
      result_data <= pipe_result_data[result_choice];
    end
  end

  // Each pipeline grants its RAY_SLOTS credits after reset, one a cycle, and
  // then one for every finished ray.
  for (genvar p = 0; p < PIPES_PER_CLUSTER; p++) begin : g_ray_credit
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        ray_credits_q[p] <= 6'(RAY_SLOTS);
        ray_credit[p] <= 1'b0;
      end else begin
        ray_credits_q[p] <= ray_credits_q[p] + 6'(pipe_ray_done[p]) - 6'(ray_credits_q[p] != 6'd0);
        ray_credit[p] <= ray_credits_q[p] != 6'd0;
      end
    end
  end

  // performance events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      perf_step <= '0;
      perf_cycle <= '0;
    end else begin
      perf_step <= pipe_perf_step;
      perf_cycle <= pipe_perf_cycle;
    end
  end

endmodule
