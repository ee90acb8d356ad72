Trial of the 1.2 GHz grade
==========================

The first build of grade ``mrc_fast``: the release 1.2 RTL, flow and
floorplan with the core clock at 833 ps and 25 ps of setup uncertainty
(commits ``b9c3980`` for the layout, ``396fdd3`` for the report). We read
the worst setup path to each endpoint at SS after placement, after the clock
tree and after sign-off's timing run on the routed layout, and sorted the
endpoints by cause with ``make path-classes``. Scan flops, the clock gates,
the 5% derates and the uncertainty are in every reading.

Placement
---------

Before any repair, with ideal clocks, 138 endpoints missed 833 ps:

================== ========= ========= ==========
Class              Endpoints Negative  Worst (ps)
================== ========= ========= ==========
interpolator       67        5         -70.7
timing loop        110       45        -35.5
gain loop          97        16        -26.7
add-compare-select 98        32        -21.3
equalizer          91        26        -15.3
ACS differences    26        8         -9.0
exchange           360       6         -8.9
================== ========= ========= ==========

Endpoints are counted down to 40 ps of slack. The worst paths were the
interpolator's product into its sum (``product1[3][2]`` to ``y1[7]``), the
phase detector's cross products from the reference lane select
(``u_cdc.ref_lane`` to ``cross_b``), the gain multiply and the radix-4
metric select from the branch metrics. Nothing in the crossbar, the bank
steps, the root gate enables or the ports came within 20 ps of failing.

First pass
----------

The flow's own repair (sizing and SLVT, setup margin 5 ps) closed every class
by the tree stage (worst +22.3 ps, the timing loop's ``cross_b``). Routing,
the hold ECO and the flavor recovery ran as for the 1.0625 GHz grade. The
first global route stopped on three scan ports that scan stitching had put
on top of AHB pins (``haddr[2]``, ``hrdata[20]``, ``hwdata[21]``), because
the port follows its chain's end and the chain ends differ from the 941 ps
layout. Both grades now take their pins, scan ports included, from the 1.2
layout's places (``b9c3980``), so they share the same pins.

Sign-off's timing run (``--only timing`` on the routed layout, its own
extraction) passed: setup +24.9 ps at SS, hold +12.2 ps at FF, and every
electrical, clock and constraint check. By class, from sign-off's own slack
table:

================== ========= ==========  ===============================================
Class              Endpoints Worst (ps)  Worst path
================== ========= ==========  ===============================================
exchange           601       +24.9       ``u_exchange.decision[3][21]`` to ``reliability[3][21][0]``
root gate enable   2         +27.6       ``u_reset_sync.sync`` to ``u_gate_back``
ports              7         +28.1       ``so_ready`` to ``u_control.done``
interpolator       130       +32.1       ``product1[3][2]`` to ``y1[7]``
equalizer          188       +33.0       ``history[3][1]`` to ``pair0[2][19]``
ACS differences    157       +33.6       ``candidate[2][0]`` to ``delta[13]``
add-compare-select 102       +33.7       ``path_metric[1]`` of state 5 to state 1
gain loop          155       +33.8       ``scaled1_held[11]`` to ``amplitude_held[9]``
timing loop        311       +34.6       ``u_cdc.ref_lane[1]`` to ``cross_a[14]``
bank read          4         +47.0       bank 10 ``read_lane[1]`` to the gather's clock gate
================== ========= ==========  ===============================================

Endpoints are counted down to 60 ps of slack. Most classes sit near 33 ps
because the flavor recovery gives cells back a slower flavor down to a 30 ps
margin in the flow. The worst path is the one that the 1.2 review expected,
the survivor and reliability exchange, but with +24.9 ps and not about -77
ps. That estimate took the 1.2 layout's slack less the 108 ps of period,
while the flow here repaired for 833 ps from placement on, with SLVT on 8.2%
of the cells (5,059 of 61,696).

The crossbar steps, timed bank by bank on sign-off's extraction
(``make bank-timing``), have at least +46.9 ps at SS (the gather step,
bank 10 ``read_lane[1]`` to the lane word's clock gate) and +12.2 ps of hold
at FF. The lanes' root gate enable, 1.2's concern, is not among the
endpoints below 60 ps. The back-end gate's enable from the reset synchronizer
has +27.6 ps.

Conclusion
----------

The 1.2 RTL closes at 833 ps on cells and placement, so no class needs an
RTL change, and the RTL stays as it is for both grades. The restructures
that the 1.2 reading proposed (parallel metric compares with a final select,
an exchange update per possible winner, a merged facing-pair gather, a
registered root gate enable) were not built. The smallest margin, +24.9 ps
on the exchange, is the one to watch in later layouts.

The idle-power check on the flow's extraction (``make idle-power``) gave a
ratio of 5.2% at 833 ps (1.635 mW idle against 31.687 mW in the pass, with
0.668 mW of idle leakage), against 15%.

Not checked in this trial: sign-off's power, drop, DRC, LVS and the
equivalence of the routed netlist. The full sign-off of the grade follows on
the layout with the clock tree and spare grid of release 2.0.
