# Bad chains for check_floorplan: the first lockup latch taken out, one scan flop without scan_en,
# a scan-in latch on the wrong clock

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match u_scan_lockup_* [$inst getName]] && [$inst findITerm GATE_N] ne "NULL"} {
        set input [[$inst findITerm D] getNet]
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                $iterm connect $input
            }
        }
        odb::dbInst_destroy [$block findInst [$inst getName]_tie]
        odb::dbInst_destroy $inst
        break
    }
}

foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        [$inst findITerm SCE] disconnect
        break
    }
}

set latch [$block findInst u_scan_lockup_in_0]
[$latch findITerm GATE] disconnect
[$latch findITerm GATE] connect [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

write_db $::env(OUTPUT_DB)
