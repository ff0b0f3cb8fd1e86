# SRAM CLOCK
# The tree builder delays each SRAM branch by about 1 ns to match the
# registers, and the SRAMs' 0.97 ns data hold time then costs two delay cells
# on every input bit. Delay buffers that reach only SRAM clock pins are
# removed, so the SRAMs are clocked early, which also serves their read paths.
proc reaches_only_macros {inst} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set sink [$iterm getInst]
        if {[[$sink getMaster] isBlock]} continue
        if {[string match delaybuf_* [$sink getName]] && [reaches_only_macros $sink]} continue
        return 0
    }
    return 1
}

set sram_delay_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_* [$inst getName]] && [reaches_only_macros $inst]} {
        lappend sram_delay_buffers [$inst getName]
    }
}
utl::info FLW 911 "Removing [llength $sram_delay_buffers] delay buffers from the SRAM clock branches."
# remove_buffers with no argument strips every buffer, clock tree included.
if {[llength $sram_delay_buffers]} {
    remove_buffers {*}$sram_delay_buffers
}

# REPAIR
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(LANE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Repair buffers get their supplies here.
global_connect
