// Round-robin arbiter

module rce_arbiter #(
  parameter int N = 4,
  localparam int INDEX_W = (N > 1) ? $clog2(N) : 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [N-1:0]       request,
  output logic [N-1:0]       grant,
  output logic [INDEX_W-1:0] grant_index,
  output logic               granted
);

  logic [N-1:0] above;
  logic [N-1:0] masked;
  logic [N-1:0] candidates;

  // prefer requests above the last grant
  assign masked = request & above;
  assign candidates = (masked != '0) ? masked : request;

  rce_first_set #(.N(N)) u_first (
    .request (candidates),
    .first   (grant),
    .index   (grant_index),
    .any     (granted)
  );

  // move the priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (granted) begin
      above <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
