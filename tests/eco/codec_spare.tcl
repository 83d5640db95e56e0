# Binding of the trial change on a codec spare: its new register stands for
# a codec_clk register of the control unit with a reset, so the stage must
# take a spare flop behind a spare clock gate, open that gate and join the
# flop's reset to the codec reset tree. The register's output is left open.
set change_registers {
    trial {u_ctrl.war_skip[4]}
}

set change_inputs {
    skip_2 {register u_ctrl.war_skip[2]}
    skip_3 {register u_ctrl.war_skip[3]}
}

set change_outputs {
    trial_next {new trial}
}
