# Engine control area: selects, decodes and derived sizes

Commit: c4a0363 (the engine files are those of b717721), with the four
changed files below on top.
Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046.
Commands: `synth_ecp5 -nowidelut -cmp2softlogic -top qrd_engine` on the
engine files, the pivot unit and the FPGA cells, flat as in the image, then
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--pack-only` (run by hand). For the split by block the same synthesis was
run with `-noflatten`, with qrd_lane, fp_add, fp_mul and pivot_unit read as
black boxes, and each LUT was assigned to the named net it drives. Timing
used `make ooc-qrd_sequencer ooc-weight_output ooc-r_store ooc-qrd_engine`
with `OOC_SEEDS="1 2"`.

## Where the LUTs went

With the lanes, the adders and the pivot unit as black boxes, the engine's
control took 4,854 TRELLIS_COMB. The largest parts, counted as LUT4 plus
two for each CCU2C, were these:

| Logic                                              | TRELLIS_COMB |
|----------------------------------------------------|--------------|
| Weight word select, 12 columns and 4 header fields | 791          |
| Column scale select, 17 of 544 descriptor bits     | 533          |
| Sequencer recent-start compares                    | 348          |
| R store error inject decode                        | 286          |
| R queue and broadcast R selects                    | 192          |
| Deficient flag write with its pivot decode         | 114          |
| Rows-valid compares in eight carry chains          | 68           |

The column scale select was built as a shifter over all 544 bits, because
the index is multiplied by 17, at 31 LUTs a bit. The weight word was a
binary 12-way select behind a 5-way field case with a hold. The rows-valid
flags compared {group, lane} with m in eight 9-bit carry chains.

## Changes

1. qrd_engine.v: the scale is selected with a kept one-hot pick of the
   result pivot, so it maps to AND-OR terms. The deficient flags are
   written through a pivot decode split in halves (4 and 8 lines), so each
   flag's enable is one LUT.
2. weight_output.v: a one-hot column pick (12 flops) replaces the binary
   column select and is clear outside the weight words. The word register
   takes the OR of the picked weight and the header or trailer field on
   every cycle, without a hold, because the buffer ignores it when no word
   is written. For r outside 1 to 12, which the register block refuses,
   the words past column 11 are now zero instead of undefined.
3. qrd_sequencer.v: the rows-valid flags come from one compare and one
   equality of the group with m / 8 and a mask of m mod 8. The last group,
   last column, last pivot and the two-set flag are registered at the
   start instead of being formed from the sizes on every cycle. The recent
   starts keep separate update and elimination flags in place of a valid
   flag and a kind flag.
4. r_store.v: both inject bit numbers are decoded in halves (5 and 16
   lines), so a flip costs one LUT a bit to combine them and one to apply
   it. Bit numbers 72 to 127 still flip nothing.

The accumulator's operand selects were also rewritten as AND-OR terms of
registered selects. That saved 123 LUTs with the hierarchy kept but added
55 TRELLIS_COMB to the flat engine, where the selects merge into the first
adder stage, so the change was not kept.

## Area

The split by block is given below (black-box view, packed TRELLIS_COMB).

| Block                                 | Before | After | Change |
|---------------------------------------|--------|-------|--------|
| qrd_engine, own logic                 | 1,657  | 1,424 | -233   |
| qrd_sequencer                         | 846    | 745   | -101   |
| weight_output                         | 1,023  | 910   | -113   |
| r_store, with its SECDED codec        | 612    | 516   | -96    |
| dot_accumulator, without its adders   | 715    | 715   | 0      |
| Total                                 | 4,854  | 4,311 | -543   |
| TRELLIS_FF                            | 2,279  | 2,301 | +22    |

The whole engine, flat as it is synthesized in the image, is given below.
ABC maps across the block boundaries there, so part of the saving above is
absorbed.

| qrd_engine, flat, packed | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|--------------------------|--------------|------------|--------|------------|
| Before                   | 52,377       | 29,418     | 48     | 104        |
| After                    | 51,985       | 29,440     | 48     | 104        |

The whole image, synthesized and packed by `make fit` from commit 766b2d8
with and without the four files, is given below.

| Whole image, packed | TRELLIS_COMB    | TRELLIS_FF | DP16KD     |
|---------------------|-----------------|------------|------------|
| Before              | 72,497 (86.7 %) | 40,425     | 166 of 208 |
| After               | 72,259 (86.4 %) | 40,447     | 166 of 208 |

## Timing

The changed units alone meet 67 MHz on both seeds.

| Unit          | Seed | Fmax before (MHz) | Fmax after (MHz) | Placed COMB, before / after |
|---------------|------|-------------------|------------------|-----------------------------|
| qrd_sequencer | 1    | 80.82             | 87.44            | 964 / 829                   |
| qrd_sequencer | 2    | 80.35             | 85.46            |                             |
| weight_output | 1    | 180.80            | 180.73           | 1,038 / 934                 |
| weight_output | 2    | 165.45            | 179.02           |                             |
| r_store       | 1    | 132.21            | 127.55           | 574 / 509                   |
| r_store       | 2    | 136.33            | 122.74           |                             |

The sequencer's worst path after the change still runs from its issue
control into the solve row:

    from   start_LUT4_D_C_LUT4_B_Z_LUT4_D_Z_LUT4_B_Z_LUT4_B_Z_LUT4_C_Z_TRELLIS_FF_CE_4
    to     solve_row_TRELLIS_FF_Q_4
    logic  4.32 ns in 18 cells
    route  7.38 ns in 17 nets

The whole engine in context (static placer, 67 MHz) meets the target on
both seeds. No run of the engine before the change was made on this
snapshot. The earlier engine runs of the engine area record (first tree
level in the lanes, section Timing) gave 69.26 to 72.16 MHz over four
seeds.

| Seed | Fmax after (MHz) | Placed TRELLIS_COMB |
|------|------------------|---------------------|
| 1    | 71.95            | 52,773              |
| 2    | 77.73            |                     |

Neither critical path runs through the changed logic. Seed 1 ends in a
lane multiplier and seed 2 inside a tree adder:

    from   lanes[7].lane_unit.q_cache.0.0
    to     lanes[7].lane_unit.multiply_3.s1_nan_TRELLIS_FF_Q
    logic  5.90 ns in 12 cells
    route  8.00 ns in 11 nets

    from   tree.second[1].add_re.s2_raw_TRELLIS_FF_Q_25
    logic  3.75 ns, route 9.12 ns

The engine run used the committed qrd_lane.v and the engine files before
a comment in qrd_engine.v was reworded, so its logic is that of the
figures above.

## Proof

`make engine-lint lint-subsystem` passed (1 of 1 and 7 of 7), and
`make -j4 test-verify` passed every run (27 of 27 logs), among them the
engine alone on 953 checks and both cell views of the engine and the
subsystem compared cycle by cycle. `make engine-smoke engine-smoke-fpga`
passed 150 of 150 checks in each view. The cycle counts did not change
(50,807 and 59,274 from the engine start to the last trailer word for
m = 256, n = 32, r = 8 and r = 12). On a copy of the tree with the same
engine logic, `make full-engine` passed every run (stall, poison and reset
150 each, single and double inject 165 and 150, stress 4,000, four-state
run in both views), and `make signoff-reset-subsystem` passed in both
views (2 passed, 0 failed each).

Faults planted in copies of the tree were caught as follows.

| Fault                                             | Run            | Failing checks |
|---------------------------------------------------|----------------|----------------|
| second inject bit decoded with the first low half | engine-inject  | 1 of 150       |
| last group off by one (test of m mod 8 inverted)  | engine-smoke   | 21 of 150      |
| tail lane mask one lane long                      | engine-smoke   | 25 of 150      |
| deficient flag written to the neighbouring pivot  | engine-smoke   | 9 of 150       |
| column pick shifted past the last column          | engine-smoke   | 11 of 150      |
| update starts not recorded for the column hazard  | engine-smoke   | 20 of 150      |
| scale of the neighbouring pivot selected          | engine-stress  | 6 of 4,000     |
| scale of column 0 selected for every pivot        | engine-stress  | 15 of 4,000    |

## Not checked

The last two faults pass `make test-verify` and `make engine-smoke` and
are caught only by the stress run, which is outside CI, so the choice of
each pivot's column scale is weakly tested in CI. The unit runs out of
context do not time paths from their ports. The out-of-context flow
synthesizes without -cmp2softlogic. No place and route of the whole image
was run.

## CI test of the column scale

The last two faults of the table are now caught in CI. `make engine-scale`
(mk/scale_tests.mk, part of `make test`) runs the silicon-view engine
testbench on nine cases written by tests/engine/scale_cases.py into
tests/cases/scale/. Their columns have scales that differ by large factors,
so a pivot is decided one way under its own running maximum and the other
way under its neighbour's or column 0's, with every decision at least a
factor of two from the threshold. The generator also checks each case
against the model. Planted in copies of the tree, the faults gave:

| Fault                                   | Failing checks of 90 | Cases failing |
|-----------------------------------------|----------------------|---------------|
| scale of the neighbouring pivot         | 27                   | 9 of 9        |
| scale of column 0 for every pivot       | 15                   | 5 of 9        |
| scale of the previous pivot (extra)     | 6                    | 2 of 9        |

The clean tree passes 90 of 90 in about 1.5 s once the testbench is built.
Most cases use orthogonal columns on rows of their own, and only two
exercise the projections, so a wrong choice that changes the running
maximum rarely (the previous pivot's scale) is caught by two cases only.
