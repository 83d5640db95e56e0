// Five clock-gated 128-bit slots of one decoder, delivered as 32-bit words.
module fbc_fm_read_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // READS
  input  logic         reserve,      // a read for this decoder was queued
  output logic         credit,       // a slot is free for another read
  input  logic         load,         // a returned word for this decoder
  input  logic [127:0] load_data,
  input  logic         load_sol,
  input  logic         load_sof,

  // DECODER
  output logic         word_valid,
  output logic [31:0]  word_data,
  output logic         word_sol,
  output logic         word_sof,
  input  logic         word_ready
);

  // A slot is reloaded about 20 cycles after its release at the 16-cycle
  // read latency. Four slots fed only about 23 bits a cycle, and a dense
  // burst takes 25.
  localparam int SLOTS = 5;
  localparam logic [2:0] LAST_SLOT = 3'(SLOTS - 1);

  logic [2:0] reserved;  // slots read or being read, not yet delivered
  logic [2:0] filled;    // slots loaded, not yet delivered
  logic [2:0] write_slot;
  logic [2:0] read_slot;
  logic [1:0] read_lane;

  assign credit = (reserved != 3'(SLOTS));

  // SLOTS
  logic [SLOTS-1:0]        slot_clk;
  logic [SLOTS-1:0][127:0] slot_data;
  logic [SLOTS-1:0]        slot_sol;
  logic [SLOTS-1:0]        slot_sof;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [127:0] data;
    logic         sol;
    logic         sof;

    fbc_clock_gate u_gate (
      .clk(clk),
      .enable(load && write_slot == 3'(slot)),
      .test_enable(test_enable),
      .gated_clk(slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      data <= load_data;
      sol <= load_sol;
      sof <= load_sof;
    end

    assign slot_data[slot] = data;
    assign slot_sol[slot] = sol;
    assign slot_sof[slot] = sof;
  end

  // DELIVERY
  // With every slot empty, a returned word goes to the decoder in the same
  // cycle as it is loaded, which saves a cycle of the slot's round trip.
  logic        stored;
  logic        advance;
  logic        release_slot;
  logic [31:0] next_data;
  logic        next_sol;
  logic        next_sof;

  assign stored = (filled != 3'd0);
  assign advance = (stored || load) && (word_ready || !word_valid);
  assign release_slot = advance && read_lane == 2'd3;

  // Each slot compares the pointer itself, so a pointer beyond the last slot
  // reads 0 in the RTL and the netlist alike.
  always_comb begin
    next_data = '0;
    next_sol = 1'b0;
    next_sof = 1'b0;
    if (stored) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (read_slot == 3'(slot)) begin
          next_data = slot_data[slot][read_lane*32 +: 32];
          next_sol = slot_sol[slot] && read_lane == 2'd0;
          next_sof = slot_sof[slot] && read_lane == 2'd0;
        end
      end
    end else begin
      next_data = load_data[31:0];
      next_sol = load_sol;
      next_sof = load_sof;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_sol <= 1'b0;
      word_sof <= 1'b0;
    end else if (advance) begin
      word_data <= next_data;
      word_sol <= next_sol;
      word_sof <= next_sof;
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (load) begin
      write_slot <= (write_slot == LAST_SLOT) ? 3'd0 : write_slot + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lane <= '0;
    end else if (advance) begin
      read_lane <= read_lane + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else if (release_slot) begin
      read_slot <= (read_slot == LAST_SLOT) ? 3'd0 : read_slot + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= filled + 3'(load) - 3'(release_slot);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(reserve) - 3'(release_slot);
    end
  end

  // ASSERTIONS
  credit_kept: assert property (@(posedge clk) disable iff (!rst_n) reserve |-> credit);
  load_reserved: assert property (@(posedge clk) disable iff (!rst_n) load |-> reserved > filled);
  slots_in_range: assert property (@(posedge clk) disable iff (!rst_n) write_slot <= LAST_SLOT && read_slot <= LAST_SLOT);

endmodule
