// Reset synchronizer

module rce_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // Synchronize both edges of the pin. No ASAP7 scan flop has an
  // asynchronous clear, so the reset needs two running clock edges.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // Hand the reset to the pin in test mode so that scan controls it.
  rce_test_mux u_test_mux (
    .test_mode  (test_mode),
    .test_value (async_rst_n),
    .func_value (stage2),
    .selected   (sync_rst_n)
  );

endmodule
