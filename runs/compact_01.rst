..
   ==================================================================
   compact_01.rst : release 4.0 top areas and the compact outline
   ==================================================================

==============================================================
Record compact_01: release 4.0 top by region, compact outline
==============================================================

1. Source
=========

The release 4.0 top of release run ``release_06`` was measured by region
before the compact top (Windsock-MFSR architecture, section 16) is
floorplanned. ``scripts/area_record.tcl`` reads a top database, finds the
lanes, groups them into rows and columns and names the regions around
them: the west and east strips, the channel between the columns, a
channel between each pair of rows (rows numbered from the north) and the
north and south margins. Regions are bounded by the core, the strips and
the middle channel run the core height, and the row channels and margins
span the lane columns, so that the regions and the lanes tile the core.
A cell counts in the region of its centre, taps included, and density is
cell area over the area of placement rows in the region.

Routing use comes from a global route that the script runs with the
route stage's layers and adjustments, after reading the func constraints
so that the clock nets get their own layers (the router found the same
325 clock nets as the route stage). Demand is counted from the router's
own segments as gcell edges crossed on each layer. Capacity is that
demand plus the free tracks of the router's gcell grid, which already
leaves out blockages and the layer adjustment, and overflow is read from
the same grid. Gcells on a region's edge count by their share of area.
The segments give the router's own demand within 0.1% on M2 and M3 and
2% to 8% less on M4 to M7, where the clock nets run. The script was run
on the build folder of release run release_06 with the settings that the
make target ``area-record`` passes (the kit, the lane views, 4 threads,
the stage's database and the placement log that gives the spare sites)::

   make area-record AREA_STAGE=4_cts
   make area-record AREA_STAGE=7_eco AREA_ROUTE=none

The route figures come from the tree stage's database, on which the
route stage starts. The cell figures come from the ECO database, whose
cell area less its 7,276 taps (212.2 um2) is the sign-off's 5,485.3 um2.
The script stopped with a message and exit 1 on a missing database
(``area record: FAIL database .../4_cts_missing.odb not found``), on the
lane's own database (``area record: FAIL no instance of mfsr_lane in
.../lane/4_cts.odb``) and on a placement log without spare sites.

2. Release 4.0 regions
======================

The top has three unrotated lane rows, every lane pin faces the channel
below its lane, and row 0 stands against the core top. The regions of
the ECO database are listed below.

==================  ========  ========  =========  =========  =========  =======
Region              Width um  Height    Area um2   Row area   Cells um2  Density
==================  ========  ========  =========  =========  =========  =======
West strip          45.576    256.500   11,690.2   11,458.4   2,158.0    18.8%
Middle channel      11.958    256.500   3,067.2    2,598.1    92.0       3.5%
East strip          45.606    256.500   11,697.9   11,471.5   1,516.2    13.2%
North margin        412.020   0         0          0          0          n/a
Row channel 0/1     412.020   12.000    4,944.2    4,004.8    532.7      13.3%
Row channel 1/2     412.020   12.000    4,944.2    4,004.8    1,184.5    29.6%
South margin        412.020   12.180    5,018.4    4,561.1    214.0      4.7%
Lanes (six)         206.010   73.440    90,776.2   0          0          n/a
==================  ========  ========  =========  =========  =========  =======

Row channel 1/2, under the middle row, holds twice the cells of the
channel above it, since the input stream's pins stand on the west edge
between 75 and 120 um and its distribution to the lanes runs there.

3. Release 4.0 routing use
==========================

The global route of the tree stage's database ended with no overflow in
any region. Use by region is given below as demand over capacity in
gcell edge tracks, for each layer and for each direction.

==================  =====  =====  =====  =====  =====  =====  =====  =====
Region              M2 H   M3 V   M4 H   M5 V   M6 H   M7 V   H      V
==================  =====  =====  =====  =====  =====  =====  =====  =====
West strip          3.4%   10.5%  8.3%   7.6%   5.6%   6.4%   5.8%   8.7%
Middle channel      5.1%   3.4%   6.7%   2.6%   5.7%   2.1%   5.8%   2.9%
East strip          1.8%   5.2%   4.1%   2.1%   1.5%   1.2%   2.6%   3.3%
Row channel 0/1     13.4%  4.5%   23.6%  2.9%   18.6%  2.2%   18.3%  3.5%
Row channel 1/2     31.3%  9.1%   44.4%  4.6%   36.9%  3.6%   37.6%  6.5%
South margin        14.1%  1.5%   16.8%  1.5%   14.7%  1.3%   15.2%  1.4%
Over the lanes      4.4%   1.2%   2.5%   0.5%   1.1%   6.1%   1.1%   6.0%
==================  =====  =====  =====  =====  =====  =====  =====  =====

The demand of the two row channels, in tracks, is listed below with the
capacity of row channel 0/1.

=========  ================  ================  ========  ================
Layer      Row channel 0/1   Row channel 1/2   Sum       Capacity of one
=========  ================  ================  ========  ================
M2         21,331            45,309            66,640    about 159,000
M4         33,994            62,852            96,846    about 144,000
M6         17,714            34,929            52,643    about 95,000
All H      73,039            143,090           216,129   about 399,000
All V      14,260            26,205            40,465    about 407,000
=========  ================  ================  ========  ================

4. Release 4.0 pins and spare groups
====================================

The pins of each port group stand on one edge, as listed below with
their extent along it.

=====  ======================  ====  ==================
Edge   Port group              Pins  Along the edge, um
=====  ======================  ====  ==================
West   ``s_axis_*``            264   75.456 to 119.712
East   ``m_axis_*``            134   0.768 to 173.856
North  ``ahb_*``, ``irq``      95    1.152 to 21.600
North  ``fabric_*``            2     16.224 to 16.320
North  ``merge_*``             2     256.704 to 260.640
South  ``scan_*``              114   46.752 to 470.592
=====  ======================  ====  ==================

Each of the 25 spare groups holds 16 cells in two rows about 3.8 um
long, and every group lies whole in one region, as listed below.

============================  ============================  =============
Groups                        Sites (x in um)               Region
============================  ============================  =============
``west0`` to ``west7``        12.47 and 35.26, four rows    West strip
``east0`` to ``east7``        482.04 and 504.84, four rows  East strip
``regblock0`` to ``2``        30.98, 34.66 and 34.66        West strip
``gate0``, ``gate3``          64.91, 282.91                 Row channel 0/1
``gate1``, ``gate4``          64.91, 282.91                 Row channel 1/2
``gate2``, ``gate5``          64.91, 282.91                 South margin
============================  ============================  =============

5. Compact outline
==================

**Height.** With the middle row mirrored (MX), rows 0 and 1 face one
shared channel and row 2 keeps its channel and the scan pins below it.
From the south edge the stack is the core inset (1.08 um), row 2's
channel as in 4.0 (12.18 um), three lanes (3 x 73.44 um), 2.0 um between
rows 1 and 2 with the halos touching, the shared 12.0 um channel and the
core inset again: 2 x 1.08 + 12.18 + 3 x 73.44 + 2.0 + 12.0 = 248.66 um,
with row 0 against the core top at 247.58 um.

**Row grid.** A core of 248.66 - 2.16 = 246.50 um is 912.96 rows of
0.27 um, and the 2:1 width gives a core of 9,169.6 sites of 0.054 um.
The floorplan snaps such a core down to 246.24 x 495.126 um, so row 0
(top at 247.58 um) falls outside it and the floorplan stage stops on the
first lane. One more hundredth of a micron gives whole rows and sites:

=================  =================  =================
Figure             Outline as taken   On the row grid
=================  =================  =================
Die                497.32 x 248.66    497.34 x 248.67
Die area           123,664 um2        123,674 um2
Core rows          912.96             913
Core sites         9,169.6            9,170
West strip         35.640 um          35.640 um
East strip         35.542 um          35.562 um
Floorplan stage    stops on u_lane0   passes
=================  =================  =================

Both are 7.6% under the 4.0 die and inside the slot of 124,000 um2, the
second by 326 um2. The second is the plan's own figure of section 16.

**Width.** The width is 2 x 206.01 um of lanes, the 11.958 um channel
between the columns, which keeps every lane pin on an M5 track, two
strips and the two core insets: 412.02 + 11.958 + 35.64 + 35.562 + 2.16
= 497.34 um. The lanes stand at x 36.720 and 254.688 um.

**Strips.** The strips keep their 4.0 contents, so their fill at the
new widths is the 4.0 cell area over the new row area (246.51 um of
rows less the 1 um halo on the lane side).

======  ==========  =============  ================  ============
Strip   Cells um2   4.0 density    New row area um2  New density
======  ==========  =============  ================  ============
West    2,158.0     18.8%          8,554.0           25.2%
East    1,516.2     13.2%          8,540.2           17.8%
======  ==========  =============  ================  ============

Both stay far below the placement density of 0.60. The north edge's
``ahb_*`` and ``irq`` pins take 20.4 um, which still lies over the west
strip.

**Shared channel.** The shared channel replaces row channels 0/1 and
1/2 of 4.0 at the same width, so its expected load is their sum over
the capacity of one: about 54% of the horizontal tracks (M2 42%, M4 67%,
M6 55%) and 10% of the vertical ones, against 37.6% in the fuller 4.0
channel, with no overflow in either 4.0 channel. Its cells would be
1,717.2 um2 on 4,004.8 um2 of rows, a density of 42.9%.

**Spare groups.** A group needs 10 um of row east of its site. The 4.0
grid puts strip sites at a quarter and three quarters of the strip
width, which at 35.64 um is x 9.99 and 27.81 um in the west strip,
whose rows end at the lane halo (35.72 um), and 469.59 and 487.35 um in
the east strip, whose rows end at the core edge (496.26 um). The sites
at 27.81 and 487.35 um find no strip row within reach. A single column
at half the strip width (18.90 and 478.48 um) keeps 16.8 and 17.8 um of
row east of the site, and eight rows of it hold the 16 strip groups.
The register block's sites are held 12 um west of the lanes (24.72 um),
which leaves 11.0 um of row.

**Arrangement.** With rows 1 and 2 both mirrored and no south channel,
the stack is 2 x 1.08 + 1.0 (row 2's halo) + 3 x 73.44 + 2 x 12.0 =
247.48 um, a die of about 494.96 x 247.48 um (122,493 um2) with strips
of about 34.4 um. The shared channel of rows 0 and 1 is the same in
both arrangements, so the choice rests on the rest. The middle row
mirrored keeps row 2, its channel and the scan pins below it as in 4.0,
changes one row's clock branch and chain order instead of two, and
leaves strips of 35.6 um instead of about 34.4 um, within the slot. It
was taken first, on the row grid outline of 497.34 x 248.67 um. Its
layout trial (record compact_02) put the top's mean register arrival
60 ps later at SS than in 4.0, because the clock tree reached row 2's
lane gates in the south channel only through the strips, and the
arrangement with rows 1 and 2 mirrored replaced it. With row 2 on the
core's south edge and its halo in the core inset, that outline is
493.02 x 246.51 um (121,535 um2) on the row grid, with strips of 33.48
and 33.40 um.

6. Floorplan trial
==================

The compact settings were run through the floorplan and global
placement stages on the row grid outline, in a build folder of their own
with the 4.0 netlist and lane views, and measured as in section 1 on the
placed database. The two tops at the global placement stage are
compared below, the 4.0 top by its row channels 0/1 and 1/2.

============================  ================  ==============
Figure                        4.0 top           Compact trial
============================  ================  ==============
Shared channel, H use         16.0% and 35.5%   55.6%
Shared channel, M4 use        21.0% and 42.2%   63.7%
Shared channel demand, H      200,843 tracks    203,250 tracks
Shared channel cells          1,539.6 um2       1,845.6 um2
Shared channel density        11.1% and 27.3%   46.1%
Router's overflow             0                 5 tracks
West strip density            16.0%             17.9%
East strip density            12.9%             12.7%
============================  ================  ==============

The shared channel's demand is the sum of the two 4.0 channels within
1.2%, as expected. The five tracks of overflow lie over the east lanes,
not in the channel: the tightest gcells stand near the north edge of
the mirrored ``u_lane4``, where its pins now face. With the 4.0 spare
grid (two columns of four) the global placement stage stopped at the
group ``east1``, whose site at 487.35 um found no row at all. With one
column of eight every strip group lay whole in its strip, but the three
register block groups share one site at 24.72 um, and ``regblock2``
ran from 28.13 to 37.10 um, past the strip into the shared channel's
rows. The placement stage then failed its legality check, because two
taps overlap the fixed clock gates of ``u_lane_gate0`` and
``u_lane_gate2`` at the new lane positions.

7. Not checked here
===================

No compact layout got a clock tree, a route stage or timing, so the
shared channel's use at the route stage and the mirrored row's pin
access are estimates from the 4.0 channels and the placement trial. The
trial's pins were placed by the regions alone, not by frozen places.
The arrangement with rows 1 and 2 mirrored was not laid out.
