===============================
Laramie-RTM release 1.0 note
===============================

1. Release
==========

Release 1.0 of Laramie-RTM is the commit that carries this note. Its
figures come from the closing build, made from a clean checkout with
``make signoff SIGNOFF_FLAGS=--record``: the lane at commit 06137f7 and the
top at 9c57bb0, which adds only a row of ``signoff/pending``. Later commits
change documents and run records only. ``make views`` and
``make check-views`` were run on that build.

2. Verdicts
===========

The verdict of each level is given below.

=========== =============== =====================================================
Level       Verdict         Open
=========== =============== =====================================================
``lane``    SIGNOFF PASS    nothing, 27 checks passed
``retimer`` SIGNOFF OPEN    mutants, 21 of 30 against 26; 28 checks passed
=========== =============== =====================================================

The block is therefore **not signed off**. The top's routed database of the
closing build is the release database. The project's own checks pass,
except the clock report, whose core_clk block skew at SS is 100.3 ps
against 100 (scan shift of 80 chains, four-state reset on RTL and netlist,
flat timing in both modes at SS and FF, SLVT share, IR split and the view
read-back all pass). ``signoff run --release`` was not run, because items
are open.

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
SS       297.3 to 397.6    100.3 (miss)  64.8 (up)        setup 456.1, hold 212.1
FF       171.1 to 229.5    58.4          40.0 (up)        setup 680.0, hold 109.1
======== ================= ============= ================ ===============================

5. Not run, and open
====================

The top's mutants miss their bar, and the reasons for each survivor are
given in ``signoff/pending``. Bench runs at seeds other than the default
fail in some cases (the workload at seed 3 with 48.96 ns of latency), and
their cause has not been found. The landing checks took 1,372 s, over the
20-minute aim. The Murphi models were run before the last change to the
set reader's join (DR-33), which the models do not cover.
