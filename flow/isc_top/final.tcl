# Top before the final netlist

source [file join [file dirname [info script]] .. scripts via_resistance.tcl]

# Rename each net that shares a port's name but not the port
# buffer_ports moves a port onto a new net and leaves the old name on the internal net. The
# Verilog netlist then joins that net to the port by name: in run 20 the s_axi_awready port's
# buffer drove the internal s_axi_awready net too, a loop and two drivers on one net, and the
# workload bench failed on the final netlist.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    puts "Final: net [$net getName] renamed [$net getName]_core, apart from its port"
    $net rename "[$net getName]_core"
  }
}
