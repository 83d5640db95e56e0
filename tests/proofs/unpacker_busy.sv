module unpacker_busy_check (
  input logic       clk,
  input logic       rst_n,
  input logic       busy,
  input logic       record_open,
  input logic [6:0] group_count,
  input logic       reading_header,
  input logic [4:0] level,
  input logic [9:0] room
);

  import fbc_pkg::*;

  // RESET IN THE FIRST CYCLE
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // RECORD STATE
  // Before the first word of a record is taken, the reader holds its reset state.
  always_comb begin
    if (rst_n && started) begin
      closed_idle: assert (record_open || (reading_header && level == 5'd0 && room == 10'(RECORD_BITS / 4)));
      groups_open: assert (group_count == 7'd0 || record_open);
      groups_busy: assert (group_count == 7'd0 || busy);
    end
  end

endmodule

bind fbc_unpacker unpacker_busy_check u_busy_check (.*, .reading_header(state == READ_HEADER));
