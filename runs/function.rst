Testbench, mutants and coverage
===============================

The engine testbench runs twelve times (``tb/runs.txt``) on the RTL in the
two-state simulator and in the four-state one (``make bench``,
``make bench-4state``), and sign-off runs it again with mutants and coverage.
All figures below are from the RTL of commit b7996e4 with the testbench of
the commit that records this file.

Figures
-------

======================== ========== ==========================================
figure                   value      run
======================== ========== ==========================================
engine_mbps              14,891     ``+test=workload`` (locked goal: 14,500)
page_cycles              1,100      ``+test=workload``, mean over 48 pages
stored_mbps              12,320     ``+test=stored``, 24 incompressible pages
zero page                1,051      ``+test=r1``, cycles per page
record page              1,052      ``+test=r1``
short-match page         1,051      ``+test=r1``
20-byte-match page       1,052      ``+test=r1``
======================== ========== ==========================================

The workload and the only-incompressible run give the same figures on the
final netlists: sign-off's gate-level runs of the final clean-checkout run
(commit 726ea65) printed ``engine_mbps 14891`` and ``stored_mbps 12320`` with each
level's final netlist in place, the slices' at the slice level and the top's
at the top level.

The short-match pages (8-byte words drawn from 16 values) take the same
1,051 cycles as a zero page, because matches are extended by the lanes of
later groups and the parser never waits for a read. The stored rate is lower
than the specification's estimate of 13.3 GB/s because the run holds only six
pages a slice, so the first fill and the last drain weigh in.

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

Coverage
--------

Lines 99.8% (1,244 of 1,246) and branches 99.2% (505 of 509) at the top,
against 90%, in the clean-checkout run. Not reached: the fill skid buffer
(its read, two lines and two branches, since the top sends a page only to a
slice with a free buffer, so fill beats never wait), the finder's boot step
that waits for the packer (the packer is always ready then), and the
assertion enable's branch for a reset that ends before four edges (every
reset in the testbench is longer).
