Release 1.4: slice fencing as a metal-only ECO on release 1.3's top
===================================================================

Release 1.4's top is now laid out again with the reset mends
(``r14_layout.rst``). This record keeps the earlier metal-only form, whose
rules and scripts run at commit daed6aa.

Release 1.4 adds ``slice_control`` (top address 0x06) to release 1.3's
engine in metal alone. The slice is release 1.3's, byte for byte, and the
top starts from release 1.3's routed top (``build/r13/top/final.def``,
sha256 ``b6a73272be99``), whose cells, fill and base layers stay as they
are. ``make r14-top-final`` (``eco/r14.mk``, eight threads) applies release
1.4's patch after release 1.1's, synthesizes the top with the grade's
settings, times release 1.3's top for per-net slack, maps the difference
onto the top's spare cells (``scripts/eco_spares.py``), routes the touched
nets with every other wire held (``flow/eco_metal.tcl``) and times every
path through a new cell or a net that gains a load
(``flow/eco_metal_timing.tcl``). This record keeps the three attempts at
closing the top's setup, all on the development build, and the sign-off
subset of each.

The fix
-------

Synthesis of the patched RTL changes 128 registers' next states and adds
the new ones. Most of the changes are the slice choice: ``can_take[s]``
gains ``slice_enable[s]``, and through ``found`` and ``pop`` that reaches the
request gate's enable, the in-flight tables, the page counts and the queue.
Gating one net of each slice's ``can_take`` with its enable mends 119 of
them by rewiring pins. The rest are the register block (``reg_rdata[7:0]``
and ``reg_error``), the new flops and the synchronizer.

The top's 35 clusters each hold two INVx1, a NAND2x1, a NOR2x1, an AOI22x1,
an OAI22x1, an XOR2x2, a BUFx4 and two SDFHx1. The register block sits at
about (398, 87) um and the dispatcher at (376, 104); the clusters within
25 um of them are 17, 18, 24, 25, 26, 31 and 32. Before patching, the stage
counts the fix's gates by master against the free spares within 40 um of
their cone and stops if they are short. None of the attempts stopped, but
each used AOI22 and OAI22 with paired inputs as NAND2 and NOR2, and every
BUFx4 within reach went to hops.

Attempts
--------

===================================== ============== ============ ============ ============
figure                                start (1.3)    attempt 1    attempt 2    attempt 3
===================================== ============== ============ ============ ============
logic gates, flops, hop buffers       -              75, 6, 26    53, 6, 32    57, 8, 23
spares used                           -              107          91           88
clusters used                         -              13           16           13
longest hop                           -              124.2 um     139.1 um     98.2 um
worst slew on a touched net           -              360 ps       361 ps       219 ps
nets rerouted                         -              165          150          153
setup at SS, func (sign-off)          +27.2 ps       -468.7 ps    -372.2 ps    -38.5 ps
endpoints missing setup               0              79           97           6
hold, worst corner (sign-off)         +11.9 ps       +11.4 ps     +11.9 ps     +10.8 ps
setup at TT, func (sign-off)          -              -36.1 ps     +50.5 ps     +155.3 ps
===================================== ============== ============ ============ ============

Attempt 1 rebuilt each target's cone from the patched netlist wherever no
routed net had its function. The eight read-data bits and ``reg_error``
each became a select over their old input with a fresh copy of the address
decode (10 to 20 gates each), and the enables' inputs were copied from the
netlist (30 gates). Spread over 13 clusters, x1 spares drove wires up to
124 um. The worst path ran from the ring node's held command bits
(``u_ring_node.command[2]``, a crossing bounded to one ``clk`` period) to
an enable flop's D, 8 to 10 spare stages deep, and ten pins broke the slew
limit.

Attempt 2 builds each register-block target as a difference on its old
input, with the control built once: ``reg_rdata[b]`` is ``old | (common &
value)``, ``reg_error`` is ``old & !common``, and each enable is ``set |
(load ? wdata : q)``, where ``common`` is the access at 0x06 from five
routed nets. That halved the gates, but the binder still scattered the
shared cone. The worst path, ``u_ring_node.command[7]`` to the enable flop
``spare_24_flop1``, took 13 stages through clusters 26, 31, 20, 23, 31, 16,
24, 33 and 24, with XOR2 hop buffers in series (60 to 170 ps each):

.. code-block:: text

   u_ring_node.command[7]$_DFFE_PP_/QN    0.112
   spare_26_xor2/Y                        0.276
   spare_31_nand2/Y                       0.462
   spare_20_xor2/Y                        0.629
   ...
   spare_24_flop1/D                       1.266   required 0.894   slack -0.372

The gated choice of ``u_slice3`` cost 181 ps, since its gate stood far
from the cell it drives, and the ``busy`` taps cost 167 ps on the page
counts, where the slice-choice path starts.

Attempt 3 changes the structure and the binding:

- The write to ``slice_control`` is taken the cycle after the access. A new
  flop ``slice_write`` takes the write and address decode while
  ``reg_valid`` is high, and ``access_done`` is ``reg_valid`` one cycle
  later. The ring side holds the data until its acknowledge, several cycles
  later, so the behaviour holds, and the held command bits now reach a flop
  through about four spare gates. The bench passed again on the patched
  RTL (16 of 16 items).
- The stage times release 1.3's top first (``start_slack.txt``) and binds
  by moves and swaps that shorten each driver's wires, weighted by the
  slack of the nets they touch, with hops over 20 um costing extra.
- A hop buffer goes beside its driver, or where it splits the hop below
  70%, and a net with four or more far loads gets one buffer for all.
- A routed net with under 280 ps of slack that gains a load gets a buffer
  at its driver, and the new loads hang on that buffer.
- The slice choice is gated on a pin with slack where one input of the
  ``can_take`` gate alone decides it (slices 0, 1 and 3, with 157, 121 and
  117 ps of slack); slice 2 stays gated on its output net.

Its worst paths at SS, from the sign-off subset:

============================================ ======== ==========================================
path                                         slack    cause
============================================ ======== ==========================================
``u_dispatch.pages[2][0]`` to                -38.5 ps slice 2's gate and its inverter in
``g_table[3].u_table.valid[1]``                       clusters 17 and 18, 24 um apart, and the
                                                      ``busy`` tap on ``pages[2][0]``
``u_ring_node.command[4]`` to                -27.8 ps the old input arrives at 622 ps, then a
``u_regs.reg_rdata[4]``                               hop buffer and gates in clusters 16 and 17
============================================ ======== ==========================================

Chain weights in the binding were tried and made it worse (-91 to
-153 ps), and two binders of attempt 2 (wire to connected pins alone, one
cluster a cone) gave -587 and -541 ps. The binding is sensitive: reruns
with small changes moved the result by about 50 ps either way. After
buffering, 44 hops remain over 20 um with no buffer, because all 16 BUFx4
and 10 of the XOR2 within reach are in use.

Attempt 3 is the best and is the committed state. Its figures, from the
stage's record (``build/r14/top/record.json``) and the sign-off subset:

======================================= =============================================
figure                                  attempt 3
======================================= =============================================
spares by master                        AOI22 12, BUFx4 13, INV 18, NAND2 8, NOR2 10,
                                        OAI22 9, XOR2x2 10 (as buffers), SDFHx1 8
clusters used                           10, 11, 16, 17, 18, 19, 24, 25, 26, 27, 31,
                                        32, 33
longest hop                             98.2 um (``eco_n76`` to ``spare_10_oai22/A2``)
worst slew on a new path                218.9 ps at ``spare_19_aoi22/B1``
clock-pin slew of the used flops        38.4 to 73.3 ps, as their leaves' other sinks
nets rerouted                           153 (the goal is set to 153)
stage report, func SS / FF              setup -67.8 / +230.9 ps, hold +53.8 / +24.2 ps
stage report, shift SS / FF             setup at least +5,516 / +5,721 ps, hold as func
final.def sha256                        ``834d182e3ef9``
======================================= =============================================

The new flops join the chains between ungated flops of their leaves:

=================== ===================== ===================================================
flop                register              between
=================== ===================== ===================================================
``spare_26_flop0``  ``ring_in_reset_n``   ``u_port3.frame_bytes[0]`` and ``[1]``
``spare_26_flop1``  ``ring_reset_meta``   ``u_ring_node.main_rdata[8]`` and ``[9]``
``spare_18_flop1``  ``access_done``       ``g_staging[3]...info_length[3][7]`` and ``[2][3]``
``spare_17_flop0``  ``slice_enable[0]``   ``g_staging[1]...write_pointer[2]`` and
                                          ``info_count[0]``
``spare_24_flop0``  ``slice_enable[1]``   ``u_dsc_queue.read_pointer[0]`` and ``[3]``
``spare_18_flop0``  ``slice_enable[2]``   ``g_staging[3]...info_length[2][7]`` and ``[2][10]``
``spare_25_flop0``  ``slice_enable[3]``   ``u_ring_node.main_rdata[10]`` and ``[7]``
``spare_19_flop1``  ``slice_write``       ``u_port2.frame_data[69]`` and ``[96]``
=================== ===================== ===================================================

The sign-off subset of attempt 3 (frozen, routing, LVS, equivalence, RTL,
slack, clocks, electrical, placement, crossings and goals) passed every
item but slack; its goals gave no cell added, removed, moved or resized
and 153 nets rerouted. The slice rehearsal's patch files and DEF
(``76dd1513c915``) came out byte for byte as before with the extended
stage, and ``build/r13`` was left as it was.

A fourth try kept attempt 3's fix and moved only the binding: named
cones were anchored beside the cells they drive (each slice's gating, the
read data's difference gates) and the enable flops beside their gating
gates. The stage's report improved to -30.6 ps, but sign-off gave
-40.8 ps at one endpoint, ``slice_write`` (``spare_19_flop1``) to
``slice_enable[0]`` through an XOR2 hop buffer, which the stage had timed
at +329.7 ps. It did not beat attempt 3, so the committed scripts and
``build/r14/top`` are attempt 3's, reproduced byte for byte. The stage's
timing report thus misses at least that path; sign-off's slack item is the
figure to go by.

What stays open
---------------

Setup at SS in func mode misses by 38.5 ps after three attempts, so
``pce_top_r14:slack`` stays in ``signoff/pending`` with that figure. What
limits it is the spare grid: the clusters within 25 um of the register
block and the dispatcher hold too few NAND2, NOR2 and AOI22 cells for 57
gates, so the fix reaches clusters 40 to 100 um away and some hops go
unbuffered. The grid is in the base layers, which a metal-only release
cannot change. Two fixes of the binding are left: slice 2's gate and
inverter in one cluster beside the cell they drive, and ``reg_rdata[4]``'s
gates in cluster 25 or 32 with no hop buffer in series.
