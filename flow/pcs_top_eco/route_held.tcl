# -----------------------------------------------------------------------------
# route_held.tcl : changed nets routed on M2 and M3 among held wires
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)

# Every other wire of the window is a blockage here, so the router moves
# nothing but the changed nets, and keeps them off the masks from V3 up.
set_routing_layers -signal M2-M3
global_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M3 -no_timing \
  -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1

if {[file exists $::env(REPORT_DIR)/eco_route_drc.rpt] && [file size $::env(REPORT_DIR)/eco_route_drc.rpt] > 0} {
  error "eco: the router left violations, see eco_route_drc.rpt"
}
write_def $::env(ROUTED_DEF)
