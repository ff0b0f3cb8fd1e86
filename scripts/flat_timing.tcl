proc fail {message} {
    puts "FLAT FAIL: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc require_file {path} {
    if {![file readable $path]} {
        fail "missing file $path"
    }
    return $path
}

proc capture {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "$command: $result"
    }
    return $text
}

# SESSION
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set out_dir [setting FLAT_OUT]
set top_parasitics [setting TOP_PARASITICS extracted]
set top_tree [setting FLAT_TOP_TREE 1]
set unannotated_limit [setting FLAT_UNANNOTATED_MAX 0]
set fail_on_violation [setting FLAT_FAIL_ON_VIOLATION 0]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out_dir

if {$top_parasitics ni {extracted estimated}} {
    fail "TOP_PARASITICS must be extracted or estimated, not $top_parasitics"
}

# LIBERTY OF ONE CORNER
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
    fail "unknown corner $corner"
}
lassign [dict get $corner_libs $corner] cell_corner sram_corner
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

set sdc [require_file [setting FLAT_SDC]]
set lane_netlist [require_file [setting LANE_NETLIST]]
set lane_spef [require_file [setting LANE_SPEF]]
set top_netlist [require_file [setting TOP_NETLIST]]
set top_spef [require_file [setting TOP_SPEF]]
foreach library $libraries {
    read_liberty [require_file $library]
}

# NETLISTS
# The lane is linked from its own netlist as a module, never from its timing
# view, so every path through a lane is timed cell by cell.
read_verilog $lane_netlist
read_verilog $top_netlist
if {[catch {link_design vattern_top} message] || [get_cells -quiet u_lane0] eq ""} {
    fail "link of vattern_top: $message"
}

foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {$instance eq ""} {
        fail "no instance $lane"
    }
    if {[get_property $instance ref_name] ne "vattern_lane" || ![get_property $instance is_hierarchical]} {
        fail "$lane is not linked to the vattern_lane module"
    }
}

# A module that the netlists do not define links as an empty black box.
set leaf_count 0
set unbound {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    incr leaf_count
    if {[get_property $instance liberty_cell] eq ""} {
        lappend unbound [get_full_name $instance]
    }
}
if {[llength $unbound] > 0} {
    fail "[llength $unbound] instances without a Liberty cell, first [lrange $unbound 0 4]"
}

# CONSTRAINTS
# The mode's constraints are written for the top, so they may name ports,
# clocks and leaf pins, never a cell or net inside a level.
set file [open $sdc]
set constraint_text [read $file]
close $file
foreach query {get_cells get_nets -hierarchical} {
    if {[string first $query $constraint_text] >= 0} {
        fail "$sdc uses $query, which the flat run does not accept"
    }
}
foreach {match pattern} [regexp -all -inline {get_pins\s+(?:-quiet\s+)?\{?([^\]\}]+)} $constraint_text] {
    foreach pin [get_pins -quiet {*}$pattern] {
        if {[get_property $pin is_hierarchical]} {
            fail "$sdc names the hierarchical pin [get_full_name $pin]"
        }
    }
}

# Before the top has a tree, every clock stays ideal, the lanes' trees too,
# so that a lane register is not clocked a whole insertion delay after a top one.
set ::clock_tree_built $top_tree
source $sdc

# PARASITICS
read_spef $top_spef
foreach lane $lanes {
    read_spef -path $lane $lane_spef
}

set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "report_parasitic_annotation gave no count"
}

# A driver without loads (a clock tree's dummy load, an unused input) has no
# net in any SPEF and is not counted against the limit.
set unannotated {}
set unloaded 0
foreach row [split $annotation \n] {
    set name [string trim $row]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        if {[get_ports -quiet $name] ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
            incr unloaded
            continue
        }
        lappend unannotated $name
        continue
    }
    set loads 0
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        incr unloaded
        continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
            incr loads
        }
    }
    if {$loads == 0} {
        incr unloaded
    } else {
        lappend unannotated $name
    }
}
set annotation_file [open $out_dir/annotation.rpt w]
puts $annotation_file $annotation
puts $annotation_file "\nConnected drivers without full parasitics: [llength $unannotated]"
puts $annotation_file [join $unannotated \n]
close $annotation_file
if {[llength $unannotated] > $unannotated_limit} {
    fail "[llength $unannotated] connected drivers without full parasitics, more than $unannotated_limit (see $out_dir/annotation.rpt)"
}

# DERATES
# The constraints carry the 5% OCV derates. They are checked here because a
# flat figure without them is not comparable with either level's.
foreach {side type value} {early cell_delay 0.95 late cell_delay 1.05 early net_delay 0.95 late net_delay 1.05} {
    if {[string first "set_timing_derate -$side -$type $value" $constraint_text] < 0} {
        fail "$sdc does not derate $side $type by $value"
    }
}

# SUMMARY
set report [open $out_dir/flat_timing.rpt w]
proc line {text} {
    puts $text
    puts $::report $text
}

proc slack_text {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return "none"
    }
    return [format %.3f $value]
}

proc path_table {delay count {through {}}} {
    set options [list -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {$through ne ""} {
        lappend options -through $through
    }
    set ends [find_timing_paths {*}$options]
    set rows {}
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        lappend rows [list [get_property $end slack] [get_full_name $start] [get_full_name $finish]]
    }
    return $rows
}

set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

set boundary {}
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        if {[get_property $pin direction] in {input output} && [get_name $pin] ne "clk"} {
            lappend boundary $pin
        }
    }
}
set crossing_setup [path_table max 1 $boundary]
set crossing_hold [path_table min 1 $boundary]

# check_setup also lists an endpoint whose only paths start at a port
# without a clock, although a path delay bounds them (the reset pin into the
# SRAM enable's synchronizer). Such an endpoint counts as constrained when the
# timer finds a bounded path to it.
set unconstrained_text [capture {check_setup -unconstrained_endpoints -verbose}]
set listed 0
if {[string trim $unconstrained_text] ne "" && ![regexp {(\d+) unconstrained endpoint} $unconstrained_text -> listed]} {
    fail "check_setup printed no count: $unconstrained_text"
}
set unconstrained_pins {}
set bounded_pins {}
foreach row [split $unconstrained_text \n] {
    set name [string trim $row]
    if {$name eq "" || [string match Warning* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        fail "check_setup listed $name, which is no pin or port"
    }
    if {[llength [find_timing_paths -to $pin -path_delay max]] > 0} {
        lappend bounded_pins $name
    } else {
        lappend unconstrained_pins $name
    }
}
if {[llength $unconstrained_pins] + [llength $bounded_pins] != $listed} {
    fail "check_setup counted $listed unconstrained endpoints and listed [expr {[llength $unconstrained_pins] + [llength $bounded_pins]}]"
}
set unconstrained [llength $unconstrained_pins]
set unconstrained_file [open $out_dir/unconstrained.rpt w]
puts $unconstrained_file $unconstrained_text
puts $unconstrained_file "Bounded by a path delay only: $bounded_pins"
puts $unconstrained_file "Unconstrained: $unconstrained_pins"
close $unconstrained_file

line "Flat timing of vattern_top, corner $corner, mode $mode"
line "constraints      $sdc"
line "top netlist      $top_netlist"
line "top parasitics   $top_spef ($top_parasitics)"
line "lane netlist     $lane_netlist"
line "lane parasitics  $lane_spef, read under [join $lanes {, }]"
line "liberty          [join [lmap library $libraries {file tail $library}] {, }]"
line "leaf instances   $leaf_count"
line "unannotated      [llength $unannotated] connected drivers (limit $unannotated_limit), $unloaded without loads"
if {$top_parasitics eq "estimated"} {
    line "ESTIMATE: the top's parasitics are estimated from placement, not extracted."
}
if {!$top_tree} {
    line "ESTIMATE: the top has no clock tree, so every clock is ideal, in the lanes too."
}
line ""
line [format "%-34s %10s" "figure" "ns"]
line [format "%-34s %10s" "setup worst slack" [slack_text $setup_worst]]
line [format "%-34s %10s" "setup TNS" [slack_text $setup_tns]]
line [format "%-34s %10s" "hold worst slack" [slack_text $hold_worst]]
line [format "%-34s %10s" "hold TNS" [slack_text $hold_tns]]
line [format "%-34s %10s" "setup worst across a lane boundary" [slack_text [lindex $crossing_setup 0 0]]]
line [format "%-34s %10s" "hold worst across a lane boundary" [slack_text [lindex $crossing_hold 0 0]]]
line [format "%-34s %10d" "unconstrained endpoints" $unconstrained]

foreach {delay title} {max setup min hold} {
    line ""
    line "Ten worst $title paths"
    line [format "%9s  %-60s %s" slack startpoint endpoint]
    foreach row [path_table $delay 10] {
        lassign $row slack start finish
        line [format "%9s  %-60s %s" [slack_text $slack] $start $finish]
    }
}

foreach {delay title rows} [list max setup $crossing_setup min hold $crossing_hold] {
    line ""
    line "Worst $title path across a lane boundary"
    foreach row $rows {
        lassign $row slack start finish
        line [format "%9s  %-60s %s" [slack_text $slack] $start $finish]
    }
}

# Full paths for the record
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $out_dir/worst_paths.rpt
report_checks -path_delay max -through $boundary -fields {slew cap fanout} -digits 3 >> $out_dir/worst_paths.rpt

# KEY FIGURES
set figures [open $out_dir/figures.txt w]
puts $figures "corner $corner"
puts $figures "mode $mode"
puts $figures "top_parasitics $top_parasitics"
puts $figures "top_clock_tree $top_tree"
puts $figures "setup_wns_ns [slack_text $setup_worst]"
puts $figures "setup_tns_ns [slack_text $setup_tns]"
puts $figures "hold_wns_ns [slack_text $hold_worst]"
puts $figures "hold_tns_ns [slack_text $hold_tns]"
puts $figures "boundary_setup_wns_ns [slack_text [lindex $crossing_setup 0 0]]"
puts $figures "boundary_hold_wns_ns [slack_text [lindex $crossing_hold 0 0]]"
puts $figures "unconstrained_endpoints $unconstrained"
puts $figures "unannotated_drivers [llength $unannotated]"
close $figures

# BUS SEGMENTS
if {[setting FLAT_SEGMENTS 0]} {
    source [file join [file dirname [info script]] bus_segments.tcl]
}

close $report
set done [open $out_dir/figures.txt a]
puts $done "complete 1"
close $done

if {$fail_on_violation && ($setup_worst < 0 || $hold_worst < 0)} {
    puts "FLAT FAIL: negative slack at $corner $mode"
    exit 1
}
puts "FLAT DONE: $corner $mode"
exit 0
