// Block tag table

module rce_tag_table
  import rce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     advance,
  input  logic                     flush,

  // lookup of the centre block and its +x, +y and +z neighbours
  input  logic                     in_valid,
  input  logic [KEY_W-1:0]         in_block,
  input  logic [2:0]               in_cross,

  // lookup result, one entry per block {oz, oy, ox}
  output logic [7:0]               out_cached,
  output logic                     out_centre_unallocated,
  output logic [8*SLOT_W-1:0]      out_slots,
  output logic [CACHE_SLOTS-1:0]   out_pins,
  output logic                     out_missing,
  output logic [2:0]               out_first_missing,

  // slots pinned by samples further down
  input  logic [CACHE_SLOTS-1:0]   hold_pins,

  // updates from the miss unit
  input  logic [KEY_W-1:0]         write_key,
  output logic                     victim_found,
  output logic [SLOT_W-1:0]        victim_slot,
  input  logic [SLOT_W-1:0]        victim_choice,
  output logic                     victim_usable,
  input  logic                     victim_take,
  input  logic                     fill_done,
  input  logic [SLOT_W-1:0]        fill_slot,
  input  logic                     unallocated_insert,
  input  logic                     hold_release
);

  localparam int ENTRIES = CACHE_SLOTS + FREE_TAGS;

  logic [KEY_W-1:0]         key_q [ENTRIES];
  logic [CACHE_SLOTS-1:0]   valid_q;
  logic [CACHE_SLOTS-1:0]   filling_q;
  logic [CACHE_SLOTS-1:0]   reserved_q;
  logic [FREE_TAGS-1:0]     unallocated_q;
  logic [3:0]               unallocated_pointer_q;
  logic [SLOT_W-1:0]        victim_pointer_q;

  // stage 6: coordinate compares
  logic                     valid6_q;
  logic [ENTRIES-1:0]       equal6_q [6];
  logic [2:0]               cross6_q;
  logic [2:0]               edge6_q;

  // stage 7: decoded blocks
  logic                     valid7_q;
  logic [CACHE_SLOTS-1:0]   pins7_q;

  logic                     stage6_clk;
  logic                     stage7_clk;
  logic [ENTRIES-1:0]       key_write;
  logic [ENTRIES-1:0]       key_clk;
  logic [ENTRIES-1:0]       equal [6];
  logic [CACHE_SLOTS-1:0]   match [8];
  logic [7:0]               cached;
  logic [7:0]               unallocated;
  logic [SLOT_W-1:0]        slot [8];
  logic [7:0]               needed;
  logic [7:0]               beyond_edge;
  logic [7:0]               missing;
  logic [2:0]               first_missing;
  logic [CACHE_SLOTS-1:0]   pins;
  logic [CACHE_SLOTS-1:0]   pins6;
  logic [CACHE_SLOTS-1:0]   pinned;
  logic [CACHE_SLOTS-1:0]   free;
  logic [CACHE_SLOTS-1:0]   candidate;
  logic [CACHE_SLOTS-1:0]   candidate_upper;
  logic [CACHE_SLOTS-1:0]   victim_onehot;
  logic [CACHE_SLOTS-1:0]   fill_onehot;
  logic [FREE_TAGS-1:0]     insert_onehot;

  // lowest set bit of a slot vector
  function automatic logic [SLOT_W-1:0] lowest_slot(input logic [CACHE_SLOTS-1:0] vector);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int position = CACHE_SLOTS - 1; position >= 0; position--) begin
      if (vector[position]) begin
        index = SLOT_W'(position);
      end
    end
    return index;
  endfunction

  // encode a vector with at most one bit set
  function automatic logic [SLOT_W-1:0] encode_slot(input logic [CACHE_SLOTS-1:0] vector);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int position = 0; position < CACHE_SLOTS; position++) begin
      if (vector[position]) begin
        index = index | SLOT_W'(position);
      end
    end
    return index;
  endfunction

  // k == c + 1 holds exactly when k + ~c wraps to zero, which needs no carry
  // chain: bit 0 of k and c differ, and above it each bit pair is equal
  // exactly when the pair below holds a one of k or a zero of c.
  function automatic logic next_equal(input logic [COORD_W-1:0] key, input logic [COORD_W-1:0] block);
    logic result;
    result = key[0] != block[0];
    for (int i = 1; i < COORD_W; i++) begin
      result = result && ((key[i] == block[i]) == (key[i-1] || !block[i-1]));
    end
    return result;
  endfunction

  // compare every key coordinate with the block and the next block
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int i = 0; i < 3; i++) begin
        equal[2*i][e] = key_q[e][i*COORD_W +: COORD_W] == in_block[i*COORD_W +: COORD_W];
        equal[2*i+1][e] = next_equal(key_q[e][i*COORD_W +: COORD_W], in_block[i*COORD_W +: COORD_W]);
      end
    end
  end

  rce_clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    ((in_valid && advance) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    for (int k = 0; k < 6; k++) begin
      equal6_q[k] <= equal[k];
    end
    cross6_q <= in_cross;
    for (int i = 0; i < 3; i++) begin
      edge6_q[i] <= in_block[i*COORD_W +: COORD_W] == {1'b0, {(COORD_W-1){1'b1}}};
    end
  end

  // Entries that the sample in stage 6 may use are kept from eviction, because
  // their state is checked again only in the next cycle.
  always_comb begin
    for (int e = 0; e < CACHE_SLOTS; e++) begin
      pins6[e] = valid6_q
                 && (equal6_q[0][e] || equal6_q[1][e])
                 && (equal6_q[2][e] || equal6_q[3][e])
                 && (equal6_q[4][e] || equal6_q[5][e]);
    end
  end

  // Combine the coordinate matches into the eight blocks, with the current state.
  // A neighbour past the last block coordinate lies outside the volume and
  // reads as unallocated.
  always_comb begin
    pins = '0;
    for (int b = 0; b < 8; b++) begin
      logic [ENTRIES-1:0] hit;
      hit = equal6_q[b[0] ? 1 : 0] & equal6_q[b[1] ? 3 : 2] & equal6_q[b[2] ? 5 : 4];
      beyond_edge[b] = (b[0] && edge6_q[0]) || (b[1] && edge6_q[1]) || (b[2] && edge6_q[2]);
      match[b] = hit[CACHE_SLOTS-1:0] & valid_q;
      cached[b] = |match[b] && !beyond_edge[b];
      unallocated[b] = |(hit[ENTRIES-1:CACHE_SLOTS] & unallocated_q) || beyond_edge[b];
      slot[b] = encode_slot(match[b]);
      needed[b] = (!b[0] || cross6_q[0]) && (!b[1] || cross6_q[1]) && (!b[2] || cross6_q[2]);
      missing[b] = needed[b] && !cached[b] && !unallocated[b];
      if (needed[b]) begin
        pins = pins | match[b];
      end
    end
  end

  // find the first block to fetch, centre first
  always_comb begin
    first_missing = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (missing[b]) begin
        first_missing = 3'(b);
      end
    end
  end

  rce_clock_gate u_stage7_gate (
    .clk       (clk),
    .enable    ((valid6_q && advance) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    out_cached <= cached;
    out_centre_unallocated <= unallocated[0];
    for (int b = 0; b < 8; b++) begin
      out_slots[b*SLOT_W +: SLOT_W] <= slot[b];
    end
    pins7_q <= pins;
    out_missing <= |missing;
    out_first_missing <= first_missing;
  end

  assign out_pins = valid7_q ? pins7_q : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid6_q <= 1'b0;
      valid7_q <= 1'b0;
    end else if (advance) begin
      valid6_q <= in_valid;
      valid7_q <= valid6_q;
    end
  end

  // choose a victim: an empty entry first, else round robin over unpinned ones
  assign pinned = pins6 | out_pins | hold_pins;
  assign free = ~valid_q & ~filling_q;
  assign candidate = valid_q & ~pinned & ~reserved_q;

  always_comb begin
    for (int e = 0; e < CACHE_SLOTS; e++) begin
      candidate_upper[e] = candidate[e] && (SLOT_W'(e) >= victim_pointer_q);
    end
  end

  always_comb begin
    if (|free) begin
      victim_slot = lowest_slot(free);
    end else if (|candidate_upper) begin
      victim_slot = lowest_slot(candidate_upper);
    end else begin
      victim_slot = lowest_slot(candidate);
    end
  end

  assign victim_found = |free || |candidate;

  // The victim is taken a cycle after its choice, so check it again then.
  assign victim_usable = free[victim_choice] || candidate[victim_choice];

  always_comb begin
    for (int e = 0; e < CACHE_SLOTS; e++) begin
      victim_onehot[e] = victim_take && (victim_choice == SLOT_W'(e));
      fill_onehot[e] = fill_done && (fill_slot == SLOT_W'(e));
    end
    for (int e = 0; e < FREE_TAGS; e++) begin
      insert_onehot[e] = unallocated_insert && (unallocated_pointer_q == 4'(e));
    end
  end

  // update the entry states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      filling_q <= '0;
      reserved_q <= '0;
      unallocated_q <= '0;
      unallocated_pointer_q <= '0;
      victim_pointer_q <= '0;
    end else begin
      if (flush) begin
        valid_q <= fill_onehot;
        unallocated_q <= insert_onehot;
      end else begin
        valid_q <= (valid_q & ~victim_onehot) | fill_onehot;
        unallocated_q <= unallocated_q | insert_onehot;
      end
      filling_q <= (filling_q | victim_onehot) & ~fill_onehot;
      if (flush) begin
        reserved_q <= '0;
      end else if (hold_release) begin
        reserved_q <= fill_onehot;
      end else begin
        reserved_q <= (reserved_q & ~victim_onehot) | fill_onehot;
      end
      if (unallocated_insert) begin
        unallocated_pointer_q <= unallocated_pointer_q + 4'd1;
      end
      if (victim_take && !free[victim_choice]) begin
        victim_pointer_q <= victim_choice + SLOT_W'(1);
      end
    end
  end

  // write keys, one clock gate per entry
  always_comb begin
    for (int e = 0; e < CACHE_SLOTS; e++) begin
      key_write[e] = victim_onehot[e];
    end
    for (int e = 0; e < FREE_TAGS; e++) begin
      key_write[CACHE_SLOTS + e] = insert_onehot[e];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_key
    logic [KEY_W-1:0] data_q;

    rce_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (key_write[e] || !rst_n),
      .test_mode (test_mode),
      .gated_clk (key_clk[e])
    );

    always_ff @(posedge key_clk[e]) begin
      data_q <= write_key;
    end

    assign key_q[e] = data_q;
  end

endmodule
