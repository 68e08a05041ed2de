====================================
First routing of the lane and top
====================================

1. Runs
=======

Both levels were taken from placement to GDS by the stages below, each with
its saved database and hash stamp under ``build/flow/<level>/``. Every stage
runs on four threads.

==================== =========================================================
Target               Stage
==================== =========================================================
``cts-lane``         trees from the lane's three ports, repair against them
``route-lane``       global route (must end without overflow), detailed route
``final-lane``       fill, final DEF, Verilog, SPEF and the merged GDS
``views-lane``       LEF and one timing view a corner from the routed lane
``cts-retimer``      core_clk trunk and gates, transmit and host trees, repair
``route-retimer``    global and detailed route to M7
``eco-retimer``      repair on the extracted routed database, routed again
``final-retimer``    fill, final products and the GDS with the lane's merged in
==================== =========================================================

The tree step reads the constraints again once the trees are built, so that
the port budgets counted from the mean clock arrival follow them, and loads
the shift mode beside the functional one, each with a slow and a fast scene,
so that hold is repaired in both modes. Hold is repaired at every corner
with a margin of 8 ps.

Each level was then run through the whole sign-off command
(``signoff run signoff/<level>.toml``), and the top first through its timing
groups alone (``--only slack,electrical,clocks``).

2. Lane
=======

2.1 Results
-----------

The first whole run missed hold at the PHY transmit outputs in shift mode::

    FAIL  slack  32 of 33 items passed
      fail output_hold/shift/FF: -0.016337 ns (at least 0),
      u_tx_out.phy_tx_data[26]$_DFF_P_/QN to phy_tx_data[26]; 64 of 145 endpoints miss

While shifting, the PHY budgets count from the mean clock arrival rather
than from the clock pin, so the 100 ps that the PHY needs is not helped by
the tree's own latency as it is in operation, and the flow had repaired the
functional mode alone. The shift mode is now loaded beside it for repair.
The figures of the runs are below (the first on the netlists of the
placement record, the others on the netlists synthesized again from the
current RTL).

============================== ============= ============= =============
Figure                         First run     Second run    Third run
============================== ============= ============= =============
Cells (synthesized)            13,290        12,365        12,365
Setup slack, func SS           +23 ps        +60 ps        +59 ps
Hold slack, func FF            \-            +7 ps         +6 ps
Hold slack, shift FF           -16 ps        +7 ps         +6 ps
Hold buffers (tree step)       426           586           586
Global route overflow          0             0             0
Router violations              0             0             0
DRC (judged rules)             0             0             0
Clock latency, skew            \-            198 ps, 5 ps  198 ps, 5 ps
Sign-off items passed          17            19            20
============================== ============= ============= =============

The third run differs from the second only in the router setting of
section 3.2, and its verdict (SIGNOFF FAIL, 20 passed) leaves only the
testbench items and those that need its workload.

``scripts/clock_report.tcl`` on the routed lane (``make clock-report-lane``)
gave the figures below, with extracted parasitics, and passed at both
corners.

========== ======= ================ ================ ========= =========
Clock      Sinks   SS insertion     FF insertion     SS skew   Limits
========== ======= ================ ================ ========= =========
core_clk   1,836   193.8 to 199.2   98.9 to 104.4    5.4       595, 80
rx_clk     1,858   212.8 to 217.5   108.5 to 114.4   4.7       350, 80
tx_clk     137     159.2 to 162.4   80.2 to 83.3     3.2       350, 80
========== ======= ================ ================ ========= =========

The lane's core_clk tree takes 199 ps against its share of 170 ps, and
rx_clk 218 ps against the plan's target of 150 ps. Both are within their
limits.

2.2 Open
--------

* The testbench fails on the current RTL (``bench``, ``gatesim``,
  ``coverage``, ``mutants``), so ``power`` and ``ir`` have no workload and
  did not run. These are faults of the RTL, not of the layout.
* ``record`` asks for the run table row that ``--record`` writes.

3. Top
======

3.1 Clock structure
-------------------

The core_clk trunk is built by ``flow/scripts/retimer_cts.tcl`` before the
tree builder runs. It finds the ten regional gates on the core_clk net by
name, the partitions by master and the pin by query, and adds a root buffer
above the south pin, a spine buffer at mid-height and three taps on the
spine centre: between the two southern lane pairs, between the two northern
pairs, and at the centre for ``u_cg_down``, ``u_cg_up`` and the ungated
registers. Each gate is placed on the spine centre at its partition's
height, and every gate is four cells from the pin. The trunk nets get a rule
of double width and spacing. The tree builder then builds trees only below
the gates, on the ungated registers and on hclk. The SRAM clock pins are set
aside before it and each SRAM is then clocked by a copy of the nearest leaf
buffer of its region, on the same parent net. Each tx_clk pin drives its
four partition pins from one BUFx24, and its tx_port registers from a small
buffer of their own on the pin.

3.2 Faults found on the way
---------------------------

Three faults stopped the first attempts, and each was mended at its cause.

* Global route stopped with no access point on 1,260 SRAM pins (DRT-0073)
  on six of the eight SRAMs. Their M4 pins lay off the M4 track grid,
  because the generator put the SRAMs on the row grid alone. It now uses a
  2.16 um grid, which holds both, and the two SRAMs already on it were the
  ones that had routed.
* The repair after global routing added 30,948 buffers against switching
  neighbours, which no limit asks for, and detailed placement found the rows
  6,780 sites short (DPL-0038). The router's own setting for it is turned
  off in ``tools/router_settings.tcl``, after which the same repair added 8.
* The first whole run could not read the netlist, because the trunk's tap
  buffers, the tx_port buffers and the SRAM clock buffers had the names of
  the nets they drive. They are now named apart.

3.3 Results
-----------
The top was timed first by the timing groups alone, then run whole. Both
runs are on the top synthesized at 07:00 from the RTL of that time, with the
lane of its third run. The figures are below.

============================== ==================== ====================
Figure                         Timing run           Whole run
============================== ==================== ====================
Repair on the routed database  none                 setup and hold
Setup slack, func SS           -706 ps              -715 ps
Setup failing ends, func SS    59 + 380             59 + 571
Hold slack, func FF            -8 ps (5 ends)       -27 ps (34 ends)
Slew, func SS                  0 pins over          57 pins over
Clock pin slew at TT           141 ps (22 pins)     36 ps, passes
Global route overflow          0                    0
Router violations, DRC         \-                   0, 0
IR drop, power                 \-                   1.45%, 77.0 mW
Clock latency, skew            \-                   292 ps, 71 ps
Sign-off items passed          \-                   19
============================== ==================== ====================

Global routing left no overflow. Up to 33 gcell edges stand over the
router's adjusted capacity, each with free tracks, and detailed routing
ended without a violation.

The clock pin slew at the tx_port registers (141 ps) came from hanging them
on the partition buffer at the far end of a 180 um net. They now have a
buffer of their own, and ``clocks`` passes all 28 items. The repair on the
routed database then removed 1,892 buffers for setup and left 57 pins over
the slew limit and more transmit outputs failing. It now repairs hold alone
and then slew and load, which on the next build inserted two hold buffers
and ended with +3.6 ps of hold at the router's estimate. That build, on
the top synthesized again at 08:33 from the newer RTL, was then timed by the
timing groups alone (second timing run, figures below).

============================== ====================
Figure                         Second timing run
============================== ====================
Setup slack, func SS           -709 ps (scan ports)
Setup failing ends, func SS    59 + 510
Hold slack, func FF            -17 ps (11 ends)
Slew, func SS                  6 pins over (lane test_mode inputs, 319 ps)
Ports without a buffer         834
Clock pin slew at TT           97 ps (13 tx_port_b pins)
============================== ====================

The tx_port registers grew with the newer RTL, and their single BUFx4f at
the pin no longer holds their clock slew under 60 ps. A tree on that net,
with its first buffer at the pin, is the next step.

The routed levels are shown below (signal and clock wires, without the
supply straps).

.. image:: lane_route.png

.. image:: retimer_route.png

3.4 Open
--------

The whole run ends with SIGNOFF FAIL (19 passed). Its misses are below, with
their causes.

* ``slack``: scan ports in operation. ``scan_in[36]`` (a delay on core_clk)
  to ``u_lane4/scan_in[4]`` (an rx_clk chain) misses setup by 526 ps, and
  ``u_lane3/scan_out[2]`` to ``scan_out[26]`` by 715 ps. The constraints
  give every scan pin a delay against each domain of its lane, so they time
  paths between asynchronous clocks that a chain of one domain never has.
  The same cross-clock pairs carry the hold misses (27 ps at FF).
* ``slack``: PHY transmit outputs at SS, by up to 57 ps on the first build.
  The path is the pin's driver (35 ps), the partition buffer (42 ps), wire
  (28 ps), the lane's clock to output (433 ps) and an output buffer
  (33 ps), against 520 ps. The lane's figure holds the padding for its own
  shift-mode PHY hold, which costs about 2.5 times as much at SS as at FF.
* ``electrical``: 561 ports meet logic with no buffer, because the top puts
  no buffer on its ports (the PHY strips have no rows).
* ``lvs``: 28 n-wells at x = 102.384 um, on the spine centre, reach no tap.
  The fill of the repair stage is the first suspect.
* ``sdc``: the shift-mode PHY input delays read [-0.06, 0.86] ns against the
  mean arrival, against the limit's [0.12, 1.04].
* ``rtl``, ``gatesim``, ``mutants``: the top's RTL changed after its
  synthesis, and the testbench catches 19 of 30 mutants.
* ``crossings``, ``structure``: the top's crossings and unread inputs are not
  yet listed in the configuration.
* ``levels``: the lane's run says FAIL (its testbench items).

The top's clock report (``make clock-report-retimer``) did not finish within
400 s and gave no figure. The core_clk skew of 71 ps across the top's own
registers is within the 100 ps limit, and the balance of the lanes' trees
against the top's regions is unchecked.
