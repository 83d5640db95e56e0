module fbc_renderer_model
  import fbc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic [59:0] rnd_data,
  output logic        rnd_valid,
  output logic        rnd_sof,
  input  logic        rnd_ready,
  output int          frame_case,          // case of the beat on offer
  output logic        progress
);

  typedef struct {
    int case_id;
    int beats;
    bit first_sof;                         // the first beat carries sof
    int extra_sof;                         // beat that carries a second sof, or -1
  } request_t;

  // SETTINGS
  rate_t rate = RATE_FULL;
  int valid_percent = 100;
  int slow_divider = 3;
  bit hold = 0;
  int hold_at_beat = -1;                   // offer no beat of the frame from this one on
  bit stop_on_reset = 1;                   // give up the frame at a codec reset

  // FRAMES
  request_t requests [$];
  request_t current;
  bit active = 0;
  int beat = 0;

  // LINE TIMING
  longint cycle = 0;
  longint line_begin = 0;
  int lines_done = 0;

  initial begin
    rnd_data = '0;
    rnd_valid = 0;
    rnd_sof = 0;
    frame_case = 0;
    progress = 0;
    current = '{case_id: 0, beats: LINE_PIXELS, first_sof: 1, extra_sof: -1};
  end

  function automatic void send(int case_id, int lines, int extra_sof = -1);
    requests.push_back('{case_id: case_id, beats: lines * LINE_PIXELS, first_sof: 1, extra_sof: extra_sof});
  endfunction

  // Beats of a frame without its sof, as from a renderer cut off in mid-frame.
  function automatic void send_loose(int case_id, int beats);
    requests.push_back('{case_id: case_id, beats: beats, first_sof: 0, extra_sof: -1});
  endfunction

  function automatic bit idle();
    return !active && requests.size() == 0;
  endfunction

  function automatic bit pace_allows();
    case (rate)
      RATE_FULL:   return 1;
      RATE_RANDOM: return $urandom_range(99) < valid_percent;
      RATE_SLOW:   return cycle % slow_divider == 0;
      default:     return cycle >= line_begin;
    endcase
  endfunction

  always @(posedge clk) begin
    bit transfer;
    bit offer;

    cycle++;
    transfer = rnd_valid && rnd_ready && rst_n;

    // A frame is given up only once the codec has taken part of it.
    if (!rst_n && stop_on_reset && active && beat > 0) begin
      active = 0;
    end

    if (transfer) begin
      beat++;
      if (beat % LINE_PIXELS == 0) begin
        line_time("renderer", lines_done, int'(cycle - line_begin));
        lines_done++;
        line_begin = (rate == RATE_PACED && line_begin + LINE_PERIOD > cycle) ? line_begin + LINE_PERIOD : cycle;
      end
      if (beat == current.beats) begin
        active = 0;
      end
    end

    if (!active && requests.size() > 0 && !hold) begin
      current = requests.pop_front();
      active = 1;
      beat = 0;
      if (line_begin < cycle) line_begin = cycle;
    end

    // An offered beat stays on offer until it is taken.
    if (rnd_valid && !transfer && (active || !stop_on_reset))
      offer = 1;
    else
      offer = active && !hold && (hold_at_beat < 0 || beat < hold_at_beat) && pace_allows();

    rnd_valid <= offer;
    rnd_data <= frame_beat(current.case_id, beat / LINE_PIXELS, beat % LINE_PIXELS);
    rnd_sof <= (beat == 0 && current.first_sof) || (beat == current.extra_sof);
    frame_case <= current.case_id;
    progress <= transfer;
  end

endmodule
