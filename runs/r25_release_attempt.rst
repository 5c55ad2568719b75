.. ============================================================================
.. r25_release_attempt.rst  Stopped release run of commit b3d6784
.. ============================================================================

==============================================
r25: stopped release run of commit b3d6784
==============================================

1. Result
=========

``make signoff SIGNOFF_FLAGS=--release`` was started from a clean clone of
commit b3d6784, the first layout of release 1.1. Sign-off's crossing check
of the base failed ten minutes in, and the run was stopped, since a release
run fails on any failed check::

  PASS  structure    7 of 7 items passed, 79 s
  PASS  bench        15 of 15 items passed, 203 s
  FAIL  crossings    4 of 5 items passed, 298 s
        fail reset/axi_rst_n: axi_rst_n reaches u_map_ram.u_rw_clock_gate.u_gate.GATE,
        which is no flip-flop, axi_rst_n to u_axi_reset_sync.u_sync.first_stage: stage 1
        of 2 (u_axi_reset_sync.u_sync.first_stage) must feed one flip-flop of its own
        clock and nothing else, ... axi_rst_n to u_ctrl.cur_page ... and 362 more

The own checks, run on the same layouts in the working tree beside it, also
failed the hand-off views' setup comparison on six AXI outputs (``irq`` and
the ready and valid outputs, 236 to 238 ps optimistic at the top), and the
fault run of the ECO equivalence check (section 3).

2. Cause and Fix
================

The test bypass of the AXI reset synchronizer (``rst = test_mode ? pin :
synchronized``) was written as a multiplexer in the RTL. In release 1.0
synthesis mapped it to a ``mux2`` cell. With the port clock gates, the AXI
reset also drives the enable of map port 0's gate, and synthesis merged the
bypass into an ``a222oi_1`` in its hazard-free form, with the consensus
term (pin AND synchronized) beside the two select terms. That term does not
contain ``test_mode``, so holding ``test_mode`` low no longer cut the pin
from the logic behind the bypass. In func mode the timer then traced
``axi_rst_n`` to 373 endpoints (8 excepted endpoints became 750 in r24's
record runs), the crossing check found the asynchronous pin reaching flops of
the clock and a clock gate enable, and the timing views, which are written
from the ports' paths, differed from flat timing on the outputs behind it.

The bypass is now a library ``mux2_1`` instantiated in ``dfts_reset_sync``
and kept by synthesis (commits b1414b4 and 2205083). With it the timer
traces each reset pin to the first stage of its synchronizer alone in func
mode, as in release 1.0. The layout of r24 was built again from that RTL
(record r24 gives the new figures).

The crossing check, run again on the layout with the kept bypass, found a
second fault that the first had hidden::

  FAIL  crossings    4 of 5 items passed, 128 s
        fail reset/axi_rst_n: axi_rst_n to u_axi_reset_sync.u_sync.first_stage: stage 1
        of 2 (u_axi_reset_sync.u_sync.first_stage) must feed one flip-flop of its own
        clock and nothing else, and feeds scan_lockup_0_0, u_axi_reset_sync.u_sync.data_out

Chain 0 held the ``axi_clk`` flops of its part as one run, and the first
stage of the AXI reset synchronizer came last in that run, so its output
also drove the lockup latch into the ``clk`` run. The scan hook kept a first
stage from ending a chain, but not from ending a run. It now applies the
same rule at the end of every run (``flow/scan_stitch.tcl``), and the check
passed on the rebuilt layout::

  PASS  crossings    5 of 5 items passed, 87 s

3. ECO Equivalence Fault Run
============================

The fault run of the ECO equivalence check changes the first ``nand2_1`` of
the last round's netlist into a ``nor2_1`` and expects the verdict
``NOT-EQUIVALENT``. The checker refused the netlist, but its diagnosis was
longer than before, and the verdict line fell out of the last eight lines
of the run log that the make target prints. The target now prints the
verdict line first (commit 9379bfa).

4. Not Run
==========

Everything after the crossing check of the base, and every check of
stepping B, was not run in this attempt.
