Rysy-PCE integration notes
==========================

The engine is a strip of 762.4 x 125.0 um between the host DMA block on its
north edge and the link transmit pipeline on its south edge, with the
register ring entering at the west end and leaving at the east end. This
note lists what the neighbours and the chip's clock, reset, scan and power
plans must provide. The ports themselves are specified in the interface
document, and the views that carry them in the hand-off document.

The figures here are release 1.1's and come from the clean clone of commit
d4a8af2, in which the tops were laid out again for the port reset and
signed off (``runs/reset_ports.rst``), and the pin and scan tables from
``make integration-tables`` on that clone's final layouts. The ECO joined the slice's 26 new flops to chain 2, which is
therefore 104 flops longer than the others over the engine.

Neighbours
----------

Host DMA block (north). It supplies descriptors, answers fetch requests with
page data, reports every write to a host page on the snoop port and takes
returned descriptors. It must:

- use ``host_req_slot`` as the tag of the fetch and return exactly 256 beats
  for it, with ``host_pgd_last`` on the 256th. The engine never has two open
  fetches on one slot, so the slot is a unique tag while the fetch is open.
- send each beat only to a slot whose ``host_pgd_ready`` bit is high in that
  cycle. Beats of different slots may interleave in any order.
- report every write to a page that may be in flight on ``host_snp``, in the
  cycle of the write or earlier, with the page's new generation.
- reset its channels to the engine (descriptor, request, page data, snoop and
  return) whenever ``rst_n`` is low. A main-domain reset of the engine drops
  every page in flight. If the host kept beats of an earlier fetch, they would
  be taken as the start of the next page fetched into that slot, and its frame
  would leave with mixed data and a good CRC. The host re-sends the
  descriptors of the pages it had handed over, from its own records.

Link transmit pipeline (south). It takes frames on ``link``. It must reset its
channel from the engine on ``rst_n`` as well and discard a frame whose last
beat did not arrive, because a reset can cut a frame.

Register ring. The ring master outside the engine keeps one request on the
ring at a time and waits for its response at ``ring_out``. Every slice pin
meets a register of the top's port module for that slice (``u_port0`` to
``u_port3``), and on the ring these add one ring_clk cycle on each side of a
slice. A flit that no node takes therefore passes from ``ring_in`` to
``ring_out`` in 13 ring_clk cycles, and in ``func`` a response's first flit
leaves ``ring_out`` at most 24 ring_clk cycles after its request's first flit
entered ``ring_in``, which the master's time-out must allow for. Of those, the
hops take 12 (the 13 less the node's own cycle); the node takes 7 to collect
the six flits and raise its request, at most 2 until the acknowledge reaches
its first ring_clk flop (the request's two clk flops, the access, the capture
and the acknowledge take at most six clk cycles), and 3 for the second flop,
the change to responding and the output register. Counted between the
ring_clk edges that take the two flits, a time-out of 30 cycles covers this
with margin. The port registers lie inside the engine and change no other
port's timing or protocol.

Stored limit. From release 1.1 each slice answers at address 0x05 with its
``stored_limit`` (interface document, Registers). After reset it is 4,096 and
the engine behaves as release 1.0, except that software which probed 0x05 as
an unlisted address now gets status 0. Software that lowers the limit should
write every slice it uses, and may write at any time: a page keeps the limit
that it started with. A limit of 84 or less makes each slice wait for its
previous frame before it starts a page, so the engine's throughput then
follows the link. A limit of 0 sends every page stored.

Data registers carry no reset, so data outputs (``link_data`` and
``ring_out_data``, for example) are unknown after a reset until their first
transfer. A neighbour must read them only with their valid, and a chip-level
simulation that checks for unknowns on them must do the same.

External delays at the engine's pins are counted from the mean clock arrival
at its registers: 400 ps on ``host_*``, 450 ps on ``link_*`` and 2 ns on the
ring ports, as the interface document gives them. The engine's SDC of each
mode carries them, and the chip's constraints must meet them.

Clocks
------

``clk`` enters at the north edge at the centre of the strip. Inside the
engine, a scripted H-tree on M6 and M7 carries it from a root buffer at the
centre to one tap per slice beside the slice's ``clk`` pin, and a fifth
branch, through one pad buffer, to the top's own tree. The chip's clock tree sees one sink at the engine's
``clk`` pin, and should balance it with the insertion delay below. The
engine's Liberty models hold the same latency in their arcs.

=============================== ================== ==================
clock arrival from ``clk`` pin  SS (ps)            FF (ps)
=============================== ================== ==================
slice ``clk`` pins              149.0 to 155.8     92.1 to 97.1
the top's tap                   151.5              94.2
registers, both levels          365.3 to 444.3     216.9 to 269.3
SRAM clock pins                 390.0 to 446.7     228.6 to 263.4
skew over both levels           79.0               52.4
=============================== ================== ==================

The figures are from flat timing and the tap arrival report of the run named
above. The middle of the register range (405 ps at SS, 243 ps at FF) is the
insertion delay to give the chip's tree for the engine's ``clk`` pin.

``ring_clk`` enters at the west edge and is asynchronous to ``clk``.

In mode ``shift`` both clocks run at 100 MHz and ``scan_en`` is high. The
engine has no capture mode of its own; a capture uses ``func`` timing.

Resets
------

============== ========== =========================================================
reset          edge       effect
============== ========== =========================================================
``rst_n``      north      main domain: descriptors, pages in flight, fill, frames,
                          counters; the ring keeps running
``ring_rst_n`` west       ring side of every node and any packet on the ring; the
                          main domain keeps running
============== ========== =========================================================

Both are asynchronous at the engine's pins and synchronized inside. Each must
stay low for at least 16 ring_clk cycles and at least 80 clk cycles, whichever
is longer, in either mode. They may be asserted alone or together, in any
order. A domain is in reset from the third rising edge of its clock after
its pin falls until the third after it rises, and during that time every
handshake output of the domain is low. From the third edge after the pin
rises the outputs are at their working value, which for an idle engine is
``host_dsc_ready`` 1, ``host_pgd_ready`` 1111 and the valids 0.

Scan
----

The engine has nine scan chains (``scan_in[8:0]``, ``scan_out[8:0]``):
chains 0 to 7 on ``clk`` and chain 8 on ``ring_clk``. Each runs west to east
through ``u_slice0``, ``u_slice1``, the top's own segment, ``u_slice2`` and
``u_slice3``, and each level ends each chain with a lockup latch on its own
clock. Scan inputs are sampled and scan outputs change on the rising edge of
the chain's clock. ``scan_en`` is held low in ``func``.

The table was generated from the run named above.

.. include:: generated/integration_scan.rst

Power
-----

One supply, ``VDD`` and ``VSS`` at 0.70 V (TT). Sign-off's power of the
engine on the testbench's workload, the four slices included, was 340.9 mW,
so each rail carries about 487 mA on average. Each slice takes 75.9 mW
(108 mA) of it, and the top's own logic and SRAMs the other 37.4 mW.

The static IR drop of 3% per rail is shared as 2% for the top's grid and 1%
inside each slice, since the two add. The top's grid uses M8 and M9 and is
fed from bumps above the strip. M6 and M7 carry no supply straps. The
engine's LEF gives the M9 straps as its ``VDD`` and ``VSS`` pins.

The chip's bump map is not part of this block, so the drop analysis at bump
sites assumes one: 16 um pads in three rows over the strip, VDD and VSS
alternating along each row, each rail every 50 um. A sparser map gives more
drop than the figures in the README. The feed points are written by ``make
top-power-sources`` into ``signoff/pce_top.power.toml``, and sign-off's drop
run of the top is fed there.

=============================== ========== ========== ==========
drop                            VDD        VSS        limit
=============================== ========== ========== ==========
slice, fed by the top's stacks  0.42%      0.28%      1%
top, fed at the assumed bumps   1.57%      1.27%      2%
=============================== ========== ========== ==========

These figures are sign-off's drop runs of the run named above. The chip's bumps must be at least as
dense as the assumed map.

=================== ======= ============================
macro               count   power for the drop analysis
=================== ======= ============================
fakeram_256x64      1       2.0 mW
fakeram_256x128     4       3.5 mW
fakeram7_128x64     32      1.5 mW
fakeregfile_128x64  16      2.5 mW
=================== ======= ============================

Pins
----

The pin table was generated from the final DEF of the run named above.

.. include:: generated/integration_pins.rst

Deliverables
------------

The slice and engine GDS, the slice port budgets (budgets document), the
H-tree script with its tap arrival report, and flat timing with extracted
parasitics across both levels are handed over. ``make signoff`` writes the
tap arrival report and flat timing along with its own reports. ``make
views`` builds every hand-off view of both levels: GDS, LEF, Liberty at SS,
TT and FF, the netlist with and without supply pins, SPEF per corner and the
SDC of each mode.

The 1.1 GHz grade
-----------------

Release 1.2 is the same engine with ``clk`` at 909 ps (1.1 GHz), for a NIC
whose local memory runs at DDR5-8800. It keeps the outline, the pin order
and the engine's port delays given above, so a chip can take either grade
in the same place with the same constraints apart from the clock. The
grade's register arrivals differ from release 1.1's, and the middle of their
range (379.2 to 444.6 ps at SS, 227.0 to 275.8 ps at FF in ``make
checks-1100`` in the clean run of commit d1b9b7d), 412 ps at SS and 251 ps
at FF, is the insertion delay to give the chip's tree. Its power is given in the specification (Release 1.2,
Power). Each release has its own views:

=================== ========== =======================
release             ``clk``    views
=================== ========== =======================
1.0                 1.0 GHz    ``build/views-1.0``
1.1                 1.0 GHz    ``build/views``
1.2, the grade      1.1 GHz    ``build/views-1.2``
1.3, with spares    1.1 GHz    ``build/views-1.3``
1.4, slice fencing  1.1 GHz    ``build/views-1.4``
=================== ========== =======================

The grade's pin table, made from its own final DEF, is the same as the one
above. Its scan chains were stitched anew by location, so their segments
differ from release 1.1's:

.. include:: generated/integration_scan_1100.rst

Release 1.3
-----------

Release 1.3 is the grade laid out again with spare cells at both levels, so
that a late logic fix in the chip can be made in metal alone
(specification, Release 1.3). It keeps the grade's clock, function,
outline, pin order and port delays. Its engine LEF is held pin by pin to
release 1.2's, so the engine takes the grade's place in the chip with the
same routing to its pins. Every view in ``build/views-1.3`` is release
1.3's own:

================================== =============================================
view                               release
================================== =============================================
engine LEF                         1.3, and equal to 1.2's in outline, pins and
                                   pin shapes
engine GDS, netlists, SPEF,        1.3 only, from its own layouts and sign-off
Liberty and SDC                    runs; none may be mixed with release 1.2's
slice views                        1.3 only, the slice that its engine holds
spare-cell maps of both levels     1.3 only, since no earlier release has spares
================================== =============================================

The grade's register arrivals and insertion delay given above don't carry
over, because release 1.3's tree is built again and the top's branch trimmed
to the slices'. In release 1.3's flat timing (``make checks-r13`` in the
clean run of commit d1b9b7d) the insertion delay is 416.4 ps at SS,
the top's clk flip-flops arrive 5.4 ps after the slices' on average, and the
skew over both levels is 50.9 ps at SS and 46.0 ps at FF.

Sign-off's power of release 1.3's engine at TT on the workload is 374.0 mW,
as release 1.2's, and a slice's 83.3 mW, from the sign-off runs on that
clone. The spare cells draw 0.45 mW of it, 0.12% of
the engine, almost all of it the internal power at the clock pins of the 342
spare flops; their leakage is 0.25 uW at TT. The clock tree's switching
power into those pins is in the tree's own figure and can't be split off.
The whole table, by kind of cell, is the generated power table of releases
1.2 and 1.3 (``make power-table``).

Release 1.3's engine pin table, made from its own final DEF, is the same as
the grade's. Its scan chains were stitched anew by location, with the spare
flops outside them, so their segments differ from the grade's:

.. include:: generated/integration_scan_r13.rst

Metal-only fixes
~~~~~~~~~~~~~~~~

Each level's spare cells stand in clusters of eleven, named
``spare_NN_KIND``, with every input on the cluster's tie-low net
``spare_NN_lo`` and every output open. The two flops of a cluster hang on an
ungated leaf of the ``clk`` tree and sit on no scan chain. The spare-cell map
of each level (hand-off document, Views) lists every spare with its master,
place, orientation, tie net and, for a flop, its clock net. A fix is made as
follows:

1. Find free spares of the masters that the fix needs, nearest the logic
   that it changes. A spare is free while its output is open, so the chip
   team keeps its own list of the spares that earlier fixes used. A fix
   inside a slice is made once in the slice and holds for all four copies.
   The slice's map is in the slice's own coordinates.
2. Cut each used spare's inputs from ``spare_NN_lo``. The tie cell stays and
   keeps the cluster's other inputs low.
3. Connect the spare's inputs and output to the nets of the fix.
4. Route only the touched nets, and keep every base layer: no cell, filler
   or tap moves, and every other net keeps its wires, so only metal and via
   masks change.
5. A used flop takes the leaf of the clock gate that drives its register,
   the one nearest the spare, or stays on its own ungated leaf when that
   register is ungated. It joins a scan chain of its own clock inside that
   gate's group, between two flops of the same leaf. A chain that hopped
   between gate groups would need a hold buffer, which a metal-only fix
   can't add.
6. Sign the level off again from its new DEF: timing on extracted wires,
   equivalence with the fixed RTL, LVS and DRC.

The project's own metal-only ECO stage makes these steps on a routed slice
of release 1.3, and its rehearsal is recorded among the runs (Metal-only ECO
rehearsal on the release 1.3 slice).

Release 1.4
-----------

Release 1.4 is release 1.3 with slice fencing. The driver can stop the
dispatcher from giving pages to a slice, while traffic runs, through the
top's register ``slice_control`` at address 0x06 (interface document, Slice
control). The top is laid out again on all layers beside release 1.3's
slice, which is release 1.3's byte for byte, so a chip that holds release
1.3 needs a full mask set for release 1.4. The engine's outline, pins, pin
order and port delays are release 1.3's, and its engine LEF is held to
release 1.3's pin by pin.

After a full reset ``slice_control`` reads 0xF in bits 3:0 and the engine
is release 1.3, cycle for cycle, outside the edges of a reset. Software
that never writes the register sees a difference only at address 0x06,
which answered status 2 up to release 1.3 and now answers status 0. One
difference at resets holds for every user: a ``slice_control`` write that
took effect before a main reset is answered with status 0.

Fencing a slice
~~~~~~~~~~~~~~~

Bit ``s`` of ``enable`` (bits 3:0) lets ``u_slice<s>`` take new pages, and
bit ``4 + s`` (``busy``) is set while it holds one. To take slice ``s`` out
of service:

1. Write ``slice_control`` with bit ``s`` clear and the other enable bits as
   they should stay. Once the write's response is back at ``ring_out``, no
   new fetch request for slot ``s`` is raised. The round-robin passes over
   the slice, and descriptors go to the enabled slices in order.
2. Read ``slice_control`` until bit ``4 + s`` is clear. The pages that the
   slice held have then finished as before: each frame has left the slice,
   or, for a page that a snoop made dirty, its descriptor is on its way back
   on ``host_ret``. The last frame may still wait in staging for the link,
   and leaves as usual.
3. To return the slice to service, write its bit set again. Dispatch resumes
   with the next descriptor in order.

With all four bits clear nothing is dispatched. Descriptors queue until 256
are waiting and ``host_dsc_ready`` falls, and they are dispatched in order
once a bit is set again. Three slices give at most three quarters of the
engine's throughput, and at least three quarters of the grade's locked goal
a lane (specification, Release 1.2, Throughput).

With ``u_slice2`` fenced, the bench's r1 run measures 11,782 bytes per
thousand cycles over 21 pages, about 12,960 MB/s at 1.1 GHz (``FIGURE
fenced_mbps`` of ``pce_top_r14``'s bench). The four-slice workload gives
14,893 on another page mix, so the two are not in exact proportion.

A part shipped as a three-slice engine needs its fence written after every
full reset, before the host hands over the first descriptor, because a full
reset sets all four bits. Once written, the fence survives a reset of
either domain alone:

====================== ========================= =============================================
reset                  ``enable`` (bits 3:0)     what the driver sees
====================== ========================= =============================================
``rst_n`` alone        kept                      ``busy`` clears, since pages in flight are
                                                 dropped. An access during the reset gets
                                                 status 1 and changes nothing. A write that
                                                 took effect just before the reset gets
                                                 status 0.
``ring_rst_n`` alone   kept                      An access under way may have taken effect
                                                 with its response lost, so the driver reads
                                                 the register back.
both together          0xF                       Every slice is enabled and ``busy`` clear.
====================== ========================= =============================================

Both pins count as low together when they are low at the same time for at
least the minimum length given under Resets above. A reset of one domain
that follows a reset of the other, however closely, is two resets of one
domain each, and keeps the fence. The host re-sends its
descriptors right after a main-domain reset, and a fence that such a reset
cleared would hand the first of them to the fenced slice before the driver
could write the register again over the ring.

What fencing serves
~~~~~~~~~~~~~~~~~~~

Fencing serves a slice whose datapath or memories fail (a history or hash
SRAM bit, a fault in the compressor). It does not serve a slice whose ring
node or scan chain fails. A fenced slice's clocks keep running, its ring
node still carries every packet between its neighbours, and its segment
stays in each of the engine's nine scan chains, so a fault there stops the
register ring or scan test of the whole engine. Fencing also assumes that a
slice with no page stays quiet at its frame port. A fault that makes a slice
send frame beats on its own is not contained by the register.

Scan
~~~~

Release 1.4's top is stitched anew, with its 40 new flops (the four
enables, the two that delay a write by one cycle, the two that bring the
ring's reset into the ``clk`` domain and the 32 that count a full reset)
in its own segment. Every scan flop inverts what it passes on, so a chain's
polarity follows the number of flops in it. The generated table gives each
chain's length and polarity.

.. include:: generated/integration_scan_r14.rst
