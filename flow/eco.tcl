# ECO on the routed database, one step a session (ECO_STEP): extract, clock, design, setup, hold, route

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
set step $::env(ECO_STEP)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::clock_tree_built 1
read_constraints [file join [file dirname [info script]] .. constraints $mode.sdc]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed nets, from the rules that the finish stage uses
# Extraction rewrites the router's patches into wires that detailed_route
# then rejects (DRT-1010), so it runs in a session of its own (ECO_STEP
# extract) that writes no database. The repair session reads its SPEF, in
# which nets that an earlier step added have no wires and carry only pin loads.
proc spef_file {corner} {
    return [file rootname $::env(OUTPUT_DB)]_$corner.spef
}

proc read_extracted_parasitics {} {
    foreach corner $::loaded_corners {
        read_spef -corner $corner [spef_file $corner]
    }
}

# Setup slack of the endpoints, written by each mode's setup step
proc setup_slack_file {mode} {
    return $::env(REPORTS)/eco_setup_${mode}_endpoints.txt
}

# Worst setup slack through each listed pin over the given modes' files
proc setup_slack_within {modes} {
    set slack [dict create]
    foreach mode $modes {
        set file [setup_slack_file $mode]
        if {![file exists $file]} {
            utl::error FLW 641 "$file is missing: the setup step of $mode writes it"
        }
        set channel [open $file]
        set lines 0
        while {[gets $channel line] >= 0} {
            if {![regexp {^(\S+) (-?[0-9.]+)$} $line - endpoint value]} {
                utl::error FLW 642 "unparsed line in $file: $line"
            }
            if {![dict exists $slack $endpoint] || $value < [dict get $slack $endpoint]} {
                dict set slack $endpoint $value
            }
            incr lines
        }
        close $channel
        if {!$lines} {
            utl::error FLW 643 "$file lists no endpoint"
        }
        puts "setup slack at $lines pins read for $mode"
    }
    return $slack
}

# Every instance that a step adds or resizes is tagged with the step, so
# that the routing step knows which cells may move and which nets to rewire
proc netlist_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc tag_changes {before tag} {
    set added 0
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [$inst getName]
        if {![dict exists $before $inst_name]} {
            incr added
        } elseif {[dict get $before $inst_name] ne [[$inst getMaster] getName]} {
            incr resized
        } else {
            continue
        }
        if {[odb::dbStringProperty_find $inst eco] eq "NULL"} {
            odb::dbStringProperty_create $inst eco $tag
        }
    }
    set removed [expr {[dict size $before] + $added - [llength [[ord::get_db_block] getInsts]]}]
    if {$removed} {
        utl::error FLW 630 "$tag removed $removed cells, whose nets the routing step cannot find"
    }
    puts "$tag: $added cells added, $resized resized"
    return [list $added $resized]
}

# Loads of a net, antenna diodes apart, and its diodes
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    set diodes 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr diodes
        } else {
            incr loads
        }
    }
    return [list $loads $diodes]
}

# Nets above a fanout limit when antenna diodes are counted
proc fanout_violators {limit} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        lassign [net_loads $net] loads diodes
        if {$loads + $diodes > $limit} {
            lappend found [list [$net getName] $loads $diodes]
        }
    }
    return $found
}

# Pins that break a limit (-max_slew or -max_capacitance), from the timer's own report
proc limit_violators {check} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

proc net_of_pin {pin} {
    return [[sta::sta_to_db_pin [get_pins $pin]] getNet]
}

# A net on a cell that this session added or resized
proc net_changed {net before} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
            return 1
        }
    }
    return 0
}

proc report_electrical {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set report [open $file a]
    puts $report "\nNets over 8 loads with antenna diodes counted"
    set real 0
    foreach entry [fanout_violators 8] {
        lassign $entry net_name loads diodes
        puts $report [format "%-70s %3d loads %3d diodes" $net_name $loads $diodes]
        if {$loads > 8} {
            incr real
        }
    }
    puts $report "nets over 8 loads without antenna diodes: $real"
    close $report
}

proc report_eco_figures {name} {
    set file $::env(REPORTS)/$name.txt
    set report [open $file w]
    foreach corner $::loaded_corners {
        puts $report [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -scene $corner]]
        puts $report [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -scene $corner]]
        puts $report [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -scene $corner]]
        puts $report [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min -scene $corner]]
    }
    close $report
    report_checks -path_delay max -group_path_count 10 -format end >> $file
    report_checks -path_delay min -group_path_count 10 -format end >> $file
    puts [exec head -4 $file]
}

# Removes the decaps within reach times a cell's own width of each cell's
# box, on the rows that the box touches and rows_around more on either side
proc remove_decaps {cells reach rows_around} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set decaps [dict create]
    foreach inst [$block getInsts] {
        if {[string match decap_* [$inst getName]]} {
            dict lappend decaps [[$inst getBBox] yMin] $inst
        }
    }
    set removed 0
    foreach cell $cells {
        set box [$cell getBBox]
        set margin [expr {$reach * [$box getDX]}]
        set y0 [expr {[$box yMin] - $rows_around * $row_height}]
        set y1 [expr {[$box yMax] + $rows_around * $row_height}]
        dict for {row_y row_decaps} $decaps {
            if {$row_y + $row_height <= $y0 || $row_y >= $y1} continue
            set kept {}
            foreach decap $row_decaps {
                set decap_box [$decap getBBox]
                if {[$decap_box xMax] > [$box xMin] - $margin && [$decap_box xMin] < [$box xMax] + $margin} {
                    odb::dbInst_destroy $decap
                    incr removed
                } else {
                    lappend kept $decap
                }
            }
            dict set decaps $row_y $kept
        }
    }
    return $removed
}

# Short cells at output ports that hold reads too close
# Sign-off reads the fast hold of the report outputs up to 0.052 ns below this
# session: in B24 rpt_last had +0.049 ns here, where delay_endpoints held its
# cell back for capture setup, and -0.003 ns in sign-off run S14. An output
# port under target here gets the mix of sg13g2_buf_1 (0.08 ns at fast, 0.19
# at slow) and sg13g2_dlygate4sd1_1 (0.12 and 0.30) that reaches target at the
# least cost at slow, if it fits in the setup slack through its hold pin less
# 0.05 ns. A pin that an ECO step has already given a cell is left alone.
proc fill_output_hold {target setup_slack} {
    set block [ord::get_db_block]
    set cells {sg13g2_buf_1 0.08 0.19 sg13g2_dlygate4sd1_1 0.12 0.30}
    set served [dict create]
    foreach inst [$block getInsts] {
        set property [odb::dbStringProperty_find $inst hold_for]
        if {$property ne "NULL" && [odb::dbStringProperty_find $inst eco] ne "NULL"} {
            dict set served [$property getValue] 1
        }
    }
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
        set endpoint [get_property $path endpoint]
        if {![get_property $endpoint is_port]} continue
        set slack [get_property $path slack]
        set load [hold_load_pin $endpoint]
        set load_name [get_full_name $load]
        if {[dict exists $served $load_name] || ![dict exists $setup_slack $load_name]} continue
        set room [expr {[dict get $setup_slack $load_name] - 0.05}]
        set best {}
        set best_slow 1e9
        for {set buffers 0} {$buffers <= 3} {incr buffers} {
            for {set delays 0} {$delays <= 3} {incr delays} {
                set fast_sum [expr {$buffers * [lindex $cells 1] + $delays * [lindex $cells 4]}]
                set slow_sum [expr {$buffers * [lindex $cells 2] + $delays * [lindex $cells 5]}]
                if {$buffers + $delays > 0 && $fast_sum >= $target - $slack && $slow_sum <= $room
                    && $slow_sum < $best_slow} {
                    set best [concat [lrepeat $buffers [lindex $cells 0]] [lrepeat $delays [lindex $cells 3]]]
                    set best_slow $slow_sum
                }
            }
        }
        foreach master $best {
            insert_buffer -buffer_cell $master -net [get_full_name [get_nets -of_objects $load]] \
                -load_pins $load -buffer_name hold_endpoint -net_name hold_endpoint_net
            set cell [driver_of [[sta::sta_to_db_pin $load] getNet]]
            if {[[$cell getMaster] getName] ne $master} {
                utl::error FLW 643 "no cell in front of $load_name after insert_buffer"
            }
            odb::dbStringProperty_create $cell hold_for $load_name
            odb::dbStringProperty_create $cell hold_mode func
        }
        puts [format "%s: %.3f ns of hold, setup slack %.3f ns at slow through %s: %s" [get_full_name $endpoint] \
            $slack [dict get $setup_slack $load_name] $load_name [expr {[llength $best] ? $best : "no fill fits"}]]
    }
}

proc decap_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match decap_* [$inst getName]]} {
            incr count
        }
    }
    return $count
}

# The core_clk tree below a net, through buffers and clock gates: its
# clock gates and the nets that a buffer drives into sinks, each in the order
# met, and every sink
proc core_clock_tree {net} {
    set gates {}
    set sink_nets {}
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set drives_sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[core_clock_sink $iterm]} {
                lappend sinks $iterm
                set drives_sinks 1
            } elseif {[string match sg13g2_buf_* $master]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {lappend pending $out}
            } elseif {$master eq "sg13g2_slgcp_1"} {
                lappend gates $inst
                set out [[$inst findITerm GCLK] getNet]
                if {$out ne "NULL"} {lappend pending $out}
            }
        }
        if {$drives_sinks && [string match sg13g2_buf_* [[[driver_of $net] getMaster] getName]]} {
            lappend sink_nets $net
        }
    }
    return [list $gates $sink_nets $sinks]
}

# A register or latch clock pin, or an SRAM clock pin
proc core_clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return [expr {[[$iterm getMTerm] getName] eq "A_CLK"}]
    }
    return [expr {[string match sg13g2_*df* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"
        || [string match sg13g2_dl* [$master getName]] && [[$iterm getMTerm] getName] in {GATE GATE_N}}]
}

proc core_clock_sinks {net} {
    return [lindex [core_clock_tree $net] 2]
}

# Earliest arrival at a pin, as the skew limit is judged
proc pin_arrival_early {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_min_rise]
}

switch $step {
    extract {
        # Nets of the cells that earlier steps added or resized
        # insert_buffer leaves the old wire on the driver's net over pins that
        # now belong to the new net, and a resized cell's new pins can touch
        # a wire of another of its nets. Extraction then stops (ODB-0390 on
        # the report store's byte_q[1] at a resized nor2b, run B6). These nets
        # lose their wires in this session, which writes no database, and
        # carry only pin loads until the routing step.
        set unwired 0
        foreach inst [$block getInsts] {
            if {[odb::dbStringProperty_find $inst eco] eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr unwired
                }
            }
        }
        puts "nets of changed cells taken out of the extraction: $unwired"
        extract_signoff_corners [file rootname $::env(OUTPUT_DB)] $::loaded_corners
        exit
    }
    clock {
        # Core clock tree balanced on its routed and extracted nets
        # The tree stage balances the clock gates against the register tree
        # on placement estimates, and the routed wires move the branches
        # apart again: in layout B29 buffer tile 7's BIST branch came 0.17 ns
        # ahead of the register tree's earliest register. Here, with the slow
        # corner's extracted parasitics, each clock gate and then each net
        # that drives core_clk sinks whose earliest sink is more than 0.40 ns
        # ahead of the tree's latest sink gets sg13g2_buf_8 delay buffers in
        # front of its clock input, one at a time, as long as its latest sink
        # stays no later than the tree's latest (six at most). The routing
        # step that follows wires them before the next step extracts, and
        # routes the double-width tree nets afresh, which moved the latest
        # sink of B29's tree by 0.19 ns in trial B32, hence the margin below
        # the limit of 0.6 ns.
        read_extracted_parasitics
        # The timing graph is built here, ahead of the pin queries below
        report_eco_figures eco_clock_before
        # Arrivals without the on-chip variation derate, as the skew limit is judged
        unset_timing_derate
        set before [netlist_masters]
        set core_net [$block findNet u_core/clk_core]
        if {$core_net eq "NULL"} {
            utl::error FLW 650 "no net u_core/clk_core"
        }
        set window 0.40
        set first_step 0.06
        lassign [core_clock_tree $core_net] gates sink_nets sinks
        set arrivals [lmap iterm $sinks {pin_arrival $iterm}]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set earliest [tcl::mathfunc::min {*}[lmap iterm $sinks {pin_arrival_early $iterm}]]
        puts [format "core_clk tree before: %d sinks, %d clock gates, %d sink nets, earliest %.3f, latest %.3f, spread %.3f ns" \
            [llength $sinks] [llength $gates] [llength $sink_nets] $earliest $latest [expr {$latest - $earliest}]]
        set bound [expr {$latest - $window}]
        set inserted 0
        foreach entry [concat \
            [lmap gate $gates {list $gate [$gate findITerm CLK] [$gate findITerm GCLK]}] \
            [lmap net $sink_nets {set driver [driver_of $net]; list $driver [$driver findITerm A] [$driver findITerm X]}]] {
            lassign $entry inst input output
            if {$input eq "NULL"} continue
            set below [core_clock_sinks [$output getNet]]
            if {![llength $below]} continue
            set first [tcl::mathfunc::min {*}[lmap iterm $below {pin_arrival_early $iterm}]]
            if {$first >= $bound} continue
            set start $first
            set name [string map {/ _ \\ {} [ {} ] {}} [$inst getName]]
            lassign [$input getAvgXY] - pin_x pin_y
            set step $first_step
            set count 0
            while {$first < $bound && $count < 6} {
                set last [tcl::mathfunc::max {*}[lmap iterm $below {pin_arrival $iterm}]]
                if {$last + $step > $latest} break
                set output_net [clock_buffer ${name}_clock_delay_$count sg13g2_buf_8 $pin_x $pin_y [$input getNet]]
                $input disconnect
                $input connect $output_net
                incr count
                set now [tcl::mathfunc::min {*}[lmap iterm $below {pin_arrival_early $iterm}]]
                set step [expr {max($now - $first, 0.01)}]
                set first $now
            }
            incr inserted $count
            puts [format "%s: %d sinks, earliest %.3f ns, %d delay buffers, now %.3f" [$inst getName] [llength $below] \
                $start $count $first]
        }
        set early [tcl::mathfunc::min {*}[lmap iterm $sinks {pin_arrival_early $iterm}]]
        set late [tcl::mathfunc::max {*}[lmap iterm $sinks {pin_arrival $iterm}]]
        puts [format "core_clk tree after: %d delay buffers, earliest %.3f, latest %.3f, spread %.3f ns" $inserted \
            $early $late [expr {$late - $early}]]
        tag_changes $before clock
    }
    design {
        read_extracted_parasitics
        report_electrical $::env(REPORTS)/eco_electrical_before.txt
        set before [netlist_masters]

        # Fanout over the limit only through antenna diodes
        # The timer counts the diodes as loads and sign-off does not, so such
        # nets are held out of the repair unless they break a slew or
        # capacitance limit too.
        set electrical_nets [dict create]
        foreach pin [concat [limit_violators -max_slew] [limit_violators -max_capacitance]] {
            dict set electrical_nets [[net_of_pin $pin] getName] 1
        }
        set held {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {SIGNAL CLOCK}} continue
            lassign [net_loads $net] loads diodes
            if {$loads <= 8 && $loads + $diodes > 8 && ![dict exists $electrical_nets [$net getName]]} {
                $net setDoNotTouch 1
                lappend held $net
            }
        }
        puts "nets over the fanout limit through diodes alone: [llength $held]"

        # Rerouting the changed nets lengthened some of them, and seven pins in
        # trial E2 ended up to 0.35 pF against 0.30 after repair to the exact
        # limit, so the repair keeps a margin.
        repair_design -cap_margin 15 -slew_margin 10 -verbose
        foreach net $held {
            $net setDoNotTouch 0
        }

        # Forwarded report clock source
        # The divider flop that makes rpt_clk also drove its toggle feedback
        # 250 um away and a hold cell (77 fF, 0.275 ns at fast in B19), and
        # that delay reaches the rpt_clk pin, where it is taken from output
        # hold at the report pins while capture mode never sees it. Its other
        # loads go behind a buffer of their own beside it, and it takes the
        # stronger size.
        set dbu [$block getDbUnitsPerMicron]
        foreach inst [$block getInsts] {
            if {![string match u_core/u_clk_rst/rpt_div_q* [$inst getName]]} continue
            set others {}
            foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
                if {[$iterm isInputSignal] && ![string match *u_rpt_div_buf* [[$iterm getInst] getName]]} {
                    lappend others [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
            lassign [$inst getLocation] x y
            if {[llength $others]} {
                insert_buffer -buffer_cell sg13g2_buf_2 -net [[[$inst findITerm Q] getNet] getName] -load_pins $others \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name rpt_div_feedback -net_name rpt_div_feedback_net
            }
            $inst swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
            puts "rpt_clk source [$inst getName]: [llength $others] other loads behind a buffer, now sg13g2_sdfrbpq_2"
        }

        # Clock nets over the fanout limit
        # The tree builder gave the adc_clk root buffer 16 branches in run B5
        # (sign-off holds clock nets to Liberty's fanout of 8 too). Its loads
        # are split into groups of 8 along the longer side of their spread,
        # each behind an sg13g2_buf_16 at the group's centre. Every branch gets
        # the same extra stage, so the tree's balance stays.
        set dbu [$block getDbUnitsPerMicron]
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] <= 8} continue
            set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
            set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set ::split_axis $axis
            set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] $::split_axis] - [lindex [$b getAvgXY] $::split_axis]}}}} $loads]
            set groups [expr {int(ceil([llength $loads] / 8.0))}]
            set size [expr {int(ceil([llength $loads] / double($groups)))}]
            for {set group 0} {$group < $groups} {incr group} {
                set members [lrange $loads [expr {$group * $size}] [expr {$group * $size + $size - 1}]]
                set x [expr {[mean [lmap iterm $members {lindex [$iterm getAvgXY] 1}]] / double($dbu)}]
                set y [expr {[mean [lmap iterm $members {lindex [$iterm getAvgXY] 2}]] / double($dbu)}]
                set pins [lmap iterm $members {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
                insert_buffer -buffer_cell sg13g2_buf_16 -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
                    -load_pins $pins -location [list $x $y] -buffer_name clock_split -net_name clock_split_net
            }
            puts "clock net [$net getName]: [llength $loads] loads split over $groups buffers"
        }

        # Leaf nets whose registers lie in two places
        # Where the tree stage could not regroup a branch's leaves (a leaf
        # would have been left without registers), a leaf of track table B's
        # BIST tree in B24 drove three registers beside it and three 420 um
        # away, with 170 ps of clock slew at typical in sign-off run S14. The
        # registers of a leaf net (one that drives flip-flops alone) more than
        # 200 um from its driver move to the nearest sibling leaf within 200 um
        # of their centre that stays within the fanout of 8, so that they keep
        # the tree's depth. A buffer of their own instead (layout B25) added
        # 0.19 ns at slow and took core_clk skew to 0.624 ns in run S15.
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
            if {[catch {driver_of $net} driver]} continue
            lassign [$driver getLocation] driver_x driver_y
            set far {}
            set leaf 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
                if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
                    set leaf 0
                    break
                }
                lassign [$iterm getAvgXY] - x y
                if {hypot($x - $driver_x, $y - $driver_y) > 200 * $dbu} {
                    lappend far $iterm
                }
            }
            if {!$leaf || ![llength $far]} continue
            set x [expr {[mean [lmap iterm $far {lindex [$iterm getAvgXY] 1}]] / double($dbu)}]
            set y [expr {[mean [lmap iterm $far {lindex [$iterm getAvgXY] 2}]] / double($dbu)}]

            # Nearest sibling with room
            set sibling_net ""
            set nearest 200.0
            set parent [[$driver findITerm A] getNet]
            foreach iterm [$parent getITerms] {
                set sibling [$iterm getInst]
                if {![$iterm isInputSignal] || $sibling eq $driver || [[$sibling getMaster] getName] ne [[$driver getMaster] getName]} continue
                set output [[$sibling findITerm X] getNet]
                if {$output eq "NULL"} continue
                lassign [net_loads $output] loads diodes
                if {$loads + [llength $far] > 8} continue
                lassign [$sibling getLocation] sibling_x sibling_y
                set distance [expr {hypot($sibling_x / double($dbu) - $x, $sibling_y / double($dbu) - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set sibling_net $output
                }
            }
            if {$sibling_net ne ""} {
                foreach iterm $far {
                    $iterm disconnect
                    $iterm connect $sibling_net
                    if {[odb::dbStringProperty_find [$iterm getInst] eco] eq "NULL"} {
                        odb::dbStringProperty_create [$iterm getInst] eco design
                    }
                }
                puts [format "clock leaf %s: %d registers over 200 um from its driver moved to %s, %.0f um from their centre" \
                    [$net getName] [llength $far] [$sibling_net getName] $nearest]
                continue
            }
            puts [format "clock leaf %s: %d registers over 200 um from its driver left as built, no sibling with room" \
                [$net getName] [llength $far]]
        }

        # Slew and capacitance that repair_design leaves
        # A one-size gate (o21ai_1 into an SRAM data pin) on a short net gets
        # no buffer from the repair, though the extracted load still breaks the
        # pin's limit, and a march address register's net to eight macros kept
        # 0.36 pF against 0.30 (run B5). Such a net gets a buffer beside its
        # driver, which takes over every load.
        # SRAM inputs within the repair's slew margin
        # An SRAM data pin left just under its 0.595 ns limit went 5 ps over
        # once the ECO's routing had rerouted its neighbours (run B6). SRAM
        # input pins above 0.9 of the limit get the buffer below too, which
        # is the margin that repair_design keeps.
        set sram_slew_limit 0.5952
        set_max_transition [expr {0.9 * $sram_slew_limit}] [current_design]
        set near_limit {}
        foreach pin [limit_violators -max_slew] {
            set sta_pin [get_pins -quiet $pin]
            if {[llength $sta_pin] && [[[[sta::sta_to_db_pin $sta_pin] getInst] getMaster] isBlock]} {
                lappend near_limit $pin
            }
        }
        set_max_transition 100 [current_design]
        puts "SRAM inputs within the slew margin: [llength $near_limit]"

        set dbu [$block getDbUnitsPerMicron]
        set buffered [dict create]
        foreach pin [concat [limit_violators -max_slew] [limit_violators -max_capacitance] $near_limit] {
            set net [net_of_pin $pin]
            if {[dict exists $buffered [$net getName]] || [net_changed $net $before]} continue
            if {[catch {driver_of $net} driver] || [string match PAD* [[$driver getMaster] getType]]} continue
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
            lassign [$driver getLocation] x y
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects [get_pins $pin]]] \
                -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name slew_buffer -net_name slew_buffer_net
            dict set buffered [$net getName] 1
            puts "slew buffer on [$net getName] ([llength $loads] loads)"
        }
        tag_changes $before design
        report_electrical $::env(REPORTS)/eco_electrical.txt
    }
    setup {
        read_extracted_parasitics
        report_eco_figures eco_setup_${mode}_before

        # Sizing first, then buffering for what sizing leaves
        # Pin swaps, cloning and buffer removal change nets without adding a
        # cell, so the routing step would not see them: they are left out.
        set before [netlist_masters]
        # Trial E2 met capture setup at 0.05 ns of margin before routing and
        # missed by 0.105 ns after it, so the margin is 0.1 ns.
        repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal -verbose
        repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal -verbose
        tag_changes $before setup_$mode
        report_eco_figures eco_setup_$mode

        # Setup slack for the hold steps, which load the fast corner alone
        # and cannot see it: for every endpoint within 2 ns, the worst slack
        # through the pin where its hold delay cells would go. A pin that no
        # path of this mode passes (the scan-out mux's functional input in
        # capture) is left out.
        set file [open [setup_slack_file $mode] w]
        set endpoints 0
        set unconstrained 0
        # The endpoints are taken first: a pin's slack query invalidates the paths
        set endpoints_near {}
        foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 2.0] {
            lappend endpoints_near [get_property $path endpoint]
        }
        foreach endpoint $endpoints_near {
            set load [hold_load_pin $endpoint]
            set slack [get_property $load slack_max]
            if {![string is double -strict $slack] || $slack > 1e6} {
                puts "no setup path through [get_full_name $load] in $mode: $slack"
                incr unconstrained
                continue
            }
            puts $file [format "%s %.4f" [get_full_name $load] $slack]
            incr endpoints
        }
        close $file
        puts "endpoints within 2 ns of setup written: $endpoints, $unconstrained without a path through their hold pin"
    }
    hold {
        read_extracted_parasitics
        report_eco_figures eco_hold_${mode}_before

        set before [netlist_masters]
        # The routing step below routes every clock net of the tree afresh,
        # which moved a leaf's arrival by up to 65 ps in layout B8: capture
        # hold at adc_capture's rise_data_q[0] left this step at +0.050 ns and
        # read -0.015 at sign-off, after clkbuf_4_0_0 of the adc_clk tree went
        # from 60 to 123 ps. The margin is therefore 0.1 ns.
        # An endpoint gets no more delay cells than its setup slack at slow
        # allows in the two modes with a setup step (shift runs at 25 MHz).
        delay_endpoints $mode 0.1 [setup_slack_within {func capture}]
        if {$mode eq "func"} {
            fill_output_hold 0.05 [setup_slack_within {func capture}]
        }
        tag_changes $before hold_$mode
        report_eco_figures eco_hold_$mode
    }
    route {
        # ROUTE_NAME names the reports: eco for the last routing step, whose
        # router report the finish stage reads
        set route_name [expr {[info exists ::env(ROUTE_NAME)] ? $::env(ROUTE_NAME) : "eco"}]
        route_layer_settings

        # Antenna diodes at SRAM inputs on new nets
        # A cell put in front of an SRAM pin leaves the route stage's diode on
        # the driver's side. The pin gets its own again, since check_antennas
        # cannot see the macro's gate area.
        set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
        set diodes 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
                if {[[$iterm getMTerm] getName] eq "A_CLK"} continue
                lassign [net_loads $net] loads net_diodes
                if {$net_diodes} continue
                lassign [$iterm getAvgXY] - x y
                set diode [odb::dbInst_create $block $diode_master ${route_name}_diode_$diodes]
                incr diodes
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                odb::dbStringProperty_create $diode eco route
            }
        }
        puts "SRAM antenna diodes added: $diodes"

        set changed {}
        foreach inst [$block getInsts] {
            if {[odb::dbStringProperty_find $inst eco] ne "NULL"} {
                lappend changed $inst
            }
        }
        puts "ECO cells: [llength $changed]"

        # Decaps in the way of the changed cells
        # With every other cell locked, legalization found no room for the
        # ECO's cells where decaps filled the gaps (DPL-0036). Decaps within a
        # changed cell's own width on either side of it, on its rows, are
        # removed first. They carry no signal wire, and the finish stage
        # fills what they leave.
        set decaps_before [decap_count]
        set removed [remove_decaps $changed 1 0]
        set removed_wider 0
        puts "decaps removed for the ECO cells: $removed of $decaps_before"

        # Legalize the new and resized cells alone
        # Decaps are locked apart from the other cells, as a second removal
        # may destroy some of them.
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [odb::dbStringProperty_find $inst eco] eq "NULL"} {
                $inst setPlacementStatus LOCKED
                if {![string match decap_* [$inst getName]]} {
                    lappend locked $inst
                }
            }
        }
        # Clock nets with the tree's double-width rule are routed afresh
        # Where the ECO's detailed route ripped up such a net to clear a
        # marker, it wrote back only part of the old wire: clknet_4_10_0 lost
        # 32 um of Metal2 beside a leaf buffer, and 70 to 185 tree nets were
        # open at sign-off's extraction in run B5. Nets that the router
        # builds in this session come out whole (none open in trial E3), so
        # these nets lose their wires and keep their rule.
        set tree_nets {}
        foreach net [$block getNets] {
            if {[$net getNonDefaultRule] ne "NULL"} {
                lappend tree_nets $net
            }
        }
        puts "clock nets with a non-default rule: [llength $tree_nets]"

        global_route -start_incremental
        # A failed legalization is tried once more with the decaps removed
        # within four widths of every changed cell and one row further
        if {[catch {detailed_placement} message]} {
            puts "legalization failed: $message"
            set removed_wider [remove_decaps $changed 4 1]
            puts "decaps removed in the wider window: $removed_wider"
            detailed_placement
        }
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach inst [$block getInsts] {
            if {[string match decap_* [$inst getName]]} {
                $inst setPlacementStatus PLACED
            }
        }
        check_placement -verbose
        set report [open $::env(REPORTS)/${route_name}_decap.txt w]
        puts $report "decaps_before $decaps_before"
        puts $report "decaps_removed $removed"
        puts $report "decaps_removed_wider $removed_wider"
        puts $report "decaps_after [decap_count]"
        close $report

        # Rewire every net on a changed cell
        # A cell that legalization left in place is moved onto its own
        # location again, so that the incremental router takes its nets too.
        set nets [dict create]
        foreach net $tree_nets {
            dict set nets [$net getName] $net
        }
        foreach inst $changed {
            $inst setLocation {*}[$inst getLocation]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    dict set nets [$net getName] $net
                }
            }
        }
        # A net that an earlier session created is unknown to the incremental
        # router, and neither moving its cells nor joining its pins again
        # brings it in (46 such nets were left without wires in run B5). Each
        # net without a wire is made anew inside the incremental window.
        dict for {net_name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                continue
            }
            set iterms [$net getITerms]
            set type [$net getSigType]
            set fresh [odb::dbNet_create $block eco_rewire_net]
            $fresh setSigType $type
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $fresh
            }
            odb::dbNet_destroy $net
            $fresh rename $net_name
            dict set nets $net_name $fresh
        }
        puts "nets to rewire: [dict size $nets]"
        global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_${route_name}.rpt

        set drc $::env(REPORTS)/${route_name}_drc.rpt
        detailed_route -output_drc $drc -droute_end_iter 40 -verbose 1

        # Antennas: up to three rounds of diodes and routing, as in the route stage
        for {set round 1} {$round <= 3 && [check_antennas -report_file $::env(REPORTS)/${route_name}_antennas.txt]} {incr round} {
            repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
            detailed_route -output_drc $drc -droute_end_iter 40 -verbose 1
        }
        set antenna_nets [check_antennas -report_file $::env(REPORTS)/${route_name}_antennas.txt]
        global_connect
        set unrouted {}
        dict for {net_name net} $nets {
            if {[$net getWire] eq "NULL"} {
                lappend unrouted $net_name
            }
        }
        if {[llength $unrouted]} {
            utl::error FLW 631 "[llength $unrouted] rewired nets have no wires: [lrange $unrouted 0 9]"
        }
        check_supply_pins
        set markers [regexp -all -line {^\s*violation type:} [exec cat $drc]]
        puts "antenna nets $antenna_nets, router markers $markers"

        # Cells routed before the last routing step
        # Their nets now have wires, which the next steps' extraction must
        # keep, so their tag moves from eco to eco_routed.
        if {$route_name ne "eco"} {
            foreach inst $changed {
                set property [odb::dbStringProperty_find $inst eco]
                if {$property eq "NULL"} continue
                set tag [$property getValue]
                odb::dbProperty_destroy $property
                odb::dbStringProperty_create $inst eco_routed $tag
            }
            puts "cells routed in this step: [llength $changed]"
        }
    }
}

write_db $::env(OUTPUT_DB)
