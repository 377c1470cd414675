# ECO cells picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 1.2
set width [expr {round([$die dx] * $scale / $dbu)}]
set height [expr {round([$die dy] * $scale / $dbu)}]
set groups {
  register "mask registers" #d00000
  write "taps, decode and write enable" #e07b00
  read "read and response terms" #8a3fb0
  compare "compare terms" #1f5fbf
  hold "hold buffers" #2e8b3d
}

proc group_of {name} {
  switch -glob $name {
    u_control_regs/class_enable* {return register}
    eco_class_enable_* - eco_index* - eco_request - eco_select* - eco_write* - eco_running - eco_tap_* {return write}
    eco_read* - eco_ack_* {return read}
    eco_compare_* - eco_sel_valid {return compare}
    eco_hold_* {return hold}
  }
  return ""
}

proc position {box} {
  upvar #0 dbu dbu scale scale die die
  list [expr {(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) * $scale / $dbu}] \
    [expr {([$die yMax] - ([$box yMin] + [$box yMax]) / 2) * $scale / $dbu}]
}

set out [open $::env(PICTURE_SVG) w]
puts $out "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"$width\" height=\"[expr {$height + 30}]\">"
puts $out [format {<rect x="0" y="0" width="%d" height="%d" fill="white" stroke="black"/>} $width $height]

# Draw the lanes and the start cells faintly, then mark each ECO cell
set marks {}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    lassign [position $box] x y
    set w [expr {([$box xMax] - [$box xMin]) * $scale / $dbu}]
    set h [expr {([$box yMax] - [$box yMin]) * $scale / $dbu}]
    puts $out [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#e4e4e4" stroke="#808080"/>} \
      [expr {$x - $w / 2}] [expr {$y - $h / 2}] $w $h]
    puts $out [format {<text x="%.1f" y="%.1f" font-family="DejaVu Sans" font-size="13" text-anchor="middle">%s</text>} \
      $x $y [$inst getName]]
    continue
  }
  set group [group_of $name]
  if {$group ne ""} {
    lappend marks [list {*}[position $box] $group]
    dict incr counts $group
  } elseif {[$master getType] eq "CORE"} {
    lassign [position $box] x y
    puts $out [format {<rect x="%.1f" y="%.1f" width="0.8" height="0.8" fill="#b8b8b8"/>} $x $y]
  }
}
foreach mark $marks {
  lassign $mark x y group
  set colour [lindex $groups [expr {[lsearch -exact $groups $group] + 2}]]
  puts $out [format {<circle cx="%.1f" cy="%.1f" r="3" fill="%s" stroke="black" stroke-width="0.5"/>} $x $y $colour]
}

# Legend with each group's count
set x 10
foreach {group label colour} $groups {
  set text "$label ([expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}])"
  puts $out [format {<circle cx="%d" cy="%d" r="5" fill="%s" stroke="black" stroke-width="0.5"/>} [expr {$x + 5}] \
    [expr {$height + 15}] $colour]
  puts $out [format {<text x="%d" y="%d" font-family="DejaVu Sans" font-size="12">%s</text>} \
    [expr {$x + 14}] [expr {$height + 20}] $text]
  incr x [expr {28 + 7 * [string length $text]}]
}
puts $out "</svg>"
close $out
puts "ECO picture: [llength $marks] cells marked in [file tail $::env(PICTURE_SVG)]"
if {[llength $marks] == 0} {
  error "ECO picture: no ECO cell found in $::env(PICTURE_DB)"
}
