# Hand-off views of the final layout, one view a session

read_db $::env(INPUT_DB)
set view $::env(VIEW)
set output $::env(OUTPUT)
set design [[ord::get_db_block] getName]

# Abstract
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $output
    exit
}

foreach lib $::env(LIBERTY) {
    read_liberty $lib
}

# Typical parasitics
# The flow extracts the slow and fast corners. The typical corner is
# extracted here with the rules that the make file gives it.
if {$view eq "spef"} {
    define_process_corner -ext_model_index 0 typ
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $output
    exit
}

# Constraints of one mode, checked against the final netlist
# The board's driving cell is left out of the timing model, because
# write_timing_model would count its delay into every input arc.
if {$view eq "lib"} {
    proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set log [utl::teeStringEnd]
set misses [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $log]
if {[llength $misses]} {
    utl::error FLW 700 "[file tail $::env(SDC)] names objects that do not exist:\n[join $misses \n]"
}
set_propagated_clock [all_clocks]

# Constraints as one flat file
if {$view eq "sdc"} {
    write_sdc -digits 4 $output.body
    set body [open $output.body]
    set file [open $output w]
    puts $file "# $design, mode [file rootname [file tail $::env(SDC)]], written by write_sdc from the project's"
    puts $file "# [file tail $::env(SDC)] on the final netlist, clocks propagated. The reasons for the case"
    puts $file "# analysis and exceptions are given in that file."
    fcopy $body $file
    close $body
    close $file
    file delete $output.body
    exit
}

# Timing model of one corner
if {$view eq "lib"} {
    read_spef $::env(SPEF)
    write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $output
    exit
}

utl::error FLW 701 "unknown view $view"
