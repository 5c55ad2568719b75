.. ============================================================================
.. r13_make_signoff.rst  make signoff from a clean checkout
.. ============================================================================

=======================================
r13: make signoff from a clean checkout
=======================================

1. Result
=========

``make signoff`` was run in a fresh clone of commit 535365e with an empty
build folder. It synthesized the RTL, built the layout to GDS, ran the
sign-off command whole, and then the project's own checks, the equivalence
of the final netlist with the RTL, and the fault runs. Every step passed, in
80 minutes on eight threads.

The synthesized netlist and the final DEF were identical to those of run U
(r11), and the GDS differed only in its header's date. The sign-off figures
equalled r11's, so the record check passed on all 17 items. The lock check
was not applicable, because the clone has no locked files beside it.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
Sign-off command                       SIGNOFF PASS, 29 checks passed
Four-state reset check, final netlist  pass
Scan shift simulation, final netlist   pass, chains of 1,246 to 1,247 flops
Floorplan and scan targets, final DEF  pass
Equivalence, final netlist and RTL     EQUIVALENT (exit 0), ``scan_en`` held at 0
Fault runs (``make fault-checks``)     each own check failed on its bad input
=====================================  ===========================================

Lines from the run::

  PASS  drc          3 of 3 items passed, 4379 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lectoure_dfts: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  run_xcheck: PASS
  run_scan: PASS
  floorplan check: pass
  check-floorplan-fault: the check failed on the bad input, as it must

2. Not Checked
==============

As in r11: DRC density, the inside of the SRAMs, and stepping B.
