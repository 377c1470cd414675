# Scan enable tree

# scan_en reaches several thousand SE pins. Left to repair_design, the net became a chain of
# about twenty slew buffers in each lane and 25 at the top (run 19: shift setup -2,033 ps at SS).
# Here the loads are split by location into groups, each group gets a buffer at its middle member,
# and the buffers are grouped again until one root remains, which the port drives.
set block [ord::get_db_block]
set leaf_fanout 24
set branch_fanout 16
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set branch_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# Follow the port through the port buffer to the net that holds the loads
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [set source [$port getNet]] eq "NULL"} {
  error "scan enable tree: no scan_en port net"
}
proc input_terms {net} {
  lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}
}
set loads [input_terms $source]
while {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set source [[[lindex $loads 0] getInst] findITerm Y]
  set source [$source getNet]
  set loads [input_terms $source]
}

# Take out the buffers that timing-driven placement has already put on the net
# Their loads join the source net, so that the tree starts from the flops' SE pins.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach term $loads {
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach load [input_terms $output] {
      $load disconnect
      $load connect $source
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set again 1
  }
  set loads [input_terms $source]
}
if {[llength $loads] < 2} {
  error "scan enable tree: [$source getName] has [llength $loads] loads"
}
puts "Scan enable tree: $removed buffers taken off [$source getName]"

# Location of an input pin, or of its cell where the pin has no shape
proc term_location {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y $term
}

# Split items {x y term} in halves across their wider extent until each part holds at most size
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]
}

# Put one buffer ahead of each group, at the member nearest the group's centre
proc drive_groups {groups master level} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach group $groups {
    set count [llength $group]
    set cx [expr {[tcl::mathop::+ 0 {*}[lmap item $group {lindex $item 0}]] / $count}]
    set cy [expr {[tcl::mathop::+ 0 {*}[lmap item $group {lindex $item 1}]] / $count}]
    set middle [lindex [lsort -integer -index 3 [lmap item $group {
      list {*}$item [expr {abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy)}]
    }]] 0]
    set name "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [lindex $middle 0] [lindex $middle 1]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set term [lindex $item 2]
      $term disconnect
      $term connect $net
    }
    lappend inputs [list [lindex $middle 0] [lindex $middle 1] [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

# Build the levels from the loads up
set items [lmap term $loads {term_location $term}]
set level 0
set counts {}
while {[llength $items] > 1} {
  set size [expr {$level == 0 ? $leaf_fanout : $branch_fanout}]
  set groups [split_groups $items $size]
  if {[llength $groups] == 1} {
    set master $root_master
  } else {
    set master [expr {$level == 0 ? $leaf_master : $branch_master}]
  }
  set items [drive_groups $groups $master $level]
  lappend counts [llength $items]
  incr level
}
[lindex $items 0 2] connect $source
puts "Scan enable tree: [llength $loads] loads on [$source getName], $level levels of\
  [join [lreverse $counts] {, }] buffers from the root"

# Connect the supplies of the new buffers
global_connect
