// Rate law, stages X1 and X2

module cce_rate_law
  import cce_pkg::*;
(
  input  logic                  clk,
  input  logic [WORD_BITS-1:0]  word_a,
  input  logic                  decrease,
  input  logic                  increase,
  input  logic                  fast_decrease,
  input  logic [QUEUE_BITS-1:0] mark_queue,
  input  logic [RATE_BITS-1:0]  rate_ai,
  input  logic [RATE_BITS-1:0]  rate_hai,
  input  logic [RATE_BITS-1:0]  rate_min,
  input  logic [RATE_BITS-1:0]  rate_max,
  input  logic [STAGE_BITS-1:0] fr_stages,
  input  logic [STAGE_BITS-1:0] ai_stages,
  output logic [WORD_BITS-1:0]  word_a_next
);

  typedef struct packed {
    logic [QUEUE_BITS-1:0] queue_id;
    logic [STAGE_BITS-1:0] stage;
    logic [ALPHA_BITS-1:0] alpha;
    logic [RATE_BITS-1:0]  target;
    logic [RATE_BITS-1:0]  rate;
  } word_a_t;

  localparam int HALF_ALPHA = ALPHA_BITS / 2;
  localparam int PARTIAL_BITS = RATE_BITS + HALF_ALPHA;

  word_a_t current;

  assign current = word_a_t'(word_a);

  // Form both halves of rate x alpha
  logic [PARTIAL_BITS-1:0] partial_low;
  logic [PARTIAL_BITS-1:0] partial_high;

  assign partial_low = current.rate * current.alpha[HALF_ALPHA-1:0];
  assign partial_high = current.rate * current.alpha[ALPHA_BITS-1:HALF_ALPHA];

  // Pick the increase step from the stage
  logic [STAGE_BITS:0]   hyper_stage;
  logic [RATE_BITS-1:0]  step;
  logic [RATE_BITS:0]    target_raised;
  logic [RATE_BITS-1:0]  target_increased;

  // Register the hyper increase threshold, which follows the configuration
  always_ff @(posedge clk) begin
    hyper_stage <= {1'b0, fr_stages} + {1'b0, ai_stages};
  end

  always_comb begin
    if ({1'b0, current.stage} >= hyper_stage) begin
      step = rate_hai;
    end else if (current.stage >= fr_stages) begin
      step = rate_ai;
    end else begin
      step = '0;
    end
  end

  assign target_raised = {1'b0, current.target} + {1'b0, step};
  assign target_increased = (target_raised > {1'b0, rate_max}) ? rate_max : target_raised[RATE_BITS-1:0];

  // Update every field but the rate
  word_a_t partial_next;

  always_comb begin
    partial_next = current;
    if (decrease) begin
      partial_next.target = current.rate;
      partial_next.stage = '0;
    end
    if (increase) begin
      partial_next.target = target_increased;
      partial_next.stage = (current.stage == '1) ? current.stage : current.stage + 1'b1;
    end
    if (fast_decrease) begin
      partial_next.queue_id = mark_queue;
    end
  end

  // Register the X1 results
  word_a_t                 held;
  logic                    held_decrease;
  logic                    held_increase;
  logic [PARTIAL_BITS-1:0] held_low;
  logic [PARTIAL_BITS-1:0] held_high;

  always_ff @(posedge clk) begin
    held <= partial_next;
    held_decrease <= decrease;
    held_increase <= increase;
    held_low <= partial_low;
    held_high <= partial_high;
  end

  // Finish the multiply inside the decrease
  // The rate is scaled by 2^11 and given 2^11 - 1 below the point, so that
  // the top bits of one sum equal rate - (rate x alpha >> 11) and the floor
  // compare shares the same adder tree instead of waiting for the product.
  localparam int SCALED_BITS = RATE_BITS + 11 + 1;

  logic [SCALED_BITS-1:0] rate_scaled;
  logic [SCALED_BITS-1:0] product_low;
  logic [SCALED_BITS-1:0] product_high;
  logic [SCALED_BITS-1:0] reduced_scaled;
  logic [SCALED_BITS-1:0] margin_scaled;
  logic [RATE_BITS-1:0]   rate_decreased;

  assign rate_scaled = {1'b0, held.rate, 11'h7FF};
  assign product_low = SCALED_BITS'(held_low);
  assign product_high = SCALED_BITS'(held_high) << HALF_ALPHA;
  assign reduced_scaled = rate_scaled - product_low - product_high;
  assign margin_scaled = rate_scaled - product_low - product_high - {1'b0, rate_min, 11'h000};
  assign rate_decreased = margin_scaled[SCALED_BITS-1] ? rate_min : RATE_BITS'(reduced_scaled >> 11);

  // Average toward the target and clamp
  logic [RATE_BITS-1:0] rate_average;
  logic                 floor_above_ceiling;
  logic [RATE_BITS-1:0] rate_increased;

  assign rate_average = RATE_BITS'(({1'b0, held.rate} + {1'b0, held.target} + 1'b1) >> 1);
  assign floor_above_ceiling = rate_min > rate_max;

  always_comb begin
    if (rate_average < rate_min) begin
      rate_increased = floor_above_ceiling ? rate_max : rate_min;
    end else if (rate_average > rate_max) begin
      rate_increased = rate_max;
    end else begin
      rate_increased = rate_average;
    end
  end

  // Assemble the new word A
  word_a_t next;

  always_comb begin
    next = held;
    if (held_decrease) begin
      next.rate = rate_decreased;
    end
    if (held_increase) begin
      next.rate = rate_increased;
    end
  end

  assign word_a_next = next;

endmodule
