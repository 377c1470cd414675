# Top pin placement

source [file join [file dirname [info script]] geometry.tcl]

# Pins are 24 nm wide and 240 nm deep, centred on the M4 and M5 tracks (48 nm pitch, 12 nm offset).
set ::pin_size {0.024 0.24}

proc on_track {value} {
  expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lsort -dictionary $names
}

# Spread a group of pins evenly along one die edge between two coordinates
proc spread_pins {names side from to die_width die_height} {
  lassign $::pin_size width depth
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 0.096} {
    error "[llength $names] pins do not fit on the $side edge between $from and $to um"
  }
  set index 0
  foreach name $names {
    set along [on_track [expr {$from + ($index + 0.5) * $step}]]
    switch $side {
      north {
        place_pin -pin_name $name -layer M5 -location [list $along [expr {$die_height - $depth / 2}]] \
          -pin_size [list $width $depth]
      }
      south {
        place_pin -pin_name $name -layer M5 -location [list $along [expr {$depth / 2}]] \
          -pin_size [list $width $depth]
      }
      east {
        place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - $depth / 2}] $along] \
          -pin_size [list $depth $width]
      }
    }
    incr index
  }
  puts [format "Placed %d pins on the %s edge from %.3f to %.3f um" [llength $names] $side $from $to]
}

lassign $column_box column_x0 - column_x1 -
lassign $spine_box - spine_y0 - spine_y1
lassign $keepout_box keepout_x0 - keepout_x1 keepout_y1
set margin 2.0

# Row stream on the north edge above the control column
spread_pins [ports_like $block {row_*}] north [expr {$column_x0 + $margin}] [expr {$column_x1 - $margin}] \
  $die_width $die_height

# Decision port on the east edge at the spine
spread_pins [ports_like $block {gate_*}] east [expr {$spine_y0 + $margin}] [expr {$spine_y1 - $margin}] \
  $die_width $die_height

# Test, reset and control on the south edge, west of the keep-out
set south [concat [ports_like $block {test_mode scan_en scan_in* scan_out* rst_n}] [ports_like $block {s_axi_*}]]
set south [lsearch -all -inline -not -exact $south s_axi_aclk]
spread_pins $south south [expr {$column_x0 + $margin}] [expr {$keepout_x0 - $margin}] $die_width $die_height

# Clock pins on the keep-out's north edge, where the PLL outputs leave it
set centre [expr {($keepout_x0 + $keepout_x1) / 2}]
lassign $::pin_size pin_width pin_depth
foreach name {clk s_axi_aclk} offset {-1.0 1.0} {
  set x [on_track [expr {$centre + $offset}]]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$keepout_y1 + $pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth]
  puts [format "Placed %s at (%.3f, %.3f) on the keep-out's north edge" $name $x $keepout_y1]
}

# Check that no pin was left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place on the floorplan"
  }
}
