// Cluster reset to known outputs

`timescale 1ns/1ps

module rce_cluster_reset_x;

  import rce_pkg::*;

  // Longest stated reset: both pins low together for 20 ns at power-up. The
  // bound after release is the top's whole sequence, which no cluster output
  // may outlast.
  localparam real CORE_PERIOD = 0.709;
  localparam real RESET_NS = 20.0;
  localparam int SETTLE_CYCLES = 265;
  localparam int CHECK_CYCLES = 64;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  // Configuration is held constant by the top. Every payload whose valid is
  // low stays unknown.
  logic                   ray_valid = 1'b0;
  logic                   ray_pipe = 1'bx;
  logic [PIXEL_W-1:0]     ray_pixel_x = 'x;
  logic [PIXEL_W-1:0]     ray_pixel_y = 'x;
  logic [DIR_W-1:0]       ray_dir_x = 'x;
  logic [DIR_W-1:0]       ray_dir_y = 'x;
  logic [DIR_W-1:0]       ray_dir_z = 'x;
  logic [NORM_W-1:0]      ray_inv_norm = 'x;
  logic [PIPES-1:0]       ray_credit;

  logic                   result_valid;
  logic [PIXEL_W-1:0]     result_pixel_x;
  logic [PIXEL_W-1:0]     result_pixel_y;
  logic [RESULT_W-1:0]    result_data;

  logic                   probe_req_valid;
  logic [KEY_W-1:0]       probe_req_key;
  logic [PROBE_TAG_W-1:0] probe_req_tag;
  logic                   probe_rsp_valid = 1'b0;
  logic [PROBE_TAG_W-1:0] probe_rsp_tag = 'x;
  logic                   probe_rsp_hit = 1'bx;
  logic [PTR_W-1:0]       probe_rsp_pointer = 'x;

  logic                   fetch_req_valid;
  logic [PTR_W-1:0]       fetch_req_pointer;
  logic [FETCH_TAG_W-1:0] fetch_req_tag;

  logic                   fill_valid = 1'b0;
  logic [FETCH_TAG_W-1:0] fill_tag = 'x;
  logic [BEAT_W-1:0]      fill_beat = 'x;
  logic [FILL_W-1:0]      fill_data = 'x;

  logic [PIPES-1:0]       perf_step;
  logic [PIPES-1:0]       perf_cycle;
  logic [CLUSTER_CHAINS-1:0] scan_out;

  rce_cluster dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ({CLUSTER_CHAINS{1'b0}}),
    .scan_out          (scan_out),
    .cfg_flush         (1'b0),
    .cfg_origin_x      ({POS_W{1'b0}}),
    .cfg_origin_y      ({POS_W{1'b0}}),
    .cfg_origin_z      ({POS_W{1'b0}}),
    .cfg_t_near        ({DEPTH_W{1'b0}}),
    .cfg_t_far         ({DEPTH_W{1'b0}}),
    .cfg_trunc_step    ({STEP_W{1'b0}}),
    .cfg_trunc_value   ({VOXEL_W{1'b0}}),
    .ray_valid         (ray_valid),
    .ray_pipe          (ray_pipe),
    .ray_pixel_x       (ray_pixel_x),
    .ray_pixel_y       (ray_pixel_y),
    .ray_dir_x         (ray_dir_x),
    .ray_dir_y         (ray_dir_y),
    .ray_dir_z         (ray_dir_z),
    .ray_inv_norm      (ray_inv_norm),
    .ray_credit        (ray_credit),
    .result_valid      (result_valid),
    .result_pixel_x    (result_pixel_x),
    .result_pixel_y    (result_pixel_y),
    .result_data       (result_data),
    .result_credit     (1'b0),
    .probe_req_valid   (probe_req_valid),
    .probe_req_key     (probe_req_key),
    .probe_req_tag     (probe_req_tag),
    .probe_credit      (1'b0),
    .probe_rsp_valid   (probe_rsp_valid),
    .probe_rsp_tag     (probe_rsp_tag),
    .probe_rsp_hit     (probe_rsp_hit),
    .probe_rsp_pointer (probe_rsp_pointer),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_pointer (fetch_req_pointer),
    .fetch_req_tag     (fetch_req_tag),
    .fetch_credit      (1'b0),
    .fill_valid        (fill_valid),
    .fill_tag          (fill_tag),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .perf_step         (perf_step),
    .perf_cycle        (perf_cycle)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Collect the control outputs that are unknown now
  string unknown [$];

  task automatic expect_known(input string name, input logic is_unknown);
    if (is_unknown) unknown.push_back(name);
  endtask

  task automatic sample_controls();
    unknown.delete();
    expect_known("ray_credit", $isunknown(ray_credit));
    expect_known("result_valid", $isunknown(result_valid));
    expect_known("probe_req_valid", $isunknown(probe_req_valid));
    if (probe_req_valid === 1'b1) expect_known("probe_req_tag", $isunknown(probe_req_tag));
    expect_known("fetch_req_valid", $isunknown(fetch_req_valid));
    if (fetch_req_valid === 1'b1) expect_known("fetch_req_tag", $isunknown(fetch_req_tag));
    expect_known("perf_step", $isunknown(perf_step));
    expect_known("perf_cycle", $isunknown(perf_cycle));
  endtask

  function automatic string join_names(input string names [$]);
    string text = "";
    foreach (names[index]) text = {text, (index > 0) ? " " : "", names[index]};
    return text;
  endfunction

  function automatic bit on_edge(input real half_periods);
    return half_periods - $floor(half_periods) < 0.02 || $ceil(half_periods) - half_periods < 0.02;
  endfunction

  int reset_ps;
  real reset_ns;
  int last_unknown = -1;
  int failures = 0;

  initial begin
    reset_ns = RESET_NS;
    if ($value$plusargs("reset_ps=%d", reset_ps)) reset_ns = reset_ps / 1000.0;

    // Refuse a release on a clock edge, which shifts the cycle count by one
    if (on_edge(reset_ns / (CORE_PERIOD / 2.0)))
      $fatal(1, "reset_x rce_cluster: a release at %0.3f ns falls on a core clock edge", reset_ns);
    $display("reset_x rce_cluster: core_rst_n low for %0.3f ns, bound %0d cycles, then %0d checked",
             reset_ns, SETTLE_CYCLES, CHECK_CYCLES);

    // Confirm the start is unknown, or the check proves nothing
    #(CORE_PERIOD / 4.0);
    sample_controls();
    $display("reset_x rce_cluster: %0d control outputs unknown before the first edge", unknown.size());
    if (unknown.size() == 0) failures++;

    // Release the reset between edges
    #(reset_ns - CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    $display("reset_x rce_cluster: released at %0.3f ns", $realtime);

    // Watch every cycle up to the bound, then require known outputs
    for (int cycle = 1; cycle <= SETTLE_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      sample_controls();
      if (unknown.size() > 0) last_unknown = cycle;
      if (cycle % 64 == 0 || cycle == SETTLE_CYCLES)
        $display("reset_x rce_cluster: cycle %0d, %0d control outputs unknown", cycle, unknown.size());
      if (cycle > SETTLE_CYCLES && unknown.size() > 0) begin
        failures++;
        if (failures <= 5)
          $display("reset_x rce_cluster: cycle %0d unknown: %s", cycle, join_names(unknown));
      end
    end

    if (failures == 0) begin
      if (last_unknown < 0)
        $display("reset_x rce_cluster: control outputs known at release");
      else
        $display("reset_x rce_cluster: control outputs known from cycle %0d after release", last_unknown + 1);
      $display("PASS reset_x rce_cluster");
    end else begin
      $display("FAIL reset_x rce_cluster: %0d failed samples (outputs known at power-up, or unknown after the bound)", failures);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
