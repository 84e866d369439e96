Rysy-PCE slice port budgets
===========================

The slice is hardened once and placed four times in the top, so its ports
are timed alone, against budgets that split each path between the slice and
the top. Both sides register every port (see the permission handshake in the
interface document), so a path runs from a register on one side, through the
other side's wiring, to a register on the far side. The slice's constraints
give the outside share as the port's input or output delay, counted from the
mean clock arrival at the slice's registers; the inside share is the rest of
the period less the 30 ps setup uncertainty.

Functional mode
---------------

The longest outside path is that of ``u_slice0``: its pins face the channel
to ``u_slice1``, so the top's wires cross ``u_slice1`` on M6 and M7 to reach
the top region, about 190 um in all. With the top's clock-to-output of about
60 ps at the slow corner, some 150 ps of wire and repeaters, and up to 50 ps
between the top's clock tree and the slice's, the outside share needs about
260 ps; it is given 450 ps. Inside, a port's register sits near the east edge,
so 520 ps leaves room. The reset is the exception: it reaches every reset register
of its domain through a buffer tree and the reset gate before each register,
so it gets more time inside.

=============================== ===== ======== ======= ======= ==================================================
ports                           dir   clock    outside inside  why
=============================== ===== ======== ======= ======= ==================================================
``fill_valid``, ``fill_data``,  in    clk      450     520     top register, up to 190 um of top wiring, skew
``frm_ready``
``fill_ready``, ``frm_*``       out   clk      450     520     the same path in the other direction
``rst_n``                       in    clk      400     570     the top's reset register is alike; inside, a tree
                                                               to some 1,000 registers and one gate
``ring_in_*``, ``ring_rst_n``   in    ring_clk 3000    1970    each slice's ring pins meet a top port register,
                                                               so a path runs from that register to the node;
                                                               the shares were set when nodes met directly and
                                                               are kept
``ring_out_*``                  out   ring_clk 3000    1970    as above
``scan_in[7:0]``                in    clk      400     570     shift data only; held to the engine's budget
``scan_in[8]``                  in    ring_clk 3000    1970    as the ring
``scan_out[8:0]``               out   —        —       —       not timed: each chain ends in a lockup latch
                                                               that opens on the falling edge
=============================== ===== ======== ======= ======= ==================================================

All minimum delays are 0, so hold is met inside the slice whatever the top's
wiring adds. Outside and inside are in ps at a period of 1000 ps for clk and
5000 ps for ring_clk.

Measured
--------

Flat timing of the final layouts (``make flat-timing``, on sign-off's
netlists and SPEF of both levels) measures each share from the slice's mean
clock arrival. In the clean run of commit d1b9b7d every position
of release 1.1 (``make checks-eco1``, the ECO'd slice in the 1.0 top) keeps
within every budget at SS:

========== ======================= ===== ========= ======== ======== ========
slice      ports                   dir   outside   budget   inside   budget
========== ======================= ===== ========= ======== ======== ========
u_slice0   fill, ``frm_ready``     in    353.8     450      198.5    520
u_slice0   ``fill_ready``, frame   out   222.2     450      174.3    520
u_slice0   ``rst_n``               in    326.0     400      106.5    570
u_slice1   fill, ``frm_ready``     in    283.6     450      207.0    520
u_slice1   ``fill_ready``, frame   out   418.0     450      176.0    520
u_slice1   ``rst_n``               in    251.1     400      106.9    570
u_slice2   fill, ``frm_ready``     in    226.5     450      213.0    520
u_slice2   ``fill_ready``, frame   out   201.2     450      175.9    520
u_slice2   ``rst_n``               in    221.2     400      108.7    570
u_slice3   fill, ``frm_ready``     in    356.8     450      199.4    520
u_slice3   ``fill_ready``, frame   out   318.3     450      176.5    520
u_slice3   ``rst_n``               in    366.8     400      107.4    570
========== ======================= ===== ========= ======== ======== ========

Release 1.0's shares in the same run (``make checks``) differ from these by
under 1 ps outside and at most 4 ps inside, since the ECO left the slice's ports
and their paths in place.

The ring ports read at most 728 ps outside and 526 ps inside against 3,000
and 1,970. The far slices, ``u_slice0`` and ``u_slice3``, take about 100 ps
more outside than the near ones, which is the crossing of the near slice: a
strong driver beside the port register at the top region's edge, about
150 um of M6 over the near slice, and a receiver in the channel beside the
far slice's pins (``runs/port_layout.rst``). Before that layout, and before
every slice pin met a port register, the far slices read 594 to 619 ps in
and 580 to 617 ps out, through chains of small buffers and, on the way out,
the staging's ready logic. The derivation above holds, so the slice is
signed off against the same split.

Shift mode
----------

In shift mode both clocks run at 100 MHz and every port has 4,000 ps outside,
as at the engine's pins. Chains pass from slice to slice through the top, and
the lockup latch at the end of each chain holds its bit through the rising
edge, so the skew between two slices' trees does not reach hold.

``scan_en``
-----------

Sign-off fixes ``scan_en`` by case analysis, low in functional mode and high
in shift mode. The layout constraints leave it free so that shift paths get
hold repair; there it has 400 ps outside, and ten clk periods for setup, since
it changes only between shift cycles.

The 1.1 GHz grade
-----------------

At the grade's 909 ps period a path between a slice register and a top
register has 879 ps to split, against 970 ps at 1.0 GHz. The outside share
is the top's clock-to-output, up to 190 um of its wiring and the difference
between the two clock trees, and none of these shrinks with the period. The
slice's constraints therefore keep 450 ps outside at the fill and frame
ports and 400 ps at ``rst_n``, and the 91 ps come off the inside:

===================================== ============= =============
figure (ps)                           release 1.0   grade
===================================== ============= =============
``clk`` period                        1000          909
setup uncertainty                     30            30
outside plus inside, ``clk`` ports    970           879
fill and frame ports, outside         450           450
fill and frame ports, inside          520           429
``rst_n``, ``scan_in[7:0]``, outside  400           400
``rst_n``, ``scan_in[7:0]``, inside   570           479
ring ports, outside                   3000          3000
ring ports, inside                    1970          1970
===================================== ============= =============

The inside still leaves room. Release 1.1's slice used at most 225.3 ps
inside at the fill and frame ports and 121.6 ps at ``rst_n`` (see
`Measured`_), about 200 ps and 350 ps under the grade's 429 and 479. Its
worst outside share, 353.3 ps, and its worst inside share add up to 578.6 ps
of the 879. The ring keeps its 5,000 ps period and its split, and shift mode
is release 1.0's.

In the grade's layout constraints ``scan_en`` keeps 400 ps outside and gets
eleven clk periods for setup, which is as many whole periods as fit in a
10 ns shift cycle at 909 ps.

Flat timing of the grade's final layouts (``make checks-1100``)
measures each share from the slice's mean clock arrival at 909 ps. In the
clean run of commit d1b9b7d the positions read at SS:

========== ======================= ===== ========= ======== ======== ========
slice      ports                   dir   outside   budget   inside   budget
========== ======================= ===== ========= ======== ======== ========
u_slice0   fill, ``frm_ready``     in    349.0     450      224.7    429
u_slice0   ``fill_ready``, frame   out   396.3     450      183.0    429
u_slice0   ``rst_n``               in    313.3     400      43.2     479
u_slice1   fill, ``frm_ready``     in    368.0     450      236.3    429
u_slice1   ``fill_ready``, frame   out   295.2     450      192.1    429
u_slice1   ``rst_n``               in    261.8     400      49.2     479
u_slice2   fill, ``frm_ready``     in    319.1     450      241.1    429
u_slice2   ``fill_ready``, frame   out   258.3     450      199.1    429
u_slice2   ``rst_n``               in    284.7     400      48.4     479
u_slice3   fill, ``frm_ready``     in    357.5     450      222.0    429
u_slice3   ``fill_ready``, frame   out   325.8     450      187.7    429
u_slice3   ``rst_n``               in    312.5     400      46.3     479
========== ======================= ===== ========= ======== ======== ========

The ring ports read at most 578.0 ps outside and
530.3 ps inside against 3,000 and 1,970.
