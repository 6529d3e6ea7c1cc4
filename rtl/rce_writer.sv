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

  // Register the frame start and configuration here, because the copy is
  // placed at the far end of the strip. The width has a second copy for the
  // address multipliers, to halve its load.
  logic                    start;
  logic [PIXEL_W-1:0]      width;
  logic [PIXEL_W-1:0]      row_width;
  logic [PIXEL_W-1:0]      height;
  logic [WORD_ADDR_W-1:0]  base;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start <= 1'b0;
      width <= '0;
      row_width <= '0;
      height <= '0;
      base <= '0;
    end else begin
      start <= frame_start;
      width <= frame_width;
      row_width <= frame_width;
      height <= frame_height;
      base <= frame_base;
    end
  end

  // Compute the pixel address. The row product is split into three slices
  // of y, at bits 4 and 8, whose products are added with the start at the
  // pair queue, so that no stage holds more than a 4 x 11 multiply.
  logic [PIXEL_W-1:0]        stage1_x;
  logic [PIXEL_W-1:0]        stage1_y;
  logic [RESULT_W-1:0]       stage1_data;
  logic [PIXEL_INDEX_W-1:0]  stage2_row_low;
  logic [PIXEL_INDEX_W-1:0]  stage2_row_middle;
  logic [PIXEL_INDEX_W-1:0]  stage2_row_high;
  logic [WORD_ADDR_W-1:0]    stage2_start;
  logic [RESULT_W-1:0]       stage2_data;
  logic [WORD_ADDR_W-1:0]    stage2_word;
  logic [RECORD_W-1:0]       selected;

  assign selected = queue_head[grant_index];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage1_x <= '0;
      stage1_y <= '0;
      stage1_data <= '0;
      stage2_valid <= 1'b0;
      stage2_row_low <= '0;
      stage2_row_middle <= '0;
      stage2_row_high <= '0;
      stage2_start <= '0;
      stage2_data <= '0;
    end else begin
      stage1_valid <= taken;
      if (taken) begin
        {stage1_y, stage1_x, stage1_data} <= selected;
      end
      stage2_valid <= stage1_valid && !stop;
      if (stage1_valid) begin
        stage2_row_low <= PIXEL_INDEX_W'(stage1_y[3:0]) * PIXEL_INDEX_W'(row_width);
        stage2_row_middle <= PIXEL_INDEX_W'(stage1_y[7:4]) * PIXEL_INDEX_W'(row_width);
        stage2_row_high <= PIXEL_INDEX_W'(stage1_y[PIXEL_W-1:8]) * PIXEL_INDEX_W'(row_width);
        stage2_start <= base + WORD_ADDR_W'(stage1_x);
        stage2_data <= stage1_data;
      end
    end
  end

  assign stage2_word = stage2_start + WORD_ADDR_W'(stage2_row_low) + (WORD_ADDR_W'(stage2_row_middle) << 4)
                       + (WORD_ADDR_W'(stage2_row_high) << 8);

  // queue address and data together
  logic                    pair_ready;
  logic [PAIR_W-1:0]       pair_head;
  logic                    pair_pop;

  rce_fifo #(
    .WIDTH (PAIR_W),
    .DEPTH (PAIR_DEPTH)
  ) u_pairs (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .push      (stage2_valid && !stop),
    .push_data ({stage2_word, stage2_data}),
    .pop       (pair_pop),
    .head_data (pair_head),
    .not_empty (pair_ready),
    .count     (pair_count)
  );

  // Hold two pairs ahead of the output stage. The pair queue pops on the
  // registered hold count, so the ready inputs reach only the hold and the
  // output stage, not the queue's pointers and count.
  logic                    held_ready;
  logic [PAIR_W-1:0]       held_head;
  logic                    held_pop;
  logic [1:0]              held_count;
  logic [WORD_ADDR_W-1:0]  pair_word;
  logic [RESULT_W-1:0]     pair_data;

  assign pair_pop = pair_ready && !stop && (held_count != 2'd2);

  rce_fifo #(
    .WIDTH (PAIR_W),
    .DEPTH (2)
  ) u_held (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .push      (pair_pop),
    .push_data (pair_head),
    .pop       (held_pop),
    .head_data (held_head),
    .not_empty (held_ready),
    .count     (held_count)
  );

  assign {pair_word, pair_data} = held_head;

  // Output stage. Address and data are raised together and each is held
  // until its ready. It stops on stop_next, which rises in the first cycle
  // of the drain, because a pair popped before the stop copy arrives would
  // go out as a new address in the drain.
  logic output_free;
  logic output_clk;

  assign output_free = (!axi_awvalid || axi_awready) && (!axi_wvalid || axi_wready);
  assign held_pop = output_free && held_ready && !stop_next;

  rce_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (held_pop || !reset_n),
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
    end else if (held_pop) begin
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

  // Frame progress. The pixel count of the frame is formed over two
  // stages from three slices of the height, and its comparison with the
  // response count is registered. The done check is therefore armed only
  // in the third cycle after the local start, when the comparison first
  // sees the count of the new size.
  logic [PIXEL_INDEX_W-1:0] pixels_low;
  logic [PIXEL_INDEX_W-1:0] pixels_middle;
  logic [PIXEL_INDEX_W-1:0] pixels_high;
  logic [PIXEL_INDEX_W-1:0] pixels_total;
  logic                     start_seen;
  logic                     active;
  logic                     armed;
  logic                     at_total;
  logic                     complete;

  assign complete = armed && at_total;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pixels_low <= '0;
      pixels_middle <= '0;
      pixels_high <= '0;
      pixels_total <= '0;
      pixels_done <= '0;
      start_seen <= 1'b0;
      active <= 1'b0;
      armed <= 1'b0;
      at_total <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      pixels_low <= PIXEL_INDEX_W'(height[3:0]) * PIXEL_INDEX_W'(width);
      pixels_middle <= PIXEL_INDEX_W'(height[7:4]) * PIXEL_INDEX_W'(width);
      pixels_high <= PIXEL_INDEX_W'(height[PIXEL_W-1:8]) * PIXEL_INDEX_W'(width);
      pixels_total <= pixels_low + (pixels_middle << 4) + (pixels_high << 8);
      at_total <= pixels_done == pixels_total;
      start_seen <= start;
      armed <= active && !start && !start_seen && !complete;
      frame_done <= complete;
      if (start) begin
        pixels_done <= '0;
      end else if (b_valid) begin
        pixels_done <= pixels_done + 1'b1;
      end
      if (start) begin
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
