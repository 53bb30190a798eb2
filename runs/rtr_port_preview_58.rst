rtr_port: outline seven rows lower
==================================

.. image:: rtr_port_preview_58.png

A full layout of the partition on an outline seven rows lower, 930.24 um by
1,462.86 um, the die-area goal's least outline in whole rows, at commit
d486e26 (``make rtr_port-eco-timing rtr_port-abstract`` on 8 threads). The
aim was the 52% utilization target, missed at 50.45% on the outline of
runs/rtr_port_final_56. The same commit without the outline change was laid
out from a clean checkout alongside it and reproduced runs/rtr_port_final_56
(setup +0.208 ns, hold +0.050 ns in sign-off).

scripts/utilization.py: 429,434 um2 of cells, 824,403 um2 of free core,
**52.09%**.

Sign-off, ``--only slack,clocks,electrical``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 49 s
   FAIL  slack        38 of 39 items passed, 49 s
           fail output_setup/func/slow_1p08V_125C: -0.15728 ns (at least 0), g_xp[1].u_xp.xp_last$_DFFE_PN0P_/Q to xp_last[1]; 1 of 157 endpoints miss, by 0.1573 ns in all
   FAIL  clocks       12 of 13 items passed, 76 s
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.52959 ns (at most 0.5), g_xp[1].u_xp.head_q[15]$_DFFE_PN0P_/CLK at 3.802, mean 3.272; 17 of 352 port registers over

Causes:

- ``xp_last[1]``: the shift-mode hold stage of the ECO (flow/rtr_port/eco_hold.tcl)
  put a 0.73 ns ``sg13g2_dlygate4sd3_1`` (hold11893) between the register
  and the port, for a shift-mode output hold of +0.025 ns that its 0.08 ns
  margin raised. That session loads the shift mode alone and does not see the
  functional output budget, which the cell then broke.
- Port skew: the grant-loop registers that the skew schedule plans 0.35 ns
  late came out up to 0.53 ns after the mean once routed. The clock stage
  places their delay cells by its own estimate, which the routed extraction
  moves by up to 0.18 ns.

Neither is a fault of the outline, but both appear with its placement, and
their fixes (hold repair that sees both modes, and a retuning of the scheduled
sinks after routing) were not ready for the release. The outline change was
reverted, and the partition's utilization stays a missed target
(signoff/pending, utilization).
