.. ============================================================================
.. constraints.rst  Timing constraints of the two modes
.. ============================================================================

===================================
Lectoure-DFTS timing constraints
===================================

1. Modes
========

The block is timed in two modes. In ``func`` the core clock ``clk`` and the
AXI clock ``axi_clk`` run at their operating periods. In ``shift`` both clock
ports carry the 25 MHz scan shift clock and every flop shifts its chain. The
constraints are in ``constraints/func.sdc`` and ``constraints/shift.sdc``.
Each file stands alone, apart from the sign-off helper that it sources for the
port budgets, because the flow copies the SDC into its own folders.

The layout flow reads ``func.sdc`` only. Sign-off reads both files and times
each mode at the slow, typical and fast corners.

2. Clocks
=========

The clocks of each mode are listed below. Both clocks rise at time 0, so the
rising edges of ``axi_clk`` coincide with every second rising edge of
``clk``. Paths between the two clocks are timed as synchronous paths and no
clock groups are declared.

=============  =========  ============  ===============  ===============
Clock          Mode       Period (ns)   Setup unc. (ns)  Hold unc. (ns)
=============  =========  ============  ===============  ===============
``clk``        func       12.5          0.375            0.05
``axi_clk``    func       25.0          0.75             0.05
``clk``        shift      40.0          1.2              0.05
``axi_clk``    shift      40.0          1.2              0.05
=============  =========  ============  ===============  ===============

The core period is read from the variable ``CORE_PERIOD`` (Tcl or
environment) and is 12.5 ns when it is not set. Stepping B sets it to 12.0,
which gives 24.0 ns for ``axi_clk``. The setup uncertainties stay at 0.375
and 0.75 ns, which is 3.1% of the stepping B periods, so the 3% rule holds
for both revisions.

Before the clock tree is built the clocks are ideal. Once ``::clock_tree_built``
is 1 the clocks are propagated and every port budget counts from the mean
clock arrival at the registers, through a reference pin chosen by
``at_mean_arrival``. The flow must therefore source ``func.sdc`` again after
clock tree synthesis, with ``::clock_tree_built`` set, before timing repair.

3. Mode Pins
============

The table below gives the value that each mode holds on the test pins and
the resets. A dash means that the pin is free and timed.

===============  =========  ======  =====  ===============================
Port             Layout     func    shift  Effect of a high level
===============  =========  ======  =====  ===============================
``test_mode``    0          0       1      bypasses the reset synchronizers
``scan_en``      --         0       1      selects the scan inputs, opens
                                           every clock gate
``rst_n``        --         --      1      core reset
``axi_rst_n``    --         --      1      AXI reset
===============  =========  ======  =====  ===============================

``scan_en`` is left free during layout, with the budget of the scan ports,
so that the scan shift paths get hold repair and ``scan_en`` gets a buffer
tree. The sign-off sessions are recognized by ``SIGNOFF_MODE`` and hold it at
0 in ``func``.

In ``shift`` the resets are held at 1 because the tester keeps them inactive
while it shifts. With ``test_mode`` high the pins drive the internal resets
directly, so the case analysis also keeps the reset fanout out of this mode.

4. Port Budgets
===============

Every budget is a fraction of the period of the clock named in the table.
Minimum delays are 0 ns for every input and output. The maximum delays at
the base revision, at stepping B and in ``shift`` are listed below.

==================  ===========  ========  =======  ==========  =======
Interface           Clock        Fraction  func     stepping B  shift
                                           (ns)     (ns)        (ns)
==================  ===========  ========  =======  ==========  =======
Modulation mapper   ``clk``      40%       5.0      4.8         16.0
IFFT                ``clk``      40%       5.0      4.8         16.0
Scan                ``clk``      40%       5.0      4.8         16.0
AXI4-Lite           ``axi_clk``  50%       12.5     12.0        20.0
==================  ===========  ========  =======  ==========  =======

The ports of each interface are listed below.

==================  ==========================================================
Interface           Ports
==================  ==========================================================
Modulation mapper   ``in_valid``, ``in_data``, ``in_sos``, ``in_eos``,
                    ``in_sof`` (inputs), ``in_ready`` (output)
IFFT                ``out_valid``, ``out_data``, ``out_sos``, ``out_eos``
                    (outputs), ``out_ready`` (input)
Scan                ``scan_in``, ``scan_en`` (inputs), ``scan_out`` (outputs)
AXI4-Lite           every ``s_axi_*`` port, ``irq`` (output)
==================  ==========================================================

The scan ports take the fraction of the stream interfaces. In ``func`` they
are timed during layout, where ``scan_en`` is free. ``scan_out`` is the last
flop of each chain gated with ``test_mode``, so it is constant (low) in
``func`` and timed from that flop in ``shift``.

Every input is driven by ``sky130_fd_sc_hd__buf_4``, the clock ports
included, and every output drives 10 fF.

5. Variation
============

A derate of 5% early and late applies to every cell and net, on clock and
data paths. The SRAM macros (instances ``*u_sram``) have a typical view only,
so their cell delays take 10% early and late at every corner.

6. Exceptions
=============

The exceptions of both modes are listed below. Each one carries its reason
in a comment right above it in the SDC.

=====  ====================================  =====================================
Mode   Exception                             Reason
=====  ====================================  =====================================
func   case analysis 0 on ``test_mode``      functional operation keeps the reset
                                             synchronizers
func   case analysis 0 on ``scan_en``        functional operation, in sign-off
                                             sessions only (section 3)
func   maximum delay 12.5 ns and no hold     asynchronous pin into its
       check from ``rst_n``                  synchronizer
func   maximum delay 25.0 ns and no hold     asynchronous pin into its
       check from ``axi_rst_n``              synchronizer
shift  case analysis 1 on ``scan_en`` and    defines the mode
       ``test_mode``
shift  case analysis 1 on ``rst_n`` and      resets inactive while the tester
       ``axi_rst_n``                         shifts
=====  ====================================  =====================================

The maximum delay of each reset pin is one period of its own clock (12.0 and
24.0 ns at stepping B) and is counted without clock latency. The minimum
reset length of four cycles and the stated reset latency of three edges
assume that the pin reaches its first synchronizer flop within that period.
A zero input delay on each reset pin gives the bound a clocked start, because
the timer otherwise lists the first synchronizer flops as unconstrained
endpoints. The sign-off configuration lists both pins as crossings of scheme
``reset`` in ``func``.

7. SRAM Pin Slew
================

The Liberty views of both SRAM macros limit the transition at ``addr0``,
``addr1`` and ``wmask0`` to 0.04 ns, which is the last slew of their own
tables. No cell meets it at the slow corner. The timer accepts a transition
limit only on ports, clocks or the whole design, and sign-off holds pins
listed under ``[[timing.macro_pin]]`` to the design limit. Both SDC files
therefore set a design limit of 0.5 ns, which is also the default limit of
the same Liberty views.

A tighter design limit was not chosen because it binds every net, the clock
tree included. At ``ss_100C_1v60`` a ``nand2_1`` driving 10 fF already gives
a 0.20 ns edge, and a ``nor2_1`` driving 20 fF gives 0.61 ns, so a limit near
0.15 ns would resize most of the logic.

Where the flow puts a large buffer at each SRAM pin, the edge stays close to
the macro's tables. The output slews at ``ss_100C_1v60``, for a 0.3 ns input
edge and loads of 7 fF (the pin alone), 20 fF and 30 fF, are listed below.

=====================  ==========  ==========  ==========
Driver                 7 fF (ns)   20 fF (ns)  30 fF (ns)
=====================  ==========  ==========  ==========
``buf_4``              0.062       0.113       0.153
``buf_8``              0.047       0.077       0.099
``buf_12``             0.045       0.066       0.082
=====================  ==========  ==========  ==========
