// Raycaster top level

module rce_top
  import rce_pkg::*;
(
  // clocks, resets and test
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            fabric_clk,
  input  logic                            fabric_rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [TOP_CHAINS-1:0]           scan_in,
  output logic [TOP_CHAINS-1:0]           scan_out,

  // AXI4 read master, block fetch
  output logic                            fetch_axi_arvalid,
  input  logic                            fetch_axi_arready,
  output logic [AXI_ID_W-1:0]             fetch_axi_arid,
  output logic [AXI_ADDR_W-1:0]           fetch_axi_araddr,
  output logic [7:0]                      fetch_axi_arlen,
  output logic [2:0]                      fetch_axi_arsize,
  output logic [1:0]                      fetch_axi_arburst,
  input  logic                            fetch_axi_rvalid,
  output logic                            fetch_axi_rready,
  input  logic [AXI_ID_W-1:0]             fetch_axi_rid,
  input  logic [FILL_W-1:0]               fetch_axi_rdata,
  input  logic [1:0]                      fetch_axi_rresp,
  input  logic                            fetch_axi_rlast,

  // AXI4 write master, results
  output logic                            out_axi_awvalid,
  input  logic                            out_axi_awready,
  output logic [AXI_ID_W-1:0]             out_axi_awid,
  output logic [AXI_ADDR_W-1:0]           out_axi_awaddr,
  output logic [7:0]                      out_axi_awlen,
  output logic [2:0]                      out_axi_awsize,
  output logic [1:0]                      out_axi_awburst,
  output logic                            out_axi_wvalid,
  input  logic                            out_axi_wready,
  output logic [OUT_DATA_W-1:0]           out_axi_wdata,
  output logic [OUT_DATA_W/8-1:0]         out_axi_wstrb,
  output logic                            out_axi_wlast,
  input  logic                            out_axi_bvalid,
  output logic                            out_axi_bready,
  input  logic [AXI_ID_W-1:0]             out_axi_bid,
  input  logic [1:0]                      out_axi_bresp,

  // block inserts from the fusion engine
  input  logic                            insert_valid,
  output logic                            insert_ready,
  input  logic [63:0]                     insert_data,

  // keyframe pass-through
  input  logic                            keyframe_in_valid,
  input  logic [287:0]                    keyframe_in_data,
  output logic                            keyframe_out_valid,
  output logic [287:0]                    keyframe_out_data,

  // AHB-Lite slave
  input  logic                            ahb_hsel,
  input  logic [11:0]                     ahb_haddr,
  input  logic [1:0]                      ahb_htrans,
  input  logic                            ahb_hwrite,
  input  logic [2:0]                      ahb_hsize,
  input  logic [31:0]                     ahb_hwdata,
  input  logic                            ahb_hready,
  output logic                            ahb_hreadyout,
  output logic                            ahb_hresp,
  output logic [31:0]                     ahb_hrdata,
  output logic                            irq
);

  localparam int PARTITION_CHAINS = CLUSTERS * CLUSTER_CHAINS + HASH_CHAINS;

  // sequence the resets
  logic                 core_stop;
  logic                 core_stop_next;
  logic [CLUSTERS:0]    partition_rst_n;
  logic                 unit_rst_n;
  logic                 fabric_seen_n;
  logic                 fabric_sync_rst_n;
  logic                 core_seen_n;
  logic                 fetch_drained;
  logic                 writer_drained;

  rce_reset_ctrl u_reset (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .test_mode         (test_mode),
    .fetch_drained     (fetch_drained),
    .writer_drained    (writer_drained),
    .core_stop         (core_stop),
    .core_stop_next    (core_stop_next),
    .partition_rst_n   (partition_rst_n),
    .unit_rst_n        (unit_rst_n),
    .fabric_seen_n     (fabric_seen_n),
    .fabric_sync_rst_n (fabric_sync_rst_n),
    .core_seen_n       (core_seen_n)
  );

  // frame configuration
  logic [PIXEL_W-1:0]      frame_width;
  logic [PIXEL_W-1:0]      frame_height;
  logic [AXI_ADDR_W-1:10]  volume_base;
  logic [AXI_ADDR_W-1:3]   frame_base;
  logic [15:0]             cx;
  logic [15:0]             cy;
  logic [23:0]             inv_fx;
  logic [23:0]             inv_fy;
  logic [8:0][DIR_W-1:0]   rotation;
  logic [POS_W-1:0]        origin_x;
  logic [POS_W-1:0]        origin_y;
  logic [POS_W-1:0]        origin_z;
  logic [DEPTH_W-1:0]      t_near;
  logic [DEPTH_W-1:0]      t_far;
  logic [STEP_W-1:0]       trunc_step;
  logic [VOXEL_W-1:0]      trunc_value;
  logic                    frame_start;
  logic                    frame_done;
  logic [2*PIXEL_W-1:0]    pixels_done;
  logic                    fetch_error;
  logic                    write_error;
  logic                    insert_overflow;

  // cluster ports
  logic                                  cfg_flush;
  logic [CLUSTERS-1:0]                   ray_valid;
  logic                                  ray_pipe;
  logic [PIXEL_W-1:0]                    ray_pixel_x;
  logic [PIXEL_W-1:0]                    ray_pixel_y;
  logic [DIR_W-1:0]                      ray_dir_x;
  logic [DIR_W-1:0]                      ray_dir_y;
  logic [DIR_W-1:0]                      ray_dir_z;
  logic [NORM_W-1:0]                     ray_inv_norm;
  logic [CLUSTERS-1:0][PIPES-1:0]        ray_credit;
  logic [CLUSTERS-1:0]                   result_valid;
  logic [CLUSTERS-1:0][PIXEL_W-1:0]      result_pixel_x;
  logic [CLUSTERS-1:0][PIXEL_W-1:0]      result_pixel_y;
  logic [CLUSTERS-1:0][RESULT_W-1:0]     result_data;
  logic [CLUSTERS-1:0]                   result_credit;
  logic [CLUSTERS-1:0]                   probe_req_valid;
  logic [CLUSTERS-1:0][KEY_W-1:0]        probe_req_key;
  logic [CLUSTERS-1:0][PROBE_TAG_W-1:0]  probe_req_tag;
  logic [CLUSTERS-1:0]                   probe_credit;
  logic [CLUSTERS-1:0]                   probe_rsp_valid;
  logic [CLUSTERS-1:0][PROBE_TAG_W-1:0]  probe_rsp_tag;
  logic [CLUSTERS-1:0]                   probe_rsp_hit;
  logic [CLUSTERS-1:0][PTR_W-1:0]        probe_rsp_pointer;
  logic [CLUSTERS-1:0]                   fetch_req_valid;
  logic [CLUSTERS-1:0][PTR_W-1:0]        fetch_req_pointer;
  logic [CLUSTERS-1:0][FETCH_TAG_W-1:0]  fetch_req_tag;
  logic [CLUSTERS-1:0]                   fetch_credit;
  logic [CLUSTERS-1:0]                   fill_valid;
  logic [FETCH_TAG_W-1:0]                fill_tag;
  logic [BEAT_W-1:0]                     fill_beat;
  logic [FILL_W-1:0]                     fill_data;
  logic [CLUSTERS-1:0][PIPES-1:0]        perf_step;
  logic [CLUSTERS-1:0][PIPES-1:0]        perf_cycle;

  // connect registers and crossings
  rce_control u_control (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_sync_rst_n),
    .core_seen_n     (core_seen_n),
    .test_mode       (test_mode),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .core_clk        (core_clk),
    .core_rst_n      (unit_rst_n),
    .fabric_seen_n   (fabric_seen_n),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .volume_base     (volume_base),
    .frame_base      (frame_base),
    .cx              (cx),
    .cy              (cy),
    .inv_fx          (inv_fx),
    .inv_fy          (inv_fy),
    .rotation        (rotation),
    .origin_x        (origin_x),
    .origin_y        (origin_y),
    .origin_z        (origin_z),
    .t_near          (t_near),
    .t_far           (t_far),
    .trunc_step      (trunc_step),
    .trunc_value     (trunc_value),
    .frame_start     (frame_start),
    .frame_done      (frame_done),
    .pixels_done     (pixels_done),
    .fetch_error     (fetch_error),
    .write_error     (write_error),
    .insert_overflow (insert_overflow),
    .perf_step       (perf_step),
    .perf_cycle      (perf_cycle)
  );

  // generate the rays
  rce_raygen u_raygen (
    .clk           (core_clk),
    .rst_n         (unit_rst_n),
    .test_mode     (test_mode),
    .frame_start   (frame_start),
    .frame_width   (frame_width),
    .frame_height  (frame_height),
    .cx            (cx),
    .cy            (cy),
    .inv_fx        (inv_fx),
    .inv_fy        (inv_fy),
    .rotation      (rotation),
    .flush         (cfg_flush),
    .ray_credit    (ray_credit),
    .ray_valid     (ray_valid),
    .ray_pipe      (ray_pipe),
    .ray_pixel_x   (ray_pixel_x),
    .ray_pixel_y   (ray_pixel_y),
    .ray_dir_x     (ray_dir_x),
    .ray_dir_y     (ray_dir_y),
    .ray_dir_z     (ray_dir_z),
    .ray_inv_norm  (ray_inv_norm)
  );

  // fetch blocks
  rce_fetch u_fetch (
    .clk          (core_clk),
    .rst_n        (unit_rst_n),
    .test_mode    (test_mode),
    .stop         (core_stop),
    .stop_next    (core_stop_next),
    .volume_base  (volume_base),
    .req_valid    (fetch_req_valid),
    .req_pointer  (fetch_req_pointer),
    .req_tag      (fetch_req_tag),
    .credit       (fetch_credit),
    .fill_valid   (fill_valid),
    .fill_tag     (fill_tag),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .axi_arvalid  (fetch_axi_arvalid),
    .axi_arready  (fetch_axi_arready),
    .axi_arid     (fetch_axi_arid),
    .axi_araddr   (fetch_axi_araddr),
    .axi_arlen    (fetch_axi_arlen),
    .axi_arsize   (fetch_axi_arsize),
    .axi_arburst  (fetch_axi_arburst),
    .axi_rvalid   (fetch_axi_rvalid),
    .axi_rready   (fetch_axi_rready),
    .axi_rid      (fetch_axi_rid),
    .axi_rdata    (fetch_axi_rdata),
    .axi_rresp    (fetch_axi_rresp),
    .axi_rlast    (fetch_axi_rlast),
    .error_event  (fetch_error),
    .drained      (fetch_drained)
  );

  // write the results
  rce_writer u_writer (
    .clk            (core_clk),
    .rst_n          (unit_rst_n),
    .test_mode      (test_mode),
    .stop           (core_stop),
    .stop_next      (core_stop_next),
    .frame_start    (frame_start),
    .frame_base     (frame_base),
    .frame_width    (frame_width),
    .frame_height   (frame_height),
    .frame_done     (frame_done),
    .pixels_done    (pixels_done),
    .result_valid   (result_valid),
    .result_pixel_x (result_pixel_x),
    .result_pixel_y (result_pixel_y),
    .result_data    (result_data),
    .credit         (result_credit),
    .axi_awvalid    (out_axi_awvalid),
    .axi_awready    (out_axi_awready),
    .axi_awid       (out_axi_awid),
    .axi_awaddr     (out_axi_awaddr),
    .axi_awlen      (out_axi_awlen),
    .axi_awsize     (out_axi_awsize),
    .axi_awburst    (out_axi_awburst),
    .axi_wvalid     (out_axi_wvalid),
    .axi_wready     (out_axi_wready),
    .axi_wdata      (out_axi_wdata),
    .axi_wstrb      (out_axi_wstrb),
    .axi_wlast      (out_axi_wlast),
    .axi_bvalid     (out_axi_bvalid),
    .axi_bready     (out_axi_bready),
    .axi_bid        (out_axi_bid),
    .axi_bresp      (out_axi_bresp),
    .error_event    (write_error),
    .drained        (writer_drained)
  );

  // pass the keyframe stream
  rce_keyframe_pipe u_keyframe (
    .clk       (core_clk),
    .in_valid  (keyframe_in_valid),
    .in_data   (keyframe_in_data),
    .out_valid (keyframe_out_valid),
    .out_data  (keyframe_out_data)
  );

  // instantiate the clusters
  rce_cluster u_cluster0 (
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out          (scan_out[0*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .cfg_flush         (cfg_flush),
    .cfg_origin_x      (origin_x),
    .cfg_origin_y      (origin_y),
    .cfg_origin_z      (origin_z),
    .cfg_t_near        (t_near),
    .cfg_t_far         (t_far),
    .cfg_trunc_step    (trunc_step),
    .cfg_trunc_value   (trunc_value),
    .ray_valid         (ray_valid[0]),
    .ray_pipe          (ray_pipe),
    .ray_pixel_x       (ray_pixel_x),
    .ray_pixel_y       (ray_pixel_y),
    .ray_dir_x         (ray_dir_x),
    .ray_dir_y         (ray_dir_y),
    .ray_dir_z         (ray_dir_z),
    .ray_inv_norm      (ray_inv_norm),
    .ray_credit        (ray_credit[0]),
    .result_valid      (result_valid[0]),
    .result_pixel_x    (result_pixel_x[0]),
    .result_pixel_y    (result_pixel_y[0]),
    .result_data       (result_data[0]),
    .result_credit     (result_credit[0]),
    .probe_req_valid   (probe_req_valid[0]),
    .probe_req_key     (probe_req_key[0]),
    .probe_req_tag     (probe_req_tag[0]),
    .probe_credit      (probe_credit[0]),
    .probe_rsp_valid   (probe_rsp_valid[0]),
    .probe_rsp_tag     (probe_rsp_tag[0]),
    .probe_rsp_hit     (probe_rsp_hit[0]),
    .probe_rsp_pointer (probe_rsp_pointer[0]),
    .fetch_req_valid   (fetch_req_valid[0]),
    .fetch_req_pointer (fetch_req_pointer[0]),
    .fetch_req_tag     (fetch_req_tag[0]),
    .fetch_credit      (fetch_credit[0]),
    .fill_valid        (fill_valid[0]),
    .fill_tag          (fill_tag),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .perf_step         (perf_step[0]),
    .perf_cycle        (perf_cycle[0])
  );
  rce_cluster u_cluster1 (
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out          (scan_out[1*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .cfg_flush         (cfg_flush),
    .cfg_origin_x      (origin_x),
    .cfg_origin_y      (origin_y),
    .cfg_origin_z      (origin_z),
    .cfg_t_near        (t_near),
    .cfg_t_far         (t_far),
    .cfg_trunc_step    (trunc_step),
    .cfg_trunc_value   (trunc_value),
    .ray_valid         (ray_valid[1]),
    .ray_pipe          (ray_pipe),
    .ray_pixel_x       (ray_pixel_x),
    .ray_pixel_y       (ray_pixel_y),
    .ray_dir_x         (ray_dir_x),
    .ray_dir_y         (ray_dir_y),
    .ray_dir_z         (ray_dir_z),
    .ray_inv_norm      (ray_inv_norm),
    .ray_credit        (ray_credit[1]),
    .result_valid      (result_valid[1]),
    .result_pixel_x    (result_pixel_x[1]),
    .result_pixel_y    (result_pixel_y[1]),
    .result_data       (result_data[1]),
    .result_credit     (result_credit[1]),
    .probe_req_valid   (probe_req_valid[1]),
    .probe_req_key     (probe_req_key[1]),
    .probe_req_tag     (probe_req_tag[1]),
    .probe_credit      (probe_credit[1]),
    .probe_rsp_valid   (probe_rsp_valid[1]),
    .probe_rsp_tag     (probe_rsp_tag[1]),
    .probe_rsp_hit     (probe_rsp_hit[1]),
    .probe_rsp_pointer (probe_rsp_pointer[1]),
    .fetch_req_valid   (fetch_req_valid[1]),
    .fetch_req_pointer (fetch_req_pointer[1]),
    .fetch_req_tag     (fetch_req_tag[1]),
    .fetch_credit      (fetch_credit[1]),
    .fill_valid        (fill_valid[1]),
    .fill_tag          (fill_tag),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .perf_step         (perf_step[1]),
    .perf_cycle        (perf_cycle[1])
  );
  rce_cluster u_cluster2 (
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out          (scan_out[2*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .cfg_flush         (cfg_flush),
    .cfg_origin_x      (origin_x),
    .cfg_origin_y      (origin_y),
    .cfg_origin_z      (origin_z),
    .cfg_t_near        (t_near),
    .cfg_t_far         (t_far),
    .cfg_trunc_step    (trunc_step),
    .cfg_trunc_value   (trunc_value),
    .ray_valid         (ray_valid[2]),
    .ray_pipe          (ray_pipe),
    .ray_pixel_x       (ray_pixel_x),
    .ray_pixel_y       (ray_pixel_y),
    .ray_dir_x         (ray_dir_x),
    .ray_dir_y         (ray_dir_y),
    .ray_dir_z         (ray_dir_z),
    .ray_inv_norm      (ray_inv_norm),
    .ray_credit        (ray_credit[2]),
    .result_valid      (result_valid[2]),
    .result_pixel_x    (result_pixel_x[2]),
    .result_pixel_y    (result_pixel_y[2]),
    .result_data       (result_data[2]),
    .result_credit     (result_credit[2]),
    .probe_req_valid   (probe_req_valid[2]),
    .probe_req_key     (probe_req_key[2]),
    .probe_req_tag     (probe_req_tag[2]),
    .probe_credit      (probe_credit[2]),
    .probe_rsp_valid   (probe_rsp_valid[2]),
    .probe_rsp_tag     (probe_rsp_tag[2]),
    .probe_rsp_hit     (probe_rsp_hit[2]),
    .probe_rsp_pointer (probe_rsp_pointer[2]),
    .fetch_req_valid   (fetch_req_valid[2]),
    .fetch_req_pointer (fetch_req_pointer[2]),
    .fetch_req_tag     (fetch_req_tag[2]),
    .fetch_credit      (fetch_credit[2]),
    .fill_valid        (fill_valid[2]),
    .fill_tag          (fill_tag),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .perf_step         (perf_step[2]),
    .perf_cycle        (perf_cycle[2])
  );
  rce_cluster u_cluster3 (
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out          (scan_out[3*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .cfg_flush         (cfg_flush),
    .cfg_origin_x      (origin_x),
    .cfg_origin_y      (origin_y),
    .cfg_origin_z      (origin_z),
    .cfg_t_near        (t_near),
    .cfg_t_far         (t_far),
    .cfg_trunc_step    (trunc_step),
    .cfg_trunc_value   (trunc_value),
    .ray_valid         (ray_valid[3]),
    .ray_pipe          (ray_pipe),
    .ray_pixel_x       (ray_pixel_x),
    .ray_pixel_y       (ray_pixel_y),
    .ray_dir_x         (ray_dir_x),
    .ray_dir_y         (ray_dir_y),
    .ray_dir_z         (ray_dir_z),
    .ray_inv_norm      (ray_inv_norm),
    .ray_credit        (ray_credit[3]),
    .result_valid      (result_valid[3]),
    .result_pixel_x    (result_pixel_x[3]),
    .result_pixel_y    (result_pixel_y[3]),
    .result_data       (result_data[3]),
    .result_credit     (result_credit[3]),
    .probe_req_valid   (probe_req_valid[3]),
    .probe_req_key     (probe_req_key[3]),
    .probe_req_tag     (probe_req_tag[3]),
    .probe_credit      (probe_credit[3]),
    .probe_rsp_valid   (probe_rsp_valid[3]),
    .probe_rsp_tag     (probe_rsp_tag[3]),
    .probe_rsp_hit     (probe_rsp_hit[3]),
    .probe_rsp_pointer (probe_rsp_pointer[3]),
    .fetch_req_valid   (fetch_req_valid[3]),
    .fetch_req_pointer (fetch_req_pointer[3]),
    .fetch_req_tag     (fetch_req_tag[3]),
    .fetch_credit      (fetch_credit[3]),
    .fill_valid        (fill_valid[3]),
    .fill_tag          (fill_tag),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .perf_step         (perf_step[3]),
    .perf_cycle        (perf_cycle[3])
  );

  // Gate the insert handshake with the drain state. The hash registers both
  // sides, so nothing else sits between the pins and the hash.
  logic hash_insert_ready;

  assign insert_ready = hash_insert_ready && !core_stop;

  // instantiate the hash
  rce_hash u_hash (
    .core_clk             (core_clk),
    .core_rst_n           (partition_rst_n[CLUSTERS]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[CLUSTERS*CLUSTER_CHAINS +: HASH_CHAINS]),
    .scan_out             (scan_out[CLUSTERS*CLUSTER_CHAINS +: HASH_CHAINS]),
    .probe0_req_valid   (probe_req_valid[0]),
    .probe0_req_key     (probe_req_key[0]),
    .probe0_req_tag     (probe_req_tag[0]),
    .probe0_credit      (probe_credit[0]),
    .probe0_rsp_valid   (probe_rsp_valid[0]),
    .probe0_rsp_tag     (probe_rsp_tag[0]),
    .probe0_rsp_hit     (probe_rsp_hit[0]),
    .probe0_rsp_pointer (probe_rsp_pointer[0]),
    .probe1_req_valid   (probe_req_valid[1]),
    .probe1_req_key     (probe_req_key[1]),
    .probe1_req_tag     (probe_req_tag[1]),
    .probe1_credit      (probe_credit[1]),
    .probe1_rsp_valid   (probe_rsp_valid[1]),
    .probe1_rsp_tag     (probe_rsp_tag[1]),
    .probe1_rsp_hit     (probe_rsp_hit[1]),
    .probe1_rsp_pointer (probe_rsp_pointer[1]),
    .probe2_req_valid   (probe_req_valid[2]),
    .probe2_req_key     (probe_req_key[2]),
    .probe2_req_tag     (probe_req_tag[2]),
    .probe2_credit      (probe_credit[2]),
    .probe2_rsp_valid   (probe_rsp_valid[2]),
    .probe2_rsp_tag     (probe_rsp_tag[2]),
    .probe2_rsp_hit     (probe_rsp_hit[2]),
    .probe2_rsp_pointer (probe_rsp_pointer[2]),
    .probe3_req_valid   (probe_req_valid[3]),
    .probe3_req_key     (probe_req_key[3]),
    .probe3_req_tag     (probe_req_tag[3]),
    .probe3_credit      (probe_credit[3]),
    .probe3_rsp_valid   (probe_rsp_valid[3]),
    .probe3_rsp_tag     (probe_rsp_tag[3]),
    .probe3_rsp_hit     (probe_rsp_hit[3]),
    .probe3_rsp_pointer (probe_rsp_pointer[3]),
    .insert_valid         (insert_valid && !core_stop),
    .insert_ready         (hash_insert_ready),
    .insert_data          (insert_data),
    .insert_overflow      (insert_overflow)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[TOP_CHAINS-1:PARTITION_CHAINS] = '0;

endmodule
