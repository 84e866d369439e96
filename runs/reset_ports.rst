Releases 1.0 to 1.3: the port reset of the valid and ready outputs
===================================================================

Each domain's valid and ready output registers took the distribution
register of its reset synchronizer as a synchronous reset. That register
falls at the third edge after the reset pin falls, so the outputs cleared
one edge later, at the fourth, and on the way out they loaded their working
value one edge late (design review F9). Release 1.4 had mended this in its
own top only. The locked testbench of releases 1.0 to 1.3 now checks every
main-domain valid and ready output from the fourth clk edge at which
``rst_n`` is seen low, ``ring_out_valid`` from the fourth ring_clk edge at
which ``ring_rst_n`` is seen low, and the outputs' working value in the
fourth cycle after ``rst_n`` is seen high again.

The fault and its test
----------------------

On the RTL before the mend (commit 6404d93 with the locked testbench),
every one of the twelve runs of ``make bench`` fails at the first reset,
release 1.0's sources at 1.0 ns:

.. code-block:: text

   FAIL  test=workload,seed=1    2.8 s  ERROR at 83.500 ns, cycle 83: first cycle after the main reset, yet dsc_ready 0 req_valid 0 pgd_ready 0000 ret_valid 0 link_valid 0
   ...
   FAIL  test=slice,seed=12      1.3 s  ERROR at 83.500 ns, cycle 83: first cycle after the main reset, yet dsc_ready 0 req_valid 0 pgd_ready 0000 ret_valid 0 link_valid 0

Release 1.1's patched sources before the mend fail all twelve runs with
the same first message at the same cycle. Each run stops at its first
error, so the later checks (outputs high four cycles into a main reset,
``ring_out_valid`` four ring_clk cycles into a ring reset) were not seen
failing on their own; the mended RTL passes them in every run.

The mend
--------

Commit 2a8280a takes release 1.4's change into release 1.0's sources: the
second synchronizer flop leaves ``pce_reset_sync`` as ``port_rst_n``, and
``host_dsc_ready``, the fill router's slot readies, ``host_req_valid``,
``host_ret_valid``, ``link_valid`` and each slice port's ring valid register
take it in place of the distribution register. No flop is added. Release
1.1's patch applies to the mended sources unchanged, so the grade (release
1.2) and release 1.3, which are built from release 1.1's patched sources,
carry the mend too. Release 1.4's patch loses the hunks that made the same
change, and its two testbench hunks over the lines that the locked copy
changed are rebased, so release 1.4's sources, netlist and layout come out
byte for byte as before (top DEF ``96488c52407e``).

The slices hold none of these registers. Their netlists came out byte for
byte as before at every release, so their layouts, views and GDS are
unchanged (release 1.0 ``2a7837f8f16f``, release 1.1 ``4ab8724486d9``,
release 1.2 ``0c5bf31c0074``, release 1.3 ``b72ff075dbbf``).

Why new layouts
---------------

Releases 1.0 to 1.2 carry no spare cells, so their tops are laid out again
from synthesis with their own flows. Release 1.3's top carries spares and
could take the change in metal alone. It is laid out again instead, with
release 1.3's top flow, for two reasons. Its netlist
is the grade's, which changes with the same sources, so make rebuilds it
from the mended netlist without a stage of its own. And the change moves
twelve registers' reset from a buffered tree onto a flop that had one load,
across the top region to the four slice ports, so a metal-only form would
need buffering from the spares that release 1.4's metal-only attempts
showed to cost setup (``r14.rst``). Release 1.1's top is release 1.0's
layout with the ECO'd slice, as before.

The first layouts
-----------------

With the mended RTL, synthesis changes only the tops. The flows of all
four were run unchanged (eight threads). Sign-off's slack items passed on
every top, but the own flat checks failed on two of them:

============================== ========================== ========================== ==========================
figure                         release 1.0                release 1.2 (grade)        release 1.3
============================== ========================== ========================== ==========================
setup at SS (flow, final)      +18.8 ps                   +9.3 ps                    -1.1 ps
hold at SS / FF (flow, final)  +26.1 / +12.8 ps           +30.3 / +10.7 ps           +29.5 / +12.1 ps
hold cells                     4,129 (6.44%)              5,123 (7.67%)              2,791 (4.24%)
flat timing (own check)        PASS                       FAIL                       FAIL
============================== ========================== ========================== ==========================

Release 1.3's top met sign-off's setup by only 3.4 ps, on the main reset's
distribution register to ``u_slice0``'s ``rst_n``, and the flat check put
477.5 ps outside that pin against the slice's 400 ps. Repair had reached
the pin through eleven buffers strung along the top's own loads of that net
(fanouts of 4 to 21 each), 466 ps from the register's clock pin. In release
1.3's earlier layout the same pin took at most 288 ps.

The grade's flat check failed on skew (136.9 ps against 100), setup
(-14.2 ps), hold (-8.0 ps at SS, -17.5 ps at FF) and the far slices' fill
inputs (513.1 ps outside against 450). The top's registers arrived at 469.6
to 516.7 ps against the slices' 379.8 to 424.3 ps at SS. Twenty-five of
them stood outside the top region, 22 of slot 2's fill beats among them,
as far east as 757 um beside ``u_slice3``, and lockup latches 3, 4 and 8
beside the far slices' scan pins. The clock gate of those beats drove 733 um
of wire at 240 to 265 ps of latency, and the tree builder balanced the top's
tree to it. The grade's flow pads the top's tap by an estimate of that tree
(270 ps), which holds only while the tree stays in the region.

The fixes
---------

Both come from what release 1.3's flow already does for its buses and
registers (commit 65cf02f):

- Each far slice's ``rst_n`` gets a crossing of its own: a strong driver in
  the port fence at the top region's edge and a receiver in the channel
  beside the far slice, joined by a net that repair leaves alone
  (``PCE_FAR_RESETS``, ``flow/top_ports.tcl``). The register's net reaches
  the driver as one more load, and the register stays where it was placed.
  Releases 1.2 and 1.3 set it, and release 1.0 since commit d4a8af2.
- The grade holds its registers and lockup latches in the top region and
  its far input port registers beside their edge drivers, with release
  1.3's settings (``PCE_REGION_REGISTERS``, ``PCE_REGION_LOCKUPS``,
  ``PCE_PORT_REGISTER_BUFFERS``).

The grade took three runs. Holding the latches alone, with the reset
crossing, left 22 registers outside the region and skew at 104.2 ps (a
trial whose variant of ``registers_into_region``, latches without
registers, was not kept). With
the registers held too, skew fell to 79.0 ps but the far fill inputs read
457.8 and 466.7 ps outside, because 64 of the far slices' input port
registers sat behind buffers that hid them from the step that holds them
beside their edge drivers (532 held of 596). With those buffers taken off,
all 596 are held and every flat figure passes.

============================== ================ ================ ================ ================ ================
figure                         grade run 2      grade run 3      grade run 4      1.3, run 2       1.0, run 1
============================== ================ ================ ================ ================ ================
setup at SS (flow, final)      +9.7 ps          +102.4 ps        +36.7 ps         +29.9 ps         +18.8 ps
hold at SS / FF (flow, final)  +27.0 / +12.2    +21.2 / +11.8    +30.4 / +11.8    +27.3 / +12.1    +26.1 / +12.8
hold cells                     4,490 (6.92%)    2,656 (4.26%)    2,778 (4.50%)    3,063 (4.80%)    4,129 (6.44%)
sign-off setup / hold (FF)     +13.0 / +11.9    +116.1 / +11.7   +35.6 / +11.3    +32.8 / +11.9    +27.4 / +12.6
flat skew at SS                104.2 ps         79.0 ps          65.4 ps          50.9 ps          69.1 ps
flat setup at SS               +31.7 ps         +54.4 ps         +54.4 ps         +30.5 ps         +40.3 ps
flat hold at SS / FF           +26.3 / -7.2     +0.3 / +1.4      +29.3 / +11.3    +26.6 / +11.9    +26.1 / +12.6
worst outside, far slice       488.8 ps (fill)  466.7 ps (fill)  396.3 ps (frame) 425.7 ps (frame) 350.9 ps (fill)
flat check                     FAIL             FAIL             PASS             PASS             PASS
============================== ================ ================ ================ ================ ================

Release 1.0's first layout passed flat timing, but its pin placer had
moved the engine's pins (below). Release 1.4's top sets none of the new
settings, and it came out byte for byte the same with the new scripts
(``96488c52407e``), as did every slice.

Release 1.0's engine pins and region
------------------------------------

Release 1.0's first flow placed the engine's pins with the pin placer, and
the grade and later releases take those pins from ``flow/pce_top_pins.tcl``,
which was written from release 1.0's first routed top. Laid out again with
the new netlist, the placer moved 545 of the 547 pins along their edges
(the engine's pin table in the integration notes came out different), so a
chip that holds release 1.0 or 1.1 could not take the mended top in its
place. Release 1.0's top now takes the same file (commit 6a465b4), and every
pin is back at its first place, layer and shape; only its DEF status reads
FIXED where the first layout had PLACED.

With the pins held, flat timing failed on the far slices' ``rst_n`` (435.7
and 419.7 ps outside against 400) and on ``u_slice1``'s frame outputs
(486.5 ps against 450), with 56 of the staging's registers in the edge
strips. Release 1.0's top then took the grade's settings (commit d4a8af2):
registers and latches held in the region, far input port registers beside
their edge drivers and the far ``rst_n`` crossings. Held in the region, the
top's own tree came out about 274 ps long, where release 1.0's flow still
padded the slices by its first estimate of 390 ps, so the top's registers
arrived 116 ps before the slices' and flat skew read 159.8 ps. With the
grade's estimate of 270 ps the H-tree puts one pad on the top's tap and
none on the slices', and every flat figure passes:

============================== ================ ================ ================
figure                         pins held        region, 390 ps   region, 270 ps
============================== ================ ================ ================
setup at SS (flow, final)      +54.6 ps         +51.9 ps         +58.8 ps
hold at SS / FF (flow, final)  +30.8 / +12.3    +31.1 / +7.6     +28.6 / +11.8
hold cells                     3,461 (5.32%)    1,654 (2.61%)    2,421 (3.74%)
sign-off setup / hold (FF)     +68.1 / +12.3    +70.4 / +6.9     +79.1 / +10.7
flat skew at SS                67.0 ps          159.8 ps         80.4 ps
flat setup at SS               +44.4 ps         -44.3 ps         +47.6 ps
flat hold at SS / FF           +30.7 / +12.3    -28.5 / -34.9    +23.3 / +10.7
worst outside                  486.5 ps (out)   572.4 ps (out)   418 ps (out)
flat check                     FAIL             FAIL             PASS
============================== ================ ================ ================

The first clean run
-------------------

A fresh clone of commit 2a8280a with an empty build folder ran ``make -j2
signoff SIGNOFF_FLAGS=--record``. Its layouts were those of the development
build, and every slice's DEF came out as before. It gave SIGNOFF PASS for
``pce_slice`` (28 passed), ``pce_slice_r13`` (28), ``pce_slice_eco1`` (29),
``pce_slice_1100`` (28), ``pce_top`` (29), ``pce_top_eco1`` (30),
``pce_top_r13`` (29) and ``pce_top_r14`` (29), the last at setup +37.4 ps
and hold +11.7 ps as before. The flat checks above had by then shown the
grade's and release 1.3's first tops out of their targets, so the clone
took commit 65cf02f, laid those two tops out again (the development
build's DEFs: grade ``5bfdf4e48712``, release 1.3 ``0ca7dae4aeca``) and
signed off ``pce_top_1100`` (in the run's own chain) and ``pce_top_r13``
(by hand, ``--record``). The make was then stopped in its own checks, which
had begun on release 1.0's moved pins. The clone then took commits 6a465b4
and d4a8af2 in turn, laid release 1.0's top out again each time (last
``483a81fc835f``, the development build's), merged release 1.1's GDS and
signed off ``pce_top`` and ``pce_top_eco1`` with ``--record``. The
slices' feed points and the tops' came out unchanged throughout. Every own
check was run by hand on the final layouts: ``make checks-1100``,
``checks-r13`` and ``checks-r14`` at 6a465b4 and ``make checks`` and
``checks-eco1`` at d4a8af2, all passing.
The figures of these runs are those of the clean run of the final commit
below, to the last digit.

The hand-off views of every release were made again in the clone
(``make views`` and ``views-1.0`` at d4a8af2, ``views-1.2``, ``views-1.3``
and ``views-1.4`` at 6a465b4), each passing its checks, the engines' 547
pins equal to the release before, and the integration tables made from
them came out unchanged. The power tables (``power_1100.rst``,
``power_r13.rst``, ``power_r14.rst``) and the flat paths of releases 1.2
and 1.3 (``flat_paths.rst``) were made again from the same outputs.

What was not run: a release run (``make release*``) of releases 1.0 to
1.3; the bench's ring check on the RTL before the mend on its own (see
above); the metal-only rehearsal, whose slice is unchanged.

The clean run of the final commit
---------------------------------

A fresh clone of commit d1b9b7d, the last commit of the change, with an
empty build folder ran ``make -j2 signoff SIGNOFF_FLAGS=--record`` once and
without a stop: synthesis and layout of every level of the five releases to
GDS, the release 1.1 ECO on the routed slice and its merged GDS, sign-off of
all nine configurations, and the own checks of ``make checks``,
``checks-eco1``, ``checks-1100``, ``checks-r13`` and ``checks-r14``. The
make ended with exit 0 after 6,840 s, each stage at 8 threads and two at a
time.

Every configuration gave SIGNOFF PASS: ``pce_slice`` (28 items passed),
``pce_slice_eco1`` (29), ``pce_slice_1100`` (28), ``pce_slice_r13`` (28),
``pce_top`` (29), ``pce_top_eco1`` (30), ``pce_top_1100`` (29),
``pce_top_r13`` (29) and ``pce_top_r14`` (29). Every own check passed, 299
lines of PASS and none of FAIL. The final DEFs are the development build's
byte for byte: the slices ``2a7837f8f16f`` (release 1.0), ``4ab8724486d9``
(release 1.1's ECO), ``0c5bf31c0074`` (the grade) and ``b72ff075dbbf``
(release 1.3), and the tops ``483a81fc835f`` (release 1.0),
``5bfdf4e48712`` (the grade), ``0ca7dae4aeca`` (release 1.3) and
``96488c52407e`` (release 1.4). ``--record`` wrote ``signoff.csv`` byte for
byte as it was committed, and every figure line of the own checks equals
that of the first clean run's checks. The figures of the tops:

========================= ============== ============== ============== ============== ==============
figure (sign-off)         1.0            1.1            1.2            1.3            1.4
========================= ============== ============== ============== ============== ==============
configuration             pce_top        pce_top_eco1   pce_top_1100   pce_top_r13    pce_top_r14
verdict                   PASS (29)      PASS (30)      PASS (29)      PASS (29)      PASS (29)
setup at SS               +79.1 ps       +79.1 ps       +35.6 ps       +32.8 ps       +37.4 ps
hold at SS / FF           +28.6 / +10.7  +28.6 / +10.7  +29.4 / +11.3  +26.5 / +11.9  +27.4 / +11.7
mutants, all / control    26/30, 18/20   26/30, 20/20   26/30, 19/20   26/30, 20/20   26/30, 19/20
coverage, lines / branch  100 / 99.8%    100 / 99.8%    100 / 99.8%    100 / 99.8%    100 / 99.8%
IR drop, VDD              1.57%          1.57%          1.71%          1.71%          1.71%
power at TT (est.)        340.5 mW       340.2 mW       374.0 mW       374.0 mW       374.1 mW
cells at synthesis        20,382         20,382         20,564         20,564         20,645
cell area                 5,335 um2      5,335 um2      5,416 um2      5,443 um2      5,494 um2
========================= ============== ============== ============== ============== ==============

Before the port reset the same configurations gave setup +43.0, +43.0,
+25.2, +27.2 and +37.4 ps and hold +5.7, +5.7, +11.0, +11.9 and +11.7 ps at
FF. Each configuration's mutants are those of its earlier run, with the
same survivors.

The own checks on the final layouts, from ``make checks``, ``checks-eco1``,
``checks-1100``, ``checks-r13`` and ``checks-r14`` in the run (budgets in
ps; the inside budget is 520 ps at 1.0 GHz and 429 ps at 909 ps, the
outside 450 ps, and 400 ps for ``rst_n``):

========================= ============== ============== ============== ============== ==============
own check (flat at SS)    1.0            1.1            1.2            1.3            1.4
========================= ============== ============== ============== ============== ==============
flat setup                +47.6 ps       +47.5 ps       +54.4 ps       +30.5 ps       +30.5 ps
flat hold, SS / FF        +23.3 / +10.7  +26.4 / +10.7  +29.3 / +11.3  +26.6 / +11.9  +27.4 / +11.7
skew, SS / FF             80.4 / 53.0    79.0 / 52.4    65.4 / 48.8    50.9 / 46.0    53.3 / 41.2
insertion delay           444.3 ps       444.3 ps       444.6 ps       416.4 ps       417.0 ps
tap spread, SS / FF       6.7 / 5.0      6.7 / 5.0      7.7 / 5.8      7.5 / 5.7      14.7 / 7.2
outside, in / out         367 / 418      367 / 418      368 / 396      316 / 426      293 / 335
inside, worst             214            213            241            235            228
top SLVT, hold cells      6.6%, 3.7%     6.6%, 3.7%     7.6%, 4.5%     7.2%, 4.8%     12.3%, 3.9%
scan, four-state, pins    pass           pass           pass           pass           pass
========================= ============== ============== ============== ============== ==============

The last row covers scan shift through all nine chains, the four-state
reset check of both levels, the slice boundary and the floorplan check,
and for the grade and later the engine's pins against the release before;
releases 1.3 and 1.4 also pass the spare-cell checks. The flat check is the
one that caught the first layouts above, so it was seen failing on real
layouts of this change before it passed.


The slices' figures are those that the README quotes: setup at SS +54.2,
+49.4, +55.8 and +30.5 ps and hold at FF +8.3, +7.8, +13.2 and +15.0 ps
for ``pce_slice``, ``pce_slice_eco1``, ``pce_slice_1100`` and
``pce_slice_r13``. Sign-off's bench took 13.3 s in ``pce_top_r13`` and
17.6 s in ``pce_top_r14`` (the limit is 40 s), a wall-clock figure that
varies between runs.

``make signoff`` does not make the power tables, the bus delays or the
flat paths. They were made afterwards in the same clone from the run's
outputs (``make power-table``, ``power-table-r14``, ``bus-delays`` with
``BUS_LEVEL=build/grade`` and ``build/r13``, ``flat-paths-1100``,
``flat-paths-r13`` and ``flat-paths-r14``), all with exit 0. The three
power tables came out as committed, apart from the output path in
``power_1100.rst``'s command line. The bus delays read worst 135.7 ps and a
mean of 72.3 ps in the grade and 76.7 ps and 57.9 ps in release 1.3, as
the README has them. The flat paths' logs equal the first clean run's line
for line.

Not run in this clone: the release runs (``make release*``), the hand-off
views (``make views*``) and the integration tables made from them, the
checks' self-tests and the metal-only rehearsal. The views that the
hand-off document describes and the integration tables come from the first
clean run, on layouts whose DEFs equal this run's.
