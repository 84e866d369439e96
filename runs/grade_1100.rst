The 1.1 GHz grade
=================

Release 1.2 lays release 1.1's function out anew at a 909 ps main clock. Both
levels are synthesized from the patched sources under ``build/eco/src`` with
the grade's constraints (``constraints/pce_*_1100.*.sdc``, which set the
period and source release 1.0's), placed on release 1.0's outlines and
floorplan, and taken through the same stages as release 1.0
(``flow/grade.mk``, eight threads). The slice's core is held at release 1.0's
136.89 x 114.21 um.

The period in the constraints
-----------------------------

Only the grade's SDC files set the period; everything that follows it is
written from it. The scan enable's multicycle, which the layout constraints
alone carry, reads eleven periods at 909 ps. A scan enable path of the placed
slice in the layout constraints, from a session that reads
``constraints/pce_slice_1100.flow.sdc`` (``report_checks -from scan_en``)::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_parser.end_q[4]$_SDFFE_PN0P_
     0.0    0.0   clock clk (rise edge)
  9999.0 9999.0   clock clk (rise edge)
         8824.3   slack (MET)

Sign-off holds ``scan_en`` by case analysis in both modes, so its checks never
see this multicycle; the grade's shift mode reads ``clk`` and ``ring_clk`` at
10 ns as before.

Trial at the grade's clock
--------------------------

Before anything was changed for the grade, each level was placed at 909 ps
twice: once from release 1.1's netlist as synthesized for 1000 ps, and once
synthesized again at 909 ps. Timing is the placement stage's report at SS in
``func``, with scan flops, clock gates, 5% OCV and 30 ps of uncertainty in,
and ideal clocks, so it reads about 100 ps better than the routed layout
(release 1.0's slice placed at +82.7 ps and routed at +41.7 ps).

=============================== ========== ======= ====== ===== ===========
placed at 909 ps                WNS ps     cells   util   SLVT  synthesis
=============================== ========== ======= ====== ===== ===========
slice, synthesized at 1000 ps   +53.6      23,771  51.6%  5.2%  -56.3 ps
slice, synthesized at 909 ps    +72.1      24,459  52.1%  0.6%  -52.3 ps
top, synthesized at 1000 ps     +20.0      24,964  81.3%  3.4%
top, synthesized at 909 ps      +55.4      24,807  81.3%  2.5%
=============================== ========== ======= ====== ===== ===========

The synthesis column is the synthesizer's own worst slack by ideal clocks and
fan-out wires, before any repair; at 909 ps it reported the clock met by its
layout estimate with 3 ps to spare. The top rows use the grade's slice views
and, from the second, release 1.0's pins (see below).

``make grade-paths`` groups the 400 worst setup endpoints of a level by the
units they start and end in. The slice, by class:

======================================================= ======== ======== ========
from, to (slice)                                        1000 ps  909 ps   paths
======================================================= ======== ======== ========
position (``u_arbiter``) to history SRAM address        +53.6    +80.3    70 / 71
finder control to rotate and compare (``distance7``)    +145.7   +72.1    2 / 7
finder control to hash banks                            +75.6    +107.7   39 / 68
page control to formatter                               +73.6    +114.5   1 / 1
packer to packer (``advance_q``)                        +91.8    +84.3    10 / 4
parser to formatter                                     +93.4    +158.8   49 / 2
======================================================= ======== ======== ========

The history read (position to SRAM address, then SRAM, rotator and compare)
and the one-cycle position advance decision are the risks that the plan
names; both stay where release 1.0 put them, and match latency is unchanged.
At the top the worst classes are the link arbiter's data register
(+55.4 ps, 243 of the 400), the top registers' counters (+56.0 ps) and the
staging buffers into the link arbiter (+83.8 ps). With release 1.1's 1000 ps
netlist the worst top path ran from a slice's port register into the lockup
latch that ends the top's scan segment (+20.0 ps, half a cycle), and the link
arbiter was at +78.6 ps.

Closure
-------

The plan's first lever, synthesis at the grade's clock, was enough for the
slice, and nearly for the top: it gained 18.5 ps at the slice's placement and
35.4 ps at the top's, and took the slice's SLVT share from 5.2% to 0.6%. SLVT
and sizing come from the flow's own setup repair, which frees SLVT from the
placement's setup repair on, as in release 1.0. The slice was routed once and
not changed after (sign-off setup +55.8 ps, hold +13.2 ps). The RTL is
unchanged, and no useful skew or floorplan change inside the outline was
needed.

The top took six runs, each judged by sign-off's slack and electrical checks
and, from the fourth, by flat timing across both levels. All are at eight
threads on the same slice; setup is at SS in ``func``.

====== ============================================ ======== ======== ============= ========= ====== =====
run    change                                       flow     sign-off flat setup /  flat skew SLVT   hold
                                                    setup ps setup ps hold SS / FF  SS / FF          area
====== ============================================ ======== ======== ============= ========= ====== =====
r1     first layout, pins by the pin placer         +26.4    +35.3    not run       not run   10.6%  2.6%
r2     release 1.0's pins                           +7.9     +3.6     not run       not run   13.6%  1.9%
r3     a buffer again at ports left on logic        +7.0     +4.8     not run       not run   13.7%  1.9%
r4     25 ps of setup slack kept through repair     +24.6    +34.8    -65.5 / -20.3 153.6 /   7.0%   1.8%
                                                                      / -18.2       90.9
r5     top tree estimate 240 ps (three pads)        +48.4    +51.6    +54.4 / +10.4 93.1 /    8.7%   5.2%
                                                                      / -5.1        60.3
r6     top tree estimate 270 ps (two pads)          +26.0    +25.2    +54.4 / +21.1 74.9 /    8.6%   5.4%
                                                                      / +11.0       49.1
====== ============================================ ======== ======== ============= ========= ====== =====

r1 to r2. The pin placer slid 531 of the engine's 547 pins along their edges
(8.8 um typically, up to 57.6 um), since it places pins by the grade's own
netlist, and the grade must keep release 1.0's. The top's floorplan now takes
every pin from ``flow/pce_top_pins.tcl``, generated from release 1.0's routed
top by ``scripts/def_pin_tcl.py``; the pin-order check finds no difference.
With the pins fixed the host inputs' wires grew, and setup fell to +3.6 ps.

r2 to r3. The whole sign-off of r2 passed every check but one:
``port_buffers`` found ``ring_in_valid`` on logic. The placement's buffer at
that port was taken out by the clock tree stage's setup repair, after the
port buffers had gone in. That stage now gives any port left on logic a
buffer of its own (``port_buffer_0`` here); release 1.0 has no such port and
rebuilds byte for byte.

r3 to r4. The worst path ran from ``host_pgd_data[74]`` to a fill router
entry register: 479 ps inside at 909 ps, of which two hold buffers took
110 ps, because setup repair stopped at zero slack and hold repair then used
what was left. ::

  0.3819 ^ g_table[1].u_table.write_index[1]$_DFFE_PP_/CLK (mean arrival)
  0.4000    0.7819   input external delay
  0.0600    0.8840 ^ hold8333/Y (BUFx4_ASAP7_75t_R)
  0.0442    0.9282 ^ rebuffer3586/Y (BUFx2_ASAP7_75t_R)
  0.0516    0.9798 ^ hold13616/Y (BUFx4_ASAP7_75t_R)
  ...
            0.0048   slack (MET)

The grade's top now keeps 25 ps of setup slack through every repair, hold
repair included (``GRADE_TOP_SETUP_MARGIN``). That also halved its SLVT
share.

r4 to r6. Flat timing then failed: the top's registers clocked 120 ps ahead
of the slices' at SS, so the host inputs lost setup and the host outputs hold
against the mean arrival over both levels, and u_slice0's frame outputs took
475.2 ps outside against 450. The H-tree pads the top's own
tree up to the slices' insertion delay by an estimate of that tree, 390 ps in
release 1.0; the grade's measured 237 ps (mean register arrival 382 ps less
145 ps at the top's tap). At 240 ps (r5) three pads went on the top's tap
and the top came out 111 ps late instead, which failed hold at the fast
corner (-5.1 ps). At 270 ps (r6, ``GRADE_TOP_TREE_PS``) two pads went on and
every flat figure passed.

Final run
---------

The figures below are from ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of commit e18d3b2 with an empty build folder (1 hour 53 minutes, eight
threads). It rebuilt releases 1.0 and 1.1 as before, byte for byte in their
DEFs and netlists against the clean run of commit 7e10956, laid the grade
out (its DEFs equal r6's), signed off all six configurations, and passed
every own check of the three releases.

================================== ======================= =======================
figure                             release 1.1, 1.0 GHz    grade, 1.1 GHz
================================== ======================= =======================
sign-off verdicts                  PASS, PASS (29, 30)     PASS, PASS (28, 29)
setup at SS, slice / top           +49.4 / +43.0 ps        +55.8 / +25.2 ps
hold, slice / top                  +7.8 / +5.7 ps          +13.2 / +11.0 ps
flat setup, SS                     +42.1 ps                +54.4 ps
flat hold, SS / FF                 +27.4 / +5.8 ps         +21.1 / +11.0 ps
flat skew, SS / FF                 53.7 / 65.3 ps          74.9 / 49.1 ps
insertion delay at SS              513.3 ps                453.5 ps
tap spread, SS / FF                7.0 / 5.3 ps            7.3 / 5.6 ps
outside shares, worst in / out     316.8 / 353.3 ps        412.2 / 346.9 ps
inside shares, worst               225.3 ps (of 520)       235.2 ps (of 429)
cells at synthesis, slice / top    22,128 / 20,464         22,337 / 20,540
cell area, slice / top             4,180 / 5,526 um2       4,274 / 5,415 um2
slice utilization                  52.8%                   53.4%
SLVT, slice / top                  0.8% / 6.4%             1.9% / 8.6%
hold buffers, slice / top          2.8% / 6.2%             3.2% / 5.4%
static drop VDD, slice / top       0.42% / 1.57%           0.45% / 1.71%
engine throughput                  14,879 MB/s             16,384 MB/s
a lane                             3,720 MB/s              4,096 MB/s
power at TT, engine / slice        340.6 / 75.8 mW         373.9 / 83.3 mW
mutants, top (all, control)        26/30, 20/20            26/30, 19/20
================================== ======================= =======================

The grade's MB/s are the bench's figures divided by 0.909 (the bench gives
14,893 and, stored only, 12,344 bytes per thousand cycles). Its worst setup
paths at SS::

  pce_slice_1100  +55.8 ps  u_packer.row_bytes_q[8] -> u_registers.token_bytes_q[30]
                  +56.4 ps  u_parser.dist_q[0] -> u_parser.end_q[4]
                  +57.4 ps  u_finder.u_control.stage_base[80] -> u_finder.u_rotate_compare.distance7[47]
  pce_top_1100    +25.2 ps  host_pgd_slot[0] -> u_fill_router.last_error
                  +28.8 ps  host_pgd_data[71] -> u_fill_router.g_slot[1].g_entry[0].beat[71]

The top's host inputs stay its closest paths: release 1.0's pins are where
its own placement wanted them, and at 909 ps the inputs keep 479 ps inside.

What did not change or was not run. No RTL change was needed, so none was
made; the history read and the one-cycle advance decision stay where release
1.0 put them. Useful skew and a floorplan change inside the outline were not
tried, since the first lever closed the slice and the top closed with the
flow fixes above. The locked bench misses one control mutant at the top at
the grade's period that it catches at 1.0 GHz (``signoff/pending``,
``bench_survivors``). ``GRADE_TOP_TREE_PS`` is a measured estimate: a
change of the top's tree, its sinks or their placement needs it measured
again, as r4 to r6 show.
