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
released on its own clock by a three-stage synchronizer (``clocks_reset``).
The board reset pin, the lock of the PLL that makes a clock and the host's
DOMAIN_RESET register (interface datasheet, section 2.2) are the sources, as
given below.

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
it drives. It waits 1,024 core cycles, so that the status word of the write leaves
the USB bridge, and then pulses the chosen resets together for 32 core cycles
(specification, section 10). When the core or usb domain is chosen it also holds
the USB bridge off the chip from the write until the pulse ends, so a request that
the host sends after the status waits in the chip and is read whole after the reset.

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
no clock is listed without a bound.

.. table:: Crossings

   ===========  ===========  ==============================  ==============================================
   From         To           Traffic                         Method
   ===========  ===========  ==============================  ==============================================
   usb          core         host command words              asynchronous FIFO, 16 x 33, Gray pointers
   core         usb          response words                  asynchronous FIFO, 16 x 32, Gray pointers
   usb, core    core         bus master reset                ``clocks_reset`` on core_clock
   core         usb          bridge read hold                two-stage synchronizer, set in a usb reset
   core         hram         HyperRAM commands               asynchronous FIFO, 16 x 32, Gray pointers
   core         hram         HyperRAM write words            asynchronous FIFO, 256 x 32, Gray pointers
   hram         core         read words, completions         asynchronous FIFO, 16 x 34, Gray pointers
   core         hram         device reset (HRAM_CONTROL[1])  two-stage synchronizer
   hram         core         DLL lock, CR0 written           two-stage synchronizers
   hram_eclk    hram         DLL lock to the controller      two-stage synchronizer
   hram, core   both         HyperRAM FIFO resets            ``clocks_reset`` per side, asynchronous assert
   PLL lock     all          reset release                   ``clocks_reset`` per domain
   ===========  ===========  ==============================  ==============================================

The bridge read hold of a DOMAIN_RESET write is set one core cycle before the
write's status word enters the response FIFO, and that word then needs two usb
edges to cross. The hold must therefore reach its first synchronizer flop less than
20 ns after it leaves its core flop, so that reads stop before the status can be
sent.

The crossings of the link are listed below with the routed-delay bound each one
needs. A bound is on the path from the launching flop to the first synchronizer
flop. The core clock period is 20 ns and the rx and tx periods are 8 ns.

.. table:: Link crossings

   ====  ======  ======  =============================  ==========================  ==================
   No.   From    To      Signal                         Synchronizer                Bound
   ====  ======  ======  =============================  ==========================  ==================
   1     rx      core    bridge FIFO write pointer      10-bit Gray, 2 flops        skew under 8 ns
   2     core    rx      bridge FIFO read pointer       10-bit Gray, 2 flops        skew under 8 ns
   3     rx      core    bridge FIFO data (288 bits)    none, ordered by pointers   none (block RAM)
   4     rx      core    clock presence counter         4-bit Gray, 2 flops         skew under 8 ns
   5     rx      core    attempt, violation, overflow   16-bit Gray each, 2 flops   skew under 8 ns
                         and frame counters
   6     rx      core    locked, link fault             level, 2 flops              under 20 ns
   7     rx      core    training step (4 bits)         2 flops per bit             none (status only)
   8     rx      core    lane taps and offsets          held while locked, stable   under 1 us
                         (204 bits)                     1.6 us before locked rises
   9     core    rx      hold (rx reset)                asynchronous assert,        every rx flop
                                                        2-flop release per side     within 320 ns
   10    core    tx      weight FIFO write pointer      10-bit Gray, 2 flops        skew under 8 ns
   11    tx      core    weight FIFO read pointer       10-bit Gray, 2 flops        skew under 8 ns
   12    core    tx      weight FIFO data (72 bits)     none, ordered by pointers   none (block RAM)
   13    core    tx      frames written count           8-bit Gray, 2 flops         skew under 8 ns
   14    tx      core    frames sent, underruns         16-bit Gray each, 2 flops   skew under 8 ns
   15    tx      core    tx running                     level, 2 flops              under 20 ns
   16    core,   both    weight FIFO reset              asynchronous assert,        none
         tx                                             2-flop release per side
   17    PLLs    core    main and USB PLL lock          level, 2 flops              none
   18    rx      core    lost-frame count               16-bit Gray, one step per   under 20 ns
                                                        rx cycle, 2 flops
   ====  ======  ======  =============================  ==========================  ==================

The counters of row 5 restart at zero with every hold. The core side adds up their
increments and ignores them while the hold is asserted, which lasts at least 16 core
cycles, long enough for the synchronizers to carry the reset value. The same hold
length keeps a stale locked or link fault flag (row 6) from being seen after the
release, and both are also cleared on the core side while the hold is asserted.
The frame counter of row 5 and the bridge write pointer of row 1 must differ in routed
delay by less than one core period, so that a start of frame is never delivered
before FRAMES_SEEN counts it. The LOST_FRAMES update at a hold is in the core domain
only.

5. External interface timing
============================

The USB and HyperRAM interfaces are synchronous to clocks that cross the board,
so their margins are set by figures that no tool here checks. Assumed figures
are marked (A) and must be replaced by data sheet values of the parts fitted.

.. table:: USB FIFO bridge budget, 10 ns cycle

   ===============================================  ========
   Item                                             ns
   ===============================================  ========
   Chip clock to output, maximum (A)                7.0
   Board trace, each direction (A)                  0.5
   USB PLL phase error at the registers (A)         0.5
   Pad to I/O register and setup (A)                1.2
   Input margin                                     0.8
   I/O register clock to pad, maximum (A)           4.0
   Chip input setup (A)                             1.0
   Output margin                                    4.0
   ===============================================  ========

Every USB pin register is placed in its I/O cell (``syn_useioff``), so the
fabric adds nothing to either path.

The HyperRAM runs CK at 100 MHz, so each DQ byte lasts 5 ns. CK leaves the
ODDRX2DQSB on the 90 degree write strobe and DQ the ODDRX2DQA on the 270 degree
one, so every CK edge falls in the middle of a written byte, as DQS does for DDR
memory. Read bytes come edge-aligned with RWDS, which the DQSBUFM of the group
delays by 90 degrees before the IDDRX2DQA cells take DQ on it. Both eyes are
therefore centred by the I/O cells, and the budget below gives the setup side,
which the hold side equals. The device figures are those of a 64 Mb 1.8 V
HyperRAM and are all assumed.

.. table:: HyperRAM data eye budget, 5 ns byte

   ================================================  ========  ========
   Item                                              Write ns  Read ns
   ================================================  ========  ========
   Half byte time, edge to sampling point            2.5       2.5
   Strobe phase error, DQSW or DQSR90 (A)            0.3       0.3
   Skew between the pads of the group (A)            0.2       ..
   Device RWDS to DQ skew, tDSS and tDSH (A)         ..        0.8
   Board trace mismatch within the group (A)         0.1       0.1
   Device input setup tIS (A)                        1.0       ..
   IDDRX2DQA setup at the pad (A)                    ..        0.3
   Margin                                            0.9       1.0
   ================================================  ========  ========

The control timing does not depend on the eye. It follows from the controller's
sequence in hram cycles of 20 ns (specification, section 11.7) and is given below
against the device's limits.

.. table:: HyperRAM control timing

   ==========================================  ============  ==================
   Item                                        Device        Controller
   ==========================================  ============  ==================
   CS# low to first CK edge, tCSS              3 ns (A)      80 ns
   last CK edge to CS# high, tCSH              0 ns (A)      at least 20 ns
   CS# high between transactions, tCSHI        10 ns (A)     at least 60 ns
   read-write recovery, tRWR                   40 ns (A)     at least 60 ns
   CS# low, tCSM (maximum)                     1 us          at most 0.90 us
   RWDS level valid after CS# low, tDSV        12 ns (A)     sampled at 40 ns
   RESET# low, tRP                             200 ns (A)    at least 320 ns
   RESET# high to CS# low, tRPH                200 ns (A)    640 ns
   initial latency at 100 MHz                  4 clocks (A)  4 or 6 clocks
   DDRDLLA lock after its reset (FPGA)         10 us (A)     waits for LOCK
   ==========================================  ============  ==================

The DDRDLLA restarts with every reset of the hram domain, and the controller starts
no transaction until its LOCK output is high (specification, section 11.7). The
lock time therefore only delays the first access after such a reset, and 10 us is
far inside the 328 us after which a DMA request that is not accepted fails.

tCSM equals the device's longest distributed refresh interval, which is 4 us up
to 85 degrees C and 1 us above (HyperRAM data sheet, distributed refresh interval).
The requirements fix no temperature grade, so the controller keeps to 1 us, which
also serves a part rated to 105 degrees C. It cuts reads into segments of 16 words
and writes into segments of 32, and the longest CS# low time, a read segment that
fails in its time-out at doubled latency, is 45 hram cycles (specification, section
11.7).

The read window opens about 10 ns after RWDS has turned low at the end of
command-address (tCKDS, 7 ns (A)), and at least 20 ns before the first read strobe. The RWDS level during
command-address is read by a fabric register on the second RWDS pin (pin plan,
section 3.3). The controller drives RWDS low for writes from one word before the
first data byte, at least 10 ns after the device releases it at the end of
command-address (tDSZ, 7 ns (A)).

Three points are not covered by these figures. nextpnr does not time the I/O
cells, so the DQSBUFM delay and the skew between the edge clock and the primary
clock at the gearing cells are taken as assumed. The IDDRX2DQA cells must deliver
the four bytes of each read word in one hram cycle, and the simulation models
count strobe edges rather than model the read pointers, so the word alignment of
the read gearing in the device is unverified. The DQSBUFM read enable is driven
from the first latency word rather than from a calibrated preamble position.
