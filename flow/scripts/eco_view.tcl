# Port budgets of an ECO session that differ from the flow SDC

# Inputs that the level's PRE_ECO_TCL times with another budget (::eco_input_max, port and
# delay in ps), counted from the mean clock arrival as in the SDC
if {[info exists ::eco_input_max]} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  dict for {port delay} $::eco_input_max {
    set_input_delay -max $delay {*}[at_mean_arrival clk] [get_ports $port]
    puts "ECO: $port timed with an input delay of $delay ps"
  }
}
# Outputs that the level's PRE_ECO_TCL times with another hold budget (::eco_output_min, port
# pattern and delay in ps), such as scan outputs, which the flow SDC leaves to the functional
# budget while the shift mode gives them their own
if {[info exists ::eco_output_min]} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  dict for {ports delay} $::eco_output_min {
    set_output_delay -min $delay {*}[at_mean_arrival clk] [get_ports $ports]
    puts "ECO: $ports timed with an output hold budget of $delay ps"
  }
}
