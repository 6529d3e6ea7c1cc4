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

endmodule
