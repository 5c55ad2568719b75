.. ============================================================================
.. r15_views.rst  Hand-off views of run U and their check
.. ============================================================================

=============================================
r15: hand-off views of run U and their check
=============================================

1. Result
=========

``make handoff-base`` wrote the views of run U (the base revision, 12.5 ns)
into ``build/handoff/base`` in 3 min 32 s on four threads, from an empty
folder. ``make check-views-base`` then passed in 2 min 25 s, and ``make
check-views-fault`` failed on both of its bad inputs with their own
messages. The views are listed below.

==============================  ================================================
File                            Contents
==============================  ================================================
``lectoure_dfts.gds``           Copy of the final GDS, pins on datatype 16 and 20
``lectoure_dfts.lef``           Abstract: 330 signal pins, VDD and VSS on the
                                met5 stripes, li1 to met4 blocked over the die
``lectoure_dfts_<corner>.lib``  Models at ss_100C_1v60, tt_025C_1v80 and
                                ff_n40C_1v95, functional mode
``lectoure_dfts.v``             Netlist without taps, fill and antenna diodes
``lectoure_dfts.pg.v``          Netlist of every cell, with supply connections
``lectoure_dfts_<rc>.spef``     Parasitics at the max, nom and min RC corners
``lectoure_dfts_func.sdc``      Functional constraints at the revision's period
``lectoure_dfts_shift.sdc``     Shift-mode constraints
==============================  ================================================

The parasitics equal those of sign-off run r11 net by net (1,044.08 pF and
12.00 Mohm in total at the max corner, over 111,968 nets). Flat timing of
the hand-off netlist, parasitics and functional constraints reads the r11
figures at the slow corner, +0.1562 ns setup and +0.5106 ns hold. The
functional constraints equal those that sign-off wrote in r11, apart from
the unit of the loads and the reference pin of the ``clk`` budgets. That
register's clock arrives within 0.14 ps of the one that sign-off chose.

2. Comparison
=============

The check (``tests/views/run_check.sh``) times the block flat in OpenSTA with
its hand-off netlist, parasitics and constraints, and a top that holds the
block as a black box with its Liberty model. The top takes the same clocks,
drives, loads and budgets, with each budget moved from its reference pin to
the clock port by that pin's early or late arrival in the flat run. The
design-wide derates apply to the top's drivers, and the block instance takes
none, since its model holds derated delays. The worst slack at each port is
compared, for 310 of the 330 ports. The check fails when the worst slack of
all ports differs by more than 10 ps, or when any port reads more than 10 ps
better at the top than flat. A port that reads worse at the top is listed.

Setup at the slow corner is compared below.

==============================  ============================
Figure                          ss_100C_1v60, setup
==============================  ============================
Worst port slack, flat          +0.2278 ns (``in_sof``)
Worst port slack, top           +0.2253 ns (``in_sof``)
Difference                      -2.6 ps
Ports within 10 ps              304 of 310
Range of differences            -62.3 to +3.6 ps
==============================  ============================

Hold at the fast corner is compared below.

==============================  ============================
Figure                          ff_n40C_1v95, hold
==============================  ============================
Worst port slack, flat          +0.1339 ns (``s_axi_wdata[12]``)
Worst port slack, top           +0.1339 ns (``s_axi_wdata[12]``)
Difference                      0.0 ps
Ports within 10 ps              305 of 310
Range of differences            -24.2 to +2.9 ps
==============================  ============================

Lines from the check::

  check_views setup ss_100C_1v60: worst slack 0.2278 ns flat (in_sof), 0.2253 ns at the top (in_sof), -2.6 ps
  check_views setup ss_100C_1v60: pessimistic port s_axi_wstrb[2]: 8.9173 ns flat, 8.8550 ns at the top, -62.3 ps
  check_views setup ss_100C_1v60: pessimistic port s_axi_araddr[10]: 9.8423 ns flat, 9.8287 ns at the top, -13.6 ps
  check_views hold ff_n40C_1v95: worst slack 0.1339 ns flat (s_axi_wdata[12]), 0.1339 ns at the top (s_axi_wdata[12]), -0.0 ps
  check_views hold ff_n40C_1v95: pessimistic port in_sos: 0.7163 ns flat, 0.6963 ns at the top, -20.0 ps

Every port that is off by more than 10 ps reads worse at the top. At
``s_axi_wstrb[1:3]``, ``s_axi_wvalid``, ``in_sos`` and ``in_valid`` the
router's own flat timing agrees with the model within 1 ps, so the
difference lies between the router's timer, which writes the model, and
OpenSTA. At ``s_axi_wstrb[2]`` the path passes an ``a222oi_1`` whose A2 and
C1 pins share one net, and the router's timer gives that arc 0.590 ns where
OpenSTA gives 0.538 ns. At ``s_axi_araddr[8]`` and ``s_axi_araddr[10]`` the
model reads 13.5 and 13.9 ps worse than the router's own flat timing. That
error was not traced further.

3. Fixes on the Way
===================

The router's extraction gave the base 6.3% more capacitance than sign-off's
on the same layout and rules, and a worst setup slack of -0.007 ns against
sign-off's +0.156 ns. A hand-off view must carry the parasitics that the
block was signed off with, so the views are extracted by OpenROAD from the
final DEF, with the kit's contact resistances, as sign-off extracts them.

The model writer puts the derates into the setup and hold checks of the
inputs, but not into the delay arcs of the outputs. The first model read
every output 0.24 to 0.44 ns better than flat timing, and the late arc of
``out_valid`` matched flat timing without derates (8.91 ns, against 9.35 ns
derated). The view session now multiplies the delay tables by the late
derate, and those that the writer marks as early (with an ``sdf_cond``) by
the early derate. The effect on setup at the slow corner is listed below.

==============================  ======================  ======================
Ports                           Model as written        Derated delay arcs
==============================  ======================  ======================
Outputs (172)                   +230.7 to +438.8 ps     -9.2 to -1.3 ps
Inputs (138)                    -57.9 to +12.7 ps       -62.3 to +3.6 ps
==============================  ======================  ======================

The first column was measured with no derate at the top at all, so the
input drivers there ran 5% fast. The router's timer also counts a budget
with a reference pin from another clock arrival than OpenSTA at the outputs,
where its flat slack is about 0.29 ns lower at the slow corner. Sign-off
uses OpenSTA, so the check does as well.

4. Stepping B Path
==================

``make handoff-b`` and ``make check-views-b`` were run on the last ECO round
present at the time (``eco2``), at 12.0 ns. The views took about 4 minutes
and the check passed in 2 min 22 s. The worst port slack reads +0.1826 ns
flat and +0.1790 ns at the top for setup at the slow corner, and +0.1339 ns
and +0.1338 ns for hold at the fast corner.

5. Not Compared
===============

The typical model, setup at the fast corner and hold at the slow corner were
not compared. Shift mode has no model and was not compared. The resets are
left out, because their budget is a maximum delay that ignores the clock
latency, which a check arc in a model cannot hold. So are the clock ports,
the pins held by case analysis, the four unread address bits, the two
constant response bits and the scan outputs, which ``test_mode`` holds low.
The models' pulse-width, period and clock-tree arcs, their transition and
capacitance limits, and the abstract's antenna figures were not checked. The
GDS is a copy and was not compared with the abstract. The netlists were not
proved equal to the final database, and the nominal parasitics were only
compared with sign-off's in total.
