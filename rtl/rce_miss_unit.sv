// Block miss unit

module rce_miss_unit
  import rce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,

  // misses from the resolve stage
  output logic                     idle,
  output logic                     holder_valid,
  output logic [4:0]               holder_slot,
  input  logic                     capture,
  input  logic [4:0]               capture_slot,
  input  logic [KEY_W-1:0]         capture_block,
  input  logic [2:0]               capture_offset,
  input  logic                     hold_release,

  // probe to the hash
  output logic                     probe_valid,
  output logic [KEY_W-1:0]         probe_key,
  input  logic                     probe_grant,
  input  logic                     response_valid,
  input  logic                     response_hit,
  input  logic [PTR_W-1:0]         response_pointer,

  // tag table updates
  output logic [KEY_W-1:0]         key,
  input  logic                     victim_found,
  input  logic [SLOT_W-1:0]        victim_slot,
  output logic [SLOT_W-1:0]        victim_choice,
  input  logic                     victim_usable,
  output logic                     victim_take,
  output logic                     victim_hold,
  output logic                     fill_done,
  output logic [SLOT_W-1:0]        fill_slot,
  output logic                     unallocated_insert,
  output logic                     complete,

  // block fetch
  output logic                     fetch_valid,
  output logic [PTR_W-1:0]         fetch_pointer,
  output logic [SLOT_W-1:0]        fetch_slot,
  input  logic                     fetch_grant,

  // fill beats of this pipeline
  input  logic                     fill_valid,
  input  logic                     fill_last
);

  typedef enum logic [2:0] {
    MISS_IDLE,
    MISS_PREPARE,
    MISS_PROBE,
    MISS_RESPONSE,
    MISS_VICTIM,
    MISS_TAKE,
    MISS_FETCH,
    MISS_FILL
  } miss_state_t;

  miss_state_t          state_q;
  logic [KEY_W-1:0]     block_q;
  logic [2:0]           offset_q;
  logic [KEY_W-1:0]     key_q;
  logic [KEY_W-1:0]     write_key_q;
  logic [PTR_W-1:0]     pointer_q;
  logic [SLOT_W-1:0]    slot_q;
  logic                 holder_valid_q;
  logic [4:0]           holder_slot_q;
  logic [KEY_W-1:0]     next_key;

  // add the neighbour offsets to the centre block
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      next_key[i*COORD_W +: COORD_W] = block_q[i*COORD_W +: COORD_W] + COORD_W'(offset_q[i]);
    end
  end

  assign idle = state_q == MISS_IDLE;
  assign probe_valid = state_q == MISS_PROBE;
  assign probe_key = key_q;
  assign key = write_key_q;
  assign victim_choice = slot_q;
  assign victim_take = (state_q == MISS_TAKE) && victim_usable;
  // Hold the issue for as long as a victim is sought. Waiting for one to be
  // found would put the whole victim search in front of the issue stage.
  assign victim_hold = (state_q == MISS_VICTIM) || (state_q == MISS_TAKE);
  assign fill_done = (state_q == MISS_FILL) && fill_valid && fill_last;
  assign fill_slot = slot_q;
  assign unallocated_insert = (state_q == MISS_RESPONSE) && response_valid && !response_hit;
  assign complete = fill_done || unallocated_insert;
  assign fetch_valid = state_q == MISS_FETCH;
  assign fetch_pointer = pointer_q;
  assign fetch_slot = slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= MISS_IDLE;
    end else begin
      case (state_q)
        MISS_IDLE: begin
          if (capture) begin
            state_q <= MISS_PREPARE;
          end
        end
        MISS_PREPARE: begin
          state_q <= MISS_PROBE;
        end
        MISS_PROBE: begin
          if (probe_grant) begin
            state_q <= MISS_RESPONSE;
          end
        end
        MISS_RESPONSE: begin
          if (response_valid && response_hit) begin
            state_q <= MISS_VICTIM;
          end else if (response_valid) begin
            state_q <= MISS_IDLE;
          end
        end
        MISS_VICTIM: begin
          if (victim_found) begin
            state_q <= MISS_TAKE;
          end
        end
        MISS_TAKE: begin
          if (victim_usable) begin
            state_q <= MISS_FETCH;
          end else begin
            state_q <= MISS_VICTIM;
          end
        end
        MISS_FETCH: begin
          if (fetch_grant) begin
            state_q <= MISS_FILL;
          end
        end
        MISS_FILL: begin
          if (fill_done) begin
            state_q <= MISS_IDLE;
          end
        end
        default: begin
          state_q <= MISS_IDLE;
        end
      endcase
    end
  end

  // Keep a second copy of the key for the 32 tag entries, so that the probe
  // key has a light load. The tags are written after the probe at the earliest.
  always_ff @(posedge clk) begin
    if (capture && state_q == MISS_IDLE) begin
      block_q <= capture_block;
      offset_q <= capture_offset;
    end
    if (state_q == MISS_PREPARE) begin
      key_q <= next_key;
    end
    if (state_q == MISS_PROBE) begin
      write_key_q <= key_q;
    end
    if (state_q == MISS_RESPONSE && response_valid) begin
      pointer_q <= response_pointer;
    end
    if (state_q == MISS_VICTIM) begin
      slot_q <= victim_slot;
    end
  end

  // The ray that started the miss holds the blocks filled for it until its
  // sample has read them, so that it cannot be starved by other rays.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holder_valid_q <= 1'b0;
      holder_slot_q <= '0;
    end else if (flush || hold_release) begin
      holder_valid_q <= 1'b0;
    end else if (capture && state_q == MISS_IDLE) begin
      holder_valid_q <= 1'b1;
      holder_slot_q <= capture_slot;
    end
  end

  assign holder_valid = holder_valid_q;
  assign holder_slot = holder_slot_q;

endmodule
