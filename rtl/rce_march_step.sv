// Ray step and sign change

module rce_march_step
  import rce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic [VOXEL_W-1:0]       trunc_value,

  // evaluated ray, with its step chosen at the lookup
  input  logic                     in_valid,
  input  logic [1:0]               in_kind,
  input  logic [VOXEL_W-1:0]       in_value,
  input  logic [4:0]               in_slot,
  input  logic [DEPTH_W:0]         in_t,
  input  logic [VOXEL_W-1:0]       in_f_last,
  input  logic                     in_have_last,
  input  logic [12:0]              in_back,
  input  logic [12:0]              in_dt,
  input  logic [2:0]               in_next_flags,

  // next ray state, or the operands of its refinement
  output logic                     out_valid,
  output logic [4:0]               out_slot,
  output logic [RAY_SLOTS-1:0]     out_slot_onehot,
  output logic                     out_end,
  output logic                     out_surface,
  output logic [45:0]              out_state,
  output logic [DEPTH_W-1:0]       out_t_base,
  output logic [20:0]              out_dividend_low,
  output logic [19:0]              out_dividend_high,
  output logic [15:0]              out_divisor
);

  localparam int T_W = DEPTH_W + 1;
  localparam logic [1:0] KIND_END = 2'd0;
  localparam logic [1:0] KIND_UNALLOCATED = 2'd1;
  localparam logic [1:0] KIND_BACK = 2'd2;
  localparam logic [1:0] KIND_SAMPLE = 2'd3;

  logic                     valid_q;
  logic                     stage_clk;
  logic [T_W-1:0]           t_back;
  logic [T_W-1:0]           t_next;
  logic signed [15:0]       value;
  logic signed [15:0]       f_last;
  logic                     surface;
  logic signed [16:0]       difference;

  // A step back returns to the last sample and adds a truncation step.
  assign t_back = in_t - T_W'(in_back);
  assign t_next = (in_kind == KIND_BACK) ? in_t - T_W'(in_back) + T_W'(in_dt) : in_t + T_W'(in_dt);

  // A sample of an unallocated block counts as the positive truncation value.
  assign value = (in_kind == KIND_SAMPLE) ? in_value : trunc_value;
  assign f_last = in_f_last;

  // detect the sign change from positive to zero or negative
  assign surface = in_have_last && (f_last > 16'sd0) && (value <= 16'sd0)
                   && (in_kind == KIND_UNALLOCATED || in_kind == KIND_SAMPLE);
  assign difference = 17'(f_last) - 17'(value);

  rce_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (in_valid || !rst_n),
    .test_mode (test_mode),
    .gated_clk (stage_clk)
  );

  // Split the refinement product in two halves of f_last, summed behind this stage.
  // Keep the slot one-hot as well for the scheduler.
  always_ff @(posedge stage_clk) begin
    out_slot <= in_slot;
    for (int i = 0; i < RAY_SLOTS; i++) begin
      out_slot_onehot[i] <= in_slot == 5'(i);
    end
    out_end <= (in_kind == KIND_END) || surface;
    out_surface <= surface;
    if (in_kind == KIND_BACK) begin
      out_state <= {5'd0, in_next_flags, in_have_last, in_f_last, t_next};
    end else begin
      out_state <= {5'd0, in_next_flags, 1'b1, value, t_next};
    end
    out_t_base <= t_back[DEPTH_W-1:0];
    out_dividend_low <= in_back * in_f_last[7:0];
    out_dividend_high <= in_back * in_f_last[14:8];
    out_divisor <= difference[15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  assign out_valid = valid_q;

endmodule
