======================================
First placements of the lane and top
======================================

1. Runs
=======

Both levels were taken from their synthesized netlists through
``make place-lane``, ``make views-lane`` and ``make place-retimer``: floorplan
from the generator, scan swap, taps, power grid, first global placement, scan
stitch, pin placement, timing-driven global placement, repair of slew and
load, and detailed placement. Each level was then timed at the placement
estimate (SS setup, FF hold, 5% on-chip variation, the specification's
uncertainties) and routed globally for congestion. The top reads the placed
lane's abstract and its two timing views, each written in a session of its
own.

The first netlists had a FIFO depth of 16 (lane 9,122 cells, top 9,714). They
set the gap between partitions and SRAMs (section 3). The figures in section
2 are from the netlists at a depth of 24. ``scripts/check_floorplan.py``
passed on both placed levels, and failed on
``tests/cases/check_floorplan/lane_above_m5.mk`` as it must::

    FAIL  routing: top layer in the settings  (MAX_ROUTING_LAYER M6, limit M5)
    lane: 14 passed, 1 failed

The early sign-off run on each placed DEF judged taps, constraints,
constrained endpoints and exceptions, and gave its best verdict::

    PASS  placement    2 of 2 items passed, 3 s
    PASS  sdc          31 of 31 items passed, 82 s
    SIGNOFF PARTIAL retimer (not signed off): 5 passed; not run: ...

2. Results
==========

The placed figures are below. Slack is at the placement estimate with ideal
clocks, so the top's figures rest on an abstract of a lane without its clock
tree and are estimates. Functional slack leaves out the endpoints on
``scan_in``, ``SI`` and ``scan_out``.

============================= ===================== ======================
Figure                        Lane                  Top
============================= ===================== ======================
Cells (synthesized)           13,290                9,934
Die                           79.920 x 53.460 um    204.768 x 246.240 um
Utilization at the start      57.9% of the core     spine 35.0%
Utilization after placement   61.6%                 \-
Worst setup, core_clk         +0.224 ns             +0.093 ns (functional)
Worst setup, rx_clk           +0.353 ns             +0.350 ns (functional)
Worst setup, tx_clk           +0.180 ns             +0.265 ns (functional)
Worst setup, hclk             \-                    +1.953 ns (functional)
TNS                           0                     0 (functional)
Worst hold, tx_clk at FF      -0.055 ns, 64 ends    -0.054 ns, 252 ends
Global route overflow         0                     0
Tightest global route area    89%                   99%
Scan chains                   8, 106 to 595 flops   16, 7 to 140 flops
============================= ===================== ======================

The lane's scan chains are three on core_clk (594 to 595 flops), four on
rx_clk (460) and one on tx_clk (106). The top's are thirteen on core_clk and
one each on hclk, tx_clk_a and tx_clk_b, and the 64 partition chains run
straight to their own port bits.

3. SRAM gap
===========

The first top placement had a 2 um gap between each partition's inner edge
and its SRAM. Its global route overflowed over the port B SRAMs, where the
lane pins behind the SRAM turn north and south to leave::

    M5    306647    86433    28.19%    0 /  1 /  4
    M7    586432   123565    21.07%    0 /  1 / 11
    Total 2404806  462198    19.22%    0 /  3 / 16

The generator's gap was raised to 4 um, which widens the die by 4.32 um. The
figures below are from the first netlists.

========================= ============== ==============
Figure                    2 um gap       4 um gap
========================= ============== ==============
Die width                 177.552 um     181.872 um
Overflowing edges         16             1
Tightest area             101%           98%
Wire length               302,528 um     299,187 um
========================= ============== ==============

4. Open
=======

* With every endpoint, the top misses setup by up to 0.84 ns on every clock,
  on paths through ``scan_in``, ``SI`` and ``scan_out``, which the top's
  functional constraints time at the functional periods.
* Hold at the PHY transmit outputs (100 ps asked by the PHY) misses by 55 ps
  with ideal clocks. It is left to the hold repair after the clock tree.
* The flow's constraints hold ``scan_en`` and ``test_mode`` by case analysis,
  so the shift paths get no hold repair in the flow.
* The lane's core_clk chains hold 594 and 595 flops, so a few more core
  flops give that domain a fourth chain, taken from rx_clk.
* On the first netlists the top missed functional setup at up to 13
  core_clk endpoints (worst -0.248 ns, in the set readers and in
  ``u_ebuf_write5``), and met with the current netlists. These paths are
  deep enough that placement alone moves them across zero.
* Nothing beyond placement was run: no clock tree, routing or sign-off.
