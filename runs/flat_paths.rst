Flat timing paths by class
==========================

Flat timing links the four slices' netlists under the top's and times the
engine as one design, so a path can start at one level and end at the other.
``make flat-paths-NAME`` sorts the timed paths into classes by where they
start and end, and gives the worst setup and hold path of each class in both
modes at SS and FF, with the clock arrival at the launch and the capture end.
Engine ports count as the top's, and a clock gate's enable ends a path as a
register's input does.

================ ==========================================================
class            paths
================ ==========================================================
top              between the top's registers and clock gates
ports            from an engine input to the top, or from the top to an
                 engine output
slice to top     from a slice's register to the top or an engine output
top to slice     from the top or an engine input to a slice's register or
                 clock gate
slice            inside one slice, the worst of the four
================ ==========================================================

The first two classes are the paths inside the top. The target fails when a
class has no path, when the report of a class's worst path is missing from
the log, or when the worst of the classes is not the engine's, since every
path must fall in a class. ``make flat-paths-selftest`` checks that on three
faulty copies of a finished run (a class's rows taken out, a report section
taken out, a session's table missing), and a run on release 1.2's top
extraction with release 1.3's netlist failed as it should, with no table and
2,496 nets without parasitics. A release is one more entry of
``FLAT_PATHS_RELEASES`` in ``scripts/flat_paths.mk``: its name, its top's
sign-off configuration and its slice's.

The arrivals are clock latencies as timed, in ps. At setup the launch end is
late-derated and the capture end early-derated, and at hold the other way
round. The delays of the engine's ports count from a reference register that
the port constraints take near the mean clock arrival over every register,
so at an engine input the launch arrival is that register's.

Runs
----

Both releases were timed on the sign-off outputs (final netlists and
extraction) of the clean-checkout run of commit 9a5ef1a, with
``SIGNOFF_OUT`` set to that run's sign-off folder, from a checkout of
bb4f3e6 with these scripts added, on two threads:

.. code-block:: console

   $ make flat-paths-1100 SIGNOFF_OUT=CLEAN/signoff CHECK_THREADS=2
   $ make flat-paths-r13 SIGNOFF_OUT=CLEAN/signoff CHECK_THREADS=2
   ...
   flat paths: PASS

Release 1.2 goes by the grade's name, as in ``make checks-1100``. Each took
40 s for its four sessions. Their engine figures are those of the
clean run's ``make checks-1100`` and ``checks-r13``: setup +54.4 and
+13.4 ps at SS, hold +21.1 / +11.0 and +20.6 / +11.9 ps at SS / FF. The
flat timing check now reads the engine through ``scripts/flat_engine.tcl``,
which both scripts share, and on release 1.3 it gave that run's four logs
again line for line (the thread count and file names aside).

Release 1.2
-----------

Mode ``func``. The top's clk flip-flops arrive at 440.0 ps on average at SS
and the slices' at 400.0 ps, so the top is 40.0 ps late (24.5 ps at FF).

============ ===== ======= =============== ======= =============== ==============================================
class        check SS ps   launch/capture  FF ps   launch/capture  worst path at SS
============ ===== ======= =============== ======= =============== ==============================================
top          setup +90.3   435.4 / 390.3   +290.8  258.7 / 231.7   g_staging[2].u_staging.skid_read_index[1] to
                                                                   u_link_arbiter.link_data[39]
ports        setup +57.9   402.2 / 374.6   +230.3  266.9 / 222.0   host_pgd_slot[0] to u_fill_router.last_error
slice to top setup +364.9  399.3 / 388.0   +608.7  241.6 / 234.9   u_slice0/u_fill.ready_q to u_port0.fill_permit
top to slice setup +177.5  436.2 / 338.2   +465.3  257.5 / 187.5   u_main_reset_sync.rst_n to
                                                                   u_slice2/u_registers.pages_q[18]
slice        setup +54.4   409.6 / 341.2   +307.7  244.3 / 205.7   u_slice0/u_parser.dist_q[6] to
                                                                   u_slice0/u_parser.tail_len_q[0]
top          hold  +21.1   374.4 / 433.7   +11.0   221.6 / 254.6   u_link_arbiter.active_slice[1] to
                                                                   g_staging[1].u_staging.read_pending (scan input)
ports        hold  +38.4   346.2 / 434.2   +34.8   233.8 / 254.7   host_snp_pfn[27] to snoop_pfn[27]
slice to top hold  +70.1   339.5 / 444.7   +22.9   206.1 / 261.3   u_slice2/u_frame.frm_data[78] to
                                                                   u_port2.frame_data[78]
top to slice hold  +147.1  335.6 / 371.3   +64.6   199.8 / 228.4   u_port1.ring_in_data[6] to
                                                                   u_slice1/u_ring.command[6] (ring_clk)
slice        hold  +39.7   339.2 / 406.7   +15.4   203.7 / 241.5   u_slice0/u_finder.u_hash_banks.tag3[7] to
                                                                   u_slice0/u_finder.u_hash_banks.last_word[79]
============ ===== ======= =============== ======= =============== ==============================================

The engine's figures are set inside a slice at SS setup (the parser, the
same in all four slices), by the port path above at FF setup (+230.3 ps),
and by the top's hold path above at both corners.

Release 1.3
-----------

Mode ``func``. The top's clk flip-flops arrive at 401.8 ps on average at SS
and the slices' at 395.1 ps, so the top is 6.7 ps late (10.6 ps at FF).

============ ===== ======= =============== ======= =============== ==============================================
class        check SS ps   launch/capture  FF ps   launch/capture  worst path at SS
============ ===== ======= =============== ======= =============== ==============================================
top          setup +67.9   397.5 / 343.4   +284.5  256.1 / 217.0   u_link_arbiter.link_data[107] to
                                                                   u_link_arbiter.crc[7]
ports        setup +13.4   415.0 / 340.6   +225.8  239.5 / 210.7   host_dsc_valid to u_dsc_queue.occupancy[6]
slice to top setup +457.3  395.5 / 338.8   +647.9  239.2 / 204.3   u_slice0/u_fill.ready_q to u_port0.fill_permit
top to slice setup +172.6  390.9 / 234.4   +474.1  238.5 / 145.5   u_main_reset_sync.rst_n to the enable of
                                                                   u_slice0/u_finder.u_hash_banks.u_first_gate
slice        setup +30.5   385.9 / 337.8   +282.4  238.7 / 197.9   u_slice1/u_page.page_limit_q[1] to
                                                                   u_slice1/u_formatter.out_limit
top          hold  +20.6   359.5 / 407.1   +11.9   210.9 / 243.0   g_table[1].u_table.dirty[0] to
                                                                   g_table[3].u_table.read_index[0] (scan input)
ports        hold  +73.7   358.3 / 400.0   +19.6   207.9 / 246.8   host_pgd_data[73] to
                                                                   u_fill_router.g_slot[1].g_entry[0].beat[73]
slice to top hold  +74.3   335.6 / 407.0   +24.7   203.0 / 239.5   u_slice1/u_frame.frm_data[75] to
                                                                   u_port1.frame_data[75]
top to slice hold  +119.9  371.4 / 414.7   +60.1   225.4 / 253.6   u_port1.ring_in_data[0] to
                                                                   u_slice1/u_ring.command[0] (ring_clk)
slice        hold  +44.3   333.8 / 402.8   +16.8   208.7 / 243.5   u_slice0/u_finder.u_window.out_byte[31] to
                                                                   u_slice0/u_parser.ev_byte[31]
============ ===== ======= =============== ======= =============== ==============================================

At FF the worst setup path is ``link_ready`` into
``u_link_arbiter.queue_count[1]`` (+225.8 ps) and the worst hold path runs
between two stagings' ``info_count`` registers (+11.9 ps). The capture
arrival of the top-to-slice setup path is the clock gate's own clock pin,
which sits higher in the slice's tree than its flip-flops.

In ``shift`` the hold paths are those of ``func``, and setup at the 10 ns
shift period is set by the last slice's lockup latch into ``scan_out``:
+430.6 / +691.6 ps at SS / FF in release 1.2 (``u_slice3/scan_lockup_2``)
and +558.4 / +748.3 ps in release 1.3 (``u_slice3/scan_lockup_0``).

Why flat setup fell from +54.4 to +13.4 ps
------------------------------------------

Two classes fell, for different reasons. Inside a slice, release 1.3's new
slice layout closes at +30.5 ps, as its own sign-off does, against
+54.4 ps flat in release 1.2. The trim can't reach these paths, because both
ends hang on the slice's own tree. The ports class fell from +57.9 to
+13.4 ps, and its worst path, ``host_dsc_valid`` into the descriptor queue's
occupancy count, sets release 1.3's figure. Here is that path in both
releases, timed the same way:

============================== ======================= ======================= =======
figure at SS                   release 1.2             release 1.3             change
============================== ======================= ======================= =======
launch, the reference register 402.2 ps, a slice's     415.0 ps, the top's     +12.8
                               (u_slice0/u_formatter.  (u_port1.fill_data[16])
                               out_byte[10])
capture, the occupancy flop    385.3 ps                340.6 ps                -44.7
input delay and data path      735.2 ps                778.7 ps                +43.5
setup time                     15.5 ps                 12.5 ps                 -3.0
slack                          +111.4 ps               +13.4 ps                -98.0
============================== ======================= ======================= =======

The capture side is the trim. A host input's delay counts from a register
near the engine's mean arrival, and three quarters of the engine's clk
flip-flops are the slices', so flat the reference sits near the slices'
arrival while the capturing flop is the top's. Release 1.2's top was 40.0 ps
late, which gave every host input about 0.763 x 40.0 = 30.5 ps that the top's
own timing never counted on, since there the slices are blocks and the
reference is the top's own mean. The trim took the top's mean from 440.0 to
401.8 ps, and this flop moved 44.7 ps earlier with it. The data path grew by
43.5 ps in the new top layout (its last three gates are RVT where release
1.2 had SLVT), which the top's own timing allowed, since its own slack is
+27.2 ps.

To size the trim's share directly, we timed release 1.3 once more with the
trim pad ``htree_pad_trim_0`` derated to 2.48 late and 2.40 early, which puts
the top's clk flip-flops at 434.9 ps, 39.8 ps after the slices', as late as
release 1.2's top:

======================================== ========== =========== ======== ========
release 1.3, func, SS                    top late   flat setup  ports    slice
======================================== ========== =========== ======== ========
as built                                 6.7 ps     +13.4 ps    +13.4    +30.5
top's tree delayed to release 1.2's      39.8 ps    +30.5 ps    +39.1    +30.5
lateness
======================================== ========== =========== ======== ========

So the trim's removal of the top's lateness costs the port paths 25.7 ps,
close to the 0.763 x 33.3 = 25.4 ps that the means give, and costs the
engine's figure 17.1 ps (+30.5 to +13.4). The other 23.9 ps of the fall
(+54.4 to +30.5) is release 1.3's slice, and with the top still late the
slice would set the figure. With the delayed tree the worst port path is an
output (``u_link_arbiter.link_data[63]`` to ``link_data[63]``, +39.1 ps) and
the host inputs keep more than that.

Where the reference register lands also matters. The port constraints pick
it when they are read, and flat timing reads them before the extraction, so
the pick rests on unextracted clock arrivals. In release 1.3 it lands at
415.0 ps, 18.3 ps after the late mean of all clk flip-flops (396.7 ps), and
in release 1.2 at 402.2 ps, 7.3 ps before it (409.5 ps). With the
extraction read first, a session of each gave a reference at 395.5 and
409.8 ps and flat setup of +30.5 ps (release 1.3, the slice) and +50.3 ps
(release 1.2, the port path). The recorded figures keep the check's order.

Release 1.4
-----------

Release 1.4's top, laid out again with the reset mends (``r14_layout.rst``),
was timed the same way with ``make flat-paths-r14``, on the outputs of
``pce_top_r14``'s and ``pce_slice_r13``'s sign-off runs in the clean clone
of commit 312eaf9. Mode ``func``. The top's clk flip-flops arrive at 401.5
ps on average at SS and the slices' at 394.0 ps, so the top is 7.5 ps late
(11.6 ps at FF).

============ ===== ======= =============== ======= =============== ==============================================
class        check SS ps   launch/capture  FF ps   launch/capture  worst path at SS
============ ===== ======= =============== ======= =============== ==============================================
top          setup +104.9  403.4 / 345.5   +279.8  246.6 / 216.8   u_link_arbiter.link_data[19] to
                                                                   u_link_arbiter.crc[9]
ports        setup +38.7   400.0 / 282.1   +214.9  251.1 / 176.4   link_ready to the enable of
                                                                   u_link_arbiter.g_queue[0].u_gate
slice to top setup +373.2  392.3 / 349.6   +613.3  236.6 / 214.3   u_slice0/u_frame.frm_valid to u_port0.frame_valid
top to slice setup +198.2  403.0 / 233.0   +478.8  245.6 / 144.9   u_main_reset_sync.rst_n to the enable of
                                                                   u_slice3/u_finder.u_hash_banks.u_first_gate
slice        setup +30.5   384.9 / 336.9   +282.4  238.4 / 197.6   u_slice1/u_page.page_limit_q[1] to
                                                                   u_slice1/u_formatter.out_limit
top          hold  +27.4   346.6 / 401.0   +11.7   213.8 / 246.4   g_staging[2].u_staging.stored_available to
                                                                   g_staging[2].u_staging.skip_pending (scan input)
ports        hold  +58.4   347.8 / 401.2   +27.4   219.0 / 246.2   host_pgd_valid to
                                                                   u_fill_router.g_slot[1].ready_out
slice to top hold  +107.8  406.4 / 471.5   +42.1   204.3 / 242.1   u_slice2/u_ring.ring_out_data[0] to
                                                                   u_port2.ring_down_data[0] (ring_clk)
top to slice hold  +136.6  409.5 / 463.6   +65.6   253.5 / 287.1   u_port1.ring_in_data[0] to
                                                                   u_slice1/u_ring.command[0] (ring_clk)
slice        hold  +44.3   332.4 / 401.2   +16.8   208.0 / 242.7   u_slice3/u_finder.u_window.out_byte[31] to
                                                                   u_slice3/u_parser.ev_byte[31]
============ ===== ======= =============== ======= =============== ==============================================

The engine's setup is set inside the slices again (+30.5 ps, release 1.3's
figure). The top's own worst setup path is now the link's CRC at +104.9
ps, and the port paths have +38.7 ps against release 1.3's +13.0 ps. The
FF columns give each class's worst path at FF, which may differ from the SS
column's path; hold at FF is +11.7 ps, on a scan path between two of
``g_table[1]``'s flops. The earlier metal-only form of
release 1.4 missed setup at -48.3 ps on its gated slice choice
(``r14.rst``).

What was not run
----------------

The two what-if sessions above (the derated trim pad and the extraction read first)
ran once each from an edited copy of the loader, which stays in the build
folder and is not part of the repository. ``make flat-paths-NAME`` is not
part of ``make signoff`` or of any release's own checks.

The tops laid out again with the port reset
-------------------------------------------

The sections above time the layouts of the clean run of commit 9a5ef1a.
The tops of releases 1.2 and 1.3 were laid out again when their valid and
ready output registers took the port reset (``reset_ports.rst``), and
``make flat-paths-1100`` and ``make flat-paths-r13`` were run again on the
sign-off outputs of the clean clone of that change (commit 65cf02f for both
tops, the slices unchanged). Mode ``func``, slack and arrivals in ps, from
the runs' summaries:

Release 1.2:

.. code-block:: text

   func SS: setup +54.4 ps, hold +29.3 ps; mean clk flop arrival top 433.5 ps, slices 400.5 ps, top late by 33.0 ps
     class        check  slack  launch / capture   worst path
     top          setup    +77.1   430.4 / 385.5   u_fill_router.g_slot[0].read_index -> u_port0.fill_data[34]/D
     ports        setup    +62.4   401.4 / 372.7   host_pgd_valid -> u_fill_router.last_error/D
     slice_to_top setup   +317.7   400.5 / 372.7   u_slice0/u_fill.ready_q -> u_port0.fill_permit/D
     top_to_slice setup   +185.3   430.3 / 309.0   u_main_reset_sync.rst_n -> u_slice3/u_finder.u_hash_banks.u_valid.g_bank[0].g_row[1].u_row_gate.u_cell/ENA
     slice        setup    +54.4   410.7 / 342.2   u_slice0/u_parser.dist_q[6] -> u_slice0/u_parser.tail_len_q[0]/D
     top          hold     +29.3   374.3 / 434.1   u_fill_router.g_slot[2].g_entry[1].beat[119] -> u_fill_router.g_slot[2].g_entry[1].beat[126]/SI
     ports        hold     +45.6   348.5 / 430.1   host_pgd_slot[0] -> u_fill_router.g_slot[1].open/D
     slice_to_top hold     +69.2   339.9 / 429.0   u_slice2/u_frame.frm_data[30] -> u_port2.frame_data[30]/D
     top_to_slice hold    +162.3   371.4 / 402.1   u_port1.ring_in_data[0] -> u_slice1/u_ring.ring_out_data[0]/D
     slice        hold     +39.7   339.6 / 407.1   u_slice3/u_finder.u_hash_banks.tag3[7] -> u_slice3/u_finder.u_hash_banks.last_word[79]/D
   func FF: setup +248.9 ps, hold +11.3 ps; mean clk flop arrival top 261.0 ps, slices 239.7 ps, top late by 21.3 ps
     class        check  slack  launch / capture   worst path
     top          setup   +278.1   263.9 / 234.3   g_table[3].u_table.g_entry[2].entry[44] -> scan_lockup_3/D
     ports        setup   +248.9   258.3 / 209.4   u_link_arbiter.link_data[109] -> link_data[109]
     slice_to_top setup   +579.2   242.2 / 220.9   u_slice0/u_fill.ready_q -> u_port0.fill_permit/D
     top_to_slice setup   +462.1   250.9 / 187.9   u_main_reset_sync.rst_n -> u_slice0/u_finder.u_hash_banks.u_valid.g_bank[0].g_row[2].u_row_gate.u_cell/ENA
     slice        setup   +307.7   244.5 / 206.0   u_slice1/u_finder.u_hash_banks.last_index[10] -> u_slice1/scan_lockup_3/D
     top          hold     +11.3   228.0 / 263.1   u_fill_router.g_slot[2].g_entry[1].beat[119] -> u_fill_router.g_slot[2].g_entry[1].beat[126]/SI
     ports        hold     +17.2   209.4 / 253.3   host_snp_pfn[15] -> snoop_pfn[15]/D
     slice_to_top hold     +21.7   206.3 / 254.4   u_slice2/u_frame.frm_data[30] -> u_port2.frame_data[30]/D
     top_to_slice hold     +78.2   216.6 / 237.5   u_port2.ring_in_data[0] -> u_slice2/u_ring.ring_out_data[0]/D
     slice        hold     +15.4   209.3 / 247.6   u_slice0/u_finder.u_history_banks.read_done[1] -> u_slice0/u_finder.u_rotate_compare.history7[254]/SI

Release 1.3:

.. code-block:: text

   func SS: setup +30.5 ps, hold +26.6 ps; mean clk flop arrival top 401.1 ps, slices 395.7 ps, top late by 5.4 ps
     class        check  slack  launch / capture   worst path
     top          setup    +91.8   393.6 / 340.5   g_staging[2].u_staging.skid_read_index[1] -> u_link_arbiter.link_data[67]/D
     ports        setup    +46.2   387.5 / 346.0   host_pgd_data[40] -> u_fill_router.g_slot[1].g_entry[1].beat[40]/D
     slice_to_top setup   +278.0   395.6 / 339.6   u_slice0/u_fill.ready_q -> u_port0.fill_permit/D
     top_to_slice setup   +187.1   397.1 / 229.0   u_main_reset_sync.rst_n -> u_slice2/u_finder.u_hash_banks.u_first_gate.u_cell/ENA
     slice        setup    +30.5   388.3 / 340.1   u_slice2/u_page.page_limit_q[1] -> u_slice2/u_formatter.out_limit/D
     top          hold     +26.6   340.1 / 393.5   g_staging[2].u_staging.skid_read_index[2] -> g_staging[2].u_staging.skid_write_index[0]/SI
     ports        hold     +67.8   336.5 / 395.7   host_snp_pfn[15] -> snoop_pfn[15]/D
     slice_to_top hold     +63.3   337.8 / 402.7   u_slice2/u_frame.frm_data[106] -> u_port2.frame_data[106]/D
     top_to_slice hold    +141.0   336.5 / 406.3   scan_in[4] -> u_slice0/u_packer.g_row[2].g_byte[2].byte_q[7]/SI
     slice        hold     +44.3   333.9 / 402.9   u_slice0/u_finder.u_window.out_byte[31] -> u_slice0/u_parser.ev_byte[31]/D
   func FF: setup +225.5 ps, hold +11.9 ps; mean clk flop arrival top 248.3 ps, slices 238.0 ps, top late by 10.3 ps
     class        check  slack  launch / capture   worst path
     top          setup   +296.4   242.4 / 217.3   u_port3.frame_valid -> scan_lockup_7/D
     ports        setup   +225.5   254.4 / 207.7   link_ready -> u_link_arbiter.queue_count[1]/D
     slice_to_top setup   +565.5   239.3 / 208.1   u_slice0/u_fill.ready_q -> u_port0.fill_permit/D
     top_to_slice setup   +499.2   239.7 / 141.7   u_main_reset_sync.rst_n -> u_slice2/u_finder.u_hash_banks.u_first_gate.u_cell/ENA
     slice        setup   +282.4   239.2 / 198.4   u_slice1/u_finder.u_window.g_slot[7].slot[55] -> u_slice1/scan_lockup_5/D
     top          hold     +11.9   207.2 / 239.9   g_staging[0].u_staging.stored_available -> g_staging[0].u_staging.info_length[3][8]/SI
     ports        hold     +40.3   220.4 / 238.0   host_snp_pfn[15] -> snoop_pfn[15]/D
     slice_to_top hold     +23.7   204.7 / 245.8   u_slice2/u_frame.frm_data[122] -> u_port2.frame_data[122]/D
     top_to_slice hold     +67.8   224.4 / 254.1   u_port1.ring_in_data[2] -> u_slice1/u_ring.command[2]/D
     slice        hold     +16.8   208.5 / 243.4   u_slice3/u_finder.u_hash_banks.last_index[1] -> u_slice3/u_finder.u_hash_banks.last_index[2]/SI

With its registers held in the top region the grade's top is 33.0 ps late
at SS, against 40.0 ps before, and the worst flat setup path is a slice's
own (+54.4 ps, as before). Release 1.3's top is 5.4 ps late after the trim,
and its figure is again the slice's +30.5 ps; the ports class, which set
+13.4 ps before, now reads +46.2 ps, since this layout's host input paths
are shorter.
