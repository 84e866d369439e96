Release 1.4: the top laid out again
===================================

Release 1.4's top carries slice fencing and three mends of its reset
behaviour, all in RTL (``eco/release_1_4.patch`` on release 1.1's sources).
The top is laid out again with release 1.3's top flow and settings
(``make r14-top-final``, ``flow/r14.mk``, eight threads): spare cells, the
H-tree trimmed to the slices by measurement, and the far slices' buses on
their own M6 lanes, beside release 1.3's slice, byte for byte
(``build/r13/slice/final.def``, sha256 ``b72ff075dbbf``). The metal-only
attempts on release 1.3's routed top are in ``r14.rst``.

The reset mends and their tests
-------------------------------

Simulation at the engine's ports showed three faults of the top's resets
(design review F9 to F11). Each has a test in release 1.4's bench that
fails on the RTL before its mend and passes after it. The bench was run on
the RTL before the mends, on the mended RTL, and on the mended RTL with each
mend undone alone; each undone mend fails the runs below with the message
shown (messages as the bench prints them).

=============================== ================== ==========================================================
fault                           run that shows it  first failure with the mend undone
=============================== ================== ==========================================================
outputs active one cycle into   all twelve         first cycle after the main reset, in the cycle after clk
a reset, one cycle late after                      edge 3 since rst_n rose: host_dsc_ready 0 ...
                                                   host_pgd_ready 0000 ..., expected 1 0 1111 0 0
fence lost when a main reset    reset              fetch request for slot 0, which slice_control e has
follows a ring reset                               disabled
status 1 for a slice_control    min_reset          write of 00000006 to slice_control over 9, met by a main
write that took effect                             reset 220/3 clk cycles after its first flit, gives status 1
                                                   data 00000006, and enable reads 6
=============================== ================== ==========================================================

With all three mends every run passes, with the figures of release 1.3's
runs and 11,782 bytes per thousand cycles fenced. Sign-off's mutants item
then drew one survivor in the new ring-node code (``answered`` stuck at 1
in the data capture of ``u_slice2``'s node, which loads a stale read
result into a response that a main reset then refuses). The min_reset run
races an ID read of each node with a main reset and requires a response
with status 1 to carry its request's data, which catches it: 26 of 30 and
19 of 20.

The netlist
-----------

Synthesis with the grade's settings gives 20,654 cells, 7,522 of them
registers (release 1.3's top: 20,540). The new registers are the enables,
the write strobe and its delay, the two flops that carry the ring's reset
into the clk domain, and 32 flops that count the cycles in which both
domains are seen in reset. The valid and ready output registers now take
their reset from the second flop of their domain's synchronizer, which adds
a few loads to that flop and none to the distribution register.

Run 1: lockup latches where the placer left them
------------------------------------------------

The first run reached GDS with setup met and hold at FF missed by 49.8 ps,
after the route stage had added 6,728 hold cells (9.6% of cell area, under
the 10% bar but three times release 1.3's). The worst paths ran between
the top's own registers, from ``u_port2`` into ``g_staging[2]``'s skid
buffer, with the capturing clock 156 ps later than the launching one at
FF. On extracted wires a level-2 buffer of the top's tree at x = 606 um
drove one branch to a leaf at 432 um and another to 755 um, 320 um of wire
with a 381 ps slew at its far end.

The branch at 755 um fed four lockup latches on clk (``scan_lockup_0``, 2,
4 and 7) and one on ring_clk (``scan_lockup_8``). Each chain's top segment
ends in a lockup latch that drives ``u_slice2``'s scan input, and the
placer pulls the latch toward those pins on the slice's far edge, outside
the top region (x from 298 to 463 um). The tree builder reached them with
five more levels, and balanced the whole top tree to that branch:

.. code-block:: text

   H-tree trim: slice mean 253.6 ps in the slice; slices' registers 409.7 ps, top's 508.0 ps, top early by -98.4 ps
   H-tree trim: the top's registers are late by 98.4 ps with no pad; nothing trimmed

The trim can delay the top's branch but not speed it, so the top's
registers stayed 98 ps after the slices'. Release 1.3's top had one latch
outside the region, at 532 um, and a tree 26.7 ps early, which one pad
mended.

Run 2: lockup latches held in the top region
--------------------------------------------

The placement stage already moves scan-chained registers that the placer
drew out of the top region back to its nearest edge. With
``PCE_REGION_LOCKUPS`` set (release 1.4's top only, so that release 1.3's
layouts stay byte for byte as they are), the lockup latches go back with
them: all five moved from about 756 um to 411 and 452 um. A scan hop to
``u_slice2`` is then longer, which shift mode at 100 MHz absorbs.

================================ ============== ================= =================
figure                           release 1.3    release 1.4 run 1 release 1.4 run 2
================================ ============== ================= =================
top tree latency (builder)       214 - 239 ps   336 - 350 ps      196 - 220 ps
clk registers' spread at CTS     83.0 ps        202.8 ps          94.0 ps
top's mean against slices'       -26.7 ps       +98.4 ps          -45.1 ps
after the trim                   -0.2 ps        +98.4 ps          -0.2 ps
setup at SS (flow, final)        +26.0 ps       -0.0 ps           +33.4 ps
hold at SS / FF (flow, final)    +20.1 / +11.8  +28.4 / -49.8     +27.8 / +11.8
hold cells                       2,409 (3.73%)  6,728 (9.59%)     2,594 (3.91%)
cells                            33,753         37,622            33,533
SLVT share                       8.72%          7.66%             12.26%
================================ ============== ================= =================

The trim padded the top's branch with two buffers and chose the tap's
flavour, and the routed trim moved the top 15.8 ps earlier by flavour
swaps. The flow's figures are on extracted wires at each corner, from
``reports/final_figures.txt``; sign-off's are in ``release_1_4.rst``.
