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
  logic                 tree_rst_n;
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
    .tree_rst_n        (tree_rst_n),
    .fabric_seen_n     (fabric_seen_n),
    .fabric_sync_rst_n (fabric_sync_rst_n),
    .core_seen_n       (core_seen_n)
  );

  // Copy the reset and the drain state once more beside each user: every
  // north-strip unit, each partition's reset pin and the insert pins. The
  // copies take the controller's signals across the die, so each has no
  // reset of its own. The drain status comes back the same way.
  logic                 control_rst_n;
  logic                 control_fabric_seen_n;
  logic                 raygen_rst_n;
  logic                 raygen_stop;
  logic                 fetch_rst_n;
  logic                 fetch_stop;
  logic                 fetch_stop_next;
  logic                 writer_rst_n;
  logic                 writer_stop;
  logic                 writer_stop_next;
  logic                 insert_stop_copy;
  logic                 insert_rst_n;
  logic [CLUSTERS:0]    partition_rst_n;
  logic                 fetch_drained_unit;
  logic                 writer_drained_unit;

  always_ff @(posedge core_clk) begin
    control_rst_n <= tree_rst_n;
    control_fabric_seen_n <= fabric_seen_n;
    raygen_rst_n <= tree_rst_n;
    raygen_stop <= core_stop;
    fetch_rst_n <= tree_rst_n;
    fetch_stop <= core_stop;
    fetch_stop_next <= core_stop_next;
    writer_rst_n <= tree_rst_n;
    writer_stop <= core_stop;
    writer_stop_next <= core_stop_next;
    insert_stop_copy <= core_stop;
    insert_rst_n <= tree_rst_n;
    partition_rst_n <= {(CLUSTERS + 1){tree_rst_n}};
    fetch_drained <= fetch_drained_unit;
    writer_drained <= writer_drained_unit;
  end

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
  logic [CLUSTERS-1:0][PIPES-1:0]        relay_step;
  logic [CLUSTERS-1:0][PIPES-1:0]        relay_cycle;

  // the same ports at the clusters, one register stage away
  logic [CLUSTERS-1:0]                   cluster_cfg_flush;
  logic [CLUSTERS-1:0][POS_W-1:0]        cluster_cfg_origin_x;
  logic [CLUSTERS-1:0][POS_W-1:0]        cluster_cfg_origin_y;
  logic [CLUSTERS-1:0][POS_W-1:0]        cluster_cfg_origin_z;
  logic [CLUSTERS-1:0][DEPTH_W-1:0]      cluster_cfg_t_near;
  logic [CLUSTERS-1:0][DEPTH_W-1:0]      cluster_cfg_t_far;
  logic [CLUSTERS-1:0][STEP_W-1:0]       cluster_cfg_trunc_step;
  logic [CLUSTERS-1:0][VOXEL_W-1:0]      cluster_cfg_trunc_value;
  logic [CLUSTERS-1:0]                   cluster_ray_valid;
  logic [CLUSTERS-1:0]                   cluster_ray_pipe;
  logic [CLUSTERS-1:0][PIXEL_W-1:0]      cluster_ray_pixel_x;
  logic [CLUSTERS-1:0][PIXEL_W-1:0]      cluster_ray_pixel_y;
  logic [CLUSTERS-1:0][DIR_W-1:0]        cluster_ray_dir_x;
  logic [CLUSTERS-1:0][DIR_W-1:0]        cluster_ray_dir_y;
  logic [CLUSTERS-1:0][DIR_W-1:0]        cluster_ray_dir_z;
  logic [CLUSTERS-1:0][NORM_W-1:0]       cluster_ray_inv_norm;
  logic [CLUSTERS-1:0][PIPES-1:0]        cluster_ray_credit;
  logic [CLUSTERS-1:0]                   cluster_result_valid;
  logic [CLUSTERS-1:0][PIXEL_W-1:0]      cluster_result_pixel_x;
  logic [CLUSTERS-1:0][PIXEL_W-1:0]      cluster_result_pixel_y;
  logic [CLUSTERS-1:0][RESULT_W-1:0]     cluster_result_data;
  logic [CLUSTERS-1:0]                   cluster_result_credit;
  logic [CLUSTERS-1:0]                   cluster_fetch_req_valid;
  logic [CLUSTERS-1:0][PTR_W-1:0]        cluster_fetch_req_pointer;
  logic [CLUSTERS-1:0][FETCH_TAG_W-1:0]  cluster_fetch_req_tag;
  logic [CLUSTERS-1:0]                   cluster_fetch_credit;
  logic [CLUSTERS-1:0]                   cluster_fill_valid;
  logic [CLUSTERS-1:0][FETCH_TAG_W-1:0]  cluster_fill_tag;
  logic [CLUSTERS-1:0][BEAT_W-1:0]       cluster_fill_beat;
  logic [CLUSTERS-1:0][FILL_W-1:0]       cluster_fill_data;
  logic [CLUSTERS-1:0][PIPES-1:0]        cluster_perf_step;
  logic [CLUSTERS-1:0][PIPES-1:0]        cluster_perf_cycle;

  // Relay the pipeline events once more on their way from the links in the
  // north strip to the counters in the south strip, a die height away
  logic relay_rst_n;
  logic relay_reset_n;

  always_ff @(posedge core_clk) begin
    relay_rst_n <= tree_rst_n;
    relay_reset_n <= relay_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!relay_reset_n) begin
      relay_step <= '0;
      relay_cycle <= '0;
    end else begin
      relay_step <= perf_step;
      relay_cycle <= perf_cycle;
    end
  end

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
    .core_rst_n      (control_rst_n),
    .fabric_seen_n   (control_fabric_seen_n),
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
    .perf_step       (relay_step),
    .perf_cycle      (relay_cycle)
  );

  // generate the rays
  rce_raygen u_raygen (
    .clk           (core_clk),
    .rst_n         (raygen_rst_n),
    .test_mode     (test_mode),
    .stop          (raygen_stop),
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
    .rst_n        (fetch_rst_n),
    .test_mode    (test_mode),
    .stop         (fetch_stop),
    .stop_next    (fetch_stop_next),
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
    .drained      (fetch_drained_unit)
  );

  // write the results
  rce_writer u_writer (
    .clk            (core_clk),
    .rst_n          (writer_rst_n),
    .test_mode      (test_mode),
    .stop           (writer_stop),
    .stop_next      (writer_stop_next),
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
    .drained        (writer_drained_unit)
  );

  // pass the keyframe stream
  rce_keyframe_pipe u_keyframe (
    .clk       (core_clk),
    .in_valid  (keyframe_in_valid),
    .in_data   (keyframe_in_data),
    .out_valid (keyframe_out_valid),
    .out_data  (keyframe_out_data)
  );

  // Register every north-edge bus once more for each cluster. Its pins lie
  // up to 400 um from the strip's units, so the copy is placed between the
  // two. Fill beats have no flow control and keep their order. The extra
  // cycle each way on the ray, result and fetch links stays well inside
  // their credits.
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_link
    logic link_rst_n;
    logic link_reset_n;

    // take the reset through the tree
    always_ff @(posedge core_clk) begin
      link_rst_n <= tree_rst_n;
      link_reset_n <= link_rst_n;
    end

    // register the valids and credits
    always_ff @(posedge core_clk) begin
      if (!link_reset_n) begin
        cluster_fill_valid[c] <= 1'b0;
        cluster_ray_valid[c] <= 1'b0;
        cluster_cfg_flush[c] <= 1'b0;
        cluster_result_credit[c] <= 1'b0;
        cluster_fetch_credit[c] <= 1'b0;
        ray_credit[c] <= '0;
        result_valid[c] <= 1'b0;
        fetch_req_valid[c] <= 1'b0;
        perf_step[c] <= '0;
        perf_cycle[c] <= '0;
      end else begin
        cluster_fill_valid[c] <= fill_valid[c];
        cluster_ray_valid[c] <= ray_valid[c];
        cluster_cfg_flush[c] <= cfg_flush;
        cluster_result_credit[c] <= result_credit[c];
        cluster_fetch_credit[c] <= fetch_credit[c];
        ray_credit[c] <= cluster_ray_credit[c];
        result_valid[c] <= cluster_result_valid[c];
        fetch_req_valid[c] <= cluster_fetch_req_valid[c];
        perf_step[c] <= cluster_perf_step[c];
        perf_cycle[c] <= cluster_perf_cycle[c];
      end
    end

    // copy the fill beat
    logic                                      fill_clk;
    logic [FETCH_TAG_W+BEAT_W+FILL_W-1:0]      fill_copy;

    rce_clock_gate u_fill_gate (
      .clk       (core_clk),
      .enable    (fill_valid[c] || !link_reset_n),
      .test_mode (test_mode),
      .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      if (!link_reset_n) begin
        fill_copy <= '0;
      end else begin
        fill_copy <= {fill_tag, fill_beat, fill_data};
      end
    end

    assign {cluster_fill_tag[c], cluster_fill_beat[c], cluster_fill_data[c]} = fill_copy;

    // copy the ray
    logic                                      ray_clk;
    logic [1+2*PIXEL_W+3*DIR_W+NORM_W-1:0]     ray_copy;

    rce_clock_gate u_ray_gate (
      .clk       (core_clk),
      .enable    (ray_valid[c] || !link_reset_n),
      .test_mode (test_mode),
      .gated_clk (ray_clk)
    );

    always_ff @(posedge ray_clk) begin
      if (!link_reset_n) begin
        ray_copy <= '0;
      end else begin
        ray_copy <= {ray_pipe, ray_pixel_x, ray_pixel_y, ray_dir_x, ray_dir_y, ray_dir_z, ray_inv_norm};
      end
    end

    assign {cluster_ray_pipe[c], cluster_ray_pixel_x[c], cluster_ray_pixel_y[c], cluster_ray_dir_x[c],
            cluster_ray_dir_y[c], cluster_ray_dir_z[c], cluster_ray_inv_norm[c]} = ray_copy;

    // copy the configuration
    always_ff @(posedge core_clk) begin
      if (!link_reset_n) begin
        cluster_cfg_origin_x[c] <= '0;
        cluster_cfg_origin_y[c] <= '0;
        cluster_cfg_origin_z[c] <= '0;
        cluster_cfg_t_near[c] <= '0;
        cluster_cfg_t_far[c] <= '0;
        cluster_cfg_trunc_step[c] <= '0;
        cluster_cfg_trunc_value[c] <= '0;
      end else begin
        cluster_cfg_origin_x[c] <= origin_x;
        cluster_cfg_origin_y[c] <= origin_y;
        cluster_cfg_origin_z[c] <= origin_z;
        cluster_cfg_t_near[c] <= t_near;
        cluster_cfg_t_far[c] <= t_far;
        cluster_cfg_trunc_step[c] <= trunc_step;
        cluster_cfg_trunc_value[c] <= trunc_value;
      end
    end

    // copy the result
    logic                                      result_clk;
    logic [2*PIXEL_W+RESULT_W-1:0]             result_copy;

    rce_clock_gate u_result_gate (
      .clk       (core_clk),
      .enable    (cluster_result_valid[c] || !link_reset_n),
      .test_mode (test_mode),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (!link_reset_n) begin
        result_copy <= '0;
      end else begin
        result_copy <= {cluster_result_pixel_x[c], cluster_result_pixel_y[c], cluster_result_data[c]};
      end
    end

    assign {result_pixel_x[c], result_pixel_y[c], result_data[c]} = result_copy;

    // copy the fetch request
    logic                                      request_clk;
    logic [PTR_W+FETCH_TAG_W-1:0]              request_copy;

    rce_clock_gate u_request_gate (
      .clk       (core_clk),
      .enable    (cluster_fetch_req_valid[c] || !link_reset_n),
      .test_mode (test_mode),
      .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
      if (!link_reset_n) begin
        request_copy <= '0;
      end else begin
        request_copy <= {cluster_fetch_req_pointer[c], cluster_fetch_req_tag[c]};
      end
    end

    assign {fetch_req_pointer[c], fetch_req_tag[c]} = request_copy;
  end

  // instantiate the clusters
  rce_cluster u_cluster0 (
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out          (scan_out[0*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .cfg_flush         (cluster_cfg_flush[0]),
    .cfg_origin_x      (cluster_cfg_origin_x[0]),
    .cfg_origin_y      (cluster_cfg_origin_y[0]),
    .cfg_origin_z      (cluster_cfg_origin_z[0]),
    .cfg_t_near        (cluster_cfg_t_near[0]),
    .cfg_t_far         (cluster_cfg_t_far[0]),
    .cfg_trunc_step    (cluster_cfg_trunc_step[0]),
    .cfg_trunc_value   (cluster_cfg_trunc_value[0]),
    .ray_valid         (cluster_ray_valid[0]),
    .ray_pipe          (cluster_ray_pipe[0]),
    .ray_pixel_x       (cluster_ray_pixel_x[0]),
    .ray_pixel_y       (cluster_ray_pixel_y[0]),
    .ray_dir_x         (cluster_ray_dir_x[0]),
    .ray_dir_y         (cluster_ray_dir_y[0]),
    .ray_dir_z         (cluster_ray_dir_z[0]),
    .ray_inv_norm      (cluster_ray_inv_norm[0]),
    .ray_credit        (cluster_ray_credit[0]),
    .result_valid      (cluster_result_valid[0]),
    .result_pixel_x    (cluster_result_pixel_x[0]),
    .result_pixel_y    (cluster_result_pixel_y[0]),
    .result_data       (cluster_result_data[0]),
    .result_credit     (cluster_result_credit[0]),
    .probe_req_valid   (probe_req_valid[0]),
    .probe_req_key     (probe_req_key[0]),
    .probe_req_tag     (probe_req_tag[0]),
    .probe_credit      (probe_credit[0]),
    .probe_rsp_valid   (probe_rsp_valid[0]),
    .probe_rsp_tag     (probe_rsp_tag[0]),
    .probe_rsp_hit     (probe_rsp_hit[0]),
    .probe_rsp_pointer (probe_rsp_pointer[0]),
    .fetch_req_valid   (cluster_fetch_req_valid[0]),
    .fetch_req_pointer (cluster_fetch_req_pointer[0]),
    .fetch_req_tag     (cluster_fetch_req_tag[0]),
    .fetch_credit      (cluster_fetch_credit[0]),
    .fill_valid        (cluster_fill_valid[0]),
    .fill_tag          (cluster_fill_tag[0]),
    .fill_beat         (cluster_fill_beat[0]),
    .fill_data         (cluster_fill_data[0]),
    .perf_step         (cluster_perf_step[0]),
    .perf_cycle        (cluster_perf_cycle[0])
  );
  rce_cluster u_cluster1 (
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out          (scan_out[1*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .cfg_flush         (cluster_cfg_flush[1]),
    .cfg_origin_x      (cluster_cfg_origin_x[1]),
    .cfg_origin_y      (cluster_cfg_origin_y[1]),
    .cfg_origin_z      (cluster_cfg_origin_z[1]),
    .cfg_t_near        (cluster_cfg_t_near[1]),
    .cfg_t_far         (cluster_cfg_t_far[1]),
    .cfg_trunc_step    (cluster_cfg_trunc_step[1]),
    .cfg_trunc_value   (cluster_cfg_trunc_value[1]),
    .ray_valid         (cluster_ray_valid[1]),
    .ray_pipe          (cluster_ray_pipe[1]),
    .ray_pixel_x       (cluster_ray_pixel_x[1]),
    .ray_pixel_y       (cluster_ray_pixel_y[1]),
    .ray_dir_x         (cluster_ray_dir_x[1]),
    .ray_dir_y         (cluster_ray_dir_y[1]),
    .ray_dir_z         (cluster_ray_dir_z[1]),
    .ray_inv_norm      (cluster_ray_inv_norm[1]),
    .ray_credit        (cluster_ray_credit[1]),
    .result_valid      (cluster_result_valid[1]),
    .result_pixel_x    (cluster_result_pixel_x[1]),
    .result_pixel_y    (cluster_result_pixel_y[1]),
    .result_data       (cluster_result_data[1]),
    .result_credit     (cluster_result_credit[1]),
    .probe_req_valid   (probe_req_valid[1]),
    .probe_req_key     (probe_req_key[1]),
    .probe_req_tag     (probe_req_tag[1]),
    .probe_credit      (probe_credit[1]),
    .probe_rsp_valid   (probe_rsp_valid[1]),
    .probe_rsp_tag     (probe_rsp_tag[1]),
    .probe_rsp_hit     (probe_rsp_hit[1]),
    .probe_rsp_pointer (probe_rsp_pointer[1]),
    .fetch_req_valid   (cluster_fetch_req_valid[1]),
    .fetch_req_pointer (cluster_fetch_req_pointer[1]),
    .fetch_req_tag     (cluster_fetch_req_tag[1]),
    .fetch_credit      (cluster_fetch_credit[1]),
    .fill_valid        (cluster_fill_valid[1]),
    .fill_tag          (cluster_fill_tag[1]),
    .fill_beat         (cluster_fill_beat[1]),
    .fill_data         (cluster_fill_data[1]),
    .perf_step         (cluster_perf_step[1]),
    .perf_cycle        (cluster_perf_cycle[1])
  );
  rce_cluster u_cluster2 (
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out          (scan_out[2*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .cfg_flush         (cluster_cfg_flush[2]),
    .cfg_origin_x      (cluster_cfg_origin_x[2]),
    .cfg_origin_y      (cluster_cfg_origin_y[2]),
    .cfg_origin_z      (cluster_cfg_origin_z[2]),
    .cfg_t_near        (cluster_cfg_t_near[2]),
    .cfg_t_far         (cluster_cfg_t_far[2]),
    .cfg_trunc_step    (cluster_cfg_trunc_step[2]),
    .cfg_trunc_value   (cluster_cfg_trunc_value[2]),
    .ray_valid         (cluster_ray_valid[2]),
    .ray_pipe          (cluster_ray_pipe[2]),
    .ray_pixel_x       (cluster_ray_pixel_x[2]),
    .ray_pixel_y       (cluster_ray_pixel_y[2]),
    .ray_dir_x         (cluster_ray_dir_x[2]),
    .ray_dir_y         (cluster_ray_dir_y[2]),
    .ray_dir_z         (cluster_ray_dir_z[2]),
    .ray_inv_norm      (cluster_ray_inv_norm[2]),
    .ray_credit        (cluster_ray_credit[2]),
    .result_valid      (cluster_result_valid[2]),
    .result_pixel_x    (cluster_result_pixel_x[2]),
    .result_pixel_y    (cluster_result_pixel_y[2]),
    .result_data       (cluster_result_data[2]),
    .result_credit     (cluster_result_credit[2]),
    .probe_req_valid   (probe_req_valid[2]),
    .probe_req_key     (probe_req_key[2]),
    .probe_req_tag     (probe_req_tag[2]),
    .probe_credit      (probe_credit[2]),
    .probe_rsp_valid   (probe_rsp_valid[2]),
    .probe_rsp_tag     (probe_rsp_tag[2]),
    .probe_rsp_hit     (probe_rsp_hit[2]),
    .probe_rsp_pointer (probe_rsp_pointer[2]),
    .fetch_req_valid   (cluster_fetch_req_valid[2]),
    .fetch_req_pointer (cluster_fetch_req_pointer[2]),
    .fetch_req_tag     (cluster_fetch_req_tag[2]),
    .fetch_credit      (cluster_fetch_credit[2]),
    .fill_valid        (cluster_fill_valid[2]),
    .fill_tag          (cluster_fill_tag[2]),
    .fill_beat         (cluster_fill_beat[2]),
    .fill_data         (cluster_fill_data[2]),
    .perf_step         (cluster_perf_step[2]),
    .perf_cycle        (cluster_perf_cycle[2])
  );
  rce_cluster u_cluster3 (
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out          (scan_out[3*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .cfg_flush         (cluster_cfg_flush[3]),
    .cfg_origin_x      (cluster_cfg_origin_x[3]),
    .cfg_origin_y      (cluster_cfg_origin_y[3]),
    .cfg_origin_z      (cluster_cfg_origin_z[3]),
    .cfg_t_near        (cluster_cfg_t_near[3]),
    .cfg_t_far         (cluster_cfg_t_far[3]),
    .cfg_trunc_step    (cluster_cfg_trunc_step[3]),
    .cfg_trunc_value   (cluster_cfg_trunc_value[3]),
    .ray_valid         (cluster_ray_valid[3]),
    .ray_pipe          (cluster_ray_pipe[3]),
    .ray_pixel_x       (cluster_ray_pixel_x[3]),
    .ray_pixel_y       (cluster_ray_pixel_y[3]),
    .ray_dir_x         (cluster_ray_dir_x[3]),
    .ray_dir_y         (cluster_ray_dir_y[3]),
    .ray_dir_z         (cluster_ray_dir_z[3]),
    .ray_inv_norm      (cluster_ray_inv_norm[3]),
    .ray_credit        (cluster_ray_credit[3]),
    .result_valid      (cluster_result_valid[3]),
    .result_pixel_x    (cluster_result_pixel_x[3]),
    .result_pixel_y    (cluster_result_pixel_y[3]),
    .result_data       (cluster_result_data[3]),
    .result_credit     (cluster_result_credit[3]),
    .probe_req_valid   (probe_req_valid[3]),
    .probe_req_key     (probe_req_key[3]),
    .probe_req_tag     (probe_req_tag[3]),
    .probe_credit      (probe_credit[3]),
    .probe_rsp_valid   (probe_rsp_valid[3]),
    .probe_rsp_tag     (probe_rsp_tag[3]),
    .probe_rsp_hit     (probe_rsp_hit[3]),
    .probe_rsp_pointer (probe_rsp_pointer[3]),
    .fetch_req_valid   (cluster_fetch_req_valid[3]),
    .fetch_req_pointer (cluster_fetch_req_pointer[3]),
    .fetch_req_tag     (cluster_fetch_req_tag[3]),
    .fetch_credit      (cluster_fetch_credit[3]),
    .fill_valid        (cluster_fill_valid[3]),
    .fill_tag          (cluster_fill_tag[3]),
    .fill_beat         (cluster_fill_beat[3]),
    .fill_data         (cluster_fill_data[3]),
    .perf_step         (cluster_perf_step[3]),
    .perf_cycle        (cluster_perf_cycle[3])
  );

  // Drop insert_ready in the first cycle of the drain from a synchronizer of
  // the reset pin beside the insert pins, because the controller's copy
  // arrives two cycles later. The pin's view is stretched over those two
  // cycles, so the two overlap whichever edge each synchronizer resolves on.
  logic       insert_pin_n;
  logic [1:0] insert_pin_seen_n;

  rce_reset_sync u_insert_pin (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (insert_pin_n)
  );

  always_ff @(posedge core_clk) begin
    insert_pin_seen_n <= {insert_pin_seen_n[0], insert_pin_n};
  end

  // Take inserts into a two-entry queue beside the insert pins, whose head
  // drives the hash's insert port. insert_ready is a register, so it is
  // formed a cycle ahead from the hash's ready and the queue's count, and
  // an insert taken in the cycle after the hash's ready drops waits in the
  // second entry.
  logic        insert_reset_n;
  logic        hash_insert_ready;
  logic        insert_take;
  logic        insert_pass;
  logic        insert_advance;
  logic [1:0]  insert_count_next;
  logic        insert_head_valid;
  logic [63:0] insert_head_data;
  logic        insert_spare_valid;
  logic [63:0] insert_spare_data;

  assign insert_take = insert_valid && insert_ready;
  assign insert_pass = insert_head_valid && hash_insert_ready;
  assign insert_advance = !insert_head_valid || insert_pass;
  assign insert_count_next = 2'(insert_head_valid) + 2'(insert_spare_valid) + 2'(insert_take) - 2'(insert_pass);

  always_ff @(posedge core_clk) begin
    insert_reset_n <= insert_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!insert_reset_n) begin
      insert_ready <= 1'b0;
      insert_head_valid <= 1'b0;
      insert_spare_valid <= 1'b0;
    end else begin
      insert_ready <= insert_pin_n && (insert_pin_seen_n == 2'b11) && !insert_stop_copy && hash_insert_ready
                      && (insert_count_next < 2'd2);
      if (insert_advance) begin
        insert_head_valid <= insert_spare_valid || insert_take;
        insert_spare_valid <= 1'b0;
      end else if (insert_take) begin
        insert_spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!insert_reset_n) begin
      insert_head_data <= '0;
      insert_spare_data <= '0;
    end else begin
      if (insert_advance) begin
        insert_head_data <= insert_spare_valid ? insert_spare_data : insert_data;
      end
      if (insert_take) begin
        insert_spare_data <= insert_data;
      end
    end
  end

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
    .insert_valid         (insert_head_valid),
    .insert_ready         (hash_insert_ready),
    .insert_data          (insert_head_data),
    .insert_overflow      (insert_overflow)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[TOP_CHAINS-1:PARTITION_CHAINS] = '0;

endmodule
