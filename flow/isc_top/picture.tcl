# Top layout picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 1.2
set width [expr {round([$die dx] * $scale / $dbu)}]
set height [expr {round([$die dy] * $scale / $dbu)}]
set colours {
  hub #1f5fbf
  queue #00a0a0
  ingress #2e8b3d
  control #e07b00
  broadcast #8a3fb0
  other #505050
}

proc svg_box {box fill {extra ""}} {
  upvar #0 dbu dbu scale scale die die
  set x [expr {([$box xMin] - [$die xMin]) * $scale / $dbu}]
  set y [expr {([$die yMax] - [$box yMax]) * $scale / $dbu}]
  set w [expr {max(([$box xMax] - [$box xMin]) * $scale / $dbu, 0.8)}]
  set h [expr {max(([$box yMax] - [$box yMin]) * $scale / $dbu, 0.8)}]
  format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" %s/>} $x $y $w $h $fill $extra
}

proc svg_text {x y text {size 13}} {
  format {<text x="%.1f" y="%.1f" font-family="DejaVu Sans" font-size="%d" text-anchor="middle">%s</text>} \
    $x $y $size $text
}

set out [open $::env(PICTURE_SVG) w]
puts $out "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"$width\" height=\"[expr {$height + 30}]\">"
puts $out [svg_box $die white {stroke="black" stroke-width="1"}]

# Draw the lanes, the keep-out and the cells by unit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out [svg_box $box #d8d8d8 {stroke="#606060" stroke-width="1"}]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) * $scale / $dbu}]
    set y [expr {([$die yMax] - ([$box yMin] + [$box yMax]) / 2) * $scale / $dbu}]
    puts $out [svg_text $x $y "[$inst getName] [$inst getOrient]"]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  switch -glob [$inst getName] {
    u_decision/store_* - u_decision/gate_* {set unit queue}
    u_dispatcher/* - u_result_collect/* - u_decision/* {set unit hub}
    u_row_ingress/* {set unit ingress}
    u_axi_lite_slave/* - u_control_regs/* {set unit control}
    u_crop_broadcast/* {set unit broadcast}
    default {set unit other}
  }
  puts $out [svg_box $box [dict get $colours $unit]]
}
foreach blockage [$block getBlockages] {
  puts $out [svg_box [$blockage getBBox] #f4b0b0 {stroke="#c00000" stroke-width="1"}]
}

# Mark the pins
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      puts $out [svg_box [$pin getBBox] #c00000]
    }
  }
}

# Legend
set x 10
foreach {unit label} {hub "hub (dispatcher, result select, decision)" queue "decision queue" ingress "row ingress" \
                      control "AXI and registers" broadcast "crop broadcast" other "other cells"} {
  puts $out [format {<rect x="%d" y="%d" width="10" height="10" fill="%s"/>} $x [expr {$height + 10}] [dict get $colours $unit]]
  puts $out [format {<text x="%d" y="%d" font-family="DejaVu Sans" font-size="12">%s</text>} \
    [expr {$x + 14}] [expr {$height + 20}] $label]
  incr x [expr {24 + 7 * [string length $label]}]
}
puts $out "</svg>"
close $out
puts "Picture of [$block getName] written to [file tail $::env(PICTURE_SVG)]"
