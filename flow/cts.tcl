# Clock tree: core_clk trunk, tree below the root, repair at both corners

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
read_constraints $::env(FLOW_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Test control fanout
# The functional constraints hold scan_en and test_mode at 0, so
# repair_design in placement left their nets alone (scan_en with 10,048
# pins). They are buffered here with the case analysis lifted, ahead of the
# trunk's legalization.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
read_constraints $::env(FLOW_SDC)

# Pad net and root
# The input pad drives the clock muxes, a few clk_rst registers, the report
# reset synchronizer's clock gate and the synthesis buffer in front of the
# core clock net. That buffer becomes the root, and the reset synchronizers,
# the gate and the divider's core bits move behind it so that they are
# balanced with the rest of the core tree. The flop that makes the report
# clock is taken off until the tree is built (see below).
set pad_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set core_net [$block findNet u_core/clk_core]
set root [driver_of $core_net]
set divider_pins {}
foreach iterm [$pad_net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_*df* $master_name] || $master_name eq "sg13g2_slgcp_1"} {
        $iterm disconnect
        if {[string match *rpt_div_q* [[$iterm getInst] getName]]} {
            lappend divider_pins $iterm
        } else {
            $iterm connect $core_net
        }
    }
}

# Root at the west end of the centre channel, halfway between buffer rows 2
# and 3 (buffers 2 and 3 above the channel, 4 and 5 below it)
set column_x [[$block getCoreArea] xMax]
set row2_bottom 0
set row3_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *g_buf_tile* [$inst getName]]} continue
    set box [$inst getBBox]
    set column_x [expr {min($column_x, [$box xMin])}]
    if {[regexp {g_buf_tile\\?\[([24])\\?\]} [$inst getName] -> element]} {
        if {$element == 2} {
            set row2_bottom [$box yMin]
        } else {
            set row3_top [$box yMax]
        }
    }
}
set root_x [expr {$column_x - 60 * $dbu}]
set root_y [expr {($row2_bottom + $row3_top) / 2}]
$root swapMaster [$db findMaster sg13g2_buf_16]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED

# Clock muxes and the report divider
# The placer pulled the adc and ring clock muxes towards the die centre. Their
# feed from the core_clk pad then carried 0.57 pF, and its slow edge cost
# 1.2 ns in each mux even at the fast corner, which in capture made every input
# into the ring tree need 2 ns of delay cells for hold. Each mux goes beside
# its own clock pad, and the flop that makes the report clock beside the report
# clock mux.
set core [$block getCoreArea]
set edge [expr {10 * $dbu}]
proc move_to {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set clock_cells {}
foreach inst [$block getInsts] {
    switch -glob -- [$inst getName] {
        u_core/u_clk_rst/u_adc_clk_mux/* { set adc_mux $inst }
        u_core/u_clk_rst/u_ring_clk_mux/* { set ring_mux $inst }
        u_core/u_clk_rst/u_rpt_clk_mux/* { set rpt_mux $inst }
        u_core/u_clk_rst/rpt_div_q* -
        u_core/u_clk_rst/u_rpt_div_buf/* { lappend clock_cells $inst }
    }
}
set box [[$block findInst u_pad_adc_clk] getBBox]
move_to $adc_mux [expr {[$core xMin] + $edge}] [expr {([$box yMin] + [$box yMax]) / 2}]
set box [[$block findInst u_pad_ring_clk] getBBox]
move_to $ring_mux [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMin] + $edge}]
lassign [$rpt_mux getLocation] rpt_x rpt_y
foreach inst $clock_cells {
    move_to $inst $rpt_x $rpt_y
}

# Trunk
# Three sg13g2_buf_16 repeaters split the 2 mm from the pad to the root into
# four segments of about 500 um, each with double width and spacing.
set pad_box [[$block findInst u_pad_core_clk] getBBox]
set start_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set start_y [[$block getCoreArea] yMin]
set trunk_nets {}
set source_net $pad_net
set load_iterm [$root findITerm A]
$load_iterm disconnect
for {set step 1} {$step <= 3} {incr step} {
    set repeater [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_trunk_$step]
    $repeater setLocation [expr {$start_x + ($root_x - $start_x) * $step / 4}] \
        [expr {$start_y + ($root_y - $start_y) * $step / 4}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $source_net
    set source_net [odb::dbNet_create $block clock_trunk_net_$step]
    [$repeater findITerm X] connect $source_net
    lappend trunk_nets $source_net
}
$load_iterm connect $source_net
global_connect
detailed_placement
# The tree builder moves the muxes towards their trees unless they are fixed
foreach inst [concat $root [lmap step {1 2 3} {$block findInst clock_trunk_$step}] $adc_mux $ring_mux $rpt_mux $clock_cells] {
    $inst setPlacementStatus FIRM
}

# Clock muxes off the pad net
# The pad net also reaches the four clock muxes across the die. With them on
# it, the tree builder put three buffers of its own in front of the trunk.
# They are taken off for the tree and fed from a buffer at the pad after it.
set mux_pins {}
foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne [$block findInst clock_trunk_1]} {
        lappend mux_pins $iterm
        $iterm disconnect
    }
}

# SRAM clock pins off the tree
# The tree builder would put the ten macros on a tree of their own, clocked
# apart from the tile registers. Their clock pins are taken off now and hung
# on the nearest register leaf after the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
        lappend sram_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# Tree
# Liberty's fanout limit of 8 binds the clock tree too: clusters of 8 at the
# leaves, and buffers every 400 um above them. At 100 um the core tree was
# 16 buffers deep, at 200 um 11. The platform's dummy loads have no layout
# (CTS-0118).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 400 -balance_levels -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} -dont_use_dummy_load

# Registers left on branch nets
# Now and then the tree builder leaves a register on a net that otherwise
# drives leaf buffers (38 in run B5). That register is clocked a level
# early and sees the slow edge of a long branch net: track table A's
# rdata_q[34], 520 um from its driver, had 201 ps of clock slew at typical
# (run S3). Each such register gets a leaf buffer of its own beside it, of
# the size of its neighbours.
set lone_registers 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set buffer_master ""
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master_name]} {
            set buffer_master $master_name
        } elseif {[[$iterm getMTerm] getName] in {CLK GATE GATE_N} && ![string match *lgcp* $master_name]} {
            lappend registers $iterm
        }
    }
    if {$buffer_master eq ""} continue
    foreach iterm $registers {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [[$iterm getInst] getLocation] x y
        insert_buffer -buffer_cell $buffer_master -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clkbuf_lone -net_name clknet_lone
        incr lone_registers
    }
}
puts "registers on branch nets given a leaf buffer: $lone_registers"

# Leaf groups across two places
# The tree builder groups a branch's registers by its H-tree's quadrants, and
# where a branch's registers lie in two places a leaf can take some of each.
# In layout B8, a leaf of track table B's BIST tree drove one register beside
# the table and four fail counters 210 um away; its 450 um of routed wire gave
# 256 ps of clock slew at typical (run S6). Where a leaf's registers lie more
# than 100 um from their centre, the registers of that leaf and of its sibling
# leaves (the leaves on the same net) are grouped again: at most eight to a
# leaf, each to the nearest centre with room, nearest pairs first, from the
# present groups until the groups stay the same. Each leaf buffer whose group
# changed moves to its group's centre. The number of leaves on each net, and
# so the tree's depth and fanout, stays as built.
proc flop_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            return {}
        }
        lappend pins $iterm
    }
    return $pins
}
proc pins_centre {pins} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
    }
    return [list [mean $xs] [mean $ys]]
}
proc pins_spread {pins} {
    lassign [pins_centre $pins] centre_x centre_y
    set spread 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] - x y
        set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    return $spread
}
set parents {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set pins [flop_clock_pins $net]
    if {![llength $pins] || [pins_spread $pins] <= 100 * $dbu} continue
    set leaf [driver_of $net]
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
    set parent [[$leaf findITerm A] getNet]
    if {$parent ni $parents} {
        lappend parents $parent
    }
}
set regrouped_pins 0
foreach parent $parents {
    set leaves {}
    foreach iterm [$parent getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
            || ![llength [flop_clock_pins [$output getNet]]]} {
            set leaves {}
            break
        }
        lappend leaves $inst
    }
    if {[llength $leaves] < 2} {
        puts "leaf groups on [$parent getName] left as built: the net drives other than leaf buffers"
        continue
    }
    set sinks {}
    set owner {}
    set centres {}
    foreach leaf $leaves {
        set pins [flop_clock_pins [[$leaf findITerm X] getNet]]
        foreach iterm $pins {
            lappend sinks $iterm
            lappend owner [llength $centres]
        }
        lappend centres [pins_centre $pins]
    }
    set start $owner
    for {set round 0} {$round < 20} {incr round} {
        set pairs {}
        for {set s 0} {$s < [llength $sinks]} {incr s} {
            lassign [[lindex $sinks $s] getAvgXY] - x y
            for {set c 0} {$c < [llength $centres]} {incr c} {
                lassign [lindex $centres $c] centre_x centre_y
                lappend pairs [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $s $c]
            }
        }
        set assigned [lrepeat [llength $sinks] -1]
        set room [lrepeat [llength $centres] 8]
        foreach pair [lsort -real -index 0 $pairs] {
            lassign $pair - s c
            if {[lindex $assigned $s] >= 0 || [lindex $room $c] == 0} continue
            lset assigned $s $c
            lset room $c [expr {[lindex $room $c] - 1}]
        }
        set empty 0
        set new_centres {}
        for {set c 0} {$c < [llength $centres]} {incr c} {
            set members {}
            for {set s 0} {$s < [llength $sinks]} {incr s} {
                if {[lindex $assigned $s] == $c} {
                    lappend members [lindex $sinks $s]
                }
            }
            if {![llength $members]} {
                set empty 1
                lappend new_centres [lindex $centres $c]
            } else {
                lappend new_centres [pins_centre $members]
            }
        }
        set centres $new_centres
        if {$assigned eq $owner} break
        set owner $assigned
    }
    if {$empty || [llength [lsearch -all -exact $owner -1]]} {
        puts "leaf groups on [$parent getName] left as built: a leaf would be left without registers"
        continue
    }
    set before_spread 0
    set after_spread 0
    set changed {}
    for {set s 0} {$s < [llength $sinks]} {incr s} {
        if {[lindex $owner $s] != [lindex $start $s]} {
            set iterm [lindex $sinks $s]
            $iterm disconnect
            $iterm connect [[[lindex $leaves [lindex $owner $s]] findITerm X] getNet]
            incr regrouped_pins
            foreach c [list [lindex $owner $s] [lindex $start $s]] {
                if {$c ni $changed} {
                    lappend changed $c
                }
            }
        }
    }
    foreach c $changed {
        lassign [lindex $centres $c] x y
        set leaf [lindex $leaves $c]
        $leaf setLocation [expr {round($x)}] [expr {round($y)}]
        $leaf setPlacementStatus PLACED
    }
    foreach leaf $leaves {
        set after_spread [expr {max($after_spread, [pins_spread [flop_clock_pins [[$leaf findITerm X] getNet]]])}]
    }
    puts [format "leaf groups on %s: %d leaves, %d registers, %d moved to another leaf, widest group now %.0f um from its centre" \
        [$parent getName] [llength $leaves] [llength $sinks] [llength [lmap a $owner b $start {if {$a != $b} {set a} else continue}]] \
        [expr {$after_spread / double($dbu)}]]
}
puts "registers moved to another leaf: $regrouped_pins"

# Clock muxes back on the pad net
# Each mux gets a line of sg13g2_buf_16 repeaters of its own from the pad, at
# most 400 um apart. The report line ends at the report clock mux and also
# clocks the flop that makes the report clock (see below).
set line_start_x $start_x
set line_start_y [expr {$start_y + 10 * $dbu}]
foreach iterm $mux_pins {
    set inst [$iterm getInst]
    set loads [list $iterm]
    if {$inst eq $rpt_mux} {
        set name rpt
        # Report clock source
        # The report outputs leave core registers at the edge at which
        # rpt_clk rises, and their hold at the pins is 0 ns against rpt_clk.
        # The flop whose output is the divided clock is clocked from the feed
        # line, ahead of the core tree, so that rpt_clk leaves its pad before
        # the outputs change. It is part of that clock's source path, not a
        # core register: its data inputs are itself and the divider's low bit.
        lappend loads {*}$divider_pins
    } elseif {$inst eq $ring_mux} {
        set name ring
    } elseif {$inst eq $adc_mux} {
        set name adc
    } else {
        utl::error FLW 602 "unexpected load [$inst getName] on the core_clk pad net"
    }
    lassign [$inst getLocation] end_x end_y
    set length [expr {abs($end_x - $line_start_x) + abs($end_y - $line_start_y)}]
    set count [expr {max(1, int(ceil($length / (400.0 * $dbu))))}]
    set net $pad_net
    for {set step 0} {$step < $count} {incr step} {
        set x [expr {$line_start_x + ($end_x - $line_start_x) * $step / $count}]
        set y [expr {$line_start_y + ($end_y - $line_start_y) * $step / $count}]
        set net [clock_buffer clock_feed_${name}_$step sg13g2_buf_16 $x $y $net]
        lappend trunk_nets $net
    }
    foreach load $loads {
        $load connect $net
    }
    puts [format "clock feed %s: %d repeaters over %.0f um" $name $count [expr {$length / double($dbu)}]]
}
lappend trunk_nets $pad_net
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk nets: [lmap net $trunk_nets {$net getName}]"

# SRAM clock pins onto register leaves
set leaves {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [string match clknet_*clk_core_regs [$net getName]] && [leaf_net $net]} {
        lassign [[$inst findITerm X] getAvgXY] - x y
        lappend leaves [list $net $x $y]
    }
}
foreach entry $sram_clocks {
    lassign $entry iterm old_net
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net x y
        if {[llength [$net getITerms]] > 8} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 601 "no register leaf for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "%s/A_CLK on %s, %.0f um away" [[$iterm getInst] getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}

# Tree buffers pushed away from their loads
# Where a branch point of the tree falls on a macro, legalization puts its
# buffer beside the macro, up to 870 um from the leaves that it drives (run
# B4). Those long nets made the south-east track-table leaves 0.3 ns late at
# the slow corner, and a register on one of them saw 336 ps of clock slew at
# typical. Each tree buffer more than 250 um from the centre of its loads
# moves to the free spot nearest the midpoint between its driver and that
# centre, parents first.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc on_macro {x y} {
    global macro_boxes dbu
    set halo [expr {10 * $dbu}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
            return 1
        }
    }
    return 0
}
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        lappend tree_buffers [list [$inst getName] $inst]
    }
}
set moved 0
foreach entry [lsort -dictionary -index 0 $tree_buffers] {
    set inst [lindex $entry 1]
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
    }]
    if {![llength $loads]} continue
    set load_x [mean [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]]
    set load_y [mean [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]]
    lassign [$inst getLocation] x y
    if {abs($x - $load_x) + abs($y - $load_y) < 250 * $dbu} continue
    # The feed comes from a tree buffer's X or a clock gate's GCLK
    set feed_pin ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set feed_pin $iterm
        }
    }
    if {$feed_pin eq ""} continue
    lassign [$feed_pin getAvgXY] - driver_x driver_y
    # Along the line first, then around its midpoint where the line crosses a macro
    set middle_x [expr {($driver_x + $load_x) / 2.0}]
    set middle_y [expr {($driver_y + $load_y) / 2.0}]
    set candidates {}
    foreach fraction {0.5 0.6 0.4 0.7 0.3 0.8} {
        lappend candidates [expr {$driver_x + ($load_x - $driver_x) * $fraction}] \
            [expr {$driver_y + ($load_y - $driver_y) * $fraction}]
    }
    for {set radius 25} {$radius <= 300} {incr radius 25} {
        foreach {step_x step_y} {1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
            lappend candidates [expr {$middle_x + $step_x * $radius * $dbu}] [expr {$middle_y + $step_y * $radius * $dbu}]
        }
    }
    foreach {new_x new_y} $candidates {
        set new_x [expr {round($new_x)}]
        set new_y [expr {round($new_y)}]
        if {![on_macro $new_x $new_y]} {
            $inst setLocation $new_x $new_y
            incr moved
            puts [format "%s moved %.0f um towards its %d loads" [$inst getName] \
                [expr {(abs($x - $new_x) + abs($y - $new_y)) / double($dbu)}] [llength $loads]]
            break
        }
    }
}
puts "tree buffers moved: $moved"
detailed_placement

# Clock gates beside their branches
# Each clock gate (sg13g2_slgcp_1, the kit's only size) drives the first
# buffer of its branch. The gates stay where the placer put them, next to
# their enable logic, while the tree builder puts that buffer among the
# branch's registers, up to 555 um away (run B11). In layout B10 track table
# A's gate drove 220 um of wire, which cost 0.9 ns at the slow corner once
# routed while the placement estimate, on which the gated branches are
# balanced below, saw little of it, and that table's BIST registers became
# the core tree's latest sinks (core_clk skew 0.712 ns). Each gate more than
# 30 um from its one load moves beside it, so that a tree buffer drives the
# long wire.
set moved_gates 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set output [$gate findITerm GCLK]
    set loads [lmap iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
    }]
    if {[llength $loads] != 1} {
        puts "[$gate getName] left in place: [llength $loads] loads"
        continue
    }
    lassign [[lindex $loads 0] getAvgXY] - load_x load_y
    lassign [$output getAvgXY] - x y
    set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
    if {$distance <= 30} continue
    lassign [[[lindex $loads 0] getInst] getLocation] buffer_x buffer_y
    $gate setLocation [expr {$buffer_x - [[$gate getMaster] getWidth]}] $buffer_y
    $gate setPlacementStatus PLACED
    incr moved_gates
    puts [format "%s moved beside its branch's first buffer, %.0f um away" [$gate getName] $distance]
}
puts "clock gates moved: $moved_gates"

# Long tree nets at double width
# The router takes clock nets on Metal2 and Metal3 too, whose resistance per
# um is two to four times that of Metal4, and a buffer at the end of a long
# thin route sees a slow edge. Every tree net above the leaves that spans
# more than 150 um gets the trunk's double width and spacing.
set wide_nets 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [leaf_net $net]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > 150} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr wide_nets
    }
}
puts "tree nets at double width: $wide_nets"

# Inverted adc_clk branch
# The input pad's falling edge comes 0.6 ns after its rising edge at the slow
# corner (0.72 against 0.11 ns in sg13g2_IOPadIn), and the tree builder put
# the inverters of the falling-edge capture registers below four buffer
# levels, so those registers were clocked 0.7 ns after the rising-edge ones
# (port skew, run S1). The inverters are fed from the clock mux through two
# levels of their own instead.
set inverters {}
foreach inst [$block getInsts] {
    if {[string match u_core/u_clk_rst/u_adc_clk_inv/* [$inst getName]]} {
        lappend inverters $inst
    }
}
if {![llength $inverters]} {
    utl::error FLW 603 "no adc_clk inverter found"
}
# A tree buffer whose net has lost every load to another branch is removed
# with its net, and so is each buffer above it that this leaves without
# loads. Left in place it drives an open net that no router wires: in layout
# B28 the clock gate moves below left clkbuf_leaf_2_u_core/clk_core without
# loads, and the ECO's routing check stopped on its net. Returns the nets
# removed.
proc drop_unloaded_buffer {net} {
    set removed {}
    while {![llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]} {
        set orphan [driver_of $net]
        set name [$orphan getName]
        if {![string match clkbuf_* $name]} break
        set above [[$orphan findITerm A] getNet]
        lappend removed $net
        odb::dbInst_destroy $orphan
        odb::dbNet_destroy $net
        puts "tree buffer $name removed: no loads left"
        set net $above
    }
    return $removed
}

set adc_mux_net [[$adc_mux findITerm X] getNet]
set inverter_x [mean [lmap inst $inverters {lindex [$inst getLocation] 0}]]
set inverter_y [mean [lmap inst $inverters {lindex [$inst getLocation] 1}]]
set fall_root [clock_buffer adc_fall_root sg13g2_buf_16 [expr {round($inverter_x)}] [expr {round($inverter_y)}] $adc_mux_net]
set inverters [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $inverters]
set groups [expr {int(ceil([llength $inverters] / 8.0))}]
for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $inverters [expr {$group * 8}] [expr {$group * 8 + 7}]]
    set x [expr {round([mean [lmap inst $members {lindex [$inst getLocation] 0}]])}]
    set y [expr {round([mean [lmap inst $members {lindex [$inst getLocation] 1}]])}]
    set group_net [clock_buffer adc_fall_$group sg13g2_buf_8 $x $y $fall_root]
    foreach inst $members {
        set input [$inst findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $group_net
        # A tree buffer that fed only inverters is left without loads
        drop_unloaded_buffer $old_net
    }
}
puts "adc_clk inverters: [llength $inverters] on $groups buffers behind adc_fall_root"
detailed_placement

# Timing with the built tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gated branches
# The tree builder balances the clock gates only coarsely: the lane locator's
# large branches came up to 0.9 ns late and some BIST branches 0.3 ns early.
# Each gate whose registers miss the register tree's mean arrival by more
# than 0.15 ns moves its clock pin to the register tree net, within reach and
# with room under the fanout limit, whose arrival suits it best.
# A gate more than 150 um from that net's driver joins it through a feed
# buffer beside the driver (one for each tree net, up to eight gates), so that
# no register tree net carries a far gate's wire. In layout B29, where gates
# joined the nets themselves, the net of clkbuf_1_1_0 also fed three BIST
# gates spread from y 510 to 1,754 um (0.47 pF once routed), the stage into
# one of its two buffers took 0.53 ns against 0.21 in the other half of the
# tree, and that half's registers came about 0.35 ns late (core_clk skew
# 0.761 ns at slow).
set register_arrivals {}
set taps {}
foreach net [$block getNets] {
    if {![string match clknet_*clk_core_regs [$net getName]]} continue
    set driver [driver_of $net]
    lassign [[$driver findITerm X] getAvgXY] - x y
    lappend taps [list $net [pin_arrival [$driver findITerm X]] $x $y]
    if {[string match clknet_leaf_* [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend register_arrivals [pin_arrival $iterm]
            }
        }
    }
}
set root_net [[$root findITerm X] getNet]
lassign [[$root findITerm X] getAvgXY] - x y
lappend taps [list $root_net [pin_arrival [$root findITerm X]] $x $y]
set target [mean $register_arrivals]
puts [format "register tree: %d sinks, mean arrival %.3f ns" [llength $register_arrivals] $target]

# Wire and load delay of a tap, per um, at the slow corner
set wire_delay 0.0004
# Feed buffers: the tree net that each serves, its output net, and the
# estimate of its own delay until it exists
set feed_distance 150
set feed_delay 0.10
set feeds [dict create]

# Moves clock pins that share a net to the tap that brings their registers
# nearest the target, or delays them where no tap is late enough
proc rebalance {name clock_pins sinks pass threshold} {
    global taps target wire_delay dbu feeds feed_distance feed_delay
    set late [expr {[mean [lmap iterm $sinks {pin_arrival $iterm}]] - $target}]
    if {abs($late) < $threshold} return
    set first [lindex $clock_pins 0]
    set wanted [expr {[pin_arrival $first] - $late}]
    lassign [$first getAvgXY] - pin_x pin_y
    set best ""
    set best_tap ""
    set best_error inf
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > 1000} continue
        set target_net $net
        if {$distance > $feed_distance} {
            if {[dict exists $feeds $net]} {
                set target_net [dict get $feeds $net]
                set arrival [pin_arrival [[driver_of $target_net] findITerm X]]
            } else {
                set target_net ""
                set arrival [expr {$arrival + $feed_delay}]
            }
        }
        if {$target_net ne ""} {
            if {[llength [$target_net getITerms]] + [llength $clock_pins] > 9 || $target_net eq [$first getNet]} continue
        } elseif {[llength [$net getITerms]] + 1 > 9} {
            continue
        }
        set error [expr {abs($arrival + $wire_delay * $distance - $wanted)}]
        if {$error < $best_error} {
            set best $target_net
            set best_tap $net
            set best_error $error
        }
    }
    if {$best_tap eq "" || $best_error >= abs($late) / 2} {
        if {$late > 0} return
        set best [$first getNet]
        for {set step 0} {$step < round(-$late / 0.14)} {incr step} {
            set best [clock_buffer ${name}_delay${pass}_$step sg13g2_buf_8 $pin_x $pin_y $best]
        }
    } elseif {$best eq ""} {
        set driver [driver_of $best_tap]
        lassign [$driver getLocation] x y
        set best [clock_buffer clkbuf_gate_feed_[dict size $feeds] sg13g2_buf_16 $x $y $best_tap]
        dict set feeds $best_tap $best
    }
    set old_net [$first getNet]
    foreach iterm $clock_pins {
        $iterm disconnect
        $iterm connect $best
    }
    set removed [drop_unloaded_buffer $old_net]
    set taps [lmap tap $taps {if {[lindex $tap 0] in $removed} continue else {set tap}}]
    set feeds [dict filter $feeds script {tap feed} {expr {$tap ni $removed && $feed ni $removed}}]
    estimate_parasitics -placement
    puts [format "pass %d, %s: %d sinks %.3f ns late, now %.3f on %s" $pass $name [llength $sinks] $late \
        [expr {[mean [lmap iterm $sinks {pin_arrival $iterm}]] - $target}] [$best getName]]
}

for {set pass 1} {$pass <= 2} {incr pass} {
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] eq "sg13g2_slgcp_1"} {
            rebalance [string map {/ _ \\ {} [ {} ] {}} [$gate getName]] [list [$gate findITerm CLK]] \
                [registers_below [[$gate findITerm GCLK] getNet]] $pass 0.15
        }
    }
}
# A feed net spans up to 1,000 um and gets the trunk's double width and spacing
dict for {tap feed} $feeds {
    assign_ndr -ndr clock_trunk -net [$feed getName]
    puts "feed [[driver_of $feed] getName] on [$tap getName]: [expr {[llength [$feed getITerms]] - 1}] gates"
}
puts "feed buffers: [dict size $feeds]"

# Early leaves
# A leaf more than 0.2 ns ahead of the mean gets delay buffers in front of
# it. Late leaves stay: moving them up the tree loads the nets above them and
# slows every leaf below those nets.
foreach net [$block getNets] {
    if {![string match clknet_leaf_*clk_core_regs [$net getName]]} continue
    set leaf [driver_of $net]
    set sinks [registers_below $net]
    if {![llength $sinks]} continue
    set late [expr {[mean [lmap iterm $sinks {pin_arrival $iterm}]] - $target}]
    if {$late > -0.2} continue
    set input [$leaf findITerm A]
    set name [string map {/ _ \\ {} [ {} ] {}} [$leaf getName]]
    lassign [$input getAvgXY] - pin_x pin_y
    set source [$input getNet]
    for {set step 0} {$step < round(-$late / 0.14)} {incr step} {
        set source [clock_buffer ${name}_delay_$step sg13g2_buf_8 $pin_x $pin_y $source]
    }
    $input disconnect
    $input connect $source
    estimate_parasitics -placement
    puts [format "%s: %d sinks %.3f ns early, now %.3f" $name [llength $sinks] $late \
        [expr {[mean [lmap iterm $sinks {pin_arrival $iterm}]] - $target}]]
}

# Output pad drivers
# Each output pad gets an sg13g2_buf_8 at its pin edge of the core. The pad's
# delay into the 5 pF board load grows by 0.5 ns when its input edge comes
# slowly over a long wire, as the scan outputs' did in capture mode.
set core [$block getCoreArea]
set margin [expr {10 * $dbu}]
foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] ne "sg13g2_IOPadOut16mA"} continue
    set c2p [$pad findITerm c2p]
    lassign [$c2p getAvgXY] - pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin] + $margin), [$core xMax] - $margin) / double($dbu)}]
    set y [expr {min(max($pin_y, [$core yMin] + $margin), [$core yMax] - $margin) / double($dbu)}]
    set name [string map {u_pad_ {}} [$pad getName]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [[$c2p getNet] getName] -load_pins [get_pins [$pad getName]/c2p] \
        -location [list $x $y] -buffer_name pad_driver_$name -net_name pad_driver_${name}_net
}

# Forwarded report clock
# The rpt_clk pad's driver comes straight after the clock mux, since the
# divided clock has no registers of its own to build a tree for. It gets the
# strongest buffer, because the clock must reach its pad no later than the
# report data launched on the same edge (output hold 0 at the pins).
set rpt_clk_driver [driver_of [[[$block findInst u_pad_rpt_clk] findITerm c2p] getNet]]
$rpt_clk_driver swapMaster [$db findMaster sg13g2_buf_16]
puts "rpt_clk: pad driver [$rpt_clk_driver getName] fed by [[driver_of [[$rpt_clk_driver findITerm A] getNet]] getName]"

detailed_placement
estimate_parasitics -placement
report_stage_figures cts_tree

# Repair at both corners
# The hold-buffer limit is 8% of the cell area. repair_timing counts
# instances instead, so its 8% cap is a loose guard and the area is reported.
repair_timing -setup -setup_margin 0.1 -verbose
repair_hold_for_mode func -hold_margin 0.03 -max_buffer_percent 8 -verbose

# Hold buffers on the shared reset tree broke recovery at the far tiles
repair_timing -setup -setup_margin 0.1 -verbose
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_stage_figures cts
report_clock_tree cts

write_db $::env(OUTPUT_DB)
