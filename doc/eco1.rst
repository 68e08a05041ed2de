.. ---------------------------------------------------------------------------
.. eco1.rst  Functional ECO 1 on release 1.1
.. ---------------------------------------------------------------------------

=================================
Laramie-RTM Functional ECO 1
=================================

1. Design
=========

Functional ECO 1 changes the set reader of the top (``ebuf_read``, both
instances) on the routed database of release 1.1, and gives release 1.2. The
lane partition, the SRAMs, the clock trunk, the ports and the outline are
unchanged. The released RTL and flow scripts stay as they are, so ``make``
still rebuilds release 1.1. Every RTL and testbench change is a patch in
``eco/eco1/``, which ``make eco1-src`` applies to a copy of the sources in
``build/eco1/src/``.

The ECO fixes three faults of the design review (DR-41, DR-42 and DR-43) and
specifies the response to a lone skip codeword.

2. Changes
==========

2.1 Rules
---------

The table below gives each change by the section of the specification that
it amends, the registers that carry it, and the tests that cover it. DR-44
to DR-50 were found by the review of the ECO (design review record).

====== ============================ ============================================ ===================================
Fault  Section                      Rule from release 1.2                        Registers in ``ebuf_read``
====== ============================ ============================================ ===================================
DR-41  Specification, 6.4           A join repeat leaves a codeword of debt,     ``join_debt[1:0]``,
                                    dropped at the first group at which no       ``return_lane_q[3:0]``,
                                    running lane lies below the return mark      ``return_q`` added
                                    (``START_FILL`` + 8 + 16)
DR-42, Specification, 6.2 and 6.6   A lane that joins a running set is           ``base_prog[2:0]`` removed
DR-45                               measured with ``CTRL.OFFSET_MANUAL`` set
                                    too, and joins at or past its matched
                                    header
DR-44  Specification, 6.2;          The reference lane's target header is        none
       interface, 5.2               measured in both modes, so a set starts
                                    with manual offsets
DR-43, Interface, 5.5               ``OFFSET_i[10:8]`` reads zero unless the     none (the read-back is gated by
DR-49                               set runs and reads lane ``i``                ``set_run`` and ``running``)
====== ============================ ============================================ ===================================

2.2 Reference model and tests
-----------------------------

The reference model (``model/retimer_model.py``) follows the rules, and
``tests/test_model.py`` has a test for each case below. Each fails on the
rules of release 1.1.

* A lane that joins one word late at the widest skip spacing. The level
  returns to the low mark or up to three words above it after the next skip
  group, with no restart.
* A manual-offset rejoin with the skewed streams of the lockloss run (lane 5
  arriving 24 words behind lane 4) after lane 4 loses its headers. No
  codeword from before the loss is forwarded, and every word of the set is
  compared.
* A read of ``OFFSET_i`` in the cycle after the lane leaves its set, and
  after it rejoins.

The pointer model (``model/murphi/pointers.m``) adds the manual-offset rejoin
with a trailing reader and the late join with its debt drop, each with a
planted fault that the verifier reports (section 6.9 of the specification).

2.3 Testbench
-------------

The testbench patch adds checks to existing runs, so the bench keeps twelve
runs. Each check fails on release 1.1 and passes on the patched copy. The
checks and their figures are listed in the run record of the ECO.

3. Netlist and layout
=====================

The ECO is a sequence of make stages, each a script that finds objects by
query, saves its database and is redone only when its inputs change.

===================== =============================================================
Target                Step
===================== =============================================================
``eco1-src``          copy of ``rtl/`` and ``tb/`` with the patches applied
``synth-eco1``        synthesis of the patched top with the top's script and settings
``cones-eco1``        changed registers and their fan-in cones, from the released and
                      the patched netlists
``final-eco1``        cones copied into the released routed database, dead gates
                      swept, new cells placed with every other cell locked,
                      incremental routing, routed timing repair where needed, fill,
                      GDS, netlist, SPEF and SDC
``frozen-eco1``       the frozen-layout exceptions of the sign-off configuration,
                      written from the released and the ECO's DEF
``handoff-eco1``      hand-off views of the ECO layout in ``build/views/retimer_eco1/``
===================== =============================================================

Register names match between the synthesized netlist and the routed
database, while gate and net names do not, so the cones are joined at the
outputs of unchanged registers, ports, macros and partitions. The released
lane is used unchanged.

4. Sign-off
===========

``signoff/retimer_eco1.toml`` judges the patched copy and the ECO's layout
with the top's limits. Its ``[frozen]`` table starts from the released
routed database and keeps ports, pins, pin order, outline, placement and the
clock tree, with each exception named and its reason given. Its goals bound
the cells added, removed and moved and the nets rerouted, from the size of
the patched cones. Equivalence compares the ECO netlist with the patched RTL.
``make signoff`` builds and judges the ECO after the top, and ``make checks``
runs the project's own checks on the ECO layout as a third level
(``make checks-retimer_eco1``). The landing checks run the ECO's bench on the
patched copy.
