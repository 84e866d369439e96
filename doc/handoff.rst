Rysy-PCE hand-off views
=======================

.. |final| replace:: clean clone of commit d4a8af2

The engine is handed over at two levels. The slice (``pce_slice``) is
hardened once and placed four times, and the engine (``pce_top``) holds the
four slices, its SRAMs and its own logic. The chip team places the engine as
one block, so the engine's views are the ones it integrates with. The
slice's views come along for flat timing and simulation inside the engine
and for a repeat of the slice's own sign-off.

``make views`` writes every view of both levels into ``build/views/pce_slice``
and ``build/views/pce_top`` from the layouts and sign-off outputs that ``make
signoff`` left. It never runs a layout stage itself. It first checks that
sign-off's report has the verdict PASS or OPEN and lists the present final
DEF, GDS, slice views and mode constraints among its inputs, with the same
digests. After a new layout, ``make signoff`` has to run again before ``make
views`` will. ``make views SIGNOFF_OUT=build/release`` takes the netlists and
SPEF from the release run (``make release``) instead. The views are checked
against each other (see Checks), and ``build/views/manifest.tsv`` then lists
each file with its size, its SHA-256, the release, the commit it was made at
and sign-off's verdict. No view is committed.

Each release has a folder of its own, made by its own target in the same
way. The views carry the same names in every folder.

======= ===================== ============== ========================================== ==================================== ===============================
release folder                make target    layouts                                    sign-off runs                        mode constraints
======= ===================== ============== ========================================== ==================================== ===============================
1.0     ``build/views-1.0``   ``views-1.0``  ``build/flow/slice``, ``build/flow/top``   ``pce_slice``, ``pce_top``           ``pce_*.{func,shift}.sdc``
1.1     ``build/views``       ``views``      ``build/eco/slice``, ``build/flow/top``    ``pce_slice_eco1``, ``pce_top_eco1`` ``pce_*.{func,shift}.sdc``
1.2     ``build/views-1.2``   ``views-1.2``  ``build/grade/slice``, ``build/grade/top`` ``pce_slice_1100``, ``pce_top_1100`` ``pce_*_1100.{func,shift}.sdc``
1.3     ``build/views-1.3``   ``views-1.3``  ``build/r13/slice``, ``build/r13/top``     ``pce_slice_r13``, ``pce_top_r13``   ``pce_*_1100.{func,shift}.sdc``
======= ===================== ============== ========================================== ==================================== ===============================

Release 1.1 is the default hand-off. Its slice is the ECO'd 1.0 slice, and
the engine keeps its 1.0 layout with the new slice merged into its GDS
(``build/eco/top/final.gds``). Release 1.2 is the 1.1 GHz grade, release
1.1's function laid out anew with the main clock at 909 ps on release 1.0's
outlines. Both of its levels have layouts and GDS of their own, and its SDC
views are written from the grade's own constraints, so they carry the 909 ps
clock. Its engine is also held pin by pin to release 1.1's (see Checks), so
``make views`` has to run before ``make views-1.2``.

Release 1.3 is the grade laid out again with spare cells at both levels
(specification, Release 1.3). It runs at the grade's 909 ps under the
grade's constraints, and its views are made in the same way from
``build/r13`` and its own sign-off runs. Its engine is held pin by pin to
release 1.2's, so ``make views-1.2`` has to run before ``make views-1.3``.
``VIEWS_PIN_REFERENCE`` may name release 1.2's handed-over abstract instead,
where the build folder has none. Release 1.3 adds one view at each level,
the spare-cell map, which the other releases don't have. A target of one
level, such as ``make views-top``, takes ``HANDOFF_RELEASE=1.0``, ``1.2`` or
``1.3`` for the other releases.

Views
-----

``make views`` makes every view below and checks them. ``make views-top`` and
``make views-slice`` make one level's without the checks. Files lie under
``build/``, in release 1.1's folder here, and a name with
``{slow,typical,fast}`` or ``{func,shift}`` stands for one file of each
corner or mode. The corners are the kit's SS, TT and FF. The handed-over set
is the one made from the final clean-checkout run.

.. list-table::
   :header-rows: 1
   :widths: 10 9 27 24 30

   * - view
     - make target
     - file
     - made by, in run
     - used at integration for
   * - GDS
     - ``views-top``
     - ``views/pce_top/pce_top.gds``
     - the flow's GDS merge; |final|
     - merged into the chip's GDS, with the four slices inside
   * - LEF
     - ``views-top``
     - ``views/pce_top/pce_top.lef``
     - ``make views``, abstract of the final layout; |final|
     - placing the engine, and routing to its edge pins and M9 supply straps
   * - Liberty
     - ``views-top``
     - ``views/pce_top/pce_top_{slow,typical,fast}.lib``
     - ``make views``, timing model of the ports; |final|
     - chip timing and the neighbours' synthesis, at each corner
   * - netlist
     - ``views-top``
     - ``views/pce_top/pce_top.v``
     - sign-off's export; |final|
     - the chip netlist and gate-level simulation
   * - netlist with supplies
     - ``views-top``
     - ``views/pce_top/pce_top.pg.v``
     - sign-off's export; |final|
     - the chip's LVS and supply connection
   * - SPEF
     - ``views-top``
     - ``views/pce_top/pce_top_{slow,typical,fast}.spef``
     - sign-off's extraction; |final|
     - flat timing with the netlists of both levels
   * - SDC
     - ``views-top``
     - ``views/pce_top/pce_top.{func,shift}.sdc``
     - ``make views``, from the mode's constraints; |final|
     - timing the engine alone, and the port budgets that the chip's
       constraints must meet
   * - GDS
     - ``views-slice``
     - ``views/pce_slice/pce_slice.gds``
     - the flow's GDS merge; |final|
     - checking a slice alone (the engine's GDS already holds it)
   * - LEF
     - ``views-slice``
     - ``views/pce_slice/pce_slice.lef``
     - the flow's slice views stage; |final|
     - a rebuild of the engine's layout
   * - Liberty
     - ``views-slice``
     - ``views/pce_slice/pce_slice_{slow,typical,fast}.lib``
     - the flow's slice views stage; |final|
     - the slices in the engine's netlist, at each corner
   * - netlist
     - ``views-slice``
     - ``views/pce_slice/pce_slice.v``
     - sign-off's export; |final|
     - flat simulation below ``u_slice0`` to ``u_slice3``
   * - netlist with supplies
     - ``views-slice``
     - ``views/pce_slice/pce_slice.pg.v``
     - sign-off's export; |final|
     - flat LVS of the engine
   * - SPEF
     - ``views-slice``
     - ``views/pce_slice/pce_slice_{slow,typical,fast}.spef``
     - sign-off's extraction; |final|
     - flat timing across both levels
   * - SDC
     - ``views-slice``
     - ``views/pce_slice/pce_slice.{func,shift}.sdc``
     - ``make views``, from the mode's constraints; |final|
     - timing the slice alone
   * - manifest
     - ``views``
     - ``views/manifest.tsv``
     - ``make views``; |final|
     - matching each received file against its size and digest
   * - spare-cell map
     - ``views-top``
     - ``views-1.3/pce_top/pce_top.spares.tsv``
     - ``make views-1.3``, from the final DEF; release 1.3 only
     - metal-only fixes in the engine's own logic
   * - spare-cell map
     - ``views-slice``
     - ``views-1.3/pce_slice/pce_slice.spares.tsv``
     - ``make views-1.3``, from the final DEF; release 1.3 only
     - metal-only fixes in the slice, which apply to all four copies

The handed-over sets of every release were made again after the tops of
releases 1.0 to 1.3 took the port reset (``runs/reset_ports.rst``), in the
clean clone of that change, on that clone's layouts and sign-off outputs,
so no layout stage ran again: ``make views`` and ``make views-1.0`` at
commit d4a8af2, and ``make views-1.2``, ``make views-1.3`` and ``make
views-1.4`` at commit 6a465b4, each in that order after the one it is held
to. Release 1.4's engine and release 1.3's slice are those of the run of
commit 312eaf9, byte for byte. Every view passed the checks below at both
levels: the spare-cell maps against their DEFs (374 rows in the slice, 385
in the engine of releases 1.3 and 1.4) and each engine's 547 pins against
the release before, names, order, layers and shapes. The read-back's worst
func slacks at SS in the engine were setup 72.8 ps and hold 28.6 ps
in release 1.1, 31.5 / 29.3 ps in release 1.2, 32.7 / 26.6 ps in release 1.3
and 38.1 / 27.4 ps in release 1.4, beside sign-off's +79.1 / +28.6, +35.6 /
+29.4, +32.8 / +26.5 and +37.4 / +27.4 ps.

The engine's pin order along each edge and its scan chains are in the
integration notes, as tables that ``make integration-tables`` writes from
the same final DEF and netlists.

How each view is made
---------------------

GDS. The flow's ``final.gds`` of each level: its final DEF merged with the
kit's cell layouts by KLayout, and at the engine also with the slice's GDS.
The flow places filler cells but draws no metal fill, so the GDS holds none.
The SRAMs are empty cells, because the kit has no layout for them. They must
be replaced by the memory layouts of the chip's process before tape-out.

LEF. The slice's abstract is the one that the engine was laid out with. Its
pins lie on M4 at the edges, its supplies are M5 straps, and M1 to M5 are
blocked over the whole outline. The engine's abstract is written from its
final layout: signal pins on M4 and M5 at the edges, ``VDD`` and ``VSS`` as
the M9 straps that sign-off fed the engine through, and M1 to M9 blocked over
the outline. The chip connects its supply to the straps from above and routes
nothing across the engine.

Liberty. Every model is in ps and fF at the kit's corners: slow (SS, 0.63 V,
100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C). Each corner
is written in a session of that corner alone, because with several corners
loaded the fast model took the slow clock-to-output, which hides hold misses
at the next level. Every model is written from constraints without
``set_driving_cell``, since a port driver would be counted into every arc
(about 25 ps at SS). The slice's models are the ones the engine was laid out
and signed off with, made from its final layout and the router's extraction.
The engine's are written from its final layout and sign-off's SPEF, under its
layout constraints (``scan_en`` free) with the func false paths of the scan
ports taken out, so that the scan ports keep their arcs.

Netlists. Sign-off's export of each final layout, without filler, tap and
decap cells. The ``.pg.v`` file adds the ``VDD`` and ``VSS`` ports and the
cells' supply pins. The engine's netlist instantiates ``pce_slice`` and the
SRAMs as cells; for a flat netlist, add the slice's.

SPEF. Sign-off's extraction of each level, with its via resistances. The
kit's extraction rules have a single corner, so the three files of a level
are equal. They are given per corner so that a corner's timing run finds
its file by name. The engine's SPEF stops at the slices' pins.

SDC. Each mode's constraints (``func`` and ``shift``, as sign-off reads them
from ``constraints/``, the ``_1100`` files for release 1.2) are loaded on the
final layout and written out with ``write_sdc``, so that no helper file is
sourced and no path of the build machine appears. Every port budget is referenced to the clock pin of one
register (``-reference_pin``), the one nearest the mean clock arrival at all
three corners. Sign-off picks that register at each corner separately, so a
budget can move by a few picoseconds between the two. Clocks are propagated,
port drivers name the cell alone, and the file states its units (ps, fF)
with ``set_units``.

Spare-cell map. ``scripts/spare_map.py`` reads the level's final DEF, the
one that sign-off judged, and writes one row for each spare cell, sorted by
name. The first line names the DEF and its digest. The other columns are
separated by tabs:

======================== =====================================================
column                   content
======================== =====================================================
``instance``             ``spare_NN_KIND``, of cluster ``NN``
                         (``spare_07_nand2``)
``master``               the kit's cell (``NAND2x1_ASAP7_75t_R``)
``x_um``, ``y_um``       the cell's place in the level's own coordinates, in
                         um, as the DEF gives it (the placed cell's origin)
``orientation``          the DEF's orientation (``N``, ``FS`` and so on)
``tie_net``              ``spare_NN_lo``, which the cluster's tie-low cell
                         drives and every input of the cluster's other cells
                         is on
``clock_net``            a flop's clock net, an ungated leaf of the ``clk``
                         tree, and ``-`` for the other cells
======================== =====================================================

The script writes no map if a spare cell is missing from its cluster's mix,
has another master or is not ``FIXED``, if an input is off its cluster's tie
net or the tie cell drives another net, if a spare output drives anything,
or if a flop's clock pin is on no net. The slice's map is in the slice's own
coordinates. Each of its spares is found in the chip four times, once in
each copy, through that copy's place and orientation in the engine's DEF.

Release
-------

``make release`` runs sign-off on both levels with ``--release``, under which
a row of ``signoff/pending`` fails, each level into ``build/release/pce_slice``
and ``build/release/pce_top``. It lays both levels out first if their inputs
changed, as ``make signoff`` does, and leaves ``build/signoff`` as the last
development run left it.

Checks
------

``make views`` ends with these checks, and fails if any fails. Each level's
views are first read back in fresh sessions, one a mode and corner: the
netlist on the kit's LEF and Liberty (the engine also on the slice's
hand-off views), the corner's SPEF and the mode's SDC. Each Liberty file is
also read alone in a session of its own.

==================================== =================================================================
check                                fails when
==================================== =================================================================
netlist                              the module is missing, ``.pg.v`` lacks ``VDD`` or ``VSS``, or the
                                     two files differ in ports or instances
LEF pins                             a LEF pin is not a netlist port, or the reverse, or the direction
                                     differs
LEF layers                           the slice uses a metal other than M1 to M5; the engine has a
                                     signal pin off its edges, no M9 strap of a supply, or an unblocked
                                     metal below its highest
Liberty                              a corner's file is missing, lacks a port or arcs, two corners
                                     share a voltage, or the file read alone gives other than one cell
                                     of the level's name
SPEF                                 a file names another design
SDC                                  a file sources another, names a path of the build machine, or
                                     lacks a clock; or a read-back session prints an error or an
                                     unexpected warning, or stops early
GDS                                  the top cell is not the level's, or the layout leaves the LEF
                                     outline
pins as release 1.1's (1.2 only)     the engine's LEF and release 1.1's differ in the macro's name or
                                     outline (size, origin, foreign offset, class), in the pin names
                                     or their order, in a pin's direction or use, or in a pin's layers
                                     and shapes, taken in order (obstructions are not compared)
pins as release 1.2's (1.3 only)     the same comparison, with release 1.2's engine LEF
spare-cell map (1.3 only)            a ``spare_*`` cell of the final DEF is not in the map, or a row
                                     names no spare cell of the DEF, or a row's master, place,
                                     orientation or clock net differs from the DEF's, or the cell has
                                     no pin on the row's tie net
==================================== =================================================================

The last check holds the grade to the place of release 1.1's engine in the
chip, so a chip can take either grade without a change to its floorplan or
routing. The grade keeps release 1.0's outlines and supply grid, and its
pins must also lie where release 1.0's top has them. ``make
views-selftest`` runs this comparison on two faulty copies of release 1.1's
abstract, one with the pins of ``host_dsc_data[0]`` and ``host_dsc_data[1]``
swapped and one with ``clk`` moved 1.44 um along its edge. It fails unless
both copies fail the shapes item and the abstract itself passes.

Release 1.3 is held to release 1.2's abstract in the same way, so its
engine fits the grade's place too. ``make views-selftest-1.3`` runs the pin
comparison on the same two faults of release 1.2's abstract and adds three
cases of the spare-cell map, on the slice's final DEF and map. The map's
check must fail on a copy of the DEF with ``spare_00_flop0`` moved 1.08 um
east and on a copy of the map without the row of ``spare_00_tie``, and the
script must write no map from a copy of the DEF with ``spare_00_nand2/B`` on
``spare_01_lo``. On the development build's layouts and release 1.2's
handed-over abstract it caught all five faults.

The read-back also gives each mode's worst slacks, which come out close to
sign-off's. In the development build named above, before the Liberty
read-back was added:

========= ===== ======== ================ ================
level     mode  corner   setup (ps)       hold (ps)
========= ===== ======== ================ ================
pce_slice func  slow     43.8 (48.4)      32.2 (32.0)
pce_slice func  fast     316.0 (315.4)    11.2 (11.1)
pce_top   func  slow     54.7 (54.6)      26.0 (26.0)
pce_top   func  fast     288.1 (288.4)    10.4 (10.5)
pce_top   shift slow     539.1 (595.2)    26.0 (26.0)
========= ===== ======== ================ ================

Sign-off's figures are in parentheses. The slice's func setup differs by
its reference register. The engine's shift setup is set by the path from
the lockup latch of ``u_slice3`` to ``scan_out``, whose budget counts from
the top's reference register. Sign-off's clock path to that register is
62 ps longer than the read-back's. Sign-off reads its own copies of the
sequential cells' Liberty, in which the clock gates' arcs have no ``when``
condition, and that is the likely cause. It was not traced further.
