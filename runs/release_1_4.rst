Release 1.4
===========

Release 1.4 is release 1.3's engine with slice fencing (``slice_control``
at top address 0x06), made in metal alone on release 1.3's routed top and
its spare cells (``r14.rst``). Its base layers and its slice are release
1.3's, and its targets are the grade's locked limits. It is not signed off:
the top's setup at SS misses by 38.5 ps after three attempts, and that item
stands in ``signoff/pending``.

============================ ==========================================================
item                         record
============================ ==========================================================
version                      1.4
clean-checkout run           ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh
                             clone of commit 37a4e78 with an empty build folder,
                             2 h 20 min: releases 1.0 to 1.3 rebuilt with DEFs byte
                             for byte those of the clean run of 9a5ef1a (release
                             1.0's slice and top, the 1.1 ECO's slice, the grade's
                             slice and top, release 1.3's slice ``b72ff075dbbf`` and
                             top ``b6a73272be99``); ``pce_slice`` (28 passed),
                             ``pce_top`` (29), ``pce_slice_eco1`` (29),
                             ``pce_top_eco1`` (30), ``pce_slice_1100`` (28),
                             ``pce_top_1100`` (29), ``pce_slice_r13`` (28) and
                             ``pce_top_r13`` (29) SIGNOFF PASS, their rows of
                             ``runs/signoff.csv`` unchanged; every own check of
                             ``make checks``, ``checks-eco1``, ``checks-1100`` and
                             ``checks-r13`` passed. Release 1.4's top was the
                             second attempt at that commit (DEF ``cf8d2a4b8727``,
                             byte for byte the development build's):
                             ``pce_top_r14`` SIGNOFF OPEN, 28 passed, slack and
                             electrical open (-372.2 ps, one pin at 361 ps), and
                             ``make checks-r14`` failed flat setup (-372.0 ps)
release 1.4's top            the third attempt, committed after that run, built in a
                             fresh clone of commit 59ffbb8 whose build folder took
                             the clean run's release 1.1 sources, release 1.3
                             layouts and ``pce_slice_r13``/``pce_top_r13`` sign-off
                             outputs (release 1.3's stages found themselves up to
                             date), then ``make r14-top-final`` (DEF
                             ``834d182e3ef9``, byte for byte the development
                             build's) and ``signoff run signoff/pce_top_r14.toml
                             --record``: SIGNOFF OPEN, 29 passed, slack open at
                             -38.5 ps over 6 endpoints, every other item passing,
                             the bench, mutants, coverage and gate-level simulation
                             on the patched sources included
bench                        in that sign-off run: the twelve runs on the patched
                             sources took 17.8 s together (``rtl_simulation_s``;
                             release 1.3's took 17.1 s in the clean run), every
                             fetch request's slot and every ``busy`` read checked
                             against the bench's own model, ``FIGURE fenced_mbps``
                             11,782 bytes per thousand cycles with ``u_slice2``
                             fenced (the workload's 14,893 unchanged)
own checks                   in the same clone: ``make -k checks-r14`` passed all but
                             flat setup at SS in func mode (-48.3 ps);
                             ``checks-r14-selftest`` caught 20 of 20;
                             ``make flat-paths-r14`` passed
                             (``flat_paths.rst``)
views                        ``make views-1.4`` in the same clone, with the engine's
                             abstract held to release 1.3's handed-over abstract of
                             the clean run of 9a5ef1a: every read-back and
                             cross-check passed, the engine's 547 pins equal release
                             1.3's in names, order, layers and shapes, the engine
                             GDS holds release 1.3's slice GDS unchanged, and the
                             top's spare-cell map marks 88 used spares;
                             ``make views-selftest-1.4`` caught 9 of 9
power                        ``make power-table-r14`` (``power_r14.rst``): 373.9 mW
                             in both releases, the used spares 0.011 mW
release run                  ``signoff run signoff/pce_top_r14.toml --release`` was
                             started in the same clone and ended after its first
                             items when the machine's disk filled; it was not run
                             again. The release bars fail any pending item, so
                             ``pce_top_r14`` cannot pass them while its slack is
                             open, and ``pce_slice_r13``'s release run is release
                             1.3's (commit 9a5ef1a)
CI                           ``.ci/run`` on a fresh clone of commit ea7a425 with an
                             empty ``HOME``: 31 passed, 0 failed in 22.1 minutes;
                             the eight function runs (1.0 and 1.1 at both levels,
                             the grade's lock, design and bench at both, the
                             benches of release 1.3's and release 1.4's tops) side
                             by side in 672 s after the mutant proofs (325 s),
                             then the placements, release 1.3's spare check and
                             early sign-off of each release, release 1.4's top
                             included. An earlier run on commit bab129d failed 8
                             steps when the disk filled (OSError 28) and was run
                             again
============================ ==========================================================

The clean run's verdict for ``pce_top_r14``::

   SIGNOFF OPEN pce_top_r14 (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults, record

and the third attempt's::

   SIGNOFF OPEN pce_top_r14 (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, faults, record

What the item asked for and this record does not give: one clean-checkout
run with release 1.4's final top. The clean run ran at the second attempt,
because the third was made while it ran, and a second whole run did not fit
the session; the third attempt's top was built and signed off from a fresh
clone on the clean run's release 1.3 layouts instead, and reproduced the
development build byte for byte. The release run of release 1.4 did not
finish, and its verdict would be a failure while the slack row stands.

The commits after 59ffbb8 add the generated tables and records, the
README and the pending rows' figures; none is an input of a layout stage or
of a sign-off configuration, and the commits after ea7a425, the commit CI
ran on, change records only.
