# Held route of the ECO's nets, then the start's fill and the gaps
# flow/isc_top/held_route.py routes the nets that the ECO session named, in a scratch session from
# the placed database's DEF, with every other wire held, and copies their wires into the placed
# database. The flow's variables reach it through this session's environment.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(HELD_DEF) $::env(RESULTS_DIR)/5_4_eco_placed.def
set ::env(HELD_DB) $::env(RESULTS_DIR)/5_4_eco_placed.odb
set ::env(HELD_DB_OUT) $::env(RESULTS_DIR)/5_4_eco_routed.odb
set ::env(HELD_REPORTS) $::env(REPORTS_DIR)
set ::env(HELD_START_DB) $::env(RESULTS_DIR)/5_0_start.odb
file delete -force $::env(HELD_DB_OUT)
if {[catch {exec $::env(OPENROAD_EXE) -python -exit -no_splash [file dirname [info script]]/held_route.py \
  >@ stdout 2>@ stderr} message]} {
  error "ECO: held route failed: $message"
}
if {![file exists $::env(HELD_DB_OUT)]} {
  error "ECO: held route wrote no database"
}
load_design 5_4_eco_routed.odb 5_route.sdc
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
# The start's fill is back where no new cell went; fill the gaps beside the new cells
filler_placement -prefix ECOFILL_ $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
