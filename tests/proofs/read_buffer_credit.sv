module read_buffer_credit_check #(
  parameter int SLOTS = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       reserve,
  input logic       credit,
  input logic       load,
  input logic [2:0] reserved,
  input logic [2:0] filled,
  input logic [1:0] read_lane
);

  // RESET IN THE FIRST CYCLE
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // SPLIT
  // A grant needs the decoder's credit, and a load the next tag of a read
  // in flight for that decoder.
  always_comb begin
    if (rst_n) assume (!reserve || credit);
    if (rst_n) assume (!load || reserved > filled);
  end

  // SLOT COUNT
  always_comb begin
    if (rst_n && started) begin
      reserved_bound: assert (reserved <= 3'(SLOTS));
      credit_as_written: assert (credit == (reserved != 3'(SLOTS)));
      filled_reserved: assert (filled <= reserved);
      lane_filled: assert (read_lane == 2'd0 || filled != 3'd0);
    end
  end

endmodule

bind fbc_fm_read_buffer read_buffer_credit_check #(.SLOTS(SLOTS)) u_credit_check (.*);
