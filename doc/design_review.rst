.. ============================================================================
.. design_review.rst  Faults found in the plan and their cover
.. ============================================================================

==========================
Lectoure-DFTS plan review
==========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second review of the same kind added the cases of section 2. The table
below gives each finding of the first review, its fix in the specification
and the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``). The model proof is ``model/prove_schedule.py``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - The last 600-point symbol of a subframe drains about 800 cycles after
       the next subframe's first symbol has flipped the map page, and goes
       out with the new page's map and gains.
     - serious
     - A descriptor (page, size, gains, taper) is captured at each symbol's
       first pair and travels with its set. PAGE_FLIP is raised when the old
       page's symbols have drained (specification, sections 3.2 and 8).
     - bench ``test=pageflip``
   * - 2
     - With a never-idle source the next symbol waits about 1,850 cycles for
       the other set, so its latency is about 2,800 cycles against 1,560.
     - serious
     - Latency is defined and measured at the symbol period, throughput in a
       separate saturation run (specification, section 11).
     - bench ``test=workload`` (latency), ``test=saturation`` (interval),
       both goals in the locked limits
   * - 3
     - An AXI reset while one symbol computes and the next loads returns the
       gains and sizes to defaults, so the drain scales wrongly and the
       loading symbol fails a false length check.
     - serious
     - The descriptor of finding 1 keeps accepted symbols unchanged. The
       enable is sampled only at a symbol's first pair.
     - bench ``test=reset_axi``
   * - 4
     - An asynchronous reset assertion changes a flop that the other clock
       reads at an instant that its timing does not cover.
     - serious
     - Resets are synchronous in assertion and release (see case 2.1).
     - bench ``test=reset_both``, sign-off crossings check
   * - 5
     - For radix 3 and 5 the last writes of a 12-point pass land one cycle
       after a depth of nine, where the mapper already reads them.
     - serious
     - Pass depths are 8, 9, 10 and 12 edges for radix 4, 2, 3 and 5, and
       the schedule is proved (specification, sections 5.5 and 5.6).
     - model proof over all 34 sizes, bench ``test=sizes``
   * - 6
     - The SRAM supply rings lie inside LEF obstructions on met1 to met4, so
       a met4 grid leaves all nine macros unpowered.
     - serious
     - Met5 holds supply stripes that cross every ring at least twice per
       net. Signals stay on met1 to met4.
     - sign-off macros, grid and ir checks (passed in runs r09, r10 and
       r11, ir in r09 and r11)
   * - 7
     - Register stages for the 2.4 mm input path and the 1.55 mm mapper path
       and the radix-3 and radix-5 tails leave 1 cycle of the 1,560-cycle
       budget.
     - serious
     - Passes overlap from pass 2 on where the proof allows (96 points and
       more), which gives 1,532 cycles (specification, section 11).
     - model proof (schedule and latency), bench ``test=workload``
   * - 8
     - The planned core gives 45% before taps and buffers, so about 47% at
       the end.
     - minor
     - The core is sized with taps and a buffer allowance and fixed at RTL
       freeze from the measured area.
     - floorplan check script on the placed design
   * - 9
     - No cell meets the SRAMs' 0.04 ns slew limit on address and mask pins
       at the slow corner.
     - minor
     - A large buffer at each pin, an SDC limit, and the pins listed under
       ``[[timing.macro_pin]]`` with that reason.
     - sign-off electrical check (passed in runs r10 and r11)
   * - 10
     - A full-scale radix-4 output rotated by 45 degrees reaches -46,340 and
       overflows 16 bits.
     - minor
     - Saturation at the twiddle rounding, with the condition stated
       (specification, section 5.7).
     - test case ``saturate`` in bench ``test=clusters``
   * - 11
     - The AXI clock samples the core on every second core edge, so a
       one-cycle event is missed half the time.
     - minor
     - Events are held levels with acknowledge.
     - bench ``test=regs`` (events on both core phases)
   * - 12
     - About eight beats are in flight when the IFFT's stall is seen, more
       than the planned output buffer.
     - minor
     - A 16-beat FIFO with credits to the mapper.
     - bench ``test=stalls`` (drain rate)
   * - 13
     - A map write can meet a mapper read of the same word in one cycle.
     - minor
     - The port-0 write is held one cycle. A symbol in flight may see the old
       or the new entry.
     - bench ``test=pageflip`` (map writes during a drain)
   * - 14
     - A core reset can cut a map access in progress.
     - minor
     - The map port is reset with the AXI domain only.
     - bench ``test=reset_core``
   * - 15
     - The taper of a one-block cluster was undefined.
     - minor
     - The product of both edges' weights (specification, section 6.3).
     - test case ``one_rb`` in bench ``test=clusters``

2. Second Review
================

The second review read the plan and the requirements without running
anything. The table below gives its cases that held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 2.1
     - An AXI reset falls just before a ``clk`` edge during a map write.
       The map port's address and enable clear asynchronously, so the RAM
       can take a half-cleared address with the write still active, and
       flops read by the other domain can go metastable.
     - serious
     - Both synchronizers sample the pin with flops that have no clear, and
       every flop takes its reset synchronously (specification, section
       2.2). The map port finishes an access or drops it whole.
     - bench ``test=reset_axi`` (AXI reset in every cycle of a map access),
       ``test=reset_both``
   * - 2.2
     - The page pointer after a core reset was undefined, and a core reset
       after a flip discarded the old symbols so that PAGE_FLIP was never
       raised.
     - serious
     - The page pointer and flip state are reset with the AXI domain, the
       page is readable in STATUS, and a pending flip is raised by the core
       reset (specification, section 8).
     - bench ``test=reset_core``
   * - 2.3
     - Toggle-coded events report a false event after a reset of one domain.
     - serious
     - Every event is a held level with acknowledge, and the behaviour of
       each reset is stated (specification, section 8).
     - bench ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``
   * - 2.4
     - The outcome of a symbol with a length, size or marker error was not
       defined, nor whether such a symbol flips the page.
     - serious
     - Every started symbol gives 300 beats, zeros on error, with the pairs
       consumed and the event stated for each case (specification, section
       3.4).
     - bench ``test=errors``
   * - 2.5
     - The rule for choosing ``LANES`` by cell count could pick three lanes,
       which cannot meet the 1,560-cycle limit.
     - serious
     - ``LANES`` is fixed at 4 and the cell count is a result
       (specification, section 9.3).
     - bench ``test=workload``

3. SRAM Port Clock Gating
=========================

The clock gates of the SRAM ports (specification, section 4.1) were added
after RTL freeze to cut the power of deselected ports (run r22). The change
was reviewed against the requirements and the specification by a reviewer
who had no part in it, with concrete cases worked cycle by cycle and two
short simulations of the map RAM wrapper with the kit's models. The table
below gives each finding. Internal-state bench runs and faults are named as
in the testbench notes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 3.1
     - An AXI reset reaches its first edge where a map-port write is
       registered. The trail flop is cleared by the same reset, so only the
       reset term of the gate enable gives the trailing edge. Without that
       term the port-0 clock stops with the row open and still written. No
       bench cut an access with a reset.
     - serious
     - The trail flops have no reset, so every access gets its trailing edge
       whatever the reset does. The reset term stays in the enable, to clear
       the macros' registered selects after power-up.
     - internal-state bench ``test=reset_cut`` (core reset on bank reads,
       bank writes and a mapper read, AXI reset on a held map-port write);
       faults ``reset_trail`` and ``reset_trail_map`` caught
   * - 3.2
     - The specification said that the macro's read data holds at the
       trailing edge and while the clock is stopped. The macro model drives
       ``dout`` unknown 1 ns after every rising edge that it receives.
     - minor
     - Section 4.1 now says that read data is valid from the falling edge to
       shortly after the next passed rising edge, that the capture flop takes
       it at that edge, and that the hold of that capture rests on the
       macro's output delay, which its view does not give.
     - bench (all runs), sign-off ``gatesim``
   * - 3.3
     - The specification named the wrong source for the map port's reset
       and the mapper's select, said that either reset opens every gate, and
       promised that no row is left open once a reset has run.
     - minor
     - Section 4.1 corrected: ``axi_rst`` clears map port 0, ``m_rd_en`` is
       a flop on the mapper's gated clock, each gate opens on its own port's
       reset, and rows are closed once both resets have run.
     - internal-state bench, port clock checker (reset edges by port)
   * - 3.4
     - The gated macro clock pins arrive later than before against the flops
       that launch their inputs and capture their read data, and the tree
       builder warns of two register paths that differ by 19 or 20 cells.
     - minor
     - Timed by sign-off on the routed base and on stepping B (setup, hold,
       clocks), and the latency figures of the integration notes renewed.
     - sign-off ``slack`` and ``clocks`` of release 1.1 (release run r27)
   * - 3.5
     - The read trail flop of each bank and the port-0 trail flop of the map
       RAM repeat ``read_issued`` and ``issued``.
     - minor
     - Kept: the trail flops have no reset (finding 3.1), while the port
       flops are reset.
     - none needed
   * - 3.6
     - The timing view charges the same clock energy per edge whether a port
       is selected or not, so the saving is the view's figure.
     - minor
     - Power figures that rest on the SRAM views are marked as estimates.
     - run r22 and the release 1.1 power runs
   * - 3.7
     - Scan shift and capture can stop a port clock with a row open.
     - minor
     - No logic change: section 4.1 states that the memories are undefined
       after test and must be written again after both resets.
     - none (shift behaves as in release 1.0)
   * - 3.8
     - The change reopens stepping B, whose ECO rounds started from the
       release 1.0 base.
     - minor
     - The ECO rounds are run again from the release 1.1 base and signed off.
     - ECO rounds and sign-off of stepping B, release 1.1

4. Register Clock Gates
=======================

The register clock gates of specification section 9.1 were added after the
SRAM port gates, to cut the clock power of register groups that loaded only
on an enable but were clocked in every cycle (run r22). The change was
reviewed against the requirements and the specification by a reviewer who
had no part in it. The review worked each gate cycle by cycle and ran the
changed RTL beside the RTL before the change, on the same inputs, with every
output compared at each falling edge of ``clk``: the eleven runs of the
locked testbench and four more seeds from a start of zeros and of ones,
sixteen random runs of one million cycles with random sizes, errors,
register and map traffic and about 7,100 core and 650 AXI resets, three
runs with ``test_mode`` and ``scan_en`` toggled at random, and 2.1 million
cycles in the four-state simulator. No output differed. The harness failed,
as it must, on a tag gate enable without ``tag_valid[2]`` and on a span gate
enabled by ``read_start`` alone. The review found no serious fault. Its
minor findings are given in the table below. It did not cover synthesis,
layout, timing, power or the netlists.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Finding
     - Severity
     - Fix
     - Cover
   * - 4.1
     - The specification said that the stopped span chain always holds the
       values of an ungated one. After a core reset ``run_set`` returns to 1
       while the controller is idle, so ``run_desc`` changes with the chain
       stopped, and at the next swap the two differ (300/75/25 against 0/0/0
       at 50,456 ns in ``test=reset_core``). The function holds for another
       reason: only pass advances read the chain, the first comes at least
       ten edges after its swap with the gate open, and the chain settles
       from any state within six edges.
     - minor
     - Section 9.1 and the comment in ``dfts_ctrl`` now rest the argument on
       pass 1 not reading the spans loaded at a swap, with or without the
       gate.
     - locked testbench (``test=reset_core``, every size in
       ``test=sizes``); internal-state bench span check at every pass
       advance, fault ``span_idle`` caught
   * - 4.2
     - The specification said that the function never depends on a register
       gate, which does not hold for the tag stages and the span chain,
       since they keep no load enable.
     - minor
     - Section 9.1 names the two exceptions.
     - internal-state bench tag and span checks, faults ``tag_stage`` and
       ``span_idle`` caught
   * - 4.3
     - Section 4.1 still placed the read capture flop on the ungated
       ``clk``.
     - minor
     - Corrected: it sits behind the bank port's capture gate.
     - internal-state bench capture check, fault ``early_capture`` caught
   * - 4.4
     - The power, gate count, latency and testbench figures of the other
       documents described the design before the change.
     - minor
     - Renewed from runs r28 and r30.
     - README, specification sections 9.1 and 13, integration notes section
       4, testbench notes section 7
   * - 4.5
     - ``make whitebox-test`` edited mutant 110 at a fixed line of
       ``dfts_ctrl.sv``, which the change moved.
     - minor
     - The edit now matches the line's text.
     - ``make whitebox-test``
   * - 4.6
     - Enables that cross the strip now end at gate clock pins, which sit
       earlier than the registers' clock pins, and about 2,200 flops move
       behind gates, which changes the clock latency and the skew between
       the two clocks. Neither was measured.
     - minor
     - Measured on the routed base with sign-off's slow extraction: the
       worst setup slack at the enable of a new gate is +2.882 ns
       (``u_ctrl.u_pass_clock_gate``), against +1.533 ns at the input
       unit's gate. Latency and the tolerated skew between the clocks were
       measured again (integration notes, section 4).
     - sign-off ``slack`` and ``clocks`` of release run r30, and ``make
       clock-skew-budget`` on the layouts of r28; for release 1.2 ``make
       timing-review`` (r37: worst register gate enable +3.031 ns on A0 and
       +2.531 ns on B0, at the write register gate of bank port A3)
   * - 4.7
     - A change that holds a load-following enable at 1 changes no port or
       register value, so the locked testbench cannot catch such a mutant,
       and two or three such draws would bring the control score to its
       bar.
     - minor
     - No change. The draw of the changed RTL holds no mutant in a register
       gate enable, and the testbench alone catches 28 of 30 and 17 of 20.
     - sign-off ``mutants`` of release run r30

5. Spare Cells and the Metal-only Change
========================================

The plan of release 1.2 (specification, sections 6.3, 9.2 and 14, interface
specification, sections 3 and 4, and floorplan document, sections 9 and 10)
was read before the flow work by a reviewer who had no part in it and had
only the requirements and the plan. The reviewer worked the spare mix
against the change, the cluster grid against the release 1.1 placement, the
entry flops of the mapper against their netlist and the drive of the new
nets at the slow corner. The findings and their fixes are given below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 5.1
     - Step 3 of the method moved every functional load of the entry flops
       for FIRST and LAST, their own hold muxes included. An entry 0xF held
       at beat 0 without credits while CTRL goes to 0x3 and back to 0x1
       would then be reloaded as 00 and sent untapered, and the entry flops'
       next state would differ from the patched RTL.
     - serious
     - Each entry flop keeps its hold mux and its scan inputs. Only the
       loads that reach the first pipeline stage and the block's FIRST and
       LAST registers move (floorplan document, section 10.1).
     - sign-off ``equiv`` of A1 and B1; bench run of the bit changed with
       the output stalled (test patch)
   * - 5.2
     - The 250 um distance held for the channel only. On the release 1.1
       placement 740 logic cells lay farther from the grid's clusters: 526
       under the map RAM (up to 524 um) and 214 in the bank gaps at the core
       edges (up to 591 um). The register file's centre fell inside the map
       RAM.
     - serious
     - Clusters are added at the farthest logic cell until every logic
       cell is within 230 um, and a unit centre inside a macro's keep-out
       moves out of it (section 9.2).
     - ``make check-spares`` on the base, with its fault run
   * - 5.3
     - The new nets had no drive rule. The ``FLAT_SINGLE`` flop
       (``sdfxtp_1``) driving the mapper's gates some 175 um away would
       reach 0.61 to 0.70 ns of slew against the 0.5 ns limit.
     - serious
     - The bit reaches the mapper through a spare ``buf_4``, and every new
       net longer than 250 um gets one at its driver.
     - sign-off ``electrical`` of A1 and B1 (r37), which still fails:
       pins on nets that the change made long break the limit, 86 in all
       at the slow corner, worst 1.08 ns (open, r35 section 5, r37)
   * - 5.4
     - The cluster count did not follow the stated rule: the bank gap
       points lie more than 20 um from a bank and are kept, which gives 131
       grid clusters and not 123.
     - minor
     - The figures follow the rule, with the cover clusters added.
     - ``make check-spares`` prints the count
   * - 5.5
     - One cluster could not build a control bit with its decode and
       read-back: the change takes 18 gates, with four ``nor4`` where a
       cluster has one.
     - minor
     - The four unit clusters hold a control mix with three ``nor4``, two
       ``and4`` and two ``buf_4`` among 27 cells (section 9.1). The copied
       cone passes buffers and folds inverter chains, so it needs no kind
       outside the mix.
     - the metal-only change's log, which lists each spare taken with its
       distance

The plan was also reviewed once before it was taken up, and its findings
were fixed in the plan itself. Each is given below with the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - No.
     - Finding and fix
     - Cover
   * - 5.6
     - The register run of release 1.1 writes CTRL with every strobe and
       knows bit 0 alone, so it fails on the new bit. It runs unpatched on
       the patched RTL as an expected failure on exactly that error.
     - ``make compat-test``
   * - 5.7
     - Spare flops sit off the scan chains. The scan section exempts exactly
       the unused ``spare_`` flops whose clock, data, scan data and scan
       enable are tied, and the flop that the change takes joins a chain.
     - the chain tracer and ``make check-floorplan`` with the untied-spare
       fault run; scan shift simulation of A1 and B1
   * - 5.8
     - A register write between the beats of a block could split it into
       tapered and untapered beats. The mapper samples the bit once per
       block, as it takes the entry.
     - bench run of the bit changed during a mid-block stall (test patch)
   * - 5.9
     - A committed netlist of the change would not apply to B0, whose gate
       and net names differ. No netlist is committed, and the script finds
       the registers by name on each database.
     - A1 and B1 made by one script (``make metal-eco``)
   * - 5.10
     - The spare-cell plan itself needed a review.
     - this section, findings 5.1 to 5.5
   * - 5.11
     - Antenna diodes, the disturbed count and rerouting: new diodes would
       change the base layers, spares must stay out of the 4% count, and
       only touched nets may be rerouted.
     - spare diodes in the mix; ``make check-eco`` leaves spares out and
       fails on a changed spare; sign-off ``frozen`` (``base_layers``) and
       its ``nets_rerouted`` figure for A1 and B1
