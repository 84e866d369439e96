Port registers and clock balance of the top
===========================================

The port modules of the top RTL (``runs/port_boundary.rst``) put a register
at every slice pin. Laid out with the flow as it stood, the top came back
with 11,028 hold buffers, 15.6% of its cell area against the 10% limit, and
the far slices still missed their port budgets. These are development runs
of the top alone (``make top-final``, then sign-off's extraction with
``--only parasitics`` and ``make flat-timing``), each at the commit named,
on the RTL of commit 2bc593c.

Hold buffers
------------

After the tree, 2,975 ends missed hold by up to 147 ps at the fast corner.
Most buffers went to scan inputs: 911 in the staging's skid entries, 538 in
the in-flight tables and 491 in the fill router. A chain hopped between
flops behind different clock gates, and each gate's own tree lands tens of
picoseconds from its neighbours' at FF (for example 338 ps at
``g_skid[1]`` and 389 ps at ``g_skid[0]`` of the same staging). The chains
now keep the flops behind one gate together and take the groups in the
order of their middle points (``flow/chains.tcl``, commit 194cbdd).

The rest came from the slice outputs into the port registers. The top's own
tree, ICG subtrees included, is about 390 ps at SS against the slice's
261 ps, so flat timing put the top's registers 140 ps after the slices' and
read 182 ps of skew. Pads on the top's tap could only make this worse, so
each slice's tap now gets the same chain of pads (four) between its end
buffer and its clk pin (``flow/htree.tcl``, commit ce8dddb).

Far slices' ports
-----------------

The worst path into ``u_slice0`` still read 591 ps outside the slice:

.. code-block:: text

   479.1 ^ u_port0.fill_data[10]$_DFF_P_/CLK
   573.7 v u_port0.fill_data[10]$_DFF_P_/QN
   617.1 ^ _22390_/Y (INVx1)
   934.5 ^ load_slew16011/Y (BUFx3)        five small buffers
   981.3 ^ u_slice0_fill_data_10_tx5346/Y (BUFx12f)
  1082.9 ^ u_slice0_fill_data_10_rx5345/Y (BUFx4f)

Timing-driven placement had buffered each far pin's wire before the strong
driver and receiver went in, and the register stayed where it had been
placed for the far pin, 20 to 30 um from the driver. The buffers that
placement put on those wires (1,111) now come off first, and the register
and its inverter move beside the strong driver and keep still through
legalizing (``flow/top_ports.tcl``, commit ecb9ae0). Holding the moved
cells without taking the buffers off (a run between 16ff659 and ecb9ae0)
kept the buffers in place, lost 4 ps of setup and was not kept.

The crossing nets are not drawn on assigned tracks. The router puts 22.3 of
their 27.7 mm on M6 and 1.4 mm on M7, over the inner slice, where the slice
leaves only M6 to M9 and the H-tree's band is closed to signals.

Figures
-------

=========================== ========= ========= ========= ======== ========
commit                      8894600   194cbdd   ce8dddb   16ff659  ecb9ae0
=========================== ========= ========= ========= ======== ========
top setup WNS (flow, ps)    +18.1     +38.0     +70.5     +52.4    +72.2
top hold SS / FF (ps)       -5.9/-4.3 29.5/10.4 32.8/10.5 27.5/10  27.4/11.9
top hold buffers            11,028    5,827     3,456     4,310    2,671
hold buffers, cell area     15.6%     8.3%      5.4%      6.7%     4.2%
flat skew SS / FF (ps)      \-        182/137   79/47     55/63    85/58
flat hold SS / FF (ps)      \-        -40/-26   33/9      26/9     27/11
u_slice0 outside in / out   \-        672/597   591/674   433/264  300/372
u_slice3 outside in / out   \-        635/560   590/634   509/272  290/357
=========================== ========= ========= ========= ======== ========

Flat hold is the worst of the func and shift modes. Commit 8894600 has the fences and the crossing buffers with the H-tree of
the flow before its lanes (hold buffers from that run); the slice stayed
as laid out at 2bc593c until 194cbdd, whose chains also took its hold
buffers from 3,036 to 1,402. At ecb9ae0 the inner slices read 177 and
166 ps in and 253 and 228 ps out, the insertion delay is 513.2 ps at SS,
flat setup +41.0 ps at SS, and the taps spread 6.9 ps at SS and 5.3 ps at
FF. The port budgets are 450 ps on each side.
