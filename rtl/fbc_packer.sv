// Group codes packed least significant bit first into the 32-bit words of a record.
module fbc_packer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        group_valid,        // group fields hold for at least four cycles
  input  logic [6:0]  group_index,
  input  logic        group_frame_start,
  input  logic [3:0]  group_step,
  input  logic [3:0]  group_width_g,
  input  logic [3:0]  group_width_rb,
  input  logic [43:0] group_values_g,
  input  logic [43:0] group_values_rb,

  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic        word_sof
);

  import fbc_pkg::*;

  localparam int HELD_BITS = 66;        // most bits held, reached when a 34-bit chunk meets 32 waiting bits

  // CHUNK SEQUENCE
  // A group leaves in four chunks on consecutive cycles: the header with the first two G values,
  // the other two G values, then the R/B values in two pairs.
  logic [1:0] chunk_phase;
  logic       chunk_pending;
  logic [1:0] phase;
  logic       chunk_present;

  assign phase = group_valid ? 2'd0 : chunk_phase;
  assign chunk_present = group_valid || chunk_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_phase <= 2'd0;
      chunk_pending <= 1'b0;
    end else if (chunk_present) begin
      chunk_phase <= phase + 2'd1;
      chunk_pending <= phase != 2'd3;
    end
  end

  // CHUNK FORMING
  logic [10:0] value_first;
  logic [10:0] value_second;
  logic [3:0]  width;
  logic [10:0] field_mask;
  logic [21:0] pair;
  logic [33:0] chunk;
  logic [5:0]  chunk_length;

  always_comb begin
    case (phase)
      2'd0: begin
        value_first = group_values_g[10:0];
        value_second = group_values_g[21:11];
        width = group_width_g;
      end
      2'd1: begin
        value_first = group_values_g[32:22];
        value_second = group_values_g[43:33];
        width = group_width_g;
      end
      2'd2: begin
        value_first = group_values_rb[10:0];
        value_second = group_values_rb[21:11];
        width = group_width_rb;
      end
      default: begin
        value_first = group_values_rb[32:22];
        value_second = group_values_rb[43:33];
        width = group_width_rb;
      end
    endcase
  end

  assign field_mask = ~(11'h7ff << width);
  assign pair = {11'd0, value_first & field_mask} | ({11'd0, value_second & field_mask} << width);
  assign chunk = (phase == 2'd0) ? {pair, group_width_rb, group_width_g, group_step} : {12'd0, pair};
  assign chunk_length = ((phase == 2'd0) ? 6'd12 : 6'd0) + {1'b0, width, 1'b0};

  logic        chunk_valid;
  logic [33:0] chunk_data;
  logic [5:0]  chunk_bits;
  logic        chunk_first;
  logic        chunk_last;
  logic        chunk_frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      chunk_first <= 1'b0;
      chunk_last <= 1'b0;
    end else begin
      chunk_valid <= chunk_present;
      chunk_first <= chunk_present && phase == 2'd0 && group_index == 7'd0;
      chunk_last <= chunk_present && phase == 2'd3 && group_index == 7'(GROUPS - 1);
    end
  end

  always_ff @(posedge clk) begin
    chunk_data <= chunk;
    chunk_bits <= chunk_length;
    chunk_frame_start <= group_frame_start;
  end

  // BIT ACCUMULATOR
  // A word leaves once more than 32 bits wait, or while the tail of a finished record is held. The
  // first chunk of a record starts on a word boundary, above the previous record's last partial word.
  logic [HELD_BITS-1:0] held;
  logic [6:0]           held_count;
  logic                 record_ended;   // the low bits held are the tail of a finished record
  logic [6:0]           tail_count;
  logic                 emit;
  logic [6:0]           count_after_emit;
  logic [HELD_BITS-1:0] held_after_emit;
  logic [6:0]           place;
  logic [6:0]           count_next;

  assign emit = held_count > 7'd32 || record_ended;
  assign count_after_emit = !emit ? held_count : (held_count > 7'd32) ? held_count - 7'd32 : 7'd0;
  assign held_after_emit = emit ? {32'd0, held[HELD_BITS-1:32]} : held;
  assign place = (chunk_first && count_after_emit != 7'd0) ? 7'd32 : count_after_emit;
  assign count_next = chunk_valid ? place + {1'b0, chunk_bits} : count_after_emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      held_count <= 7'd0;
      record_ended <= 1'b0;
      tail_count <= 7'd0;
    end else begin
      held_count <= count_next;
      if (chunk_valid) begin
        held <= held_after_emit | ({{(HELD_BITS-34){1'b0}}, chunk_data} << place);
      end else begin
        held <= held_after_emit;
      end
      if (chunk_valid && chunk_last) begin
        record_ended <= 1'b1;
        tail_count <= count_next;
      end else if (record_ended && tail_count <= 7'd32) begin
        record_ended <= 1'b0;
      end else if (record_ended) begin
        tail_count <= tail_count - 7'd32;
      end
    end
  end

  // RECORD START
  logic record_fresh;
  logic record_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_fresh <= 1'b0;
      record_sof <= 1'b0;
    end else if (chunk_valid && chunk_first) begin
      record_fresh <= 1'b1;
      record_sof <= chunk_frame_start;
    end else if (emit && !record_ended) begin
      record_fresh <= 1'b0;
    end
  end

  // WORD OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word_sof <= 1'b0;
    end else begin
      word_valid <= emit;
      word_last <= record_ended && tail_count <= 7'd32;
      word_sof <= emit && !record_ended && record_fresh && record_sof;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      word_data <= held[31:0];
    end
  end

  // INVARIANTS
  held_bits_fit: assert property (@(posedge clk) disable iff (!rst_n) count_next <= 7'(HELD_BITS));
  record_starts_alone: assert property (@(posedge clk) disable iff (!rst_n) chunk_valid && chunk_first |-> count_after_emit <= 7'd32 && (count_after_emit == 7'd0 || record_ended));

endmodule
