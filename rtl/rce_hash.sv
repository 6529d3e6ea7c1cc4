// Hash partition

module rce_hash
  import rce_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [HASH_CHAINS-1:0]          scan_in,
  output logic [HASH_CHAINS-1:0]          scan_out,

  // cluster 0
  input  logic                            probe0_req_valid,
  input  logic [KEY_W-1:0]                probe0_req_key,
  input  logic [PROBE_TAG_W-1:0]          probe0_req_tag,
  output logic                            probe0_credit,
  output logic                            probe0_rsp_valid,
  output logic [PROBE_TAG_W-1:0]          probe0_rsp_tag,
  output logic                            probe0_rsp_hit,
  output logic [PTR_W-1:0]                probe0_rsp_pointer,

  // cluster 1
  input  logic                            probe1_req_valid,
  input  logic [KEY_W-1:0]                probe1_req_key,
  input  logic [PROBE_TAG_W-1:0]          probe1_req_tag,
  output logic                            probe1_credit,
  output logic                            probe1_rsp_valid,
  output logic [PROBE_TAG_W-1:0]          probe1_rsp_tag,
  output logic                            probe1_rsp_hit,
  output logic [PTR_W-1:0]                probe1_rsp_pointer,

  // cluster 2
  input  logic                            probe2_req_valid,
  input  logic [KEY_W-1:0]                probe2_req_key,
  input  logic [PROBE_TAG_W-1:0]          probe2_req_tag,
  output logic                            probe2_credit,
  output logic                            probe2_rsp_valid,
  output logic [PROBE_TAG_W-1:0]          probe2_rsp_tag,
  output logic                            probe2_rsp_hit,
  output logic [PTR_W-1:0]                probe2_rsp_pointer,

  // cluster 3
  input  logic                            probe3_req_valid,
  input  logic [KEY_W-1:0]                probe3_req_key,
  input  logic [PROBE_TAG_W-1:0]          probe3_req_tag,
  output logic                            probe3_credit,
  output logic                            probe3_rsp_valid,
  output logic [PROBE_TAG_W-1:0]          probe3_rsp_tag,
  output logic                            probe3_rsp_hit,
  output logic [PTR_W-1:0]                probe3_rsp_pointer,

  // inserts from the fusion engine
  input  logic                            insert_valid,
  output logic                            insert_ready,
  input  logic [63:0]                     insert_data,
  output logic                            insert_overflow
);

  localparam int REQUESTERS = CLUSTERS + 1;
  localparam int INSERTER = CLUSTERS;

  logic                                       reset_n;
  logic [CLUSTERS-1:0]                        probe_valid;
  logic [CLUSTERS-1:0][KEY_W-1:0]             probe_key;
  logic [CLUSTERS-1:0][PROBE_TAG_W-1:0]       probe_tag;
  logic [CLUSTERS-1:0]                        credit;
  logic [CLUSTERS-1:0]                        rsp_valid;
  logic [CLUSTERS-1:0][PROBE_TAG_W-1:0]       rsp_tag;
  logic [CLUSTERS-1:0]                        rsp_hit;
  logic [CLUSTERS-1:0][PTR_W-1:0]             rsp_pointer;
  logic [CLUSTERS-1:0][KEY_W-1:0]             head_key;
  logic [CLUSTERS-1:0][PROBE_TAG_W-1:0]       head_tag;
  logic [REQUESTERS-1:0]                      request_valid;
  logic [REQUESTERS-1:0][INDEX_W-1:0]         request_index;
  logic [HASH_BANKS-1:0][REQUESTERS-1:0]      last_winner;
  logic [REQUESTERS-1:0]                      served;
  logic [HASH_BANKS-1:0][BUCKET_W-1:0]        buckets;
  logic [HASH_BANKS-1:0]                      dropped;
  logic                                       clearing;
  logic [7:0]                                 clear_row;
  logic                                       open;
  logic                                       credit_grant;
  logic                                       write_valid;
  logic [INDEX_W-1:0]                         write_index;
  logic [ENTRY_W-1:0]                         write_entry;

  // Register the reset
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Gather the cluster ports
  assign probe_valid = {probe3_req_valid, probe2_req_valid, probe1_req_valid, probe0_req_valid};
  assign probe_key = {probe3_req_key, probe2_req_key, probe1_req_key, probe0_req_key};
  assign probe_tag = {probe3_req_tag, probe2_req_tag, probe1_req_tag, probe0_req_tag};

  assign probe0_credit = credit[0];
  assign probe1_credit = credit[1];
  assign probe2_credit = credit[2];
  assign probe3_credit = credit[3];

  assign probe0_rsp_valid = rsp_valid[0];
  assign probe1_rsp_valid = rsp_valid[1];
  assign probe2_rsp_valid = rsp_valid[2];
  assign probe3_rsp_valid = rsp_valid[3];
  assign probe0_rsp_tag = rsp_tag[0];
  assign probe1_rsp_tag = rsp_tag[1];
  assign probe2_rsp_tag = rsp_tag[2];
  assign probe3_rsp_tag = rsp_tag[3];
  assign probe0_rsp_hit = rsp_hit[0];
  assign probe1_rsp_hit = rsp_hit[1];
  assign probe2_rsp_hit = rsp_hit[2];
  assign probe3_rsp_hit = rsp_hit[3];
  assign probe0_rsp_pointer = rsp_pointer[0];
  assign probe1_rsp_pointer = rsp_pointer[1];
  assign probe2_rsp_pointer = rsp_pointer[2];
  assign probe3_rsp_pointer = rsp_pointer[3];

  // Clear the buckets after reset
  rce_hash_clear u_clear (
    .core_clk     (core_clk),
    .reset_n      (reset_n),
    .clearing     (clearing),
    .clear_row    (clear_row),
    .open         (open),
    .credit_grant (credit_grant)
  );

  // Probe queues
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_queue
    rce_hash_queue u_queue (
      .core_clk      (core_clk),
      .reset_n       (reset_n),
      .test_mode     (test_mode),
      .request_valid (probe_valid[c]),
      .request_key   (probe_key[c]),
      .request_tag   (probe_tag[c]),
      .credit        (credit[c]),
      .credit_grant  (credit_grant),
      .head_valid    (request_valid[c]),
      .head_index    (request_index[c]),
      .head_key      (head_key[c]),
      .head_tag      (head_tag[c]),
      .pop           (served[c])
    );
  end

  // Insert unit
  rce_hash_insert u_insert (
    .core_clk        (core_clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .insert_valid    (insert_valid),
    .insert_ready    (insert_ready),
    .insert_data     (insert_data),
    .insert_overflow (insert_overflow),
    .open            (open),
    .request_valid   (request_valid[INSERTER]),
    .request_index   (request_index[INSERTER]),
    .granted         (served[INSERTER]),
    .write_valid     (write_valid),
    .write_index     (write_index),
    .write_entry     (write_entry),
    .dropped         (|dropped)
  );

  // Bucket banks
  for (genvar b = 0; b < HASH_BANKS; b++) begin : g_bank
    rce_hash_bank #(
      .BANK (b)
    ) u_bank (
      .core_clk      (core_clk),
      .reset_n       (reset_n),
      .test_mode     (test_mode),
      .clearing      (clearing),
      .clear_row     (clear_row),
      .request_valid (request_valid),
      .request_index (request_index),
      .last_winner   (last_winner[b]),
      .write_valid   (write_valid),
      .write_index   (write_index),
      .write_entry   (write_entry),
      .dropped       (dropped[b]),
      .bucket        (buckets[b])
    );
  end

  // Serve the winner of each bank and every other requester that wants the
  // same bucket, so one read answers them all
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_serve
    rce_hash_serve #(
      .SELF (r)
    ) u_serve (
      .request_valid (request_valid),
      .request_index (request_index),
      .last_winner   (last_winner),
      .write_valid   (write_valid),
      .write_index   (write_index),
      .served        (served[r])
    );
  end

  // Response paths
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_response
    rce_hash_response u_response (
      .core_clk     (core_clk),
      .reset_n      (reset_n),
      .test_mode    (test_mode),
      .offered      (request_valid[c]),
      .served       (served[c]),
      .served_index (request_index[c]),
      .served_key   (head_key[c]),
      .served_tag   (head_tag[c]),
      .buckets      (buckets),
      .rsp_valid    (rsp_valid[c]),
      .rsp_tag      (rsp_tag[c]),
      .rsp_hit      (rsp_hit[c]),
      .rsp_pointer  (rsp_pointer[c])
    );
  end

endmodule
