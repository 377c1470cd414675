#!/usr/bin/env tclsh
# Lane instance port slack

proc say {text} {
    puts "instance_slack: $text"
    flush stdout
}

proc fail {text} {
    puts "instance_slack: FAIL, $text"
    exit 1
}

# Read the options
set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
set flat_dir build/flat
set table_file doc/instance_slack.rst
set run_name ""
for {set index 0} {$index < [llength $argv]} {incr index} {
    set option [lindex $argv $index]
    if {$index + 1 >= [llength $argv]} { set option "" }
    set value [lindex $argv [incr index]]
    switch -- $option {
        --flat { set flat_dir [string trimright $value /] }
        --table { set table_file $value }
        --run { set run_name $value }
        default {
            puts "usage: scripts/instance_slack.tcl \[--flat DIR\] \[--table FILE\] \[--run NAME\]"
            fail "unknown or incomplete options: $argv"
        }
    }
}

proc read_text {path} {
    if {[catch {open $path} channel]} { fail "$path is missing" }
    set text [read $channel]
    close $channel
    return $text
}

# Check that the run finished
say "reading the flat run in $flat_dir"
set summary_text [read_text $flat_dir/summary.txt]
if {![regexp -line {^flat: (PASS|FAIL),} $summary_text]} { fail "$flat_dir/summary.txt holds no verdict, so the flat run did not finish" }
if {![regexp -line {^Lane from .*$} $summary_text origin]} { fail "$flat_dir/summary.txt does not say where its inputs came from" }
set source_lines [list $origin]

# Read the worst port slack of each instance
# Setup counts at SS only, hold at SS and FF.
set checks {func slow setup func slow hold func fast hold shift slow setup shift slow hold shift fast hold}
set instance_set ""
set reports {}
set results {}
foreach {mode corner check} $checks {
    set folder $flat_dir/${mode}_$corner
    if {[dict exists $reports $mode $corner]} {
        set lines [dict get $reports $mode $corner]
    } else {
        set status [string trim [read_text $folder/status]]
        if {$status ne "0"} { fail "the $mode $corner session of the flat run ended with status $status" }
        set report [read_text $folder/timing.rpt]
        foreach line [split $report \n] {
            if {[regexp {^(Netlist|SPEF) } $line] && $line ni $source_lines} { lappend source_lines $line }
        }
        set lanes ""
        foreach line [split [read_text $folder/summary.tsv] \n] {
            lassign [split $line \t] key value
            if {$key eq "lanes"} { set lanes $value }
        }
        if {![string is integer -strict $lanes]} { fail "$folder/summary.tsv gives no lane count" }

        set lines {}
        set inside 0
        foreach line [split $report \n] {
            if {$line eq "== Worst port slack by instance (ps)"} {
                set inside 1
                continue
            }
            if {!$inside} continue
            if {[string match "== *" $line] || [string trim $line] eq ""} break
            if {[string match "Instance *" $line]} continue
            if {![regexp {^(\S+)\s+(-?[0-9.]+|INF)\s+(\S+)\s+(-?[0-9.]+|INF)\s+(\S+)\s*$} $line -> instance setup setup_pin hold hold_pin]} {
                fail "$folder/timing.rpt: cannot read '$line'"
            }
            lappend lines [list $instance $setup $setup_pin $hold $hold_pin]
        }
        if {![llength $lines]} { fail "$folder/timing.rpt has no section 'Worst port slack by instance (ps)'" }
        if {[llength $lines] != $lanes} { fail "$folder/timing.rpt lists [llength $lines] instances, the session linked $lanes" }
        set instances [lsort [lmap row $lines { lindex $row 0 }]]
        if {$instance_set eq ""} {
            set instance_set $instances
        } elseif {$instances ne $instance_set} {
            fail "$folder/timing.rpt lists other instances than the other sessions"
        }
        dict set reports $mode $corner $lines
        say "read $folder/timing.rpt: [llength $lines] instances"
    }
    foreach row $lines {
        lassign $row instance setup setup_pin hold hold_pin
        set slack [expr {$check eq "setup" ? $setup : $hold}]
        set pin [expr {$check eq "setup" ? $setup_pin : $hold_pin}]
        dict set results $mode $instance $corner,$check [list $slack $pin]
    }
}

# Judge every figure
set misses {}
set untimed {}
dict for {mode instance_results} $results {
    dict for {instance figures} $instance_results {
        dict for {key figure} $figures {
            lassign $figure slack pin
            lassign [split $key ,] corner check
            set name "$mode [dict get {slow SS fast FF} $corner] $check $instance"
            if {$slack eq "INF"} {
                lappend untimed $name
            } elseif {$slack < 0} {
                lappend misses "$name $slack ps ($pin)"
            }
        }
    }
}

# Say where a flat run's inputs came from
proc run_origin {line} {
    if {[regexp {^Lane from the (.*), top from the (.*) \(copies in (.*)\)\.$} $line -> lane top copies]} {
        return "with the lane from the $lane and the top from the $top (copies in ``$copies``)"
    }
    return "whose summary says: $line"
}

# Write the tables
set text ".. Generated by scripts/instance_slack.tcl, so do not edit it by hand.\n"
append text ".. From the flat run in $flat_dir:\n"
foreach line $source_lines { append text "..   $line\n" }
append text "
Lane instance port slack
========================

The lane (``isc_lane``) is placed eight times in ``isc_top`` and timed flat
with the top by ``scripts/flat_timing.sh``, with the extracted parasitics of
both levels. The tables give each instance's worst slack at any of its pins in
that run: setup at SS, and hold at SS and FF. A negative figure means that one
of the lane's port paths fails in the flat design, inside the lane or in the
top. Pin is the lane pin of the worst path.

The figures are from the flat run in ``$flat_dir``[expr {$run_name eq "" ? "" : " ($run_name)"}], [run_origin [lindex $source_lines 0]].
You can write this page again after another run:

.. code-block:: sh

   scripts/instance_slack.tcl --flat build/flat
"
set columns {Instance "Setup SS (ps)" Pin "Hold SS (ps)" Pin "Hold FF (ps)" Pin}
set widths [lmap column $columns { string length $column }]
set rows {}
dict for {mode instance_results} $results {
    dict for {instance figures} $instance_results {
        set row [list $instance]
        foreach key {slow,setup slow,hold fast,hold} {
            lassign [dict get $figures $key] slack pin
            lappend row $slack "``$pin``"
        }
        dict lappend rows $mode $row
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_line {cells widths} {
    set line [join [lmap cell $cells width $widths { format "%-*s" $width $cell }] "  "]
    return "[string trimright $line]\n"
}
foreach {mode heading} {func "Functional mode (func)" shift "Scan shift mode (shift)"} {
    append text "\n$heading\n[string repeat - [string length $heading]]\n\n"
    append text "$rule\n[table_line $columns $widths]$rule\n"
    foreach row [dict get $rows $mode] { append text [table_line $row $widths] }
    append text "$rule\n"
}
if {[llength $untimed]} {
    append text "\nNo constrained path crosses any pin of: [join $untimed {, }].\n"
}

# Say when the run read its slack at the pins' loads
# Flat runs before the port delay table took each pin's slack from its loads, which reads too
# good where the timer dropped a launch covered by another one of the same clock edge.
if {![file exists $flat_dir/func_slow/port_delay.tsv]} {
    append text "
The run predates the path search through each lane pin. It read a pin's slack
at the pin's loads, which can be too good where the timer drops a launch that
another one of the same clock edge covers (a hold mux or a reset gate), so
read its figures as upper bounds.
"
    say "note: the run read port slack at the pins' loads, so its figures are upper bounds"
}
file mkdir [file dirname $table_file]
set channel [open $table_file.part w]
puts -nonewline $channel $text
close $channel
file rename -force $table_file.part $table_file
say "wrote $table_file"

# Report the verdict
if {[llength $untimed]} { say "no timed port path: [join $untimed {, }]" }
if {[llength $misses]} {
    fail "[llength $misses] of [expr {[llength $checks] / 3 * [llength $instance_set]}] instance figures are negative: [join $misses {; }]"
}
say "PASS, every instance meets setup and hold at its ports in both modes"
