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
| Host                     | `top_tb.v`               | register writes and reads, DMA_WRITE and DMA_READ in the packet format of `usb_bus_master.v` |
| HyperRAM                 | `tests/hram/hyperram_model.v` | 64 Mb device on the hram pins (RWDS and its sense input on one net), latency doubled at random, protocol checks, see section 3 |
| Matrices and model       | `top_dpi.cpp`            | the antenna samples of link frame f, the reference sets, and the bit-exact solve of `model/` |
| PLL                      | `pll_model.v`            | stand-in for `EHXPLLL`, whose model in `rtl/sim/ecp5` gives no output clocks under Verilator |

Every weight frame is matched against the solves of the link frames that the source
has sent since the last matched one, for every reference set the host has loaded. A
frame passes only when its header carries the programmed size, its sequence number is
new, and its weights, deficient mask and overflow mask equal the model bit for bit, so
the check also shows that matrices are solved in capture order. The capture writer
numbers every start of frame that it sees, so the sequence number, counted on from the
last match, names the link frame that is tried first. The others are tried outwards
from it, because frames that never reach the writer make the frame later than named
and replayed starts make it earlier. A frame that matches none of them therefore
costs one model solve for each frame and set. At full size a model solve takes about
0.1 s and the source sends about 25 frames during one solve of the engine. Frames
differ in column scales from one to the next and every fourth frame has a duplicated
column (DR-02). While an uncorrectable error is armed, a frame marked invalid is
accepted without its weights.

The sink keeps which set each copy of the reference store holds. A core reset makes
copy 0 active (specification, section 10), so the frames captured before the next
commit are solved against it. A copy that has never been written reads zero in the
simulation, and when copy 0 holds no set, as in the full-size reset run, those frames
carry zero weights. Zero references are then tried from the reset until a frame
matches the set committed after it. Zero weights cannot tell apart the frames of one
deficient mask, so such a match does not move the frame from which the order is
checked.

The sink also checks the line code of the weight link. The transmitter's clock stops
while the tx domain is in reset, and the symbol framing starts afresh when the clock
returns, so the sink drops its framing when no clock edge has come for 5 ns. After
every start of the clock the first symbol time must be a comma, completed by the
tenth edge. A symbol time is decoded only when the next edge shows the clock still
running, and one that ends at a stop is counted as cut. Any other symbol time that does
not decode on all five lanes is a line error and is printed with its 10-bit values.

The CI run (`make test-top`) uses 16 x 4 matrices with 2 references, 12 from the
change of size on, 48 x 16 with 4 references in the host stop step, and three idle
symbol times between frames. Its last step sends 256 x 1 frames back to back. It runs
the steps below in order.

| Step                                 | Pass condition                                       |
|--------------------------------------|------------------------------------------------------|
| register read and write through USB  | ID reads 0x51524431, SIZE reads back                 |
| sample link training                 | locked within 1 ms of reset                          |
| weights match the model              | 6 frames bit exact, none bad, DROPPED above zero     |
| reference swap at a matrix boundary  | 4 more frames bit exact after a commit during traffic (DR-11) |
| trace copy enabled                   | 3 frames bit exact with the copier in the hand-off   |
| HyperRAM ready and identified        | HRAM_STATUS[4] set, HRAM_ID_DATA 0x0C810001          |
| DMA write and read back              | 64 words and 1,024 words ending at the slot's last word, equal in the device array and read back |
| DMA to slot 190 rejected             | status 3, DMA_STATUS 1, DMA_READ returns zeros, array unchanged |
| DMA range past the slot end rejected | status 3, DMA_STATUS 2, next slot unchanged          |
| trace ring and replay region set     | ring 20 to 23, replay 40 to 45, REGION_STATUS 0, TRACE_NEXT 20 |
| DMA write into the trace ring rejected | status 3, DMA_STATUS 4, a DMA_READ of the slot accepted |
| replay matrices loaded by DMA        | 3 matrices written to slots 40 to 42 and listed      |
| replayed weights match the model     | 3 replayed frames bit exact in list order, run cleared at the list end, link frames dropped and counted |
| link weights again after replay      | 3 link frames bit exact after the switch back in mid-traffic |
| frames accounted after replay        | the rule below holds exactly, replayed solves taken off SOLVED |
| DMA to a slot held by replay rejected | with the list looping, each of 40 writes is rejected with DMA_STATUS 4 and leaves the word, or lands; the loop bit is then cleared, so the list ends at entry 0 |
| trace records equal the samples, R and weights | 3 ring records: status block equal to the weight frame's header, status, trailer and cycle words, matrix area equal to the link samples, R and weights equal to the model, status block read first and last |
| record of a replayed matrix in the replayed slot | record in the replayed slot equal to the model, TRACE_NEXT unchanged, matrix area unchanged |
| ring of two slots skipped            | copies counted in TRACE_SKIPPED, no record written   |
| trace past one ring wrap with host DMA | TRACE_WRAPS rises while DMA reads return the replay matrix, no copy skipped, no weight frame bad; HyperRAM data rate and CS# low time printed |
| trace records after the wrap         | the last 3 records equal the samples and the model   |
| copy clears the ring slot's status block | with the link paused and then resumed with trace on, every DMA_READ of the second copy's status block that is accepted after TRACE_NEXT has passed the slot and answered before TRACE_RECORDS counts its record returns zeros, at least one such read is accepted, and the record then read back is the new matrix's |
| looped one-slot list with recording holds DMA_READ off | after 2 replayed weight frames, each of 20 DMA_READs of the slot's status block is rejected with status 3 and zeros or returns the complete record of the replayed frame, at least one is rejected, DMA_STATUS[2] set, at least 2 frames replayed bit exact in the loop |
| looped two-slot list with recording, record readable | the record of the first slot, from a frame replayed in this loop, is read whole while the list runs, within two solves at the 60,000-cycle limit (2.4 ms), no weight frame bad; the loop bit is then cleared, and the list must end at entry 0 |
| HyperRAM protocol                    | no error flagged by the device model                 |
| replay frames torn by failed reads, counted | with RESET# held low through HRAM_CONTROL[1] while the list of three slots runs: REPLAY_STATUS[15:8] up by 3 and [31:16] unchanged, TORN up by 3, no weight frame, REPLAY_CONTROL[0] cleared at the list end, the controller ready again, no device protocol error, the rule below holds exactly (SR-16) |
| replay frame with a read time-out torn and counted | the device gives no strobe for the first of the four read segments of the first frame of a list of three (SR-8): exactly one silent read, REPLAY_STATUS[15:8] up by 1 and [31:16] up by 2, TORN up by 1, SOLVED up by 2, the other two frames replayed bit exact and no other weight frame, no device protocol error, the rule below holds exactly |
| record cut by an hram reset in its R burst writes nothing more | a DOMAIN_RESET for hram lands in the data of an R burst of the record of a replayed slot that held a complete record (SR-10): status block read back as zeros, no word of the slot's record area written after the cut and its matrix area unchanged, TRACE_RECORDS unchanged, REPLAY_STATUS[31:16] and SOLVED up by 1, TORN unchanged, the weight frame bit exact, no device protocol error; the list start is moved after each attempt from where the reset fell, and the step fails when 8 attempts miss the burst |
| record after the cut whole           | the next record of that slot equals the model and TRACE_RECORDS rises by 1 |
| replay list index after a stop and a region move | a list of eight slots stopped in the frames of entries 2 and 5 reads REPLAY_STATUS[5:0] 3 and then 6 and continues from 3; with the replay region moved, the ring over the old slots and REPLAY_LENGTH 2 it reads 0, and the start replays the two new slots bit exact, start words tagged with those slots, no HyperRAM read of a ring slot, index 0 at the list end |
| early end of frame                   | TORN up by one, no buffer left in capture            |
| single-bit error injected            | ECC_CORRECTED rises, weights still exact             |
| double-bit error injected            | ECC_FAILED rises, one frame marked invalid           |
| link clock loss for 30 us            | TORN up by one, CLOCK_LOSSES counted, weights again within 1 ms |
| frame accounting after the clock loss | the rule below holds exactly                        |
| USB domain reset alone               | a read queued during the reset is answered, no frame lost |
| core domain reset alone              | reset by DOMAIN_RESET, set-up queued during the reset runs at its end, weights resume, at most one frame cut |
| tx domain reset alone                | reset by DOMAIN_RESET, weights resume, at most one frame cut, the weight link's clock starts again with a comma |
| hram domain reset alone              | reset by DOMAIN_RESET during a 1,024-word DMA_READ, which ends with status 0, or 2 with zeros from the cut on; an ID read queued during the reset returns the device's identification, the next DMA_READ is exact, no device protocol error, no frame lost |
| rx domain retrain by register        | RETRAINS up by one, weights resume                   |
| rx domain reset by DOMAIN_RESET      | DOMAIN_RESET[1] in mid-traffic: the retrain is seen, the lock drops and returns on the live link (LOCK_TIME at most 50,000 cycles), RETRAINS up by one, no weight frame bad |
| frame accounting after the rx reset  | the rule below holds exactly                         |
| usb domain reset by DOMAIN_RESET     | DOMAIN_RESET[3] in mid-traffic: a read queued in the chip once the reset has started is answered and nothing else, CONTROL unchanged, no weight frame bad |
| requests sent right after a usb, a core, and a core and usb DOMAIN_RESET | a 1,024-word DMA_WRITE and a 256-word reference WRITE sent as soon as the status is back (SR-9), each data word a WRITE header: both status words exact and no other word, the DMA data read back whole, CONTROL unchanged by a usb reset and at its reset value after a core reset |
| weights again after the core resets  | set-up restored once after the two core resets, weights bit exact, at most one weight frame cut |
| size changed to 12 references        | 2 frames bit exact at the new size                   |
| hold with a start word in the bridge FIFO | at least one start word flushed unread, 3 frames bit exact after the return |
| frame accounting after that hold     | the rule below holds exactly, LOST_FRAMES up by the start words flushed |
| hold with a start word in the packer | one start word flushed from the receiver's packer and none from the FIFO, 3 frames bit exact after the return |
| frame accounting after that hold     | the rule below holds exactly, LOST_FRAMES up by one  |
| host stopped in a DMA_READ holds no solve in progress | 48 x 16 with 4 references, ring of slots 50 to 52, recording on, one frame at a time: frame A ends at most 12.0 us later than a lone frame, each timed from its start of frame on the sample link to the end of its weight frame on the weight link; the copy of frame B asks for slot 52 before A's weight frame is due and is granted only after the host resumes; the DMA_READ ends with status 0 and exact data; the lone frame, A and B bit exact, no weight frame bad |
| narrow frames at full rate           | SIZE 256 x 1 with r = 1 and the references loaded again while the link is paused, then 24 frames of 64 symbol times with no idle symbol time between them and the link locked throughout: FRAMES_SEEN up by 24, TORN and OVERFLOWS unchanged, SOLVED up by at least one and by exactly the number of weight frames, every weight frame bit exact, FRAMES_SEEN up by the start words delivered plus LOST_FRAMES, SOLVED + DROPPED + TORN up by FRAMES_SEEN - LOST_FRAMES, and the rule below exact |
| weight link line code                | no line error, one clock start for the board reset and one for the tx reset, at most one symbol time cut per stop |

Every start of frame that the receiver counts in FRAMES_SEEN must end up in exactly
one of SOLVED, DROPPED, TORN and LOST_FRAMES, or still be in capture or solve. The
rule is checked where it is exact, with the link paused between frames until STATUS
shows both buffers FREE and the engine idle, so the bridge FIFO is empty and no frame
is in flight:

    SOLVED + DROPPED + TORN = FRAMES_SEEN - LOST_FRAMES

Replay frames never pass the receiver, so with replay as a source the rule takes
the two replay counts of REPLAY_STATUS, frames sent whole ([31:16]) and frames torn
by the reader after their first word ([15:8]):

    SOLVED + DROPPED + TORN = FRAMES_SEEN - LOST_FRAMES + REPLAY_STATUS[31:16] + REPLAY_STATUS[15:8]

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

The host stop step sets up a host that stops in the middle of a DMA_READ of the slot
that the next copy takes, while a recorded solve runs (specification, sections 11.3
and 11.6). The size changes to 48 x 16 with 4 references and the ring to slots 50 to
52. A lone frame is copied into slot 50 and solved, and its record is complete before
frame A is sent. Once A is solving, with its copy in slot 51, the host sends a
1,024-word DMA_READ of slot 52 at offset 0, takes the first 32 words and then holds
TXE_N high for 400 us. Frame B is sent as the host stops, is captured in the other
buffer, and its copy asks for slot 52, which the DMA_READ holds until the host reads
on. The step prints both times, the solve cycles of the lone frame and of A, and
where B's copy asked and was granted. The hold counts as reached when B's copy asked
for slot 52 before the lone frame's time had passed since A's start of frame and was
granted only after the host resumed, and the host resumed later than A's weight frame
was due plus the bound. `+host_stop_only` runs the step alone after the first weights.

Frame A may end later than the lone frame only by what the specification lets
differ between two recorded solves of the same size. At 48 x 16 with r = 4 a record
holds 200 R entries and 64 weights, 264 of the record queue's 288 entries, so no
weight word waits for the HyperRAM (specification, section 11.3). A's SOLVE_START
waits for its copy to be written, and the last burst of that copy can wait at the
arbiter for one DMA burst in flight (section 11.5), a 256-word read of up to about
585 cycles from grant to req_done (section 11.7). The timing points lie on the two
links, so the sample clock drift, the bridge FIFO and weight FIFO synchronizers and
the symbol framing of the weight link add a few cycles. The bound is made up as
follows.

| Allowance                                         | Time     |
|---------------------------------------------------|----------|
| one 256-word DMA read burst, 585 core cycles      | 11.70 us |
| link clock drift, FIFO synchronizers, symbol framing | 0.30 us |
| bound                                             | 12.0 us  |

On ec95256 the lone frame and frame A both take 123.67 us (5,029 solve cycles each).
B's copy asked for slot 52 45.8 us after A's start of frame and was granted 35.8 us
after the host resumed, and every weight frame was bit exact.

The narrow frame step loads the speed bridge where the capture writer is slowest.
For n below 8 the writer writes one row of a bridge word per cycle, so a 256 x 1
frame that the link delivers in 64 core cycles takes it 256. Every frame must still
be captured whole, dropped whole by the writer (DROPPED) or lost whole at the
receiver (LOST_FRAMES), and none may be torn or meet a full bridge FIFO. The counts
are read with the link paused before the frames, and again once no bridge word has
been offered for 10 us and STATUS shows both buffers FREE and the engine idle, so the
rule is exact over the step's own increments. The testbench counts the start words
that the capture writer takes from the link, and the source model counts its idle
symbol times.

`make full-narrow-top` (in `make full`) runs the same step for n = 1 to 7 at m = 256,
64 and 9, each with r = 1 and with r = 12, 42 sizes in all. r = 12 is the largest
value that SIZE takes, and the column buffers hold it at every n below 8 (at most 19
of 44 columns). Each size sends at least 24 frames and at least 1,026 bridge words,
twice what the bridge FIFO and the packer's output register hold, so 33 frames at
256 x 1 and 513 at 9 x 1. The active reference copy is kept while only n changes.
The target starts `+narrow_only +narrow_rows=m` once for each m, three runs at once
with a time-out of 3,600 s each, and a run passes only when it exits with status 0,
its last line counts no failure and all 14 of its sizes report. A value of m outside
the sweep fails the run.

On ec95256 the CI step gives the line below, and `make full-narrow-top` passes all
42 sizes (`full-narrow-top: 3 passed, 0 failed`) with no tear and no overflow. At
256 x 1 the receiver loses about half the frames whole for want of room in the
bridge FIFO (17 of 33 at r = 1, 20 of 33 at r = 12), and at the other sizes the
writer drops most frames whole because both buffers are taken.

    PASS narrow frames at full rate, 256 x 1, r = 1: 24 frames of 64 symbol times sent with 0 idle symbol times between them, locked 1, lock lost 0 times; FRAMES_SEEN +24, start words delivered +14, LOST_FRAMES +10, SOLVED +14, DROPPED +0, TORN +0, OVERFLOWS 0 to 0; 14 weight frames bit exact, 0 bad

`make full-top` runs 256 x 32 matrices back to back at the full link rate, with 8 and
with 12 references, side by side with a time-out of 7,200 s each. It ends with the
HyperRAM steps above from "HyperRAM ready and identified" to "HyperRAM protocol" at
that size (replay of 256 x 40 and 256 x 44 matrices bit exact, trace records read
back, a ring wrap with host DMA and the HyperRAM data rate). It pauses the link and
checks the rule above exactly, with none torn and none lost, then checks that a clock
dropout of 100 ns, 1 us or 5 us at the start (symbol 32), middle or end of a frame in
capture tears that frame and counts it (DR-04), that the solves go on after the
dropouts, and that the rule holds again after them. The capture writer trails the
source by about ten symbol times, so each dropout waits until the writer's row is not
ahead of the source's position, which places it in the frame that the source is
sending rather than the one before. The run ends with the line code check, in which
the board reset gives the only clock start.

At full size the HyperRAM steps are followed by recorded solves with host DMA.
Recording is switched on while 1,024-word DMA_WRITEs to slot 100, outside the ring
and the replay region, run without a pause. Each of three recorded solves must take
exactly as many core cycles from the engine start to the cycle in which its last
trailer word is taken as the unrecorded solve before it, and at most 60,000 (SR-7).
The last written data must read back from the device, and the three records must
equal the samples and the model. The engine start is taken from the engine itself,
because no port shows it. `make full-hram-top` runs the HyperRAM steps and this step
at r = 8 and at r = 12, without the link dropouts of `make full-top`, and
`+full +recorded_only` runs this step alone after the first weights.

The two-slot step reads the first slot just after the weight frame of its solve,
when the replay reader starts that slot's next frame. At full size the read holds
the slot for about 400 us, so the host retries for two solves at the 60,000-cycle
limit, which always contain the time between the end of that read and the slot's
next solve.
`make full-looped-top` runs the two looped-list steps alone at r = 8 and at r = 12
(`+full +looped_only`). After the first weights it sets the regions and loads the
two slots (step "looped lists set up alone"), and a run passes only when both
looped-list steps pass.

`make full-steps-top` runs at both sizes the steps that the short run has after the
HyperRAM steps and that `make full-top` leaves out. It starts two runs a size, four
at once, each with a time-out of 9,000 s, and a run passes only when it exits with
status 0 and its last line counts no failure. `+full +replay_steps_only` starts with
the cycle count step below, then sets the regions and loads the three replay slots
(step "replay steps set up alone") and runs the SR-16, SR-8 and SR-10 steps and the
replay list index step of the table above, followed by the HyperRAM protocol, host
transfer and line code checks. `+full +reset_steps_only` runs the clock loss step
below and the reset steps of the table above, each with its waits set for full-size
solves, followed by the host transfer and line code checks. The options are meant
for full size, and `make test-top` does not use them. With short frames a solve is
shorter than the 1,056 cycles from a DOMAIN_RESET write to the end of its reset, so
the tx reset cannot end in a weight frame, the clock loss step stops the clock while
the writer still takes the frame before, and the cycle count step has no full-size
timing. Those three steps fail there, which showed their checks failing, and the
other steps pass. The added steps are given below.

| Step                                 | Pass condition                                       |
|--------------------------------------|------------------------------------------------------|
| cycle count at the longest trace port hold | at least six recorded solves with host DMA, in five of which the trace port is held for the length of one 1,024-word DMA_READ over the last R entries (below): every solve at most 60,000 cycles from the engine start to its last trailer word, the hold reached at least once, every weight frame bit exact, the DMA data read back exact |
| link clock loss during a solve       | the clock stops for 30 us two symbol times before the end of a frame in capture while the engine solves the frame before it: the loss flagged within 10 us of the last clock edge, the solve in progress ends with its cycle count unchanged, TORN up by one, CLOCK_LOSSES counted, lock and the next start word taken by the capture writer within 1 ms of the return with no host access in between, no weight frame bad |
| frames accounted after the clock loss | the rule below holds exactly                        |
| reset steps of the table above       | as in the short run, and for each domain a transfer waits at its port in the first cycle after its reset ends (table below) |
| DMA burst waiting as the hram reset ends | a 16-word DMA_READ sent so that its first burst reaches the HyperRAM port during the 32-cycle reset: the request is offered in the first cycle after the reset, the DMA ends with status 0 and exact data, no device protocol error; up to 8 attempts, each placed from the last |

The first clock edge of each domain after its reset ends samples the port listed
below. In the hram step of the table above the ID read waits in the bridge behind
the 1,024-word DMA_READ, so the first-cycle access of the hram domain is the DMA
burst of the step added for it.

| Domain | First edge                                  | Transfer that must wait                      |
|--------|---------------------------------------------|----------------------------------------------|
| core   | core clock, core reset released             | a host request in the USB chip (RXF# low)    |
| usb    | USB clock, usb reset released               | a host request in the USB chip (RXF# low)    |
| tx     | core clock, tx reset request ended          | a weight word offered by the subsystem (weight_valid) |
| hram   | core clock, the HyperRAM port's hram_up high | a request at the port (req_valid), a pending identification or a register access |
| rx     | rx clock, the receiver's reset released     | symbols on the link (source sending and running) |

The DOMAIN_RESET for tx is written so that its reset ends about 300 cycles after the
first weight word of a solve, because the weight stream offers words only during a
weight frame. The write is placed from the last solve's first weight word and
corrected from where each reset ended, in up to 4 attempts. The end of the solve
before each attempt is taken at every core edge, because full-size solves follow one
another within a few cycles. At full size the SR-10
step writes the hram DOMAIN_RESET a set time after the engine start of the replayed
solve, corrected after each attempt, because the read of a full-size matrix varies
with the random latency doubling by more than an R burst lasts. Before the SR-16 and
SR-8 steps a full-size run waits 50 us after the link pause, because the weight frame
of the last solve leaves the link up to 16 us after the engine is idle.

The cycle count step sets the worst case that the slot rules allow (specification,
sections 11.3 and 11.6). A COPY that asks for a slot held by a DMA request waits for
that one request, at most 1,024 words. While it waits, its SAMPLES words fill the
trace writer's matrix queue and the copy then stops in the trace copier, while the
writer passes a recorded solve's weight frame only once every R entry is taken.
Recording is on and the link sends one frame at a time.
In each solve the next frame is let in so that its copy asks for TRACE_NEXT 800
cycles before the last R entry of a solve without the hold, and a 1,024-word
DMA_READ of that slot is sent so that its header is accepted 20 cycles before the
copy asks. The first solve has no DMA_READ and gives the place of the last R entry
and of the copy; its line shows DMA status 3 because no DMA_READ is sent. Between
the frames, 1,024-word DMA_WRITEs to slot 100 keep the host DMA running. The hold
counts as reached when the DMA_READ was accepted and the copy waited at least 500
cycles, from before the last R entry of the solve to past it. Each solve's line
gives its cycle count, the DMA_READ and copy request cycles, the last R entry, the
longest port hold and where it ended, and the cycles in which the copy and the
weight words waited.

## 2. Link unit tests

`make test-link` runs the tests below from `tests/link/`.

| Test         | Unit                 | Checks                                               |
|--------------|----------------------|------------------------------------------------------|
| codec        | `enc8b10b`, `dec8b10b` | every code at both disparities against the tables of IEEE 802.3 clause 36, every 10-bit symbol at both disparities (legal, legal only at the other disparity, illegal), a 200,000-symbol round trip, 20,000 single-bit errors flagged at or after the flipped symbol |
| fifo16, fifo512 | `async_fifo`      | order under random stalls with both clocks drifting by 1.5 percent, full at depth plus one, drain to empty, 200 resets of both sides in mid-traffic with no stale word |
| rx           | `lvds_rx`, `link_supervisor` | lane skew spread over one bit (0 to 1,999 ps) and 0.2 percent clock drift: no lock on repeated D0.0, training time on live data, back-to-back frames, a code violation tears one frame, 48 ns clock interruption, 30 us clock loss flagged within 10 us and retrained within 1 ms, a start word offered and not taken before a retrain flushed with no abort word and counted once in LOST_FRAMES, FRAMES_SEEN equal to the start words taken plus LOST_FRAMES at every hold |

The line-code tables are typed in `line_code.h` and are used by the source model, the
weight sink and the codec test, never taken from the RTL.

## 3. HyperRAM device model and unit tests

`tests/hram/hyperram_model.v` is a behavioural 64 Mb HyperRAM with the full 8 MiB
array. It takes the 48-bit command-address on the first three CK clocks, answers
the identification registers (ID0 0x0C81, ID1 0x0001) and CR0 and CR1, and counts
the initial latency from CR0 (codes 0000 5, 0001 6, 0010 7, 1110 3, 1111 4 clocks)
with the third CA clock as the first latency clock. RWDS is high during the
command-address when the latency is doubled: always with fixed latency (CR0[3]),
and otherwise never, always, at random or on every n-th transaction as the
testbench chooses. Write data is masked where RWDS is high, and read data leaves
edge aligned with RWDS, 2 ns after each CK edge. The testbench can leave the next
n memory reads without a strobe (`fault_silent_reads`), as a device that does not
answer would. A linear burst runs on through the
array. The figures below are checked, and each violation is counted and printed.

| Check                         | Limit                                          |
|-------------------------------|------------------------------------------------|
| tCSM, CS# low                 | 1 us at most (parameter `TCSM_PS`)             |
| tCSHI, CS# high               | 10 ns at least                                 |
| tRWR, CS# high to the fourth CA edge | 40 ns at least (where it is measured is assumed) |
| DQ and RWDS setup and hold at CK | 1 ns each                                   |
| tRPH, RESET# high to CS# low  | 200 ns (assumed)                               |
| command-address               | linear burst, reserved bits zero, address inside the array, a supported latency code, no deep power down |
| write                         | whole half-words, no unmasked byte past the end of the array, a register write of exactly two bytes |
| CS# fall                      | CK low, RESET# high                            |

`make test-hram` runs the runs below.

| Run          | Test            | Checks                                          |
|--------------|-----------------|-------------------------------------------------|
| model        | `model_tb.v`    | a bus-level master against the model: identification at the reset latency (first data at clock 15), masked writes read back, word order, RWDS edge alignment, CR0 write to 4 clocks variable (first data at clock 7), doubling on a pattern, and every check above seen to fire on a bad transaction |
| unit         | `hram_tb.v`     | `hyperram_port`, `hyperram_controller` and `hyperram_phy` with the primitive models, core clock 0.13 percent slow against the hram clock: CR0 after reset, identification, 40 random bursts of 1 to 256 words against a scoreboard and the array, 256-word bursts with doubled latency split into segments with CS# low within the model's 1 us tCSM, random doubling, latency 4 variable and fixed, latency 5 refused, a reset of the hram domain alone cutting a write and a read burst (req_done with req_error, every read word delivered, CS# high, no device error, no request accepted in reset) and the request waiting at the port served after it, and no CS# fall while the DDRDLLA model's LOCK is low |
| unit_icarus  | `hram_tb.v`     | the same in Icarus with 12 bursts a phase, where a floating or fought-over pad is unknown |
| dll_slow     | `hram_tb.v`     | the unit run with 8 bursts a phase and the DDRDLLA model locking after 400 edge clock cycles (4 us, `+dll_lock_cycles=400`) instead of 32, so that the lock comes after the 0.96 us from an hram reset to the first transaction |
| fault_read, fault_write, fault_id, fault_cr0 | `hram_tb.v` | a device fault planted (a read bit flipped, a written byte dropped, ID0 changed, CR0 writes ignored); the run passes only when a check reports FAIL |

`make test-hram-top-fault` runs the top-level testbench up to the end of the
HyperRAM steps (`+hram_only`) with a read bit flipped in the device
(`+hram_fault_read`), and passes only when a step reports FAIL. `make full-hram`
runs the unit test with 600 bursts a phase.

## 4. Full-size runs

`make full-top` on a clean clone of dad6142, whose RTL is that of the release
candidate 42df890, passed at both sizes with 40 of 40 steps each (`full-top: 2
passed, 0 failed`) in 5,151 s of wall time, while `make full-hram-top` and the four
seeds of the release image shared the machine. Every figure of the tables below
came out the same: the frame accounting after replay read 17 + 361 + 9 = 387 =
384 - 0 + 3 + 0 at r = 8 and 18 + 421 + 9 = 448 = 445 - 0 + 3 + 0 at r = 12, the
nine dropouts were each torn and counted with relock 309.5 to 320.0 us after the
return, and the recorded solves kept 50,807 and 59,274 cycles.

`make full-top` on a clean clone of f2912ae, in which the record check waits up to
40 us for the weight sink to hold the record's frame, passed at both sizes with 40 of
40 steps each (`full-top: 2 passed, 0 failed`) in 82.8 minutes of wall time, while
`make full-hram-top` and four place-and-route jobs shared the machine. The frame
accounting after replay read 17 + 361 + 9 = 387 = 384 - 0 + 3 + 0 at r = 8 and
18 + 421 + 9 = 448 = 445 - 0 + 3 + 0 at r = 12, the nine dropouts were each torn and
counted with relock 309.5 to 320.0 us after the return, and the two steps that
failed on 886b622 passed. The runs of 886b622 and c54febf that found those misses
are given below.

`make full-top` was run on 886b622 with both sizes side by side, the binary of that
commit started with the commands that the target gives from c54febf on. The run at
r = 8 ended with 39 passed and 1 failed after 4,261 s of wall time, and the run at
r = 12 with 38 passed and 2 failed after 4,868 s. The target therefore fails. Both
runs of `make full-hram-top` shared the machine with them. `make full-top` on c54febf
then rebuilt the binary and gave the same PASS and FAIL lines at both sizes, word for
word, in 5,304 s with the build.

The result of each step at each size is given below.

| Step | r = 8 (256 x 40) | r = 12 (256 x 44) |
|---|---|---|
| register read, size, references, training, first weights | 5 of 5, locked 319.7 us after reset | 5 of 5, locked 319.7 us after reset |
| full rate, every frame counted | pass, none torn, none lost | pass, none torn, none lost |
| dropouts of 100 ns, 1 us and 5 us at symbols 32, 1,024 and 2,040 (DR-04) | 9 of 9 torn and counted, relock 309.5 to 320.0 us after the return | 9 of 9, relock 309.5 to 320.0 us |
| solves go on after the dropouts, every frame counted | 2 of 2 | 2 of 2 |
| HyperRAM steps up to the records after the wrap | 16 of 16 | 16 of 16 |
| copy clears the ring slot's status block | pass | FAIL |
| looped one-slot list with recording | pass, 20 of 20 reads rejected | pass, 20 of 20 |
| looped two-slot list with recording (SR-12) | FAIL | FAIL |
| HyperRAM protocol | 26,919 transactions, 13,478 doubled, longest CS# low 0.880 us, no error | 27,986, 13,949 doubled, 0.880 us, no error |
| recorded solves with 1,024-word DMA_WRITEs (SR-7) | 5 solves of 50,807 cycles, equal to the unrecorded one | 5 solves of 59,274 cycles, equal to the unrecorded one |
| records of those solves | 3 of 3, no word differs | 3 of 3, no word differs |
| weight link line code | no line error, 1 clock start | no line error, 1 clock start |

The frame accounting was exact at every check, as the table below shows. The replay
terms are REPLAY_STATUS[31:16] and [15:8].

| Check | r = 8 | r = 12 |
|---|---|---|
| before the dropouts | 6 + 108 + 0 = 114 = 114 - 0 | 6 + 135 + 0 = 141 = 141 - 0 |
| after the dropouts | 10 + 156 + 9 = 175 = 175 - 0 | 10 + 191 + 9 = 210 = 210 - 0 |
| after replay | 17 + 361 + 9 = 387 = 384 - 0 + 3 + 0 | 18 + 421 + 9 = 448 = 445 - 0 + 3 + 0 |

Each line reads SOLVED + DROPPED + TORN against FRAMES_SEEN - LOST_FRAMES, with the
replayed frames added after replay.

The two misses stay listed. The looped two-slot list fails at both sizes as in the
runs of `make full-hram-top`, with every one of the 30 attempts rejected at its
first read (r = 8 shown):

    FAIL looped two-slot list with recording, record readable: record of slot 40 read whole at attempt 30, 5 frames replayed, 0 bad; slot 40: status block 00000000, DMA status 3, sequence 0 not matched (at 77673.8 us)

The copy step fails at r = 12 only. Its own checks held (402 of 1,353 reads accepted,
no word other than zero), but the record that it then reads back carries a sequence
number that the weight sink had not yet matched, because the record was complete
before its 388-word weight frame had left the link. The cause and the testbench fix
are given in the run record HyperRAM trace, replay and host DMA in the whole image.

`make full-steps-top` was started on a testbench that lacks two waits of the replay
steps and one comment of the commit that adds the target. Its reset runs are given
further below. Its replay runs failed two steps at r = 8 on testbench faults: the ring bounds of "replay steps set up alone" were written while
the trace writer still held the slot of the last status block (REGION_STATUS 1),
and the SR-16 step counted the weight frame of the last link solve, which left the
link after the pause had found the engine idle. The set-up now waits 100 us and the
SR-16 and SR-8 steps wait 50 us after the pause at full size. Both replay runs were
then started again by hand with the target's command, on a testbench that differs
from the commit in that one comment. They took 25.2 minutes at r = 8 and 28.8 minutes at r = 12 while the two
reset runs shared the machine. The results are given below.

| Step | r = 8 (256 x 40) | r = 12 (256 x 44) |
|---|---|---|
| register read, size, references, training, first weights | 5 of 5, locked 319.7 us after reset | 5 of 5, locked 319.7 us after reset |
| cycle count at the longest trace port hold | pass, longest 52,160 cycles against 50,807 without the hold, margin 7,840 | FAIL, longest 60,588 cycles against 59,274 without the hold, 588 over the limit |
| replay steps set up alone | pass | pass |
| replay frames torn by failed reads (SR-16) | pass, 3 torn by the reader, none sent, TORN 0 to 3 | pass, the same |
| replay frame with a read time-out (SR-8) | pass, 1 silent segment in 1,040 reads, 1 torn and 2 sent bit exact | pass, the same |
| record cut by an hram reset in its R burst (SR-10) | pass at the second attempt, cut 48 bytes into the burst | pass at the second attempt, cut 36 bytes into the burst |
| record after the cut whole | pass | pass |
| replay list index after a stop and a region move | pass, index 3, 6, 6, 0, 0, 8 of 8 frames bit exact | pass, the same |
| HyperRAM protocol | 17,565 transactions, 8,803 doubled, longest CS# low 0.880 us, no error | 18,525, 9,261 doubled, 0.880 us, no error |
| host transfers, weight link line code | 0 failed, no line error, 1 clock start | 0 failed, no line error, 1 clock start |
| run | 15 passed, 0 failed, exit 0 | 14 passed, 1 failed, exit 1 |

The cycle count step fails at r = 12. The solves of that run are given below in core
cycles from the engine start. Solve 0 has no DMA_READ and places the others.

| Solve | DMA_READ accepted | Copy asks | Last R entry | Port held, longest run (ends at) | Copy waits | Weight words held | Cycles |
|---|---|---|---|---|---|---|---|
| 0 | none | 57,628 | 58,239 | 1,363 (1,365) | 1 | 153 | 59,274 |
| 1 | 57,329 | 57,441 | 59,775 | 1,789 (59,758) | 2,271 | 2,018 | 60,492 |
| 2 | 57,419 | 57,441 | 59,871 | 1,885 (59,854) | 2,370 | 2,114 | 60,588 |
| 3 | 57,419 | 57,436 | 59,847 | 1,865 (59,830) | 2,348 | 2,090 | 60,564 |
| 4 | 57,419 | 57,437 | 59,868 | 1,886 (59,851) | 2,371 | 2,111 | 60,585 |
| 5 | 57,419 | 57,438 | 59,856 | 1,872 (59,839) | 2,358 | 2,099 | 60,573 |

The 1,024-word DMA_READ holds TRACE_NEXT for about 2,350 cycles (47 us), and the
copy that asks for the slot 20 cycles later waits for all of it. Its SAMPLES words
fill the matrix queue and the word at the head of the trace port is then a SAMPLES
word that the writer does not take, so the R entries behind it wait for about 1,880
cycles. The last R entry moves from cycle 58,239 to about 59,870, the trace writer
holds the weight frame until it has that entry, and the solve ends up to 1,314
cycles late. At r = 8 the same hold costs up to 1,353 cycles (52,160). The
specification's statements that a recorded solve takes as many cycles as one that is
not recorded (section 11.3) and that the trace port never stalls the solve in
progress (interface datasheet, section 1) therefore do not hold when a copy waits
for a slot that a DMA request holds over the last R rows, and at r = 12 the 60,000-
cycle limit of section 3.6 is not met. The cause lay in the trace copier's port
order and the trace writer's acceptance rules.

`make full-steps-top` was run again on fcd653b, in which the trace writer drives
trace_copy_allow and the copier lets a copy word into the port only when the writer
will take it (interface datasheet, section 1), and in which the cycle count step
counts the hold as reached when the copy waits over the last R entry. The four runs
shared the machine with other simulations. Both replay runs passed 15 of 15 in
about 20 minutes. The other steps passed as in the table above, with the SR-10 cut
40 bytes (r = 8) and 52 bytes (r = 12) into the burst at the second attempt, 8,775
and 9,318 doubled transactions of 17,565 and 18,525, and a longest CS# low time of
0.900 us at r = 8, which is the read segment that fails in the SR-8 time-out
(specification, section 11.7). The cycle count step is compared below.

| Cycle count step | 7a95f09, r = 8 | fcd653b, r = 8 | 7a95f09, r = 12 | fcd653b, r = 12 |
|---|---|---|---|---|
| longest recorded solve | 52,160 | 50,807 | 60,588 | 59,274 |
| recorded solves | not recorded here | 7 | 6 | 7 |
| last R entry, solves with the hold | not recorded here | 50,079 | 59,775 to 59,871 | 58,239 |
| copy waits inside the solve | not recorded here | 1,523 to 1,535 | 2,271 to 2,371 | 1,833 to 1,840 |
| longest port hold (ends at) | not recorded here | 1,346 to 1,373 (1,348 to 1,375) | 1,789 to 1,886 (59,758 to 59,854) | 1,346 to 1,367 (1,348 to 1,369) |
| weight words held | not recorded here | 57 | 2,018 to 2,114 | 153 |
| step | pass | pass | FAIL | pass |

The copy now asks about 800 cycles before the last R entry and waits until the end
of the solve and beyond, and every R entry comes at the cycle of the solve without a
DMA_READ. The longest port hold ends about 1,365 cycles after the engine start in
every solve, the one without a DMA_READ included, so it comes before the next copy
asks, and the weight words held are as many as in that solve. At r = 12 every
recorded solve takes 59,274 cycles, as unrecorded, with 726 cycles of margin.

The two reset runs of that target gave the same lines as those of the table below
up to the USB domain reset step, and then spent hours in the weight sink's search.
The sink tried up to 20,000 link frames after the last match, with every loaded
reference set, and each try was a full-size model solve of about 0.1 s.

With the search cut to 40 frames, the frames that set it off were the first two
weight frames of the core domain reset step, the first after the reset. They are
listed below.

| Size | H0 | H1 | Sequence | Weights |
|---|---|---|---|---|
| r = 8 | 0x0001002008000000 | 0x0000001800000000 | 0 | all zero |
| r = 8 | 0x0001002008000001 | 0x0000003000000002 | 1 | all zero |
| r = 12 | 0x000100200C000000 | 0x0000001C00000000 | 0 | all zero |
| r = 12 | 0x000100200C000001 | 0x0000003800000000 | 1 | all zero |

Both are legitimate frames. The core reset makes reference copy 0 active and keeps
its contents (specification, section 10, and interface datasheet, section 2.1), and
the run loads set 1 only, which the first commit put in copy 1. The CONTROL write
queued during the reset enables capture before set 3 is loaded and committed, so the
first frames after the reset are solved against a copy that was never written. With
zero references every weight is zero and only the deficient mask depends on the
frame. Their sequence numbers restart at 0, as section 10 states. The short run
loads set 2 before this step, so there copy 0 holds a loaded set and the same frames
match. The sink now keeps which set each copy holds and tries zero references after
such a reset, and it searches only the frames sent since the last match, from the
one that the sequence number names (section 1).

The two reset runs then ran to their end and found two testbench faults that the
short run cannot show. The tx reset step waited for the end of the solve in progress
by polling every 1 us, which never saw the few cycles between two full-size solves.
Every attempt ran into its 4 ms deadline and wrote DOMAIN_RESET at a fixed phase of
the solve. The resets ended at cycles 49,171 to 49,195 of the solve in three
attempts at r = 8 and at 24,028 to 24,075 in four at r = 12, against a first weight
word at 50,023 and 58,087, so the step failed after 4 attempts. It now takes the end
of the solve at every core edge. The restore after the two core resets waited 2 ms
for two weight frames, and two full-size solves from a standing start take longer,
so it now waits 4 ms at full size.

`make full-steps-top PVERIFY_STEP_RUNS="reset:8 reset:12"` on 9f6f1c6 passed both
runs with 22 of 22 steps (`full-steps-top: 2 passed, 0 failed`) in 15.4 minutes of
wall time, while two other runs of the testbench and other work shared the machine.
The runs are compared below.

| Run | reset steps, r = 8 | reset steps, r = 12 |
|---|---|---|
| fcd653b, search of 20,000 frames | USB step passed, then in the search until stopped after 22 minutes | the same |
| d43efe2, bounded search | 20 passed, 2 failed (tx reset, restore after the core resets), 22.3 minutes with the build | the same |
| 9f6f1c6, with the two waits fixed | 22 passed, 0 failed | 22 passed, 0 failed |

The two replay runs of the target, started on 9f6f1c6 once the reset runs had ended,
passed 15 of 15 at both sizes in 15.3 minutes, with every recorded solve at 50,807
and 59,274 cycles as before.

The steps of the run on 9f6f1c6 are given below.

| Step | r = 8 | r = 12 |
|---|---|---|
| first weights | 5 of 5 | 5 of 5 |
| link clock loss during a solve | pass: flagged 0.161 us after the last edge, the solve in progress ended in 50,807 cycles as before, TORN 0 to 1, relock 319.6 us and the next start word captured 328.0 us after the return | pass: 0.172 us, 59,274 cycles as before, TORN 0 to 1, relock 319.9 us, start word 328.2 us |
| frames accounted after the clock loss | 6 + 123 + 1 = 130 = 130 - 0 | 7 + 153 + 1 = 161 = 161 - 0 |
| USB domain reset alone | pass, transfer waiting in the first cycle | pass, the same |
| core domain reset alone | pass, SOLVED 2 after the reset, none cut, 2 frames against zero references | pass, the same |
| tx domain reset alone | pass at the first attempt, reset ended 214 cycles after the first weight word with a word waiting | pass at the second attempt, 300 cycles after it |
| hram domain reset alone | pass, DMA_READ cut with status 2 after 190 words, next DMA status 0, ID 0x0C810001 | pass, the same |
| DMA burst waiting as the hram reset ends | pass at the second attempt | pass at the second attempt |
| rx domain retrain alone | pass, RETRAINS 0 to 1 | pass, the same |
| rx domain reset by DOMAIN_RESET | pass, relock 310.0 us after the retrain started, LOCK_TIME 15,482 cycles | pass, 310.1 us, 15,473 cycles |
| frames accounted after the rx reset | 14 + 271 + 0 = 285 = 285 - 0 | 18 + 432 + 0 = 450 = 450 - 0 |
| usb domain reset by DOMAIN_RESET | pass, CONTROL 1 to 1 | pass, the same |
| requests right after a usb, a core, and a core and usb DOMAIN_RESET | 3 of 3, both status words exact, DMA data exact | 3 of 3, the same |
| weights again after the core resets | pass, none cut | pass, none cut |
| host transfers, weight link line code | 0 failed, no line error, 2 clock starts for 2 expected | 0 failed, no line error, 3 clock starts for 3 expected |

A bad frame still fails the step that it comes in. In a copy of the testbench that
flips the lowest bit of the first weight in chosen frames, the full-size reset run
at r = 8 failed the USB step with one bad frame, found bad after 51 frames with one
set in 3.1 s. It failed the core step when the two frames solved against zero
references were made bad, found bad after 85 and 110 frames with three sets in 14.3
s and 4.1 s. The short run of the same copy failed the USB step alone (59 passed, 1
failed), with 46 frames and two sets.

The steps that still run only with short frames are the early end of frame, the
ECC steps, and the two holds with a start word in the bridge FIFO and in the
packer, which follow the change of size to 12 references.

The full-size targets ran again on a clean clone of 67d439f, the RTL of the image
with the column scale mend, two at a time (`make -j2`) beside the route of that image
and the sign-off. `make full-top` and `make full-hram-top` took 49 minutes together,
`make full-steps-top` and `make full-looped-top` 18.4 minutes, and `make
full-narrow-top` and `make test-top` 3.2 minutes.

| Target | Result on 67d439f |
|---|---|
| `make full-top` | 40 of 40 at r = 8 and at r = 12; 6 + 108 + 0 = 114 and 6 + 135 + 0 = 141 at full rate, 10 + 156 + 9 = 175 and 10 + 191 + 9 = 210 after the dropouts, relock 309.5 to 320.0 us |
| `make full-hram-top` | 28 of 28 at each size; trace with host DMA at 93.6 and 91.7 MB/s; 0 protocol errors in 29,422 transactions at r = 12 |
| `make full-steps-top` | replay runs 15 of 15 and reset runs 22 of 22 at each size; cycle count step 50,807 and 59,274 cycles (margin 726 at r = 12); clock loss flagged 0.161 and 0.172 us, relock 319.6 and 319.9 us |
| `make full-looped-top` | 8 of 8 at each size |
| `make full-narrow-top` | 14 sizes and 21 of 21 steps for each of m = 256, 64 and 9 |
| `make test-top` | 60 of 60 |

The figures compared with the earlier runs of this section (frame accounting, relock
times, DMA rates, transaction count, cycle counts and clock-loss figures) came out
the same.
