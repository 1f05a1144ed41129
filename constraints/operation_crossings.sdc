# Clock domain crossings in operation (func and bist)

# ADC capture into the core
# adc_clk and core_clk come from separate sources. FIFO words are read only
# after their Gray write pointer has passed a synchronizer, and the drop and
# reset toggles go through synchronizers, so only the delay is bounded.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
# The synchronizers take the data whenever it arrives, so there is no hold check.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]

# Read pointer back into the capture
# The Gray read pointer reaches adc_clk through a synchronizer, so only the delay is bounded.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
# The synchronizer takes the pointer whenever it arrives, so there is no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# Configuration into the core
# ring_clk is asynchronous to core_clk. The core copies the shadow only on a
# synchronized update pulse, and the soft resets go through reset
# synchronizers, so only the delay is bounded.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The shadow is stable when it is copied, so there is no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Status and BIST results into the ring and TAP
# The ring and TAP capture the frozen snapshot and the BIST log only after a
# synchronized acknowledgement, so only the delay is bounded.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The captured words are stable when they are taken, so there is no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ADC soft reset into the ADC reset synchronizer
# The ring-domain bit only reaches the synchronizer's asynchronous reset, and
# the release is synchronized to adc_clk, so only the delay is bounded.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks adc_clk]
# An asynchronous reset assertion has no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks adc_clk]
