// Shift FIFO with its head in a fixed register

module rce_hash_fifo
  import rce_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_item,
  input  logic             pop,
  output logic [DEPTH-1:0] filled,
  output logic [WIDTH-1:0] head
);

  logic [DEPTH-1:0]            filled_behind;
  logic [DEPTH-1:0]            filled_ahead;
  logic [DEPTH-1:0][WIDTH-1:0] item;

  // Keep the occupancy as a thermometer code
  assign filled_behind = {1'b0, filled[DEPTH-1:1]};
  assign filled_ahead = {filled[DEPTH-2:0], 1'b1};

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      filled <= '0;
    end else if (push & ~pop) begin
      filled <= filled_ahead;
    end else if (pop & ~push) begin
      filled <= filled_behind;
    end
  end

  // Shift toward the head on a pop and append behind the last item. The
  // clock gate opens on the occupancy and the push alone, because a pop is
  // decided late in the cycle, and the pop then picks shift or hold.
  for (genvar i = 0; i < DEPTH; i++) begin : g_item
    logic             tail;
    logic             open;
    logic             hold;
    logic             item_clk;
    logic [WIDTH-1:0] next_item;
    logic [WIDTH-1:0] stored;

    assign tail = filled[i] ? ~filled_behind[i] : filled_ahead[i];
    assign open = filled_behind[i] | (push & tail);
    assign hold = ~pop & filled[i];

    if (i == DEPTH - 1) begin : g_last
      assign next_item = hold ? stored : push_item;
    end else begin : g_inner
      assign next_item = (pop & filled_behind[i]) ? item[i+1] : hold ? stored : push_item;
    end

    rce_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (open | ~reset_n),
      .test_mode (test_mode),
      .gated_clk (item_clk)
    );

    always_ff @(posedge item_clk) begin
      stored <= next_item;
    end

    assign item[i] = stored;
  end

  assign head = item[0];

endmodule
