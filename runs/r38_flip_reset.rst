.. ============================================================================
.. r38_flip_reset.rst  PAGE_FLIP after a core reset, timed at the ports
.. ============================================================================

=====================================================
r38: PAGE_FLIP after a core reset, timed at the ports
=====================================================

1. Gap
======

The specification (Events and Interrupt) raises PAGE_FLIP as a core reset
ends when a page flip is pending at its start. The locked testbench's
``test=reset_core`` makes that reset, but reads IRQ_STATUS only after the
symbol sent behind the reset has drained. The one-line change below of the
controller leaves the flip counter waiting for the symbols that the reset
discarded, and the DONE of the next symbol counts it down, so PAGE_FLIP
still comes before the read::

  rtl/dfts_ctrl.sv, flip counter:  if (axi_rst || rst)  ->  if (axi_rst && rst)

On a copy of the RTL with the change, the locked testbench passed all eleven
runs (``tests/compat/run_compat.sh`` on the copy, with its FLAT_SINGLE
verdict ignored, since the copy is not the FLAT_SINGLE RTL). The four runs
of the internal-state bench passed on it too.

2. Test
=======

``test=flip_reset`` of the internal-state bench (commit 408109c) checks the
case at the ports alone: a symbol of page 0 computes while a symbol with
``in_sof`` flips to page 1 and loads; STATUS must read 0x7 and ``irq``, with
PAGE_FLIP alone enabled, must be low; a minimum core reset follows, with no
symbol after it; ``irq`` must rise within nine ``clk`` edges of the pin's
release, IRQ_STATUS read PAGE_FLIP alone and STATUS 0x1; a symbol flipping
back to page 0 must then pass. The testbench notes, section 7.9, give the
test in full. The RTL was not changed.

3. Results
==========

All runs were made on the tree of commit 408109c, on the RTL.

``make whitebox-test`` (3 minutes) passed: the five runs from both starts on
the RTL, the six mutant changes and the ten fault runs, each failing with
its message. The new run on the RTL::

  run_whitebox: test=flip_reset_0 PASS
  NOTE PAGE_FLIP irq rose 8 edges after the core reset pin's release
  run_whitebox: test=flip_reset_1 PASS
  NOTE PAGE_FLIP irq rose 8 edges after the core reset pin's release
  run_whitebox: simulation took 15 s

The fault run ``flip_wait_reset`` (the change of section 1, one line,
checked)::

  run_whitebox: test=flip_reset_0 FAIL (exit 0)
  ERROR at 59643750: PAGE_FLIP not raised within 400 cycles after the core reset with the flip pending
  ERROR at 59732250: IRQ_STATUS after the core reset: register 008 reads 00000000 with 00, expected 00000010 under mask 0000001f
  ERROR at 59832250: STATUS after the core reset: register 004 reads 00000003 with 00, expected 00000001 under mask 0000000f
  run_whitebox: FAIL (fault flip_wait_reset caught)

Every other run of the bench passed on the fault, from both starts.

``make bench-test`` (sign-off's lock, design, bench, mutants and coverage
groups, with the new run in the extra bench; 5.5 minutes on eight
threads)::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  coverage     3 of 3 items passed, 153 s
          note: lines: 99.9% by the design's own bench alone, which is what binds at a release
          note: branches: 96.8% by the design's own bench alone, which is what binds at a release
  PASS  bench        15 of 15 items passed, 179 s
  PASS  mutants      2 of 2 items passed, 326 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: control: 80.0% by the design's own bench alone, which is what binds at a release
  figures: bench_latency_cycles=1532 bench_symbol_cycles=1828

With the extra bench the draw gave 30 of 30 over all modules (4 hung,
4 equivalent and left out) and 18 of 20 in control logic; mutants 92 and 97
survive, as in r37. The mutant table names ``test=flip_reset`` as the run
that caught mutants 2, 15, 100 and 106, which the internal-state bench
caught in r37 as well. Which of its other runs also fail on them was not
looked at. The draw holds no mutant of the flip counter's reset.

The layouts, the sign-off configurations' limits and the RTL are those of
r37, and no layout was built or checked in this run.
