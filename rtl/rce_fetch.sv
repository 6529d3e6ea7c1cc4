// Block fetch unit

module rce_fetch
  import rce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  stop,
  input  logic                                  stop_next,
  input  logic [AXI_ADDR_W-1:10]                volume_base,

  // requests from the clusters
  input  logic [CLUSTERS-1:0]                   req_valid,
  input  logic [CLUSTERS-1:0][PTR_W-1:0]        req_pointer,
  input  logic [CLUSTERS-1:0][FETCH_TAG_W-1:0]  req_tag,
  output logic [CLUSTERS-1:0]                   credit,

  // fill bus
  output logic [CLUSTERS-1:0]                   fill_valid,
  output logic [FETCH_TAG_W-1:0]                fill_tag,
  output logic [BEAT_W-1:0]                     fill_beat,
  output logic [FILL_W-1:0]                     fill_data,

  // AXI4 read master
  output logic                                  axi_arvalid,
  input  logic                                  axi_arready,
  output logic [AXI_ID_W-1:0]                   axi_arid,
  output logic [AXI_ADDR_W-1:0]                 axi_araddr,
  output logic [7:0]                            axi_arlen,
  output logic [2:0]                            axi_arsize,
  output logic [1:0]                            axi_arburst,
  input  logic                                  axi_rvalid,
  output logic                                  axi_rready,
  input  logic [AXI_ID_W-1:0]                   axi_rid,
  input  logic [FILL_W-1:0]                     axi_rdata,
  input  logic [1:0]                            axi_rresp,
  input  logic                                  axi_rlast,

  output logic                                  error_event,
  output logic                                  drained
);

  localparam int BURSTS = 1 << AXI_ID_W;
  localparam int REQUEST_W = PTR_W + FETCH_TAG_W;
  localparam int CLUSTER_W = $clog2(CLUSTERS);
  localparam int BLOCK_ADDR_W = AXI_ADDR_W - 10;
  localparam int QUEUED_W = BLOCK_ADDR_W + FETCH_TAG_W;
  localparam int OWED_W = $clog2(FETCH_CREDITS + 1);

  logic                reset_n;
  logic [CLUSTERS-1:0] queue_reset_n;

  // Take the reset through this unit's own stage, with a copy for each
  // queue to split the load.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    queue_reset_n <= {CLUSTERS{rst_n}};
  end

  // register the request ports
  logic [CLUSTERS-1:0]                  in_valid;
  logic [CLUSTERS-1:0][REQUEST_W-1:0]   in_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= '0;
      in_request <= '0;
    end else begin
      in_valid <= req_valid;
      for (int c = 0; c < CLUSTERS; c++) begin
        in_request[c] <= {req_pointer[c], req_tag[c]};
      end
    end
  end

  // Request queues, one per cluster and as deep as its credits. They hold
  // the block address, so that no adder follows the arbiter.
  logic [CLUSTERS-1:0]                  queue_ready;
  logic [CLUSTERS-1:0][QUEUED_W-1:0]    queue_head;
  logic [CLUSTERS-1:0][QUEUED_W-1:0]    queue_entry;
  logic [CLUSTERS-1:0]                  queue_pop;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_queue
    assign queue_entry[c][FETCH_TAG_W-1:0] = in_request[c][FETCH_TAG_W-1:0];
    assign queue_entry[c][QUEUED_W-1:FETCH_TAG_W] = volume_base + BLOCK_ADDR_W'(in_request[c][REQUEST_W-1:FETCH_TAG_W]);

    rce_fifo #(
      .WIDTH (QUEUED_W),
      .DEPTH (FETCH_CREDITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (queue_reset_n[c]),
      .test_mode (test_mode),
      .push      (in_valid[c]),
      .push_data (queue_entry[c]),
      .pop       (queue_pop[c]),
      .head_data (queue_head[c]),
      .not_empty (queue_ready[c]),
      .count     ()
    );
  end

  // track outstanding bursts by ARID
  logic [BURSTS-1:0]                    burst_busy;
  logic [BURSTS-1:0][CLUSTER_W-1:0]     burst_cluster;
  logic [BURSTS-1:0][FETCH_TAG_W-1:0]   burst_tag;
  logic [BURSTS-1:0][BEAT_W-1:0]        burst_beat;
  logic [BURSTS-1:0]                    free_first;
  logic [AXI_ID_W-1:0]                  free_index;
  logic                                 free_any;

  rce_first_set #(.N(BURSTS)) u_free (
    .request (~burst_busy),
    .first   (free_first),
    .index   (free_index),
    .any     (free_any)
  );

  // hold the address channel
  logic                                 skid_valid;
  logic [AXI_ID_W-1:0]                  skid_id;
  logic [BLOCK_ADDR_W-1:0]              skid_block;
  logic [BLOCK_ADDR_W-1:0]              out_block;
  logic                                 output_free;
  logic                                 issue_space;

  assign output_free = !axi_arvalid || axi_arready;
  assign issue_space = !(axi_arvalid && skid_valid);

  // pick a queue when a table entry and an address slot are free
  logic [CLUSTERS-1:0]                  grant;
  logic [CLUSTER_W-1:0]                 grant_index;
  logic                                 issue;
  logic [QUEUED_W-1:0]                  issue_request;
  logic [BLOCK_ADDR_W-1:0]              issue_block;

  rce_arbiter #(.N(CLUSTERS)) u_arbiter (
    .clk         (clk),
    .rst_n       (reset_n),
    .request     (queue_ready & {CLUSTERS{free_any && issue_space && !stop_next}}),
    .grant       (grant),
    .grant_index (grant_index),
    .granted     (issue)
  );

  assign queue_pop = grant;
  assign issue_request = queue_head[grant_index];
  assign issue_block = issue_request[QUEUED_W-1:FETCH_TAG_W];

  // The skid entry was never raised on the bus, so a drain drops it. The
  // address stage stops on stop_next, which rises in the first cycle of the
  // drain, because the stop copy arrives two cycles later and would let a
  // request that reached the queue meanwhile go out as a new address. The
  // ready input only enables the output stage, whose next value is chosen
  // from registers, because the pin leaves little of the cycle.
  logic                    skid_drop;
  logic                    next_valid;
  logic [AXI_ID_W-1:0]     next_id;
  logic [BLOCK_ADDR_W-1:0] next_block;

  assign skid_drop = stop_next && skid_valid;
  assign next_valid = skid_valid ? !stop_next : issue;
  assign next_id = skid_valid ? skid_id : free_index;
  assign next_block = skid_valid ? skid_block : issue_block;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_arvalid <= 1'b0;
      axi_arid <= '0;
      out_block <= '0;
    end else if (output_free) begin
      axi_arvalid <= next_valid;
      axi_arid <= next_id;
      out_block <= next_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      skid_id <= '0;
      skid_block <= '0;
    end else begin
      skid_valid <= !stop_next && !output_free && (skid_valid || issue);
      if (issue) begin
        skid_id <= free_index;
        skid_block <= issue_block;
      end
    end
  end

  assign axi_araddr = {out_block, 10'd0};
  assign axi_arlen = 8'(FILL_BEATS - 1);
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // register the read data port
  logic                   r_valid;
  logic [AXI_ID_W-1:0]    r_id;
  logic [FILL_W-1:0]      r_data;
  logic [1:0]             r_resp;
  logic                   r_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_rready <= 1'b0;
      r_valid <= 1'b0;
      r_id <= '0;
      r_data <= '0;
      r_resp <= '0;
      r_last <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      r_valid <= axi_rvalid && axi_rready;
      r_id <= axi_rid;
      r_data <= axi_rdata;
      r_resp <= axi_rresp;
      r_last <= axi_rlast;
    end
  end

  // Record the cluster and tag of an issued burst one cycle later, behind
  // the arbiter and the queue-head mux. No beat of the burst can arrive
  // before then, because its address is raised at the earliest in that cycle.
  logic                      record_valid;
  logic [BURSTS-1:0]         record_entry;
  logic [CLUSTER_W-1:0]      record_cluster;
  logic [FETCH_TAG_W-1:0]    record_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
      record_entry <= '0;
      record_cluster <= '0;
      record_tag <= '0;
    end else begin
      record_valid <= issue;
      record_entry <= free_first;
      record_cluster <= grant_index;
      record_tag <= issue_request[FETCH_TAG_W-1:0];
    end
  end

  // update the burst table
  logic beat_known;
  assign beat_known = r_valid && burst_busy[r_id];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      burst_busy <= '0;
      burst_cluster <= '0;
      burst_tag <= '0;
      burst_beat <= '0;
    end else begin
      for (int i = 0; i < BURSTS; i++) begin
        if (record_valid && record_entry[i]) begin
          burst_cluster[i] <= record_cluster;
          burst_tag[i] <= record_tag;
        end
        if (issue && free_first[i]) begin
          burst_busy[i] <= 1'b1;
          burst_beat[i] <= '0;
        end else if (beat_known && (r_id == AXI_ID_W'(i))) begin
          burst_beat[i] <= burst_beat[i] + 1'b1;
          if (r_last) begin
            burst_busy[i] <= 1'b0;
          end
        end else if (skid_drop && (skid_id == AXI_ID_W'(i))) begin
          burst_busy[i] <= 1'b0;
        end
      end
    end
  end

  // Fill bus. Beats that arrive during a drain are taken and dropped.
  logic fill_clk;

  rce_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (r_valid || !reset_n),
    .test_mode (test_mode),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (!reset_n) begin
      fill_data <= '0;
    end else begin
      fill_data <= r_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid <= '0;
      fill_tag <= '0;
      fill_beat <= '0;
      error_event <= 1'b0;
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
        fill_valid[c] <= beat_known && !stop && (burst_cluster[r_id] == CLUSTER_W'(c));
      end
      if (r_valid) begin
        fill_tag <= burst_tag[r_id];
        fill_beat <= burst_beat[r_id];
      end
      error_event <= r_valid && r_resp[1];
    end
  end

  // Return a credit for every request taken from a queue. The counters
  // start at zero and the first cycle out of reset grants the initial credits.
  logic initial_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      initial_done <= 1'b0;
    end else begin
      initial_done <= 1'b1;
    end
  end

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_credit
    logic [OWED_W-1:0] owed;
    logic              send;

    assign send = (owed != '0) && !stop_next;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        owed <= '0;
        credit[c] <= 1'b0;
      end else begin
        credit[c] <= send;
        if (!initial_done) begin
          owed <= OWED_W'(FETCH_CREDITS);
        end else begin
          owed <= owed + OWED_W'(queue_pop[c]) - OWED_W'(send);
        end
      end
    end
  end

  // report the drain
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drained <= 1'b0;
    end else begin
      drained <= stop && !axi_arvalid && !skid_valid && (burst_busy == '0);
    end
  end

endmodule
