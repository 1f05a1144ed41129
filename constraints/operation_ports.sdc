# Port budgets in operation (func and bist)

# ADC bus, double data rate, valid from 4.0 ns after each adc_clk edge
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock adc_clk -max 4.0 $adc_inputs
set_input_delay -clock adc_clk -min 0.0 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -max 4.0 -add_delay $adc_inputs
set_input_delay -clock adc_clk -clock_fall -min 0.0 -add_delay $adc_inputs

# Scan inputs in operation
# adc_data[0] to [7] also feed the head of each scan chain, a scan-in latch or
# the first flop's scan data pin, which nothing selects while scan_en is 0.
# The flops' Liberty times SCD whatever SCE holds. The paths cross from
# adc_clk to core_clk, so they keep the crossings' bound. The latches exist
# only once the chains are stitched, hence -quiet.
set scan_data_pins [concat [get_pins -hierarchical */SCD] [get_pins -quiet u_scan_lockup_in_*/D]]
set_max_delay 8.333 -ignore_clock_latency \
    -from [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]}] \
    -to $scan_data_pins
set_false_path -hold \
    -from [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]}] \
    -to $scan_data_pins

# Report port, against the forwarded rpt_clk at its pin
set report_outputs [get_ports {rpt_data[*] rpt_valid rpt_last}]
set_output_delay -clock rpt_clk -max 14.0 $report_outputs
set_output_delay -clock rpt_clk -min 0.0 $report_outputs
set_input_delay -clock rpt_clk -max 14.0 [get_ports rpt_ready]
set_input_delay -clock rpt_clk -min 0.0 [get_ports rpt_ready]

# Report port registers
# The port registers are core_clk flops that change only at the enabled
# edge, the core_clk edge at which the divider raises rpt_clk, and take
# rpt_ready only at that edge (report_tx), so an output launched there has
# until the next rising rpt_clk edge, four core_clk cycles later.
set_multicycle_path -setup -start 4 -from [get_clocks core_clk] -to $report_outputs
# The next change comes at that rising rpt_clk edge, so hold is checked
# against it.
set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to $report_outputs
# rpt_ready, driven after one rising rpt_clk edge, is taken at the next one,
# four core_clk cycles later.
set_multicycle_path -setup -end 4 -from [get_ports rpt_ready] -to [get_clocks core_clk]
# A change of rpt_ready after a rising rpt_clk edge must miss the port
# registers at that same edge, so hold is checked against it.
set_multicycle_path -hold -end 3 -from [get_ports rpt_ready] -to [get_clocks core_clk]

# Configuration ring and TAP
set ring_inputs [get_ports {ring_in ring_load tap_tdi tap_tms tap_trst_n}]
set ring_outputs [get_ports {ring_out tap_tdo}]
set_input_delay -clock ring_clk -max 20.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk -max 20.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0 $ring_outputs

# Chip reset
# rst_n is asynchronous to every clock and reaches only the reset
# synchronizers, which release each domain on its own clock, so only the
# delay is bounded.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset assertion has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
