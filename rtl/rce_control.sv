// Control registers and clock crossings

module rce_control
  import rce_pkg::*;
(
  // fabric domain
  input  logic                                 fabric_clk,
  input  logic                                 fabric_rst_n,
  input  logic                                 core_seen_n,
  input  logic                                 test_mode,
  input  logic                                 ahb_hsel,
  input  logic [11:0]                          ahb_haddr,
  input  logic [1:0]                           ahb_htrans,
  input  logic                                 ahb_hwrite,
  input  logic [2:0]                           ahb_hsize,
  input  logic [31:0]                          ahb_hwdata,
  input  logic                                 ahb_hready,
  output logic                                 ahb_hreadyout,
  output logic                                 ahb_hresp,
  output logic [31:0]                          ahb_hrdata,
  output logic                                 irq,

  // core domain
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 fabric_seen_n,

  // frame configuration, core copy
  output logic [PIXEL_W-1:0]                   frame_width,
  output logic [PIXEL_W-1:0]                   frame_height,
  output logic [AXI_ADDR_W-1:10]               volume_base,
  output logic [AXI_ADDR_W-1:3]                frame_base,
  output logic [15:0]                          cx,
  output logic [15:0]                          cy,
  output logic [23:0]                          inv_fx,
  output logic [23:0]                          inv_fy,
  output logic [8:0][DIR_W-1:0]                rotation,
  output logic [POS_W-1:0]                     origin_x,
  output logic [POS_W-1:0]                     origin_y,
  output logic [POS_W-1:0]                     origin_z,
  output logic [DEPTH_W-1:0]                   t_near,
  output logic [DEPTH_W-1:0]                   t_far,
  output logic [STEP_W-1:0]                    trunc_step,
  output logic [VOXEL_W-1:0]                   trunc_value,
  output logic                                 frame_start,

  // status events
  input  logic                                 frame_done,
  input  logic [2*PIXEL_W-1:0]                 pixels_done,
  input  logic                                 fetch_error,
  input  logic                                 write_error,
  input  logic                                 insert_overflow,
  input  logic [CLUSTERS-1:0][PIPES-1:0]       perf_step,
  input  logic [CLUSTERS-1:0][PIPES-1:0]       perf_cycle
);

  localparam int PIPELINES = CLUSTERS * PIPES;
  localparam logic [31:0] ID_VALUE = 32'h5243_4501;

  // Configuration fields: register offset, first bit in the register, width,
  // sign and first bit in the held vector, which takes them from bit 0 up.
  localparam int FIELDS = 24;
  localparam int CONFIG_W = 437;

  localparam logic [FIELDS-1:0][7:0] FIELD_OFFSET = {
    REG_TRUNC_VALUE, REG_TRUNC_STEP, REG_T_FAR, REG_T_NEAR,
    REG_ORIGIN_Z, REG_ORIGIN_Y, REG_ORIGIN_X,
    8'(REG_ROT0 + 32), 8'(REG_ROT0 + 28), 8'(REG_ROT0 + 24),
    8'(REG_ROT0 + 20), 8'(REG_ROT0 + 16), 8'(REG_ROT0 + 12),
    8'(REG_ROT0 + 8), 8'(REG_ROT0 + 4), REG_ROT0,
    REG_INV_FY, REG_INV_FX, REG_CY, REG_CX,
    REG_FRAME_BASE, REG_VOLUME_BASE, REG_FRAME_SIZE, REG_FRAME_SIZE
  };

  localparam logic [FIELDS-1:0][7:0] FIELD_SHIFT = {
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0,
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd3, 8'd10, 8'd19, 8'd3
  };

  localparam logic [FIELDS-1:0][7:0] FIELD_WIDTH = {
    8'd16, 8'd12, 8'd20, 8'd20, 8'd26, 8'd26, 8'd26, 8'd16, 8'd16, 8'd16, 8'd16, 8'd16,
    8'd16, 8'd16, 8'd16, 8'd16, 8'd24, 8'd24, 8'd16, 8'd16, 8'd29, 8'd22, 8'd8, 8'd8
  };

  localparam logic [FIELDS-1:0] FIELD_SIGNED = 24'b1000_1111_1111_1111_0000_0000;

  localparam logic [FIELDS-1:0][9:0] FIELD_BASE = {
    10'd421, 10'd409, 10'd389, 10'd369, 10'd343, 10'd317, 10'd291, 10'd275,
    10'd259, 10'd243, 10'd227, 10'd211, 10'd195, 10'd179, 10'd163, 10'd147,
    10'd123, 10'd99, 10'd83, 10'd67, 10'd38, 10'd16, 10'd8, 10'd0
  };

  // Status snapshot: values shown over AHB and events that set sticky bits.
  localparam int COUNTER_W = 32;
  localparam int VALUES_W = 2 + 2 * COUNTER_W + 2 * PIXEL_W + 2 * PIPELINES * COUNTER_W;
  localparam int EVENTS_W = 4;

  // Fabric domain

  logic fabric_clear;

  // Held data clears only while both domains are in reset.
  assign fabric_clear = !fabric_rst_n && !core_seen_n;

  // capture the address phase
  logic       data_phase;
  logic       data_write;
  logic [9:0] data_word;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_word <= '0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel && ahb_htrans[1];
      data_write <= ahb_hwrite;
      data_word <= ahb_haddr[11:2];
    end
  end

  // decode the data-phase word
  logic ctrl_word;
  logic status_word;
  logic config_word;
  logic perf_word;

  assign ctrl_word = data_word == 10'(REG_CTRL >> 2);
  assign status_word = data_word == 10'(REG_STATUS >> 2);
  assign config_word = (data_word >= 10'(REG_FRAME_SIZE >> 2)) && (data_word <= 10'(REG_TRUNC_VALUE >> 2));
  assign perf_word = data_word[9:4] == 6'(REG_PERF0 >> 6);

  // Writes to CTRL and to the configuration wait while a transfer to the
  // core is in flight, because its held data must not change.
  logic config_req;
  logic config_ack;
  logic config_inflight;
  logic write_wait;
  logic write_now;

  assign config_inflight = config_req != config_ack;
  assign write_wait = data_phase && data_write && (ctrl_word || config_word) && config_inflight;
  assign write_now = data_phase && data_write && !write_wait;

  // Reads take one wait state, in which the read data is gathered into
  // registers, because the fields are spread along the whole south strip.
  logic read_wait;
  logic read_done;

  assign read_wait = data_phase && !data_write && !read_done;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_wait;
    end
  end

  assign ahb_hreadyout = !write_wait && !read_wait;
  assign ahb_hresp = 1'b0;

  // hold the configuration fields
  logic [CONFIG_W-1:0]        config_held;
  logic [FIELDS-1:0][31:0]    field_read;

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    localparam int WIDTH = int'(FIELD_WIDTH[f]);
    localparam int SHIFT = int'(FIELD_SHIFT[f]);
    localparam int BASE = int'(FIELD_BASE[f]);
    localparam logic [9:0] WORD = 10'(FIELD_OFFSET[f] >> 2);

    logic             selected;
    logic             write;
    logic             field_clk;
    logic [WIDTH-1:0] value;

    assign selected = data_word == WORD;
    assign write = write_now && selected;

    rce_clock_gate u_gate (
      .clk       (fabric_clk),
      .enable    (write || fabric_clear),
      .test_mode (test_mode),
      .gated_clk (field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (fabric_clear) begin
        value <= '0;
      end else begin
        value <= ahb_hwdata[SHIFT +: WIDTH];
      end
    end

    assign config_held[BASE +: WIDTH] = value;

    // extend the read-back value
    logic [31:0] extended;

    if (FIELD_SIGNED[f]) begin : g_signed
      assign extended = 32'($signed(value));
    end else begin : g_unsigned
      assign extended = 32'(value) << SHIFT;
    end

    assign field_read[f] = selected ? extended : '0;
  end

  // launch starts and resends
  logic config_start;
  logic resend_pending;
  logic status_busy;
  logic start_request;
  logic launch;

  // Nothing is launched while this side sees the core in reset, so a start
  // written then is ignored. Launched then, a start could reach the core
  // after its receiver left reset and be taken, with the resend of the held
  // data still to follow it into the frame.
  assign start_request = write_now && ctrl_word && ahb_hwdata[0] && !status_busy;
  assign launch = fabric_rst_n && core_seen_n && !config_inflight && (start_request || resend_pending);

  always_ff @(posedge fabric_clk) begin
    if (fabric_clear) begin
      config_req <= 1'b0;
      config_start <= 1'b0;
      resend_pending <= 1'b0;
    end else begin
      if (launch) begin
        config_req <= !config_req;
        config_start <= start_request;
      end
      if (!core_seen_n) begin
        resend_pending <= 1'b1;
      end else if (launch) begin
        resend_pending <= 1'b0;
      end
    end
  end

  // receive the core status
  logic                 status_req;
  logic                 status_load;
  logic                 status_seen;
  logic [VALUES_W-1:0]  status_values;
  logic [EVENTS_W-1:0]  status_events;
  logic [VALUES_W-1:0]  shown;
  logic                 shown_clk;

  rce_toggle_sync u_status_rx (
    .clk    (fabric_clk),
    .rst_n  (fabric_rst_n),
    .toggle (status_req),
    .load   (status_load),
    .seen   (status_seen)
  );

  rce_clock_gate u_shown_gate (
    .clk       (fabric_clk),
    .enable    (status_load || fabric_clear),
    .test_mode (test_mode),
    .gated_clk (shown_clk)
  );

  always_ff @(posedge shown_clk) begin
    if (fabric_clear) begin
      shown <= '0;
    end else begin
      shown <= status_values;
    end
  end

  logic                                  shown_busy;
  logic                                  shown_echo;
  logic [COUNTER_W-1:0]                  shown_frames;
  logic [2*PIXEL_W-1:0]                  shown_pixels;
  logic [COUNTER_W-1:0]                  shown_drops;
  logic [PIPELINES-1:0][COUNTER_W-1:0]   shown_steps;
  logic [PIPELINES-1:0][COUNTER_W-1:0]   shown_cycles;

  assign {shown_cycles, shown_steps, shown_drops, shown_pixels, shown_frames, shown_echo, shown_busy} = shown;

  // A start counts as busy until a snapshot taken after it arrives.
  assign status_busy = shown_busy || (config_start && (config_req != shown_echo));

  // set sticky bits and interrupt
  logic irq_enable;
  logic sticky_done;
  logic sticky_fetch_error;
  logic sticky_write_error;
  logic sticky_overflow;
  logic status_write;

  assign status_write = write_now && status_word;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq_enable <= 1'b0;
      sticky_done <= 1'b0;
      sticky_fetch_error <= 1'b0;
      sticky_write_error <= 1'b0;
      sticky_overflow <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (write_now && ctrl_word) begin
        irq_enable <= ahb_hwdata[1];
      end
      if (status_load && status_events[0]) begin
        sticky_done <= 1'b1;
      end else if (status_write && ahb_hwdata[1]) begin
        sticky_done <= 1'b0;
      end
      if (status_load && status_events[1]) begin
        sticky_fetch_error <= 1'b1;
      end else if (status_write && ahb_hwdata[2]) begin
        sticky_fetch_error <= 1'b0;
      end
      if (status_load && status_events[2]) begin
        sticky_write_error <= 1'b1;
      end else if (status_write && ahb_hwdata[3]) begin
        sticky_write_error <= 1'b0;
      end
      if (status_load && status_events[3]) begin
        sticky_overflow <= 1'b1;
      end else if (status_write && ahb_hwdata[4]) begin
        sticky_overflow <= 1'b0;
      end
      irq <= sticky_done && irq_enable;
    end
  end

  // select the read data
  logic [31:0] fixed_read;
  logic [31:0] perf_read;
  logic [2:0]  perf_index;

  assign perf_index = data_word[3:1];

  always_comb begin
    perf_read = '0;
    if (perf_word && (int'(perf_index) < PIPELINES)) begin
      if (data_word[0]) begin
        perf_read = shown_cycles[perf_index];
      end else begin
        perf_read = shown_steps[perf_index];
      end
    end
  end

  always_comb begin
    fixed_read = '0;
    case (data_word)
      10'(REG_CTRL >> 2): fixed_read = {30'd0, irq_enable, 1'b0};
      10'(REG_STATUS >> 2): fixed_read = {27'd0, sticky_overflow, sticky_write_error, sticky_fetch_error, sticky_done, status_busy};
      10'(REG_FRAMES_DONE >> 2): fixed_read = shown_frames;
      10'(REG_PIXELS_DONE >> 2): fixed_read = 32'(shown_pixels);
      10'(REG_ID >> 2): fixed_read = ID_VALUE;
      10'(REG_INSERT_DROPS >> 2): fixed_read = shown_drops;
      default: fixed_read = perf_read;
    endcase
  end

  // Gather the read data in groups of fields, each loaded only in the wait
  // state so that the OR onto the bus is zero outside the data phase.
  localparam int GROUPS = 4;
  localparam int GROUP_FIELDS = FIELDS / GROUPS;

  logic [GROUPS:0][31:0] group_read;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [31:0] gathered;

    always_comb begin
      gathered = '0;
      for (int f = g * GROUP_FIELDS; f < (g + 1) * GROUP_FIELDS; f++) begin
        gathered = gathered | field_read[f];
      end
    end

    always_ff @(posedge fabric_clk) begin
      if (!fabric_rst_n || !read_wait) begin
        group_read[g] <= '0;
      end else begin
        group_read[g] <= gathered;
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || !read_wait) begin
      group_read[GROUPS] <= '0;
    end else begin
      group_read[GROUPS] <= fixed_read;
    end
  end

  always_comb begin
    ahb_hrdata = '0;
    for (int g = 0; g <= GROUPS; g++) begin
      ahb_hrdata = ahb_hrdata | group_read[g];
    end
  end

  // Core domain

  logic core_reset_n;
  logic core_clear;

  // take the reset through this unit's own stage
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  assign core_clear = !core_reset_n && !fabric_seen_n;

  // receive the configuration
  logic                config_load;
  logic                config_seen;
  logic                config_accept;
  logic                busy;
  logic [CONFIG_W-1:0] config_copy;
  logic                copy_clk;

  // Hold off the load two cycles past the synchronizer, so the held data,
  // which crosses the die, is stable for at least four core cycles.
  rce_toggle_sync #(.SETTLE(2)) u_config_rx (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .toggle (config_req),
    .load   (config_load),
    .seen   (config_seen)
  );

  rce_sync #(.WIDTH(1)) u_config_ack (
    .clk      (fabric_clk),
    .async_in (config_seen),
    .sync_out (config_ack)
  );

  // A start that finds the core busy is dropped with its configuration.
  assign config_accept = config_load && !(config_start && busy);

  rce_clock_gate u_copy_gate (
    .clk       (core_clk),
    .enable    (config_accept || !core_reset_n),
    .test_mode (test_mode),
    .gated_clk (copy_clk)
  );

  // Clear the copy from registers of the core reset of its own, each beside
  // a slice of the copy. One register clearing the whole copy drove about
  // 600 ps of wire across the north strip.
  localparam int CLEAR_COPIES = 8;

  logic [CLEAR_COPIES-1:0] copy_reset_n;

  always_ff @(posedge core_clk) begin
    copy_reset_n <= {CLEAR_COPIES{core_rst_n}};
  end

  always_ff @(posedge copy_clk) begin
    for (int b = 0; b < CONFIG_W; b++) begin
      if (!copy_reset_n[b * CLEAR_COPIES / CONFIG_W]) begin
        config_copy[b] <= 1'b0;
      end else begin
        config_copy[b] <= config_held[b];
      end
    end
  end

  logic [PIXEL_W-4:0] tiles_wide;
  logic [PIXEL_W-4:0] tiles_high;

  assign {trunc_value, trunc_step, t_far, t_near, origin_z, origin_y, origin_x, rotation,
          inv_fy, inv_fx, cy, cx, frame_base, volume_base, tiles_high, tiles_wide} = config_copy;
  assign frame_width = {tiles_wide, 3'd0};
  assign frame_height = {tiles_high, 3'd0};

  // start frames and track busy
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frame_start <= 1'b0;
      busy <= 1'b0;
    end else begin
      frame_start <= config_accept && config_start;
      if (config_accept && config_start) begin
        busy <= 1'b1;
      end else if (frame_done) begin
        busy <= 1'b0;
      end
    end
  end

  // register the partition events
  logic                 overflow_in;
  logic [PIPELINES-1:0] step_in;
  logic [PIPELINES-1:0] cycle_in;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      overflow_in <= 1'b0;
      step_in <= '0;
      cycle_in <= '0;
    end else begin
      overflow_in <= insert_overflow;
      step_in <= perf_step;
      cycle_in <= perf_cycle;
    end
  end

  // count frames and drops
  logic [COUNTER_W-1:0]                 frames;
  logic [COUNTER_W-1:0]                 drops;
  logic [PIPELINES-1:0][COUNTER_W-1:0]  steps;
  logic [PIPELINES-1:0][COUNTER_W-1:0]  cycles;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frames <= '0;
      drops <= '0;
    end else begin
      frames <= frames + COUNTER_W'(frame_done);
      drops <= drops + COUNTER_W'(overflow_in);
    end
  end

  // The pipeline counters restart at each frame start.
  for (genvar i = 0; i < PIPELINES; i++) begin : g_perf
    always_ff @(posedge core_clk) begin
      if (!core_reset_n || frame_start) begin
        steps[i] <= '0;
        cycles[i] <= '0;
      end else begin
        steps[i] <= steps[i] + COUNTER_W'(step_in[i]);
        cycles[i] <= cycles[i] + COUNTER_W'(cycle_in[i]);
      end
    end
  end

  // send the status
  logic                status_ack;
  logic                status_send;
  logic [EVENTS_W-1:0] pending_events;
  logic [EVENTS_W-1:0] new_events;
  logic                snapshot_clk;

  rce_sync #(.WIDTH(1)) u_status_ack (
    .clk      (core_clk),
    .async_in (status_seen),
    .sync_out (status_ack)
  );

  assign status_send = core_reset_n && (status_req == status_ack);
  assign new_events = {overflow_in, write_error, fetch_error, frame_done};

  // Events collect between snapshots, so none is lost while one is in flight.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pending_events <= '0;
    end else if (status_send) begin
      pending_events <= new_events;
    end else begin
      pending_events <= pending_events | new_events;
    end
  end

  rce_clock_gate u_snapshot_gate (
    .clk       (core_clk),
    .enable    (status_send || core_clear),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (core_clear) begin
      status_values <= '0;
      status_events <= '0;
    end else begin
      status_values <= {cycles, steps, drops, pixels_done, frames, config_seen, busy};
      status_events <= pending_events;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      status_req <= 1'b0;
    end else if (status_send) begin
      status_req <= !status_req;
    end
  end

endmodule
