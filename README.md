# nepheline-qrd

Pre-silicon FPGA prototype of a beamforming chip's QR solver on an LFE5U-85F-8 in
CABGA381. The solver subsystem (rtl/subsystem, rtl/cells) is the silicon RTL. The
platform (rtl/platform) carries it on the FPGA with the LVDS sample link, the LVDS
weight link, the USB host bridge and the HyperRAM I/O.

## Test command

    make test

CI runs `.ci/run`, which installs the Debian packages it needs and calls the command
above. It lints every RTL file and document, runs the model's tests, the unit and
subsystem testbenches against the bit-exact model, the link tests, the top-level
short-frame test, synthesizes the whole image and checks that it fits the device.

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
| `make test` | lint, model tests, unit and subsystem tests, link and short top-level tests, synthesis and fit | CI |
| `make full` | full-length runs: every case at full size on both cell views, exhaustive reciprocal square root, long wrapped-against-unwrapped runs, accuracy distribution | outside CI |
| `make pnr` | place and route of the image on four seeds, receive I/O trial, unit timing out of context | outside CI |
| `make signoff` | four-state reset run, line coverage, gate-level smoke test | outside CI |
| `make model` | Murphi model of the buffer hand-off (needs the Debian package rumur) | outside CI |
| `make results` | rebuilds every result from committed files | outside CI |

build/ holds every output and is never committed.

## Status

The solver subsystem is built at full size (8 lanes, 8 column banks, 256 x 44
columns) and matches the bit-exact model bit for bit. The platform, with every pin,
both PLLs, the LVDS links, the USB bridge and the HyperRAM I/O, runs the main path end
to end in the top-level testbench. The whole image packs into 81.6 percent of the LUT sites and 202 of 208 block RAMs
(776a735), and it has been placed and routed on two seeds, each with a packed bitstream. Seed 11
of `make pnr-flow` (776a735) meets the core, tx, USB and HyperRAM clocks and misses
rx at 110.7 MHz; seed 42 with the anchored platform block RAMs of c1dee36, routed from
its placed netlist without the clock constraints, meets core, rx, USB and HyperRAM and
misses tx at 102.6 MHz (runs/full_image/record.md, seventh run). Every figure below names the commit and the record in
runs/ that it comes from.

### Met

| Item | Figure | Commit, record |
|---|---|---|
| Model against its own soft binary32 tests | 26,976,089 arithmetic checks, 42 model and 280 tool checks passed | 6408c9c, `make test-model` |
| Accuracy bar (model error at most 2 x float32 reference) | 616 of 616 full-rank cases; median model error 1.8e-7 (random), 6.8e-7 (cond 1e2), 1.7e-5 (cond 1e4) | 6408c9c, runs/accuracy/record.md |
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
| Top level, CI steps | 26 of 26: weights bit-exact, reference swap, ECC, clock loss, each domain's reset alone, holds that flush a start word with the frame accounting exact, weight link line code | c4a0363, `make test-top` |
| Top level at full rate (`make full-top`) | 17 of 17 at r = 8 and at r = 12; SOLVED + DROPPED + TORN = FRAMES_SEEN - LOST_FRAMES exactly, none torn; nine DR-04 dropouts each torn, counted and relocked | f77ee0f, tests/top/README.md |
| Whole image placed and routed by `make pnr-flow` | seed 11: core 54.43 MHz (50), tx 130.12 (125), USB 130.72 (100), HyperRAM 212.09 (50), rx 110.71 (125, missed); hold bound 0.670 ns, no hold violation; bitstream packs | 776a735, runs/full_image/record.md (seventh run) |
| Whole image placed and routed, anchored | seed 42: core 59.73 MHz (50), rx 145.26 (125), USB 146.46 (100), HyperRAM 177.40 (50), tx 102.59 (125, missed); hold bound 0.483 ns, no hold violation; bitstream packs | 776a735 netlist, c1dee36 anchors, runs/full_image/record.md (seventh run) |
| Routing demand after the bank slices and anchors | peak tile demand 442 to 219, default router 134,879 to 75,502 arcs left at about the same time | 776a735 and c1dee36, runs/full_image/record.md |
| Platform without the subsystem | every clock met after routing (core 112.6, rx 158.8, tx 242.5, USB 146.6, hram 274 MHz) | c61c73f, runs/full_image/record.md |
| Four-state reset runs and gate-level smoke test | no unknown control output; netlist solves a 13 x 5 case bit for bit | c7028af, runs/signoff/record.md |
| Planted faults | 3 of 3 caught | d62b5bd, runs/faults/record.md |
| Column scale of each pivot in CI (`make engine-scale`) | 9 cases, 90 of 90 checks; planted neighbour and column-0 scale faults fail 27 and 15 checks | 1887827, runs/area/engine_control.md |
| Buffer hand-off models (`make model`) | 16 of 16: both models as built, with the rules of their findings, and every planted fault caught | c32e2b3, formal/README.md |
| Capture-write steering | verify-stray 200 of 200 on both views (24 failures on the RTL before the fix) | 0cd0ac0 and c32e2b3 |
| Area cuts | memory side 17,022 to 13,341 LUT4; tree level 1 in the lanes, engine 57,293 to 53,130 TRELLIS_COMB; packed image 98.9 to 87.6 percent | ef26d4f and b717721, runs/area/ |
| Second area pass | constant compares in LUTs, capture writer, reference store, link registers, engine control, lane selects; packed image 87.6 to 82.4 percent (68,886 TRELLIS_COMB) | 766b2d8 to 0fee698, runs/area/, runs/full_image/record.md |
| Weight link line code | no undecoded symbol time; the clock restarts on a comma after a tx reset | c4a0363, `make test-top` (26 of 26) |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. No routed image meets every clock yet. Seed 11 of `make pnr-flow` (776a735, routed
   against the LPF) misses the rx clock: 110.71 MHz, slack -1.033 ns, on a path in
   the link training logic with 7.74 ns of route over 124 tiles. Seed 42 with the
   c1dee36 anchors, which keep the receiver at the left edge, meets rx at 145.26 MHz
   but misses tx: 102.59 MHz, slack -1.748 ns, from the 8b/10b encoder of data lane 4
   into the frame counter with 7.19 ns of route over 52 tiles, although the
   transmitter's logic lies within X 115 to 124 and Y 6 to 27 there. Both units meet
   167 MHz out of context. The rx miss comes from the receiver's spread, and the tx
   miss most likely from the route, because the anchored seed was routed from its
   placed netlist without the clock constraints (nextpnr's 12 MHz default), so the
   router did not weigh the tx paths. The anchored flow of c1dee36 has not been run by `make pnr-flow`, and of
   the 776a735 make run only seed 11 finished (4.3 hours), so the make target's
   combined summary is still missing. Before the bank slices and the anchors, four
   images from 98 to 82.4 percent were not routed (runs/full_image/record.md).
2. No region constraint is used: with nextpnr 0.11.1 the static placer's legaliser
   did not finish with regions, and the HeAP placer found no legal site for a carry
   chain. Only the block RAMs of the rx bridge, the weight FIFO and the weight output
   are fixed beside their pins (flow/anchors.py, c1dee36). The rest of the platform
   logic is placed freely and spreads far from its pins, which sets the rx and tx
   estimates of item 1 (doc/floorplan.rst).
3. The constant nets are routed from one driver each across the die:
   `$PACKER_GND_NET` has 6,060 sinks (carry-cell inputs, distributed RAM inputs,
   multiplier mode pins) and `$PACKER_VCC_NET` 1,005.
4. LUT counts above the requirements' estimates. Before the cuts of ef26d4f and
   b717721 the subsystem took about 76,900 LUT sites against about 40,900 in the
   requirements table: eight lanes 37,816 (24,000), reduction tree and accumulator
   10,292 (6,500), column memory 14,476 (5,600), capture writer 7,290. Each binary32
   adder takes about 532 to 577 sites; the adder was reworked once from 797 to 577
   (runs/ooc/fp_add.md). After the second pass one lane takes 4,848 sites out of
   context (3,000 planned). Per-unit counts after the cuts are in runs/area/.
5. Block RAMs: 202 of 208 against 142 planned (776a735). Each lane keeps its q cache
   and d store in five block RAMs (40 in all) instead of about 1,700 LUTs each, and
   each column bank buffer and the R store take one 2,048 x 9 block per 9 bits
   (136 in all) so that their nets stay short. Six blocks are left for the HyperRAM
   trace and replay path, which is not built (item 8).
6. The whole subsystem out of context at 67 MHz was placed (92 percent, before the
   area cuts) but not routed (runs/ooc/qrd_subsystem.md), so its figure is open.
7. Line coverage misses 90 percent: 64.7 percent for the subsystem testbench and
   58.4 percent for the top level. The generated reciprocal square root seed table
   is 60 percent of the counted lines; without it the figures are 98.8 and 94.4.
8. The HyperRAM controller, trace copier, replay path and host DMA are not built.
   The trace copier is a one-cycle stand-in, replay is not connected in the top
   level, and the DMA opcodes answer "unsupported". DR-07 at the top level, DR-13,
   DR-14 and the slot rule (SR-6) have no test yet.
9. The clock loss is flagged 170 ns after the last edge, inside the 10 us limit but
   above the plan's 80 ns, because of the counter's synchronizer and sampling.
10. The accuracy bar cannot tell the model from the float32 reference on int16 data:
    both gave identical bits on every case, since no subnormal appeared. The ill6
    class reaches a quantized condition number of about 9e3, not 1e6.
11. With the default T = 32, 12 of 12,309 exactly dependent pivots escape at m < 32
    (pivots beyond m); they give large but finite weights.
12. The release-2 cycle margin is 726 cycles (1.2 percent); lanes 4 to 7 are idle in
    the second back-substitution cycle at r = 12.
13. nextpnr does not time the IDDRX2F capture, the edge clock to fabric transfer or
    the HyperRAM gearing clock skew. The USB and HyperRAM budgets use assumed figures
    (doc/clock_reset_plan.rst), and the HyperRAM budget is open.
14. The EHXPLLL simulation model gives no clocks under Verilator 5.046, so the
    top-level testbench uses its own PLL model. The core and tx domains have no reset
    of their own on the prototype, so the testbench forces them for the one-domain
    reset steps.
15. The R store has no trace read port yet.
