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
device model, synthesizes the whole image and checks that it fits the device. It
took 8.3 minutes on a clean clone of 5936bfc. Since then `make test` also runs
`make test-signoff` (the four-state reset run of the whole image, and the whole
image's gate-level testbench on the RTL) and `make test-build-guard` (every
deletion stays inside build/), which took 122 s on two cores on a clean clone of
52a0e37.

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
| `make test` | lint, model tests, unit and subsystem tests, trace port, HyperRAM controller, link and short top-level tests, four-state reset run of the whole image, the whole image's gate-level testbench on the RTL, deletion guard, synthesis and fit | CI |
| `make full` | full-length runs: every case at full size on both cell views, exhaustive reciprocal square root, long wrapped-against-unwrapped runs, accuracy distribution | outside CI |
| `make pnr` | place and route of the image on four seeds, receive I/O trial, unit timing out of context | outside CI |
| `make signoff` | four-state reset runs of the subsystem, link units and whole image, line coverage, gate-level smoke tests of the subsystem and of the whole image's netlist with their planted faults, comparisons that synthesis maps inverted | outside CI |
| `make model` | Murphi models of the buffer hand-off and the HyperRAM slot holds (needs the Debian package rumur) | outside CI |
| `make results` | every target above, with `ooc-hyperram`, `ooc-qrd_engine`, `rounding-floor` and `memory-area`, which none of them calls | outside CI |

build/ holds every output and is never committed.

`make results` rebuilds every figure of the Met table below from the checked-out
tree, except the ones listed here, which no target of this tree can make:

* The two routed images without the HyperRAM side (776a735, e54b8cb). `make pnr-flow`
  now routes the complete image, so these need a checkout of those commits.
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
HyperRAM device model: replayed matrices give weights equal to the model bit for bit,
at full size too, and trace records read back by DMA equal the captured samples and
the model's R, Q^H B and weights (5936bfc, `make test-top`, 54 of 54; 4c9e101,
`make full-hram-top`, runs/hram/record.md). The whole image, HyperRAM side included,
packs into 92.0 percent of the LUT sites and all 208 block RAMs (2d5101c, `make fit`).
It has not been routed yet. The image without the HyperRAM side was placed and routed
on four seeds, each with a packed bitstream, and each missed one clock: rx on 776a735
without anchors, tx on two seeds of e54b8cb with anchors (runs/full_image/record.md,
seventh and eighth runs). No routed image meets every clock yet.
Every figure below names the commit and the record in runs/ that it comes from.

### Met

| Item | Figure | Commit, record |
|---|---|---|
| Model against its own soft binary32 tests | 26,976,089 arithmetic checks, 54 model and 355 tool checks passed | 544f181, `make test-model` |
| Accuracy bar (model error at most 2 x float32 reference) | 619 of 619 full-rank cases; median model error 1.8e-7 (random), 6.8e-7 (cond 1e2), 1.7e-5 (cond 1e4), 1.4e-2 (cond 1.04e6 to 3.5e6) | 544f181, runs/accuracy/record.md |
| Rank count of accepted pivots | 0 of 12,309 dependent pivots beyond m escape at T = 26 to 36 (12 at T = 32 before); 5 rank cases bit for bit on the engine on both views; cycle counts unchanged | 544f181, runs/accuracy/rounding_floor.md |
| Ill-conditioned class above 1e6 | 90 generated matrices (condition 1.04e6 to 3.5e6) and 5 committed cases (1.17e6 to 4.87e6) meet the bar; the committed ones bit for bit on both views | 544f181, runs/accuracy/record.md |
| Reciprocal square root, correctly rounded | all 2 x 2^23 mantissas at both exponent parities match | 8a818b2, runs/subsystem_tests/record.md |
| Subsystem against the model | 50 of 50 test logs, every committed case on both cell views, limits m = 1, m < n, n = 1, r = 1, r = 12, full size | 8a818b2 and 6172359, runs/subsystem_tests/record.md |
| Wrapped against unwrapped (DR-06) | identical every cycle over 99,364, 108,308 and 455,820 cycles | 8a818b2, runs/subsystem_tests/record.md |
| Full-size solve, engine start to last trailer word | 50,807 cycles (r = 8), 59,274 (r = 12), limit 60,000 | 6172359, doc/specification.rst 3.6 |
| Out of context at 67 MHz | adder 88.8-95.3, multiplier 106.8-114.9, pivot unit 117.3-136.7 MHz | 83ff50a, runs/ooc/ |
| Lane and whole engine at 67 MHz | lane 83.6-85.9 MHz on four seeds; engine 69.3-72.2 MHz on four seeds | b717721, runs/area/engine.md |
| Lane after the second area pass, at 67 MHz | 84.3 and 86.1 MHz on two seeds | 0fee698, runs/area/lane.md |
| Receiver and transmitter logic at 167 MHz | 179.9-197.2 and 173.2-177.2 MHz on four seeds | 2986b92, runs/ooc/lvds_link.md |
| Receive I/O on the real pins | places and routes, edge clock across banks 7 and 6 on dedicated routing | 6b115c8, runs/rx_io/record.md |
| Link training and clock loss | lock 320 to 334 us after live data or the clock returns; loss flagged 0.17 us after the stop; a 48 ns stop retrains | 1a432ad, `make test-link` |
| Top level, CI steps | 54 of 54 (5936bfc; 53 of 53 on 8cfc847): weights bit-exact, reference swap, ECC, clock loss, each domain's reset alone through DOMAIN_RESET in mid-traffic (core, rx, tx, usb, hram), requests sent right after a DOMAIN_RESET answered whole, holds that flush a start word with the frame accounting exact, weight link line code, and the HyperRAM steps below | 5936bfc and 8cfc847, `make test-top` on clean clones |
| Replay and trace in the whole image at full size | 256 x 40 and 256 x 44: 3 of 3 replayed matrices bit for bit, 5 trace records and the records after a ring wrap equal to the samples, R, Q^H B and weights, 23 of 23 steps at each size; trace with host DMA at 104.6 and 101.2 MB/s of the device's 200 MB/s; 0 protocol errors in 3,696 and 4,116 transactions | 4c9e101, `make full-hram-top`, runs/hram/record.md |
| Replay and trace in the whole image (short frames) | matrices loaded by DMA and replayed give weights bit for bit, link frames dropped and counted; trace records read back by DMA equal the samples and the model's R, Q^H B and weights, also past three wraps of the ring with host DMA running (79.6 MB/s of data); slot 190, a range past the slot end, a write into the ring and a write to a slot held by replay rejected; no HyperRAM protocol error in 208 transactions | 7391b38, `make test-top` |
| HyperRAM controller against the device model | 8 of 8 runs (8cfc847; 7 of 7 on 7391b38), a slow DDRDLLA lock with no transaction before it among them: bursts of 1 to 256 words at latency 6 and 4, segments within tCSM (CS# low at most 2.9 us), latency doubled by RWDS, identification and CR0, an hram reset in mid-burst with an access right after it, on Verilator and Icarus; four planted device faults caught | 7391b38, `make test-hram` |
| I/O cell use and clock routing (`flow/io_check.py`) | rx trial 42 of 42 and HyperRAM trial 34 of 34 checks; on e54b8cb seeds 42 and 11 every port's gearing or I/O register sits in its pad's I/O logic and every edge clock is on dedicated wires (173 of 174, the USB PLL feedback fails, known issue 11) | 189931b, runs/io_budget/record.md |
| HyperRAM PHY and controller on the bank 3 pins | places and routes alone, core 162.97 MHz, hram 166.03 MHz, no hold violation, bitstream packs; out of context at 67 MHz: core 137.3 and 158.1, hram 155.9 and 155.1 MHz | 329416c, runs/hram_io/record.md, runs/ooc/hyperram.md |
| Subsystem trace port | 291 checks (5936bfc; 258 on 7391b38) of every copied sample and streamed R word against the model, and of replay reads and record bursts that fail (SR-8, SR-10, SR-11); a held trace port delays the next solve (86 to 2,362 cycles) and never the current one; wrapped and unwrapped identical over 194,854 cycles with the trace port in use | 7391b38, `make test-trace`, `test-trace-hold`, `test-trace-wrapped` |
| Top level at full rate (`make full-top`) | 17 of 17 at r = 8 and at r = 12; SOLVED + DROPPED + TORN = FRAMES_SEEN - LOST_FRAMES exactly, none torn; nine DR-04 dropouts each torn, counted and relocked | f77ee0f, tests/top/README.md |
| Image without the HyperRAM side, routed by `make pnr-flow` | seed 11: core 54.43 MHz (50), tx 130.12 (125), USB 130.72 (100), HyperRAM 212.09 (50), rx 110.71 (125, missed); hold bound 0.670 ns, no hold violation; bitstream packs | 776a735, runs/full_image/record.md (seventh run) |
| Image without the HyperRAM side, anchored, routed by `make pnr-flow` | seeds 42 and 11: core 58.45 and 56.87 MHz (50), rx 137.55 and 132.84 (125), USB 142.09 and 149.03 (100), HyperRAM 172.18 and 192.20 (50), tx 102.50 and 106.93 (125, missed); no hold violation; bitstreams pack; routed in 10,604 and 12,757 s | e54b8cb, runs/full_image/record.md (eighth run) |
| Routing demand after the bank slices and anchors | peak tile demand 442 to 219, default router 134,879 to 75,502 arcs left at about the same time | 776a735 and c1dee36, runs/full_image/record.md |
| Platform without the subsystem | every clock met after routing (core 112.6, rx 158.8, tx 242.5, USB 146.6, hram 274 MHz) | c61c73f, runs/full_image/record.md |
| Line coverage, 90 percent target | top-level testbench 96.1 percent of the image's RTL lines (3,827 of 3,984, 57 of 57 steps); subsystem testbench 98.9 percent (b767d1c); the generated seed table is left out of coverage (5b3e886) because its entries are constants that the exhaustive reciprocal square root run reads | 7782ac4, `make signoff-coverage-top`, runs/signoff/record.md section 8.3 |
| Four-state reset runs | no unknown control output; the whole image's run (2 of 2) is in CI | c7028af and 6606f63, runs/signoff/record.md sections 1 and 8 |
| Gate-level smoke test of the subsystem | netlist solves a 13 x 5 case bit for bit (22 of 22); the netlist carries the capture writer's inverted comparison of known issue 13, which this case does not reach | 52a0e37, `make signoff-gate`, runs/signoff/record.md section 8 |
| Deletion guard | every rule deletes through mk/build_guard.sh; a rule pointed at /bin stops before rm; 24 of 24 checks, 16 fail with a guard that accepts everything | 6606f63, `make test-build-guard`, runs/signoff/record.md section 8.2 |
| Planted faults | 3 of 3 caught | d62b5bd, runs/faults/record.md |
| Column scale of each pivot in CI (`make engine-scale`) | 9 cases, 90 of 90 checks; planted neighbour and column-0 scale faults fail 27 and 15 checks | 1887827, runs/area/engine_control.md |
| Murphi models (`make model`) | 32 of 32: the buffer hand-off models and the HyperRAM slot hold models (messages, 6.1 million states in 69 s, and the slot manager pipeline) as built, with the rules of their findings, and every planted fault caught | e7111be, formal/README.md |
| Capture-write steering | verify-stray 200 of 200 on both views (24 failures on the RTL before the fix) | 0cd0ac0 and c32e2b3 |
| Area cuts | memory side 17,022 to 13,341 LUT4; tree level 1 in the lanes, engine 57,293 to 53,130 TRELLIS_COMB; packed image 98.9 to 87.6 percent | ef26d4f and b717721, runs/area/ |
| Second area pass | constant compares in LUTs, capture writer, reference store, link registers, engine control, lane selects; packed image 87.6 to 82.4 percent (68,886 TRELLIS_COMB) | 766b2d8 to 0fee698, runs/area/, runs/full_image/record.md |
| Weight link line code | no undecoded symbol time; the clock restarts on a comma after a tx reset | c4a0363, `make test-top` (26 of 26) |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. No routed image meets every clock yet, and the complete image with the HyperRAM
   side has not been routed. Without that side, `make pnr-flow` routed two seeds
   against the LPF: seed 11 of 776a735 (no anchors) misses rx at 110.71 MHz on the
   link training logic spread over 124 tiles, and seed 42 of e54b8cb (anchors of
   c1dee36) meets core, rx, usb and hram but misses tx at 102.50 MHz on the frame
   counter's enable (12 cells, 7.20 ns of route), as does seed 11 at 106.93 MHz; the
   other two seeds of e54b8cb were stopped by mistake (runs/full_image/record.md,
   seventh and eighth runs). 33dfdab registers the training controls, the tx counters and
   the bridge output, which lifted the units out of context (rx 200.1 and 194.2,
   tx 194.5 and 194.9 MHz at 167 MHz), but no image with it has been routed. The
   complete image of 329416c placed with core estimates of 35 to 39 MHz, from the
   capture writer's ready crossing the die into the replay reader, which 7c10324
   registers; the run of 7c10324 still had 41,000 to 121,000 arcs left after about
   11,500 s of routing, clearing about 2.4 a second on the best seed, where the
   82 percent image had finished by 10,604 s. Its routing demand estimate peaks at
   262 against 219. 3998d6e
   registers the replay reader's word load and the FIFO full flag, and 2d5101c cuts
   the decoder's disparity check to one LUT; on one placement of 2d5101c the setup
   estimate of flow/placed_timing.py has no rx endpoint over 8 ns and a core worst
   path of 18.40 ns, inside the engine (runs/full_image/record.md). A full place and
   route takes 3 to 4.5 hours a seed for the 82 percent image, not yet the 3 hours
   wanted, and longer for the complete one.
2. No region constraint is used: with nextpnr 0.11.1 the static placer's legaliser
   did not finish with regions, and the HeAP placer found no legal site for a carry
   chain. Only the block RAMs of the rx bridge, the weight FIFO and the weight output
   are fixed beside their pins (flow/anchors.py, c1dee36). The rest of the platform
   logic is placed freely and spreads far from its pins, which sets the rx and tx
   estimates of item 1 (doc/floorplan.rst).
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
   and registers leave 76,940 (92.0 percent, 2d5101c). The complete image routes
   several times slower than the 82 percent one (item 1).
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
   * The review of the HyperRAM design (SR-7 to SR-16, doc/design_review.rst) is
     fixed. The crossing bounds of SR-15 are checked by the route report but have
     not been run on the complete image, which has not been routed.
   * In `make full-hram-top` on a clean clone of 482fb85 the step "copy clears the
     ring slot's status block" fails at r = 12 (27 of 28 steps, 28 of 28 at
     r = 8). Its record check ran in the same microsecond as the record's weight
     frame reached the testbench's weight sink, which looks like a race in the
     testbench (runs/hram/record.md). The looped two-slot list step (SR-12), which
     failed at full size within its old limit of 30 attempts, passes at both sizes.
     Recorded solves with DMA_WRITEs running keep the unrecorded counts, 50,807
     (r = 8) and 59,274 (r = 12) cycles (SR-7).
   * The SR-8 and SR-10 cases run in the trace port testbench; no top-level step
     plants a read time-out or an hram reset timed to a record burst.
   * A slot replayed under a SIZE with the same m x n but another shape is solved
     from the wrong elements; the specification (section 11.4) makes that the host's
     rule.
   * `make full-top` (the link dropouts with the HyperRAM steps at full size) has
     not been run.
   * The board needs a second pin on the RWDS net (hram_rwds_sense, M17), because
     nextpnr takes DQSBUFM's DQSI only from a pad input with no other user.
   * tCSM is taken as 4 us (assumed, industrial grade). A 105 degree part allows
     1 us, which the 128-word segments exceed. The 150 us power-up time is not
     waited for, the DDRDLLA lock time (10 us) is assumed, and the word alignment
     of the read gearing is shown only by the simulation models.
8. The clock loss is flagged 170 ns after the last edge, inside the 10 us limit but
   above the plan's 80 ns, because of the counter's synchronizer and sampling.
9. The accuracy bar cannot tell the model from the float32 reference on int16 data:
    both gave identical bits on every case, since no subnormal appeared.
10. The release-2 cycle margin is 726 cycles (1.2 percent); lanes 4 to 7 are idle in
    the second back-substitution cycle at r = 12.
11. nextpnr does not time the IDDRX2F capture, the handover inside the gearing cells,
    the HyperRAM DQS path or the board side of the USB bridge. Each external interface
    has a budget in doc/clock_reset_plan.rst section 5, and every HyperRAM and USB
    bridge figure, the DELAYF step and the gearing handover windows in it are
    assumed. The USB PLL takes its feedback before its primary clock buffer on the
    routed images of e54b8cb, so the pin registers are clocked late; with the assumed
    figures the USB input hold margin is -2.3 ns and the first write word -2.2 and
    -3.4 ns (seeds 42 and 11). A trial routed the feedback from the buffered clock
    net when a DCCA is instantiated in `clocks.v`'s place, but `clocks.v` is not
    changed (runs/io_budget/record.md). `flow/io_check.py` finds this on both seeds,
    so every seed summary of `make pnr-flow` fails it until the fix is made.
12. The EHXPLLL simulation model gives no clocks under Verilator 5.046, so the
    top-level testbench uses its own PLL model.
13. The gate-level smoke test of the whole image fails on the flow's netlist
    (`make signoff-gate-top`, 7 of 9 on b5f9d3c) because the replay start is
    refused. The `-cmp2softlogic` map of Yosys 0.69 inverts every comparison
    whose left operand is constant (`C < x` becomes `x >= C`).
    `make signoff-compares` lists 24 such cells in the image, from
    rtl/platform/slot_manager.v lines 229 and 231 and
    rtl/subsystem/capture_writer.v line 465. In the netlist a replay list is
    refused unless entries past its length are valid, and the scale of a
    segment's first column goes to the column eight further on. The same RTL
    synthesized without the option passes (9 of 9, and 12 of 12 with the link
    steps) and fails with a planted multiplier fault. The fix (flow/synth.sh and
    the subsystem netlist without the option, or those three comparisons written
    with the constant on the right) is not made. Every image synthesized since
    766b2d8 carries the capture writer's fault, and every one since 48e87d6 the
    slot manager's too (runs/signoff/record.md section 8.4).
