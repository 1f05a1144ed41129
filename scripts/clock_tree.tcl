# Insertion delay and skew of every clock tree on the final layout, one corner a session

read_db $::env(INPUT_DB)
set corner $::env(CORNER)
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}

set insertion_limit 3.5
set skew_limit 0.6
set failures 0
set report [open $::env(REPORT) w]

proc result {ok name detail} {
    global failures report
    set line "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    puts $line
    puts $report $line
    if {!$ok} {
        incr failures
    }
}

proc note {line} {
    global report
    puts $line
    puts $report $line
}

# Functional constraints
# A name that matches nothing would leave a clock or a case analysis out, so
# the measurement stops on it.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set log [utl::teeStringEnd]
set misses [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $log]
if {[llength $misses]} {
    result 0 constraints "[file tail $::env(SDC)] names objects that do not exist: [join $misses {; }]"
    close $report
    exit 1
}
set_propagated_clock [all_clocks]

# The tree's own delays are measured without the 5% early and late derates,
# which belong to the slack checks.
unset_timing_derate
read_spef $::env(SPEF)
sta::worst_slack_cmd max

note "clock trees at the $corner corner, functional mode, extracted parasitics"
note "database $::env(INPUT_DB)"
note "parasitics $::env(SPEF)"
note "insertion from the clock's port through its input pad, without derates"
note ""

# Parasitics on the clock nets
# A routed clock net that the SPEF does not cover, or covers only in part,
# would be timed with too little wire.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
    lappend missing [[$iterm getNet] getName]
}
if {[llength $missing]} {
    result 0 parasitics "[llength $missing] routed clock nets not fully annotated: [join $missing {, }]"
} else {
    result 1 parasitics "every routed clock net is annotated"
}

# Clock source registers
# A register whose output, through buffers, is the source of a generated
# clock (the report clock divider) belongs to that clock's source path. It is
# reported apart and left out of its master tree's skew.
set source_registers {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
        set iterm [sta::sta_to_db_pin $source]
        while {$iterm ne "NULL" && [$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_*df* $master]} {
                lappend source_registers [get_full_name [get_pins [$inst getName]/CLK]]
                break
            }
            set input [$inst findITerm A]
            if {![string match sg13g2_buf_* $master] || $input eq "NULL" || [$input getNet] eq "NULL"} break
            set iterm "NULL"
            foreach candidate [[$input getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set iterm $candidate
                }
            }
        }
    }
}
foreach pin $source_registers {
    note [format "clock source register %s: %.3f ns" $pin [get_property [get_pins $pin] arrival_max_rise]]
}

# Sinks: register clock pins and the SRAM clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[get_full_name $pin] ni $source_registers} {
        lappend sinks $pin
    }
}
set sram_pins [get_pins -hierarchical */A_CLK]
lappend sinks {*}$sram_pins

# Latency of the rising edge at each sink
# A tree is a clock and the edge at its port that makes the sink's rising
# edge, so the inverted branches of adc_clk and ring_clk are trees of their
# own. Early and late arrivals give the minimum and the maximum.
set trees [dict create]
set unclocked 0
foreach pin $sinks {
    set name [get_full_name $pin]
    set found 0
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {\s(\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set tree [expr {$edge eq "rise" ? $clock : "$clock inverted"}]
            set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
            dict set trees $tree pins $name 1
            if {![dict exists $trees $tree $side]} {
                set extreme 1
            } elseif {$side eq "min"} {
                set extreme [expr {$latency < [dict get $trees $tree min]}]
            } else {
                set extreme [expr {$latency > [dict get $trees $tree max]}]
            }
            if {$extreme} {
                dict set trees $tree $side $latency
                dict set trees $tree ${side}_pin $name
            }
            set found 1
        }
        $paths finish
    }
    if {!$found} {
        incr unclocked
    }
}

note [format "%-18s %6s %8s %8s %8s" tree sinks "min ns" "max ns" "skew ns"]
foreach tree [lsort [dict keys $trees]] {
    set min [dict get $trees $tree min]
    set max [dict get $trees $tree max]
    note [format "%-18s %6d %8.3f %8.3f %8.3f" $tree [dict size [dict get $trees $tree pins]] $min $max [expr {$max - $min}]]
}
note ""
foreach tree [lsort [dict keys $trees]] {
    note "$tree earliest [dict get $trees $tree min_pin]"
    note "$tree latest [dict get $trees $tree max_pin]"
}
note "register and SRAM clock pins without a clock: $unclocked"
note [format "core_clk pad output (u_pad_core_clk/p2c): %.3f ns" [get_property [get_pins u_pad_core_clk/p2c] arrival_max_rise]]
note ""

# Core clock against the specification
if {![dict exists $trees core_clk]} {
    result 0 "core_clk tree" "no sink is clocked by core_clk"
} else {
    set core [dict get $trees core_clk]
    set on_core 0
    foreach pin $sram_pins {
        if {[dict exists $core pins [get_full_name $pin]]} {
            incr on_core
        }
    }
    result [expr {[llength $sram_pins] == 10 && $on_core == 10}] "core_clk SRAM clock pins" \
        "$on_core of [llength $sram_pins] found on the core_clk tree, 10 expected"
    set insertion [dict get $core max]
    set skew [expr {$insertion - [dict get $core min]}]
    result [expr {$insertion <= $insertion_limit}] "core_clk insertion" \
        [format "%.3f ns at %s, limit %.1f ns, latest sink %s" $insertion $corner $insertion_limit [dict get $core max_pin]]
    result [expr {$skew <= $skew_limit}] "core_clk skew" \
        [format "%.3f ns at %s (latest minus earliest sink), limit %.1f ns" $skew $corner $skew_limit]
}

# Launch and capture pairs, for information
# report_clock_skew takes the worst pair over the timed paths of each clock,
# with its uncertainty and common path pessimism, and counts clock gate
# checks too, so it reads higher than the spread of the sinks.
puts $report "\nlaunch and capture pairs (report_clock_skew, information only)"
close $report
report_clock_skew -setup -digits 3 >> $::env(REPORT)
report_clock_skew -hold -digits 3 >> $::env(REPORT)

if {$failures} {
    exit 1
}
