Own checks on faulty inputs
===========================

Each of our own checks was run once on a faulty copy of its input, to see
that it fails and says where. ``scripts/bad_inputs.py`` makes the copy (a
final DEF, SPEF or netlist, the slice's constraints or an RTL file with one
fault in it), and ``make checks-selftest`` (``scripts/check_selftest.sh``)
runs every check on its copy. A case counts as caught only when the check
exits non-zero and prints the line that names the fault. The target fails
when a check passes its copy, when the copy can't be made or when the check
can't run. ``SELFTEST_CASES`` picks some of the cases. Sign-off's own checks
are not tested here.

Inputs
------

The layouts of the last clean run were not at hand, so they were built again
from commit 7d35704 with the flow alone on two threads, and sign-off was run
with ``--only parasitics`` on each level for the final netlists and SPEF. The
top came out as top final 5 in ``backend.rst`` (setup +51.8 ps, 31,432 cells,
4,851 um2), so these are the layouts that passed sign-off. The four-state
reset check and the slice boundary check read this branch's RTL and
synthesized top (main at 2bc593c), which the clean run predates. The whole
self-test ran in one call, in 7 minutes on two cores:

.. code-block:: console

   $ make checks-selftest CHECK_THREADS=2 SIGNOFF_OUT=CLEAN/signoff \
       SLICE_FINAL_DEF=CLEAN/flow/slice/final.def TOP_FINAL_DEF=CLEAN/flow/top/final.def \
       SLICE_VIEWS_DIR=CLEAN/flow/slice/views SLICE_PLACED_DEF=CLEAN/flow/slice/place.def \
       SLICE_PLACED_DB=CLEAN/flow/slice/place.odb SLICE_STAGES=CLEAN/flow/slice/stages
   ...
   15 caught, 0 missed

Its equivalence case compares the clean run's slice with this branch's RTL,
which the reset policy has changed since, so that catch proves nothing by
itself. The same case was therefore also run on this branch's own layouts,
built the same way, where the good final netlist is proved equal to the RTL
and the faulty one is not.

Results
-------

=================== ================================ ============================================ ============================================================ ====================================
check               command                          bad input                                    line printed on the bad input                                good input
=================== ================================ ============================================ ============================================================ ====================================
slice utilization   ``make check-targets``           slice DEF, every row 15% longer              ``slice_utilization_pct 46.49 53+-2 FAIL``                   53.47%, PASS
channels            ``make check-targets``           top DEF, ``u_slice1`` 10 um east             ``slice_channel_um 20.00 <=12 FAIL``                         10.00 um, PASS
SLVT share          ``make check-targets``           top DEF, every second cell on its SLVT       ``top_slvt_pct 54.79 <=28 FAIL``                             9.60% top, 1.46% slice, PASS
                                                     master
hold buffers        ``make check-targets``           slice DEF, 8,000 ``BUFx4`` added under hold  ``slice_hold_buffer_area_pct 12.69 <10 FAIL``                3.35% slice, 2.72% top, PASS
                                                     repair's names
tap spread          ``make tap-arrival``             top SPEF (slow), ``htree_u_slice2_tap`` with ``tap_spread_slow 71.9 20.0 FAIL``                            19.9 ps slow, 16.3 ps fast, PASS
                                                     40x its R and C
skew                ``make flat-timing`` (func,      slice SPEF (slow), ``clknet_leaf_0_clk``     ``clock_skew_func_slow_ps 257.1 <=100.0 FAIL``               71.1 ps slow, 49.6 ps fast, PASS
                    slow)                            with 10x its R and C
insertion delay     ``make flat-timing`` (func,      top SPEF (slow), ``htree_trunk`` with 100x   ``insertion_delay_func_slow_ps 787.1 <=595.0 FAIL``          469.7 ps, PASS
                    slow)                            its R and C                                  (skew 98.9 ps, still PASS)
port budgets        ``make flat-timing`` (func,      top SPEF (slow), the nets at ``u_slice1``'s  ``u_slice1 fill_valid,fill_data,frm_ready in 4273.5 450      slack +43.8 / +26.0 ps, PASS, budgets
                    slow)                            ``fill_valid`` and ``fill_data`` with 20x    2215.8 520 FAIL``, and setup -5519.2 ps                      FAIL at ``u_slice0`` and ``u_slice3``
                                                     their R and C                                                                                             (see below)
bump feed points    ``make top-power-sources``       top DEF, one M9 stripe in five left          ``no feed point under the VDD bump at (12.5, 21.2)``         47 VDD and 46 VSS bumps fed, PASS
scan shift          ``make scan-shift``              top netlist, first scan flop's ``SE`` tied   ``SCAN FAIL chain 1: does not shift, scan_out held at ...1`` 9 chains, 0 bits wrong, PASS
                                                     to 0
four-state reset    ``make xcheck``                  ``pce_frame_port.sv`` with ``frm_valid``     ``XCHECK FAIL frm_valid is 000x in cycle 0 after reset``     top and slice PASS
                                                     unreset and only ever set                    (slice); the top run stops on a staging assertion
slice boundary      ``make slice-boundary``          top synthesized netlist, ``u_slice1``'s      ``FAIL u_slice1/frm_ready[0]: driven by nothing``            884 pin bits, 0 faults, PASS
                                                     ``frm_ready`` tied to 0
floorplan           ``python3                        placed slice DEF, hash bank 3 moved 30 um    ``FAIL: hash bank ...g_bank\[3\]... is not in the west half  51.45%, PASS
                    scripts/check_floorplan.py``     east                                         of the middle band``
CI gates            ``flow/ci_checks.tcl``           slice func SDC, ``scan_en`` misnamed         ``gate unmatched_constraints 1``                             four gates at 0, PASS
                    (``make slice-ci-checks``)
equivalence         ``tools/equiv.sh`` with the      slice final netlist, the first two flops'    ``equivalence: pce_slice not proved equal (exit 1)``         netlist equals its RTL, PASS
                    final netlist                    ``D`` nets swapped
=================== ================================ ============================================ ============================================================ ====================================

The hold-buffer figures above count the 256-word and history SRAMs as cell
area, which the check's pattern missed until commit b703658. On the same
clean-run layouts the shares are 5.40% (slice) and 6.26% (top) by the
corrected check; the bad input fails it all the more.

Good inputs are the clean run's layouts, but for scan shift and equivalence,
whose good runs were made on this branch's layouts, and the reset and
boundary checks, which read this branch's RTL and synthesized top.

Port budgets fail on the good input too: ``u_slice0`` and ``u_slice3`` read
580 to 619 ps outside against 450, as ``doc/budgets.rst`` says. The bad case
therefore faults ``u_slice1``, which passes on the good input, and the case
looks for its row.

Changes to the checks
---------------------

Several checks could pass without judging anything, and now fail instead:

* Tap arrival and flat timing fail where a loaded net has no parasitics, so
  a SPEF cut short or written for another design is no longer timed as
  wires of zero length.
* Flat timing fails when the budgets table yields no rows, and on a port
  group with no timed path, which it used to print and pass.
* The bump-site feed points fail on a pad that lies over no M9 strap, which
  was left out of the drop run before.
* The CI gate script exits 1 on any count above 0, so it fails outside make
  as well.
* ``make checks`` now runs the slice boundary check (``make
  slice-boundary``) on the top's synthesized netlist.

This branch's own layouts
-------------------------

The layouts built from this branch (main's port boundary, flow unchanged)
pass the physical targets, scan shift, the reset check and the boundary
check, but fail the timing checks on the good input:

============================== =================== ===================
figure                         clean run (7d35704) this branch
============================== =================== ===================
tap spread slow / fast, ps     19.9 / 16.3         24.6 / 20.1
flat setup / hold, func slow   +43.8 / +26.0       -47.8 / -113.3
skew func slow / fast, ps      71.1 / 49.6         292.7 / 204.2
insertion delay func slow, ps  469.7               685.7
top registers, slow, ps        435.4 to 469.7      629.5 to 685.7
============================== =================== ===================

The top now has 7,346 registers of its own (6,254 in the clean run), and
they reach their clock at 630 to 686 ps at the slow corner, against 393 to
477 ps in the slices, so the H-tree no longer balances the top region
against the slices. This needs a new layout of the top and is not
part of these checks.

Not run
-------

* The drop at bump sites is sign-off's ``ir`` check; only our feed points
  were tested, and the drop run was not repeated on either input.
* The reset and boundary checks were run on this branch's RTL alone, and
  scan shift was not run on the clean run's good layouts.
* No case faults the new ways for tap arrival and flat timing to fail
  (missing parasitics, an empty budgets table, a port group with no path);
  they were only seen not to fire on the good inputs.
* The equivalence case fails on its verdict; the report's list of suspects
  does not name the two swapped flops.
* ``make model-check`` and the unit benches are tests of the model and the
  RTL rather than checks of the layouts, and were left out.

On the final layouts
--------------------

``make checks-selftest`` ran again on the layouts, netlists and SPEF of the
clean-checkout run of commit 2c3bda3 (at commit 2802f4f in the same clone,
eight threads, 5 minutes). Two cases missed there, both through their bad
inputs rather than their checks. The tap case scaled the net from a slice's
last pad to its ``clk`` pin, which the tap check no longer times since the
taps moved to the first pad's input; it now scales the second hop of that
slice's branch. The skew case scaled ``clknet_leaf_0_clk``, which in the
new slice layout carries 0.4 fF, so ten times its wire moved nothing; it
now scales the leaf net of most capacitance (``bad_inputs.py scale-spef
--largest``). Run again for those two cases on the same layouts:

.. code-block:: text

   caught  utilization      slice_utilization_pct 45.77 53+-2 FAIL
   caught  channels         slice_channel_um 20.00 <=12 FAIL
   caught  slvt             top_slvt_pct 53.17 <=28 FAIL
   caught  hold             slice_hold_buffer_area_pct 18.76 <10 FAIL
   MISSED  taps             exit 0, no line matching "^tap_spread_slow .* FAIL"
   MISSED  skew             exit 0, no line matching "^clock_skew_func_slow_ps .* FAIL"
   caught  insertion        insertion_delay_func_slow_ps 1034.6 <=595.0 FAIL
   caught  ports            u_slice1   fill_valid,fill_data,frm_ready in      1792.0       450     936.8       520 FAIL
   caught  bumps            no feed point under the VDD bump at (62.5, 20.8)
   caught  scan             SCAN FAIL chain 5: does not shift, scan_out held at 00000000000000000000000000000000
   caught  xcheck           ERROR: tb/xcheck/pce_xcheck_slice_tb.sv:62: XCHECK FAIL frm_valid is 000x in cycle 0 after reset
   caught  boundary         FAIL u_slice1/frm_ready[0]: driven by nothing
   caught  floorplan        FAIL: hash bank u_finder.u_hash_banks.g_bank\[3\].u_bank.u_macro is not in the west half of the middle band
   caught  gates            gate unmatched_constraints 1
   caught  equiv            equivalence: pce_slice not proved equal (exit 1)
   13 caught, 2 missed: taps skew

   $ SELFTEST_CASES="taps skew" make checks-selftest CHECK_THREADS=8
   caught  taps             tap_spread_slow 14578.2 20.0 FAIL
   caught  skew             clock_skew_func_slow_ps 435.5 <=100.0 FAIL
   2 caught, 0 missed

Every check passed its good input in that run (``closure.rst``).

Checks added with the 1.1 GHz grade
-----------------------------------

Two checks came with the grade: the pin-order check
(``scripts/check_pin_order.py``), which holds the grade's engine pins to
release 1.0's DEF pin by pin and edge by edge, and the power table
(``scripts/power_table.py``), which refuses a run whose rows do not add up to
sign-off's own figure. The four-state check also runs on a copy of its
benches at the grade's period, and fails when the line it changes is not
found exactly once. The whole self-test ran on the development build at
commit e18d3b2, whose release 1.0 layouts are byte for byte the clean run's,
and caught every case:

::

   caught  utilization      slice_utilization_pct 45.77 53+-2 FAIL
   caught  channels         slice_channel_um 20.00 <=12 FAIL
   caught  slvt             top_slvt_pct 53.17 <=28 FAIL
   caught  hold             slice_hold_buffer_area_pct 18.76 <10 FAIL
   caught  taps             tap_spread_slow 14578.2 20.0 FAIL
   caught  skew             clock_skew_func_slow_ps 435.5 <=100.0 FAIL
   caught  insertion        insertion_delay_func_slow_ps 1034.6 <=595.0 FAIL
   caught  ports            u_slice1   fill_valid,fill_data,frm_ready in      1792.0       450     936.8       520 FAIL
   caught  bumps            no feed point under the VDD bump at (62.5, 20.8)
   caught  pin-order        edge north: 372 pins, reference 372, first apart at position 120: clk where the reference has host_dsc_data[0] FAIL
   caught  scan             SCAN FAIL chain 5: does not shift, scan_out held at 00000000000000000000000000000000
   caught  xcheck           ERROR: tb/xcheck/pce_xcheck_slice_tb.sv:62: XCHECK FAIL frm_valid is 000x in cycle 0 after reset
   caught  boundary         FAIL u_slice1/frm_ready[0]: driven by nothing
   caught  floorplan        FAIL: hash bank u_finder.u_hash_banks.g_bank\[3\].u_bank.u_macro is not in the west half of the middle band
   caught  floorplan-final  FAIL: hash bank u_finder.u_hash_banks.g_bank\[3\].u_bank.u_macro is not in the west half of the middle band
   caught  gates            gate unmatched_constraints 1
   caught  equiv            equivalence: pce_slice not proved equal (exit 1)
   caught  power            power_table: build/checks/selftest/power/slice/power/instances.tsv line 129600: unfinished, the file is cut short
   18 caught, 0 missed

``make views-selftest`` holds two faulty copies of release 1.1's engine LEF
(two pins' shapes exchanged, one pin moved by 1.44 um) against the LEF
comparison of the grade's views, which must fail on both.

On their good inputs every own check of the three releases passed in the
clean run of commit e18d3b2 (``grade_1100.rst``).

Release 1.3
-----------

``make checks-r13-selftest`` runs the same cases on release 1.3's layouts
(the development build, whose DEFs are byte for byte those of the clean run
of commit 9a5ef1a) at the grade's period, with four cases of the spare
cells: a spare flop renamed to a functional name, which the floorplan and
scan check must find outside the chains; a register moved far from every
cluster; a spare input cut from its tie net; and a spare flop's clock moved
to ``ring_clk``. It caught every case:

::

   caught  floorplan-spares FAIL: 1 scan flops are in no chain, such as u_unchained
   caught  spares-reach     FAIL: 1 registers lie beyond 20 um of every cluster, the farthest u_ring.command[0]$_DFFE_PP_ at 155.49 um from spare_16
   caught  spares-tie       FAIL: spare_05_nand2/A is on no net, not spare_05_lo
   caught  spares-clock     FAIL: spare_05_flop0/CLK is on ring_clk, which comes from port ring_clk, not clk
   18 caught, 0 missed

The other fourteen cases printed the lines of the grade's self-test above
with release 1.3's figures. ``make views-selftest-1.3`` holds release 1.2's
engine LEF, with the same two faults, against release 1.3's, and adds three
faults of the spare-cell map: a flop moved 1.08 um, a row missing and a
spare input rewired to another cluster's tie net. It caught all five.

On their good inputs every own check of the four releases passed in the
clean run of commit 9a5ef1a (``r13.rst``).

Release 1.4
-----------

Release 1.4's top is laid out again and uses no spare, so its checks are
release 1.3's. ``make checks-r14-selftest`` runs release 1.3's cases on
release 1.4's layouts and caught 18 of 18. ``make views-selftest-1.4``
holds release 1.3's engine LEF with the two faults against release 1.4's,
runs release 1.3's three spare-map cases, checks the top's map against
release 1.3's top DEF, and holds the engine GDS against another slice GDS
(release 1.0's, as the grade's was not yet built) in place of release
1.3's. It caught all seven. Both ran in the clean clone of commit 312eaf9
on the outputs of its sign-off (``release_1_4.rst``), where ``make
checks-r14`` passed every check. The metal-only form's two cases on a used
spare flop (``spares-used``, ``floorplan-used``) stay in
``scripts/check_selftest.sh`` for that form, and the release no longer
runs them.

The port reset
--------------

When the tops of releases 1.0 to 1.3 were laid out again for the port reset
(``reset_ports.rst``), the flat check failed on three first layouts that
sign-off passed: the grade's top at 136.9 ps of skew and -14.2 ps of flat
setup, release 1.3's with ``u_slice0``'s ``rst_n`` at 477.5 ps outside
against 400, and release 1.0's, once held to its first pins, with the far
slices' ``rst_n`` at 435.7 ps and ``u_slice1``'s frame outputs at 486.5 ps
outside. After the flow settings that followed, ``make checks``,
``checks-eco1``, ``checks-1100``, ``checks-r13`` and ``checks-r14`` passed
every check on the final layouts in the first clean clone, and again, with
the same figures, in the clean run of commit d1b9b7d, where ``make signoff``
ran them after the nine sign-off runs. The self-tests
(``make checks-selftest``, ``checks-r13-selftest``, ``checks-r14-selftest``,
``views-selftest``, ``views-selftest-1.4``) were not run again, since no
check script changed.
