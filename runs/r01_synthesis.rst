.. ============================================================================
.. r01_synthesis.rst  First synthesis of the full design
.. ============================================================================

=========================
r01: first synthesis
=========================

1. Result
=========

The first synthesis of the whole RTL at full size, at the slow corner with
12.5 ns and registers kept, gave 70,070 cells. The requirement estimated
about 38,000 and the locked limits allow 1.5 times 76,000. ``LANES`` is
fixed at 4 by the specification (section 9.3), so no other lane count was
synthesized. The lines below are from the synthesis log.

::

  [FLOW-040] 70070 cells, 9974 of them registers, area 3135525.2; the clock
  of 12.50 ns is met with 0.28 ns to spare, by an estimate of the layout

The units' trial syntheses (12.0 ns, same library) give the split below.

==================  =======  ==============
Unit                Cells    Plan estimate
==================  =======  ==============
dfts_butterfly      18,156   8,000
dfts_mapper         12,527   5,000
dfts_twiddle_mult   8,356    8,000
dfts_output         5,355    2,600
dfts_twiddle        4,582    5,000
dfts_input          2,187    1,000
dfts_regs           1,319    2,500
==================  =======  ==============

2. Cause
========

The butterfly computes radix 2, 3 and 5 within each lane, so it holds four
lane-local radix-5 units with carry-save trees for the late outputs. The
mapper needs eight 16 x 18-bit products and four 16 x 17-bit factor
products per beat, as the specification's rounding rules ask. The output
FIFO holds 16 beats of 128 bits in flops. The outline follows the measured
area (section "Floorplan" of the floorplan document), so the count moves
the die size and not a limit.

3. Not Checked
==============

The unit figures come from separate trial runs and do not add up to the
whole. Area recovery by clock gating in synthesis (about 1,400 cells in the
butterfly) was not tried.
