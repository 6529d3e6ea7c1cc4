// Ray slot scheduler

module rce_march_sched
  import rce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // arrivals
  input  logic                 arrive_valid,
  output logic [4:0]           arrive_slot,

  // issue
  input  logic                 issue_enable,
  output logic                 issue_valid,
  output logic [4:0]           issue_slot,
  output logic                 issue_fresh,

  // rays coming back from the pipeline
  input  logic                 retry_valid,
  input  logic                 wait_valid,
  input  logic [RAY_SLOTS-1:0] resolve_slot,
  input  logic                 commit_valid,
  input  logic [RAY_SLOTS-1:0] commit_slot,
  input  logic                 release_waiting,
  input  logic                 park_valid,
  input  logic                 release_parked,
  input  logic                 finish_valid,
  input  logic [4:0]           finish_slot,

  // status
  output logic                 any_active,
  output logic                 any_waiting
);

  logic [RAY_SLOTS-1:0] active_q;
  logic [RAY_SLOTS-1:0] ready_q;
  logic [RAY_SLOTS-1:0] waiting_q;
  logic [RAY_SLOTS-1:0] fresh_q;
  logic [RAY_SLOTS-1:0] parked_q;
  logic [RAY_SLOTS-1:0] above_q;

  logic [RAY_SLOTS-1:0] free;
  logic [RAY_SLOTS-1:0] free_lowest;
  logic [RAY_SLOTS-1:0] ready_above;
  logic [RAY_SLOTS-1:0] above_lowest;
  logic [RAY_SLOTS-1:0] ready_lowest;
  logic [RAY_SLOTS-1:0] arrive_onehot;
  logic [RAY_SLOTS-1:0] issue_onehot;
  logic [RAY_SLOTS-1:0] retry_onehot;
  logic [RAY_SLOTS-1:0] wait_onehot;
  logic [RAY_SLOTS-1:0] commit_onehot;
  logic [RAY_SLOTS-1:0] finish_onehot;
  logic [RAY_SLOTS-1:0] waiting_now;
  logic [RAY_SLOTS-1:0] park_onehot;
  logic [RAY_SLOTS-1:0] parked_now;
  logic [RAY_SLOTS-1:0] wake;

  // index of a one-hot slot vector
  function automatic logic [4:0] encode(input logic [RAY_SLOTS-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int position = 0; position < RAY_SLOTS; position++) begin
      if (onehot[position]) begin
        index = index | 5'(position);
      end
    end
    return index;
  endfunction

  // one-hot vector of a slot index
  function automatic logic [RAY_SLOTS-1:0] decode(input logic valid, input logic [4:0] index);
    logic [RAY_SLOTS-1:0] onehot;
    for (int position = 0; position < RAY_SLOTS; position++) begin
      onehot[position] = valid && (index == 5'(position));
    end
    return onehot;
  endfunction

  // pick the lowest free slot for an arriving ray
  assign free = ~active_q;
  assign free_lowest = free & (~free + RAY_SLOTS'(1));
  assign arrive_onehot = arrive_valid ? free_lowest : '0;
  assign arrive_slot = encode(free_lowest);

  // pick the next ready slot above the last issued one, else the lowest
  assign ready_above = ready_q & above_q;
  assign above_lowest = ready_above & (~ready_above + RAY_SLOTS'(1));
  assign ready_lowest = ready_q & (~ready_q + RAY_SLOTS'(1));

  assign issue_valid = issue_enable && (|ready_q);
  assign issue_onehot = !issue_valid ? '0 : (|ready_above) ? above_lowest : ready_lowest;
  assign issue_slot = encode(issue_onehot);
  assign issue_fresh = |(fresh_q & issue_onehot);

  // decode the returns of this cycle
  assign retry_onehot = retry_valid ? resolve_slot : '0;
  assign wait_onehot = wait_valid ? resolve_slot : '0;
  assign commit_onehot = commit_valid ? commit_slot : '0;
  assign finish_onehot = decode(finish_valid, finish_slot);

  // A ray that starts to wait in the cycle of a release goes straight back to
  // ready. So does a parked ray when the refinement queue takes an entry.
  assign waiting_now = waiting_q | wait_onehot;
  assign park_onehot = park_valid ? commit_slot : '0;
  assign parked_now = parked_q | park_onehot;
  assign wake = (release_waiting ? waiting_now : '0) | (release_parked ? parked_now : '0);

  // update the slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
      ready_q <= '0;
      waiting_q <= '0;
      fresh_q <= '0;
      parked_q <= '0;
      above_q <= '0;
    end else begin
      active_q <= (active_q | arrive_onehot) & ~finish_onehot;
      ready_q <= (ready_q & ~issue_onehot) | arrive_onehot | retry_onehot | commit_onehot | wake;
      waiting_q <= release_waiting ? '0 : waiting_now;
      parked_q <= release_parked ? '0 : parked_now;
      fresh_q <= (fresh_q | arrive_onehot) & ~commit_onehot;
      if (issue_valid) begin
        above_q <= ~(issue_onehot | (issue_onehot - RAY_SLOTS'(1)));
      end
    end
  end

  assign any_active = |active_q;
  assign any_waiting = |waiting_q;

endmodule
