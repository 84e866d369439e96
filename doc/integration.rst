Rysy-PCE integration notes
==========================

The engine is a 6:1 strip of about 750 x 125 um between the host DMA block on
its north edge and the link transmit pipeline on its south edge. This note
lists what the neighbours and the chip's clock, reset, scan and power plans
must provide. The ports themselves are specified in the interface document.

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

Register ring. The ring enters at the west end and leaves at the east end on
``ring_clk``. The ring master outside the engine keeps one request on the ring
at a time and waits for the response at ``ring_out``.

Clocks
------

``clk`` enters at the north edge at the centre of the strip. Inside the
engine, a scripted H-tree on M6 and M7 carries it from a root buffer at the
centre to one tap per slice (the slice's ``clk`` pin) and a fifth branch to
the top's own tree. The chip's clock tree sees one sink at the engine's
``clk`` pin. ``ring_clk`` enters at the west edge and is asynchronous to
``clk``.

In mode ``shift`` both clocks run at 100 MHz and ``scan_en`` is high. The
engine has no capture mode of its own; a capture uses ``func`` timing.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the engine's pins and are
synchronized inside. Both must stay low for at least 16 ring_clk cycles and at
least 80 clk cycles. They may be asserted alone or together, in any order.
During a reset of a domain, every handshake output of that domain is low.

Scan
----

The engine has nine scan chains (``scan_in[8:0]``, ``scan_out[8:0]``):
chains 0 to 7 on ``clk`` and chain 8 on ``ring_clk``. Each runs west to east
through ``u_slice0``, ``u_slice1``, the top's own segment, ``u_slice2`` and
``u_slice3``, and each level ends each chain with a lockup latch on its own
clock. Scan inputs are sampled and scan outputs change on the rising edge of
the chain's clock.

Power
-----

The top's grid uses M8 and M9, fed from bumps above the strip. M6 and M7
carry no supply straps. A static IR drop of 3% is shared as 2% for the top's
grid and 1% inside each slice.

The chip's bump map is not part of this block, so the drop analysis at bump
sites assumes one: 16 um pads in three rows over the strip, VDD and VSS
alternating along each row, each rail every 50 um. A sparser map gives more
drop than the figures in the README. The feed points are written by ``make
top-power-sources`` into ``signoff/pce_top.power.toml``, and sign-off's drop
run of the top is fed there.

=================== ======= ============================
macro               count   power for the drop analysis
=================== ======= ============================
fakeram_256x64      1       2.0 mW
fakeram_256x128     4       3.5 mW
fakeram7_128x64     32      1.5 mW
fakeregfile_128x64  16      2.5 mW
=================== ======= ============================

Deliverables
------------

``make views`` builds the hand-off views: the slice and engine GDS, LEF,
Liberty at the slow and fast corners, netlists, SPEF and the SDC of each mode.
The per-slice port budgets are in the budgets document, and the H-tree's tap
arrival report and flat timing across both levels are built by
``make signoff``.
