Release 1.1 ECO
===============

Release 1.1 adds the programmable stored limit to each slice as a functional
ECO on the routed release 1.0 slice. The frozen sources are untouched: the
RTL, model and testbench changes are ``eco/release_1_1.patch``, which ``make
eco-src`` applies to a copy in ``build/eco/src``, and ``make eco-synth``
synthesizes that copy with the unchanged synthesis script. The patched top's
netlist is identical to release 1.0's, since the slice is a black box there.

How the patch is made
---------------------

No tool computes a functional patch, so ``scripts/eco_patch.py`` derives it
from the routed 1.0 DEF and the patched slice's netlist:

1. Both netlists are simulated on random patterns, with register outputs,
   inputs and SRAM outputs as the free variables, matched by name. The bits
   of a bus are drawn sparse, dense or even together in each pattern, so that
   wide decodes and compares (a write data above 4,096, say) also turn over.
2. A register whose next-state function differs, or whose cone reaches a
   new register, is changed. We take everything that the new registers reach
   as changed because random patterns miss a difference that needs many
   inputs at once (the launch hold needs a low limit, a full buffer and an
   idle finder).
3. Each changed register's cone is rebuilt from the patched netlist. A net
   whose function some routed net already computes reuses that net, if the
   function is not one that the patterns hardly turn over and if two more
   pattern sets confirm the match. Otherwise the gate is copied.
4. Routed gates left without loads are removed. New flops are scan flops on
   the clock leaf net of the nearest routed flop that hangs on an ungated
   leaf, with its scan enable, and are joined to the chain right behind it.
5. The patched netlist is simulated again on two further pattern sets, and
   every register's next state must equal the patched netlist's before any
   edit is written.

``flow/eco.tcl`` then applies the edits to the routed database, with every
routed cell locked: the new cells are legalized near the mean of what they
connect to, setup of the new paths is repaired with every routed cell and net
held, hold of the new paths is padded with buffers ahead of their endpoints,
and the touched nets lose their wires and are routed again incrementally.
The finish stage of release 1.0 places the fillers and reports.

Runs that decided something
---------------------------

All on the routed slice of the clean run of commit 2c3bda3, eight threads.

=============================================== ============ ============== ================================================
run                                             setup ps     equivalence    what followed
=============================================== ============ ============== ================================================
compare after the adder (``page_sum >= limit``) -143.7       not run        the compare added seven levels after the
                                                                            page sum's carry chain; moved off it
room compare (``count >= limit - page_count``)  -165.0       not run        synthesis built the room as a 13-stage ripple
                                                                            subtract, mapped for ideal wires
setup repair of the new cells alone             +41.7        fails: loops   a copied gate was offered for reuse before
                                                                            its inputs were resolved; three loops
outputs offered after inputs                    +38.3        fails: 24 regs ``wdata <= 4096`` never turned over on
                                                                            uniform patterns and matched a wrong net
bus modes, rare functions copied, confirmation  +41.7 (flow) equiv, rtl     sign-off setup +53.9 ps, hold +7.8 ps
                                                +53.9 (s/o)  pass
routed nets held during the setup repair        +18.7 (flow) pass           the repair's own hold pass had padded ten
                                                                            old paths that the placement estimate read
                                                                            short; now only new paths get hold cells
a port last among equal nets                    +41.7 (flow) pass           sign-off's port buffer check had found
                                                                            ``rst_n`` on a new reset gate
scan joins behind a direct successor only       +41.7 (flow) pass           ``checks-eco1`` found chain 2 forked: a new
                                                                            flop had been joined behind a flop whose
                                                                            successor hung on a hold buffer
=============================================== ============ ============== ================================================

The patch's own re-simulation (step 5) was seen to fail on a bad patch: with
a copied gate's output matched on one pattern set only, it reported three
``stored_limit_q`` bits different on the patterns of another seed, and named
the first differing net, which led to the confirmation of matches on further
sets. The ECO stage also runs the floorplan and scan check on its result
since the chain fork above, and stops if a chain is broken.

The first two rows came from the formatter's compare. In release 1.0 the
formatter's limit was the carry out of the 13-bit page sum. Comparing the
sum with a register put seven more levels behind the carry chain. Comparing
the group's bytes with the room left below the limit takes the late count
through a five-bit compare only, but the room itself came out of synthesis
as a ripple subtract of two registers, which is 800 ps once placed. The
setup repair of the new cells, with every routed cell and net held, sizes
that path to meet.

What the ECO changed
--------------------

From the final clean-checkout run (``make signoff SIGNOFF_FLAGS=--record`` in
a fresh clone of commit 7e10956). The patch and the ECO'd layout of that run
are byte for byte those of the development runs of the same commit.

.. image:: ../doc/images/eco_1_1.png
   :width: 70%
   :alt: the ECO'd slice: release 1.0's cells in grey, SRAMs in green, and the ECO's cells in the south-east of the logic area, next to the registers, page control and formatter: new flops red, the patch's gates blue

The figure (``make eco-figure``) marks the cells that the ECO added. They
lie south-east of the middle, beside the slice registers, page control and
formatter whose registers they feed.

========================================= ========================================================
item                                      ECO of the release 1.0 slice
========================================= ========================================================
registers added                           26: ``u_registers.stored_limit_q[12:0]``,
                                          ``u_page.page_limit_q[12:0]``
registers with a new next state           27: ``u_registers.reg_rdata[12:0]`` and ``reg_error``,
                                          ``u_formatter.out_limit``, and the 12 page control
                                          registers behind the launch (``start_q``, ``busy_q``,
                                          ``compress_q``, ``page_q``, ``in_finder_q``,
                                          ``dropping_q``, ``state_q[5:0]``)
gates the patch copied                    282 (67 inverters, 59 AND2, 34 AO32, 24 OA332, 11 full
                                          adders of the room subtract, the rest decode and select)
cells added, sign-off's count             307: the 282 gates, the 26 flops, less those that the
                                          setup repair rebuilt, and its buffers
cells removed                             109 routed gates left without loads, mostly the old read
                                          data select and the page control's old launch logic
cells moved, resized                      0 and 0 (every routed cell locked; sign-off's frozen
                                          check keeps placement, pins, pin order, outline and
                                          clock tree apart from the listed cells)
nets rerouted                             547 wires destroyed and routed again by the ECO stage;
                                          sign-off counts 794 nets whose wires differ, the rest
                                          being neighbours that the router moved
scan                                      the 26 flops joined behind five flops of chain 2 on
                                          three clock leaves; chain 2 grows from 734 to 760 flops
                                          in the slice
legalization                              276 um in all, at most 8.3 um for one cell
setup repair of the new paths             47 new cells resized, 46 of them to LVT
========================================= ========================================================

The ECO's routed endpoints (``build/eco/slice/reports/eco_paths.rpt``, the
flow's own extraction) at the slow corner, setup:

.. code-block:: text

   u_page.state_q[3]$_SDFFE_PN0P_/D          1164.72 1092.88   71.84 (MET)
   u_formatter.out_limit$_SDFFE_PN0P_/D      1189.84 1117.10   72.74 (MET)
   u_page.state_q[5]$_SDFFE_PN0P_/D          1171.84 1079.14   92.71 (MET)
   u_registers.reg_rdata[3]$_SDFFE_PN0P_/D   1130.59 1033.03   97.57 (MET)
   u_registers.stored_limit_q[0]$_SDFFE_PN0P_/D  1142.54 1025.20  117.34 (MET)

and at the fast corner, hold, the new flops' scan inputs first:

.. code-block:: text

   u_page.page_limit_q[0]$_SDFFE_PN0P_/SI    135.31  160.88   25.57 (MET)
   u_page.page_limit_q[10]$_SDFFE_PN0P_/SI   136.39  162.56   26.17 (MET)
   u_parser.ev_lit[3]$_SDFFE_PN0P_/SI        135.30  162.07   26.78 (MET)

Sign-off's worst setup path of the ECO'd slice is the formatter's page sum,
from ``u_parser.ev_lit[2]`` to ``u_formatter.page_count_q[11]``, at +49.4 ps:
the group's byte count that feeds it now also feeds the new compare. In
release 1.0 the worst path was a finder SRAM address, at +54.2 ps. Hold is
+7.8 ps against +8.3 ps, on the same scan input path into the finder.

Release 1.0 and 1.1 side by side
--------------------------------

Every figure is from the same clean-checkout run of commit 7e10956: release
1.0 from the configurations ``pce_slice`` and ``pce_top`` and ``make
checks``, release 1.1 from ``pce_slice_eco1`` and ``pce_top_eco1`` and ``make
checks-eco1``. All four configurations gave SIGNOFF PASS (28, 29, 29 and 30
checks passed), and every own check passed on both releases.

==================================== =========================== ===========================
figure                               release 1.0                 release 1.1
==================================== =========================== ===========================
slice setup / hold, sign-off         +54.2 / +8.3 ps             +49.4 / +7.8 ps
top setup / hold, sign-off           +43.0 / +5.7 ps             +43.0 / +5.7 ps
flat setup SS / hold FF              +43.0 / +5.8 ps             +42.1 / +5.8 ps
flat skew SS / FF, insertion SS      53.7 / 65.3 ps, 513.3 ps    53.7 / 65.3 ps, 513.3 ps
tap spread SS / FF                   7.0 / 5.3 ps                7.0 / 5.3 ps
outside share, worst in / out        317.2 / 352.9 ps (450)      316.8 / 353.3 ps (450)
slice drop VDD / VSS                 0.421 / 0.284 %             0.420 / 0.284 %
top drop VDD / VSS, at the bumps     1.572 / 1.271 %             1.570 / 1.270 %
slice utilization                    52.63 %                     52.80 %
SLVT share, slice / top              0.79 / 6.35 %               0.78 / 6.35 %
hold cells, slice / top (area)       2.80 / 6.17 %               2.78 / 6.17 %
slice cells at synthesis             21,824                      22,128
slice cell area                      4,154.8 um2                 4,180.4 um2
slice scan chains (flops)            9 (734 x 7, 733, 69)        chain 2 with 760
slice mutants, all / control         28 of 30 / 20 of 20         28 of 30 / 20 of 20
top mutants, all / control           26 of 30 / 18 of 20         26 of 30 / 20 of 20
coverage, slice lines / branches     100 / 99.7 %                100 / 99.7 %
coverage, top lines / branches       100 / 99.8 %                100 / 99.8 %
engine throughput, RTL and netlist   14,879 MB/s                 14,879 MB/s
power at TT, slice / engine          75.9 / 340.9 mW             75.8 / 340.6 mW
==================================== =========================== ===========================

At the reset limit release 1.1 runs cycle for cycle as release 1.0, so the
bench's throughput figures are the same. The ECO's own goals in
``pce_slice_eco1`` were met: 307 cells added (at most 400), 794 nets
rerouted (at most 1,000), no routed cell moved or resized.

What was not checked
--------------------

The patch's random simulation is no proof. Sign-off's equivalence checks
prove the ECO'd slice equal to the patched netlist (``equiv``) and to the
patched RTL (``rtl``), and these are what the release rests on. The
launch hold's bound of 84 is a margin over the exact 63; the mutant that
turns its ``<=`` into ``<`` changes only when a page at a limit of 84
launches, which no frame shows, so it survives a hand run and has no test.
