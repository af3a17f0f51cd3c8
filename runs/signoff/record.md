# Sign-off runs: four-state reset, line coverage, gate-level smoke test

Commit: c7028af (record and checks). Each section names the working-tree state its run used; the gate-level test also passed on 454f049.

The runs below were made with `make -k signoff` (mk/signoff.mk) on Icarus
Verilog 13.0, Verilator 5.046 and Yosys 0.69. A full pass with `-j 4` took
23 minutes of wall time, most of it synthesis and the verilation of the
netlist. Every step closes with a line `N passed, N failed`, and every check
was also run on a planted fault (section 5). The RTL was being edited while
the runs were made, so each section names the state it ran on.

## 1 Four-state reset run

Each unit is held in reset, released, run idle for a few hundred cycles and
then given a short register access, under Icarus with its own four-state
semantics. The testbench checks every control and status output for X and Z
in every cycle after the release. Idle stream payloads and the write data of
read transfers are driven as X, so a control path that looks at a word that
is not offered shows up as an unknown output. At the end, every flop and
latch of the RTL (the Q nets of `$dff`, `$adff` and `$dlatch` cells after
Yosys `proc` and `flatten`, with `keep_hierarchy` lifted) is looked up in the
VCD. Small arrays that Yosys turns into registers are dumped word by word,
because Icarus leaves arrays out of a VCD. A state net left unknown fails the
run unless it matches the list of datapath state in `tests/signoff/*_unknown.txt`.

The table below gives the result of each run on the RTL of the working tree
at 17:37 UTC.

| Run               | Views and models                            | Outputs checked         | State known | Unknown, datapath | Unknown, other | Result |
|-------------------|---------------------------------------------|-------------------------|-------------|-------------------|----------------|--------|
| qrd_subsystem     | FPGA cells                                  | 464 cycles, 5 reads, 2 writes | 784   | 3,350             | 0              | pass   |
| qrd_subsystem     | silicon cells (latch clock gates)           | 464 cycles, 5 reads, 2 writes | 794   | 3,321             | 0              | pass   |
| link units        | lvds_rx_core, link_supervisor, link_registers, lvds_tx_core | 1,628 rx, 658 core, 1,567 tx cycles, 21 register reads | 760 | 5 | 0 | pass |
| qrd_top           | project ECP5 models of rtl/sim/ecp5         | 600 core cycles after the domain resets | 1,722 | 3,412   | 0              | pass   |

The register access reads ID, writes and reads back THRESHOLD and SIZE and
reads STATUS and SOLVED. The link units have each domain leave reset at a
different time. The qrd_top run holds the board reset for 2 us, waits for both
PLL models to lock and every domain reset to end, and checks every output pin
for X and every shared pin for X (Z is allowed). None of the primitives that
qrd_top instantiates has a behavioural model in the Yosys ECP5 library, so
the project's models were used throughout.

The state allowed to stay unknown falls into the groups below.

| Group                  | Examples                                                         | Why it may stay unknown |
|------------------------|------------------------------------------------------------------|-------------------------|
| floating-point stages  | fp_add and fp_mul stage registers, rsqrt, reduction tree          | datapath |
| operands and results   | lane q, u, v, t1..t3, R and y broadcasts, memory words, encoder and decoder words | datapath |
| tags with a valid bit  | lane code, group, slot, set, index, row_valid; accumulator last and phase; capture write address | loaded with a flag that has a reset and read only while it is set |
| descriptor fields      | buffer descriptors m, n, r, T, scales, sequence                  | written at capture start, read only after the buffer is full |
| FIFO words             | bridge FIFO read data and its sof, eof and abort bits, weight FIFO head word, USB command words | read only with the FIFO's valid flag |
| loop indices           | integers of for loops in clocked blocks                          | not state |

The list was extended three times during these runs as the RTL changed
(lane broadcast registers, a registered capture stage, a split block RAM
view), each time after reading how the new registers are used. A first
version of the state list also missed the eight lanes, because
`keep_hierarchy` on qrd_lane stopped `flatten`. The attribute is now lifted
for the list, which changed the subsystem run as shown below.

| State list            | Nets   | Groups | Lane state checked |
|-----------------------|--------|--------|--------------------|
| before (lanes kept)   | 1,415  | 995    | no                 |
| after (lanes flattened) | 4,296 | 3,607 | yes                |

Two points came out of the run. The rx core leaves no state unknown even
with a constant line, because every register of the lane and training logic
has a reset. The USB pin sample registers follow the data pins, which float
while neither side drives them, so they hold X until the host drives the bus.

## 2 Line coverage

The subsystem testbench (`tests/subsystem/subsystem_tb.cpp`) was built again
with `--coverage-line`, in the FPGA and the silicon view, and all 14 scenario
runs of the CI subsystem set were repeated and merged with
`verilator_coverage`. Verilator counts a line only where it places a coverage
point, so files of continuous assignments alone have no points. The results
below are for the RTL of the working tree at 17:38 UTC.

| File                                     | Hit   | Lines | Percent |
|------------------------------------------|-------|-------|---------|
| rtl/cells/fpga/clock_gate.v              |     - |     - | no points |
| rtl/cells/fpga/register_clock_divider.v  |     4 |     4 | 100.0 |
| rtl/cells/fpga/sram_1r1w.v               |    19 |    19 | 100.0 |
| rtl/cells/silicon/clock_gate.v           |     3 |     3 | 100.0 |
| rtl/cells/silicon/register_clock_divider.v |     7 |     7 | 100.0 |
| rtl/cells/silicon/sram_1r1w.v            |     7 |     8 |  87.5 |
| rtl/subsystem/buffer_control.v           |    69 |    72 |  95.8 |
| rtl/subsystem/capture_writer.v           |   195 |   195 | 100.0 |
| rtl/subsystem/column_bank.v              |     9 |     9 | 100.0 |
| rtl/subsystem/column_memory.v            |    79 |    79 | 100.0 |
| rtl/subsystem/dot_accumulator.v          |    42 |    42 | 100.0 |
| rtl/subsystem/dot_tree.v                 |     8 |     8 | 100.0 |
| rtl/subsystem/fp_add.v                   |    45 |    48 |  93.8 |
| rtl/subsystem/fp_mul.v                   |    41 |    41 | 100.0 |
| rtl/subsystem/fp_rsqrt.v                 |    85 |    90 |  94.4 |
| rtl/subsystem/pivot_unit.v               |    52 |    52 | 100.0 |
| rtl/subsystem/qrd_engine.v               |   212 |   212 | 100.0 |
| rtl/subsystem/qrd_lane.v                 |    98 |    98 | 100.0 |
| rtl/subsystem/qrd_sequencer.v            |   200 |   203 |  98.5 |
| rtl/subsystem/qrd_subsystem.v            |     4 |     4 | 100.0 |
| rtl/subsystem/r_store.v                  |    23 |    23 | 100.0 |
| rtl/subsystem/reference_store.v          |    34 |    34 | 100.0 |
| rtl/subsystem/register_block.v           |    94 |    94 | 100.0 |
| rtl/subsystem/rsqrt_seed.v               |   836 | 2,052 |  40.7 |
| rtl/subsystem/secded72_decode.v          |    12 |    12 | 100.0 |
| rtl/subsystem/secded72_encode.v          |     - |     - | no points |
| rtl/subsystem/weight_output.v            |    82 |    84 |  97.6 |
| total                                    | 2,260 | 3,493 | **64.7** |
| total without rsqrt_seed.v               | 1,424 | 1,441 | 98.8  |

The total misses the release target of 90 percent. The cause is the rsqrt
seed table, a generated case statement whose 2,048 entries are 60 percent of
the counted lines, while the matrices of the subsystem testbench reach only
836 of its lines. The pivot unit's own testbench (100,000 sampled pivots)
reaches 2,051 of the 2,052, and with that run merged the total is 99.5
percent (3,475 of 3,493). That figure is given for information only, since
the target is set for the testbench.

The lines not reached outside the seed table are listed below.

| File                        | Lines     | Not reached |
|-----------------------------|-----------|-------------|
| rtl/cells/silicon/sram_1r1w.v | 28      | unknown read data on a read of the word being written (never done by the design) |
| rtl/subsystem/fp_add.v      | 154-157   | flush of an underflowing sum and overflow to infinity |
| rtl/subsystem/fp_rsqrt.v    | 67-74     | NaN and negative operands |
| rtl/subsystem/qrd_sequencer.v | 320, 323-324 | return to IDLE from an illegal state, case default |
| rtl/subsystem/buffer_control.v | 135-136, 169 | case default; a capture that completes while a descriptor is already waiting for the engine |
| rtl/subsystem/weight_output.v | 123-124 | case default |
| rtl/subsystem/rsqrt_seed.v  | 1,216 entries and 2063 | seeds of mantissas that no test matrix produces, case default |

## 3 Line coverage of the top-level testbench

The top-level testbench (`tests/top/top_tb.v` as of 18:01 UTC) was built with
`--coverage-line` on the RTL of the whole image with the project's ECP5
models and the testbench's own PLL stand-in. It ends through its
`test_exit()` call, which `tests/signoff/coverage_hook.cpp` wraps at link
time to write the counts. The run closed with 25 passed and 0 failed.

| Scope                       | Hit   | Lines | Percent  |
|-----------------------------|-------|-------|----------|
| all RTL of the image        | 2,772 | 4,746 | **58.4** |
| without rsqrt_seed.v        | 2,542 | 2,694 | 94.4     |

This also misses the target, for the same reason as section 2 (the
testbench's matrices reach 230 lines of the seed table). The files below 90
percent besides the seed table are listed below with what is not reached.

| File                            | Percent | Not reached |
|---------------------------------|---------|-------------|
| rtl/platform/usb_bus_master.v   | 64.2    | partial words, DMA write and read opcodes, unknown opcode, bus time-out, skip state |
| rtl/cells/fpga/sram_1r1w.v      | 78.9    | lines 56-57, 64 and 68 of the split branch, which the subsystem testbench reaches |
| rtl/platform/qrd_top.v          | 80.0    | a bus address that selects no block |
| rtl/subsystem/secded72_decode.v | 83.3    | correction of a check bit |
| rtl/platform/lvds_rx_frame.v    | 83.9    | frame torn by a violation or a misplaced start, lost frame-lane alignment, violation count |
| rtl/subsystem/fp_add.v          | 85.4    | NaN, flush and overflow results |
| rtl/subsystem/fp_mul.v          | 87.8    | NaN and overflow results |
| rtl/subsystem/weight_output.v   | 88.1    | overflow bit of a weight, two output hand-over branches |
| rtl/platform/link_supervisor.v  | 88.9    | link loss by link_fault, case default |
| rtl/subsystem/register_block.v  | 89.4    | rejected reference write, ECC counter clear, LAST_SEQUENCE and later reads |

## 4 Gate-level smoke test

The subsystem was synthesized with the image flow's settings
(`synth_ecp5 -nowidelut`, FPGA cells) and written out as a Verilog netlist.
The RTL was the subsystem of commit 454f049, whose checksums are kept with
the netlist. The netlist holds the cells below.

| Cell            | Count  |
|-----------------|--------|
| LUT4            | 56,683 |
| TRELLIS_FF      | 32,695 |
| CCU2C           | 6,552  |
| TRELLIS_DPR16X4 | 575    |
| DP16KD          | 156    |
| MULT18X18D      | 104    |

The netlist was built under the subsystem testbench itself
(`subsystem_tb.cpp`, FPGA view) with Verilator. LUT4, CCU2C, TRELLIS_FF and
TRELLIS_DPR16X4 come from the Yosys ECP5 models (`common_sim.vh` and
`ccu2c_sim.vh`, read in place with `NO_INCLUDES`). Yosys ships DP16KD and
MULT18X18D as black boxes only, so `tests/signoff/models/` holds models of
the modes that synthesis uses (block RAM of widths 9, 18 and 36 without
output registers, multiplier without registers). Any other mode stops the
simulation with a failure. The rsqrt seed ROM is a DP16KD read at widths 9
and 18 from its INITVAL contents, so the weights also check the model's
INITVAL layout.

The case was `random_m13_n5_r3` (m = 13, n = 5, r = 3) with scenario `cases`
and seed 1. The testbench loaded the references through the register bus,
programmed the size, sent the frame through the link port with 20 percent
stalls on both streams, took the weight frame and read the status registers.

    random_m13_n5_r3   m  13 n  5 r  3  deficient 00000000 overflow 00000000  cycles    794  pass
    1002 cycles simulated
    21 passed, 0 failed

All 15 weights equal the model bit for bit, the solve took 794 cycles as in
the RTL, and the LAST_* registers, header and trailer agree. Verilation took
610 s (443 s of it in conversion) and 4.5 GB, and the 270 MB of C++ was
compiled without optimization in 117 s. With `-Os` the compile had reached
17 of 234 files after 8 minutes, so that build was stopped. An Icarus build
of the same netlist took 24 minutes to compile and was dropped once the
Verilator build ran.

The run was repeated at 17:32 UTC on the working tree, whose qrd_engine.v and
qrd_lane.v had been edited since that commit. That netlist keeps the eight
lanes as submodules (`keep_hierarchy`) and holds 57,153 LUT4 and 34,978
TRELLIS_FF. It closed with the same lines, 21 passed and 0 failed, after a
407 s verilation. Two later snapshots of the working tree (17:46 and 18:00
UTC) gave the same result.

## 5 Checks seen to fail

`make signoff-selfcheck` plants one fault per check in a copy under
`build/signoff/faults` and passes only if every check fails. The run gave the
results below.

| Check                         | Fault planted                                               | Failure reported |
|-------------------------------|-------------------------------------------------------------|------------------|
| reset run, control outputs    | register clock divider flop without its reset (FPGA view)   | `unknown control output: ... register_enable x bus_ready 0` from the first cycle after reset |
| reset run, unknown state      | datapath register `engine.column_scale` left off the list   | `unknown state outside the datapath: dut.engine.column_scale (17 of 17 bits)` |
| reset run, link units         | transmitter shift registers without their reset             | `transmitter line unknown: 0101xxxxxxxxxxxxxxxxxxxx` |
| coverage, run results         | a merged run whose log ends in `12 passed, 1 failed`       | `run ... failed 1` |
| coverage, input data          | coverage file missing                                       | `No such file or directory` |
| coverage, target              | 1 of 2 lines reached                                        | `line coverage 50.0 percent, target 90` |
| gate-level smoke test         | every MULT18X18D product one too large                      | `15 of 15 weights differ from the model, first W[4][0] 3e4b114f3db58ce1 model 3e4ad3ac3db555d7` |

The subsystem coverage check also fails on the real data (section 2). Every
step fails when a tool, file or closing line is missing: the reset runs on a
missing state list, VCD or closing line, the coverage report on a missing
file or a run without a closing line, and a coverage run whose model wrote no
counts stops the make.

## 6 Misses and what was not run

| Item | Status | Reason |
|------|--------|--------|
| Line coverage of the subsystem testbench | met on b767d1c, 98.9 percent (section 7); missed before at 64.7 percent | seed table left out of coverage |
| Line coverage of the top-level testbench | met on b767d1c, 95.0 percent (section 7); missed before at 58.4 percent | seed table left out of coverage |
| Register access in the qrd_top reset run | not run | the testbench keeps the USB host idle; the subsystem and link register blocks were accessed in their own runs |
| Gate-level run of a full-size matrix | not run | one small case was asked for; a full-size solve is about 51,000 cycles |
| Gate-level run of the silicon view | not applicable | the silicon cells (latch clock gates) are not for the FPGA netlist |

The following weaknesses remain. The datapath groups of section 1 were judged
by reading the RTL, and a tag that is read without its valid flag would pass
unseen when no control output depends on it in the idle run. The reset runs
check a few hundred idle cycles and one short register sequence, not the
state after traffic. Verilator places line points on statements only, so
continuous assignments (the SECDED encoder, the FPGA clock gate) carry no
weight in the totals. The DP16KD and MULT18X18D models are the project's own and were
written from the primitive's port list and the Yosys mapping rules, so a
misreading shared by the model and the mapping would not show. The unknown
lists, the coverage counts and the gate-level netlist follow an RTL that was
still being edited during the runs; `make signoff` rebuilds each of them when
the content changes.

## 7 Line coverage with the HyperRAM side

The seed table of the reciprocal square root (rsqrt_seed.v, 2,048 constant case
items) was 60 percent of the lines counted in sections 2 and 3. Its generator now
wraps the table in Verilator's coverage_off and coverage_on (5b3e886), so the
table carries no line points. It is left out because its entries are constants,
and the exhaustive reciprocal square root run of `make full` reads every one of
them. The rest of the file carries no statement either.

`make signoff-coverage-top` and `make signoff-coverage` were run on a clean clone
of b767d1c, with the top-level build given the HyperRAM device model (4401d3f
adds it to the make rule; the run used that rule). The top-level run closed with
43 passed and 0 failed, and all 15 subsystem runs passed.

| Scope | Hit | Lines | Percent |
|---|---|---|---|
| top-level testbench, all RTL of the image | 3,592 | 3,782 | **95.0** |
| subsystem testbench and the pivot unit run | 1,594 | 1,611 | **98.9** |

The files of the top-level run below 90 percent are listed below.

| File | Percent |
|---|---|
| rtl/platform/usb_bus_master.v | 75.2 |
| rtl/platform/lvds_rx_frame.v | 83.9 |
| rtl/subsystem/secded72_decode.v | 83.3 |
| rtl/subsystem/fp_add.v | 85.4 |
| rtl/subsystem/fp_mul.v | 87.8 |
| rtl/platform/hyperram_controller.v | 88.2 |
| rtl/platform/link_registers.v | 88.9 |
| rtl/platform/link_supervisor.v | 88.9 |
| rtl/subsystem/register_block.v | 89.4 |


## 8 Sign-off of the complete image

The runs of this section were made on the branch rebased onto 886b622, whose RTL
they all share, with Yosys 0.69, Verilator 5.046 and Icarus Verilog 13.0 on at
most three cores. The runs that decide the release items are listed below, each
with the commit whose files it used.

| Item | Command | Commit | Wall time | Result line |
|---|---|---|---|---|
| Top-level steps after the rebase | `make test-top` | 6606f63 | 517 s | `test-top: 57 passed, 0 failed` |
| Four-state reset run of qrd_top | `make signoff-reset-top` | 6606f63 | 17 s | `reset top: 2 passed, 0 failed` |
| Deletion guard | `make test-build-guard` | 6606f63 | under 1 s | `test-build-guard: 24 passed, 0 failed` |
| CI steps of this branch, clean clone | `make test-signoff test-build-guard` | 52a0e37 | 122 s | `reset top: 2 passed, 0 failed`, replay and link `9 passed, 0 failed` and `12 passed, 0 failed`, `test-build-guard: 24 passed, 0 failed` |
| Line coverage, top-level testbench | `make signoff-coverage-top` | 7782ac4 | 481 s | `coverage run top_tb: 57 passed, 0 failed`, 96.1 percent, `1 passed, 0 failed` |
| Synthesis of the image | `make synth` | 6606f63 | 418 s | 59,029 LUT4, 47,820 TRELLIS_FF, 6,170 CCU2C |
| Gate-level smoke test of qrd_top | `make signoff-gate-top` | b5f9d3c | 583 s | `gate-level qrd_top: 7 passed, 2 failed` |
| Gate-level smoke test of the subsystem | `make signoff-gate` | 52a0e37 | 730 s | `gate-level random_m13_n5_r3.case: 22 passed, 0 failed` |
| Comparisons mapped inverted | `make signoff-compares` | 374b0c8 | 47 s | `constant comparisons: 207 passed, 24 failed` |
| Planted faults of every sign-off check | `make signoff-selfcheck` | 852427a | 937 s | `selfcheck: 6 passed, 2 failed` |
| Other reset runs and subsystem coverage | `make -k signoff-reset signoff-coverage` | 6d84cc6 | 214 s | four reset runs `2 passed, 0 failed` each, 15 coverage runs with no failure, subsystem 98.9 percent (1,594 of 1,611), `1 passed, 0 failed` |

### 8.1 Rebase and the top-level bench

The three commits of this branch were replayed onto 886b622 without a conflict
(c136509, d8c0691 and c727cdb became 50cf5d6, fe388ef and 6606f63). The move of
the board models, host and weight sink into tests/top/top_bench.vh was then
redone on the top_tb.v of 886b622. The block from the first DPI import to the end
of load_references was cut from that file and compared with top_bench.vh, and
the include was put in its place. The block is unchanged on 886b622, because its
new steps (the SR-8 read time-out, the SR-10 record cut and the loop bit of the
held-slot step) all come after it. The result equals the rebased files, and
top_tb.v with top_bench.vh put back in its place equals the top_tb.v of 886b622
line for line. `make test-top` then passed all 57 steps.

### 8.2 Checks in CI

`make test` now runs `make test-signoff` and `make test-build-guard`. The first
holds the four-state reset run of qrd_top (section 1) and `signoff-bench-rtl`,
which builds the gate-level testbench of section 8.4 on the RTL and runs it
twice, replay alone and with the link steps. That keeps the bench in step with
top_bench.vh, so the long netlist run fails only on the netlist. Each check was
seen to fail on a bad input, as listed below.

| Check | Bad input | Result |
|---|---|---|
| `test-build-guard` | a guard that accepts every path (`BUILD_GUARD=/bin/true`) | `8 passed, 16 failed` |
| rules that delete | `SIGNOFF_BUILD=/bin` on the model library rule and on the `$(@D)` rule of the top-level coverage build | `build_guard: refusing '/bin/coverage-top-e42daa0f15d3' (/usr/bin/coverage-top-e42daa0f15d3)`, make stopped before rm, /bin still 1,264 entries |
| `signoff-bench-rtl` (7782ac4) | fp_mul with round_up tied low (truncation) | replay `7 passed, 1 failed`, link `8 passed, 3 failed` |
| `signoff-bench-rtl` (7782ac4) | fp_mul rounding ties up instead of to even | replay `8 passed, 0 failed`, link `8 passed, 3 failed` |
| `signoff-reset-top` | dut.tracer.word_head left off a copy of the list under build/ (852427a) | `FAIL unknown state outside the datapath: dut.tracer.word_head (32 of 32 bits)`, `reset top: 1 passed, 1 failed` |

Note that the replay alone did not see the rounding of ties. Its one 16 x 4
matrix meets no tie in a product, so it is a smoke test and proves no rounding
mode. The link frames caught both rounding faults.

### 8.3 Line coverage

The method of section 7 was kept. The top-level testbench of 7782ac4 closed with
57 passed and 0 failed, and it reached 3,827 of the 3,984 line points of the
image's RTL, 96.1 percent against the target of 90. The files below 90 percent
are listed below.

| File | Hit | Lines | Percent |
|---|---|---|---|
| rtl/platform/usb_bus_master.v | 92 | 117 | 78.6 |
| rtl/subsystem/secded72_decode.v | 10 | 12 | 83.3 |
| rtl/subsystem/fp_add.v | 41 | 48 | 85.4 |
| rtl/platform/stream_register.v | 12 | 14 | 85.7 |
| rtl/platform/lvds_rx_frame.v | 113 | 131 | 86.3 |
| rtl/subsystem/fp_mul.v | 36 | 41 | 87.8 |
| rtl/platform/link_registers.v | 32 | 36 | 88.9 |
| rtl/platform/link_supervisor.v | 56 | 63 | 88.9 |

### 8.4 Gate-level smoke test of the whole image

The netlist is the image flow's own synthesis result (flow/synth.sh, the JSON
that nextpnr reads), written out as Verilog with the two edits of mk/signoff.mk
for simulation. tests/signoff/gate_top_tb.v includes the board models of
top_bench.vh and reads every state through the registers. It loads the
references and one 16 x 4 matrix by DMA and replays it, which needs no link
training. The replay was chosen as the step because it is the shortest that
proves a matrix bit exact. On the RTL it ends after 47 us of simulated time,
against about 420 us with `+link`, which first trains the link (lock at 322 us)
and checks three link matrices. The build and run figures are given below.

| Step | Figure |
|---|---|
| Netlist | 59,029 LUT4, 47,820 TRELLIS_FF, 6,170 CCU2C, 394 TRELLIS_DPR16X4, 208 DP16KD, 108 MULT18X18D |
| Verilog netlist written | 9 s, 48 MB |
| Verilation on 3 jobs | 556 s wall (convert 376 s, C++ at -O0 133 s), 4.1 GB peak |
| Verilation on 1 job | 876 s wall |
| Simulation rate | about 1 us of simulated time per second (531 us in 545 s) |
| Replay step on a netlist that passes | 47 s |
| Link steps and replay on a netlist that passes | 458 s |

The run fails on the flow's netlist. The replay start is refused, so no frame
is read or solved, while the same bench passes on the RTL:

    PASS replay matrix loaded by DMA: 64 words into slot 40, REGION_STATUS 0
    FAIL replay start accepted: REGION_STATUS 2 (at 30.9 us)
    FAIL replayed weights match the model: 0 replayed frame bit exact, 0 bad, frames sent 0, SOLVED 0, 500.8 us after the start (at 531.7 us)
      state: STATUS 000, REPLAY_CONTROL 0, REPLAY_STATUS 00000000, HRAM_STATUS 14, TORN 0, DROPPED 560, USB_COUNTS 00000039
      device: 4 transactions, 0 memory reads, 2 memory writes, 2 register writes, 0 errors, 0 bytes read
      DMA read of slot 40: done 1, status 0, 0 of 64 words differ, first 3673ff79

The cause is the `-cmp2softlogic` option of synth_ecp5, which flow/synth.sh uses
since 766b2d8 and the subsystem netlist of section 4 since 77b3ac7. Its map
(cmp2softlogic.v of Yosys 0.69) turns a comparison whose left operand is
constant into the reverse comparison with the strictness inverted, so `C < x`
becomes `x >= C` and `C <= x` becomes `x > C`. A four-bit module gave the
results below in Icarus on the Yosys ECP5 models, 3 of 16 values wrong with the
option and none without.

| Expression | x | RTL | Netlist with -cmp2softlogic |
|---|---|---|---|
| `4'd0 < x` | 0 | 0 | 1 |
| `4'd1 <= x` | 1 | 1 | 0 |
| `4'd3 < x` | 3 | 0 | 1 |

`make signoff-compares` runs synth_ecp5 up to that map and lists the comparison
cells. The image has 231, of which 207 map correctly and 24 have a constant left
operand and are inverted. They come from loops whose index is the left operand,
as listed below.

| File, line | Cells | Effect in the netlist |
|---|---|---|
| rtl/platform/slot_manager.v 229 (`entry[3:0] < length[6:3]`) | 8 | `group_below[0]` is constant 1, and a group of eight entries counts as needed whole up to the group of the length |
| rtl/platform/slot_manager.v 231 (`entry[2:0] < length[2:0]`) | 8 | one entry past the length counts as needed |
| rtl/subsystem/capture_writer.v 465 (`slot[2:0] < segment_column[2:0]`) | 8 | the scale of a segment's first column is kept for the column eight further on, so the deficiency threshold of both columns is wrong |

Together the two slot manager faults refuse a list unless entries past its
length are valid (all of entries 0 to 7 for a list of one entry). By reading the
RTL, the capture writer's fault changes only the column scales, so the weights
change only where a pivot's residual lies between the right and the wrong
threshold. That is why the link frames and the subsystem case still match the
model, and no gate-level case has such a pivot.

Two trials show that the bench and the models are sound and where the fix
lies. The same RTL was synthesized with the flow's settings less
`-cmp2softlogic` (58,988 LUT4 and 6,577 CCU2C, 414 s, built in 678 s on 2 jobs),
and the three comparisons were written with the constant on the right in copies
under build/ and synthesized with the flow's settings (366 s, built in 542 s on
3 jobs). The results are given below.

| Netlist | Run | Wall time | Result line |
|---|---|---|---|
| flow | replay | 583 s | `7 passed, 2 failed` (start refused) |
| flow | `+link` | 969 s | `10 passed, 2 failed` (three link matrices bit exact, replay start refused) |
| without `-cmp2softlogic` | replay | 47 s | `9 passed, 0 failed`, replayed frame 50000 bit exact 16.8 us after the start |
| without `-cmp2softlogic` | `+link` | 458 s | `12 passed, 0 failed`, six link frames and the replayed one bit exact |
| without `-cmp2softlogic` | replay, every MULT18X18D product one too large | 56 s | `8 passed, 1 failed`, `sequence 0 is not replayed frame 50000` |
| without `-cmp2softlogic` | `make signoff-gate-top-faulty` | 102 s | the run without the fault passed, the fault run `8 passed, 1 failed` |
| comparisons rewritten, flow settings | `make signoff-compares` | 47 s | `231 passed, 0 failed` |
| comparisons rewritten, flow settings | replay | 46 s | `9 passed, 0 failed` |
| comparisons rewritten, flow settings | `+link` | 467 s | `12 passed, 0 failed` |

The fix is either flow/synth.sh and the subsystem netlist without
`-cmp2softlogic`, or the three comparisons written with the constant on the
right in slot_manager.v and in the silicon RTL of capture_writer.v. Neither is
made here, so `make signoff-gate-top` and `make signoff-compares` stay listed
misses. Every image synthesized by flow/synth.sh since 766b2d8 carries the
capture writer's fault, the routed seeds of 776a735 and e54b8cb among them, and
every one since 48e87d6 the slot manager's as well.

### 8.5 Misses and what was not run

The open items of this section are listed below.

| Item | Status | Reason |
|---|---|---|
| Gate-level smoke test of qrd_top | missed, `7 passed, 2 failed` | `-cmp2softlogic` inverts 24 comparisons (section 8.4); the netlist without the option passes |
| `signoff-compares` | fails, `207 passed, 24 failed` | the same 24 comparisons, fixed only in copies under build/ |
| Self-check of the whole image's gate test (`signoff-gate-top-faulty`) | missed in `make signoff-selfcheck` (`without the fault: 7 passed, 2 failed`) | the run without the fault fails, so a failing fault run shows nothing; on the netlist without the option the fault was caught |
| Self-check of the link units' reset run | missed in `make signoff-selfcheck` (`MISSED reset_link_units: the check passed`) | the planted fault (the transmitter's shift registers without their reset) no longer shows: the serializer loads them before they reach the line, so no output is unknown and they are known by the end of the run; the planted fault was not changed |
| Gate-level smoke test of the subsystem | passes on 52a0e37 | its netlist carries the capture writer's fault, which its random 13 x 5 case does not reach |
| `make signoff` as one run | not run | every one of its steps was run on its own, as listed above |
| CI as a whole on a clean clone | not run | only the steps of this branch (`make test-signoff`, `make test-build-guard`) ran on a clean clone |

### 8.6 After the fix

1a082c7 writes the three compares with the constant on the right, and 6c7cda9 adds
`make signoff-compares` to `make test-signoff`, so CI runs it. The sign-off steps
were run again on a clean clone of 6c7cda9, which shares the netlist of 1a082c7
(synth-acca0639c00e), on a machine that also ran place and route:

| Command | Wall time | Result |
|---|---|---|
| `make signoff-compares` | 47 s | `constant comparisons: 232 passed, 0 failed` |
| `make signoff-gate-top` | 11.6 minutes with the build | `gate-level qrd_top: 9 passed, 0 failed`, replayed frame bit exact 16.8 us after the start |
| `make signoff-coverage-top` | 6.8 minutes | 58 of 58 steps, 96.1 percent (3,830 of 3,986 lines) |
| `make signoff-gate` | 12.5 minutes | `gate-level random_m13_n5_r3.case: 22 passed, 0 failed` |
| `make signoff-selfcheck` | 8.2 minutes | `selfcheck: 7 passed, 1 failed`, the whole image's multiplier fault caught (`0 replayed frame bit exact, 1 bad`), the link units' reset fault still missed |

`make -j4 test` on a clean clone of d60fba6 passed (19.4 minutes), with
`constant comparisons: 232 passed, 0 failed` and `test-build-guard: 24 passed, 0
failed`. The first run of it, on d581338, failed the guard check on the new
`make full-top` recipe, which deleted its logs without the guard (`23 passed, 1
failed`); d60fba6 routes that deletion through the guard. The items of section 8.5
that remain open are the link units' reset fault and `make signoff` as one run.

### 8.7 Planted faults of the link units' reset run

The planted fault `reset_link_units` removes the reset of the transmitter's
serializer shift registers. Since 52a0e37 the serializer drives the line from
the new symbols in phase 1, its first cycle after reset, and loads the shift
registers in the same cycle. The unknown value therefore never reaches the
line, and the registers are known by the end of the run, so the reset run
passes on this fault. The fault is kept. tests/signoff/selfcheck.sh now lists
it as a known miss, which prints its reason on the MISSED line and still counts
it as failed.

A second fault, `reset_link_enable`, removes the reset of `link_enable` in
link_registers.v (bit 0 of LINK_CONTROL). The reset run reports the core-side
outputs unknown from the first cycle after reset until the testbench writes
LINK_CONTROL, and the read of that register returns an unknown bit:

```
FAIL 410000 core-side output unknown: 1000000000000000000000000000000000000...
FAIL link register 00 read 0000000000000000000000000000000x
FAIL core side: unknown in 456 of 658 cycles
```

Each fault is planted by sed in a copy of the link RTL, and the run stops with
`FAIL fault not planted in link_registers.v` when the pattern does not match
(seen once with a pattern changed to one that is not in the file). The result
of `make signoff-selfcheck` before and after the change is given below.

| Tree | Wall time | Result | Link units |
|---|---|---|---|
| b1efdc1 | 6.8 minutes | `selfcheck: 7 passed, 1 failed` | `MISSED reset_link_units: the check passed` |
| with the change | 6.3 minutes | `selfcheck: 8 passed, 1 failed` | `reset_link_units` missed as a known miss, `reset_link_enable` caught |

The gate-level builds were not rebuilt for these runs. Builds with the same
content keys (netlist-8dcf0f7adb66 and top-netlist-acca0639c00e-8ef5cbda) were
reused, and both multiplier faults were caught in each run. The table of
section 5 shows an earlier serializer, on which `reset_link_units` was caught.
`make signoff-selfcheck` still fails on the known miss.

### 8.8 Replay case with twelve references

A rounding fault in the multiplier changes a product only where the exact product
lies halfway between two binary32 values, and it reaches a weight only where the
change of one unit in the last place survives the sums and products that follow.
The 16 x 4 matrix of the replay step (frame 50000, two references) has 7 halfway
products, and each of them is absorbed, so its weights are the same with the fault.
That is why the replay step of section 8.2 passed with fp_mul rounding ties up. The
multiplier fault that the self-check planted until now adds one to every MULT18X18D
product. In fp_mul that reaches the high quarter product at bit 24 of the 48-bit
product, an error of one or two units in the last place of every product, and it
also reaches the reciprocal square root and the slot address multipliers of the
DMA, replay and trace paths. The 16 x 4 replay catches it (section 8.6), but it is
not a rounding fault.

The gate-level test now has a second planted fault and a second replayed matrix.
The `rounding` fault of tests/signoff/gate_fault.cpp adds one only to the low
quarter product of each fp_mul, the MULT18X18D cells that synthesis names after
`s2_low_low` (24 cells, 3 in each of the 8 lanes, none in the reciprocal square
root). The low quarter lies below the rounding point, so the added one sets the
sticky bit, and a product exactly halfway rounds up instead of to even. Except
where every bit below the guard bit is one, so that the added one carries into it,
that is the fault of section 8.2 (`round_up = guard`) on the netlist. A run with a fault prints `fault planted in
N multipliers`, and `make signoff-gate-top-faulty` (`SIGNOFF_TOP_FAULT`, `rounding`
by default) counts the fault as missed when that line is absent. The run without
the fault is made once for each build and case and kept beside the build, so the
two faults of the self-check share it.

After the 16 x 4 replay, `+case=FILE` replays a case file at its own size. The
capture is switched to replay and the engine is left to go idle, SIZE and THRESHOLD
are written, the references are written 256 at a time with their acknowledgements
checked after each batch, and the matrix goes into slot 40 by DMA, 1,024 words a
request. The weights are compared with the model's solve of the same file.
`make signoff-gate-top`, `signoff-gate-top-faulty` and the replay run of
`signoff-bench-rtl` in CI give it tests/cases/random_m64_n16_r12.case. A missing
or unreadable file fails the step `case file read`.

The size was chosen by run time. The table below gives the simulated time of the
case step on the RTL bench and the number of random cases of each size whose
weights the fault changes. The counts come from a copy of the model, outside the
repository, whose multiply adds one to the 48-bit product, on 40 cases per size
(seeds 600 to 639, the random builder of model/gen_cases.py, twelve references).

| m x n, r = 12 | Case step, simulated | Weights changed by the fault |
|---|---|---|
| 32 x 8 | 139 us | 8 of 40 cases |
| 64 x 16 | 359 us | 13 of 40 cases |
| 128 x 32 | 1,161 us | 27 of 40 cases |
| 256 x 32 | 2,252 us | 29 of 40 cases |

The netlist simulates about 1 us per second, so a full-size case would add about 40
minutes to each of the three netlist runs of the self-check. 64 x 16 adds about 5
minutes, and its eight row groups give every partial sum of the reduction two
groups. Seeds 111 to 130 of that size were tried in order, and the fault changes
the weights of 7 of them. The first, seed 112, was added to the committed set of
model/gen_cases.py as random_m64_n16_r12 and written by `python3
model/gen_cases.py`, which left every other committed case unchanged. Its 21
halfway products all come at pivot 0: 14 in the norm of column 0, 6 in dot
products and 1 in the normalization, q = x y with x = 1536 (0x44C00000). With two
significant bits in x a halfway product is likely, and that q enters every later
dot product and update. It alone changes 143 of the 192 weights, and the other 20
are absorbed. The case also runs in `make verify-cases` and `verify-cases-silicon`
(8,416 cycles, bit exact on both cell views) and in `make test-model` (55 of 55).

The runs are listed below. The netlist is that of the release candidate
(synth-87009731ba1a and top-netlist-87009731ba1a-8ef5cbda, copied from a build of
the same content key), built with the testbench of e2fb80c in 542 s on 4 jobs. The
subsystem netlist (netlist-8dcf0f7adb66) was copied the same way.

| Run | Wall time | Result |
|---|---|---|
| `make signoff-bench-rtl` (CI) | 97 s with the build | replay `12 passed, 0 failed`, link `12 passed, 0 failed` |
| the same on a copy of the RTL with fp_mul `round_up = guard` | 95 s with the build | replay `11 passed, 1 failed` (16 x 4 frame bit exact, case `sequence 1 is not replayed frame 60000`), link `9 passed, 3 failed` |
| `make signoff-gate-top` | 365 s run, 908 s with the build | `gate-level qrd_top: 12 passed, 0 failed`, case frame bit exact 224.8 us after the start |
| netlist, rounding fault (in the self-check) | 476 s | `fault planted in 24 multipliers`, 16 x 4 frame bit exact, case step failed, `11 passed, 1 failed` |
| netlist, multiplier fault (in the self-check) | 483 s | `fault planted in 108 multipliers`, both replay steps failed, `10 passed, 2 failed` |
| `make signoff-selfcheck` | 1,696 s, the run without a fault 435 s of it | `selfcheck: 9 passed, 1 failed`, `caught gate_top_faulty_rounding`, the link units' reset fault the known miss of section 8.7 |
| `make signoff-gate-top-faulty SIGNOFF_TOP_FAULT=none`, a fault that no cell takes | 459 s | run `12 passed, 0 failed`, step failed with `fault none not planted` |
| `make signoff-gate` | 430 s with the build | `gate-level random_m13_n5_r3.case: 22 passed, 0 failed` |

With the rounding fault the 16 x 4 replay still passes, as the model predicts, and
the case step fails:

    fault planted in 24 multipliers
    PASS replayed weights match the model: 1 replayed frame bit exact, 0 bad, frames sent 1, SOLVED 1, 16.8 us after the start
    PASS case file read: tests/cases/random_m64_n16_r12.case: 64 x 16 antennas, 12 references, T 32
    PASS case loaded: engine idle 1, 768 reference samples in 93.8 us, STATUS 000, 1024 words into slot 40 in 39.0 us, REGION_STATUS 0
      weight frame at 405 us: sequence 1 is not replayed frame 60000
    FAIL replayed case weights match the model: 0 replayed frame bit exact, 1 bad, frames sent 2, SOLVED 2, 224.8 us after the start (at 407.3 us)

The step catches this fault on this case because one product of the case lies
exactly halfway and reaches the weights. A random case of the same size does so
about one time in three, so the step proves no rounding mode, and a rounding fault
whose halfway products are all absorbed in this case would pass it. The fault counts
of the size table come from the uncommitted copy of the model. A full-size case was
run on the RTL bench only (2,298 us simulated, `12 passed, 0 failed`), and the case
step with `+link` was run on the RTL bench only (`15 passed, 0 failed`).

## 9 Sign-off of the release candidate

Every sign-off target was run on a clean clone of 42df890, in the clone whose
`make pnr-flow` routed the release image, so the gate-level test read the very
netlist that was routed (flow synthesis key 87009731ba1a). The runs shared the
machine with that route.

| Target | Result | Wall time |
|---|---|---|
| `make signoff-compares` | constant comparisons: 232 passed, 0 failed | 41 s |
| `make signoff-reset` | subsystem on both cell views, link units and whole image, 2 of 2 each (8 of 8) | 44 s |
| `make signoff-gate-top` | gate-level qrd_top: 9 passed, 0 failed, one 16 x 4 matrix loaded by DMA and replayed bit for bit | 593 s with its build |
| `make signoff-coverage-top` | 96.1 percent of the image's RTL lines (3,834 of 3,990), target 90 | 378 s |
| `make signoff-selfcheck` | selfcheck: 8 passed, 1 failed, the failure being the listed miss `reset_link_units` | 1,032 s |
| `make signoff-gate` | gate-level random_m13_n5_r3.case: 22 passed, 0 failed (subsystem netlist built for the self-check) | 4 s |

In the self-check on this netlist the replay step alone caught the planted
multiplier fault of the whole image (`FAIL replayed weights match the model: 0
replayed frame bit exact, 1 bad`), where on earlier netlists only the link steps
did. The subsystem's planted fault was caught as before (`random_m13_n5_r3: 15 of
15 weights differ from the model`).

## 10 Pin check of the subsystem reset run

The subsystem's four-state reset run had kept the port list of qrd_subsystem from
before the trace port was added. trace_ready was not connected, so Icarus let it
float, and trace_valid, trace_tag, trace_data, capture_free, replay_selected and
weight_traced were left open. The checked control vector held eight signals, so the
run could not fail on any trace port output, on capture_free or on replay_selected,
and the passes of sections 1 and 9 say nothing about those ports. The engine's
four-state run had the same fault and gained a pin check in df4ca43.

In a77f7ab the testbench connects every port. trace_ready is held low through reset
and the first 200 cycles after the release, then released for the rest of the run.
trace_valid, capture_free, replay_selected and weight_traced join the control
outputs checked in every cycle, and trace_tag and trace_data are checked whenever
trace_valid is high. Before the Icarus runs, `make signoff-reset-subsystem` now
lints the testbench with Verilator and fails on any PINMISSING or PINCONNECTEMPTY
warning at the qrd_subsystem instance, or on any error. On the testbench of 4abb217
the check failed as below.

    %Warning-PINMISSING: tests/signoff/reset_subsystem_tb.v:28:19: Instance has missing pin: 'weight_traced'
    %Warning-PINMISSING: tests/signoff/reset_subsystem_tb.v:28:19: Instance has missing pin: 'capture_free'
    %Warning-PINMISSING: tests/signoff/reset_subsystem_tb.v:28:19: Instance has missing pin: 'replay_selected'
    %Warning-PINMISSING: tests/signoff/reset_subsystem_tb.v:28:19: Instance has missing pin: 'trace_valid'
    %Warning-PINMISSING: tests/signoff/reset_subsystem_tb.v:28:19: Instance has missing pin: 'trace_ready'
    %Warning-PINMISSING: tests/signoff/reset_subsystem_tb.v:28:19: Instance has missing pin: 'trace_tag'
    %Warning-PINMISSING: tests/signoff/reset_subsystem_tb.v:28:19: Instance has missing pin: 'trace_data'
    reset subsystem_pins: 0 passed, 1 failed

A copy of the new testbench with `.trace_ready ()` also failed the lint
(`%Warning-PINCONNECTEMPTY: ... Instance pin connected by name with empty reference:
'trace_ready'`).

The table below compares the run before and after, both on the RTL of 4abb217.

| Item | Before (4abb217) | After (a77f7ab) |
|---|---|---|
| Ports connected | 22 of 29 | 29 of 29 |
| Control outputs checked each cycle | 8 | 12 |
| trace_ready | floating (Z) | low for 200 cycles, then high |
| Pin check | none | 0 of 1 on the old testbench, 1 of 1 |
| `make signoff-reset-subsystem` | 4 of 4 | 5 of 5, 15 s |
| `make signoff-reset` | 8 of 8 | 9 of 9, 18 s with `-j4` |

Both cell views checked 464 cycles after the release, with state known in 887
(FPGA) and 897 (silicon) nets and no unknown state outside the datapath list.

Two faults were planted by hand in a copy of the RTL under build/ to see the new
outputs fail. They are not part of `make signoff-selfcheck`. With trace_valid
without its reset in the trace copier, the new testbench failed in 201 cycles
(`trace_valid x` while trace_ready was low), and the old one passed the output check
and failed only on the unknown state at the end. With source_select without its
reset in the register block, the new testbench failed on `replay_selected x` from
the first cycle after the release. The old one failed too, on link_ready and
replay_ready from the first register access and on the unknown state.

The following items were not checked. The idle run offers no trace word
(trace_valid high in 0 of 464 cycles on both views), so the check of trace_tag and
trace_data is never exercised. The pin check lints the FPGA view only, because the
ports of qrd_subsystem do not depend on the cell view. The run was made on the RTL of
4abb217, not on the RTL that mends the faults of the capture writer, the bridge FIFO,
the trace path and the usb reset. The link units' testbench leaves `lost` of
lvds_rx_core and `line_running` of lvds_tx_core open (Verilator PINMISSING on
reset_platform_tb.v), so the link units' run checks neither. The qrd_top testbench
gave no pin warning.

## 11 Sign-off of the repaired image

`make -j4 signoff` ran on the working tree of ec95256, whose RTL is that of fb73447,
the commit routed in runs/full_image/record.md (thirteenth run, flow synthesis key
748c7aa909de). It shared the machine with that route and with full-size simulations,
and took 24 minutes 45 seconds.

| Target | Result |
|---|---|
| `make signoff-reset` | pins 1 of 1, subsystem 2 of 2 on each cell view, link units 2 of 2, whole image 2 of 2 (9 of 9) |
| `make signoff-compares` | constant comparisons: 234 passed, 0 failed |
| `make signoff-coverage-top` | 96.3 percent of the image's RTL lines (3,867 of 4,017), 60 of 60 steps |
| `make signoff-coverage` | subsystem testbench 98.9 percent (1,600 of 1,617), 14 runs merged, none failing |
| `make signoff-gate` | gate-level random_m13_n5_r3.case: 24 passed, 0 failed |
| `make signoff-gate-top` | gate-level qrd_top: 12 passed, 0 failed, the 16 x 4 matrix and random_m64_n16_r12 replayed bit for bit |
| `make signoff-selfcheck` | first 10 caught, 0 missed; on 1f4afd0 9 caught and the listed miss `reset_link_units` |

The subsystem's reset run drives the new trace_copy_allow input, held low and
released with trace_ready. Without it the pin check of section 10 failed, as it
should.

The first self-check result was wrong. After the reset crossing mend lvds_tx_core
instantiates reset_bridge, which the self-check's copy of the link RTL did not hold,
so Icarus stopped on an unknown module and both link faults counted as caught on
`FAIL iverilog`. 1f4afd0 adds reset_bridge.v to that copy and counts a first FAIL
line from the tool itself (iverilog, vvp, yosys or verilator) as a miss. With the old
file list the new rule gives both link faults as `MISSED ... the check did not run
(FAIL iverilog)`. With the new list the transmitter fault is the listed miss again
and `reset_link_enable` is caught (`FAIL 410000 core-side output unknown`), so
`make signoff-selfcheck` on 1f4afd0 gives 9 passed, 1 failed in 751 s.

## 12 Sign-off of the image with the column scale mend

`make -j4 SIGNOFF_GATE_JOBS=6 signoff` ran on a clean clone of d6f5585, whose RTL is
that of 67d439f apart from one comment of the same line count in capture_writer.v
(59e6811). The flow netlist of d6f5585 (synthesis key 79f07564df0e) is byte for byte
the JSON that the fourteenth run of runs/full_image/record.md routed (key
91137036c2d4), so the gate-level test of the whole image ran on the routed netlist.
The run shared the machine with that route and with full-size simulations, and took
1,764 s.

| Target | Result |
|---|---|
| `make signoff-reset` | pins 1 of 1, subsystem 2 of 2 on each cell view, link units 2 of 2, whole image 2 of 2 (9 of 9) |
| `make signoff-compares` | constant comparisons: 234 passed, 0 failed |
| `make signoff-coverage-top` | 96.3 percent of the image's RTL lines (3,867 of 4,017), 60 of 60 steps |
| `make signoff-coverage` | subsystem testbench 98.9 percent (1,600 of 1,617), 16 runs merged, none failing; capture_writer.v 211 of 211 |
| `make signoff-gate` | gate-level random_m13_n5_r3.case: 24 passed, 0 failed; gate-level torn-scales: 150 passed, 0 failed |
| `make signoff-gate-top` | gate-level qrd_top: 12 passed, 0 failed, the 16 x 4 matrix and random_m64_n16_r12 replayed bit for bit |
| `make signoff-selfcheck` | 9 passed, 1 failed, the failure being the listed miss `reset_link_units` |

The gate-level torn-scales run takes the two directed pairs and the first four pairs
of the sweep (`--seed 25 --sweep 4`) on the subsystem netlist, and every pair's next
matrix came out with its own deficient mask and weights. On a clean clone of the same
commit with the capture writer of 7db4379 put back (uncommitted), `make signoff-gate`
synthesized that netlist and failed in 330 s: the case run passed 24 of 24, and
`gate-level torn-scales: 132 passed, 18 failed`, three failures in each of the six
pairs, the first `link short 8 x 4 r 2: H1 deficient mask 0000000f, model 00000000`. The coverage runs now include the
flush and torn-scales scenarios, and the totals are those of section 11, since those
lines were already reached. `make signoff` exits with an error because of the
self-check's listed miss, as on 1f4afd0.
