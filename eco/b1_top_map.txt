test_mode                  port  test_mode
fabric_rst_n               port  fabric_rst_n
fabric_stage_n             pin   u_reset.u_fabric_sync.stage[[]1]$*  QN
start_load                 pin   u_registers.u_held.u_gate.u_icg     ENA
take_accept                pin   u_pass.u_descriptor.u_gate.u_icg    ENA
data_write_n               pin   u_ahb.data_write$*                  QN
resume_n                   pin   u_ahb.resume$*                      QN
phase_n[0]                 pin   u_ahb.phase[[]0]$*                 QN
phase_n[1]                 pin   u_ahb.phase[[]1]$*                 QN
phase_n[2]                 pin   u_ahb.phase[[]2]$*                 QN
data_index_n[0]            pin   u_ahb.data_index[[]0]$*            QN
hold_index_n[0]            pin   u_ahb.hold_index[[]0]$*            QN
address_index_n[0]         pin   u_ahb.address_index[[]0]$*         QN
data_index_n[1]            pin   u_ahb.data_index[[]1]$*            QN
hold_index_n[1]            pin   u_ahb.hold_index[[]1]$*            QN
address_index_n[1]         pin   u_ahb.address_index[[]1]$*         QN
data_index_n[2]            pin   u_ahb.data_index[[]2]$*            QN
hold_index_n[2]            pin   u_ahb.hold_index[[]2]$*            QN
address_index_n[2]         pin   u_ahb.address_index[[]2]$*         QN
data_index_n[3]            pin   u_ahb.data_index[[]3]$*            QN
hold_index_n[3]            pin   u_ahb.hold_index[[]3]$*            QN
address_index_n[3]         pin   u_ahb.address_index[[]3]$*         QN
data_index_n[4]            pin   u_ahb.data_index[[]4]$*            QN
hold_index_n[4]            pin   u_ahb.hold_index[[]4]$*            QN
address_index_n[4]         pin   u_ahb.address_index[[]4]$*         QN
data_index_n[5]            pin   u_ahb.data_index[[]5]$*            QN
hold_index_n[5]            pin   u_ahb.hold_index[[]5]$*            QN
address_index_n[5]         pin   u_ahb.address_index[[]5]$*         QN
data_index_n[6]            pin   u_ahb.data_index[[]6]$*            QN
hold_index_n[6]            pin   u_ahb.hold_index[[]6]$*            QN
address_index_n[6]         pin   u_ahb.address_index[[]6]$*         QN
data_index_n[7]            pin   u_ahb.data_index[[]7]$*            QN
hold_index_n[7]            pin   u_ahb.hold_index[[]7]$*            QN
address_index_n[7]         pin   u_ahb.address_index[[]7]$*         QN
data_index_n[8]            pin   u_ahb.data_index[[]8]$*            QN
hold_index_n[8]            pin   u_ahb.hold_index[[]8]$*            QN
address_index_n[8]         pin   u_ahb.address_index[[]8]$*         QN
data_index_n[9]            pin   u_ahb.data_index[[]9]$*            QN
hold_index_n[9]            pin   u_ahb.hold_index[[]9]$*            QN
address_index_n[9]         pin   u_ahb.address_index[[]9]$*         QN
data_hwdata_n[0]           pin   u_ahb.data_hwdata[[]0]$*           QN
data_hwdata_n[1]           pin   u_ahb.data_hwdata[[]1]$*           QN
data_hwdata_n[2]           pin   u_ahb.data_hwdata[[]2]$*           QN
data_hwdata_n[3]           pin   u_ahb.data_hwdata[[]3]$*           QN
data_hwdata_n[4]           pin   u_ahb.data_hwdata[[]4]$*           QN
data_hwdata_n[5]           pin   u_ahb.data_hwdata[[]5]$*           QN
expand_only_n[0]           new   u_registers.expand_only[0]
expand_only_n[1]           new   u_registers.expand_only[1]
expand_only_n[2]           new   u_registers.expand_only[2]
expand_only_n[3]           new   u_registers.expand_only[3]
held_expand_only_n         new   u_registers.held_expand_only
cfg_expand_only_n          new   u_pass.cfg_expand_only
read_data_b[0]             pin   u_ahb.ahb_hrdata[[]1]$*             D
read_data_b[1]             pin   u_ahb.ahb_hrdata[[]8]$*             D
read_data_b[2]             pin   u_ahb.ahb_hrdata[[]9]$*             D
expand_only_next[0]        register  u_registers.expand_only[0]  u_registers.format[[]0]$*
expand_only_next[1]        register  u_registers.expand_only[1]  u_registers.format[[]1]$*
expand_only_next[2]        register  u_registers.expand_only[2]  u_registers.format[[]2]$*
expand_only_next[3]        register  u_registers.expand_only[3]  u_registers.format[[]3]$*
held_expand_only_next      register  u_registers.held_expand_only  u_registers.format[[]0]$*
cfg_expand_only_next       register  u_pass.cfg_expand_only        u_pass.cfg_target[[]0]$*
read_data[0]               endpoint  u_ahb.ahb_hrdata[[]1]$*  D
read_data[1]               endpoint  u_ahb.ahb_hrdata[[]8]$*  D
read_data[2]               endpoint  u_ahb.ahb_hrdata[[]9]$*  D
lane_expand_only           endpoint  u_lane0 cfg_expand_only u_lane1 cfg_expand_only u_lane2 cfg_expand_only u_lane3 cfg_expand_only
