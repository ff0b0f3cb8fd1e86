# BUSES BY LANE PORT
# The hops themselves are found from the linked netlist: which net joins a
# lane port to which lane or top cell, and which registers the timed paths
# through those ports start and end on.
set bus_ports {
    sample        func  {sample_in[*] sample_strobe_in sample_run_in}  {sample_out[*] sample_strobe_out sample_run_out}
    energy        func  {energy_in[*]}                                  {energy_out[*] energy_strobe_out energy_valid_out}
    coef_request  func  {coef_req_in[*]}                                {coef_req_out[*]}
    coef_response func  {coef_resp_in[*]}                               {coef_resp_out[*]}
    scan          shift {scan_in[*]}                                    {scan_out[*]}
}
set run_name [setting FLAT_RUN [file tail [file dirname $out_dir]]]

# Lane instance, or the top block (u_framer, u_capture) that holds the register
proc owner {name} {
    if {[regexp {^(u_lane\d+)/} $name -> lane]} {
        return $lane
    }
    if {[get_ports -quiet $name] ne ""} {
        return port
    }
    if {[regexp {^\\?(u_[a-z0-9_]+)\.} $name -> block]} {
        return $block
    }
    return top
}

# Register group of a start or end pin, without bit index and cell suffix
proc register_group {pin} {
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
        regsub {\[\d+\]$} $name {} name
        return "port $name"
    }
    set name [file dirname $name]
    regsub {^u_lane\d+/} $name {} name
    set name [string map {\\ {}} $name]
    regsub {\$.*$} $name {} name
    regsub -all {\[\d+\]} $name {} name
    return $name
}

# Leaf drivers and loads on the top net of a lane port, other lanes' ports included
proc net_neighbours {pin direction} {
    set found {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return {}
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {$other eq $pin} {
            continue
        }
        if {[get_property $other direction] eq $direction} {
            lappend found $other
        }
    }
    foreach port [get_ports -quiet [get_full_name $net]] {
        set port_direction [get_property $port direction]
        if {($direction eq "output" && $port_direction eq "input") || ($direction eq "input" && $port_direction eq "output")} {
            lappend found $port
        }
    }
    return $found
}

proc is_tie {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        return 0
    }
    set cell [get_cells -quiet -of_objects $pin]
    return [expr {$cell ne "" && [string match sg13g2_tie* [get_property $cell ref_name]]}]
}

proc record_paths {bus pins} {
    foreach delay {max min} {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
            set start [get_property $end startpoint]
            set finish [get_property $end endpoint]
            set slack [get_property $end slack]
            set key [list $bus [owner [get_full_name $start]] [owner [get_full_name $finish]]]
            dict lappend ::segment_paths $key [list $delay $slack [get_full_name $start] [get_full_name $finish] [register_group $start] [register_group $finish]]
        }
    }
}

# SEGMENTS
set segment_paths {}
set expected {}
set port_notes {}
foreach {bus bus_mode inputs outputs} $bus_ports {
    if {$bus_mode ne $mode} {
        continue
    }
    foreach lane $lanes {
        set driven {}
        set tied 0
        set floating 0
        foreach pattern $inputs {
            foreach pin [get_pins -quiet $lane/$pattern] {
                set drivers [net_neighbours $pin output]
                set live 0
                foreach driver $drivers {
                    if {![is_tie $driver]} {
                        set live 1
                    }
                }
                if {[llength $drivers] == 0} {
                    incr floating
                } elseif {!$live} {
                    incr tied
                } else {
                    lappend driven $pin
                }
            }
        }
        lappend port_notes [list $bus $lane in [llength $driven] $tied $floating]
        if {[llength $driven] > 0} {
            dict set expected [list $bus $lane in] [llength $driven]
            record_paths $bus $driven
        }

        # Outputs that the top reads. A chain that passes top buffers only on its
        # way into the next lane ends there, and counts as that lane's hop.
        set leaving {}
        set read 0
        set open 0
        foreach pattern $outputs {
            foreach pin [get_pins -quiet $lane/$pattern] {
                set loads [net_neighbours $pin input]
                if {[llength $loads] == 0} {
                    incr open
                    continue
                }
                incr read
                foreach load $loads {
                    if {![string match u_lane*/* [get_full_name $load]]} {
                        lappend leaving $pin
                        break
                    }
                }
            }
        }
        lappend port_notes [list $bus $lane out $read 0 $open]
        if {[llength $leaving] > 0} {
            dict set expected [list $bus $lane out] [llength $leaving]
            record_paths $bus $leaving
        }
    }
}

# Every driven lane input and every lane output read by the top must give a segment.
dict for {key bits} $expected {
    lassign $key bus lane side
    set found 0
    dict for {segment rows} $segment_paths {
        lassign $segment segment_bus from to
        if {$segment_bus eq $bus && (($side eq "in" && $to eq $lane) || ($side eq "out" && $from eq $lane))} {
            set found 1
        }
    }
    if {!$found} {
        fail "bus $bus, $bits $side pins of $lane: no timed path between stations"
    }
}

# TABLE
proc segment_rank {key} {
    lassign $key bus from to
    set bus_rank [lsearch {sample energy coef_request coef_response scan} $bus]
    set position [expr {[regexp {^u_lane(\d)$} $from -> number] ? $number + 1 : 0}]
    if {$bus eq "coef_request"} {
        set position [expr {$position == 0 ? 0 : 5 - $position}]
    }
    return [format %d.%02d.%s $bus_rank $position $to]
}

set keys [lsort -command {apply {{a b} {string compare [segment_rank $a] [segment_rank $b]}}} [dict keys $segment_paths]]

set csv [open $out_dir/bus_segments.csv w]
puts $csv "run,corner,mode,bus,from,to,from_registers,to_registers,endpoints,setup_slack_ns,hold_slack_ns,setup_startpoint,setup_endpoint"
line ""
line "Bus segments, worst slack between stations (ns)"
line [format "%-14s %-16s %-16s %9s %9s %6s  %s" bus from to setup hold ends "registers"]
set segment_rows {}
foreach key $keys {
    lassign $key bus from to
    set setup ""
    set hold ""
    set starts {}
    set finishes {}
    set endpoints {}
    foreach row [dict get $segment_paths $key] {
        lassign $row delay slack start finish start_group finish_group
        if {$delay eq "max"} {
            lappend endpoints $finish
            if {$setup eq "" || $slack < $setup} {
                set setup $slack
                set worst_start $start
                set worst_finish $finish
            }
        } elseif {$hold eq "" || $slack < $hold} {
            set hold $slack
        }
        if {$start_group ni $starts} {
            lappend starts $start_group
        }
        if {$finish_group ni $finishes} {
            lappend finishes $finish_group
        }
    }
    if {$setup eq ""} {
        fail "bus $bus, $from to $to: no setup path"
    }
    set endpoint_count [llength [lsort -unique $endpoints]]
    puts $csv [join [list $run_name $corner $mode $bus $from $to "\"[join [lsort $starts] {; }]\"" "\"[join [lsort $finishes] {; }]\"" \
        $endpoint_count [slack_text $setup] [slack_text $hold] $worst_start $worst_finish] ,]
    line [format "%-14s %-16s %-16s %9s %9s %6d  %s -> %s" $bus $from $to [slack_text $setup] [slack_text $hold] $endpoint_count \
        [join [lsort $starts] ", "] [join [lsort $finishes] ", "]]
}
close $csv

line ""
line "Lane ports by bus: pins driven or read, tied, open"
foreach note $port_notes {
    lassign $note bus lane side used tied open
    line [format "%-14s %-8s %-4s %4d used %4d tied %4d open" $bus $lane $side $used $tied $open]
}
