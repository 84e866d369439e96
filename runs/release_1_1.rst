Release 1.1
===========

Release 1.1 adds the programmable stored limit to each slice as a functional
ECO on the routed release 1.0 layouts (``eco_1_1.rst``).

============================ ==========================================================
item                         record
============================ ==========================================================
version                      1.1
design commit                7e10956, built and signed off from a clean checkout
clean-checkout run           ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
                             of 7e10956 with an empty build folder, 70 minutes:
                             release 1.0 rebuilt from the RTL to GDS, the ECO made on
                             it, ``pce_slice`` SIGNOFF PASS (28 passed), ``pce_top``
                             SIGNOFF PASS (29 passed), ``pce_slice_eco1`` SIGNOFF
                             PASS (29 passed), ``pce_top_eco1`` SIGNOFF PASS (30
                             passed), and every own check of ``make checks`` and
                             ``make checks-eco1`` passed
release run                  ``make release`` at commit 561d0df in the same clone, on
                             that run's layouts (no layout stage ran again), 32
                             minutes: ``pce_slice_eco1`` SIGNOFF PASS (30 passed),
                             ``pce_top_eco1`` SIGNOFF PASS (31 passed), the record
                             check matching ``runs/signoff.csv`` at both levels
views                        ``make views`` at commit 561d0df on the clean run's
                             outputs of the ECO configurations: every read-back and
                             cross-check passed (82 items passed, none failed);
                             ``make integration-tables`` and ``make readme-images``
                             in the same clone gave the committed tables and pictures
CI                           ``.ci/run`` on a fresh clone of commit fdf2f8e with an
                             empty ``HOME``: 15 passed, 0 failed in 17.8
                             minutes, the four function runs (1.0 and the patched
                             1.1 at both levels) side by side in 639 s
============================ ==========================================================

The commit between 7e10956 and 561d0df adds the sign-off record and the
survivors of release 1.1 to ``signoff/pending``; neither is an input of a
layout stage. The commits after 561d0df change documents and ``runs/`` only.

The release run's last lines:

.. code-block:: text

   SIGNOFF PASS pce_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.0 stays buildable and signed off from the same checkout: its
configurations passed in the same clean run, and ``make release-1.0`` and
``make views-1.0`` give its release run and views. Neither was run for this
record.

What stays open is in ``signoff/pending``: two top mutants in ``u_slice3``
that no legal stimulus at the engine's pins shows (the fill push, which the
slice run catches at the slice's pins, and the packer's row hand-off, which
only delays frames), and the far slices' crossing nets, routed by the router
rather than on assigned tracks.
