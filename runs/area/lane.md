# Lane area: operand selects and lane memories

Commit: the commit that adds this record, on top of ef9c533. The steps of
section 3 were run in a copy of the tree; the earlier ones used a copy at
766b2d8 that already held the engine files of ef9c533.
Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog 13.0.
Commands: `synth_ecp5 -nowidelut -cmp2softlogic -top qrd_lane` on the lane,
fp_add.v, fp_mul.v and the FPGA cells, then `nextpnr-ecp5 --85k --package
CABGA381 --speed 8 --out-of-context --pack-only` and a count of TRELLIS_COMB
(run by hand). The lane's own logic was found by the same synthesis with
fp_add and fp_mul read as black boxes, each LUT charged to the register or
arithmetic input that it feeds. `OOC_SEEDS="1 2" make ooc-qrd_lane` for
timing, and `make lint`, `make -j4 test-verify`, `make engine-smoke
engine-smoke-fpga`, `make engine-xcheck`, `make signoff-reset-subsystem` and
`make signoff-gate` for the proof.

## 1 Cause

Out of context the lane that sums a pair took 5,220 TRELLIS_COMB, of which
3,411 are its five adders and three multipliers. Of the rest, about 1,650
were spent in the lane's own selects and memories, as listed below.

| Part                                              | TRELLIS_COMB |
|---------------------------------------------------|--------------|
| Multiplier operand select at stage 3              | 419          |
| Weight registers as distributed RAM, 3 read ports | 336          |
| Adder operand select at stage 7                   | 289          |
| Adder operand and minuend select at stage 0       | 259          |
| Pair sum select of the subtract adders            | 128          |
| Forced zero of the q cache write data             | about 90     |
| Zeroing of a weight that is not finite            | 64           |
| d store write select                              | 64           |

The selects were wide case statements on the operation code, so every bit
of a 4- or 5-way select took three to five LUTs. The weight registers are
read through three ports, and Yosys gave each port its own copy in
distributed RAM at 1.5 TRELLIS_COMB a bit. The q cache and the d store also
carried a bypass (336 flops and one more input on every select bit behind
them) that returns the old word when a read meets a write to the same word.

## 2 Change

The operand sources that an operation does not use are now zero, so most
selects reduce to an OR. The q cache and d store outputs are cleared through the
block RAM output reset, R through a flop reset, and y and the lane's own
operand for the norm are chosen one stage early into a register that is
zero for the other operations. The elimination terms keep their own
distributed RAM copy (one read port), and the weights for the output ports
are kept in flops. A weight that is not finite is zeroed by the synchronous
reset of its delay flops.

The stage 7 selects were rewritten with the sources each adder input can
take (t1, t2 or t3, or zero). The subtraction is formed as
-product + minuend, so the product keeps its place in both modes and only
its sign is switched, while the one remaining 64-bit select chooses
between the minuend and the next lane's product. The pair sum keeps its
operand order. A forced zero in the q cache is kept as a flag per entry,
which clears the output on the read.

Both lane block RAMs were also mapped with `no_rw_check`, on the reading
that the schedule never reads a word in the cycle it is written. A
simulation check was then added to the lane that stops the run when a
read and a write of one word meet. It fired in `make verify-engine` for
both memories (q cache word 0, d store word 8), so that reading was wrong,
and both memories keep the bypass that returns the old word. The check was
removed with the attribute. It was first seen to fire on a planted fault
(the addresses compared on four bits only).

The ports give the same bits on the same cycles, no latency changed, and
every clock enable and reset is kept. Inside the lane, R and the outputs of
the q cache and the d store now read zero where their value is not used.

## 3 Area

The steps and the packed TRELLIS_COMB of the lane that sums a pair are
given below. Each row includes the rows above it.

| Step                                              | TRELLIS_COMB | Change |
|---------------------------------------------------|--------------|--------|
| Committed lane                                    | 5,220        |        |
| Stage 7 selects, weight zeroing by flop reset     | 5,064        | -156   |
| Weights in flops, terms in their own RAM          | 5,009        | -55    |
| Subtraction as -product + minuend                 | 4,944        | -65    |
| Multiplier operands ORed                          | 4,850        | -94    |
| Adder operand and minuend ORed                    | 4,813        | -37    |
| Block RAMs without read bypass                    | 4,747        | -66    |
| Forced zero as a flag                             | 4,674        | -73    |
| Read bypass restored (final lane)                 | 4,848        | +174   |

The final lane was synthesized and packed by the same commands as the
committed one. The lane without a pair sum was measured only before the
bypass was restored (4,612 against 5,069), so the eight-lane saving is
about 2,900 TRELLIS_COMB rather than the 4,012 that the step without the
bypass gave.

| Packed, out of context, pair-sum lane | Committed | Final  | Change |
|---------------------------------------|-----------|--------|--------|
| TRELLIS_COMB                          | 5,220     | 4,848  | -372   |
| TRELLIS_FF                            | 3,121     | 3,415  | +294   |

The DP16KD (5) and MULT18X18D (12) counts did not change. Most of the
lane's own logic that remains takes one LUT per selected bit: the weight
outputs read through the parity port, the stage 0 selects, the multiplier
operands, the stage 7 selects and the d store write select, besides the
terms RAM.

## 4 Timing

The final lane meets 67 MHz out of context on both seeds
(`OOC_SEEDS="1 2" make ooc-qrd_lane`). The step without the bypass gave
88.38 and 89.20 MHz; restoring it put a block RAM read back in front of the
first adder.

| Seed | Fmax committed (MHz) | Fmax final (MHz) |
|------|----------------------|------------------|
| 1    | 85.48                | 84.34            |
| 2    | 83.58                | 86.11            |

Placed by the OOC flow, which synthesizes without `-cmp2softlogic`, the
lane takes 4,935 TRELLIS_COMB (5,295 committed). The critical path on
seed 1 now starts at the d store:

    from   solve_store.0.1
    to     add_a.s1_small_mantissa_TRELLIS_FF_Q_7
    logic  6.53 ns in 30 cells
    route  5.33 ns in 29 nets

## 5 Proof

On the final lane, `make -j8 test-verify` passed every run (27 of 27
logs), among them the engine alone, both cell views of the engine and of
the subsystem compared cycle by cycle, and the full-size cases, and `make
engine-smoke engine-smoke-fpga` gave 150 of 150 checks in each view with
the cycle counts unchanged. The four-state reset runs of the subsystem and
the top level (`make signoff-reset-subsystem signoff-reset-top`) pass; their
list of state allowed to stay unknown matches the lane's new operand
registers through the existing `a_*` and `q_*` entries. Before the bypass
was restored, `make lint`, `make engine-xcheck` and the gate-level smoke
test (`make signoff-gate`, 21 passed) also passed; they were not run again.

Two further checks were run outside the tree. A sequential equivalence
proof (Yosys `equiv_make`, `equiv_simple` and `equiv_induct`, with the
adders and multipliers cut out as black boxes) showed the lane that sums a
pair, after the stage 7, weight and subtraction steps, equal to the
committed lane with its subtract operands swapped. The only outputs left
unproven were the three terms read from the new RAM copy, which takes the
same writes as the old one. That the swap is exact was shown by a SAT proof
that fp_add gives the same sum for (a, b) and (b, a), which failed as it
should on an adder with a changed zero sign. For the lane without a pair
sum the same proof also left the q cache outputs open, which was not
pursued. The final lane was then run against the committed lane in Icarus
for 200,000 random cycles for each kind of lane, from cleared lane
memories, with random operation
codes (the two unused ones too), stalls, test enable, row valid, forced
zeros, captures, special values and small address ranges, so that writes
and reads of one word meet often. Every output agreed on every cycle after
the first 40. The same bench failed on two planted faults (u and v swapped
for the dot product, a weight that is not finite kept).

## 6 Not checked

The equivalence proof and the Icarus comparison of section 5 were run on
the lane without the bypass, not on the final one, which the tests above
cover. The lane without a pair sum was not measured or timed in its final
form. `make full-engine` and `make full-verify` were not run. The
out-of-context timing does not time the paths from the lane's ports.
