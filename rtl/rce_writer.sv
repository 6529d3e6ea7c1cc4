// Result writer

module rce_writer
  import rce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  stop,
  input  logic                                  stop_next,

  // frame
  input  logic                                  frame_start,
  input  logic [AXI_ADDR_W-1:3]                 frame_base,
  input  logic [PIXEL_W-1:0]                    frame_width,
  input  logic [PIXEL_W-1:0]                    frame_height,
  output logic                                  frame_done,
  output logic [2*PIXEL_W-1:0]                  pixels_done,

  // results from the clusters
  input  logic [CLUSTERS-1:0]                   result_valid,
  input  logic [CLUSTERS-1:0][PIXEL_W-1:0]      result_pixel_x,
  input  logic [CLUSTERS-1:0][PIXEL_W-1:0]      result_pixel_y,
  input  logic [CLUSTERS-1:0][RESULT_W-1:0]     result_data,
  output logic [CLUSTERS-1:0]                   credit,

  // AXI4 write master
  output logic                                  axi_awvalid,
  input  logic                                  axi_awready,
  output logic [AXI_ID_W-1:0]                   axi_awid,
  output logic [AXI_ADDR_W-1:0]                 axi_awaddr,
  output logic [7:0]                            axi_awlen,
  output logic [2:0]                            axi_awsize,
  output logic [1:0]                            axi_awburst,
  output logic                                  axi_wvalid,
  input  logic                                  axi_wready,
  output logic [OUT_DATA_W-1:0]                 axi_wdata,
  output logic [OUT_DATA_W/8-1:0]               axi_wstrb,
  output logic                                  axi_wlast,
  input  logic                                  axi_bvalid,
  output logic                                  axi_bready,
  input  logic [AXI_ID_W-1:0]                   axi_bid,
  input  logic [1:0]                            axi_bresp,

  output logic                                  error_event,
  output logic                                  drained
);

  localparam int RECORD_W = 2 * PIXEL_W + RESULT_W;
  localparam int CLUSTER_W = $clog2(CLUSTERS);
  localparam int PIXEL_INDEX_W = 2 * PIXEL_W;
  localparam int WORD_ADDR_W = AXI_ADDR_W - 3;
  localparam int PAIR_W = WORD_ADDR_W + RESULT_W;
  localparam int PAIR_DEPTH = 4;
  localparam int MAX_OUTSTANDING = 16;
  localparam int OUTSTANDING_W = $clog2(MAX_OUTSTANDING + 1);
  localparam int OWED_W = $clog2(RESULT_CREDITS + 1);

  logic                reset_n;
  logic [CLUSTERS-1:0] queue_reset_n;

  // Take the reset through this unit's own stage, with a copy for each
  // queue to split the load.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    queue_reset_n <= {CLUSTERS{rst_n}};
  end

  // register the result ports
  logic [CLUSTERS-1:0]                in_valid;
  logic [CLUSTERS-1:0][RECORD_W-1:0]   in_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= '0;
      in_entry <= '0;
    end else begin
      in_valid <= result_valid;
      for (int c = 0; c < CLUSTERS; c++) begin
        in_entry[c] <= {result_pixel_y[c], result_pixel_x[c], result_data[c]};
      end
    end
  end

  // queue the results of each cluster
  logic [CLUSTERS-1:0]                queue_ready;
  logic [CLUSTERS-1:0][RECORD_W-1:0]   queue_head;
  logic [CLUSTERS-1:0]                queue_pop;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_queue
    rce_fifo #(
      .WIDTH (RECORD_W),
      .DEPTH (RESULT_CREDITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (queue_reset_n[c]),
      .test_mode (test_mode),
      .push      (in_valid[c]),
      .push_data (in_entry[c]),
      .pop       (queue_pop[c]),
      .head_data (queue_head[c]),
      .not_empty (queue_ready[c]),
      .count     ()
    );
  end

  // Admit a result only when the address stages and the pair FIFO have
  // room for it and fewer than 16 writes are outstanding. The decision is
  // registered and taken on last cycle's counts, so it keeps one entry and
  // one write in hand for a result admitted in that cycle.
  logic [OUTSTANDING_W-1:0]           outstanding;
  logic [$clog2(PAIR_DEPTH+1)-1:0]    pair_count;
  logic                               stage1_valid;
  logic                               stage2_valid;
  logic [2:0]                         reserved;
  logic                               admit;
  logic [CLUSTERS-1:0]                grant;
  logic [CLUSTER_W-1:0]               grant_index;
  logic                               taken;

  assign reserved = 3'(stage1_valid) + 3'(stage2_valid) + 3'(pair_count);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      admit <= 1'b0;
    end else begin
      admit <= !stop && (outstanding < OUTSTANDING_W'(MAX_OUTSTANDING - 1)) && (reserved < 3'(PAIR_DEPTH - 1));
    end
  end

  rce_arbiter #(.N(CLUSTERS)) u_arbiter (
    .clk         (clk),
    .rst_n       (reset_n),
    .request     (queue_ready & {CLUSTERS{admit && !stop}}),
    .grant       (grant),
    .grant_index (grant_index),
    .granted     (taken)
  );

  assign queue_pop = grant;

  // compute the pixel address
  logic [PIXEL_W-1:0]        stage1_x;
  logic [PIXEL_W-1:0]        stage1_y;
  logic [RESULT_W-1:0]       stage1_data;
  logic [PIXEL_INDEX_W-1:0]  stage2_row;
  logic [WORD_ADDR_W-1:0]    stage2_start;
  logic [RESULT_W-1:0]       stage2_data;
  logic [RECORD_W-1:0]       selected;

  assign selected = queue_head[grant_index];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage1_x <= '0;
      stage1_y <= '0;
      stage1_data <= '0;
      stage2_valid <= 1'b0;
      stage2_row <= '0;
      stage2_start <= '0;
      stage2_data <= '0;
    end else begin
      stage1_valid <= taken;
      if (taken) begin
        {stage1_y, stage1_x, stage1_data} <= selected;
      end
      stage2_valid <= stage1_valid && !stop;
      if (stage1_valid) begin
        stage2_row <= stage1_y * frame_width;
        stage2_start <= frame_base + WORD_ADDR_W'(stage1_x);
        stage2_data <= stage1_data;
      end
    end
  end

  // queue address and data together
  logic                    pair_ready;
  logic [PAIR_W-1:0]       pair_head;
  logic                    pair_pop;
  logic [WORD_ADDR_W-1:0]  pair_word;
  logic [RESULT_W-1:0]     pair_data;

  rce_fifo #(
    .WIDTH (PAIR_W),
    .DEPTH (PAIR_DEPTH)
  ) u_pairs (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .push      (stage2_valid && !stop),
    .push_data ({stage2_start + WORD_ADDR_W'(stage2_row), stage2_data}),
    .pop       (pair_pop),
    .head_data (pair_head),
    .not_empty (pair_ready),
    .count     (pair_count)
  );

  assign {pair_word, pair_data} = pair_head;

  // Output stage. Address and data are raised together and each is held
  // until its ready. A drain raises nothing new.
  logic output_free;
  logic output_clk;

  assign output_free = (!axi_awvalid || axi_awready) && (!axi_wvalid || axi_wready);
  assign pair_pop = output_free && pair_ready && !stop;

  rce_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (pair_pop || !reset_n),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!reset_n) begin
      axi_awaddr <= '0;
      axi_wdata <= '0;
      axi_wstrb <= '0;
    end else begin
      axi_awaddr <= {pair_word, 3'd0};
      if (pair_word[0]) begin
        axi_wdata <= {pair_data, {RESULT_W{1'b0}}};
        axi_wstrb <= 16'hFF00;
      end else begin
        axi_wdata <= {{RESULT_W{1'b0}}, pair_data};
        axi_wstrb <= 16'h00FF;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
    end else if (pair_pop) begin
      axi_awvalid <= 1'b1;
      axi_wvalid <= 1'b1;
    end else begin
      if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
    end
  end

  assign axi_awid = '0;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd3;
  assign axi_awburst = 2'b01;
  assign axi_wlast = 1'b1;

  // register the write response port
  logic        b_valid;
  logic [1:0]  b_resp;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_bready <= 1'b0;
      b_valid <= 1'b0;
      b_resp <= '0;
    end else begin
      axi_bready <= 1'b1;
      b_valid <= axi_bvalid && axi_bready;
      b_resp <= axi_bresp;
    end
  end

  // Outstanding writes, counted from admission and from the address
  // handshake. The handshake is registered first to keep the ready pin's
  // path short.
  logic [OUTSTANDING_W-1:0] address_taken;
  logic                     address_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
      address_taken <= '0;
      address_done <= 1'b0;
      error_event <= 1'b0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_W'(taken) - OUTSTANDING_W'(b_valid);
      address_done <= axi_awvalid && axi_awready;
      address_taken <= address_taken + OUTSTANDING_W'(address_done) - OUTSTANDING_W'(b_valid);
      error_event <= b_valid && b_resp[1];
    end
  end

  // Frame progress. The comparison with the pixel count is registered, so
  // the done check waits one cycle more after a start.
  logic [PIXEL_INDEX_W-1:0] frame_pixels;
  logic                     active;
  logic                     armed;
  logic                     at_total;
  logic                     complete;

  assign complete = armed && at_total;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_pixels <= '0;
      pixels_done <= '0;
      active <= 1'b0;
      armed <= 1'b0;
      at_total <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_pixels <= frame_width * frame_height;
      at_total <= pixels_done == frame_pixels;
      armed <= active && !frame_start && !complete;
      frame_done <= complete;
      if (frame_start) begin
        pixels_done <= '0;
      end else if (b_valid) begin
        pixels_done <= pixels_done + 1'b1;
      end
      if (frame_start) begin
        active <= 1'b1;
      end else if (complete) begin
        active <= 1'b0;
      end
    end
  end

  // Return a credit for every result taken from a queue. The counters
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
          owed <= OWED_W'(RESULT_CREDITS);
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
      drained <= stop && !axi_awvalid && !axi_wvalid && !address_done && (address_taken == '0);
    end
  end

endmodule
