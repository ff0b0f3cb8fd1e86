set failures 0
proc miss {text} {
    global failures
    puts "MISS: $text"
    incr failures
}

# VIEWS
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# CONSTRAINTS
# The flow's constraints are read as the flow reads them. Any warning while
# reading them, such as a name that matches nothing, counts as a miss.
utl::teeStringBegin
if {[catch {read_sdc flow/lane/vattern_lane.sdc} message]} {
    puts "read_sdc: $message"
}
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
    if {[regexp {^\[(WARNING|ERROR) STA-\d+\]|^Error} $line]} {
        miss "constraints: $line"
    }
}

utl::teeStringBegin
check_setup -verbose
set text [utl::teeStringEnd]

# Spare flops have their clock pin on a tie cell, so they alone may be unclocked.
set unclocked 0
set spare_clocks 0
foreach line [split $text "\n"] {
    if {[regexp {There are (\d+) unclocked register/latch pins} $line -> unclocked]} continue
    if {[regexp {^\s*(spare_\d+_flop)/CLK$} $line -> flop]} {
        set net [[[$block findInst $flop] findITerm CLK] getNet]
        if {$net ne "NULL" && [string match spare_*_lo* [$net getName]]} {
            incr spare_clocks
            continue
        }
    }
    if {[string trim $line] ne ""} {
        miss "check_setup: $line"
    }
}
if {$unclocked != $spare_clocks} {
    miss "check_setup: $unclocked unclocked register pins, of which $spare_clocks are tied spare clocks"
}

# SRAMS
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        miss "$name is off the manufacturing grid at ($x, $y)"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            miss "[$first getName] overlaps [$second getName]"
        }
    }
}

# Cells are legal only after detailed placement.
if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
    if {[catch {check_placement -verbose} message]} {
        miss "check_placement: $message"
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            miss "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        miss "check_power_grid $net: $message"
    }
}

if {$failures} {
    puts "check_lane_flow: $failures misses"
    exit 1
}
puts "check_lane_flow: clean"
