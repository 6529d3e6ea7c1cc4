// Small register queue

module rce_queue #(
  parameter int WIDTH = 8,
  parameter int INDEX_W = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,
  input  logic                 pop,

  output logic                 valid,
  output logic [WIDTH-1:0]     head,
  output logic                 full,
  output logic [INDEX_W:0]     count
);

  localparam int DEPTH = 1 << INDEX_W;
  localparam int COUNT_W = INDEX_W + 1;

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [INDEX_W-1:0]   read_q;
  logic [INDEX_W-1:0]   write_q;
  logic [INDEX_W:0]     count_q;
  logic [DEPTH-1:0]     entry_clk;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] data_q;

    rce_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push && write_q == INDEX_W'(e)) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data_q <= push_data;
    end

    assign entry[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + INDEX_W'(1);
      end
      if (pop) begin
        read_q <= read_q + INDEX_W'(1);
      end
      count_q <= count_q + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign valid = count_q != '0;
  assign head = entry[read_q];
  assign full = count_q == COUNT_W'(DEPTH);
  assign count = count_q;

endmodule
