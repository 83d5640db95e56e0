// Line completion from the record ends of every segment.
module fbc_line_tracker #(
  parameter int ENGINES = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       record_done,     // last word of a record, one a cycle at most
  input  logic [1:0] record_segment,
  input  logic       record_first,    // the record is line 0 of its frame
  output logic       line_done,
  output logic       line_done_first
);

  logic [1:0] pending [ENGINES];  // records finished and not yet in a finished line
  logic [2:0] first_flags;        // segment 0's pending records, oldest in bit 0
  logic [2:0] first_flags_next;
  logic [1:0] first_position;
  logic       finish;

  // A line is finished once every segment has a pending record.
  always_comb begin
    finish = 1'b1;
    for (int segment = 0; segment < ENGINES; segment++) begin
      if (pending[segment] == 2'd0) begin
        finish = 1'b0;
      end
    end
  end

  // PENDING RECORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int segment = 0; segment < ENGINES; segment++) begin
        pending[segment] <= '0;
      end
    end else begin
      for (int segment = 0; segment < ENGINES; segment++) begin
        pending[segment] <= pending[segment] + 2'(record_done && record_segment == 2'(segment)) - 2'(finish);
      end
    end
  end

  // FIRST-LINE FLAGS
  always_comb begin
    first_flags_next = first_flags;
    if (finish) begin
      first_flags_next = {1'b0, first_flags[2:1]};
    end
    first_position = pending[0] - 2'(finish);
    if (record_done && record_segment == 2'd0) begin
      first_flags_next[first_position] = record_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_flags <= '0;
    end else begin
      first_flags <= first_flags_next;
    end
  end

  // PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_done <= 1'b0;
      line_done_first <= 1'b0;
    end else begin
      line_done <= finish;
      line_done_first <= finish && first_flags[0];
    end
  end

  // ASSERTIONS
  for (genvar segment = 0; segment < ENGINES; segment++) begin : g_check
    pending_bound: assert property (@(posedge clk) disable iff (!rst_n)
      record_done && record_segment == 2'(segment) |-> pending[segment] != 2'd3 || finish);
  end

endmodule
