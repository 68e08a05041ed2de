=========================
Laramie-RTM floorplan
=========================

1. Design
=========

The retimer die is a rectangle with the four port A partitions stacked on the
west edge and the four port B partitions on the east edge, lane 0 and lane 4
at the south. Port B partitions are the same placed block as port A's,
mirrored about the vertical axis. The spine between the two stacks holds the
top's logic and the eight elastic buffer SRAMs, one at the height of each
lane. Every main size is computed by the floorplan generator
(``flow/floorplan.py``) from the synthesized netlists, so a new synthesis
gives a new floorplan. The layout scripts in ``flow/scripts`` read the
generator's output and find every instance, port and macro by query.

The generator and the flow run as below. Each stage runs again when the hash
of its inputs changes, and starts from the last stage whose inputs are
unchanged.

================================ ===================================================
Target                           Result under ``build/flow/<level>/``
================================ ===================================================
``make floorplan-lane``          outline, scan flops, taps, power grid (``2_floorplan``)
``make place-lane``              scan chains, pins, placement and its report (``3_place``)
``make views-lane``              partition abstract and one timing view a corner
``make floorplan-retimer``       top outline, partitions and SRAMs placed, power grid
``make place-retimer``           top scan chains, pins and placement
``make check-floorplan``         both placed levels held to this document
``make picture-<level>``         a small picture of the placed level
================================ ===================================================

2. Lane partition
=================

2.1 Size
--------

The partition is sized from the cell area of the synthesized lane netlist.
Every flop is counted at the area of the scan flop that replaces it after the
floorplan (``SDFHx1``, 1.350 x 0.270 um, 0.3645 um2), because the swap adds
about 13% to the area of a lane and would otherwise start placement well
above the target. The core is then sized for 58% starting utilization at a
height to width ratio of 1:1.5:

* core area = scan-counted cell area / 0.58,
* core height = (core area / 1.5) ^ 0.5, a whole number of 0.270 um rows,
* core width = core area / core height, a whole number of 0.054 um sites.

The generator tries the row counts near the ideal height and keeps the one
whose outline is nearest both 1:1.5 and 58%. The die adds a margin of 1.08 um
(four rows, twenty sites) on each side for pin access and end caps. Tap cells
are not counted in the 58%.

2.2 Pins
--------

The PHY side of the lane is its west edge in its own frame. The generator
places these pins on M4 tracks (0.048 um pitch), spread evenly between 2 um
from each corner, in the order below from south to north. The clock pins sit
at the middle of their data so that the port registers, which are balanced
with the rest of their domain, have no long branch.

==================================== ================================
Pins, south to north                 Domain
==================================== ================================
``phy_rx_data[0]`` to ``[31]``       rx_clk
``rx_clk``, ``rx_rst_n``             rx_clk
``phy_rx_data[32]`` to ``[63]``      rx_clk
``phy_rx_valid``                     rx_clk
``phy_tx_data[0]`` to ``[31]``       tx_clk
``tx_clk``, ``tx_rst_n``,            tx_clk
``tx_cw_start``, ``tx_cw_idle``,
``tx_cw_skip``, ``tx_start_ready``,
``tx_forwarding``
``phy_tx_data[32]`` to ``[63]``      tx_clk
==================================== ================================

``rx_rst_n``, ``tx_rst_n``, ``tx_cw_start``, ``tx_cw_idle`` and
``tx_cw_skip`` come from the PHY side of the top (the ``rx_rst_n`` ports and
the ``tx_port`` units), and ``tx_start_ready`` and ``tx_forwarding`` go back
to ``tx_port``, so they stay beside their clocks.
The order holds in the mirrored port B partitions too, because mirroring
about the vertical axis keeps every pin's height. ``core_clk`` is fixed at
the middle of the east (inner) edge. All other pins (the core side words,
control, status, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``)
are placed on the east edge by the pin placer for the shortest wires.

2.3 Power and routing layers
----------------------------

The lane has M1 and M2 rails on every row and vertical M5 straps, 0.120 um
wide, in VDD and VSS pairs at a pitch of 4.320 um (90 M5 tracks, 80 sites).
The M5 straps are the partition's supply pins. Signals route on M2 to M5, and
M6 and M7 stay free for the top.

3. Top die
==========

3.1 Height
----------

The die height holds the four partitions of a stack, three channels of 8 um
between them and a 4 um strip at the south and north. It is rounded up to
2.160 um, the common multiple of the row height and the M4 track pitch:

    die height = 2 x 4 + 4 x partition height + 3 x 8

Each partition's origin lies on the 0.048 um M4 grid, so its PHY pins fall on
the top's M4 tracks. Channels come out between 7.95 and 8.05 um, within the
12 um allowed for a plain channel.

3.2 Spine
---------

Each side of the spine holds a column with, from the partition outward: a
4 um gap, the SRAM (8.36 x 33.6 um) and 3 um of room for hold buffers in front
of its pins. The partition's inner-edge pins behind the SRAM escape through
the gap and over the SRAM on M5 to M7. With a 2 um gap the first global route
of the top overflowed on 16 edges over the port B SRAMs, and with 4 um on one. An SRAM input needs about five hold buffers at every corner, and
about 80 inputs switch (data, address and enables), so some 400 buffers of
0.087 um2 take 35 um2, or 2.1 um along the 33.6 um pin edge at 50% density.
The room is a placement blockage of 50% density, so the placer leaves space
that repair can use.

The spine width is the larger of two figures:

* area: (scan-counted top cell area / 0.58 + area kept out around the SRAMs)
  / core height, where each SRAM keeps out (4 + 8.36 + 3 x 0.5) x
  (33.6 + 2 x 4) um2,
* columns: 2 x (4 + 8.36 + 3) + 6 = 36.72 um, which keeps 6 um at the centre
  for the core_clk trunk and its regional gates.

The die width is then 2 x (4 + partition width) + spine width, rounded up to
0.432 um, the common multiple of the site width and the M5 track pitch.

3.3 Macros
----------

Partitions ``u_lane0`` to ``u_lane3`` are placed at 4 um from the west edge in
R0, and ``u_lane4`` to ``u_lane7`` at 4 um from the east edge in MY, so the
PHY edge of every partition faces the die edge. Each SRAM is centred on its
partition's height with its pin edge toward the spine centre, on a 2.16 um
grid that holds both the rows and the M4 tracks of its pins, since the router
finds no access point on a pin off its track. The SRAM's pins are on its left edge, so port A's SRAMs are placed in
MY and port B's in R0. The SRAM of lane ``i`` is the wrapper ``u_sram<i>``.

Rows narrower than 14 um get no well tap, so the tap step drops them, and no
cell can be placed in the 4 um gaps between partitions and SRAMs. The 4 um
PHY strips get rows of their own with a tap at each end, which fill the
wells beside the partitions, and hold the buffers of the ports beside their
pins. No other cell belongs there.

3.4 Pins
--------

The top's pins are placed as below.

======================================== ======= ==============================================
Ports                                    Edge    Place
======================================== ======= ==============================================
``phy_rx_data``, ``phy_rx_valid``,       west    lanes 0 to 3, at the height of the partition's
``phy_tx_data``, ``rx_clk``,                     own pin, which gives a straight M4 wire
``rx_rst_n``                                     across the strip
same                                     east    lanes 4 to 7, likewise
``tx_clk_a``, ``tx_rst_n_a``             west    middle of the port A stack
``tx_clk_b``, ``tx_rst_n_b``             east    middle of the port B stack
``core_clk``                             south   die centre, on M5
``core_rst_n``, ``lane_dir``,            south   along the spine
``lane_state``, ``scan_en``,
``test_mode``, ``scan_in``, ``scan_out``
``ahb_*``, ``hclk``, ``hresetn``         north   along the spine
======================================== ======= ==============================================

Top port bit ``64i+k`` of ``phy_rx_data`` and ``phy_tx_data`` is bit ``k`` of
partition ``i``, and bit ``i`` of ``phy_rx_valid``, ``rx_clk`` and
``rx_rst_n`` belongs to partition ``i``. Each PHY strip has rows with a tap
cell at each end, so every input port gets a buffer beside its pin, which
timing repair keeps (design review, DR-34).

3.5 Power and routing layers
----------------------------

The top grid has M1 and M2 rails on its own rows, M5 straps at 4.320 um over
its own rows, horizontal M6 straps (0.288 um at 4.320 um) and vertical M7
straps (0.544 um at 8.640 um) over the whole die. The M6 straps are dropped
onto the partitions' M5 supply pins. Each SRAM gets M5 straps at 2.160 um
across its M4 supply lines, joined to M6. The vias between M6 and M7 are cut
at a pitch of 0.078 um, because the default arrays put cuts 34 nm apart,
under the 45 nm spacing of the kit's rules. The top routes to M7, and crosses
the partitions on M6 and M7 only, since a partition's abstract blocks M1 to
M5 over its whole area.

3.6 Spare cells
---------------

The top holds 140 spare cells for a later metal-only change, about 1% of
its placed cells. They stand in 20 groups on a grid of five rows and four
columns. The rows lie at the middle of the five bands that the partitions
leave free across the die: the south strip, the three channels between the
port A partitions and the north strip. No SRAM, SRAM pin room or PHY strip
reaches these bands near the grid. The columns stand 10 and 30 um to each
side of the spine centre, which the ``core_clk`` pin marks, so two columns
fall in the spine between the SRAM columns and two in the channels beside
it, where the top's logic also spreads. The 6 um trunk column at the centre
stays free. The cells of both buffer halves (down and up) and of the
ungated registers mix over the spine, so the grid serves them alike: in the
spare cell run, half of the top's logic cells and flops lie within 7.3 um
of a group and 99% within 13.7 um, and no cell of either buffer half lies
more than 14.5 um from one.

The spares are created on the globally placed top, after the scan stitch
and before electrical repair and legalisation, by
``flow/scripts/spares.tcl`` (``PRE_RESIZE_TCL``). The script finds the
partitions, the bands and the spine centre by query, and puts each group in
the free row nearest its grid point, clear of every placement blockage and
macro. Each spare flop is a scan flop on the ungated ``core_clk`` branch and
joins the chain of the nearest ungated ``core_clk`` scan flop, just ahead of
it (integration notes, section 7.1). The rows inside the macros' halos were removed at the floorplan, so
a group never lands in a halo. The script stops with an error when a grid
point has no free row within 4 um, and when the bands are not as many as
``SPARE_ROWS``. Legalisation then moves each cell to the nearest legal site
among the logic. The grid settings are given below.

=================== ================================ ==============================
Setting             Value                            Meaning
=================== ================================ ==============================
``SPARE_ROWS``      5                                bands south of, between and
                                                     north of the partitions
``SPARE_COLUMNS``   -30 -10 10 30                    offsets from the spine
                                                     centre (um)
``SPARE_TIE``       ``TIELOx1``                      one shared tie a group
``SPARE_CELLS``     see section 7 of the             one cell of each kind a group
                    integration notes
=================== ================================ ==============================

The groups came out at the tie locations below (lower left corner, um)
after the full flow of the spare cell run (``runs/spares.rst``).

===== =============== =============== =============== ===============
Row   Column 0        Column 1        Column 2        Column 3
===== =============== =============== =============== ===============
4     70.69, 243.54   91.69, 243.27   111.94, 243.00  131.81, 243.54
3     71.17, 184.14   92.34, 183.87   110.92, 184.14  131.87, 183.87
2     71.06, 122.85   91.58, 122.58   110.92, 123.12  131.00, 122.85
1     71.44, 61.83    92.02, 61.29    111.13, 61.83   131.54, 61.83
0     71.39, 2.43     91.42, 2.43     111.73, 2.70    131.81, 2.43
===== =============== =============== =============== ===============

The floorplan check (section 5) holds the spare flops to the scan rule
like every other flop.

4. Scan
=======

After the floorplan, every flop except the synchronizer stages is replaced
by ``SDFHx1`` of the same threshold voltage, keeping its name and nets, and
its ``SE`` pin is tied to ``scan_en``. A synchronizer stage is a flop inside a
``cdc_sync`` or ``rst_sync`` instance (their registers ``stage1`` and
``stage2``). These keep their own cells, so no chain passes through them or
ends on one.

After the first global placement the scan flops are stitched by location,
and the spare flops join those chains when they are created (section 3.6).
Each chain holds flops of one clock domain only, at most 600 of them, so no
lockup latch is needed. Every domain gets enough chains for that length, and
the remaining chains go one at a time to the domain with the longest chains.
A domain's flops are cut into strips along x, one for each chain, and each
strip is walked in bands 2 um high, alternately east and west. ``SDFHx1`` has
only ``QN``, so each flop's ``SI`` is fed from the previous flop's ``QN`` and
the chains invert at every stage. The chain ports are listed below.

========== ========== ======================== ======================================
Level      Chains     Ports                    Note
========== ========== ======================== ======================================
lane       8          ``scan_in[7:0]``,        inner edge
                      ``scan_out[7:0]``
retimer    16         bits 64 to 79            the top's own flops
retimer    64         bits ``8i+k``            chain ``k`` of partition ``i``, wired
                                               straight to the partition's pins
========== ========== ======================== ======================================

Each run writes the chains, their domains and lengths to
``reports/asap7/<level>/base/scan_chains.rpt``.

5. Checks
=========

``scripts/check_floorplan.py`` reads a level's floorplan and placed DEF, the
generator's data, the level's layout settings and its limits, and fails on
any of the items below. A file that is missing or cannot be read fails it
too.

=================== ==========================================================================
Item                Rule
=================== ==========================================================================
Outline             lane height to width 1:1.5 within 2%
Utilization         lane cells after the scan swap, taps excluded, 56.5% to 59.5% of the core,
                    and top cells at most 59.5% of the spine less the SRAM keep-outs
Routing             ``MAX_ROUTING_LAYER`` equals the limits' top layer, no signal pin above it,
                    lane supply pins on the limits' supply layer and no strap above it
Pins                fixed pins where the generator put them, sides and bit order as in 2.2
                    and 3.4, the lane's ``tx_port`` pins between the two halves of
                    ``phy_tx_data``, ``core_clk`` within 1 um of the south centre
Macros              partitions and SRAMs fixed in the orientations of 3.3, SRAMs at their
                    partition's height between it and the spine centre
Keep-outs           only taps, port buffers and fill in a PHY strip, a 50% blockage at every SRAM pin edge, channels
                    at most 12 um
Scan                no plain flop but synchronizer stages, no synchronizer stage swapped,
                    the level's chain count from ``scan_in`` to ``scan_out``, one clock
                    and at most 600 flops a chain, every scan flop on one chain, partition
                    chains on their own top port bits
=================== ==========================================================================

``tests/cases/check_floorplan/lane_above_m5.mk`` sets the lane's top routing
layer to M6, and the check must fail on it.

6. Figures
==========

The sizes below come from the generator on the current synthesized netlists
(``build/flow/floorplan/<level>.txt``), with the FIFO depth at 24. They change
with every new netlist.

6.1 Lane
--------

The lane netlist gives the partition below.

============================= ======================
Figure                        Value
============================= ======================
Cells                         13,290
Flops                         3,805
Cell area                     2,037.0 um2
Cell area with scan flops     2,314.2 um2
Core                          77.760 x 51.300 um
Die                           79.920 x 53.460 um
Width over height             1.495
Starting utilization          58.0%
PHY pins on the outer edge    134
Pins on the inner edge        161
============================= ======================

6.2 Top
-------

The top netlist and the lane outline above give the die below. The spine
takes its least width, since the top's logic needs less.

============================= ======================
Figure                        Value
============================= ======================
Cells                         9,934
Flops                         1,974
Cell area                     1,367.4 um2
Cell area with scan flops     1,510.4 um2
Die                           204.768 x 246.240 um
Core                          202.608 x 244.080 um
Spine                         83.952 to 120.840 um
Spine width, by area          29.567 um
Spine width, least            36.720 um
Spine utilization             34.3%
Channels                      7.980 to 8.028 um
============================= ======================

The partitions and SRAMs are placed as below (lower left corners, um).

========== ========== ========== ======= ========== ========== =======
Partition  x          y          Orient  SRAM x     SRAM y     Orient
========== ========== ========== ======= ========== ========== =======
u_lane0    4.032      4.176      R0      87.966     14.040     MY
u_lane1    4.032      65.616     R0      87.966     75.600     MY
u_lane2    4.032      127.104    R0      87.966     137.160    MY
u_lane3    4.032      188.544    R0      87.966     198.450    MY
u_lane4    120.840    4.176      MY      108.432    14.040     R0
u_lane5    120.840    65.616     MY      108.432    75.600     R0
u_lane6    120.840    127.104    MY      108.432    137.160    R0
u_lane7    120.840    188.544    MY      108.432    198.450    R0
========== ========== ========== ======= ========== ========== =======
