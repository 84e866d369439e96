Rysy-PCE interface
==================

This is what is seen at the engine's ports, at a slice's ports and in the
registers. It is written to verify from. The behaviour behind it is in
``specification.rst``.

Engine ports (pce_top)
----------------------

All ports are on clk unless the table says otherwise. External delays are
counted from the mean clock arrival at the registers: 400 ps on ``host_*``,
450 ps on ``link_*`` and 2 ns on ``ring_in_*`` and ``ring_out_*``, with 0 as
every minimum. In ``shift`` every port has 4 ns of the 10 ns period.

=================== ===== ====== ========= =========================================
port                dir   bits   edge      use
=================== ===== ====== ========= =========================================
clk                 in    1      north     main clock
rst_n               in    1      north     main reset, active low, asynchronous
scan_en             in    1      north     scan shift enable
host_dsc_valid      in    1      north     descriptor valid
host_dsc_ready      out   1      north     descriptor queue has room
host_dsc_data       in    64     north     descriptor
host_req_valid      out   1      north     fetch request valid
host_req_ready      in    1      north     fetch request taken
host_req_pfn        out   40     north     page frame number to fetch
host_req_slot       out   2      north     slot (the slice number)
host_pgd_valid      in    1      north     page data beat valid
host_pgd_ready      out   4      north     slot ``s`` can take a beat
host_pgd_slot       in    2      north     slot of the beat
host_pgd_data       in    128    north     16 page bytes, byte ``k`` in bits ``8k+7:8k``
host_pgd_last       in    1      north     256th beat of the page
host_snp_valid      in    1      north     write snoop valid
host_snp_pfn        in    40     north     page frame number written
host_snp_gen        in    16     north     its new generation
host_ret_valid      out   1      north     returned descriptor valid
host_ret_ready      in    1      north     returned descriptor taken
host_ret_data       out   64     north     the descriptor, as received
link_valid          out   1      south     frame beat valid
link_ready          in    1      south     frame beat taken
link_data           out   128    south     frame beat
link_last           out   1      south     last beat of a frame (the CRC beat)
link_bytes          out   4      south     valid bytes of the beat, 0 means 16
ring_clk            in    1      west      ring clock
ring_rst_n          in    1      west      ring reset, active low, asynchronous
ring_in_valid       in    1      west      ring flit valid (ring_clk)
ring_in_data        in    8      west      ring flit (ring_clk)
ring_out_valid      out   1      east      ring flit valid (ring_clk)
ring_out_data       out   8      east      ring flit (ring_clk)
scan_in             in    9      west      chains 0 to 7 on clk, chain 8 on ring_clk
scan_out            out   9      east      chain outputs
=================== ===== ====== ========= =========================================

Handshakes at the engine's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``host_dsc``, ``host_req``, ``host_ret`` and ``link`` are valid/ready
interfaces: a transfer happens in each cycle in which valid and ready are both
high. Once the engine raises a valid, it keeps valid and data stable until the
transfer. The engine's readies may rise and fall in any cycle.

``host_pgd`` transfers a beat in each cycle in which ``host_pgd_valid`` and
``host_pgd_ready[host_pgd_slot]`` are high. The host may interleave slots
freely. ``host_pgd_ready[s]`` is high when slot ``s`` can take a beat; for a
slot with no open fetch it is high, and the beat is dropped and counted.

``host_snp`` has no ready. Every cycle with ``host_snp_valid`` high is one
snoop.

Requests that meet
~~~~~~~~~~~~~~~~~~

============================================ ===================================================
case                                         outcome
============================================ ===================================================
two fetches for one slot                     never: a slot's next request is presented only
                                             after the last beat of its open fetch
beat for a slot with no open fetch           taken, dropped, ``stray_beats`` counts it
                                             (``last_errors`` does not, whatever
                                             ``host_pgd_last``)
``host_pgd_last`` not on the 256th beat      the beat count decides; ``last_errors`` counts it
snoop in the cycle of dispatch (``P - 1``)   counts against the dispatched page
snoop in cycle ``t`` for a page              counts if ``P - 1 <= t <= H - 3``
                                             (specification, Generation check)
snoop during fill, compression, staging      counts (inside the window)
snoop after ``H - 3``                        no effect; the frame leaves
two snoops for one page                      independent; either marks it dirty
snoop with equal generation                  no effect
descriptor arrives while queue full          ``host_dsc_ready`` is low; not taken
dirty frame while ``host_ret`` is stalled    the frame waits in staging for room in the
                                             return queue (two entries)
two slices with complete frames              round-robin, after the last slice granted
staging port: write and read in one cycle    write first if the slice's frame buffer holds
                                             two beats or more, else read; the frames on the
                                             link are the same either way
two hash lanes on one hash bank              the lowest lane wins lookup and insert; the others
                                             get no candidate and insert nothing
bucket read while an earlier insert is       the read sees the insert (forwarded)
in flight
history lanes on one bank                    current-byte stream first, then lanes from lane 0;
                                             a lane needs all its words; lanes share a word
ring access while clk domain in reset        status 1, no register changes
============================================ ===================================================

Slice ports (pce_slice)
-----------------------

All slice ports are on the edge that faces the top region. Every input goes
straight to a register and every output comes straight from one.

=============== ===== ====== ========= ============================================
port            dir   bits   clock     use
=============== ===== ====== ========= ============================================
clk             in    1                main clock tap
ring_clk        in    1                ring clock
rst_n           in    1      clk       synchronous reset from the top
ring_rst_n      in    1      ring_clk  synchronous reset from the top
fill_valid      in    1      clk       fill word valid
fill_ready      out   1      clk       fill permission
fill_data       in    64     clk       page words in address order, 512 a page
frm_valid       out   1      clk       frame beat valid
frm_ready       in    1      clk       frame permission
frm_data        out   128    clk       frame beat
frm_last        out   1      clk       last beat of a frame
frm_bytes       out   4      clk       valid bytes of the last beat, 0 means 16
frm_stored      out   1      clk       beat of a stored frame
frm_restart     out   1      clk       restart marker: discard what was sent for this page
ring_in_valid   in    1      ring_clk  ring flit from the west neighbour
ring_in_data    in    8      ring_clk
ring_out_valid  out   1      ring_clk  ring flit to the east neighbour
ring_out_data   out   8      ring_clk
scan_en         in    1
scan_in         in    9                chains 0 to 7 on clk, chain 8 on ring_clk
scan_out        out   9
=============== ===== ====== ========= ============================================

Permission handshake
~~~~~~~~~~~~~~~~~~~~

Both sides register every port, and the top also registers every slice pin
in the slice's port module (``u_port0`` to ``u_port3``), so the fill and
frame ports do not use valid/ready in the usual sense. A beat is transferred
in every cycle in which valid is high, and the receiver must take it. Ready
is a permission that the sender samples: the sender loads a beat into its
valid register only in a cycle in which its registered copy of ready is
high. The receiver decides ready from its skid buffer's count after the
current cycle, and keeps a skid buffer separate from any SRAM for the beats
that are already under way when ready falls.

How many beats those are follows from the registers around the loop. If the
receiver decides ready in cycle ``d``, that decision governs the beat it
sees in cycle ``d + k``, where ``k`` is the number of registers in the loop.
The beats it sees in cycles ``d + 1`` to ``d + k - 1`` were allowed by
earlier decisions, so ``k - 1`` beats can follow the one that drops ready.
A receiver that keeps ready high while at most ``m`` places are used
therefore needs ``m + k`` places.

Fill port, receiver in the slice (fill control):

====== ======================================== ======== ===================================
cycle  register loaded at the end of the cycle  level    what it carries
====== ======================================== ======== ===================================
d      ``ready_q``                              slice    ready decision, on ``fill_ready``
d + 1  ``fill_permit``                          top port registered ``fill_ready``
d + 2  ``fill_valid``, ``fill_data``            top port word loaded while ``fill_permit``
d + 3  ``in_valid_q``, ``in_data_q``            slice    the word, used in cycle ``d + 4``
====== ======================================== ======== ===================================

Frame port, receiver in the top (staging):

====== ======================================== ======== ===================================
cycle  register loaded at the end of the cycle  level    what it carries
====== ======================================== ======== ===================================
d      ``frm_ready``                            top port ready decision of the staging
d + 1  ``ready_q``                              slice    registered ``frm_ready``
d + 2  ``frm_valid``, ``frm_data`` and flags    slice    beat loaded while ``ready_q``
d + 3  ``frame_valid``, ``frame_data``          top port the beat, used in cycle ``d + 4``
====== ======================================== ======== ===================================

Both loops have four registers, so three beats can follow the one that
drops ready. The two receivers differ in how they hold a beat that they
use at once, and so in their rule:

=================== ======== ======================================= ============
receiver            loop     ready while                             skid places
=================== ======== ======================================= ============
slice, fill port    4        no place is used after this cycle       4
top, frame port     4        at most one place is used after this    5
                             cycle, and no restart marker waits for
                             its stored frame's grant
=================== ======== ======================================= ============

The slice writes a fill word into its page buffer in the cycle it arrives
when the buffer is open and the skid buffer is empty. In steady state the
skid buffer therefore stays empty, ready stays high, and the port carries a
word every cycle. The staging first writes every beat into its skid buffer
and uses it from the head in the next cycle, so at one beat a cycle one
place is always taken. With ready only while empty it would lower ready
after every beat and pass four beats in eight cycles, half the rate. With
ready while at most one is used, one beat a cycle keeps the count at one and
ready high.

The worst case at the frame port is a beat that waits because the staging
SRAM is full, followed by a restart marker, which lowers ready. The marker
takes the second place, and the three beats under way take the third to
fifth. A full staging SRAM drains as the link arbiter sends the earlier
frame, so the waiting beat is always written in the end.

A restart marker is a frame port beat with ``frm_restart`` high and no
payload. The next beats of that port are the page's stored frame.

Register ring
-------------

Packets are six flits on consecutive ring_clk cycles. Only one request may be
on the ring at a time: the requester waits for the response at ``ring_out``
before it sends the next.

=========== ==========================================================================
flit        request
=========== ==========================================================================
0           bit 7 = 0; bits 6:0 = hop count: the node at position ``hop`` takes it
1           bit 7 = write; bits 6:0 = register address
2 to 5      write data, least significant byte first (0 for a read)
=========== ==========================================================================

=========== ==========================================================================
flit        response
=========== ==========================================================================
0           bit 7 = 1; bits 6:0 = status: 0 done, 1 main domain in reset, 2 no such
            register
1           the request's flit 1
2 to 5      read data (or, for a write, the data written), least significant byte
            first; a read answered with status 1 or 2 returns 0
=========== ==========================================================================

A node forwards every flit it does not take one cycle later, with a request's
hop count decreased by one; responses pass unchanged. The top's port
registers add one ring_clk cycle on each side of every slice, so a flit
that no node takes passes from ``ring_in`` to ``ring_out`` in 13 cycles. The node that takes a
request sends its response from its own output once the access is done. Node
positions, west to east: ``u_slice0`` 0, ``u_slice1`` 1, top 2, ``u_slice2``
3, ``u_slice3`` 4. A request whose hop count passes the last node leaves at
``ring_out`` as a request with its count decreased by five.

Registers
~~~~~~~~~

All registers are 32 bits, in the main domain, and reset by ``rst_n``, with
the one exception of the top's ``slice_control`` (see `Slice control`_).
Counters wrap. The order of a read and a counted event that meet is free.
Writes to a read-only register return status 2, as does any unlisted
address.

Slice registers:

======= =============== ===== ===================================================
address name            kind  content
======= =============== ===== ===================================================
0x00    id              RO    0x5043_01LL: 0x01 is a slice, LL is MATCH_LANES
0x01    pages           RO    pages whose frame has left the slice
0x02    stored_pages    RO    of those, pages sent stored
0x03    token_bytes     RO    token bytes of compressed frames
0x04    scratch         RW    no function beyond a read-back test, reset 0
0x05    stored_limit    RW    token bytes at which a page is sent stored, in
                              bits 12:0 (0 to 4,096, reset 4,096), the rest read 0
======= =============== ===== ===================================================

A write to ``stored_limit`` whose 32-bit data is above 4,096 is refused. It
returns status 2 with the data written, and the register does not change.
An accepted write returns status 0 and the data written, and a read returns
the value. Each page takes the limit that the register holds when its
compression starts and keeps it to its end, so a write while a page is
compressed takes effect from the next page. Release 1.0 had no register at
0x05 and answered it with status 2, as an unlisted address.

Top registers:

======= =============== ===== ===================================================
address name            kind  content
======= =============== ===== ===================================================
0x00    id              RO    0x5043_02LL: 0x02 is the top, LL is MATCH_LANES
0x01    frames          RO    frames sent on the link
0x02    dropped_pages   RO    dirty pages returned on host_ret
0x03    stray_beats     RO    page data beats for a slot with no open fetch
0x04    scratch         RW    no function beyond a read-back test, reset 0
0x05    last_errors     RO    ``host_pgd_last`` seen on a beat of an open fetch
                              other than the 256th, or missing on the 256th
0x06    slice_control   RW    which slices take new pages (bits 3:0) and which
                              hold one (bits 7:4), from release 1.4
======= =============== ===== ===================================================

Slice control
~~~~~~~~~~~~~

Release 1.4 adds ``slice_control`` at top address 0x06, so that a slice can
be taken out of service while traffic runs. Up to release 1.3 the top
answered 0x06 with status 2, as an unlisted address. Addresses above 0x06
still get status 2.

======= ========== ===== ==============================================================
bits    field      kind  content
======= ========== ===== ==============================================================
3:0     enable     RW    bit ``s`` lets ``u_slice<s>`` take new pages
7:4     busy       RO    bit ``4 + s`` is set while ``u_slice<s>`` holds a page, from
                         its dispatch until its frame's last beat is back at the top
31:8    -          RO    read 0
======= ========== ===== ==============================================================

Every write is accepted with status 0 and returns the data written, all 32
bits of it, and only bits 3:0 are taken. A write while the main domain is in
reset gets status 1 and changes nothing, as for every register. A write that
the main domain has taken before it enters reset gets status 0, since the
enables keep the value through that reset. In a read,
bit ``4 + s`` is set when the dispatcher's page count of ``u_slice<s>`` is not
zero in the cycle in which the main domain takes the access. A page counts from the end of its dispatch cycle until its frame's last beat
reaches the top's frame port, also when the page turns out dirty and its
descriptor is returned. A clear ``busy`` bit therefore means that the slice
holds nothing, although its last frame may still wait in staging for the
link.

``enable`` loads 0xF on a reset of the whole engine, with ``rst_n`` and
``ring_rst_n`` low together for at least the minimum reset length
(specification, Minimum reset length). Through a reset of either domain
alone it keeps its value. Pins that are low together for less than the
minimum length are outside the specification. ``busy`` is cleared with the
page counts by ``rst_n``.

A slice whose ``enable`` bit is clear gets no new page from the dispatch
decision two ``clk`` cycles after the write reaches the main domain (the
enables load the cycle after the access). That is well before the write's
response leaves ``ring_out``, so no fetch request for the slice's slot
is raised once the response has left. A request raised earlier stays
presented until the host takes it, as usual. Every page already dispatched
to the slice finishes as in release 1.3: its frame leaves with its CRC, or,
if a snoop made it dirty, its descriptor is returned on ``host_ret``.

The round-robin skips disabled slices. It still starts after the last slice
served and gives the head descriptor to the first enabled slice that can
take a page. With all four bits clear nothing is dispatched, and descriptors
queue as they do when every slice is busy, until 256 are queued and
``host_dsc_ready`` falls. Setting a bit again resumes dispatch from the head
of the queue, in descriptor order.

At 0xF the engine behaves as release 1.3, cycle for cycle, outside the
edges of a reset (specification, Release 1.4).
