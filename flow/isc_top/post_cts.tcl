# Top after the clock trees

# Double spacing on the trunks, and double width on M7
# A trunk net drives only the tree's own buffers and inverters, not a register, gate or lane.
# Double width on M2 to M5 left Rect Only violations wherever a wide trunk met a via: 1,455
# after the router's first pass, and 183 of the 219 violations left after ten passes. On M6 a
# width of an even multiple of the minimum breaks M6.W.3 (38 markers in run 19), so M6 keeps
# the minimum width there and only the spacing is doubled.
create_ndr -name clock_trunk -width {M7 *2} -spacing {M2:M7 *2}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lmap term [$net getITerms] {
    expr {[$term isInputSignal] ? [[[$term getInst] getMaster] getName] : [continue]}
  }]
  if {[llength $loads] > 0 && [llength [lsearch -all -not -regexp $loads {^(BUF|INV|CLKBUF)}]] == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "Clock trunks with the double rule: $trunks nets"

# Read the constraints again on the built trees, then repair
set ::clock_tree_built 1
source $::env(ISC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Balance the trees
# The tree builder balances the clock pins of the lanes against the top's registers, while the
# lanes' own registers sit a lane tree further on. A chain of buffers ahead of the register tree
# gives the top's registers that delay too, and a chain ahead of the aclk tree balances it against
# the clk registers that it exchanges data with. Both chains are sized on SS and FF together.
source [file join [file dirname [info script]] balance_trees.tcl]

# A buffer at the gate_ready pin
# The port's own buffer was taken out by the setup repair, which left the pin driving 187 um of
# wire (136 ps into 35 fF behind the 330 ps input budget, run 16's clock-tree trial). A buffer
# put at the pin and kept from the repairs drives that wire instead.
set block [ord::get_db_block]
set port [$block findBTerm gate_ready]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] gate_ready_pin_buffer]
$pin_buffer setLocation [expr {min([$pin_box xMin], [$core xMax] - 2000)}] \
  [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - 270))}]
$pin_buffer setPlacementStatus PLACED
set port_net [$port getNet]
set buffered [odb::dbNet_create $block gate_ready_buffered]
foreach term [$port_net getITerms] {
  $term disconnect
  $term connect $buffered
}
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm Y] connect $buffered
# Its supply pins are tied here, before it is kept from the repairs: global_connect does not
# connect a dont_touch cell (ODB-0369), which left them on no net in run 19 (sign-off grid item,
# and no IR drop analysis at the top).
[$pin_buffer findITerm VDD] connect [$block findNet VDD]
[$pin_buffer findITerm VSS] connect [$block findNet VSS]
set_dont_touch [get_cells gate_ready_pin_buffer]
estimate_parasitics -placement

# Repeaters on long signal wires, ahead of the timing repair
# The repair below times placement estimates, and the top's long spine wires came out of global
# routing far slower: run 23 met setup in the repair's view (+1.1 ps), and its global route read
# -96.1 ps at SS, on u_crop_broadcast/lane_crop_word[8] into u_lane4 through 136 ps of one wire
# behind an INVx4, with 578 endpoints failing (lane inputs, result_collect, row ingress). The
# top is not repaired after global routing, and its ECO only sizes cells, so no later step can
# break such a wire. Every signal wire longer than 100 um gets repeaters here (about 42 ps of
# wire delay on M2 at that length, 19 ps on M4, from the platform's layer resistance and
# capacitance). Clock nets are left to the trees.
repair_design -max_wire_length 100 -slew_margin 20 -cap_margin 20 -verbose
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
