Slice port boundary of the top
==============================

This is an RTL change after the freeze. The plan's closure changes (Slice
port boundary) require that every top register that drives a slice input
pin drives it with no logic between, and that every slice output pin enters
a top register before any logic, so that the layout can place these
registers beside each slice and keep the paths across the slice edge short.
In the frozen RTL ``frm_valid``, ``frm_last`` and ``frm_restart`` fed the
staging's ready, hold and frame-count logic before any register, and the
ring ran from slice to slice and into the top's ring node with no register
between. The review of the closure changes gives the case that follows from
adding the register: with four registers in the frame loop, three beats
follow the one that drops ``frm_ready``, and a beat waiting on a full staging
SRAM, a restart marker and three stored beats bring the four-entry skid
buffer to five. The two-bit write index then wraps onto the head, and the
frame leaves with a good CRC over damaged payload.

Fix
---

Each slice has a port module (``pce_slice_port``, instances ``u_port0`` to
``u_port3``) that holds every register at its pins. The fill router's own
output registers moved into it, so the fill loop keeps its four registers
and the slice's fill skid buffer (four places, ready while empty) stays
right. The staging's skid buffer has five places and keeps ``frm_ready``
high while at most one is used, as the interface derives (Permission
handshake). The staging now computes the next permission, and the port
module registers it.

=============== ======== ============================================ ==============================
slice pin       dir      before                                       now
=============== ======== ============================================ ==============================
fill_valid      in       router ``word_valid`` register               ``u_portN.fill_valid``
fill_data       in       router ``word`` register                     ``u_portN.fill_data``
fill_ready      out      router ``ready_in`` register                 ``u_portN.fill_permit``
frm_ready       in       staging ``frm_ready`` register               ``u_portN.frm_ready``
frm_valid       out      staging skid count, hold, ``frame_back``,    ``u_portN.frame_valid``
                         clock gate enables
frm_last        out      staging ``frame_back`` logic                 ``u_portN.frame_last``
frm_restart     out      staging hold and ``frame_back`` logic        ``u_portN.frame_restart``
frm_data        out      staging skid entries                         ``u_portN.frame_data``
frm_bytes       out      staging skid entries                         ``u_portN.frame_bytes``
frm_stored      out      staging skid entries                         ``u_portN.frame_stored``
ring_in_*       in       slice 0: the engine's ``ring_in`` pins;      ``u_portN.ring_in_valid``,
                         slices 1 and 3: the slice to the west;       ``u_portN.ring_in_data``
                         slice 2: the top node's output register
ring_out_*      out      slices 0 and 2: the next slice; slice 1:     ``u_portN.ring_down_valid``,
                         the top node's logic; slice 3: ``ring_out``  ``u_portN.ring_down_data``
=============== ======== ============================================ ==============================

The valid, ready and permission registers are reset, the data registers
are not. The ring registers run on ring_clk and add two cycles at each
slice, 13 cycles from ``ring_in`` to ``ring_out`` in place of 5.

In the synthesized top (``build/flow/top/synth.v``) the port registers keep
their instance path: ``u_portN.<register>[<bit>]$_DFF_P_``, for example
``\u_port0.frame_data[5]$_DFF_P_``, and the fill word's clock gate is
``u_portN.u_word_gate.u_cell``. So ``u_port0.*`` and ``u_port1.*`` go to
the west side of the top region and ``u_port2.*`` and ``u_port3.*`` to the
east. Each port module has 221 registers, 884 in all: 137 on the frame
port (the beat, its valid and ``frm_ready``), 66 on the fill port and 18 on
the ring.

``scripts/check_slice_boundary.py`` reads the synthesized top and lists
every slice pin bit that is not driven straight from its port register, or
that reaches logic before one. Only the inverter behind a flop's inverted
output and the reset gate in front of a reset register are allowed
between. The netlist of the frozen RTL fails it with 2,578 faults, since
it has no port modules; with the check relaxed to any register it still
lists ``frm_valid``, ``frm_last``, ``frm_restart`` and the ring pins
of every slice, which are the ones above.

Cells
-----

Synthesis of the top at the slow corner (``make synth-top``), the RTL of
commit 7d35704 before and of commit 746f09d after. The slices are black
boxes here.

========================== ============ ============ ========
figure                     before       after        change
========================== ============ ============ ========
cells                      18,666       20,473       +1,807
registers                  6,318        7,482        +1,164
area (um2, cells only)     9,364.2      9,743.9      +379.7
slack by the layout        +5 ps        +1 ps
estimate (FLOW-040)
worst slack, ideal clocks  -193.7 ps    -226.1 ps
========================== ============ ============ ========

The registers added are the 884 of the port modules and 544 for the fifth
skid entry of each staging controller with its wider indices, less the 264
fill registers that left the router for the ports. The other 643 cells are
mostly inverters: synthesized apart, a port module is 221 registers, 221
inverters behind their inverted outputs, 6 reset gates and a clock gate. The count before is 9 cells above the
18,657 that the closure changes quote; it is the synthesis of the frozen
RTL on this machine. Worst slacks by ideal clocks are read before any
repair and move with every change of the text; both runs have the same
worst path (descriptor queue to ``u_dispatch.head_blocked``).

``doc/specification.rst`` (Levels and sizes) gives the top's count by unit
from a synthesis with the units kept apart.

Assertions
----------

``skid_never_overflows`` in the staging and ``beat_buffer_never_overflows``
in each slot of the fill router are gated by ``pce_check_enable`` as the
slice's assertion is. Each was seen to fail once, in the unit benches
(``tb/unit/run_port_benches.sh``):

.. code-block:: text

   $ tb/unit/run_port_benches.sh staging 4
   [270000] %Error: pce_staging.sv:296: Assertion failed in pce_staging_tb.dut.skid_never_overflows: 'assert' failed.

   $ sed 's/ready_out <= !open_next || .*/ready_out <= 1'"'"'b1;/' rtl/pce_fill_router.sv \
       > build/unit/pce_fill_router_ready_high.sv
   $ tb/unit/run_port_benches.sh router build/unit/pce_fill_router_ready_high.sv
   [12000] %Error: pce_fill_router_ready_high.sv:108: Assertion failed in pce_fill_router_tb.dut.g_slot[0].beat_buffer_never_overflows: 'assert' failed.

The first run is the case of the review with the old depth: a staged frame
of 100 beats and 157 token beats of an incompressible page fill the 256
places of the staging SRAM, one beat waits, and the restart marker and the
first three stored beats arrive behind it. Built without assertions
(``--no-assert``), the same run overwrites the waiting beat with the third
stored beat, the marker is then stuck behind a stored beat, and the bench
stops at its watchdog after the staged frame's 100 beats. With five places:

.. code-block:: text

   $ tb/unit/run_port_benches.sh staging
   held: skid peak 5 of 5 places, staging SRAM used 256
   BENCH PASS 356 beats, skid peak 5 of 5, stored frame in 259 cycles

   $ tb/unit/run_port_benches.sh router
   BENCH PASS 512 words

The stored frame's 256 beats take 259 cycles from its first beat on the
link, the three extra cycles being the permission's way back to the slice
after the grant, so the frame port runs at one beat a cycle.

Tests
-----

``make bench`` (commit 5678a70): all twelve runs pass, with the two
assertions on, since the two-state simulator checks assertions by default.
The figures before are those of ``function.rst`` (commit b7996e4). They
move by the extra register between each slice and its staging.

==================== ======== ========
figure               before   after
==================== ======== ========
engine_mbps          14,891   14,879
stored_mbps          12,320   12,313
page_cycles          1,100    1,101
zero page cycles     1,051    1,052
==================== ======== ========

Equivalence. The project has no make target for the top's synthesized
netlist, so we ran the placed-netlist check on it (``EQUIV_THREADS=1
tools/equiv.sh build/flow/top pce_top build/flow/top/rtl.f pce_slice
build/flow/top/synth.v``, ``scan_en`` held at 0, the slices compared at
their pins). On commit 5678a70 it ended with no answer: the five-place skid
buffer's three-bit read index has codes past the last place, the indexed
read left x there, and synthesis was free to fill it. Commit 746f09d reads
place 0 for those codes, and the check then proves the synthesized top
equal to its RTL in about 10 s. As a bad input, the same netlist with the
inverter in front of ``u_slice0/frm_ready`` turned into a buffer is found
not equal, with that pin named.

Boundary check. ``python3 scripts/check_slice_boundary.py
build/flow/top/synth.v`` prints ``slice boundary: 884 pin bits checked, 0
faults`` for commit 746f09d and ends with 2,578 faults on the synthesis of
commit 7d35704.
