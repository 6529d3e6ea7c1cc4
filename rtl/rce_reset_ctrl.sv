// Reset control

module rce_reset_ctrl
  import rce_pkg::*;
(
  input  logic              core_clk,
  input  logic              fabric_clk,
  input  logic              core_rst_n,
  input  logic              fabric_rst_n,
  input  logic              test_mode,

  // drain status of the AXI masters
  input  logic              fetch_drained,
  input  logic              writer_drained,

  // core domain
  output logic              core_stop,
  output logic              core_stop_next,
  output logic              tree_rst_n,
  output logic              fabric_seen_n,

  // fabric domain
  output logic              fabric_sync_rst_n,
  output logic              core_seen_n
);

  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] HOLD = 2'd2;
  localparam int HOLD_CYCLES = 16;

  logic       core_pin_n;
  logic       both_n;
  logic [1:0] state;
  logic [1:0] state_next;
  logic [3:0] hold_count;
  logic       hold_done;
  logic       stop_soon;
  logic       view_source_n;

  // synchronize both pins in both domains
  rce_reset_sync u_core_pin (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_pin_n)
  );

  rce_reset_sync u_fabric_pin (
    .clk         (fabric_clk),
    .async_rst_n (fabric_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fabric_sync_rst_n)
  );

  rce_reset_sync u_fabric_on_core (
    .clk         (core_clk),
    .async_rst_n (fabric_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fabric_seen_n)
  );

  // The fabric side sees the internal core reset, not the pin, because the
  // drain can hold the core out of reset for an unbounded time.
  rce_reset_sync u_core_on_fabric (
    .clk         (fabric_clk),
    .async_rst_n (view_source_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_seen_n)
  );

  // sequence the drain and hold
  assign both_n = core_pin_n || fabric_seen_n;
  assign hold_done = hold_count == 4'(HOLD_CYCLES - 1);

  always_comb begin
    state_next = state;
    if (!both_n) begin
      state_next = HOLD;
    end else if (state == RUN) begin
      if (!core_pin_n) begin
        state_next = DRAIN;
      end
    end else if (state == DRAIN) begin
      if (fetch_drained && writer_drained) begin
        state_next = HOLD;
      end
    end else if (hold_done && core_pin_n) begin
      state_next = RUN;
    end
  end

  // Both resets together start the hold at once, without a drain.
  always_ff @(posedge core_clk) begin
    if (!both_n) begin
      state <= HOLD;
      hold_count <= '0;
    end else begin
      state <= state_next;
      if (state != HOLD) begin
        hold_count <= '0;
      end else if (!hold_done) begin
        hold_count <= hold_count + 1'b1;
      end
    end
  end

  // The stop ahead of the drain state leaves without a register here, so
  // that its copy beside the AXI masters is high in the first cycle of the
  // drain and no address stage starts a transfer then. On leaving the hold
  // its copies fall a cycle before those of the drain state, while every
  // unit is still in reset.
  assign stop_soon = !core_pin_n || (state != RUN);
  assign core_stop_next = stop_soon;

  // Send the drain state and the reset through one register here and one
  // beside their users, so the units see the drain two cycles after this
  // controller and every core register leaves reset in the same cycle.
  always_ff @(posedge core_clk) begin
    core_stop <= state != RUN;
    tree_rst_n <= state != HOLD;
    view_source_n <= tree_rst_n;
  end

endmodule
