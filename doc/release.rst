===============================
Laramie-RTM release 1.1 note
===============================

1. Release
==========

Release 1.1 of Laramie-RTM is the commit that carries this note. Its
layouts come from the closing build, made from a clean checkout of commit
c0d01c1 with ``make signoff SIGNOFF_FLAGS=--record`` (runs 19 and 20). The
testbench then gained three checks, and both levels were judged again on
the same layouts at commit c2bcce2 (runs 21 and 22). Later commits change
documents and run records only. ``make views`` and ``make check-views``
were run on that build.

Since release 1.0 the top's core_clk trees are balanced against the
partitions' registers and each SRAM is clocked one level above its nearest
leaf (DR-37), the transmit port's codeword phase runs until its lanes take a
transmit reset (DR-40), and the testbench's seed-dependent faults are
fixed.

2. Verdicts
===========

The verdict of each level is given below.

=========== =============== =====================================================
Level       Verdict         Open
=========== =============== =====================================================
``lane``    SIGNOFF PASS    nothing, 27 checks passed
``retimer`` SIGNOFF OPEN    mutants, 23 of 30 against 26; 28 checks passed
=========== =============== =====================================================

The block is therefore **not signed off**. The top's routed database of the
closing build is the release database. The project's own checks all pass:
the clock report at SS and FF, scan shift of 80 chains, four-state reset on
RTL and netlist, flat timing in both modes at SS and FF, SLVT share, IR
split and the view read-back. ``signoff run --release`` was not run,
because an item is open.

3. Views built and checked
==========================

``make views`` wrote, for ``lane`` and ``retimer``, the GDS, the LEF, the
Liberty views at SS, TT and FF, the netlist with and without supply pins,
the SPEF and the SDC of ``func`` and ``shift`` mode, under
``build/views/``. ``make check-views`` read every view back and passed.
Nothing built is committed. The figures of paths through the SRAMs rest on
its typical-only model and are estimates.

4. Clock figures
================

The clock report gives, for core_clk from the block pin, the figures below
in ps.

======== ================= ============= ================ ===============================
Corner   Insertion         Block skew    Worst region     Gate enable slack, least
======== ================= ============= ================ ===============================
SS       360.2 to 409.4    49.2          49.2 (down)      setup 457.8, hold 260.8
FF       206.9 to 238.1    31.2          31.2 (down)      setup 671.9, hold 142.4
======== ================= ============= ================ ===============================

5. Not run, and open
====================

The top's mutants miss their bar after tests in two rounds and equivalence
proofs that ended with no answer, and ``runs/mutants.rst`` gives the reason
for each survivor. A lane that joins its running set one word late leaves
the set one codeword deep until it restarts (DR-41). With manual offsets,
a rejoin that the reader trails by more than a codeword can forward a
codeword from before the loss, and ``OFFSET_i[10:8]`` is not masked outside
a running set; neither is tested. The landing checks took 1,313 s, over the
20-minute aim. The Murphi models were run before the last change to the set
reader's join (DR-33), which the models do not cover.
