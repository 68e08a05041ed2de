======================================
First placement of the lane and top
======================================

1. Run
======

Both levels were taken from their first complete netlists through
``make place-lane``, ``make views-lane`` and ``make place-retimer``: floorplan
from the generator, scan swap, taps, power grid, first global placement, scan
stitch, pin placement, timing-driven global placement, repair of slew and
load, and detailed placement. Each level was then timed at the placement
estimate (SS setup, FF hold, 5% on-chip variation, the specification's
uncertainties) and routed globally for congestion. The top reads the placed
lane's abstract and its two timing views, each written in a session of its
own. ``scripts/check_floorplan.py`` passed on both placed levels, and failed
on ``tests/cases/check_floorplan/lane_above_m5.mk`` as it must::

    FAIL  routing: top layer in the settings  (MAX_ROUTING_LAYER M6, limit M5)
    lane: 14 passed, 1 failed

2. Results
==========

The placed figures are below, after the scan stitch had been corrected to
remove the whole tie cone of each scan output (which moved every figure by a
few picoseconds). Slack is at the placement estimate with ideal clocks, so
the top's figures rest on an abstract of a lane without its clock tree and
are estimates.

============================= ===================== ======================
Figure                        Lane                  Top
============================= ===================== ======================
Die                           68.364 x 45.360 um    181.872 x 213.840 um
Utilization at the start      58% (57.8% of core)   spine 46.2%
Utilization after placement   61.7%                 \-
Worst setup, core_clk         +0.245 ns             -0.022 ns (functional)
Worst setup, rx_clk           +0.358 ns             +0.355 ns (functional)
Worst setup, tx_clk           +0.179 ns             +0.264 ns (functional)
Worst setup, hclk             \-                    +1.975 ns (functional)
TNS, core_clk                 0                     -0.040 ns, 2 endpoints
Worst hold, tx_clk at FF      -0.055 ns, 64 ends    -0.053 ns, 253 ends
Global route overflow         0                     0
Tightest global route area    93%                   96%
Scan chains                   8, 101 to 416 flops   16, 7 to 140 flops
============================= ===================== ======================

The lane's scan chains are three on core_clk, four on rx_clk and one on
tx_clk. The top's are thirteen on core_clk and one each on hclk, tx_clk_a and
tx_clk_b, and the 64 partition chains run straight to their own port bits.

3. SRAM gap
===========

The first top placement had a 2 um gap between each partition's inner edge
and its SRAM. Its global route overflowed over the port B SRAMs, where the
lane pins behind the SRAM turn north and south to leave::

    M5    306647    86433    28.19%    0 /  1 /  4
    M7    586432   123565    21.07%    0 /  1 / 11
    Total 2404806  462198    19.22%    0 /  3 / 16

The generator's gap was raised to 4 um, which widens the die by 4.32 um.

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

* The top misses functional setup at 2 core_clk endpoints by up to
  0.022 ns (``u_ebuf_read_down.used_q`` to ``below_lane_q`` and
  ``above_lane_q``). Placements of the same netlist before the stitch
  correction missed at 13 endpoints by up to 0.248 ns, in the set readers
  (``u_seq.enable_q`` to ``give_up_q`` and ``start_ok_q``) and, with the
  2 um gap, on a 15-cell path in ``u_ebuf_write5`` (``pointer`` to
  ``hdr_seq``). These paths are deep enough that placement alone moves them
  across zero.
* With every endpoint, the top misses by up to 0.9 ns on every clock on paths
  through ``scan_in``, ``SI`` and ``scan_out``, which the functional mode's
  constraints time at the functional periods.
* Hold at the PHY transmit outputs (100 ps asked by the PHY) misses by 54 ps
  with ideal clocks. It is left to the hold repair after the clock tree.
* Nothing beyond placement was run: no clock tree, routing or sign-off.
