# Scan flop swap

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

# Swap every DFFHQN for the SDFH of the same drive and threshold
# Both give QN = !D, so the data polarity is kept. The instance keeps its name, and SI stays
# open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match ICG* $cell]} {
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $cell -> drive threshold]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
      error "scan swap: [$inst getName] is a $cell, which has no scan twin"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$threshold]

  # Note the nets on every pin, then replace the instance under the same name
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops replaced by SDFH"
