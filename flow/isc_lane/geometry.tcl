# Lane floorplan geometry

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Read the site
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Find the SRAMs by master, and sort them by kind and bank from their instance names
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {(image|feature|weight)_bank\[(\d+)\]} $name -> kind bank]} {
    error "SRAM [$inst getName] belongs to no image, feature or weight bank"
  }
  dict set banks $kind $bank $inst
}
foreach {kind count} {image 4 feature 4 weight 2} {
  if {![dict exists $banks $kind] || [dict size [dict get $banks $kind]] != $count} {
    error "expected $count $kind banks"
  }
}
set sram_master [[dict get $banks image 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Pairs west to east: the weight banks beside the weight fetch, then the image and feature
# banks under the array. Each pair faces pin edge to pin edge across its logic channel.
set pairs {{weight 0 1} {image 0 1} {image 2 3} {feature 0 1} {feature 2 3}}

# The channel is 12 um between pin edges, rounded so that both banks of a pair start on a site.
set channel [expr {[snap_up [expr {$sram_width + 12.0}] $site_width] - $sram_width}]
set pair_width [expr {2 * $sram_width + $channel}]
set pair_pitch [snap_up $pair_width $site_width]

# Core outline
# The margin is 8 rows (2.16 um), a whole number of sites, rows and M4 tracks, so that SRAMs
# flush with the core's south edge keep their M4 pins on track.
set margin [expr {8 * $row_height}]
set core_width [snap_up [expr {([llength $pairs] - 1) * $pair_pitch + $pair_width}] $site_width]
