=====================================
nepheline-qrd Clock and Reset Plan
=====================================

1. Design
=========

Two PLLs and the forwarded sample clock supply every clock of the prototype.
The main PLL is the upper right GPLL0, fed by the 25 MHz board oscillator on
its dedicated reference pin. It gives the core clock, the transmit edge clock
and the HyperRAM clocks, and it is the only PLL whose outputs reach the edge
clocks of banks 2 and 3. The USB PLL is the upper left PLL, fed by the 100 MHz
clock of the USB FIFO chip on its dedicated reference pin, and it puts the
bridge clock in phase with that pin. The sample link clock reaches the left
edge clocks directly, with no PLL, so that a returning link clock can be used
at once.

2. Clocks
=========

The clocks are listed below. Net names are those of the flattened netlist and
of the FREQUENCY lines of ``constraints/qrd_top.lpf``.

.. table:: Clocks

   =========================  =========  ==============================  =====================================
   Net                        Frequency  Source                          Loads
   =========================  =========  ==============================  =====================================
   osc_clock                  25 MHz     board oscillator, pin C18       main PLL reference
   core_clock                 50 MHz     main PLL CLKOS2                 subsystem, bridge read sides, register
                                                                         bus, supervisor, USB bus master
   tx_pll_clock               250 MHz    main PLL CLKOP                  transmit ECLKSYNCB
   transmitter.io.edge_clock  250 MHz    ECLKSYNCB, bank 2 ECLK0         transmit ODDRX2F
   transmitter.tx_clock       125 MHz    CLKDIVF of the right side       transmit encoder, weight FIFO read
   clocks.hram_pll_clock      100 MHz    main PLL CLKOS                  HyperRAM ECLKSYNCB
   hram_eclk                  100 MHz    ECLKSYNCB, bank 3 ECLK0         DQS group cells, DDRDLLA
   hram_clock                 50 MHz     main PLL CLKOS3                 HyperRAM gearing and sequencer
   rx_clock                   250 MHz    forwarded clock, pin F2/E2      ECLKBRIDGECS
   receiver.io.bridged_clock  250 MHz    ECLKBRIDGECS                    ECLKSYNCB, banks 7 and 6 ECLK1
   receiver.rx_clock          125 MHz    CLKDIVF of the left side        receive decode, bridge FIFO write
   usb_clock                  100 MHz    USB chip, pin A6                USB PLL reference
   usb_core_clock             100 MHz    USB PLL CLKOP                   USB pin registers and FIFO sides
   =========================  =========  ==============================  =====================================

The PLL settings follow from the frequencies. The output frequency with CLKOP
feedback is f_in x CLKFB_DIV / CLKI_DIV, and the VCO runs at CLKOP x
CLKOP_DIV, which must lie between 400 and 800 MHz.

.. table:: PLL settings

   ========  ========  =========  ==========  ==========  ==========  ===========  =======
   PLL       CLKI_DIV  CLKFB_DIV  CLKOP_DIV   CLKOS_DIV   CLKOS2_DIV  CLKOS3_DIV   VCO
   ========  ========  =========  ==========  ==========  ==========  ===========  =======
   main      1         10         2 (250)     5 (100)     10 (50)     10 (50)      500 MHz
   USB       1         1          6 (100)     ..          ..          ..           600 MHz
   ========  ========  =========  ==========  ==========  ==========  ===========  =======

The right side has two CLKDIVF dividers, one for edge clock 0 and one for edge
clock 1 of banks 2 and 3 together. nextpnr gives each bank edge clock 0 first,
so the transmitter and the HyperRAM would both need the divider of edge clock
0, and packing fails. The transmitter keeps that divider, and the HyperRAM
gearing clock comes from CLKOS3 instead, in phase with the 100 MHz CLKOS
because both come from the same VCO with zero phase settings. The skew between
the edge clock tree and the primary clock tree at the HyperRAM cells is not
timed by nextpnr and is carried as a risk.

3. Resets
=========

Every domain has an active-low reset that is asserted asynchronously and
released on its own clock, by a three-stage synchronizer (``clocks_reset``) in
the core, usb and hram domains and by a two-stage one in the transmitter and the
receiver. The board reset pin, the lock of the PLL that makes a clock and the
host's DOMAIN_RESET register (interface datasheet, section 2.2) are the sources,
as given below.

.. table:: Domain resets

   ================  ================================================  =====================================
   Domain            Held in reset while                               Released on
   ================  ================================================  =====================================
   core              board reset, main PLL unlocked or                 core_clock
                     DOMAIN_RESET[0] pulse
   hram              board reset, main PLL unlocked or                 hram_clock
                     DOMAIN_RESET[4] pulse
   usb               board reset, USB PLL unlocked or                  usb_core_clock
                     DOMAIN_RESET[3] pulse
   tx                board reset, main PLL unlocked or                 transmitter.tx_clock (transmitter)
                     DOMAIN_RESET[2] pulse
   rx                core reset or supervisor hold (clock loss,        receiver.rx_clock (receiver)
                     link fault, LINK_CONTROL[1] or DOMAIN_RESET[1])
   ================  ================================================  =====================================

A DOMAIN_RESET write is carried out by ``domain_resets`` on the core clock. Only
the board reset and the main PLL lock reset it, so it outlives the core reset that
it drives. It asserts the chosen resets together at the 1,025th core edge after the
write, so that the status word of the write leaves the USB bridge, and holds them
for 32 core cycles (specification, section 10). Its own reset is released without a
synchronizer. This is safe because the bus master stays in reset for five more core
edges, so no request reaches it and every one of its flops keeps its reset value
across the release. When the core or usb domain is chosen it also holds
the USB bridge off the chip from the write until the pulse ends, so a request that
the host sends after the status waits in the chip and is read whole after the reset.

A domain reset clears its own domain's flops directly. Where it must also clear
flops of another domain, such as the core side of the USB bridge on a usb reset, it
reaches them through ``reset_bridge``, two flops on the other domain's clock, so it
is asserted and released there at that clock's edges (section 4).

The USB chip's RESET_N pin follows the board reset and the main PLL lock, and
never the USB PLL, because the chip itself supplies that PLL's reference. The
HyperRAM RESET# pin is low while the hram domain is in reset and while bit 1 of
HRAM_CONTROL is set.

A reset of one domain alone has the effects below. No port accepts a transfer
while the logic behind it is in reset.

* usb alone (DOMAIN_RESET[3] or a USB PLL unlock): both sides of the command and
  response FIFOs and the bus master are reset, so a packet cut by the reset is
  dropped whole and its response is never sent. Through DOMAIN_RESET no packet
  is cut, because the bridge is held off the chip. A bus access in progress is
  abandoned without a transfer. A response word already in the pin register when
  the core domain is reset is still delivered.
* hram alone (DOMAIN_RESET[4]): the controller and the hram sides of its FIFOs
  are reset, CS# rises and DQ and RWDS are released at once, and RESET# is held
  low for at least 320 ns. The core side resets its sides of the FIFOs at the
  same time, and a request in flight completes with its error flag
  (specification, section 11.7). An identification read requested during the
  reset runs once the domain leaves it and the DDRDLLA has locked again.
* core alone (DOMAIN_RESET[0]): the subsystem and the core side of every platform
  block return to their reset values, registers and counts included, while block
  RAM contents are kept. The supervisor starts in hold, so the rx domain is held
  and the link retrains. The bus master, both USB bridge FIFOs, the HyperRAM
  controller and its FIFOs are reset too, with RESET# left high, and the weight
  FIFO and framer are cleared while the weight link sends idles.
* tx alone (DOMAIN_RESET[2]): the tx logic and both sides of the weight FIFO are
  reset, the weight link's clock and lanes are held low, and the clock starts again
  with a K28.5 on every lane.
* rx alone (DOMAIN_RESET[1] or LINK_CONTROL[1]): a retrain, the supervisor's hold of
  the rx logic, the delays and both sides of the bridge FIFO, with a capture in
  progress aborted.

The specification (section 10) gives these effects in full.

4. Clock crossings
==================

The crossings of the platform top level are listed first, and those of the
receiver, supervisor and transmitter after them. ``make pnr`` reports the largest
routed delay between each pair of clocks and checks it against the period of the
faster clock of the pair, which is the skew bound of the Gray-coded pointers and
counters and covers every bound of the tables below. A path between two pins with
no clock is listed without a bound. On the image of 67d439f every crossing is
inside its bound on all four seeds, the closest being core_clock to rx_clock at
6.39 to 6.99 ns against 8.00 ns (runs/full_image/record.md, fourteenth run).

.. table:: Crossings

   ===========  ===========  ==============================  ==========================================
   From         To           Traffic                         Method
   ===========  ===========  ==============================  ==========================================
   usb          core         host command words              asynchronous FIFO, 16 x 33, Gray pointers
   core         usb          response words                  asynchronous FIFO, 16 x 32, Gray pointers
   usb          core         bus master reset (usb reset to  ``reset_bridge`` on core_clock, assert
                             the bus master, dma_cancel and  and release at core edges, path to its
                             the core sides of both bridge   first flop under 20 ns
                             FIFOs)
   core         usb          core reset to the usb sides of  ``reset_bridge`` on usb_core_clock,
                             both bridge FIFOs               sampling the core side's reset, path to
                                                             its first flop under 10 ns
   core         usb          usb reset (DOMAIN_RESET[3])     ``clocks_reset`` on usb_core_clock,
                                                             asynchronous assert of usb flops only
   core         usb          bridge read hold                two-stage synchronizer, set in a usb reset
   core         hram         HyperRAM commands               asynchronous FIFO, 16 x 32, Gray pointers
   core         hram         HyperRAM write words            asynchronous FIFO, 256 x 32, Gray pointers
   hram         core         read words, completions         asynchronous FIFO, 16 x 34, Gray pointers
   core         hram         device reset (HRAM_CONTROL[1])  two-stage synchronizer
   core         hram         hram reset (DOMAIN_RESET[4])    ``clocks_reset`` on hram_clock,
                                                             asynchronous assert of hram flops only
   hram         core         hram reset to the core sides    ``reset_bridge`` on core_clock, path to
                             of the HyperRAM FIFOs           its first flop under 20 ns
   core         hram         core reset to the hram sides    ``reset_bridge`` on hram_clock, sampling
                             of the HyperRAM FIFOs and the   the core side's reset, path to its first
                             controller                      flop under 20 ns
   hram         core         hram reset seen by the port     ``clocks_reset`` on core_clock
                             (hram_up)                       (asynchronous assert) and two more flops
                                                             (hram_alive_sync), no other load
   hram         core         CR0 written                     two-stage synchronizer
   hram         hram_eclk    DDRDLLA reset (RST)             asynchronous reset of the DLL, its lock
                                                             taken back through the two rows below
   hram_eclk    core         DDRDLLA lock (HRAM_STATUS[2])   two-stage synchronizer
   hram_eclk    hram         DDRDLLA lock to the controller  two-stage synchronizer
   pin          hram         RWDS level (hram_rwds_sense)    two-stage synchronizer, sampled 40 ns after
                                                             CS# falls (section 5)
   PLL lock     all          reset release                   ``clocks_reset`` per domain
   PLL lock     core         ``domain_resets`` reset         asynchronous assert and release (section 3)
   pin, PLL     pin          USB chip reset (usb_reset_n)    combinational, board reset AND main PLL
   lock                                                      lock
   ===========  ===========  ==============================  ==========================================

A reset that crosses reaches the other domain only through the first flop of a
``reset_bridge``, so it asserts and releases there at that domain's edges. Its own
domain is cleared at once. For a FIFO this clears the two sides a few cycles apart,
and the far side keeps running for that time while the near side's Gray pointer
jumps to zero. The far side's pointer synchronizer then needs two edges, and its read
register a third, before a stale word can be offered, while the bridge clears the far
side at the second edge after the reset reaches its first flop. The reset therefore
clears the far side no later than the cycle in which such a word appears, and before
any load takes it, when its routed delay to that flop exceeds the pointer's by less
than one period of the far clock. A far write side that runs in that time may take words
that the reset then drops with the rest of the FIFO. The bounds in the table give that period, and
``make pnr`` checks every crossing against the period of the faster clock of the
pair. The usb, hram and tx sides sample the core side's bridged reset rather than the
core reset itself, so they leave reset after the core side, and both sides are in
reset together. Every reset that crosses lasts longer than one period of the clock
that samples it, so it is always seen. A usb reset lasts at least three usb cycles
(30 ns) against the 20 ns core period, a core reset at least three core cycles
(60 ns), and a tx or hram reset of its domain alone, which comes only from
DOMAIN_RESET, 32 core cycles.

A usb reset clears bus_valid, bus_address and bus_write_data at a core edge. An
access that completes at that edge is taken whole, and one still waiting is
abandoned without a transfer, so the slot manager's regions, HRAM_LATENCY,
LINK_CONTROL and the subsystem registers never see the bus change inside a core
cycle.

``make reset-crossing`` fails when a register reads, through logic or through
registers without a reset, a register whose reset can be asserted asynchronously to
the reader's clock or on another clock, unless the reader is cleared by the same
assertion or is the first stage of a one-bit synchronizer, bit 0 of a register named
with _sync or _pipe that drives only its second stage.

Every ``async_fifo`` releases its write side through write_reset_first and then
write_ready_register, the registered write_ready. The full compare is ANDed in front
of that second flop, so the first flop has a write clock period less one LUT delay to
resolve. The read side is released by the two flops of read_reset_pipe.

The bridge read hold of a DOMAIN_RESET write is set one core cycle before the
write's status word enters the response FIFO, and that word then needs two usb
edges to cross. The hold must therefore reach its first synchronizer flop less than
20 ns after it leaves its core flop, so that reads stop before the status can be
sent.

The crossings of the link are listed below with the routed-delay bound each one
needs. A bound is on the path from the launching flop to the first synchronizer
flop. The core clock period is 20 ns and the rx and tx periods are 8 ns.

.. table:: Link crossings

   ====  ======  ======  =============================  ==========================================  ==================
   No.   From    To      Signal                         Synchronizer                                Bound
   ====  ======  ======  =============================  ==========================================  ==================
   1     rx      core    bridge FIFO write pointer      10-bit Gray, 2 flops                        skew under 8 ns
   2     core    rx      bridge FIFO read pointer       10-bit Gray, 2 flops                        skew under 8 ns
   3     rx      core    bridge FIFO data (288 bits)    none, ordered by pointers                   none (block RAM)
   4     rx      core    clock presence counter         4-bit Gray, 2 flops                         skew under 8 ns
   5     rx      core    attempt, violation, overflow   16-bit Gray each, 2 flops                   skew under 8 ns
                         and frame counters
   6     rx      core    locked, link fault             level, 2 flops                              under 20 ns
   7     rx      core    training step (4 bits)         2 flops per bit                             none (status only)
   8     rx      core    lane taps and offsets          held while locked, stable                   under 1 us
                         (204 bits)                     1.6 us before locked rises
   9     core    rx      hold (rx reset)                asynchronous assert, 2-flop release per     every rx flop
                                                        side (rx_reset_pipe for the rx logic,       within 320 ns
                                                        write_reset_first and write_ready_register
                                                        for the FIFO write side, read_reset_pipe
                                                        for its read side)
   10    core    tx      weight FIFO write pointer      10-bit Gray, 2 flops                        skew under 8 ns
   11    tx      core    weight FIFO read pointer       10-bit Gray, 2 flops                        skew under 8 ns
   12    core    tx      weight FIFO data (72 bits)     none, ordered by pointers                   none (block RAM)
   13    core    tx      frames written count           8-bit Gray, 2 flops                         skew under 8 ns
   14    tx      core    frames sent, underruns         16-bit Gray each, 2 flops                   skew under 8 ns
   15    tx      core    tx running                     level, 2 flops                              under 20 ns
   16    tx      core    tx reset to the core side of   ``reset_bridge`` on core_clock, then        under 20 ns
                         the weight FIFO, weight_ready  core_reset_pipe for weight_ready and the
                         and the status synchronizers   FIFO's own 2-flop release
   17    PLLs    core    main and USB PLL lock          level, 2 flops                              none
   18    rx      core    lost-frame count               16-bit Gray, one step per                   skew under 8 ns
                                                        rx cycle, 2 flops
   19    core    tx      tx reset (board, main PLL,     asynchronous assert,                        none
                         DOMAIN_RESET[2])               2-flop release (reset_pipe)
   20    core    tx      core side's reset to the       2 flops (tx_reset_pipe, tx_run), a          under 8 ns
                         framer, the FIFO's read side,  synchronous clear of the framer, then the
                         frame count crossing and       FIFO's own 2-flop release
                         status counts
   ====  ======  ======  =============================  ==========================================  ==================

The counters of row 5 restart at zero with every hold. The core side adds up their
increments and ignores them while the hold is asserted, which lasts at least 16 core
cycles, long enough for the synchronizers to carry the reset value. The same hold
length keeps a stale locked or link fault flag (row 6) from being seen after the
release, and both are also cleared on the core side while the hold is asserted.
A start's count enters the frame counter's Gray copy (row 5) no later than its first
word moves the bridge write pointer (row 1), because that word passes the packer's
output register on its way into the FIFO. On the core side the pointer then passes one
register more than the count before the word reaches the reader. The frame counter's
routed delay may therefore exceed the write pointer's by less than one core period,
and a start of frame is never delivered before FRAMES_SEEN counts it. The LOST_FRAMES
update at a hold is in the core domain only.

The hold of row 9 and the tx reset of row 19 are asserted from core flops
asynchronously to the rx and tx clocks, and they are wired straight to the
asynchronous reset of the flops behind their synchronizers, such as the bridge FIFO's
write side, the rx counters and the tx line logic. Each of those flops has loads that
the same reset clears, or is read by a core synchronizer whose output the core side
ignores while the reset lasts (rows 5 and 6). The core side of the bridge FIFO is
cleared by the hold register itself, at a core edge. The tx reset is released before
the core side of the weight FIFO leaves reset (row 16). A TX_FRAMES read in the two
core cycles after a tx reset can return a mixed count, because the tx counts are
cleared before their core synchronizers, and the register is status only.

The flops of a crossing reset that are released without a synchronizer of their own
are each either the first flop of a synchronizer, which takes an asynchronous change
by design, or have inputs that hold the reset value until the synchronized release
lets the logic in front of them move, so the release cannot change them, whatever its
timing.

5. External interface timing
============================

nextpnr times the fabric side of the I/O logic, from the gearing and I/O
registers to the fabric flip-flops on the divided or primary clock. It does not
time a pad against its board clock, the capture by IDDRX2F on the edge clock,
the handover inside a gearing cell from the edge clock to its primary clock, the
DQS path of the HyperRAM or the board side of the USB bridge. Each interface
therefore has a budget below. A figure marked (A) is assumed. It must be replaced
by the data sheet value of the part fitted, or of the FPGA where no value was
found, and the margin recomputed. Every margin is worst case, and a negative one
is a known issue (section 5.6).

The FPGA figures that are not assumed are the data sheet figures quoted in
ECP5 and ECP5-5G High-Speed I/O Interface, section 5.13, for the x2 gearing
at its maximum rate (edge clock 400 MHz). They are used unchanged at 250 MHz
and 100 MHz. The project names no HyperRAM part and no USB bridge part, so
every figure of those devices is assumed. The values taken are usual for a
64 Mb 1.8 V HyperRAM rated above 100 MHz and for a 32-bit bridge in 245
synchronous FIFO mode at 100 MHz.

5.1 Sample capture
------------------

The sender forwards a 250 MHz clock with the data, and every edge carries a
bit, so the unit interval (UI) is 2.000 ns. The clock enters on PCLKT7_0 and
reaches the edge clocks of banks 7 and 6 through ECLKBRIDGECS and one
ECLKSYNCB. Each data lane and the frame lane pass a DELAYF and an IDDRX2F on
that edge clock, and CLKDIVF of the left side gives receiver.rx_clock at
125 MHz. Training sets every lane's delay to the centre of the clean window that
it measures, so the static skew of each lane against the clock is taken out and
only what changes after training, or differs between the two clock edges, has
to fit in the eye.

The DELAYF figures are given below. No data sheet value of the step was found.
The value taken is that of the DELAYF simulation model of the FPGA vendor.

.. table:: Input delay

   ========================================  ==================
   Item                                      Value
   ========================================  ==================
   Steps                                     128 (tap 0 to 127)
   Step (A)                                  25 ps
   Range, 127 x 25 ps                        3.175 ns, 1.59 UI
   Fine scan step (every second tap)         50 ps
   Smallest clean run that training accepts  8 taps, 0.200 ns
   ========================================  ==================

The eye of one lane is budgeted below. The setup and hold figures are those of
the centred x2 receive interface.

.. table:: Sample capture eye, one lane

   ========================================================================  =====  ==============================
   Item                                                                      ns     Source
   ========================================================================  =====  ==============================
   Unit interval at 500 Mb/s                                                 2.000
   Sender jitter and channel ISI, peak to peak (A)                           0.300
   Duty-cycle error of the forwarded clock at the IDDRX2F, peak to peak (A)  0.100  both clock edges sample
   IDDRX2F setup 0.32 plus hold 0.32                                         0.640  High-Speed I/O Interface, 5.13
   Clean window that training finds, 2.000 - 0.300 - 0.100 - 0.640           0.960  38 taps
   Centre error of the fine scan, one scan step                              0.050
   Window left each side of the chosen tap, (0.960 - 0.050) / 2              0.455
   Drift of data against the edge clock after training, each side (A)        0.200  temperature and supply
   Margin each side, 0.455 - 0.200                                           0.255
   ========================================================================  =====  ==============================

The delay line has to cover one UI, because a lane whose eye lies beyond the
last tap is taken one bit later instead. Training does this itself: the fine pass
tests every second tap at the lane's bit offset and at the next one, and takes
the longer clean run (specification, section 5.4). Skew of whole bits is taken up by
the bit offsets, which may differ from the frame lane's by less than five bits,
that is less than 10 ns. The static skew that the link may carry is given below
against both.

.. table:: Static skew against the deskew range

   =================================================  =====
   Item                                               ns
   =================================================  =====
   Sender lane-to-lane and lane-to-clock skew (A)     0.300
   Board pair length mismatch, lane to clock (A)      0.200
   Edge clock skew, bank 7 to bank 6 (A)              0.300
   LVDS input buffer and pad skew, lane to lane (A)   0.200
   Total static skew                                  1.000
   Delay range less one UI, 3.175 - 2.000             1.175
   Whole-bit range of the bit offsets                 8.000
   Margin against the whole-bit range, 8.000 - 1.000  7.000
   =================================================  =====

Any phase of the eye is reached, because the delay range exceeds one UI by
1.175 ns, more than one clean window of 0.960 ns. The edge clock skew between
the banks is static, so each lane's own tap absorbs it. Its change with
temperature is part of the 0.200 ns drift. Training runs only when the receiver
locks, so drift beyond 0.255 ns on either side is not followed. Such drift shows
as code violations, which tear the frame in progress. Violations in 4 of any 64
symbol times are a link fault, after which the supervisor retrains the link
(specification, section 5.5).

The handover inside each IDDRX2F from the edge clock to receiver.rx_clock is
fixed by the cell when both clocks come from the same ECLKSYNCB and its CLKDIVF,
as they do here. The CLKDIVF takes the edge clock of bank 6, so the IDDRX2F
cells of bank 7 see the bank-to-bank skew in the handover as well. No figure for
the handover window was found. With the window taken as half an edge clock
period (2.000 ns, A), the margin is 2.000 - 0.300 = 1.700 ns. The CLKDIVF is
never reset and never realigned, so the word boundary of the four bits that each
IDDRX2F delivers is fixed at start-up. The bit offsets of training take up
whatever boundary it is. The path from the IDDRX2F outputs to the fabric runs
on receiver.rx_clock and is timed by nextpnr.

5.2 Weight transmit
-------------------

The clock, frame and four data pairs leave from ODDRX2F cells on edge clock 0
of bank 2, all driven by one ECLKSYNCB from CLKOP of the main PLL and one
CLKDIVF. The forwarded clock is a lane that sends 1010, so its edges line up
with the bit edges, and the receiving side must place its sampling point. The
output skew is budgeted below.

.. table:: Weight transmit output skew

   ==================================================================================  =====  ==============================
   Item                                                                                ns     Source
   ==================================================================================  =====  ==============================
   Unit interval at 500 Mb/s                                                           2.000
   Data or frame edge against clock edge at the pins, each side (aligned x2 transmit)  0.160  High-Speed I/O Interface, 5.13
   Window at the FPGA pins, 2.000 - 2 x 0.160                                          1.680
   Board pair length mismatch, each side (A)                                           0.100
   PLL output jitter, peak to peak (A)                                                 0.100
   Window at the receiving pins, 1.680 - 2 x 0.100 - 0.100                             1.380
   ==================================================================================  =====  ==============================

The receiving side needs its setup plus hold and its own skew inside 1.380 ns,
with the sampling point a quarter clock period (1.000 ns) after each clock
edge. No receiver is named, so that margin is open. Every lane uses the same
cell, edge clock and divider, so the skew between lanes is the pin skew of one
bank. The fabric side of the ODDRX2F runs on transmitter.tx_clock and is timed
by nextpnr.

5.3 HyperRAM
------------

CK runs at 100 MHz, so a DQ byte lasts 5 ns. The DQ cells are ODDRX2DQA,
TSHX2DQA and IDDRX2DQA in the DQS group RDQ53 of bank 3, with a DQSBUFM and
the DDRDLLA of the right side. CK leaves an ODDRX2DQSB on the 90 degree write
strobe (DQSW) and DQ leaves on the 270 degree strobe (DQSW270), so each CK edge
falls in the middle of a written byte. Read bytes come edge-aligned with RWDS,
which the DQSBUFM delays by 90 degrees (DQSR90, 2.5 ns) before the IDDRX2DQA
cells take DQ on it. Both eyes are centred by the I/O logic, and the hold side of
each budget equals its setup side. The write budget is given below.

.. table:: HyperRAM write, setup at the device

   =====================================================  =====
   Item                                                   ns
   =====================================================  =====
   DQ edge to CK edge, a quarter CK period                2.500
   DQSW to DQSW270 phase error (A)                        0.300
   Output skew between DQ and CK pads of the group (A)    0.200
   CK duty-cycle error at the device (A)                  0.200
   Board mismatch, DQ to CK (A)                           0.100
   Device input setup tIS (A)                             1.000
   Margin, 2.500 - 0.300 - 0.200 - 0.200 - 0.100 - 1.000  0.700
   =====================================================  =====

The device hold tIH (A) is 1.000 ns, and the hold margin is also 0.700 ns. RWDS is
the write mask and is driven low from fabric, not from the DQS group. It goes low
one hram cycle (20 ns) ahead of the first data byte and stays low through the
burst, so its untimed fabric and pad delay must stay under 20.000 - 1.000 =
19.000 ns.

The read budget is given below. tDSS and tDSH are the skew of DQ against RWDS
at the device pins.

.. table:: HyperRAM read, setup at the IDDRX2DQA

   =================================================  =====
   Item                                               ns
   =================================================  =====
   RWDS edge to sampling point, DQSR90                2.500
   Device RWDS to DQ skew, tDSS (A)                   0.800
   DQSR90 phase error of the DLL (A)                  0.300
   Board mismatch, DQ to RWDS (A)                     0.100
   IDDRX2DQA setup at the pad, DQS path included (A)  0.300
   Margin, 2.500 - 0.800 - 0.300 - 0.100 - 0.300      1.000
   =================================================  =====

tDSH (A) is 0.800 ns, and with an IDDRX2DQA hold of 0.300 ns (A) the hold margin
is also 1.000 ns. The read data delay from CK (tCKD, A) does not enter the eye,
because the capture follows RWDS. It sets only when the first strobe edge
arrives, which is given below against the read window that the controller opens.

.. table:: HyperRAM read strobe arrival

   ==============================================================  ======
   Item                                                            ns
   ==============================================================  ======
   CK pad output delay from DQSW (A)                               2.000
   Board, CK out and RWDS back, 2 x 0.5 (A)                        1.000
   CK edge to RWDS and DQ valid, tCKDS and tCKD, maximum (A)       7.000
   Latest first strobe after the CK edge, 2.000 + 1.000 + 7.000    10.000
   Read window opened ahead of the nominal first strobe, at least  20.000
   Margin, 20.000 - 10.000                                         10.000
   ==============================================================  ======

The control timing does not depend on the eye. It follows from the controller's
sequence in hram cycles of 20 ns (specification, section 11.7) and is given below
against the device's limits.

.. table:: HyperRAM control timing

   ====================================  ============  ===================
   Item                                  Device        Controller
   ====================================  ============  ===================
   supply at minimum to first access,    150 us (A)    at least 19.9 ms
   tVCS                                                (FPGA configuration)
   CS# low to first CK edge, tCSS        3 ns (A)      80 ns
   last CK edge to CS# high, tCSH        0 ns (A)      at least 20 ns
   CS# high between transactions, tCSHI  10 ns (A)     at least 60 ns
   read-write recovery, tRWR             40 ns (A)     at least 60 ns
   CS# low, tCSM (maximum)               1 us (A)      at most 0.90 us
   RWDS level valid after CS# low, tDSV  12 ns (A)     sampled at 40 ns
   RESET# low, tRP                       200 ns (A)    at least 320 ns
   RESET# high to CS# low, tRPH          200 ns (A)    640 ns
   initial latency at 100 MHz            4 clocks (A)  4 or 6 clocks
   DDRDLLA lock after its reset (FPGA)   10 us (A)     waits for LOCK
   ====================================  ============  ===================

CS#, RESET# and the RWDS sense pin are fabric signals with untimed pad delays.
Each changes or is sampled on hram cycle boundaries, so a routed delay of up to
5 ns (A) on each leaves the smallest margin, tDSV, at 40 - 12 - 5 - 5 = 18 ns.
The sense level stays valid to the end of command-address at 60 ns, 20 ns after
the sample.

The DDRDLLA restarts with every reset of the hram domain, and the controller starts
no transaction until its LOCK output is high (specification, section 11.7). The
lock time therefore only delays the first access after such a reset, and 10 us is
far inside the 328 us after which a DMA request that is not accepted fails.

The device needs its power-up time tVCS from the moment its supply reaches the
minimum to its first access. The controller does not count it, because the FPGA
cannot access the device sooner. CS#, CK and DQ are FPGA outputs that are not
driven until configuration has ended, and configuration starts only when the FPGA's
own supplies are up. The board rule of the pin and bank plan (section 2) puts the HyperRAM supply
up no later than those, so tVCS has passed once the FPGA has been configured. The
configuration time is bounded below in the following table.

.. table:: Shortest configuration time of the LFE5U-85F

   ==================================================================  ============
   Item                                                                Value
   ==================================================================  ============
   Image of 1a082c7, seed 7, ``ecppack --compress`` as flow/pnr.sh     1,987,627 B
   packs it (15,901,016 bits)
   Same image packed without compression                               2,409,869 B
   Master SPI port, quad mode, 4 bits a clock at 62 MHz (ECP5 and      248 Mb/s
   ECP5-5G sysCONFIG Usage Guide, section 6.1.4)
   Configuration time at that rate, 15,901,016 / 248 Mb/s              64.1 ms
   Any port of 8 bits at 100 MHz (A)                                   800 Mb/s
   Configuration time at that rate, 15,901,016 / 800 Mb/s              19.9 ms
   Margin against tVCS, 19.9 ms / 150 us                               132 times
   ==================================================================  ============

The size is that of the bitstream which ``flow/pnr.sh`` wrote for the committed seed
of the routed image of 1a082c7 (runs/full_image/record.md, eleventh run). The quad
SPI figure is that of the usage guide as quoted in public notes, and neither the
guide nor the sysCONFIG timing table of the data sheet was read, so the 8-bit port
at 100 MHz is taken as an assumed upper bound on every configuration port. At that rate any
image above 1.2 Mbit (150 KB) keeps a margin of 10 times, so a compressed image of
a later netlist needs no new check unless it shrinks below that.

A reset of the hram domain (DOMAIN_RESET[4], a main PLL unlock or the board reset),
a core reset and RESET# held through HRAM_CONTROL[1] all leave the device powered.
Only tRP and tRPH then apply, and the controller meets both (table above). A
reconfiguration of the FPGA through PROGRAMN also leaves the supply on.

tCSM equals the device's longest distributed refresh interval, which is 4 us (A)
up to 85 degrees C and 1 us (A) above.
The requirements fix no temperature grade, so the controller keeps to 1 us, which
also serves a part rated to 105 degrees C. It cuts reads into segments of 16 words
and writes into segments of 32, and the longest CS# low time, a read segment that
fails in its time-out at doubled latency, is 45 hram cycles (specification, section
11.7).

The read window opens about 10 ns after RWDS has turned low at the end of
command-address (tCKDS, 7 ns (A)). The RWDS level during command-address is read
by a fabric register on the second RWDS pin (pin plan, section 3.3). The controller
drives RWDS low for writes from one word before the first data byte, at least 10 ns
after the device releases it at the end of command-address (tDSZ, 7 ns (A)).

The gearing cells move data between hram_eclk (100 MHz, CLKOS through
ECLKSYNCB and the bank 3 edge clock) and hram_clock (50 MHz, CLKOS3 on the
primary clock network). The two come from one VCO with zero phase settings, but
they reach the cells through different trees. With a primary clock insertion of
2.500 ns (A) and an edge clock insertion of 1.000 ns (A), the skew is 1.500 ns.
Against a handover window of half an edge clock period (5.000 ns, A) the margin
is 5.000 - 1.500 = 3.500 ns. No data sheet figure covers either number.

5.4 USB FIFO bridge
-------------------

The bridge chip drives its 100 MHz clock to A6, and the USB PLL, fed from that
pin on its dedicated reference input, clocks every bridge pin register. Each
data, byte enable, RXF_N and TXE_N pin has its input register in the I/O
logic, and each data, RD_N, WR_N and OE_N pin has its output register there.
The output enable of the 32 data pins is driven from a fabric register through
a LUT to each pad.

The budget depends on where the USB PLL takes its feedback. When CLKFB comes from
the primary clock net that clocks the pin registers, the PLL cancels that tree's
insertion and the registers see the pin clock within the PLL's phase error. The
image of 67d439f does so on all four seeds (``flow/io_check.py``, section
5.5). The routed images of e54b8cb took CLKFB from CLKOP before its primary clock
buffer, through two general routing wires (runs/io_budget/record.md), so the
insertion was not cancelled. Both cases are budgeted below, and the routed delays
are those of the image of 67d439f (runs/full_image/record.md, fourteenth run).
Times are from the clock edge at the bridge's CLK pin.

.. table:: USB bridge figures

   ================================================================  ===============
   Item                                                              ns
   ================================================================  ===============
   Clock period                                                      10.000
   Bridge output valid after CLK, minimum and maximum (A)            1.000, 7.000
   Bridge input setup and hold (A)                                   1.000, 0.000
   Board trace, each direction (A)                                   0.500
   Pad to input register, minimum and maximum (A)                    0.800, 1.100
   I/O register setup and hold (A)                                   0.100, 0.100
   Output register clock to pad, minimum and maximum (A)             3.000, 4.000
   Output enable, pad turn-on (A)                                    1.500
   Register clock to the data pins' T inputs, 67d439f seed 7         5.230
   Register clock to the data pins' T inputs, 67d439f seed 11        5.490
   Register clock to the data pins' T inputs, 67d439f seed 23        5.090
   Register clock to the data pins' T inputs, 67d439f seed 42        4.690
   PLL phase error at the registers (A)                              -0.500 to 0.500
   Clock tree insertion not cancelled by the PLL feedback (A)        2.000 to 3.500
   ================================================================  ===============

The clock reaches the pin registers at 0.500 + 0.500 = 1.000 ns at the latest
and 0.500 - 0.500 = 0.000 ns at the earliest when the insertion is cancelled,
and at 0.500 + 3.500 + 0.500 = 4.500 ns and 0.500 + 2.000 - 0.500 = 2.000 ns when
it is not. The margins follow.

.. table:: USB bridge margins

   =========================  =====================================================  ========  =========
   Path                       Arithmetic                                             Fed back  Fed back
                                                                                     from the  before
                                                                                     register  the
                                                                                     clock     buffer
   =========================  =====================================================  ========  =========
   Input setup                10 + earliest clock - (7.000 + 0.500 + 1.100) - 0.100  1.300     3.300
   Input hold                 (1.000 + 0.500 + 0.800) - latest clock - 0.100         1.200     -2.300
   Output setup               10 - 1.000 - (latest clock + 4.000 + 0.500)            3.500     0.000
   Output hold                earliest clock + 3.000 + 0.500 - 0.000                 3.500     5.500
   First write word, seed 7   10 - 1.000 - (latest clock + 5.230 + 1.500 + 0.500)    0.770     -2.730
   First write word, seed 11  10 - 1.000 - (latest clock + 5.490 + 1.500 + 0.500)    0.510     -2.990
   First write word, seed 23  10 - 1.000 - (latest clock + 5.090 + 1.500 + 0.500)    0.910     -2.590
   First write word, seed 42  10 - 1.000 - (latest clock + 4.690 + 1.500 + 0.500)    1.310     -2.190
   =========================  =====================================================  ========  =========

The image takes its feedback from the register clock net, so the first column
applies to it. Every path then has a positive margin, the smallest 0.510 ns on the
first write word of seed 11 and 0.770 ns on seed 7, the committed seed, set by the
routed delay of the output enable. The second column is that of a feedback taken before the buffer, as
on e54b8cb, where the input hold is -2.300 ns, the output setup has no margin and
the first write word is late.

At the turnaround from a write to a read, OE_N leaves its pin register one cycle
after the register that releases the data drivers. OE_N reaches the chip at least
10 + 0.000 + 3.000 + 0.500 = 13.500 ns after the releasing edge, and the drivers
are off by 1.000 + 5.490 + 1.500 = 7.990 ns (turn-off taken as the turn-on time,
seed 11), a margin of 5.510 ns.

5.5 Checks on the routed image
------------------------------

``flow/io_check.py`` reads the routed nextpnr JSON of an image and the LPF it was
placed with, and checks what a routed image can show of the budgets above. Every
port of the LPF must match exactly one rule of the I/O logic use below, its pad
must sit on its LPF site (from the Trellis I/O database), and its cells must be
in the I/O logic of that pad with no fabric user of the pad input and no fabric
driver of the pad output.

.. table:: I/O logic use checked per port

   ========================================  =================================================
   Ports                                     Cell in the pad's I/O logic
   ========================================  =================================================
   rx_frame, rx_data                         IDDRX2F (IDDRXN, IDDRX2) behind the DELAYF
   tx_clock, tx_frame, tx_data               ODDRX2F (ODDRXN, ODDRX2)
   hram_dq                                   MIDDRX2, MODDRX2 and MTSHX2, driving the tristate
   hram_ck                                   MODDRX2 on DQSW
   hram_rwds                                 pad input to DQSBUFM DQSI only, same tile
   usb_data                                  input and output register
   usb_be, usb_rxf_n, usb_txe_n              input register
   usb_rd_n, usb_wr_n, usb_oe_n              output register
   rx_clock                                  pad input to ECLKBRIDGECS only, dedicated wires
   osc_clock, usb_clock                      pad input to a PLL CLKI only, dedicated wires
   usb_siwu_n, usb_wakeup_n, usb_reset_n     none (static levels)
   board_reset_n                             none (asynchronous reset)
   hram_cs_n, hram_reset_n, hram_rwds_sense  none (changed or sampled on 20 ns hram steps)
   ========================================  =================================================

The clock checks are listed below. A clock fails when any wire of its route to
the I/O logic is a general routing segment (H00, H01, H02, H06, V00, V01, V02 or
V06). The feedback branch of a PLL output net is left out of the edge clock
check, because the edge clock does not pass it.

.. table:: Clock checks

   ======================================  =================================================================
   Check                                   Source required
   ======================================  =================================================================
   rx edge clock                           rx_clock pad through ECLKBRIDGECS, ECLKSYNCB and the bank buffers
   tx edge clock                           main PLL CLKOP through ECLKSYNCB
   hram edge clock (DQ cells and DQSBUFM)  main PLL CLKOS through ECLKSYNCB
   rx and tx primary clock of the gearing  CLKDIVF on the gearing's own edge clock, through a DCCA
   hram primary clock of the gearing       main PLL CLKOS3 through a DCCA
   usb primary clock of the pin registers  USB PLL CLKOP through a DCCA
   USB PLL feedback                        the pin registers' primary clock net
   ======================================  =================================================================

``flow/pnr.sh`` runs the check on every seed through ``flow/report.py --routed``,
and ``make rx-io`` and ``make hram-io`` run it on their trials. The self-test,
``python3 flow/io_check.py --self-test``, builds a small image on the real sites
and must pass it and fail ten altered copies, among them an input register moved
into the fabric, gearing in another I/O cell, an edge clock on a general wire and
a USB PLL fed back before its buffer.

The results on the routed images are given below (runs/io_budget/record.md and
runs/full_image/record.md, tenth, twelfth, thirteenth and fourteenth runs).

.. table:: Check results on routed images

   ========  ====  ==========  ======================================================
   Commit    Seed  Checks      Failed
   ========  ====  ==========  ======================================================
   e54b8cb   42    173 of 174  USB PLL feedback taken before the primary clock buffer
   e54b8cb   11    173 of 174  USB PLL feedback taken before the primary clock buffer
   ae12b88   11    176 of 176  none
   42df890   7     176 of 176  none
   42df890   11    176 of 176  none
   42df890   23    176 of 176  none
   42df890   42    176 of 176  none
   fb73447   7     176 of 176  none
   fb73447   11    176 of 176  none
   fb73447   23    176 of 176  none
   fb73447   42    176 of 176  none
   67d439f   7     176 of 176  none
   67d439f   11    176 of 176  none
   67d439f   23    176 of 176  none
   67d439f   42    176 of 176  none
   ========  ====  ==========  ======================================================

5.6 Known issues
----------------

The issues below stand until the fix or the figure named is in place.

1. On the routed images of e54b8cb the USB PLL took its feedback from CLKOP
   before the primary clock buffer. Since 3b2864c ``clocks.v`` puts a DCCA after
   CLKOP and takes CLKFB from its output, and the images of 42df890, fb73447 and
   67d439f have the feedback on the primary clock network on all four seeds, so
   the first column of the USB margins applies.
2. The first write word has only 0.510 ns on seed 11 and 0.770 ns on seed 7 of the
   image of 67d439f, because the output enable of the data pins comes from a
   fabric register over up to 5.490 ns of routed delay. Driving the data pins one cycle before WR_N falls,
   or registering the enable in the I/O logic, would remove it.
3. Every HyperRAM and USB bridge figure and the DELAYF step are assumed. The
   edge clock skew between banks 7 and 6, the handover windows of the gearing
   cells and the HyperRAM skew between hram_eclk and hram_clock have no data
   sheet figure, so their margins rest on assumed values.
4. The sample capture trains only at lock. Drift beyond 0.255 ns each side after
   training is not followed and shows as torn frames and retrains.
5. The DQSBUFM read enable is driven from the first latency word rather than from
   a calibrated preamble position, and the simulation models count strobe edges
   rather than model the read pointers, so the word alignment of the read gearing
   in the device is unverified.
