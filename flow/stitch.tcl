# Scan chains: eight chains stitched by placement, with a lockup latch wherever a chain changes clock tree

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

proc pad_net {pad pin} {
    set inst [[ord::get_db_block] findInst $pad]
    if {$inst eq "NULL"} {
        utl::error FLW 560 "There is no pad $pad."
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 561 "$pad/$pin is on no net."
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Cell kinds by their signal pins
# Delay cells count as buffers, and any cell with a GCLK output as a clock gate.
proc cell_kind {master} {
    global kinds
    set name [$master getName]
    if {![info exists kinds($name)]} {
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend pins [$mterm getName]
            }
        }
        set pins [lsort $pins]
        if {$pins eq {A X}} {
            set kinds($name) buffer
        } elseif {$pins eq {A Y}} {
            set kinds($name) inverter
        } elseif {$pins eq {A0 A1 S X}} {
            set kinds($name) mux
        } elseif {"GCLK" in $pins} {
            set kinds($name) gate
        } elseif {"SCD" in $pins && "SCE" in $pins && "CLK" in $pins} {
            set kinds($name) scan_flop
        } else {
            set kinds($name) other
        }
    }
    return $kinds($name)
}

proc through_buffers {net} {
    while {[set driver [driver_of $net]] ne "" && [cell_kind [[$driver getInst] getMaster]] eq "buffer"} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Clock tree of a clock net
# Buffers and clock gates belong to the tree that feeds them. A clock mux, an
# inverter or a pad starts a tree of its own.
proc tree_root {net} {
    global roots
    set start [$net getName]
    if {![info exists roots($start)]} {
        while {[set driver [driver_of $net]] ne ""} {
            set inst [$driver getInst]
            set kind [cell_kind [$inst getMaster]]
            if {$kind eq "buffer"} {
                set net [[$inst findITerm A] getNet]
            } elseif {$kind eq "gate"} {
                set net [[$inst findITerm CLK] getNet]
            } else {
                break
            }
        }
        set roots($start) $net
    }
    return $roots($start)
}

# Edge of a tree in test mode: 0 on the rising core_clk edge, 1 on the falling one
# In test mode every clock mux passes its A1 input, the core_clk pad.
proc test_phase {root} {
    global test_clock test_mode
    set net $root
    set phase 0
    while {$net ne $test_clock} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            utl::error FLW 562 "Clock tree [$root getName] is not driven from the core_clk pad in test mode."
        }
        set inst [$driver getInst]
        switch [cell_kind [$inst getMaster]] {
            buffer { set net [[$inst findITerm A] getNet] }
            gate { set net [[$inst findITerm CLK] getNet] }
            inverter {
                set net [[$inst findITerm A] getNet]
                set phase [expr {1 - $phase}]
            }
            mux {
                if {[through_buffers [[$inst findITerm S] getNet]] ne $test_mode} {
                    utl::error FLW 563 "Clock mux [$inst getName] is not selected by test_mode."
                }
                set net [[$inst findITerm A1] getNet]
            }
            default {
                utl::error FLW 562 "Clock tree [$root getName] is not driven from the core_clk pad in test mode."
            }
        }
    }
    return $phase
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_enable [pad_net u_pad_scan_en p2c]
set test_mode [pad_net u_pad_test_mode p2c]
set test_clock [pad_net u_pad_core_clk p2c]

# Scan-out muxes beside their pads
# In capture mode a chain's last flop drives its rpt_data pad through the
# scan-out mux within one 8.333 ns cycle, of which the pad takes 3.6 ns at
# 5 pF and the core tree 3.1. The placer puts each mux beside the report
# register on its functional input, up to 1,100 um from the chain's end and
# 500 um from the pad (first build of S10: -0.57 ns at rpt_data[7] in capture).
# Each mux goes to the core edge beside its pad, clear of the macros, with any
# buffers between them, so that its chain's walk ends there, and the
# functional path, which has some 19 ns, takes the long wire. The report
# registers of rpt_valid and rpt_last stay where the placer puts them: beside
# their pads they missed hold at the pins by 0.3 ns at the fast corner, and
# the delay cells for that cost capture more than the wire did.
set core [$block getCoreArea]
set edge_margin [expr {10 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# The buffers between a net and a pad's c2p, or none if only other cells lead there
proc buffers_to_pad {net pad} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {$load eq $pad} {
            return {}
        }
        if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
            set further [buffers_to_pad [[$load findITerm X] getNet] $pad]
            if {$further ne "none"} {
                return [concat [list $load] $further]
            }
        }
    }
    return none
}
set beside_pads {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend beside_pads "u_core/u_scan_out_mux_$chain/*" u_pad_rpt_data_$chain
}
foreach {pattern pad} $beside_pads {
    lassign [[[$block findInst $pad] findITerm c2p] getAvgXY] - pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin] + $edge_margin), [$core xMax] - $edge_margin)}]
    set y [expr {min(max($pin_y, [$core yMin] + $edge_margin), [$core yMax] - $edge_margin)}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $edge_margin && $x < $x1 + $edge_margin && $y > $y0 - $edge_margin && $y < $y1 + $edge_margin} {
            set y [expr {($y - $y0 < $y1 - $y) ? $y0 - $edge_margin : $y1 + $edge_margin}]
        }
    }
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set cell_x [expr {round($x - [[$inst getMaster] getWidth])}]
        set cell_y [expr {round($y)}]
        $inst setLocation $cell_x $cell_y
        # Placement repair may have buffered the wire to the pad: those
        # buffers come along
        set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Q"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set buffers [buffers_to_pad [$output getNet] [$block findInst $pad]]
            if {$buffers ne "none"} {
                foreach buffer $buffers {
                    $buffer setLocation $cell_x $cell_y
                }
            }
        }
    }
}

# Chain ends
# Scan-in i is the core side of the adc_data[i] pad, scan-out i the A1 input
# of the test_mode mux in front of the rpt_data[i] pad.
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in($chain) [pad_net u_pad_adc_data_$chain p2c]
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "u_core/u_scan_out_mux_$chain/*" [$inst getName]] && [cell_kind [$inst getMaster]] eq "mux"} {
            lappend found [$inst findITerm A1]
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 564 "Found [llength $found] scan-out muxes for chain $chain."
    }
    set scan_out($chain) [lindex $found 0]
    set in_location($chain) [center [$block findInst u_pad_adc_data_$chain]]
}

# Scan flops and their clock trees
set flops {}
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "scan_flop"} {
        lappend flops $inst
        set root [tree_root [[$inst findITerm CLK] getNet]]
        set tree($inst) [$root getName]
        if {![info exists phase([$root getName])]} {
            set phase([$root getName]) [test_phase $root]
        }
    }
}
set total [llength $flops]

# Clock gates open in shift
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "gate" && [$inst findITerm SCE] ne "NULL"} {
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [through_buffers $net] ne $scan_enable} {
            utl::error FLW 565 "Clock gate [$inst getName] has no scan_en on SCE."
        }
    }
}

# Synchronizers
# A first stage is followed in its chain by its own second stage, so that its
# output feeds that flop and nothing else, as the crossing check requires.
set first_stages 0
foreach inst $flops {
    set module [$inst getModule]
    if {$module eq "NULL" || ![string match *rsu_sync* [$module getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [cell_kind [$load getMaster]] eq "scan_flop" && [$load getModule] eq $module} {
            set next_stage($inst) $load
            set later_stage($load) 1
            incr first_stages
        }
    }
}
if {$first_stages == 0} {
    utl::error FLW 566 "No synchronizer stage found in the rsu_sync wrappers."
}

# Units: single flops, and each synchronizer's stages in order
set units {}
foreach inst $flops {
    if {[info exists later_stage($inst)]} continue
    set unit [list $inst]
    while {[info exists next_stage([lindex $unit end])]} {
        set stage $next_stage([lindex $unit end])
        if {$tree($stage) ne $tree($inst)} {
            utl::error FLW 567 "Synchronizer stages [$inst getName] and [$stage getName] are on different clock trees."
        }
        lappend unit $stage
    }
    lappend units $unit
}

# Trees by size, the largest first
foreach inst $flops {
    set name $tree($inst)
    if {![info exists tree_size($name)]} {
        set tree_size($name) 0
        set tree_y($name) 0
    }
    incr tree_size($name)
    set tree_y($name) [expr {$tree_y($name) + [lindex [center $inst] 1]}]
}
set trees {}
foreach name [array names tree_size] {
    lappend trees [list $name $tree_size($name)]
}
set trees [lsort -integer -decreasing -index 1 $trees]
set main_tree [lindex $trees 0 0]
set tree_index 0
foreach entry $trees {
    set name [lindex $entry 0]
    set index($name) [incr tree_index]
    set tree_y($name) [expr {$tree_y($name) / $tree_size($name)}]
    utl::report [format "clock tree %-40s %6d scan flops, test edge %s" $name $tree_size($name) \
        [expr {$phase($name) ? "falling" : "rising"}]]
}

# Chains as horizontal bands
# Units are sorted south to north. A smaller tree sorts as one block at its
# centre, so it stays within one chain unless a band edge falls inside it.
# A band edge that would leave a few flops of such a tree on one side moves
# to the tree's end instead, by at most 0.4% of a chain. The bands go to the
# chains in the order of their pads, south to north.
set sorted {}
set unit_index 0
foreach unit $units {
    set name $tree([lindex $unit 0])
    lassign [center [lindex $unit 0]] x y
    set key [expr {$name eq $main_tree ? $y : $tree_y($name)}]
    lappend sorted [list $key $index($name) $y $unit_index]
    incr unit_index
}
set sorted [lsort -integer -index 2 $sorted]
set sorted [lsort -integer -index 1 $sorted]
set sorted [lsort -real -index 0 $sorted]

set band_units {}
set band_trees {}
set before {0}
foreach entry $sorted {
    set unit [lindex $units [lindex $entry 3]]
    lappend band_units $unit
    lappend band_trees $tree([lindex $unit 0])
    lappend before [expr {[lindex $before end] + [llength $unit]}]
}
set slack [expr {int(0.004 * $total / $chains)}]
set cuts {0}
for {set band 1} {$band < $chains} {incr band} {
    set target [expr {round($band * double($total) / $chains)}]
    set cut 0
    while {[lindex $before $cut] < $target} {
        incr cut
    }
    set name [lindex $band_trees $cut]
    if {$name ne $main_tree && [lindex $band_trees [expr {$cut - 1}]] eq $name} {
        set start $cut
        while {$start > 0 && [lindex $band_trees [expr {$start - 1}]] eq $name} {
            incr start -1
        }
        set end $cut
        while {$end < [llength $band_trees] && [lindex $band_trees $end] eq $name} {
            incr end
        }
        if {$target - [lindex $before $start] <= $slack} {
            set cut $start
        } elseif {[lindex $before $end] - $target <= $slack} {
            set cut $end
        }
    }
    lappend cuts $cut
}
lappend cuts [llength $band_units]

set pad_order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set out_y [lindex [center [$scan_out($chain) getInst]] 1]
    lappend pad_order [list $chain [expr {([lindex $in_location($chain) 1] + $out_y) / 2}]]
}
set pad_order [lsort -real -index 1 $pad_order]
for {set band 0} {$band < $chains} {incr band} {
    set chain [lindex $pad_order $band 0]
    set members($chain) [lrange $band_units [lindex $cuts $band] [expr {[lindex $cuts $band+1] - 1}]]
}

# Order within a chain
# Units are grouped by tree, so that a chain changes tree as few times as
# possible, and the chain's largest group is walked from the scan-in pad to
# the scan-out mux. The scan-in wire loads the functional adc_data net and
# the last flop drives the scan-out wire, so a smaller group opens the chain
# only if its walk starts as near the scan-in pad as that of the largest
# group, within 100 um, and ends it only if its walk ends as near the
# scan-out mux. Any other group is taken in where the walk passes nearest to
# it, between two lockup latches, so that only latches drive the long wires.
#
# Each group is walked in columns, up one column and down the next, with a
# column width that balances the vertical and the sideways distance between
# neighbours.
proc walk {units entry_y} {
    global dbu
    set x0 1e12
    set x1 -1e12
    set y0 1e12
    set y1 -1e12
    foreach unit $units {
        lassign [center [lindex $unit 0]] x y
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
    }
    set width [expr {max(10.0 * $dbu, sqrt(3.0 * ($x1 - $x0 + $dbu) * ($y1 - $y0 + $dbu) / [llength $units]))}]
    set upward [expr {$entry_y < ($y0 + $y1) / 2}]
    set keyed {}
    foreach unit $units {
        lassign [center [lindex $unit 0]] x y
        set column [expr {int(($x - $x0) / $width)}]
        set rising [expr {($column % 2 == 0) == $upward}]
        lappend keyed [list $column [expr {$rising ? $y : -$y}] $unit]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set ordered {}
    foreach entry $keyed {
        lappend ordered [lindex $entry 2]
    }

    # A synchronizer does not open a group: its first stage would then take
    # the scan input from another clock or from a pad.
    set single 0
    while {$single < [llength $ordered] && [llength [lindex $ordered $single]] > 1} {
        incr single
    }
    if {$single > 0 && $single < [llength $ordered]} {
        set ordered [linsert [lreplace $ordered $single $single] 0 [lindex $ordered $single]]
    }
    return $ordered
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set margin [expr {100 * $dbu}]
for {set chain 0} {$chain < $chains} {incr chain} {
    array unset group
    foreach unit $members($chain) {
        lappend group($tree([lindex $unit 0])) $unit
    }
    set main ""
    foreach name [array names group] {
        if {$main eq "" || [llength $group($name)] > [llength $group($main)]} {
            set main $name
        }
    }
    if {$phase($main)} {
        utl::error FLW 568 "Chain $chain would end on flops that shift on the falling edge."
    }
    set in_point $in_location($chain)
    set out_point [center [$scan_out($chain) getInst]]
    set main_walk [walk $group($main) [lindex $in_point 1]]
    set main_in [distance [center [lindex $main_walk 0 0]] $in_point]
    set main_out [distance [center [lindex $main_walk end end]] $out_point]
    set openers {}
    set closers {}
    set inserted {}
    foreach name [array names group] {
        if {$name eq $main} continue
        set trial [walk $group($name) [lindex $in_point 1]]
        set to_in [distance [center [lindex $trial 0 0]] $in_point]
        set trial [walk $group($name) [lindex $out_point 1]]
        set to_out [distance [center [lindex $trial end end]] $out_point]
        if {$to_in <= $main_in + $margin} {
            lappend openers [list $name $to_in]
        } elseif {!$phase($name) && $to_out <= $main_out + $margin} {
            lappend closers [list $name $to_out]
        } else {
            lappend inserted $name
        }
    }

    # Groups that open the chain, the nearest to the pad first
    set walked {}
    set entry $in_point
    foreach opener [lsort -real -index 1 $openers] {
        lappend walked {*}[walk $group([lindex $opener 0]) [lindex $entry 1]]
        set entry [center [lindex $walked end 0]]
    }

    # The largest group, with the others taken in after the unit nearest to
    # them. The unit after an insertion is never a synchronizer, and the last
    # one is never followed by an insertion.
    set main_walk [walk $group($main) [lindex $entry 1]]
    array unset after
    foreach name $inserted {
        set x 0
        set y 0
        foreach unit $group($name) {
            lassign [center [lindex $unit 0]] unit_x unit_y
            set x [expr {$x + $unit_x}]
            set y [expr {$y + $unit_y}]
        }
        set middle [list [expr {$x / [llength $group($name)]}] [expr {$y / [llength $group($name)]}]]
        set best -1
        for {set position 0} {$position < [llength $main_walk] - 1} {incr position} {
            if {[llength [lindex $main_walk $position+1]] > 1} continue
            set gap [distance [center [lindex $main_walk $position 0]] $middle]
            if {$best < 0 || $gap < $best_gap} {
                set best $position
                set best_gap $gap
            }
        }
        if {$best < 0} {
            utl::error FLW 569 "Chain $chain has no place for the flops on $name."
        }
        lappend after($best) $name
    }
    for {set position 0} {$position < [llength $main_walk]} {incr position} {
        set unit [lindex $main_walk $position]
        lappend walked $unit
        if {[info exists after($position)]} {
            foreach name $after($position) {
                lappend walked {*}[walk $group($name) [lindex [center [lindex $unit 0]] 1]]
            }
        }
    }

    # Groups that close the chain, the nearest to the mux last
    foreach closer [lsort -real -decreasing -index 1 $closers] {
        lappend walked {*}[walk $group([lindex $closer 0]) [lindex [center [lindex $walked end 0]] 1]]
    }

    set order($chain) [concat {*}$walked]
}

# Scan enable
foreach inst $flops {
    [$inst findITerm SCE] connect $scan_enable
}

# Stitching
# Each lockup latch is placed beside the flop that feeds it. Between two
# trees that shift on the same edge the latch is transparent while the
# launching tree's clock is low. sg13g2_dllrq_1 is open while GATE_N is low,
# so GATE_N takes that clock itself, and the latch holds the old bit through
# the capturing tree's rising edge, however late that comes. Into or out of a
# tree that shifts on the falling edge the transfer takes half a cycle, and
# GATE_N takes the capturing flop's clock, so that the latch closes only at
# the capturing edge, with stable data.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set input_latch_master [[ord::get_db] findMaster sg13g2_dlhq_1]
set input_latches 0
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set report [open $::env(REPORTS)/scan_chains.txt w]
set listing [open $::env(REPORTS)/scan_order.txt w]
set lengths {}
set latch_count 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net $scan_in($chain)
    set previous ""
    set latches 0
    set half_cycles 0
    set link_length 0
    lassign $in_location($chain) last_x last_y
    set path {}
    set elements {}

    # Scan-in latch
    # In shift the tester may change a scan input right after the clock edge,
    # and the first flop's clock comes about 1.4 ns later at the fast corner.
    # The delay cells for that hold check took more than the 8.333 ns bound
    # that operation keeps on the scan inputs. A latch that is open while the
    # first flop's clock is high holds the bit through the capturing edge
    # instead. A chain that starts on a falling-edge tree needs none.
    set first [lindex $order($chain) 0]
    if {!$phase($tree($first))} {
        set name u_scan_lockup_in_$chain
        set clock [[$first findITerm CLK] getNet]
        set latch [odb::dbInst_create $block $input_latch_master $name]
        set latch_net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm GATE] connect $clock
        [$latch findITerm D] connect $net
        [$latch findITerm Q] connect $latch_net
        $latch setLocation {*}[$first getLocation]
        $latch setPlacementStatus PLACED
        set net $latch_net
        incr input_latches
        lappend path [list input_latch $name [$clock getName]]
        lappend elements "latch - $name"
    }

    foreach inst $order($chain) {
        lassign [center $inst] x y
        if {$previous ne "" && $tree($previous) ne $tree($inst)} {
            if {$phase($tree($previous)) == $phase($tree($inst))} {
                set clock [[$previous findITerm CLK] getNet]
            } else {
                set clock [[$inst findITerm CLK] getNet]
            }
            incr latches
            set name u_scan_lockup_${chain}_$latches
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_reset_b]
            set latch_net [odb::dbNet_create $block ${name}_q]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect $clock
            [$latch findITerm D] connect $net
            [$latch findITerm Q] connect $latch_net
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$previous getLocation]
                $cell setPlacementStatus PLACED
            }
            set net $latch_net
            lappend path [list latch $name [$clock getName]]
            lappend elements "latch - $name"
        }
        if {$previous eq "" || $tree($previous) ne $tree($inst)} {
            lappend path [list flops $tree($inst) 0]
        }
        lset path end 2 [expr {[lindex $path end 2] + 1}]

        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan_q]
            [$inst findITerm Q] connect $net
        }
        lappend elements "flop $phase($tree($inst)) [$inst getName]"

        # Half cycles from the scan-in change to this flop's capture edge
        set edge $phase($tree($inst))
        set half_cycles [expr {$half_cycles + (($half_cycles + 1) % 2 == $edge ? 1 : 2)}]

        set link_length [expr {$link_length + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        set previous $inst
    }

    # Tie cell off the scan-out mux
    set tie_net [$scan_out($chain) getNet]
    $scan_out($chain) disconnect
    if {$tie_net ne "NULL"} {
        set driver [driver_of $tie_net]
        if {[llength [$tie_net getITerms]] == 1 && $driver ne "" && [string match *tielo* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $tie_net
        }
    }
    $scan_out($chain) connect $net

    set length [llength $order($chain)]
    set depth [expr {$half_cycles / 2}]
    lappend lengths $length
    incr latch_count $latches
    set in_wire [distance $in_location($chain) [center [lindex $order($chain) 0]]]
    set out_wire [distance [center [lindex $order($chain) end]] [center [$scan_out($chain) getInst]]]
    puts $report [format "chain %d: %d flops, %d lockup latches, shift depth %d cycles, links %.1f mm" \
        $chain $length $latches $depth [expr {$link_length / 1000.0 / $dbu}]]
    puts $report [format "  %.0f um from the scan-in pad to the first flop, %.0f um from the last flop to the scan-out mux" \
        [expr {$in_wire / double($dbu)}] [expr {$out_wire / double($dbu)}]]
    puts $report "  from [$scan_in($chain) getName]"
    foreach step $path {
        lassign $step kind name detail
        switch $kind {
            input_latch { puts $report "  $name, scan-in latch, GATE on $detail" }
            latch { puts $report "  $name, GATE_N on $detail" }
            default { puts $report "  $detail flops on $name" }
        }
    }
    puts $report "  to [[$scan_out($chain) getInst] getName]/A1"
    puts $listing "chain $chain flops $length latches $latches depth $depth"
    puts $listing [join $elements \n]
}
close $listing

set mean [expr {double($total) / $chains}]
set spread 0.0
foreach length $lengths {
    set spread [expr {max($spread, abs($length - $mean))}]
}
puts $report [format "balance: %d flops, mean %.1f, largest deviation %.1f (%.2f%%), %d lockup latches, %d scan-in latches" \
    $total $mean $spread [expr {100 * $spread / $mean}] $latch_count $input_latches]
close $report
puts [exec cat $::env(REPORTS)/scan_chains.txt]

write_db $::env(OUTPUT_DB)
