# Synthesis view of the functional constraints (specification, Clocks, resets
# and modes; Power). Synthesis reads this file; placement, the clock tree,
# routing and sign-off read luquillo_fbc_144_func.sdc alone.
#
# It is the functional file with one change. In the functional file the
# codec reset input is bounded by a delay limit of one codec cycle and has no
# hold check, because it asserts asynchronously. Synthesis keeps the
# hold-multiplexer of every register whose clear lies behind an excepted
# input, so with that limit no register of the codec domain could be clock
# gated. Here the reset input is instead timed as an input of codec_clk at
# the start of the cycle, which asks at least as much of the assertion path
# as the limit does. Sign-off times it with the functional file's bound.
source [file join [file dirname [info script]] luquillo_fbc_144_func.sdc]

# The reset input is timed like a data input here, for synthesis only.
unset_path_exceptions -from [get_ports codec_rst_n]
set_input_delay 0.0 -clock codec_clk [get_ports codec_rst_n]
