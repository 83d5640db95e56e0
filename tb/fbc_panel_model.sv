module fbc_panel_model
  import fbc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [59:0] pnl_data,
  input  logic        pnl_valid,
  input  logic        pnl_sof,
  output logic        pnl_ready,
  output logic        progress
);

  // SETTINGS
  rate_t rate = RATE_FULL;
  int ready_percent = 100;
  int slow_divider = 3;
  bit hold = 0;
  int hold_at_beat = -1;                   // stop taking beats once the frame reaches this beat

  // FRAME BEING SHOWN
  bit in_frame = 0;
  frame_t frame;
  bit frame_known = 0;
  int beat = 0;
  int frames_done = 0;
  int frames_since_reset = 0;
  int shown [$];                           // serials of the frames shown whole, in order

  // HANDSHAKE
  bit held = 0;
  logic [59:0] held_data;
  bit held_sof = 0;

  // LINE TIMING
  longint cycle = 0;
  longint line_begin = 0;
  bit waiting_first = 1;                   // the schedule starts at the first beat offered
  int line_beats = 0;
  int lines_done = 0;

  initial begin
    pnl_ready = 0;
    progress = 0;
    held_data = '0;
    frame = '{default: 0};
  end

  function automatic void restart_pacing();
    waiting_first = 1;
    line_beats = 0;
  endfunction

  function automatic void check_beat(logic [59:0] data);
    logic [59:0] expected;
    string differing;
    if (!frame_known || beat >= CASE_BEATS) return;
    expected = case_out[frame.case_id][beat];
    if (data === expected) return;
    differing = "";
    for (int s = 0; s < 3; s++)
      if (data[20*s +: 20] !== expected[20*s +: 20])
        differing = {differing, $sformatf(" segment %0d G %0d/%0d RB %0d/%0d", s, data[20*s +: 10], expected[20*s +: 10],
                                           data[20*s+10 +: 10], expected[20*s+10 +: 10])};
    fail("panel", $sformatf("%s line %0d pixel %0d, got/expected:%s", frame_name(frame), beat / LINE_PIXELS,
                            beat % LINE_PIXELS, differing));
  endfunction

  function automatic void take_beat(logic [59:0] data, bit sof);
    if (sof) begin
      if (in_frame)
        fail("panel", $sformatf("sof at beat %0d of %s", beat, frame_name(frame)));
      in_frame = 1;
      beat = 0;
      if (showing.size() == 0) begin
        fail("panel", "frame starts with no decoder frame read from frame memory");
        frame_known = 0;
        frame = '{serial: -1, case_id: 0, lines: CASE_LINES, base: 0};
      end else begin
        frame = showing.pop_front();
        frame_known = 1;
      end
    end else if (!in_frame) begin
      fail("panel", "beat without sof outside a frame");
      return;
    end
    check_beat(data);
    beat++;
    if (beat == frame.lines * LINE_PIXELS) begin
      in_frame = 0;
      trace($sformatf("panel has shown %s", frame_name(frame)));
      frames_done++;
      frames_since_reset++;
      shown.push_back(frame.serial);
    end
  endfunction

  function automatic bit pace_allows();
    case (rate)
      RATE_FULL:   return 1;
      RATE_RANDOM: return $urandom_range(99) < ready_percent;
      RATE_SLOW:   return cycle % slow_divider == 0;
      default:     return !waiting_first && cycle >= line_begin;
    endcase
  endfunction

  always @(posedge clk) begin
    bit transfer;
    bit ready_next;

    cycle++;
    transfer = pnl_valid && pnl_ready && rst_n;

    if (!rst_n) begin
      in_frame = 0;
      held = 0;
      frames_since_reset = 0;
      line_beats = 0;
      waiting_first = 1;
    end else if (held && (!pnl_valid || pnl_data != held_data || pnl_sof != held_sof)) begin
      fail("panel", "beat changed or withdrawn before it was taken");
    end

    if (waiting_first && pnl_valid && rst_n) begin
      waiting_first = 0;
      line_begin = cycle;
    end

    if (transfer) begin
      take_beat(pnl_data, pnl_sof);
      line_beats++;
      if (line_beats == LINE_PIXELS) begin
        line_time("panel", lines_done, int'(cycle - line_begin));
        lines_done++;
        line_beats = 0;
        line_begin = (rate == RATE_PACED && line_begin + LINE_PERIOD > cycle) ? line_begin + LINE_PERIOD : cycle;
      end
    end

    held = pnl_valid && !pnl_ready && rst_n;
    held_data = pnl_data;
    held_sof = pnl_sof;

    ready_next = !hold && pace_allows();
    if (hold_at_beat >= 0 && in_frame && beat >= hold_at_beat) ready_next = 0;
    pnl_ready <= ready_next;
    progress <= transfer;
  end

endmodule
