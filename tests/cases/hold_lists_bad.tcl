# Doctored hold-cell lists around the 8% limit
# func is empty, shift lists cells up to 7.5% of the cell area, each under the
# database's name and the timer's, capture lists cells up to 8.5%, and bist
# has no list.

source [file join [file dirname [info script]] .. .. flow backend.tcl]
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [cell_area] cells cell_area

proc write_list {mode share both_names} {
    global block dbu cell_area
    set file [open [file join $::env(OUTPUT_DIR) hold_cells_$mode.txt] w]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
        set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {100.0 * ($area + $size) / $cell_area > $share} break
        set area [expr {$area + $size}]
        puts $file [$inst getName]
        if {$both_names} {
            puts $file [string map {\\[ [ \\] ]} [$inst getName]]
        }
    }
    close $file
    puts [format "%s: %.2f%% of the cell area" $mode [expr {100.0 * $area / $cell_area}]]
}

file mkdir $::env(OUTPUT_DIR)
file delete [file join $::env(OUTPUT_DIR) hold_cells_bist.txt]
close [open [file join $::env(OUTPUT_DIR) hold_cells_func.txt] w]
write_list shift 7.5 1
write_list capture 8.5 0
