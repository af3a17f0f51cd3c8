# Memory side area

Commit: ef26d4f (the runs used exactly its memory files).
Tools: Yosys 0.69, nextpnr-ecp5 0.11.1.
Commands: `make memory-area` (the subsystem with the engine read as a black
box, `synth_ecp5 -nowidelut`, flat and again with `-noflatten` for the count
of each module), `OOC_SEEDS="1 2" make ooc-column_memory ooc-capture_writer`
(nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 67)
and, after every change, `make lint-subsystem memory-ram-map` and
`make -j15 test-verify`.

## Result

The memory side (column memory with its banks, SECDED encoders and decoders
and crossbars, capture writer, reference store, buffer control and register
block) loses about a fifth of its LUT4 and a third of its carry cells, and all
of its distributed RAM. The block RAM count is unchanged. Counts in context
are given below.

| Memory side, in context | LUT4   | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|-------------------------|--------|-------|------------|-----------------|--------|
| Before                  | 17,022 | 882   | 4,408      | 147             | 108    |
| After                   | 13,341 | 588   | 4,928      | 0               | 108    |

The count of each module, with the hierarchy kept and before any optimization
across module boundaries, is given below for one instance. The trace side of
each bank is still counted here, although the subsystem ties it off.

| Module                       | Instances | Before LUT4 / CCU2C / FF | After LUT4 / CCU2C / FF |
|------------------------------|-----------|--------------------------|-------------------------|
| sram_1r1w 1,536 x 72 (FPGA)  | 16        | 147 / 0 / 2              | 76 / 0 / 0              |
| secded72_encode              | 16        | 77 / 0 / 0               | 59 / 0 / 0              |
| secded72_decode, with parity | 16        | 241 / 4 / 0              | 187 / 0 / 0             |
| column_bank, own logic       | 8         | 414 / 0 / 150            | 414 / 0 / 150           |
| column_memory, own logic     | 1         | 3,514 / 36 / 1,744       | 3,514 / 36 / 1,744      |
| capture_writer               | 1         | 5,266 / 736 / 1,448      | 4,157 / 473 / 1,416     |
| buffer_control               | 1         | 50 / 0 / 608, 149 DPR16X4 | 54 / 0 / 1,204         |
| reference_store              | 1         | 546 / 4 / 12             | 546 / 4 / 12            |
| register_block               | 1         | 487 / 81 / 227           | 487 / 81 / 227          |

Packed alone, buffer_control took 945 TRELLIS_COMB and 149 TRELLIS_RAMW
before and takes 57 TRELLIS_COMB now. The R store of the engine uses the same
SRAM cell (1,408 x 72) and codec, so it gains the codec's savings as well.

The whole image (`flow/synth.sh` on qrd_top, then nextpnr-ecp5 --pack-only
with constraints/qrd_top.lpf) was built twice from one snapshot of the tree,
with the memory files before and after, so the difference below is due to
these changes alone. No place and route of the whole image was run.

| Whole image, packed | TRELLIS_COMB    | TRELLIS_FF | TRELLIS_RAMW | DP16KD     |
|---------------------|-----------------|------------|--------------|------------|
| Before              | 82,764 (98.9 %) | 40,909     | 665          | 166 of 208 |
| After               | 77,442 (92.6 %) | 41,574     | 518          | 166 of 208 |

Out of context at 67 MHz both units meet timing with more margin than before.

| Unit           | Seed | Fmax before (MHz) | Fmax after (MHz) | TRELLIS_COMB before | after  |
|----------------|------|-------------------|------------------|---------------------|--------|
| column_memory  | 1    | 78.85             | 89.25            | 13,985              | 10,493 |
| column_memory  | 2    | 72.81             | 86.50            |                     |        |
| capture_writer | 1    | 89.45             | 99.63            | 7,227               | 5,397  |
| capture_writer | 2    | 90.29             | 101.34           |                     |        |

The worst path of the column memory still runs from the registered bank word
through a decoder into the event counts:

    from   banks[7].bank.engine_read_word_TRELLIS_FF_Q_22
    to     corrected_events_TRELLIS_FF_Q_DI_CCU2C_S1_B1_LUT4_Z_D_TRELLIS_FF_Q
    logic  2.56 ns in 14 cells
    route  9.01 ns in 13 nets

A run of the first form of the cell (part chosen by comparing the address
with 1,024, otherwise the same) reached 93.41 and 92.64 MHz, so the spread
between runs is a few MHz.

## Changes

**SRAM cell, FPGA view.** A 1,536-word buffer was six 512 x 36 blocks, two
wide and three deep, with a 3:1 depth multiplexer of 147 LUT4 behind a
registered select. The cell now keeps words 0 to 1,023 in four 1,024 x 18
blocks and the rest in two 512 x 36 blocks. A read clears the output latch of
the part it does not address, through the block RAM's synchronous reset, so
the two parts are ORed (72 LUT4) and the select flops go. In context the bank
read path drops from about five LUT4 per bit (two 3:1 multiplexers and the
buffer select) to two, because the OR merges with the buffer select. A 2:1
choice by a registered select costs the same alone but about 590 LUT4 more
in context. Address bit 10 picks the part, so a caller that never reads the
upper words still lets Yosys drop them, as it did with one memory (the R
store reads only below word 1,024 today, and a first version that compared
the address with 1,024 cost it 2 block RAMs). The port behaviour is
unchanged: data one cycle after read_enable, held otherwise. The
memory-ram-map check now also fails a cell above 80 LUT4, so a depth
multiplexer cannot come back unnoticed (tried with the previous cell):

    FAIL 1408x72: 6 blocks (expected 6), 0 LUT RAM, 2 flops, 147 LUT4 (at most 80)

**Capture writer.** The segment samples and the reference lanes each had
their own eight-way selection into bank order, and each bank computed its own
sample index, so nothing was shared. Both are rotations (by k + c - offset and
by j), so one three-stage rotator now serves both, with the reference rows at
or beyond m cleared in lane order before it. The column scales were
selected into slot order by the same unshared 256-bit selection and compared
against all 32 column registers. The scale of each sample is now taken first
and the 17-bit scales are rotated, and each slot compares against the one
column of its residue that it may update (a 4:1 choice), so 8 comparators
replace 32. The int16 conversion normalizes in four stages of 8, 4, 2 and 1
instead of a priority encoder and a 15-bit shifter. The cycle of every write,
the descriptor and the FULL timing are unchanged.

**Buffer control.** Each buffer kept its own 594-bit descriptor, which Yosys
put in distributed RAM. Matrices are taken in the order their captures ended,
so the descriptors now pass through a queue: the capture writer's own
registers (which cannot change while both buffers wait), one waiting register
and the engine copy. Every transfer has one source, so there is no read
multiplexer. The engine sees the same descriptor in the same cycle.

**SECDED codec.** The decoder matches each data bit's column as the AND of
one line from each decoded half of the syndrome, and classifies the syndrome
by its weight and the eight weight-5 columns instead of ORing the 64 match
lines. The check bit encoder shares the XOR of data bits that several check
bits cover. The factoring is found by gen_secded72.py, which derives the rows
from the code's column assignment, checks them against the equations of the
specification and checks the factored sums. lint-subsystem fails when the
committed encoder differs from the generator's output (tried with one data
bit changed). The decoder forms its syndrome with the encoder.

## Not changed

A 2,048 x 9 arrangement would remove the remaining buffer-part OR as well,
about 576 LUT4 more in context, but takes eight blocks per buffer: 128 for the
column memory instead of 96, so the image would use 198 of the 208 block
RAMs instead of 166, leaving 10 where the HyperRAM controller, trace and
replay are planned with 12. The crossbar rotations were also rewritten as
explicit three-stage rotators, but that saved only 12 LUT4, because Yosys
already shares the selections, so the change was dropped. At three LUT4 per bit in each
direction (about 3,070 LUT4) they are the largest remaining part. The
reference store, register block, column bank and column memory logic are
unchanged.

## Checks

`make lint-subsystem memory-ram-map`: 7 passed and 3 passed. `make -j15
test-verify`: every log ends with 0 failed, including the wrapped-against-
unwrapped compares (wrapped_compare and engine_wrapped_compare). Outside the
tree, the new decoder was compared with the previous one on every syndrome
value and on single-bit and random errors, the new converter with the previous
one on all 65,536 inputs, and the encoder on random and single-bit words, all
without a mismatch. The descriptor queue was compared with the previous
buffer control for 2,000,000 cycles of random captures, aborts, copies and
solves that follow the hand-off rules (793,487 cycles with both buffers
waiting, 39,846 solves) with no mismatch, and a version that never moves the
held descriptor failed it. These one-off benches are not kept in the tree.

# Memory side area, second pass

Tree: commit 766b2d8 with the files named below.
Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog.
Commands: `make memory-area`, which now synthesizes with `synth_ecp5 -nowidelut
-cmp2softlogic` as the whole image will be and packs every unit alone and the
subsystem with the engine as a black box (`nextpnr-ecp5 --out-of-context
--pack-only`), `OOC_SEEDS="1 2" make ooc-column_memory ooc-capture_writer`,
and after every change `make lint-subsystem lint-top memory-ram-map`,
`make -j4 test-verify`, and for the link registers `make lint-link test-link
test-top`.

## Result

Three units lose 861 TRELLIS_COMB between them, and the column memory,
register block and buffer control are unchanged. The packed count of each
unit alone is given below.

| Unit            | TRELLIS_COMB before | after  | LUT4 before / after | CCU2C before / after | FF before / after |
|-----------------|---------------------|--------|---------------------|----------------------|-------------------|
| capture_writer  | 5,402               | 4,918  | 4,162 / 3,998       | 473 / 345            | 1,418 / 1,397     |
| reference_store | 560                 | 293    | 546 / 279           | 4 / 4                | 12 / 12           |
| link_registers  | 568                 | 458    | 566 / 456           | 0 / 0                | 9 / 9             |
| column_memory   | 10,506              | 10,506 | 10,392 / 10,392     | 36 / 36              | 2,902 / 2,902     |
| register_block  | 653                 | 653    | 475 / 475           | 74 / 74              | 227 / 227         |
| buffer_control  | 57                  | 57     | 56 / 56             | 0 / 0                | 1,204 / 1,204     |

Packed in context (qrd_subsystem, engine as a black box, trace port tied
off by the subsystem) the memory side drops from 14,846 to 14,016
TRELLIS_COMB. The whole image was synthesized with `-nowidelut
-cmp2softlogic` and packed with constraints/qrd_top.lpf twice from one
snapshot of the tree, with these files before and after, so the difference
below is due to them alone. The snapshot held engine files not yet
committed, the same in both runs, and the first form of the link register
read multiplexer, which packs to the same 458 TRELLIS_COMB alone and was
proven equivalent to the final one.

| Whole image, packed | TRELLIS_COMB    | TRELLIS_FF | TRELLIS_RAMW | DP16KD     |
|---------------------|-----------------|------------|--------------|------------|
| Before              | 72,259 (86.4 %) | 40,447     | 518          | 166 of 208 |
| After               | 71,392 (85.4 %) | 40,359     | 518          | 166 of 208 |

Both units meet 67 MHz out of context on both seeds, and the capture writer
is faster than before. The column memory files did not change, so one run
stands for both columns.

| Unit           | Seed | Fmax before (MHz) | Fmax after (MHz) |
|----------------|------|-------------------|------------------|
| capture_writer | 1    | 91.54             | 98.56            |
| capture_writer | 2    | 83.49             | 97.49            |
| column_memory  | 1    | 89.85             | 89.85            |
| column_memory  | 2    | 90.43             | 90.43            |

The worst path of the capture writer now ends at the registered lane
scales:

    from   descriptor_rows_TRELLIS_FF_Q
    to     lane_scale_TRELLIS_FF_Q_71
    logic  3.63 ns in 29 cells
    route  6.62 ns in 28 nets

## Changes

**Capture writer.** Every sample was made positive twice, once by the
int16 conversion after the rotator and once for the column scale before
it, with 32 negations of 16 and 17 bits. The sample is now split into sign
and magnitude once, ahead of the rotator, and the rotator carries 34 bits
per lane instead of 32. The column scale is the larger of the two
magnitudes, compared in 16 bits. A first version that rotated the scales in
the same cycle slowed the unit to 80.96 and 80.19 MHz, because the
magnitude, the compare and three rotator stages were then in series, so
the lane scales are now registered before the rotation, which moves into the
compare cycle. The descriptor scales change on the same cycles as before.
The loop variable of the clocked slot loop is no longer shared with a
combinational loop, which removes a conflicting-driver warning in synthesis.

**Reference store.** Row k = 8t + L of reference j was kept in RAM
(8j + L) mod 12, so every lane chose among three RAMs (256 bits of 3:1
selection). Each lane now has a RAM of its own and shares one more with its
neighbour. An even lane keeps references 8 to 11 in the shared RAM
8 + L / 2, an odd lane references 4 to 7, and every RAM still holds 256
words of each copy, so each lane chooses between two RAMs. The twelve
block RAMs, the copies, the commit and the read timing are unchanged.

**Link registers.** The read multiplexer compared the address with every
register and the lane registers with all 17 lane numbers. The low address
nibble now indexes a table of the registers below 0x10 and one of the lanes,
and the frame lane at 0x20 is taken alone.

## Tried and dropped

Encoding after the buffer's engine or capture choice, which saves the
multiplexer of the check bits, and giving an idle SRAM read port the engine
address, which removes the read address multiplexer when the trace side is
tied off, were measured with the column memory packed in context: 8,478
TRELLIS_COMB before, 8,514 and 8,498 after. A table read for the register
block gave 692 and 679 TRELLIS_COMB against 653. For the SECDED decoder the
three-way split of the syndrome (8, 8 and 4 lines, one LUT per corrected
bit), a four-way split and a plain compare per bit gave 203, 198 and 198
LUT4 against 191 alone, because ABC restructures the match logic either
way. Clearing only the exponent of a converted zero cost 91 TRELLIS_COMB
more. None of these went in.

## Not changed

Removing one part at a time from the column memory packed in context shows
where its 8,478 TRELLIS_COMB go: the read rotation 1,624, the write rotation
1,563, the buffer select with the part OR 1,242 and the decoders' correction
816. The rotations are three 2:1 stages per bit, and the buffer select is a
five-input function per bit, so neither can shrink without a change of the
SRAM cell or of the bank-to-lane order at the column memory ports. The
decoders (191 LUT4 alone) and the encoders (59) are close to the XOR count
of the code.

The 928 TRELLIS_COMB credited to link_registers in the placed image are
cells that nextpnr named after the net of main_locked_pipe. Their source
attributes point to lvds_rx.v (the count steps of the status crossing) and to
the HyperRAM reset logic, so link_registers itself takes 568 and now 458.

## Checks

In the tree, with the final files: `make lint-subsystem lint-top
memory-ram-map lint-link` gave 7, 1, 3 and 13 passed, `make -j4 test-verify`
gave 0 failed in all 27 logs (including wrapped_compare,
engine_wrapped_compare, reference_swap and cases_silicon), and `make
test-link test-top` gave 4 and 26 passed, 0 failed. Outside the tree
the new link registers and capture writer were proven equivalent to the
previous ones with Yosys (equiv_make, equiv_simple -seq 3, equiv_induct;
2,696 equivalence cells for the capture writer with the internal scale
registers left unmatched), and each proof failed on a copy with a planted
fault. The reference store was compared with the previous one by Icarus on
300,000 cycles of random host writes, commits, swaps and reads over
references 0 to 11, with no mismatch, and the comparison failed on copies
with a wrong shared-RAM choice or a wrong lane RAM. These one-off benches
are not kept in the tree.

The section of the specification on the reference store still gives the
previous placement, (8j + L) mod 12 with the {copy, slot, q, t} address, and
must follow the RTL. The whole image was not placed or routed in this pass,
`make full` was not run, and the reference store and link registers have no
OOC target.
