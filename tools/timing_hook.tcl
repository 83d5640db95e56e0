# Sourced by the hand-off model step and the hand-off timing check before
# the design is timed (TIMING_HOOK in tools.mk).
#
# laypnr by default times the inputs of a gate that carry one signal as
# switching together (set_joint_inputs 1). The sign-off's timer, OpenSTA,
# times each input arc on its own. On the grade144 layout of run 23 the
# default put the model's hclk to hrdata arcs up to 184 ps early (min) and
# 50 ps late (max) against flat timing, and flat hold at hready, hsel and
# htrans[1] 33 ps above OpenSTA's. With 0, laypnr's flat hold at hready
# equals OpenSTA's to 0.1 ps, and the model agrees with flat timing at the
# slow corner within 6.5 ps.
set_joint_inputs 0
