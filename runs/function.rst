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
final netlists: sign-off's gate-level runs of the clean-checkout run (commit
abfe063) printed ``engine_mbps 14891`` and ``stored_mbps 12320`` with each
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
slice, clean checkout          27             18              PASS
top, clean checkout            28             18              PASS
============================== ============== =============== ==========

The mutants are drawn from the RTL, so the assertion enable added to the
slice (commit 663d1e4) drew a new set at both levels. Survivors of the
clean-checkout run, slice: the fourth skid entry's write enable stuck low
(the top never fills the skid buffer that far), ``page_room[14]`` stuck low
in the parser, a history bank's ``read_done`` stuck high, the bucket-valid
table's reset stuck active, and one byte enable of the packer's first row
stuck high. Top: the packer's ``used > 16`` compare made ``used > 17``, the
fill push taken while waiting, the page table's buffer select stuck, and one
length constant of the rotate compare. The ones that no stimulus at the
engine's pins can reach are named as such in ``signoff/pending``.

Coverage
--------

Lines 99.8% (1,244 of 1,246) and branches 99.2% (505 of 509) at the top,
against 90%, in the clean-checkout run. Not reached: the fill skid buffer
(its read, two lines and two branches, since the top sends a page only to a
slice with a free buffer, so fill beats never wait), the finder's boot step
that waits for the packer (the packer is always ready then), and the
assertion enable's branch for a reset that ends before four edges (every
reset in the testbench is longer).
