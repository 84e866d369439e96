Rysy-PCE design review
======================

The plan was reviewed against the requirements alone, by readers who had no
part in it and worked concrete cases through it by hand. A second review of
the plan added cases D1 to D4, and a review of the closure changes cases C1
to C3. Each row gives the failing case, its severity,
the fix taken into the plan (or the reason for none) and the test or run that
shows the fix holds. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A parser that waits for each extension's final length takes about
       1,550 cycles for a zero page and 1,580 for a page of 100 matches of
       20 bytes, against about 1,100.
     - high
     - Superseded by D1: there is no separate extension unit, and matches are
       extended by the lanes of later groups, so the parser never waits.
     - ``+test=r1`` (cycles per page for zero, record, short-match and
       20-byte-match pages); model and bench compare tokens
   * - R2
     - A random page reaches 4,096 token bytes near input byte 3,855 and adds
       a 256-cycle replay. With the next frame's writes sharing the single
       staging port, a stored drain held the link about 350 cycles.
     - medium
     - Pages that shrink are never stored. Stored frames now bypass staging
       (D4). The all-incompressible rate is stated and measured apart from the
       workload.
     - ``+test=stored`` (``stored_mbps``), ``+test=workload``
       (``engine_mbps``)
   * - R3
     - ``rst_n`` alone while slot 2 had taken 100 of 256 beats: the host's
       remaining 156 beats became the start of the next page, which left with
       mixed data and a good CRC.
     - high
     - The host DMA block and the link pipeline reset their channels on
       ``rst_n`` (integration notes). A beat for a slot with no open fetch is
       taken, dropped and counted.
     - ``+test=reset``
   * - R4
     - With ``link_ready`` low, slice 0 held a staged frame, a compressing page
       and a filling page, and dispatch needed a fourth in-flight entry; a
       descriptor was lost. A stalled ``host_ret`` did the same.
     - high
     - Dispatch waits for a free page buffer and a free in-flight entry, with
       four entries a slice.
     - ``+test=stalls``
   * - R5
     - One valid bit per bucket covered four slots, so slots 1 to 3 kept the
       previous page's positions, and a stale position passed the range check.
     - high
     - The first insert after a clear writes all four slots; distances are
       taken in 13 bits and a candidate must lie before the position.
     - ``+test=sequence``; four-state simulation after reset
   * - R6
     - History banks rotated R90 or R270 put their M4 supply stripes parallel
       to the slice's M5 straps, so they had no grid connection.
     - high
     - Macros are placed only in R0, MY, MX or R180, in facing pairs across
       8 um pin channels.
     - floorplan check in CI; sign-off macros and grid checks
   * - R7
     - The staging SRAMs (16.72 x 84 um) did not fit the south half of a
       125 um top region.
     - medium
     - They stand upright, one pair at each side of the top region, pins
       toward the centre.
     - top floorplan picture and placement run
   * - R8
     - The slice's drop run was fed along its whole M5 straps while the top
       fed them only at its via stacks, so the M5 between stacks counted at
       neither level.
     - medium
     - The slice's drop run is fed only where the top's via stacks land.
     - slice sign-off ir, fed at those points; the top's sign-off ir, fed
       at the bump sites of an assumed map (figures in the README)
   * - D1
     - Short extended matches. On a page of 8-byte words from 16 random
       values, a parser that waits for a separate extension unit spends about
       5 cycles on each 8-byte match, about 2,560 cycles a page.
     - high
     - The extension unit is replaced by extension through the lanes of later
       groups: a lane that finds the open match's distance at a position
       inside or at its end proves up to 8 more bytes. The parser's decision
       needs only the current group's results, so a page takes one cycle a
       group on any data.
     - ``+test=r1`` (short-match pages, cycles per page); model tests
   * - D2
     - Two open fetches on one slot: a host that treats the slot as a unique
       tag may return the second page first, and the frame leaves with the
       wrong bytes and a good CRC.
     - high
     - A slot's next fetch is requested only after the last beat of its open
       fetch (interface, Requests that meet).
     - bench assertion on ``host_req`` in every run
   * - D3
     - With every slice port registered on both sides, a usual valid/ready
       handshake either duplicates or loses a beat.
     - high
     - The fill and frame ports use a permission handshake: a beat moves in
       every valid cycle, ready is a registered permission, and each receiver
       has a skid buffer sized to its loop, four places in the slice and five
       in the staging (interface, Permission handshake).
     - every bench run (frames checked beat by beat), ``+test=stalls``
   * - D4
     - Only incompressible pages: draining a stored frame from staging blocks
       the next page's frame writes, about 1,480 cycles a page or 11 GB/s.
     - medium
     - A stored page stays in its history buffer and streams through the
       frame port straight to the link when granted, so replay and drain are
       one pass (about 1,220 cycles a page for a slice alone).
     - ``+test=stored`` (``stored_mbps`` 12,320 over 24 pages, against about
       11,000 with staging)
   * - C1
     - With ``frm_valid`` entering a top register before the staging's ready
       logic, the frame loop has four registers and three beats follow the
       one that drops ready. An incompressible page fills the staging SRAM
       behind a staged frame, one beat waits in the skid buffer, and the
       restart marker and stored beats bring the count to five: the two-bit
       write index wraps onto the head and the frame leaves with a good CRC
       over damaged payload.
     - high
     - The interface gives the loop and the ready rule of each receiver cycle
       by cycle (Permission handshake). The staging's skid buffer has five
       places and keeps ready while at most one is used; the slice's fill
       skid buffer keeps four, since the fill loop still has four registers.
     - ``+test=slice`` (fill ready and frame permission withdrawn at every
       offset), ``+test=sequence`` (link stalls at every beat, the staging
       filled behind a restart marker), ``make bench-depth`` (every skid
       buffer seen at its depth), the overflow assertions, the staging unit
       bench (``runs/port_boundary.rst``)
   * - C2
     - Without the data registers' reset, five lanes come nearest 24,000
       cells, but need 18,125 MB/s under the per-lane goal, which the
       128-bit host port cannot carry, and compress the workload at 1.35
       against 1.85.
     - medium
     - The nearest-count rule runs over two to four lanes. Five and six are
       synthesized and recorded with the reason, and four is kept.
     - ``make lanes-sweep`` (``runs/lanes_sweep.rst``)
   * - C3
     - The boundary registers and the larger skid buffers take the top from
       18,657 cells to about 19,700 against the estimate of 14,000.
     - low
     - The specification's planned sizes of both levels are the measured
       counts, by unit, with each buffer's depth derived.
     - synthesis counts in ``runs/port_boundary.rst`` and
       ``runs/reset_policy.rst``; specification, Levels and sizes

Release 1.1
-----------

The release 1.1 change (specification, Release 1.1) was reviewed in cases E1
to E5, in the same form as above. E6 was found later, while the bound of E1
was derived from the packer's RTL. The runs are those of the patched
testbench, and sign-off runs are named by their configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A lost page at low limits. With a limit of 0 in every slice and the
       link busy for over 512 cycles, page N reaches its limit and its
       restart marker waits for the link. Page N+1 launches in the other
       buffer, since launch does not look at the stored flag, and reaches
       its limit at once while the flag is still set. N's last beat then
       clears the flag, so N+1 is never replayed, and a later compressed
       frame can leave under N+1's descriptor. In release 1.0 a page reaches
       4,096 only through sent rows, and no row is sent while a stored frame
       waits.
     - high
     - A page does not launch until the previous page's frame is done if
       its limit would be at or below what the packer and formatter can hold
       with no row sent. That is at most 63 bytes, derived in the
       specification (Stored pages); the hold uses 84 as a margin. It never
       applies at 4,096.
     - ``+test=queue_full``, four slices at limit 0 with the link held off
       for 1,000 cycles, every page accounted for against the model's
       frames; the same case in ``+test=slice`` at the slice's pins
   * - E2
     - The ring run probes 0x05 as an unlisted address and expects status 2,
       so not every existing run passes unchanged.
     - medium
     - The answer at 0x05 is named as the one visible difference from
       release 1.0, and the patched testbench probes 0x06 instead.
     - ``+test=ring`` in the patched testbench
   * - E3
     - With only the 13 flops of ``stored_limit``, a write during a page
       changes that page's limit at once.
     - medium
     - Page control keeps a per-page copy loaded when compression starts,
       26 flops a slice in all.
     - ``+test=sequence``, a write during a page whose frame keeps the old
       limit; ``+test=slice`` at the slice's pins
   * - E4
     - The top's frozen-layout check cannot run when the top's final layout
       is its own start, so the top's ECO configuration could never pass.
     - medium
     - The top's start is its release 1.0 netlist, and the check keeps its
       ports, logic, netlist and clock tree.
     - sign-off of ``pce_top_eco1``
   * - E5
     - New flops outside the scan chains would break full scan, while the
       scan shift check still passed on the old chains.
     - medium
     - The new flops are scan flops, joined to the nearest chain by the ECO,
       and the chain lengths in the integration notes are renewed.
     - ``make checks-eco1``: the floorplan and scan check and the scan shift
       run on the ECO'd slice
   * - E6
     - The hold of E1 looked only at a waiting stored page. A compressed page
       whose last rows still wait in the packer, because the link holds the
       frame port off, lets the next page launch. With a limit of 47 or less
       (at least one padded row of the earlier page is in the ring) that
       page can reach it at once, and the packer's drop then discards the
       earlier page's unsent rows, whose frame never ends.
     - high
     - The hold lasts until the previous page's frame is done, whichever way
       that page is sent.
     - ``+test=queue_full`` and ``+test=slice``: limits of 0, 17 and 60
       written while a compressed page's rows wait at the frame port, every
       page accounted for against the model's frames; with the earlier hold
       the runs at 0 and 17 fail

Release 1.2
-----------

The 1.1 GHz grade (specification, Release 1.2, the 1.1 GHz grade) was
reviewed against the released design, the grade's locked limits and the
testbench in cases G1 to G7, in the same form as above. None of them is a
fault of the function, and G4 is the only one of medium severity. Sign-off
runs are named by their configuration, the bench runs are release 1.1's at
the grade's period, and the figures are those of the clean-checkout run of
commit e18d3b2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The throughput floor was first 3,988 MB/s a lane. Since 3,625 / 0.909
       is 3,987.9, a grade that moves exactly as many bytes per cycle as
       release 1.0's floor would fail it by rounding.
     - low
     - The floor is 3,625 times 1.1, 3,987.5 MB/s a lane, in the grade's
       locked limits.
     - ``+test=workload`` at the grade's period and the goal
       ``engine_mbps_per_lane`` in the sign-off of ``pce_top_1100``
       (4,096 MB/s a lane)
   * - G2
     - The bench's ``engine_mbps`` and ``stored_mbps`` count bytes per cycle
       times 1,000, so a grade column that copies them understates the
       grade by 9%.
     - low
     - Every MB/s figure of the grade is the bench's figure divided by
       0.909 (specification, Release 1.2, Throughput).
     - the README's grade column against the goal's figure in the sign-off
       report of ``pce_top_1100`` (16,384 MB/s in both)
   * - G3
     - The written reason of the scan enable's multicycle counted a shift
       cycle as ten main periods, which is eleven at 909 ps. The value of ten
       stayed safe, but the reason was wrong.
     - low
     - Every constraint and reason that follows the main period is written
       from the period, and the grade's constraints set it to 909 ps: the
       crossings' and ``rst_n``'s bounds of one period, and the multicycle
       of the whole periods in a 10 ns shift cycle (specification, Release
       1.2, Timing constraints).
     - the grade's constraints as read in the shift mode of
       ``pce_slice_1100`` and ``pce_top_1100``; the multicycle of eleven
       periods in the grade's layout timing (the run record of the grade, ``runs/grade_1100.rst``)
   * - G4
     - The slice's outline was sized from its synthesized cell area, so the
       grade's upsized netlist would get a larger slice and break the top's
       floorplan.
     - medium
     - The grade holds release 1.0's slice core of 136.89 x 114.21 um.
       About 8% more cell area fits before utilization leaves 53 +-2%.
     - the floorplan check and the targets check on the grade's layouts
       (``make checks-1100``, slice utilization
       53.4%)
   * - G5
     - The same outline alone does not let a chip take either grade in the
       same place, since the engine's pins could move along its edges.
     - low
     - The grade's top floorplan places every pin where release 1.0's
       routed top has it (``flow/pce_top_pins.tcl``), since the pin placer
       slid 531 of 547 pins with the grade's own netlist.
     - the grade top's pins against release 1.1's, pin by pin, by the own
       check on the final DEFs (``make checks-1100``, its pin-order item)
       and by the comparison of the two releases' LEF views
       (``make views-1.2``)
   * - G6
     - The power report named only the clock and SLVT leakage as causes of
       the grade's rise in power.
     - low
     - The report also gives the macro powers and the cells added by sizing
       and hold repair, each with its share of the rise.
     - the grade's power table beside release 1.1's (specification, Release
       1.2, Power)
   * - G7
     - The bench's make rules pass ``+period_ns=1``, so own checks that run
       the bench would run the grade at 1.0 GHz.
     - low
     - The grade's own checks run at its period.
     - the grade's scan shift and four-state checks, whose logs give the
       period (``build/checks/1100/scan/shift.log``, ``build/checks/1100/xcheck/top.log`` and ``slice.log``)

Release 1.3
-----------

The plan for the ECO-ready respin of the grade (specification, Release 1.3)
was reviewed against the released design (the H-tree, scan and floorplan
scripts and the grade's run record) and the grade's locked limits, in cases
S1 to S7. Four are of high severity; each is fixed in the plan and in the
flow. Sign-off runs are named by their configuration, and the figures are
those of the clean-checkout run of commit 9a5ef1a.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spare flops with their clock pins tied low are unclocked registers,
       for which sign-off's constrained item has no listing, so both
       configurations would fail in both modes at every corner.
     - high
     - A spare flop's clock pin joins the ungated ``clk`` net before clock
       tree synthesis, and its D, SI and SE are tied low.
     - the constrained and clocks items of ``pce_slice_r13`` and
       ``pce_top_r13``; the spare check's clock item (``make checks-r13``)
   * - S2
     - "The nearest leaf net and the nearest chain" for a used spare flop can
       pick a leaf behind a clock gate that the patched register lacks
       (equivalence fails), a chain position between two gate groups (a
       hold buffer that a metal-only change cannot add) or the ring chain.
     - high
     - The flop takes the leaf of the very gate that drives its register in
       the patched RTL, or stays ungated, and joins a chain of its own clock
       inside that gate's group; the ring chain is never a candidate.
     - the rehearsal's equivalence item, its shift-mode hold at FF and the
       chain neighbours in its record (``make eco-metal-signoff``)
   * - S3
     - Clearing bands for the far buses the way the H-tree's tracks are
       cleared removes the via stacks over ``u_slice1`` and ``u_slice2``
       that feed them, and the top's drop was 1.71% of 2%.
     - high
     - The lanes use the M6 gaps between the straps' via stacks, with no
       supply via removed, and the slice's feed points are generated again
       from release 1.3's top.
     - the ir items of ``pce_slice_r13`` and ``pce_top_r13``, the feed
       points from ``make r13-slice-power-sources``
   * - S4
     - The H-tree's target took the slice's latest register (its Liberty
       view) and the top's mean register arrival, so an exact measurement of
       the top's tree would land the top on the slices' latest register and
       fail flat hold at FF.
     - high
     - The trim equalizes the top's and the slices' mean clk flip-flop
       arrival at SS, both taken the same way, and stands only when flat
       hold passes at FF and flat skew is within 100 ps.
     - flat timing of release 1.3 at SS and FF with the trim's figures
       (``make checks-r13``)
   * - S5
     - The floorplan and scan check fails on any scan flop outside a chain,
       so every spare flop would fail it.
     - low
     - It exempts ``spare_*`` by name and nothing else.
     - its self-test, which still catches an unchained functional flop
       among spares (``make checks-r13-selftest``)
   * - S6
     - The H-tree, its tracks and the top grid also serve releases 1.0 to
       1.2.
     - low
     - Every change is selected by release.
     - releases 1.0, 1.1 and 1.2 rebuilt byte for byte in the clean run
   * - S7
     - A used spare flop's new clock wire can be long on a leaf whose driver
       a metal-only change cannot resize, which can break the clock-pin slew
       limit.
     - low
     - The ECO stage reports the clock-pin slew of every used flop.
     - the rehearsal's record and its electrical item

Release 1.4
-----------

The plan for slice fencing, then a metal-only ECO on release 1.3's routed
top, was reviewed against release 1.3's RTL (the dispatcher, the top's
register block, the ring node and the descriptor queue), its testbench, the
metal-only stage and its rehearsal record, the project's spare and
floorplan checks and the top's sign-off configuration, in cases F1 to F8.
One is of high severity and four of medium; each is fixed in the plan.
Release 1.4's top has since been laid out again on all layers
(specification, Release 1.4, slice fencing), which makes F2 and F4 moot.
Cases F9 to F11 are faults of the top's resets that simulation at the
engine's ports showed after the plan was fixed. They change the RTL, so the
top was laid out again with their fixes.
Bench runs are those of the testbench as release 1.4's patch leaves it,
sign-off runs are named by their configuration, and the figures are in the
run records named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``enable``, reset to 0xF by ``rst_n``, was lost on a main-domain
       reset alone. The host re-sends its descriptors at once and
       ``last_served`` resets to 3, so the first went to ``u_slice0`` long
       before a rewrite could cross the ring. With ``u_slice0`` fenced for a
       bad history bit, wrong frames left with a good CRC.
     - high
     - ``slice_control`` loads 0xF only when both domains are seen in reset
       together for 32 clk cycles in a row, and keeps its value through a
       reset of either alone. The ring's reset reaches the main domain
       through a two-flop synchronizer that the crossing list names.
     - the reset cases of ``pce_top_r14``'s bench: ``u_slice0`` fenced
       through ``rst_n`` alone in mid-traffic and through ``ring_rst_n``
       alone, with no request to slot 0 from the first cycle after, and
       0xF after a full reset; the four-state reset check of release 1.4
       (``make checks-r14``)
   * - F2
     - The spare check fails every used spare, and the floorplan and scan
       check exempts every ``spare_*`` flop from the chain rule, so a used
       enable flop left out of its chain would pass and full scan would be
       lost.
     - medium
     - Both checks read the stage's list of used spares. An unused spare
       keeps release 1.3's rules, and a used flop must be in a chain.
     - moot: the top laid out again uses no spare, and ``make checks-r14``
       holds every spare to release 1.3's rules and every register to a
       chain
   * - F3
     - The top catches 26 of 30 mutants against a bar of 26, and the bench
       checked that a fetch request was legal but not which slice the
       round-robin should pick. A mutant holding another slice's gating
       term low left every frame right and survived.
     - medium
     - The bench checks each request's slot against its own round-robin
       over the enabled slices that can take a page, and each ``busy`` read
       against its own page count.
     - the mutants item of ``pce_top_r14`` at 26 of 30 or better, and a
       hand-made mutant with one gating term stuck low that the bench
       fails, recorded in release 1.4's run record
   * - F4
     - Each top cluster has one NAND2, one NOR2 and one buffer, and only
       about 15 clusters lie in the top region's middle, so a fix of 40 to
       50 gates would reach clusters 40 to 70 um away and break the 20 um
       hop rule. The ``busy`` taps also load the page counts where the
       slice-choice path starts, and the stage timed only new paths.
     - medium
     - AOI22 and OAI22 with paired inputs serve as NOR2 and NAND2, spares
       are bound by distance to the cone, the stage counts the fix's gates
       by master against the spares within reach before it patches and
       stops if short, and its timing report covers every path through a
       net that gains a load.
     - moot for the top laid out again; the metal-only attempts' records
       are in ``runs/r14.rst``, and the slack and electrical items of
       ``pce_top_r14`` time the new layout
   * - F5
     - ``host_dsc_ready`` falls only with 256 descriptors queued, and
       draining them after re-enabling takes at least 65,536 cycles, 3.4
       times the workload's run, against twelve runs under 40 s together.
     - medium
     - The queue is filled by fencing, the first frames' order is checked
       after re-enabling, and a mid-traffic reset ends the run, as in the
       queue-full run. Fenced throughput is measured over the fewest pages
       that give it.
     - ``pce_top_r14``'s bench, the twelve runs timed together and
       recorded in release 1.4's run record
   * - F6
     - The new registers keep spare instance names, which the top's
       crossing list for the ring's register data does not name, so the
       crossings item would fail.
     - low
     - ``pce_top_r14`` names the enable flops and the synchronizer, now by
       their RTL names.
     - the crossings item of ``pce_top_r14``
   * - F7
     - CI took 23.0 minutes at release 1.3, and release 1.4 adds a
       configuration's bench and early sign-off.
     - low
     - CI stays under 30 minutes, and its record says which runs it takes.
     - CI's record on a fresh clone
   * - F8
     - The plan named the port ``host_desc_ready`` (it is
       ``host_dsc_ready``), had ``pop`` drive the descriptor SRAM's inputs
       (they follow registered counts only), and moved the unlisted-address
       probe to 0x07, which the ring run already probes.
     - low
     - The plan's text is corrected.
     - none needed
   * - F9
     - A domain's valid and ready output registers took the distributed
       reset, which falls at the third edge after the pin, so they cleared
       at the fourth. With ``host_dsc_valid`` held, a descriptor was taken at
       that edge into a queue that the same edge cleared, ``ring_out_valid``
       carried a flit one ring_clk cycle into the reset, and
       ``host_pgd_ready`` stayed 0 for a cycle after the reset ended.
       Releases 1.0 to 1.3 share this top.
     - medium
     - Those registers take a port reset, the synchronizer's second flop,
       one edge ahead, in every release. The tops of releases 1.0 to 1.3
       are laid out again; their slices are unchanged.
     - every run of the bench of releases 1.0 to 1.3 (outputs low from the
       fourth edge of a reset, at their working value in the fourth cycle
       after it) and of ``pce_top_r14``'s (each reset's window checked
       output by output, with transfers offered up to the third edge and
       in the first cycle after); all twelve runs fail on release 1.0's
       and 1.1's RTL before the fix, and release 1.4's on its RTL before
       its own mend
   * - F10
     - A main reset that began within about 17 ns of a ring reset's end was
       taken for a full reset, because the ring's reset reaches the clk
       domain late: the enables loaded 0xF and a page went to the fenced
       slice.
     - high
     - The enables load 0xF only after 32 clk cycles in a row with both
       domains seen in reset; a full reset of the minimum length gives more
       than 60, two resets of one domain each at most about 17.
     - the reset run of ``pce_top_r14``'s bench: ``u_slice0`` fenced, a
       ring reset and then a main reset 0.1 to 12 ns after it (seven
       gaps), no request for slot 0 and 0xE read back; it fails on the RTL
       before the fix
   * - F11
     - A ``slice_control`` write done one cycle before the main domain
       entered reset left an acknowledge one clk cycle long, which the ring
       side caught only now and then, and it tested the reset first: the
       write took effect and was answered with status 1.
     - medium
     - The top's node keeps its acknowledge through a main reset until the
       request falls and tests it before the reset; a slice's node, whose
       registers the reset clears, keeps release 1.3's handshake.
     - the min_reset run: a write of 6 over 9 met by a main reset 60 to 84
       clk cycles after its first flit, in thirds of a cycle, status and
       enables agreeing, and an ID read of each node raced the same way,
       whose status 1 must carry the request's data; it fails on the RTL
       before the fix
