.. ---------------------------------------------------------------------------
.. README.rst  Kept scripts and patches of functional ECO 1
.. ---------------------------------------------------------------------------

=======================
Functional ECO 1 files
=======================

Functional ECO 1 (``doc/eco1.rst``) changed the routed top of release 1.1
and gave release 1.2. Release 1.2's RTL holds its function, so the layouts
since then are built from RTL and need no ECO. Its patches, make stages,
layout scripts, checks, test cases and sign-off configuration are kept in
``eco/eco1/`` under the paths they had, for reference. They are not part of
the build or the landing checks.

They run at commit 6f18f5a, where they stand in those paths:
``make final-eco1`` builds the ECO from the released top's routed database,
and ``make signoff-retimer_eco1`` judges it (``runs/eco1.rst``).
