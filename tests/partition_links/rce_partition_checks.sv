// Cluster link checks

module rce_partition_checks (
  input logic core_clk,
  input logic core_rst_n,
  input logic pin_rst_n,
  input logic probe_credit,
  input logic probe_req_valid,
  input logic fetch_credit,
  input logic result_credit
);

  localparam int PROBE_CREDITS = 6;
  localparam int PROBE_IDLE_EDGES = 256;

  // Fetch and result credits sent before the drain reach the cluster up to
  // six edges after the pin falls. None may follow until the internal reset.
  localparam int DRAIN_QUIET_EDGES = 6;

  int   errors = 0;
  logic reset_seen = 1'b0;
  int   probe_credits = 0;
  int   idle_edges = 0;
  logic full_seen = 1'b0;
  logic pin_previous = 1'b0;
  int   drain_edges = 0;
  logic quiet = 1'b0;
  logic count_failed = 1'b0;
  logic idle_failed = 1'b0;
  logic quiet_failed = 1'b0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: %0.1f ns, %m: %s", $realtime, message);
  endtask

  // Repeat the verdict after the bench's own, which does not count these errors.
  final begin
    if (errors != 0) $display("BENCH FAIL: %0d link check errors in %m", errors);
  end

  // Judge nothing before the cluster is seen in reset after the pin is
  // released. A run may start from random register contents, and until the
  // pin has flushed the reset tree the cluster's reset input can glitch.
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && pin_rst_n === 1'b1) reset_seen = 1'b1;
  end

  // count probe credits held by the cluster
  always @(posedge core_clk) begin
    if (!reset_seen || core_rst_n !== 1'b1) begin
      probe_credits = 0;
      idle_edges = 0;
      full_seen = 1'b0;
    end else begin
      if (probe_credit === 1'b1) probe_credits++;
      if (probe_req_valid === 1'b1) probe_credits--;
      if (probe_credits == PROBE_CREDITS) full_seen = 1'b1;
      idle_edges = probe_req_valid === 1'b1 ? 0 : idle_edges + 1;

      if (!count_failed && (probe_credits < 0 || probe_credits > PROBE_CREDITS)) begin
        fail($sformatf("cluster holds %0d probe credits, 0 to %0d allowed", probe_credits, PROBE_CREDITS));
        count_failed = 1'b1;
      end

      // expect every credit back once the cluster has stopped probing
      if (!idle_failed && full_seen && idle_edges == PROBE_IDLE_EDGES && probe_credits != PROBE_CREDITS) begin
        fail($sformatf("cluster holds %0d probe credits after %0d idle cycles, %0d expected", probe_credits, PROBE_IDLE_EDGES, PROBE_CREDITS));
        idle_failed = 1'b1;
      end
    end
  end

  // watch fetch and result credits through the drain
  always @(posedge core_clk) begin
    if (pin_previous === 1'b1 && pin_rst_n === 1'b0) drain_edges = 1;
    else if (drain_edges > 0) drain_edges++;
    pin_previous = pin_rst_n;
    if (drain_edges == DRAIN_QUIET_EDGES + 1) quiet = 1'b1;
    if (!reset_seen || core_rst_n !== 1'b1) begin
      quiet = 1'b0;
      drain_edges = 0;
    end
    if (quiet && !quiet_failed && (fetch_credit !== 1'b0 || result_credit !== 1'b0)) begin
      fail($sformatf("credit %0d edges after the core reset pin fell: fetch %b, result %b", drain_edges, fetch_credit, result_credit));
      quiet_failed = 1'b1;
    end
  end

endmodule
