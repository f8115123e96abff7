# Where each port of eco/revision1_logic.sv meets the base netlist
# port               kind     object
rst_sync_n           reset    u_reset_sync.u_select
ring_rst_sync_n      reset    u_ring_reset_sync.u_select
clamped_n            qn       u_stream_in.clamped_q
stream_state_n[0]    qn       u_port_in.stream_state_q[0]
stream_state_n[1]    qn       u_port_in.stream_state_q[1]
stream_slot_n        qn       u_port_in.stream_slot_q
load_begin_n         qn       u_port_in.load_begin
vector_begin_n       qn       u_port_in.vector_begin
step_saturated_n     qn       u_sweep.evt_saturation
solve_saturated_n    qn       u_solve.evt_saturation
step_slot_n          qn       u_seq.step_slot_q
step_active_n        qn       u_seq.step_active_q
step_kind_n[0]       qn       u_seq.step_kind_q[0]
step_kind_n[1]       qn       u_seq.step_kind_q[1]
rows_ready_n         qn       u_seq.rows_ready_q
rows_sent_n          qn       u_seq.rows_sent_q
results_ready_n      qn       u_seq.results_ready_q
header_load          load     u_output_reader.header_q[17]
header_flag_base     d        u_output_reader.header_q[17]
header_flag_next     drive_d  u_output_reader.header_q[17]
ring_in_valid        port     ring_in_valid
ring_in_data[32]     port     ring_in_data[32]
ring_in_data[33]     port     ring_in_data[33]
ring_in_data[34]     port     ring_in_data[34]
ring_in_data[35]     port     ring_in_data[35]
ring_in_data[36]     port     ring_in_data[36]
ring_in_data[37]     port     ring_in_data[37]
ring_in_data[38]     port     ring_in_data[38]
ring_in_data[39]     port     ring_in_data[39]
ring_in_data[40]     port     ring_in_data[40]
ring_in_data[41]     port     ring_in_data[41]
ring_in_data[42]     port     ring_in_data[42]
ring_in_data[43]     port     ring_in_data[43]
ring_in_data[44]     port     ring_in_data[44]
ring_in_data[47]     port     ring_in_data[47]
ring_bit_base        d        u_ring_hop.ring_out_data[4]
ring_bit_next        drive_d  u_ring_hop.ring_out_data[4]
