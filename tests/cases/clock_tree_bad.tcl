# Bad clock tree: eight delay cells in front of the core_clk leaf buffer with the most registers

read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Leaf with the most registers
set leaf ""
set most 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*clk_core_regs [$inst getName]]} continue
    set registers {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers [$iterm getInst]
        }
    }
    if {[llength $registers] > $most} {
        set leaf $inst
        set most [llength $registers]
        set delayed $registers
    }
}
if {$leaf eq ""} {
    utl::error FLW 710 "no core_clk leaf buffer found"
}

# Chain from the leaf's input net to the leaf
set input [$leaf findITerm A]
set net [$input getNet]
$input disconnect
lassign [$leaf getLocation] x y
for {set step 1} {$step <= 8} {incr step} {
    set cell [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] clock_tree_bad_delay_$step]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block clock_tree_bad_net_$step]
    [$cell findITerm X] connect $net
}
$input connect $net

# Clock pins of the delayed registers, named as the timer names them
set file [open $::env(DELAYED_SINKS) w]
foreach inst $delayed {
    puts $file [string map {\\[ [ \\] ]} [$inst getName]]/CLK
}
close $file
puts "[$leaf getName]: [llength $delayed] registers behind eight sg13g2_dlygate4sd3_1"
write_db $::env(OUTPUT_DB)
