// Toggle receiver for held data

module rce_toggle_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic load,
  output logic seen
);

  logic synced;

  rce_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (toggle),
    .sync_out (synced)
  );

  // Follow the synchronizer in every cycle. In reset no load is given, so
  // an edge that arrives then is absorbed and never becomes a transfer.
  always_ff @(posedge clk) begin
    seen <= synced;
  end

  assign load = rst_n && (synced != seen);

endmodule
