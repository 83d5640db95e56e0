// Shared sizes and constants of the frame-buffer codec.
package fbc_pkg;

  // SEGMENT AND RECORD SIZES
  localparam int SEGMENT_PIXELS = 360;
  localparam int GROUPS = 90;
  localparam int RECORD_BITS = 3600;
  localparam int RECORD_WORDS = 116;    // 32-bit words a record
  localparam int RECORD_BEATS = 29;     // 128-bit words a record
  localparam int LINE_BEATS = 87;       // 128-bit words a line

  // ENCODER DRAIN
  localparam int ENC_DRAIN_WORDS = 24;  // most 32-bit words an encoder emits after its last pixel

  // DECODER SUBSTITUTE VALUE
  localparam logic [9:0] SUBSTITUTE = 10'd512;

endpackage
