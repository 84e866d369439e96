Sign-off report excerpts
========================

Short excerpts of the sign-off command's reports from the final
clean-checkout run (``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 2c3bda3), one line a check, and the items behind the figures that
the README quotes. The lines are copied from that run's log and from each
level's ``report.json``; the full reports stay under that run's build
folder.

Slice, whole run
----------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  parasitics   3 of 3 items passed, 122 s
   PASS  electrical   13 of 13 items passed, 122 s
   PASS  slack        36 of 36 items passed, 123 s
   PASS  placement    4 of 4 items passed, 124 s
   PASS  corners      11 of 11 items passed, 124 s
   PASS  crossings    6 of 6 items passed, 125 s
   PASS  lvs          7 of 7 items passed, 136 s
   PASS  grid         7 of 7 items passed, 193 s
   PASS  rtl          6 of 6 items passed, 194 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  routing      6 of 6 items passed, 242 s
   PASS  power        4 of 4 items passed, 425 s
   PASS  bench        16 of 16 items passed, 426 s
   PASS  exceptions   3 of 3 items passed, 475 s
   PASS  constrained  19 of 19 items passed, 475 s
   PASS  clocks       16 of 16 items passed, 475 s
   PASS  sdc          21 of 21 items passed, 476 s
   PASS  coverage     3 of 3 items passed, 535 s
   PASS  macros       11 of 11 items passed, 543 s
   PASS  drc          3 of 3 items passed, 557 s
   PASS  gatesim      24 of 24 items passed, 582 s
   PASS  mutants      2 of 2 items passed, 657 s
   PASS  ir           2 of 2 items passed, 674 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

   slack/setup/func/SS: 0.054184 ns (at least 0), u_finder.u_arbiter.position4[30]$_DFF_P_/QN to u_finder.u_history_banks.g_buffer[1].g_bank[2].u_bank.u_macro/addr_in[0]
   slack/hold/func/SS: 0.020871 ns (at least 0), scan_in[3] to u_finder.u_control.stage_base[47]$_DFF_P_/SI
   slack/setup/func/TT: 0.26371 ns (at least 0), rst_n to u_finder.u_hash_banks.u_first_gate.u_cell/ENA
   slack/hold/func/TT: 0.014548 ns (at least 0), scan_in[3] to u_finder.u_control.stage_base[47]$_DFF_P_/SI
   slack/setup/func/FF: 0.32799 ns (at least 0), rst_n to u_finder.u_hash_banks.u_first_gate.u_cell/ENA
   slack/hold/func/FF: 0.008294 ns (at least 0), scan_in[3] to u_finder.u_control.stage_base[47]$_DFF_P_/SI
   slack/setup/shift/SS: 4.7959 ns (at least 0), u_finder.u_window.g_slot[0].slot[34]$_DFF_P_/QN to scan_lockup_5/D
   slack/hold/shift/SS: 0.020871 ns (at least 0), scan_in[3] to u_finder.u_control.stage_base[47]$_DFF_P_/SI
   slack/setup/shift/TT: 4.8503 ns (at least 0), u_finder.u_window.g_slot[0].slot[34]$_DFF_P_/QN to scan_lockup_5/D
   slack/hold/shift/TT: 0.014548 ns (at least 0), scan_in[3] to u_finder.u_control.stage_base[47]$_DFF_P_/SI
   slack/setup/shift/FF: 4.8808 ns (at least 0), u_finder.u_window.g_slot[0].slot[34]$_DFF_P_/QN to scan_lockup_5/D
   slack/hold/shift/FF: 0.008294 ns (at least 0), scan_in[3] to u_finder.u_control.stage_base[47]$_DFF_P_/SI
   slack note: paths that touch fakeram7_128x64, fakeregfile_128x64 are estimates: the timing views are typical only
   ir/drop/VDD: 0.42071 % (at most 1), 2.94 mV at _24815_ (42.741, 75.33)
   ir/drop/VSS: 0.284 % (at most 1), 1.99 mV at clkbuf_sram_2 (37.692, 75.6)
   ir note: static, with ideal supplies: VDD at the 3528 points of power.sources; VSS at the 3528 points of power.sources
   drc/gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   drc/gds/cells: 0 cells differ between the GDS and the database
   drc/deck: ran 258 rules; markers in build/signoff/pce_slice/drc/violations.txt
   drc note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_128x64
   drc note: the deck ran on 36 of the die's 168 windows; --seed draws others
   drc note: 21566 markers lie in 9 rules that stock blocks break too, and are not judged
   mutants/all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent); see build/signoff/pce_slice/mutants/mutants.csv
   mutants/control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   mutants note: survivor 23 (all): rtl/pce_hash_banks.sv:135: u_finder.u_hash_banks.tag3[15] inverted (Yosys's $dff, pin Q, bit 3 of 4)
   mutants note: survivor 25 (all): rtl/pce_parser.sv:109: u_parser.page_room[14] stuck at 0
   coverage/pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
   coverage/lines: 100 % (at least 90), 829 of 829 covered
   coverage/branches: 99.692 % (at least 90), 324 of 325 covered; not rtl/pce_finder_control.sv:74 (else); see build/signoff/pce_slice/coverage/uncovered.txt
   coverage note: 2 points in constant functions, or in code that constants switch off, are not counted
   power/total: 75.89 mW on the run test=workload,seed=1, mode func, corner TT
   power note: activity comes from a run without cell delays, so glitch power is left out
   power note: the power of fakeregfile_128x64, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Top, whole run
--------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 28 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    9 of 9 items passed, 67 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 77 s
   PASS  placement    4 of 4 items passed, 118 s
   PASS  grid         7 of 7 items passed, 166 s
   PASS  parasitics   3 of 3 items passed, 245 s
   PASS  electrical   13 of 13 items passed, 246 s
   PASS  slack        36 of 36 items passed, 247 s
   PASS  corners      11 of 11 items passed, 250 s
   PASS  bench        16 of 16 items passed, 294 s
   PASS  coverage     3 of 3 items passed, 312 s
   PASS  lvs          7 of 7 items passed, 393 s
   PASS  constrained  19 of 19 items passed, 464 s
   PASS  clocks       16 of 16 items passed, 464 s
   PASS  exceptions   3 of 3 items passed, 464 s
   PASS  sdc          21 of 21 items passed, 465 s
   PASS  rtl          7 of 7 items passed, 470 s
   PASS  routing      6 of 6 items passed, 552 s
   PASS  macros       15 of 15 items passed, 596 s
   PASS  gatesim      24 of 24 items passed, 621 s
   PASS  power        4 of 4 items passed, 645 s
   PASS  ir           2 of 2 items passed, 845 s
   PASS  drc          3 of 3 items passed, 1383 s
   PASS  mutants      2 of 2 items passed, 1420 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

::

   slack/setup/func/SS: 0.043037 ns (at least 0), g_staging[1].u_staging.skid_read_index[2]$_DFFE_PP_/QN to u_link_arbiter.link_data[79]$_DFF_P_/D
   slack/hold/func/SS: 0.027463 ns (at least 0), g_staging[3].u_staging.skid_read_index[1]$_DFFE_PP_/QN to u_port2.fill_permit$_DFF_P_/SI
   slack/setup/func/TT: 0.20611 ns (at least 0), host_pgd_slot[0] to u_fill_router.last_error$_SDFF_PP0_/D
   slack/hold/func/TT: 0.018637 ns (at least 0), g_staging[2].u_staging.skip_beats[0]$_DFFE_PP_/QN to g_staging[2].u_staging.info_length[1][8]$_DFFE_PP_/SI
   slack/setup/func/FF: 0.28011 ns (at least 0), g_staging[0].u_staging.g_skid[0].entry[18]$_DFF_P_/QN to scan_lockup_0/D
   slack/hold/func/FF: 0.005746 ns (at least 0), g_staging[2].u_staging.skip_beats[0]$_DFFE_PP_/QN to g_staging[2].u_staging.info_length[1][8]$_DFFE_PP_/SI
   slack/setup/shift/SS: 4.2007 ns (at least 0), u_slice2/scan_out[0] to u_slice3/scan_in[0]
   slack/hold/shift/SS: 0.027463 ns (at least 0), g_staging[3].u_staging.skid_read_index[1]$_DFFE_PP_/QN to u_port2.fill_permit$_DFF_P_/SI
   slack/setup/shift/TT: 4.4158 ns (at least 0), u_slice2/scan_out[0] to u_slice3/scan_in[0]
   slack/hold/shift/TT: 0.018637 ns (at least 0), g_staging[2].u_staging.skip_beats[0]$_DFFE_PP_/QN to g_staging[2].u_staging.info_length[1][8]$_DFFE_PP_/SI
   slack/setup/shift/FF: 4.5379 ns (at least 0), u_slice2/scan_out[0] to u_slice3/scan_in[0]
   slack/hold/shift/FF: 0.005746 ns (at least 0), g_staging[2].u_staging.skip_beats[0]$_DFFE_PP_/QN to g_staging[2].u_staging.info_length[1][8]$_DFFE_PP_/SI
   slack note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   slack note: timed by the project's Liberty views as given, not flat: pce_slice
   ir/drop/VDD: 1.5716 % (at most 2), 11 mV at u_slice1 (227.31, 62.507)
   ir/drop/VSS: 1.2706 % (at most 2), 8.89 mV at u_slice2 (535.254, 62.502)
   ir note: static, with ideal supplies: VDD at the 720 points of power.sources; VSS at the 720 points of power.sources
   drc/gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   drc/gds/cells: 0 cells differ between the GDS and the database
   drc/deck: ran 258 rules; markers in build/signoff/pce_top/drc/violations.txt
   drc note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
   drc note: the deck ran on 201 of the die's 1001 windows; --seed draws others
   drc note: 186711 markers lie in 13 rules that stock blocks break too, and are not judged
   mutants/all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent); see build/signoff/pce_top/mutants/mutants.csv
   mutants/control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent); see build/signoff/pce_top/mutants/mutants.csv
   mutants note: survivor 7 (all): rtl/pce_byte_packer.sv:119: bit 0 of a constant inverted in 'used > 7'd16', in the logic of u_slice3.u_frame.head_ready (Yosys's $gt, pin B, bit 0 of 5)
   mutants note: survivor 15 (all): rtl/pce_finder_control.sv:123: u_slice1.u_finder.u_control.out_base[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 13)
   mutants note: survivor 16 (all): rtl/pce_fill_control.sv:59: 'write_now & ~waiting' stuck at 1, in the logic of u_slice3.u_fill.push
   mutants note: survivor 27 (all): rtl/pce_bucket_valid.sv:29: '!rst_n' stuck at 0, in the logic of u_slice1.u_finder.u_hash_banks.u_valid.g_bank[2].g_row[1].row
   mutants note: survivor 100 (control): rtl/pce_page_control.sv:132: 'fill_claim_buffer == 1'(b)' stuck at 1 in 'fill_claim && fill_claim_buffer == 1'(b)', in the logic of u_slice3.u_page.state_q
   mutants note: survivor 109 (control): rtl/pce_token_formatter.sv:141: u_slice1.u_parser.ev_valid stuck at 1 in 'advance & ev_valid', in the logic of u_slice1.u_formatter.take
   coverage/pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason
   coverage/lines: 100 % (at least 90), 1235 of 1235 covered
   coverage/branches: 99.806 % (at least 90), 514 of 515 covered; not rtl/pce_finder_control.sv:74 (else); see build/signoff/pce_top/coverage/uncovered.txt
   coverage note: 7 points in constant functions, or in code that constants switch off, are not counted
   power/total: 340.9 mW on the run test=workload,seed=1, mode func, corner TT
   power note: activity comes from a run without cell delays, so glitch power is left out
   power note: each pce_slice counts with the 75.89 mW of its own run
   power note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates


Release 1.1 (ECO)
-----------------

From the clean-checkout run of commit 7e10956, the items of the ECO's own
checks and the two levels' worst paths, as the reports give them (long lines
cut).

.. code-block:: text

   pce_slice_eco1: PASS
   frozen/ports: 0 changes
   frozen/pins: 0 changes
   frozen/pin_order: 0 changes
   frozen/outline: 0 changes
   frozen/placement: 0 changes
   frozen/clock_tree: 0 changes
   frozen/listed: 0 frozen.except names that match no change
   frozen note: placement: frozen.except allows 109 changes
   frozen note: clock_tree: frozen.except allows 26 changes
   goals/die_area_um2: 16181 (at most 17250)
   goals/cells_added: 307 (at most 400)
   goals/nets_rerouted: 794 (at most 1000)
   goals/cells_moved: 0 (at most 0)
   goals/cells_resized: 0 (at most 0)
   equiv/ports: the same port bits as the synthesised netlist
   equiv/outputs: 146 of 146 outputs proved equal to the synthesised netlist
   equiv/registers: 5966 of 5966 registers' next states proved equal to the synthesised netlist
   equiv/clocks: 5966 of 5966 registers' clocks and edges proved equal to the synthesised netlist
   equiv/resets: 5966 of 5966 registers' resets and sets proved equal to the synthesised netlist
   equiv/macros: 1176 of 1176 macro inputs proved equal to the synthesised netlist
   rtl/ports: the same port bits as the RTL
   rtl/outputs: 146 of 146 outputs proved equal to the RTL
   rtl/registers: 5966 of 5966 registers' next states proved equal to the RTL
   rtl/clocks: 5966 of 5966 registers' clocks and edges proved equal to the RTL
   rtl/resets: 5966 of 5966 registers' resets and sets proved equal to the RTL
   rtl/macros: 1176 of 1176 macro inputs proved equal to the RTL
   slack/setup/func/SS: 0.04938 ns (at least 0), u_parser.ev_lit[2]$_SDFFE_PN0P_/QN to u_formatter.page_count_q[11]$_SDFFE_PN0P_/D
   slack/hold/func/FF: 0.007844 ns (at least 0), scan_in[3] to u_finder.u_control.stage_base[47]$_DFF_P_/SI
   mutants/all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent); see build/signoff/pce_slice_eco1/mutants/mutants
   mutants/control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   mutants note: survivor 23 (all): build/eco/src/rtl/pce_hash_banks.sv:135: u_finder.u_hash_banks.tag3[15] inverted (Yosys's $dff, pin Q, bit 3 of 4)
   mutants note: survivor 25 (all): build/eco/src/rtl/pce_parser.sv:109: u_parser.page_room[14] stuck at 0
   pce_top_eco1: PASS
   frozen/ports: 0 changes
   frozen/logic: 0 changes
   frozen/netlist: 0 changes
   frozen/clock_tree: 0 changes
   levels/pce_slice: build/signoff/pce_slice_eco1/report.json says PASS
   slack/setup/func/SS: 0.043037 ns (at least 0), g_staging[1].u_staging.skid_read_index[2]$_DFFE_PP_/QN to u_link_arbiter.link_data[79]$_DFF_P_/D
   slack/hold/func/FF: 0.005746 ns (at least 0), g_staging[2].u_staging.skip_beats[0]$_DFFE_PP_/QN to g_staging[2].u_staging.info_length[1][8]$_DFFE_PP_/SI
   mutants/all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent); see build/signoff/pce_top_eco1/mutants/mutants.c
   mutants/control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   mutants note: survivor 7 (all): build/eco/src/rtl/pce_byte_packer.sv:119: bit 0 of a constant inverted in 'used > 7'd16', in the logic of u_slice3.u_frame.head
   mutants note: survivor 15 (all): build/eco/src/rtl/pce_finder_control.sv:123: u_slice1.u_finder.u_control.out_base[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of
   mutants note: survivor 16 (all): build/eco/src/rtl/pce_fill_control.sv:59: 'write_now & ~waiting' stuck at 1, in the logic of u_slice3.u_fill.push
   mutants note: survivor 27 (all): build/eco/src/rtl/pce_bucket_valid.sv:29: '!rst_n' stuck at 0, in the logic of u_slice1.u_finder.u_hash_banks.u_valid.g_bank[2

The 1.1 GHz grade
-----------------

From the clean-checkout run of commit e18d3b2 (``make signoff
SIGNOFF_FLAGS=--record``), the grade's two configurations, one line a check,
then the items that the README quotes.

``pce_slice_1100``::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  parasitics   3 of 3 items passed, 83 s
   PASS  electrical   13 of 13 items passed, 83 s
   PASS  slack        36 of 36 items passed, 83 s
   PASS  corners      11 of 11 items passed, 83 s
   PASS  lvs          7 of 7 items passed, 85 s
   PASS  grid         7 of 7 items passed, 135 s
   PASS  routing      6 of 6 items passed, 173 s
   PASS  crossings    6 of 6 items passed, 200 s
   PASS  rtl          6 of 6 items passed, 223 s
   PASS  macros       11 of 11 items passed, 311 s
   PASS  bench        16 of 16 items passed, 362 s
   PASS  coverage     3 of 3 items passed, 372 s
   PASS  power        4 of 4 items passed, 404 s
   PASS  exceptions   3 of 3 items passed, 459 s
   PASS  constrained  19 of 19 items passed, 459 s
   PASS  clocks       16 of 16 items passed, 459 s
   PASS  sdc          21 of 21 items passed, 459 s
   PASS  drc          3 of 3 items passed, 550 s
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  ir           2 of 2 items passed, 591 s
   PASS  mutants      2 of 2 items passed, 637 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pce_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``pce_top_1100``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 25 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    9 of 9 items passed, 51 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  parasitics   3 of 3 items passed, 109 s
   PASS  electrical   13 of 13 items passed, 110 s
   PASS  slack        36 of 36 items passed, 111 s
   PASS  placement    4 of 4 items passed, 121 s
   PASS  corners      11 of 11 items passed, 124 s
   PASS  grid         7 of 7 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  bench        16 of 16 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 333 s
   PASS  macros       15 of 15 items passed, 351 s
   PASS  constrained  19 of 19 items passed, 366 s
   PASS  clocks       16 of 16 items passed, 367 s
   PASS  exceptions   3 of 3 items passed, 367 s
   PASS  sdc          21 of 21 items passed, 367 s
   PASS  rtl          7 of 7 items passed, 408 s
   PASS  power        4 of 4 items passed, 435 s
   PASS  ir           2 of 2 items passed, 600 s
   PASS  routing      6 of 6 items passed, 600 s
   PASS  gatesim      24 of 24 items passed, 637 s
   PASS  mutants      2 of 2 items passed, 1252 s
   PASS  drc          3 of 3 items passed, 1262 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pce_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items behind the figures (``report.json``)::

   pce_slice_1100: setup_slack_ns=0.055799 hold_slack_ns=0.013151 period_ns=0.909 power_mw=83.308
   pce_slice_1100 ir/drop/VDD: 0.45114 % (at most 1), 3.16 mV at clkbuf_sram_3 (42.768, 75.33)
   pce_slice_1100 ir/drop/VSS: 0.34529 % (at most 1), 2.42 mV at clkbuf_sram_1 (16.146, 75.06)
   pce_slice_1100 mutants/all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   pce_slice_1100 mutants/control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   pce_slice_1100 coverage/lines: 100 % (at least 90), 845 of 845 covered
   pce_slice_1100 coverage/branches: 99.697 % (at least 90), 329 of 330 covered
   pce_slice_1100 goals/die_area_um2: 16181 (at most 17250)
   pce_top_1100: setup_slack_ns=0.025207 hold_slack_ns=0.010959 period_ns=0.909 power_mw=373.903
   pce_top_1100 ir/drop/VDD: 1.7109 % (at most 2), 12 mV at u_slice1 (227.31, 62.507)
   pce_top_1100 ir/drop/VSS: 1.3846 % (at most 2), 9.69 mV at u_slice3 (684.304, 62.502)
   pce_top_1100 mutants/all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   pce_top_1100 mutants/control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   pce_top_1100 coverage/lines: 100 % (at least 90), 1251 of 1251 covered
   pce_top_1100 coverage/branches: 99.808 % (at least 90), 519 of 520 covered
   pce_top_1100 goals/engine_mbps_per_lane: 4096 (at least 3987.5)
   pce_top_1100 goals/die_area_um2: 95304 (at most 1.005e+05)

Release 1.3
-----------

From the clean-checkout run of commit 9a5ef1a (``make -j2 signoff
SIGNOFF_FLAGS=--record``). The two levels' runs went side by side with
other configurations', so their lines are taken from each run's
``report.json`` (status, items passed, seconds) rather than from the shared
log; the verdict lines are the log's.

``pce_slice_r13``::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  lvs          7 of 7 items passed, 146 s
   PASS  electrical   13 of 13 items passed, 182 s
   PASS  parasitics   3 of 3 items passed, 186 s
   PASS  corners      11 of 11 items passed, 187 s
   PASS  slack        36 of 36 items passed, 187 s
   PASS  crossings    6 of 6 items passed, 216 s
   PASS  routing      6 of 6 items passed, 293 s
   PASS  grid         7 of 7 items passed, 311 s
   PASS  rtl          6 of 6 items passed, 521 s
   PASS  macros       11 of 11 items passed, 682 s
   PASS  bench        16 of 16 items passed, 797 s
   PASS  power        4 of 4 items passed, 884 s
   PASS  drc          3 of 3 items passed, 894 s
   PASS  exceptions   3 of 3 items passed, 898 s
   PASS  constrained  19 of 19 items passed, 898 s
   PASS  clocks       16 of 16 items passed, 899 s
   PASS  sdc          21 of 21 items passed, 899 s
   PASS  coverage     3 of 3 items passed, 910 s
   PASS  gatesim      24 of 24 items passed, 995 s
   PASS  mutants      2 of 2 items passed, 1081 s
   PASS  ir           2 of 2 items passed, 1135 s
   SIGNOFF PASS pce_slice_r13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``pce_top_r13``::

   PASS  goals        2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  crossings    9 of 9 items passed, 65 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  grid         7 of 7 items passed, 209 s
   PASS  parasitics   3 of 3 items passed, 267 s
   PASS  electrical   13 of 13 items passed, 272 s
   PASS  placement    4 of 4 items passed, 273 s
   PASS  corners      11 of 11 items passed, 274 s
   PASS  slack        36 of 36 items passed, 274 s
   PASS  coverage     3 of 3 items passed, 334 s
   PASS  rtl          7 of 7 items passed, 423 s
   PASS  lvs          7 of 7 items passed, 424 s
   PASS  bench        16 of 16 items passed, 462 s
   PASS  routing      6 of 6 items passed, 544 s
   PASS  constrained  19 of 19 items passed, 551 s
   PASS  clocks       16 of 16 items passed, 551 s
   PASS  exceptions   3 of 3 items passed, 551 s
   PASS  sdc          21 of 21 items passed, 552 s
   PASS  power        4 of 4 items passed, 605 s
   PASS  macros       15 of 15 items passed, 647 s
   PASS  gatesim      24 of 24 items passed, 747 s
   PASS  ir           2 of 2 items passed, 824 s
   PASS  mutants      2 of 2 items passed, 1379 s
   PASS  drc          3 of 3 items passed, 1493 s
   SIGNOFF PASS pce_top_r13: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items behind the figures (``report.json``)::

   pce_slice_r13: setup_slack_ns=0.030531 hold_slack_ns=0.014957 period_ns=0.909 power_mw=83.264
   pce_slice_r13 ir/drop/VDD: 0.42786 % (at most 1), 2.99 mV at clkbuf_sram_2 (37.692, 75.33)
   pce_slice_r13 ir/drop/VSS: 0.34214 % (at most 1), 2.4 mV at clkbuf_sram_1 (16.146, 75.06)
   pce_slice_r13 mutants/all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   pce_slice_r13 mutants/control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   pce_slice_r13 coverage/lines: 100 % (at least 90), 845 of 845 covered
   pce_slice_r13 coverage/branches: 99.697 % (at least 90), 329 of 330 covered
   pce_slice_r13 goals/die_area_um2: 16181 (at most 17250)
   pce_top_r13: setup_slack_ns=0.02723 hold_slack_ns=0.011867 period_ns=0.909 power_mw=373.875
   pce_top_r13 ir/drop/VDD: 1.71 % (at most 2), 12 mV at u_slice1 (227.31, 62.507)
   pce_top_r13 ir/drop/VSS: 1.3839 % (at most 2), 9.69 mV at u_slice3 (684.304, 62.502)
   pce_top_r13 mutants/all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   pce_top_r13 mutants/control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   pce_top_r13 coverage/lines: 100 % (at least 90), 1251 of 1251 covered
   pce_top_r13 coverage/branches: 99.808 % (at least 90), 519 of 520 covered
   pce_top_r13 goals/engine_mbps_per_lane: 4096 (at least 3987.5)
   pce_top_r13 goals/die_area_um2: 95304 (at most 1.005e+05)

The release run (``make release-r13``)::

   SIGNOFF PASS pce_slice_r13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top_r13: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.4
-----------

``pce_top_r14`` on release 1.4's top laid out again, in the clean clone of
commit 312eaf9 once the top's GDS was streamed (``release_1_4.rst``)::

   SIGNOFF PASS pce_top_r14: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pce_top_r14: setup_slack_ns=0.037354 hold_slack_ns=0.011656 period_ns=0.909 power_mw=374.06
   pce_top_r14 slack/setup/func/SS: 0.037354 ns (at least 0), link_ready to u_link_arbiter.g_queue[0].u_gate.u_cell/ENA
   pce_top_r14 slack/hold/func/FF: 0.011656 ns (at least 0), g_table[1].u_table.dirty[3]$_DFFE_PP_/QN to g_table[1].u_table.valid[3]$_DFFE_PP_/SI
   pce_top_r14 crossings/synchroniser/u_ring_reset_sync.rst_n: 1 crossings
   pce_top_r14 crossings/qualified/u_ring_node.data: 532 crossings
   pce_top_r14 equiv/registers: 7522 of 7522 registers' next states proved equal to the synthesised netlist
   pce_top_r14 mutants/all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   pce_top_r14 mutants/control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   pce_top_r14 coverage/lines: 100 % (at least 90), 1282 of 1282 covered
   pce_top_r14 coverage/branches: 99.815 % (at least 90), 540 of 541 covered; not build/r14/src/rtl/pce_finder_control.sv:74 (else)
   pce_top_r14 ir/drop/VDD: 1.71 % (at most 2), 12 mV at u_slice1 (227.31, 62.507)
   pce_top_r14 goals/engine_mbps_per_lane: 4096 (at least 3987.5)

and its release run (``make release-r14``), beside ``pce_slice_r13``'s::

   SIGNOFF PASS pce_top_r14: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pce_slice_r13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The earlier metal-only form's third attempt, from a fresh clone of commit
59ffbb8, ended ``SIGNOFF OPEN pce_top_r14 (not signed off): 29 passed; open:
slack`` at -38.5 ps (``r14.rst``).

The clean run of the final commit
---------------------------------

From the clean run of commit d1b9b7d (``make -j2 signoff
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder,
``reset_ports.rst``), the verdicts of all nine configurations, and the
items behind the tops' figures that the README quotes::

   SIGNOFF PASS pce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pce_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pce_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pce_slice_r13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pce_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pce_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pce_top_r13: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pce_top_r14: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

::

   pce_top coverage/lines: 100 % (at least 90), 1246 of 1246 covered
   pce_top mutants/all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   pce_top mutants/control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   pce_top equiv/registers: 7482 of 7482 registers' next states proved equal to the synthesised netlist
   pce_top ir/drop/VDD: 1.5714 % (at most 2), 11 mV at u_slice1 (227.31, 62.507)
   pce_top slack/setup/func/SS: 0.079107 ns (at least 0), g_table[3].u_table.dirty[3]$_DFFE_PP_/QN to u_link_arbiter.link_data[26]$_DFF_P_/D
   pce_top slack/hold/func/FF: 0.010667 ns (at least 0), u_port2.frame_data[34]$_DFF_P_/QN to u_port2.frame_data[113]$_DFF_P_/SI
   pce_top_eco1 coverage/lines: 100 % (at least 90), 1262 of 1262 covered
   pce_top_eco1 mutants/all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   pce_top_eco1 mutants/control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   pce_top_eco1 equiv/registers: 7482 of 7482 registers' next states proved equal to the synthesised netlist
   pce_top_eco1 ir/drop/VDD: 1.5701 % (at most 2), 11 mV at u_slice1 (227.31, 62.507)
   pce_top_eco1 slack/setup/func/SS: 0.079107 ns (at least 0), g_table[3].u_table.dirty[3]$_DFFE_PP_/QN to u_link_arbiter.link_data[26]$_DFF_P_/D
   pce_top_eco1 slack/hold/func/FF: 0.010667 ns (at least 0), u_port2.frame_data[34]$_DFF_P_/QN to u_port2.frame_data[113]$_DFF_P_/SI
   pce_top_1100 coverage/lines: 100 % (at least 90), 1262 of 1262 covered
   pce_top_1100 mutants/all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   pce_top_1100 mutants/control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   pce_top_1100 equiv/registers: 7482 of 7482 registers' next states proved equal to the synthesised netlist
   pce_top_1100 ir/drop/VDD: 1.7109 % (at most 2), 12 mV at u_slice1 (227.31, 62.507)
   pce_top_1100 slack/setup/func/SS: 0.03558 ns (at least 0), host_pgd_valid to u_fill_router.last_error$_SDFF_PP0_/D
   pce_top_1100 slack/hold/func/FF: 0.01134 ns (at least 0), u_fill_router.g_slot[2].g_entry[1].beat[119]$_DFF_P_/QN to u_fill_router.g_slot[2].g_entry[1].beat[126]$_DFF_P_/SI
   pce_top_r13 coverage/lines: 100 % (at least 90), 1262 of 1262 covered
   pce_top_r13 mutants/all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   pce_top_r13 mutants/control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   pce_top_r13 equiv/registers: 7482 of 7482 registers' next states proved equal to the synthesised netlist
   pce_top_r13 ir/drop/VDD: 1.71 % (at most 2), 12 mV at u_slice1 (227.31, 62.507)
   pce_top_r13 slack/setup/func/SS: 0.032797 ns (at least 0), host_pgd_data[40] to u_fill_router.g_slot[1].g_entry[1].beat[40]$_DFF_P_/D
   pce_top_r13 slack/hold/func/FF: 0.011901 ns (at least 0), g_staging[0].u_staging.stored_available$_DFFE_PP_/QN to g_staging[0].u_staging.info_length[3][8]$_DFFE_PP_/SI
   pce_top_r14 coverage/lines: 100 % (at least 90), 1282 of 1282 covered
   pce_top_r14 mutants/all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   pce_top_r14 mutants/control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   pce_top_r14 equiv/registers: 7522 of 7522 registers' next states proved equal to the synthesised netlist
   pce_top_r14 ir/drop/VDD: 1.71 % (at most 2), 12 mV at u_slice1 (227.31, 62.507)
   pce_top_r14 slack/setup/func/SS: 0.037354 ns (at least 0), link_ready to u_link_arbiter.g_queue[0].u_gate.u_cell/ENA
   pce_top_r14 slack/hold/func/FF: 0.011656 ns (at least 0), g_table[1].u_table.dirty[3]$_DFFE_PP_/QN to g_table[1].u_table.valid[3]$_DFFE_PP_/SI
