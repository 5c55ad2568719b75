.. ============================================================================
.. r26_release_attempt_2.rst  Stopped release run of commit 38cb4d2
.. ============================================================================

==============================================
r26: stopped release run of commit 38cb4d2
==============================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--release`` was started from a clean clone of
commit 38cb4d2, the release 1.1 layouts with the kept reset bypass and the
scan runs that never end on a synchronizer's first stage. It rebuilt the
base and both ECO rounds. The base's sign-off run failed one item of the
electrical check::

  FAIL  electrical   18 of 19 items passed, 1033 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[6]

Of the base's other checks, 26 passed (lock, design, size, structure,
bench, crossings, equiv, antenna, gatesim, grid, macros, mutants, coverage,
power, placement, parasitics, ir, slack, corners, exceptions, clocks,
constrained, sdc, rtl, routing and lvs), and frozen and rebuilt had nothing
to judge. Its DRC check
did not finish: the kernel ended the process for lack of memory, because
the record runs of r24 were run beside it, and the base's run ended without
a verdict (``make[1]: *** [tests/tests.mk:130: signoff-base] Killed``). The
run was stopped by hand once stepping B's run had started.

2. Cause and Fix
================

Placement buffers every output port, and the timing repairs after it may
resize, move or take out those buffers. In release 1.0 every output kept a
buffer or an inverter of the repairs. In release 1.1 one of those repairs
removed the buffer of ``scan_out[6]``, which was left driven by its
scan output gate (``and2_2``). The hook after global route
(``flow/antennas.tcl``) now checks the driver of every output port that is
not tied, and puts a ``buf_4`` at the core edge beside the pin of any port
that logic drives, before the last legalization and incremental global
route. On the rebuilt base it buffered ``scan_out[6]`` alone, and sign-off's
electrical check passed::

  [INFO FLW-0541] port scan_out[6]: buffer port_buffer_0 after scan_out_gate_6
  PASS  electrical   19 of 19 items passed

The change moved the later stages a little, so both layouts were built
again, the ECO rounds run again and the figures recorded again (r24).

3. Not Run
==========

Stepping B's sign-off run, and the own checks and fault runs of the release
run, were not run in this attempt. The own checks were run on the same
layouts in the working tree beside it and passed (``make own-checks``,
exit 0).
