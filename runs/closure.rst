Closure run
===========

The closure changes of the design plan were closed with one ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 2c3bda3, with an empty
build folder (44 minutes at ``SIGNOFF_JOBS=8`` and eight router threads).
Both levels gave SIGNOFF PASS, and every own check that ``make signoff``
runs after the command passed: tap arrivals, flat timing with the port
budgets, the physical targets, scan shift through the nine chains, the
four-state reset check of both levels and the slice boundary check.

.. code-block:: text

   SIGNOFF PASS pce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   tap_spread_slow 7.0 20.0 PASS
   tap_spread_fast 5.3 20.0 PASS
   clock_skew_func_slow_ps 53.7 <=100.0 PASS
   insertion_delay_func_slow_ps 513.3 <=595.0 PASS
   u_slice0   fill_valid,fill_data,frm_ready in       317.2       450     211.1       520 PASS
   u_slice3   fill_ready,frm_*       out      352.9       450     178.5       520 PASS
   top_hold_buffer_area_pct 6.17 <10 PASS
   SCAN PASS
   xcheck top: PASS
   xcheck slice: PASS

Each class of the closure had its own cause and fix, recorded where it was
worked on. The table gives the figures of the clean run of commit 726ea65
before and of this run after.

=============================== ============================ ============================ ==========================
figure                          before (726ea65)             after (2c3bda3)              record
=============================== ============================ ============================ ==========================
slice cells at synthesis        26,650                       21,824                       ``reset_policy.rst``,
                                                                                          ``lanes_sweep.rst``
top cells at synthesis          18,657                       20,464                       ``port_boundary.rst``
slice die area                  17,058 um2                   16,181 um2                   ``signoff.csv``
top die area                    99,139 um2                   95,304 um2                   ``signoff.csv``
far slices, outside in / out    594 to 619 / 580 to 617 ps   314 to 317 / 341 to 353 ps   ``port_layout.rst``
near slices, outside in / out   at most 432 ps               196 to 210 / 259 to 282 ps   ``doc/budgets.rst``
tap spread SS / FF              19.9 / 16.3 ps               7.0 / 5.3 ps                 ``htree_taps.rst``
skew over both levels SS / FF   71.1 / 49.6 ps               53.7 / 66.0 ps               ``flat_timing.rst``
insertion delay at SS           469.7 ps                     513.3 ps                     ``flat_timing.rst``
flat setup SS / hold FF         +43.8 / +9.8 ps              +43.0 / +5.8 ps              ``flat_timing.rst``
top drop at bump sites          1.32% VDD, 2.23% VSS (own    1.57% VDD, 1.27% VSS         ``backend.rst``
                                check)                       (sign-off)
slice drop                      0.52% VDD, 0.31% VSS         0.42% VDD, 0.28% VSS         ``backend.rst``
hold buffers, slice / top       5.40% / 6.26%                2.80% / 6.17%                ``port_layout.rst``
mutants, slice all / control    27 of 30 / 20 of 20          28 of 30 / 20 of 20          ``function.rst``
mutants, top all / control      28 of 30 / 19 of 20          26 of 30 / 18 of 20          ``function.rst``
coverage, top lines / branches  99.8% / 99.2%                100% / 99.8%                 ``function.rst``
engine throughput               14,891 MB/s                  14,879 MB/s (3,720 a lane)   ``function.rst``
power, engine at TT             340.9 mW                     340.9 mW                     ``signoff.csv``
=============================== ============================ ============================ ==========================

The hold-buffer shares before are those of the corrected targets check
(``own_checks.rst``). The mutant counts are sign-off's own. The top's set
after the port registers is a new draw of 30, of which three survivors in
``u_slice1`` are proved equivalent by ``make proofs`` and three in
``u_slice3`` stay listed in ``signoff/pending``; the slice's two survivors
are both proved. The drop at the top's bump sites was measured by an own
check before and is sign-off's own run, fed at the bump sites, after.

What the run did not cover: the three top survivors above, the finder's
boot step branch (``pce_finder_control.sv`` line 74, at both levels), and
the crossing nets of the far slices, which the router places (80% of their
length on M6) rather than assigned tracks.
