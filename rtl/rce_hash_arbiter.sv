// Round-robin bank arbiter

module rce_hash_arbiter
  import rce_pkg::*;
#(
  parameter int REQUESTERS = CLUSTERS + 1
) (
  input  logic [REQUESTERS-1:0] request,
  input  logic [REQUESTERS-1:0] last,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0]   after_last;
  logic [2*REQUESTERS-1:0] candidates;
  logic [2*REQUESTERS-1:0] first;

  // Prefer requesters above the last winner, then wrap around
  assign after_last = ~(last | (last - 1'b1));
  assign candidates = {request, request & after_last};
  assign first = candidates & (~candidates + 1'b1);
  assign grant = first[2*REQUESTERS-1:REQUESTERS] | first[REQUESTERS-1:0];

endmodule
