// Receive context update

module rpe_receive_update
  import rpe_receive_pkg::*;
(
  input  logic [1:0]       kind,
  input  logic [31:0]      amount,
  input  logic [38:0]      base,
  input  receive_context_t state,
  output receive_context_t updated,
  output logic [23:0]      window,
  output logic [38:0]      offset,
  output logic [3:0]       status,
  output logic             zero_window,
  output logic             post_accept,
  output logic             post_buffer
);

  logic        posted_current;
  logic        posted_other;
  logic [23:0] length_other;
  logic [38:0] base_other;
  logic        asked_below_left;
  logic        credit_below_left;
  logic        asked_within_credit;
  logic        take_left;
  logic        take_asked;
  logic        fills;
  logic [32:0] credit_sum;
  receive_context_t after_rts;
  receive_context_t after_post;
  receive_context_t after_credit;

  // Select the current and the other buffer
  assign posted_current = state.current ? state.posted[1] : state.posted[0];
  assign posted_other = state.current ? state.posted[0] : state.posted[1];
  assign length_other = state.current ? state.length0 : state.length1;
  assign base_other = state.current ? state.base0 : state.base1;

  // Compare the three limits of the window in parallel
  // Each candidate result below is computed beside the comparisons and only
  // selected afterwards, which keeps one carry chain on the path of a context
  // that the next operation forwards.
  assign asked_below_left = amount < {8'd0, state.left};
  assign credit_below_left = state.credit < {8'd0, state.left};
  assign asked_within_credit = amount <= state.credit;
  assign take_left = ~asked_below_left & ~credit_below_left;
  assign take_asked = ~take_left & asked_within_credit;
  assign fills = take_left & posted_current;

  // Grant the window
  always_comb begin
    if (take_left) begin
      window = state.left;
    end else if (take_asked) begin
      window = amount[23:0];
    end else begin
      window = state.credit[23:0];
    end
  end

  assign zero_window = (amount == '0) | ~posted_current | (state.credit == '0);
  assign offset = zero_window ? '0 : state.next_offset;

  // Explain an empty window
  always_comb begin
    if (amount == '0) begin
      status = CTS_ZERO_ASK;
    end else if (~posted_current) begin
      status = CTS_NO_BUFFER;
    end else if (state.credit == '0) begin
      status = CTS_NO_CREDIT;
    end else begin
      status = CTS_OK;
    end
  end

  // Consume credit and buffer space, and move on when the buffer is full
  always_comb begin
    after_rts = state;
    if (take_left) begin
      after_rts.credit = state.credit - {8'd0, state.left};
      after_rts.used = '0;
      after_rts.left = (fills & posted_other) ? length_other : '0;
    end else if (take_asked) begin
      after_rts.credit = state.credit - amount;
      after_rts.used = state.used + amount[23:0];
      after_rts.left = state.left - amount[23:0];
      after_rts.next_offset = state.next_offset + {15'd0, amount[23:0]};
    end else begin
      after_rts.credit = '0;
      after_rts.used = state.used + state.credit[23:0];
      after_rts.left = state.left - state.credit[23:0];
      after_rts.next_offset = state.next_offset + {15'd0, state.credit[23:0]};
    end
    if (fills) begin
      after_rts.next_offset = base_other;
      after_rts.current = ~state.current;
      if (state.current) begin
        after_rts.posted[1] = 1'b0;
      end else begin
        after_rts.posted[0] = 1'b0;
      end
    end
  end

  // Post into the current buffer when it is free, else into the other one
  assign post_accept = ~(posted_current & posted_other);
  assign post_buffer = posted_current ? ~state.current : state.current;

  always_comb begin
    after_post = state;
    if (post_accept) begin
      if (post_buffer) begin
        after_post.length1 = amount[23:0];
        after_post.base1 = base;
        after_post.posted[1] = 1'b1;
      end else begin
        after_post.length0 = amount[23:0];
        after_post.base0 = base;
        after_post.posted[0] = 1'b1;
      end
      if (~posted_current) begin
        after_post.left = amount[23:0];
        after_post.next_offset = base;
      end
    end
  end

  // Add returned credit, stopping at the top
  assign credit_sum = {1'b0, state.credit} + {1'b0, amount};

  always_comb begin
    after_credit = state;
    after_credit.credit = credit_sum[32] ? '1 : credit_sum[31:0];
  end

  // Pick the result of the operation
  always_comb begin
    case (kind)
      KIND_RTS: updated = after_rts;
      KIND_POST: updated = after_post;
      KIND_CREDIT: updated = after_credit;
      default: updated = state;
    endcase
  end

endmodule
