Reset policy of the slice
=========================

The RTL was frozen with a synchronous reset on every register, and synthesis
puts a reset gate before each of them. The reset policy of the closure
changes in the design plan keeps a reset only where the value after reset
matters: valid bits, pointers, counters, state machines, handshake outputs,
the bucket valid bits, the ring-visible registers and anything read before it
is written. Data registers (window bytes, SRAM read words, candidates, skid
and fill buffer entries, in-flight payloads, token and packer data) lose the
reset, the ``{N{rst_n}} &`` mask and the ``| ~rst_n`` term of their clock
gate's enable. This is a change to frozen RTL, made for that policy alone.
The slice's ports, skid depths and behaviour are unchanged. The top-only
modules were not touched, and their data registers already had no reset.

A clock gate keeps its ``| ~rst_n`` term wherever a register behind it keeps
its reset (the advance gates of the hash banks, the history arbiter and the
rotate-and-compare stage, and the hash banks' first-cycle gate), because
otherwise that register would never see the reset. The byte window has no
reset input left. The specification's section "What reset leaves unknown"
lists each unit's registers on both sides and the valid bit that guards each
data register.

Figures
-------

Slice synthesis at the slow corner, four lanes (``make synth-slice``). The
registers with a reset are counted in the RTL. The last row counts the cells
that the reset ports reach through buffers and inverters alone, which are
almost all reset gates.

=========================================== ======== ======== ======== ========
commit                                      cells    area um2 reset    reset
                                                              regs     cells
=========================================== ======== ======== ======== ========
7d35704, reset on every register            26,662   7,675    5,862    5,402
fe38c2c, finder                             23,322   7,370
be8c961, back end                           22,225   7,275
e409961, fill control                       21,836   7,242    995      463
=========================================== ======== ======== ======== ========

The change took 4,867 register bits off the reset and 4,826 cells (18%) off
the slice. The number of registers (5,940) is unchanged. Most came out of the
finder (3,340 cells: window, hash and history capture words, forwarded
inserts, candidate positions, C7 history bytes). The slice laid out from the
new netlist with the flow alone (``PCE_THREADS=2 make slice-final``) reached
GDS with a setup WNS of +33.0 ps, hold +34.4 / +16.1 ps, no router
violations and 4,270 um2 of cells (4,745 in the final clean run).

Checks
------

================================================================= =========================================
command                                                           result
================================================================= =========================================
``make bench``                                                    12 of 12 pass, ``engine_mbps 14891``
``make bench-4state``                                             12 of 12 pass
the bench in the four-state simulator with the slices from random 24 of 24 pass (two seeds),
two-state values (``--two-state=random:1`` and ``:2``,            ``engine_mbps 14891``
``--two-state-module pce_slice``)
``make xcheck``                                                   top PASS, slice PASS
``make xcheck`` with the packer's read pointer unreset            top PASS, slice FAIL (``frm_valid``,
                                                                  ``frm_last``, ``frm_bytes`` unknown)
``PCE_THREADS=2 make slice-equiv``                                placed netlist equals the RTL
``signoff run signoff/pce_slice.toml --only logic``               size, structure, equiv, crossings and rtl
``--out build/so_logic -j 2``                                     PASS
``signoff run signoff/pce_slice.toml --only function``            not finished here; the final clean run
``--out build/so_function -j 2``                                  gives bench, coverage and mutants
``PCE_THREADS=2 make lanes-sweep``                                see ``lanes_sweep.rst``
================================================================= =========================================

The four-state reset check covered only the engine's top, so a slice-level
bench (``tb/xcheck/pce_xcheck_slice_tb.sv``) was added, and ``make xcheck``
now runs both. With the packer's read pointer left unreset in a copy of the
RTL, the slice check failed from the first checked cycle while the top check
still passed.
