// Bank grant seen from one requester

module rce_hash_serve
  import rce_pkg::*;
#(
  parameter int SELF = 0
) (
  input  logic [CLUSTERS:0]                   request_valid,
  input  logic [CLUSTERS:0][INDEX_W-1:0]      request_index,
  input  logic [HASH_BANKS-1:0][CLUSTERS:0]   last_winner,
  input  logic                                write_valid,
  input  logic [INDEX_W-1:0]                  write_index,
  output logic                                served
);

  logic [2:0]        bank;
  logic              writing;
  logic [CLUSTERS:0] wants;
  logic [CLUSTERS:0] same_bucket;
  logic [CLUSTERS:0] grant;

  // Repeat the arbitration of the bank that this requester wants. The bank
  // decides the same from the same registers, and the copy here keeps the
  // pop off the wires to the bank and back.
  assign bank = request_index[SELF][2:0];
  assign writing = write_valid & (write_index[2:0] == bank);

  for (genvar r = 0; r <= CLUSTERS; r++) begin : g_request
    assign wants[r] = request_valid[r] & (request_index[r][2:0] == bank) & ~writing;
    assign same_bucket[r] = request_index[r] == request_index[SELF];
  end

  rce_hash_arbiter u_arbiter (
    .request (wants),
    .last    (last_winner[bank]),
    .grant   (grant)
  );

  // Take the winner's bucket read when it is the same bucket
  assign served = request_valid[SELF] & |(grant & same_bucket);

endmodule
