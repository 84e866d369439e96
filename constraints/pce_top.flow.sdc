# Rysy-PCE engine, layout constraints: func clocks with scan_en free, so that
# shift paths get hold repair too
set pce_mode func
# The engine's inputs get 15 ps more hold here than sign-off asks. Flat
# timing counts their delays from the mean clock arrival over both levels'
# registers, which lies about 15 ps before the top's own at the fast corner,
# and read -1.4 ps of hold at host_pgd_data and link_ready with none.
set ::pce_input_hold_margin 15
source [file join [file dirname [info script]] pce_clocks.sdc]
source [file join [file dirname [info script]] pce_top.ports.sdc]

# scan_en only switches between shift cycles, which are ten clk periods long,
# so its paths get that long for setup and keep the hold check of the edge
# before.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
