# Supply bumps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[[ord::get_db] getTech] findLayer M9]
set die [$block getDieArea]

# Each rail has a 16 um bump every 50 um in both directions, VSS offset half a pitch from VDD.
set pitch [expr {50 * $dbu}]
set half_pad [expr {8 * $dbu}]
set columns [expr {int(([$die dx] - 2 * $half_pad) / ($pitch / 2))}]
set rows [expr {int(([$die dy] - 2 * $half_pad) / ($pitch / 2))}]
set origin_x [expr {[$die xMin] + ([$die dx] - $columns * $pitch / 2) / 2}]
set origin_y [expr {[$die yMin] + ([$die dy] - $rows * $pitch / 2) / 2}]

foreach name {VDD VSS} type {POWER GROUND} parity {0 1} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial

  # Collect the rail's M9 straps
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Pin the straps under each bump pad, where the current enters
  set bumps 0
  set pins 0
  for {set column 0} {$column <= $columns} {incr column} {
    for {set row 0} {$row <= $rows} {incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set x [expr {$origin_x + $column * $pitch / 2}]
      set y [expr {$origin_y + $row * $pitch / 2}]
      incr bumps
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set left [expr {max($x0, $x - $half_pad)}]
        set right [expr {min($x1, $x + $half_pad)}]
        set bottom [expr {max($y0, $y - $half_pad)}]
        set top [expr {min($y1, $y + $half_pad)}]
        if {$left < $right && $bottom < $top} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $m9 $left $bottom $right $top
          $pin setPlacementStatus FIRM
          incr pins
        }
      }
    }
  }
  puts "Supply $name: $bumps bumps, $pins pins on M9 straps"
}
