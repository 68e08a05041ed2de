=====================================
Mode conditions of the lane views
=====================================

1. Cause
========

The lane's timing views are written by the timing model in ``func`` mode,
and the top reads the same view in ``shift`` mode. The view's setup and hold
arcs on ``phy_rx_data`` and ``phy_rx_valid`` had no condition, so with
``scan_en`` and ``test_mode`` held at 1 the top still checked hold at the
lanes' PHY receive pins. The released top spends 1,046 hold buffers on those
bits in ``shift`` mode (``top_balance.rst``, section 4). Inside the lane the
bits reach only the D pins of scan flops, which sample SI while ``scan_en``
is 1, so the checks do not exist in that mode.

2. Proof
========

``make views-lane`` now classifies every arc of the slow view after the
three one-corner sessions (``scripts/mode_arcs.py``). The routed lane
netlist is read with the kit's logic cells from Liberty and the three flop
types as a multiplexer in front of an opaque register. Each mode's case
analysis from the lane's constraints is applied as constants, and Yosys
propagates them. An input's arc exists in a mode when the input still
reaches a register input of the arc's clock. A clock-to-output arc exists
when a register of that clock still drives the output. The 3,831 registers
of the lane each trace their clock to exactly one clock port in both modes.

The classes of the 446 distinct arcs of the view are given below.

================================================== ========== ======= =========
Pins                                               Clock      Arcs    Class
================================================== ========== ======= =========
``phy_rx_data[63:0]``, ``phy_rx_valid``            rx_clk     130     func
``tx_data[63:0]``, ``tx_hdr``, ``tx_valid``        core_clk   132     func
``ctl_enable``, ``ctl_dir_tx``                     core_clk   4       func
``tx_cw_start``, ``tx_rst_n``                      tx_clk     4       func
``scan_in[7:0]``                                   chains     16      shift
``core_rst_n`` (setup, hold)                       core_clk   2       both
``rx_rst_n`` (setup)                               rx_clk     1       held
clock-to-output and clock pin arcs                            157     both
================================================== ========== ======= =========

In ``func`` mode every ``phy_rx`` bit reaches one ``rx_clk`` register D
pin, and in ``shift`` mode none reaches any register pin or output. Each
``scan_in`` bit reaches one SI pin in ``shift`` mode and nothing in
``func`` mode. ``core_rst_n`` reaches 24 register inputs in ``func`` and 8
(the non-scan synchronizer flops) in ``shift`` mode. ``rx_rst_n`` is held
at 1 in ``shift`` mode, so its arc keeps no condition. The proof took 25 s.

``scripts/mode_views.py`` then writes each corner's view with ``when :
"!scan_en"`` and ``sdf_cond : "scan_en == 1'b0"`` on the 270 ``func``
arcs and ``when : "scan_en"`` on the 16 ``shift`` arcs. The whole
``make views-lane`` step took 49 s, and the rewritten views equal the
release's views apart from the conditions and the first line::

    timing() {
      when : "!scan_en";
      sdf_cond : "scan_en == 1'b0";
      related_pin : "rx_clk";
      timing_type : hold_rising;

``make handoff-lane`` applies the same rewrite to the hand-off views
(``lane_ss.lib``, ``lane_tt.lib`` and ``lane_ff.lib``), and ``make
check-views-lane`` read them back clean (591 arc sets at FF).

The step fails on its bad inputs (``make selftest-checks``). With the
``rx_clk`` capture flop of ``phy_rx_data[0]`` made a plain flop::

    FAIL phy_rx_data[0] hold_rising rx_clk: both, expected func

With ``scan_en`` left free in ``shift`` mode all 270 ``func`` arcs came
out as both, and the step failed on every ``phy_rx`` arc.

``make mode-graph`` checks the proof in the timer. It times the routed lane
alone in each mode at SS and FF with ``constraints/lane.sdc``, with
``sta_cond_default_arcs_enabled`` off so that the scan flops' conditions on
SE decide their D checks, and compares the hold checks that start at each
input with the proof (``lane_holds.tsv``). All 144 inputs agree in ``func``
mode. In ``shift`` mode 143 agree, and ``core_rst_n`` is left undecided::

    shift: 143 of 144 inputs agree with the proof, 1 reach only dropped checks (core_rst_n)

Its ``shift``-mode ends are the eight plain flops of the status
synchronizer, whose hold arcs the timer treats as defaults and drops with
the variable off. The proof keeps that arc in both modes, so no condition
rests on the undecided input. An input that the proof gives no check but
that reaches only such dropped checks fails the comparison, and
``make mode-graph-case`` shows it on the lane with the plain capture flop::

    FAIL shift phy_rx_data[0]: reaches only checks that default arcs hide, the proof gives none

The four sessions took 75 s.

3. Consumers
============

Each consumer read the release 1.2 top (ECO 1 netlist and the sign-off
parasitics, copied into the build folder) with ``constraints/retimer.sdc``
in each mode, once with the released lane views and once with the new ones.
``make mode-holds`` runs OpenSTA 3.1.0 and ``make mode-holds-router`` the
router's timer, one session a mode and corner at two threads, and both
count the checks that end at the lanes' pins. Sign-off ran ``signoff run
... --only timing -j 2`` on a configuration under the build folder that
points at copies of the release, with the lane views before and after.

The hold checks at the lanes' input pins are counted below, before and
after, with the worst slack at FF where checks remain.

=============================== ====== ================ ================ ================
Hold checks at the lane pins    Mode   OpenSTA          Router           Sign-off
=============================== ====== ================ ================ ================
``phy_rx``, count               shift  520 / 0          520 / 0          520 / 0
``phy_rx``, worst at FF         shift  +37.8 ps / none  +9.8 ps / none   +9.8 ps / none
``phy_rx``, count               func   520 / 520        520 / 520        520 / 520
``phy_rx``, worst at FF         func   +122.3 / +122.3  +122.3 / +122.3  +122.3 / +122.3
``scan_in``, count              func   64 / 0           64 / 0           64 / 0
``scan_in``, count              shift  40 / 40          64 / 64          64 / 64
``tx_data``, count              func   512 / 512        512 / 512        512 / 512
``tx_data``, count              shift  0 / 0            512 / 0          512 / 0
=============================== ====== ================ ================ ================

All three honour the condition. OpenSTA and the router were run with the
timer's default of ``sta_cond_default_arcs_enabled`` (on), which is what
sign-off uses. OpenSTA counts fewer checks than the other two at the scan
inputs and at ``tx_data`` in ``shift`` mode, with both sets of views. The
sign-off figures equal those of the release's own run. Sign-off's worst
ends at the PHY receive pins in ``shift`` mode before the change were::

    slack  min  hold  0  0.009772  u_lane5/phy_rx_data[50]  phy_rx_data[370]
    slack  min  hold  0  0.009798  u_lane6/phy_rx_data[50]  phy_rx_data[434]

After it, no hold end at those pins remains in ``shift`` mode at any corner,
and the same pin keeps +122.3 ps in ``func`` mode at FF. Every timing group
of sign-off passed in both runs (``SIGNOFF PARTIAL``, 8 passed). The worst
slacks are unchanged (setup +38.4 ps, hold +6.1 ps, ``shift`` hold at FF
+7.4 ps), and the timed endpoints fell from 13,640 to 12,505.

In ``shift`` mode the eight lanes lose 1,080 setup and 1,080 hold arcs to
the constant ``scan_en``, and in ``func`` mode 64 of each. OpenSTA's
disabled edges name the pin, and the router's timer gives the same counts
without naming it::

    shift  disabled setup constant by scan_en                 1080
    shift  disabled hold constant by scan_en                  1080
    shift  disabled hold constant                             1080

The layout flow loads both modes in one session (``shift_scenes.tcl``).
``make mode-scenes-router`` does the same in the router's timer, and there
each scene follows its own mode at SS and FF: 520 hold checks at
``phy_rx`` in ``func`` and none in ``shift``, none at ``scan_in`` in
``func`` and 64 in ``shift``. With the unconditioned views it fails with
520 ``shift`` checks at ``phy_rx``. OpenSTA's two-mode session found no
``shift`` check at ``phy_rx`` even with the unconditioned views, so it
was not used.

With ``sta_cond_default_arcs_enabled`` off, OpenSTA disabled 2,320
clock-to-output edges of the lanes as default arcs and found no check at
the lanes' 512 ``tx_data`` pins in ``func`` mode, with the released views
as well. The variable must stay at its default.

The steps took the times below.

========================================================== ==========
Step                                                       Time
========================================================== ==========
``make views-lane`` (three sessions, proof, rewrite)       49 s
Proof alone                                                25 s
``make handoff-lane`` at two threads                       33 s
Proof on each bad input                                    30 s, 35 s
``make mode-graph``, four sessions at two threads          75 s
``make mode-holds``, four sessions                         3 min 6 s
``make mode-holds-router``, four sessions                  50 s
``make mode-scenes-router``, two sessions at four threads  34 s
Sign-off ``--only timing`` at ``-j 2``, after and before   9 min 38 s, 10 min 32 s
========================================================== ==========

4. Not run
==========

* The top was not laid out again with the new views, so the hold buffers
  that the router will no longer place on the PHY receive bits in
  ``shift`` mode are not counted. The released top has 1,046 of them.
* The timer's check of the lane covers hold checks from inputs only. The
  clock-to-output arcs rest on the constant-propagation proof alone.
* OpenSTA and the router timed SS and FF only. The typical views were
  read only by sign-off.
* The whole ``make selftest-checks`` was not run. Its five new cases were
  run through the same rule, on the release copies, and each failed with
  its expected line.
