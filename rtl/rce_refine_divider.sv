// Surface refinement divider

module rce_refine_divider
  import rce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // ended rays
  input  logic                     push,
  input  logic [4:0]               push_slot,
  input  logic                     push_surface,
  input  logic [DEPTH_W-1:0]       push_t_base,
  input  logic [20:0]              push_dividend_low,
  input  logic [19:0]              push_dividend_high,
  input  logic [15:0]              push_divisor,
  output logic                     full,
  output logic                     taken,

  // refined depth, taken by the issue stage
  output logic                     out_valid,
  output logic [4:0]               out_slot,
  output logic                     out_surface,
  output logic [DEPTH_W-1:0]       out_t,
  input  logic                     out_take
);

  localparam int QUEUE_ENTRY_W = 5 + 1 + DEPTH_W + 28 + 16;

  typedef enum logic [1:0] {
    DIVIDE_IDLE,
    DIVIDE_RUN,
    DIVIDE_DONE
  } divide_state_t;

  divide_state_t        state_q;
  logic [2:0]           count_q;
  logic [4:0]           slot_q;
  logic                 surface_q;
  logic [DEPTH_W-1:0]   t_base_q;
  logic [15:0]          divisor_q;
  logic [15:0]          remainder_q;
  logic [13:0]          dividend_shift_q;
  logic [13:0]          quotient_q;
  logic [17:0]          triple_q;

  logic                 queue_valid;
  logic [QUEUE_ENTRY_W-1:0]   queue_head;
  logic                 queue_pop;
  logic [4:0]           head_slot;
  logic                 head_surface;
  logic [DEPTH_W-1:0]   head_t_base;
  logic [27:0]          push_dividend;
  logic [27:0]          head_dividend;
  logic [15:0]          head_divisor;
  logic [17:0]          trial;
  logic                 over_one;
  logic                 over_two;
  logic                 over_three;
  logic [1:0]           digit;
  logic [17:0]          reduced;

  // add the two halves of the product on the way in
  assign push_dividend = 28'(push_dividend_low) + (28'(push_dividend_high) << 8);

  rce_queue #(
    .WIDTH   (QUEUE_ENTRY_W),
    .INDEX_W (2)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (push),
    .push_data ({push_slot, push_surface, push_t_base, push_dividend, push_divisor}),
    .pop       (queue_pop),
    .valid     (queue_valid),
    .head      (queue_head),
    .full      (full),
    .count     ()
  );

  assign {head_slot, head_surface, head_t_base, head_dividend, head_divisor} = queue_head;
  assign queue_pop = (state_q == DIVIDE_IDLE) && queue_valid;
  assign taken = queue_pop;

  // The quotient never exceeds the step back, so it fits 14 bits and the
  // dividend above bit 13 starts as the remainder. Each cycle takes two quotient
  // bits by comparing with D, 2D and 3D side by side.
  assign trial = {remainder_q, dividend_shift_q[13:12]};
  assign over_one = trial >= {2'b00, divisor_q};
  assign over_two = trial >= {1'b0, divisor_q, 1'b0};
  assign over_three = trial >= triple_q;

  always_comb begin
    if (over_three) begin
      digit = 2'd3;
      reduced = trial - triple_q;
    end else if (over_two) begin
      digit = 2'd2;
      reduced = trial - {1'b0, divisor_q, 1'b0};
    end else if (over_one) begin
      digit = 2'd1;
      reduced = trial - {2'b00, divisor_q};
    end else begin
      digit = 2'd0;
      reduced = trial;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= DIVIDE_IDLE;
      count_q <= '0;
    end else begin
      case (state_q)
        DIVIDE_IDLE: begin
          if (queue_valid) begin
            state_q <= head_surface ? DIVIDE_RUN : DIVIDE_DONE;
            count_q <= 3'd6;
          end
        end
        DIVIDE_RUN: begin
          count_q <= count_q - 3'd1;
          if (count_q == 3'd0) begin
            state_q <= DIVIDE_DONE;
          end
        end
        DIVIDE_DONE: begin
          if (out_take) begin
            state_q <= DIVIDE_IDLE;
          end
        end
        default: begin
          state_q <= DIVIDE_IDLE;
        end
      endcase
    end
  end

  // shift and subtract, two quotient bits a cycle
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      slot_q <= head_slot;
      surface_q <= head_surface;
      t_base_q <= head_t_base;
      divisor_q <= head_divisor;
      triple_q <= 18'(head_divisor) + 18'({head_divisor, 1'b0});
      remainder_q <= {2'b00, head_dividend[27:14]};
      dividend_shift_q <= head_dividend[13:0];
      quotient_q <= '0;
    end else if (state_q == DIVIDE_RUN) begin
      remainder_q <= reduced[15:0];
      dividend_shift_q <= {dividend_shift_q[11:0], 2'b00};
      quotient_q <= {quotient_q[11:0], digit};
    end
  end

  assign out_valid = state_q == DIVIDE_DONE;
  assign out_slot = slot_q;
  assign out_surface = surface_q;
  assign out_t = t_base_q + DEPTH_W'(quotient_q);

endmodule
