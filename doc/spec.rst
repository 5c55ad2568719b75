.. ============================================================================
.. spec.rst  Lectoure-DFTS specification
.. ============================================================================

==========================================
Lectoure-DFTS DFT-spread precoder
==========================================

1. Design
=========

Lectoure-DFTS is the DFT-spread transform precoder of one 20 MHz LTE-Advanced
uplink carrier with 100 resource blocks (1,200 subcarriers). For each SC-FDMA
symbol it accepts the modulated PUSCH samples, transforms them with a
mixed-radix DFT of M = 12 x N_RB points, applies a per-cluster gain and an
edge-taper weight, scatters the bins into at most two clusters of an uplink
type-1 allocation, and streams the whole 1,200-subcarrier band to the IFFT.

The block is a flat sky130hd design with nine SRAM macros. It is signed off at
80 MHz (12.5 ns) on the base revision and at 83.33 MHz (12.0 ns) on stepping
B, which is reached by timing ECO rounds on the routed base database.
Release 1.2 adds spare cells to the base and a metal-only functional change
of both revisions, which gives four revisions (section 14).

The ports, the register map and the outcome of colliding requests are given
in the interface specification (Lectoure-DFTS interface, all sections). This
document gives the function, the engine's schedule and arithmetic, the
clocking and reset structure, the floorplan and the budgets.

1.1 Units
---------

The RTL has one module per file. The units are listed below in data-flow
order.

=====================  =========================================================
Unit                   Function
=====================  =========================================================
``dfts_input``         Valid/ready intake, markers, length check, descriptor
                       capture, two bank writes per cycle into the load set
``dfts_ctrl``          Set roles, pass plan and pass schedule, symbol queue,
                       events
``dfts_agu``           Mixed-radix digit counters, bank and word addresses of
                       four lanes, twiddle exponents
``dfts_xbar``          Read crossbar (eight banks to four lanes) and write
                       crossbar (four lanes or the input unit to eight banks)
``dfts_bank_port``     Bank-local address, write data and read capture
                       registers (one per bank)
``dfts_butterfly``     Radix-4 butterfly across the lanes, radix-2, 3 and 5
                       butterflies within each lane, with gather and emit
                       registers
``dfts_twiddle``       Phase and cos/sin of up to three twiddles per cycle
``dfts_twiddle_mult``  Four complex 16 x 12-bit products with rounding and
                       saturation
``dfts_mapper``        Natural-order read, gain times taper, scatter into the
                       band
``dfts_output``        Output FIFO with credits, markers
``dfts_regs``          AXI4-Lite slave, registers, map window, events,
                       interrupt
``dfts_map_port``      Port 0 of the map RAM, on ``clk`` with the AXI reset
=====================  =========================================================

The wrappers ``dfts_sram_512x32``, ``dfts_sram_256x32``,
``dfts_clock_gate``, ``dfts_sync`` and ``dfts_reset_sync`` hold the only
instances of kit cells and macros. ``LANES`` is fixed at 4 (section 9.3).

2. Clocks and Resets
====================

2.1 Clocks
----------

The table below lists the clocks of each mode.

==============  =============  ==============  ================================
Clock           func           shift           Source
==============  =============  ==============  ================================
``clk``         12.5 ns        40 ns           core clock, port ``clk``
``axi_clk``     25.0 ns        40 ns           port ``axi_clk``
==============  =============  ==============  ================================

``axi_clk`` is the core clock divided by two in the chip clock controller. Its
rising edges coincide with every second rising edge of ``clk``, so paths
between the two clocks are timed as synchronous paths and no clock group is
declared. Stepping B runs ``clk`` at 12.0 ns and ``axi_clk`` at 24.0 ns. In
``shift`` mode both ports carry the 25 MHz shift clock in phase.

2.2 Reset structure
-------------------

Each domain has one reset synchronizer (``dfts_reset_sync``) of two flops
without asynchronous clear. The pin is sampled by the first flop, so both
assertion and release of the internal reset are synchronous to the domain's
clock. Every flop with a reset takes it synchronously from its domain's
synchronizer output. No flop of the design has an asynchronous clear. This
avoids a reset that changes a flop read by the other clock, or a macro input,
at an instant that the timing of that clock does not cover. ``test_mode``
bypasses both synchronizers, so the pins drive the internal resets directly
during test.

The table below gives what each reset holds. Both clocks must run while
either reset is low.

=========================  ===================================  ======================================
State                      ``rst_n`` low (core reset)           ``axi_rst_n`` low (AXI reset)
=========================  ===================================  ======================================
Input, engine, mapper,     cleared, symbols in flight are       kept, symbols already accepted finish
output                     discarded                            with their descriptors
Registers, taper, gains    kept                                 defaults
Map RAM contents           kept                                 kept
Map port (port 0 logic)    kept, an access in progress          cleared, an access in progress is
                           completes                            either done whole or not at all
Current page and flip      kept                                 page 0, no flip pending
pending
Pending events             cleared, except a pending page flip  status and acknowledge cleared, a
                           which is raised (section 8)          core event still pending is reported
                                                                after the reset ends
Ports                      ``in_ready`` and ``out_valid`` low   every ``s_axi_*ready`` and ``*valid``
                                                                low, ``irq`` low
=========================  ===================================  ======================================

The internal reset follows its pin within three rising edges of the domain's
clock. The minimum length of each reset is four cycles of its own clock:
four cycles of ``clk`` (50 ns) for ``rst_n`` and four cycles of ``axi_clk``
(100 ns) for ``axi_rst_n``. Four cycles cover the two synchronizer stages,
the edge that clears the flops and one cycle for the event handshake
(section 8) to settle in the other domain.

3. Symbol Stream
================

3.1 Input
---------

A pair is transferred on a rising edge of ``clk`` when ``in_valid`` and
``in_ready`` are both high. The source may lower ``in_valid`` before a
transfer, and only transferred pairs count. ``in_data[31:0]`` holds sample
2n and ``in_data[63:32]`` sample 2n+1. In each 32-bit sample, I is in bits
15:0 and Q in bits 31:16, two's complement. ``in_sos`` marks the first pair
of a symbol and ``in_eos`` the last. ``in_sof`` marks the first symbol of a
subframe and is valid only together with ``in_sos``.

``in_ready`` comes from a register and never depends on ``in_valid`` or on
the data in the same cycle. It is high when the input unit is inside a
symbol (loading or discarding). While the unit is idle, ``in_ready`` follows
``CTRL.ENABLE`` and a free load set one ``clk`` cycle later, and a first
pair that it lets in always starts its symbol. A first pair transferred in
the cycle after ENABLE is cleared therefore starts a symbol that loads and
is sent with ENABLE clear. ``in_ready`` is low during the core reset, while
a held first pair waits (section 3.2) and while a loaded symbol waits for
the set swap. It can rise one cycle after the internal core reset ends.

3.2 Symbol start and descriptor
-------------------------------

When a pair with ``in_sos`` is transferred, the following happens in order.

1. If ``in_sof`` is also set, the current page toggles (page flip).
2. A descriptor is captured: the current page, that page's size N_RB, both of
   that page's cluster gains and the twelve taper weights.
3. The symbol starts loading if the unit was idle, or if it was discarding
   pairs with ``CTRL.ENABLE`` set and a free load set. Otherwise a symbol
   being loaded is closed with a length error (section 3.4) and the pair is
   held in a one-pair register. ``in_ready`` is then low until a load set
   is free and ``CTRL.ENABLE`` is set, when the held pair becomes the first
   pair of the new symbol. Its own events are raised then.

The descriptor travels with the symbol through the engine and the mapper.
Register writes, page flips and AXI resets after that transfer never change
a symbol already accepted. Map entries and ``CTRL.FLAT_SINGLE`` are not part
of the descriptor (sections 6.1 and 6.3).

3.3 Normal symbol
-----------------

A symbol of size M = 12 x N_RB has M/2 pairs, the last one with ``in_eos``.
Pair n (from 0) holds samples 2n and 2n+1. The set holding the symbol is
handed to the engine when the last pair is written and the other set has
drained. Each symbol produces exactly one output symbol of 300 beats.

3.4 Errors
----------

Every symbol that is started produces one output symbol of 300 beats, so the
IFFT never loses a slot. A symbol with an error is sent as 300 beats of
zeros. The table below gives each case.

==================================  ======================================  ===================  =========
Case                                Pairs consumed                          Output               Event
==================================  ======================================  ===================  =========
``in_eos`` before pair M/2          up to and including the ``in_eos``      zero symbol          LEN_ERR
                                    pair
No ``in_eos`` on pair M/2           pair M/2 closes the symbol, later       zero symbol          LEN_ERR
                                    pairs are discarded up to the next
                                    ``in_sos``
``in_sos`` inside a symbol          the open symbol ends before this pair,  zero symbol for the  LEN_ERR
                                    which starts the next symbol            open symbol
N_RB of the page not one of the     up to ``in_eos`` or the next            zero symbol          SIZE_ERR
34 allowed values                   ``in_sos``, nothing is stored
Pair without ``in_sos`` while idle  discarded                               none                 MARKER_ERR
``in_sof`` without ``in_sos``       the flag is ignored, the pair is        as if ``in_sof``     MARKER_ERR
                                    processed normally                      was low
==================================  ======================================  ===================  =========

A page flip requested with ``in_sof`` happens on the transfer of that pair
even if the symbol later ends with an error. SIZE_ERR is raised at the
symbol's first pair, and a symbol of a disallowed size that the next
``in_sos`` ends raises SIZE_ERR only. A symbol of a disallowed size is handed
over at its first pair, so its zero beats can leave before its last pair is
taken. While pairs are discarded after pair M/2, only ``in_sos`` ends the
discard, and the discarded pairs raise no event (a pair with ``in_sof`` alone
still raises MARKER_ERR). The pairs of a symbol that ends with a length error
are still written into the load set, which is harmless since the symbol is
sent as zeros. After a core reset the unit is idle, so a source that
continues in mid-symbol has its pairs discarded with MARKER_ERR up to its
next ``in_sos``.

3.5 Output
----------

A beat is transferred on a rising edge of ``clk`` when ``out_valid`` and
``out_ready`` are both high. ``out_data[32i+31:32i]`` holds subcarrier 4b+i
of beat b, in the sample format of section 3.1. ``out_sos`` is set on beat 0
and ``out_eos`` on beat 299. ``out_valid`` never depends on ``out_ready`` in
the same cycle, and once high it stays high with stable data until the beat
is transferred.

4. Memories
===========

Eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros form set A (banks A0 to
A3) and set B (B0 to B3). One ``sky130_sram_1kbyte_1rw1r_32x256_8`` holds the
cluster map. Every port of every macro is clocked by ``clk`` through a clock
gate of its own (section 4.1). A word holds one sample in the format of
section 3.1.

In a bank, port 1 (read only) carries every read and port 0 carries every
write. A macro registers its address at the rising edge and delivers read
data after the following falling edge, so each read is captured by a flop of
``dfts_bank_port`` at the next rising edge. A write registered at edge t is
seen by a read registered at edge t+1 or later. No address is read and
written in the same cycle (section 5.6).

A set is loading (input unit writes), computing (engine reads and writes)
or draining (mapper reads). The two sets are in different roles, except
that both can be idle. Roles swap when the load set holds a whole symbol
and the other set has drained or is idle.

Port 0 of the map RAM serves AXI reads and writes, port 1 serves the mapper.
A port-0 write to the word that port 1 reads in the same cycle is held for
one cycle, so the read returns the old entry.

4.1 Port clocks
---------------

Each macro port is clocked through a ``dfts_clock_gate`` in the RAM wrapper,
so a port that is not selected draws no clock power. The gate passes a rising
edge of ``clk`` when, in the cycle before that edge, one of the conditions
below holds. The gate latches its enable while ``clk`` is low.

==================  ==========================================================
Condition           Edge that it passes
==================  ==========================================================
Select asserted     the edge at which the macro registers the access
Select asserted     the trailing edge, at which the macro registers the
one cycle earlier   deselect
Reset asserted      every edge of the reset
==================  ==========================================================

The selects are ``wr_en`` and ``rd_en`` of the bank wrapper and ``rw_en`` and
``rd_en`` of the map wrapper, each the complement of the macro's ``csb``.
The reset is ``core_rst`` for both bank ports and for map port 1, and
``axi_rst`` for map port 0, whose logic the AXI reset clears. Each gate opens
on the reset of its own port only. A one-cycle trail flop per port, without
reset, holds the select of the previous cycle, so that an access which a
reset cuts still gets its trailing edge. The test enable of every gate is
``scan_en``, so every macro clock runs in shift. With ``test_mode`` high and
``scan_en`` low (capture), the gates follow their enables.

The trailing edge is required by the macro. It registers chip select at the
rising edge and drives the word line, and on port 0 the write enable, from
the low phase of its clock AND the registered chip select. A clock that stops
low after an access would keep the accessed row open until the next edge, and
a read port could then hold a row open while port 0 writes the same word,
which the collision rule of section 5.6 forbids. The trailing edge registers
the deselect, so the clock stops low with the word line off. The macro's
Verilog model and its Liberty view do not show this behaviour.

A read registered at edge t drives ``dout`` after the falling edge that
follows, and the capture flop, behind the bank port's capture gate (section
9.1), takes it at edge t+1, the trailing edge. The output is valid only from that falling edge to
shortly after the next rising edge that the gate passes. Nothing reads
``dout`` later, so the stopped clock has no effect on read data. The hold of
the capture at edge t+1 rests on the macro's output delay after that edge,
which its timing view does not give.

The selects of the bank ports are flops of the ``clk`` domain (``ram_wr_en``
and ``ram_rd_en`` of ``dfts_bank_port``). The mapper's ``m_rd_en`` is a flop
on the mapper's gated clock, whose gate stays open while ``m_rd_en`` is set.
The select of map port 0 is the map port's ``pending`` flop through the
same-word hold of section 4. Each enable therefore has a full cycle to reach
its gate's latch, less the insertion delay from the gate to the macro pin.
Placement puts each gate beside its macro pin, and the clock tree is built to
the macro clock pins through the gates. The balance of those pins against
the flops that drive the macro inputs and capture its read data is given in
section 10.

A reset opens the gates of the ports that it clears. The first edge of a
reset can still register an access that was in flight, and the edges after
it register deselects, so no row is left open once both resets have run
after power-up. Scan shift and capture leave the memories and the macros'
registered selects undefined, and the memories must be written again after
test, with both resets run first.

5. DFT Engine
=============

5.1 Sizes and pass plans
------------------------

The allowed sizes are M = 12 x N_RB for the 34 values of N_RB = 2^a 3^b 5^c
up to 100: 1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24, 25, 27, 30,
32, 36, 40, 45, 48, 50, 54, 60, 64, 72, 75, 80, 81, 90, 96 and 100.

Write M = 2^A 3^B 5^C (A is at least 2, B at least 1). The pass plan is
the list of radices r_1 ... r_P in this order: floor(A/2) passes of radix
4, one pass of radix 2 if A is odd, B passes of radix 3, C passes of
radix 5. The first pass is always radix 4. For example, 1,200 points give
(4, 4, 3, 5, 5) and 1,152 points give (4, 4, 4, 2, 3, 3).

5.2 Digits and addresses
------------------------

A sample index n (0 to M-1) has the mixed-radix digits d_1 ... d_P with
n = d_1 L_1 + ... + d_P L_P, where L_P = 1 and L_p = r_(p+1) L_(p+1), so
d_1 is the most significant digit and has radix 4.

The bank map and word address of index n are:

* bank(n) = (d_1 + d_2 + ... + d_P) mod 4
* word(n) = n mod L_1 = n mod (M/4)

For fixed d_2 ... d_P the four values of d_1 fall in four different banks,
so every bank holds exactly M/4 samples and (bank, word) is unique. Words
above M/4 - 1 are not used.

5.3 Transform
-------------

The engine computes X[k] = sum over n of x[n] exp(-2 pi i n k / M) by
decimation in frequency, in place, one pass per radix. In pass p, with span
S_p = r_p L_p and R_p = r_1 ... r_(p-1) (R_1 = 1), each butterfly reads the
r_p samples whose indices differ only in digit d_p, computes a radix-r_p DFT
and writes output k (k = 0 ... r_p-1) to the index with d_p = k, multiplied
by the twiddle exp(-2 pi i j k R_p / M), where j = d_(p+1) L_(p+1) + ... +
d_P L_P is the butterfly's position in its block.

After the last pass, bin X[f] is at the index whose digits are the digits of
f read in reverse radix order: f = e_1 + e_2 r_1 + e_3 r_1 r_2 + ... and
index n has d_p = e_p. Four consecutive bins 4m ... 4m+3 differ only in e_1
= d_1, so they lie in four different banks at one word.

5.4 Read order
--------------

A pass issues M/4 read cycles, each reading four samples in four different
banks. Digits that a pass does not hold fixed within a cycle or group are
counted in order, with the lowest pass index slowest (d_1 before d_2 and so
on).

* Radix-4 pass p: each cycle reads one butterfly. Lane l reads the sample
  with d_p = l. The cycles count the other digits.
* Radix-2, 3 and 5 pass p: each group of r_p cycles reads four butterflies.
  The lane digit is d_Q, where Q is the index of the last radix-4 pass. In
  cycle c of a group (c = 0 ... r_p-1) lane l reads the sample with
  d_Q = l and d_p = c. The groups count the digits other than d_p and d_Q.

In both cases the four samples of a cycle lie in four different banks. In a
radix-2, 3 or 5 pass the lane digit has a lower index than p, so j, and with
it the twiddle, is the same in all four lanes of a cycle.

Every output is written to the address that it was read from, exactly D_r
cycles after that read, where D_r is the pass depth of section 5.5. Writes
therefore follow the read order and also fall in four different banks in
every cycle.

5.5 Pass pipeline
-----------------

Cycle numbers count rising edges of ``clk``. A read or a write takes place at
the edge at which the macro registers its address. The stages of a radix-4
pass, for a read at edge t, are listed below.

======  ===========================================================
Edge    Stage
======  ===========================================================
t-2     lane address registered at the address generator
t-1     bank address registered in ``dfts_bank_port``, at the macro
t       read registered by the macro
t+1     read data captured in ``dfts_bank_port``
t+2     read crossbar output registered in the lane
t+3     butterfly stage 1
t+4     butterfly stage 2 (scaled outputs u)
t+5     twiddle product stage 1
t+6     twiddle product stage 2 (rounding, saturation)
t+7     write crossbar output registered in ``dfts_bank_port``
t+8     write registered by the macro
======  ===========================================================

In a radix-2, 3 or 5 pass the samples of a group gather in their lanes until
the last one (cycle r-1) has arrived at edge g+r+1, where g is the group's
first read. Butterfly stages 1 and 2 follow at g+r+2 and g+r+3. The output
for cycle c of the group enters twiddle stage 1 at g+r+4+c, so the write of
cycle c is at g+r+7+c, r+7 edges after its read. The pass depths are:

=======  ================
Radix    D_r (edges)
=======  ================
4        8
2        9
3        10
5        12
=======  ================

5.6 Pass schedule
-----------------

The first read of pass 1 is at edge T_1, the edge after the set swap. Pass p
reads at edges T_p to T_p + M/4 - 1. The next pass starts at:

* T_(p+1) = T_p + M/4, when p is at least 2 and M is at least 96 (overlap);
* T_(p+1) = T_p + M/4 + D_(r_p) otherwise (the pass's last write at
  T_p + M/4 - 1 + D_(r_p) is waited out).

The first mapper read of the set is at T_P + M/4 + D_(r_P). The
pass plan of section 5.1 makes D nondecreasing from pass 2 on, so the writes
of two passes never fall in one cycle. The reference model checks for every
size that every read of an address comes after the last write of that
address, that no address is read and written at one edge, and that no bank
takes two writes at one edge. Overlap is unsafe for M = 24, 36, 60 and 72,
where the second pass's last groups feed the third pass's first groups, so
the threshold is 96.

5.7 Arithmetic
--------------

Samples are complex with 16-bit two's complement components. A butterfly
computes its outputs exactly at a scale of 2^14 and rounds once. With
x_0 ... x_(r-1) the inputs and Y_k the exact outputs at scale 2^14 (integers):

* radix 2: Y_0 = 2^14 (x_0 + x_1), Y_1 = 2^14 (x_0 - x_1)
* radix 4: Y_0 = 2^14 (x_0 + x_1 + x_2 + x_3),
  Y_1 = 2^14 (x_0 - i x_1 - x_2 + i x_3),
  Y_2 = 2^14 (x_0 - x_1 + x_2 - x_3),
  Y_3 = 2^14 (x_0 + i x_1 - x_2 - i x_3)
* radix 3: with A = x_1 + x_2, B = x_1 - x_2 and K3 = 14189,
  Y_0 = 2^14 (x_0 + A),
  Y_1 = 2^14 x_0 - 2^13 A - i K3 B,
  Y_2 = 2^14 x_0 - 2^13 A + i K3 B
* radix 5: with A1 = x_1 + x_4, B1 = x_1 - x_4, A2 = x_2 + x_3,
  B2 = x_2 - x_3, C1 = 5063, C2 = -13255, S1 = 15582 and S2 = 9630,
  Y_0 = 2^14 (x_0 + A1 + A2),
  Y_1 = 2^14 x_0 + C1 A1 + C2 A2 - i (S1 B1 + S2 B2),
  Y_4 = 2^14 x_0 + C1 A1 + C2 A2 + i (S1 B1 + S2 B2),
  Y_2 = 2^14 x_0 + C2 A1 + C1 A2 - i (S2 B1 - S1 B2),
  Y_3 = 2^14 x_0 + C2 A1 + C1 A2 + i (S2 B1 - S1 B2)

The constants are round(2^14 sqrt(3)/2), round(2^14 cos(2 pi/5)),
round(2^14 cos(4 pi/5)), round(2^14 sin(2 pi/5)) and
round(2^14 sin(4 pi/5)). Multiplying by i maps (re, im) to (-im, re).

The shift of a pass is s = 1, 2, 2 and 3 for radix 2, 4, 3 and 5. Each
component of u_k is sat16(floor((Y_k + 2^(13+s)) / 2^(14+s))). The value
before sat16 leaves -32768 ... 32767 only in radix 2 and 4, and only as
+32768, when inputs of -32768 meet rounding (for example x_0 = 32767,
x_1 = 32767i, x_2 = -32768 and x_3 = -32768i give 32768 in u_1).

The twiddle of an output is W = C - iS, with C and S from the phase
phi = j k R_p / M of a full turn, as computed in section 5.8. The product
of u and W is

* P = u_re C + u_im S and Q = u_im C - u_re S
* out_re = sat16(floor((P + 1024) / 2048)), out_im = sat16(floor((Q + 1024) / 2048))

where sat16 clips to -32768 ... 32767. When the 16-bit phase (section 5.8)
is 0 the product is skipped and out = u. Apart from the butterfly case
above, saturation occurs only here, when a rotation raises a component of u
whose magnitude exceeds 32767 (a full-scale radix-4 output rotated by 45
degrees reaches about 46,340).

5.8 Twiddles
------------

The phase is formed in 32-bit fixed point without a division:

* INV_M = round(2^32 / M), one constant for each of the 34 sizes
* phase32 = (j k R_p INV_M) mod 2^32
* phi16 = floor((phase32 + 2^15) / 2^16) mod 2^16

The engine accumulates j R_p INV_M as j counts, so no multiplier by INV_M is
needed. cos and sin of phi16 (a full turn is 65,536) come from a table over
one octant with a first-order correction:

* TC[i] = round(32768 cos(pi i / 256)), TS[i] = round(32768 sin(pi i / 256)),
  KC[i] = round(256 pi cos(pi i / 256)), KS[i] = round(256 pi sin(pi i / 256)),
  for i = 0 ... 64
* o = phi16 div 8192 (octant), f = phi16 mod 8192
* g = f when o is even, g = 8192 - f when o is odd
* i = g div 128, e = g mod 128
* c15 = TC[i] - floor((KS[i] e + 128) / 256),
  s15 = TS[i] + floor((KC[i] e + 128) / 256)
* c11 = min(floor((c15 + 8) / 16), 2047), s11 = min(floor((s15 + 8) / 16), 2047)
* (cb, sb) = (c11, s11) when o is even, (s11, c11) when o is odd
* with q = o div 2: (C, S) = (cb, sb), (-sb, cb), (-cb, -sb) or (sb, -cb)
  for q = 0, 1, 2 and 3

C and S are 12-bit two's complement values with 2048 standing for 1.0. A
radix-4 cycle needs the twiddles of k = 1, 2 and 3 (k = 0 has phase 0). A
radix-2, 3 or 5 cycle needs the one twiddle of its output index c.

5.9 Scaling
-----------

The passes of a size shift its result right by the sum of their shifts: 12
bits for 1,200 points (2+2+2+3+3). The 1/sqrt(M) normalization is left to the
cluster gains. For 1,200 points a unitary transform needs a factor of
4096 / sqrt(1200), about 118, which is a gain register value of about 30,270
(section 6.3).

6. Mapper and Output
====================

6.1 Map entries
---------------

The map RAM holds two pages of 128 words. Word 128 P + b is the entry of
resource block b (0 ... 99) in page P. Words 100 to 127 of each page are
stored but not used. An entry has these fields.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
0        ALLOC       the resource block carries DFT bins
1        CLUSTER     the cluster (0 or 1), which selects the gain
2        FIRST       the block is the lowest block of its cluster
3        LAST        the block is the highest block of its cluster
31:4     --          stored, not used
=======  ==========  ==========================================================

The mapper reads each entry from the RAM shortly before the block's first
beat. A map write to a page that a symbol in flight uses can therefore be
seen by that symbol or not (the order is free). The contents of the map RAM
are undefined after power-up and are kept by both resets.

6.2 Band
--------

The mapper walks the band in subcarrier order, three beats per resource
block, 300 beats in all. A block with ALLOC clear gives zeros. The allocated
blocks take consecutive bins in natural order: the a-th allocated block
(from 0) takes bins 12a ... 12a+11. A bin index of M or more gives zeros, and
bins that no block takes are not sent. A symbol with an error (section 3.4)
is sent as zeros without reading its set.

6.3 Gain and taper
------------------

Each page has two gains G_0 and G_1, unsigned 16-bit with 256 standing for
1.0. The taper table has twelve unsigned 16-bit weights T[0] ... T[11], with
32768 standing for 1.0. For subcarrier i (0 ... 11) of an allocated block of
cluster c, the weight is

* w = floor((T[i] T[11-i] + 16384) / 32768) when FIRST and LAST are both set
* w = T[i] when only FIRST is set
* w = T[11-i] when only LAST is set
* w = 32768 otherwise

and the factor is f = floor((G_c w + 16384) / 32768). Taper weights can be
set up to 65535, so w has up to 17 bits and f up to 18 bits. Each component of the
output is sat16(floor((x f + 128) / 256)), where x is the bin's component.

On revisions A1 and B1 (section 14), a block with FIRST and LAST both set
gets w = 32768 while ``CTRL.FLAT_SINGLE`` is set, so that a one-block
cluster is sent untapered. The factor and every other block are unchanged.
The mapper samples the bit once per block, in the cycle in which it takes
the block's map entry (its first beat), and all three beats of the block use
that value, even when an output stall holds the issue inside the block. A
symbol in flight when the bit changes may therefore see the old value at one
of its one-block clusters and the new value at another. On A0 and B0 the bit
does not exist and the first rule always applies.

6.4 Output unit
---------------

The output FIFO holds 16 beats. The mapper issues a beat only with a credit,
so a beat that it has read always finds a place. The FIFO covers the round
trip from a mapper read to the registered ``out_ready``, so the drain keeps
four subcarriers a cycle while the IFFT accepts them. ``out_valid`` comes
from a register.

7. Register File
================

The AXI4-Lite slave runs on ``axi_clk``. Its registers, the map window and
the outcome of colliding requests are given in the interface specification.
Map accesses are carried to ``clk`` as synchronous requests to
``dfts_map_port`` and the response waits for them.

8. Events and Interrupt
=======================

The core raises five events: DONE (the last beat of a symbol is transferred
at the output), LEN_ERR, SIZE_ERR, MARKER_ERR (section 3.4) and PAGE_FLIP.
A symbol is in flight from the transfer of its first pair to the transfer
of its last beat. PAGE_FLIP is raised with the transfer of the last beat of
the last symbol accepted before the latest flip, or at once if none is in
flight.

Each event crosses to the AXI domain as a held level with acknowledge. The
core sets its request flop, the AXI domain sets the status bit and its
acknowledge flop, the core clears the request when it sees the acknowledge,
and the AXI domain clears the acknowledge when the request is low. An event
that recurs during a handshake is kept pending and raises one more request
when the handshake ends, so a status bit that software cleared in between
is set again. The handshake never uses a one-cycle pulse, so an event
raised on either phase of ``clk`` is seen.

A core reset clears the core's requests. If a page flip is pending when the
core reset starts, the reset discards the old page's symbols and the
PAGE_FLIP request is raised as the reset ends, since the page pointer, the
flip state and the PAGE_FLIP request are reset with the AXI domain. An AXI
reset clears the status bits and the acknowledges, and a request still high
is reported after the reset ends.

``irq`` is the OR of the status bits whose enable is set, registered on
``axi_clk``. With the event enabled and its previous handshake complete,
``irq`` rises 4 or 5 ``clk`` cycles after the transfer that raises the event
(the last beat for DONE, the pair for LEN_ERR, SIZE_ERR and MARKER_ERR), and
5 or 6 cycles after it for PAGE_FLIP. The path holds the event flop, set at
the transfer edge, the request flop (one cycle), the status bit at the next
``axi_clk`` edge (one or two cycles, by the phase of ``axi_clk``) and the
``irq`` flop (two cycles). PAGE_FLIP spends one more cycle in the flip
counter. The events of a held pair count from the edge at which it becomes
the first pair.

9. Clock Gating, Scan and Sizing
================================

9.1 Clock gating
----------------

Clock gates (``dfts_clock_gate`` around ``sky130_fd_sc_hd__sdlclkp``, test
enable on ``scan_en``) stop the input unit, the engine datapath with the
twiddle units, the mapper and the output unit when they are idle, and each
SRAM port when it is not selected (section 4.1). Each of these unit and port
gates is open while its domain's reset is asserted.

Register groups of the crossbar, the bank ports, the map port, the
controller and the register file load only on an enable, and have a gate
each, listed in the table below. A register gate follows the load enable of
its group, and the load enable stays on the registers, except for the
crossbar's tag stages and the controller's span chain (see below). A gate
that is open in more cycles than its group loads therefore changes no
state. Register gates are not opened by a reset, except that of the
configuration registers, which take their reset values through it.
Registers with a reset and the handshake flops stay on the ungated clocks.

==============================  ===============================  ==================================
Gate                            Enable                           Registers
==============================  ===============================  ==================================
bank port, read (8)             ``rd_en``                        read address
bank port, write (8)            ``wr_en``                        write address and data
bank port, capture (8)          ``read_issued``                  read data capture
crossbar, map request           ``map_rd_en``                    mapper read bank and word
crossbar, load request          any ``in_wr_en``                 input write requests
crossbar, tag                   a read issued or a tag valid     read tag stages 1 to 3
                                in stage 1 or 2
crossbar, lane                  tag valid in stage 3             lane data, radix, cycle
crossbar, map data              ``lane_mapper``                  mapper read data
controller, descriptor          ``load_done``                    both set descriptors
controller, span                controller not idle              digit span chain
controller, pass                swap or pass advance             pass span, group, lane span, step
map port, request               ``start``                        map access registers
map port, read data             ``issued``                       map read data
register file, AW, W, AR (3)    channel taken                    captured address, data, strobes
register file, configuration    ``axi_rst`` or register write    control, page and taper registers
register file, map request      write or read start              map window request
register file, read data        read start or map done           ``s_axi_rdata``
==============================  ===============================  ==================================

The tag stages and the span chain load in every edge that their gate
passes. A tag stage is read only while its valid flag is set, and its gate
passes every edge at which a valid tag enters or moves. The span chain is
recomputed from ``run_desc`` and settles within six edges after a swap
(eight for a plan of more passes than any allowed size has). Its
gate is open while the controller is not idle, which lasts at least eleven
edges after every swap, so every pass from the second on loads settled
spans, as with an ungated chain. The spans loaded at the swap itself belong
to an earlier descriptor with or without the gate (after a core reset they
may differ between the two), and pass 1, a radix-4 pass whose lane digit is
d_1, does not use them.

The design holds 62 gates: four unit gates, two for each of the nine
macros, and 40 register gates (34 on ``clk``, 6 on ``axi_clk``).

9.2 Scan
--------

Every flop is a scan flop. Eight chains are stitched by location after the
first global placement, with lengths within 10% of each other. A chain that
passes between the two clocks does so through a lockup latch, and no chain
ends on the first stage of a synchronizer. ``scan_en`` and ``test_mode`` are
held at 1 in shift mode. The scan ports are declared in the RTL with
``scan_out`` tied low until the chains are stitched. The stitched chain ends
in an AND gate with ``test_mode``, so that ``scan_out`` stays low, never
unknown, in functional operation.

The spare flops of section 14.3 are the only flops off the chains. A flop is
exempt exactly when its name starts with ``spare_`` and its clock, data,
scan data and scan enable pins are all on the low output of a tie cell. A
spare flop that an ECO takes into use loses that exemption and must be on a
chain, with its scan enable on ``scan_en``.

9.3 Lanes
---------

``LANES`` is fixed at 4. Fewer lanes cannot meet the latency limit of
section 11, since three lanes take 2,000 issue cycles for 1,200 points
against a limit of 1,560 cycles. The cell count is reported as a result.

9.4 Planned size
----------------

The requirement estimated about 38,000 cells. The first synthesis of the full
RTL gave 70,070 cells (run r01), the netlist of release 1.0 has 70,061 and
that of release 1.1 71,634, and the routed base holds 105,272 standard cells
besides taps and fill in release 1.0 (run r14) and 109,688 in release 1.1
(run r28). The
units' trial syntheses of run r01 show where the estimate fell short, as
listed below. The butterfly computes radix 2, 3 and 5 within each lane, the
mapper needs eight 16 x 18-bit and four 16 x 17-bit products a beat for its
rounding rules, and the output FIFO holds 16 beats of 128 bits in flops. A
later revision plans from about 70,000 synthesized cells and 105,000 placed
cells at ``LANES`` = 4.

==================  ===============  ==============
Unit                Cells (r01)      First estimate
==================  ===============  ==============
dfts_butterfly      18,156           8,000
dfts_mapper         12,527           5,000
dfts_twiddle_mult   8,356            8,000
dfts_output         5,355            2,600
dfts_twiddle        4,582            5,000
dfts_input          2,187            1,000
dfts_regs           1,319            2,500
==================  ===============  ==============

10. Floorplan
=============

The block is a 3.5:1 strip between the downlink receive block (north) and
the HARQ buffer (south), sized from the measured area at 45% utilization
(standard cells, taps and macros over the core). Data flows west to east:
the input unit next to the west pins, the bank field with set A along the
north edge (read ports facing south) and set B along the south edge (read
ports facing north), the engine and crossbars in the channel between them,
and the map RAM, mapper, register file and output unit in the east zone.
Pins are on the west (modulation mapper), east (IFFT) and south (AXI4-Lite,
interrupt, clocks, resets, scan) edges, none on the north edge. Signals use
met1 to met4. Met5 holds the supply stripes that join the SRAM rings and
carry the supply pins. Sizes, positions and the grid are given in the
floorplan document (Lectoure-DFTS floorplan, all sections).

The RTL was frozen at commit 2d53cef, and the outline was fixed from the
areas measured on its routed layout (run r09). Later RTL changes need a reason from
a report, a review or a failing test.

======================================  ====================================
Item                                    Value
======================================  ====================================
Die                                     5,378.78 x 1,536.80 um, 8,266,109 um2
Core                                    5,358.54 x 1,455.20 um, 7,797,747 um2
Standard cells (no taps or fill)        950,691 um2, 104,914 placed cells
Macros                                  2,467,020 um2
Utilization (cells, taps, macros)       44.94%
======================================  ====================================

11. Latency and Throughput
==========================

The latency of a 1,200-point symbol, from the transfer of its last input
pair to the transfer of its first output beat, must not exceed
6,000/4 + 60 = 1,560 cycles. It applies when the compute set is free when the
last pair arrives, which holds when symbols come at the symbol period and the
IFFT is ready. The budget is given below.

==========================================================  ========
Step                                                        Cycles
==========================================================  ========
Last pair transferred, registered, written into its bank    3
Set swap, first read of pass 1                              2
Five passes, 300 read cycles each                           1,500
Depth after pass 1 (radix 4) and after pass 5 (radix 5)     20
Mapper read, capture, crossbar, transport, scaling (2),     7
output register
Total                                                       1,532
==========================================================  ========

Without overlap the depths 8, 8, 10, 12 and 12 are all waited out and the
total is 1,562 cycles, above the limit, so the overlap of section 5.6 is
needed. In sustained operation a 1,200-point symbol holds a set for about
1,830 cycles (compute and drain), against a symbol period of about 5,714
cycles at 80 MHz.

The testbench's workload run paces 1,200-point symbols at 5,714 cycles with
the sink always ready and prints ``FIGURE latency_cycles N``, the largest
latency over its symbols. Its saturation run keeps the source never idle and
prints ``FIGURE symbol_cycles N``, the mean interval between the first
output beats of consecutive symbols in steady state. The bench fails above
1,560 and 5,700.

12. Stepping B
==============

Stepping B runs ``clk`` at 12.0 ns and ``axi_clk`` at 24.0 ns. It is made by
timing ECO rounds on the routed database of the base revision (12.5 ns), and
the last round's layout is the stepping B layout. A round may resize cells,
clock tree cells included, add buffers and move a few registers. The logic,
outline, pins, macros and power grid are kept, and the clock tree is not
rebuilt. Every round is proved equivalent to the base's final netlist and
signed off in both modes.

12.1 Fixed items
----------------

``make check-eco`` compares the last round's final DEF with the base's final
DEF and holds the items below unchanged. The logic, ports, pins, pin order and
outline are held by the sign-off configuration of stepping B.

==========  ==================================================================
Item        Held unchanged
==========  ==================================================================
Macros      Every block instance with its master, location and orientation.
            No block is added or removed.
Power grid  Every wire of VDD and VSS (status, layer, width, shape type and
            points), the nets' connections and the generated vias that the
            wires use
Clock tree  The buffers, inverters and clock gates reached from ``clk`` and
            ``axi_clk``, their input and output nets, and every pin on these
            nets. A tree cell may change its drive strength within its cell
            family (``clkbuf_4`` to ``clkbuf_8``), never its family
            (``clkinv`` to ``inv``).
==========  ==================================================================

12.2 Disturbed instances
------------------------

At most 4.0% of the standard-cell instances may be disturbed over all rounds.
An instance is disturbed when its master has changed (resized), its location
or orientation has changed (moved), or it has been added or removed. It is
counted once however many of these apply. The last round is compared with the
base directly, so the count is cumulative.

The denominator is the base's standard-cell instances without fill, decap and
tap cells. Fill and decap cells carry no logic and are removed and placed
again around every changed cell, so they are left out of both figures. Tap
cells are fixed by the floorplan. Counting them would raise the denominator by
two thirds, and 4% of that total would let 6.6% of the cells that carry the
function change, so a figure with taps is printed for reference only. Antenna
diodes, tie cells and clock tree cells are counted.

The figures of the base's final layout in each release are given below.

=============================================  ===========  ===========  ===========
Item                                           Release 1.0  Release 1.1  Release 1.2
=============================================  ===========  ===========  ===========
Standard cells (denominator)                   105,272      109,133      108,449
Spare cells (not counted)                      --           --           2,848
Tap cells (not counted)                        69,213       69,213       69,213
Fill cells (not counted)                       565,093      567,702      565,680
Largest disturbed count within 4.0%            4,210        4,365        4,337
=============================================  ===========  ===========  ===========

13. Power
=========

Power is the workload power at the typical corner (tt, 1.80 V, 25 C) from
the sign-off command's power check, with each SRAM's stated power (7 mW for
a 512x32 macro, 5 mW for the 256x32) added whatever its activity. The limit
is 115 mW at both levels. The SRAM figures rest on the macros' typical
views, which charge one energy for every clock edge whether the port is
selected or not, so every figure is an estimate. The groups below come from
``flow/power_groups.py`` on the sign-off power output of each release
(run r22 for release 1.0, r28 for release 1.1). The columns 5bcfe0e give the
first build of release 1.1, with the SRAM port gates alone (r24).

==========================================  ======  ======  =======  =======  ======  ======
Group (mW)                                  1.0     1.0 B   5bcfe0e  5bcfe0e  1.1     1.1 B
                                                            base     B
==========================================  ======  ======  =======  =======  ======  ======
SRAM stated power                           61.00   61.00   61.00    61.00    61.00   61.00
SRAM clock pins                             38.42   40.02   6.65     6.92     6.65    6.92
SRAM, rest of own power                     0.19    0.20    0.20     0.20     0.20    0.20
Clock tree cells and clock gates            10.82   11.23   10.82    11.28    6.67    6.95
Flops and lockup latches                    12.16   12.67   12.27    12.78    6.41    6.68
Data buffers, inverters and delay cells     12.94   13.50   12.21    12.73    12.28   12.82
Other logic                                 5.34    5.58    5.66     5.90     5.68    5.93
Total                                       140.88  144.19  108.81   110.81   98.89   100.51
==========================================  ======  ======  =======  =======  ======  ======

The port clock gates of section 4.1 account for the change of the SRAM clock
pins. In the workload each bank port is selected in 17.1% of the cycles and
the map RAM's ports in 0.5% and 1.9%. The register gates of section 9.1
leave 148 flops on ungated clocks (0.44 mW in the base, against 2,397 flops
and 7.26 mW before) and take 4.15 mW off the clock tree, whose shared part
falls from 5.27 to 3.15 mW. The largest logic item left is the buffers of
the placement's timing repair (9.53 mW in the base, run r23).

14. Revisions A1 and B1
=======================

14.1 Revisions
--------------

Release 1.2 has four revisions. A0 and B0 are the base and stepping B of
the earlier releases, built by the same flow with spare cells added to the
base. A1 and B1 add the ``CTRL.FLAT_SINGLE`` function to A0 and B0 by a
change of the metal and via layers alone, so that a chip whose base layers
are committed can take it.

========  ============================  ===================================  ==========
Revision  Sign-off level                Made from                            ``clk``
========  ============================  ===================================  ==========
A0        ``lectoure_dfts``             the RTL and the flow, with spares    12.5 ns
B0        ``lectoure_dfts_b``           A0's routed database, timing ECO     12.0 ns
A1        ``lectoure_dfts_a1``          A0's routed database, metal-only     12.5 ns
B1        ``lectoure_dfts_b1``          B0's routed database, metal-only     12.0 ns
========  ============================  ===================================  ==========

The RTL, testbench and scripts of A0 and B0 stay in the tree unchanged. The
change is kept as patches of the RTL and testbench that the build applies to
copies (``eco/flat_single``), and as one script that makes it on a routed
database. Software tells the revisions apart by writing ``CTRL.FLAT_SINGLE``
and reading it back: it reads 1 on A1 and B1 and 0 on A0 and B0.

14.2 FLAT_SINGLE
----------------

``CTRL`` bit 1 is read-write, reset to 0 by ``axi_rst_n`` and written under
byte strobe 0, like ``ENABLE``. While it is clear the function is that of A0
and B0. Its effect on the weights is given in section 6.3. The bit does not
take part in a symbol's descriptor, and its timing against a symbol in
flight is given in the interface specification (section 4).

In the RTL the bit is a register of the configuration group in
``dfts_regs``, on the configuration clock gate, and reaches ``dfts_mapper``
directly, since ``axi_clk`` is synchronous to ``clk``. The mapper clears
FIRST and LAST of an entry that has both set while the bit is set, as the
entry is taken, so the block is issued and weighted as a middle block.

14.3 Spare cells
----------------

The base holds clusters of unused cells named ``spare_*``, placed after
global placement, from which a later change of the metal layers builds new
logic. The floorplan document (Lectoure-DFTS floorplan, section 9) gives
their mix, count, area and placement, and the distance from any logic cell
to its nearest cluster. Every input of an unused spare, the clock, data,
scan data and scan enable of a spare flop included, is on the low output of
the cluster's tie cell, and no spare output has a load. Spares carry no
function, so they are left out of the cell count that the disturbed limit of
section 12.2 is taken from, and they are counted apart in the utilization,
cell and power figures.

The timing ECO rounds of B0 keep every spare in its master, place and
orientation, so that B0 has the same spares as A0 for B1.

14.4 Metal-only change
----------------------

The change is made on the final database of A0 (for A1) and of B0 (for B1)
by one script. It finds the registers of the change by name, since the
register names are kept by synthesis and by every ECO round, while net and
gate names are not. It builds the new logic from the nearest free spare of
each function, joins the spare flop to a configuration clock net of
``axi_clk`` and to a scan chain, reroutes only the nets that it touched, and
repairs antenna faults with spare diodes. No cell is added, removed, moved
or resized, fill cells included, so only wires and vias on met1 to met4
change. The floorplan document (section 10) gives the method, and sign-off
of A1 and B1 holds the base layers, ports, pins, pin order and outline to
their start and proves the result equal to the patched RTL.
