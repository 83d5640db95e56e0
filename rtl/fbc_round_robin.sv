// Round-robin choice of one requester per cycle.
module fbc_round_robin #(
  parameter int REQUESTERS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  enable,
  output logic [REQUESTERS-1:0] grant
);

  logic [1:0] first;  // requester with the highest priority
  logic [3:0] request_padded;

  assign request_padded = 4'(request);

  function automatic logic [1:0] rotate(input logic [1:0] start, input int step);
    int index;
    index = int'(start) + step;
    if (index >= REQUESTERS) begin
      index = index - REQUESTERS;
    end
    return 2'(index);
  endfunction

  // GRANT
  always_comb begin
    grant = '0;
    for (int step = REQUESTERS - 1; step >= 0; step--) begin
      if (enable && request_padded[rotate(first, step)]) begin
        grant = '0;
        grant[rotate(first, step)] = 1'b1;
      end
    end
  end

  // PRIORITY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
    end else begin
      for (int index = 0; index < REQUESTERS; index++) begin
        if (grant[index]) begin
          first <= rotate(2'(index), 1);
        end
      end
    end
  end

  // ASSERTIONS
  one_grant: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));

endmodule
