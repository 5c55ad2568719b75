.. ============================================================================
.. interface.rst  Ports, registers and request ordering
.. ============================================================================

=============================
Lectoure-DFTS interface
=============================

1. Ports
========

The top module is ``lectoure_dfts``. The ports of each interface are listed
below. Port budgets are fractions of the period of the clock named in the
last column.

==================  =====  ======  =========  ================================================
Port                Dir    Width   Clock      Function
==================  =====  ======  =========  ================================================
``clk``             in     1       --         core clock
``axi_clk``         in     1       --         AXI4-Lite clock, ``clk`` divided by two
``rst_n``           in     1       --         core reset, active low
``axi_rst_n``       in     1       --         AXI reset, active low
``in_valid``        in     1       clk        a pair is offered
``in_ready``        out    1       clk        a pair can be taken
``in_data``         in     64      clk        two samples, the earlier in 31:0
``in_sos``          in     1       clk        first pair of a symbol
``in_eos``          in     1       clk        last pair of a symbol
``in_sof``          in     1       clk        first symbol of a subframe, with ``in_sos``
``out_valid``       out    1       clk        a beat is offered
``out_ready``       in     1       clk        the IFFT takes the beat
``out_data``        out    128     clk        four subcarriers, the lowest in 31:0
``out_sos``         out    1       clk        first beat of a symbol
``out_eos``         out    1       clk        last beat of a symbol
``s_axi_awvalid``   in     1       axi_clk    write address valid
``s_axi_awready``   out    1       axi_clk    write address ready
``s_axi_awaddr``    in     12      axi_clk    write byte address
``s_axi_wvalid``    in     1       axi_clk    write data valid
``s_axi_wready``    out    1       axi_clk    write data ready
``s_axi_wdata``     in     32      axi_clk    write data
``s_axi_wstrb``     in     4       axi_clk    write byte strobes
``s_axi_bvalid``    out    1       axi_clk    write response valid
``s_axi_bready``    in     1       axi_clk    write response ready
``s_axi_bresp``     out    2       axi_clk    OKAY (0) or SLVERR (2)
``s_axi_arvalid``   in     1       axi_clk    read address valid
``s_axi_arready``   out    1       axi_clk    read address ready
``s_axi_araddr``    in     12      axi_clk    read byte address
``s_axi_rvalid``    out    1       axi_clk    read data valid
``s_axi_rready``    in     1       axi_clk    read data ready
``s_axi_rdata``     out    32      axi_clk    read data
``s_axi_rresp``     out    2       axi_clk    OKAY (0) or SLVERR (2)
``irq``             out    1       axi_clk    interrupt, active high level
``scan_en``         in     1       --         scan shift enable
``test_mode``       in     1       --         test mode, bypasses the reset synchronizers
``scan_in``         in     8       --         scan chain inputs
``scan_out``        out    8       --         scan chain outputs
==================  =====  ======  =========  ================================================

The sample format, the markers and the handshake rules of the two streams
are given in the specification (Lectoure-DFTS DFT-spread precoder, section
3). ``scan_en`` and ``test_mode`` are low in functional operation. Each
``scan_out`` bit is the last flop of its chain gated with ``test_mode``, so it
is low whenever ``test_mode`` is low.

2. AXI4-Lite Slave
==================

The slave handles one transaction at a time. A write takes its address and
data on ``AW`` and ``W`` in either order or together, and then answers on
``B``. A read takes its address on ``AR`` and answers on ``R``. Ready
signals are low while the previous transaction is open and during the AXI
reset. Byte strobes apply to every register and to map words (the map RAM
writes bytes). Bits marked reserved read as 0 and ignore writes. An access
to an address not listed below completes with SLVERR, has no effect and
reads as 0. Addresses are word aligned and the two low address bits are
ignored. A write to STATUS completes with OKAY and has no effect. A map
write with all strobes low completes with OKAY and changes no byte. The
ready signals rise one cycle after the internal AXI reset ends, so an
access offered in the first cycle after the reset is taken in the second.

3. Registers
============

The register map is given below. All registers are reset by ``axi_rst_n``
alone, except the fields marked core, which follow the core state.

=========  ==============  ======  ============  ===============================================
Offset     Name            Access  Reset         Fields
=========  ==============  ======  ============  ===============================================
0x000      CTRL            RW      0x0000_0000   0 ENABLE: accept new symbols;
                                                 1 FLAT_SINGLE (A1, B1 only):
                                                 one-block clusters untapered
0x004      STATUS          RO      0x0000_0000   0 PAGE: current map page;
                                                 1 FLIP_PENDING: set from a page flip until
                                                 its PAGE_FLIP is raised;
                                                 2 BUSY (core): set from the transfer of a
                                                 symbol's first pair (a held pair included)
                                                 to the transfer of its last beat. A held
                                                 pair keeps BUSY set until ENABLE is set
                                                 again;
                                                 3 CORE_RESET (core): the core is in reset
0x008      IRQ_STATUS      W1C     0x0000_0000   0 DONE, 1 LEN_ERR, 2 SIZE_ERR, 3 MARKER_ERR,
                                                 4 PAGE_FLIP
0x00C      IRQ_ENABLE      RW      0x0000_0000   4:0 one enable for each IRQ_STATUS bit
0x010      PAGE0_SIZE      RW      0x0000_0064   6:0 N_RB of page 0
0x014      PAGE0_GAIN      RW      0x0100_0100   15:0 G_0, 31:16 G_1 of page 0
0x018      PAGE1_SIZE      RW      0x0000_0064   6:0 N_RB of page 1
0x01C      PAGE1_GAIN      RW      0x0100_0100   15:0 G_0, 31:16 G_1 of page 1
0x040      TAPER0          RW      0x0000_8000   15:0 T[0]
...        ...             ...     ...           ...
0x06C      TAPER11         RW      0x0000_8000   15:0 T[11], at 0x040 + 4 i for T[i]
0x400      MAP             RW      undefined     256 words, word 128 P + b at 0x400 + 4 (128 P + b)
to 0x7FC
=========  ==============  ======  ============  ===============================================

PAGE and FLIP_PENDING change one ``clk`` cycle after the transfer that flips
the page, and BUSY one cycle after each transfer that sets or clears it.

``CTRL.FLAT_SINGLE`` exists on revisions A1 and B1 alone (specification,
sections 6.3 and 14). On A0 and B0 bit 1 of CTRL is reserved, so software
tells the revisions apart by writing the bit as 1 and reading it back.

The page toggles on a transfer with ``in_sos`` and ``in_sof``. After an AXI
reset the page is 0, so software prepares page 1 for the first subframe
that is marked with ``in_sof``. Symbols sent before any ``in_sof`` use page
0. Symbols accepted before the reset keep their page, so software waits for
STATUS.BUSY to clear before it writes the map.

4. Ordering of Colliding Requests
=================================

The outcome of each pair of requests that can meet on one address or
resource is given below.

==========================================  =====================================================
Requests                                    Outcome
==========================================  =====================================================
AW and AR in the same cycle, or both        Both are taken. The write is done first and the
pending                                     read starts after the B handshake, so the read
                                            returns the written value.
A read and a write whose channels are       The slave takes no AR while AW or W is held, and
taken in different cycles (W before AW      neither AW nor W while only a read is held, so the
with an AR between them, or an AR before    transaction whose first channel is taken first goes
AW and W)                                   first. An AR taken in the same cycle as AW or W
                                            waits for that write.
Write and read of one register in one       Cannot occur, since one transaction is open at a
cycle                                       time.
An event sets an IRQ_STATUS bit while a     The bit stays set (set wins).
write of 1 clears it
A map write (port 0) and a mapper read      The write is held one cycle and the mapper reads the
(port 1) of one word in one cycle           old entry.
A map write to a page in use by a symbol    The symbol sees the old or the new entry. The order
in flight                                   is free.
A page flip while symbols of the old page   They keep their descriptors and the old page.
are queued or in the engine                 PAGE_FLIP is raised with the transfer of the last
                                            beat of the last of them.
A second flip before PAGE_FLIP is raised    PAGE_FLIP is raised once, with the transfer of the
                                            last beat of the last symbol accepted before the
                                            second flip.
CTRL.ENABLE cleared while a symbol loads    The symbol completes. The next symbol waits until
                                            ENABLE is set again.
CTRL.ENABLE cleared in the cycle before a   The pair starts its symbol, which loads and is
first pair is transferred, with the input   sent. While the unit is idle, ``in_ready`` follows
unit idle (specification, section 3.1)      ENABLE one ``clk`` cycle later.
CTRL.ENABLE set and a first pair offered    The pair is taken once a load set is free. The
                                            enable is sampled only at a symbol's first pair.
A register write after a symbol's first     The symbol keeps the page, size, gains and taper
pair                                        captured at its first pair.
A write of ``CTRL.FLAT_SINGLE`` while a     Each one-block cluster of the symbol is sent with
symbol is in flight (A1, B1)                the old or the new value, whole. The order is free.
                                            The mapper samples the bit at each block's first
                                            beat, so no block mixes the two.
A core reset during a map access            The access completes normally.
An AXI reset during a map access            The access is done whole or not at all, and no
                                            response is given.
==========================================  =====================================================
