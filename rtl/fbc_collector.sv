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

  logic [ENGINES-1:0]       head_valid;
  logic [ENGINES-1:0][19:0] head_data;
  logic [ENGINES-1:0]       head_sof;
  logic                     pop;

  // LANES
  // Lane e crosses one register per engine east of decoder e and one more in
  // front of its buffer, and its ready comes back the same way. Pixels are
  // sent against credits, and the buffer holds every pixel that a ready in
  // flight can release, so a lane runs at one pixel a cycle.
  for (genvar lane = 0; lane < ENGINES; lane++) begin : g_lane
    localparam int HOPS = ENGINES - 1 - lane;
    localparam int STAGES = HOPS + 1;
    localparam int DEPTH = 2 * HOPS + 4;   // cycles from a credit to its return

    // READY PATH
    // A pixel taken by the output stage returns its credit a cycle later, so
    // the credit count never waits on the other lanes. At most two credits
    // come back in a cycle and one goes out, so the count steps by one.
    logic [3:0]    credits;
    logic          grant;
    logic          pop_seen;
    logic [HOPS:0] ready_stage;
    logic          slot_return;

    assign grant = (credits != 4'd0) || slot_return || pop_seen;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credits <= 4'(DEPTH);
        pop_seen <= 1'b0;
        ready_stage <= '0;
      end else begin
        if (slot_return && pop_seen) begin
          credits <= credits + 4'd1;
        end else if (!slot_return && !pop_seen && credits != 4'd0) begin
          credits <= credits - 4'd1;
        end
        pop_seen <= pop;
        ready_stage[0] <= grant;
        for (int hop = 1; hop <= HOPS; hop++) begin
          ready_stage[hop] <= ready_stage[hop-1];
        end
      end
    end

    assign dec_pix_ready[lane] = ready_stage[HOPS];

    // FORWARD PATH
    logic [STAGES:0] slot_stage;
    logic [STAGES:0] valid_stage;
    logic [STAGES:0] sof_stage;
    logic [19:0]     data_stage [STAGES + 1];

    assign slot_stage[0] = dec_pix_ready[lane];
    assign valid_stage[0] = dec_pix_valid[lane] && dec_pix_ready[lane];
    assign sof_stage[0] = dec_pix_sof[lane];
    assign data_stage[0] = dec_pix_data[lane];

    for (genvar hop = 1; hop <= STAGES; hop++) begin : g_hop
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
    assign slot_return = slot_stage[STAGES] && !valid_stage[STAGES];

    // LANE BUFFER
    // The entry to be written is chosen a stage ahead and registered as one
    // bit per entry, so the last stage drives each entry's load directly.
    logic                   push;
    logic [DEPTH-1:0]       write_slot;
    logic [DEPTH-1:0]       load_slot;
    logic [DEPTH-1:0]       read_slot;
    logic [3:0]             count;
    logic                   filled;
    logic [DEPTH-1:0]       entry_sof;
    logic [DEPTH-1:0][19:0] entry_data;

    assign push = valid_stage[STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_slot <= DEPTH'(1);
        load_slot <= '0;
      end else begin
        load_slot <= valid_stage[STAGES-1] ? write_slot : '0;
        if (valid_stage[STAGES-1]) begin
          write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_sof <= '0;
        entry_data <= '0;
      end else begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (load_slot[entry]) begin
            entry_sof[entry] <= sof_stage[STAGES];
            entry_data[entry] <= data_stage[STAGES];
          end
        end
      end
    end

    // The output stage's pop arrives late from all three lanes, so it only
    // selects between counts formed ahead of it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_slot <= DEPTH'(1);
        count <= '0;
        filled <= 1'b0;
      end else begin
        if (pop) begin
          read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
        end
        if (push && !pop) begin
          count <= count + 4'd1;
        end else if (pop && !push) begin
          count <= count - 4'd1;
        end
        filled <= push || (pop ? (count > 4'd1) : filled);
      end
    end

    // HEAD
    logic [19:0] selected_data;
    logic        selected_sof;

    always_comb begin
      selected_data = '0;
      selected_sof = 1'b0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (read_slot[entry]) begin
          selected_data = selected_data | entry_data[entry];
          selected_sof = selected_sof | entry_sof[entry];
        end
      end
    end

    assign head_data[lane] = selected_data;
    assign head_sof[lane] = selected_sof;
    assign head_valid[lane] = filled;

    // ASSERTIONS
    lane_bound: assert property (@(posedge clk) disable iff (!rst_n) push |-> count != 4'(DEPTH) || pop);
    load_matches_push: assert property (@(posedge clk) disable iff (!rst_n) push == (|load_slot));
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
