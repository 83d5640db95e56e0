// Logic that the late change final_eco1 adds to the final revision's routed netlist.
module final_eco1_delta (
  input  logic        phase_write,
  input  logic [9:0]  phase_address,
  input  logic        hwdata_3,
  input  logic        status_request_sync,
  input  logic        status_ack,
  input  logic        snapshot_valid,
  input  logic [15:0] drop_count_seen,    // snapshot[66:51]
  input  logic [15:0] drop_count_live,    // status_data[66:51]
  input  logic        irq_status_3,
  input  logic        irq_enable_3,
  input  logic        drop_event,
  input  logic        hrdata_0_before,
  input  logic        hrdata_1_before,
  input  logic        hrdata_3_before,
  input  logic        irq_before,
  output logic        irq_status_3_next,
  output logic        irq_enable_3_next,
  output logic        drop_event_next,
  output logic        hrdata_0,
  output logic        hrdata_1,
  output logic        hrdata_3,
  output logic        irq
);

  // ADDRESS DECODE
  logic low_page;
  logic select_status;
  logic select_enable;
  logic select_id;

  assign low_page = phase_address[9:4] == 6'd0;
  assign select_status = low_page && phase_address[3:0] == 4'h3;
  assign select_enable = low_page && phase_address[3:0] == 4'h4;
  assign select_id = low_page && phase_address[3:0] == 4'hA;

  // DROP EVENT
  // Compared while the snapshot loads, when status_data holds the new count
  // and snapshot the previous one.
  assign drop_event_next = (status_request_sync != status_ack) && snapshot_valid && (drop_count_live != drop_count_seen);

  // IRQ_STATUS AND IRQ_ENABLE BIT 3
  assign irq_status_3_next = (irq_status_3 && !(phase_write && select_status && hwdata_3)) || drop_event;
  assign irq_enable_3_next = (phase_write && select_enable) ? hwdata_3 : irq_enable_3;

  // READS AND INTERRUPT
  assign hrdata_0 = hrdata_0_before && !select_id;
  assign hrdata_1 = hrdata_1_before || select_id;
  assign hrdata_3 = hrdata_3_before || (select_status && irq_status_3) || (select_enable && irq_enable_3);
  assign irq = irq_before || (irq_status_3 && irq_enable_3);

endmodule
