Testbench, mutants and coverage
===============================

The engine testbench runs twelve times (``tb/runs.txt``) on the RTL in the
two-state simulator and in the four-state one (``make bench``,
``make bench-4state``), and sign-off runs it again with mutants and coverage.
Beside the engine (``dut``) it holds a standalone slice (``solo``), which
only the ``slice`` run clocks and drives, at the slice's own pins. Sign-off
counts it as a fifth copy of the slice at the slice level. The figures
below are from sign-off's runs of design, bench, coverage and mutants on the
RTL of commit 2bc593c (port registers at every slice pin), whose commits
the tables name.

============== ===========================================================
run            what it covers
============== ===========================================================
``workload``   48 pages of the workload mix, ``engine_mbps``
``stored``     incompressible pages, ``stored_mbps``
``r1``         cycles per page for each kind
``reset``      main resets in the middle of a fill and of traffic
``min_reset``  resets of the minimum length, swept across ring accesses
``stalls``     host, link and return stalls, with dirty pages
``snoop``      snoops at the edges of the generation window
``queue_full`` the descriptor queue full behind a held link
``sequence``   page sequences; then ``link_ready`` withdrawn while each
               beat of a frame waits (header, 256 payload places and the
               CRC beat of both kinds of frame); then each staging SRAM
               filled with the link shut, so that a restart marker arrives
               behind a beat that waits for a place, and a link that takes
               one beat in eight at the start of a stored frame, which
               fills the staging skid buffer to its five places
``ring``       register accesses over the ring, then resets of one
               domain raced against ring accesses
``edges``      late matches after a stored limit, and pages that the
               testbench builds, checked against the model's frames
``slice``      the standalone slice, below
============== ===========================================================

The ring reset cases were a run of their own (``ring_reset``). They now run
whole, after the ring accesses, in the ``ring`` run, because sign-off takes
at most twelve runs and the slice needed one. Nothing of them was left out.

Figures
-------

======================== ========== ==========================================
figure                   value      run
======================== ========== ==========================================
engine_mbps              14,879     ``+test=workload`` (locked goal: 14,500)
page_cycles              1,101      ``+test=workload``, mean over 48 pages
stored_mbps              12,313     ``+test=stored``, 24 incompressible pages
zero page                1,052      ``+test=r1``, cycles per page
record page              1,052      ``+test=r1``
short-match page         1,052      ``+test=r1``
20-byte-match page       1,053      ``+test=r1``
======================== ========== ==========================================

These are the figures of both levels' sign-off runs of commit 761966f.
Before the port registers, on the RTL of commit b7996e4, the first three
were 14,891, 1,100 and 12,320.

The workload and the only-incompressible run give the same figures on the
final netlists: sign-off's gate-level runs of the final clean-checkout run
(commit 726ea65) printed ``engine_mbps 14891`` and ``stored_mbps 12320`` with each
level's final netlist in place, the slices' at the slice level and the top's
at the top level.

The short-match pages (8-byte words drawn from 16 values) take the same
1,052 cycles as a zero page, because matches are extended by the lanes of
later groups and the parser never waits for a read. The stored rate is lower
than the specification's estimate of 13.3 GB/s because the run holds only six
pages a slice, so the first fill and the last drain weigh in.

The slice at its own pins
-------------------------

The slice is handed over alone, so the ``slice`` run drives the standalone
copy at its own pins, as ``interface.rst`` gives them, with the engine's
clock stopped. The run's fill sender keeps the permission in an input
register of its own and sends a word only if it saw ``fill_ready`` high two
cycles before, every frame beat is checked against the same rule, and every
beat is compared with the model's payload or, in a stored frame, with the
page itself.

- Fill. Four pages go back to back, so the third waits for a free page
  buffer and its first words go into the fill skid buffer. The testbench
  counts the words that arrive after the permission falls and fails above
  four, and the RTL asserts that the skid buffer never overflows. It held
  four words once for each page buffer.
- Frame stalls. ``frm_ready`` is withdrawn for one to three cycles in every
  five, at a phase that moves on with each frame, and for two cycles from
  one to six cycles after each restart marker. The run fails unless it saw
  the permission withdrawn at every offset from 0 to 63 cycles into a frame
  and from 6 cycles before a marker to 6 after it. Two cycles before a
  marker is left out, because the marker, like any beat, needs the
  permission at the pin then. One stored frame also waits through a stall
  of 300 cycles.
- Page buffers. Ten pages of the mixed set in the order 1, 5, 0, 2, 1, 3,
  4, 5, 6, 1, of which 1 and 5 are stored, follow the fill pages. Over the
  run the slice sends 14 frames, six of them stored, two from page buffer 0
  and four from buffer 1.
- Reset. The clock runs with ``rst_n`` high, and a reset pulse of two cycles
  comes before the full reset. This reaches the short-reset branch of the
  assertion enable (``pce_check_enable.sv`` line 17), which keeps the
  slice's assertions off until a whole reset.

``make bench-depth`` runs the ``sequence`` and ``slice`` runs again in the
four-state simulator, with a probe bound into every staging and fill
control, and fails unless a staging skid buffer was filled to five, a
restart marker arrived behind a beat held by a full staging SRAM, and the
slice's fill skid buffer was filled to four. The probe is not in the
sign-off testbench, which may not reach inside the design. For commit
761966f it printed:

::

    depth: dut.g_staging[0].u_staging.u_depth_probe 5 of 5, 0 markers behind a held beat
    depth: dut.g_staging[1].u_staging.u_depth_probe 5 of 5, 1 markers behind a held beat
    depth: dut.g_staging[2].u_staging.u_depth_probe 5 of 5, 1 markers behind a held beat
    depth: dut.g_staging[3].u_staging.u_depth_probe 5 of 5, 0 markers behind a held beat
    depth: solo.u_fill.u_depth_probe 4 of 4, 0 markers behind a held beat

In commit 761966f all twelve runs pass in both simulators: ``make bench``
took 35.4 s for the twelve runs together (``sequence`` 6.4 s, the longest),
under sign-off's 40 s, and ``make bench-4state`` passed as well.

Pages made by the testbench
---------------------------

The six pages that the ``edges`` run builds from its plans (two tail pages,
two fill pages and two hash-collision pages) are also written by the model,
from the same plans and random stream, as the case set ``made``
(``python3 model/make_cases.py``, whose command heads every case file). The
testbench checks that each page it builds equals the model's byte for byte
and then compares every frame of it with the model's exact frame, where it
used to decode the first frame and make the other slices repeat it.

Mutants
-------

The first sign-off run of mutants at the top caught 24 of 30 (85% needed).
The survivors showed real gaps in the testbench. No test made a page of slot
0 dirty, so a stuck dirty compare in slice 0's table went unseen; no test
read the counters right after a reset; no page had a token in the group right
after a stored page's limit, so stale formatter output was never seen; and
nothing bounded how many pages a slice could be sent. The testbench now makes
a page dirty in every in-flight entry, reads every register after a reset,
adds late-match pages after a stored page (the ``edges`` run), and checks at
every fetch request that the slot cannot hold more than two pages.

============================== ============== =============== ==========
run                            all (of 30)    control (of 20) verdict
============================== ============== =============== ==========
top, first                     24             18              FAIL
top, improved testbench        28             18              PASS
slice, first                   27             18              PASS
slice, first clean checkout    27             18              PASS
top, first clean checkout      28             18              PASS
slice, pages made by the bench 27             20              PASS
top, pages made by the bench   28             19              PASS
============================== ============== =============== ==========

The mutants are drawn from the RTL, so the assertion enable added to the
slice (commit 663d1e4) drew a new set at both levels. The first clean-checkout
run (commit abfe063) left five survivors at the slice and four at the top.
The edges run now also sends pages that the testbench builds from a plan of
zero, random and copy parts (tail pages that reach the stored limit only with
their last tokens, fill pages that bring the output FIFO to within a few
bytes behind a stored frame, and hash collisions). The first frame of such a
page is checked by decoding and becomes the expected frame that every other
slice must repeat. That caught the bucket-valid reset held active, a packer
byte enable stuck high and a rotate-compare length constant.

The six survivors of the final run change nothing that the engine's pins can
show. At the slice: the fourth skid entry's write enable stuck low (the top
sends a page only to a slice with a free buffer, so the skid buffer is never
used), ``page_room[14]`` stuck low (no lane end reaches 13 bytes past the
group base), and a history bank's ``read_done`` stuck high (the SRAM model
holds its last read word, so capturing every cycle reads the same). At the
top: the packer hands a row to the frame port one byte later (timing only),
the fill push taken while waiting (the same unused skid path), and a
page-table buffer select that the top's dispatch rules keep harmless. Pages
built by the bench are checked by decoding and across slices, not against
the reference model's exact tokens.

Slice at its own pins and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port registers of commit 2bc593c changed the RTL, so both levels drew
new mutants. The last record's six survivors went as follows.

================================== ===========================================
survivor                           outcome
================================== ===========================================
fill skid entry 3 write enable     caught at the slice by the ``slice`` run
stuck low
fill push taken while waiting      caught at the slice by the ``slice`` run;
                                   at the top it is drawn in one slice of the
                                   engine, whose skid buffer no engine run can
                                   fill (below)
``page_room[14]`` stuck low        proved equivalent (``make proofs``)
``read_done`` stuck high           caught at the slice by ``queue_full`` once
                                   the SRAM model stopped keeping its read word
packer row hand-off one byte later still survives at the top
page-table buffer select           still survives at the top
================================== ===========================================

``page_room[14]`` is read only with lane ends 13 or more bytes past the
group base, and a lane ends at most 11 past it, because the compare reports
at most 8 equal bytes. ``formal/parser_room.eqy`` proves the parser with the
bit held low equal to the parser as written, with every register matched
and the lane lengths limited to 8 by ``formal/parser_lanes.sv``. The
compare's length register takes a new count at every advance and in every
cycle of reset, so that limit holds after any reset. Without the limit the
same proof fails, on ``ev_reach``.

``read_done`` gates the capture of a history bank's read word. The model of
the history SRAM kept its read word until the next read, so capturing in
every cycle captured the same word again. The macro does not keep it, so
the model now scrambles the word at every edge without a read
(``rtl/macros/fakeram7_128x64.sv``). Every run passes with it in both
simulators, and the stuck enable is caught.

The new draw at the slice left one more survivor, the tag register of hash
bank 3 read with bit 3 inverted (``tag3[15]``). Every lookup compares and
every insert writes that same register, so bank 3's buckets hold the tag
with that bit inverted and every compare gives the same answer. Buckets
that were never written are not read, because of the bucket valid bits.
``formal/hash_tag.eqy`` proves it: its gate is the mutant with bank 3's
bucket words XORed with the inverted bit of each slot's tag on their way
into the SRAM and the forwarding registers and again on their way out, which
recodes what storage holds one to one and changes nothing else, so the gate
behaves as the mutant does and all its registers and SRAM words match the
RTL's. All 2,863 partitions are proved in about three minutes, and leaving
out the recoding of the forwarding register makes the proof fail.

Sign-off still counts both proved survivors, because its own proof, with
the SRAMs cut out, does not decide them. ``make proofs`` runs in CI, and an
undecided or failed partition fails it. In commit 761966f it printed:

::

    proof parser_room: PASS, 78 partitions
    proof hash_tag: PASS, 2863 partitions

At the top every mutant is drawn in one place, here in one of the engine's
four slices, and the standalone slice does not carry it. Six survive there,
26 of 30 and 18 of 20 against bars of 26 and 14, the same in the first run
on the new RTL and in the last:

- the fill push with ``write_now & ~waiting`` stuck high, in ``u_slice3``.
  The engine sends a page only to a slice with a free page buffer, so no
  engine run fills a slice's fill skid buffer. The slice level catches it
  with the ``slice`` run.
- the packer hands a row to the frame port one byte later (``used > 17``,
  in ``u_slice3``). Frames are the same, only later, and the specification
  gives no cycle-exact latency.
- ``fill_claim_buffer`` compared as always equal in ``u_slice3``'s page
  control, so a claim also marks the other page buffer as filling. Pages
  alternate between the buffers, and by the time a buffer is claimed the
  other one is compressing, held or free, whose next steps do not read
  that state.
- ``out_base[1]`` stuck low in ``u_slice1``'s finder. With four lanes every
  group base is a multiple of four, so that bit is low in every valid group.
- the bucket valid rows' reset lost in ``u_slice1``. Every page start clears
  them before any lookup.
- the formatter's output register loaded at every advance in ``u_slice1``
  (``ev_valid`` stuck high in ``take``). The packer reads that register only
  beside its valid bit.

The last three change nothing at the pins and are now proved (below).


=============================== ============== =============== ==========
run                             all (of 30)    control (of 20) verdict
=============================== ============== =============== ==========
slice, before (726ea65)         27             20              PASS
top, before (726ea65)           28             19              PASS
slice, port registers (b931788) 27             20              PASS
top, port registers (b931788)   26             18              PASS
slice, 761966f                  28             20              PASS
top, 761966f                    26             18              PASS
=============================== ============== =============== ==========

The rows of commit b931788 are the first runs on the new RTL, with the slice
run and the made pages but before the SRAM model was corrected. Both
survivors left at the slice in commit 761966f are proved equivalent.

Proofs of the top's survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sign-off run of the top's mutants alone on commit 2c3bda3, whose RTL and
testbench are those of commit 761966f, drew the same mutants and left the
same six survivors:

::

    survivor 7 (all): rtl/pce_byte_packer.sv:119: bit 0 of a constant inverted in 'used > 7'd16' (u_slice3)
    survivor 15 (all): rtl/pce_finder_control.sv:123: u_slice1.u_finder.u_control.out_base[1] stuck at 0
    survivor 16 (all): rtl/pce_fill_control.sv:59: 'write_now & ~waiting' stuck at 1 (u_slice3.u_fill.push)
    survivor 27 (all): rtl/pce_bucket_valid.sv:29: '!rst_n' stuck at 0 (u_slice1, g_bank[2].g_row[1].row)
    survivor 100 (control): rtl/pce_page_control.sv:132: 'fill_claim_buffer == 1'(b)' stuck at 1 (u_slice3)
    survivor 109 (control): rtl/pce_token_formatter.sv:141: ev_valid stuck at 1 in 'advance & ev_valid' (u_slice1)

We looked for an engine stimulus for each before writing a proof. None of
them shows at the engine's pins, so the three in ``u_slice1`` now have
proofs in ``make proofs`` and the three in ``u_slice3`` stay as listed
misses.

==== ========================================== ===================================
no.  cause                                      outcome
==== ========================================== ===================================
15   every group base is a multiple of four     proved, ``formal/finder_base.sby``
27   every page start clears the row before     proved, ``formal/bucket_reset.sby``
     any lookup
109  an event without ``ev_valid`` carries no   proved, ``formal/formatter_take.sby``
     literal, match or end
16   the fill skid buffer is never used in      listed miss
     the engine
100  a third page never reaches a slice         listed miss
7    frames are the same, only later            listed miss
==== ========================================== ===================================

These three proofs are miters rather than partition proofs, because each
mutant leaves registers that differ from the RTL's in states that nothing
reads. Each miter holds the RTL's module and a copy with the mutant's change,
written by ``formal/make_mutant.py`` under a name of its own, on the same
inputs, from a start of zeros as in sign-off's own proof, and the engine must
prove every assertion.

- ``finder_base`` compares the finder's page control with the copy whose
  ``out_base[1]`` is held low, on free inputs. PDR finds the invariant
  (``next_base`` and every stage base are multiples of four) in a few seconds.
  Holding ``out_base[2]`` low instead fails in 27 steps.
- ``bucket_reset`` drives both copies of the hash banks from one finder
  control on free inputs. The register files are cut out, both copies get
  the same free read word, and every register file pin must match, so a real
  register file would give both the same word. Its lemmas say that the rows
  differ only while the control is idle with no valid stage, and that a
  bucket valid bit or forwarded word read in that time reaches only
  registers that no valid group reads. k-induction proves them at depth 4 in
  about 45 s. With the row's clear taken away as well, the first lemma fails
  in the base case.
- ``formatter_take`` feeds one parser's events into both copies of the
  formatter, each followed by its own byte packer, and the parser advances
  on the packer's enable as in the slice. The packers' results must match.
  Its lemmas: an event without ``ev_valid`` has no literal, match or end,
  so the extra loads write an empty string, which the packer reads only
  beside its valid bit, and move no run byte that is read. k-induction
  proves them at depth 6 in about 2 minutes.

Sign-off still counts these three, because its own proof does not decide
them. The three in ``u_slice3`` are not equivalent at the slice's pins, only
at the engine's:

- Survivor 16 takes away the push into the fill skid buffer. The slice
  pushes only a word that arrives while its fill buffer is taken, that is,
  a page sent to a slice that holds two. The dispatcher counts a slice's
  pages against the frames whose last beat reached the staging, and the
  slice frees the buffer in the cycle after it loads that beat into its
  frame port register, before the beat has left the slice. The next page's
  first word then still has the dispatch, the fetch and the fill path
  ahead of it. Host and link stalls only delay both sides. The ``slice``
  run, which drives the slice's pins directly, fills the skid buffer to
  four.
- Survivor 100 marks both page buffers as filling on a claim. The other
  buffer is then compressing or held, and the mutant would only matter if a
  fill then wrote into it, which again needs a third page in the slice. A
  claim meets the other buffer full only in the cycle of its full flag or
  of its launch, and both come later in the same process and win.
- Survivor 7 hands a packer row to the frame port once 18 bytes are in the
  ring instead of 17. The last row of a page is flagged and the write
  pointer jumps to the next row, so nothing waits for good. Frames and
  tokens are the same, and only some beats, and behind a stalled link the
  compressor's enable, come later. The specification gives the page time
  as about 20 cycles over one cycle a group and fixes no latency at the
  frame port, so we wrote no test for it.

================================ ============== =============== ==========
run                              all (of 30)    control (of 20) verdict
================================ ============== =============== ==========
top, 761966f                     26             18              PASS
top, mutants alone (2c3bda3)     26             18              PASS
top, with the proofs (fc35a90)   26             18              PASS
slice, with the proofs (fc35a90) 28             20              PASS
================================ ============== =============== ==========

These are sign-off's own counts, which leave out ``make proofs``. With its
proofs the top has 28 of 30 and 19 of 20 caught or proved, and the slice 30
of 30 and 20 of 20, whose two survivors (``tag3[15]`` and
``page_room[14]``) are those proved before. For commit fc35a90
``make proofs`` printed:

::

    proof parser_room: PASS, 78 partitions
    proof hash_tag: PASS, 2863 partitions
    proof finder_base: PASS, 4 s
    proof formatter_take: PASS, 129 s
    proof bucket_reset: PASS, 39 s

The testbench is unchanged. ``make bench`` passed all twelve runs in 28.2 s
together on the same commit.

Coverage
--------

=========================== ======================= =======================
run                         lines                   branches
=========================== ======================= =======================
top, before (726ea65)       99.8% (1,244 of 1,246)  99.2% (505 of 509)
top, 761966f                100% (1,235 of 1,235)   99.8% (514 of 515)
slice, 761966f              100% (829 of 829)       99.7% (324 of 325)
top, fc35a90                100% (1,235 of 1,235)   99.8% (514 of 515)
slice, fc35a90              100% (829 of 829)       99.7% (324 of 325)
=========================== ======================= =======================

The bar is 90% at both levels. Before, the fill skid buffer (two lines and
two branches) and the assertion enable's branch for a reset that ends
before four edges were not reached, because the engine sends a page only to
a slice with a free buffer and every reset in the testbench was longer. The
``slice`` run reaches both. The one branch left at both levels is the
finder's boot step that waits for the packer
(``pce_finder_control.sv`` line 74), because the packer is always ready
then.
