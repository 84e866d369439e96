Clock trees, routing and sign-off of both levels
================================================

Both levels were carried from placement to GDS with the flow's own stages
(``flow/cts.tcl``, ``route.tcl``, ``finish.tcl``, ``stream.py``) and then run
through ``signoff``. The RTL was frozen at commit 24340e3; later RTL changes
need a reason from a report, a review or a failing test.

============================== ======== ======== ================= ======== ===== ========= ======== =======
run                            stage    WNS ps   hold slow/fast ps overflow DRC   cells     area um2 util
============================== ======== ======== ================= ======== ===== ========= ======== =======
slice, first tree (trial)      cts      +19.1    +10.0             -        -     -         4,464    -
slice, first route             route    -        -                 0        402   -         -        -
slice final 1                  final    +22.8    +25.5 / +8.9      0        0     30,681    4,629    55.1
slice final 2 (port buffers)   final    +33.7    +30.6 / +12.2     0        0     32,111    4,728    55.7
slice final 3 (sized for 53%)  final    +41.8    +36.9 / +12.6     0        0     32,093    4,737    53.4
top final 1                    final    +101.4   +19.4 / +10.8     0        0     32,930    4,937    82.0
top final 2 (slice final 3)    final    +99.3    +23.3 / +10.4     0        0     31,480    4,807    81.9
top final 3 (denser mesh)      final    +84.8    +8.7 / +4.5       0        4     32,180    -        -
slice final 4 (SRAM pin vias)  final    +37.3    +31.8 / +10.7     0        0     32,227    4,745    53.5
top final 4 (8-row stacks)     final    +96.4    +27.7 / +10.2     0        0     32,121    4,859    82.0
top final 5 (side stacks,      final    +51.8    +26.4 / +11.0     0        0     31,432    4,851    82.0
input hold +15 ps)
top trial (input max delay)    final    +90.4    +9.0 / +4.3       0        0     34,525    5,099    82.2
============================== ======== ======== ================= ======== ===== ========= ======== =======

DRC here is the router's count. Sign-off verdicts:

=================================== ================ ===========================================================
run                                 verdict          failing items
=================================== ================ ===========================================================
slice whole, slice final 1          FAIL             crossings (no entries yet), record
slice whole, slice final 3          **PASS**         none (commit a8e5c1c; setup +45.7 ps, hold +10.3 ps,
                                                     skew 38.5 ps, drop 0.53%)
top whole, top final 1              FAIL             gatesim, equiv, rtl, crossings, ir (2.93%), drc, lvs,
                                                     levels, record
top timing, layout, decks, final 2  FAIL             ir (2.69%), drc (V6.S.1-2-3, M6.W.2, M6.W.3, M4.S.2)
top power, ir, drc, routing, fin. 3 FAIL             drc: M6.W.2 (2,277) at the stacks' M6 pads, M4.S.2 (28)
                                                     at the slices' east history banks; top drop 0.41%
slice power, ir, with final 3 feeds PASS (partial)   none: slice drop 0.41% (VDD), 0.39% (VSS)
slice whole, slice final 4          **PASS**         none (setup +48.4 ps, hold +11.1 ps, drop 0.54%)
top whole, top final 4              FAIL             ir (VSS 2.22%), gatesim (an assertion before reset);
                                                     drc, levels and record failed only on their stale
                                                     pending rows; DRC clean on 203 windows
top power, ir / gatesim / slack,    PASS (partial)   none: drop 0.88% (VDD), 1.72% (VSS); setup +54.6 ps,
drc, top final 5                                     hold +10.5 ps; DRC clean on 203 windows
clean checkout, make signoff        **PASS** both    none; see below
=================================== ================ ===========================================================

Causes and fixes
----------------

First route of the slice. 402 router violations at the M4 pins of the
mirrored hash register files did not converge: vias reached into the strip
that the register file leaves open beside its supply pins. The floorplan now
sets each register file so that its pin column falls between the M3 and M5
tracks, and the count went to 0.

Finish-stage timing. Timing there first ran without wire parasitics, which
showed false hold misses of -9 to -12 ps; extraction for timing fixed it, and
the slice's views are written the same way.

Hold margin. A margin of 25 ps took hold cells to 9% of the area, so the flow
uses 10 ps after the tree and 20 ps (slice) or 12 ps (top) after routing.

SRAM clocks. Hung on the nearest leaf, a register file's clock came 761 ps
late. Each SRAM now gets its own buffer from the leaf's parent net (318 ps).

Port buffers. Sign-off's electrical check found 67 slice ports that met logic
without a buffer; the tree stage now buffers the ports.

Utilization. The first routed slice, sized for 53% at placement, ended at
55.7% because the tree, hold repair and port buffers add 7 to 9% to the cell
area. The floorplan now sizes the core for 9% growth, and the final slice is
at 53.4%.

Top tree. The first H-tree build read the slice's insertion delay as 0 and
left ``ring_clk`` without a tree, and hold cells rose to 16%. Built in one
call, the trees behind the top's clock gates came about 140 ps later than its
plain registers. The tree is now built in two calls, the gated nets first and
then the tap net over them; ``ring_clk`` is on the list. The slice taps
arrive at 163 to 175 ps at SS and the slice's own insertion is 285.6 ps, so
the slice's registers sit at about 449 to 461 ps and the top's at 419 to
454 ps: about 42 ps over both levels.

GDS merge. The top's first GDS placed the mirrored ``u_slice2`` and
``u_slice3`` wrongly, because the layout reader passes over a LEF that it
cannot find; LEF paths are now absolute and a missing one stops the merge.
LVS then passed.

Second pass: DRC, drop, gate-level simulation and equivalence at the top
-------------------------------------------------------------------------

M6 width. Across a whole 2 um M8 strap, pdngen's stack from M5 to M8 drew
M6 pads 1.97 um tall, over the 0.64 um that M6 allows (M6.W.2, 2,277
markers). Eight rows of cuts give pads of 0.614 um (``add_pdn_connect
-max_rows 8``), and the whole top run on that grid (top final 4) had no DRC
marker on its 203 windows. But its VSS drop rose to 2.22% against 2%: the
analysis hands each of a slice's M5 pins its share of the slice's current
(about 1.7 mA) at the pin's middle, 4 um along the 0.12 um strap from the
nearest stacks, and a third of the cuts left too little. The grid stage now
adds two more stacks of eight rows 0.688 um above and below each full
crossing (``add_side_stacks`` in ``flow/top_pdn.tcl``), which gives back the
24 rows on three pads 74 nm apart. At 0.68 um the pads stood 66 nm apart and
the router flagged all 20,814 against M6's 72 nm wide-metal spacing. On top
final 5 the drop is 0.88% (VDD) and 1.72% (VSS), and DRC is clean on the
same 203 windows. The earlier 0.41% came from runs in which the slices'
pins had no node in the analysis: the slices read exactly 0 V and 0.7 V.

M4 spacing in the slices. The SRAMs' layouts are empty, so a supply via that
the grid drops on an SRAM's M4 supply pin, 85 nm inside the pin edge, stood
alone in the GDS 38 nm from the end of a signal pin's wire (M4.S.2, 28
markers at the east history banks). The grid stage now removes such vias
(18 in the slice); each supply pin keeps its other vias. The slice's
synthesised netlist and its later stages were rebuilt on that grid and pass
whole (slice final 4).

Equivalence at the top. The top's own scan segment, stitched between
``u_slice1`` and ``u_slice2``, left ``u_slice2/scan_in`` different from the
synthesised netlist. The comparison now holds ``u_slice*/scan_in`` at 0 beside
``scan_en``: with scan_en low a slice reads nothing from its scan_in, which
the slice's own equiv and rtl checks prove. equiv, rtl and crossings pass at
the top.

Gate-level simulation at the top. From two of three random starts the
slice's skid-overflow assertion fired at the first clk edge, before the top's
reset synchronizer had reached the slices. The slice's three assertions now
wait until rst_n has been low at four edges in a row (``rtl/pce_check_enable.sv``);
the synthesised netlists are byte-identical.

Flat timing. It now runs on sign-off's netlists and SPEF of both levels
(``make flat-timing``). On top final 4 it read -1.4 ps of hold at FF from
``host_pgd_data[42]`` and ``link_ready``: the engine's port delays count from
the mean clock arrival over both levels' registers, about 15 ps before the
top's own mean, where the top alone read +14.1 ps. The layout constraints
give the clk inputs 15 ps of extra hold, and flat hold is +9.8 ps on top
final 5. The budget table had a pattern fault: ``frm_*`` in the output row
also took the input ``frm_ready`` and read 648 ps inside; pins now count in
the row of their direction.

Port budgets. The outside share of ``u_slice0``'s and ``u_slice3``'s fill
and frame ports reads 594 to 619 ps into the slice and 580 to 617 ps out of
it, against 450 ps; ``u_slice1`` and ``u_slice2`` are within. The top reaches
the far slices across the neighbouring slice (143 um with no room for
repeaters); the layout buffers those nets with chains of six to eight small
buffers in the top region and the channel, and on the frame side
``frm_valid`` passes through the staging's ready logic before its register,
which the budget's derivation did not count. A trial in the layout
constraints held the top's share of the input paths to 420 ps: setup repair
then cost 3,000 cells and hold buffering rose to 10.3% of cell area (top
trial), so it was dropped. The paths meet timing flat with +43.8 ps.

H-tree taps. The taps now spread over 19.9 ps at SS (16.3 at FF), against
8.2 ps on the first final top and the 20 ps limit. The branch wires have the
same length (163.6 to 165.5 um from middle to end buffer), but the inner
branches run that length over the top region, whose M6 and M7 carry the
top's own routing, and arrive at their end buffers with 85 to 90 ps of slew
against 58 ps on the outer branches, which cross a slice.

First clean-checkout run
------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit abfe063,
with an empty build folder, took 43 minutes: synthesis to GDS at both levels,
the slice's views, its feed points, ``signoff`` whole on the slice and then on
the top, and the project's checks. Its final DEFs are byte-identical to those
of the working build.

=============================== ==================================================
item                            result
=============================== ==================================================
``pce_slice``                   SIGNOFF PASS, 27 checks; setup +48.4 ps, hold
                                +11.1 ps, skew 34.4 ps, drop 0.52% (VDD) and
                                0.31% (VSS), utilization 53.5%
``pce_top``                     SIGNOFF PASS, 29 checks with levels; setup
                                +54.6 ps, hold +10.5 ps, skew of its own
                                registers 37.2 ps, drop 0.88% (VDD) and 1.72%
                                (VSS), 125,213 cells over both levels
tap arrivals                    19.9 ps at SS, 16.3 ps at FF (limit 20)
flat timing, func and shift     setup +43.8 ps (SS), hold +9.8 ps (FF), skew
                                71.1 ps (SS) and 49.6 ps (FF), insertion
                                469.7 ps; per-slice budgets missed at
                                ``u_slice0`` and ``u_slice3`` (above): FAIL
targets check                   utilization, channels, SLVT, hold buffers pass;
                                clock-path slew has no limit in any SDC
scan shift                      9 chains flushed and loaded, 0 bits wrong
four-state reset check          PASS
=============================== ==================================================

Third pass: the top fed at bump sites, and the testbench
--------------------------------------------------------

Drop at bump sites. The chip's bump map is not given, so the integration
notes assume one (16 um pads, VDD and VSS alternating along three rows, each
rail every 50 um), and ``scripts/top_power_sources.py`` puts feed points on
the M9 straps under each pad (``make top-bump-ir``). On the signed layout of
the first clean run the top then read 1.32% (VDD) and 2.23% (VSS) against
2%. Every node over 0.6% was a slice pin: the analysis puts each of a slice's
M5 pins' share of its current (about 1.7 mA) at the pin's middle, which lay
2.25 um along the 0.12 um strap from the nearest VSS stack. M8 at a 6 um
pitch (the least spacing of wide M8 is 1 um), with the gap between a VDD and
a VSS strap on the slices' middle row, left the rows along the top edge over
the slices with no VDD strap (2.75%). With the offset moved by 1.9 um, so
that a VSS strap's edge lies on the middle row and the edge rows get both
rails, the whole clean run of commit 84ffd94 passed sign-off at both levels
fed at the bumps (1.53% VDD, 1.22% VSS). But its stacks' M6 pads then cover
two thirds of the height, and the H-tree's wires on M6 and M7 over the top
region lost their tracks: the taps spread over 42.6 ps at SS and 34.8 ps at
FF against 20, flat skew rose to 85.8 ps and flat hold fell to -0.1 ps at FF.
The 8 um mesh is back, sign-off feeds the top over its whole M9 straps, and
the bump-site figure stays a listed miss.

=================================== ============ ============ ===================================
M8 mesh, fed at bump sites          VDD          VSS          result
=================================== ============ ============ ===================================
8 um pitch (kept)                   1.32%        2.23%        slice pins' middle row over 2%
6 um pitch, gap on the middle row   2.75%        0.25%        top edge rows over u_slice2
6 um pitch, VSS edge on the row     1.53%        1.22%        taps 42.6 ps, flat hold -0.1 ps
=================================== ============ ============ ===================================

Mutant survivors. The first clean run left five survivors at the slice and
four at the top. The edges run now also sends pages that the testbench builds
from a plan of zero, random and copy parts, tuned with the reference model:
tail pages that reach the stored limit only with their last tokens while the
slice's next page is full, fill pages that bring the output FIFO to within a
few bytes behind a stored frame, and pages of hash collisions. The first
frame of such a page is checked by decoding and becomes the expected frame
for the other slices. Three more mutants are caught. The other six change
nothing at the engine's pins: the fill skid buffer (the top sends a page only
to a slice with a free buffer), ``page_room[14]`` (no lane end reaches 13
bytes past the group base), ``read_done`` stuck high (the SRAM model holds its
last read word), the packer's row hand-off one byte later (timing only), and
a page-table buffer select that the top's dispatch rules keep harmless.
Pages built this way are checked for self-consistency and decoding, not
against the model's exact tokens.

Final clean-checkout run
------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 726ea65
(the 8 um mesh again, and the testbench with pages made by the bench) gave
SIGNOFF PASS at both levels with every layout figure of the first clean run
above: its flow and constraints are those of abfe063, and the layouts come
out the same. The function checks took the new testbench (mutants: slice
27/30 and 20/20, top 28/30 and 19/20). Its own checks fail on the far slices'
port budgets and on the top's drop at the assumed bump sites, both listed.

Fourth pass: the 6 um mesh back, fed at the bump sites
-------------------------------------------------------

The H-tree's hops are now drawn on reserved M6 lanes before any signal is
routed (commit 5848da6), so the mesh's stacks no longer take the tree's
tracks, and the 6 um M8 mesh could come back. It was then merged with the new
RTL of main (port registers at every slice pin, a slice of 21,836 cells at
synthesis). The new slice is 116.37 um tall, so its pins' middle row, where
the drop analysis feeds each of a slice's M5 pins, moved from 63.75 um to
62.51 um and the mesh's hand-set offset no longer fitted. The grid stage now
takes the offset from the slices (``tracks::mesh_offset``): a VSS strap's top
edge lies on the middle row and a VDD strap 1 um above it, so the nearest
stacks are 0.31 um (VSS) and 1.31 um (VDD) from the feed nodes. The H-tree's
band is centred on the first gap of the mesh above the slices' clk pins,
other than the gap on the middle row, and clears only the side stacks beside
that gap.

With side stacks at every crossing, as on the 8 um mesh, the top routed with
56 violations, nearly all M6 shorts between signal nets in a few columns of
the top region (x 370 to 420 um), and missed setup by 3.3 ps. Three stacks
of 0.614 um pads cover 1.84 um of every 2 um strap, and at a 6 um pitch two
thirds of the height lies under a strap, so most M6 tracks of the top region
were cut every 4.32 um. The top region's straps carry only its own cells'
current, so side stacks are now added only over the slices (19,152 instead of
26,832). The router then finished clean and setup came back to +6.2 ps.

Sign-off's drop run of the top is now fed at the bump sites of the assumed
map: ``signoff/pce_top.toml`` includes the feed points that ``make
top-power-sources`` writes, 720 points a rail under 45 pads each. The own
bump-site check and its configuration are gone. In the IR map the worst node
of each rail is a slice's feed node on the middle row (VDD 0.6891 V at
``u_slice1``, VSS 8.8 mV at ``u_slice2``). All four slices read within
0.8 mV of each other. The next nodes are top cells in the channel between
``u_slice2`` and ``u_slice3`` (VDD, 0.61%) and along the east edge (VSS,
0.75%). VDD is the worse rail because its nearest stack is a micron further
from the node::

   ir/VDD.log:Worstcase IR drop: 1.09e-02 V
   ir/VDD.log:Percentage drop  : 1.56 %
   ir/VSS.log:Worstcase IR drop: 8.81e-03 V
   ir/VSS.log:Percentage drop  : 1.26 %

Note that the power check took no power for the slices from their own partial
run (power and ir only): they read 0 mW, the top 37.7 mW, and the top's drop
0.35% and 0.27%, with no node at the slices. The figures above were taken with
the slice's own figure on the same layout (75.2 mW, its power check) given as
``macro_mw`` in a local configuration, which brings the top to 338.6 mW. Taken
the same way, the 8 um mesh of commit 5848da6 on the merged RTL reads 1.31%
(VDD) and 2.45% (VSS), so the 6 um mesh brings VSS under 2% for 0.25% more on
VDD. The committed configuration keeps the default, the slice's own run, which
``make signoff`` makes first. The slice's feed points were written again from
the new grid (3,528 a rail, common to all four copies), and its own drop is
0.46% (VDD) and 0.25% (VSS).

A trial that centred the middle row in the gap between the rails (0.81 um to
a stack of either rail) and laid M9 at 6 um as well missed setup by 78.5 ps
in the flow, on the reset path from ``u_main_reset_sync`` to ``u_slice3``,
whose launch register was clocked at 625 ps, and left 4 router violations.
It was not kept, and its drop was not measured.

==================================== ============ ============= ============= ========== ============== ======
layout                               taps SS / FF top at bumps  slice drop    setup ps   hold ps        router
                                     ps           VDD / VSS     VDD / VSS                slow / fast    DRC
==================================== ============ ============= ============= ========== ============== ======
8 um mesh, final clean run (old RTL) 19.9 / 16.3  1.32 / 2.23%  0.52 / 0.31%  +54.6 (s)  +10.5 (s)      0
6 um trial 84ffd94 (old RTL)         42.6 / 34.8  1.53 / 1.22%  -             +79.3 (s)  +8.8 (s)       0
H-tree lanes 5848da6, 8 um (old RTL) 0.8 / 0.6    -             -             +75.1      +30.4 / +8.2   0
8 um, 5848da6 on the merged RTL      2.5 / 1.2    1.31 / 2.45%  -             +4.9       +25.1 / +10.4  20
6 um, side stacks everywhere         -            -             -             -3.3       +22.4 / +8.1   56
6 um, side stacks over the slices    2.0 / 1.0    1.56 / 1.26%  0.46 / 0.25%  +6.2       +15.7 / +10.2  0
trial: gap on middle row, M9 at 6 um -            -             -             -78.5      +0.9 / +6.2    4
==================================== ============ ============= ============= ========== ============== ======

Setup and hold are the flow's own figures after routing, except those marked
(s), which are sign-off's. The taps are ``scripts/tap_arrival.tcl`` on the
final database with extraction, over all five taps: at SS the slices' clk
pins arrive at 155.0 to 157.0 ps and the top's tap at 155.6 ps.

Hold buffers now take 14.5% of the top's cell area (10,438 cells) against the
10% target, where the layouts of the old RTL had 2.7%. The 8 um mesh of
commit 5848da6 on the merged RTL took 15.4% (11,132 cells), so the share
comes with the RTL's port registers, which put a register on both sides of
every slice pin, and not with the mesh. That run also left 20 router
violations, 16 of them M6 shorts at x 370 to 390 um near the top edge, by
the descriptor SRAM, the column that was worst on the 6 um mesh with side
stacks everywhere. Sign-off was run only for power and drop on these
layouts.

Still open
----------

The far slices' port budgets (a row of ``signoff/pending``), and the top's
hold buffers above.
