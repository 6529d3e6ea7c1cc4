// Raycaster cluster

module rce_cluster
  import rce_pkg::*;
#(
  parameter int PIPES_PER_CLUSTER = PIPES
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [CLUSTER_CHAINS-1:0]       scan_in,
  output logic [CLUSTER_CHAINS-1:0]       scan_out,

  // frame configuration, held by the top
  input  logic                            cfg_flush,
  input  logic [POS_W-1:0]                cfg_origin_x,
  input  logic [POS_W-1:0]                cfg_origin_y,
  input  logic [POS_W-1:0]                cfg_origin_z,
  input  logic [DEPTH_W-1:0]              cfg_t_near,
  input  logic [DEPTH_W-1:0]              cfg_t_far,
  input  logic [STEP_W-1:0]               cfg_trunc_step,
  input  logic [VOXEL_W-1:0]              cfg_trunc_value,

  // rays from the ray generator
  input  logic                            ray_valid,
  input  logic                            ray_pipe,
  input  logic [PIXEL_W-1:0]              ray_pixel_x,
  input  logic [PIXEL_W-1:0]              ray_pixel_y,
  input  logic [DIR_W-1:0]                ray_dir_x,
  input  logic [DIR_W-1:0]                ray_dir_y,
  input  logic [DIR_W-1:0]                ray_dir_z,
  input  logic [NORM_W-1:0]               ray_inv_norm,
  output logic [PIPES_PER_CLUSTER-1:0]    ray_credit,

  // results to the output writer
  output logic                            result_valid,
  output logic [PIXEL_W-1:0]              result_pixel_x,
  output logic [PIXEL_W-1:0]              result_pixel_y,
  output logic [RESULT_W-1:0]             result_data,
  input  logic                            result_credit,

  // probes to the hash partition
  output logic                            probe_req_valid,
  output logic [KEY_W-1:0]                probe_req_key,
  output logic [PROBE_TAG_W-1:0]          probe_req_tag,
  input  logic                            probe_credit,
  input  logic                            probe_rsp_valid,
  input  logic [PROBE_TAG_W-1:0]          probe_rsp_tag,
  input  logic                            probe_rsp_hit,
  input  logic [PTR_W-1:0]                probe_rsp_pointer,

  // block fetches to the fetch unit
  output logic                            fetch_req_valid,
  output logic [PTR_W-1:0]                fetch_req_pointer,
  output logic [FETCH_TAG_W-1:0]          fetch_req_tag,
  input  logic                            fetch_credit,

  // cache fill beats
  input  logic                            fill_valid,
  input  logic [FETCH_TAG_W-1:0]          fill_tag,
  input  logic [BEAT_W-1:0]               fill_beat,
  input  logic [FILL_W-1:0]               fill_data,

  // performance counter events
  output logic [PIPES_PER_CLUSTER-1:0]    perf_step,
  output logic [PIPES_PER_CLUSTER-1:0]    perf_cycle
);

endmodule
