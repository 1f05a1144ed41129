# Scan capture: every tree from the core_clk pad at 120 MHz

create_clock -name core_clk -period 8.333 [get_ports core_clk]

# rpt_clk forwards core_clk through the report clock mux
create_generated_clock -name rpt_clk -source [get_ports core_clk] -divide_by 1 [get_ports rpt_clk]

# In test mode every clock mux passes the core_clk pad and rst_n drives every domain reset
set_case_analysis 1 [get_ports test_mode]

# With scan_en low every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] margins.sdc]
source [file join [file dirname [info script]] board.sdc]

# The tester changes inputs up to 2.0 ns after the edge and strobes outputs at the end of the cycle
set test_input_delay 2.0
set test_output_delay 0.0
source [file join [file dirname [info script]] test_ports.sdc]

# Scan inputs in capture
# With scan_en low no scan data pin is selected, and the delay cells that
# capture's own hold repair would put on the scan inputs share their nets with
# the ADC capture flops, which this mode times at speed. A chain opens with a
# scan-in latch or with the first flop's SCD pin, as the stitching finds, and
# the latch feeds only that pin. Setup stays, so that every endpoint keeps a
# constraint. The latches exist only once the chains are stitched, hence -quiet.
set_false_path -hold -from $scan_inputs \
    -to [concat [get_pins -hierarchical */SCD] [get_pins -quiet u_scan_lockup_in_*/D]]
