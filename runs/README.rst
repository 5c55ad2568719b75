.. ============================================================================
.. README.rst  Table of runs
.. ============================================================================

=====================
Lectoure-DFTS runs
=====================

1. Runs
=======

Each run that decided something is listed below, with a record of its own.
Timing is at the slow corner (ss, 1.60 V, 100 C) in func mode at 12.5 ns,
with ideal clocks before the clock tree. Hold, overflow and router DRC are
given from the stage that measures them. SRAM timing rests on the macros'
typical view only, so every slack here is an estimate.

=====  ========  ===================  ========  ========  ==========  =========  =====  ===============
Run    Commit    Stage reached        WNS (ns)  TNS (ns)  Hold (ns)   Overflow   DRC    Area
=====  ========  ===================  ========  ========  ==========  =========  =====  ===============
r01    8555f96   synthesis            0.00      0.00      --          --         --     668,505 um2,
                                                                                        70,070 cells
r02    2d53cef   detailed placement   0.00      0.00      --          --         --     44.47% util.
r03    flow      clock tree (repair)  +0.220    0.00      +0.150      --         --     45%
r04    flow      global route, D2     0.00      0.00      +0.150      6 edges    --     45%
r05    flow      global route, H2     -0.022    -0.022    +0.151      0          --     45%
r06    flow      global route, J      -0.752    -2.347    --          51 edges   --     rejected
r07    flow      routed, H2           +0.052    0.00      +0.121      0          0      44.94% util.
r08    flow      routed, S            --        --        --          0          0      44.94% util.
r09    1a7ed20   whole sign-off, S    +0.108    0.00      +0.113      0          0      44.93% util.
r10    f7e3772   routed, T, checks    +0.043    0.00      +0.128      0          0      44.94% util.
r11    9713b71   whole sign-off, U    +0.156    0.00      +0.112      0          0      44.93% util.
r12    9713b71   U at 12.0 ns         -0.344    -18.77    --          --         --     44.93% util.
r13    535365e   make signoff, clean  +0.156    0.00      +0.112      0          0      44.93% util.
r14    535365e   U, cell origin       --        --        --          --         --     105,272 cells
r15    1e66280   U, views check       +0.228    --        +0.134      --         --     --
r16    e23e545   eco1 at 12.0 ns      -0.035    -0.265    +0.113      --         --     174 disturbed
r17    e23e545   eco2 at 12.0 ns      +0.088    0.00      +0.113      --         --     453 disturbed
r18    e23e545   whole sign-off, B    +0.088    0.00      +0.113      0          0      44.93% util.
r19    4c26aa2   release run, both    +0.088    0.00      +0.112      0          0      44.93% util.
r20    79305fc   release run, both    +0.088    0.00      +0.112      0          0      44.93% util.
r21    2d10904   eco1, whole run      -0.035    -0.265    +0.113      0          0      44.93% util.
r22    59a4e49   1.0 power split      --        --        --          --         --     140.9 / 144.2 mW
r23    59a4e49   tree and repair      +0.057    0.00      +0.150      11 edges   --     143.2 mW (GRT est.)
r24    5bcfe0e   1.1 base, record     +0.251    0.00      +0.123      0          0      45.54% util.
r24    5bcfe0e   1.1 eco2, record     +0.070    0.00      +0.123      0          0      45.54% util.
r25    b3d6784   release, stopped     --        --        --          --         --     crossings fail
r26    38cb4d2   release, stopped     --        --        --          --         --     electrical fail
r27    5bcfe0e   release run, both    +0.070    0.00      +0.123      0          0      45.54% util.
r28    599e0c1   1.1 base, record     +0.132    0.00      +0.123      0          0      45.44% util.
r28    599e0c1   1.1 eco2, record     +0.096    0.00      +0.123      0          0      45.46% util.
r29    599e0c1   release, stopped     --        --        --          --         --     ECO fault run
r30    18e8a8a   release run, both    +0.096    0.00      +0.123      0          0      45.46% util.
r31    36b25bd   release run, both    +0.096    0.00      +0.123      0          0      45.46% util.
r32    36b25bd   eco1 (1.1), whole    +0.076    0.00      +0.123      0          0      45.46% util.
r33    b05a29e   A0, whole sign-off   +0.410    0.00      +0.128      0          0      45.45% util.
r34    ebf42d5   B0, whole sign-off   +0.095    0.00      +0.128      0          0      43 disturbed
r35    452dadc   A1, whole sign-off   +0.409    0.00      +0.126      0          0      electrical fail
r35    452dadc   B1, own checks       --        --        --          --         0      0 cells changed
r36    636a75a   timing review, all   +0.092    0.00      +0.126      --         --     4 levels
r37    3b556f5   A0, whole sign-off   +0.146    0.00      +0.120      0          0      45.78% util.
r37    096c19f   B0, whole sign-off   +0.066    0.00      +0.120      0          0      596 disturbed
r37    d5e2c07   A1, whole sign-off   +0.146    0.00      +0.120      0          0      electrical fail
r37    9040265   B1, whole sign-off   +0.066    0.00      +0.120      0          0      electrical fail
r38    408109c   RTL benches          --        --        --          --         --     flip_reset run
=====  ========  ===================  ========  ========  ==========  =========  =====  ===============

Runs r03 to r08 were made while the clock-tree, routing and repair hooks
were written. Their flow state is the one described in each record. Run r10
is run T with the layout and timing checks of sign-off (placement, macros,
grid, routing, antennas, corners, parasitics, slack, clocks and electrical
limits), all of which passed; its record is r08. Run U (r11) is T with the
scan outputs gated by ``test_mode``, and is the committed flow's layout.
Setup and hold of r07, r09 and r11 are sign-off's own figures after
extraction. Run r12 times U's final database at the stepping B period with
the flow's timer and the sign-off extraction of r11. Run r13 is ``make
signoff`` from a clean checkout, which rebuilt run U exactly. Run r14 breaks
run U's standard cells down by the stage that added them. Run r15 compares
the hand-off timing models with flat timing at the ports; its slacks are the
worst port slacks, setup at ss and hold at ff. Runs r16 and r17 are the ECO
rounds of stepping B at 12.0 ns, with sign-off's slack figures and the cells
disturbed against run U. Run r18 is the whole sign-off run of round 2, which
failed only power and IR drop (the workload ran at the base's period). Run
r19 is ``make signoff`` from a clean checkout, with both whole runs as
release runs, which stepping B failed only on its record check (its power
figure was not recorded). Run r20 is the same on release 1.0, where both
levels passed. The slacks of r19 and r20 are stepping B's setup and the
worse hold of the two. Run r21 is the whole sign-off run of round 1, which
failed setup as r16 had found. Run r22 divides the power of both revisions of
release 1.0 by group, unit and SRAM port. Run r23 finds why the clock tree runs 15 to 18
levels deep and which placement repair cells timing or slew needs, by trials
on the release 1.0 stage databases through global route; its row gives the
release 1.0 flow at global route. Run r24 is release 1.1: the base from the RTL with the SRAM
port clock gates and stepping B from it by the same ECO scripts, with
sign-off's record groups run on both with ``--record``. Runs r25 and r26 are release runs of release 1.1 that were
stopped, the first on the reset crossing check and the second on the
port buffer item of the electrical check, with the fixes that followed. Run r27 is ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of 5bcfe0e, which gave
SIGNOFF PASS at both levels and was the first build of release 1.1; its
slacks are stepping B's setup and the worse hold of the two. Run r28 adds the
register clock gates and the tree's leaf clusters, rebuilds both revisions
and records them. Run r29 is a release run of r28's commit that was
stopped when a fault run of the ECO check missed its message, and r30 the
release run after that fix, which gave SIGNOFF PASS at both levels but
missed the message of another ECO fault run, fixed in 3139415. Run r31 is
the release run of commit 36b25bd, which rebuilt the same layouts, gave
SIGNOFF PASS at both levels and passed every own check and fault run; its
slacks are stepping B's setup and the worse hold of the two. Run r32 is the
whole sign-off run of ECO round 1 of release 1.1, which passed. Run r33 is
A0, the base of release 1.2 with spare cells, and r34 its stepping B, B0,
one timing round. Run r35 is A1 and B1, the metal-only change of both.
A1's whole run failed only on the slew of nets that the change made long.
Run r36 is the timing review of the four levels. Run r37 rebuilds the four
levels on the mended input unit, with a whole sign-off run of each, in
which A1 and B1 failed only on the slew of nets that the change made long.
Run r38 adds the internal-state bench's run of PAGE_FLIP after a core
reset and its fault run, on the RTL alone. The DRC column is the router's count of violations.

2. Records
==========

Each run has a record ``rNN_*.rst`` in this folder. ``signoff.csv`` keeps
the recorded figures of every level, written by the sign-off command with
``--record``, now those of release 1.2 from r37. The figures of releases
1.0 and 1.1 are kept in the history of this file at commits 79305fc and
36b25bd, and those of release 1.2's first build at dcbbf9f. ``layout.png``
is the routed A0 of r37, ``layout_b.png`` its stepping B, B0.
