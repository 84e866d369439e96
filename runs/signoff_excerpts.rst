Sign-off report excerpts
========================

Short excerpts of the sign-off command's reports from the final
clean-checkout run (``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 726ea65), one line a check, and the items behind the figures that
the README quotes. The full reports stay under that run's build folder.

Slice, whole run
----------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  parasitics   3 of 3 items passed, 150 s
   PASS  electrical   13 of 13 items passed, 151 s
   PASS  placement    4 of 4 items passed, 152 s
   PASS  slack        36 of 36 items passed, 152 s
   PASS  corners      11 of 11 items passed, 155 s
   PASS  grid         7 of 7 items passed, 168 s
   PASS  lvs          7 of 7 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  crossings    6 of 6 items passed, 201 s
   PASS  routing      6 of 6 items passed, 400 s
   PASS  rtl          6 of 6 items passed, 451 s
   PASS  exceptions   3 of 3 items passed, 453 s
   PASS  constrained  19 of 19 items passed, 453 s
   PASS  clocks       16 of 16 items passed, 453 s
   PASS  sdc          21 of 21 items passed, 454 s
   PASS  coverage     3 of 3 items passed, 512 s
   PASS  macros       11 of 11 items passed, 598 s
   PASS  drc          3 of 3 items passed, 694 s
   PASS  bench        16 of 16 items passed, 696 s
   PASS  gatesim      24 of 24 items passed, 750 s
   PASS  power        4 of 4 items passed, 799 s
   PASS  mutants      2 of 2 items passed, 818 s
   PASS  ir           2 of 2 items passed, 981 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

::

   slack/setup/func/SS: 0.04841 ns (at least 0), u_parser.ev_lit[2]$_SDFFE_PN0P_/QN to u_formatter.page_count_q[7]$_SDFFE_PN0P_/D
   slack/hold/func/SS: 0.032021 ns (at least 0), scan_in[8] to u_ring.ring_out_valid$_SDFF_PN0_/SI
   slack/setup/func/FF: 0.31545 ns (at least 0), rst_n to u_fill.word_q[8]$_SDFFE_PN0P_/D
   slack/hold/func/FF: 0.011106 ns (at least 0), scan_in[8] to u_ring.ring_out_valid$_SDFF_PN0_/SI
   slack/setup/shift/SS: 4.7435 ns (at least 0), u_finder.u_hash_banks.u_valid.g_bank[2].g_row[0].row[2]$_SDFF_PN0_/QN to scan_lockup_5/D
   slack/hold/shift/SS: 0.032021 ns (at least 0), scan_in[8] to u_ring.ring_out_valid$_SDFF_PN0_/SI
   slack/setup/shift/FF: 4.8561 ns (at least 0), u_finder.u_hash_banks.u_valid.g_bank[2].g_row[0].row[2]$_SDFF_PN0_/QN to scan_lockup_5/D
   slack/hold/shift/FF: 0.011106 ns (at least 0), scan_in[8] to u_ring.ring_out_valid$_SDFF_PN0_/SI
   slack note: paths that touch fakeram7_128x64, fakeregfile_128x64 are estimates: the timing views are typical only
   ir/drop/VDD: 0.51657 % (at most 1), 3.62 mV at clkbuf_sram_3 (42.768, 76.95)
   ir/drop/VSS: 0.31114 % (at most 1), 2.18 mV at clkbuf_sram_2 (37.692, 77.22)
   ir note: static, with ideal supplies: VDD at the 2925 points of power.sources; VSS at the 2754 points of power.sources
   drc/gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   drc/gds/cells: 0 cells differ between the GDS and the database
   drc/deck: ran 258 rules; markers in build/signoff/pce_slice/drc/violations.txt
   drc note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_128x64
   drc note: the deck ran on 36 of the die's 180 windows; --seed draws others
   drc note: 20575 markers lie in 9 rules that stock blocks break too, and are not judged
   mutants/all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent); see build/signoff/pce_slice/mutants/mutants.csv
   mutants/control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   mutants note: survivor 9 (all): rtl/pce_fill_control.sv:91: u_fill.push stuck at 0 in 'push & (skid_tail == 2'(e))', in the logic of u_fill.g_skid[3].u_gate.enable
   mutants note: survivor 23 (all): rtl/pce_parser.sv:109: u_parser.page_room[14] stuck at 0
   mutants note: survivor 26 (all): rtl/pce_history_banks.sv:61: u_finder.u_history_banks.read_done[0] stuck at 1

Top, whole run
--------------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  parasitics   3 of 3 items passed, 158 s
   PASS  electrical   13 of 13 items passed, 158 s
   PASS  slack        36 of 36 items passed, 160 s
   PASS  placement    4 of 4 items passed, 161 s
   PASS  corners      11 of 11 items passed, 161 s
   PASS  crossings    9 of 9 items passed, 187 s
   PASS  grid         7 of 7 items passed, 204 s
   PASS  bench        16 of 16 items passed, 334 s
   PASS  rtl          7 of 7 items passed, 424 s
   PASS  power        4 of 4 items passed, 441 s
   PASS  coverage     3 of 3 items passed, 465 s
   PASS  exceptions   3 of 3 items passed, 487 s
   PASS  constrained  19 of 19 items passed, 487 s
   PASS  clocks       10 of 10 items passed, 487 s
   PASS  sdc          21 of 21 items passed, 488 s
   PASS  lvs          7 of 7 items passed, 520 s
   PASS  routing      6 of 6 items passed, 625 s
   PASS  macros       15 of 15 items passed, 625 s
   PASS  gatesim      24 of 24 items passed, 637 s
   PASS  ir           2 of 2 items passed, 672 s
   PASS  mutants      2 of 2 items passed, 1449 s
   PASS  drc          3 of 3 items passed, 1620 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

::

   slack/setup/func/SS: 0.054613 ns (at least 0), host_pgd_data[92] to u_fill_router.g_slot[0].g_entry[1].beat[92]$_DFF_P_/D
   slack/hold/func/SS: 0.026013 ns (at least 0), u_fill_router.g_slot[3].word[33]$_DFF_P_/QN to u_fill_router.g_slot[3].word[0]$_DFF_P_/SI
   slack/setup/func/FF: 0.28836 ns (at least 0), link_ready to u_link_arbiter.g_queue[1].u_gate.u_cell/ENA
   slack/hold/func/FF: 0.010488 ns (at least 0), u_fill_router.g_slot[2].g_entry[0].beat[68]$_DFF_P_/QN to u_fill_router.g_slot[2].g_entry[1].beat[68]$_DFF_P_/SI
   slack/setup/shift/SS: 4.3504 ns (at least 0), u_slice2/scan_out[5] to u_slice3/scan_in[5]
   slack/hold/shift/SS: 0.026013 ns (at least 0), u_fill_router.g_slot[3].word[33]$_DFF_P_/QN to u_fill_router.g_slot[3].word[0]$_DFF_P_/SI
   slack/setup/shift/FF: 4.6383 ns (at least 0), u_slice2/scan_out[5] to u_slice3/scan_in[5]
   slack/hold/shift/FF: 0.010488 ns (at least 0), u_fill_router.g_slot[2].g_entry[0].beat[68]$_DFF_P_/QN to u_fill_router.g_slot[2].g_entry[1].beat[68]$_DFF_P_/SI
   slack note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   slack note: timed by the project's Liberty views as given, not flat: pce_slice
   ir/drop/VDD: 0.883 % (at most 2), 6.18 mV at u_slice0 (80.42, 63.75)
   ir/drop/VSS: 1.7224 % (at most 2), 12.1 mV at u_slice3 (697.696, 63.75)
   ir note: static, with ideal supplies: VDD over its 97 pin shapes on M9; VSS over its 97 pin shapes on M9
   drc/gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   drc/gds/cells: 0 cells differ between the GDS and the database
   drc/deck: ran 258 rules; markers in build/signoff/pce_top/drc/violations.txt
   drc note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
   drc note: the deck ran on 203 of the die's 1014 windows; --seed draws others
   drc note: 209740 markers lie in 13 rules that stock blocks break too, and are not judged
   levels/pce_slice: build/signoff/pce_slice/report.json says PASS
   goals/bench_engine_mbps: 14891 (at least 14500)
   mutants/all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent); see build/signoff/pce_top/mutants/mutants.csv
   mutants/control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside); see build/signoff/pce_top/mutants/mutants.csv
   mutants note: survivor 7 (all): rtl/pce_byte_packer.sv:119: bit 0 of a constant inverted in 'used > 7'd16', in the logic of u_slice3.u_frame.head_ready (Yosys's $gt, pin B, bit 0 of 5)
   mutants note: survivor 16 (all): rtl/pce_fill_control.sv:59: 'write_now & ~waiting' stuck at 1, in the logic of u_slice3.u_fill.push
   mutants note: control: set aside by rule, without proof, and redrawn: 107. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Earlier whole run of the top
----------------------------

On top final 4 (commit e427123, eight cut rows a stack), before the side
stacks and the assertion enable:

::

   FAIL  ir           1 of 2 items passed, 615 s
           fail drop/VSS: 2.2217 % (at most 2), 15.6 mV at u_slice2 (544.758, 63.75)
   OPEN  gatesim      0 of 24 items passed, 680 s
           fail synth/test=workload,seed=1: fails from seed2, seed3: %Error: pce_fill_control.sv:144:
           Assertion failed in pce_tb.dut.u_u_slice2.u_fill.skid_never_overflows
   SIGNOFF FAIL pce_top (not signed off): 25 passed; failed: ir, drc, levels, record; open: gatesim

Its drc, levels and record items failed only because their pending rows had
nothing left to hold; DRC had no marker on its 203 windows.
