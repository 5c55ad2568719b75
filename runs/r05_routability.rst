.. ============================================================================
.. r05_routability.rst  Routability target of the placer
.. ============================================================================

==========================================
r05: routability target and antenna timing
==========================================

1. Result
=========

With the adjustments and clock rule of r04 run D, the placer was asked to
keep the routing demand at 0.9 (run G) and then 0.85 (run H) of the
capacity, in place of its default of 1.0. At 0.85 the global route ends
with no overflow. Antenna repair then put repeaters on the longest nets, so
the antenna hook now repairs setup and hold again on the new routes (run H2).

The table below gives the global-route stage of each run. WNS and TNS are
at the slow corner, hold at the fast corner.

=====  ======  =========  ===========  ==========  ===========  ===========
Run    Target  Overflow   Tightest     WNS (ns)    TNS (ns)     Hold (ns)
=====  ======  =========  ===========  ==========  ===========  ===========
D      1.0     17 edges   104%         +0.040      0            +0.150
G      0.9     1 edge     99%          +0.050      0            +0.150
H      0.85    0          97%          -0.014      -0.014       +0.150
H2     0.85    0          97%          -0.022      -0.022       +0.151
=====  ======  =========  ===========  ==========  ===========  ===========

The WNS of D, G and H is that of the last setup repair, before antenna
repair. H2 gives the figures at the end of the stage, after antenna repair
and the second timing repair. Tightest is the router's own estimate for its
fullest area, as a share of what detailed routing can fill. The cell area
of H2 is 3,503,914 um2 (45%). The placer's estimate in H::

  [INFO GPL-0047] Routing estimate: top 1% at 1.118 of the target,
                  top 5% 0.904 horizontal, 0.797 vertical, wire 5687115 um.

2. Cause and Fix
================

At a target of 1.0 the placer filled the channel centre up to the full
horizontal capacity, which left nothing for the repair buffers and the tree
added later. The lower target swells the cells there until a margin is
left. The wire grew by about 1% (5.64 to 5.69 m at placement).

The worst path in every run is a stream input from the west edge
(``in_sof`` to ``u_input.pairs_left[9]``), which crosses about 3.2 mm of the
strip. Antenna repair put 14 repeaters on such nets, and without a timing
repair after it the stage ended on their delay. The hook now repairs timing
after the antennas, which left one endpoint at -0.022 ns.

A fresh timing session that reads the SDC after the parasitics, as sign-off
does, picks another register at the mean clock arrival as the reference of
the port delays and reads -0.148 ns on the same path.

3. Not Checked
==============

The placement of H2 was not held to ``make check-floorplan`` in this run.
