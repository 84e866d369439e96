Release 1.2
===========

Release 1.2 is the 1.1 GHz grade: release 1.1's function laid out anew at a
909 ps clock on release 1.0's outlines and engine pins (``grade_1100.rst``).

============================ ==========================================================
item                         record
============================ ==========================================================
version                      1.2
design commit                e18d3b2, built and signed off from a clean checkout
clean-checkout run           ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
                             of e18d3b2 with an empty build folder, 1 hour 53
                             minutes: releases 1.0 and 1.1 rebuilt as before (their
                             DEFs byte for byte those of the run of commit 7e10956),
                             the grade laid out from the RTL, ``pce_slice`` (28
                             passed), ``pce_top`` (29), ``pce_slice_eco1`` (29),
                             ``pce_top_eco1`` (30), ``pce_slice_1100`` (28) and
                             ``pce_top_1100`` (29) all SIGNOFF PASS, and every own
                             check of ``make checks``, ``make checks-eco1`` and
                             ``make checks-1100`` passed
release run                  ``make release-1100`` at commit ba653fd in the same
                             clone, on that run's layouts (no layout stage ran
                             again), 36 minutes: ``pce_slice_1100`` SIGNOFF
                             PASS (29 passed), ``pce_top_1100`` SIGNOFF PASS (30 passed), the
                             record check matching ``runs/signoff.csv`` at both
                             levels
views                        ``make views`` and then ``make views-1.2`` at commit
                             ba653fd on the clean run's outputs: every read-back and
                             cross-check of both passed, and the grade's engine LEF
                             equals release 1.1's pin by pin (547 pins, 735 shapes
                             on M4, M5 and M9); ``make views-selftest`` caught both
                             faulty LEFs
CI                           ``.ci/run`` on a fresh clone of commit c19adc2 with an
                             empty ``HOME``: 21 passed, 0 failed in 20.0 minutes,
                             the six function runs (1.0 and 1.1 at both levels,
                             and the grade's lock, design and bench at both) side
                             by side in 660 s, then the grade's slice placement
                             and early sign-off of both its levels
============================ ==========================================================

The commits between e18d3b2 and ba653fd add the sign-off record, the grade's
survivors in ``signoff/pending``, the tools record and the power table's
name for the clock tree stage's port buffers; none is an input of a layout
stage. The commits after ba653fd change documents, generated tables and
``runs/`` only, and the table maker's reading of fixed pins.

The release run's last lines:

.. code-block:: text

   SIGNOFF PASS pce_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Releases 1.0 and 1.1 stay buildable and signed off from the same checkout:
their configurations passed in the same clean run, and ``make release`` and
``make release-1.0`` give their release runs. Neither was run for this
record.

What stays open is in ``signoff/pending``: the two top mutants in
``u_slice3`` that no legal stimulus at the engine's pins shows, in every
release; at the grade's period, the page-control claim that release 1.1's
bench catches at 1.0 GHz (the bench is locked for the grade); and the far
slices' crossing nets, routed by the router rather than on assigned tracks.
