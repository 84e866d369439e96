Metal-only ECO rehearsal on the release 1.3 slice
=================================================

Release 1.3 lays the slice out with 34 spare clusters on a 20 um grid. Each
cluster holds two inverters, a NAND2, a NOR2, an AOI22, an OAI22, an XOR2, a
BUFx4 and two SDFHx1 flops (all RVT), with their inputs on the cluster's tie
cell through one net (``spare_NN_lo``, kept from the placement's tie repair)
and their outputs open. The flops hang on ungated leaves of the ``clk`` tree
and sit on no scan chain. The metal-only ECO stage turns an RTL patch into
connections of those spares and new wires, and leaves every cell, the fill
and every untouched wire where it is. This record is its rehearsal on the
routed release 1.3 slice of the development build, rebuilt with the single
tie nets. Its DEF is byte for byte the one that the clean-checkout run of
commit 9a5ef1a built and signed off (``pce_slice_r13``, SIGNOFF PASS), so the
rehearsal starts from the released slice. The
rehearsal is a scratch configuration, ``pce_slice_r13_eco``, outside ``make
signoff``, and is not released.

================================ ==================================================================
layout                           sha256
================================ ==================================================================
``build/r13/slice/final.def``    ``b72ff075dbbf7f65d5cca59b51ecaf6dda7d825c697bd9c99d950b1758ef3cba``
``build/r13eco/slice/final.def`` ``76dd1513c915ea163f63a2f9e987087757f2194d13d3ea35e1e60f90549beb0a``
================================ ==================================================================

The run was ``make eco-metal-frozen``, ``make eco-metal-rehearsal
PCE_THREADS=4`` and ``make eco-metal-signoff PCE_THREADS=4 SIGNOFF_JOBS=4``.
Sign-off's own record of its inputs gives the same start digest.

The rehearsal's fix
-------------------

Page control's buffer state took the fill control's ``full`` flag as
``write_enable`` and a nine-bit compare of the registered write address
(``write_word == 511``), all within one cycle into ``state_q``. The fix,
``eco/rehearsal_r13.patch`` on release 1.1's patched sources, flags the
page's last word as it is written, in a new register ``write_last`` beside
``write_word`` behind the same clock gate (``u_fill.u_write_gate``), and
takes ``full`` as ``write_enable & write_last``. No port changes, and the
function at the ports is the same, so the engine's testbench and model
stand as they are.

.. code-block:: diff

   -    full = write_enable & (write_word == 9'(PAGE_WORDS - 1));
   +    full = write_enable & write_last;
   ...
        write_data <= word_data;
   +    write_last <= (word_q == 9'(PAGE_WORDS - 1));

The patched copy goes to ``build/r13eco/src`` and is synthesized with the
grade's settings (RVT and LVT, ``pce_slice_1100.flow.sdc``) into
``build/r13eco/synth.v``, the reference of the equivalence check.

How the stage works
-------------------

``make eco-metal-rehearsal`` (in ``eco/metal.mk``) runs these steps.

1. ``scripts/eco_spares.py`` reads the routed DEF and the new netlist and
   finds, by the random simulation of ``scripts/eco_patch.py``, the
   registers whose next state changed: the new ``u_fill.write_last`` and the
   six bits of ``u_page.state_q``.
2. Before copying any cone, it looks for single input pins of the routed
   netlist, up to six levels ahead of a changed register, that can take a
   net of the new netlist so that every register behind the pin gets its
   new next state, while every other register input, clock gate enable,
   SRAM input and output behind it keeps the new netlist's function and a
   pin with no counterpart there (a scan input) keeps its value. The
   cheapest such net is taken first. Here two pins (``_36954_/A`` and
   ``_36984_/A``, the two OR2 gates that read the old compare) mend all six
   ``state_q`` bits.
3. Each net that the rewiring or the new register needs is then built: a
   routed net of the same function if one exists (confirmed on two more
   pattern sets), else one spare gate over two routed nets that read only
   its sources, else a copy of the synthesized gate. Every copied gate is
   mapped onto the spare kinds by the structure that its name gives
   (AO, OA, AOI, OAI groups, AND, OR, XOR, majority), checked against its
   Liberty function, and each node takes the polarity that costs fewest
   spares. The mapping of each gate is simulated over all its input values.
   Here three synthesized gates (an OR4, an OR5 and an inverter) were
   copied and three nets built by resubstitution, on 13 spare gates.
4. The new gates settle at the middle of what they connect to, and the gate
   nearest a free spare of its kind takes it, repeatedly. A new flop leans
   also to its clock gate's registers.
5. The new flop behind ``u_fill.u_write_gate`` takes the leaf of that gate
   that is nearest the spare, and joins a scan chain between two flops of
   that leaf (SI from the first one's QN, the second one's SI from the new
   QN, SE from the first one's enable). A flop whose register is ungated
   keeps the spare's own ungated leaf and joins between ungated flops of it.
   A hop between gate groups is never made, since it would need a hold
   buffer.
6. The whole patched netlist is simulated again on two further pattern sets
   against the new netlist before any edit is written: every register
   input, clock gate enable, SRAM input and output (7,389 pins here) must
   carry the new netlist's function.
7. ``flow/eco_metal.tcl`` starts from the routed DEF, makes the
   connections, destroys the wires of the nets whose pins changed, and holds
   every other signal net's wiring as special wiring of the same shapes
   while global and detailed routing run, since the router moves the
   neighbours of the nets that it routes however their wires are marked.
   The held wires then return to their nets unchanged (36 nets routed and
   26,346 held here).
8. ``flow/eco_metal_timing.tcl`` reports the new paths in ``func`` and
   ``shift`` at both corners on extracted wires, and the clock pins of the
   used flops.

The generated ``[frozen]`` table (``make eco-metal-frozen``) keeps ports,
pins, pin order, outline, base layers (every cell and the fill in its place)
and the netlist, and names as exceptions the used spares and the routed
cells that take one input from the patch.

Spares used
-----------

Places are the cells' origins in um. The nets ``_03122_`` to ``_03128_`` are
the QN outputs of ``u_fill.word_q[2]`` to ``word_q[8]``, ``_15179_`` and
``_15180_`` the routed D nets of ``u_fill.write_word[0]`` and
``write_word[1]``, and ``eco_n1`` is the new flop's QN.

=================== ==================== ================ ==========================================
spare               master               place            function
=================== ==================== ================ ==========================================
spare_07_flop1      SDFHx1_ASAP7_75t_R   90.67, 29.70     ``u_fill.write_last`` (QN on ``eco_n1``)
spare_08_inv0       INVx1_ASAP7_75t_R    105.68, 29.70    ``eco_n2 = !eco_n1``
spare_08_nand2      NAND2x1_ASAP7_75t_R  106.00, 29.70    ``eco_n3 = !(_07853_ & eco_n2)``, to
                                                          ``_36954_/A``
spare_15_nand2      NAND2x1_ASAP7_75t_R  106.00, 48.60    ``eco_n4 = !(_06852_ & eco_n2)``, to
                                                          ``_36984_/A``
spare_07_nor2       NOR2x1_ASAP7_75t_R   86.78, 29.70     ``eco_n5 = !(_03122_ | _03123_)``
spare_08_nor2       NOR2x1_ASAP7_75t_R   106.33, 29.70    ``eco_n6 = !(_03124_ | _03125_)``
spare_07_nand2      NAND2x1_ASAP7_75t_R  86.45, 29.70     ``eco_n7 = !(eco_n5 & eco_n6)``
spare_06_nand2      NAND2x1_ASAP7_75t_R  66.91, 29.70     ``eco_n8 = !(_15179_ & _15180_)``
spare_14_nor2       NOR2x1_ASAP7_75t_R   86.78, 48.60     ``eco_n9 = !(eco_n7 | eco_n8)``
spare_01_nor2       NOR2x1_ASAP7_75t_R   67.23, 10.53     ``eco_n10 = !(_03126_ | _03128_)``
spare_07_inv1       INVx1_ASAP7_75t_R    86.29, 29.70     ``eco_n11 = !eco_n10``
spare_06_nor2       NOR2x1_ASAP7_75t_R   67.23, 29.70     ``eco_n12 = !(_03127_ | eco_n11)``
spare_14_nand2      NAND2x1_ASAP7_75t_R  86.45, 48.60     ``eco_n13 = !(eco_n9 & eco_n12)``
spare_07_inv0       INVx1_ASAP7_75t_R    86.13, 29.70     ``eco_n14 = !eco_n13``, the flop's D
=================== ==================== ================ ==========================================

The flop takes ``clknet_leaf_0__06812_``, one of the six leaves behind
``u_fill.u_write_gate.u_cell``, in place of its ungated leaf
``clknet_leaf_62_clk``. It sits in its chain between
``u_fill.write_word[0]`` and ``u_fill.write_word[1]``, both on that leaf.
The OR5 gate ``_36953_`` that computed the old compare keeps its place
with its output now unread, as does its cone, since a metal-only change
removes no cell.

Nets rerouted
-------------

36 nets lost their wires and were routed again, and sign-off's frozen check
counts 36 nets whose wiring differs, so no other wire moved. They are the 14
new nets ``eco_n1`` to ``eco_n14``, the 11 routed nets that the new gates
read (``_03122_`` to ``_03128_``, ``_06852_``, ``_07853_``, ``_15179_`` and
``_15180_``), and ``_20513_``, which lost both its loads and keeps only its
driver. Also rerouted are the two clock leaves (``clknet_leaf_0__06812_``
gains the flop and ``clknet_leaf_62_clk`` loses it), the scan net
``_01948_``, the scan enable net ``net1169``, and the six tie nets that the
used spares left (``spare_01_lo``, ``spare_06_lo``, ``spare_07_lo``,
``spare_08_lo``, ``spare_14_lo`` and ``spare_15_lo``). Global routing took
35 of them with no overflow. Detailed routing laid 646 um of wire and 711
vias on them and ended with no violation after two repair passes (13, then
1). Sign-off measures 221,838 um of wire on the ECO'd slice. The start
layout's wire length by the same measure was not taken in this run.

New paths and the flop's clock
------------------------------

From ``build/r13eco/slice/reports/eco_timing_func.txt`` and
``eco_timing_shift.txt``, slack in ps on extracted wires. The ``state_q``
row is the worst of the six registers' worst paths, which run through old
logic. The last row is the worst path through any used spare.

=================================== ========= ========= ========= ========= ========= ========= ========= =========
endpoint                            func                                    shift
----------------------------------- --------------------------------------- ---------------------------------------
\                                   setup SS  hold SS   setup FF  hold FF   setup SS  hold SS   setup FF  hold FF
=================================== ========= ========= ========= ========= ========= ========= ========= =========
``u_page.state_q[0..5]/D``          +142.3    +92.2     +298.1    +53.8     +5633.3   +92.2     +5789.1   +53.8
``spare_07_flop1/D``                +320.5    +218.6    +626.5    +94.1     +9411.5   +218.6    +9717.5   +94.1
``spare_07_flop1/SI``               +726.3    +83.5     +808.7    +32.5     +9817.3   +83.5     +9899.7   +32.5
``u_fill.write_word[1]/SI``         +724.4    +90.1     +809.7    +34.7     +9815.4   +90.1     +9900.7   +34.7
worst path through a spare          +320.5    +90.1     +623.6    +34.7     +9411.5   +90.1     +9714.6   +34.7
=================================== ========= ========= ========= ========= ========= ========= ========= =========

At the slow corner the worst setup path through a spare runs from
``u_fill.word_q[6]`` through five spares (NOR2, INV, NOR2, NAND2, INV) into
the new flop. Its slews reach 108.1 ps, because four of those x1 spares
each drive a wire to another cluster, 19 to 38 um away. At the fast corner
the worst one runs from ``u_fill.write_enable`` through ``spare_15_nand2``
and ``_36984_`` into ``u_page.state_q[2]``. The worst hold path through a spare is the new scan
hop from the flop into ``u_fill.write_word[1]/SI``.

The new flop's clock pin sees a slew of 22.5 ps and an arrival of 261.7 ps
(worst of both corners). The 10 other sinks of its leaf see up to 22.5 ps
and 261.6 to 261.9 ps. The spare happens to stand within a micron of
``write_word[0]`` and ``write_word[1]`` and 2.5 um from the leaf's buffer
(origin to origin), so the new clock branch is short. A spare 20 um from its leaf would load a
leaf buffer that a metal-only change cannot resize.

Sign-off
--------

.. code-block:: text

   make eco-metal-signoff PCE_THREADS=4 SIGNOFF_JOBS=4
   signoff run signoff/pce_slice_r13_eco.toml \
     --only frozen,routing,lvs,equiv,rtl,slack,clocks,electrical,placement,goals -j 4 --out build/r13eco/signoff

   figures: die_area_um2=16181 core_area_um2=15634 cell_area_um2=4225.4 wire_length_um=2.2184e+05 period_ns=0.909 setup_slack_ns=0.03057 hold_slack_ns=0.015143
   SIGNOFF PARTIAL pce_slice_r13_eco (not signed off): 10 passed; not run: lock, design, bench, ...

The figures below are from ``build/r13eco/signoff/report.json``.

=========== ========== ===============================================================
check       result     note
=========== ========== ===============================================================
frozen      PASS 7/7   ports, pins, pin order, outline, base layers and netlist with
                       0 changes outside the 17 listed cells, no listed name unused,
                       cells added, removed, moved or resized 0, nets rerouted 36
routing     PASS 6/6   0 of 26,398 signal nets open, 0 violations, 0 shorts, nothing
                       above M5
lvs         PASS 7/7   the kit has no deck, so metal and vias were traced to the cells'
                       pins, with 0 of 26,400 nets open and 0 shorts
equiv       PASS 6/6   146 outputs, 5,967 registers and 1,176 macro inputs proved equal
                       to the patched synthesis, with ``scan_en`` = 0
rtl         PASS 6/6   the same against the patched RTL, with ``scan_en`` = 0
slack       PASS 36/36 setup +30.6 ps (``func`` SS), hold +15.1 ps (``func`` FF)
clocks      PASS 16/16 skew 28.2 ps, clock slew 52.6 ps (at most 60), port skew 13.1 ps
                       (at most 45.45)
electrical  PASS 13/13 no pin over its slew or capacitance limit
placement   PASS 4/4   every cell placed, legal and inside the die, taps at most 12.4 um
                       away (at most 30)
goals       PASS 6/6   die area 16,181 um2 (at most 17,250), no cell added, removed,
                       moved or resized, 36 nets rerouted (at most 100)
=========== ========== ===============================================================

The worst setup path (``u_page.page_limit_q[1]`` to ``u_formatter.out_limit``)
and the worst hold path (``scan_in[7]`` to
``u_finder.u_history_banks.hold[43]/SI``) touch none of the ECO's cells.
Cell area is 4,225 um2 with no cell added. Paths through the
SRAMs rest on typical-only timing views, so their slack is an estimate.
``SIGNOFF PARTIAL`` is the verdict of such a subset.

What was not checked
--------------------

Equivalence and the RTL check compare with ``scan_en`` held at 0 and leave
the scan outputs out, so they do not cover the scan path through the new
flop. The chain through
``write_word[0]`` is one flop longer and inverts once more (the new flop's
QN feeds ``write_word[1]/SI``), which the integration notes' chain table and
any test pattern set must take in.

The sign-off checks outside the subset were not run on this layout (lock,
design, bench, coverage, mutants, gatesim, size, structure, crossings,
macros, grid, antenna, power, ir, drc, corners, parasitics, sdc,
constrained, exceptions, rebuilt, levels, faults and record), nor were the
top's sign-off and a GDS merge of the top with the ECO'd slice. The stage's
own checks (the per-gate simulation of the mapping and the re-simulation of
the patched netlist) were fed a bad mapping, NAND2 and NOR2 swapped in the
mapper, on the earlier development layout of the slice, and both stopped;
that trial was not repeated on this layout. The scan shift simulation of the
ECO'd slice in the release 1.3 top passed on that earlier layout (all nine
chains) and was not repeated either. The function is unchanged at the ports, so the bench was
not run on the patched RTL either. A fix that changes a clock gate's enable
or an SRAM input, rather than a register's next state, is not patched: the
stage stops at its re-simulation with the pin named.
