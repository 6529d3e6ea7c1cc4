// Lowest set bit

module rce_first_set #(
  parameter int N = 8,
  localparam int INDEX_W = (N > 1) ? $clog2(N) : 1
) (
  input  logic [N-1:0]       request,
  output logic [N-1:0]       first,
  output logic [INDEX_W-1:0] index,
  output logic               any
);

  assign first = request & (~request + 1'b1);
  assign any = |request;

  // encode the one-hot result
  for (genvar b = 0; b < INDEX_W; b++) begin : g_bit
    logic [N-1:0] select;
    for (genvar i = 0; i < N; i++) begin : g_input
      assign select[i] = first[i] && (((i >> b) & 1) == 1);
    end
    assign index[b] = |select;
  end

endmodule
