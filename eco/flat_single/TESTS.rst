.. ============================================================================
.. TESTS.rst  Testbench runs of revisions A1 and B1
.. ============================================================================

==================================
FLAT_SINGLE testbench
==================================

1. Design
=========

Revisions A1 and B1 add ``CTRL.FLAT_SINGLE`` (bit 1), under which a block
whose map entry has FIRST and LAST both set is sent untapered. The rule, its
reset and its timing against a symbol in flight are given in the
specification (Lectoure-DFTS DFT-spread precoder, sections 6.3 and 14.2) and
in the interface specification (Lectoure-DFTS interface, sections 3 and 4).

The testbench of A0 and B0 stays locked in ``tb/``. The testbench of A1 and
B1 is that testbench with ``eco/flat_single/tb.patch`` applied to copies of
``tb/``, ``tests/`` and ``design.json``. The patch changes the files below.

===========================  ===================================================
File                         Change
===========================  ===================================================
``dfts_tb_pkg.sv``           CTRL read-back mask 0x3, and the bit in the symbol
                             settings
``dfts_tb_model_pkg.sv``     Weight 32768 for a one-block cluster while the bit
                             is set
``dfts_tb_sink.sv``          The blocks of each symbol that matched its
                             alternate beats are kept for the run
``lectoure_dfts_tb.sv``      The run ``flat_single``, and the check that the
                             core reset releases through its synchronizer
``design.json``              ``+test=flat_single +seed=11`` added to the runs
===========================  ===================================================

No case file is added. The run sends the pairs of the cases ``one_rb``
(60 points) and ``size_100`` (1,200 points) under settings of its own, and
takes the expected beats from the bench model. That model is first compared
with the two case files. Its one new rule, the weight 32768, is the rule of
the reference model, which the model tests check. The sign-off command
allows twelve bench runs and the locked bench has eleven, so every new check
is in one run.

The release check after each core reset is the one of
``tests/patches/reset_release_check.patch``. It requires ``in_ready`` to be
low at the first two falling edges of ``clk`` after ``rst_n`` rises.

2. Run flat_single
==================

The run takes 85 symbols and about 55,000 cycles (0.7 ms of simulation, 3 s
in the compiled simulator). Its steps are listed below in order.

======================  ================================================  ====================================================
Step                    Stimulus                                          Check
======================  ================================================  ====================================================
Reset value             Read after the start-up reset                     CTRL reads 0
Byte strobes            From each CTRL value 0 to 3, a write of the       CTRL reads the written bits 1:0 when strobe 0 is set
                        inverted low bits and random upper bits under     and the previous value otherwise, with bits 31:2 at 0
                        each of the 16 strobe patterns
AXI reset, idle         Bit set, AXI reset of minimum length              CTRL and every register at its reset value
One-block clusters      Layouts 0 to 2 under each of the four tapers,     Every beat against the bench model, so the one-block
                        24 symbols of 60 points, with the bit clear and   clusters are tapered or flat and every other block
                        then set, each symbol on the other page           is unchanged
Between symbols         Five 1,200-point symbols of layout 2 with the     Each symbol whole with the value written after its
                        steep taper. Each write comes after the symbol's  first pair, and its first beat at least 100 cycles
                        first pair and after the previous symbol's last   after the write
                        beat.
Toggled in flight       Six symbols of layout 2 while the bit toggles     Each block whole with either value
                        every 4 to 30 ``axi_clk`` cycles
Stall sweeps            Section 3                                         Section 3
Core reset              Bit set, core reset of minimum length             CTRL reads 3, and the next symbol is flat
AXI reset in            Bit set, AXI reset at beat 150 of a 1,200-point   CTRL reads 0. The draining symbol has each block
mid-traffic             symbol while the next one waits, loaded           whole with either value. The waiting symbol and the
                                                                          next one are tapered.
======================  ================================================  ====================================================

The layouts are given below. A cluster of one block has FIRST and LAST set,
and a longer one has FIRST on its lowest block, LAST on its highest and
neither in between. Layouts 0 and 2 also set stored bits 31:4 in one entry,
which must change nothing.

======  =======================  =======================  ========================
Layout  Cluster 0 blocks         Cluster 1 blocks         Used in
======  =======================  =======================  ========================
0       3                        40 to 41                 one-block clusters, core
                                                          reset
1       10 to 13                 97                       one-block clusters, after
                                                          the AXI reset
2       0                        99                       one-block clusters,
                                                          between symbols, toggled,
                                                          AXI reset
3       40                       60 to 63                 stall sweep from 0 to 1
4       20 to 22                 40                       stall sweep from 1 to 0
======  =======================  =======================  ========================

The tapers are given below with the one-block weights w of subcarriers 0
to 5 (subcarriers 6 to 11 mirror them). The run checks for each symbol
that the two values of the bit give different beats in every one-block
cluster and the same beats elsewhere, so a run that cannot tell them apart
stops with an error.

=====  ==========================================  =========================================  =========================
Taper  T[0] to T[11]                               w with the bit clear                       Gains G_0, G_1
=====  ==========================================  =========================================  =========================
0      ramp, floor((32768 (i+1) + 6) / 13)         2,327 to 8,144                             those of ``one_rb``
1      8192, 16384, 24576, then 32768              8,192, 16,384, 24,576, then 32,768         320, 192
2      16384 to 65535 and back, symmetric          8,192 to 131,068                           ``one_rb`` swapped
3      0, 65535, 4096, 65535, 1, 49152, 65535, 2,  0, 131,068, 2,048, 131,068, 0, 98,303      those of ``one_rb``
       65535, 16384, 65535, 65535
=====  ==========================================  =========================================  =========================

3. Stall Sweep
==============

The output FIFO holds 16 beats and the mapper issues a beat only with a
credit (specification, section 6.4). When ``out_ready`` is held low before
beat H, the mapper therefore stops with beats 0 to H+15 issued. Block 40
takes its entry at beat 120, so a hold at beat 104 stops the mapper before
that entry is taken, and holds at beats 105 and 106 stop it inside the
block, after the beat that sampled the bit.

Each sweep holds ``out_ready`` low at one beat from 100 to 122, one symbol
for each, waits 40 cycles for the mapper to run out of credits, writes the
other value of the bit, and releases the output 10 cycles later. Holds at
beats 121 and 122 place the stall inside block 40 at the output. Every block
must match the beats of one value whole, and the sweep fails unless block 40
showed the old value at some holds and the new value at others.

The sweep results on the A1 RTL are given below. They show the crossing
where section 6.4 of the specification puts it.

==================  ========================  ========================  ============
Sweep               Holds with the new value  Holds with the old value  Mixed blocks
==================  ========================  ========================  ============
0 to 1, cluster 0   100 to 104 (5)            105 to 122 (18)           none
1 to 0, cluster 1   100 to 104 (5)            105 to 122 (18)           none
==================  ========================  ========================  ============

4. Compatibility Test
=====================

``tests/compat/run_compat.sh RTL_DIR`` builds the locked testbench with the
RTL of ``RTL_DIR`` (a copy of ``rtl/`` with the revision's RTL patch
applied) and runs every run of ``design.json``. It builds with the options
of the sign-off bench (``--timing``, ``--timescale 1ns/1ps``, unique
initial and assigned unknowns) and adds ``+period_ns`` of the first clock,
as the sign-off command does. The simulator command comes from
``SIM_TWOSTATE``.

The locked ``regs`` run writes CTRL with random data under all four
strobes and reads back bit 0 alone, so on A1 it must fail. The script
passes only when every other run passes and the ``regs`` run ends in
``BENCH FAIL`` with each printed error of the form below, differing from
the expected value in bit 1 alone, and as many errors counted as printed.

::

  ERROR at 2582.25 ns: read back: register 000 reads 00000003, expected 00000001 (mask ffffffff)

With ``--patched`` the script applies the patch to copies of ``tb/``,
``tests/`` and ``design.json`` under its output folder and runs the patched
testbench, and every run must pass. ``--run NAME`` (for example
``--run test=flat_single,seed=11``) keeps one run, and ``--out DIR``
moves the output from ``build/compat``. The exit codes are given below.

====  =========================================================================
Exit  Meaning
====  =========================================================================
0     The expected verdict: the locked testbench fails the ``regs`` run on
      CTRL bit 1 alone, or the patched testbench passes every run
1     Another verdict, with one line for each run that differs
2     The test could not run (missing tool, file or run, a patch that does
      not apply, or a failed build)
====  =========================================================================

5. Results
==========

The runs below were made on the RTL with the revision's RTL patch applied
(A1) and on the tree's RTL (A0), at 12.5 ns.

==================================================  ====================================================
Run                                                 Result
==================================================  ====================================================
Locked testbench on A1 (compatibility test)         ``regs`` fails with two CTRL read-back errors, bit 1
                                                    alone. The other ten runs pass. Exit 0.
Patched testbench on A1                             12 of 12 runs pass, in 14 to 18 s
Patched testbench on A0                             ``regs`` and ``flat_single`` fail, the other ten pass
Locked testbench on A0                              Every run passes, ``regs`` included, so the
                                                    compatibility test gives exit 1
Patched testbench on A1 with the mapper taking the  ``flat_single`` fails in both stall sweeps, at holds
bit at every beat                                   105 and 106
Patched testbench on A1 with the core reset's       ``reset_core`` fails on the release check
bypass select held at 1
Locked testbench on A1 with CTRL bit 1 read at      The compatibility test gives exit 1 on the
bit 2                                               ``regs`` message
Internal-state bench on A1 with the patched         8 of 8 runs pass
package
==================================================  ====================================================

On A0 the ``flat_single`` run counts 84 errors: 32 CTRL read-backs, 12 flat
symbols of the one-block step, two 1,200-point symbols written flat, both
stall sweeps without a crossing, and the read-back and symbol after the
core reset. The mutant that takes the bit at every beat sends beat 0 of
block 40 with the old value and the beats issued after the stall with the
new one, for example::

  ERROR at 363106.25 ns: symbol stall, cluster 0, held at beat 105 (tag 41) beat 121: expected 00000000f25b1312cabdffac00000000, got 024df390fb74065bee3fffe400e0f0fd

The random toggles of the in-flight step did not catch that mutant, since
none of them fell inside the three issue cycles of a one-block cluster.

6. Mutant Check
===============

``make flat-single-mutants`` checks that the patched testbench sees faults
in the FLAT_SINGLE logic, where the mutant check of the sign-off command
drew none. It copies the patched RTL (``build/flat_single/rtl``) once for
each mutant, makes one edit with sed, and runs the compatibility test with
``--patched`` and the runs ``regs`` and ``flat_single`` on the copy. The
unmutated RTL runs first and must pass. A mutant is caught when one of the
runs fails. The target fails when the unmutated RTL fails, when a mutant
survives, or when an edit or a build cannot be made. The changed lines of
every edit are counted against the patched RTL, so an edit that matches
nothing stops the check and is never taken for a pass. The output goes to
``build/flat_single/mutants`` (make variable ``FS_MUTANT_DIR``), with one
folder for each mutant and the table in ``summary.txt``.

The mutants are given below with the runs that catch them on A1. Mutants 11
and 12 complete the set: LAST alone, and the per-beat sampling with the
entry's own FIRST and LAST held.

=== ===============  =====================================================  =========================
#   Mutant           Edit                                                   Caught by
=== ===============  =====================================================  =========================
1   no_reset         ``flat_single <= 1'b0`` removed from the AXI reset      ``flat_single``
                     branch of ``dfts_regs``
2   strobe_1         The bit written in a CTRL branch of its own under       ``regs``, ``flat_single``
                     ``w_strb[1]`` instead of with ENABLE under
                     ``w_strb[0]``
3   data_bit_0       ``flat_single <= w_data[0]``                            ``regs``, ``flat_single``
4   read_bit_2       CTRL read as ``{29'd0, flat_single, 1'b0, enable}``     ``regs``, ``flat_single``
5   read_zero        CTRL read as ``{30'd0, 1'b0, enable}``                  ``regs``, ``flat_single``
6   first_only       ``issue_control.last = next_entry[MAP_LAST]``           ``flat_single``
7   last_only        ``issue_control.first = next_entry[MAP_FIRST]``         ``flat_single``
8   first_alone      ``issue_control.first = next_entry[MAP_FIRST] &         ``flat_single``
                     ~flat_single``
9   every_beat       Beats 1 and 2 issued with ``block_first &               ``flat_single``
                     ~(flat_single & block_last)`` and ``block_last &
                     ~(flat_single & block_first)``
10  inverted         ``.flat_single (~flat_single)`` at the mapper in        ``regs``, ``flat_single``
                     ``lectoure_dfts``
11  last_alone       ``issue_control.last = next_entry[MAP_LAST] &           ``flat_single``
                     ~flat_single``
12  every_beat_raw   As 9, with ``block_first`` and ``block_last`` loaded    ``flat_single``
                     from ``next_entry``
=== ===============  =====================================================  =========================

The unmutated RTL passes and all twelve mutants are caught, so
``tb.patch`` was left as it was. The check takes about two minutes, one
build and two runs for each RTL. The steps of ``flat_single`` that catch
each mutant are given below.

===========  ===========================================================================
Mutants      First errors in ``flat_single``
===========  ===========================================================================
1            CTRL reads 00000002 after the AXI reset of the idle step
2 to 5       Byte strobe step, CTRL read-back
6 to 8, 11   One-block step with the bit set, from its first symbol
9            Stall sweep from 0 to 1, holds 105 and 106 (3 errors)
10           One-block step with the bit clear, from its first symbol
12           Both stall sweeps, holds 105 and 106 (6 errors)
===========  ===========================================================================

Mutant 9 is caught in the sweep from 0 to 1 alone. A block whose entry was
taken with the bit set holds FIRST and LAST already cleared, so a change to
0 inside it cannot show. The check was seen to fail on three bad inputs:
the RTL of A0 (the unmutated runs fail, exit 1), a patched copy with the
reset line of the bit respaced (mutant 1 matches nothing, exit 2), and a
patched copy that resets the bit twice (mutant 1 survives, exit 1).

7. Weaknesses
=============

The points below are not covered, or only in part.

* The bench cannot see where the mapper stops. It relies on the crossing of
  the sweep, which the 16-beat FIFO fixes, and on the stall lasting 40
  cycles, which is far above the credit round trip.
* A symbol in flight may show either value at each one-block cluster. The
  bench accepts both at every block and does not check that blocks taken
  before a write keep the old value.
* Each random step has one seed. The runs were made on the RTL alone, at
  12.5 ns, and not on the netlists of A1 and B1.
