# ==============================================================================
# crossings_clocks.tcl    Bounds between the asynchronous clock domains
# ==============================================================================

# Every path between two domains ends in a two-flop synchronizer or in a FIFO
# word or handshake register whose use follows one. The bound is the smaller
# period of the pair, so that Gray pointer bits arrive within one sample of
# each other and every first stage keeps most of a cycle to resolve. The mode
# sets ahb_clock_name, the clock of the AHB domain.

# ------------------------------------------------------------------------------
# Line and core
# ------------------------------------------------------------------------------

# Descriptor FIFO write pointer, reset copies and ingress table_ready
set_max_delay 1120 -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_core]

# Descriptor FIFO read pointer, response FIFO words and pointer
set_max_delay 1120 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_line]

# Hold between unrelated clocks is not a real check, the bound above stands
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_core]

# Hold between unrelated clocks is not a real check, the bound above stands
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_line]

# ------------------------------------------------------------------------------
# AHB and core
# ------------------------------------------------------------------------------

# Configuration and counter read requests, with their held words
set_max_delay 1120 -ignore_clock_latency -from [get_clocks $ahb_clock_name] -to [get_clocks clk_core]

# Acknowledges, seed_pending and the counter value held for the read
set_max_delay 1120 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $ahb_clock_name]

# Hold between unrelated clocks is not a real check, the bound above stands
set_false_path -hold -from [get_clocks $ahb_clock_name] -to [get_clocks clk_core]

# Hold between unrelated clocks is not a real check, the bound above stands
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $ahb_clock_name]
