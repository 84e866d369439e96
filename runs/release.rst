Release 1.0
===========

============================ ==========================================================
item                         record
============================ ==========================================================
version                      1.0
design commit                2c3bda3, built and signed off from a clean checkout
clean-checkout run           ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
                             of 2c3bda3 with an empty build folder, 44 minutes:
                             ``pce_slice`` SIGNOFF PASS (28 passed), ``pce_top``
                             SIGNOFF PASS (29 passed), every own check passed
                             (``closure.rst``)
release run                  ``make release`` at commit 97a34df in the same clone, on
                             that run's layouts (no layout stage ran again), 37
                             minutes: ``pce_slice`` SIGNOFF PASS (29 passed),
                             ``pce_top`` SIGNOFF PASS (30 passed), the record check
                             matching ``runs/signoff.csv`` at both levels
views                        ``make views`` at commit 97a34df on the clean run's
                             outputs, every read-back and cross-check passed
CI                           ``.ci/run`` on fresh clones with an empty ``HOME``: 12
                             passed, 0 failed at commit 9bbeed5 (18.6 minutes, beside
                             the release run), at fbb44a4 (17.9 minutes) and at
                             1edbe1f (17.1 minutes)
============================ ==========================================================

The commits after 2c3bda3 change documents, ``runs/``, ``signoff/pending``
and the mutant proofs (``formal/``), none of them an input of a layout stage
or of sign-off's checks of the design, and, at 1edbe1f, the layout scripts'
shared procedures. Rebuilt at eight threads after that commit, the slice's
placement and the top's stages to the clock tree gave the same databases,
so routing was not redone, and both final figure reports equal those of
the clean run.

Release verdicts, from the release run's log:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Views built (``build/views/manifest.tsv``; sizes in bytes, digests left
out here):

.. code-block:: text

   level      view                   file                                    bytes
   pce_slice  GDS                    pce_slice/pce_slice.gds            54,344,916
   pce_slice  LEF                    pce_slice/pce_slice.lef                44,615
   pce_slice  netlist                pce_slice/pce_slice.v               3,323,601
   pce_slice  netlist with supplies  pce_slice/pce_slice.pg.v            4,085,493
   pce_slice  Liberty slow           pce_slice/pce_slice_slow.lib          623,180
   pce_slice  SPEF slow              pce_slice/pce_slice_slow.spef      52,010,442
   pce_slice  Liberty typical        pce_slice/pce_slice_typical.lib       611,179
   pce_slice  SPEF typical           pce_slice/pce_slice_typical.spef   52,010,442
   pce_slice  Liberty fast           pce_slice/pce_slice_fast.lib          656,170
   pce_slice  SPEF fast              pce_slice/pce_slice_fast.spef      52,010,442
   pce_slice  SDC func               pce_slice/pce_slice.func.sdc          110,617
   pce_slice  SDC shift              pce_slice/pce_slice.shift.sdc         110,481
   pce_top    GDS                    pce_top/pce_top.gds               157,031,058
   pce_top    LEF                    pce_top/pce_top.lef                    98,086
   pce_top    netlist                pce_top/pce_top.v                   4,349,900
   pce_top    netlist with supplies  pce_top/pce_top.pg.v                5,404,382
   pce_top    Liberty slow           pce_top/pce_top_slow.lib            1,498,347
   pce_top    SPEF slow              pce_top/pce_top_slow.spef          72,110,302
   pce_top    Liberty typical        pce_top/pce_top_typical.lib         1,449,006
   pce_top    SPEF typical           pce_top/pce_top_typical.spef       72,110,302
   pce_top    Liberty fast           pce_top/pce_top_fast.lib            1,466,418
   pce_top    SPEF fast              pce_top/pce_top_fast.spef          72,110,302
   pce_top    SDC func               pce_top/pce_top.func.sdc              263,057
   pce_top    SDC shift              pce_top/pce_top.shift.sdc             259,871

The three SPEF files of a level are one extraction, since the kit's
extraction rules have a single corner (``doc/handoff.rst``).

Open items, as ``signoff/pending`` lists them: three mutants drawn in
``u_slice3`` at the top survive, because no legal stimulus at the engine's
pins shows them (the slice-level run catches one at the slice's pins). The
finder's boot-step branch (``pce_finder_control.sv`` line 74) is not
covered at either level, within the coverage limit. The far slices'
crossing nets are placed by the router, mostly on M6, not on assigned
tracks.
