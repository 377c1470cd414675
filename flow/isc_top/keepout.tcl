# PLL keep-out

source [file join [file dirname [info script]] geometry.tcl]

lassign $keepout_box x0 y0 x1 y1
puts "Keep-out ([format %.3f $x0], $y0) to ([format %.3f $x1], $y1)"

# Block placement
odb::dbBlockage_create $block \
  [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]

# Block routing on M1 to M7
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Cut the rows that cross the keep-out, so that no tap or endcap lands in it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($y0 * $dbu) || [$box yMin] >= round($y1 * $dbu)} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set end_x [$box xMax]
  set west_sites [expr {int(floor((round($x0 * $dbu) - $origin_x) / double($step)))}]
  set east_start [expr {$origin_x + int(ceil((round($x1 * $dbu) - $origin_x) / double($step))) * $step}]
  set east_sites [expr {($end_x - $east_start) / $step}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_start $origin_y $orient HORIZONTAL $east_sites $step
  }
}
