# Hold repair in one mode (MODE), with that mode's constraints alone

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints [file join [file dirname [info script]] .. constraints $mode.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_figures hold_${mode}_before

# In shift and capture every tree hangs on the core_clk pad, so paths
# between trees that are asynchronous in operation become timed, and the
# scan inputs reach the first flops of the chains well ahead of their
# clock. Setup in capture is repaired too, since that mode runs at speed.
if {$::loaded_corners eq "fast"} {
    delay_endpoints $mode 0.03
    estimate_parasitics -placement
} else {
    if {$mode eq "capture"} {
        repair_timing -setup -setup_margin 0.05 -verbose
    }
    repair_hold_for_mode $mode -hold_margin 0.03 -max_buffer_percent 4 -verbose
}
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_stage_figures hold_$mode
write_db $::env(OUTPUT_DB)
