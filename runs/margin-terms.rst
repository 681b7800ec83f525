Setup slack under extraction, fill and the kit's Liberty
=======================================================

``scripts/margin_terms`` on the final databases of the release 1.1 build
(``make signoff`` in a clean clone of commit b068124, the release 1.1
build), one thread a case, clk_core at
7.52 ns, slow corner, ``func`` mode. Each case extracts the wires again in a
session of its own: the sign-off scaling (capacitance x 1.12), 2% more wire
capacitance, the flow's fill rules (``fill.json`` of the platform: shapes of
2 x 5 um, 1.0 um clear of drawn metal) with every fill shape counted as
grounded metal, both at once, and the sign-off case with the kit's own cell
Liberty in place of the platform's copy that the flow and sign-off read.
The largest loss is taken over the 200 worst endpoints of the sign-off
case.

Base, ``base/6_final.odb``::

  case              worst slack   change  largest loss  endpoint
  sign-off              -0.1359  +0.0000        0.0000
  capacitance +2%       -0.2210  -0.0851        0.1077  u_crossbar.g_lane[3].return_data[23]$_DFF_P_/D
  fill, grounded        -0.2835  -0.1476        0.1696  u_crossbar.g_lane[9].return_data[31]$_DFF_P_/D
  both                  -0.3766  -0.2407        0.2645  u_crossbar.g_lane[9].return_data[31]$_DFF_P_/D
  kit Liberty           -0.2664  -0.1305        0.1961  g_slot[3].u_request.held_row[15]$_DFF_P_/D

ECO, ``eco/6_final.odb``::

  case              worst slack   change  largest loss  endpoint
  sign-off               0.2199  +0.0000        0.0000
  capacitance +2%        0.1879  -0.0320        0.1080  u_crossbar.g_bank[1].u_bank.u_sram.u_macro/A_ADDR[6]
  fill, grounded         0.1886  -0.0313        0.1575  u_control.u_c2_gate.u_gate/GATE
  both                   0.1212  -0.0987        0.2298  u_crossbar.g_bank[1].u_bank.u_sram.u_macro/A_DIN[15]
  kit Liberty            0.0642  -0.1557        0.2380  u_crossbar.g_lane[1].return_data[14]$_DFF_P_/D

(The script printed an arbitrary endpoint on the sign-off rows, whose loss
is zero; it is left out above, and the script now prints none there.)

The specification's ECO margin takes the base's combined loss, 0.265 ns, and
adds 0.055 ns for the SRAM model (Base revision and ECO). The sign-off case
now reads the base's worst slack as the flow and sign-off do (-0.136 ns at
7.52 ns on lane 9's ``return_data[29]``), and the ECO's as sign-off does
(+0.220 ns).

An earlier version of the script read the kit's cell Liberty (revision
0.1.4), where the flow and sign-off read the platform's copy (revision
0.1.3), and so read the base 0.13 ns lower than sign-off; the kit Liberty
case above gives that figure again (-0.2664 ns, the earlier run's sign-off
case). The kit's revision gives input pins a capacitance range where the
platform's gives one value, and its upper end is higher. Its losses were
measured here and not taken into the margin; the integration notes give
them to the chip (Creede-TCM integration, Views).

The same script on the repair stage's database (``5_4_eco.odb``, earlier
version of the script) with 5% more capacitance lost up to 0.262 ns at an
endpoint, and grounded fill up to 0.177 ns. The ECO's margin was not
derived from those runs.

Release 1.3
-----------

The same script (one thread a case, 7.52 ns) on the ECO's final database
of the release 1.3 layout, made by the round of 6f74e36
(``eco/6_final.odb``)::

  case              worst slack   change  largest loss  endpoint
  sign-off               0.1976  +0.0000        0.0000
  capacitance +2%        0.1367  -0.0609        0.0958  u_crossbar.g_lane[8].return_data[26]$_DFF_P_/D
  fill, grounded         0.1520  -0.0456        0.1729  u_crossbar.g_lane[9].return_data[19]$_DFF_P_/D
  both                   0.0893  -0.1083        0.2628  u_crossbar.g_lane[9].return_data[19]$_DFF_P_/D
  kit Liberty           -0.0083  -0.2059        0.2181  u_axi.u_response_queue.u_control_gate.u_gate/GATE

The sign-off case agrees with the round's own extraction (+0.198 ns). With
the kit's own cell Liberty (revision 0.1.4) the ECO misses 7.52 ns by
0.008 ns at the slow corner, against +0.064 ns on release 1.2's ECO. The
base was not run again.

Release 1.4
-----------

The same script (one thread a case, 7.52 ns) on the ECO's final database
of the release 1.4 layout (``eco/6_final.odb``, round1 on the base of
abb8ba5)::

  case              worst slack   change  largest loss  endpoint
  sign-off               0.0568  +0.0000        0.0000
  capacitance +2%        0.0415  -0.0153        0.1059  u_crossbar.g_lane[3].return_data[8]$_DFF_P_/D
  fill, grounded         0.0494  -0.0074        0.2262  u_crossbar.g_lane[9].return_data[8]$_DFF_P_/D
  both                   0.0209  -0.0359        0.3249  u_crossbar.g_lane[9].return_data[8]$_DFF_P_/D
  kit Liberty           -0.0535  -0.1103        0.2080  u_crossbar.g_lane[0].return_data[13]$_DFF_P_/D

The sign-off case agrees with the round's own extraction (+0.057 ns).
With the kit's own cell Liberty (revision 0.1.4) the ECO misses 7.52 ns by
0.054 ns at the slow corner, against -0.008 ns on release 1.3's ECO and
+0.064 ns on release 1.2's. The base was not run again.

Release 1.4, fifth layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The same script (two threads a case, 7.52 ns) on the fifth layout's final
databases (flow of 6f3bd8f, round1 as committed). Base, ``base/6_final.odb``::

  case              worst slack   change  largest loss  endpoint
  sign-off              -0.0926  +0.0000        0.0000
  capacitance +2%       -0.1898  -0.0972        0.1112  u_crossbar.g_lane[9].return_data[12]$_DFF_P_/D
  fill, grounded        -0.2117  -0.1191        0.1997  u_crossbar.g_lane[8].return_data[21]$_DFF_P_/D
  both                  -0.3124  -0.2198        0.3127  u_crossbar.g_lane[8].return_data[21]$_DFF_P_/D
  kit Liberty           -0.2643  -0.1717        0.2243  u_axi.u_read_burst.beat_id[1]$_DFFE_PN0P_/D

ECO, ``eco/6_final.odb``::

  case              worst slack   change  largest loss  endpoint
  sign-off               0.2464  +0.0000        0.0000
  capacitance +2%        0.2151  -0.0313        0.0999  u_crossbar.g_bank[2].u_bank.u_sram.u_macro/A_BM[4]
  fill, grounded         0.2028  -0.0436        0.1727  u_axi.u_write_burst.u_state_gate.u_gate/GATE
  both                   0.1262  -0.1202        0.2451  u_crossbar.g_lane[8].return_data[13]$_DFF_P_/D
  kit Liberty            0.0966  -0.1498        0.2280  u_axi.u_read_burst.beat_id[1]$_DFFE_PN0P_/D

The sign-off case agrees with the round's own extraction (+0.246 ns). With
the kit's own cell Liberty (revision 0.1.4) the ECO keeps +0.097 ns at the
slow corner, against +0.064 ns on release 1.2's ECO. On this base the
combined extraction and fill loss over the 200 worst endpoints is
0.313 ns, against the 0.265 ns of release 1.1's base that the
specification's margin takes; with its 0.055 ns for the SRAM model that
would give a margin of 0.37 ns. The margin was not derived again.
