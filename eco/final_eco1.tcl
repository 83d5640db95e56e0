# The change's logic on the final revision's netlist. Each input of
# eco/final_eco1_delta.sv reads a register's output, a port, the old driver
# of an output port or a new register; each output drives an output port or
# a new register's data pin. New registers take spare flops of the clock and
# reset of the register named beside them.
set change_registers {
    irq_status_3 {u_ahb_regs.irq_status[0]}
    irq_enable_3 {u_ahb_regs.irq_enable[0]}
    drop_event {u_ahb_regs.snapshot_valid}
}

set change_inputs {
    phase_write {register u_ahb_regs.phase_write}
    hwdata_3 {port hwdata[3]}
    status_request_sync {register u_ahb_regs.u_status_request_sync.q}
    status_ack {register u_ahb_regs.status_ack}
    snapshot_valid {register u_ahb_regs.snapshot_valid}
    irq_status_3 {new irq_status_3}
    irq_enable_3 {new irq_enable_3}
    drop_event {new drop_event}
    hrdata_0_before {before hrdata[0]}
    hrdata_1_before {before hrdata[1]}
    hrdata_3_before {before hrdata[3]}
    irq_before {before irq}
}
for {set bit 0} {$bit < 10} {incr bit} {
    dict set change_inputs phase_address\[$bit\] [list register u_ahb_regs.phase_address\[$bit\]]
}
for {set bit 0} {$bit < 16} {incr bit} {
    dict set change_inputs drop_count_seen\[$bit\] [list register u_ahb_regs.snapshot\[[expr {51 + $bit}]\]]
    dict set change_inputs drop_count_live\[$bit\] [list register u_ahb_regs.u_codec_link.status_data\[[expr {51 + $bit}]\]]
}

set change_outputs {
    irq_status_3_next {new irq_status_3}
    irq_enable_3_next {new irq_enable_3}
    drop_event_next {new drop_event}
    hrdata_0 {port hrdata[0]}
    hrdata_1 {port hrdata[1]}
    hrdata_3 {port hrdata[3]}
    irq {port irq}
}
