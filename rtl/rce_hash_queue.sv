// Probe queue of one cluster

module rce_hash_queue
  import rce_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   reset_n,
  input  logic                   test_mode,

  // cluster port
  input  logic                   request_valid,
  input  logic [KEY_W-1:0]       request_key,
  input  logic [PROBE_TAG_W-1:0] request_tag,
  output logic                   credit,

  // initial credits after the clear
  input  logic                   credit_grant,

  // queue head
  output logic                   head_valid,
  output logic [INDEX_W-1:0]     head_index,
  output logic [KEY_W-1:0]       head_key,
  output logic [PROBE_TAG_W-1:0] head_tag,
  input  logic                   pop
);

  localparam int ITEM_W = INDEX_W + PROBE_TAG_W + KEY_W;

  logic                         arrived;
  logic [KEY_W-1:0]             arrived_key;
  logic [PROBE_TAG_W-1:0]       arrived_tag;
  logic [INDEX_W-1:0]           arrived_index;
  logic [PROBE_QUEUE_DEPTH-1:0] filled;
  logic [ITEM_W-1:0]            head;

  // Register the port
  always_ff @(posedge core_clk) begin
    arrived <= request_valid;
    arrived_key <= request_key;
    arrived_tag <= request_tag;
  end

  // Hash the key on its way into the queue
  rce_hash_index u_index (
    .key   (arrived_key),
    .index (arrived_index)
  );

  // Queue the probe. The cluster holds a credit for every free entry, so a
  // probe always finds room.
  rce_hash_fifo #(
    .WIDTH (ITEM_W),
    .DEPTH (PROBE_QUEUE_DEPTH)
  ) u_fifo (
    .core_clk  (core_clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .push      (arrived),
    .push_item ({arrived_index, arrived_tag, arrived_key}),
    .pop       (pop),
    .filled    (filled),
    .head      (head)
  );

  assign head_valid = filled[0];
  assign head_index = head[ITEM_W-1:PROBE_TAG_W+KEY_W];
  assign head_tag = head[PROBE_TAG_W+KEY_W-1:KEY_W];
  assign head_key = head[KEY_W-1:0];

  // Return a credit for every probe taken from the queue
  // A pop can meet the last initial grant in one cycle. The second credit is
  // owed and sent in the next free cycle, so none is lost.
  logic [1:0] credits_owed;
  logic [2:0] credits_due;

  assign credits_due = 3'(pop) + 3'(credit_grant) + 3'(credits_owed);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      credit <= 1'b0;
      credits_owed <= '0;
    end else begin
      credit <= credits_due != 3'd0;
      credits_owed <= 2'(credits_due - 3'(credits_due != 3'd0));
    end
  end

endmodule
