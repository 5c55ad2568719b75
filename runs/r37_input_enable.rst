.. ============================================================================
.. r37_input_enable.rst  Release 1.2 rebuilt on the mended input unit
.. ============================================================================

====================================================
r37: release 1.2 rebuilt on the mended input unit
====================================================

1. Cause and Fix
================

A first pair transferred in the cycle after ``CTRL.ENABLE`` fell, while the
input unit was idle, was held, and its symbol stalled with STATUS.BUSY set
until ENABLE was set again. ``in_ready`` is the flop ``ready_q``, loaded
from ``can_start`` (ENABLE, a free load set, no symbol handed over) of the
cycle before, while the intake decided between starting and holding a pair
taken in the idle state from ``can_start`` of the transfer cycle. ENABLE
falls at an ``axi_clk`` edge, so the two can differ for exactly one cycle.
The same happened when a first pair waited for a load set that was freed
one edge before ENABLE fell. Specification, section 3.2, starts a symbol
whose first pair arrives while the unit is idle.

The intake now starts every first pair taken in the idle state (commit
3b556f5). Only ``load_done`` ends ``load_free``, and it cannot rise while
the unit is idle, so a pair that ``in_ready`` lets in always has a free set.
A pair taken while a symbol is discarded still waits for ENABLE and a free
set. The AXI4-Lite readies act on every transfer that they let in, whatever
the register state, so no other unit needed a change.

The input unit bench gained the case: ENABLE falls at edge F and a first
pair is transferred at F+1, with the unit idle and with the pair waiting
for a set freed at F-1, at N_RB 100 and 1, and pairs offered at F+2 and F+5
must wait. On the previous RTL the four F+1 cases fail::

  ERROR cycle 14373: enable fell, pair at F+1, N_RB 100: pair 1 not taken within 4000 cycles
  ERROR cycle 18379: enable fell, pair at F+1, N_RB 1: pair 1 not taken within 4000 cycles
  ERROR cycle 22396: enable fell, set freed at F-1, N_RB 1: pair 1 not taken within 4000 cycles
  ERROR cycle 26413: enable fell, set freed at F-1, N_RB 100: pair 1 not taken within 4000 cycles

and on the mended RTL the bench passes (``input_tb: 12551 checks
passed``). The bench's earlier step that expected the pair to be held
encoded the stall and was replaced by these cases. ``make unit-test``,
``make whitebox-test`` (with its six mutants and nine faults) and ``make
xcheck`` passed, and sign-off's bench group passed its 15 items on the
mended RTL.

2. Layouts
==========

The change reaches the base's netlist, so the four levels were built again
from the committed scripts on eight threads: ``make gds`` (A0, three
minutes after half a minute of synthesis), ``make eco`` (B0, the one timing
round, six and a half minutes with sign-off's extraction of A0) and ``make
metal-eco`` (A1 and B1, two to three minutes each). The figures of the new base are given below beside
release 1.2's first build (r33).

=========================================  ===============  ===============
Figure                                     r33              r37
=========================================  ===============  ===============
Synthesized cells (sign-off's count)       71,634           71,591
Standard cells of the design, spares       108,382          108,449
apart
Spare clusters / cells                     143 / 2,888      141 / 2,848
Largest distance to a cluster              208.5 um         218.2 um
Utilization, spares included               45.45%           45.78%
Chains                                     8 x 1,249        8 x 1,249
Setup WNS, sign-off, ss, 12.5 ns           +0.410 ns        +0.146 ns
Hold WNS, sign-off, ff                     +0.128 ns        +0.120 ns
Power, workload                            98.67 mW         98.96 mW
=========================================  ===============  ===============

Stepping B's round 1 started from -0.355 ns (TNS -14.38 ns, 140 failing
endpoints, mostly inside the butterfly and from the crossbar to it) in the
round script's timer at 12.0 ns on A0's sign-off extraction. It resized
595 cells and one clock driver, 163 of them moved by legalization, and
ended at +0.066 ns by sign-off's slack group (hold +0.120 ns). ``make
check-eco`` counted 596 of 108,449 cells disturbed (0.550%, limit 4,337),
no spare changed, and ``make equiv-eco`` proved the round's netlist equal to
A0's in strict mode.

The metal-only change stopped at once on the new base, because synthesis
now gives ENABLE's data cone a ``nand2b``, which the spare mix lacks
(``no free spare nand2b for copy of _112327_``). The script now builds such
a gate from its plain gate and a spare inverter. The held-nets loop of r35
then did not converge: six passes moved 48, 21, 25, 17, 19 and 12 nets
outside the change. The script now marks every net outside the change
special while the router runs, and a trial in one pass changed only the 54
nets of the change. A1 and B1 were both made that way in one pass each::

  check-nets: 115,207 nets in the start, 115,229 in the change, 54 changed, 54 rerouted by the change
  check-nets: PASS, every other net keeps its wires

The change took 22 spares (21 in r35, plus the inverter), and its new nets
reach up to 800 um, through four spare ``buf_4``.

3. Sign-off
===========

Each level had a whole sign-off run with ``--record``, one at a time, so
that the figures of release 1.2's first build are replaced. The results are
given below. Slack is sign-off's (setup at ss, hold at ff, func mode).

=====  ========  =========  ======================  =========  =========  =========  ==========
Level  Commit    Period     Verdict                 Setup      Hold       Power      Time
=====  ========  =========  ======================  =========  =========  =========  ==========
A0     3b556f5   12.5 ns    SIGNOFF PASS, 29        +0.146 ns  +0.120 ns  98.96 mW   52 min
                            checks
B0     096c19f   12.0 ns    SIGNOFF PASS, 30        +0.066 ns  +0.120 ns  100.58 mW  59 min
                            checks
A1     d5e2c07   12.5 ns    SIGNOFF OPEN, 29        +0.146 ns  +0.120 ns  98.97 mW   51 min
                            passed, electrical
                            open
B1     9040265   12.0 ns    SIGNOFF OPEN, 29        +0.066 ns  +0.120 ns  100.59 mW  56 min
                            passed, electrical
                            open
=====  ========  =========  ======================  =========  =========  =========  ==========

The runs reported, among their lines::

  A0  PASS  drc          3 of 3 items passed, 3225 s
      PASS  goals        5 of 5 items passed, 0 s
      SIGNOFF PASS lectoure_dfts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  B0  PASS  goals        7 of 7 items passed, 0 s
      figures: ... power_mw=100.58 period_ns=12 setup_slack_ns=0.065851 hold_slack_ns=0.12029 ... eco_cells_changed=759
      SIGNOFF PASS lectoure_dfts_b: 30 passed; not applicable: rebuilt, levels, faults, record
  A1  OPEN  electrical   15 of 19 items passed (B1 the same)
        fail slew/func/ss_100C_1v60: 86 pins over; worst _085021_/Y 1.079 ns (at most 0.5), spare_139_or2_2_0/A 1.079 ns (at most 0.5)
        fail slew/func/tt_025C_1v80: 21 pins over; worst spare_137_nand2_2_1/B 0.6124 ns (at most 0.5), rebuffer9025/A 0.6122 ns (at most 0.5)
      SIGNOFF OPEN lectoure_dfts_a1 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

IR drop is 0.085% on VDD and 0.070% on VSS at every level, and B1's frozen
check found no change against B0. Sign-off's
count of B0's changed cells (759) takes a cell both resized and moved
twice, against 596 in the own count. A1's frozen check found no change of
the base layers, ports, pins, pin order or outline against A0, and its
equivalence and RTL checks compare it with the patched RTL. The mutant
check caught 30 of 30 mutants over all modules and 18 of 20 in control
logic with the internal-state bench (93.3% and 80% by the testbench alone
on A0 and B0, 96.7% and 80% on A1, whose patched testbench holds the
mutant 15 test); 92 and 97 survive.

The electrical failure of A1 and B1 is that of r35 (section 5), on the
nets that the change makes long. No pin is over the capacitance limit on
the new layouts. The worst slew is on the net from the data driver of
``s_axi_rdata[1]`` to the spare ``or2`` that takes it, some 800 um away.

4. Own Checks
=============

The own checks passed on all four levels: the four-state check and the
scan shift simulation of each final netlist (eight chains of 1,249 flops on
A0 and B0, chain 6 of 1,250 on A1 and B1, two lockup latches, and of the
282 spare flops all tied off and exempt on A0 and B0, 281 on A1 and B1), the floorplan
check (45.78% on A0, 45.80% on B0), the spare check, the pin table, ``make
equiv-final`` (A0 equal to the RTL), ``make eco-checks`` (the fixed items,
596 disturbed cells, round 1 equal to A0 in strict mode, and the eight ECO
fault runs), ``make equiv-metal`` (A1 and B1 equal to the patched RTL),
``make check-metal-nets`` and its fault run, ``make compat-test`` (the
locked testbench fails on the patched RTL exactly on the CTRL read-back of
the register run), ``make flat-single-test`` (12 runs), ``make
flat-single-mutants`` (12 of 12 caught), ``make handoff`` with ``make
check-views`` on the four levels and its fault runs, and the seven fault
runs of ``make fault-checks``. ``make metal-masks`` found mcon, met1 to
met4 and via to via3 alone changed on A1 and B1. ``make timing-review-all``
and ``make clock-skew-budget`` gave the figures of the integration notes
(sections 4.1 and 10.3) and of design review 4.6.

5. Not Done
===========

No release run was made, and ``make own-checks`` was run in its parts
rather than as one target. The cell-origin lists of ``flow/cell_origin.tcl``
were written for the power groups, but its fast-corner part stopped on the
final SDC, which names the slow library; the origin table of r33 was not
repeated. The spare plan that A1 and B1 need to meet the slew limit (r35,
section 5) was not attempted, because it changes the base and is not part
of this mend.
