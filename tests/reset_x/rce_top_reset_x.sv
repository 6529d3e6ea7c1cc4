// Top reset to known outputs

`timescale 1ns/1ps

module rce_top_reset_x;

  import rce_pkg::*;

  // Longest stated reset: both pins low together for 20 ns at power-up. The
  // bound is the core's sequence to insert_ready at the top after both
  // resets, 279 cycles from the first edge that samples the released pins,
  // which is cycle 1 here.
  localparam real CORE_PERIOD = 0.709;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE = 0.31;
  localparam real RESET_NS = 20.0;
  localparam int SETTLE_CYCLES = 1 + 279;
  localparam int CHECK_CYCLES = 64;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // AXI read, idle slave
  logic                  fetch_axi_arvalid;
  logic [AXI_ID_W-1:0]   fetch_axi_arid;
  logic [AXI_ADDR_W-1:0] fetch_axi_araddr;
  logic [7:0]            fetch_axi_arlen;
  logic [2:0]            fetch_axi_arsize;
  logic [1:0]            fetch_axi_arburst;
  logic                  fetch_axi_rready;
  logic [FILL_W-1:0]     fetch_axi_rdata = 'x;

  // AXI write, idle slave
  logic                    out_axi_awvalid;
  logic [AXI_ID_W-1:0]     out_axi_awid;
  logic [AXI_ADDR_W-1:0]   out_axi_awaddr;
  logic [7:0]              out_axi_awlen;
  logic [2:0]              out_axi_awsize;
  logic [1:0]              out_axi_awburst;
  logic                    out_axi_wvalid;
  logic [OUT_DATA_W-1:0]   out_axi_wdata;
  logic [OUT_DATA_W/8-1:0] out_axi_wstrb;
  logic                    out_axi_wlast;
  logic                    out_axi_bready;

  logic         insert_ready;
  logic         keyframe_out_valid;
  logic [287:0] keyframe_out_data;

  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic [TOP_CHAINS-1:0] scan_out;

  rce_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ({TOP_CHAINS{1'b0}}),
    .scan_out           (scan_out),
    .fetch_axi_arvalid  (fetch_axi_arvalid),
    .fetch_axi_arready  (1'b0),
    .fetch_axi_arid     (fetch_axi_arid),
    .fetch_axi_araddr   (fetch_axi_araddr),
    .fetch_axi_arlen    (fetch_axi_arlen),
    .fetch_axi_arsize   (fetch_axi_arsize),
    .fetch_axi_arburst  (fetch_axi_arburst),
    .fetch_axi_rvalid   (1'b0),
    .fetch_axi_rready   (fetch_axi_rready),
    .fetch_axi_rid      ({AXI_ID_W{1'bx}}),
    .fetch_axi_rdata    (fetch_axi_rdata),
    .fetch_axi_rresp    (2'bxx),
    .fetch_axi_rlast    (1'bx),
    .out_axi_awvalid    (out_axi_awvalid),
    .out_axi_awready    (1'b0),
    .out_axi_awid       (out_axi_awid),
    .out_axi_awaddr     (out_axi_awaddr),
    .out_axi_awlen      (out_axi_awlen),
    .out_axi_awsize     (out_axi_awsize),
    .out_axi_awburst    (out_axi_awburst),
    .out_axi_wvalid     (out_axi_wvalid),
    .out_axi_wready     (1'b0),
    .out_axi_wdata      (out_axi_wdata),
    .out_axi_wstrb      (out_axi_wstrb),
    .out_axi_wlast      (out_axi_wlast),
    .out_axi_bvalid     (1'b0),
    .out_axi_bready     (out_axi_bready),
    .out_axi_bid        ({AXI_ID_W{1'bx}}),
    .out_axi_bresp      (2'bxx),
    .insert_valid       (1'b0),
    .insert_ready       (insert_ready),
    .insert_data        ({64{1'bx}}),
    .keyframe_in_valid  (1'b0),
    .keyframe_in_data   ({288{1'bx}}),
    .keyframe_out_valid (keyframe_out_valid),
    .keyframe_out_data  (keyframe_out_data),
    .ahb_hsel           (1'b0),
    .ahb_haddr          ({12{1'bx}}),
    .ahb_htrans         (2'b00),
    .ahb_hwrite         (1'bx),
    .ahb_hsize          (3'bxxx),
    .ahb_hwdata         ({32{1'bx}}),
    .ahb_hready         (1'b1),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .irq                (irq)
  );

  // Run the two clocks unrelated
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Collect the control outputs that are unknown now
  string unknown [$];

  task automatic expect_known(input string name, input logic is_unknown);
    if (is_unknown) unknown.push_back(name);
  endtask

  task automatic sample_controls();
    unknown.delete();
    expect_known("fetch_axi_arvalid", $isunknown(fetch_axi_arvalid));
    if (fetch_axi_arvalid === 1'b1) begin
      expect_known("fetch_axi_arid", $isunknown(fetch_axi_arid));
      expect_known("fetch_axi_araddr", $isunknown(fetch_axi_araddr));
      expect_known("fetch_axi_arlen", $isunknown(fetch_axi_arlen));
      expect_known("fetch_axi_arsize", $isunknown(fetch_axi_arsize));
      expect_known("fetch_axi_arburst", $isunknown(fetch_axi_arburst));
    end
    expect_known("fetch_axi_rready", $isunknown(fetch_axi_rready));
    expect_known("out_axi_awvalid", $isunknown(out_axi_awvalid));
    if (out_axi_awvalid === 1'b1) begin
      expect_known("out_axi_awid", $isunknown(out_axi_awid));
      expect_known("out_axi_awaddr", $isunknown(out_axi_awaddr));
      expect_known("out_axi_awlen", $isunknown(out_axi_awlen));
      expect_known("out_axi_awsize", $isunknown(out_axi_awsize));
      expect_known("out_axi_awburst", $isunknown(out_axi_awburst));
    end
    expect_known("out_axi_wvalid", $isunknown(out_axi_wvalid));
    if (out_axi_wvalid === 1'b1) expect_known("out_axi_wlast", $isunknown(out_axi_wlast));
    expect_known("out_axi_bready", $isunknown(out_axi_bready));
    expect_known("insert_ready", $isunknown(insert_ready));
    expect_known("keyframe_out_valid", $isunknown(keyframe_out_valid));
    expect_known("ahb_hreadyout", $isunknown(ahb_hreadyout));
    expect_known("ahb_hresp", $isunknown(ahb_hresp));
    expect_known("irq", $isunknown(irq));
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
  int ready_cycle = -1;
  int failures = 0;

  initial begin
    reset_ns = RESET_NS;
    if ($value$plusargs("reset_ps=%d", reset_ps)) reset_ns = reset_ps / 1000.0;

    // Refuse a release on a clock edge, which shifts the cycle count by one
    if (on_edge(reset_ns / (CORE_PERIOD / 2.0)))
      $fatal(1, "reset_x rce_top: a release at %0.3f ns falls on a core clock edge", reset_ns);
    if (on_edge((reset_ns - FABRIC_PHASE) / (FABRIC_PERIOD / 2.0)))
      $fatal(1, "reset_x rce_top: a release at %0.3f ns falls on a fabric clock edge", reset_ns);
    $display("reset_x rce_top: both resets low for %0.3f ns, bound %0d core cycles, then %0d checked",
             reset_ns, SETTLE_CYCLES, CHECK_CYCLES);

    // Confirm the start is unknown, or the check proves nothing
    #(CORE_PERIOD / 4.0);
    sample_controls();
    $display("reset_x rce_top: %0d control outputs unknown before the first edge", unknown.size());
    if (unknown.size() == 0) failures++;

    // Release both resets together, between edges of either clock
    #(reset_ns - CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("reset_x rce_top: released at %0.3f ns", $realtime);

    // Watch every core cycle up to the bound, then require known outputs
    for (int cycle = 1; cycle <= SETTLE_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      sample_controls();
      if (unknown.size() > 0) last_unknown = cycle;
      if (ready_cycle < 0 && insert_ready === 1'b1) ready_cycle = cycle;
      if (cycle % 64 == 0 || cycle == SETTLE_CYCLES)
        $display("reset_x rce_top: cycle %0d, %0d control outputs unknown", cycle, unknown.size());
      if (cycle > SETTLE_CYCLES && unknown.size() > 0) begin
        failures++;
        if (failures <= 5)
          $display("reset_x rce_top: cycle %0d unknown: %s", cycle, join_names(unknown));
      end
    end

    // Require insert_ready within the bound
    $display("reset_x rce_top: insert_ready high from core cycle %0d", ready_cycle);
    if (ready_cycle < 0 || ready_cycle > SETTLE_CYCLES) begin
      failures++;
      $display("reset_x rce_top: insert_ready is later than core cycle %0d", SETTLE_CYCLES);
    end

    if (failures == 0) begin
      if (last_unknown < 0)
        $display("reset_x rce_top: control outputs known at release");
      else
        $display("reset_x rce_top: control outputs known from core cycle %0d after release", last_unknown + 1);
      $display("PASS reset_x rce_top");
    end else begin
      $display("FAIL reset_x rce_top: %0d failures (outputs known at power-up, unknown or not ready after the bound)", failures);
      $error("control outputs unknown or late after reset");
    end
    $finish;
  end

endmodule
