# Rysy-PCE engine, 1.1 GHz grade, mode shift: release 1.0's constraints with
# the main clock at 909 ps. Every value that follows the main period follows
# it here; port delays are absolute and stay.
set ::pce_clk_period 909
source [file join [file dirname [info script]] pce_top.shift.sdc]
