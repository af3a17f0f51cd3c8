# Full image, first place and route

Commit: c61c73f (record). The netlist of the runs was synthesized from the
working tree at 15:37 UTC, between 8a818b2 and 7c3c8ef; the later `make fit`
figure is from the tree at 17:20 UTC.

The whole image (`qrd_top` with the subsystem, link, USB bridge and HyperRAM
PHY) was synthesized with `synth_ecp5 -nowidelut`, packed (`make fit`) and
placed and routed on seeds 7 (committed), 11, 23 and 42 side by side with
`--placer static` (`make pnr`). Summaries are written by `flow/report.py`
into `build/flow/pnr-*/seed-*/summary.txt`.

## Fit

The image packs, but it fills the logic of the device. The plan was about
51,000 LUT4 (61 percent); the packed design takes 82,161 of 83,640 slice
LUTs, because carry chains and distributed RAM take LUT sites too.

    Info: 	        TRELLIS_COMB:   82161/  83640    98%
    Info: 	          TRELLIS_FF:   38021/  83640    45%
    Info: 	              DP16KD:     168/    208    80%
    Info: 	          MULT18X18D:     104/    156    66%

| Resource | Plan | Packed | Device |
|---|---|---|---|
| LUT4 sites | about 51,000 | 82,161 (98.2%) | 83,640 |
| FF | | 38,021 (45.5%) | 83,640 |
| 18 Kb block RAM | 142 | 168 (80.8%) | 208 |
| MULT18X18D | 104 | 104 (66.7%) | 156 |

A synthesis that keeps the hierarchy (`synth_ecp5 -noflatten`, run by hand)
shows where the LUTs go. The figure counts a LUT4 as one, a carry cell as
two and a distributed RAM cell as four sites, before cross-boundary
optimization.

| Block | LUT sites | Requirements table |
|---|---|---|
| qrd_lane, 8 of them | 37,816 | 24,000 |
| dot_tree and dot_accumulator | 10,292 | 6,500 |
| pivot_unit with fp_rsqrt | 1,152 | 1,800 |
| column_memory (8 banks, ECC) | 14,476 | 5,600 |
| capture_writer | 7,290 | part of the 3,200 of the receiver |
| sequencer, R store, weight output, buffer control, registers, reference store | 5,861 | 3,000 |
| lvds_rx | 3,554 | 3,200 |
| link_supervisor and link_registers | 748 | |
| lvds_tx | 976 | 900 |
| usb_bridge with bus master | 451 | 2,600 |
| hyperram_phy | 124 | 3,300 (controller not written) |

The lanes (each fp_add is 532 sites), the column memory and the capture
writer are the largest overruns. A later `make fit` on the tree of 17:20 UTC
packs 82,764 LUT sites (99.0 percent) and 166 block RAMs.

## Placement

The static placer placed all four seeds in about 25 minutes each. The
timing estimate after placement already misses three clocks on every seed:

| Clock (target) | Seed 7 | Seed 11 | Seed 23 | Seed 42 |
|---|---|---|---|---|
| core_clock (50 MHz) | 45.34 | 40.24 | 38.79 | 42.64 |
| receiver.rx_clock (125 MHz) | 146.78 | 134.43 | 111.32 | 128.12 |
| transmitter.tx_clock (125 MHz) | 81.50 | 90.16 | 83.83 | 98.11 |
| usb_core_clock (100 MHz) | 85.80 | 71.69 | 74.10 | 89.27 |
| hram_clock (50 MHz) | 93.28 | 81.50 | 70.46 | 112.08 |

Figures are MHz from nextpnr's estimate before routing.

`placement.png` beside this record shows the placement of seed 7 (a run
with `--no-route`, drawn by `flow/placement.py`). The subsystem (red) covers
the whole die, and the platform blocks are pushed to the left edge and the
top rows; the HyperRAM sequencer (purple) ends up far from bank 3 in the
lower right.

## Routing

With 98 percent of the LUT sites in use, routing does not converge in the
time available. The default router of the flow still had 208,000 to 263,000
of 330,000 arcs to route on every seed after 86 minutes:

    Info:     522000 |   142628     379371 |  450   550 |    208455|      12.39    5143.15|

A trial of `--router router2` on seed 7 (same netlist, outside the make
flow) brought the overused wires down slowly, about 8 minutes per pass:

    Info:     iter=1 wires=1421171 overused=131181 overuse=165256 archfail=NA
    Info:     iter=2 wires=1478989 overused=97426 overuse=109255 archfail=NA
    Info:     iter=3 wires=1506442 overused=80501 overuse=86776 archfail=NA
    Info:     iter=4 wires=1527816 overused=72855 overuse=77590 archfail=NA
    Info:     iter=5 wires=1548852 overused=71592 overuse=75864 archfail=NA
    Info:     iter=6 wires=1563424 overused=73336 overuse=77641 archfail=NA

From the fourth pass on the overuse no longer fell.

## Cause and fix

The cause is the size of the subsystem (76,900 LUT sites against about
40,900 in the requirements table), not the platform. With the device this
full, nextpnr did not route the image in the time available, and the core
clock misses 50 MHz even before routing. The subsystem has to shrink to the
planned size before the image can close. The lanes' adders and the column
memory and capture writer muxes are the first places to look. The platform alone (subsystem replaced
by a stub) places and routes on seed 7 with every clock met, including
usb_core_clock at 146.58 MHz after its FIFOs moved to distributed RAM.

## Not checked

- No seed finished routing, so no routed timing, hold figure or bitstream
  exists for the full image. The four seeds and the router2 trial were
  stopped at 18:00 UTC, after about 90 minutes of routing, because neither
  router was converging.
- The USB FIFO change (block RAM to distributed RAM, registered FIFO read)
  came after this netlist, and the run was not repeated with it.

## Second run, after the memory-side area cut

Commit: ef26d4f. The same flow (`make pnr-flow`, four seeds, static placer, default
router) was run on a clean clone of this commit, in which the memory side is about a
fifth smaller (runs/area/memory.md). The image now packs 77,236 of 83,640 LUT sites
(92 percent). Placement took about 20 minutes, and the estimate before routing still
misses the core clock on every seed:

| Clock (target) | Seed 7 | Seed 11 | Seed 23 | Seed 42 |
|---|---|---|---|---|
| core_clock (50 MHz) | 45.82 | 45.36 | 43.55 | 46.09 |
| receiver.rx_clock (125 MHz) | 130.50 | 116.96 | 132.43 | 108.19 |
| transmitter.tx_clock (125 MHz) | 108.10 | 89.50 | 116.62 | 80.93 |
| usb_core_clock (100 MHz) | 109.89 | 104.00 | 135.67 | 100.95 |
| hram_clock (50 MHz) | 88.67 | 97.81 | 96.64 | 106.18 |

The USB clock now passes on every seed, after its FIFOs moved to distributed RAM.
The runs were stopped after about 31 minutes of routing (1,630 to 1,940 s), with
238,000 to 295,000 arcs still to route on the four seeds:

    Info:     188000 |    44615     143384 |  269   731 |    237920|      14.68    1885.24|

so again no routed figure exists. They were stopped to place the smaller image of
the next cut instead. The core clock's estimate moved little
between 98 and 92 percent, so its worst paths need the routed report before the next
fix is chosen.

## Third run, after the tree's first level moved into the lanes

Commit: 9d15efe, whose RTL is that of b717721. The same flow was started on a clean
clone as the last run; the image packs 73,246 of 83,640 LUT sites (87.6
percent). The estimate before routing is given below. The core clock now reaches
50 MHz on seed 42 before routing, and the spread between seeds is wider than the
change from 92 percent.

| Clock (target) | Seed 7 | Seed 11 | Seed 23 | Seed 42 |
|---|---|---|---|---|
| core_clock (50 MHz) | 46.67 | 48.21 | 45.02 | 50.18 |
| receiver.rx_clock (125 MHz) | 117.91 | 119.12 | 121.37 | 134.35 |
| transmitter.tx_clock (125 MHz) | 103.92 | 113.42 | 87.09 | 111.07 |
| usb_core_clock (100 MHz) | 108.85 | 115.31 | 116.99 | 103.27 |
| hram_clock (50 MHz) | 93.28 | 103.46 | 134.52 | 105.49 |

Routing had just started when the runs were stopped (seed 42 with 281,698 arcs left after
166 s), so this run, too, gives no routed figure. The transmitter's 125 MHz clock
misses on every seed of every run although its logic meets 167 MHz out of context
(runs/ooc/lvds_link.md), so its placement against the bank 2 pins is the first path
to read in the routed report.

## Fourth run: routing the 87.6 percent image to the end

Commit: 8bf3701 (netlist of b717721, the same as the third run), flow of 04aa93e
(router chosen by `FLOW_ROUTER`). `make pnr-flow` placed seeds 7, 11, 23 and 42
again with the default router, and `make pnr-flow FLOW_ROUTER=router2
FLOW_THREADS=3 FLOW_SEEDS="42 11"` ran the second router on two of them. The
placements are the same as in the third run (seed 42 again estimates the core
clock at 50.18 MHz).

The second router stopped improving after five passes, as it did at 98 percent.
The overused wires of seed 42 over its eight passes were:

| Pass | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|------|---|---|---|---|---|---|---|---|
| Overused wires (seed 42) | 111,928 | 76,734 | 57,551 | 47,890 | 44,000 | 42,338 | 42,650 | 43,903 |

Seed 11 had 59,396 after four passes. Both runs were stopped.

To find where the congestion lies, the seed 42 placement (written by a
`--no-route` run) was routed again with `--no-pack --no-place` and
`--router2-heatmap`. The congestion is spread over the centre of the die (X 40
to 90, Y 40 to 72), where the lanes' operand buses, the column banks, the pivot
unit and the R store meet, and not on a few nets. After six passes the overused
wires were general routing (V02 9,520, H02 7,480, H06 7,780, local wires 7,060,
H01 3,660, V06 2,550) and no single net held more than 380 of them. The largest
were the eight lane clock enables (each about 3,100 flip-flop enables), the
column buffer select, and the constant nets: `$PACKER_GND_NET` has 6,060 sinks
(4,583 of them carry-cell inputs, 937 distributed RAM inputs, 416 multiplier
mode pins) and `$PACKER_VCC_NET` 1,005, each driven from one cell. The cause is
the fill of the device, so the fix is area.

The default router kept going but slowed down as the free wires ran out:

| Elapsed (s) | 1,245 | 2,476 | 4,006 | 5,241 | 6,620 | 7,774 | 8,992 | 10,042 | 11,322 | 13,623 | 16,035 |
|-------------|-------|-------|-------|-------|-------|-------|-------|--------|--------|--------|--------|
| Arcs left, seed 7 | 219,063 | 170,737 | 141,857 | 115,406 | 94,180 | 78,027 | 65,509 | 54,411 | 49,205 | 40,893 | 36,784 |

Seeds 11 and 23, which lagged by about 100,000 arcs, were stopped at about
4,000 s to free the machine.

## Floorplan trial

The placement picture shows the platform blocks spread along the top of the
die: the transmitter's 833 logic cells span X 19 to 124, although its pins are
on the right side (X126, Y14 to Y44), the receiver spans X 2 to 87 and the
HyperRAM PHY X 2 to 124. A `--pre-place` script (run by hand and not kept)
created one region per block with `ctx.createRectangularRegion` and constrained
the block's slices to it with `ctx.constrainCellToRegion`: transmitter X 104 to
125, Y 12 to 48; receiver and supervisor X 1 to 28, Y 16 to 88; HyperRAM PHY
X 108 to 125, Y 40 to 66. With the static placer the strict legaliser did not finish in 25 minutes
(twice, with and without the carry cells in the regions); with the HeAP placer
a carry chain found no legal place. No region constraint is in the flow.

## Synthesis options

Three options of `synth_ecp5` were tried on one snapshot (tx change of c4a0363)
and packed:

| Option added to -nowidelut | TRELLIS_COMB | Taken |
|---------------------------|--------------|-------|
| none                      | 73,302       |       |
| -cmp2softlogic            | 72,497       | yes (766b2d8) |
| -dff                      | 73,171       | no    |
| -cmp2softlogic -dff       | 72,305       | no    |
| without -nowidelut, with -cmp2softlogic | 74,408 | no |

## Fifth run: the 86.7 percent image

Commit: 766b2d8 (`-cmp2softlogic`, transmitter reset change). Seeds 42 and 7 with
the default router. Placement estimates: core clock 50.84 and 47.00 MHz, tx
83.93 and 93.66 MHz. Routing went at the same pace as the fourth run (seed 42
with 125,915 arcs left after 4,266 s), and both seeds were stopped for the
next image.

## Area pass

Three cuts followed, each keeping every port, latency and register of its
block, with the subsystem tests, both engine smoke runs and the four-state reset
runs passing (runs/area/memory.md, runs/area/engine_control.md,
runs/area/lane.md). The memory side and the engine control were measured on
snapshots of the tree in their own records (867 and 238 TRELLIS_COMB fewer in the
image); the packed image at each commit that was placed is given below.

| Commit | Change | TRELLIS_COMB | Share |
|--------|--------|--------------|-------|
| b717721 | tree level 1 in the lanes (third run) | 73,246 | 87.6 % |
| 766b2d8 | -cmp2softlogic | 72,497 | 86.7 % |
| 0fee698 | memory side, engine control and lane selects | 68,886 | 82.4 % |

## Sixth run: the 82.4 percent image

Commit: 0fee698, run from a clean clone with `make pnr-flow` (seeds 7, 11, 23 and
42, static placer, default router). The estimates after placement are given
below.

| Clock (target) | Seed 7 | Seed 11 | Seed 23 | Seed 42 |
|---|---|---|---|---|
| core_clock (50 MHz) | 45.91 | 48.73 | 48.68 | 44.28 |
| receiver.rx_clock (125 MHz) | 81.39 | 100.76 | 86.35 | 95.49 |
| transmitter.tx_clock (125 MHz) | 108.68 | 127.70 | 114.06 | 103.12 |
| usb_core_clock (100 MHz) | 108.12 | 106.27 | 100.26 | 109.29 |
| hram_clock (50 MHz) | 169.98 | 145.43 | 168.18 | 112.87 |

The smaller image did not raise the core estimate, and the receiver's estimate
fell, so the worst paths are set by distance across the die rather than by the
fill alone. Seeds 7 and 23 lagged and were stopped to free the machine.

The same netlist was placed on seed 42 and routed with the second router (four
threads). It went only a little further than at 87.6 percent and stopped at the
same level:

| Pass | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|------|---|---|---|---|---|---|---|
| Overused wires, 87.6 percent (fourth run) | 111,928 | 76,734 | 57,551 | 47,890 | 44,000 | 42,338 | 42,650 |
| Overused wires, 82.4 percent | 108,718 | 74,467 | 55,831 | 45,443 | 41,542 | 40,327 | 40,048 |

Spreading the cells was tried with the HeAP placer at a maximum density of 0.85
(seed 42) and 0.9 (seed 11). Its placement has about 40 percent more wire
(1.0 million against 0.7 million) and routed worse (seed 42: 133,207, 107,402
and 97,789 overused wires after three passes), so both runs were stopped.

A trial that put the lane clock enables on the global network (a DCCA in a copy
of the FPGA clock gate, not committed) gave seed 42 109,270 and 74,916 overused
wires after two passes, the same as without it, and only three of the nine
enables found a global that reaches the fabric, so it was stopped.

`placement_b717721.png` and `placement_0fee698.png` show seed 42 of the 87.6 and
82.4 percent images (from `--no-route` runs of the same netlists and seed, drawn
by `flow/placement.py`); `placement.png` is the first, 98 percent image. In both
new pictures the subsystem covers the die and the receiver (blue) and transmitter
(green) logic lie along the top rows, far from their pins on the left and right
edges.

## State when the runs were stopped

The default router had not finished any seed when the runs were last read
(00:22 UTC), and the remaining runs were then stopped. The arcs left on each seed
still running are given below.

| Image | Seed | Elapsed (s) | Arcs left |
|-------|------|-------------|-----------|
| 87.6 % (fourth run) | 7 | 16,035 | 36,784 |
| 87.6 % (fourth run) | 42 | 16,196 | 40,260 |
| 82.4 % (sixth run) | 11 | 7,478 | 158,776 |
| 82.4 % (sixth run) | 42 | 7,226 | 63,201 |

The 82.4 percent image routes faster than the 87.6 percent one at the same
elapsed time (seed 42: 78,027 arcs left after 5,764 s against about 131,000),
but no seed has finished, so no routed timing, hold figure, routed crossing
delay or bitstream exists for the full image, and the summaries of `make
pnr-flow` fail as they must.

## Next steps

The congestion sits where the lanes' operand and result buses, the column
crossbar, the pivot unit and the R store meet in the centre of the die. The
smaller image lowered the second router's floor only from about 42,000 to about
40,000 overused wires, and a spread placement or global enables did not lower it. The next attempts are placing
the lanes' multipliers and block RAMs by BEL attribute in bands across the die,
so that each lane's logic stays beside its hard blocks, a pipelined crossbar
split between the banks and the lanes, and register stages on the broadcast and
tree buses that cross the centre.

## Seventh run: block RAM slices and anchored platform memories

Commits: 776a735 (one 2,048 x 9 block RAM per 9 bits of each column bank buffer and
of the R store) and c1dee36 (twelve platform block RAMs fixed beside their pins by
`flow/anchors.py`). Both keep every port, latency and result of the RTL.

### Cause

A routing demand estimate (`flow/congestion.py`, which spreads each net's
half-perimeter length over its bounding box) of the 87.6 percent placement of seed 42
correlates at 0.70 with the second router's congestion map after six passes, so it
was used to rank placements without routing them. In the hottest window of that
placement (X 40 to 64, Y 62 to 74) the nets of the column bank buffers carried 21.7
percent of the demand, the lanes' write data 7.6 percent and the lanes' read data
4.3 percent. Each bank buffer kept the lower 1,024 words in four 1,024 x 18 blocks
and the rest in two 512 x 36 blocks, so every data bit went to two blocks in
different places and came back through an OR. With one 2,048 x 9 block per 9 bits
every bit enters and leaves one block only.

### Area and demand

The packed image and the demand estimate on seed 42 are given below.

| Netlist | TRELLIS_COMB | DP16KD | Peak demand | 99th percentile |
|---|---|---|---|---|
| 0fee698 | 68,886 (82.4 %) | 166 of 208 | 442 | 316 |
| 776a735 | 68,290 (81.6 %) | 202 of 208 | 295 | 219 |
| 776a735 with anchors (c1dee36 flow) | 68,290 | 202 | 219 | 183 |

The slices leave 6 of 208 block RAMs free, which the HyperRAM trace and replay path
(not built) has to live with.

### Router trials

The 82.4 percent placement of seed 42 was routed again with the second router in
two variants. Neither reached the floor needed to finish:

| Pass | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|
| default weights (sixth run) | 108,718 | 74,467 | 55,831 | 45,443 | 41,542 | 40,327 | 40,048 |
| `--no-tmdriv` | 106,161 | 67,953 | 49,752 | 41,929 | 39,189 | | |
| `--router2-alt-weights` | 68,737 | 58,856 | 53,254 | 49,121 | 46,442 | 44,013 | 42,197 |
| alt weights, 776a735 netlist | 65,764 | 57,335 | 50,889 | 46,539 | 43,891 | | |
| default, c1dee36 anchors, seed 42 | 109,491 | 69,250 | 49,752 | 38,408 | 33,058 | 30,417 | 28,745 |
| bounding box margin 8, same placement | 111,464 | 69,037 | 48,832 | 37,549 | 30,749 | 27,640 | 26,365 |

The second router confines each arc to its net's bounding box plus three tiles
(setting `router2/bbMargin`), so a margin of eight was tried where the arcs need
detours. It lowered the floor only a little (25,801 after eight passes). Its
congestion map after six passes is spread over the middle of the die without a
peak, and the largest share (9 percent) is still the bank nets.

The default router gains far more from the two changes. Arcs left at about the same
elapsed time, on the same machine load, are given below.

| Netlist, seed | 600 s | 1,200 s | 1,800 s | 2,400 s | 3,600 s |
|---|---|---|---|---|---|
| 0fee698, seed 42 | 254,880 | 217,095 | 185,894 | 167,241 | 134,879 |
| 776a735, seed 42 | 203,103 | 165,658 | 139,509 | 114,097 | 79,955 |
| 776a735, seed 11 | 203,875 | 161,556 | 128,588 | 104,689 | 68,130 |
| c1dee36 anchors, seed 42 | 205,374 | 151,676 | 111,813 | 75,502 | |
| c1dee36 anchors, seed 11 | 204,314 | 152,030 | 116,910 | 89,072 | |

The seed 42 runs of 776a735 and of c1dee36 were placed with `--no-route` and routed
from the written netlist, with the options of `flow/pnr.sh`; the seed 11 run of
776a735 is `make pnr-flow` on a clean clone.

### The first routed image

The anchored placement of seed 42 (776a735 netlist, static placer, the anchors of
`flow/anchors.py` at c1dee36, placed with the LPF and written with `--no-route`) was
routed by the default router from the placed netlist (`--no-pack --no-place`, the
other options of `flow/pnr.sh`). That run was given no LPF, so the router worked to
nextpnr's default 12 MHz target rather than to the clock constraints, and the clocks
below are the routed analysis compared with the LPF by `flow/report.py`. Routing
finished after 9,780 s, `ecppack` packed the bitstream (1,881,407 bytes), and the
summary reads:

    clock                        target MHz   Fmax MHz  setup ns   hold ns  result
    core_clock                        50.00      59.73     3.258     0.483  met (routed for 12.00 MHz)
    hram_clock                        50.00     177.40    14.363     0.709  met (routed for 12.00 MHz)
    receiver.rx_clock                125.00     145.26     1.116     0.670  met (routed for 12.00 MHz)
    transmitter.tx_clock             125.00     102.59    -1.748     0.710  FAILED (routed for 12.00 MHz)
    usb_core_clock                   100.00     146.46     3.172     0.709  met (routed for 12.00 MHz)

    hold violations reported by nextpnr   0
    worst hold slack bound                0.483 ns (subsystem.engine.output_frame.read_pointer[6], core_clock)

The clocks without register paths of their own (PLL outputs, edge clocks, the HyperRAM
edge clock) are listed by the summary as such. The utilization is that of the pack:
68,290 of 83,640 LUT4 sites (81.6 %), 42,711 flip-flops (51.1 %), 202 of 208 block
RAMs, 104 of 156 multipliers, 2 of 4 PLLs and 83 of 365 I/O.

The worst paths of each clock were:

    core_clock: 16.74 ns, logic 7.67 ns in 19 cells, route 9.07 ns in 20 nets over 92 tiles
      from receiver.bridge.memory.0.7
      to   subsystem.control.copy_next_LUT4_C_Z_TRELLIS_FF_CE_1
    transmitter.tx_clock: 9.75 ns, logic 2.56 ns in 12 cells, route 7.19 ns in 13 nets over 52 tiles
      from transmitter.core.encode[4].byte_first_..._TRELLIS_FF_Q_1
      to   transmitter.core.frames_sent_count_LUT4_D_Z_LUT4_Z_D_TRELLIS_FF_Q
    receiver.rx_clock: 6.88 ns, logic 1.30 ns in 5 cells, route 5.59 ns in 6 nets over 76 tiles
      from receiver.core.frame.is_start_TRELLIS_FF_Q
      to   receiver.core.frame.overflows_..._TRELLIS_FF_Q

The largest routed delays of the clock crossings were 6.18 ns (core to rx), 5.03 ns
(core to tx) and 4.87 ns (tx to core), all reset and Gray-code synchronizer paths.

The transmitter misses 125 MHz by 1.75 ns. Its worst path runs from the 8b/10b
encoder of data lane 4 through twelve cells into the frame counter, with 7.19 ns of
route over 52 tiles, while the same logic met 173 MHz out of context. Its cells lie
within X 115 to 124 and Y 6 to 27 on this placement, so the long route most likely
comes from a router that was not working to 125 MHz (the same path took 5.13 ns of
route over 26 tiles on seed 11 below, routed against the LPF). The core clock's worst path is the rx bridge's block RAM output into the
buffer control's copy logic. Neither was routed with its real target, so a run
routed against the LPF may land either way.

Ten minutes later seed 11 of `make pnr-flow` on a clean clone of 776a735 (one-shot
place and route against the LPF, no anchors) finished routing after 15,386 s, and its
bitstream packed (1,886,763 bytes). Its summary (`flow/pnr.sh`, report of 776a735)
reads:

    clock                        target MHz   Fmax MHz  setup ns   hold ns  result
    core_clock                        50.00      54.43     1.628     0.702  met
    hram_clock                        50.00     212.09    15.285     0.712  met
    receiver.rx_clock                125.00     110.71    -1.033     0.670  FAILED
    transmitter.tx_clock             125.00     130.12     0.315     0.709  met
    usb_core_clock                   100.00     130.72     2.350     0.710  met

    hold violations reported by nextpnr   0
    worst hold slack bound                0.670 ns (rx_data[9]$TRELLIS_IO_IN, receiver.rx_clock)

    receiver.rx_clock: 9.03 ns, logic 1.30 ns in 5 cells, route 7.74 ns in 6 nets over 124 tiles
      from receiver.core.train.scan_tap_..._TRELLIS_FF_CE_1
      to   receiver.core.train.step_..._TRELLIS_FF_CE
    core_clock: 18.37 ns, logic 7.14 ns in 17 cells, route 11.23 ns in 18 nets over 135 tiles
      from receiver.bridge.memory.0.7
      to   link_registers.main_locked_pipe_..._TRELLIS_FF_Q

Without the anchors the receiver's training logic spreads over 124 tiles and misses
125 MHz, while the transmitter, whose logic lies within 26 tiles here, meets it. The
two routed images between them meet every clock, but neither meets all of them. The
largest crossing delay was 7.10 ns (core to rx, a reset path). Seeds 7 and 42 of
that run had 13,495 and 18,422 arcs left when the work was recorded, so the make
target's combined summary was not written. `placement_776a735.png` shows seed 11.

`placement_c1dee36.png` shows the routed seed 42. The receiver (blue) now lies along
the left edge beside its pins and the transmitter (green) at the upper right.

### What failed or was not checked

- The transmitter's clock misses 125 MHz on the anchored seed 42 (102.59 MHz), and the
  receiver's misses it on seed 11 without anchors (110.71 MHz).
- The anchored seed 42 was not routed against the clock constraints, and the anchored
  flow of c1dee36 has not been run by `make pnr-flow`. Of the 776a735 make run only
  seed 11 finished, so the make target's combined summary was not written.
- `flow/report.py` first marked the transmitter as met, because it took the verdict
  from nextpnr's PASS against the 12 MHz default. It now compares with the LPF, notes
  the router's target when it differs, and its self-test has two cases for it.
- nextpnr still does not time the IDDRX2F capture, the edge clock to fabric transfer
  or the HyperRAM gearing (README, known issues).

## Eighth run: the anchored flow routed against the LPF, and the complete image

### `make pnr-flow` on e54b8cb

The image of 776a735 with the anchors of c1dee36 was run by `make pnr-flow` on a
clean clone of e54b8cb, four seeds side by side from the start of the run (placing
about 25 minutes, on a machine that also ran simulations). Seeds 7 and 23 were
stopped by a mistaken process kill after 8,500 s of routing, with 27,911 and 32,075
arcs left, so they have no result and the make target's combined summary was not
written. Seed 42 routed in 10,604 s and its bitstream packed; its summary reads:

    clock                        target MHz   Fmax MHz  setup ns   hold ns  result
    core_clock                        50.00      58.45     2.891     0.483  met
    hram_clock                        50.00     172.18    14.192     0.709  met
    receiver.rx_clock                125.00     137.55     0.730     0.670  met
    transmitter.tx_clock             125.00     102.50    -1.756     0.712  FAILED
    usb_core_clock                   100.00     142.09     2.962     0.709  met

    hold violations reported by nextpnr   0

Seed 11 routed in 12,757 s and its bitstream packed:

    clock                        target MHz   Fmax MHz  setup ns   hold ns  result
    core_clock                        50.00      56.87     2.416     0.709  met
    hram_clock                        50.00     192.20    14.797     0.712  met
    receiver.rx_clock                125.00     132.84     0.472     0.670  met
    transmitter.tx_clock             125.00     106.93    -1.352     0.709  FAILED
    usb_core_clock                   100.00     149.03     3.290     0.709  met

The make target's combined summary reads:

    seed 7      FAILED   0 passed, 1 failed
    seed 11     FAILED   16 passed, 1 failed
    seed 23     FAILED   0 passed, 1 failed
    seed 42     FAILED   16 passed, 1 failed
    FAIL committed seed 7 closes
    FAIL another seed closes

The anchors keep the receiver's block RAMs at the left pins, and rx meets on both
routed seeds with the router working to 125 MHz (132.84 and 137.55 MHz, against
110.71 without anchors). tx misses by the same path as the trial of the seventh
run on both seeds, now routed against the LPF, so the router's target was not its
cause. Seed 42's path:

    transmitter.tx_clock: 9.76 ns, logic 2.56 ns in 12 cells, route 7.20 ns in 13 nets over 52 tiles
      from transmitter.core.encode[4].byte_first_...
      to   transmitter.core.frames_sent_count_...
      longest net 1.93 ns over 41 tiles: transmitter.core.encode[4].apply_plus.four_...

The twelve cells are the frame counter's enable through the Gray-to-binary
conversion of the FIFO's write count, a compare and the phase decode, and the
encoder's own registers were spread over 41 tiles. 33dfdab registers the frame-sent
event, the underrun, the frame wait and phase 0 before the counters (out of context
the tx logic went from 172.2 and 179.4 to 194.5 and 194.9 MHz). The core clock's
worst path is still the rx bridge block RAM output into the buffer control (17.11 ns);
33dfdab also puts an output register with a skid buffer on the bridge read side.

### The complete image, 329416c

The first image with the HyperRAM side (76,923 TRELLIS_COMB, 92.0 percent; 207 of
208 block RAMs) was run by `make pnr-flow` on a clean clone of 329416c. The placer's
estimates fell for the core clock:

| Seed | core | rx | tx | usb | hram |
|---|---|---|---|---|---|
| 7 | 37.29 | 97.23 | 94.65 | 101.07 | 139.53 |
| 11 | 38.81 | 92.23 | 120.90 | 108.34 | 117.22 |
| 23 | 34.99 | 88.19 | 98.71 | 106.41 | 157.06 |
| 42 | 36.06 | 92.76 | 103.72 | 91.24 | 132.54 |

(e54b8cb at the same stage: core 49.1 to 52.6 MHz.) Routing was also much slower:
after about 3,550 s seeds 11 and 42 had 152,321 and 137,989 arcs left, where the
82 percent image had 40,000 to 73,000 after 3,000 s. The run was stopped there to
free the cores for the fix below; no seed of 329416c was routed.

nextpnr prints no critical path before routing, so `flow/placed_timing.py` (d5914bf)
estimates setup arrival times on a placed netlist, with a wire delay fitted on the
routed 776a735 seed 11 (0.95 ns rms over the endpoints at 10 ns or more; that run's
20 worst routed endpoints rank 1 to 30 in the estimate). A placement of 329416c
(seed 11, `--no-route`) gave 23.64 ns for the core clock with 87 endpoints over
20 ns. Every one of the worst paths runs through the capture writer's ready, which
it decodes from the word it is given, into the replay reader:

    bridge memory (19,46) -> subsystem.writer.length (25,26), 12 cells   13.95 ns
    -> subsystem.capture_abort (31,20)                                   15.27 ns
    -> replayer.word_load (18,33)                                        17.73 ns
    -> 97 tiles -> replayer.first_word enable (99,17)                    22.38 ns
    -> replayer.first_word (89,17)                                       23.64 ns

The replay reader had been split across the die between the capture writer and the
HyperRAM arbiter. Without the bridge starts the same cone still gave 19.39 ns from
the replay reader's own word register. 7c10324 puts a registered valid and ready
stage between the replay reader and the capture writer, so no cycle crosses the die
twice there. The next group in the estimate (15.0 to 15.5 ns) is the USB bus
master's read path through the register blocks, the reference RAM into the capture
writer and the trace port handshake between the trace writer and the copier.

### Block RAMs of the complete image

| Block | Block RAMs |
|---|---|
| image without the HyperRAM side (776a735) | 202 |
| DMA engine buffer | 1 |
| HyperRAM port write FIFO | 1 |
| trace writer queues | 2 |
| replay reader sample queue | 1 |
| complete image (329416c and later) | 207 of 208 |

### 7c10324, the replay stream registered

`make pnr-flow` on a clean clone of 7c10324 (76,513 TRELLIS_COMB before the replay
register, 207 of 208 block RAMs) placed four seeds with these estimates (MHz):

| Seed | core | rx | tx | usb | hram |
|---|---|---|---|---|---|
| 7 | 45.58 | 113.75 | 139.16 | 100.95 | 143.12 |
| 11 | 43.25 | 88.67 | 128.11 | 100.44 | 140.75 |
| 23 | 44.94 | 86.76 | 135.65 | 98.60 | 161.94 |
| 42 | 43.84 | 104.13 | 137.97 | 96.02 | 148.52 |

tx now meets 125 MHz on every seed at this stage (94.7 to 120.9 on 329416c). A
separate placement (seed 5, `--no-route`) estimated by `flow/placed_timing.py` gives
17.39 ns for the core clock, none over 20 ns (23.64 ns on 329416c); its worst path
is now inside the replay reader, whose word load decision sits beside the 288-bit
word register at the left while the rest of the reader is at the right (221 tiles
in all). For rx the estimate is 9.35 ns against 8 ns, from a lane's decoder into the
frame's lane_bad flag (7 cells, 75 tiles), followed by the bridge FIFO's write pointer
into the training lock and the rx reset pipe (8.3 to 8.9 ns, 10 cells). After about
2,300 s of routing the seeds had 131,611 to 203,283 arcs left, several times the
82 percent image's count at that stage. The default router then slowed down:

| Seed | about 2,300 s | about 4,800 s | about 7,300 s | about 10,200 s | about 11,500 s |
|---|---|---|---|---|---|
| 7 | 203,283 | 162,634 | 139,652 | 125,623 | 120,961 |
| 11 | 182,849 | 135,854 | 95,773 | 73,662 | 65,954 |
| 23 | 180,089 | 132,666 | 103,496 | 75,978 | 72,604 |
| 42 | 131,611 | 76,237 | 53,804 | 44,022 | 41,063 |

(e54b8cb seed 42, the 82 percent image, finished at 10,604 s.) In the last 1,200 s
seed 42 cleared about 2.4 arcs a second, so none of the four would finish in the time
available, and no seed of the complete image has been routed. The routing demand
estimate of the 7c10324 placement (`flow/congestion.py`) has a peak tile demand of
262 and a 99th percentile of 206, against 219 and 183 for the routed anchored image
of c1dee36; the hottest windows are the engine's rows in the middle of the die
(X 40 to 64, Y 56 to 79).

### 3998d6e, the replay word load and the FIFO full flag registered

One placement of the 3998d6e netlist (seed 7, `--no-route`) gave nextpnr estimates
of 51.14 MHz for the core clock and 93.94 MHz for rx. `flow/placed_timing.py` puts
the core clock's worst path at 16.86 ns, in the sequencer, with no replay reader
path among the 99 worst. Its worst rx path (10.03 ns against 8 ns, six endpoints
over) runs inside one lane, from the decoder's lookup register through the
disparity check to the lane's result store, with the lane's registers placed 35 and
39 tiles from their logic. A check stage that only selects between two flags
computed in the lookup stage would leave one LUT there; it is not built. Seeds of
different runs were compared, so this is a reading of one placement, not a
before-and-after of one seed.

### 2d5101c, one LUT after the running disparity

The decoder's check stage now holds one LUT per output, the rest moved into the
lookup stage. `make fit` on a clean clone of 2d5101c packs 76,940 TRELLIS_COMB
(92.0 percent) and 208 block RAMs. One placement (seed 7, `--no-route`):

| Estimate | core | rx | tx | usb | hram |
|---|---|---|---|---|---|
| nextpnr after placement, MHz | 48.84 | 118.69 | 135.65 | 98.96 | 144.13 |
| `flow/placed_timing.py`, worst path | 18.40 ns | 7.21 ns | | | |

No rx endpoint is over 8 ns in the estimate (10.03 ns on 3998d6e), and the worst rx
path is now the lookup stage itself (9 cells over 10 tiles). The core clock's worst
paths start at the engine's issue_pivot (16 cells, 110 to 150 tiles), inside the
subsystem; none of the HyperRAM side is among the ten worst. nextpnr's estimates
after placement have run below the routed figures on every routed seed so far
(e54b8cb seed 42: rx 104.80 placed, 137.55 routed), so they are read here as a
ranking, not a result.

## Ninth run: every hard block on a floorplan site

### Cause

On the placement of 2d5101c (seed 7, `--no-route`) each column bank's 16 block RAMs
lay anywhere between X 17 and X 118 and in all four block RAM rows, and each lane's
12 multipliers in all three multiplier rows (bank 0 at X 24 to 114, Y 22 to 82; lane
0's multipliers at Y 10, 34 and 58). With 208 of 208 block RAMs in use the placer
takes whatever site is left, so a bank's 72-bit words and a lane's operands spread
over the die, and the lanes' logic with them (lane 4 spans X 5 to 44 and Y 4 to 79).
In the hottest window of that placement (X 40 to 64, Y 56 to 79) the bank nets
carried 21.4 percent of the routing demand and the lanes' own nets 23.3 percent.

### Change

`flow/anchors.py` now gives every DP16KD and MULT18X18D of the image a site, by
hierarchy, before placement, and stops the run if a hard block belongs to no group.
Three arrangements were placed on seed 7 of the netlist of 2d5101c with the flow's
other options (`--no-route`), side by side:

| Trial | Lanes (multipliers) | Lane block RAMs | Column banks |
|---|---|---|---|
| A | rows Y34 and Y58 | row Y46, between the lane rows | rows Y22, Y70, Y82 |
| B | rows Y34 and Y58 | rows Y22 and Y70, outside the lane rows | Y46 (banks 0, 1), Y82 (2 to 4), the rest of Y22 and Y70 |
| C | rows Y10 and Y34 | row Y22 | rows Y46, Y70, Y82 |

In each, one lane takes three multiplier blocks side by side (one per binary32
multiplier), lane 2k beside lane 2k+1, and each bank's 16 blocks are whole where the
row allows.

### Figures

The placer's wire length, its clock estimates and the routing demand estimate of
`flow/congestion.py` are given below, with the placement of 2d5101c and the routed
82 percent image of e54b8cb (seed 42) for reference.

| Placement | Wire length | core | rx | tx | usb | hram | Peak demand | 99th pct | Mean | placed_timing core |
|---|---|---|---|---|---|---|---|---|---|---|
| 2d5101c, free | 799,725 | 48.84 | 118.69 | 135.65 | 98.96 | 144.13 | 277 | 204 | 101.5 | 18.40 ns |
| trial A | 654,922 | 32.82 | 106.88 | 163.08 | 95.57 | 144.53 | 236 | 185 | 89.1 | 22.61 ns |
| trial B | 675,126 | 50.95 | 114.47 | 159.85 | 90.67 | 134.86 | 234 | 185 | 89.9 | 17.34 ns |
| trial C | 701,976 | 41.97 | 102.15 | 125.13 | 91.18 | 134.43 | 226 | 183 | 92.7 | 19.36 ns |
| e54b8cb seed 42, routed in 10,604 s | | | | | | | 219 | 183 | 88.9 | |

Clock figures are nextpnr's MHz after placement. Every trial cuts the wire by 12 to
18 percent and brings the demand of the complete image to about that of the 82
percent image that routed. The hottest 8 x 8 window fell from a mean of 203 to 159
(trial B). Trial A has the least wire but its core estimate fell to 32.82 MHz: its
worst path (`flow/placed_timing.py`, 22.61 ns) runs 341 tiles from the register
clock divider's phase into the replay register, because the reference store and the
rsqrt seed table were put at the bottom of the die, away from the logic that reads
them. Trial C keeps the capture writer's length logic 218 tiles from its descriptor
(19.36 ns). Trial B keeps the core estimate above 50 MHz and was taken. In trial B
each lane's logic lies in a region about 25 tiles square beside its multipliers
(lane 0: X 6 to 31, Y 9 to 32; central 80 percent of its cells), and the tree,
accumulator and banks 0, 1 and 6 fill the band between the lane rows.

## Tenth run: the floorplan of trial B routed by `make pnr-flow`

### First attempt, 886b622

`make pnr-flow` on a clean clone of 886b622 stopped in every seed before placement:
`flow/anchors.py` found a multiplier in no group. Yosys names a flattened
multiplier after a net that it drives, and one of the trace writer's three
(`rtl/platform/trace_writer.v` line 276) was named after a net of the weight FIFO,
`transmitter.core.weight_fifo.write_reset_pipe_...`, which no HyperRAM pattern
matched. ae12b88 matches the HyperRAM multipliers by their source file as well. A
placement run with the new script fixed all 316 block RAMs and multipliers.

### ae12b88

`make pnr-flow` on a clean clone of ae12b88 (77,021 TRELLIS_COMB, 92 percent, 208
of 208 block RAMs, 108 multipliers) placed the four seeds side by side in about 35
minutes, on a machine that also ran simulations. The placer's estimates after
placement, in MHz, were:

| Seed | Wire length | core | rx | tx | usb | hram |
|---|---|---|---|---|---|---|
| 7 | 668,490 | 44.39 | 112.87 | 166.61 | 94.50 | 146.91 |
| 11 | 670,067 | 43.89 | 102.15 | 177.62 | 91.13 | 152.28 |
| 23 | 671,498 | 48.94 | 105.49 | 168.18 | 94.00 | 133.53 |
| 42 | 668,880 | 44.87 | 102.80 | 153.75 | 95.45 | 133.53 |

The router cleared arcs as fast as on the anchored 82 percent image of c1dee36 for
the first 2,400 s, and then slowed to about 3 arcs a second. Arcs left by router
time (of 328,992):

| Seed | 600 s | 1,200 s | 1,800 s | 2,400 s | 3,600 s | 4,800 s | 6,000 s | 7,200 s | 8,400 s |
|---|---|---|---|---|---|---|---|---|---|
| 7 | 207,439 | 143,633 | 105,579 | 77,952 | 49,829 | 37,797 | 29,811 | 25,270 | 21,076 |
| 11 | 215,438 | 149,347 | 110,124 | 76,816 | 50,858 | 35,405 | 29,178 | 24,883 | 20,407 |
| 23 | 212,543 | 182,339 | 161,846 | 125,827 | 69,272 | 44,889 | 35,135 | 29,163 | 25,424 |
| 42 | 207,323 | 146,235 | 103,329 | 76,448 | 47,882 | 37,705 | 31,522 | 25,549 | 20,633 |
| c1dee36 anchors, seed 42 | 205,374 | 151,676 | 111,813 | 75,502 | | | | | |

A placement of seed 7 (`--no-route`, the same netlist and options) gives a core
estimate of 19.42 ns in `flow/placed_timing.py`, with no endpoint over 20 ns. The
worst paths run from the capture writer's source register through its length and
column compares, `capture_abort` and a LUT of the receiver's read side at X 27
(named after `receiver.open_after`), and back to the writer's enables at X 59 to
63, 168 to 174 tiles in all. The receiver's bridge block RAMs are fixed at the left
pins, so the logic that Yosys shares between the bridge read side and the writer
sits beside them, 30 to 37 tiles from the writer.

### The netlist of ae12b88 is not the RTL

While this run was routing, the gate-level test of the whole image
(runs/signoff/record.md section 8) showed that `synth_ecp5 -cmp2softlogic` of Yosys
0.69 inverts the strictness of a compare whose left operand is constant
(`C < x` becomes `x >= C`). The image had 24 such cells, from
`rtl/platform/slot_manager.v` (the replay start check) and
`rtl/subsystem/capture_writer.v` (a segment's column group). 1a082c7 puts the loop
index on the right of those compares, and 6c7cda9 runs the scan in CI. The routed
images of ae12b88 and of every earlier commit since 766b2d8 are therefore timing
results only. Their logic differs from the RTL in those cells.

### 1a082c7

`make pnr-flow` on a clean clone of 1a082c7 (77,121 TRELLIS_COMB) was started
while ae12b88 was routing, eight nextpnr processes side by side. The estimates after
placement were:

| Seed | Wire length | core | rx | tx | usb | hram |
|---|---|---|---|---|---|---|
| 7 | 673,472 | 48.06 | 110.55 | 136.22 | 101.65 | 124.36 |
| 11 | 672,242 | 49.07 | 104.80 | 121.91 | 99.21 | 134.54 |
| 23 | 670,234 | 44.35 | 104.12 | 132.96 | 98.54 | 133.74 |
| 42 | 669,341 | 51.93 | 106.18 | 177.84 | 100.38 | 121.55 |

### ae12b88 routed

Seed 11 routed first, in 12,094 s after 1,471 s of packing and placement, and
its bitstream packed. Its summary reads:

    clock                        target MHz   Fmax MHz  setup ns   hold ns  result
    core_clock                        50.00      56.19     2.203     0.483  met
    hram_clock                        50.00     157.75    13.661     0.709  met
    receiver.rx_clock                125.00     135.01     0.593     0.533  met
    transmitter.tx_clock             125.00     172.62     2.207     0.709  met
    usb_core_clock                   100.00     138.48     2.779     0.710  met

    hold violations reported by nextpnr   0
    176 of 176 I/O checks passed
    33 passed, 0 failed

Every clock crossing is inside its bound, the largest being core to rx at 6.81 ns
against 8.00 ns (the reset pipe of the receiver, 120 tiles). The USB PLL feedback
now comes from the pin registers' primary clock (3b2864c), which `flow/io_check.py`
failed on both routed seeds of e54b8cb. tx, which missed on e54b8cb at 102.50 and
106.93 MHz, is at 172.62 MHz with the registers of 33dfdab. The worst paths are:

    core_clock: 17.80 ns, logic 3.76 ns in 17 cells, route 14.04 ns in 18 nets over 185 tiles
      from subsystem.writer.source_TRELLIS_FF_Q
      to   subsystem.writer.length_..._TRELLIS_FF_Q
      longest net 2.29 ns over 40 tiles: receiver.open_after_LUT4_D_Z_TRELLIS_FF_DI_Q[3]
    receiver.rx_clock: 7.41 ns, logic 2.20 ns in 10 cells, route 5.21 ns in 11 nets over 13 tiles
      from receiver.core.lanes[6].receiver.looked_up_...
      to   receiver.core.lanes[6].receiver.lookup.code_error_TRELLIS_FF_DI
    usb_core_clock: 7.22 ns, logic 1.22 ns in 4 cells, route 6.00 ns in 5 nets over 112 tiles
      from usb_rxf_n$tr_io$IOL
      to   usb.state_TRELLIS_FF_Q_1

The core path is the one that the placement estimate named (19.42 ns placed, 17.80
ns routed). The rx path is the decoder's lookup stage alone, 13 tiles. The placement
of seed 11 is runs/full_image/placement_ae12b88.png.

Seeds 7, 42 and 23 routed next, every clock met on each:

| Seed | Pack and place | Route | core | rx | tx | usb | hram | Hold violations | I/O checks |
|---|---|---|---|---|---|---|---|---|---|
| 7 | 1,431 s | 12,894 s | 58.30 | 142.98 | 171.32 | 131.68 | 165.56 | 0 | 176 of 176 |
| 11 | 1,471 s | 12,094 s | 56.19 | 135.01 | 172.62 | 138.48 | 157.75 | 0 | 176 of 176 |
| 23 | 1,321 s | 13,674 s | 60.75 | 131.82 | 188.96 | 122.99 | 151.31 | 0 | 176 of 176 |
| 42 | 1,371 s | 13,074 s | 57.37 | 136.05 | 175.72 | 140.90 | 161.03 | 0 | 176 of 176 |

Clock figures are routed MHz against 50, 125, 125, 100 and 50. The worst hold slack
bound is 0.483 ns on each, on the replay reader's FIFO read pointer. Each bitstream
packed.

The make target's combined summary reads:

    seed 7      closed   33 passed, 0 failed
    seed 11     closed   33 passed, 0 failed
    seed 23     closed   33 passed, 0 failed
    seed 42     closed   33 passed, 0 failed
    2 passed, 0 failed

Each seed took 3.8 to 4.2 hours of wall time with the four side by side and four
more nextpnr processes and several simulations on the same 15 cores.

## Eleventh run: the netlist of 1a082c7

`make pnr-flow` on a clean clone of 1a082c7 (synth-acca0639c00e, the netlist that
equals the RTL in the gate-level test) placed and routed the four seeds side by side,
started while the tenth run was routing. Seeds 23 and 42 finished first, and both
miss a link clock:

| Seed | Pack and place | Route | core | rx | tx | usb | hram | Hold violations | I/O checks | Summary |
|---|---|---|---|---|---|---|---|---|---|---|
| 23 | 1,472 s | 13,954 s | 57.62 | 124.64 (missed) | 123.18 (missed) | 131.84 | 146.31 | 0 | 176 of 176 | 31 passed, 2 failed |
| 42 | 1,392 s | 13,934 s | 63.23 | 111.86 (missed) | 130.79 | 138.33 | 136.72 | 0 | 176 of 176 | 32 passed, 1 failed |

Every crossing is inside its bound (the closest core to rx, 7.32 and 7.03 ns against
8.00 ns) and both bitstreams packed. The failing paths are short but deep:

    receiver.rx_clock: 8.94 ns, logic 2.92 ns in 14 cells, route 6.02 ns in 15 nets over 9 tiles
      from receiver.core.frame.first_word_lost_..._TRELLIS_FF_CE
      to   receiver.core.frame.first_word_lost_..._TRELLIS_FF_DI_Q_TRELLIS_FF_Q
    transmitter.tx_clock: 8.12 ns, logic 2.38 ns in 11 cells, route 5.74 ns in 12 nets over 21 tiles
      from transmitter.core.encode[1].byte_first_TRELLIS_FF_Q_DI_TRELLIS_FF_DI
      to   transmitter.core.encode[1].looked_up_TRELLIS_FF_DI

The compare fix changes only core-clock logic, but Yosys maps the flattened image
anew, and in this mapping the frame logic of the receiver (`lvds_rx_frame`) is 14
LUTs deep and the encoder's lookup 11, where the tenth run's worst rx and tx paths
had 10 and 8 cells. On ae12b88 these paths did not limit the link clocks. The
cause is logic depth inside one block, 7 to 21 tiles, so the fix is a register
stage in the receiver's frame logic and in the encoder's lookup, not placement.

Seeds 7 and 11 finished last. Seed 7, the committed seed, meets every clock; seed 11
misses rx and tx on the same two paths:

| Seed | Pack and place | Route | core | rx | tx | usb | hram | Hold violations | I/O checks | Summary |
|---|---|---|---|---|---|---|---|---|---|---|
| 7 | 1,332 s | 14,894 s | 60.68 | 125.69 | 135.78 | 136.24 | 140.00 | 0 | 176 of 176 | 33 passed, 0 failed |
| 11 | 1,552 s | 14,994 s | 60.10 | 116.54 (missed) | 123.05 (missed) | 136.91 | 134.23 | 0 | 176 of 176 | 31 passed, 2 failed |

The make target's combined summary reads:

    seed 7      closed   33 passed, 0 failed
    seed 11     FAILED   31 passed, 2 failed
    seed 23     FAILED   31 passed, 2 failed
    seed 42     FAILED   32 passed, 1 failed
    FAIL another seed closes
    1 passed, 1 failed

Seed 7 holds rx by 0.69 MHz, so the image that equals the RTL closes on its
committed seed only, and the release needs one more. The core clock has 10 to 26
percent of margin on every seed (60.68 to 63.23 MHz), and the placement of seed 7 is
runs/full_image/placement_1a082c7.png.

## Twelfth run: the release candidate 42df890

`make pnr-flow` on a clean clone of 42df890 (synthesis key 87009731ba1a, the netlist
of the gate-level test in runs/signoff/record.md section 9) placed and routed the four
seeds side by side, started with no other nextpnr job on the machine. Full-size
simulations, CI and sign-off runs shared the cores. The netlist keeps the receiver,
the transmitter, and inside the receiver its logic and the bridge FIFO, as their own
hierarchy levels, and its deepest rx and tx paths are 5 and 6 LUT levels
(runs/ooc/lvds_link.md). It packs 77,129 LUT4 (92.2 percent), 48,369 flip-flops, all
208 block RAMs and 108 multipliers.

| Seed | Pack and place | Route | core | rx | tx | usb | hram | Hold violations | I/O checks | Summary |
|---|---|---|---|---|---|---|---|---|---|---|
| 11 | 1,241 s | 13,535 s | 57.73 | 133.19 | 187.44 | 129.38 | 158.73 | 0 | 176 of 176 | 33 passed, 0 failed |
| 23 | 1,291 s | 11,894 s | 55.66 | 125.19 | 186.22 | 140.81 | 147.86 | 0 | 176 of 176 | 33 passed, 0 failed |
| 42 | 1,371 s | 13,185 s | 55.42 | 135.03 | 184.98 | 122.19 | 165.15 | 0 | 176 of 176 | 33 passed, 0 failed |
| 7 | 1,311 s | 15,305 s | 54.53 | 142.09 | 182.75 | 138.83 | 133.17 | 0 | 176 of 176 | 33 passed, 0 failed |

On every seed every crossing is inside its bound, the closest being core to rx at
6.75 to 7.27 ns against 8.00 ns. No seed has a hold violation, the
smallest hold bound is 0.483 ns on the core clock, and every bitstream packed.

The rx figure is now set by the receiver's reset register and not by logic depth. On
seeds 7, 23 and 42 the worst rx path is one LUT, the inverter that makes the IDDRX2F
reset from the rx_reset_n register, with two nets across the die, and on seed 11 it
runs from the same register through one LUT into a status counter:

    receiver.rx_clock (seed 23): 7.99 ns, logic 0.68 ns in 1 cells, route 7.31 ns in 2 nets over 161 tiles
      from receiver.rx_reset_n_TRELLIS_FF_Q
      to   rx_data[14]$tr_io$IOL
      longest net 4.56 ns over 103 tiles: receiver.io.gearing_reset

The register also resets the receiver logic, and the placer puts it and the inverter
among those flip-flops rather than beside the pins. A gearing reset taken from a
register of its own, active high and next to the rx pins, would leave this path one
short net; it is not made, because the release image was routed from this RTL. The tx
paths are 6 LUTs of the two-stage lookup and the weight FIFO's fetch over 8 to 20
tiles (182.75 to 187.44 MHz), and the core's worst path is the capture writer's,
17.32 to 18.34 ns against 20 ns.

Seeds 23, 42 and 11 finished first and seed 7, the committed seed, last. Every seed
meets every clock, and the make target's combined summary reads:

    seed 7      closed   33 passed, 0 failed
    seed 11     closed   33 passed, 0 failed
    seed 23     closed   33 passed, 0 failed
    seed 42     closed   33 passed, 0 failed
    2 passed, 0 failed

The image of 42df890 therefore meets every clock, hold too, on the committed seed and
on all three others. The placement of seed 7 is
runs/full_image/placement_42df890.png.

## Thirteenth run: the repaired image fb73447

`make pnr-flow` on a clean clone of fb73447 (synthesis key 748c7aa909de) placed and
routed the four seeds side by side, with no other nextpnr job on the machine but two
single-seed placements of seed 7 (`--no-route`, one of this netlist and one of
42df890's, for the estimates below). Full-size simulations, sign-off and CI shared the
cores. The netlist carries the four repairs of runs/design_faults/record.md: the
capture writer taking its start word at once, the bridge FIFO's room flag, the trace
port's trace_copy_allow, and the reset bridges of the usb, tx and hram crossings. It
packs 77,215 LUT4 (92.3 percent, 86 more than 42df890), 48,399 flip-flops, all 208
block RAMs and 108 multipliers.

Before routing, nextpnr's estimates of seed 7 were close to those of 42df890 on the
same seed, and `flow/placed_timing.py` put the core clock at 19.52 ns on the new
placement against 20.38 ns on the old one, both on the capture writer's length and
ready cone into the receiver's read side.

| Estimate, seed 7 placed | core | rx | tx | usb | hram |
|---|---|---|---|---|---|
| 42df890 | 43.90 | 89.66 | 171.97 | 102.88 | 122.56 |
| fb73447 | 48.22 | 91.70 | 181.72 | 93.95 | 140.51 |

Every seed closed, in well under the time of the twelfth run.

| Seed | Pack and place | Route | core | rx | tx | usb | hram | Hold violations | I/O checks | Summary |
|---|---|---|---|---|---|---|---|---|---|---|
| 23 | 950 s | 6,722 s | 57.72 | 140.71 | 189.54 | 128.95 | 128.45 | 0 | 176 of 176 | 33 passed, 0 failed |
| 11 | 850 s | 7,762 s | 56.32 | 128.60 | 191.28 | 118.78 | 150.76 | 0 | 176 of 176 | 33 passed, 0 failed |
| 7 | 930 s | 7,972 s | 57.88 | 142.63 | 189.65 | 132.33 | 142.86 | 0 | 176 of 176 | 33 passed, 0 failed |
| 42 | 800 s | 8,682 s | 59.86 | 141.80 | 189.18 | 130.38 | 148.30 | 0 | 176 of 176 | 33 passed, 0 failed |

Every crossing is inside its bound, the closest again core to rx, 6.95 to 7.52 ns
against 8.00 ns (seed 42 closest). The new reset bridges and the far sides' Gray
pointer stages appear among the crossings at 0.97 to 1.38 ns (usb to core), which is
the skew bound on which `make reset-crossing` accepts the far side's stages (clock and
reset plan, section 4). The smallest hold bound is 0.483 ns on the core clock, and
every bitstream packed; `make bitstream` hands out seed 7's.

The worst paths are those of the twelfth run. The core path runs from the capture
writer's source register through its length and ready logic into the receiver's read
side, 16.71 to 17.76 ns against 20 ns, the first-word multiplexer of the start-word
repair included:

    core_clock (seed 7): 17.28 ns, logic 4.16 ns in 20 cells, route 13.12 ns in 21 nets over 139 tiles
      from subsystem.writer.source_TRELLIS_FF_Q
      to   receiver.link_valid_TRELLIS_FF_Q

On every seed the rx path is again the gearing reset, the inverter from the rx_reset_n
register to the IDDRX2F resets, 7.01 to 7.78 ns over 137 to 148 tiles. Seed 11 has
0.224 ns of rx slack on it (128.60 MHz):

    receiver.rx_clock (seed 11): 7.78 ns, logic 0.68 ns in 1 cells, route 7.10 ns in 2 nets over 148 tiles
      from receiver.rx_reset_n_TRELLIS_FF_Q
      to   rx_data[15]$tr_io$IOL
      longest net 4.99 ns over 110 tiles: receiver.io.gearing_reset

The output enable of the USB data pins reaches the pads in 4.98 to 5.76 ns from its
register (seeds 11 and 42), which sets the first write word's margin of the clock and
reset plan (section 5.4). The make target's combined summary reads:

    seed 7      closed   33 passed, 0 failed
    seed 11     closed   33 passed, 0 failed
    seed 23     closed   33 passed, 0 failed
    seed 42     closed   33 passed, 0 failed
    2 passed, 0 failed

The repaired image of fb73447 therefore meets every clock, hold too, on the committed
seed and on all three others. The placement of seed 7 is
runs/full_image/placement_fb73447.png.

## Fourteenth run: the image with the column scale mend, 67d439f

`make pnr-flow` on a clean clone of 67d439f (synthesis key 91137036c2d4) placed and
routed the four seeds side by side, while the full-size top-level simulations, the
sign-off and the subsystem runs shared the machine. The netlist differs from that of
fb73447 by the capture writer's mend (runs/design_faults/record.md section 5), a start
term on the eight slot_valid flip-flops. It packs 77,239 LUT4 (92.3 percent, 24 more
than fb73447), 48,399 flip-flops, all 208 block RAMs and 108 multipliers. The flow
netlist of 59e6811, which changes a comment of the same line count in
capture_writer.v, is byte for byte the same JSON (key 79f07564df0e). Out of context
at its 67 MHz target the capture writer gives 85.29 to 92.45 MHz on four seeds
(`make ooc-capture_writer` on 67d439f).

| Seed | Pack and place | Route | core | rx | tx | usb | hram | Hold violations | I/O checks | Summary |
|---|---|---|---|---|---|---|---|---|---|---|
| 42 | 920 s | 7,622 s | 59.06 | 142.33 | 189.90 | 135.06 | 155.35 | 0 | 176 of 176 | 33 passed, 0 failed |
| 11 | 860 s | 7,912 s | 55.02 | 149.05 | 184.98 | 140.65 | 157.04 | 0 | 176 of 176 | 33 passed, 0 failed |
| 7 | 950 s | 8,182 s | 54.68 | 137.85 | 187.90 | 140.47 | 139.94 | 0 | 176 of 176 | 33 passed, 0 failed |
| 23 | 950 s | 9,022 s | 57.84 | 151.42 | 184.84 | 138.99 | 151.72 | 0 | 176 of 176 | 33 passed, 0 failed |

Every crossing is inside its bound, the closest again core to rx, 6.39 to 6.99 ns
against 8.00 ns. The smallest hold bound is 0.483 ns on the core clock, and every
bitstream packed; `make bitstream` hands out seed 7's.

The worst paths are those of the thirteenth run. The core path runs from the capture
writer's source register into the receiver's read side, 16.93 to 18.29 ns against
20 ns. Seed 7 has the least core slack, 1.712 ns:

    core_clock (seed 7): 18.29 ns, logic 4.12 ns in 19 cells, route 14.16 ns in 20 nets over 171 tiles
      from subsystem.writer.source_TRELLIS_FF_Q
      to   receiver.link_valid_TRELLIS_FF_Q

The rx path is again the gearing reset, 6.60 to 7.25 ns over 133 to 139 tiles, and
the least rx slack is 0.746 ns on seed 7 (137.85 MHz):

    receiver.rx_clock (seed 7): 7.25 ns, logic 0.68 ns in 1 cells, route 6.58 ns in 2 nets over 139 tiles
      from receiver.rx_reset_n_TRELLIS_FF_Q
      to   rx_data[15]$tr_io$IOL
      longest net 4.68 ns over 103 tiles: receiver.io.gearing_reset

The output enable of the USB data pins reaches the pads in 4.69 to 5.49 ns from its
register (usb_core_clock to the pads, seeds 42 and 11), which gives the first write
word 0.510 to 1.310 ns in the clock and reset plan (section 5.4). The make target's
combined summary reads:

    seed 7      closed   33 passed, 0 failed
    seed 11     closed   33 passed, 0 failed
    seed 23     closed   33 passed, 0 failed
    seed 42     closed   33 passed, 0 failed
    2 passed, 0 failed

The image of 67d439f therefore meets every clock, hold too, on the committed seed and
on all three others. The core clock of seed 7 came out 3.2 MHz below that of
fb73447 on the same seed; the path is the same, placed over 171 tiles against 139,
and it does not pass through slot_valid. The placement of seed 7 is
runs/full_image/placement_67d439f.png.
