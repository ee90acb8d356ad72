Floorplan attempts at the utilization target
============================================

The outline is a 1.3:1 rectangle that should start at 53% utilization of the
area left by the banks and their halos. We tried three arrangements of the
18 ``fakeram7_2048x39`` banks against that target. None reaches it, and the
single row along the north edge gives both the smallest outline and the
highest figure, so the flow keeps it and the miss is carried with its cause.

Every bank stands upright. Its supply stripes run on M4 and its fins and poly
keep one direction, so a bank turned by 90 degrees is not an option. A bank
is 20.33 x 166.6 um (the LEF's size), and its pins all lie on the left edge.

Figures below are for the placed design of the current RTL at ``LANES`` = 4:
56,772 cells after synthesis and 9,376 um2 of standard cells after placement,
scan and port buffers (taps, fill and decap are not counted). Utilization is
that cell area over the core less the banks, the pin channels and a 2 um halo
round each bank.

Attempt 1: one row of facing pairs along the north edge
--------------------------------------------------------

This is the floorplan of the Lochinver-MRC specification (Floorplan). The
pairs stand R180 on the left and MX on the right, so that each pair shares one
pin channel and the clock, enable and address pins lie within 26 um of the
channel mouth.

The outline follows from the row:

- row width: 18 x 20.33 um + 9 channels x 6.0 um = 419.94 um
- core width: the row, rounded up to the 54 nm site, 419.958 um (7,777 sites)
- die width: core plus 2 x 2.16 um of margin, rounded up to a 13 nm step so
  that the height is a whole number of 10 nm steps: 424.281 um
- die height: 424.281 / 1.3 = 326.370 um
- core height: 1,192 rows of 0.27 um, from 2.16 to 324.00 um
- banks: tops at 324.00 um less 24 nm, which puts their flipped M4 pins on
  the routing tracks; feet at 157.376 um
- logic band: 2.16 um to the bank halo at 155.376 um, 153.2 um high

The floorplan check measured:

============================== ============
Area                           um2
============================== ============
Core                           135,149
Banks                          60,966
Pin channels (blocked)         9,104
Halos                          735
Left for cells                 64,344
Standard cells                 9,376
============================== ============

The check's own lines:

.. code-block:: text

   core 135149 um2, banks 60966 um2, channels 9104 um2, halos 735 um2, free 64344 um2
   utilization 14.6% (9376 um2 of cells), target 53%
   utilization miss: 14.6% against 53%, because the bank row of 419.940 um sets the outline

Utilization is 14.6%. At 53% the free area would be 17,700 um2, and with the
same banks, channels and halos the core would be about 88,500 um2, a die of
about 339 x 261 um. That is 80 um narrower than the bank row, so the 53%
outline cannot hold the row. Reaching 53% in this outline would take
34,100 um2 of cells, 3.6 times the design.

Attempt 2: two rows of nine, stacked at the north edge
------------------------------------------------------

Nine banks make four facing pairs and one bank on its own. The upper row's
pins open onto the top of the lower row, so its channels must run on down
through the lower row's channels. Each channel then carries the pins of four
banks and needs about 12 um, and the two lone banks share one of 6 um.

- row width: 9 x 20.33 + 4 x 12 + 6 = 236.97 um
- stack height: 2 x 166.6 = 333.2 um, plus the 2 um halo at its foot
- die: the height sets it, 339.52 um, so the width is 441.38 um
- core about 146,500 um2, banks 60,966 um2, channels about 18,100 um2
- left for cells: about 66,300 um2, utilization 14.1%

The outline is larger than in attempt 1 and the figure lower. It also breaks
the read path: the upper banks' address pins sit 193 um up a channel and
their read data up to 333 um, twice the reach of the six-cycle read latency,
and their clock pins are as far from the mouth as those of unflipped banks,
which the specification rules out for clock slew (Lochinver-MRC
specification, Floorplan).

Attempt 3: two rows of nine facing across the logic band
--------------------------------------------------------

This arrangement halves the crossbar's reach. The north row stands R180 and
MX, the south row MY and R0, so both rows turn their clock, enable and
address pins towards a logic band between them.

- row width: 4 pairs of 46.66 um + one bank with its own 6 um channel =
  212.97 um
- height: 2 x 166.6 + 2 x 2 um of halo with no band at all, 337.2 um of core,
  so the die is 443.98 x 341.52 um
- core about 148,250 um2, banks 60,966 um2, ten channels about 10,100 um2,
  halos about 1,500 um2
- left for cells: about 75,650 um2, utilization 12.4%

Both rows together are still 333 um tall, so the aspect ratio makes the die
wider than either row needs, and the figure is the lowest of the three.

Result
------

=========================== ================= ============= =============
Attempt                     Die (um)          Free (um2)    Utilization
=========================== ================= ============= =============
1: one row, north edge      424.28 x 326.37   64,344        14.6%
2: two rows stacked         441.38 x 339.52   about 66,300  14.1%
3: two rows facing          443.98 x 341.52   about 75,650  12.4%
=========================== ================= ============= =============

Any arrangement of upright banks in k rows needs a core at least
k x 166.6 um tall, and one row sets the width instead: 420 x 323 um for one
row against at least 438 x 337 um for two. The single row is therefore the
smallest 1.3:1 outline that holds the banks, and no outline that holds them
comes near 53%. We keep attempt 1, measure the figure in every placed run
(``make utilization``, and the floorplan check in CI), and list the miss as
pending with its figure and this cause. The logic is not padded. It is placed
compactly under the centre of the bank row, and the rest of the band is left
for decap.

Attempt 1 was run through floorplan and placement. Attempts 2 and 3 were
sized from the same LEF figures and were not run, because their outlines
already miss by more and attempt 2 breaks the read path.

The figures of this record come from the placement of commit ``0a252f0``.
Later placements hold fewer cells, and the release measures 14.2% (9,120 um2
of cells in the same 64,344 um2) by ``make utilization`` (run record Release
1.0 sign-off). The README and the pending row quote that figure.
