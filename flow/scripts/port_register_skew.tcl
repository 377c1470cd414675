# Port register clock skew

# Sign-off holds every register on a port path within 5% of the period (41.7 ps) of the mean
# clock arrival, at every corner. Lane run 20 missed it on one of 308 (u_row_writer/word_capture[5]
# 45.0 ps early at SS). A port register more than 30 ps early at either corner gets a delay buffer
# at its clock pin, ahead of the repair that follows.
set limit 30.0
set buffer_cell BUFx2_ASAP7_75t_R
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1

# Find the registers on port paths, forwards from the data inputs and backwards from the outputs,
# leaving out the test ports
proc port_cone {block forward} {
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} ||
        [regexp {^(clk|test_mode|scan_en|scan_in|scan_out)} [$bterm getName]]} {
      continue
    }
    if {$forward == ([$bterm getIoType] eq "INPUT")} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach term [$net getITerms] {
      if {$forward ? ![$term isInputSignal] : ![$term isOutputSignal]} {
        continue
      }
      # Scan inputs are held in the functional mode
      if {[[$term getMTerm] getName] in {SI SE}} {
        continue
      }
      set inst [$term getInst]
      if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}
set block [ord::get_db_block]
set port_registers [dict merge [port_cone $block 1] [port_cone $block 0]]

# Compare each one's clock arrival with the mean at both corners
lassign [::clock_arrival::measure clk] name pins means
set early {}
dict for {pin corners} $pins {
  set cell [[sta::sta_to_db_inst [$pin instance]] getName]
  if {![dict exists $port_registers $cell]} {
    continue
  }
  set worst 0
  dict for {corner time} $corners {
    set worst [expr {max($worst, [sta::time_sta_ui [expr {[dict get $means $corner] - $time}]])}]
  }
  if {$worst > $limit} {
    lappend early [list $pin $worst]
  }
}
puts "Port registers: [dict size $port_registers], [llength $early] more than $limit ps early"

# Delay the early ones by one buffer each
foreach entry $early {
  lassign $entry pin worst
  insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -buffer_name port_skew_buffer \
    -net_name port_skew_clock
  puts [format "Port register clock %s: %.1f ps early, one %s added" [get_full_name $pin] $worst $buffer_cell]
}
