.. ============================================================================
.. r22_power.rst  Power of release 1.0 by group, unit and SRAM port
.. ============================================================================

==================================================
r22: power of release 1.0 by group, unit and port
==================================================

1. Result
=========

Release 1.0 draws 140.88 mW at 12.5 ns (base) and 144.19 mW at 12.0 ns
(stepping B). The goal is 115 mW at both levels, which is 25.9 mW below
the base and 29.2 mW below stepping B. Of each total, 61.0 mW is the SRAMs'
stated power. Sign-off adds it whatever the activity, so no change to the
design can reduce it. Everything else is Liberty power: 79.88 mW (base) and
83.19 mW (stepping B). Of that, 38.4 mW and 40.0 mW is the internal power
of the SRAMs' clock pins, and 32.3 mW and 33.7 mW of that is drawn by
ports that are deselected.

The figures come from ``flow/power_groups.py``, which reads the files that
each power check left and runs no tool. It reads ``power/instances.tsv``,
``power/power.tcl`` (for the cell Liberty), ``power/macro*.lib``,
``activity/activity.tcl``, ``activity/run.log`` (for the clocks) and
``report.json``, together with the DEF that the run read and the cell-origin
lists of r14. The script rebuilds sign-off's total as the sum of
``total_w`` over ``instances.tsv`` plus ``power.macro_mw`` of
``signoff/lectoure_dfts.limits.toml`` for each SRAM (7 mW for each 512x32,
5 mW for the 256x32). The rebuilt total must be within 0.1 mW of
``power_mw``, and the rebuilt macro power within 0.1 mW of
``macro_power_mw``. Both match to better than 0.0001 mW at both levels.
The DEF must have a SHA-256 that appears among the run's inputs in
``report.json``, and its components and masters must match
``instances.tsv`` exactly. The groups must add up to the total. The script
stops with exit status 1 on any missing file, column, figure or activity
and on any line that it cannot read. The two commands::

  make power-report          # build/power/base.txt, build/power/stepping_b.txt, 31 s each
  make power-report-fault    # a copy of the base's run with line 5000 of instances.tsv cut to 3 fields

ran the script as::

  python3 flow/power_groups.py --run build/signoff/lectoure_dfts \
    --def build/lectoure_dfts/results/sky130hd/lectoure_dfts/base/6_final.def \
    --origin build/cell-origin/lists --name "base (12.5 ns)"
  python3 flow/power_groups.py --run build/eco/power-rec \
    --def build/lectoure_dfts/results/sky130hd/lectoure_dfts/eco2/6_final.def \
    --origin build/cell-origin/lists --name "stepping B (12.0 ns)"

For the base, the script read ``build/signoff/lectoure_dfts``, which is the
sign-off run of the release 1.0 base layout. That layout is run U (r11),
which r20 rebuilt identically, and the run's input DEF has SHA-256
``ed046bea...``. For stepping B, it read ``build/eco/power-rec``, which is
the power check of ECO round 2 at 12.0 ns that gave r20's recorded figure of
144.19 mW, on the DEF with SHA-256 ``db29fb83...``. The fault run ended as
it must::

  power_groups: FAIL: .../build/power/fault/run/power/instances.tsv line 5000: expected 6 tab-separated fields, found 3
  expect_fail: '... flow/power_groups.py ... --run .../build/power/fault/run ...' failed on the bad input, as it must

The same script also stopped, with exit status 1 and a message, when
``power_mw`` was taken out of ``report.json``, when a line of the activity
file was damaged, when the activity file was missing, when the table's last
line was cut, and when it was given stepping B's DEF for the base's run.

2. Groups
=========

A cell belongs to the clock tree if the clock ports (``clk``, ``axi_clk``)
reach it through buffers, inverters, delay cells and clock gates. A flop or
lockup latch counts as gated if a clock gate lies on its clock path. Data
buffers, inverters and delay cells are classed by the first stage list that
holds them and by their name prefix, as in r14. Port buffers (257), global-route
setup repair (345) and antenna repair (18) together make up "other".

============================================  =======  ============  ==============
Group                                         Cells    Base (mW)     Stepping B (mW)
============================================  =======  ============  ==============
SRAM clock pins (Liberty internal power)      9        38.42         40.02
SRAM, rest of own Liberty power               9        0.19          0.20
SRAM, stated power                            9        61.00         61.00
Clock tree cells and clock gates              1,517    10.82         11.23
- of them clock gates                         4        0.02          0.02
Flops and lockup latches, gated clock         7,597    4.97          5.18
Flops and lockup latches, ungated clock       2,379    7.19          7.49
Data buffers, inverters, delay: synthesis     5,167    0.91          0.95
- setup repair before placement               608      0.21          0.22
- timing-driven global placement repair       26,360   9.17          9.56
- design repair                               1,359    0.53          0.55
- clock-tree-stage setup repair               5,575    1.88          1.96
- hold repair                                 1,007    0.02          0.02
- other (port, global-route setup, antenna)   620      0.23          0.24
Other logic                                   53,083   5.34          5.58
Taps and fill                                 634,306  0.00          0.00
Total                                                  140.88        144.19
============================================  =======  ============  ==============

Sign-off's own split of the Liberty power agrees with these groups.
Its clock figure (10.82 and 11.23 mW) equals the clock tree group, its
sequential figure (12.16 and 12.67 mW) equals the flops and latches, and
its combinational figure (18.28 and 19.08 mW) equals the data buffers plus
other logic. Stepping B has the same instances as the base (ECO round 2
resized and moved cells but added none), and its taps and fill number
634,195. Its Liberty figures are 3.8% to 4.2% above the base's, as the
shorter period (4.2%) gives; its total is 2.4% above, since the stated
power does not scale.

3. Units
========

A cell belongs to the unit in its hierarchical name (10,048 cells) where it
has one. A flat cell takes the unit of the cells it drives when all of those
already attributed agree (91,801 cells), and otherwise the unit of its
drivers when they agree (1,680). The rounds repeat until nothing changes. A
clock tree cell belongs to a unit when every sink below it is in that unit,
and is otherwise "clock tree, shared". The SRAM and the cells that drive its
pins belong to its bank (``u_bank_*``). Figures are in mW. The columns
Flops, Logic, Clock (clock tree), SRAM (its Liberty power) and Stated are
for the base. The last two columns give each unit's total at both levels.
The clock gate row holds the reset synchronizers and ``u_engine_clock_gate``.

=======================  ======  =====  =====  =====  =====  ======  ======  =======
Unit                     Cells   Flops  Logic  Clock  SRAM   Stated  Base    Step. B
=======================  ======  =====  =====  =====  =====  ======  ======  =======
u_bank_a0..b3 (8)        1,996   0.00   1.14   0.08   35.53  56.00   92.75   94.28
u_butterfly              28,047  2.19   5.90   1.07   --     --      9.17    9.55
u_map_ram                90      0.00   0.00   0.01   3.08   5.00    8.09    8.22
u_xbar                   3,330   1.38   2.16   0.63   --     --      4.17    4.35
u_twiddle_mult           13,230  0.76   3.19   0.20   --     --      4.15    4.32
u_port_a0..b3 (8)        4,968   2.33   1.75   0.64   --     --      4.72    4.92
u_ctrl                   3,951   2.51   0.02   1.14   --     --      3.67    3.83
u_input                  4,779   0.23   2.05   0.18   --     --      2.46    2.56
u_twiddle                6,568   0.42   0.90   0.10   --     --      1.43    1.49
u_regs                   3,118   0.69   0.01   0.48   --     --      1.18    1.22
u_output                 10,078  0.40   0.20   0.27   --     --      0.87    0.91
u_mapper                 19,123  0.31   0.30   0.21   --     --      0.82    0.85
u_agu_phase              2,452   0.29   0.32   0.05   --     --      0.67    0.69
u_map_port               417     0.26   0.00   0.12   --     --      0.38    0.39
u_agu_write              1,306   0.18   0.15   0.03   --     --      0.36    0.37
u_agu_read               1,223   0.19   0.06   0.08   --     --      0.32    0.33
Reset syncs, clock gate  28      0.01   0.00   0.01   --     --      0.02    0.02
Clock tree, shared       342     --     --     5.51   --     --      5.51    5.73
Shared by several units  158     --     0.05   --     --     --      0.05    0.06
Unattributed             77      --     0.09   --     --     --      0.09    0.09
Total                                                                140.88  144.19
=======================  ======  =====  =====  =====  =====  ======  ======  =======

"Shared by several units" holds cells whose loads lie in more than one unit,
mostly between the bank ports. "Unattributed" holds cells with no
attributed neighbour, such as ties and a few antenna repair cells. Together
they are 0.14 mW. Each of the eight bank ports takes 0.50 to 0.69 mW (base).

4. SRAM Ports
=============

The selected fraction of a port is 1 minus the duty of its ``csb`` pin in
the activity file. Clock power is the Liberty internal power of the port's
clock pin, computed from the activity file and the macro view: the rate,
times the mean of the rise and fall energies, times the probability of
each ``when``. For every macro this sum equals the macro's
``internal_w``. The macro views give the same 13.81 pJ (512x32) or 9.59 pJ
(256x32) per clock edge whether the port is selected or not.

==================================  ========  =========  ==========  ============  ===============
Ports                               Selected  Clock      Clock mW    Deselected    Deselected mW,
                                              (MHz)      each, base  mW, base      stepping B
==================================  ========  =========  ==========  ============  ===============
Bank SRAMs, csb0 and csb1 (16)      17.1%     80 / 83.3  2.209       29.31         30.53
Map SRAM, csb0 (write)              0.5%      80 / 83.3  1.534       1.53          1.59
Map SRAM, csb1 (read)               1.9%      80 / 83.3  1.534       1.50          1.57
Total (18 ports)                                         38.42       32.34         33.69
==================================  ========  =========  ==========  ============  ===============

All 16 bank ports are selected in the same fraction, 17.1% of the workload.

5. Where Power Can Be Recovered
===============================

The goal needs 25.9 mW (base) and 29.2 mW (stepping B) out of the 79.9 and
83.2 mW of Liberty power. The 61.0 mW stated power is out of reach of any
design change.

- SRAM clocks of deselected ports: 32.3 mW (base) and 33.7 mW (stepping B).
  A clock gate on each SRAM port clock, enabled by that port's select, would
  remove this power as the macro views count it. That alone would bring the
  base to about 108.5 mW and stepping B to about 110.5 mW, before the power
  of the 18 gates themselves. This is the only single item as large as the
  gap. The saving depends on the views' equal energy per edge whether a
  port is selected or not. The select must be known a cycle early, and the
  gated clock changes the SRAM's clock arrival, so timing and the
  macro's read data must be checked again.
- Always-clocked flops: 2,379 flops have no clock gate, and they take
  7.19 mW plus 3.0 mW in the clock-tree leaves that serve them alone. The
  flops of ``u_ctrl`` (787 flops, 2.51 mW), ``u_regs`` (431, 0.69 mW) and
  ``u_map_port`` (80, 0.26 mW) change Q on 0.1 or fewer of every 100 clock
  edges, and their leaf buffers take another 1.74 mW. Those of ``u_xbar``
  (394, 1.38 mW) and of the eight bank ports (85 each, 2.33 mW together)
  change Q on about 8 of every 100 edges. Gating these units by their
  enables could recover several mW, up to about 10 mW at most.
- Clock tree depth: the ``clk`` tree reaches its 9,550 sinks through 15
  to 18 levels (mean 16.6), and ``axi_clk`` reaches its 435 sinks through
  16 levels, of which the first 10 are single cells, the delay line among
  them. The tree takes 10.8 mW. Its upper, shared part takes 5.5 mW, and
  level 15 alone (361 cells) takes 4.6 mW. A shallower tree, or larger
  leaf clusters, is worth at most a part of this.
- Repair buffers: the repair in timing-driven global placement left 26,360
  buffers that take 9.17 mW (9.56 mW at 12.0 ns), 6.5% of the total. The
  setup repair of the clock-tree stage takes another 1.88 mW. Hold buffers
  take 0.02 mW. A less eager repair in global placement (r14, section 3) is
  the largest logic-side item after the SRAM clocks.

6. Not Checked
==============

The figures are sign-off's typical-corner power on one workload, with no
glitches counted. The SRAM clock power per port is recomputed from the
macro views, which state scalar energies. Its total matches
``instances.tsv``, but the views' equal energy for a selected and a
deselected port is taken as given, not measured. The selected fraction is
the time-averaged duty of ``csb``, not a count of clock edges with the port
selected. Unit attribution follows connectivity for flat cells, so the cells
that drive an SRAM's pins count to its bank and not to the bank port that
drives them. 158 shared cells (0.05 mW) and 77 unattributed ones (0.09 mW)
have no unit. The clock-tree leaf power that serves the ungated flops is
counted where the leaf drives one unit only. The savings in section 5 are
upper bounds from these figures. No changed design was run. The origin
classes rest on the base's stage lists (r14). Stepping B added no instance,
so they apply to it unchanged.
