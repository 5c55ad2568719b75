.. ============================================================================
.. r16_eco_round1.rst  First timing ECO round of stepping B
.. ============================================================================

===================================
r16: ECO round 1 of stepping B
===================================

1. Result
=========

Round 1 (``eco/round1.tcl``, commit e23e545) took the base's routed database
(run U) from -0.344 ns to -0.035 ns of setup slack at 12.0 ns in sign-off's
timing, and from 143 to 17 failing endpoints. It resized 174 cells, 41 of
them leaf clock inverters, and moved 22 of the resized cells to legal sites.
Hold, the shift mode and every fixed item were kept. The round fails setup,
so a second round followed (r17). Its netlist is equivalent to the base's
(``make equiv-eco``, strict mode, register by register with scan, 2.3 s).

The figures below are sign-off's own, from ``signoff run
signoff/lectoure_dfts_b.toml -D round=... --only slack`` on each database
(folders ``build/eco/base-at-12`` and ``build/eco/eco1``). Setup is at the
slow corner and hold at the fast corner, both in func mode.

=============================  ==============  ==============
Figure                         Before (run U)  After (eco1)
=============================  ==============  ==============
Setup WNS, func, ss            -0.344 ns       -0.035 ns
Setup TNS, func, ss            -15.69 ns       -0.265 ns
Failing setup endpoints        143             17
Hold WNS, func, ff             +0.112 ns       +0.113 ns
Shift setup WNS, ss            +15.212 ns      +15.212 ns
Shift hold WNS, ff             +0.112 ns       +0.113 ns
Disturbed cells (cumulative)   0               174 (0.165%)
=============================  ==============  ==============

The sign-off report of round 1 ends with::

  fail setup/func/ss_100C_1v60: -0.034766 ns (at least 0),
    u_xbar.lane_radix[0]$_DFFE_PP_/Q to u_butterfly.g_lane[3].first_re[11]$_DFFE_PP_/D;
    17 of 20377 endpoints miss, by 0.2647 ns in all

2. Paths Before the Round
=========================

The router's timer, loaded with both corners and the sign-off extraction of
run U, grouped the failing endpoints by the units at both ends as listed
below. It counts 184 endpoints where sign-off counts 143, because its
reference for the port budgets lies about 0.13 ns later than sign-off's
(section 4), which makes every input path read that much worse.

==============================  =========  =====================================
Class                           Endpoints  Cause
==============================  =========  =====================================
``u_xbar`` to ``u_butterfly``   62         full-adder chains (fa_1, maj3_1) from
                                           the lane registers into the pair sums
``u_butterfly`` internal        57         radix-5 sums, six fa_1 SUM stages
``in_valid`` to ``u_input``     41         3.2 mm of repeaters, then an or4b and
                                           a fanout tree to the write registers
``u_twiddle`` internal          11         interpolation sums
others                          13         crossbar to mapper, address counters
==============================  =========  =====================================

3. Changes
==========

The adder chains met 12.5 ns with little to spare and were sized for it.
``repair_timing`` sized 138 cells along them (120 up, 18 down), with cone
rebuilding barred. It stopped at the input unit's ``pairs_left[9]``, where
``in_sof`` crosses 3.2 mm of ``inv_16`` repeaters and then an ``or3_4`` and an
``or4_4`` of 0.83 and 0.93 ns that no size makes faster.

The input unit's flops are clocked about 0.5 ns ahead of the mean clock
arrival that the port budgets count from, and their own launch paths have
slack. ``delay_clock_drivers`` (``eco/clock_skew.tcl``) took the leaf clock
inverter of each failing register one size down at a time, as long as the
registers below kept 0.10 ns of launch slack, 0.15 ns of hold slack and a
clock-pin slew under 0.20 ns at the slow corner. It resized 41 of 55 leaves,
in the input unit, the butterfly, the crossbar and the mapper. A second
sizing pass gained nothing and the repair took it back. Hold repair was not
needed (worst hold +0.112 ns in the router's timer).

4. Timer Difference
===================

With one corner loaded, the router's timer read the internal paths of round
1 within 5 ps of sign-off (butterfly -0.04 against -0.035 ns, mapper -0.03
against -0.026 ns). The port budgets count from the clock pin of the register
nearest the mean arrival. Sign-off chose ``u_map_port.map_rdata[20]`` (3.804
ns at ss), and the SDC helper, run in the router, a pin at 3.936 ns. Input
paths therefore read 0.13 ns worse in the router and output paths 0.13 ns
better. Sign-off's output slack at ss stayed above +1.0 ns, so no output
path hides behind the difference.

5. Not Checked
==============

Round 1 has not had a whole sign-off run, only the slack group, which failed
as listed. The time went to round 2, whose whole run is r18.
