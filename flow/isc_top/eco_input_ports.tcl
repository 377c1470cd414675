# Top ECO: wider hold and setup margins on the input port registers

# Runs 21 and 22 missed hold at FF on row_data into u_row_ingress (-36.6 and -38.1 ps, 132
# endpoints at run 22). Those registers sit at the north end of the control column, behind the
# mean clock. Run 22's ECO read the paths at +10 ps in its own view and stopped (RSZ-0064), and
# after the reroute of every net the flow's final report read -34.1 ps at FF on row_data[1].
# The same paths are short of setup at SS once slowed: run 22's sign-off read +14.9 ps at SS on
# row_data[86], behind eleven hold buffers (263 ps at SS, against about 90 ps at FF).
# So the registers that the top's data inputs reach get the clock's uncertainty widened on their
# clock pins, in this session only: hold by ::eco_input_hold_extra and setup by
# ::eco_input_setup_extra (ps, over the SDC's). The hold repair, which may spend setup slack down
# to zero, then leaves these paths that much inside both limits. port_cone comes from
# flow/scripts/port_register_skew.tcl, which the ECO sources first (::eco_port_skew).
if {[info procs port_cone] eq ""} {
  error "eco_input_ports: port_cone is not defined; set ::eco_port_skew"
}
set input_registers [port_cone [ord::get_db_block] 1]
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[dict exists $input_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
    lappend clock_pins $pin
  }
}
if {![llength $clock_pins]} {
  error "eco_input_ports: no clock pin on the [dict size $input_registers] input port registers"
}
# The SDC's uncertainties, read from the constraints file that the flow copied
set sdc_hold ""
set sdc_setup ""
set stream [open $::env(RESULTS_DIR)/5_route.sdc]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_clock_uncertainty\s+-hold\s+([0-9.]+)\s} $line -> value]} { set sdc_hold $value }
  if {[regexp {^set_clock_uncertainty\s+-setup\s+([0-9.]+)\s} $line -> value]} { set sdc_setup $value }
}
close $stream
if {$sdc_hold eq "" || $sdc_setup eq ""} {
  error "eco_input_ports: no clock uncertainty in 5_route.sdc"
}
set hold [expr {$sdc_hold + $::eco_input_hold_extra}]
set setup [expr {$sdc_setup + $::eco_input_setup_extra}]
set_clock_uncertainty -hold $hold $clock_pins
set_clock_uncertainty -setup $setup $clock_pins
puts [format "ECO: %d input port registers timed with %.1f ps of hold and %.1f ps of setup uncertainty" \
  [llength $clock_pins] $hold $setup]
