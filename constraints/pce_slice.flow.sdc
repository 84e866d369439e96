# Rysy-PCE slice, layout constraints: func clocks with scan_en free, so that
# shift paths get hold repair too
set pce_mode func
source [file join [file dirname [info script]] pce_clocks.sdc]
source [file join [file dirname [info script]] pce_slice.ports.sdc]

# scan_en only switches between shift cycles of 10 ns, which hold as many
# whole clk periods as fit in them (ten at 1000 ps, eleven at 909 ps), so its
# paths get that many for setup and keep the hold check of the edge before.
set scan_en_cycles [expr {int(10000 / $clk_period)}]
set_multicycle_path $scan_en_cycles -setup -from [get_ports scan_en]
set_multicycle_path [expr {$scan_en_cycles - 1}] -hold -from [get_ports scan_en]
