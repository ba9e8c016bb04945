# -----------------------------------------------------------------------------
# session.tcl : port buffer check on a small bad layout
# -----------------------------------------------------------------------------

# Six faults: an HB cell at a lane input, a BUFx2 at a MAC output, a free
# buffer at an APB output, a free port net at a MAC output, a scan input with
# two loads and a port outside every interface.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def [file join [file dirname [info script]] ports.def]

set block [ord::get_db_block]
odb::dbStringProperty_create $block port_buffer_cell BUFx2_ASAP7_75t_R
odb::dbStringProperty_create $block mac_output_buffer_cell BUFx4_ASAP7_75t_R
foreach name {lane_in_0 lane_in_1 mac_out_0 mac_out_1} {
  [$block findInst $name] setDoNotTouch 1
}
foreach name {lane_rx_data[0] lane_rx_data[1] mac_rx_data[1]} {
  [$block findNet $name] setDoNotTouch 1
}
[$block findNet pready] setDoNotTouch 1

set port_stage check
source [file join $::env(PROJECT_DIR) flow pcs_top port_buffers.tcl]
