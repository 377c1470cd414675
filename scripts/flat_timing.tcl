# Flat timing session

set root $::env(FLAT_ROOT)
set scope $::env(FLAT_SCOPE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set path_count $::env(FLAT_PATHS)
set started [clock seconds]

proc step {text} {
    puts "flat $::mode/$::corner [expr {[clock seconds] - $::started}]s: $text"
    flush stdout
}

# Keep what was reported so far for diagnosis
proc fail {text} {
    puts "FAIL: $::mode/$::corner: $text"
    flush stdout
    if {[info exists ::timing_report] && $::timing_report ne ""} {
        set channel [open $::out/timing.rpt w]
        puts -nonewline $channel "Incomplete: $text\n\n$::timing_report"
        close $channel
    }
    exit 1
}

proc ps {value} {
    if {$value eq "" || abs($value) > 1e20} { return INF }
    return [format %.1f $value]
}

proc capture {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} { error $message }
    return $text
}

# Add a titled section to a report
proc section {report title body} {
    upvar #0 $report text
    append text "== $title\n[string trimright $body]\n\n"
}

# A top-level port's own pin gives no net, so that net is found by the port's name
proc pin_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} { set net [get_nets -quiet [get_full_name $pin]] }
    return [expr {$net eq "NULL" ? "" : $net}]
}

proc summary {key value} {
    puts $::summary_file "$key\t$value"
}

file mkdir $out/liberty
set timing_report ""
set summary_file [open $out/summary.tsv w]
sta::set_thread_count 1
suppress_msg 1212
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {[catch {

# Read Liberty
# The kit gives the clock gates' CLK to GCLK fall arc a 'when' condition. Where case analysis holds
# a gate open, the timer then disables the arc and no clock reaches the gated registers, so the
# condition is removed here, as in the sign-off run.
step "reading Liberty for the $corner corner"
set inputs ""
foreach lib $::env(FLAT_LIBS) {
    set channel [open $lib rb]
    if {[string match *.gz $lib]} { zlib push gunzip $channel }
    set text [encoding convertfrom utf-8 [read $channel]]
    close $channel
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended} {
        set lib $out/liberty/[file tail [string map {.gz ""} $lib]]
        set channel [open $lib w]
        puts -nonewline $channel $text
        close $channel
        append inputs "Liberty  $lib ($mended clock gate arcs without condition)\n"
    } else {
        append inputs "Liberty  $lib\n"
    }
    read_liberty $lib
}

# Read and link the netlists
step "reading netlists"
read_verilog $::env(FLAT_LANE_NETLIST)
append inputs "Netlist  $::env(FLAT_LANE_NETLIST)\n"
if {$scope eq "top"} {
    read_verilog $::env(FLAT_TOP_NETLIST)
    append inputs "Netlist  $::env(FLAT_TOP_NETLIST)\n"
    set design isc_top
} else {
    set design isc_lane
}
if {![link_design $design]} { fail "link_design $design failed" }

# Check the link
# A cell that the link cannot find becomes a black box with a warning only.
set unlinked {}
set leaf_count 0
foreach instance [sta::network_leaf_instances] {
    incr leaf_count
    if {[get_property $instance liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    }
}
if {[llength $unlinked]} { fail "[llength $unlinked] instances have no Liberty cell or module, first [lrange $unlinked 0 4]" }
set lanes {}
if {$scope eq "top"} {
    foreach instance [get_cells -quiet -filter ref_name==isc_lane *] {
        if {![get_property $instance is_hierarchical]} { fail "[get_full_name $instance] is not linked to the lane netlist" }
        lappend lanes [get_full_name $instance]
    }
    if {![llength $lanes]} { fail "isc_top holds no isc_lane instance" }
    set lanes [lsort -dictionary $lanes]
}
step "linked $design: $leaf_count leaf instances, lanes: [expr {[llength $lanes] ? $lanes : {none}}]"
summary lanes [llength $lanes]
summary leaf_instances $leaf_count

# Read parasitics
# Every SPEF is read before anything is timed. A net's parasitics are reduced at its first delay
# calculation, and the lane's side of a boundary net read after that would be left out.
if {$scope eq "top"} {
    step "reading $::env(FLAT_TOP_SPEF)"
    read_spef $::env(FLAT_TOP_SPEF)
    append inputs "SPEF     $::env(FLAT_TOP_SPEF) on $design\n"
    foreach lane $lanes {
        step "reading $::env(FLAT_LANE_SPEF) on $lane"
        read_spef -path $lane $::env(FLAT_LANE_SPEF)
    }
    append inputs "SPEF     $::env(FLAT_LANE_SPEF) on each of [join $lanes {, }]\n"
} else {
    step "reading $::env(FLAT_LANE_SPEF)"
    read_spef $::env(FLAT_LANE_SPEF)
    append inputs "SPEF     $::env(FLAT_LANE_SPEF) on $design\n"
}
section timing_report Inputs $inputs

# Check the annotation
# A driver without loads (an unused input port) has no wire to annotate and is listed apart.
step "checking the parasitic annotation"
set text [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial_count]} {
    fail "report_parasitic_annotation gave no counts: $text"
}
set unloaded {}
set loaded {}
set partial {}
set listing ""
foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} { set listing whole; continue }
    if {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} { set listing part; continue }
    set name [string trim $line]
    if {$listing eq "" || $name eq ""} continue
    if {$listing eq "part"} { lappend partial $name; continue }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set port [get_ports -quiet $name]
        if {$port eq ""} { lappend loaded $name; continue }
        set pin [sta::get_port_pin_error port $name]
    }
    set net [pin_net $pin]
    if {$net eq "" || ![llength [sta::net_load_pins $net]]} { lappend unloaded $name } else { lappend loaded $name }
}
set body "Drivers without parasitics on a loaded net: [llength $loaded]\n"
append body "Drivers with part of their net unannotated: $partial_count\n"
append body "Drivers without loads, so without a net to annotate: [llength $unloaded]\n"
foreach name [lrange $unloaded 0 19] { append body "  $name\n" }
if {[llength $unloaded] > 20} { append body "  and [expr {[llength $unloaded] - 20}] more\n" }
foreach name [lrange $loaded 0 49] { append body "  unannotated: $name\n" }
foreach name [lrange $partial 0 49] { append body "  partly annotated: $name\n" }
section timing_report "Parasitic annotation" $body
summary unannotated_loaded [llength $loaded]
summary partially_annotated $partial_count
if {[llength $loaded] || $partial_count} {
    fail "annotation: [llength $loaded] loaded drivers unannotated (first [lrange $loaded 0 4]), $partial_count partly annotated ([lrange $partial 0 4])"
}
step "annotation complete: every loaded net has parasitics, [llength $unloaded] unloaded drivers"
if {[info exists ::env(FLAT_STOP)] && $::env(FLAT_STOP) eq "annotation"} {
    close $summary_file
    puts "flat $mode/$corner: annotation check passed"
    exit 0
}

# Write the flat constraints
# The top's SDC derates the lane's Liberty view, which a flat design does not contain. Its lines
# are replaced by the lane's own derate on the SRAM, read from the lane's SDC of the same mode,
# and flat_scope_arrival is called once the clock helper is sourced.
step "writing the flat constraints"
set source_sdc $root/constraints/$design/$mode.sdc
set channel [open $source_sdc]
set lines [split [read $channel] \n]
close $channel
set changes ""
set rewritten {}
if {$scope eq "top"} {
    set lane_sdc $root/constraints/isc_lane/$mode.sdc
    set channel [open $lane_sdc]
    set sram_derates {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_timing_derate\s+(-early|-late)\s.*\[get_lib_cells \*/fakeram_256x64\]\s*$} $line -> side]} {
            dict set sram_derates $side $line
        }
    }
    close $channel
    if {[dict size $sram_derates] != 2} { fail "$lane_sdc: expected an early and a late derate on */fakeram_256x64" }
    set replaced 0
    foreach line $lines {
        if {[regexp {^set_timing_derate\s+(-early|-late)\s.*\[get_lib_cells \*/isc_lane\]\s*$} $line -> side]} {
            lappend rewritten "# flat: replaced '$line'" [dict get $sram_derates $side]
            append changes "replaced: $line\n    with: [dict get $sram_derates $side]\n"
            incr replaced
        } else {
            lappend rewritten $line
        }
    }
    if {$replaced != 2} { fail "$source_sdc: expected 2 derate lines on */isc_lane, found $replaced" }
    set lines $rewritten
    set rewritten {}
}
set hooked 0
foreach line $lines {
    lappend rewritten $line
    if {[regexp {^source /opt/signoff/sdc.tcl\s*$} $line]} {
        lappend rewritten "flat_scope_arrival"
        append changes "added after '$line': flat_scope_arrival\n"
        incr hooked
    }
}
if {$hooked != 1} { fail "$source_sdc: expected one 'source /opt/signoff/sdc.tcl', found $hooked" }
set flat_sdc $out/flat.sdc
set channel [open $flat_sdc w]
puts $channel "# Flat variant of $source_sdc"
puts $channel [join $rewritten \n]
close $channel

# Keep the port reference on this level's registers
# Port budgets count from the mean clock arrival at the registers of the level being signed off,
# without its macros. Flat, the lanes' registers and SRAMs would join that mean and move the
# reference pin of the top's port delays, so they are left out of it.
set partition_pattern [expr {[llength $lanes] ? "^([join $lanes |])/" : {^$}}]
proc flat_scope_arrival {} {
    proc ::clock_arrival::macros {} { return fakeram_256x64 }
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [all_latencies $skip] {
            dict for {pin corners} $pins {
                if {![regexp $::partition_pattern [sta::get_full_name $pin]]} { dict set found $clock $pin $corners }
            }
        }
        return $found
    }
}

# Read the constraints
step "reading $flat_sdc"
set ::clock_tree_built 1
cd $root
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
set body "Source:     $source_sdc\nFlat copy:  $flat_sdc\n$changes"
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    append body "Port reference pin for $clock: $pin\n"
}
append body "Clocks are propagated. One corner ($corner) is loaded in this session.\n"
append body "Setup figures include recovery and clock gating setup checks, hold figures removal and clock gating hold checks.\n"
section timing_report Constraints $body

# Summarize setup and hold
step "timing setup and hold"
set body ""
foreach {check side} {setup max hold min} {
    set wns [ps [sta::worst_slack -$side]]
    set tns [ps [sta::total_negative_slack -$side]]
    set failing [sta::endpoint_violation_count $side]
    append body [format "%-6s WNS %10s ps  TNS %12s ps  failing endpoints %d\n" $check $wns $tns $failing]
    summary ${check}_wns_ps $wns
    summary ${check}_tns_ps $tns
    summary ${check}_failing $failing
}
section timing_report "Setup and hold" $body
step [string trimright $body]

# Report the worst paths in full
foreach {check side} {setup max hold min} {
    set text [capture {report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1}]
    section timing_report "Worst $check path" $text
}

# Check that a pin ends a path
# A pin that gates a clock ends a clock gating check, which the timer infers without an edge.
proc is_endpoint {pin} {
    if {[$pin is_top_level_port] && [get_property $pin direction] ne "input"} { return 1 }
    set found 0
    set vertex [lindex [$pin vertices] end]
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
        if {[regexp {setup|hold|recovery|removal} [[$edges next] role]]} { set found 1 }
    }
    $edges finish
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        if {[sta::is_clock [[[$edges next] to] pin]]} { set found 1 }
    }
    $edges finish
    return $found
}

# Collect the endpoints in the data fanout of some pins
proc fanout_endpoints {pins} {
    set seen {}
    foreach pin $pins { dict set seen $pin 1 }
    set queue $pins
    set found {}
    while {[llength $queue]} {
        set pin [lindex $queue end]
        set queue [lreplace $queue end end]
        if {[is_endpoint $pin]} { lappend found $pin }
        set edges [[lindex [$pin vertices] end] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ni {wire combinational "tristate enable" "tristate disable" "Latch D to Q" "Reg Set/Clr"}} continue
            set to [[$edge to] pin]
            if {[sta::is_clock $to] || [dict exists $seen $to]} continue
            dict set seen $to 1
            lappend queue $to
        }
        $edges finish
    }
    return $found
}

# Map lane ports to the leaf pins behind them
# The paths through u_laneN/PORT are the paths through the loads of that net inside the lane
# (an input) or outside it (an output).
step "timing the lane ports"
if {$scope eq "top"} {
    set instances $lanes
    set ports {}
    set prefix_length [string length [lindex $lanes 0]/]
    foreach pin [get_pins [lindex $lanes 0]/*] { lappend ports [string range [get_full_name $pin] $prefix_length end] }
} else {
    set instances [list ""]
    set ports [lmap port [get_ports *] { get_full_name $port }]
}
set ports [lsort -dictionary [lsearch -all -inline -not $ports clk]]
set inward {}
set outward {}
foreach instance $instances {
    set prefix [expr {$instance eq "" ? "" : "$instance/"}]
    foreach port $ports {
        if {$instance eq ""} {
            set pin [sta::get_port_pin_error port $port]
        } else {
            set pin [get_pins $prefix$port]
        }
        set direction [get_property $pin direction]
        dict set directions $port $direction
        set net [pin_net $pin]
        set loads [expr {$net eq "" ? {} : [sta::net_load_pins $net]}]
        set behind {}
        if {$direction eq "input"} {
            foreach load $loads { if {$prefix eq "" || [string first $prefix [get_full_name $load]] == 0} { lappend behind $load } }
            foreach load $behind { dict set inward $load $prefix$port }
        } elseif {$instance eq ""} {
            set behind [list $pin]
        } else {
            foreach load $loads { if {[string first $prefix [get_full_name $load]] != 0} { lappend behind $load } }
            foreach load $behind { dict set outward $load $prefix$port }
        }

        # Search the paths through those loads
        # The slack at a load can be too good: where another launch of the same clock edge covers
        # this one (a hold mux, a reset gate), the timer drops this launch's arrival and the
        # required time beyond that point with it. A path search keeps it, and is quick when its
        # endpoints are restricted to the pin's fanout. It may only find a worse slack.
        set cone [fanout_endpoints $behind]
        dict set port_cone $prefix$port $cone
        set through [lmap load $behind { expr {$load in $cone ? [continue] : $load} }]
        foreach side {max min} {
            if {![llength $behind]} { dict set port_slack $port $instance $side none; continue }
            set worst 1e30
            if {[llength $cone]} {
                set ends [find_timing_paths {*}[expr {[llength $through] ? [list -through $through] : {}}] -to $cone \
                    -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                if {[llength $ends]} { set worst [get_property [lindex $ends 0] slack] }
            }
            set load_slack 1e30
            foreach load $behind { set load_slack [expr {min($load_slack, [get_property $load slack_$side])}] }
            if {$worst > $load_slack + 0.5} {
                fail "$prefix$port: the $side path search found [ps $worst] ps, the loads [ps $load_slack] ps, so its fanout missed an endpoint"
            }
            dict set port_slack $port $instance $side $worst
        }
    }
}

# Tabulate the port slacks
# 'none' marks a port with nothing behind it, INF one that no constrained path crosses.
set worst_port [dict create max {1e30 - -} min {1e30 - -}]
foreach {check side} {setup max hold min} {
    set header [format "%-20s %-6s" Port Dir]
    foreach instance $instances { append header [format " %9s" [expr {$instance eq "" ? "isc_lane" : $instance}]] }
    append header [format " %9s" Worst]
    set body "$header\n[string repeat - [string length $header]]\n"
    foreach instance $instances { set by_instance($instance) {1e30 -} }
    foreach port $ports {
        set row [format "%-20s %-6s" $port [dict get $directions $port]]
        set port_worst 1e30
        foreach instance $instances {
            set value [dict get $port_slack $port $instance $side]
            if {$value eq "none"} { append row [format " %9s" none]; continue }
            append row [format " %9s" [ps $value]]
            set port_worst [expr {min($port_worst, $value)}]
            if {$value < [lindex $by_instance($instance) 0]} { set by_instance($instance) [list $value $port] }
            if {$value < [lindex [dict get $worst_port $side] 0]} {
                dict set worst_port $side [list $value $instance $port]
            }
        }
        append body "$row[format " %9s" [ps $port_worst]]\n"
    }
    section timing_report "Lane port $check slack (ps)" $body
    set rows($check) [array get by_instance]
    array unset by_instance
}
set body [format "%-10s %10s %-20s %10s %-20s\n" Instance Setup Port Hold Port]
foreach instance $instances {
    lassign [dict get $rows(setup) $instance] setup setup_port
    lassign [dict get $rows(hold) $instance] hold hold_port
    append body [format "%-10s %10s %-20s %10s %-20s\n" [expr {$instance eq "" ? "isc_lane" : $instance}] \
        [ps $setup] $setup_port [ps $hold] $hold_port]
}
section timing_report "Worst port slack by instance (ps)" $body
foreach {check side} {setup max hold min} {
    lassign [dict get $worst_port $side] value instance port
    summary port_${check}_worst_ps [ps $value]
    summary port_${check}_worst_pin [expr {$instance eq "" ? $port : "$instance/$port"}]
}

# Find the paths across the lane boundary
# Inward paths pass a lane's input pin, outward ones an output pin; a path from one lane to
# another is in both lists. The timer frees its path ends at the next search, so each one is
# copied out at once.
set boundary_paths {}
if {$scope eq "top"} {
    set inputs_of_lanes {}
    set outputs_of_lanes {}
    foreach instance $lanes {
        foreach port $ports {
            if {[dict get $directions $port] eq "input"} { lappend inputs_of_lanes $instance/$port } else { lappend outputs_of_lanes $instance/$port }
        }
    }
    foreach {check side} {setup max hold min} {
        foreach {way through crossing} [list inward $inputs_of_lanes $inward outward $outputs_of_lanes $outward] {
            step "finding the $path_count worst $check paths $way across the lanes"
            set found {}
            foreach end [find_timing_paths -through [get_pins $through] -path_delay $side -group_path_count $path_count \
                    -endpoint_path_count 1 -sort_by_slack] {
                set pins [[$end path] pins]
                set lane_pin ?
                foreach pin $pins { if {[dict exists $crossing $pin]} { set lane_pin [dict get $crossing $pin] } }
                set capture_pin [get_property $end endpoint_clock_pin]
                set capture_clock [get_property $end endpoint_clock]
                lappend found [dict create slack [get_property $end slack] lane_pin $lane_pin pins $pins \
                    startpoint [get_full_name [get_property $end startpoint]] endpoint [get_full_name [get_property $end endpoint]] \
                    launch_clock [get_name [get_property $end startpoint_clock]] \
                    capture_clock [expr {$capture_clock in {"" NULL} ? "" : [get_name $capture_clock]}] \
                    capture_pin [expr {$capture_pin in {"" NULL} ? "" : $capture_pin}]]
            }
            set found [lrange [lsort -real -index 1 $found] 0 $path_count-1]
            dict set boundary_paths $check $way $found
            set body [format "%10s  %-22s %-60s %s\n" Slack "Lane pin" Startpoint Endpoint]
            foreach path $found {
                append body [format "%10s  %-22s %-60s %s\n" [ps [dict get $path slack]] [dict get $path lane_pin] \
                    [dict get $path startpoint] [dict get $path endpoint]]
            }
            if {![llength $found]} { append body "no constrained path\n" }
            section timing_report "Worst $check paths $way across the lane boundary (ps)" $body
            summary boundary_${check}_${way}_ps [expr {[llength $found] ? [ps [dict get [lindex $found 0] slack]] : "none"}]
        }
    }
}

# Clock tree across both levels
source $root/scripts/clock_tree.tcl

# Top-side delay at the lane ports
# Every figure is what the lane's own SDC would state for the port: the top's data arrival at an
# input, or the top's share of the cycle at an output, counted from the lane's mean register clock
# arrival. The timer gives no time at the boundary node itself, so each figure is read at the end
# of the wire that is harder on the lane: the latest arrival at the lane's first loads, the
# earliest at the top's driver, the setup required time at the lane's driver and the hold
# required time at the top's loads.
if {$scope eq "top"} {
    step "measuring the top-side delay at the lane ports"

    # Average the register clock arrival of each level
    # Each register counts midway between its early and late arrival, and SRAMs are left out,
    # as at_mean_arrival does.
    set register_times {}
    dict for {pin clocks} $arrival {
        if {![dict exists $clocks clk] || [[[$pin instance] cell] name] eq "fakeram_256x64"} continue
        set group [expr {[regexp $partition_pattern [get_full_name $pin] -> lane] ? $lane : $own_group}]
        dict lappend register_times $group [expr {[tcl::mathop::+ {*}[dict get $clocks clk]] / 2}]
    }
    set lane_edge {}
    foreach group [concat [list $own_group] $lanes] {
        if {![dict exists $register_times $group]} { fail "no clk register of $group has a clock arrival" }
        set times [dict get $register_times $group]
        dict set lane_edge $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        summary clock_clk_registers_$group [llength $times]
        summary clock_clk_register_mean_${group}_ps [ps [dict get $lane_edge $group]]
    }
    set clock_period [sta::time_sta_ui [[sta::find_clock clk] period]]

    # List the clocked arrivals at a pin: time, launch clock and edge, and the path itself
    proc arrivals {pin side transitions} {
        set found {}
        foreach vertex [$pin vertices] {
            foreach transition $transitions {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
                    lappend found [list [sta::time_sta_ui [$path arrival]] $clock $mark $path]
                }
                $paths finish
            }
        }
        return $found
    }

    # Count an input from the start of the lane clock cycle in which it was launched
    # A launch on a falling aclk edge in func starts a cycle of its own, and one at mid-period
    # keeps the half cycle that it loses.
    proc cycle_start {clock mark} {
        set edge [sta::time_sta_ui [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]]
        return [expr {floor($edge / $::clock_period + 1e-6) * $::clock_period}]
    }

    proc path_startpoint {path} {
        set start ""
        foreach pin [$path pins] {
            if {[sta::is_clock $pin]} break
            set start $pin
        }
        return [get_full_name $start]
    }

    proc harder {side figure worst} {
        expr {$worst eq "" || ($side eq "max" ? $figure > [lindex $worst 0] : $figure < [lindex $worst 0])}
    }

    # Measure every lane pin
    # An output's required time at the reading pin is its arrival there plus the slack of the
    # worst path through it, searched for each transition. Where several launches reach the
    # pin, the arrival that is harder on the lane is taken.
    set channel [open $out/port_delay.tsv w]
    puts $channel [join {instance pin direction lane_edge_ps max_delay_ps max_point min_delay_ps min_point} \t]
    set measured 0
    set untimed 0
    foreach instance $lanes {
        set edge [dict get $lane_edge $instance]
        foreach port $ports {
            set pin [sta::find_pin $instance/$port]
            set direction [dict get $directions $port]
            set net [pin_net $pin]
            set ends {inside,driver {} outside,driver {} inside,load {} outside,load {}}
            if {$net ne ""} {
                foreach {kind pins} [list driver [sta::net_driver_pins $net] load [sta::net_load_pins $net]] {
                    foreach end $pins {
                        set where [expr {[string first $instance/ [get_full_name $end]] == 0 ? "inside" : "outside"}]
                        dict lappend ends $where,$kind $end
                    }
                }
            }
            if {$direction eq "output" && [llength [dict get $ends inside,load]]} {
                fail "$instance/$port: cells inside the lane load this output too, so its required time at the lane's driver is not the top's alone"
            }
            set row [list $instance $port $direction [ps $edge]]
            foreach side {max min} {
                set slack [dict get $port_slack $port $instance $side]
                if {$slack eq "none" || abs($slack) > 1e20} {
                    lappend row untimed -
                    incr untimed
                    continue
                }
                set reading [dict get {input,max inside,load input,min outside,driver output,max inside,driver output,min outside,load} \
                    $direction,$side]
                set worst ""
                foreach end [dict get $ends $reading] {
                    if {$direction eq "input"} {
                        foreach found [arrivals $end $side {rise fall}] {
                            lassign $found time clock mark path
                            set figure [expr {$time - [cycle_start $clock $mark] - $edge}]
                            if {[harder $side $figure $worst]} { set worst [list $figure [path_startpoint $path]] }
                        }
                        continue
                    }
                    foreach transition {rise fall} {
                        set found [find_timing_paths -${transition}_through $end -to [dict get $port_cone $instance/$port] \
                            -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                        if {![llength $found]} continue
                        set path_slack [get_property [lindex $found 0] slack]
                        set point [get_full_name [get_property [lindex $found 0] endpoint]]
                        set times [lmap item [arrivals $end $side $transition] { lindex $item 0 }]
                        if {![llength $times]} continue
                        if {$side eq "max"} {
                            set figure [expr {$edge + $clock_period - [tcl::mathfunc::min {*}$times] - $path_slack}]
                        } else {
                            set figure [expr {$edge - [tcl::mathfunc::max {*}$times] + $path_slack}]
                        }
                        if {[harder $side $figure $worst]} { set worst [list $figure $point] }
                    }
                }
                if {$worst eq ""} { fail "$instance/$port has $side slack [ps $slack] ps but no clocked path at its [string map {, " "} $reading]" }
                lappend row [ps [lindex $worst 0]] [lindex $worst 1]
            }
            puts $channel [join $row \t]
            dict set port_delay $port $instance [lrange $row 4 end]
            incr measured
        }
    }
    close $channel
    summary port_delay_rows $measured
    summary port_delay_untimed $untimed
    step "measured $measured lane pins ($untimed figures untimed), wrote $out/port_delay.tsv"

    # Tabulate the figures
    foreach {side title rule} {
        max "Top-side delay at the lane ports for -max (ps)" "The largest figure of each port is the worst."
        min "Top-side delay at the lane ports for -min (ps)" "The smallest figure of each port is the worst."
    } {
        set offset [expr {$side eq "max" ? 0 : 2}]
        set header [format "%-20s %-6s" Port Dir]
        foreach instance $lanes { append header [format " %9s" $instance] }
        append header [format " %9s  %-9s %s" Worst Instance "Start or end point"]
        set body "$header\n[string repeat - [string length $header]]\n"
        foreach port $ports {
            append body [format "%-20s %-6s" $port [dict get $directions $port]]
            set worst ""
            foreach instance $lanes {
                lassign [lrange [dict get $port_delay $port $instance] $offset end] figure point
                append body [format " %9s" $figure]
                if {$figure ne "untimed" && [harder $side $figure $worst]} { set worst [list $figure $instance $point] }
            }
            if {$worst eq ""} { set worst {untimed - -} }
            append body [format " %9s  %-9s %s\n" {*}$worst]
        }
        append body "\nInputs: data arrival minus the lane's mean register clock arrival, read at the lane's first loads for -max and at the top's driver for -min.\n"
        append body "Outputs: the lane's mean register clock arrival, plus the period for -max, minus the setup or hold required time, read at the lane's driver for -max and at the top's loads for -min.\n"
        append body "Mean register clock arrival of clk: [join [lmap group [concat [list $own_group] $lanes] { format {%s %s} $group [ps [dict get $lane_edge $group]] }] {, }]\n"
        append body "$rule 'untimed' marks a pin that no constrained path crosses. Per pin: $out/port_delay.tsv"
        section timing_report $title $body
    }
}

# Write the timing report
set channel [open $out/timing.rpt w]
puts -nonewline $channel "Flat timing of $design, mode $mode, corner $corner\n\n$timing_report"
close $channel
step "wrote $out/timing.rpt"

} message]} {
    puts $::errorInfo
    fail "session error: $message"
}

close $summary_file
step "done"
