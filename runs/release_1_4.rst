Release 1.4
===========

Release 1.4 is release 1.3's engine with slice fencing (``slice_control``
at top address 0x06) and three mends of the top's resets, with the top laid
out again beside release 1.3's slice (``r14_layout.rst``). Its targets are
the grade's locked limits. The earlier metal-only form of release 1.4 and
its runs are in ``r14.rst``.

============================ ==========================================================
item                         record
============================ ==========================================================
version                      1.4
design commit                312eaf9
clean-checkout run           ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh
                             clone of commit 312eaf9 with an empty build folder.
                             Release 1.3's slice and top and release 1.4's top came
                             out with DEFs byte for byte those of the development
                             build (``b72ff075dbbf``, ``b6a73272be99``,
                             ``96488c52407e``), and release 1.0's top and release
                             1.1's slice with those that ``runs/power_1100.rst``
                             records (``6664970b481c``, ``4ab8724486d9``), and the
                             grade's slice and top with those of ``power_r13.rst``
                             (``0c5bf31c0074``, ``579e340152fb``); release 1.0's
                             slice (``2a7837f8f16f``) has no digest on record.
                             ``pce_slice`` (28 passed), ``pce_top`` (29),
                             ``pce_slice_r13`` (28), ``pce_top_r13`` (29) and
                             ``pce_slice_eco1`` (29) gave SIGNOFF PASS.
                             ``pce_top_r14`` failed drc and lvs, and only them:
                             ``there is no file build/r14/top/final.gds``, since
                             commit c65708f had left the top's GDS out of the
                             target's prerequisites. make stopped there, before
                             release 1.1's top, the grade and the own checks.
                             Commit f848079 mends the target; in the same clone
                             ``make r14-top-final`` streamed the GDS and
                             ``signoff run signoff/pce_top_r14.toml --record`` gave
                             SIGNOFF PASS, 29 passed. A ``make r14-top-final`` with
                             ``PCE_THREADS=4``, run there by mistake before it,
                             laid release 1.3's slice and release 1.4's top out
                             again at four threads, byte for byte the same DEFs.
                             The configurations that make had not reached were then
                             made and signed off in the same clone, each with
                             ``--record``: ``pce_top_eco1`` (30 passed),
                             ``pce_slice_1100`` (28) and ``pce_top_1100`` (29), all
                             SIGNOFF PASS, so all nine configurations passed in
                             this clone. Their rows of ``signoff.csv`` came out
                             unchanged; only ``pce_top_r14``'s changed.
                             ``make -k checks``, ``checks-eco1``, ``checks-r13`` and
                             ``checks-1100`` then passed there, every check of each
bench                        in that sign-off run: the twelve runs took 25.7 s together
                             (``rtl_simulation_s``, the machine loaded by CI beside
                             it; 17.8 s before the reset cases), ``FIGURE
                             fenced_mbps`` 11,782, mutants 26 of 30 and 19 of 20,
                             lines 100%, branches 99.8%. The reset cases and their
                             failures on the RTL without each mend are in
                             ``r14_layout.rst``
own checks                   in the same clone: ``make -k checks-r14`` passed every
                             check (flat setup +30.5 ps at SS, hold +27.4 / +11.7
                             ps, tap spread 14.7 ps, skew 53.3 ps, insertion 417.0
                             ps, the engine's 545 edge pins in release 1.3's order,
                             scan shift through nine chains, the four-state reset
                             check, the slice boundary and the spare cells);
                             ``make -k checks-r14-selftest`` caught 18 of 18;
                             ``make flat-paths-r14`` passed (``flat_paths.rst``)
views                        ``make views-1.4`` in the same clone: every read-back and
                             cross-check passed (66 items), the engine's 547 pins
                             equal release 1.3's in names, order, layers and shapes,
                             and the engine GDS holds release 1.3's slice GDS
                             unchanged. The release 1.3 abstract it was held to came
                             from ``make views-1.3`` in the same clone with that
                             release's own pin check against release 1.2 left out
                             (``VIEWS_PIN_CHECK=``), because the grade's views were
                             not made in this run. make views-selftest-1.4
                             caught 7 of 7 there, with release 1.0's slice GDS as
                             the wrong slice GDS (the grade's was not yet built), after
                             commit 0feee77 gave its wrong-DEF case the line that the
                             check prints for a map with no used spare; before it,
                             that case failed the check as it should but was counted
                             missed for another line
power                        ``make power-table-r14`` (``power_r14.rst``): 374.1 mW for
                             release 1.4 against 373.9 mW for release 1.3, the top's
                             new flops and repair within 0.2 mW
release run                  ``make release-r14`` in the same clone:
                             ``pce_top_r14`` SIGNOFF PASS under the release bars (30
                             passed, the record check matching the rows the clean
                             run wrote). That make's ``pce_slice_r13`` release run
                             was emptied by a second release make started by
                             mistake beside it, which was stopped; ``signoff run
                             signoff/pce_slice_r13.toml --release`` run again alone
                             gave SIGNOFF PASS (29 passed)
CI                           ``.ci/run`` on a fresh clone of commit 312eaf9 with an
                             empty ``HOME``, beside the clean run: 31 passed, 0 failed
                             in 43.3 minutes (2,595 s). The function checks took
                             1,562 s side by side, the longest being release 1.4's
                             top with its mutants and coverage, which CI now runs
                             in full; alone, CI took 22.1 minutes at commit ea7a425.
                             Again on a fresh clone of commit dac0ae6, alone: 31
                             passed, 0 failed in 29.5 minutes (1,771 s), the function
                             checks 932 s side by side, release 1.4's top the
                             longest; CI aims at 20 minutes
============================ ==========================================================

The verdicts of release 1.4's two levels, in the clone::

   SIGNOFF PASS pce_slice_r13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pce_top_r14: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pce_top_r14: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pce_slice_r13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The last two are the release runs. The first ``pce_top_r14`` run of the
clean run, before the target was mended::

   SIGNOFF FAIL pce_top_r14 (not signed off): 27 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

The commits after 312eaf9 are f848079 (the make target), 0feee77 (a
self-test case's expected line) and documents and records; none changes an
input of a layout stage or of a sign-off configuration.
