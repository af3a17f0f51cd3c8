# Design faults: causes, mends and the tests that show them

Sections 1 to 4: tests on 4abb217 (before) and on ec95256 to 1ca124f (after, the RTL
of fb73447, synthesis key 748c7aa909de). Section 5: tests on 7db4379 (before) and on
67d439f (after). Each fault has a test in the project's own testbench that fails
before and passes on the mended RTL. The laid-out images of the mended RTL are in
runs/full_image/record.md (thirteenth run for sections 1 to 4, fourteenth for
section 5).

## 1 Flushed start word

The capture writer started a capture (buffer to CAPTURE, descriptor, sequence
number) in the first cycle in which an idle writer saw a start word offered, and took
the word one cycle later as the first segment. A hold of the rx domain in that cycle
flushes the receiver's output register, whose read side presents an abort only when
a word of the frame was delivered. The writer then waited in TAKING and took the
next frame's start word as the first segment of the stale capture, with its old size
and source.

The writer now takes the start word in the cycle that starts the capture. Its
samples wait in the segment stage, which is loaded at the start and at the first
segment of every later word, and its count and end flag in two small registers,
because a word of n < 8 is written over several cycles. A flush can then remove only
a word that was never taken, which the receiver counts in LOST_FRAMES, and a flush
after the take is a tear with the receiver's abort word behind it.

| Test | 4abb217 | mended |
|---|---|---|
| `make verify-flush`, FPGA view | 35 passed, 34 failed: capture_free low and STATUS 00000002 100 cycles after the flush, the replay frame dropped (DROPPED 1), the 16 x 8 frame solved as 8 x 4 (12-word weight frame) | 142 passed, 0 failed |
| `make verify-flush`, silicon view | the same 34 failures | 142 passed, 0 failed |
| rx testbench, start word offered and not taken at a hold | passes: LOST_FRAMES up by 1, FRAMES_SEEN unchanged, no abort word | passes |

The receiver already counted the flushed start word, so its check shows no fault.
Two planted receiver faults (starts counted as delivered when offered, an abort at
every flush) made it fail. In the mended writer the issue's case takes the start word
at the first edge, so the test sends the receiver's abort and expects the frame torn.

## 2 Narrow frames at full rate

For n < 8 the writer writes one row of a bridge word a cycle. At 256 x 1 a frame
takes it 256 cycles while the link delivers one in 64, and with short solves a
buffer is free at every start, so the bridge FIFO gained about 24 words a frame time
until a word found it full and became an abort.

The bridge FIFO now forms a room flag, set while at least 228 words are free, in
three register stages behind its pointers, and the packer opens a frame only while
it is set. A start without room is lost whole and counted in LOST_FRAMES, and no
count of OVERFLOWS or TORN is made. The 228 words are the 224 of a 256 x 7 frame,
the word its start closes, the packer's output register and two words written while
the flag is formed (specification, section 6).

| Test | 4abb217 | mended |
|---|---|---|
| `make test-top`, 24 frames of 256 x 1, r = 1 | FAIL: SOLVED +20, DROPPED +0, TORN +4, OVERFLOWS 0 to 4 | PASS: LOST_FRAMES +10, SOLVED +14, DROPPED +0, TORN +0, OVERFLOWS 0 to 0, 14 weight frames bit exact |
| `make full-narrow-top`, n = 1 to 7 at m = 256, 64 and 9, r = 1 and 12 | 38 of 42 sizes, all four misses at m = 256 | 42 of 42 |

At m = 256 the mended RTL gave the increments below.

| Size | FRAMES_SEEN | Starts delivered | LOST_FRAMES | SOLVED | DROPPED | TORN | OVERFLOWS |
|---|---|---|---|---|---|---|---|
| 256 x 1, r = 1 | 33 | 16 | 17 | 16 | 0 | 0 | 0 |
| 256 x 2, r = 1 | 24 | 24 | 0 | 7 | 17 | 0 | 0 |
| 256 x 4, r = 1 | 24 | 24 | 0 | 7 | 17 | 0 | 0 |
| 256 x 7, r = 1 | 24 | 24 | 0 | 5 | 19 | 0 | 0 |
| 256 x 1, r = 12 | 33 | 13 | 20 | 13 | 0 | 0 | 0 |
| 256 x 2, r = 12 | 24 | 20 | 4 | 3 | 17 | 0 | 0 |
| 256 x 7, r = 12 | 24 | 23 | 1 | 3 | 20 | 0 | 0 |

On 4abb217 the same sweep counted one overflow with no tear at 256 x 2 and 256 x 3
with r = 12. It was not examined further, since no overflow occurs on the mended RTL.

## 3 Host stopped in a DMA_READ

A copy that waited for its slot hold filled the trace writer's matrix queue, the
writer refused the next SAMPLES word, and the copier kept that word in the trace
port's output register. The R entries of the solve in progress queued behind it, and
the trace writer passes a traced weight frame only once every R entry is in. A host
that stops in a DMA_READ held the solve in progress for as long as it stopped, and a
host that keeps going lengthened a recorded solve at r = 12 to 60,588 cycles.

The trace writer now drives trace_copy_allow, a new subsystem input, high only when
it will take a copy word offered in the next cycle, and the copier loads a copy word
into the port register only after a cycle with it high. A waiting copy stops inside
the copier, and the R entries pass it (interface datasheet, section 1).

| Test | before | mended |
|---|---|---|
| `make test-top`, host stopped 400 us in a 1,024-word DMA_READ, 48 x 16, r = 4 | FAIL on 4abb217: lone frame 123.67 us, frame A 474.30 us (22,560 solve cycles) | PASS on ec95256: both 123.67 us (5,029 cycles) |
| `make test-trace`, 64 x 16, r = 4, next copy held by a DMA request | the same run with trace_copy_allow tied high: 46,515 cycles, stopped at the limit | 6,515 cycles, as alone |
| `make full-steps-top`, cycle count step with the copy waiting over the last R rows | 7a95f09: 52,160 (r = 8), 60,588 (r = 12, FAIL) | fcd653b: 50,807 and 59,274 |

## 4 USB PLL unlock and the bus master

The usb reset was asserted at once from the USB PLL's LOCK and reached the
core-clocked bus master and the core sides of the bridge FIFOs asynchronously. The
bus master's outputs load core registers that no usb reset clears, so some bits of a
write could take the cleared value at the edge that took the write. The main PLL
unlock cleared the usb-side write_ready and read_valid flags in the same way, and
DOMAIN_RESET[2] and the core reset did the same to the weight FIFO and DOMAIN_RESET[4]
to the HyperRAM port.

Each FIFO side and the bus master are now cleared at an edge of their own clock. A
reset of the other domain reaches them through reset_bridge, two flip-flops that
assert and release it on the local clock, and the far side samples the near side's
bridged reset, so both sides are in reset together (clock and reset plan, sections 3
and 4). RTL simulation gives both events zero delay, so the test is the structural
check `make reset-crossing` in CI.

| Test | 4abb217 | mended |
|---|---|---|
| `make reset-crossing` | FAIL: 207 loads of 28 registers not cleared by the assertion they read, the bus master under usb_locked and the USB and weight FIFO flags under the core reset among them | PASS |
| reset-crossing self-test | | 11 of 11, among them a violating case and a Gray count stage cleared through a synchronizer |
| `make test-top`, USB clock stop and each DOMAIN_RESET in mid-traffic | pass | pass (60 of 60) |

The check at first also listed the 18 Gray pointer stages of the far FIFO sides,
which the mend clears two edges after the near side. A load cleared by a reset
bridged from the assertion it reads now counts as cleared, with the skew bound of
the clock and reset plan (section 4), and the report lists those loads.

## 5 Column scales of a frame torn on its last segment

A segment's column scales reach descriptor_scales one edge after its bank writes,
three edges after the segment is issued. A capture start clears the scales at its own
edge, and the clear won only over an update in the same cycle. A short frame (end of
frame before m x n samples) and a long replay frame tear in the cycle of their last
segment, so the writer is idle in the next cycle. A start of frame taken there
cleared the scales one edge before the torn segment's update landed, and the torn
frame's samples counted in the new matrix's scales and so in its deficiency tests
(specification, sections 2.4 and 6). The bank writes were not affected, because they
carry the buffer number of their issue cycle.

In 67d439f slot_valid loads zero in a start cycle. The segment in the segment stage at
a start is dropped, the one a stage further on is overwritten by the clear, and no
segment is issued during a start, which needs the idle state. The other values that
the segment pipeline carries were read for the same fault: the bank writes keep their
issue cycle's buffer, the start word's samples are overwritten only at the end of the
start cycle, and an armed ECC inject taken by a torn frame's write is the case that
the interface datasheet states (section 2.1). A read of the per-frame, per-solve and
per-burst registers of the rest of the subsystem and platform found no other update
that can land after its unit's start.

The test is the new scenario torn-scales of the subsystem testbench, `make
verify-torn-scales`, in CI. It sends a torn frame whose last word holds full-scale
samples and the next frame, of samples no larger than 100, right behind it on the same
source, and checks at the ports that the last word is taken in cycle t and the next
start word in t + 1. The pairs are the link case of 8 x 4 with r = 2 (28 samples,
the last word samples 24 to 27 at 0x7FFF7FFF), the replay case of 6 x 5 with r = 2
(32 samples), and a seeded sweep of 24 short and long frames, the first two 6 x 9
with r = 8. Each next frame's weight frame is compared with the model.

| Test | 7db4379 | 67d439f |
|---|---|---|
| `make verify-torn-scales`, FPGA view | 552 passed, 78 failed: all 26 pairs, for example the 8 x 4 link case with mask 0000000f (model 0), 8 of 8 weights differing and LAST_DEFICIENT 0000000f, the 6 x 5 replay case with mask 0000001f, and 6 x 9 with 000001fc against 000001c0 | 630 passed, 0 failed |
| `make verify-torn-scales`, silicon view | 552 passed, 78 failed, with the same first lines | 630 passed, 0 failed |
| `make signoff-gate`, torn-scales on the subsystem netlist (six pairs) | 132 passed, 18 failed | 150 passed, 0 failed |

Two planted faults were caught. Raising the stall of the source to 30 percent made
the timing check fail (599 passed, 5 failed), and letting an update in the start's
own cycle win over the clear gave 582 passed, 48 failed on both views.

The test sees a carried-over scale only through the deficiency test, because
descriptor_scales is not at the subsystem ports. Each pair therefore checks its own
premises (the next matrix accepted by its own scales in the model, the torn segment
reaching a pivot below min(m, n), and T low enough that a full-scale scale flags a
pivot of m rows of samples no larger than 100). A torn frame of one word, thresholds
above 11 and matrices of more than about 48 rows are not in the scenario. Tears by an
abort word or a start of frame are not in it either; they take no segment in the
cycle of the tear, so their last segment is two stages on at the next start.

## Not checked

- The check does not judge reset release, loads reached only through reset pins,
  or output pins and pads, and it recognises synchronizers by name and structure.
- The bound on which the bridged loads rest is a routed delay, checked only by the
  crossing figures of `make pnr-flow`.
- The full-size reset runs of `make full-steps-top` were not run on the mended RTL
  before the layout.
- The Murphi model of the capture pipeline (formal/capture_pipeline.m) follows the
  bank writes and the buffer hand-off but not the column scales, so it neither shows
  the fault of section 5 nor checks its mend.
