# nepheline-qrd

Pre-silicon FPGA prototype of a beamforming chip's QR solver on an LFE5U-85F-8 in
CABGA381. The solver subsystem (rtl/subsystem, rtl/cells) is the silicon RTL. The
platform (rtl/platform) carries it on the FPGA with the LVDS sample link, the LVDS
weight link, the USB host bridge and the HyperRAM I/O.

## Test command

    make test

CI runs `.ci/run`, which installs the Debian packages it needs and calls the command
above. It lints every RTL file and document, runs the model's tests, the unit and
subsystem testbenches against the bit-exact model, the trace port and HyperRAM
controller tests, the link tests, the top-level short-frame test with a HyperRAM
device model, the four-state reset run of the whole image and its gate-level
testbench on the RTL, the deletion guard check and the scan for compares that the
synthesis maps wrongly, synthesizes the whole image, checks that no rx or tx clock
path of the netlist is deeper than 6 LUT levels, checks the image's reset assertion
crossings, and checks that the image fits the device. `.ci/run` with an empty HOME
passed on a clean clone of 8896e51 in 384 s (`make -j15 test`), and on c4218b5 in
418 s while four seeds of the image were routing on the same machine.

## Layout

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, pin plan, clock and reset plan, floorplan |
| model/ | bit-exact C model, float32 reference, case generator, accuracy tools |
| rtl/subsystem/ | solver subsystem (silicon RTL) |
| rtl/cells/ | clock gate, register clock divider and SRAM cells, silicon and FPGA views |
| rtl/platform/ | top level, PLLs, LVDS receiver and transmitter, USB bridge, HyperRAM PHY |
| rtl/sim/ecp5/ | simulation models of ECP5 primitives that Yosys has no model for |
| constraints/ | pins and clocks (written by flow/pin_plan.py) |
| flow/ | synthesis, place and route, pack and report scripts |
| formal/ | Murphi model of the column buffer hand-off |
| tests/ | unit, subsystem, link and top-level testbenches, cases, planted faults |
| runs/ | records of the runs that decided something |

## Make targets

| Target | What it does | Where |
|---|---|---|
| `make test` | lint, model tests, unit and subsystem tests, trace port, HyperRAM controller, link and short top-level tests, four-state reset run of the whole image, the whole image's gate-level testbench on the RTL, deletion guard, constant compare scan, synthesis, link path depth, reset assertion crossings and fit | CI |
| `make full` | full-length runs: every case at full size on both cell views, exhaustive reciprocal square root, long wrapped-against-unwrapped runs, accuracy distribution, narrow frames back to back at every n below 8 | outside CI |
| `make pnr` | place and route of the image on four seeds, receive I/O trial, unit timing out of context | outside CI |
| `make signoff` | four-state reset runs of the subsystem, link units and whole image, line coverage, gate-level smoke tests of the subsystem and of the whole image's netlist with their planted faults, comparisons that synthesis maps inverted | outside CI |
| `make model` | Murphi models of the buffer hand-off and the HyperRAM slot holds (needs the Debian package rumur) | outside CI |
| `make results` | every target above, with `ooc-hyperram`, `ooc-qrd_engine`, `rounding-floor`, `memory-area` and `unit-area`, which none of them calls | outside CI |

build/ holds every output and is never committed.

`make results` rebuilds every figure of the Met table below from the checked-out
tree, except the ones listed here, which no target of this tree can make:

* The routed images of 776a735 and e54b8cb (without the HyperRAM side) and of
  ae12b88 (the complete image before the compare fix of 1a082c7). `make pnr-flow`
  routes the netlist of the checked-out tree, so these need a checkout of those
  commits.
* The routing demand figures, which `flow/congestion.py` computed by hand from the
  placements of 776a735 and c1dee36, the engine's TRELLIS_COMB count of the area
  cuts, counted by hand from an out-of-context pack log, and the platform alone
  (c61c73f), which was routed with the subsystem stubbed. No target runs these.
* The "before" half of each before-and-after figure (area cuts, second area pass,
  capture-write steering) and the counts quoted for older commits. These come from
  earlier trees, and the targets rebuild only the figure of the current one.

## Status

The solver subsystem is built at full size (8 lanes, 8 column banks, 256 x 44
columns) and matches the bit-exact model bit for bit. The platform, with every pin,
both PLLs, the LVDS links, the USB bridge with host DMA, and the HyperRAM controller,
trace copier and replay path, runs end to end in the top-level testbench against a
HyperRAM device model. Replayed matrices give weights equal to the model bit for bit,
at full size too, and trace records read back by DMA equal the captured samples and
the model's R, Q^H B and weights (`make test-top`, `make full-hram-top`,
runs/hram/record.md). The whole image packs into 92 percent of the LUT sites, all 208
block RAMs and 108 multipliers, and its synthesized netlist replays a 16 x 4 matrix and
a 64 x 16 case with twelve references bit for bit in the gate-level test (d6f5585,
`make signoff-gate-top`). Four faults of the 42df890 image are mended in fb73447: a
start word flushed before the capture writer took it, narrow frames tearing at full
rate, a stopped host holding the solve in progress through the trace port, and the usb
and core resets reaching the other domain's flip-flops between its edges. A fifth, the
column scales of a frame torn on its last segment landing in the next capture, is
mended in 67d439f (runs/design_faults/record.md).

The complete image is placed with every block RAM and multiplier on a floorplan site
(doc/floorplan.rst). The receiver and the transmitter, and inside the receiver its
logic and the bridge FIFO, keep their own hierarchy levels in synthesis, so Yosys maps
their paths against their own deepest path and not against the image's 15-level core
paths. No rx or tx path of the netlist is deeper than 6 LUT levels (`make
link-depth`, in CI), where the netlist of 1a082c7 had 14 and 11 (runs/ooc/lvds_link.md).

`make pnr-flow` on a clean clone of 67d439f closed all four seeds with every clock
met (`make pnr-flow`: 2 passed, 0 failed). Seed 7, the committed seed, gives core
54.68 MHz against 50, rx 137.85 against 125, tx 187.90 against 125, usb 140.47
against 100 and hram 139.94 against 50; across the seeds core is 54.68 to 59.06, rx
137.85 to 151.42, tx 184.84 to 189.90, usb 135.06 to 140.65 and hram 139.94 to
157.04 MHz. No seed has a hold violation, every crossing is inside its bound, 176 of
176 I/O checks pass and the bitstream packs on each (runs/full_image/record.md,
fourteenth run). The images of fb73447 and 42df890 closed as well (thirteenth and
twelfth runs), and 42df890 is the one the first four faults were found in. The routed images of ae12b88 and earlier are timing
results only (known issue 13).

### Release image

The release image is the complete image of 67d439f (synthesis key 91137036c2d4),
which holds the five repairs of runs/design_faults/record.md. 59e6811 changes one
comment of capture_writer.v, keeping its line count, and its flow netlist (key
79f07564df0e) is byte for byte the same JSON. Later commits change tests, records,
documents and flow checks only, so they synthesize that netlist too. The image is
sized for twelve reference columns, so both sizes are given. `make results` was not
run from a clean clone in one go; the figures below come from the targets named
beside them, each run once on the commit named, and the commits after 67d439f carry
its RTL. The image of fb73447, the previous release, closed every clock too
(runs/full_image/record.md, thirteenth run).

| Requirement | r = 8 (256 x 40) | r = 12 (256 x 44) | Commit, run |
|---|---|---|---|
| Solver bit for bit against the model on random, rank-deficient and ill-conditioned matrices | every committed case on both cell views, the full-size random, rank-deficient and ill-conditioned (1e2, 1e4, 1e6) cases among them | random, rank-deficient and ill-conditioned (1e2, 4.6e3, 1.2e6) 256 x 44 cases on both cell views, R words included | d6f5585, `make full-verify`, 56 of 56 logs; the engine's RTL is unchanged since 9c6f456 (`make engine-full-size` 100 of 100 on each view) and df4ca43 (`make full-engine`) |
| Accuracy bar, model error at most twice the float32 reference's | 1,102 of 1,102 full-rank cases, r = 1 to 12; median model error at full size 2.2e-7 (random), 8.0e-7 (1e2), 1.3e-5 (1e4), 2.6e-2 (above 1e6) | same run; 2.2e-7, 7.4e-7, 1.2e-5, 2.9e-2 | 9c6f456, `make accuracy`, runs/accuracy/record.md |
| Replayed weights bit for bit in full-image simulation | 3 of 3 replayed matrices, link frames dropped and counted; the looped two-slot list's record read whole | 3 of 3, and the same steps | 67d439f, `make full-hram-top`, 28 of 28 at each size |
| Clock-loss test | in the image, TORN and CLOCK_LOSSES up by one and weights again 346.8 us after the return (limit 1 ms) with no host action; at full size during a solve: flagged 0.161 us after the last edge (limit 10 us), the solve in progress finished in 50,807 cycles, TORN up by one, relock 319.6 us and captures 328.0 us after the return | flagged 0.172 us, 59,274 cycles, relock 319.9 us and captures 328.2 us after the return | 67d439f, `make test-top` (60 of 60) and `make full-steps-top` |
| Link at full rate, drops counted, no matrix torn | SOLVED 6 + DROPPED 108 + TORN 0 = FRAMES_SEEN 114 - LOST_FRAMES 0, and the rule exact at every later check; nine dropouts each torn and counted, relock 309.5 to 320.0 us; narrow frames (n = 1 to 7) back to back with none torn and no overflow | 6 + 135 + 0 = 141 - 0; the same dropouts and narrow frames | 67d439f, `make full-top`, 40 of 40 at each size, and `make full-narrow-top`, 42 of 42 sizes |
| Full-size solve within 60,000 cycles | 50,807 cycles, recorded with host DMA running and with the next copy waiting for its slot | 59,274 in the same runs | 67d439f, `make full-hram-top` and `make full-steps-top` |
| Every clock met with hold, committed seed and one other | all four seeds closed; seed 7: core 54.68 (50), rx 137.85 (125), tx 187.90 (125), usb 140.47 (100), hram 139.94 (50) MHz, no hold violation, crossings inside their bounds (closest 6.99 ns against 8.00), 176 of 176 I/O checks | the same image | 67d439f, `make pnr-flow` (2 passed, 0 failed), runs/full_image/record.md, fourteenth run |
| Packed for CABGA381 | bitstream of every seed; `make bitstream` hands out seed 7's | the same image | 67d439f, `make pnr-flow` and `make bitstream` |
| Resources | 77,239 LUT4 (92.3 percent), 48,399 flip-flops, 208 of 208 block RAMs and 108 of 156 multipliers packed; by unit in the table below | the same image | 67d439f, `make pnr-flow`; c2c17ba (the netlist of 67d439f), `make unit-area` |
| Sign-off | gate-level test of the routed netlist 12 of 12 with a 64 x 16 case at r = 12; subsystem netlist 24 of 24 and the torn-scales pairs 150 of 150; four-state reset runs 9 of 9; line coverage 96.3 percent (3,867 of 4,017); constant compares 234 of 234; reset assertion crossings clean; self-check 9 caught and the listed miss | | d6f5585, runs/signoff/record.md section 12 |

The resources of the image by requirement unit, from a synthesis with the flow's
options that keeps each unit as a hierarchy level, are given below. LUT sites count a
CCU2C as two; the kept totals are 1,789 LUT sites (2.5 percent) above the flattened
netlist's, so the rows of the flattened part are upper bounds.

| Unit | LUT sites | Estimate | Block RAMs | Estimate | Multipliers | Estimate |
|---|---|---|---|---|---|---|
| Complex FP32 multiply-add lanes (8) | 35,372 | 24,000 | 40 | 0 | 96 | 96 |
| Dot-product reduction and accumulator | 5,926 | 6,500 | 0 | 0 | 0 | 0 |
| Reciprocal square root and normalize | 1,147 | 1,800 | 2 | 2 | 8 | 8 |
| Column SRAM banks with ECC (8) | 10,792 | 5,600 | 128 | 96 | 0 | 0 |
| Sequencer, R store, back-substitution control | 2,102 | 3,000 | 10 | 8 | 0 | 0 |
| LVDS sample receiver, deskew, speed bridge | 3,693 | 3,200 | 8 | 8 | 0 | 0 |
| LVDS weight transmitter | 1,092 | 900 | 2 | 2 | 0 | 0 |
| HyperRAM controller, trace and replay | 3,802 | 3,300 | 5 | 12 | 3 | 0 |
| USB FIFO bridge, register bus, host DMA | 913 | 2,600 | 1 | 6 | 1 | 0 |
| Outside the requirements' units (capture writer, reference store, trace copier, engine control, registers, supervisor, clocks) | 8,545 | | 12 | | 0 | |
| Total | 73,384 | 50,900 | 208 | 134 | 108 | 104 |

Every figure below names the commit and the record in runs/ that it comes from.

### Met

| Item | Figure | Commit, record |
|---|---|---|
| Model against its own soft binary32 tests | 26,976,089 arithmetic checks, 54 model and 355 tool checks passed | 544f181, `make test-model` |
| Accuracy bar (model error at most 2 x float32 reference) | 1,102 of 1,102 full-rank cases, r = 1 to 12, 240 generated ones at full size (120 at r = 12); median model error at 256 x 44 2.2e-7 (random), 7.4e-7 (cond 1e2), 1.2e-5 (cond 4.4e3 to 5.5e3), 2.9e-2 (cond 1.2e6 to 1.3e6) | 9c6f456, runs/accuracy/record.md |
| Rank count of accepted pivots | 0 of 12,309 dependent pivots beyond m escape at T = 26 to 36 (12 at T = 32 before); 5 rank cases bit for bit on the engine on both views; cycle counts unchanged | 544f181, runs/accuracy/rounding_floor.md |
| Ill-conditioned class above 1e6 | 90 generated matrices (condition 1.04e6 to 3.5e6) and 5 committed cases (1.17e6 to 4.87e6) meet the bar; the committed ones bit for bit on both views | 544f181, runs/accuracy/record.md |
| Reciprocal square root, correctly rounded | all 2 x 2^23 mantissas at both exponent parities match | 8a818b2, runs/subsystem_tests/record.md |
| Subsystem against the model | 50 of 50 test logs, every committed case on both cell views, limits m = 1, m < n, n = 1, r = 1, r = 12, full size | 8a818b2 and 6172359, runs/subsystem_tests/record.md |
| Twelve reference columns at full size | random, rank-deficient and ill-conditioned (1e2, 4.6e3, 1.2e6) 256 x 44 cases bit for bit on both cell views, R words included; 52 of 52 logs of `make full-verify` | 9c6f456, runs/subsystem_tests/record.md section 6 |
| Wrapped against unwrapped (DR-06) | identical every cycle over 99,364, 108,308 and 455,820 cycles | 8a818b2, runs/subsystem_tests/record.md |
| Full-size solve, engine start to last trailer word | 50,807 cycles (r = 8), 59,274 (r = 12), limit 60,000; the same with recording, host DMA and the next copy waiting over the last R rows for a 1,024-word DMA_READ of its slot (15 of 15 replay steps at each size) | 6172359, doc/specification.rst 3.6; 67d439f, `make full-steps-top` |
| Out of context at 67 MHz | adder 88.8-95.3, multiplier 106.8-114.9, pivot unit 117.3-136.7 MHz | 83ff50a, runs/ooc/ |
| Lane and whole engine at 67 MHz | lane 83.6-85.9 MHz on four seeds; engine 69.3-72.2 MHz on four seeds | b717721, runs/area/engine.md |
| Lane after the second area pass, at 67 MHz | 84.3 and 86.1 MHz on two seeds | 0fee698, runs/area/lane.md |
| Receiver and transmitter logic at 167 MHz | receiver logic with the bridge FIFO as the image maps them 195.20-208.94 MHz, receiver logic alone 196.58-207.64, transmitter 170.21-182.02, four seeds each | 1bde56e, a66aca0 and c7af323, `make ooc-link`, runs/ooc/lvds_link.md |
| Depth of the link clocks' paths in the image (`make link-depth`, in CI) | deepest rx path 5 LUT levels and tx 5 (6 on 42df890), limit 6; the netlist of 1a082c7 fails with 59 endpoints deeper (rx 14, tx 11) | 59e6811 (key 79f07564df0e, the netlist of 67d439f); 42df890, runs/ooc/lvds_link.md |
| Receive I/O on the real pins | places and routes, edge clock across banks 7 and 6 on dedicated routing | 6b115c8, runs/rx_io/record.md |
| Link training and clock loss | good frames 312.2 to 343.7 us after the clock returns; a 30 us loss flagged 0.16 us after the stop; a 48 ns stop retrains | dad6142, `make test-link` |
| Top level, CI steps | 60 of 60: weights bit-exact, reference swap, ECC, clock loss, each domain's reset alone through DOMAIN_RESET in mid-traffic (core, rx, tx, usb, hram), requests sent right after a DOMAIN_RESET answered whole, holds that flush a start word with the frame accounting exact, weight link line code, a replay read time-out (SR-8) and an hram reset in a record burst (SR-10), the replay list index after a stop and a region move, the HyperRAM steps below, a host stopped 400 us in a DMA_READ during a recorded solve (the solve in progress as fast as alone, 123.67 us) and 24 frames of 256 x 1 back to back (none torn, no overflow, 10 lost whole at the receiver) | 67d439f, `make test-top`, runs/design_faults/record.md |
| Start word flushed before the capture writer takes it (`make verify-flush`, in CI) | 142 of 142 on each cell view: after a flush capture_free is high and both buffers FREE, the next replay frame and the next 16 x 8 link frame are solved as sent; 34 failures on each view on 4abb217; the receiver counts a start word offered and not taken once in LOST_FRAMES | 1ff5482, runs/design_faults/record.md section 1 |
| Column scales after a frame torn on its last segment (`make verify-torn-scales`, in CI) | 630 of 630 on each cell view: 26 pairs of a torn frame with a full-scale last word and a frame of small samples whose start word is taken in the next cycle (the 8 x 4 link case, the 6 x 5 replay case and a sweep of 24), each next matrix with its own deficient mask and weights bit for bit; 78 failures on each view on 7db4379; 150 of 150 on the sign-off netlist, 18 failures on that of 7db4379 | 67d439f and d6f5585, runs/design_faults/record.md section 5, runs/signoff/record.md section 12 |
| Narrow frames at full rate (`make full-narrow-top`) | n = 1 to 7 at m = 256, 64 and 9, r = 1 and 12, 42 of 42 sizes with no tear and no overflow, every weight frame bit exact, the accounting rule exact; 38 of 42 on 4abb217 | 67d439f, runs/design_faults/record.md section 2 |
| Reset assertion crossings (`make reset-crossing`, in CI) | no register reads another register across a reset assertion that does not clear it, except the first stage of a synchronizer and loads cleared through a reset synchronizer of the same assertion; 207 loads of 28 registers on 4abb217; self-test 11 of 11 | 1ca124f, runs/design_faults/record.md section 4 |
| Replay and trace in the whole image at full size | 256 x 40 and 256 x 44: 28 of 28 steps at each size; 3 of 3 replayed matrices bit for bit, trace records and the records after a ring wrap equal to the samples, R, Q^H B and weights, the looped two-slot list's record read whole (SR-12); trace with host DMA at 93.6 and 91.7 MB/s of the device's 200 MB/s; recorded solves with DMA_WRITEs running at 50,807 and 59,274 cycles, as unrecorded; 0 protocol errors in 29,422 transactions at r = 12 | 67d439f, `make full-hram-top`, runs/hram/record.md |
| Replay and trace in the whole image (short frames) | matrices loaded by DMA and replayed give weights bit for bit, link frames dropped and counted; trace records read back by DMA equal the samples and the model's R, Q^H B and weights, also past three wraps of the ring with host DMA running (79.6 MB/s of data); slot 190, a range past the slot end, a write into the ring and a write to a slot held by replay rejected; no HyperRAM protocol error in 208 transactions | 7391b38, `make test-top` |
| HyperRAM controller against the device model | 8 of 8 runs, a slow DDRDLLA lock with no transaction before it among them: bursts of 1 to 256 words at latency 6 and 4, read segments of 16 and write segments of 32 words (CS# low at most 0.880 us against the 1 us tCSM), latency doubled by RWDS, identification and CR0, an hram reset in mid-burst with an access right after it, on Verilator and Icarus; four planted device faults caught | 886b622 and 1a082c7, `make test-hram` on clean clones |
| I/O cell use and clock routing (`flow/io_check.py`) | rx trial 42 of 42 and HyperRAM trial 34 of 34 checks; on the routed complete image every port's gearing or I/O register sits in its pad's I/O logic, every edge clock is on dedicated wires and the USB PLL feedback comes from the pin registers' primary clock (176 of 176) | 189931b and ae12b88 seed 11, runs/io_budget/record.md, runs/full_image/record.md (tenth run) |
| HyperRAM PHY and controller on the bank 3 pins | places and routes alone, core 162.97 MHz, hram 166.03 MHz, no hold violation, bitstream packs; out of context at 67 MHz: core 137.3 and 158.1, hram 155.9 and 155.1 MHz | 329416c, runs/hram_io/record.md, runs/ooc/hyperram.md |
| Subsystem trace port | 379 checks of every copied sample and streamed R word against the model, of replay reads and record bursts that fail (SR-8, SR-10, SR-11), and of a 64 x 16 solve whose next copy is held by a DMA request (6,515 cycles, as alone; 46,515 with trace_copy_allow tied high); a held trace port delays the next solve (86, 292 and 2,362 cycles) and never the current one; wrapped and unwrapped identical over 225,448 cycles with trace_copy_allow lowered in windows of 300 cycles | 37e7f18, `make test-trace`, `test-trace-hold`, `test-trace-wrapped` |
| Top level at full rate (`make full-top`) | 40 of 40 at r = 8 and at r = 12, with the HyperRAM steps; SOLVED + DROPPED + TORN = FRAMES_SEEN - LOST_FRAMES + replayed frames exactly at every check (10 + 156 + 9 = 175 at r = 8, 10 + 191 + 9 = 210 at r = 12 after the dropouts); nine DR-04 dropouts each torn, counted and relocked 309.5 to 320.0 us after the return | 67d439f, `make full-top` (49 minutes for both sizes beside `make full-hram-top`), tests/top/README.md section 4 |
| Steps after the HyperRAM steps at full size (`make full-steps-top`) | 256 x 40 and 256 x 44: replay runs 15 of 15 (SR-16, SR-8, SR-10, replay list index, the cycle count step at 50,807 and 59,274 cycles); reset runs 22 of 22 (clock loss during a solve, each domain reset alone and by DOMAIN_RESET, requests answered whole after usb and core resets, frames accounted after the rx reset); 18.4 minutes for the four runs beside `make full-looped-top` | 67d439f, tests/top/README.md section 4 |
| Release image routed by `make pnr-flow` | four seeds, every clock met on each: core 54.68, 55.02, 57.84 and 59.06 MHz (50) on seeds 7, 11, 23 and 42, rx 137.85, 149.05, 151.42 and 142.33 (125), tx 187.90, 184.98, 184.84 and 189.90 (125), usb 140.47, 140.65, 138.99 and 135.06 (100), hram 139.94, 157.04, 151.72 and 155.35 (50); no hold violation; every crossing inside its bound; 176 of 176 I/O checks; bitstreams pack; 860 to 950 s to pack and place and 7,622 to 9,022 s to route | 67d439f, runs/full_image/record.md (fourteenth run) |
| Previous release image routed by `make pnr-flow` | four seeds, every clock met on each: core 57.88, 56.32, 57.72 and 59.86 MHz (50) on seeds 7, 11, 23 and 42, rx 142.63, 128.60, 140.71 and 141.80 (125), tx 189.65, 191.28, 189.54 and 189.18 (125), usb 132.33, 118.78, 128.95 and 130.38 (100), hram 142.86, 150.76, 128.45 and 148.30 (50); no hold violation; every crossing inside its bound; 176 of 176 I/O checks; bitstreams pack | fb73447, runs/full_image/record.md (thirteenth run) |
| Complete image routed by `make pnr-flow` (timing result, known issue 13) | four seeds, every clock met on each: core 58.30, 56.19, 60.75 and 57.37 MHz (50) on seeds 7, 11, 23 and 42, rx 142.98, 135.01, 131.82 and 136.05 (125), tx 171.32, 172.62, 188.96 and 175.72 (125), usb 131.68, 138.48, 122.99 and 140.90 (100), hram 165.56, 157.75, 151.31 and 161.03 (50); no hold violation; every crossing inside its bound; 176 of 176 I/O checks; bitstreams pack; 1,321 to 1,471 s to pack and place and 12,094 to 13,674 s to route | ae12b88, runs/full_image/record.md (tenth run) |
| Image without the HyperRAM side, routed by `make pnr-flow` | seed 11: core 54.43 MHz (50), tx 130.12 (125), USB 130.72 (100), HyperRAM 212.09 (50), rx 110.71 (125, missed); hold bound 0.670 ns, no hold violation; bitstream packs | 776a735, runs/full_image/record.md (seventh run) |
| Image without the HyperRAM side, anchored, routed by `make pnr-flow` | seeds 42 and 11: core 58.45 and 56.87 MHz (50), rx 137.55 and 132.84 (125), USB 142.09 and 149.03 (100), HyperRAM 172.18 and 192.20 (50), tx 102.50 and 106.93 (125, missed); no hold violation; bitstreams pack; routed in 10,604 and 12,757 s | e54b8cb, runs/full_image/record.md (eighth run) |
| Routing demand after the bank slices and anchors | peak tile demand 442 to 219, default router 134,879 to 75,502 arcs left at about the same time | 776a735 and c1dee36, runs/full_image/record.md |
| Platform without the subsystem | every clock met after routing (core 112.6, rx 158.8, tx 242.5, USB 146.6, hram 274 MHz) | c61c73f, runs/full_image/record.md |
| Line coverage, 90 percent target | top-level testbench 96.3 percent of the image's RTL lines (3,867 of 4,017, 60 of 60 steps); subsystem testbench 98.9 percent (1,600 of 1,617); the generated seed table is left out of coverage (5b3e886) because its entries are constants that the exhaustive reciprocal square root run reads | d6f5585, `make signoff-coverage-top signoff-coverage`, runs/signoff/record.md section 12 |
| Four-state reset runs | no unknown control output: subsystem on both cell views, link units and whole image, 9 of 9; the subsystem's run connects every port (a pin check fails on any port left out, as it did without trace_copy_allow), holds trace_ready and trace_copy_allow low for 200 cycles and then releases them, and checks trace_valid, capture_free, replay_selected and weight_traced in every cycle; it offers no trace word, so trace_tag and trace_data are checked in no cycle; the whole image's run is in CI | d6f5585, `make signoff-reset`, runs/signoff/record.md sections 10 and 12 |
| Gate-level smoke test of the whole image | the netlist of the routed image (the JSON of synthesis key 91137036c2d4) replays the 16 x 4 matrix and the case random_m64_n16_r12 (64 x 16, 12 references) bit for bit (12 of 12); a planted rounding fault passes the 16 x 4 matrix and fails the case; 7 of 9 on b5f9d3c, whose netlist had the inverted compares of known issue 13 | d6f5585, `make signoff-gate-top`, runs/signoff/record.md sections 8.8 and 12 |
| Constant compares in the netlist (`make signoff-compares`, in CI) | 234 of 234 compares with no constant left operand; 24 failures on 374b0c8 and 7 of 7 found in tests/cases/constant_compares.v | d6f5585, runs/signoff/record.md section 12 |
| Gate-level smoke test of the subsystem | netlist solves a 13 x 5 case bit for bit (24 of 24) and the torn-scales pairs (150 of 150) | d6f5585, `make signoff-gate`, runs/signoff/record.md section 12 |
| Planted faults of the sign-off checks (`make signoff-selfcheck`) | 9 caught, among them a link-units reset fault (`link_enable` without its reset), the subsystem's and the whole image's multiplier faults and the whole image's rounding fault; the transmitter shift-register fault is the listed miss of known issue 14; a check that cannot build counts as a miss | 1f4afd0 and d6f5585, runs/signoff/record.md sections 8.7, 8.8, 11 and 12 |
| Four-state run of the engine (`make engine-xcheck`, in `make full`) | no unknown control output over 620 cycles of a plain and a recorded solve on both cell views, with a pin check that fails on any engine input left out; it had failed from 329416c on because the testbench left four new engine inputs floating | df4ca43, `make full-engine` |
| Deletion guard | every rule deletes through mk/build_guard.sh; a rule pointed at /bin stops before rm; 24 of 24 checks, 16 fail with a guard that accepts everything | 6606f63, `make test-build-guard`, runs/signoff/record.md section 8.2 |
| Planted faults | 3 of 3 caught | d62b5bd, runs/faults/record.md |
| Column scale of each pivot in CI (`make engine-scale`) | 9 cases, 90 of 90 checks; planted neighbour and column-0 scale faults fail 27 and 15 checks | 1887827, runs/area/engine_control.md |
| Murphi models (`make model`) | 34 of 34: the buffer hand-off models and the HyperRAM slot hold models (messages with the trace_copy_allow port, 4.7 million states in 48 s, and the slot manager pipeline) as built, with the rules of their findings, and every planted fault caught, among them the port with trace_copy_allow tied high | 18602bc, formal/README.md |
| Capture-write steering | verify-stray 200 of 200 on both views (24 failures on the RTL before the fix) | 0cd0ac0 and c32e2b3 |
| Area cuts | memory side 17,022 to 13,341 LUT4; tree level 1 in the lanes, engine 57,293 to 53,130 TRELLIS_COMB; packed image 98.9 to 87.6 percent | ef26d4f and b717721, runs/area/ |
| Second area pass | constant compares in LUTs, capture writer, reference store, link registers, engine control, lane selects; packed image 87.6 to 82.4 percent (68,886 TRELLIS_COMB) | 766b2d8 to 0fee698, runs/area/, runs/full_image/record.md |
| Weight link line code | no undecoded symbol time; the clock restarts on a comma after a tx reset | c4a0363, `make test-top` (26 of 26) |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. The image of 67d439f meets every clock on all four seeds, and the rx clock's
   worst path on every seed runs from the receiver's rx_reset_n register through
   the inverter that makes the IDDRX2F reset, two nets over 133 to 139 tiles. Its
   least slack is 0.746 ns on seed 7 (137.85 MHz against 125); fb73447 had 0.224 ns
   on seed 11 and 42df890 125.19 MHz on seed 23 on the same path. The placer puts
   that register among the receiver's flip-flops, which it also resets, rather than
   beside the rx pins. A gearing reset from a register of its own beside the pins is
   the fix; it is not made, because no change outside the repairs went into the
   routed RTL (runs/full_image/record.md, twelfth to fourteenth runs). The logic
   depth of the rx and tx paths no longer limits them (5 LUT levels each, tx 184.84
   to 189.90 MHz). A seed took 860 to 950 s to pack and place and 7,622 to 9,022 s
   to route, side by side with full-size simulations and the sign-off.
2. No region constraint is used: with nextpnr 0.11.1 the static placer's legaliser
   did not finish with regions, and the HeAP placer found no legal site for a carry
   chain. Every block RAM and multiplier has a fixed site instead (flow/anchors.py,
   doc/floorplan.rst), and the logic follows them. The worst core path of the
   routed image (16.93 to 18.29 ns over 160 to 171 tiles, 67d439f) runs from the
   capture writer's source register through its length logic and ready into the
   receiver's read side, placed beside the receiver's block RAMs at the left pins.
3. The constant nets are routed from one driver each across the die. On 776a735
   `$PACKER_GND_NET` had 2,979 sinks (2,125 of them distributed RAM address bits)
   and `$PACKER_VCC_NET` 384. Local constant drivers (flow/constants.py) moved
   2,541 sinks onto 53 local nets but left the router no faster (134,494 against
   133,075 arcs left after 1,200 s on one placement), so they are not in the flow
   (doc/floorplan.rst section 7).
4. LUT counts above the requirements' estimates. Before the cuts of ef26d4f and
   b717721 the subsystem took about 76,900 LUT sites against about 40,900 in the
   requirements table: eight lanes 37,816 (24,000), reduction tree and accumulator
   10,292 (6,500), column memory 14,476 (5,600), capture writer 7,290. Each binary32
   adder takes about 532 to 577 sites; the adder was reworked once from 797 to 577
   (runs/ooc/fp_add.md). After the second pass one lane takes 4,848 sites out of
   context (3,000 planned). Per-unit counts after the cuts are in runs/area/. The
   HyperRAM side raised the packed image from 68,290 to 76,923 LUT sites (81.6 to
   92.0 percent, 776a735 and 7391b38); 48e87d6 cut 944 of them, and later fixes
   and registers leave 76,940 (92.0 percent, 2d5101c); 1a082c7 packs 77,121
   (92.2 percent), 42df890 packs 77,129, fb73447 77,215 and 67d439f 77,239. With
   every hard block on a floorplan site the complete image routes in about the time
   of the 82 percent one (item 1).
5. Block RAMs: all 208 against 142 planned (8cfc847). Each lane keeps its q cache
   and d store in five block RAMs (40 in all) instead of about 1,700 LUTs each, and
   each column bank buffer and the R store take one 2,048 x 9 block per 9 bits
   (136 in all) so that their nets stay short. The HyperRAM side takes five: the DMA
   buffer, the controller's write FIFO, two in the trace writer and one in the replay
   reader, and 9b42e22 spends the last one on the record queue so that a recorded
   solve keeps its cycle count (SR-7). None is left.
6. The whole subsystem out of context at 67 MHz was placed (92 percent, before the
   area cuts) but not routed (runs/ooc/qrd_subsystem.md), so its figure is open.
7. HyperRAM side, open points:
   * The HyperRAM figures of the clock and reset plan (section 5) are assumed,
     since the project names no part. The DDRDLLA lock time (10 us) is assumed,
     and the word alignment of the read gearing is shown only by the simulation
     models. The controller waits no 150 us power-up time (tVCS), because
     configuring the FPGA takes at least 19.9 ms, which covers it when the
     HyperRAM supply is up no later than the FPGA's own (clock and reset plan,
     section 5.3, pin and bank plan, section 2). That bound takes an assumed
     8-bit port at 100 MHz, since the configuration figures of the device's data
     sheet were not read.
   * A slot replayed under a SIZE with the same m x n but another shape is solved
     from the wrong elements; the specification (section 11.4) makes that the host's
     rule.
   * The replay read of a full-size slot takes 346 to 376 us alone, and holds the
     slot for about 402 us at r = 8 and 412 us at r = 12 while recorded solves run,
     because the arbiter serves the trace writer's record bursts first
     (specification, section 11.4).
   * The board needs a second pin on the RWDS net (hram_rwds_sense, M17), because
     nextpnr takes DQSBUFM's DQSI only from a pad input with no other user.
8. The clock loss is flagged 170 ns after the last edge, inside the 10 us limit but
   above the plan's 80 ns, because of the counter's synchronizer and sampling.
9. The accuracy bar cannot tell the model from the float32 reference on int16 data:
    both gave identical bits on every case, since no subnormal appeared.
10. The release-2 cycle margin is 726 cycles (1.2 percent); lanes 4 to 7 are idle in
    the second back-substitution cycle at r = 12. Recorded solves keep it with host
    DMA running and with the next copy waiting for its slot (59,274 cycles, 67d439f,
    `make full-steps-top`), so nothing on the trace side may add a cycle to a solve.
11. nextpnr does not time the IDDRX2F capture, the handover inside the gearing cells,
    the HyperRAM DQS path or the board side of the USB bridge. Each external interface
    has a budget in doc/clock_reset_plan.rst section 5, and every HyperRAM and USB
    bridge figure, the DELAYF step and the gearing handover windows in it are
    assumed. The USB PLL takes its feedback after a DCCA since 3b2864c, and
    `flow/io_check.py` passes 176 of 176 checks on every seed of the image of
    67d439f, the feedback among them. The USB margins of section 5.4 are recomputed
    from those seeds' routed output-enable delays (4.69 to 5.49 ns); the first write
    word has 0.770 ns on seed 7 and 0.510 ns on seed 11.
12. The EHXPLLL simulation model gives no clocks under Verilator 5.046, so the
    top-level testbench uses its own PLL model.
13. The `-cmp2softlogic` map of Yosys 0.69, which flow/synth.sh uses, inverts the
    strictness of a compare whose left operand is constant (`C < x` becomes
    `x >= C`). Every netlist since 766b2d8 had such cells from
    rtl/subsystem/capture_writer.v (a segment's column group, so deficiency
    thresholds were taken from the wrong column), and every one since 48e87d6 also
    from rtl/platform/slot_manager.v (a replay list was refused unless entries past
    its length were valid). The gate-level test of the whole image found it (7 of 9
    on b5f9d3c). 1a082c7 writes those compares with the constant on the right, and
    `make signoff-compares` in CI fails on any compare with a constant left operand.
    The routed images of 776a735, e54b8cb and ae12b88 carry the fault and are timing
    results only.
14. Weaknesses of the checks, found while they were written or run:
    * The top-level weight sink uses a frame's sequence number only to order its
      search among the frames sent since the last match, so a frame whose weights
      equal those of another recent frame passes. Frames solved against zero
      references after a core reset (copy 0 never written) have zero weights and are
      told apart only by their deficient mask, so they are not order-checked, and the
      zero contents of a never-written block RAM rest on the simulator's start value.
    * The gate-level test of the whole image catches a planted rounding fault in the
      multiplier (halfway products rounded up) only in its case with twelve references,
      where one halfway product of the normalization reaches the weights. The 16 x 4
      matrix does not show it, and a random case of the same size shows it about one
      time in three, so the test proves no rounding mode (runs/signoff/record.md
      section 8.8).
    * `make reset-crossing` judges the assertion of resets only, not their release,
      and not loads reached only through reset pins, output pins or pads. It knows a
      synchronizer by its name and structure. It accepts a load cleared through a
      reset synchronizer of the same assertion, two edges late, on the routed skew
      bound of the clock and reset plan (section 4), which only the crossing figures
      of `make pnr-flow` check.
    * `flow/report.py` checks every clock crossing that nextpnr prints against the
      period of the faster clock, but has no list of the pairs that must appear, so a
      crossing that nextpnr does not print is not checked.
    * The link units' four-state reset run leaves the outputs `lost` (lvds_rx_core)
      and `line_running` (lvds_tx_core) open, so it checks neither, and the
      subsystem's run offers no trace word, so trace_tag and trace_data are never
      checked there.
    * With the capture writer taking its start word at once, the subsystem test of a
      flushed start word (`make verify-flush`) can no longer offer a start word that
      the writer leaves untaken, so it checks the tear that follows a flush after
      the take; the receiver's test checks the flushed, untaken start word.
    * In `make signoff-selfcheck` the planted fault that removes the reset of the
      transmitter's shift registers is a known miss, because the serializer loads
      those registers in its first cycle after reset, so the fault does not reach an
      output. A second fault in the link units' reset run (`link_enable` without its
      reset) is caught, and the self-check gives 9 passed, 1 failed (1f4afd0,
      runs/signoff/record.md sections 8.7, 8.8 and 11).
    * The torn-scales test (`make verify-torn-scales`) sees a column scale carried
      into the next capture only through the deficiency test, because the scales
      are not at the subsystem ports. Each pair checks the premises under which a
      carried full-scale value must flag a pivot, so a small carried value would
      pass. A torn frame of one word, thresholds above 11 and matrices of more than
      about 48 rows are not in it (runs/design_faults/record.md section 5).
15. Found by reading the RTL and not mended. The USB bridge's receive buffer
    (rtl/platform/usb_bridge.v, up to seven words between the pins and the command
    FIFO) is cleared only by the usb reset, while the command FIFO and the bus
    master are also cleared by a core reset. A main PLL unlock resets the core and
    drives the USB chip's RESET_N low. If the chip keeps its clock running in reset,
    the usb domain stays out of reset, and the buffered words of a request cut by
    the unlock are decoded as headers once the lock returns, the effect of SR-9 from
    another reset source. If the clock stops, the USB PLL unlocks and the buffer is
    cleared. The project's figures of the bridge part do not say which, so the case
    is open.
