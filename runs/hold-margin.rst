Hold margin on extracted wires
==============================

The whole sign-off of commit ``93db90b`` passed with +6.0 ps of hold slack at
FF in both modes and +38.7 ps of setup slack at SS. We read the 20 worst hold
paths at FF and the 20 worst setup paths at SS of each mode in that run's own
timing (``timing/MODE/CORNER/sta.tsv``, on sign-off's extraction), then
changed the flow and judged each step with ``signoff run --only
slack,electrical`` on the rebuilt layout.

The worst paths
---------------

Both modes gave the same 20 worst hold paths, since mode ``func`` also
times the scan inputs of the flops:

========================================== ======= ===============
Class                                      Paths   Worst (ps)
========================================== ======= ===============
Request register to SRAM ``addr_in`` or    4       +6.0
``wd_in``
Flop to the next flop's scan input         16      +8.3
========================================== ======= ===============

The next classes were the AHB inputs (``hwdata[19]`` to ``dbg_wdata[19]``,
+12.4 ps) and register-to-register data (+18.2 ps). Every one of these paths
had been repaired by the flow to its 10 ps margin, on the estimates of global
routing. Sign-off's extraction reads them up to 4 ps worse, and the SRAM
pins, at the end of long wires in the bank channels, up to 8 ps worse.

The 20 worst setup paths in mode ``func`` run from the equalizer's
coefficient and history registers to its pair sums (12 paths, +38.7 ps) and
through the lanes' interpolator products (+64.4 ps), all inside the core
clock. In mode ``shift`` they are the lockup latch (+4.32 ns) and the AHB read
data (+5.59 ns). None is near its bound.

The paths themselves, from the run of ``93db90b`` (register names without
synthesis's cell suffix):

.. code-block:: text

   Hold at FF, both modes (slack ps, endpoint <- startpoint)
      6.0  u_crossbar.bank[0].u_bank.u_ram/addr_in[4] <- u_crossbar.bank[0].request_addr[4]/QN
      8.3  u_crossbar.bank[17].read_data[15]/SI <- u_crossbar.bank[10].request_wdata[23]/QN
      8.5  u_sova.u_branch.distance0[10][5]/SI <- u_sova.u_branch.metric[36]/QN
      8.7  u_crossbar.bank[4].u_bank.u_ram/wd_in[0] <- u_crossbar.bank[4].request_wdata[0]/QN
      8.8  u_sova.u_branch.distance0[4][2]/SI <- u_sova.u_branch.metric[99]/QN
      8.8  u_crossbar.bank[15].u_bank.u_ram/wd_in[28] <- u_crossbar.bank[15].request_wdata[28]/QN
      8.9  u_crossbar.bank[14].request_wdata[2]/SI <- u_crossbar.bank[14].request_wdata[38]/QN
      9.3  u_ahb_slave.dbg_rdata[9]/SI <- u_ahb_slave.cmd_result[4]/QN
      9.4  u_sova.g_state[5].u_acs.candidate[2][7]/SI <- u_sova.g_state[5].u_acs.delta[15]/QN
      9.9  lane[1].u_lane.v0[10]/SI <- lane[1].u_lane.v1[1]/QN
      9.9  u_crossbar.bank[14].request_wdata[3]/SI <- u_crossbar.bank[14].request_wdata[37]/QN
      9.9  u_equalizer.pair0[0][18]/SI <- u_equalizer.history[0][5]/QN
     10.1  u_sova.g_state[6].u_acs.delta[13]/SI <- u_sova.g_state[6].u_acs.delta[14]/QN
     10.1  lane[3].u_lane.cross_a[4]/SI <- lane[3].u_lane.cross_a[2]/QN
     10.1  u_cdc.coef[60]/SI <- u_cdc.coef[74]/QN
     10.1  lane[0].u_lane.v0[0]/SI <- lane[1].u_lane.v0[0]/QN
     10.2  u_equalizer.coefficient[3][6]/SI <- u_equalizer.coefficient[2][11]/QN
     10.2  u_crossbar.bank[4].u_bank.u_ram/wd_in[2] <- u_crossbar.bank[4].request_wdata[2]/QN
     10.3  u_sova.g_state[4].u_acs.delta[6]/SI <- u_sova.g_state[4].u_acs.delta[7]/QN
     10.3  u_equalizer.coefficient[6][6]/SI <- u_equalizer.coefficient[6][7]/QN

   Setup at SS, mode func
     38.7  u_equalizer.pair0[3][18]/D <- u_equalizer.coefficient[6][7]/QN
     54.3  u_equalizer.pair0[3][19]/D <- u_equalizer.coefficient[6][7]/QN
     57.6  u_equalizer.pair0[3][20]/D <- u_equalizer.coefficient[6][7]/QN
     59.1  u_equalizer.pair0[3][16]/D <- u_equalizer.coefficient[6][7]/QN
     60.6  u_equalizer.pair1[2][14]/D <- u_equalizer.coefficient[4][8]/QN
     64.4  lane[0].u_lane.u_interpolator.product1[3][13]/D <- lane[0].u_lane.u_window.window[4][3]/QN
     65.3  lane[3].u_lane.v0[0]/D <- u_cdc.weight[4]/QN
     66.0  u_equalizer.pair0[3][14]/D <- u_equalizer.coefficient[6][7]/QN
     67.2  lane[3].u_lane.v0[10]/D <- u_cdc.weight[4]/QN
     67.7  lane[1].u_lane.cross_a[16]/D <- u_cdc.ref_lane[0]/QN
     70.0  u_equalizer.pair1[2][19]/D <- u_equalizer.coefficient[4][8]/QN
     71.6  lane[1].u_lane.u_interpolator.product1[1][13]/D <- lane[1].u_lane.u_interpolator.taps[1][5]/QN
     72.2  u_equalizer.pair0[2][19]/D <- u_equalizer.history[4][3]/QN
     73.1  lane[2].u_lane.u_interpolator.product0[0][13]/D <- lane[2].u_lane.u_window.window[0][4]/QN
     73.1  u_equalizer.pair1[2][20]/D <- u_equalizer.coefficient[4][8]/QN
     73.3  lane[0].u_lane.u_interpolator.product0[2][13]/D <- lane[0].u_lane.u_window.window[2][5]/QN
     73.4  u_equalizer.pair0[3][17]/D <- u_equalizer.coefficient[6][7]/QN
     73.4  lane[0].u_lane.u_interpolator.product0[3][13]/D <- lane[0].u_lane.u_window.window[3][0]/QN
     73.8  u_equalizer.pair1[2][16]/D <- u_equalizer.coefficient[4][8]/QN
     74.7  u_equalizer.pair0[2][18]/D <- u_equalizer.history[3][2]/QN

   Setup at SS, mode shift
     4323  u_ahb_slave.phase[54]/SI <- scan_lockup_7_0/Q
     4535  scan_lockup_7_0/D <- u_crossbar.bank[17].read_data[5]/QN
     5592  hrdata[15] <- u_ahb_slave.data_command[2]/QN
     5629  hrdata[5] <- u_ahb_slave.data_command[2]/QN
     5633  hrdata[0] <- u_ahb_slave.data_command[2]/QN
     5640  hrdata[14] <- u_ahb_slave.data_command[2]/QN
     5651  hrdata[2] <- u_ahb_slave.data_command[2]/QN
     5653  hrdata[4] <- u_ahb_slave.data_command[2]/QN
     5664  hrdata[13] <- u_ahb_slave.data_command[2]/QN
     5668  hrdata[12] <- u_ahb_slave.data_command[2]/QN
     5674  hrdata[7] <- u_ahb_slave.data_command[2]/QN
     5690  hrdata[8] <- u_ahb_slave.data_command[2]/QN
     5695  hrdata[1] <- u_ahb_slave.data_command[2]/QN
     5717  hrdata[6] <- u_ahb_slave.data_command[2]/QN
     5739  hrdata[16] <- u_ahb_slave.data_command[2]/QN
     5775  hrdata[18] <- u_ahb_slave.data_command[2]/QN
     5776  hrdata[9] <- u_ahb_slave.data_command[2]/QN
     5801  hrdata[17] <- u_ahb_slave.data_command[2]/QN
     5812  hrdata[3] <- u_ahb_slave.data_command[2]/QN
     5830  hrdata[10] <- u_ahb_slave.data_command[2]/QN

The fabric tree's delay chain
-----------------------------

The chain at the ``hclk`` port was sized on placement estimates (run record
Clock tree balance). On sign-off's extraction the mean arrivals of the two
trees, which the sign-off command uses as the reference of every port
budget, are:

====== ============ ============ ============
Corner ``clk``      ``hclk``     Difference
====== ============ ============ ============
SS     265.9 ps     267.3 ps     +1.4 ps
FF     158.9 ps     157.1 ps     -1.8 ps
====== ============ ============ ============

One more or one less buffer would move ``hclk`` by 15 to 26 ps, so the five
buffers are the best length on extracted wires too, and the chain was left
as it is.

Changes
-------

1. The hold margin of the tree and routing stages rose from 10 to 16 ps.
   The scan-input paths then left the worst 20, but the SRAM pins stayed at
   +8.1 ps, since global routing still misjudges their wires.
2. An ECO stage now runs between routing and the final database. It
   extracts the routed wires, repairs hold to the same 16 ps on them and
   routes the changed nets again. The repair reported 60 endpoints with hold
   violations and inserted 3,191 hold buffers, and detailed routing ended
   with no violation. The final
   stage now takes the ECO's database.

================================ ============ ============ ============
Figure                           Before       Margin 16    With ECO
================================ ============ ============ ============
Hold at FF, worst                +6.0 ps      +8.1 ps      +17.8 ps
Hold at FF, SRAM pins            +6.0 ps      +8.1 ps      +19.7 ps
Hold at FF, AHB inputs           +12.4 ps     +12.9 ps     +22.8 ps
Hold endpoints under 15 ps       435          36           0
Setup at SS, worst (``func``)    +38.7 ps     +39.0 ps     +38.9 ps
Setup at SS, 20th (``func``)     +74.7 ps     n/a          +63.5 ps
Cell area                        9,543 um2    n/a          9,834 um2
================================ ============ ============ ============

After the ECO the 20 worst hold paths at FF are all flop-to-scan-input
paths, from +17.8 to +18.9 ps, in both modes. The 20 worst setup paths of
mode ``func`` are of the same two kinds as before, the equalizer's pair sums
and the lanes' interpolator products. The worst setup path is unchanged, but the 20th worst fell by 11 ps: the
routed layout changed with the new margin, and some hold buffers sit on the
lanes' interpolator paths. The hold gain therefore costs setup margin below
the worst path and 3% of cell area. Electrical rules, placement and routing
passed on the new layout.
