.. ============================================================================
.. README.rst  Table of runs
.. ============================================================================

=====================
Lectoure-DFTS runs
=====================

1. Runs
=======

Each run that decided something is listed below, with a record of its own.
Timing is at the slow corner (ss, 1.60 V, 100 C) in func mode at 12.5 ns,
with ideal clocks before the clock tree. Hold, overflow and router DRC are
given from the stage that measures them. SRAM timing rests on the macros'
typical view only, so every slack here is an estimate.

=====  ==============  =================  ========  =======  ==============  ========  =====  ==============
Run    Commit          Stage reached      WNS (ns)  TNS      Hold (ns)       Overflow  DRC    Area
=====  ==============  =================  ========  =======  ==============  ========  =====  ==============
r01    8555f96         synthesis          0.00      0.00     --              --        --     668,505 um2
                                                                                              cells, 70,070
                                                                                              instances
r02    2d53cef         detailed place     0.00      0.00     --              --        --     44.47% util.
=====  ==============  =================  ========  =======  ==============  ========  =====  ==============

2. Records
==========

The records are ``r01_synthesis.rst`` and ``r02_placement.rst``.
