============================================
Top-level clock, flat timing and drop checks
============================================

1. Runs
=======

The checks ran on the routed products of both levels from the frozen RTL
(``final.v``, ``final.spef``, ``final.def`` and the lane views), taken from
one build and passed as ``CHECKS_LANE`` and ``CHECKS_TOP``. The commands are
listed below. Each session loads one corner and holds four threads.

The commands and their results are listed below. The clock report and the
four flat sessions took 1 min 40 s together, resolving the SDC included.

=================================  ==============================================
Command                            Result
=================================  ==============================================
``make clock-report-retimer``      SS fails (2 misses), FF passes
``make flat-timing``               func SS, func FF and shift FF fail, shift SS
                                   passes
``make reset-x``                   RTL and final netlists pass, 4,141 samples
                                   after 14 resets each
``signoff run --only ir``          VSS 2.13% against the top's 2.0% share
``make ir-split``                  fails on the top's VSS share
``make selftest-checks``           every check fails on its bad input
=================================  ==============================================

The drop run used a scratch configuration that includes the top's own and
adds the bump array of section 5 as ``[power] sources``. The reset check's
new bad input is the final top netlist with the driver of ``lane_dir[0]``
cut, which must fail.

2. Clock report did not finish
==============================

The top's clock report was stopped after 6 min 40 s, and a profiled run
showed where the time went. Libraries, both netlists and all nine SPEF files
were read in 20 s. Reading the top's SDC then did not end within 15 minutes.
Its port budgets count from the mean clock arrival, and the SDC asks for
that reference about 80 times (every scan chain, the lane state and the
AHB ports). Each request walks every register of the session, which in the
flat top is about 16,700 core_clk sinks and 15,000 receive and transmit
sinks, so the work grows with the lanes that the top's own sign-off sees
only as views.

The SDC is now read once per corner and mode on the top with the lanes as
their Liberty views, as sign-off reads it, and written out with each
reference pin in place (``scripts/resolve_sdc.tcl``, 12 s). The flat sessions
read that file. The receive clocks reach no top register, so no reference
pin is chosen for their scan chains, and those budgets count from the clock
edge. With the resolved SDC the flat session took 4 s to the first full
timing update in the router's timer, against a crash of the plain timer in
the same step after 43 s. The flat sessions therefore run in the router's
timer, which ``tools/`` names.

===============================  ==========================  ===========
Step                             Before                      After
===============================  ==========================  ===========
Read libraries, netlists, SPEF   20 s                        2 s
Read SDC                         more than 15 min, stopped   12 s (top)
Whole report, one corner         not finished                16 s
===============================  ==========================  ===========

3. Clock report
===============

At SS the down region and the block miss their skew limits. Every lane and
both transmit and receive trees pass at both corners, and every regional
gate enable has positive setup and hold slack at both corners.

=========  ======================  ======================  ==================
Region     SS insertion, skew      FF insertion, skew      Limit
=========  ======================  ======================  ==================
trunk      271 to 282, 10.7        162 to 171, 8.7         595, 80
lanes      342 to 361, 5.4 each    197 to 210, 5.6 each    595, 80
down       296 to 396, 99.4 FAIL   175 to 221, 45.8        595, 80
up         281 to 341, 59.8        163 to 205, 41.6        595, 80
block      271 to 396, 124.8 FAIL  162 to 221, 58.3        100 (skew)
rx_clk     214 to 219, 4.7         109 to 115, 6.0         350, 80
tx_clk     121 to 137, 3.2         68 to 81, 3.1           350, 80
=========  ======================  ======================  ==================

The late end of the down region is an SRAM clock pin::

    down         665     296.4     395.8     99.4       80      595  FAIL
      earliest u_ebuf_read_down.avail[1][3]$_SDFFE_PP1P_/CLK, latest u_sram1.u_macro/wclk
    block      16749     270.9     395.8    124.8      100        -  FAIL

The smallest enable slacks are 388.0 ps setup (``u_cg_lane7``, SS) and
111.0 ps hold (``u_cg_lane6``, FF).

4. Flat timing
==============

The table below gives each failing clock, in ps. Every other clock passes
in every mode and corner.

=====  ======  ========  =========  =========  ========  ==========================
Mode   Corner  Clock     Setup WNS  Setup TNS  Hold WNS  Worst endpoint
=====  ======  ========  =========  =========  ========  ==========================
func   SS      tx_clk_a  -75.8      -11,896.7  32.2      ``phy_tx_data[213]``
func   SS      tx_clk_b  -54.2      -4,126.1   32.2      ``phy_tx_data[469]``
func   FF      rx_clk_3  495.4      0          -0.9      ``u_lane3/u_rx_fifo`` SI
func   FF      rx_clk_7  495.4      0          -0.7      ``u_lane7/u_rx_fifo`` SI
shift  FF      rx_clk_3  5,643.1    0          -0.9      as in func
shift  FF      rx_clk_7  5,649.1    0          -0.7      as in func
=====  ======  ========  =========  =========  ========  ==========================

The transmit outputs count from the clock pin, so in the flat design the
top's tx_clk distribution to the partition pin is added to the lane's own
launch, which the lane alone does not see. At SS 256 port A and 163 port B
outputs miss. The two hold ends are scan inputs inside one receive FIFO
entry of lanes 3 and 7, which pass in the lane's own run by 5.5 ps. Core_clk
has 185.5 ps of setup and 8.9 ps of hold slack at the worst corner, and hclk
passes.

The lane constraints bound their crossings on their own clock names, and
the flat session sets the same bound on the top's names for them. The
``set_max_delay`` to each lane's ``rx_rst_n`` pin names a hierarchical pin,
which the flat session drops with a warning, so that reset path is timed
only in the two levels' own runs.

5. Static drop
==============

The top was fed from a C4 bump array over its M7 straps instead of from every
strap end. Sites are 25 um apart in a checkerboard of VDD and VSS, so each
rail's bumps repeat every 50 um in x and y. That is a fine flip-chip pitch
for a block of about 1.5 W/mm2 (77.4 mW over 0.050 mm2 here), and leaves each
VDD bump about 2.8 mA of the 110 mA supply current. Each pad is 16 um
wide and feeds every strap of its rail that runs under it, at three points
along the pad. The die holds 8 by 10 sites, 40 per rail, with 210 VDD and
225 VSS feed points (``make ir-sources`` prints them).

=============  ===========  ===========  ========  ======
Level          Supply       VDD %        VSS %     Share
=============  ===========  ===========  ========  ======
Lane           its pins     0.154        0.151     1.0
Top            every strap  0.617        1.775     2.0
Top            bumps        1.626        2.131     2.0
Sum, bumps                  1.780        2.282     3.0
=============  ===========  ===========  ========  ======

::

    fail drop/VSS: 2.1311 % (at most 2), 14.9 mV at hold10581 (87.777, 234.36)

The worst VSS point lies at the same place, near the north edge, with and
without bumps, so most of that drop is in the grid below M7 and not in the
bump pattern. The sum of both levels stays within 3% on each rail, but the
top's own share is missed. The power used is sign-off's own workload figure
for the top, with each SRAM at 3 mW.

6. Not run
==========

The bump pitch was not varied, and no pattern was
tried that moves a VSS bump over the worst point, because a chip's bump
array is set by its package and not by one block. The reset check samples
only the ports that the testbench names as control outputs, from the RTL's
X start and with the kit's cell models without timing.
