Flat timing across both levels
==============================

``make flat-timing`` times the engine flat: the top's final netlist with the
four slices' netlists linked under it, the top's SPEF and each slice copy's
SPEF read by its path, both from sign-off's extraction, at SS and FF in each
mode, one session each. The figures below are from the clean-checkout run of
commit 2c3bda3. Uncertainty is 30 ps for setup and 8 ps for hold, as
sign-off uses.

======= ======= ========= ======== ========= ========== =================================
mode    corner  setup ps  hold ps  skew ps   insertion  worst boundary path, hold
======= ======= ========= ======== ========= ========== =================================
func    SS      +43.0     +27.4    53.7      513.3 ps   ``u_slice1`` frm_data[123] into
                                                        ``u_port1``, +89.3 ps
func    FF      +276.0    +5.8     66.0      -          the same, +23.0 ps
shift   SS      +475.8    +27.4    53.7      513.3 ps   the same, +89.3 ps
shift   FF      +719.4    +5.8     66.0      -          the same, +23.0 ps
======= ======= ========= ======== ========= ========== =================================

The worst setup paths lie inside the top (+43.0 ps at SS, from a staging's
skid read index to the link data register). Across a slice boundary the
worst setup paths are the reset's: from the top's reset synchronizer into
``u_slice3``'s registers with +166.5 ps at SS in func, and into the ring
node's synchronizer, which a maximum delay bounds, with +501 ps. In shift
mode they are the last slice's lockup latches to ``scan_out``, +475.8 ps at
SS. On ``ring_clk`` the worst is ``u_port0``'s ring register into
``u_slice0``'s node, with over 4 ns to spare.

Hold across the boundary is closest on the slices' frame outputs into the
top's port registers: the slice launches from its own tree, 255 ps after the
clock pin at FF, and the port register captures at 304 ps from the top's
tree, so two hold buffers stand before it. The worst at FF, with the clock
paths:

.. code-block:: text

    Delay   Time   Description
   -------------------------------------------------------
      0.0    0.0   clock clk (rise edge)
      0.0    0.0   clock source latency
      6.7    6.7 ^ clk (in)
     20.6   27.4 ^ htree_root/Y (BUFx16f_ASAP7_75t_L)
     12.0   39.3 ^ htree_head_u_slice1/Y (BUFx12f_ASAP7_75t_L)
     17.6   56.9 ^ htree_middle_u_slice1/Y (BUFx12f_ASAP7_75t_L)
     22.2   79.2 ^ htree_end_u_slice1/Y (BUFx12f_ASAP7_75t_L)
     13.0   92.2 ^ htree_pad_u_slice1_0/Y (BUFx4_ASAP7_75t_L)
     13.3  105.5 ^ htree_pad_u_slice1_1/Y (BUFx4_ASAP7_75t_L)
     13.3  118.8 ^ htree_pad_u_slice1_2/Y (BUFx4_ASAP7_75t_L)
     14.5  133.3 ^ htree_pad_u_slice1_3/Y (BUFx4_ASAP7_75t_L)
     14.7  148.0 ^ u_slice1/clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     19.3  167.4 ^ u_slice1/clkbuf_1_0_0_clk/Y (BUFx6f_ASAP7_75t_L)
     19.9  187.2 ^ u_slice1/clkbuf_2_3__f_clk/Y (BUFx4_ASAP7_75t_L)
     18.0  205.3 ^ u_slice1/clkbuf_leaf_4_clk/Y (BUFx12_ASAP7_75t_L)
     18.7  224.0 ^ u_slice1/clkbuf_leaf_13_clk/Y (BUFx8_ASAP7_75t_L)
     16.0  240.0 ^ u_slice1/u_frame.u_data_gate.u_cell/GCLK (ICGx5_ASAP7_75t_SL)
     15.1  255.1 ^ u_slice1/clkbuf_leaf_4__06710_/Y (BUFx6f_ASAP7_75t_L)
      0.4  255.5 ^ u_slice1/u_frame.frm_data[123]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
     36.8  292.4 ^ u_slice1/u_frame.frm_data[123]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
      6.9  299.2 v u_slice1/_23922_/Y (INVx1_ASAP7_75t_R)
     10.3  309.6 v u_slice1/output2207/Y (BUFx3_ASAP7_75t_SL)
     13.2  322.8 v hold10200/Y (BUFx2_ASAP7_75t_R)
     16.1  338.9 v hold10201/Y (BUFx4_ASAP7_75t_R)
      0.0  338.9 v u_port1.frame_data[123]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
           338.9   data arrival time
      0.0    0.0   clock clk (rise edge)
      0.0    0.0   clock source latency
      7.7    7.7 ^ clk (in)
     23.9   31.6 ^ htree_root/Y (BUFx16f_ASAP7_75t_L)
     13.5   45.1 ^ htree_head_top/Y (BUFx12f_ASAP7_75t_L)
     20.1   65.2 ^ htree_middle_top/Y (BUFx12f_ASAP7_75t_L)
     28.1   93.3 ^ htree_end_top/Y (BUFx12f_ASAP7_75t_L)
     11.8  105.1 ^ htree_tap_top/Y (BUFx12f_ASAP7_75t_L)
     38.1  143.3 ^ clkbuf_0_htree_top_tree/Y (BUFx12_ASAP7_75t_L)
     15.0  158.3 ^ clkbuf_1_0_0_htree_top_tree/Y (BUFx6f_ASAP7_75t_L)
     10.2  168.6 ^ clkbuf_2_1_0_htree_top_tree/Y (BUFx6f_ASAP7_75t_L)
     16.0  184.6 ^ clkbuf_3_0_0_htree_top_tree/Y (BUFx8_ASAP7_75t_L)
     20.9  205.5 ^ clkbuf_4_1__f_htree_top_tree/Y (BUFx8_ASAP7_75t_L)
     31.5  236.9 ^ clkbuf_leaf_6_htree_top_tree/Y (BUFx12_ASAP7_75t_L)
     41.8  278.7 ^ clkbuf_6_2__f_htree_top_tree/Y (BUFx6f_ASAP7_75t_L)
     20.9  299.6 ^ clkbuf_leaf_35_htree_top_tree/Y (BUFx6f_ASAP7_75t_L)
      4.8  304.4 ^ u_port1.frame_data[123]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  312.4   clock uncertainty
     -4.3  308.1   clock reconvergence pessimism
      7.7  315.9   library hold time
           315.9   data required time
   -------------------------------------------------------
           315.9   data required time
          -338.9   data arrival time
   -------------------------------------------------------
            23.0   slack (MET)

Each slice position against its budget (``doc/budgets.rst``) is listed there
from the same run. The register clock pins of clk at both levels arrive
between 459.6 and 513.3 ps at SS (slices 468.7 to 513.3, top 459.6 to
509.8) and between 276.7 and 342.7 ps at FF (slices 276.7 to 303.1, top
278.7 to 342.7).
