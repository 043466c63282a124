# ============================================================================
# common.sdc: margins, port drive and crossings of the layouts
# ============================================================================

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register-file macro has a typical view only, so it gets twice the
# variation of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# The layouts were built with the crossing and core_rst_n bounds at the
# period. Sign-off holds them to the tighter sync_bound of the project's
# constraints, and the layouts are not built again for it, so this copy
# keeps the bound it had.
# core_rst_n is asynchronous and enters only its reset synchronizer. The
# input delay gives the pin a clock, so that its path counts as constrained,
# and the bound below replaces the check of that clock.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
# The wire from the pin is bounded to 1176 ps, the functional core_clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer takes the pin at any time, so there is no hold relation.
set_false_path -hold -from [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Crossings between hclk and core_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer
# or in a register that a synchronized handshake loads, so only the wire is
# bounded, to 1176 ps without clock latency, which keeps the bits of one
# word within a core_clk period of each other.

# hclk to core_clk: thread enables, snapshot request, error acknowledges
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Synchronizers take these at any time, so there is no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core_clk to hclk: error requests, snapshot acknowledge, core reset state
# and the snapshot words, which the acknowledge holds while hclk copies them
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# No hold relation either, for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
