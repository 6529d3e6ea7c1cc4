// Toggle receiver for held data

module rce_toggle_sync #(
  parameter int SETTLE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic load,
  output logic seen
);

  logic              synced;
  logic [SETTLE:0]   delayed;

  rce_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (toggle),
    .sync_out (synced)
  );

  // Delay the synchronized toggle by SETTLE cycles, so the held data has
  // that much longer to arrive before it is loaded.
  assign delayed[0] = synced;

  for (genvar i = 1; i <= SETTLE; i++) begin : g_settle
    always_ff @(posedge clk) begin
      delayed[i] <= delayed[i-1];
    end
  end

  // Follow the toggle in every cycle. In reset no load is given, so an edge
  // that arrives then is absorbed and never becomes a transfer.
  always_ff @(posedge clk) begin
    seen <= delayed[SETTLE];
  end

  assign load = rst_n && (delayed[SETTLE] != seen);

endmodule
