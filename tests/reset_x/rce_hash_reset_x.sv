// Hash reset to known outputs

`timescale 1ns/1ps

module rce_hash_reset_x;

  import rce_pkg::*;

  // Longest stated reset: both pins low together for 20 ns at power-up. The
  // bound after release is the hash's own sequence to insert_ready and the
  // first probe credit, the 256-row bucket clear included.
  localparam real CORE_PERIOD = 0.709;
  localparam real RESET_NS = 20.0;
  localparam int SETTLE_CYCLES = 259;
  localparam int CHECK_CYCLES = 64;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  // probe ports, idle with unknown payload
  logic [3:0]             probe_req_valid = '0;
  logic [KEY_W-1:0]       probe_req_key [4];
  logic [PROBE_TAG_W-1:0] probe_req_tag [4];
  logic [3:0]             probe_credit;
  logic [3:0]             probe_rsp_valid;
  logic [PROBE_TAG_W-1:0] probe_rsp_tag [4];
  logic [3:0]             probe_rsp_hit;
  logic [PTR_W-1:0]       probe_rsp_pointer [4];

  logic        insert_valid = 1'b0;
  logic        insert_ready;
  logic [63:0] insert_data = 'x;
  logic        insert_overflow;
  logic [HASH_CHAINS-1:0] scan_out;

  initial begin
    for (int port = 0; port < 4; port++) begin
      probe_req_key[port] = 'x;
      probe_req_tag[port] = 'x;
    end
  end

  rce_hash dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ({HASH_CHAINS{1'b0}}),
    .scan_out           (scan_out),
    .probe0_req_valid   (probe_req_valid[0]),
    .probe0_req_key     (probe_req_key[0]),
    .probe0_req_tag     (probe_req_tag[0]),
    .probe0_credit      (probe_credit[0]),
    .probe0_rsp_valid   (probe_rsp_valid[0]),
    .probe0_rsp_tag     (probe_rsp_tag[0]),
    .probe0_rsp_hit     (probe_rsp_hit[0]),
    .probe0_rsp_pointer (probe_rsp_pointer[0]),
    .probe1_req_valid   (probe_req_valid[1]),
    .probe1_req_key     (probe_req_key[1]),
    .probe1_req_tag     (probe_req_tag[1]),
    .probe1_credit      (probe_credit[1]),
    .probe1_rsp_valid   (probe_rsp_valid[1]),
    .probe1_rsp_tag     (probe_rsp_tag[1]),
    .probe1_rsp_hit     (probe_rsp_hit[1]),
    .probe1_rsp_pointer (probe_rsp_pointer[1]),
    .probe2_req_valid   (probe_req_valid[2]),
    .probe2_req_key     (probe_req_key[2]),
    .probe2_req_tag     (probe_req_tag[2]),
    .probe2_credit      (probe_credit[2]),
    .probe2_rsp_valid   (probe_rsp_valid[2]),
    .probe2_rsp_tag     (probe_rsp_tag[2]),
    .probe2_rsp_hit     (probe_rsp_hit[2]),
    .probe2_rsp_pointer (probe_rsp_pointer[2]),
    .probe3_req_valid   (probe_req_valid[3]),
    .probe3_req_key     (probe_req_key[3]),
    .probe3_req_tag     (probe_req_tag[3]),
    .probe3_credit      (probe_credit[3]),
    .probe3_rsp_valid   (probe_rsp_valid[3]),
    .probe3_rsp_tag     (probe_rsp_tag[3]),
    .probe3_rsp_hit     (probe_rsp_hit[3]),
    .probe3_rsp_pointer (probe_rsp_pointer[3]),
    .insert_valid       (insert_valid),
    .insert_ready       (insert_ready),
    .insert_data        (insert_data),
    .insert_overflow    (insert_overflow)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Collect the control outputs that are unknown now
  string unknown [$];

  task automatic expect_known(input string name, input logic is_unknown);
    if (is_unknown) unknown.push_back(name);
  endtask

  task automatic sample_controls();
    unknown.delete();
    for (int port = 0; port < 4; port++) begin
      expect_known($sformatf("probe%0d_credit", port), $isunknown(probe_credit[port]));
      expect_known($sformatf("probe%0d_rsp_valid", port), $isunknown(probe_rsp_valid[port]));
      if (probe_rsp_valid[port] === 1'b1) begin
        expect_known($sformatf("probe%0d_rsp_tag", port), $isunknown(probe_rsp_tag[port]));
        expect_known($sformatf("probe%0d_rsp_hit", port), $isunknown(probe_rsp_hit[port]));
      end
    end
    expect_known("insert_ready", $isunknown(insert_ready));
    expect_known("insert_overflow", $isunknown(insert_overflow));
  endtask

  function automatic bit on_edge(input real half_periods);
    return half_periods - $floor(half_periods) < 0.02 || $ceil(half_periods) - half_periods < 0.02;
  endfunction

  int reset_ps;
  real reset_ns;
  int last_unknown = -1;
  int ready_cycle = -1;
  int credit_cycle = -1;
  int failures = 0;

  initial begin
    reset_ns = RESET_NS;
    if ($value$plusargs("reset_ps=%d", reset_ps)) reset_ns = reset_ps / 1000.0;

    // Refuse a release on a clock edge, which shifts the cycle count by one
    if (on_edge(reset_ns / (CORE_PERIOD / 2.0)))
      $fatal(1, "reset_x rce_hash: a release at %0.3f ns falls on a core clock edge", reset_ns);
    $display("reset_x rce_hash: core_rst_n low for %0.3f ns, bound %0d cycles, then %0d checked",
             reset_ns, SETTLE_CYCLES, CHECK_CYCLES);

    // Confirm the start is unknown, or the check proves nothing
    #(CORE_PERIOD / 4.0);
    sample_controls();
    $display("reset_x rce_hash: %0d control outputs unknown before the first edge", unknown.size());
    if (unknown.size() == 0) failures++;

    // Release the reset between edges
    #(reset_ns - CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    $display("reset_x rce_hash: released at %0.3f ns", $realtime);

    // Watch every cycle up to the bound, then require known outputs
    for (int cycle = 1; cycle <= SETTLE_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      sample_controls();
      if (unknown.size() > 0) last_unknown = cycle;
      if (ready_cycle < 0 && insert_ready === 1'b1) ready_cycle = cycle;
      if (credit_cycle < 0 && probe_credit !== 4'b0000 && !$isunknown(probe_credit)) credit_cycle = cycle;
      if (cycle % 64 == 0 || cycle == SETTLE_CYCLES)
        $display("reset_x rce_hash: cycle %0d, %0d control outputs unknown", cycle, unknown.size());
      if (cycle > SETTLE_CYCLES && unknown.size() > 0) begin
        failures++;
        if (failures <= 5)
          $display("reset_x rce_hash: cycle %0d unknown: %s", cycle, join_names(unknown));
      end
    end

    // Require insert_ready and the first probe credit within the bound
    $display("reset_x rce_hash: insert_ready high from cycle %0d, first probe credit in cycle %0d",
             ready_cycle, credit_cycle);
    if (ready_cycle < 0 || ready_cycle > SETTLE_CYCLES || credit_cycle < 0 || credit_cycle > SETTLE_CYCLES) begin
      failures++;
      $display("reset_x rce_hash: insert_ready or the first probe credit is later than cycle %0d", SETTLE_CYCLES);
    end

    if (failures == 0) begin
      if (last_unknown < 0)
        $display("reset_x rce_hash: control outputs known at release");
      else
        $display("reset_x rce_hash: control outputs known from cycle %0d after release", last_unknown + 1);
      $display("PASS reset_x rce_hash");
    end else begin
      $display("FAIL reset_x rce_hash: %0d failures (outputs known at power-up, unknown or not ready after the bound)", failures);
      $error("control outputs unknown or late after reset");
    end
    $finish;
  end

  function automatic string join_names(input string names [$]);
    string text = "";
    foreach (names[index]) text = {text, (index > 0) ? " " : "", names[index]};
    return text;
  endfunction

endmodule
