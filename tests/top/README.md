# Top-level testbench and link unit tests

## 1. Top-level testbench

`top_tb.v` runs the whole image (`qrd_top`) in Verilator with timing. It contains
the models listed below, and every check compares what leaves the image with an
expectation that the testbench forms itself.

| Model                    | File                     | Behaviour                                          |
|--------------------------|--------------------------|----------------------------------------------------|
| LVDS sample source       | `tests/link/lvds_source.v` | 16 data lanes and a frame lane, 8b/10b at 500 Mb/s, forwarded clock with an edge at every bit boundary, per-lane skew, triangular clock drift, clock stop and restart |
| Weight link sink         | `top_tb.v`               | samples the 4 data lanes and the frame lane 1 ns after every clock edge, frames symbols on the comma, checks the line code, rebuilds the 64-bit words of each weight frame |
| USB FIFO chip            | `top_tb.v`               | 245 synchronous FIFO, outputs 1 ns after the clock edge, TXE_N busy for 3 cycles at random, clock with 0.3 percent drift that can stop |
| Host                     | `top_tb.v`               | register writes and reads in the packet format of `usb_bus_master.v` |
| Matrices and model       | `top_dpi.cpp`            | the antenna samples of link frame f, the reference sets, and the bit-exact solve of `model/` |
| PLL                      | `pll_model.v`            | stand-in for `EHXPLLL`, whose model in `rtl/sim/ecp5` gives no output clocks under Verilator |

Every weight frame is matched against the solves of the link frames after the last
matched one, for every reference set the host has loaded. A frame passes only when its
header carries the programmed size, its sequence number is new, and its weights,
deficient mask and overflow mask equal the model bit for bit, so the check also shows
that matrices are solved in capture order. Frames differ in column scales from one to
the next and every fourth frame has a duplicated column (DR-02). While an
uncorrectable error is armed, a frame marked invalid is accepted without its weights.

The sink also checks the line code of the weight link. The transmitter's clock stops
while the tx domain is in reset, and the symbol framing starts afresh when the clock
returns, so the sink drops its framing when no clock edge has come for 5 ns. After
every start of the clock the first symbol time must be a comma, completed by the
tenth edge. A symbol time is decoded only when the next edge shows the clock still
running, and one that ends at a stop is counted as cut. Any other symbol time that does
not decode on all five lanes is a line error and is printed with its 10-bit values.

The CI run (`make test-top`) uses 16 x 4 matrices with 2 references, 12 from the
change of size on, and three idle symbol times between frames. It runs the steps below
in order.

| Step                                 | Pass condition                                       |
|--------------------------------------|------------------------------------------------------|
| register read and write through USB  | ID reads 0x51524431, SIZE reads back                 |
| sample link training                 | locked within 1 ms of reset                          |
| weights match the model              | 6 frames bit exact, none bad, DROPPED above zero     |
| reference swap at a matrix boundary  | 4 more frames bit exact after a commit during traffic (DR-11) |
| trace copy enabled                   | 3 frames bit exact with the copier in the hand-off   |
| early end of frame                   | TORN up by one, no buffer left in capture            |
| single-bit error injected            | ECC_CORRECTED rises, weights still exact             |
| double-bit error injected            | ECC_FAILED rises, one frame marked invalid           |
| link clock loss for 30 us            | TORN up by one, CLOCK_LOSSES counted, weights again within 1 ms |
| frame accounting after the clock loss | the rule below holds exactly                        |
| USB domain reset alone               | a read queued during the reset is answered, no frame lost |
| core domain reset alone              | set-up queued during the reset runs at its end, weights resume, at most one frame cut |
| tx domain reset alone                | weights resume, at most one frame cut, the weight link's clock starts again with a comma |
| hram domain reset alone              | an ID read requested during the reset finishes after it (in its time-out, no HyperRAM attached), no frame lost |
| rx domain retrain by register        | RETRAINS up by one, weights resume                   |
| size changed to 12 references        | 2 frames bit exact at the new size                   |
| hold with a start word in the bridge FIFO | at least one start word flushed unread, 3 frames bit exact after the return |
| frame accounting after that hold     | the rule below holds exactly, LOST_FRAMES up by the start words flushed |
| hold with a start word in the packer | one start word flushed from the receiver's packer and none from the FIFO, 3 frames bit exact after the return |
| frame accounting after that hold     | the rule below holds exactly, LOST_FRAMES up by one  |
| weight link line code                | no line error, one clock start for the board reset and one for the tx reset, at most one symbol time cut per stop |

Every start of frame that the receiver counts in FRAMES_SEEN must end up in exactly
one of SOLVED, DROPPED, TORN and LOST_FRAMES, or still be in capture or solve. The
rule is checked where it is exact, with the link paused between frames until STATUS
shows both buffers FREE and the engine idle, so the bridge FIFO is empty and no frame
is in flight:

    SOLVED + DROPPED + TORN = FRAMES_SEEN - LOST_FRAMES

The counts run from the last core reset, so each check covers every hold since then,
including the retrain by register. The two hold steps set up the hazard in which a
frame is counted by the receiver and then flushed before the capture writer reads its
start word. For the FIFO case the size changes to 12 references, so that the writer's
append (24 cycles) outlasts the time from a clock stop to the hold. The clock stops at
the first rx edge with a start word in the FIFO while the writer is in the first six
columns of its append. For the packer case the clock stops one symbol time after the
receiver counts a start of frame, before its first word is written. A monitor in
`top_tb.v` counts the start words written into and read out of the FIFO, and at every
hold the start words left in the FIFO and in the packer. A step fails when its hazard
was not reached, and LOST_FRAMES must rise by exactly the number of start words that
the monitor saw flushed.

`make full-top` runs 256 x 32 matrices back to back at the full link rate, with 8
and with 12 references. It pauses the link and checks the rule above exactly, with
none torn and none lost, then checks that a clock dropout of 100 ns, 1 us or 5 us at
the start (symbol 32), middle or end of a frame in capture tears that frame and counts
it (DR-04), that the solves go on after the dropouts, and that the rule holds again
after them. The capture writer trails the source by about ten symbol times, so each
dropout waits until the writer's row is not ahead of the source's position, which
places it in the frame that the source is sending rather than the one before. The run
ends with the line code check, in which the board reset gives the only clock start.

## 2. Link unit tests

`make test-link` runs the tests below from `tests/link/`.

| Test         | Unit                 | Checks                                               |
|--------------|----------------------|------------------------------------------------------|
| codec        | `enc8b10b`, `dec8b10b` | every code at both disparities against the tables of IEEE 802.3 clause 36, every 10-bit symbol at both disparities (legal, legal only at the other disparity, illegal), a 200,000-symbol round trip, 20,000 single-bit errors flagged at or after the flipped symbol |
| fifo16, fifo512 | `async_fifo`      | order under random stalls with both clocks drifting by 1.5 percent, full at depth plus one, drain to empty, 200 resets of both sides in mid-traffic with no stale word |
| rx           | `lvds_rx`, `link_supervisor` | lane skew spread over one bit (0 to 1,999 ps) and 0.2 percent clock drift: no lock on repeated D0.0, training time on live data, back-to-back frames, a code violation tears one frame, 48 ns clock interruption, 30 us clock loss flagged within 10 us and retrained within 1 ms |

The line-code tables are typed in `line_code.h` and are used by the source model, the
weight sink and the codec test, never taken from the RTL.
