# Scan shift: every tree from the core_clk pad at 25 MHz

create_clock -name core_clk -period 40.0 [get_ports core_clk]

# rpt_clk forwards core_clk through the report clock mux
create_generated_clock -name rpt_clk -source [get_ports core_clk] -divide_by 1 [get_ports rpt_clk]

# In test mode every clock mux passes the core_clk pad and rst_n drives every domain reset
set_case_analysis 1 [get_ports test_mode]

# With scan_en high every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] margins.sdc]
source [file join [file dirname [info script]] board.sdc]

# Ports 16 ns of the 40 ns cycle
set test_input_delay 16.0
set test_output_delay 16.0
source [file join [file dirname [info script]] test_ports.sdc]

# Scan inputs into D pins
# The scan inputs also reach the ADC capture flops' D pins, which no flop
# selects while scan_en is high. Hold cells for them would land on the nets
# that capture mode times at speed. Setup stays, so that every endpoint
# keeps a constraint, and the ports keep hold through the scan-in latches
# and SCD pins that open the chains.
set_false_path -hold -from $scan_inputs -to [get_pins -hierarchical */D -filter "full_name !~ u_scan_lockup_in_*"]
