// Ray march pipeline

module rce_march
  import rce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // frame configuration
  input  logic                     flush,
  input  logic [POS_W-1:0]         origin_x,
  input  logic [POS_W-1:0]         origin_y,
  input  logic [POS_W-1:0]         origin_z,
  input  logic [DEPTH_W-1:0]       t_near,
  input  logic [DEPTH_W-1:0]       t_far,
  input  logic [STEP_W-1:0]        trunc_step,
  input  logic [VOXEL_W-1:0]       trunc_value,

  // new rays
  input  logic                     ray_valid,
  input  logic [PIXEL_W-1:0]       ray_pixel_x,
  input  logic [PIXEL_W-1:0]       ray_pixel_y,
  input  logic [DIR_W-1:0]         ray_dir_x,
  input  logic [DIR_W-1:0]         ray_dir_y,
  input  logic [DIR_W-1:0]         ray_dir_z,
  input  logic [NORM_W-1:0]        ray_inv_norm,
  output logic                     ray_done,

  // results
  output logic                     result_valid,
  output logic [PIXEL_W-1:0]       result_pixel_x,
  output logic [PIXEL_W-1:0]       result_pixel_y,
  output logic [RESULT_W-1:0]      result_data,
  input  logic                     result_take,

  // probes
  output logic                     probe_valid,
  output logic [KEY_W-1:0]         probe_key,
  input  logic                     probe_grant,
  input  logic                     response_valid,
  input  logic                     response_hit,
  input  logic [PTR_W-1:0]         response_pointer,

  // block fetches
  output logic                     fetch_valid,
  output logic [PTR_W-1:0]         fetch_pointer,
  output logic [SLOT_W-1:0]        fetch_slot,
  input  logic                     fetch_grant,

  // fill beats of this pipeline
  input  logic                     fill_valid,
  input  logic [3:0]               fill_banks,
  input  logic [SLOT_W-1:0]        fill_slot,
  input  logic [3:0]               fill_row,
  input  logic                     fill_last,
  input  logic [FILL_W-1:0]        fill_data,

  // performance events
  output logic                     perf_step,
  output logic                     perf_cycle
);

  localparam int STATE_W = 41;
  localparam int RAY_CONTEXT_W = 5 + STATE_W + 13 + 13;
  localparam int FRONT_CONTEXT_W = RAY_CONTEXT_W + 1 + KEY_W + 9 + 24;
  localparam int STEP_CONTEXT_W = 5 + 21 + 16 + 1 + 13 + 13 + 3;
  localparam int SAMPLE_CONTEXT_W = 2 + STEP_CONTEXT_W;
  localparam int CACHE_CONTEXT_W = 2 + 26 + STEP_CONTEXT_W;
  localparam int RESULT_ENTRY_W = 2 * PIXEL_W + RESULT_W;
  localparam int RESULT_DEPTH = 4;

  localparam logic [1:0] KIND_END = 2'd0;
  localparam logic [1:0] KIND_UNALLOCATED = 2'd1;
  localparam logic [1:0] KIND_BACK = 2'd2;
  localparam logic [1:0] KIND_SAMPLE = 2'd3;

  // pipeline control
  logic                     advance;
  logic                     stall;
  logic                     victim_hold;

  // scheduler
  logic [4:0]               arrive_slot;
  logic                     issue_enable;
  logic                     issue_valid;
  logic [4:0]               issue_slot;
  logic                     issue_fresh;
  logic                     any_active;
  logic                     any_waiting;

  // finished rays and the refinement divider
  logic                     divider_valid;
  logic [4:0]               divider_slot;
  logic                     divider_surface;
  logic [DEPTH_W-1:0]       divider_t;
  logic                     divider_full;
  logic                     inject;
  logic [2:0]               finish_pending_q;
  logic [2:0]               result_count;
  logic                     result_room;

  // stage 0: issue, register file read
  logic                     valid0_q;
  logic                     finish0_q;
  logic                     fresh0_q;
  logic                     surface0_q;
  logic [4:0]               slot0_q;
  logic [DEPTH_W-1:0]       t0_q;

  // stage 1: register file data
  logic                     valid1_q;
  logic                     finish1_q;
  logic                     fresh1_q;
  logic                     surface1_q;
  logic [4:0]               slot1_q;
  logic [DEPTH_W-1:0]       t1_q;
  logic [45:0]              rf_data [3];

  // stage 2: ray state
  logic                     valid2_q;
  logic                     finish2_q;
  logic                     surface2_q;
  logic [4:0]               slot2_q;
  logic [DIR_W-1:0]         dir_x2_q;
  logic [DIR_W-1:0]         dir_y2_q;
  logic [DIR_W-1:0]         dir_z2_q;
  logic [NORM_W-1:0]        inv_norm2_q;
  logic [2*PIXEL_W-1:0]     pixel2_q;
  logic [STATE_W-1:0]       state2_q;
  (* dont_touch = "true" *)
  logic [3*DEPTH_W-1:0]     t_copies2_q;
  logic                     stage01_clk;
  logic                     stage2_clk;
  logic [STATE_W-1:0]       state;

  // stage 5: decoded position
  logic                     position_valid;
  logic [4:0]               position_slot;
  logic                     position_end;
  logic [KEY_W-1:0]         position_block;
  logic [8:0]               position_local;
  logic [23:0]              position_fraction;
  logic [12:0]              position_dt_trunc;
  logic [12:0]              position_dt_block;
  logic [STATE_W-1:0]       position_state;
  logic                     finish_valid;
  logic [4:0]               finish_slot;
  logic [2*PIXEL_W-1:0]     finish_pixel;
  logic [RESULT_W-1:0]      finish_data;

  // stages 6 and 7: tag lookup
  logic                     valid6_q;
  logic                     valid7_q;
  logic                     stale6_q;
  logic                     stale7_q;
  logic [FRONT_CONTEXT_W-1:0] front_context;
  logic [FRONT_CONTEXT_W-1:0] front6_q;
  logic [FRONT_CONTEXT_W-1:0] front7_q;
  logic                     stage6_clk;
  logic                     stage7_clk;
  logic [8*SLOT_W-1:0]      tag_slots;
  logic [CACHE_SLOTS-1:0]   tag_pins;
  logic [CACHE_SLOTS-1:0]   cache_pins;
  logic                     victim_found;
  logic [SLOT_W-1:0]        victim_slot;
  logic                     victim_take;
  logic [SLOT_W-1:0]        victim_choice;
  logic                     victim_usable;
  logic [KEY_W-1:0]         miss_key;
  logic                     fill_done;
  logic [SLOT_W-1:0]        fill_done_slot;
  logic                     unallocated_insert;
  logic                     complete;

  // stage 7 fields
  logic [RAY_CONTEXT_W-1:0] ray7;
  logic                     end7;
  logic                     last_allocated7;
  logic                     back_block7;
  logic [12:0]              dt_trunc7;
  logic [12:0]              dt_block7;
  logic [7:0]               cached;
  logic                     centre_unallocated;
  logic                     any_missing;
  logic [RAY_SLOTS-1:0]     slot7_onehot_q;
  logic                     near_stay;
  logic [12:0]              back;
  logic [12:0]              dt;
  logic [2:0]               next_flags;
  logic [STEP_CONTEXT_W-1:0] step_context;
  logic [8:0]               weight_y;
  logic [8:0]               weight_z;
  logic [KEY_W-1:0]         block7;
  logic [8:0]               local7;
  logic [23:0]              fraction7;
  logic [4:0]               slot7;
  logic                     have_last7;
  logic                     near7;

  // resolve
  logic                     is_miss;
  logic [2:0]               miss_offset;
  logic [1:0]               kind;
  logic                     resolve;
  logic                     stale;
  logic                     retry;
  logic                     miss;
  logic                     capture;
  logic                     pass;
  logic                     hold_release;
  logic                     release_waiting;
  logic                     miss_idle;
  logic                     holder_valid;
  logic [4:0]               holder_slot;

  // stages 8 to 10: block cache
  logic                     cache_valid;
  logic [4*VOXEL_W-1:0]     cache_low;
  logic [4*VOXEL_W-1:0]     cache_high;
  logic [3:0]               cache_low_trunc;
  logic [3:0]               cache_high_trunc;
  logic [CACHE_CONTEXT_W-1:0] cache_context;

  // stages 11 to 19: sampler
  logic                     sample_valid;
  logic [VOXEL_W-1:0]       sample_value;
  logic [SAMPLE_CONTEXT_W-1:0] sample_context;
  logic [STEP_CONTEXT_W-1:0] ray17;

  // stage 20: step result
  logic                     step_valid;
  logic [4:0]               step_slot;
  logic [RAY_SLOTS-1:0]     step_slot_onehot;
  logic                     step_end;
  logic                     step_surface;
  logic [45:0]              step_state;
  logic [DEPTH_W-1:0]       step_t_base;
  logic [20:0]              step_dividend_low;
  logic [19:0]              step_dividend_high;
  logic [15:0]              step_divisor;
  logic                     end_push;
  logic                     end_park;
  logic                     divider_taken;
  logic                     state_write;

  // scheduler
  rce_march_sched u_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .arrive_valid    (ray_valid),
    .arrive_slot     (arrive_slot),
    .issue_enable    (issue_enable),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_fresh     (issue_fresh),
    .retry_valid     (retry),
    .wait_valid      (miss),
    .resolve_slot    (slot7_onehot_q),
    .commit_valid    (state_write),
    .commit_slot     (step_slot_onehot),
    .release_waiting (release_waiting),
    .park_valid      (end_park),
    .release_parked  (divider_taken),
    .finish_valid    (finish_valid),
    .finish_slot     (finish_slot),
    .any_active      (any_active),
    .any_waiting     (any_waiting)
  );

  // Rays that have ended go first, as long as their results have room.
  assign advance = !stall;
  assign result_room = ({1'b0, result_count} + {1'b0, finish_pending_q}) < 4'(RESULT_DEPTH);
  assign inject = divider_valid && advance && result_room;
  assign issue_enable = advance && !inject && !victim_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_pending_q <= '0;
    end else begin
      finish_pending_q <= finish_pending_q + 3'(inject) - 3'(finish_valid);
    end
  end

  rce_clock_gate u_stage01_gate (
    .clk       (clk),
    .enable    (advance || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage01_clk)
  );

  always_ff @(posedge stage01_clk) begin
    finish0_q <= inject;
    fresh0_q <= issue_fresh;
    surface0_q <= divider_surface;
    slot0_q <= inject ? divider_slot : issue_slot;
    t0_q <= divider_t;
    finish1_q <= finish0_q;
    fresh1_q <= fresh0_q;
    surface1_q <= surface0_q;
    slot1_q <= slot0_q;
    t1_q <= t0_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
    end else if (advance) begin
      valid0_q <= inject || issue_valid;
      valid1_q <= valid0_q;
      valid2_q <= valid1_q;
    end
  end

  // ray state in three register files
  rce_rf_32x46 u_state0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (valid0_q && advance),
    .read_address  (slot0_q),
    .read_data     (rf_data[0]),
    .write_enable  (ray_valid),
    .write_address (arrive_slot),
    .write_data    ({ray_inv_norm[7:0], ray_dir_x, ray_pixel_y, ray_pixel_x})
  );

  rce_rf_32x46 u_state1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (valid0_q && advance),
    .read_address  (slot0_q),
    .read_data     (rf_data[1]),
    .write_enable  (ray_valid),
    .write_address (arrive_slot),
    .write_data    ({6'd0, ray_inv_norm[15:8], ray_dir_z, ray_dir_y})
  );

  rce_rf_32x46 u_state2 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (valid0_q && advance),
    .read_address  (slot0_q),
    .read_data     (rf_data[2]),
    .write_enable  (state_write),
    .write_address (step_slot),
    .write_data    (step_state)
  );

  // A new ray has no state word yet: it starts at t near with all flags clear.
  // A finished ray carries its refined depth.
  always_comb begin
    if (finish1_q) begin
      state = {20'd0, 1'b0, t1_q};
    end else if (fresh1_q) begin
      state = {20'd0, 1'b0, t_near};
    end else begin
      state = rf_data[2][STATE_W-1:0];
    end
  end

  rce_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    ((valid1_q && advance) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage2_clk)
  );

  // Keep a copy of t for each axis, as each bit of t feeds sixteen partial
  // product rows of every axis.
  always_ff @(posedge stage2_clk) begin
    finish2_q <= finish1_q;
    surface2_q <= surface1_q;
    slot2_q <= slot1_q;
    pixel2_q <= rf_data[0][21:0];
    dir_x2_q <= rf_data[0][37:22];
    dir_y2_q <= rf_data[1][15:0];
    dir_z2_q <= rf_data[1][31:16];
    inv_norm2_q <= {rf_data[1][39:32], rf_data[0][45:38]};
    state2_q <= state;
    t_copies2_q <= {3{state[DEPTH_W-1:0]}};
  end

  // stages 3 to 5: position and block decode
  rce_march_position #(
    .CONTEXT_W (STATE_W)
  ) u_position (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .advance        (advance),
    .origin_x       (origin_x),
    .origin_y       (origin_y),
    .origin_z       (origin_z),
    .t_far          (t_far),
    .trunc_step     (trunc_step),
    .in_valid       (valid2_q),
    .in_finish      (finish2_q),
    .in_surface     (surface2_q),
    .in_slot        (slot2_q),
    .in_t           (state2_q[20:0]),
    .in_t_copies    (t_copies2_q),
    .in_dir_x       (dir_x2_q),
    .in_dir_y       (dir_y2_q),
    .in_dir_z       (dir_z2_q),
    .in_inv_norm    (inv_norm2_q),
    .in_pixel       (pixel2_q),
    .in_context     (state2_q),
    .finish_valid   (finish_valid),
    .finish_slot    (finish_slot),
    .finish_pixel   (finish_pixel),
    .finish_data    (finish_data),
    .out_valid      (position_valid),
    .out_slot       (position_slot),
    .out_end        (position_end),
    .out_block      (position_block),
    .out_local      (position_local),
    .out_fraction   (position_fraction),
    .out_dt_trunc   (position_dt_trunc),
    .out_dt_block   (position_dt_block),
    .out_context    (position_state)
  );

  // results of finished rays
  rce_queue #(
    .WIDTH   (RESULT_ENTRY_W),
    .INDEX_W (2)
  ) u_results (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (finish_valid),
    .push_data ({finish_pixel, finish_data}),
    .pop       (result_take),
    .valid     (result_valid),
    .head      ({result_pixel_y, result_pixel_x, result_data}),
    .full      (),
    .count     (result_count)
  );

  assign ray_done = finish_valid;

  // stages 6 and 7: tag lookup
  rce_tag_table u_tags (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .advance            (advance),
    .flush              (flush),
    .in_valid           (position_valid),
    .in_block           (position_block),
    .in_cross           ({position_local[8:6] == 3'd7, position_local[5:3] == 3'd7, position_local[2:0] == 3'd7}),
    .out_cached         (cached),
    .out_centre_unallocated (centre_unallocated),
    .out_slots          (tag_slots),
    .out_pins           (tag_pins),
    .out_missing        (any_missing),
    .out_first_missing  (miss_offset),
    .hold_pins          (cache_pins),
    .write_key          (miss_key),
    .victim_found       (victim_found),
    .victim_slot        (victim_slot),
    .victim_choice      (victim_choice),
    .victim_usable      (victim_usable),
    .victim_take        (victim_take),
    .fill_done          (fill_done),
    .fill_slot          (fill_done_slot),
    .unallocated_insert (unallocated_insert),
    .hold_release       (hold_release)
  );

  assign front_context = {position_fraction, position_local, position_block, position_end,
                          position_dt_block, position_dt_trunc, position_state, position_slot};

  rce_clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    ((position_valid && advance) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage6_clk)
  );

  rce_clock_gate u_stage7_gate (
    .clk       (clk),
    .enable    ((valid6_q && advance) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage7_clk)
  );

  always_ff @(posedge stage6_clk) begin
    front6_q <= front_context;
  end

  always_ff @(posedge stage7_clk) begin
    front7_q <= front6_q;
    for (int i = 0; i < RAY_SLOTS; i++) begin
      slot7_onehot_q[i] <= front6_q[4:0] == 5'(i);
    end
  end

  // An install during the lookup leaves its result stale, and the ray is retried.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid6_q <= 1'b0;
      valid7_q <= 1'b0;
      stale6_q <= 1'b0;
      stale7_q <= 1'b0;
    end else if (advance) begin
      valid6_q <= position_valid;
      valid7_q <= valid6_q;
      stale6_q <= complete;
      stale7_q <= stale6_q || complete;
    end else begin
      stale6_q <= stale6_q || complete;
      stale7_q <= stale7_q || complete;
    end
  end

  assign {fraction7, local7, block7, end7, ray7} = front7_q;
  assign slot7 = ray7[4:0];
  assign have_last7 = ray7[5 + 37];
  assign near7 = ray7[5 + 38];
  assign last_allocated7 = ray7[5 + 39];
  assign back_block7 = ray7[5 + 40];
  assign dt_trunc7 = ray7[5 + STATE_W +: 13];
  assign dt_block7 = ray7[5 + STATE_W + 13 +: 13];

  // resolve the lookup: end, miss, unallocated step, step back or sample
  always_comb begin
    is_miss = 1'b0;
    if (end7) begin
      kind = KIND_END;
    end else if (!cached[0] && !centre_unallocated) begin
      kind = KIND_END;
      is_miss = 1'b1;
    end else if (centre_unallocated) begin
      kind = KIND_UNALLOCATED;
    end else if (!near7 && have_last7) begin
      kind = KIND_BACK;
    end else begin
      kind = KIND_SAMPLE;
      is_miss = any_missing;
    end
  end

  assign resolve = valid7_q && advance;
  assign stale = stale7_q || complete;
  assign retry = resolve && stale && !end7;
  assign miss = resolve && !(stale && !end7) && is_miss;
  assign capture = miss && miss_idle && (!holder_valid || holder_slot == slot7);
  assign pass = resolve && !(stale && !end7) && !is_miss;
  assign hold_release = pass && holder_valid && holder_slot == slot7;
  assign release_waiting = complete || hold_release;

  // choose the step length now, as only the sample value is still to come
  assign back = back_block7 ? dt_block7 : dt_trunc7;
  assign near_stay = near7 && !last_allocated7;

  always_comb begin
    if (kind == KIND_UNALLOCATED && !near_stay) begin
      dt = dt_block7;
      next_flags = 3'b100;
    end else if (kind == KIND_UNALLOCATED) begin
      dt = dt_trunc7;
      next_flags = 3'b001;
    end else if (kind == KIND_BACK) begin
      dt = dt_trunc7;
      next_flags = {1'b0, last_allocated7, 1'b1};
    end else begin
      dt = dt_trunc7;
      next_flags = 3'b011;
    end
  end

  assign step_context = {next_flags, dt, back, have_last7, ray7[5 + 21 +: 16], ray7[5 +: 21], slot7};

  // The banks hold rows by parity, not by order. Where the sample voxel is odd
  // in y or z, the lerp along it runs between the banks in reverse, with the
  // weight 256 - w.
  assign weight_y = local7[3] ? 9'd256 - 9'(fraction7[15:8]) : 9'(fraction7[15:8]);
  assign weight_z = local7[6] ? 9'd256 - 9'(fraction7[23:16]) : 9'(fraction7[23:16]);

  // miss handling
  rce_miss_unit u_miss (
    .clk                (clk),
    .rst_n              (rst_n),
    .flush              (flush),
    .idle               (miss_idle),
    .holder_valid       (holder_valid),
    .holder_slot        (holder_slot),
    .capture            (capture),
    .capture_slot       (slot7),
    .capture_block      (block7),
    .capture_offset     (miss_offset),
    .hold_release       (hold_release),
    .probe_valid        (probe_valid),
    .probe_key          (probe_key),
    .probe_grant        (probe_grant),
    .response_valid     (response_valid),
    .response_hit       (response_hit),
    .response_pointer   (response_pointer),
    .key                (miss_key),
    .victim_found       (victim_found),
    .victim_slot        (victim_slot),
    .victim_choice      (victim_choice),
    .victim_usable      (victim_usable),
    .victim_take        (victim_take),
    .victim_hold        (victim_hold),
    .fill_done          (fill_done),
    .fill_slot          (fill_done_slot),
    .unallocated_insert (unallocated_insert),
    .complete           (complete),
    .fetch_valid        (fetch_valid),
    .fetch_pointer      (fetch_pointer),
    .fetch_slot         (fetch_slot),
    .fetch_grant        (fetch_grant),
    .fill_valid         (fill_valid),
    .fill_last          (fill_last)
  );

  // stages 8 to 10: bank reads
  rce_block_cache #(
    .CONTEXT_W (CACHE_CONTEXT_W)
  ) u_cache (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .fill_valid     (fill_valid),
    .fill_banks     (fill_banks),
    .fill_slot      (fill_slot),
    .fill_row       (fill_row),
    .fill_data      (fill_data),
    .stall          (stall),
    .load_valid     (pass),
    .load_sample    (kind == KIND_SAMPLE),
    .load_cached    (cached),
    .load_slots     (tag_slots),
    .load_local     (local7),
    .load_pins      (tag_pins),
    .load_context   ({kind, weight_z, weight_y, fraction7[7:0], step_context}),
    .pins           (cache_pins),
    .out_valid      (cache_valid),
    .out_low        (cache_low),
    .out_high       (cache_high),
    .out_low_trunc  (cache_low_trunc),
    .out_high_trunc (cache_high_trunc),
    .out_context    (cache_context)
  );

  // stages 11 to 19: trilinear interpolation
  rce_sampler #(
    .CONTEXT_W (SAMPLE_CONTEXT_W)
  ) u_sampler (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .trunc_value   (trunc_value),
    .in_valid      (cache_valid),
    .in_low        (cache_low),
    .in_high       (cache_high),
    .in_low_trunc  (cache_low_trunc),
    .in_high_trunc (cache_high_trunc),
    .in_weight_x   (cache_context[STEP_CONTEXT_W +: 8]),
    .in_weight_y   (cache_context[STEP_CONTEXT_W + 8 +: 9]),
    .in_weight_z   (cache_context[STEP_CONTEXT_W + 17 +: 9]),
    .in_context    ({cache_context[CACHE_CONTEXT_W-1 -: 2], cache_context[STEP_CONTEXT_W-1:0]}),
    .out_valid     (sample_valid),
    .out_value     (sample_value),
    .out_context   (sample_context)
  );

  assign ray17 = sample_context[STEP_CONTEXT_W-1:0];

  // stage 20: step and sign change
  rce_march_step u_step (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .trunc_value       (trunc_value),
    .in_valid          (sample_valid),
    .in_kind           (sample_context[SAMPLE_CONTEXT_W-1 -: 2]),
    .in_value          (sample_value),
    .in_slot           (ray17[4:0]),
    .in_t              (ray17[25:5]),
    .in_f_last         (ray17[41:26]),
    .in_have_last      (ray17[42]),
    .in_back           (ray17[55:43]),
    .in_dt             (ray17[68:56]),
    .in_next_flags     (ray17[71:69]),
    .out_valid         (step_valid),
    .out_slot          (step_slot),
    .out_slot_onehot   (step_slot_onehot),
    .out_end           (step_end),
    .out_surface       (step_surface),
    .out_state         (step_state),
    .out_t_base        (step_t_base),
    .out_dividend_low  (step_dividend_low),
    .out_dividend_high (step_dividend_high),
    .out_divisor       (step_divisor)
  );

  // Commit the step. An ended ray whose refinement queue is full is parked
  // and evaluated again from its unchanged state once the queue has room.
  assign end_push = step_valid && step_end && !divider_full;
  assign end_park = step_valid && step_end && divider_full;
  assign state_write = step_valid && !step_end;

  rce_refine_divider u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .push          (end_push),
    .push_slot     (step_slot),
    .push_surface  (step_surface),
    .push_t_base   (step_t_base),
    .push_dividend_low  (step_dividend_low),
    .push_dividend_high (step_dividend_high),
    .push_divisor  (step_divisor),
    .full          (divider_full),
    .taken         (divider_taken),
    .out_valid     (divider_valid),
    .out_slot      (divider_slot),
    .out_surface   (divider_surface),
    .out_t         (divider_t),
    .out_take      (inject)
  );

  // count steps only in cycles with rays and none waiting for a block
  assign perf_cycle = any_active && !any_waiting;
  assign perf_step = step_valid && !end_park && perf_cycle;

endmodule
