// Decoder lanes gathered along the decoder band into registered panel beats.
module fbc_collector #(
  parameter int ENGINES = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // DECODERS
  input  logic [ENGINES-1:0]       dec_pix_valid,
  input  logic [ENGINES-1:0][19:0] dec_pix_data,
  input  logic [ENGINES-1:0]       dec_pix_sof,
  output logic [ENGINES-1:0]       dec_pix_ready,

  // PANEL
  output logic [20*ENGINES-1:0]    pnl_data,
  output logic                     pnl_valid,
  output logic                     pnl_sof,
  input  logic                     pnl_ready
);

  function automatic int index_bits(input int entries);
    int bits;
    bits = 1;
    while ((1 << bits) < entries) begin
      bits++;
    end
    return bits;
  endfunction

  logic [ENGINES-1:0]       head_valid;
  logic [ENGINES-1:0][19:0] head_data;
  logic [ENGINES-1:0]       head_sof;
  logic                     pop;

  // LANES
  // Lane e crosses one register per engine east of decoder e, and its ready
  // comes back the same way. Pixels are sent against credits, so the lane
  // buffer holds every pixel that a ready in flight can release, and covers
  // the round trip at one pixel a cycle. The buffer is rounded up to a power
  // of two so that its pointers wrap without a compare.
  for (genvar lane = 0; lane < ENGINES; lane++) begin : g_lane
    localparam int HOPS = ENGINES - 1 - lane;
    localparam int INDEX_BITS = index_bits(2 * HOPS + 2);
    localparam int DEPTH = 1 << INDEX_BITS;

    // READY PATH
    logic [3:0]  credits;
    logic [3:0]  credits_free;
    logic        grant;
    logic [HOPS:0] ready_stage;
    logic        slot_return;

    assign credits_free = credits + 4'(slot_return) + 4'(pop);
    assign grant = (credits_free != 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credits <= 4'(DEPTH);
        ready_stage <= '0;
      end else begin
        credits <= credits_free - 4'(grant);
        ready_stage[0] <= grant;
        for (int hop = 1; hop <= HOPS; hop++) begin
          ready_stage[hop] <= ready_stage[hop-1];
        end
      end
    end

    assign dec_pix_ready[lane] = ready_stage[HOPS];

    // FORWARD PATH
    logic [HOPS:0]  slot_stage;
    logic [HOPS:0]  valid_stage;
    logic [HOPS:0]  sof_stage;
    logic [19:0]    data_stage [HOPS + 1];

    assign slot_stage[0] = dec_pix_ready[lane];
    assign valid_stage[0] = dec_pix_valid[lane] && dec_pix_ready[lane];
    assign sof_stage[0] = dec_pix_sof[lane];
    assign data_stage[0] = dec_pix_data[lane];

    for (genvar hop = 1; hop <= HOPS; hop++) begin : g_hop
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_stage[hop] <= 1'b0;
          valid_stage[hop] <= 1'b0;
          sof_stage[hop] <= 1'b0;
          data_stage[hop] <= '0;
        end else begin
          slot_stage[hop] <= slot_stage[hop-1];
          valid_stage[hop] <= valid_stage[hop-1];
          if (valid_stage[hop-1]) begin
            sof_stage[hop] <= sof_stage[hop-1];
            data_stage[hop] <= data_stage[hop-1];
          end
        end
      end
    end

    // A ready that found no pixel comes back as a credit.
    assign slot_return = slot_stage[HOPS] && !valid_stage[HOPS];

    // LANE BUFFER
    logic        buffer_sof [DEPTH];
    logic [19:0] buffer_data [DEPTH];
    logic [INDEX_BITS-1:0] write_pointer;
    logic [INDEX_BITS-1:0] read_pointer;
    logic [3:0]  count;
    logic        push;

    assign push = valid_stage[HOPS];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          buffer_sof[entry] <= 1'b0;
          buffer_data[entry] <= '0;
        end
      end else if (push) begin
        buffer_sof[write_pointer] <= sof_stage[HOPS];
        buffer_data[write_pointer] <= data_stage[HOPS];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
        count <= count + 4'(push) - 4'(pop);
      end
    end

    assign head_valid[lane] = (count != 4'd0);
    assign head_data[lane] = buffer_data[read_pointer];
    assign head_sof[lane] = buffer_sof[read_pointer];

    // ASSERTIONS
    lane_bound: assert property (@(posedge clk) disable iff (!rst_n) push |-> count != 4'(DEPTH) || pop);
  end

  // OUTPUT STAGE
  // pnl_ready reaches only the hold enables of the pin register and its skid
  // register. The lanes see the skid register a cycle later.
  logic                  skid_valid;
  logic                  skid_sof;
  logic [20*ENGINES-1:0] skid_data;
  logic                  beat_sof;
  logic [20*ENGINES-1:0] beat_data;

  assign pop = (&head_valid) && !skid_valid;
  assign beat_sof = |head_sof;
  assign beat_data = head_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pnl_valid <= 1'b0;
      pnl_sof <= 1'b0;
      pnl_data <= '0;
      skid_valid <= 1'b0;
      skid_sof <= 1'b0;
      skid_data <= '0;
    end else if (!pnl_valid || pnl_ready) begin
      if (skid_valid) begin
        pnl_valid <= 1'b1;
        pnl_sof <= skid_sof;
        pnl_data <= skid_data;
        skid_valid <= 1'b0;
      end else begin
        pnl_valid <= pop;
        pnl_sof <= beat_sof;
        pnl_data <= beat_data;
      end
    end else if (pop) begin
      skid_valid <= 1'b1;
      skid_sof <= beat_sof;
      skid_data <= beat_data;
    end
  end

endmodule
