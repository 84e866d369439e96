Trial synthesis for MATCH_LANES
===============================

We synthesized the complete slice RTL once for each legal value of
``MATCH_LANES``, with the project's synthesis script at the slow corner
(``make lanes-sweep``, RTL of commit e409961). Since that commit only
registers whose value after reset matters carry a reset, so the counts hold
a reset gate only before those registers.

=========== ======== =========== ============= =================================
MATCH_LANES cells    registers   area (um2)    engine limit at 1 GHz
=========== ======== =========== ============= =================================
2           18,890   5,468       6,814         7.9 GB/s (2,068 cycles a page)
3           20,373   5,708       7,024         11.8 GB/s (1,386 cycles a page)
4           21,836   5,940       7,242         15.7 GB/s (1,045 cycles a page)
5           23,701   6,180       7,489         16 GB/s, host port bound
6           25,087   6,412       7,694         16 GB/s, host port bound
=========== ======== =========== ============= =================================

Choice
------

The rule takes the value from 2 to 4 whose count comes nearest 24,000. That
is 4, at 21,836 (2,164 under), against 3,627 under for three lanes and 5,110
for two. ``MATCH_LANES`` stays 4 in ``rtl/pce_pkg.sv``. The locked throughput
goal is now per lane, ``bench_engine_mbps`` / ``bench_match_lanes`` of at
least 3,625 MB/s. The workload run gives 14,891 MB/s with four lanes, which is
3,723 a lane.

Five lanes would come nearer 24,000 (23,701) but are recorded, not chosen,
and six likewise. The host's page data port carries 128 bits a cycle, so it
bounds the engine at 16 GB/s. Five lanes at the locked 3,625 MB/s a lane would
need 18,125 MB/s, which the port can never deliver, so the per-lane goal could
not be met. The reference model also gives a lower workload compression ratio
above four lanes, because a refused history read closes an open match when
eight proved bytes do not reach past the next group. Over the 48 workload
pages of ``tests/cases`` (``page_payload`` of ``model/pce_model.py`` with
``lanes`` set):

=========== ============= ================= ===============
MATCH_LANES payload bytes compression ratio stored pages
=========== ============= ================= ===============
2           98,590        1.99              5
3           110,768       1.78              5
4           106,489       1.85              5
5           145,514       1.35              5
6           150,024       1.31              5
=========== ============= ================= ===============

Earlier counts
--------------

The first sweep (RTL of commit aa8b926, counts unchanged at b7996e4) had a
synchronous reset on every register, and each reset took a gate of its own.
It chose 4 against the rule, which gave 3 then, because three lanes could not
reach the goal of 14,500 MB/s for the engine that stood at the time.

=========== ======== =========== =============
MATCH_LANES cells    registers   area (um2)
=========== ======== =========== =============
2           23,013   5,468       7,193
3           24,652   5,708       7,421
4           26,662   5,940       7,675
5           28,550   6,180       7,921
6           30,018   6,412       8,158
=========== ======== =========== =============
