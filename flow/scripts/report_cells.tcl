# Cell count report

read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells by kind and threshold
set counts [dict create cells 0 taps 0 srams 0 flops 0 scan_flops 0 clock_gates 0 slvt 0]
set areas [dict create cells 0.0 taps 0.0 srams 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set kind srams
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set kind taps
  } else {
    set kind cells
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    }
    if {[string match SDFH* $name]} {
      dict incr counts scan_flops
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

set cells [dict get $counts cells]
puts "Design        [$block getName]"
puts "Cells         $cells ([format %.1f [dict get $areas cells]] um2), not counting taps and SRAMs"
puts "Flops         [dict get $counts flops], of which [dict get $counts scan_flops] scan flops"
puts "Clock gates   [dict get $counts clock_gates]"
puts "SLVT share    [format %.1f [expr {100.0 * [dict get $counts slvt] / max($cells, 1)}]]% of cells"
puts "Taps          [dict get $counts taps] ([format %.1f [dict get $areas taps]] um2)"
puts "SRAMs         [dict get $counts srams] ([format %.1f [dict get $areas srams]] um2)"

# Utilization, once there is a core
set core [$block getCoreArea]
if {[$core dx] > 0} {
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas srams]}]
  puts "Core          [format %.3f [expr {[$core dx] / double($dbu)}]] x [format %.3f [expr {[$core dy] / double($dbu)}]] um"
  puts "Utilization   [format %.2f [expr {100.0 * $used / $core_area}]]% (cells, taps and SRAMs over the core)"
}
