# Lane placement

source [file join [file dirname [info script]] geometry.tcl]

# Place lanes 0 to 3 west to east in R0, lanes 4 to 7 above them in MX
foreach lane $lanes {
  regexp {(\d+)$} [$lane getName] -> index
  set column [expr {$index % 4}]
  if {$index < 4} {
    set y $south_y
    set orientation R0
  } else {
    set y $north_y
    set orientation MX
  }
  set x [lindex $column_x $column]
  puts "Place [$lane getName] at ([format %.3f $x], [format %.3f $y]) $orientation"
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation $orientation -exact
  $lane setPlacementStatus FIRM
}
