// Four-bank block cache

module rce_block_cache
  import rce_pkg::*;
#(
  parameter int CONTEXT_W = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // fill beats of this pipeline
  input  logic                     fill_valid,
  input  logic [3:0]               fill_banks,
  input  logic [SLOT_W-1:0]        fill_slot,
  input  logic [3:0]               fill_row,
  input  logic [FILL_W-1:0]        fill_data,

  // samples from the resolve stage
  output logic                     stall,
  input  logic                     load_valid,
  input  logic                     load_sample,
  input  logic [7:0]               load_cached,
  input  logic [8*SLOT_W-1:0]      load_slots,
  input  logic [8:0]               load_local,
  input  logic [CACHE_SLOTS-1:0]   load_pins,
  input  logic [CONTEXT_W-1:0]     load_context,
  output logic [CACHE_SLOTS-1:0]   pins,

  // corner voxels, rows in bank order
  output logic                     out_valid,
  output logic [4*VOXEL_W-1:0]     out_low,
  output logic [4*VOXEL_W-1:0]     out_high,
  output logic [3:0]               out_low_trunc,
  output logic [3:0]               out_high_trunc,
  output logic [CONTEXT_W-1:0]     out_context
);

  // stage 8: bank read
  logic                     valid8_q;
  logic                     sample8_q;
  logic                     second8_q;
  logic                     held8_q;
  logic                     pending8_q;
  logic                     crossing8_q;
  logic [7:0]               address8_q [4];
  logic [7:0]               address_next8_q [4];
  logic [3:0]               read8_q;
  logic [3:0]               read_next8_q;
  logic [2:0]               local_x8_q;
  logic [3:0]               low_trunc8_q;
  logic [3:0]               high_trunc8_q;
  logic [CACHE_SLOTS-1:0]   pins8_q;
  logic [CONTEXT_W-1:0]     context8_q;

  // stage 9: bank data
  logic                     valid9_q;
  logic                     crossing9_q;
  logic [2:0]               local_x9_q;
  logic [3:0]               low_trunc9_q;
  logic [3:0]               high_trunc9_q;
  logic [CONTEXT_W-1:0]     context9_q;
  logic                     first_read_q;
  logic [VOXEL_W-1:0]       held_low_q [4];

  // stage 10: corner voxels
  logic                     valid10_q;

  logic                     stage8_clk;
  logic                     stage9_clk;
  logic                     stage10_clk;
  logic                     held_clk;
  logic [7:0]               address [4];
  logic [7:0]               address_next [4];
  logic [3:0]               read;
  logic [3:0]               read_next;
  logic [3:0]               low_trunc;
  logic [3:0]               high_trunc;
  logic                     crossing;
  logic                     read_now;
  logic [3:0]               bank_enable;
  logic [3:0]               bank_write;
  logic [7:0]               bank_address [4];
  logic [127:0]             bank_write_data [4];
  logic [127:0]             bank_read_data [4];
  logic [VOXEL_W-1:0]       low_voxel [4];
  logic [VOXEL_W-1:0]       high_voxel [4];
  logic [2:0]               local_x_next;

  // map each bank to its row: bank {z[0], y[0]} holds row offset (oy, oz)
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic       offset_y;
      logic       offset_z;
      logic       block_y;
      logic       block_z;
      logic [2:0] row_y;
      logic [2:0] row_z;
      logic [2:0] row_block;
      logic [2:0] row_block_next;
      offset_y = b[0] ^ load_local[3];
      offset_z = b[1] ^ load_local[6];
      block_y = offset_y && (load_local[5:3] == 3'd7);
      block_z = offset_z && (load_local[8:6] == 3'd7);
      row_y = load_local[5:3] + {2'b00, offset_y};
      row_z = load_local[8:6] + {2'b00, offset_z};
      row_block = {block_z, block_y, 1'b0};
      row_block_next = {block_z, block_y, 1'b1};
      address[b] = {load_slots[row_block*SLOT_W +: SLOT_W], row_z[2:1], row_y[2:1]};
      address_next[b] = {load_slots[row_block_next*SLOT_W +: SLOT_W], row_z[2:1], row_y[2:1]};
      read[b] = load_cached[row_block];
      read_next[b] = load_cached[row_block_next] && (load_local[2:0] == 3'd7);
      low_trunc[b] = !load_cached[row_block];
      high_trunc[b] = (load_local[2:0] == 3'd7) ? !load_cached[row_block_next] : !load_cached[row_block];
    end
  end

  // An x crossing reads the +x blocks in a second cycle, unless all are unallocated.
  assign crossing = |read_next;

  // Hold the sample while a fill beat writes or the second read is due. Both
  // terms come straight from registers, as the stall reaches every stage in front.
  assign read_now = held8_q && !fill_valid;
  assign stall = (held8_q && fill_valid) || pending8_q;

  rce_clock_gate u_stage8_gate (
    .clk       (clk),
    .enable    ((load_valid && !stall) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    sample8_q <= load_sample;
    crossing8_q <= crossing;
    for (int b = 0; b < 4; b++) begin
      address8_q[b] <= address[b];
      address_next8_q[b] <= address_next[b];
    end
    read8_q <= read;
    read_next8_q <= read_next;
    local_x8_q <= load_local[2:0];
    low_trunc8_q <= low_trunc;
    high_trunc8_q <= high_trunc;
    pins8_q <= load_sample ? load_pins : '0;
    context8_q <= load_context;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid8_q <= 1'b0;
      held8_q <= 1'b0;
      pending8_q <= 1'b0;
      second8_q <= 1'b0;
    end else if (!stall) begin
      valid8_q <= load_valid;
      held8_q <= load_valid && load_sample;
      pending8_q <= load_valid && load_sample && crossing;
      second8_q <= 1'b0;
    end else if (read_now) begin
      pending8_q <= 1'b0;
      second8_q <= 1'b1;
    end
  end

  assign pins = valid8_q ? pins8_q : '0;

  // A fill beat writes rows y and y + 1 of one z into two banks and takes
  // every bank from the sample for that cycle. The bank selects come from
  // their own register to keep the fill valid off the address path.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = fill_banks[b];
      bank_write_data[b] = b[0] ? fill_data[255:128] : fill_data[127:0];
      if (bank_write[b]) begin
        bank_address[b] = {fill_slot, fill_row};
      end else if (second8_q) begin
        bank_address[b] = address_next8_q[b];
      end else begin
        bank_address[b] = address8_q[b];
      end
      bank_enable[b] = bank_write[b] || (read_now && (second8_q ? read_next8_q[b] : read8_q[b]));
    end
  end

  // Each bank is clocked only in the cycles that access it, and its own
  // enable is tied high, so the gate is the bank's one enable.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_clk;

    rce_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_enable[b]),
      .test_mode (test_mode),
      .gated_clk (bank_clk)
    );

    rce_sram_256x128 u_bank (
      .clk        (bank_clk),
      .enable     (1'b1),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // track the sample whose reads are done
  rce_clock_gate u_stage9_gate (
    .clk       (clk),
    .enable    ((valid8_q && !stall) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    crossing9_q <= crossing8_q && sample8_q;
    local_x9_q <= local_x8_q;
    low_trunc9_q <= low_trunc8_q;
    high_trunc9_q <= high_trunc8_q;
    context9_q <= context8_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid9_q <= 1'b0;
      first_read_q <= 1'b0;
    end else begin
      valid9_q <= valid8_q && !stall;
      first_read_q <= read_now && pending8_q;
    end
  end

  // keep voxel 7 of the first read of an x crossing
  rce_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (first_read_q || !rst_n),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int b = 0; b < 4; b++) begin
      held_low_q[b] <= bank_read_data[b][127:112];
    end
  end

  // select the two x corners of each row
  assign local_x_next = local_x9_q + 3'd1;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (crossing9_q) begin
        low_voxel[b] = held_low_q[b];
        high_voxel[b] = bank_read_data[b][15:0];
      end else begin
        low_voxel[b] = bank_read_data[b][local_x9_q*VOXEL_W +: VOXEL_W];
        high_voxel[b] = bank_read_data[b][local_x_next*VOXEL_W +: VOXEL_W];
      end
    end
  end

  rce_clock_gate u_stage10_gate (
    .clk       (clk),
    .enable    (valid9_q || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage10_clk)
  );

  always_ff @(posedge stage10_clk) begin
    for (int b = 0; b < 4; b++) begin
      out_low[b*VOXEL_W +: VOXEL_W] <= low_voxel[b];
      out_high[b*VOXEL_W +: VOXEL_W] <= high_voxel[b];
    end
    out_low_trunc <= low_trunc9_q;
    out_high_trunc <= high_trunc9_q;
    out_context <= context9_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid10_q <= 1'b0;
    end else begin
      valid10_q <= valid9_q;
    end
  end

  assign out_valid = valid10_q;

endmodule
