// Quantizer step of each group from the bits already spent in the record.
module fbc_rate_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       size_valid,
  input  logic [6:0] size_group,
  input  logic [6:0] size,

  input  logic       step_take,
  output logic       step_ready,
  output logic [3:0] step_next
);

  import fbc_pkg::*;

  localparam int SMALLEST_GROUP = 36;   // size of any group at step 9
  localparam int FIRST_DECIDED = 3;     // groups 0 to 2 always take step 0
  localparam int STEP_QUEUE = 3;

  function automatic logic [6:0] worst_size(input logic [3:0] step);
    worst_size = (step == 4'd0) ? 7'd100 : 7'd108 - {step, 3'b000};
  endfunction

  // RECORD TOTAL
  // The decision for group j starts when group j-3's size arrives, so the total then covers groups 0 to j-3.
  logic [11:0] record_total;
  logic [11:0] total_after;
  logic        decide_total;
  logic [6:0]  decide_group;

  assign total_after = ((size_group == 7'd0) ? 12'd0 : record_total) + {5'd0, size};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_total <= 12'd0;
      decide_total <= 1'b0;
      decide_group <= 7'd0;
    end else begin
      decide_total <= size_valid && size_group <= 7'(GROUPS - 1 - FIRST_DECIDED);
      if (size_valid) begin
        record_total <= total_after;
        decide_group <= size_group + 7'(FIRST_DECIDED);
      end
    end
  end

  // BUDGET
  // Room left for group j: RECORD_BITS - 36 (89 - j) - T - W(k[j-1]) - W(k[j-2]), signed.
  logic [3:0]  last_step;
  logic [3:0]  earlier_step;
  logic [3:0]  step_before;
  logic [3:0]  step_two_before;
  logic [11:0] budget_limit;
  logic [12:0] budget;
  logic        decide_budget;
  logic [12:0] budget_held;

  assign step_before = (decide_group > 7'(FIRST_DECIDED)) ? last_step : 4'd0;
  assign step_two_before = (decide_group > 7'(FIRST_DECIDED + 1)) ? earlier_step : 4'd0;
  assign budget_limit = 12'(RECORD_BITS - SMALLEST_GROUP * (GROUPS - 1)) + 12'(decide_group * SMALLEST_GROUP);
  assign budget = {1'b0, budget_limit} - {1'b0, record_total} - {6'd0, worst_size(step_before)} - {6'd0, worst_size(step_two_before)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_budget <= 1'b0;
      budget_held <= 13'd0;
    end else begin
      decide_budget <= decide_total;
      if (decide_total) begin
        budget_held <= budget;
      end
    end
  end

  // STEP CHOICE
  // The smallest step whose worst case fits. Step 9 always fits by induction, so it is the fallback.
  logic [3:0] chosen_step;

  always_comb begin
    chosen_step = 4'd9;
    for (int k = 8; k >= 0; k--) begin
      if (!budget_held[12] && budget_held[11:0] >= {5'd0, worst_size(4'(k))}) begin
        chosen_step = 4'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_step <= 4'd0;
      earlier_step <= 4'd0;
    end else if (decide_budget) begin
      last_step <= chosen_step;
      earlier_step <= last_step;
    end
  end

  // STEP QUEUE
  // Up to three decided steps wait when pixels arrive with gaps, because a decision needs only
  // earlier groups and may run ahead of the group it is for.
  logic [3:0] queued_step [STEP_QUEUE];
  logic [1:0] queued_count;
  logic       step_pop;

  assign step_pop = step_take && step_ready;
  assign step_ready = queued_count != 2'd0;
  assign step_next = queued_step[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_count <= 2'd0;
    end else begin
      queued_count <= queued_count + 2'(decide_budget) - 2'(step_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STEP_QUEUE; i++) begin
      if (decide_budget && 2'(i) == queued_count - 2'(step_pop)) begin
        queued_step[i] <= chosen_step;
      end else if (step_pop && i < STEP_QUEUE - 1) begin
        queued_step[i] <= queued_step[i+1];
      end
    end
  end

  // INVARIANTS
  record_within_budget: assert property (@(posedge clk) disable iff (!rst_n) size_valid |-> total_after <= 12'(RECORD_BITS));
  step_before_group: assert property (@(posedge clk) disable iff (!rst_n) step_take |-> step_ready);
  step_queue_room: assert property (@(posedge clk) disable iff (!rst_n) decide_budget && !step_pop |-> queued_count < 2'(STEP_QUEUE));

endmodule
