# Procedures shared by the back-end stages

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 600 "[$net getName] has no driver"
}

# A net that clocks registers
proc leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set hold_area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
        set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set area [expr {$area + $size}]
        incr count
        if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $size}]
        }
    }
    return [list $count $area $hold_area]
}

# Slack, area and hold buffers of a stage, into REPORTS/backend_NAME.txt
proc report_stage_figures {name} {
    lassign [cell_area] count area hold_area
    set report [open $::env(REPORTS)/backend_$name.txt w]
    puts $report "stage $name"
    foreach corner $::loaded_corners {
        puts $report [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -scene $corner]]
        puts $report [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -scene $corner]]
        puts $report [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -scene $corner]]
        puts $report [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min -scene $corner]]
    }
    puts $report "cells $count"
    puts $report [format "cell_area_um2 %.0f" $area]
    puts $report [format "hold_buffer_area_um2 %.0f" $hold_area]
    puts $report [format "hold_buffer_pct %.2f" [expr {100 * $hold_area / $area}]]
    close $report
    puts [exec cat $::env(REPORTS)/backend_$name.txt]
}

# Insertion delay and skew of every clock, both corners
proc report_clock_tree {name} {
    foreach corner $::loaded_corners {
        report_clock_latency -scenes $corner -digits 3 > $::env(REPORTS)/clock_${name}_$corner.txt
    }
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Latest arrival at a pin, slow corner
proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# Register clock pins below a clock net, through buffers
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_*df* [$master getName]]} {
            lappend found $iterm
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            set out [[$iterm getInst] findITerm X]
            if {[$out getNet] ne "NULL"} {
                lappend found {*}[registers_below [$out getNet]]
            }
        }
    }
    return $found
}

# A clock buffer at x, y (dbu) from a net; returns its output net
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $output
    return $output
}

# Hold repair that tags each cell it adds with the mode it was added for,
# so that the hold-buffer area can be counted per mode on the final layout
proc repair_hold_for_mode {mode args} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_timing -hold {*}$args
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            odb::dbStringProperty_create $inst hold_mode $mode
            incr added
        }
    }
    puts "hold repair for $mode added $added cells"
}

# The pin in front of which an endpoint's hold delay cells go
# An output port's cells go on the functional input of the scan-out mux, or
# else in front of the pad driver, so that the scan path keeps its speed.
proc hold_load_pin {endpoint} {
    set block [ord::get_db_block]
    if {![get_property $endpoint is_port]} {
        return $endpoint
    }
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
        return [get_pins [$feeder getName]/A0]
    }
    return [get_pins [$driver getName]/A]
}

# Delay cells at the endpoints that miss hold by their slack
# In a session with the fast corner alone, repair_timing cannot see setup at
# the slow one, and it put six delay cells on report paths that missed hold
# by 0.25 ns, which left them 3 ns short of setup. Here each endpoint gets
# just the cells its own slack needs, in front of its hold_load_pin.
#
# setup_slack, where given, is a dict of those pins' names and the worst setup
# slack through them at the slow corner over the modes that the session
# cannot load. An endpoint then gets no more cells than leave it setup_margin
# (a cell on the scan-out mux's functional input costs nothing where the mode
# selects the scan path), counting
# slow_cell_delay a cell and the cells that earlier ECO hold steps put there
# after the slack was read (properties hold_for and eco). A cell takes 0.64 to
# 0.65 ns at slow (sign-off S7, capture setup report). In release run S7 the
# ECO's func hold step put a second one at rpt_valid at +0.091 ns of hold,
# which took capture output setup from +0.11 ns (the ECO's capture setup
# step) to -0.542 at sign-off.
proc delay_endpoints {mode margin {setup_slack {}} {setup_margin 0.1}} {
    set block [ord::get_db_block]
    set cell_delay 0.30
    set slow_cell_delay 0.70
    set short_cell_delay 0.10
    set short_cell_slow 0.30
    set short_cell_delay_fast 0.12
    set buffer_delay_fast 0.08
    set buffer_delay_slow 0.19
    set added 0
    set held_back 0
    set earlier [dict create]
    foreach inst [$block getInsts] {
        set property [odb::dbStringProperty_find $inst hold_for]
        if {$property ne "NULL" && [odb::dbStringProperty_find $inst eco] ne "NULL"} {
            dict incr earlier [$property getValue]
        }
    }
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
        set slack [get_property $path slack]
        set endpoint [get_property $path endpoint]
        set load [hold_load_pin $endpoint]
        set count [expr {int(ceil(($margin - $slack) / $cell_delay))}]
        # A small miss takes the shortest delay cell (0.12 ns at fast, 0.28 at
        # slow), which costs setup less than half of the usual one. The report
        # outputs without a scan-out mux miss hold at the pins by some 0.05 ns,
        # and the usual cell (0.66 ns at slow) cost capture mode's output setup
        # there 0.5 ns.
        set master sg13g2_dlygate4sd3_1
        set cell_slow $slow_cell_delay
        if {$margin - $slack <= $short_cell_delay} {
            set master sg13g2_dlygate4sd1_1
            set cell_slow $short_cell_slow
        }
        set endpoint_name [get_full_name $endpoint]
        set load_name [get_full_name $load]
        if {[dict exists $setup_slack $load_name]} {
            set used [expr {[dict exists $earlier $load_name] ? [dict get $earlier $load_name] : 0}]
            set room [expr {[dict get $setup_slack $load_name] - $setup_margin - $used * $slow_cell_delay}]
            set allowed [expr {max(0, int(floor($room / $cell_slow)))}]
            if {$allowed < $count} {
                puts [format "%s: %.3f ns, setup slack %.3f ns at slow through %s with %d earlier cells: %d of %d delay cells held back" \
                    $endpoint_name $slack [dict get $setup_slack $load_name] $load_name $used [expr {$count - $allowed}] $count]
                incr held_back [expr {$count - $allowed}]
                set count $allowed
                # Short cells in the room that the guard leaves
                # rpt_valid and rpt_last have no scan-out mux, so their cells
                # cost capture setup at slow, while func hold at the pins asks
                # for some 0.1 to 0.2 ns at fast (B19: -0.178 and -0.104 ns
                # after the ECO, with 0.62 and 0.33 ns of capture setup). The
                # usual margins leave no room there, so such an endpoint takes
                # the mix of the two shortest cells that meets hold without
                # margin at the least cost at slow, if one fits in its setup
                # slack less 0.05 ns.
                if {$count == 0 && $slack < 0} {
                    set fill_room [expr {[dict get $setup_slack $load_name] - 0.05 - $used * $slow_cell_delay}]
                    set best {}
                    set best_slow 1e9
                    for {set short 0} {$short <= 3} {incr short} {
                        for {set small 0} {$small <= 3} {incr small} {
                            set fast_sum [expr {$short * $short_cell_delay_fast + $small * $buffer_delay_fast}]
                            set slow_sum [expr {$short * $short_cell_slow + $small * $buffer_delay_slow}]
                            if {$fast_sum >= -$slack && $slow_sum <= $fill_room && $slow_sum < $best_slow} {
                                set best [concat [lrepeat $short sg13g2_dlygate4sd1_1] [lrepeat $small sg13g2_buf_1]]
                                set best_slow $slow_sum
                            }
                        }
                    }
                    if {[llength $best]} {
                        set fill $best
                        puts [format "%s: short cells %s in %.3f ns of setup room" $endpoint_name $best $fill_room]
                    }
                }
            }
        }
        set masters [lrepeat $count $master]
        if {[info exists fill]} {
            set masters $fill
            unset fill
        }
        foreach master $masters {
            insert_buffer -buffer_cell $master -net [get_full_name [get_nets -of_objects $load]] \
                -load_pins $load -buffer_name hold_endpoint -net_name hold_endpoint_net
            # The new cell now drives the load pin
            set cell [driver_of [[sta::sta_to_db_pin $load] getNet]]
            if {[[$cell getMaster] getName] ne $master} {
                utl::error FLW 640 "no delay cell in front of [get_full_name $load] after insert_buffer"
            }
            odb::dbStringProperty_create $cell hold_for $load_name
        }
        puts [format "%s: %.3f ns, %d delay cells (%s)" $endpoint_name $slack [llength $masters] [join [lsort -unique $masters] {, }]]
        incr added [llength $masters]
    }
    puts "delay cells held back for setup: $held_back"
    foreach inst [$block getInsts] {
        if {[string match *hold_endpoint* [$inst getName]] && [odb::dbStringProperty_find $inst hold_mode] eq "NULL"} {
            odb::dbStringProperty_create $inst hold_mode $mode
        }
    }
    puts "delay cells for $mode: $added"
}

# Routing layers and global-route adjustments, shared by routing and the ECO
# Clock nets go on the signal layers too: held to Metal4 and Metal5, they made
# global routing four times slower and its antenna check did not end in 15
# minutes. Crowding Metal2 slows detailed routing most, so Metal2 keeps a third
# of its tracks for pin access, Metal3 half.
proc route_layer_settings {} {
    set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -signal $layers -clock $layers
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# Parasitics of the routed layout at the sign-off corners
# The kit's OpenRCX rules with the cut resistances and the capacitance scale
# of each corner that sign-off extraction uses (max RC at slow, nominal at
# typical, min RC at fast). The platform's nominal rules left a 0.39 ns setup
# miss at the slow corner unseen in run B4. Writes PREFIX_CORNER.spef.
proc extract_signoff_corners {prefix corners} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $::env(RCX_KIT)
    foreach corner $corners {
        set file ${prefix}_$corner.spef
        write_spef $file
        set scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
        exec sed -i "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $file
    }
}
