// Bucket bank with its arbiter and insert merge

module rce_hash_bank
  import rce_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                core_clk,
  input  logic                                reset_n,
  input  logic                                test_mode,

  // clear sequencer
  input  logic                                clearing,
  input  logic [7:0]                          clear_row,

  // queue heads and the insert unit
  input  logic [CLUSTERS:0]                   request_valid,
  input  logic [CLUSTERS:0][INDEX_W-1:0]      request_index,
  output logic [CLUSTERS:0]                   last_winner,

  // insert write-back
  input  logic                                write_valid,
  input  logic [INDEX_W-1:0]                  write_index,
  input  logic [ENTRY_W-1:0]                  write_entry,
  output logic                                dropped,

  // read data for the probe responses
  output logic [BUCKET_W-1:0]                 bucket
);

  logic [CLUSTERS:0]          wants;
  logic [CLUSTERS:0]          grant;
  logic [CLUSTERS+1:0][7:0]   row_chain;
  logic                       writing;
  logic                       enable;
  logic                       write;
  logic [7:0]                 row;
  logic [2*ENTRY_W+1:0]       write_data;
  logic [BUCKET_W-1:0]        read_data;
  logic [2*ENTRY_W+1:0]       stored;
  logic                       reading;
  logic                       write_clk;
  logic                       read_clk;
  logic [ENTRY_W-1:0]         entry0;
  logic [ENTRY_W-1:0]         entry1;
  logic                       valid0;
  logic                       valid1;
  logic                       match0;
  logic                       match1;
  logic                       place0;
  logic                       place1;
  logic [2*ENTRY_W+1:0]       merged;

  // Hold the bank for the write-back of an insert read two cycles ago
  assign writing = write_valid & (write_index[2:0] == 3'(BANK));

  // Arbitrate among the requests for this bank
  for (genvar r = 0; r <= CLUSTERS; r++) begin : g_request
    assign wants[r] = request_valid[r] & (request_index[r][2:0] == 3'(BANK)) & ~writing;
    assign row_chain[r+1] = row_chain[r] | (request_index[r][INDEX_W-1:3] & {8{grant[r]}});
  end

  assign row_chain[0] = '0;

  rce_hash_arbiter u_arbiter (
    .request (wants),
    .last    (last_winner),
    .grant   (grant)
  );

  // Remember the winner. Reset makes requester 0 the first choice.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      last_winner <= {1'b1, {CLUSTERS{1'b0}}};
    end else if (|wants) begin
      last_winner <= grant;
    end
  end

  // Load the bank address register
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      write <= 1'b0;
    end else begin
      enable <= clearing | writing | (|grant);
      write <= clearing | writing;
    end
  end

  always_ff @(posedge core_clk) begin
    if (clearing) begin
      row <= clear_row;
    end else if (writing) begin
      row <= write_index[INDEX_W-1:3];
    end else begin
      row <= row_chain[CLUSTERS+1];
    end
  end

  // Load the merged bucket. Reset leaves zero here for the clear.
  rce_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (writing | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!reset_n) begin
      write_data <= '0;
    end else begin
      write_data <= merged;
    end
  end

  rce_sram_256x128 u_sram (
    .clk        (core_clk),
    .enable     (enable),
    .write      (write),
    .address    (row),
    .write_data ({{(BUCKET_W-2*ENTRY_W-2){1'b0}}, write_data}),
    .read_data  (read_data)
  );

  // Merge the insert straight from the SRAM output, so the write follows the
  // read by two cycles. A present key takes the new pointer, a new key the
  // first free entry, and a full bucket drops the insert.
  assign entry0 = read_data[ENTRY_W-1:0];
  assign entry1 = read_data[2*ENTRY_W-1:ENTRY_W];
  assign valid0 = read_data[2*ENTRY_W];
  assign valid1 = read_data[2*ENTRY_W+1];
  assign match0 = valid0 & (entry0[KEY_W-1:0] == write_entry[KEY_W-1:0]);
  assign match1 = valid1 & (entry1[KEY_W-1:0] == write_entry[KEY_W-1:0]);
  assign place0 = match0 | (~match1 & ~valid0);
  assign place1 = ~place0 & (match1 | ~valid1);

  assign merged[ENTRY_W-1:0] = place0 ? write_entry : entry0;
  assign merged[2*ENTRY_W-1:ENTRY_W] = place1 ? write_entry : entry1;
  assign merged[2*ENTRY_W] = valid0 | place0;
  assign merged[2*ENTRY_W+1] = valid1 | place1;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= writing & ~place0 & ~place1;
    end
  end

  // Register the read data for the probe compare
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
    end else begin
      reading <= enable & ~write;
    end
  end

  rce_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (reading | ~reset_n),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    stored <= read_data[2*ENTRY_W+1:0];
  end

  assign bucket = {{(BUCKET_W-2*ENTRY_W-2){1'b0}}, stored};

endmodule
