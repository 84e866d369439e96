Clock taps and flat timing
==========================

Both reports come from the final clean-checkout run of commit 726ea65 (``make
signoff SIGNOFF_FLAGS=--record``), on sign-off's final netlist and SPEF of the
top, and for flat timing of both levels. The lines are copied from that run's
log, unchanged.

H-tree tap arrivals
-------------------

``make tap-arrival`` (``scripts/tap_arrival.tcl``) times the top alone, the
slices as their views, and gives the clock arrival at each slice's ``clk``
pin and at the input of the top's own tree. The limit is 20 ps between the
slice taps.

::

   tap (slow)           arrival ps    slew ps
   u_slice0/clk              165.9       10.3
   u_slice1/clk              176.9       11.7
   u_slice2/clk              183.9       11.7
   u_slice3/clk              164.0       10.3
   htree_tap_top/A           180.4       12.3
   slice taps spread 19.9 ps
   tap_spread_slow 19.9 20.0 PASS
   tap (fast)           arrival ps    slew ps
   u_slice0/clk              104.1        6.3
   u_slice1/clk              113.0        7.1
   u_slice2/clk              118.8        7.2
   u_slice3/clk              102.5        6.3
   htree_tap_top/A           116.0        7.7
   slice taps spread 16.3 ps
   tap_spread_fast 16.3 20.0 PASS

Flat timing
-----------

``make flat-timing`` (``scripts/flat_timing.tcl``) links the top's final
netlist with the slice's, reads the top's SPEF and each slice copy's SPEF by
its path, and times each mode at SS and FF in a session of its own. The
budget table compares each share of the slices' port paths with the slice
port budgets; rows of ``u_slice0`` and ``u_slice3`` fail and are listed in
``signoff/pending``.

::

   flat_setup_func_slow_ps 43.8 >=0 PASS
   flat_hold_func_slow_ps 26.0 >=0 PASS
   clk: 29770 register clock pins, earliest 398.6 ps (u_slice3/u_finder.u_hash_banks.last_word[110]$_SDFF_PN0_/CLK), latest 469.7 ps (g_table[1].u_table.g_entry[1].entry[15]$_DFF_P_/CLK)
     u_slice0   5879 registers, 400.5 to 438.9 ps
     u_slice1   5879 registers, 411.9 to 450.3 ps
     u_slice2   5879 registers, 419.0 to 457.4 ps
     u_slice3   5879 registers, 398.6 to 437.0 ps
     top        6254 registers, 435.4 to 469.7 ps
     SRAM clock pins: 422.5 to 485.4 ps
   clock_skew_func_slow_ps 71.1 <=100.0 PASS
   insertion_delay_func_slow_ps 469.7 <=595.0 PASS
   slice      ports                  dir    outside    budget    inside    budget verdict
   u_slice0   fill_valid,fill_data,frm_ready in       619.4       450     228.7       520 FAIL
   u_slice0   fill_ready,frm_*       out      580.1       450     166.6       520 FAIL
   u_slice0   rst_n                  in       211.9       400     111.9       570 PASS
   u_slice0   ring_in_*,ring_rst_n   in      2071.6      3000     463.1      1970 PASS
   u_slice0   ring_out_*             out      485.6      3000     143.2      1970 PASS
   u_slice1   fill_valid,fill_data,frm_ready in       382.4       450     228.7       520 PASS
   u_slice1   fill_ready,frm_*       out      431.3       450     168.8       520 PASS
   u_slice1   rst_n                  in       161.9       400     129.0       570 PASS
   u_slice1   ring_in_*,ring_rst_n   in       247.9      3000     439.7      1970 PASS
   u_slice1   ring_out_*             out      693.3      3000     145.4      1970 PASS
   u_slice2   fill_valid,fill_data,frm_ready in       231.5       450     230.9       520 PASS
   u_slice2   fill_ready,frm_*       out      415.3       450     170.5       520 PASS
   u_slice2   rst_n                  in       238.3       400     125.6       570 PASS
   u_slice2   ring_in_*,ring_rst_n   in       259.7      3000     422.6      1970 PASS
   u_slice2   ring_out_*             out      953.4      3000     147.7      1970 PASS
   u_slice3   fill_valid,fill_data,frm_ready in       593.6       450     224.4       520 FAIL
   u_slice3   fill_ready,frm_*       out      616.6       450     164.0       520 FAIL
   u_slice3   rst_n                  in       295.8       400     101.7       570 PASS
   u_slice3   ring_in_*,ring_rst_n   in       718.3      3000     434.7      1970 PASS
   u_slice3   ring_out_*             out     2385.4      3000     145.0      1970 PASS
   flat_setup_func_fast_ps 291.8 >=0 PASS
   flat_hold_func_fast_ps 9.8 >=0 PASS
   clk: 29770 register clock pins, earliest 239.5 ps (u_slice3/scan_lockup_7/CLK), latest 289.1 ps (u_fill_router.g_slot[3].g_entry[0].beat[90]$_DFF_P_/CLK)
     u_slice0   5879 registers, 241.1 to 265.5 ps
     u_slice1   5879 registers, 250.2 to 274.6 ps
     u_slice2   5879 registers, 256.0 to 280.4 ps
     u_slice3   5879 registers, 239.5 to 263.9 ps
     top        6254 registers, 256.8 to 289.1 ps
     SRAM clock pins: 251.5 to 290.8 ps
   clock_skew_func_fast_ps 49.6 <=100.0 PASS
   flat_setup_shift_slow_ps 540.8 >=0 PASS
   flat_hold_shift_slow_ps 26.0 >=0 PASS
   clk: 29770 register clock pins, earliest 398.6 ps (u_slice3/u_finder.u_hash_banks.last_word[110]$_SDFF_PN0_/CLK), latest 469.7 ps (g_table[1].u_table.g_entry[1].entry[15]$_DFF_P_/CLK)
     u_slice0   5879 registers, 400.5 to 438.9 ps
     u_slice1   5879 registers, 411.9 to 450.3 ps
     u_slice2   5879 registers, 419.0 to 457.4 ps
     u_slice3   5879 registers, 398.6 to 437.0 ps
     top        6254 registers, 435.4 to 469.7 ps
     SRAM clock pins: 422.5 to 485.4 ps
   clock_skew_shift_slow_ps 71.1 <=100.0 PASS
   insertion_delay_shift_slow_ps 469.7 <=595.0 PASS
   flat_setup_shift_fast_ps 729.7 >=0 PASS
   flat_hold_shift_fast_ps 9.8 >=0 PASS
   clk: 29770 register clock pins, earliest 239.5 ps (u_slice3/scan_lockup_7/CLK), latest 289.1 ps (u_fill_router.g_slot[3].g_entry[0].beat[90]$_DFF_P_/CLK)
     u_slice0   5879 registers, 241.1 to 265.5 ps
     u_slice1   5879 registers, 250.2 to 274.6 ps
     u_slice2   5879 registers, 256.0 to 280.4 ps
     u_slice3   5879 registers, 239.5 to 263.9 ps
     top        6254 registers, 256.8 to 289.1 ps
     SRAM clock pins: 251.5 to 290.8 ps
   clock_skew_shift_fast_ps 49.6 <=100.0 PASS
