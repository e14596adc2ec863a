// Bank merge stage

module cce_bank_merge
  import cce_pkg::*;
(
  input  logic                  mark,
  input  logic                  scan,
  input  logic [BYTES_BITS-1:0] bytes,
  input  logic [WORD_BITS-1:0]  word_b,
  input  logic signed [ALPHA_BITS:0] alpha_difference,
  input  logic [WORD_BITS-1:0]  stored_word_b,
  input  logic [ALPHA_BITS-1:0] stored_alpha,
  input  logic [TIMER_BITS-1:0] alpha_reload,
  input  logic [TIMER_BITS-1:0] rate_reload,
  input  logic [3:0]            alpha_shift,
  output logic [WORD_BITS-1:0]  word_b_next,
  output logic [ALPHA_BITS-1:0] alpha_next,
  output logic                  fast_decrease,
  output logic                  timer_decrease,
  output logic                  increase
);

  typedef struct packed {
    logic                  marked;
    logic                  quiet;
    logic [TIMER_BITS-1:0] rate_timer;
    logic [TIMER_BITS-1:0] alpha_timer;
    logic [SUM_BITS-1:0]   byte_count;
    logic [SUM_BITS-1:0]   cong_sum;
  } word_b_t;

  word_b_t current;
  word_b_t stored;
  word_b_t next;

  assign current = word_b_t'(word_b);
  assign stored = word_b_t'(stored_word_b);

  // Add the marked bytes with saturation
  logic [SUM_BITS:0]   cong_sum_raised;
  logic [SUM_BITS:0]   byte_count_raised;
  logic [SUM_BITS-1:0] cong_sum_added;
  logic [SUM_BITS-1:0] byte_count_added;

  assign cong_sum_raised = {1'b0, current.cong_sum} + {1'b0, bytes};
  assign byte_count_raised = {1'b0, current.byte_count} + {1'b0, bytes};
  assign cong_sum_added = cong_sum_raised[SUM_BITS] ? '1 : cong_sum_raised[SUM_BITS-1:0];
  assign byte_count_added = byte_count_raised[SUM_BITS] ? '1 : byte_count_raised[SUM_BITS-1:0];

  // Classify the event
  // A scan step never needs a forwarded word B because the issue stage holds
  // it behind every operation of its group, so it works on the stored word
  // and its timers stay off the forwarding select.
  logic alpha_event;
  logic rate_event;

  assign alpha_event = scan && (stored.alpha_timer == '0);
  assign rate_event = scan && (stored.rate_timer == '0);
  assign fast_decrease = mark && current.quiet;
  assign timer_decrease = rate_event && stored.marked;
  assign increase = rate_event && !stored.marked;

  // Finish the EWMA on the stored word
  logic signed [ALPHA_BITS:0] correction;

  assign correction = alpha_difference >>> alpha_shift;
  assign alpha_next = alpha_event ? ALPHA_BITS'(stored_alpha + correction) : stored_alpha;

  // Build the new word B
  always_comb begin
    next = current;
    if (mark) begin
      next.cong_sum = cong_sum_added;
      next.byte_count = current.quiet ? bytes : byte_count_added;
      next.quiet = 1'b0;
      next.marked = current.quiet ? current.marked : 1'b1;
    end
    if (scan) begin
      next = stored;
      next.cong_sum = alpha_event ? '0 : stored.cong_sum;
      next.alpha_timer = alpha_event ? alpha_reload : stored.alpha_timer - 1'b1;
      next.rate_timer = rate_event ? rate_reload : stored.rate_timer - 1'b1;
      if (timer_decrease) begin
        next.byte_count = '0;
        next.marked = 1'b0;
      end
      if (increase) begin
        next.quiet = 1'b1;
      end
    end
  end

  assign word_b_next = next;

endmodule
