// Bucket clear and initial credits

module rce_hash_clear
  import rce_pkg::*;
(
  input  logic       core_clk,
  input  logic       reset_n,
  output logic       clearing,
  output logic [7:0] clear_row,
  output logic       open,
  output logic       credit_grant
);

  logic [2:0] credits_granted;

  // Step through all rows, every bank at once
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clearing <= ~&clear_row;
      clear_row <= clear_row + 1'b1;
    end
  end

  // Open the insert port and hand out the probe credits, one a cycle
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      open <= 1'b0;
    end else begin
      open <= ~clearing;
    end
  end

  assign credit_grant = open & (credits_granted != 3'(PROBE_QUEUE_DEPTH));

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      credits_granted <= '0;
    end else if (credit_grant) begin
      credits_granted <= credits_granted + 1'b1;
    end
  end

endmodule
