Release 1.3
===========

Release 1.3 is the 1.1 GHz grade laid out again with spare cells at both
levels, the top's tree trimmed by measurement and the far slices' buses on
lanes of their own (``r13.rst``). Its function is release 1.1's, cycle for
cycle, and its targets are the grade's locked limits.

============================ ==========================================================
item                         record
============================ ==========================================================
version                      1.3
design commit                9a5ef1a, built and signed off from a clean checkout
clean-checkout run           ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh
                             clone of 9a5ef1a with an empty build folder: releases
                             1.0, 1.1 and 1.2 rebuilt as before (their DEFs byte for
                             byte those of the run of commit e18d3b2), release 1.3
                             laid out from the grade's netlists beside them,
                             ``pce_slice`` (28 passed), ``pce_top`` (29),
                             ``pce_slice_eco1`` (29), ``pce_top_eco1`` (30),
                             ``pce_slice_1100`` (28), ``pce_top_1100`` (29),
                             ``pce_slice_r13`` (28) and ``pce_top_r13`` (29) all
                             SIGNOFF PASS, and every own check of ``make checks``,
                             ``checks-eco1``, ``checks-1100`` and ``checks-r13``
                             passed
release run                  ``make release-r13`` in the same clone, on that run's
                             layouts (no layout stage ran again): ``pce_slice_r13``
                             SIGNOFF PASS (29 passed), ``pce_top_r13`` SIGNOFF PASS (30
                             passed), the
                             record check matching the rows that the clean run
                             had written to ``runs/signoff.csv`` (committed after)
views                        ``make views-1.3`` in the same clone on that run's
                             outputs, with the engine's abstract held to release
                             1.2's handed-over abstract: every read-back and
                             cross-check passed at both levels, the spare-cell maps
                             against their DEFs (374 and 385 rows), and the engine's
                             547 pins equal release 1.2's in names, order, layers
                             and shapes; ``make views-selftest-1.3`` caught all
                             five faults
CI                           ``.ci/run`` on a fresh clone of commit 37e9891 with an
                             empty ``HOME``: 27 passed, 0 failed in 23.0 minutes;
                             the seven function runs (1.0 and 1.1 at both levels,
                             the grade's lock, design and bench at both, release
                             1.3's top bench) side by side in 683 s after the
                             mutant proofs (336 s), then the three releases'
                             placements, release 1.3's spare check and early
                             sign-off of both levels of each. An earlier CI run on
                             9a5ef1a, beside the clean run, passed 27 of 27 in 30.8
                             minutes
============================ ==========================================================

The release run's last lines:

.. code-block:: text

   SIGNOFF PASS pce_slice_r13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top_r13: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Releases 1.0, 1.1 and 1.2 stay buildable and signed off from the same
checkout: their configurations passed in the same clean run. Their release
runs (``make release``, ``make release-1.0``, ``make release-1100``) were not
run for this record.

The metal-only ECO rehearsal (``eco_metal_rehearsal.rst``) starts from a
slice DEF that is byte for byte the one this run built, and is not part of
the release.

The commits from 9a5ef1a to this record (39b85b1) add the records, the
documents, ``make bus-delays``, release 1.3's README picture, its scan chain
table and the tools record, and drop an unused option of the power table's
maker. None of them is an input of a layout stage or of a sign-off
configuration.

Commit 26e77b9, made after this record, is an input of layout stages,
although the record's first text said that no commit after 9a5ef1a was. It
moved procedures shared by release 1.3's clock stage, H-tree trim, routed trim and finish stage into
``flow/common.tcl`` and changed ``flow/clock_mean.tcl``, ``htree.tcl``,
``trim.tcl`` and ``finish.tcl`` to call them, and these are inputs of
release 1.3's layout stages. Release 1.3 rebuilt from its floorplan at that
commit gave the same DEFs (slice ``b72ff075dbbf``, top ``b6a73272be99``),
the same clock mean and the same trim choices. The clean run of release 1.4
(``runs/release_1_4.rst``) shows releases 1.0 to 1.3 rebuilding byte for
byte at its commit.
