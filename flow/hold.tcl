# Hold repair in one mode (MODE), with that mode's constraints alone

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints [file join [file dirname [info script]] .. constraints $mode.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_figures hold_${mode}_before

# Delay cells at the endpoints that miss hold by their slack
# In a session with the fast corner alone, repair_timing cannot see setup at
# the slow one, and it put six delay cells on report paths that missed hold
# by 0.25 ns, which left them 3 ns short of setup. Here each endpoint gets
# just the cells its own slack needs. An output port's cells go on the
# functional input of the scan-out mux, or else in front of the pad driver,
# so that the scan path keeps its speed.
proc delay_endpoints {mode margin} {
    set block [ord::get_db_block]
    set cell_delay 0.30
    set added 0
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
        set slack [get_property $path slack]
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint is_port]} {
            set port_net [[$block findBTerm [string map {\\ {}} [get_full_name $endpoint]]] getNet]
            foreach iterm [$port_net getITerms] {
                if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
                    set pad [$iterm getInst]
                }
            }
            set driver [driver_of [[$pad findITerm c2p] getNet]]
            set feeder [driver_of [[$driver findITerm A] getNet]]
            # Placement repair may have put buffers between the mux and the pad driver
            while {[string match sg13g2_buf_* [[$feeder getMaster] getName]]} {
                set feeder [driver_of [[$feeder findITerm A] getNet]]
            }
            if {[string match sg13g2_mux2_* [[$feeder getMaster] getName]]} {
                set load [get_pins [$feeder getName]/A0]
            } else {
                set load [get_pins [$driver getName]/A]
            }
        } else {
            set load $endpoint
        }
        set count [expr {int(ceil(($margin - $slack) / $cell_delay))}]
        for {set step 0} {$step < $count} {incr step} {
            set before [llength [$block getInsts]]
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $load]] \
                -load_pins $load -buffer_name hold_endpoint -net_name hold_endpoint_net
        }
        puts [format "%s: %.3f ns, %d delay cells" [get_full_name $endpoint] $slack $count]
        incr added $count
    }
    foreach inst [$block getInsts] {
        if {[string match *hold_endpoint* [$inst getName]] && [odb::dbStringProperty_find $inst hold_mode] eq "NULL"} {
            odb::dbStringProperty_create $inst hold_mode $mode
        }
    }
    puts "delay cells for $mode: $added"
}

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
