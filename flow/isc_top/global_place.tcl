# Top after global placement

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] .. scripts scan_enable_tree.tcl]

# Release the unit fences
# They steer global placement only. The detailed placer keeps every other cell out of a region,
# and could then not legalize the port buffers under the row_ and s_axi_ pins.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  puts "Released region [$region getName]"
  odb::dbRegion_destroy $region
}

# Move cells out of the PLL keep-out
# Timing-driven global placement left six repair buffers inside the keep-out's hard blockage in
# run 20, which detailed placement moved out only later. They go to the row above its north edge
# here, so that the placed design never holds a cell in the keep-out.
set dbu [$block getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  if {[$blockage isSoft] || [$area getDX] != 45 * $dbu || [$area getDY] != 45 * $dbu} {
    continue
  }
  set moved 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] ||
        [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} {
      continue
    }
    $inst setLocation [$box xMin] [expr {[$area yMax] + 270}]
    incr moved
  }
  puts "Keep-out: $moved cells moved to its north edge"
}
