module unpacker_first_sol_check (
  input logic       clk,
  input logic       rst_n,
  input logic       residual_valid,
  input logic       residual_sol,
  input logic       residual_take,
  input logic [6:0] group_count,
  input logic       group_valid,
  input logic       group_sol,
  input logic       reading_rb_field
);

  // RESET IN THE FIRST CYCLE
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // DECODER
  // The decoder takes a residual only while one is offered.
  always_comb begin
    if (rst_n) assume (!residual_take || residual_valid);
  end

  // FIRST RESIDUAL AFTER A RESET
  logic fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (residual_valid && residual_take) begin
      fresh <= 1'b0;
    end
  end

  // Until the first take, the slicer holds group 0 and the group register at most group 1.
  always_comb begin
    if (rst_n && started && fresh) begin
      first_sol: assert (!residual_valid || residual_sol);
      groups_held: assert (group_count <= 7'd2);
      none_yet: assert (group_count != 7'd0 || (!group_valid && !residual_valid));
      first_waits: assert (group_count != 7'd0 || !reading_rb_field || group_sol);
      first_handed: assert (group_count != 7'd1 || (residual_valid != group_valid && (!group_valid || (group_sol && !reading_rb_field))));
      second_waits: assert (group_count != 7'd2 || (residual_valid && group_valid && !reading_rb_field));
    end
  end

endmodule

bind fbc_unpacker unpacker_first_sol_check u_first_sol_check (.*, .reading_rb_field(state == READ_RB_FIELD));
