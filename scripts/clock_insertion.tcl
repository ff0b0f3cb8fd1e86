proc fail {message} {
    puts "CLOCK INSERTION FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path]} {
        fail "missing file $path"
    }
    return $path
}

# SESSION
set level [setting INSERTION_LEVEL]
set database [require_file [setting INSERTION_DB]]
set spef [require_file [setting INSERTION_SPEF]]
set sdc [require_file [setting INSERTION_SDC]]
set csv [setting INSERTION_CSV]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

switch $level {
    lane {
        set sram RM_IHPSG13_1P_256x64_c2_bm_bist
        set clocks {clk}
    }
    top {
        set sram RM_IHPSG13_1P_512x64_c2_bm_bist
        set clocks {clk pclk}
        set lane_views [setting INSERTION_LANE_VIEWS]
    }
    default {
        fail "INSERTION_LEVEL must be lane or top, not $level"
    }
}

# LIBERTY BY CORNER
# The kit's fast SRAM views are characterized at -55 C.
set corners {slow fast}
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_views $corner] cells sram_corner
    read_liberty -corner $corner [require_file $platform/lib/$cells.lib]
    read_liberty -corner $corner [require_file $sram_views/${sram}_$sram_corner.lib]
    if {$level eq "top"} {
        read_liberty -corner $corner [require_file $lane_views/vattern_lane_$corner.lib]
    }
}
read_db $database
set block [ord::get_db_block]

set ::clock_tree_built 1
source $sdc

# PARASITICS
# The level's parasitics as sign-off extracts them, each corner with its
# capacitance scale (flow/common/corner_rc.tcl).
source [file join [file dirname [info script]] .. flow common extract_corners.tcl]
if {[catch {read_every_corner $spef} message]} {
    fail "read_spef $spef: $message"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "report_parasitic_annotation gave no count"
}

# A driver without loads, such as a clock tree's dummy load, has no net in
# the SPEF and is not counted.
set unannotated {}
foreach name [lrange [split $annotation \n] 1 end] {
    set name [string trim $name]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "" || $net eq "NULL"} continue
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
            lappend unannotated $name
            break
        }
    }
}
if {[llength $unannotated] > 0} {
    fail "[llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 4]"
}
puts "Parasitics: $spef, $listed drivers without loads unannotated"

# BAD CASE
# With INSERTION_BREAK set, the clk port is cut from its net in this
# session's copy of the database, so no register sees the clock.
if {[info exists ::env(INSERTION_BREAK)]} {
    [$block findBTerm clk] disconnect
    puts "clk port disconnected from its net"
}

sta::find_timing -full_update

# ARRIVALS
# A pin's arrival at one corner is the midpoint of its early and late arrival
# of the clock's rising edge, as the port budgets count it. The path tags name
# the corner and the clock.
proc arrivals {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set early {}
    set late {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} continue
            if {$name ne $clock} continue
            set time [expr {[$path arrival] * 1e9}]
            if {$side eq "min"} {
                dict lappend early $corner $time
            } else {
                dict lappend late $corner $time
            }
        }
        $paths finish
    }
    set found {}
    dict for {corner times} $early {
        if {![dict exists $late $corner]} continue
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}[dict get $late $corner]]
        dict set found $corner [expr {($low + $high) / 2}]
    }
    return $found
}

set rows {}
proc add_row {corner clock group times} {
    if {[llength $times] == 0} {
        fail "no $group of $clock at the $corner corner"
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend ::rows [list $::level $corner $clock $group [llength $times] \
        [format %.3f $low] [format %.3f $high] [format %.3f $mean] [format %.3f [expr {$high - $low}]]]
}

# Scan and test ports are timed in the shift mode, and clock ports carry no
# data.
proc data_ports {ports} {
    set kept {}
    foreach port $ports {
        set name [get_name $port]
        if {[string match scan_* $name] || $name eq "test_mode" || [get_clocks -quiet $name] ne ""} continue
        lappend kept $port
    }
    return $kept
}

set inputs [data_ports [all_inputs]]
set outputs [data_ports [all_outputs]]
set input_ends [get_fanout -from $inputs -endpoints_only -flat]
set output_starts [get_fanin -to $outputs -startpoints_only -flat]

foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} {
        fail "$sdc defines no clock $clock"
    }

    # REGISTERS
    # Lanes and SRAMs are left out. The lanes' clock pins have rows of their own.
    set clock_pins [dict create]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set instance [$pin instance]
        if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} continue
        dict set clock_pins [get_full_name $instance] $pin
    }

    # PORT REGISTERS
    # Registers whose D pin an input port reaches through logic, and those
    # that start a path to an output port.
    set port_pins [dict create]
    foreach pin $input_ends {
        if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "D"} continue
        set register [get_full_name [$pin instance]]
        if {[dict exists $clock_pins $register]} {
            dict set port_pins $register [dict get $clock_pins $register]
        }
    }
    foreach pin $output_starts {
        if {[$pin is_top_level_port]} continue
        set register [get_full_name [$pin instance]]
        if {[dict exists $clock_pins $register]} {
            dict set port_pins $register [dict get $clock_pins $register]
        }
    }

    foreach {group pins} [list registers $clock_pins "port registers" $port_pins] {
        set times [dict create]
        dict for {register pin} $pins {
            dict for {corner time} [arrivals $pin $clock] {
                dict lappend times $corner $time
            }
        }
        foreach corner $corners {
            set found [expr {[dict exists $times $corner] ? [dict get $times $corner] : {}}]
            if {[llength $found] != [dict size $pins]} {
                fail "[expr {[dict size $pins] - [llength $found]}] $group of $clock without an arrival at the $corner corner"
            }
            add_row $corner $clock $group $found
        }
    }
}

# LANE CLOCK PINS
# The lane views time each lane from its clk pin, and their clock-to-output
# arcs carry the lane's own insertion, so the top's share ends at the pin.
if {$level eq "top"} {
    set lanes [get_cells -quiet -filter "ref_name == vattern_lane" *]
    if {[llength $lanes] == 0} {
        fail "no vattern_lane instance"
    }
    foreach lane $lanes {
        set pin [get_pins -quiet [get_name $lane]/clk]
        if {$pin eq ""} {
            fail "[get_name $lane] has no clk pin"
        }
        set times [arrivals $pin clk]
        foreach corner $corners {
            add_row $corner clk "[get_name $lane] clk pin" \
                [expr {[dict exists $times $corner] ? [dict get $times $corner] : {}}]
        }
    }
}

# TABLE
set header {level corner clock group count min_ns max_ns mean_ns skew_ns}
set file [open $csv w]
puts $file [join $header ,]
foreach row $rows {
    puts $file [join $row ,]
}
close $file

puts [format "%-5s %-5s %-5s %-22s %6s %8s %8s %8s %8s" {*}$header]
foreach row $rows {
    puts [format "%-5s %-5s %-5s %-22s %6d %8s %8s %8s %8s" {*}$row]
}
puts "Table in $csv"
