Rysy-PCE specification
======================

Rysy-PCE compresses dirty 4 KB host pages on their way to the far-memory tier
of a memory-tiering NIC. It runs at 1.0 GHz in ASAP7, the quarter rate of the
NIC's DDR5-8000 local memory. Four identical slices (``pce_slice``, instances
``u_slice0`` to ``u_slice3``) compress pages, and the top level (``pce_top``)
queues descriptors, fetches pages into the slices, checks each page's
generation against the host write snoop and sends finished frames to the link
with a CRC-32. The ports and registers are specified in ``interface.rst``, and
the way the engine fits into the NIC in ``integration.rst``.

This document is normative for the RTL, the reference model
(``model/pce_model.py``) and the testbench. Where it gives a rule, the RTL and
the model both follow it exactly, so that every frame is predictable from the
page's 4,096 bytes, ``MATCH_LANES`` and the stored limit the page started
with. It describes release 1.1, which adds a programmable stored limit to
release 1.0 (see `Release 1.1`_). Release 1.2 is the same function at a
1.1 GHz main clock (see `Release 1.2, the 1.1 GHz grade`_).

Levels and sizes
----------------

=========== ========== ====== ======== ========== ==========================================
level       module     copies first    planned    macros
                              estimate (measured)
=========== ========== ====== ======== ========== ==========================================
top         pce_top    1      14,000   20,473     1 x fakeram_256x64 (descriptor queue),
                                                  4 x fakeram_256x128 (frame staging)
slice       pce_slice  4      24,000   21,836     8 x fakeram7_128x64 (history),
                                                  4 x fakeregfile_128x64 (hash)
=========== ========== ====== ======== ========== ==========================================

The counts in this section are release 1.0's. The slice's figure is its
synthesized count with four lanes, at the slow corner. With a reset on every
register the slice took 26,662 cells. Only registers whose value after reset matters now carry one (see `What reset
leaves unknown`_), which brings it to 21,836, 2,164 under the first estimate
of 24,000. The cells go to the units as follows, from a synthesis that keeps
each unit's borders (22,357 cells in all, 2% more than the flat count):

========================================= ====== ========= ===============
unit                                      cells  registers registers reset
========================================= ====== ========= ===============
hash banks, bucket valid bits (C0 to C3)  5,480  1,568     540
byte packer and output FIFO               2,758  543       15
rotate and compare (C6, C7)               2,745  372       4
history banks and replay (C5)             1,859  780       12
byte window                               1,734  768       0
token formatter                           1,597  304       19
frame port                                1,389  423       39
history read arbitration (C4)             1,134  184       31
parser                                    993    153       93
slice registers                           881    161       161
fill control                              845    412       18
ring node                                 426    107       19
finder control                            408    151       28
page control                              94     16        16
other                                     14     0         0
========================================= ====== ========= ===============

Most of the cells are in the finder (13,360), and from two to four lanes a
lane adds about 1,470 cells. Of the slice's 5,940 registers, 995 are reset.
The others hold data: the window, the SRAM capture words, the packer's rows,
the skid entries and the frame data.

The top's figure is its measured synthesis count at the slow corner, not an
estimate. It was planned at 14,000 and came to 18,666 before the port
registers, most of it in the four staging controllers and the four in-flight
tables. The slices' port registers and the staging's fifth skid place then
added 1,807 cells. A port register costs about two cells, since the kit's
usable flop has only an inverted output and the register must reach the
slice pin through an inverter with no other logic. Data registers carry no
reset. With each unit kept apart the top synthesizes to 21,343 cells, 4%
more than flat, because no logic is then shared across unit borders. The
cells go as follows:

=============================== ====== ============= ===========================
unit                            copies cells (apart) registers (flat netlist)
=============================== ====== ============= ===========================
staging                         4      7,285         3,204
in-flight tables                4      4,828         1,084
link arbiter and CRC            1      2,687         442
fill router                     1      2,107         1,086
slice ports                     4      1,796         884
top registers                   1      976           193
descriptor queue                1      592           233
ring node                       1      420           107
return queue                    1      338           131
dispatch                        1      165           55
reset synchronizers, snoop      1      149           63
total                                  21,343        7,482
=============================== ====== ============= ===========================

``MATCH_LANES`` (written L below) is the number of byte positions a slice's
match finder takes per cycle. It is a parameter of ``rtl/pce_pkg.sv``, legal
from 2 to 6. The value in the package is the one chosen after the first
synthesis (see ``runs/``).

Throughput follows from L. A slice takes one group of L positions per cycle
and never stalls on the data, so a page takes ``ceil(4096 / L)`` cycles plus a
fixed overhead of at most 20 cycles. With L = 4 this is at most 1,044 cycles a
page, or 4 x 4,096 B / 1,044 ns = 15.7 GB/s for the engine. The host page
data port carries 16 bytes a cycle, so above 4 lanes it, not the slices,
limits the engine to 16 GB/s.

Clocks, modes and resets
------------------------

=========== ============ ============= ==========================================
clock       ``func``     ``shift``     use
=========== ============ ============= ==========================================
clk         1.0 GHz      100 MHz       everything but the register ring
ring_clk    200 MHz      100 MHz       the register ring, asynchronous to clk
=========== ============ ============= ==========================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in both
modes. There is no capture mode. ``scan_en`` is 0 in ``func`` and 1 in
``shift``.

Each clock has its own active-low reset, ``rst_n`` for clk and ``ring_rst_n``
for ring_clk. At the top's pins both are asynchronous. The top synchronizes
each in its own domain with two flops and passes the result through one more
register to its own logic and to every slice, so all five parts leave reset on
the same cycle. A slice's ``rst_n`` and ``ring_rst_n`` are synchronous inputs.
Resets are synchronous, because ASAP7's scan flops have no reset pin, and
only registers whose value after reset matters have one (see `What reset
leaves unknown`_). The history and hash SRAMs are not reset, and no SRAM word
is read before it is written (see the bucket valid bits below).

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Both resets must be held low for at least 16 ring_clk cycles and at least 80
clk cycles, whichever is longer, in either mode. The length is set by the
register ring's handshake. When the main domain is reset, the ring side of
each node must see the reset (two ring_clk flops plus the top's three
register stages) and drop any request it has raised, and the main domain must
then see the request low through its own two flops, all before the reset ends.
A reset shorter than this is outside the specification.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone clears every control register of the main domain: the descriptor
queue, the in-flight tables, the fill and frame paths, the staging pointers,
the slices' compressors and the counters. Pages in flight are lost without a
returned descriptor, which is why the host DMA block and the link pipeline
reset their channels to the engine on the same reset (see
``integration.rst``). The ring keeps running. A ring access to any node
during the reset gets status 1 (domain in reset), and one that was waiting
when the reset started is answered with status 1 too.

``ring_rst_n`` alone clears the ring side of every node and any packet on the
ring. The main domain keeps running. An access that was under way in the main
domain completes there, but its response is lost.

A domain is in reset from the third rising edge of its clock after its reset
pin falls until the third rising edge after the pin rises, because the reset
passes two synchronizer flops and a distribution register. While a domain is
in reset, no port of that domain accepts or presents a transfer: every ready
and valid output of the domain is low. In the first two cycles after the pin
falls, the ports still work as before.

The distribution register falls at the third edge, and a register that
takes it clears one edge later, at the fourth. So the valid and ready output
registers take a port reset instead: the synchronizer's second flop, one
edge ahead of the distribution register. They are ``host_dsc_ready`` in the
descriptor queue, the slot readies of the fill router (``host_pgd_ready``),
``host_req_valid`` in the dispatcher, ``host_ret_valid`` in the return
queue, ``link_valid`` in the link arbiter and, on ring_clk, the ring valid
register of each slice port, whose copy in ``u_port3`` is
``ring_out_valid``. They clear at the third edge after the pin falls and
load their working value at the third edge after it rises, from the logic
behind them, which is still in reset then: ``host_dsc_ready`` and every bit
of ``host_pgd_ready`` come up at 1, the valids at 0. Without the port reset,
a descriptor offered in the first cycle of the reset would be taken at the
fourth edge into a queue that the same edge clears. No path runs from a
reset pin to an output. The pins reach only the synchronizers' first flops,
and the port reset is a clk path (ring_clk for the ring) of a few loads.

What reset leaves unknown
~~~~~~~~~~~~~~~~~~~~~~~~~

A register is reset if anything reads it before it is first written: valid
bits, pointers, counters, state machines, handshake outputs, the bucket valid
bits and the ring-visible registers. Data registers are not. Each of them is
written together with, or before, a valid bit, pointer or count that is reset,
and nothing reads it while that guard says it is empty, so its reset would
only cost a gate. In a slice the two resets set these registers and leave the
rest unknown until first written:

=========== ==================== ======================================= ======================================= ===================================
reset       unit                 set by the reset                        left unknown                            read only while
=========== ==================== ======================================= ======================================= ===================================
rst_n       fill control         ``fill_ready``, port valid, skid head   registered fill word, four skid         port valid, skid count,
                                 and count, buffer and word pointers,    entries, write word, address and        ``write_enable``
                                 ``write_enable``                        buffer
rst_n       page control         buffer states, page pointers, start,    none
                                 abort, dropping, stored, replay, page
                                 limit (4,096)
rst_n       finder control       state, boot step, next base, stage      stage base positions, out base,         the stage valid bits,
                                 valid bits, out valid, compress         first, last and lane-exists flags       out valid
                                 buffer, advanced
rst_n       byte window          none                                    eight stream-word slots, own bytes of   stage valid bits; the preload
                                                                         C1 to C7, out bytes                     writes every slot at page start
rst_n       hash banks           4 x 128 bucket valid bits, C2 and C3    C1 to C3 lanes, indexes and tags,       bank winners with C3 valid,
                                 bank winners, stored valid, the two     SRAM capture words, forwarded insert    insert bits, read done,
                                 insert bits, kept bits, read done       indexes and words, kept positions       kept bits
rst_n       history arbiter      stream and preload steps, candidate     C4 stream word, C4 to C6 candidate      stream step, candidate and
                                 and grant bits, slot masks              positions                               grant bits
rst_n       history banks        read done, replay selects               SRAM capture words, hold words          read done, advanced
rst_n       rotate and compare   C7 grant bits                           C7 history bytes and distances, out     grant bits (no grant gives
                                                                         lengths and distances                   length 0), out valid
rst_n       parser               open match and its distance, span,      event distance, span, reach and bytes   ``ev_match``, ``ev_lit``
                                 limits and ends, uncovered position,
                                 tail, event valid, end, match and
                                 literal bits
rst_n       token formatter      out valid, end and limit, page byte     output bytes and count, run buffer      out valid, run count
                                 count, run count
rst_n       byte packer          row last flags, write and read          four 16-byte rows, last-row byte        write and read pointers,
                                 pointers, advance                       counts                                  row last flags
rst_n       frame port           ``frm_valid``, ``frm_last``,            ``frm_data``, two replay skid entries   ``frm_valid``, skid count
                                 ``frm_bytes``, ``frm_stored``,
                                 ``frm_restart``, port ready, skid
                                 count, reads in flight, marker, beat
                                 counts
rst_n       ring node, main side request synchronizer, ``reg_valid``,    read data and error for the ring        the acknowledge
                                 capture, acknowledge
rst_n       slice registers      page, stored and byte counters,         none
                                 scratch, stored limit (4,096), read
                                 data, error
ring_rst_n  ring node            flit index, state, response index,      ``ring_out_data``, command, data,       ``ring_out_valid``, the state
                                 request, ``ring_out_valid``, both       status
                                 synchronizers
=========== ==================== ======================================= ======================================= ===================================

So after a reset every control output of the slice is known, while
``frm_data`` is unknown until the first beat. For example, the byte window
holds whatever its slots held before the reset, and the preload at the start
of each page writes all eight slots before the first group's bytes are taken
from them. The four-state reset check runs the engine and the slice alone
from unknown registers and finds every control output known in each of the
20 cycles it checks after reset. The top's data registers (queue, in-flight
and return entries, fill and staging beats, link data) carry no reset either.

Clock H-tree
~~~~~~~~~~~~

``clk`` reaches the four slices and the top's own registers through an
H-tree that the layout draws before any signal is routed. The pin is at the
north edge in the middle of the strip, and about 57 um of M7 take it down to
the root buffer at the centre of the top region. A short trunk feeds five
head buffers, 1.6 um either side of the root, and each head starts one
branch of two hops. The first hop runs on M6 to a middle buffer in the
channel between the top region's edge and the staging SRAMs. The second runs
on M6 over a slice, with one jog of a lane pitch on M7, to an end buffer.
Four branches end 4 um from a slice's ``clk`` pin, which is that slice's
tap. The fifth ends in the top region's east channel, where a tap buffer
drives the top's own tree. With the top's registers held in the top
region, that tree, with the subtrees behind the clock gates, takes about
270 ps at SS, against 261 ps inside a slice, so the H-tree puts pad buffers
on the shorter side by that estimate: one on the top's tap in release 1.0,
two in the grade. Release 1.0's first layout left registers in the edge
strips, and its tree of about 390 ps took a chain of four pads on each
slice's tap.

The far slices' second hops (``u_slice0``, ``u_slice3``) run straight across
the near slice. The near slices' and the top's second hops turn back over
the near slice, on the M7 track that gives them the same length. So every
hop of a kind has the same length on each layer and runs over the same kind
of floor, and the five taps arrive together. The drawn hops are 0.16 um wide
on M6 and M7. They lie in a band of five lanes 0.384 um apart (A at the top
to E at the bottom), which the router may not use for other nets and which
holds no supply stack. The band sits on a gap of the M8 mesh above the
slices' ``clk`` pins. The trunk and the taps are short and are routed with
the signals.

============ ================= ======================= =========================
part         cells             lanes                   routed length
============ ================= ======================= =========================
clock pin    -                 -                       57 um, mostly M7
root         1 x BUFx16f       B                       -
trunk        -                 -                       5 um, M3 to M5
heads        5 x BUFx12f       A, C or D               -
first hop    -                 A (far slices), C (near 77.1 to 77.2 um on M6
                               slices), D (top)
middles      5 x BUFx12f       as the first hop        -
second hop   -                 jog from the first hop  148.6 um on M6, 0.4 um
                               to B (slices) or E      on M7
                               (top)
ends         5 x BUFx12f       B or E                  -
slice taps   -                 -                       4 to 6 um, M2 to M5
top branch   tap buffer        E                       the top's own tree
             BUFx12f, then
             BUFx4 pads (1 in
             release 1.0, 2
             in the grade)
============ ================= ======================= =========================

Cell names are ASAP7's, with the ``_ASAP7_75t_L`` suffix left out. The tap
arrival check (``make tap-arrival``) times each slice's ``clk`` pin and the
tap buffer's input on the final layout at SS and FF.

.. figure:: images/htree.png
   :width: 100%

   The H-tree's routed wires over the engine's floorplan (M6 blue, M7 red),
   drawn from the final layout by ``scripts/htree_figure.py`` (``make
   readme-images``). The five lanes lie within 2 um, so they merge at this
   scale.

Slice
-----

Page buffers and fill
~~~~~~~~~~~~~~~~~~~~~

A slice holds two page buffers of four history banks each (banks 0 to 3 form
buffer 0, banks 4 to 7 buffer 1). Page word ``w`` (bytes ``8w`` to ``8w+7``,
byte ``8w+j`` in bits ``8j+7:8j``) is kept in bank ``w mod 4`` of its buffer
at address ``w div 4``. Pages are filled into the buffers alternately, starting
with buffer 0 after reset. The fill port delivers the 512 words of a page in
address order. A page is complete when its 512th word has been written, and
only a complete page is compressed, so every byte the finder reads is from the
full page. A buffer is free again when the page's frame has left the slice
(the last beat of a compressed frame or of a stored frame).

Compressor enable
~~~~~~~~~~~~~~~~~

The compressor (finder, parser and token formatter) advances on one enable.
When its output FIFO cannot take the next group's bytes, the whole compressor
holds for that cycle. Stalls therefore change only when tokens appear, never
which tokens appear.

Group schedule
~~~~~~~~~~~~~~

Group ``g`` holds positions ``q = L*g + i`` for lanes ``i = 0 .. L-1``, only
those below 4,096. The groups of a page enter the finder in order, one per
enabled cycle, with no gaps. A page has ``ceil(4096 / L)`` groups; its last
group is partial unless L divides 4,096.

Hash
~~~~

For position ``q``, let ``x`` be the 32-bit little-endian word of page bytes
``q`` to ``q+3``, where a byte beyond 4,095 counts as 0. With ``rotl`` a 32-bit
left rotation::

    m = x ^ rotl(x, 15) ^ rotl(x, 7)
    h = m[12:0] ^ m[25:13] ^ {7'b0, m[31:26]}
    bank = h[1:0]    index = h[8:2]    tag = h[12:9]

Hash banks and buckets
~~~~~~~~~~~~~~~~~~~~~~

There are four hash banks (one ``fakeregfile_128x64`` each). Entry ``index``
of bank ``bank`` is a bucket of four 16-bit slots; slot ``k`` is bits
``16k+15:16k``, holding a position in bits ``11:0`` and a tag in bits
``15:12``. Slot 0 is the newest.

Each bucket has a valid bit in flops (512 in all), cleared when a page starts.

Bank selection. In each group, for each bank, the lowest lane whose hash
selects that bank is the bank's winner. A winner looks its bucket up and then
inserts its own position. A lane that is not a winner gets no candidate and
inserts nothing. Conflicts drop work; they never delay it.

Lookup. A winner sees its bucket exactly as left by all inserts of earlier
groups of the page (the RTL forwards inserts still in flight). If the bucket's
valid bit is clear there is no candidate. Otherwise the candidate is the first
slot ``k`` in order 0, 1, 2, 3 whose tag equals the lane's tag and whose
position ``p`` is below ``q``. The distance is ``d = q - p``, taken in 13 bits
(1 to 4,095).

Insert. If the bucket was valid, slots 0, 1, 2 move to 1, 2, 3 and slot 0
gets ``{tag, q}``. If it was not valid, all four slots get ``{tag, q}`` and the
valid bit is set, so no slot from an earlier page or an unwritten SRAM word is
ever used.

History reads
~~~~~~~~~~~~~

In the cycle of group ``g``'s history arbitration, each of the compressing
buffer's four banks can serve one read. Reads are granted in this order.

1. The current-byte stream. Before group 0, the stream preloads page words 0
   to 7 (two cycles, four banks each, with no lanes active). Afterwards, group
   ``g`` reads word ``c(g) = floor((L*g + L - 1) / 8) + 8`` if a new word
   begins inside the group, that is if ``floor((L*g + L - 1) / 8)`` differs
   from ``floor((L*g - 1) / 8)`` (group 0 counts as beginning word 0), and if
   ``c(g) <= 511``.
2. The lanes, from lane 0 upwards. A lane with a candidate ``c = q - d`` needs
   words ``a = c div 8`` and ``b = min((c + 7) div 8, 511)``; if ``a = b`` it
   needs one word. A lane is granted if each word it needs has already been
   granted in this cycle (the read is shared) or lies in a bank not yet taken.
   A granted lane takes the banks of its words. A lane that is not granted
   reports length 0.

Compare
~~~~~~~

A granted lane's length is the number of leading ``j`` in 0 to 7, with
``q + j <= 4095``, for which page byte ``c + j`` equals page byte ``q + j``,
stopping at the first difference. A lane without a candidate, or not granted,
has length 0. The current bytes come from the current-byte stream, the
candidate bytes from the lane's history words after an 8-byte rotation.

Pipeline
~~~~~~~~

=========== ==============================================================
stage       work
=========== ==============================================================
C0          hash of the L positions (current bytes from the window)
C1          bank winners, read address to the hash banks
C2          hash bank data registered
C3          forwarding of inserts in flight, candidate select, insert
            written, bucket valid bit set
C4          history arbitration, read addresses to the history banks
C5          history data registered, with no logic after the macro
C6          byte rotation: 8 candidate bytes from two words
C7          compare with the 8 current bytes, length 0 to 8
C8          parser (one cycle, its own feedback loop)
C9 onwards  token formatter, byte packer, output FIFO
=========== ==============================================================

The latency from a position's entry to its compare result is 8 cycles and
never changes.

Parser
~~~~~~

Matches are extended by the lanes of later groups rather than by a separate
extension unit. A lane that finds the same distance as the open match, at a
position inside or at the end of it, proves up to eight more bytes of it, so
the parser never waits for a read and a page always takes one cycle a group.
Every byte of a match has been compared by some lane.

The parser keeps the next uncovered position ``u`` (0 at page start) and an
open match ``(s, d, e)``: start, distance and end (first byte after it).
For each group, with ``q_last`` its last position and each lane's result
``(d_i, len_i)``:

1. If a match is open, it is extended to
   ``e' = max(e, max{q_i + len_i : len_i >= 1, d_i = d, q_i <= e})``, then
   limited to ``e' = min(e', s + 2051)``. It is closed if ``e' = s + 2051``,
   ``e' <= q_last`` or ``e' = 4096``: the match token ``(s, d, e' - s)`` is
   emitted and ``u = e'``. Otherwise it stays open with ``e = e'``.
2. If no match is open now, the positions of the group at or above ``u`` are
   scanned from the lowest. The first lane with ``len_i >= 4`` and
   ``q_i + len_i > q_last`` opens the match ``(q_i, d_i, q_i + len_i)``. The
   positions from ``u`` up to it become literals. With no such lane, all
   positions from ``u`` to ``q_last`` become literals. At most one match opens
   in a group. The second condition only matters for L above 4.
3. In the page's last group, a match still open is closed and emitted.

A group therefore yields at most one closed match, then a contiguous run of
literal positions, then possibly a newly opened match, in that order (the last
group may add one more closed match).

Tokens
~~~~~~

=========== ======= =================================================================
token       bytes   encoding
=========== ======= =================================================================
literal run 1 + n   byte 0 = n - 1 (0x00 to 0x7F), then the n literal bytes
match       3       byte 0 = 0x80 or (len - 4)[6:0]; byte 1 = dist[7:0];
                    byte 2 = (len - 4)[10:7] in bits 7:4, dist[11:8] in bits 3:0
=========== ======= =================================================================

Lengths run from 4 to 2,051 and distances from 1 to 4,095. The token formatter
collects literal bytes into a run. A run is written when it reaches 16 bytes,
before a match token, and at the end of the page. A match may overlap its own
output (``d < len``); a decoder copies byte by byte.

Example: a page of zeros with L = 4. Group 0 finds empty buckets, so positions
0 to 3 are literals. From group 1 on, lane 0 wins every group (all lanes hash
to one bank) and finds the previous group's position at distance 4. In the
even groups up to 1,006 its read is refused, because its second history word
lies in the bank that the current-byte stream reads, but the 8 bytes proved in
each odd group keep the match open. The match reaches 2,051 bytes in group 513
and is closed at position 2,055. Position 2,055 (lane 3, not a winner) and
positions 2,056 to 2,059 (lane 0 refused in group 514) become literals, and
group 515 opens a second match that runs to the page end. The tokens are
``03 00 00 00 00``, a match of 2,051 at distance 4 (``FF 04 F0``),
``04 00 00 00 00 00`` and a match of 2,036 at distance 4 (``F0 04 F0``), 17
bytes in all.

Stored pages
~~~~~~~~~~~~

Each slice has a stored limit, the register ``stored_limit`` (0 to 4,096,
and 4,096 after reset). Page control copies it into the page's own limit
(``page_limit_q``) in the cycle the page launches, that is when its
compression starts, and the page keeps that limit to its end. A write during
a page therefore takes effect from the next page.

The token formatter counts the page's token bytes. When the count reaches the
page's limit (``page_sum >= page_limit``, registered as ``out_limit``),
compression of the page stops, the slice sends a restart marker
(``frm_restart``) so that the top discards what it has staged for this page,
and the page is replayed raw as a stored frame of 256 beats of 16 bytes, read
from its history buffer. A page whose tokens come to fewer bytes than its
limit is never stored. The limit is at most 4,096, so a frame payload is at
most 4,096 bytes. With a limit of 0 every page is sent stored.

The stored frame bypasses the top's staging SRAM. The page stays in its
buffer, and its beats wait on the frame port until the top's link arbiter
grants the slice; the top then forwards them straight to the link. Meanwhile
the slice compresses its next page into its output FIFO, and holds once that
FIFO is full. At the reset limit, a stream of incompressible pages therefore
costs a slice alone about 964 cycles to reach the limit plus 256 for the raw
stream, about 1,220 cycles a page. Four slices give 12,313 MB/s at 1.0 GHz
(the bench's stored run, ``+test=stored``, in sign-off of ``pce_top_eco1`` in
the clean run of commit e18d3b2), less than four times a slice's rate,
because their raw streams wait for the one link.

While a stored frame waits for the link, the frame port sends no row of the
packer, so the next page compresses only as far as the packer and the
formatter can hold it. The formatter writes at most 19 bytes a group and
counts them when it takes the group. The packer takes a group only while its
ring of four 16-byte rows has at most 64 - 20 = 44 bytes used (``advance``),
and by the time it takes the group that carries the limit flag, every earlier
group of the page is in the ring. With no row of the page sent, its count
when the limit can take effect is therefore at most 44 + 19 = 63 bytes. The
hold below uses ``HELD_TOKEN_BYTES`` = 84, which adds the formatter's
20-byte output register to the ring and the group as a margin; limits from
64 to 84 are held without need, which costs only throughput. The same bound
holds while rows of an earlier compressed page still wait in the ring,
because they are ahead of the new page's rows. A page with a higher limit
cannot reach it before the earlier page's rows have left. A page with a
lower limit could, in two ways. If the earlier page waits to be replayed
stored, its last beat would clear the new page's stored flag, so the new page
would never be replayed. If the earlier page is compressed, the packer's drop
at the new page's limit would discard the rows that it has not yet sent. Such
a page is therefore not launched until the previous page's frame is done,
which page control sees as the other buffer leaving the compressing or held
state. At 4,096 this hold never applies, and the slice runs cycle for cycle as in release 1.0.

Frame port
~~~~~~~~~~

The slice sends each page as one frame on the frame port: compressed frames
as token bytes packed with no gaps into 16-byte beats (byte ``k`` in bits
``8k+7:8k``), the last beat flagged with ``frm_last`` and its byte count in
``frm_bytes`` (0 means 16). A stored page is a restart marker beat followed by
256 beats with ``frm_stored`` high, the last with ``frm_last``. The handshake
is given in ``interface.rst``.

Register ring
-------------

The ring carries 8-bit flits with a valid bit on ring_clk, from ``ring_in`` at
the west end through ``u_slice0``, ``u_slice1``, the top, ``u_slice2`` and
``u_slice3`` to ``ring_out`` at the east end. Each node has a position: 0 to 4
in that order. The packet formats and registers are in ``interface.rst``.

A node's registers live in the main domain. The ring side passes a request to
them with a four-phase request and acknowledge handshake, with two-flop
synchronizers in each direction, and waits. If the main domain is in reset, or
enters reset while the node waits, the node answers with status 1 and drops the
request. From release 1.4 the top's node answers status 0 for an access that
the main side completed before its reset (Release 1.4). Only one request may
be on the ring at a time.

Top
---

Descriptor queue and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptors are 64 bits: page frame number in bits 39:0, generation in 55:40
and id in 63:56. They queue in arrival order in the 256-entry descriptor SRAM;
``host_dsc_ready`` is low when the queue is full.

Each slice has an in-flight table of four entries (flops). A slice can take a
page when it has a free page buffer, a free table entry and no open fetch. The
dispatcher looks at the slices round-robin, starting after the last one served,
and pops the head descriptor into the first slice that can take a page. It
writes the table entry and presents the fetch request (``host_req_pfn``, and
the slice number as ``host_req_slot``) from the next cycle.

One fetch per slot. A fetch stays open from its request until the last of its
256 page data beats. The host sends the first beat no earlier than the cycle
in which it takes the request. The dispatcher never requests for a slot with
an open fetch, so the host may use the slot as a unique tag. A data beat for a
slot with no open fetch is taken, dropped and counted (``stray_beats``).

Fill path
~~~~~~~~~

Page data beats are 128 bits, tagged with their slot, and may interleave
between slots. The top splits each beat into two fill words, low half first,
and sends them to the slice at up to one word a cycle. Each slot has a buffer of
two beats; ``host_pgd_ready[s]`` is high when it has room or when slot ``s``
has no open fetch.

Generation check
~~~~~~~~~~~~~~~~

Every snoop (page frame number and new generation, one a cycle, no ready) is
compared with every valid in-flight entry. A snoop whose page frame number
equals the entry's and whose generation differs marks the entry dirty. Equal
generations do nothing. Two snoops for one page act independently.

Two rules of the dispatcher keep the check exact. A descriptor waits at the
head of the queue while any in-flight entry holds its page frame number, so
two generations of one page never overlap and leave in order. And the
dispatcher never dispatches while a fetch request is presented and not taken,
so a request is always presented in the cycle after its dispatch.

The window in which a snoop counts is fixed in port cycles. Let ``P`` be the
first cycle in which the page's fetch request is presented (``host_req_valid``
high for it) and ``H`` the first cycle in which its frame's header beat is
presented on the link, or, for a dirty page, in which its descriptor is
presented on ``host_ret``. A snoop in cycle ``t`` counts if and only if
``P - 1 <= t <= H - 3``. So a snoop on the cycle of dispatch (``P - 1``) counts,
and one that comes too late for the link arbiter's decision does not. The
check is made for every frame by the link arbiter in cycle ``H - 1``, the
grant, and the entry is freed at the end of that cycle. For a dirty page,
``H`` is the cycle in which its descriptor enters the return queue; it is
presented on ``host_ret`` then, or later if another descriptor is ahead of
it.

Staging and the link
~~~~~~~~~~~~~~~~~~~~

Each slice has a 256 x 128 staging SRAM, used as a circular buffer of
compressed frames. A restart marker rewinds the write pointer to the start of
the page's frame. The single port serves one access a cycle. When both want it,
a write goes first if the slice's frame buffer holds two beats or more,
otherwise the read.

The link arbiter takes frames that are complete (all beats staged, or, for a
stored frame, its first beat waiting on the slice's frame port), in the order
each slice produced them. Among the slices with such a frame it grants
round-robin, starting after the last slice granted (``u_slice3`` after reset,
so ``u_slice0`` comes first). A frame is granted only when its path is free in
the next cycle: a clean frame needs the link output register to be free, and a
dirty frame needs room in the return queue. In the grant cycle (``H - 1``) the
arbiter reads the entry's dirty bit.

- A clean frame leaves as a header beat, the payload beats, and a last beat
  with the CRC-32. The page's entry is freed when the header is presented.
- A dirty frame is discarded: its staged beats are skipped, or, if stored, its
  beats are taken from the slice and dropped. Its descriptor is presented on
  ``host_ret`` in cycle ``H`` and the entry is freed. A dirty frame waits for
  the grant like any other, and for room in the return queue.

Buffer depths
~~~~~~~~~~~~~

Each buffer of the top is as deep as the loop in front of it needs, so
that it never overflows and a steady stream passes at full rate. The loops
of the slice ports are derived in ``interface.rst`` (Permission handshake).

=========================== ========= ==================================================
buffer                      places    why
=========================== ========= ==================================================
staging skid buffer         5         the frame loop has four registers, so three beats
                                      follow the one that drops ``frm_ready``; ready is
                                      kept while at most one place is used, because the
                                      head beat is used from the buffer, so 1 + 1 + 3
fill router, per slot       2 beats   ``host_pgd_ready`` is registered and the host
                                      sends in the cycle it sees it, so no beat follows
                                      the one that drops it; a beat leaves as two fill
                                      words, and the second place lets the next beat
                                      land while the current one drains, which keeps a
                                      slot at one word a cycle
staging frame lengths       4         one per complete staged frame; a frame holds an
                                      in-flight entry until its grant, so there are
                                      never more than the table's four
in-flight table, per slice  4         covers the two pages that a slice's page buffers
                                      hold and two complete frames waiting for the link
staging SRAM                256 beats one frame of 4,096 bytes; a page whose tokens
                                      reach its stored limit, at most 4,096
                                      bytes, is sent stored instead
return queue                2         a dirty frame is granted only while the second
                                      place is free, so one descriptor can wait on
                                      ``host_ret`` while the next is pushed
descriptor queue            256       the depth of its SRAM; ``host_dsc_ready`` is low
                                      when it is full
=========================== ========= ==================================================

Link frame format
~~~~~~~~~~~~~~~~~

=========== ============================================================================
beat        content
=========== ============================================================================
header      bits 63:0 the descriptor, 76:64 the payload length in bytes (1 to 4,096),
            bit 77 the stored flag, the rest 0; ``link_bytes`` = 0
payload     16 bytes a beat, byte ``k`` in bits ``8k+7:8k``; ``link_bytes`` gives the
            valid bytes of the last payload beat (0 means 16), 0 on the others;
            its unused bytes are 0
CRC         bits 31:0 the CRC-32, the rest 0; ``link_last`` = 1, ``link_bytes`` = 4
=========== ============================================================================

``link_valid`` may be low between the beats of a frame.

The CRC-32 is the usual one of IEEE 802.3 (reflected, polynomial
0x04C11DB7, initial value and final XOR 0xFFFFFFFF), taken over the 16 bytes
of the header beat and of every payload beat, as sent. It equals Python's
``zlib.crc32`` of those bytes.

Workload
--------

The testbench's sustained workload is a mix of page contents that stands for
dirty pages of a server's heap and page cache, with every kind of page that
changes the finder's behaviour:

=================== ====== ====================================================
kind                share  content
=================== ====== ====================================================
records             30%    64-byte records with a few changing fields
text                25%    words drawn from a small vocabulary, with spaces
zero                10%    all zero
short matches       15%    8-byte words drawn from 16 random values
sparse              10%    mostly zero with random 8-byte values every 64 bytes
incompressible      10%    random bytes
=================== ====== ====================================================

Zero and sparse pages are common in freshly dirtied heap, records and text in
caches, and the short-match pages are the finder's worst case for token rate.
Incompressible pages (already compressed or encrypted data) are kept at 10%,
because each costs a stored frame. The figure ``engine_mbps`` is page bytes
taken per microsecond at 1 GHz in steady state, from the 8th to the 40th of
the run's 48 page ends. The locked goal is set per lane: ``engine_mbps``
divided by ``MATCH_LANES`` must be at least 3,625, which is 14,500 with four
lanes. The only-incompressible run reports its own figure.

Release 1.1
-----------

Release 1.1 adds the programmable stored limit to the slice and changes
nothing else. Against release 1.0 it differs in these points:

- ``stored_limit`` answers at slice address 0x05 (interface, Registers).
  Release 1.0 answered 0x05 with status 2, as an unlisted address.
- Page control keeps the page's own limit, loaded at launch, and the token
  formatter compares the page's count with it in place of the fixed 4,096.
- A page whose limit would be 84 or less does not launch until the previous
  page's frame is done (see `Stored pages`_).

Each slice gains 26 flops, 13 for ``stored_limit`` and 13 for the page's
copy, both reset to 4,096. At the reset value the answer at 0x05 is the one
difference from release 1.0 seen at the ports. The top's RTL is unchanged.

The release is made as a functional ECO on the routed release 1.0 layouts
rather than by a new layout. The patched RTL is synthesized as the reference
that the ECO'd netlists are checked against. In the slice the new cells
(named ``eco_*``) are placed in free space, and every cell of release 1.0
keeps its place, except the few whose function the change replaces, which
are removed. The new flops are scan flops on existing clock leaf nets, each
joined to the nearest scan chain, so the chain lengths in the integration
notes (Scan) are those of the ECO'd slice. Only the nets that changed are
rerouted. The top's layout is release 1.0's, unchanged, and takes the ECO'd
slice's views and GDS.

Sign-off runs the configurations ``pce_slice_eco1`` and ``pce_top_eco1``.
The slice's configuration starts from the release 1.0 layout and checks that
its ports, pins, outline, placement and clock tree are kept, apart from the
ECO's cells. The top's starts from the release 1.0 routed netlist and checks
that its ports, logic, netlist and clock tree are kept.

Release 1.2, the 1.1 GHz grade
------------------------------

Release 1.2 is a speed grade for the NIC whose local memory runs at
DDR5-8800. The engine's main clock is the quarter rate of that memory, so it
runs at 1.1 GHz, a period of 909 ps. The function is release 1.1's, the
stored limit included, with four lanes, the same 53 SRAMs, floorplan and
H-tree. Both levels are synthesized and laid out anew at the grade's period,
because a tenth less period is more than an ECO on the routed layouts can
recover. Release 1.1 stays the 1.0 GHz part and is still built and signed
off.

The grade's sign-off configurations are ``pce_slice_1100`` and
``pce_top_1100``, each with locked limits of its own name. Clocks, modes and
ports keep release 1.0's names (``clk``, ``ring_clk``, ``func``, ``shift``).

Timing constraints
~~~~~~~~~~~~~~~~~~

The grade's constraints are release 1.0's with the main period set to
909 ps. Every value that follows the main period follows it in the grade,
and port delays, which are absolute times, stay. In ``func`` these change:

=================================== =========== ========= =============================================
constraint                          release 1.1 grade     reason
=================================== =========== ========= =============================================
``clk`` period                      1000 ps     909 ps    the quarter rate of DDR5-8800
crossings' max delay, each way      1000 ps     909 ps    one ``clk`` period, because the ring node's
                                                          request and response words are held still
                                                          for the whole handshake
max delay from the top's ``rst_n``  1000 ps     909 ps    one period of its own clock, since the pin
                                                          reaches only the first flop of a two-flop
                                                          synchronizer; no path runs from it to an
                                                          output
``scan_en`` multicycle, setup       10          11        the whole ``clk`` periods that fit in a 10 ns
                                                          shift cycle (layout constraints only)
``scan_en`` multicycle, hold        9           10        the hold check of the edge before
=================================== =========== ========= =============================================

``scan_en`` switches only between shift cycles of 10 ns. Its paths therefore
get as many whole ``clk`` periods for setup as a shift cycle holds, ten at
1000 ps and eleven (9,999 ps) at 909 ps, and keep the hold check of the edge
before. The multicycle stands only in the layout constraints, which leave
``scan_en`` free so that shift paths get hold repair. Sign-off fixes
``scan_en`` by case analysis in both modes.

Everything else is release 1.1's. ``ring_clk`` runs at 200 MHz, and the
bound on ``ring_rst_n`` stays one ``ring_clk`` period (5 ns). In ``shift``
both clocks run at 100 MHz, so the shift constraints, their 10 ns crossing
and reset bounds included, do not change. Setup uncertainty is 30 ps and
hold uncertainty 8 ps, cells and wires carry the 5% OCV derate and the SRAMs
their 10%, and timing is signed off at the slow and fast corners as before.

The engine's port delays stay as release 1.0 gives them: 400 ps on
``host_*``, 450 ps on ``link_*``, 2 ns on the ring ports and 4 ns on every
port in ``shift``, counted from the mean clock arrival at the registers. The
neighbours' clock-to-output and their wires do not shrink with the engine's
period, so the engine's own share of each cycle shrinks instead. After the
setup uncertainty the engine keeps 479 ps of a host path (570 ps at
1.0 GHz) and 429 ps of a link path (520 ps). The per-slice budgets are
derived again for 909 ps in the budgets document.

Outline, pins and targets
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.0's outlines (762.4 x 125.0 um for the engine)
and the engine's pins in the same order on the same edges, so a chip can
take either grade in the same place. The slice's core is held at release
1.0's 136.89 x 114.21 um rather than sized from the grade's synthesized
area, which sizing and faster cells make larger. About 8% more cell area than
release 1.0's fits in it before utilization leaves 53 +-2%. The top's
outline follows from the slice's, and the macro places, the H-tree and the
supply grid are release 1.0's.

The H-tree pads the top's tap by an estimate of the top's own tree (270 ps),
which holds only while that tree stays in the top region. So the top's
registers and the chains' lockup latches are held in the region after
timing-driven placement, and the far slices' input port registers beside
their edge drivers. Each far slice's ``rst_n`` crosses the inner slice on a
driver at the region's edge and a receiver in the far slice's channel, as
its buses do, because on the distribution register's own net repair hangs
the far pin on the end of the top's load tree, past the 400 ps that the
slice allows outside.

The other targets do not change with the grade:

=================================== ==========================================
target                              value
=================================== ==========================================
tap-to-tap arrival spread           20 ps at SS and FF
skew over both levels               100 ps
insertion delay at SS               595 ps
hold buffers                        under 10% of cell area
SLVT cells                          at most 28% of cells
slice utilization                   53% (the project's band is +-2%)
die area                            slice 17,250 um2, top 100,500 um2
=================================== ==========================================

IR drop
~~~~~~~

The static drop stays within 1% of the rail in a slice and 2% at the top,
fed as in release 1.1. The macro powers of the drop analysis are dynamic
powers at 1.0 GHz and scale with the clock, so the grade takes them 10%
higher:

=================== ======= =========== ===========
macro               count   1.0 GHz     1.1 GHz
=================== ======= =========== ===========
fakeram_256x64      1       2.0 mW      2.2 mW
fakeram_256x128     4       3.5 mW      3.85 mW
fakeram7_128x64     32      1.5 mW      1.65 mW
fakeregfile_128x64  16      2.5 mW      2.75 mW
=================== ======= =========== ===========

A slice's twelve macros then come to 24.2 mW (22.0 mW at 1.0 GHz) and the
top region's five to 17.6 mW (16.0 mW). The SRAM views are typical only, so
drop and power figures that rest on them are estimates.

Throughput
~~~~~~~~~~

The testbench, its case data and the reference model are release 1.1's,
unchanged, and the grade's bench runs are release 1.1's twelve runs with a
0.909 ns clock. The bench's figures ``engine_mbps`` and ``stored_mbps``
count page bytes per cycle times 1,000, which is MB/s only at 1 ns a cycle.
Every MB/s figure of the grade is therefore the bench's figure divided by
0.909.

The locked goal divides the same way. ``engine_mbps`` divided by
``MATCH_LANES`` and by 0.909 must be at least 3,987.5 MB/s a lane, release
1.0's 3,625 times 1.1, which is 15,950 MB/s with four lanes. In the bench's
units the floor is 3,624.6 a lane, so a grade that moves exactly as many
bytes per cycle as release 1.0's floor passes. For example, the four-lane
floor of 15,950 MB/s is a bench figure of 14,498.6. The host page data port
then bounds the engine at 17.6 GB/s rather than 16.

Power
~~~~~

Power is reported at TT on the workload run, beside release 1.1's, from
sign-off's power runs on the clean clone of commit 6a465b4. The engine
draws 374.0 mW in the grade against 340.6 mW in release 1.1, and a slice
83.3 mW against 75.8 mW. The rise of 33.4 mW (9.8%) splits by kind of cell as
follows (``make power-table``, the whole table in ``runs/power_1100.rst``):

=============================================== ============ ============ ==========
kind of cell, whole engine                      release 1.1  grade        change
=============================================== ============ ============ ==========
clock tree and clock gates                      11.02 mW     11.89 mW     +0.86 mW
memories, Liberty model                         195.06 mW    213.27 mW    +18.20 mW
memories, stated power (10% higher)             104.00 mW    114.40 mW    +10.40 mW
hold repair                                     1.08 mW      1.38 mW      +0.31 mW
timing and design repair                        2.12 mW      3.28 mW      +1.17 mW
SLVT leakage                                    0.09 mW      0.10 mW      +0.02 mW
registers and latches                           20.61 mW     22.73 mW     +2.12 mW
other logic, port buffers and bus repeaters     6.60 mW      6.98 mW      +0.38 mW
=============================================== ============ ============ ==========

Nearly all of the rise is the memories, whose power scales with the clock.
The cells that sizing and hold repair added draw 1.5 mW more, the clock
network 0.9 mW, and SLVT leakage stays under 0.2 mW at TT. A memory counts
with both of its rows, because sign-off adds the stated power to its Liberty
model's. The SRAM views are typical only, so the memory figures are
estimates.

Release 1.3, an ECO-ready respin of the grade
---------------------------------------------

The 1.1 GHz grade goes into a chip, and a block in a chip must take a late
logic fix without a new set of base-layer masks. No earlier layout can,
because none carries spare cells. Release 1.3 lays both levels of the grade
out again with spare cells designed in. It starts from the grade's netlists
(release 1.1's patched sources synthesized at 909 ps) and keeps release
1.0's outlines, floorplan, H-tree and engine pins. The function is release
1.1's, cycle for cycle. Two things that release 1.2 left to an estimate or
to the router are closed with it: the top's own tree is measured and its
branch of the H-tree trimmed to the slices, and the far slices' buses run on
tracks of their own.

The configurations are ``pce_slice_r13`` and ``pce_top_r13``. Both include
the grade's locked limits, so every target is the grade's (Release 1.2,
Outline, pins and targets). The layouts are built in ``build/r13``
(``flow/r13.mk``). Every change to a script that earlier releases use is
selected by release, so releases 1.0 to 1.2 rebuild byte for byte.

Spare cells
~~~~~~~~~~~

Each level carries clusters of spare cells on a regular grid over its
standard-cell area. A cluster is a functionally complete mix, sized for the
fixes that a late bug usually needs, all in RVT:

================= ======================= ====================================
kind              cell                    use
================= ======================= ====================================
two inverters     ``INVx1``               inversion, a free polarity
NAND2, NOR2       ``NAND2x1``, ``NOR2x1`` any function, two inputs a gate
AOI22, OAI22      ``AOI22x1``,            a mux or an and-or term in one gate
                  ``OAI22x1``
XOR2              ``XOR2x2``              compare and parity
buffer            ``BUFx4``               a long wire, a split load
two scan flops    ``SDFHx1``              a new register, of the scan
                                          stage's kind
tie-low           ``TIELOx1``             the cluster's inputs
================= ======================= ====================================

A cluster's eleven cells are named ``spare_NN_KIND`` (``spare_07_nand2``,
``spare_07_flop1``) and stand in one row about 6 um long, or in two rows
(gates in one, flops in the next) where one row has no room. They are
placed and locked after the power grid and before scan and global
placement (``flow/spares.tcl``), so the placer works around them. Each
cluster takes the free row nearest a point of a regular grid, within half
a pitch; a point with no room that near gets none, and two points that
find the same room get one cluster. The slice's grid covers its core, the
top's its region between the inner slices, the port fences and the SRAM
pin channels included, since the placer puts registers in both.

Every gate input and each flop's D, SI and SE are tied to the cluster's
tie-low cell through one net, ``spare_NN_lo``, and every output is open. The
tie nets and the gates are kept from repair, which would otherwise give each
input a tie cell of its own. A spare flop's clock pin is joined to the
ungated ``clk`` net before clock tree synthesis, so the tree builder takes
it as an ordinary sink and the timer sees no unclocked register. After the
tree it hangs on an ungated leaf. Spare flops are in no scan chain. The
floorplan and scan check exempts them by their name, ``spare_*``, and
nothing else, and still catches an unchained functional flop.

================================== ================ ================
figure                             slice            top
================================== ================ ================
grid pitch                         19.6 x 19.0 um   24.0 x 24.6 um
clusters                           34               35
spare cells                        374              385
share of the level's cells         1.45%            1.14%
farthest register from a cluster   13.4 um          18.4 um
================================== ================ ================

The share is of each level's final cells: the top's 33,753 cells hold many
repair and hold buffers, and its grid is set by the 20 um reach rather than
by the share. Sign-off's checks see spares as cells that drive nothing; no
item of either configuration reported them, so no listing was needed. The
own spare check (``scripts/check_spares.py``, part of ``make checks-r13``)
holds each level to this plan and gives the spares by master.

Metal-only ECO
~~~~~~~~~~~~~~

The metal-only ECO stage (``eco/metal.mk``, ``scripts/eco_spares.py``,
``flow/eco_metal.tcl``) takes an RTL patch on release 1.1's patched sources
and changes only metal and vias:

1. The patched RTL is synthesized with the grade's settings. The registers
   whose next state differs from the routed netlist's are found by
   simulation.
2. Where a single routed input pin can take a net of the new netlist, it is
   rewired. What is still missing is built from routed nets and spare gates,
   or copied from synthesis and mapped onto the spare masters alone (INV,
   NAND2, NOR2, AOI22, OAI22, XOR2, BUF, SDFH, and the tie cell for
   constants). Each mapping is checked over all its input values.
3. Each new gate takes the nearest free spare of its master. The whole
   patched netlist is simulated against the new synthesis before an edit is
   written.
4. The used spares' tie connections are cut, the new connections made, and
   only the touched nets are routed again. Every other net's wiring is held
   as special wiring while the router runs. No cell is added, moved,
   resized or removed, fill included.
5. A used spare flop keeps its ungated leaf when the register it implements
   is ungated in the patched RTL. Otherwise its clock pin moves to the leaf
   net of the very clock gate that drives that register, since clock gates
   are proved as enables. It joins a scan chain of its own clock inside the
   same gate's group, between neighbours on that leaf: a hop between groups
   would need a hold buffer that a metal-only change cannot add, and the
   ring chain is never a candidate.
6. Setup and hold of the new paths, in both modes at SS and FF, and the
   clock-pin slew of every used flop are reported with the rest of the
   layout held (``flow/eco_metal_timing.tcl``). A new clock wire to a spare
   flop can be long on a leaf whose driver a metal-only change cannot
   resize.

The stage is judged by sign-off's frozen check (base layers, pins, pin order
and outline kept; the used spares and the rewired cells named in its
exception, with the reason) and by its routing, LVS, equivalence, RTL,
slack, clocks and electrical items. Its rehearsal on the release 1.3 slice
is recorded in the run record of the rehearsal (``make eco-metal-rehearsal``,
``make eco-metal-signoff``), in a scratch configuration that is not
released.

The top's tree, measured
~~~~~~~~~~~~~~~~~~~~~~~~

The H-tree's fifth branch feeds the top's own tree. Release 1.2 matched it
to the slices by a fixed estimate of the top's tree (270 ps, found by trial)
and compared two different statistics: the slice's latest register from its
Liberty view, and the top's mean register arrival. Release 1.3 measures
both sides the same way, as the mean clock arrival at the clk flip-flops at
SS: for the slices, the arrival at each slice's ``clk`` pin plus the slice's
own mean from its routed layout (``flow/clock_mean.tcl``); for the top, its
flip-flops' arrivals. The flow holds no estimate of the top's tree.

The trim runs in two steps:

1. After the top's tree is built, the branch gets whole pads while one more
   brings the top nearer the slices. The last pad's master and the tap
   buffer's master are then chosen among buffers of several drives and
   flavours, whose delays lie a few picoseconds apart (``htree::trim``).
   This step reads placement estimates.
2. After routing, the top is measured again on extracted wires
   (``flow/trim.tcl``). The branch's head, middle, end and tap buffers and
   any pad change flavour only, which keeps every footprint and wire. The
   finish stage applies the choice. On placement estimates the drawn hops to
   the slices read about 10 ps slow, and this step takes that out.

A trim stands only when flat hold passes at FF and flat skew is within
100 ps at SS and FF. Flat timing of both levels reports the two means and
their difference.

Far slices' buses
~~~~~~~~~~~~~~~~~

The far slices' 448 crossing nets, 446 of their buses and each far slice's
``rst_n`` (see Release 1.2), run on M6 lanes of their own over the
inner slices (``flow/far_tracks.tcl``), in the gaps between the M8 straps'
via stacks, clear of the H-tree's tracks. Each net gets its own free track,
as near its pins' height as the others allow, and the lane is drawn as fixed
wiring before global routing. The router joins it at both ends with short
M7 jogs, and each lane is then cut back to the router's joins. The strong
drivers stay at the top region's edge and the receivers in the channel
beside the far slice. No supply via is removed, so the drop runs see the
same grid. The slice's feed points are generated again from release 1.3's
top.

The port registers of the far slices' inputs are held beside their edge
drivers, as in release 1.2. In release 1.3 placement's repair had put
buffer chains between some of them and the inverters behind their outputs,
which hid the registers from that step. The chains now go with the pins'
own buffers, and 596 registers are held.

Release 1.4, slice fencing
--------------------------

Release 1.3 goes into the NIC's next chip as the 1.1 GHz grade. A part with
one slice that fails manufacturing test (an SRAM bit, a datapath fault) is
then scrap, because the dispatcher hands pages to every slice in turn. The
product line wants to sell such a part as a three-slice engine at three
quarters of the throughput, and the host's driver wants to take a slice out
of service while traffic runs and learn when it has drained. Release 1.4
adds slice fencing for both, and mends two faults of the top's resets.
Against release 1.3 it differs in these points:

- ``slice_control`` answers at top address 0x06 (interface, Slice control).
  Up to release 1.3 the top answered 0x06 with status 2, as an unlisted
  address.
- The dispatcher gives no new page to a slice whose enable bit is clear.
- The ring domain's reset reaches the main domain through a two-flop
  synchronizer, which only the enables' reset reads.
- The top's ring node answers a write that took effect with status 0, even
  when the main domain enters reset before the response (see `An access
  that meets a main reset`_).

At 0xF and outside a reset the engine is release 1.3, cycle for cycle. The
slice is release 1.3's, byte for byte, with its views and GDS, and the top
is laid out again on all layers with release 1.3's top flow, so the engine
keeps release 1.3's outline and pins. The configurations are
``pce_slice_r13`` and ``pce_top_r14``. The top is built in ``build/r14``
(``flow/r14.mk``) from release 1.1's patched sources with release 1.4's own
patch (``eco/release_1_4.patch``) applied after it, and releases 1.0 to 1.3
rebuild byte for byte beside it.

The enables and their reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan flops have no reset pin, so, as for every register here, the
enables' reset is logic on D. While the main domain is in reset the bits
load 0xF once both domains have been seen in reset together for 32 clk
cycles in a row, and otherwise keep their value. Outside reset a write to
0x06 loads bits 3:0 of its data the cycle after the access. Two more flops
make that delay: ``slice_write`` takes the access's write and address
decode while ``reg_valid`` is high, and ``access_done`` is ``reg_valid`` one
cycle later. The ring side holds the write data until its acknowledge, which
comes several cycles later, so the data is still there. The delay keeps the
ring's held command bits, a crossing bounded to one ``clk`` period, to a few
gates ahead of a flop. ``busy`` is not stored. It is decoded from the
dispatcher's page counts (``busy[s]`` is ``pages[s] != 0``) and joins the
enables in the register block's read-data select.

A reset of the main domain alone must keep the fence. The host re-sends its
descriptors as soon as the main domain leaves reset (integration notes,
Neighbours), and the round-robin restarts after ``last_served`` = 3, so the
first descriptor goes to ``u_slice0`` a few cycles later. A rewrite of
``slice_control`` would have to cross the ring first (six flits, the hops to
the top's node and the node's two-flop handshake), which takes far longer.
Had ``rst_n`` alone restored 0xF, a part with ``u_slice0`` fenced for a bad
history bit would send wrong frames with a good CRC. A reset of the ring
domain alone loses no page and keeps the fence as well, so only a reset of
both domains together restores 0xF.

The register block is in the main domain, so the ring's reset has to be
seen there. ``u_ring_reset_sync.rst_n``, the ring domain's reset after its
own two ring_clk flops and distribution register, passes two more flops on
clk, ``ring_reset_meta`` and ``ring_in_reset_n``, which have no reset of
their own. The ring's reset thus arrives in the clk domain at most three
ring_clk and three clk cycles after its pin, and leaves it as late after
the pin rises: up to about 17 ns in ``func``. A main reset that starts in
that time is seen together with the ring's for at most about 17 clk
cycles, though the pins never overlap. With both pins low together for the
minimum reset length, the two domains are seen in reset together for more
than 60 ns in ``func``, where the ring's 16 cycles set the length at 80 ns,
and for far longer in ``shift``. The enables therefore load 0xF only after
32 clk cycles in a row with both seen in reset. The count is a shift
register of 32 flops (``both_in_reset``), which takes a one in each such
cycle and clears on any other. It reaches all ones after 32 such cycles
whatever it held before, which a counter does only from a known clear, and
the first reset after power-up gives it none. No legal stimulus tells a
count of 32 from any between about 17 and 60, so the bench checks both
ends (resets of one domain each that follow closely, and full resets of
the minimum length), not the count itself.

The crossing list of ``pce_top_r14`` names the enable flops and
``slice_write`` as destinations of the ring's register data, and
``ring_reset_meta`` as the first flop of a synchronizer.

The enable in the slice choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The enable is a fourth term of the dispatcher's ``can_take[s]``, beside a
free page buffer (``pages[s] != 2``), a free in-flight entry and no open
fetch. ``can_take`` drives the round-robin, which gives ``found`` and
``chosen``. ``found``, with the head's own checks and an empty request
register, is ``pop``. The path fans out from there:

- ``pop`` is the enable of the request register's clock gate
  (``u_dispatch.u_request_gate``), which loads ``host_req_pfn`` and
  ``host_req_slot``.
- ``pop`` pops the descriptor queue: its occupancy, its head buffer's count
  and index, and the next state of ``host_dsc_ready``. The descriptor
  SRAM's inputs follow registered counts only, so ``pop`` does not reach
  them.
- ``pop`` sets ``host_req_valid`` and ``last_served``, and with ``chosen``
  it gives ``dispatch[s]``, which writes the slice's in-flight table and
  counts its page.

The enable itself comes straight from a flop and arrives early, so what it
costs this path is the extra term in ``can_take`` and the load that the
``busy`` taps add to the page counts.

An access that meets a main reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to 0x06 loads the enables at the end of the cycle after
``reg_valid``, the edge at which the node's acknowledge rises. In release
1.3's node the main side cleared the acknowledge on ``rst_n``, and in
``RING_WAIT`` the ring side tested the main domain's reset before the
acknowledge. A main reset one cycle after the write then left an
acknowledge of one clk cycle, which the ring side's two ring_clk flops
catch only now and then, and the node answered status 1 for a write that
had changed the enables, which keep their value through the reset.

The top's node (``HOLD_ACKNOWLEDGE`` set) keeps its acknowledge through a
main reset until the request falls, and the ring side tests it before the
reset. The acknowledge rises only at an edge outside the main reset, the
same edge as the enables' write, so an access that the main side completed
is answered with status 0, and one that the reset stopped with status 1
and no change. It rises at least one clk cycle before the main domain's
reset reaches the node, so no ring_clk edge can take the reset into the
ring side's synchronizer without taking the acknowledge as well. The request's synchronizer on the main side has no reset
there, so that the acknowledge falls only when the request does; a full
reset clears the request, and so the acknowledge, through the ring's
reset. A slice's node keeps release 1.3's handshake (the parameter is
clear), since a main reset clears every register that it writes and the
slice is release 1.3's hardened block.

Layout and sign-off
~~~~~~~~~~~~~~~~~~~

The top is laid out with release 1.3's flow and settings (Release 1.3):
spare cells in 35 clusters, the H-tree with its fifth branch trimmed to the
slices' mean register arrival by measurement, and the far slices' buses on
their M6 lanes. The chains' lockup latches are held in the top region with
the scan-chained registers, because the placer pulls them toward
``u_slice2``'s scan pins on its far edge, where the top's tree reaches them
only with several more levels (``runs/r14_layout.rst``). The far slices'
``rst_n`` keeps the distribution register's net without a crossing of its
own, which in this layout reaches it within the slice's budget.

``pce_top_r14`` includes the grade's locked top limits, so every target is
the grade's, unchanged. It names release 1.4's sources and bench, release
1.3's slice views and GDS, and the top's own feed points. ``make
checks-r14`` runs every own check of release 1.3 on the engine with release
1.4's top, the engine's pins held to release 1.3's.

The top's tap
~~~~~~~~~~~~~

The tap spread counts the top's own tap, which the trim moves, because it
picks the flavours of the fifth branch's head, middle, end and tap buffers
and its pads. Release 1.4 keeps release 1.3's trim, and the spread is
14.7 ps at SS (``make checks-r14``), within the 20 ps target, against 8 ps
or so among the four slices' taps. A later change of the flow could build
the fifth branch as the slices' branches are built, so that its tap arrives
with theirs, and put the trim below the tap, in the top's own tree. The
spread would then return near the slices', and the top's registers would
still meet the slices' mean arrival.
