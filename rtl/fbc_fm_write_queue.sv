// Queue of one encoder's records as 128-bit frame-memory words with their addresses.
module fbc_fm_write_queue
  import fbc_pkg::*;
#(
  parameter int SEGMENT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // ENCODER WORDS
  input  logic         word_valid,
  input  logic [31:0]  word_data,
  input  logic         word_last,
  input  logic         word_sof,
  input  logic [17:0]  frame_base,
  output logic         room,

  // QUEUE HEAD
  output logic         request,
  input  logic         grant,
  output logic [127:0] head_data,
  output logic [17:0]  head_address,
  output logic         head_record_end,
  output logic         head_first_line
);

  // Nine entries keep room while one full entry waits for the write channel
  // at 25 bits a cycle; eight would drop room at every entry.
  localparam int DEPTH = 9;
  localparam logic [17:0] SEGMENT_OFFSET = 18'(SEGMENT * RECORD_BEATS);
  localparam logic [17:0] NEXT_LINE_STEP = 18'(LINE_BEATS - RECORD_BEATS + 1);
  localparam logic [4:0]  LAST_INDEX = 5'(RECORD_BEATS - 1);

  // Room is given while the words already here leave space for the drain
  // words, three more (one on the link, one while room is registered, one
  // at the edge of the last pixel) and the three lanes that a record end
  // can leave empty.
  localparam logic [5:0] ROOM_LIMIT = 6'(4 * DEPTH - ENC_DRAIN_WORDS - 6);

  // INPUT REGISTER
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_last;
  logic        in_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_sof <= 1'b0;
    end else begin
      in_valid <= word_valid;
      in_last <= word_last;
      in_sof <= word_sof;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= word_data;
  end

  // FRAME BASE
  logic [17:0] base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else if (word_valid && word_sof) begin
      base <= frame_base + SEGMENT_OFFSET;
    end
  end

  // ENTRY STORAGE
  // Words are written in place, lane by lane, so the entry at the tail is
  // also the assembly register. Each 32-bit lane of an entry is clocked
  // through its own gate, opened in the cycle that writes it, because the
  // kit's flops have no enable and a hold multiplexer on every bit would
  // nearly double the merge.
  logic [3:0][31:0] lanes [DEPTH];
  logic [1:0]       entry_top_lane [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_sof;
  logic [3:0]       write_entry;
  logic [1:0]       write_lane;
  logic [3:0]       read_entry;
  logic [3:0]       complete;  // entries fully written and not yet sent
  logic             entry_done;
  logic             pop;

  function automatic logic [3:0] advance(input logic [3:0] entry);
    return (entry == 4'(DEPTH - 1)) ? 4'd0 : entry + 4'd1;
  endfunction

  assign entry_done = in_valid && (in_last || write_lane == 2'd3);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic        lane_clk;
      logic [31:0] word;

      fbc_clock_gate u_gate (
        .clk(clk),
        .enable(in_valid && write_entry == 4'(entry) && write_lane == 2'(lane)),
        .test_enable(test_enable),
        .gated_clk(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        word <= in_data;
      end

      assign lanes[entry][lane] = word;

      // The record's frame flag comes with its first word.
      if (lane == 0) begin : g_first
        logic sof;

        always_ff @(posedge lane_clk) begin
          sof <= in_sof;
        end

        assign entry_sof[entry] = sof;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_done) begin
      entry_last[write_entry] <= in_last;
      entry_top_lane[write_entry] <= write_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry <= '0;
      write_lane <= '0;
    end else if (entry_done) begin
      write_entry <= advance(write_entry);
      write_lane <= '0;
    end else if (in_valid) begin
      write_lane <= write_lane + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry <= '0;
    end else if (pop) begin
      read_entry <= advance(read_entry);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      complete <= complete + 4'(entry_done) - 4'(pop);
    end
  end

  // ROOM
  logic [5:0] used_words;

  assign used_words = {complete, 2'b00} + 6'(write_lane) + 6'(in_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (used_words <= ROOM_LIMIT);
    end
  end

  // RECORD POSITION
  logic [4:0]  word_index;  // 128-bit word within the record
  logic [17:0] next_address;
  logic        padding;     // the record's data has gone and zero words follow
  logic        record_first;
  logic        head_sof;
  logic        head_last;
  logic [1:0]  head_top_lane;

  logic [3:0][31:0] head_lanes;
  logic             head_entry_sof;

  // HEAD ENTRY
  always_comb begin
    head_lanes = '0;
    head_entry_sof = 1'b0;
    head_last = 1'b0;
    head_top_lane = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_entry == 4'(entry)) begin
        head_lanes = lanes[entry];
        head_entry_sof = entry_sof[entry];
        head_last = entry_last[entry];
        head_top_lane = entry_top_lane[entry];
      end
    end
  end

  assign head_sof = !padding && head_entry_sof;
  assign head_record_end = (word_index == LAST_INDEX);
  assign head_address = head_sof ? base : next_address;
  assign head_first_line = (word_index == 5'd0) ? head_sof : record_first;
  assign request = padding || complete != 4'd0;
  assign pop = grant && !padding;

  // Both sums are formed ahead of the head entry's frame flag, which comes
  // late through the entry select.
  logic [17:0] address_step;
  logic [17:0] base_step;
  logic [17:0] next_step;

  assign address_step = head_record_end ? NEXT_LINE_STEP : 18'd1;
  assign base_step = base + address_step;
  assign next_step = next_address + address_step;

  // Lanes above the record's last word hold older data and are sent as zero.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_data[lane*32 +: 32] = '0;
      if (!padding && lane <= int'(head_top_lane)) begin
        head_data[lane*32 +: 32] = head_lanes[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      next_address <= '0;
      record_first <= 1'b0;
    end else if (grant) begin
      word_index <= head_record_end ? 5'd0 : word_index + 5'd1;
      next_address <= head_sof ? base_step : next_step;
      record_first <= head_first_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      padding <= 1'b0;
    end else if (grant && head_record_end) begin
      padding <= 1'b0;
    end else if (pop && head_last) begin
      padding <= 1'b1;
    end
  end

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && write_lane == 2'd0 |-> complete < 4'(DEPTH));
  grant_on_request: assert property (@(posedge clk) disable iff (!rst_n) grant |-> request);
  record_fits: assert property (@(posedge clk) disable iff (!rst_n)
    pop && head_record_end |-> head_last);
  frame_on_record_start: assert property (@(posedge clk) disable iff (!rst_n)
    pop && head_sof |-> word_index == 5'd0);

endmodule
