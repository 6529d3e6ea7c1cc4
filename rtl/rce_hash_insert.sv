// Insert buffer and read-modify-write tracking

module rce_hash_insert
  import rce_pkg::*;
(
  input  logic               core_clk,
  input  logic               reset_n,
  input  logic               test_mode,

  // fusion engine port
  input  logic               insert_valid,
  output logic               insert_ready,
  input  logic [63:0]        insert_data,
  output logic               insert_overflow,

  // buckets cleared
  input  logic               open,

  // bank arbitration
  output logic               request_valid,
  output logic [INDEX_W-1:0] request_index,
  input  logic               granted,

  // write-back two cycles after the read
  output logic               write_valid,
  output logic [INDEX_W-1:0] write_index,
  output logic [ENTRY_W-1:0] write_entry,
  input  logic               dropped
);

  localparam int ITEM_W = INDEX_W + ENTRY_W;

  logic               arrived;
  logic [ENTRY_W-1:0] arrived_entry;
  logic               offered;
  logic               accepted;
  logic [2:0]         filled;
  logic [ENTRY_W-1:0] head_entry;
  logic [INDEX_W-1:0] head_index;
  logic               take;
  logic [2:0]         backlog;
  logic               staged;
  logic               staged_open;
  logic [ITEM_W-1:0]  staged_item;
  logic               hazard;
  logic               reading;
  logic [ITEM_W-1:0]  reading_item;
  logic               staged_clk;
  logic               reading_clk;
  logic               write_clk;

  // Register the port. Bits 63:62 carry nothing.
  always_ff @(posedge core_clk) begin
    arrived <= insert_valid;
    arrived_entry <= insert_data[ENTRY_W-1:0];
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      offered <= 1'b0;
    end else begin
      offered <= insert_ready;
    end
  end

  assign accepted = arrived & offered;

  // Buffer the accepted inserts
  rce_hash_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (3)
  ) u_buffer (
    .core_clk  (core_clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .push      (accepted),
    .push_item (arrived_entry),
    .pop       (take),
    .filled    (filled),
    .head      (head_entry)
  );

  // Offer the port only while the buffer has room for every insert that may
  // still arrive, counting the one in the port register and the one that the
  // present ready can admit.
  assign backlog = 3'(filled[0]) + 3'(filled[1]) + 3'(filled[2]) + 3'(accepted) + 3'(insert_ready) - 3'(take);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      insert_ready <= 1'b0;
    end else begin
      insert_ready <= open & (backlog <= 3'd2);
    end
  end

  // Hash the key of the buffer head into the index stage
  rce_hash_index u_index (
    .key   (head_entry[KEY_W-1:0]),
    .index (head_index)
  );

  assign take = filled[0] & (~staged | granted);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      staged <= 1'b0;
    end else if (take) begin
      staged <= 1'b1;
    end else if (granted) begin
      staged <= 1'b0;
    end
  end

  // Open the gate before the grant is known and hold on a lost request
  assign staged_open = filled[0] & (~staged | request_valid);

  rce_clock_gate u_staged_gate (
    .clk       (core_clk),
    .enable    (staged_open | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (take) begin
      staged_item <= {head_index, head_entry};
    end
  end

  // Wait while the same bucket is read for the previous insert. Its write
  // lands two cycles after that read, and the bank is held for it in
  // between, so a later read sees the merged bucket.
  assign hazard = reading & (reading_item[ITEM_W-1:ENTRY_W] == staged_item[ITEM_W-1:ENTRY_W]);
  assign request_valid = staged & ~hazard;
  assign request_index = staged_item[ITEM_W-1:ENTRY_W];

  // Follow the insert through its read and write-back
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      reading <= granted;
      write_valid <= reading;
    end
  end

  rce_clock_gate u_reading_gate (
    .clk       (core_clk),
    .enable    (request_valid | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (reading_clk)
  );

  always_ff @(posedge reading_clk) begin
    reading_item <= staged_item;
  end

  rce_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (reading | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= reading_item[ITEM_W-1:ENTRY_W];
    write_entry <= reading_item[ENTRY_W-1:0];
  end

  // Pulse once for each insert dropped at a full bucket
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      insert_overflow <= 1'b0;
    end else begin
      insert_overflow <= dropped;
    end
  end

endmodule
