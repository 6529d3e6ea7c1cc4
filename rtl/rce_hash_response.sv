// Probe response path of one cluster

module rce_hash_response
  import rce_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 reset_n,
  input  logic                                 test_mode,

  // queue head and whether it is taken
  input  logic                                 offered,
  input  logic                                 served,
  input  logic [INDEX_W-1:0]                   served_index,
  input  logic [KEY_W-1:0]                     served_key,
  input  logic [PROBE_TAG_W-1:0]               served_tag,

  // read data of every bank
  input  logic [HASH_BANKS-1:0][BUCKET_W-1:0]  buckets,

  // cluster port
  output logic                                 rsp_valid,
  output logic [PROBE_TAG_W-1:0]               rsp_tag,
  output logic                                 rsp_hit,
  output logic [PTR_W-1:0]                     rsp_pointer
);

  localparam int ITEM_W = 3 + PROBE_TAG_W + KEY_W;

  logic                         granted;
  logic                         reading;
  logic                         returned;
  logic [ITEM_W-1:0]            granted_item;
  logic [ITEM_W-1:0]            reading_item;
  logic [ITEM_W-1:0]            returned_item;
  logic                         granted_clk;
  logic                         reading_clk;
  logic                         returned_clk;
  logic [2:0]                   bank;
  logic [PROBE_TAG_W-1:0]       tag;
  logic [KEY_W-1:0]             key;
  logic [BUCKET_W-1:0]          bucket;
  logic [ENTRY_W-1:0]           entry0;
  logic [ENTRY_W-1:0]           entry1;
  logic                         match0;
  logic                         match1;

  // Carry the probe along the bank address, SRAM and read data stages
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      granted <= 1'b0;
      reading <= 1'b0;
      returned <= 1'b0;
    end else begin
      granted <= served;
      reading <= granted;
      returned <= reading;
    end
  end

  // Load the head whenever there is one, so the gate waits for no grant
  rce_clock_gate u_granted_gate (
    .clk       (core_clk),
    .enable    (offered | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (granted_clk)
  );

  rce_clock_gate u_reading_gate (
    .clk       (core_clk),
    .enable    (granted | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (reading_clk)
  );

  rce_clock_gate u_returned_gate (
    .clk       (core_clk),
    .enable    (reading | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (returned_clk)
  );

  always_ff @(posedge granted_clk) begin
    granted_item <= {served_index[2:0], served_tag, served_key};
  end

  always_ff @(posedge reading_clk) begin
    reading_item <= granted_item;
  end

  always_ff @(posedge returned_clk) begin
    returned_item <= reading_item;
  end

  // Compare the key with both entries of the bucket
  assign bank = returned_item[ITEM_W-1:PROBE_TAG_W+KEY_W];
  assign tag = returned_item[PROBE_TAG_W+KEY_W-1:KEY_W];
  assign key = returned_item[KEY_W-1:0];
  assign bucket = buckets[bank];
  assign entry0 = bucket[ENTRY_W-1:0];
  assign entry1 = bucket[2*ENTRY_W-1:ENTRY_W];
  assign match0 = returned & bucket[2*ENTRY_W] & (entry0[KEY_W-1:0] == key);
  assign match1 = returned & bucket[2*ENTRY_W+1] & (entry1[KEY_W-1:0] == key) & ~match0;

  // Drive the port, all zero between responses
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      rsp_tag <= '0;
      rsp_hit <= 1'b0;
      rsp_pointer <= '0;
    end else begin
      rsp_valid <= returned;
      rsp_tag <= tag & {PROBE_TAG_W{returned}};
      rsp_hit <= match0 | match1;
      rsp_pointer <= (entry0[ENTRY_W-1:KEY_W] & {PTR_W{match0}}) | (entry1[ENTRY_W-1:KEY_W] & {PTR_W{match1}});
    end
  end

endmodule
