# Hold-buffer area of each mode's repair against the standard-cell area of the final layout

source [file join [file dirname [info script]] .. flow backend.tcl]
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set limit_pct 8.0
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

# Standard-cell area as the flow counts it: no fill, decap, pads or macros
lassign [cell_area] cells cell_area
note "database $::env(INPUT_DB)"
note [format "standard cells %d, area %.0f um2" $cells $cell_area]
note ""
note [format "%-8s %7s %7s %10s %7s" mode listed present "area um2" "share"]

# Cells of each mode's list that are still in the layout
# Names are the database's, with brackets escaped; the timer's, without the
# escapes, are found too. A cell listed twice counts once, and so does a cell
# that two modes share in the total.
set rows {}
set all [dict create]
foreach mode $::env(MODES) {
    set file [file join $::env(HOLD_LISTS) hold_cells_$mode.txt]
    if {![file exists $file]} {
        lappend rows [list $mode missing $file]
        continue
    }
    set channel [open $file]
    set names [dict create]
    foreach line [split [read $channel] \n] {
        set name [string trim $line]
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $channel
    set present [dict create]
    foreach name [dict keys $names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]]
        }
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {![$master isCore] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
        dict set present [$inst getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set all [dict merge $all $present]
    set area [tcl::mathop::+ 0.0 {*}[dict values $present]]
    set share [expr {100.0 * $area / $cell_area}]
    note [format "%-8s %7d %7d %10.0f %6.2f%%" $mode [dict size $names] [dict size $present] $area $share]
    lappend rows [list $mode $share $file]
}
set total [tcl::mathop::+ 0.0 {*}[dict values $all]]
note [format "%-8s %7s %7d %10.0f %6.2f%%" "any mode" "" [dict size $all] $total [expr {100.0 * $total / $cell_area}]]
note ""

foreach row $rows {
    lassign $row mode share file
    if {$share eq "missing"} {
        result 0 "$mode hold buffers" "no list of the cells that its repair inserted ($file)"
    } else {
        result [expr {$share < $limit_pct}] "$mode hold buffers" [format "%.2f%% of the cell area, limit %.0f%%" $share $limit_pct]
    }
}
close $report

if {$failures} {
    exit 1
}
