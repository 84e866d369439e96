Release 1.3: spare cells, the measured top tree and the far-bus lanes
=====================================================================

Release 1.3 lays the 1.1 GHz grade out again from the grade's netlists
(``build/grade/*/synth.v``, copied into ``build/r13``) on release 1.0's
outlines, floorplan, H-tree and engine pins, with spare cells at both levels
(``flow/r13.mk``, eight threads). This record keeps the development runs
that decided something and the closure figures of the clean run. The runs
below are the development build's, each from the placement or clock tree
stage that its change touched; the figures are the flow's own final report
(``reports/final_figures.txt``, extracted wires, ideal OCV) unless a sign-off
item or the own checks are named.

Spare placement
---------------

``flow/spares.tcl`` runs after the power grid. Each cluster takes the free
row nearest a grid point, within half a pitch, where free means clear of
placed cells, macros with half a micron of halo and hard blockages.

====================== ================ ================ =====================================
level                  grid             clusters, cells  points left without a cluster
====================== ================ ================ =====================================
slice, pitch 22 um     6 x 5, 22.8 um   26, 286 (1.2%)   4, on the hash and history banks
slice, pitch 20 um     7 x 6, 19.6 um   34, 374 (1.5%)   8, over the SRAMs at the core's edges
top, pitch 26 x 24 um  6 x 5, 28.0 um   24, 264          6, on the staging SRAMs
top, pitch 24 um       7 x 5, 24.0 um   28, 308          7, on SRAMs and in the pin channels
top, soft blockages in 7 x 5, 24.0 um   35, 385 (1.1%)   0; flops in the next row in 7 places
====================== ================ ================ =====================================

The slice's 20 um pitch gives the share of about 1.5% and keeps every
register within 13.4 um of a cluster. On release 1.2's placed top the 26 um
pitch left two registers 20.3 um from a cluster, beside the staging SRAMs;
24 um brought the farthest to 18.9 um there. In release 1.3's own top the
placer put 17 staging skid registers in the soft-blocked SRAM pin channels,
25.3 um from a cluster. Spares now go in soft blockages too, and since a
channel's rows hold 5.8 um between their end caps and a cluster is 5.9 um
long, the flops go in the row next to the gates where one row has no room.

Closure runs of the top
-----------------------

The slice closed in its first run. Its spare ties were then kept from
repair (run 6).

=== ================================================ ============ =========== ============================================
run change                                           setup, hold  hold cells  what it showed
=== ================================================ ============ =========== ============================================
1   spares at 24 um                                  +1.1, -      6,103       26 chained registers drawn 300 um east by
                                                                  (8.9%)      the placer; the top's tree 9 levels deep
                                                                              and 332 to 364 ps long (release 1.2: 7
                                                                              levels, 220 to 242 ps); the top 97.6 ps
                                                                              later than the slices with no pad
2   registers put back into the top region           +21.0, +10.1 4.2%        the tree 7 levels; the top 8.7 ps early
                                                                              with no pad
3-4 trim by pad master and tap buffer master         +20.2, +10.0 -           5.3 ps late on placement estimates
5   far-bus lanes                                    +26.2, +11.0 4.8%        sign-off: the slice passes; the spare check
                                                                              fails, repair had split every tie net into
                                                                              874 single-pin ties
6   ties kept from repair, means of clk flops only,  +64.1, +1.7  4.2%        the routed trim: 10.3 ps late before,
    the routed trim by flavour                                                0.3 ps after; hold at SS -1.9 ps on the
                                                                              ring node, -1.0 ps in sign-off
7   route-stage hold margin 18 ps                    +61.9, +1.5  4.5%        hold at SS still -2.2 ps: the ring node's
                                                                              paths read 20 ps worse extracted than on
                                                                              global routes
8   ring_clk's hold uncertainty 28 ps in the route   +61.9, +11.6 4.4%        flat timing: u_slice0's fill inputs 450.6
    stage's repair                                                            ps outside against 450
9   port registers' buffer chains taken off          +64.9, +9.1  4.0%        596 port registers held; u_slice0's fill
                                                                              inputs 302.0 ps outside; 17 registers in
                                                                              the pin channels beyond 20 um of a cluster
10  moved registers step over SRAMs and channels     +68.5, -22.2 5.2%        a lane rewritten by the router stopped the
                                                                              route stage, and the lockup latch of chain
                                                                              5 missed hold at FF; 3 registers beyond
                                                                              20 um
11  spares in soft blockages, in two rows where one  +26.0, +11.8 3.7%        every own check and sign-off's timing items
    has no room; a rewritten lane left as routed                              pass
=== ================================================ ============ =========== ============================================

Hold is the fast corner's unless the text names SS. Run 1's cause was
placement, not the spares' clock load: the 26 registers were chained
neighbours, and the far end of their chain drew them toward the die's east
edge. The top region's registers are now put back after timing-driven
placement, beyond any SRAM or pin channel in their way
(``registers_into_region``, 51 registers in run 11).

Run 8's miss was in the port registers of the far slices' inputs. Placement's
repair had put buffer chains between 111 of them and the inverters behind
their outputs, so the step that holds each port register beside its edge
driver did not find them, and they stayed up to 90 um away. Release 1.2 held
593 such registers, run 9 held 596.

The top's tree, trimmed
-----------------------

Run 11, which the clean run of commit 9a5ef1a repeated byte for byte, trims
in two steps. The slice's own mean clock arrival at its clk flip-flops is
253.6 ps at SS on extracted wires (``build/r13/slice/views/clock_mean.txt``).

======================================= =============================== ==========
step                                    change                          top late
======================================= =============================== ==========
clock tree stage, placement estimates   none yet                        -1.8 ps
                                        no pad; tap buffer BUFx10 SL    -0.5 ps
routed top, extracted wires             as built                        13.7 ps
                                        the branch's flavours           -0.3 ps
flat timing, sign-off's SPEF            the final layout                6.7 ps
======================================= =============================== ==========

A negative figure is the top early. The routed step chose from the 243
flavour choices of the branch's head, middle, end and tap buffers and its
trim pad. In flat timing the top's clk flip-flops arrive at 401.8 ps on
average and the slices' at 395.1 ps; release 1.2's top, with its 270 ps
estimate, arrived 40.0 ps after the slices. The trim stands: flat hold is
+20.6 ps at SS and +11.9 ps at FF, and flat skew 52.5 ps at SS and 42.3 ps
at FF (release 1.2: +21.1 / +11.0 ps, 74.9 / 49.1 ps). The 6.7 ps left
between the routed step and flat timing is the difference between the
layout's extraction and sign-off's; it is under the trim's finest step of
about 10 ps a pad.

The far slices' buses
---------------------

Each of the 446 crossing nets has an M6 lane of its own. In run 11, 205
lanes were cut back to where the router joined them (45.8 um in all), and
none was rewritten by the router. ``make bus-delays`` measures each net's
driver and wire to the receiver at SS on extracted wires, on both releases'
final layouts:

================================== ============== ==============
figure                             release 1.2    release 1.3
================================== ============== ==============
worst delay, west / east           110.0 / 99.9   80.4 / 74.3 ps
mean delay, west / east            73.0 / 68.8    58.6 / 57.6 ps
95th percentile, west / east       96.8 / 95.6    74.1 / 70.1 ps
M6, west / east                    32.8 / 32.7    32.8 / 32.7 mm
M7, west / east                    4.0 / 3.5      2.1 / 1.6 mm
tap spread of the slices, SS / FF  7.3 / 5.6      8.1 / 6.1 ps
tap spread with the top's tap      7.3 / 5.6      16.0 / 8.2 ps
drop, slice (VDD, VSS)             0.45%, 0.35%   0.43%, 0.34%
drop, top (VDD, VSS)               1.71%, 1.38%   1.71%, 1.38%
================================== ============== ==============

No supply via is removed, so the top's drop is release 1.2's; the slice's
feed points, generated again from release 1.3's top
(``make r13-slice-power-sources``), are the same 3,528 a supply. The
budgets of every slice position in flat timing at SS, outside the slice
against 450 ps (rst_n: 400 ps) and inside against 429 ps (rst_n: 479 ps):

========== ====================== ==== ======================= =======================
slice      ports                  dir  release 1.2 out / in    release 1.3 out / in
========== ====================== ==== ======================= =======================
u_slice0   fill_valid, fill_data, in   412.2 / 223.8           284.1 / 217.4
           frm_ready
u_slice0   fill_ready, frm_*      out  346.9 / 183.6           246.2 / 192.9
u_slice0   rst_n                  in   298.1 / 35.5            319.9 / 61.0
u_slice1   fill_valid, fill_data, in   295.0 / 234.3           214.1 / 222.1
           frm_ready
u_slice1   fill_ready, frm_*      out  290.0 / 191.1           234.2 / 190.9
u_slice1   rst_n                  in   309.0 / 41.1            223.7 / 57.1
u_slice2   fill_valid, fill_data, in   220.2 / 235.2           256.0 / 221.5
           frm_ready
u_slice2   fill_ready, frm_*      out  220.4 / 178.9           217.7 / 197.1
u_slice2   rst_n                  in   310.6 / 44.7            183.8 / 57.4
u_slice3   fill_valid, fill_data, in   332.3 / 225.9           287.5 / 218.7
           frm_ready
u_slice3   fill_ready, frm_*      out  237.8 / 186.1           230.1 / 193.5
u_slice3   rst_n                  in   309.4 / 35.4            269.3 / 55.0
========== ====================== ==== ======================= =======================

The ring ports' budgets (3,000 ps outside, 1,970 ps inside at 909 ps) hold
with more than 2,400 ps outside to spare at every position in both releases.
The far slices gain most: their buses are faster, and their port registers
are held beside their edge drivers again (run 9).
