=================================
nepheline-qrd Interface Datasheet
=================================

1. Subsystem boundary
=====================

The solver subsystem (qrd_subsystem) has one clock, the 50 MHz core clock, and one
active-low reset. It takes sample words from the link and replay streams, sends
weight frames on the weight stream and answers the register bus. Every stream uses
valid and ready, and a word moves in a cycle in which both are high. A hold of the
rx domain flushes the receiver's output register, so link_valid can fall with a word
offered and not taken, and that word is lost. A capture starts only in the cycle in
which its start word is taken, so a flushed start word leaves the capture writer
idle, and the receiver counts the frame in LOST_FRAMES. The formats of the sample
word and the weight frame are given in the specification (sections 5.2 and 9).

.. table:: Subsystem ports

   ================  ===  ====  =========================================================
   Port              Dir  Bits  Use
   ================  ===  ====  =========================================================
   clock             in   1     core clock, 50 MHz
   reset_n           in   1     asynchronous assert, synchronous release
   test_enable       in   1     scan enable of the clock gates, 0 in operation
   link_valid        in   1     bridge word available from the receiver's output register
   link_ready        out  1     word taken
   link_word         in   288   bridge FIFO word
   replay_valid      in   1     replay word available
   replay_ready      out  1     word taken
   replay_word       in   288   same format as link_word
   weight_valid      out  1     weight word available
   weight_ready      in   1     weight word taken
   weight_data       out  64    header, weight or trailer word
   weight_sof        out  1     first word of a frame (H0)
   weight_eof        out  1     last word of a frame (T1)
   weight_traced     out  1     the weight frame belongs to a recorded solve
   capture_free      out  1     a column buffer is FREE and the capture writer is idle
   replay_selected   out  1     CONTROL[1], replay is the source
   trace_valid       out  1     trace word available
   trace_ready       in   1     trace word taken
   trace_tag         out  3     kind of trace word
   trace_data        out  64    trace word
   trace_copy_allow  in   1     a copy word offered in the next cycle will be taken
   register_clock    out  1     register clock (silicon: core / 2; FPGA: core clock)
   register_enable   out  1     register clock phase (silicon: 1; FPGA: every other cycle)
   bus_valid         in   1     register transfer requested
   bus_write         in   1     1 write, 0 read
   bus_address       in   16    word address
   bus_write_data    in   32    write data
   bus_ready         out  1     transfer accepted; read data valid
   bus_read_data     out  32    read data, zero outside the subsystem's addresses
   ================  ===  ====  =========================================================

A register transfer takes place on a core clock edge at which register_enable was
high before the edge and bus_valid and bus_ready are both high. In the silicon view
the register clock is a gated pulse of the core clock, so its edges coincide with
those core edges and the bus master sees the same transfers in both views. The
ready outputs (link_ready, replay_ready, bus_ready) are low while the core domain is
in reset, and bus_ready stays low until the first register clock edge after the
reset ends.

The trace port carries what the HyperRAM trace needs from inside the subsystem: the
copy of every traced link matrix and the R rows of every recorded solve. A solve is
recorded when CONTROL[2] was set at the start of its capture. A recorded link matrix
is also copied, and a replayed one is not, because its matrix is already in the
HyperRAM. The weights and status of a record are taken from the weight stream, and
weight_traced is high from the first to the last word of a recorded solve's weight
frame. The trace words are listed below.

.. table:: Trace words

   ===  ===========  ==================================================================
   Tag  Name         Data
   ===  ===========  ==================================================================
   0    COPY_START   H0 of the copied matrix, with bit 63 set
   1    SAMPLES      [31:0] sample 2i and [63:32] sample 2i + 1 of the matrix in link
                     order, sample words as on the link; the last pair of an odd
                     m x n is padded with zero
   2    COPY_END     the COPY_START word again
   3    SOLVE_START  H0 of the solve, [63] matrix copied, [62:55] slot tag
   4    R_ENTRY      one R store word, row i = 0 to n - 1, columns j = i to N - 1
   ===  ===========  ==================================================================

H0 is the first word of the weight frame (specification section 9), and the slot
tag is the slot number that a replayed matrix carried in its start-of-frame word
(zero on the link). A copy sends COPY_START, ceil(m x n / 2) SAMPLES words and
COPY_END, and its column buffer stays in COPY until COPY_END has left. A recorded
solve sends SOLVE_START at its start and then R row by row, each row once its last
entry has been written. R_ENTRY and SOLVE_START words go ahead of copy words. The
copy of the next matrix can come before the SOLVE_START of a matrix that waits for
the engine, so copies and recorded solves of link matrices are paired in order.
While trace_ready is low the copy waits, and the next solve does not start until
every R row of the previous recorded solve has been read from the R store. The trace
port itself never stalls the solve in progress.

An offered trace word holds until it is taken. A copy word (COPY_START, SAMPLES or
COPY_END) enters the port only at a clock edge at which trace_copy_allow is high, so
it is offered from the next cycle. The platform must drive trace_copy_allow high only
when it will take a copy word offered in the next cycle. A copy that cannot go on
then waits inside the subsystem, and R_ENTRY and SOLVE_START words pass it. With
trace_copy_allow tied high the copy words are paced by trace_ready alone.

capture_free is high when a column buffer is FREE and the capture writer is idle, so
a start of frame offered then on the selected input is captured when CONTROL[0] is
set. The replay reader paces its frames on it.

2. Register map
===============

The register bus carries 32-bit registers at word addresses. The ranges are listed
below. The subsystem answers only its own two ranges and keeps bus_ready and
bus_read_data low outside them. The top level routes each transfer to the block of
its range, and an address outside every range completes at once, reads 0 and ignores
writes.

.. table:: Address ranges

   ================  ==========================================================
   Word addresses    Block
   ================  ==========================================================
   0x0000 - 0x00FF   subsystem registers
   0x0100 - 0x01FF   link and platform registers
   0x0200 - 0x02FF   HyperRAM registers
   0x1000 - 0x1BFF   reference store window, 0x1000 + 256 j + k for reference
                     j, row k (write-only, sample word format)
   ================  ==========================================================

Unlisted registers and bits read as 0 and ignore writes. Reads have no side
effects. A write to a subsystem register acts on the core logic one core cycle after
its transfer, and a write to a link, HyperRAM or slot register acts at the transfer
itself, so a read in the next transfer sees it in every block. Every register and
count returns to its reset value with a reset of the core domain, and the tables name
the registers that a reset of another domain also clears.

2.1 Subsystem registers
-----------------------

The subsystem registers are listed below.

.. table:: Subsystem registers

   ===============  ==============  ======  ==========  =============================================
   Address          Name            Use     Reset       Fields and rules
   ===============  ==============  ======  ==========  =============================================
   0x000            ID              RO      0x51524431
   0x001            CONTROL         RW      0           [0] enable capture, [1] source (0 link,
                                                        1 replay), [2] trace enable
   0x002            SIZE            RW      0x08200100  [8:0] m, [21:16] n, [27:24] r; a write with
                                                        any field out of range is ignored whole
   0x003            THRESHOLD       RW      32          [5:0] T
   0x004            STATUS          RO,     0           [0] engine busy, from the cycle after a
                                    W1C                 buffer enters SOLVE until the LAST registers
                                                        change, [3:1] buffer 0 state, [6:4] buffer 1
                                                        state, [8] reference swap pending, [9]
                                                        reference write rejected (sticky; a write of
                                                        1 to bit 9 clears it, and a rejection in the
                                                        same cycle wins)
   0x005            REF_COMMIT      WO      ..          a write with bit 0 set commits the inactive
                                                        reference copy; reads 0
   0x006            ECC_CORRECTED   RO      0           [15:0] corrected words of the column buffers
                                                        and the R store, saturating; any write
                                                        clears it, and events of that cycle are kept
   0x007            ECC_FAILED      RO      0           [15:0] uncorrectable words, as ECC_CORRECTED
   0x008            ECC_INJECT      RW      0           [6:0] bit a, [14:8] bit b, [16] flip a,
                                                        [17] flip b, [19:18] target (0 column buffers,
                                                        1 R store, 2 and 3 nothing), [20] armed;
                                                        armed clears when the target's next write
                                                        takes the flips, and a write in that cycle
                                                        wins
   0x010            SOLVED          RO      0           solves, 32 bits, wrapping
   0x011            DROPPED         RO      0           frames dropped, 32 bits, saturating
   0x012            TORN            RO      0           frames torn, 32 bits, saturating
   0x013            LAST_SEQUENCE   RO      0           [15:0] sequence number of the last solve
   0x014            LAST_DEFICIENT  RO      0           deficient mask of the last solve
   0x015            LAST_OVERFLOW   RO      0           overflow mask of the last solve
   0x016            LAST_STATUS     RO      0           [0] invalid, [1] source of the last solve
   0x017            LAST_CYCLES     RO      0           solve cycles of the last solve, as in T1
                                                        of its weight frame
   0x1000 - 0x1BFF  REFERENCE       WO      ..          reference j, row k at 0x1000 + 256 j + k,
                                                        sample word format, written into the
                                                        inactive copy; rejected while a swap is
                                                        pending (STATUS[9]); reads 0
   ===============  ==============  ======  ==========  =============================================

The LAST registers change in the cycle after the last word of a weight frame is
taken, and SOLVED counts one cycle later, so a host that sees SOLVED advance reads a
consistent set. The reference copies are block RAM and keep their contents through a
reset, after which copy 0 is active.
The drop and tear counts in the weight header are DROPPED and TORN limited to 65,535.
The buffer state codes are those of the specification (section 8). With an armed
ECC_INJECT of target 0 the flips go into the next word written to bank 0 of either
column buffer, after encoding. When the engine and the capture writer both write
bank 0 in that cycle, the engine's word takes them. A bit number above 71 flips
nothing. The first capture write of a frame writes element (0, 0) to bank 0, so
arming before a frame corrupts that element. A write of a torn frame to bank 0 that
is still in the pipeline takes flips armed before it.

2.2 Link registers
------------------

The link registers are listed below. The counters are 32 bits, wrap, and are cleared
only by a core reset, never by a write. The rx counts are kept in the core domain and
keep their totals through every hold of the rx domain.

.. table:: Link and platform registers

   ===============  ===============  ======  =====  =============================================
   Address          Name             Use     Reset  Fields
   ===============  ===============  ======  =====  =============================================
   0x100            LINK_CONTROL     RW      1      [0] receiver enable, [1] write 1 to retrain
                                                    (reads 0)
   0x101            LINK_STATUS      RO,     0      [0] clock present, [1] locked, [3:2]
                                     W1C            supervisor state (0 hold, 1 training,
                                                    2 running), [7:4] training step (0 start,
                                                    1 coarse, 2 fine, 3 placing, 4 verifying,
                                                    5 locked), [8] clock loss seen, [9] link
                                                    loss seen, [10] transmitter running; a write
                                                    of 1 to bit 8 or 9 clears it
   0x102            CLOCK_LOSSES     RO      0      forwarded clock losses
   0x103            LINK_LOSSES      RO      0      link faults (alignment, or 4 violations in
                                                    64 symbol times)
   0x104            RETRAINS         RO      0      retrains acted on, requested through
                                                    LINK_CONTROL[1] or DOMAIN_RESET[1]
   0x105            LOCK_TIME        RO      0      core cycles from the clock's return, or from
                                                    the event, to the last lock; the timer stops
                                                    at 0xFFFFFFFF
   0x106            CODE_VIOLATIONS  RO      0      symbol times with a violation while locked
   0x107            OVERFLOWS        RO      0      bridge FIFO overflows, each tearing a frame
   0x108            TRAIN_ATTEMPTS   RO      0      training starts
   0x109            FRAMES_SEEN      RO      0      start-of-frame symbol times while locked
   0x10A            TX_FRAMES        RO      0      [15:0] weight frames sent, [31:16] underruns,
                                                    both wrapping and cleared by a tx or core
                                                    reset
   0x10B            PLATFORM_STATUS  RO      0      [0] main PLL locked, [1] USB PLL locked,
                                                    two core cycles behind the PLLs
   0x10C            LOST_FRAMES      RO      0      frames counted in FRAMES_SEEN whose start-of-
                                                    frame word never reached the capture writer
                                                    (flushed by a hold, or lost whole at the FIFO
                                                    write side, also for want of room at its
                                                    start); set at every hold (specification
                                                    section 5.6)
   0x10D            DOMAIN_RESET     WO      ..     [0] core, [1] rx (a retrain), [2] tx, [3] usb,
                                                    [4] hram; reads 0; the rules are below
   0x110 - 0x11F    LANE_ALIGN       RO      0      0x110 + lane for data lanes 0 to 15: [6:0]
                                                    tap, [12:8] bit offset, valid while locked
   0x120            LANE_ALIGN       RO      0      lane 16, the frame lane, in the same format
   ===============  ===============  ======  =====  =============================================

A DOMAIN_RESET write takes effect only when no earlier request waits, and a write
while one waits is ignored. The chosen domains are put in reset together at the
1,025th core clock edge after the write's transfer and released 32 core cycles
later, at the 1,057th edge (21.14 us). The rx choice is a one-cycle retrain request
to the supervisor at the first of those edges. With [0] or [3] set the bridge reads
nothing from the USB chip from the transfer until the release (section 5). The
request logic is reset only by the board reset and the main PLL lock, so a core reset
that it drives does not cancel it.

A loss in the same cycle as a write that clears its flag leaves the flag set. A
retrain request while the supervisor holds the rx domain is ignored.

2.3 Platform registers
----------------------

The HyperRAM, slot and USB registers are listed below. Slot numbers are 0 to 189
(specification section 11.1), and every count wraps unless it says otherwise.

.. table:: Platform registers

   ===============  ==============  =====  ==========  ==============================================
   Address          Name            Use    Reset       Fields
   ===============  ==============  =====  ==========  ==============================================
   0x0200           HRAM_CONTROL    RW     0           [0] write 1 to read HyperRAM identification
                                                       register 0 (ignored while busy, reads busy),
                                                       [1] hold HyperRAM RESET# low
   0x0201           HRAM_STATUS     RO     0           [0] busy, [1] done, [2] DLL locked, [3]
                                                       identification read failed (no data in time,
                                                       RESET# held low or an hram reset), [4]
                                                       controller ready (CR0 written since the last
                                                       hram or core reset, RESET# hold through
                                                       HRAM_CONTROL[1] or loss of DLL lock)
   0x0202           HRAM_ID_DATA    RO     0           first four bytes of the read burst, first
                                                       byte in [31:24] (ID register 0 in [31:16])
   0x0203           HRAM_LATENCY    RW     6           [3:0] initial latency in clocks, 4 or 6,
                                                       [4] fixed latency; a write with any other
                                                       latency is ignored whole, and an accepted
                                                       one has CR0 written before the next access
   0x0210           TRACE_FIRST     RW     1           [7:0] first slot of the trace ring
   0x0211           TRACE_LAST      RW     0           [7:0] last slot of the trace ring
   0x0212           TRACE_NEXT      RO     1           [7:0] slot that the next link copy takes
   0x0213           TRACE_RECORDS   RO     0           records completed (status block written)
   0x0214           TRACE_WRAPS     RO     0           returns of TRACE_NEXT from TRACE_LAST to
                                                       TRACE_FIRST
   0x0215           TRACE_SKIPPED   RO     0           link copies skipped for want of a usable
                                                       ring
   0x0218           REPLAY_FIRST    RW     1           [7:0] first slot of the replay region
   0x0219           REPLAY_LAST     RW     0           [7:0] last slot of the replay region
   0x021A           REPLAY_CONTROL  RW     0           [0] run, cleared at the end of the list
                                                       unless [1] loop is set; the rules are below
   0x021B           REPLAY_LENGTH   RW     1           [6:0] list entries replayed, 1 to 64
   0x021C           REPLAY_SAMPLES  RW     0           [12:0] samples per replayed frame minus one
                                                       (m x n - 1, a frame of any other length
                                                       is torn)
   0x021D           REPLAY_STATUS   RO     0           [5:0] list index of the frame being sent,
                                                       [15:8] frames torn by a failed read after
                                                       their first word, [31:16] frames sent
   0x0220           REGION_STATUS   RO,    0           [0] region write rejected, [1] replay list,
                                    W1C                length, sample count or run rejected;
                                                       sticky, a write of 1 clears a bit
   0x0221           DMA_STATUS      RO,    0           causes of rejected DMA requests: [0] slot
                                    W1C                above 189, [1] range past the end of the
                                                       slot, [2] slot busy; sticky, a write of 1
                                                       clears a bit
   0x0240 - 0x027F  REPLAY_LIST     RW     unknown     entry 0x0240 + e: [7:0] slot of list entry e
   0x02FF           USB_COUNTS      RO     0           [15:0] request headers other than NOP,
                                                       unsupported opcodes and the request that
                                                       reads it included, [31:16] errors (partial
                                                       words, bus timeouts, DMA status 2), both
                                                       saturating and cleared by a usb or core
                                                       reset
   ===============  ==============  =====  ==========  ==============================================

A region is usable when its first slot is at most its last, and the trace ring
needs three slots or more. A region whose first slot is above its last is empty,
which lets the host move the two regions past each other one register at a time.
A ring of one or two slots is accepted but never used, because the next copy could
then land on a record that is still being written. While the ring is not usable a
link copy is skipped and counted in TRACE_SKIPPED. The region registers take effect
at the write, and an accepted write of TRACE_FIRST or TRACE_LAST sets TRACE_NEXT to
TRACE_FIRST. A region write is rejected, leaves the registers as they were and sets
REGION_STATUS[0] in the cases below:

- the slot is above 189,
- the ring and the replay region would both be usable and share a slot,
- a ring bound is written while the trace writer holds or requests a slot, or in the
  cycle in which a copy takes a ring slot,
- a replay bound is written while REPLAY_CONTROL[0] is set or the replay reader holds
  or requests a slot.

A list entry is valid once it has been written with a slot of a usable replay
region. An entry write with any other slot is rejected. Every entry falls invalid
when a replay region write is accepted. A write of REPLAY_CONTROL with [0] set
starts the list only when entries 0 to REPLAY_LENGTH - 1 are all valid.
REPLAY_LENGTH and REPLAY_SAMPLES cannot be written while [0] is set, and
REPLAY_LENGTH takes only 1 to 64. Each of these refusals sets REGION_STATUS[1] and
changes nothing else, except that a refused start still writes REPLAY_CONTROL[1].
Entries can be written while the list runs, and the replay reader takes an entry's
slot when it starts the frame, two cycles after the index has settled, together with
its hold request and ahead of its first read. A write of REPLAY_CONTROL with [0]
clear stops the list after the frame under way, which is sent whole. The list index
is kept, so a later start continues from REPLAY_STATUS[5:0]. The index returns to 0
at the end of the list, with a core reset, and while the list is stopped whenever
REPLAY_LENGTH is at or below it, so that a start never takes an entry that its check
did not cover. A REPLAY_CONTROL write in the cycle of the list's end takes effect and
the end does not clear it.

A rejection in the cycle of a write of REGION_STATUS that clears its bit wins, and
the other bit is cleared as written. A rejected DMA request in the cycle of a write
of DMA_STATUS adds its causes and the clear of that write is lost for every bit. The
two never meet in the image, because the DMA check and the register write both come
from the bridge's bus master, which runs one request at a time.

The identification read is a read of one word (read, register space, linear burst,
address 0) with the timing of every read (specification section 11.7). CK runs
through command-address, latency and the data word and then stops, and the read
fails when no DATAVALID comes within 16 hram cycles after its last CK word. While
HRAM_CONTROL[1] holds RESET# low it fails at once without selecting the device. A
failed identification read sets HRAM_STATUS[3] and leaves HRAM_ID_DATA zero.

3. Shared resources
===================

Wherever two requests can meet on one address or resource, the outcome is given
below, or that the order is free.

.. table:: Requests meeting on one resource

   ===============================  ==============================================================
   Resource                         Outcome
   ===============================  ==============================================================
   Column bank, engine read and     Undefined read data. The engine never issues both for one word
   write of one word in one cycle   (a column is read again at least 20 cycles after its update
                                    starts), and the subsystem testbench asserts it.
   Column bank, engine and          Never meet: each request carries its buffer number and the
   capture writer                   engine and the capture writer own different buffers.
   Column bank, capture write and   Never meet: the trace copier reads only a FULL buffer, which
   trace read                       the capture writer no longer owns.
   ECC inject, engine and capture   The engine's word takes the flips.
   write to bank 0 in one cycle
   R store, write and read of one   Order free for the result: the engine reads an R entry only
   word                             after the dot product that writes it has been written.
   R store read port, engine and    The engine reads. The trace read waits for the next cycle
   trace read in one cycle          without an engine read.
   Reference store, host write and  Never meet: host writes go to the inactive copy and the
   append read                      append reads the active copy.
   Reference commit and append      The swap waits for the first cycle in which no append runs.
                                    Writes and commits between the commit and the swap are
                                    rejected and STATUS[9] is set.
   Buffer hand-off, release and     A buffer released in cycle X is FREE in cycle X + 1 and can
   start of frame                   take a start of frame in that cycle.
   Buffer hand-off, two buffers     The engine takes the one whose capture ended first.
   READY
   Capture, start of frame on both  The selected source's frame is captured or dropped; the other
   sources in one cycle             is dropped and counted, and the selected one takes the lower
                                    sequence number. A start on the selected input is numbered in
                                    the first cycle in which it is offered to an idle writer, and
                                    one on the other input when it is taken.
   HyperRAM slot, DMA header and    The DMA request is rejected (status 3, DMA_STATUS[2]) when
   COPY, RECORD or REPLAY hold      the slot is requested, granted or waiting, also in the
                                    same cycle. A holder that asks while DMA holds the slot
                                    waits for that request only.
   HyperRAM slot, COPY and RECORD   Never meet: a ring is used only with three slots or more,
                                    and every due status block is written before a COPY_START
                                    is taken.
   HyperRAM slot, REPLAY and        Both granted, order free: REPLAY reads the matrix area and
   RECORD of a replayed matrix      RECORD writes the record area.
   HyperRAM slot, DMA_READ and a    Rejected (status 3, DMA_STATUS[2]) while REPLAY or RECORD
   looped one-entry replay list     holds the slot, which with recording on is nearly always:
                                    REPLAY holds it while the next frame is read and RECORD through
                                    every solve. A read that falls between two holds (at least one
                                    cycle at a record's end) is taken and returns the last complete
                                    record. A host that reads records uses a list of two or more
                                    slots.
   HyperRAM slot, COPY or RECORD    Never meet: the ring and replay regions do not overlap.
   and REPLAY
   HyperRAM ring slot, DMA_WRITE    Rejected (DMA_STATUS[2]) while the ring is in use.
   HyperRAM ring slot, DMA_READ     Returns the slot as it is. The copy clears the status block
   and ring wrap                    first, so the record is consistent when its status block,
                                    read first and last, is the same and non-zero.
   TRACE_RECORDS and DMA_READ of    The count rises after the status block's req_done, so the
   the counted record               read returns the complete record unless the ring has since
                                    started a copy into the slot.
   Replay slot, DMA_WRITE and       A write completed before the frame's first read is replayed
   replay frame                     whole. A matrix loaded in several requests is whole only if
                                    the slot is not replayed between them.
   Arbiter, requests of DMA, trace  Round robin, one request in flight, except that no DMA or
   writer and replay reader         replay request is taken while a record burst or status block
                                    is due or from a record's last R entry to its status block.
                                    The order is free for the result, because the holds keep
                                    them on different slots or areas.
   HyperRAM port, CR0 write or      The CR0 write and then the identification read go first. A
   identification read and a        memory request is not accepted while either is pending, and
   memory request                   waits for it.
   Status flag clear and event in   The event wins (STATUS[9], LINK_STATUS[9:8], REGION_STATUS).
   one cycle                        A DMA rejection keeps every DMA_STATUS bit (section 2.3),
                                    but never meets a DMA_STATUS write in the image.
   DOMAIN_RESET write while a       The later write is ignored.
   request waits
   REPLAY_CONTROL write and end of  The write wins.
   the list in one cycle
   ===============================  ==============================================================

4. Cells
========

The subsystem instantiates three cells, each with a silicon view and an FPGA view
of the same ports. Every flop behind a cell is written with the cell's enable, so the
views are cycle-identical at the subsystem boundary.

.. table:: Cell views

   =======================  =====================================  =====================================
   Cell                     Silicon view                           FPGA view
   =======================  =====================================  =====================================
   clock_gate               gated_clock = clock AND (enable OR     gated_clock = clock, gated_enable =
                            test_enable), latched while the clock  enable OR test_enable
                            is low, gated_enable = 1
   register_clock_divider   register_clock = every other core      register_clock = clock,
                            pulse through a gating latch,          register_enable high in every other
                            register_enable = 1                    cycle
   sram_1r1w                behavioural macro; a read of the word  block RAM (DP16KD), no LUT RAM; 1,025
                            being written returns unknown          to 2,048 words of a width that is a
                                                                   multiple of 9 take one 2,048 x 9
                                                                   block per 9 bits, so 1,536 x 72 takes
                                                                   eight; other widths of that depth
                                                                   are split at word 1,024 with the two
                                                                   outputs ORed
   =======================  =====================================  =====================================

The clock gate has the ports clock, enable and test_enable in and gated_clock and
gated_enable out. The register clock divider has clock and reset_n in and
register_clock and register_enable out. The SRAM cell has clock, write_enable,
write_address, write_data, read_enable and read_address in and read_data out, with
the read data one cycle after read_enable and held otherwise. The register clock
has its first edge at the second core edge after the reset ends, the cycle in which
register_enable is first high in the FPGA view.

5. Host bridge
==============

The host reaches the register bus through the USB FIFO chip in 245 synchronous FIFO
mode, 32 bits at 100 MHz. Every word is 32 bits, sent with all four byte enables
set. A word with a byte enable clear is discarded and counted as an error. A request
starts with a header word, and the bridge answers every request except NOP with a
status word.

No part is named for the chip, so the bridge assumes only the following cycle rules, all
at rising edges of the chip's clock. The chip drives the data and byte enable pins
while OE_N is low, and the bridge pulls OE_N low one cycle before RD_N. A word moves
at every edge at which RXF_N and RD_N, or TXE_N and WR_N, are low, and at no other
edge. The bridge holds WR_N low for one cycle per word and sends the word again when
TXE_N was high at that edge.

.. table:: Request header

   =======  ==========  ====================================================
   Bits     Field       Meaning
   =======  ==========  ====================================================
   31:28    opcode      0 NOP, 1 WRITE, 2 READ, 4 DMA_WRITE, 5 DMA_READ
   27:26    reserved    zero
   25:16    count - 1   words to transfer, 1 to 1024
   15:0     address     first word address, rising by one per word; for DMA
                        the first word offset inside the slot, 0 to 11,007
   =======  ==========  ====================================================

The requests and their responses are given below. The slot word of a DMA request
carries the slot in [7:0], and its other bits are ignored.

.. table:: Requests and responses

   ==========  =====================================  =========================================
   Opcode      Host sends                             Bridge returns
   ==========  =====================================  =========================================
   NOP         header                                 nothing
   WRITE       header, count data words               status
   READ        header                                 count data words, then status
   DMA_WRITE   header, slot word, count data words    status
   DMA_READ    header, slot word                      count data words, then status
   other       header                                 status 1
   ==========  =====================================  =========================================

The status word repeats the header with bits 27:26 set to the status given below.

.. table:: Status codes

   ====  ============  ==================================================================
   Code  Name          Meaning
   ====  ============  ==================================================================
   0     done          every word transferred
   1     unsupported   opcode not decoded, no words transferred
   2     bus timeout   a register access not ready in time, or a DMA request that the
                       HyperRAM did not complete
   3     rejected      DMA request refused by its checks, cause in DMA_STATUS
   ====  ============  ==================================================================

A register access that is not ready in any of 256 register-enable cycles (10.24 us)
is abandoned, a read returns 0 for it, the status becomes 2 and the request goes on with
the next address. Registers behind a port in reset therefore answer with status 2.
Reference writes use WRITE with a count of up to 256, one request per reference
column. An address outside the ranges of section 2 completes at once, reads 0 and
ignores writes.

A DMA request moves count words between the host and HyperRAM words slot x 11,008 +
address onwards. It is checked when its slot word arrives and rejected when the slot
is above 189, when address + count exceeds 11,008, when the slot is held or
requested by the trace writer or the replay reader, or when a DMA_WRITE addresses a
slot of a usable trace ring. The causes are added to DMA_STATUS. A rejected
DMA_WRITE still takes its count data words and writes nothing, and a rejected
DMA_READ still returns count words, all zero, before its status. An accepted request
holds its slot until the HyperRAM has completed its last word, and the bridge takes
or gives its words at the pace of the USB FIFOs, stalling rather than dropping.

A DMA request gets status 2 when a HyperRAM burst ends with an error (a reset of the
hram domain alone, RESET# held low through HRAM_CONTROL[1], or a read that gets no
strobe in time) or is not accepted within 16,384 core cycles (328 us). No further
burst is issued for it, the rest of a DMA_WRITE's data words are taken and dropped,
and the rest of a DMA_READ's words are returned as zero. A reset of the USB domain
alone drops a DMA request under way whole, as it does every other request. The
HyperRAM burst in flight then completes, no further burst is issued and the slot is
released.

A DOMAIN_RESET write with [0] (core) or [3] (usb) set (section 2.2) resets the
bridge's FIFOs and bus master, which would cut a request that the host sends after
its status. The bridge therefore reads no word from the USB chip from that write
until the reset requests end at the 1,057th core edge (21.14 us). A word read while
the core reset leaves its synchronizer, three core cycles more, waits in the
bridge's receive buffer. The write's status word is sent first, and a request sent
after it waits in the chip and is read whole once the reset has ended. The host
sends nothing between such a write and its status, because the words that the bridge
holds when the reset comes are lost. DOMAIN_RESET is the last word of its WRITE
request, because words after it would wait through the reset and then be decoded as
headers. A status word that the chip refuses (TXE_N high) for the whole 20.50 us
before the reset is lost as well.

6. Top-level ports
==================

Every pin of the image, its bank, site and I/O standard is given in the pin and bank
plan, which is generated with the constraints from the device database. The port
groups are listed below.

.. table:: Top-level port groups

   ====================  =====  ================================================
   Group                 Pins   Use
   ====================  =====  ================================================
   osc_clock             1      25 MHz board oscillator, main PLL reference
   board_reset_n         1      board reset, active low
   rx_clock, rx_frame,   36     sample link, 16 data, clock and frame LVDS pairs
   rx_data[15:0]
   tx_clock, tx_frame,   12     weight link, 4 data, clock and frame LVDS pairs
   tx_data[3:0]
   HyperRAM              14     CS#, CK and CK#, RWDS, DQ[7:0], RESET#, and
                                hram_rwds_sense, a second input on the RWDS net
   USB FIFO bridge       45     32 data, 4 byte enables, RXF_N, TXE_N, WR_N,
                                RD_N, OE_N, SIWU_N, WAKEUP_N, RESET_N, clock
   ====================  =====  ================================================

7. Trace record
===============

Each HyperRAM slot holds a matrix and the record of its solve in 32-bit words
(specification section 11.1). A 64-bit value takes two words, bits [31:0] at the
lower address. The layout is given below in words from the first word of the slot.

.. table:: Slot layout

   ================  ==========================================================
   Words             Contents
   ================  ==========================================================
   0 to 8,191        matrix: sample i = k x n + c (row k, column c) in word i,
                     sample word format; words from m x n on are not read by
                     replay and not written by a copy, except that a copy of
                     an odd m x n writes zero into word m x n
   8,192 to 8,199    status block: H0, H1, T0 and T1 of the weight frame
   8,200 to 10,023   R rows packed: entry e at word 8,200 + 2e, row i = 0 to
                     n - 1 and within it j = i to N - 1, in the R store's word
                     format; the entries j >= n of row i are Q^H B
   10,024 to 10,791  weights in weight frame order, weight w at word
                     10,024 + 2w (W[k][c] for k = n - 1 down to 0, c = 0 to
                     r - 1)
   10,792 to 11,007  not written
   ================  ==========================================================

Row i has N - i entries, so the R rows take n x N - n (n - 1) / 2 entries, at most
912 (1,824 words), and the weights n x r entries, at most 384 (768 words). Words of
the R and weight areas beyond a record's own entries keep older contents.

The record of a link matrix goes to the ring slot that holds its copy. The copy
first writes zeros over the slot's status block and then the matrix. The record of
a replayed matrix goes to the record words of the replayed slot, and its matrix
words stay as the host loaded them. Every record also first writes zeros over the
status block, then the R rows and the weights as they come, and the status block
last. A copy or record whose burst fails writes nothing more into the slot. TRACE_RECORDS counts a
record once its status block is in the HyperRAM, so a DMA_READ issued after the
count has moved returns the complete record unless a later copy has taken the slot
since. A status block of zeros therefore marks a record that is incomplete or
failed, or a slot whose copy has started again. A host reads the status block
before and after the rest of the record, and takes the record as consistent when
both reads are equal and not zero (H0 carries the sequence number).
