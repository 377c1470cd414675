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
