# Placed design checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
puts "Checking [file tail $::env(CHECK_DB)] with [file tail $::env(CHECK_SDC)]"

# Read the constraints and catch every name that matches nothing
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}
puts "Constraints read"

# Find unconstrained endpoints, ports without a delay and unclocked registers
foreach problem [sta::check_timing_cmd 1 1 0 1 1 0 0] {
  lappend failures "[lindex $problem 0] [lrange $problem 1 10]"
}
puts "Endpoints checked"

# Check each SRAM: placed and fixed, inside the core, on the grid, clear of the others
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "macro $name is off the site and row grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $macro && min([$box xMax], [$next xMax]) > max([$box xMin], [$next xMin])
        && min([$box yMax], [$next yMax]) > max([$box yMin], [$next yMin])} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
puts "[llength $macros] macros checked"

# Every supply pin is on its net, and each supply net is one grid. The grid is checked without
# the cells, whose rails it reaches only once they are legalized.
set supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supplies
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply net $net: $message"
  }
}
puts "$supplies supply pins checked"

# Give the verdict
foreach failure [lrange $failures 0 29] {
  puts "FAIL $failure"
}
if {[llength $failures] > 30} {
  puts "FAIL and [expr {[llength $failures] - 30}] more"
}
if {[llength $failures]} {
  puts "Placed design checks: [llength $failures] failures"
  exit 1
}
puts "Placed design checks: all passed"
