Setup slack under extraction and fill
=====================================

``scripts/margin_terms`` on the base's final database of the release 1.1
build (``base/6_final.odb``, the flow of commit 0cc7f5c, 2 threads a case),
clk_core at 7.52 ns, slow corner, ``func`` mode. Each case extracts the
wires again in a session of its own: the sign-off scaling (capacitance
x 1.12), 2% more wire capacitance, the flow's fill rules
(``fill.json`` of the platform: shapes of 2 x 5 um, 1.0 um clear of drawn
metal) with every fill shape counted as grounded metal, and both at once.
The largest loss is taken over the 200 worst endpoints of the sign-off
case::

  case              worst slack   change  largest loss  endpoint
  sign-off              -0.2664  +0.0000        0.0000
  capacitance +2%       -0.3514  -0.0850        0.1041  u_crossbar.g_bank[1].u_bank.u_sram.u_macro/A_ADDR[6]
  fill, grounded        -0.4140  -0.1476        0.1703  u_axi.u_write_burst.address[1]$_DFF_/D
  both                  -0.5071  -0.2407        0.2647  u_crossbar.g_lane[9].return_data[31]$_DFF_P_/D

The specification's ECO margin takes the last loss, 0.265 ns, and adds
0.055 ns for the SRAM model (Base revision and ECO).

The script reads the same database 0.13 ns lower than the flow's own
extraction and sign-off: -0.266 ns at 7.52 ns against -0.136 ns, and
+0.026 ns at 7.8125 ns against sign-off's +0.157 ns, on the same endpoint
(lane 9's ``return_data[29]``). Sign-off's path shows 0.0375 ns of clock
reconvergence pessimism removed, which does not account for it, and the
cause is not found. Only the differences between the cases are used.

The same script on the repair stage's database (``5_4_eco.odb``) with 5%
more capacitance lost up to 0.262 ns at an endpoint, and grounded fill up
to 0.177 ns. The ECO's margin was not derived from those runs.
