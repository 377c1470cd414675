# Class enable ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Index the start registers by their RTL names, without the suffix that synthesis gave them
set ::registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set ::registers [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "ECO: no register $name in the start database"
  }
  dict get $::registers $name
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName] drives no net"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists already"
  }
  return $net
}

# Add a cell, its output on a new net named after it, its inputs on the nets given
# The net's name differs from the cell's: where a net and a cell share a name, a SPEF reader takes
# the net's internal nodes (NAME:N) for pins of the cell and drops them (STA-1652 on the final top
# of run 28's first build, whose new nets then read too fast: hold -28.6 ps at FF).
set ::eco_cells {}
set ::beside [dict create]
proc add_cell {name master inputs {output Y}} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "ECO: cannot add $name ($master)"
  }
  foreach {pin net} $inputs {
    set term [$cell findITerm $pin]
    if {$term eq "NULL"} {
      error "ECO: $master has no pin $pin"
    }
    $term connect $net
  }
  if {$output ne ""} {
    [$cell findITerm $output] connect [new_net "${name}_net"]
  }
  lappend ::eco_cells $cell
  return $cell
}

proc out {cell} {
  [$cell findITerm Y] getNet
}

# Move a register's data input behind a new gate, which takes the old data net as its input pin
proc patch_data {flop name master inputs old_pin} {
  set data [$flop findITerm D]
  set old_net [$data getNet]
  $data disconnect
  set gate [add_cell $name $master [concat $inputs [list $old_pin $old_net]]]
  $data connect [out $gate]
  dict set ::beside [$gate getName] $flop
  return $gate
}

# Note each net's pins before the edits, to find the nets they touch
proc net_pins {net} {
  lsort [lmap term [$net getITerms] {
    list [[$term getInst] getName] [[$term getMTerm] getName]
  }]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Take the new registers' names from the synthesized 1.1 netlist
set stream [open $::env(ECO_SYNTH)]
set synthesized [read $stream]
close $stream
set enable_names {}
for {set bit 0} {$bit < 8} {incr bit} {
  set found [regexp -all -inline "DFFHQN\\S*\\s+\\\\((?:u_control_regs\[./\])?class_enable\\\[$bit\\\]\\S*)\\s+\\(" $synthesized]
  if {[llength $found] != 2} {
    error "ECO: [expr {[llength $found] / 2}] registers for class_enable\[$bit\] in $::env(ECO_SYNTH)"
  }
  set name [string map {. / \[ \\[ \] \\]} [lindex $found 1]]
  if {![string match u_control_regs/* $name]} {
    set name "u_control_regs/$name"
  }
  lappend enable_names $name
}
puts "ECO: new registers [join $enable_names {, }]"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The THRESH registers, beside which the mask registers go
set thresh_regs [lmap inst [$block getInsts] {
  expr {[string match "u_control_regs/thresh*" [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
}]
if {[llength $thresh_regs] == 0} {
  error "ECO: no THRESH registers in the start database"
}
set xs [lmap inst $thresh_regs {lindex [centre $inst] 0}]
set ys [lmap inst $thresh_regs {lindex [centre $inst] 1}]
set thresh_centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

# Take an AXI register's output where the start's hold buffers have delayed it
# The request registers are on aclk, whose tree reaches them far earlier than clk reaches the
# control registers, so the start delays their paths into the control registers with hold buffers.
# A new gate reads the deepest copy of QN, through buffers and pairs of inverters, whose driver lies
# no farther from the THRESH registers than the register does.
proc late_tap {inst} {
  set reach [distance [centre $inst] $::thresh_centre]
  set best [list 0 [output_net $inst]]
  set queue [list [list [output_net $inst] 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth inversions
    if {$inversions % 2 == 0 && $depth > [lindex $best 0]} {
      set best [list $depth $net]
    }
    foreach term [$net getITerms] {
      set cell [$term getInst]
      set master [[$cell getMaster] getName]
      if {![$term isInputSignal] || ![regexp {^(BUF|INV)x} $master] ||
          [distance [centre $cell] $::thresh_centre] > $reach} {
        continue
      }
      set next [[$cell findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$depth + 1}] [expr {$inversions + [string match INV* $master]}]]
      }
    }
  }
  puts "ECO: [$inst getName] read [lindex $best 0] cells after its QN, on [[lindex $best 1] getName]"
  return [lindex $best 1]
}

# Start registers that the edits read or patch
set request_n [late_tap [register u_axi_lite_slave/req]]
set write_n [late_tap [register u_axi_lite_slave/req_write]]
set strobe_n [late_tap [register u_axi_lite_slave/req_wstrb\[0\]]]
set acked_n [output_net [register u_control_regs/ack]]
set reset_active [output_net [register u_reset_tree/control_rst_n]]
set selected_n [output_net [register u_result_collect/sel_valid]]
for {set bit 0} {$bit < 14} {incr bit} {
  set index_n($bit) [late_tap [register u_axi_lite_slave/req_index\[$bit\]]]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set data_n($bit) [late_tap [register u_axi_lite_slave/req_wdata\[$bit\]]]
}
remove_fillers
global_route -start_incremental

# Read each start net through a buffer of its own beside the net's driver
# A new gate's wire on a start net slows the start's paths on that net: on the start's final top,
# req_index[3]'s QN took 18 fF more, its slew rose to 232 ps at SS, and the start's own path to
# ack_resp[1] lost about 110 ps (run 27's first ECO attempt).
proc isolate {net name} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq ""} {
    error "ECO: net [$net getName] has no driver"
  }
  set buffer [add_cell $name BUFx2_ASAP7_75t_R [list A $net]]
  dict set ::beside $name $driver
  return [out $buffer]
}
set request_n [isolate $request_n eco_tap_request]
set write_n [isolate $write_n eco_tap_write]
set strobe_n [isolate $strobe_n eco_tap_strobe]
set acked_n [isolate $acked_n eco_tap_acked]
set reset_active [isolate $reset_active eco_tap_reset]
set selected_n [isolate $selected_n eco_tap_selected]
for {set bit 0} {$bit < 14} {incr bit} {
  set index_n($bit) [isolate $index_n($bit) eco_tap_index_$bit]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set data_n($bit) [isolate $data_n($bit) eco_tap_data_$bit]
}

# Decode index 6 of an accepted request
# Every register drives QN, so each term below is built from the inverted outputs.
set high_a [add_cell eco_index_high_a AND4x1_ASAP7_75t_R [list A $index_n(13) B $index_n(12) C $index_n(11) D $index_n(10)]]
set high_b [add_cell eco_index_high_b AND4x1_ASAP7_75t_R [list A $index_n(9) B $index_n(8) C $index_n(7) D $index_n(6)]]
set high_c [add_cell eco_index_high_c AND4x1_ASAP7_75t_R [list A $index_n(5) B $index_n(4) C $index_n(3) D $index_n(0)]]
set low [add_cell eco_index_low NOR2x1_ASAP7_75t_R [list A $index_n(2) B $index_n(1)]]
set index_6 [add_cell eco_index_6 AND4x1_ASAP7_75t_R [list A [out $high_a] B [out $high_b] C [out $high_c] D [out $low]]]
set request [add_cell eco_request INVx1_ASAP7_75t_R [list A $request_n]]
set select [add_cell eco_select AND3x1_ASAP7_75t_R [list A [out $request] B $acked_n C [out $index_6]]]
set select_n [add_cell eco_select_n NAND3x1_ASAP7_75t_R [list A [out $request] B $acked_n C [out $index_6]]]
set running [add_cell eco_running INVx1_ASAP7_75t_R [list A $reset_active]]

# Write enable from the request and its index, with byte 0's strobe
set write_strobe [add_cell eco_write_strobe NOR2x1_ASAP7_75t_R [list A $write_n B $strobe_n]]
set write_n_gate [add_cell eco_write_n NAND2x1_ASAP7_75t_R [list A [out $select] B [out $write_strobe]]]
set write [add_cell eco_write INVx1_ASAP7_75t_R [list A [out $write_n_gate]]]

# Add the mask registers, set to 1 while the core reset is asserted
# A register's state is its D, and QN gives its inverse, as for every start register.
set clock_net [[[lindex $thresh_regs 0] findITerm CLK] getNet]
set scan_enable_net [[[lindex $thresh_regs 0] findITerm SE] getNet]
set enable_regs {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [add_cell [lindex $enable_names $bit] SDFHx1_ASAP7_75t_R [list CLK $clock_net SE $scan_enable_net] ""]
  [$flop findITerm QN] connect [new_net "eco_class_enable_n_$bit"]
  lappend enable_regs $flop
}
foreach flop $enable_regs bit {0 1 2 3 4 5 6 7} {
  set enable_n($bit) [[$flop findITerm QN] getNet]
  set hold [add_cell "eco_class_enable_hold_$bit" AO22x1_ASAP7_75t_R \
    [list A1 [out $write] A2 $data_n($bit) B1 [out $write_n_gate] B2 $enable_n($bit)]]
  set next [add_cell "eco_class_enable_next_$bit" NAND2x1_ASAP7_75t_R [list A [out $running] B [out $hold]]]
  [$flop findITerm D] connect [out $next]
}

# Answer OKAY at index 6
foreach bit {0 1} {
  patch_data [register u_control_regs/ack_resp\[$bit\]] "eco_ack_resp_$bit" AND2x2_ASAP7_75t_R \
    [list B [out $select_n]] A
}

# Read the mask at index 6
set read_n [add_cell eco_read_n NAND3x1_ASAP7_75t_R [list A [out $select] B $write_n C [out $running]]]
for {set bit 0} {$bit < 8} {incr bit} {
  set term [add_cell "eco_read_term_$bit" NOR2x1_ASAP7_75t_R [list A [out $read_n] B $enable_n($bit)]]
  patch_data [register u_control_regs/ack_rdata\[$bit\]] "eco_ack_rdata_$bit" OR2x2_ASAP7_75t_R \
    [list B [out $term]] A
}

# Count a disabled class as below threshold in the compare stage
set selected [add_cell eco_sel_valid INVx1_ASAP7_75t_R [list A $selected_n]]
for {set class 0} {$class < 8} {incr class} {
  patch_data [register u_decision/compare_below\[$class\]] "eco_compare_below_$class" AO21x1_ASAP7_75t_R \
    [list A1 [out $selected] A2 $enable_n($class)] B
}
puts "ECO: [llength $::eco_cells] cells added"

# Place each new cell at the mean of the start cells it joins
# The mask registers go beside their class's THRESH registers, each gate before a start
# register's data pin beside that register, and each buffer on a start net beside its driver. A
# cell that joins only new cells goes to the mean of their places, found over a few passes.
set new_cells [dict create]
foreach cell $::eco_cells {
  dict set new_cells [$cell getName] 1
}
set target [dict create]
foreach flop $enable_regs bit {0 1 2 3 4 5 6 7} {
  set class_regs [lmap inst $thresh_regs {
    expr {[string match "*thresh\\\[$bit\\\]*" [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
  }]
  if {[llength $class_regs] == 0} {
    set class_regs $thresh_regs
  }
  set xs [lmap inst $class_regs {lindex [centre $inst] 0}]
  set ys [lmap inst $class_regs {lindex [centre $inst] 1}]
  dict set target [$flop getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
dict for {name flop} $::beside {
  dict set target $name [centre $flop]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach cell $::eco_cells {
    if {[lsearch -exact $enable_regs $cell] >= 0 || [dict exists $::beside [$cell getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach term [$cell getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set name [$inst getName]
        if {$inst eq $cell} {
          continue
        }
        if {[dict exists $new_cells $name]} {
          if {![dict exists $target $name]} {
            continue
          }
          lassign [dict get $target $name] x y
        } else {
          lassign [centre $inst] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set target [$cell getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# Legalize the new cells into free sites with every start cell held in place
# Each new cell keeps a site free on either side, to leave the pins of the start cells beside it
# their access points: a new cell that takes them stops the detailed router with DRT-1231 on a pin
# it never touched (lane run 14).
set held {}
set_placement_padding -instances [get_cells [lmap cell $::eco_cells {$cell getName}]] -left 1 -right 1
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach cell $::eco_cells {
  if {![dict exists $target [$cell getName]]} {
    error "ECO: no place found for [$cell getName]"
  }
  lassign [dict get $target [$cell getName]] x y
  $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
  $cell setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 0] ne [$inst getLocation]} {
    puts "ECO: start cell $name moved"
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: $moved start cells moved"
}
set distance 0
foreach cell $::eco_cells {
  lassign [dict get $target [$cell getName]] x y
  lassign [centre $cell] cx cy
  set distance [expr {max($distance, abs($cx - $x) + abs($cy - $y))}]
}
puts "ECO: new cells placed at most [format %.1f [expr {$distance / 1000.0}]] um from their targets"

# Stitch the mask registers into the top chain link that passes nearest them
# A link is a clk register's QN driving the SI pin of another clk register. The new registers
# go in between, in the order of a walk from the link's first register.
set xs [lmap flop $enable_regs {lindex [centre $flop] 0}]
set ys [lmap flop $enable_regs {lindex [centre $flop] 1}]
set group_x [expr {[tcl::mathop::+ {*}$xs] / 8}]
set group_y [expr {[tcl::mathop::+ {*}$ys] / 8}]
set links {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] ne "SI" || ![string match SDFH* [[[$term getInst] getMaster] getName]]} {
      continue
    }
    lassign [centre $inst] ax ay
    lassign [centre [$term getInst]] bx by
    lappend links [list [expr {abs($ax - $group_x) + abs($ay - $group_y) + abs($bx - $group_x) + abs($by - $group_y)}] \
      $inst $term]
  }
}
proc clock_names {inst} {
  lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {get_name $clock}
}
set first ""
foreach candidate [lsort -integer -index 0 $links] {
  lassign $candidate cost start term
  if {[clock_names $start] eq "clk" && [clock_names [$term getInst]] eq "clk"} {
    set first $start
    set link $term
    break
  }
}
if {$first eq ""} {
  error "ECO: no chain link between clk registers found"
}
set order {}
lassign [centre $first] x y
set left $enable_regs
while {[llength $left] > 0} {
  set nearest [lindex [lsort -integer -index 0 [lmap flop $left {
    lassign [centre $flop] fx fy
    list [expr {abs($fx - $x) + abs($fy - $y)}] $flop
  }]] 0 1]
  lappend order $nearest
  lassign [centre $nearest] x y
  set left [lsearch -all -inline -not -exact $left $nearest]
}
set net [[$first findITerm QN] getNet]
$link disconnect
foreach flop $order {
  [$flop findITerm SI] connect $net
  set net [[$flop findITerm QN] getNet]
}
$link connect $net
puts "ECO: mask registers stitched between [$first getName] and [[$link getInst] getName]:\
  [join [lmap flop $order {$flop getName}] {, }]"

# Time the new paths on the start's extraction, with estimates for the new nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_0_start.spef
}
set endpoints {}
foreach flop $enable_regs {
  lappend endpoints "[$flop getName]/D" "[$flop getName]/SI"
}
lappend endpoints "[[$link getInst] getName]/SI"
foreach bit {0 1} {
  lappend endpoints "[[register u_control_regs/ack_resp\[$bit\]] getName]/D"
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend endpoints "[[register u_control_regs/ack_rdata\[$bit\]] getName]/D"
  lappend endpoints "[[register u_decision/compare_below\[$bit\]] getName]/D"
}

# Hold every start cell and net as it is through the repairs, which then size and buffer only what
# the ECO added, and legalize what they add among the held start cells
# Without it, repair_design on the routed start tried to buffer u_result_collect/pick_score[76]
# and stopped (RSZ-3006).
proc legalize {} {
  foreach inst $::held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $::held {
    $inst setPlacementStatus PLACED
  }
}
proc collect_new {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::placed_before $name] && ![dict exists $::new_cells $name]} {
      lappend ::eco_cells $inst
      dict set ::new_cells $name 1
      set_placement_padding -instances [get_cells $name] -left 1 -right 1
    }
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
set held_nets [lmap net [$block getNets] {
  expr {[dict exists $before [$net getName]] && ![$net isSpecial] ? $net : [continue]}
}]
foreach net $held_nets {
  $net setDoNotTouch 1
}

# Repair slew, capacitance and fanout on the new nets
# The mask registers' outputs run from the control column to the compare stage in the hub.
repair_design -verbose
collect_new
legalize

# Size the new cells on new paths short of setup by the margin
# On run 28's first build the final top read compare_below[4] 17 ps worse than this view (+13.6 ps
# here, -3.7 ps at SS there): a start net beside the new cells, routed again, took 5.6 fF more.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20}]
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup" -skip_pin_swap -skip_gate_cloning -verbose
collect_new
legalize

# Buffer each endpoint that is short of the hold margin, a buffer a pass
# An endpoint gets a buffer only while it keeps 30 ps of setup, about twice a BUFx2's delay at SS.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set buffers 0
for {set pass 0} {$pass < 12} {incr pass} {
  set short {}
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    if {[get_property $pin slack_min] < $hold_margin && [get_property $pin slack_max] > 30.0} {
      lappend short $endpoint
    }
  }
  if {[llength $short] == 0} {
    break
  }
  foreach endpoint $short {
    set pin [get_pins $endpoint]
    set term [$block findITerm $endpoint]
    lassign [centre [$term getInst]] x y
    # The register and its old net stay where they are while the buffer goes in before its pin
    set load [$term getInst]
    set net [$term getNet]
    set net_held [$net isDoNotTouch]
    $load setDoNotTouch 0
    $net setDoNotTouch 0
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold_ -net_name eco_hold_net_ \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    $load setDoNotTouch [dict exists $::placed_before [$load getName]]
    $net setDoNotTouch $net_held
    incr buffers
  }
  collect_new
  legalize
}
puts "ECO: $buffers hold buffers added"

foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach endpoint $endpoints {
  puts [format "ECO: %-60s setup %8.1f ps, hold %8.1f ps" $endpoint \
    [get_property [get_pins $endpoint] slack_max] [get_property [get_pins $endpoint] slack_min]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -through [get_pins [lmap cell $::eco_cells {expr {"[$cell getName]/*"}}]] \
  -group_path_count 5 -format full_clock_expanded -fields {slew cap}
report_checks -path_delay max -through [get_pins [lmap cell $::eco_cells {expr {"[$cell getName]/*"}}]] \
  -group_path_count 5 -format full_clock_expanded -fields {slew cap}

# Connect the supplies of the new cells
global_connect

# Drop the wires of every net whose pins changed
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
# With ECO_REROUTE=all every signal net loses its wires, and is routed again from its guides
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set dropped 0
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
set stream [open $::env(ECO_NETS_OUT) w]
puts $stream [join [lsort [dict keys $touched]] "\n"]
close $stream
puts "ECO: [dict size $touched] nets to route, $dropped of them had wires"

# With ECO_ROUTE=held the nets are routed in a session of their own with every other wire held
# (flow/isc_top/held_route.py): this session writes the placed database, its DEF and the new cells
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "held"} {
  set stream [open $::env(ECO_CELLS_OUT) w]
  puts $stream [join [lmap inst $::eco_cells {$inst getName}] "\n"]
  close $stream
  write_def $::env(RESULTS_DIR)/5_4_eco_placed.def
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
  puts "ECO: placed database written, [llength $::eco_cells] new cells"
  exit
}

# Fallback: route every net again from its guides (ECO_REROUTE=all), as release 1.0's first round did
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_DB_OUT)
