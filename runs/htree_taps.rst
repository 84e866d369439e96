H-tree tap arrivals
===================

The H-tree is drawn by ``flow/htree.tcl`` in the top's clock tree stage,
before ``clock_tree_synthesis`` builds the top's own tree under its fifth
branch, and its drawn hops are held by ``flow/tracks.tcl`` through routing.
The specification (Clock H-tree) describes its structure. These are the
tree stage's lines and the tap arrival report (``make tap-arrival``, on
sign-off's final netlist and SPEF of the top) from the clean-checkout run of
commit 2c3bda3.

Drawn hops, from the tree stage's log:

.. code-block:: text

   H-tree: root at 381.2 66.6, lanes A 66.768, B 66.384, C 66.000, D 65.616, E 65.232
     htree_u_slice0_head    M6  77.136 um  M7 0.000 um
     htree_u_slice0_middle  M6 148.608 um  M7 0.384 um
     htree_u_slice1_head    M6  77.136 um  M7 0.000 um
     htree_u_slice1_middle  M6 148.648 um  M7 0.384 um
     htree_u_slice2_head    M6  75.168 um  M7 0.000 um
     htree_u_slice2_middle  M6 150.600 um  M7 0.384 um
     htree_u_slice3_head    M6  75.168 um  M7 0.000 um
     htree_u_slice3_middle  M6 150.576 um  M7 0.384 um
     htree_top_head         M6  75.168 um  M7 0.000 um
     htree_top_middle       M6 150.600 um  M7 0.384 um
   H-tree: mean slice tap 159.4 ps, top tree driver due at 30.3 ps
   H-tree: slice insertion 261.0 ps, top tree 390.0 ps, 0 pad buffers on the top's tap, 4 on each slice's, top tree driven by htree_tap_top

Tap arrivals at SS and FF. A slice's tap is the input of the first of its
four pads, as the top's tap is the input of its tap buffer:

.. code-block:: text

   tap (slow)           arrival ps    slew ps
   htree_pad_u_slice0_0/A        154.1        8.8
   htree_pad_u_slice1_0/A        147.1        8.2
   htree_pad_u_slice2_0/A        148.6        8.4
   htree_pad_u_slice3_0/A        154.0        8.9
   htree_tap_top/A           150.7       10.5
   slice clk pins from 251.9 to 258.7 ps, spread 6.8 ps
   tap_spread_slow 7.0 20.0 PASS

   tap (fast)           arrival ps    slew ps
   htree_pad_u_slice0_0/A         96.1        5.4
   htree_pad_u_slice1_0/A         90.8        5.0
   htree_pad_u_slice2_0/A         92.4        5.1
   htree_pad_u_slice3_0/A         96.0        5.4
   htree_tap_top/A            93.9        6.6
   slice clk pins from 151.9 to 157.1 ps, spread 5.2 ps
   tap_spread_fast 5.3 20.0 PASS

The far slices' taps (``u_slice0``, ``u_slice3``) arrive about 7 ps after
the near slices' at SS. Their hops have the same drawn lengths within 2 um,
but sign-off's extraction gives the far slices' second hops 12.4 fF to ground
against 5.5 to 7.1 fF for the others. The flow's own extraction of the same
layout reads a spread of 2.9 ps at SS. Both stay within the aim of about
10 ps and the 20 ps limit. Before the lanes, the clean run of commit 726ea65
read 19.9 ps at SS and 16.3 ps at FF (``runs/backend.rst``).
