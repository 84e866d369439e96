# Rysy-PCE clocks, shared by the slice and the top
# Units are ps and fF. The caller sets pce_mode to func or shift. The main
# period is release 1.0's 1000 ps unless the caller sets ::pce_clk_period
# first, as the 1.1 GHz grade's constraints do (909 ps).

# clocks
if {$pce_mode eq "func"} {
  set clk_period [expr {[info exists ::pce_clk_period] ? $::pce_clk_period : 1000}]
  set ring_period 5000
} else {
  set clk_period 10000
  set ring_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs have a typical view alone
foreach sram {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128} {
  set sram_cells [get_lib_cells -quiet */$sram]
  if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
  }
}

# clk and ring_clk
# The two clocks are asynchronous. Their only crossings are the pce_sync2 first
# stages and the ring node's held request and response words, which stay still
# for the whole handshake, so we bound each direction by one clk period and
# drop hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
