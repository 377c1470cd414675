# Mean clock arrival at a routed level's registers, at one corner

# Sign-off and flat timing measure a lane's clock as the mean arrival at its registers, while its
# Liberty view gives only the earliest and latest path behind the clock pin. In run 20 the two
# differed by 28 ps at SS (265 ps against the view's 236 ps midpoint), and a top balanced on the
# view's figure would leave the lanes that far behind its own registers. This writes the mean, in
# ps from the clock pin, for the one corner loaded (CORNERS), from the final database and its
# extracted parasitics, to INSERTION_FILE.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "clock_insertion: load one corner, not '$::env(CORNERS)'"
}
read_db $::env(INSERTION_DB)
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(INSERTION_SPEF)
set mean [mean_clock_arrival clk]
if {![string is double -strict $mean] || $mean <= 0} {
  error "clock_insertion: no mean clock arrival at the registers ($mean)"
}
set stream [open $::env(INSERTION_FILE) w]
puts $stream [format "%s %.1f" $::env(CORNERS) $mean]
close $stream
puts [format "Mean clk arrival at the registers at %s: %.1f ps" $::env(CORNERS) $mean]
