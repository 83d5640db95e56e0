// Walks the group headers of each record as its words arrive and drops the words past its coded part.
module fbc_record_scanner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_word,
  input  logic        in_sol,
  output logic        in_take,

  output logic        out_push,         // word holds bits of the coded part
  input  logic        out_space,

  output logic        busy
);

  import fbc_pkg::*;

  // Drop rather than store: the decoder then finishes a short record's words while its pixels
  // still run, instead of waiting for up to 82 words of padding at the end of the line.

  // STATE
  // Positions count nibbles of the span below, which holds the word in above the top three nibbles
  // of the word before. Group lengths are whole nibbles, so headers always start on one.
  logic [5:0]  start;                   // next header, or the end once found
  logic [9:0]  room;                    // nibbles left before the record limit at the next header
  logic [6:0]  groups;
  logic        found;                   // end of the coded part known
  logic [6:0]  words;                   // words of the record passed on
  logic [11:0] previous_tail;

  // HEADER
  logic [43:0] span;
  logic [11:0] header;
  logic [4:0]  widths;                  // G and R/B widths together, in nibbles a pixel
  logic        walk;
  logic        fits;
  logic        last_group;

  assign span = {in_word, previous_tail};
  assign header = 12'(span >> {start[3:0], 2'b00});
  assign widths = 5'(header[7:4]) + 5'(header[11:8]);
  assign walk = in_valid && !found && start <= 6'd8;
  assign fits = room >= 10'd3 && (room >= 10'd33 || widths <= 5'(room - 10'd3));
  assign last_group = groups == 7'(GROUPS - 1);

  // STEP
  // A word moves on in the cycle after its last header of the coded part, so that the move is
  // decided from registers alone. It is stored if a bit of the coded part lies in it, and dropped
  // otherwise. A cut group keeps its header, which the unpacker reads to find the cut, and a limit
  // too close for a header keeps nothing more.
  logic [5:0] start_after;
  logic       found_after;
  logic       pass_ready;
  logic       needed;
  logic       pass;

  always_comb begin
    start_after = start;
    if (walk && fits) begin
      start_after = start + 6'd3 + 6'(widths);
    end else if (walk && room >= 10'd3) begin
      start_after = start + 6'd3;
    end
  end

  assign found_after = found || (walk && (!fits || last_group));
  assign pass_ready = found || start > 6'd8;
  assign needed = !(found && start <= 6'd3);
  assign pass = in_valid && pass_ready && (out_space || !needed);
  assign out_push = pass && needed;
  assign in_take = pass;

  // The coded part ends before bit 3,612, so the last word of a record always passes and is dropped.
  logic record_end;

  assign record_end = in_valid && words == 7'(RECORD_WORDS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 6'd3;
      room <= 10'(RECORD_BITS / 4);
      groups <= 7'd0;
      found <= 1'b0;
      words <= 7'd0;
      previous_tail <= 12'd0;
    end else if (record_end) begin
      start <= 6'd3;
      room <= 10'(RECORD_BITS / 4);
      groups <= 7'd0;
      found <= 1'b0;
      words <= 7'd0;
    end else begin
      if (pass) begin
        start <= (start > 6'd8) ? start - 6'd8 : 6'd0;
      end else begin
        start <= start_after;
      end
      found <= found_after;
      if (walk && fits) begin
        room <= room - 10'd3 - 10'(widths);
        groups <= groups + 7'd1;
      end
      if (pass) begin
        words <= words + 7'd1;
        previous_tail <= in_word[31:20];
      end
    end
  end

  // ACTIVITY
  assign busy = words != 7'd0;

  // ASSERTIONS
  record_first_word: assert property (@(posedge clk) disable iff (!rst_n)
    in_take |-> in_sol == (words == 7'd0));
  header_reach: assert property (@(posedge clk) disable iff (!rst_n)
    !found |-> start >= 6'd1);
  record_words: assert property (@(posedge clk) disable iff (!rst_n)
    words < 7'(RECORD_WORDS));
  record_last_word: assert property (@(posedge clk) disable iff (!rst_n)
    record_end |-> pass && !needed);

endmodule
