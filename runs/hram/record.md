# HyperRAM trace, replay and host DMA in the whole image

## Runs

The HyperRAM steps of the top-level testbench (`tests/top/top_tb.v`, HyperRAM
device model `tests/hram/hyperram_model.v`, latency doubled at random) were run at
full size by `make full-hram-top` on a clean clone of 4c9e101: 256 x 32 antenna
samples with 8 references (N = 40) and with 12 (N = 44), side by side, 37 minutes
of wall time. Both runs closed with 23 passed and 0 failed. The short-frame steps
of CI (16 x 4, `make test-top`) closed with 43 of 43 on a clean clone of 7391b38
and again of 2ebc06f.

| Step | r = 8 (256 x 40) | r = 12 (256 x 44) |
|---|---|---|
| matrices loaded by DMA | 3 of 8,192 words | 3 of 8,192 words |
| replayed weights equal to the model | 3 of 3 bit exact, link frames dropped and counted (DROPPED 86 to 215) | 3 of 3 bit exact (DROPPED 105 to 247) |
| frame accounting after replay | 296 = 296 | 340 = 340 |
| trace records read back by DMA | 5 records, 0 words differ from the samples, R, Q^H B and weights | 5 records, 0 words differ |
| ring wrap with host DMA reads | TRACE_WRAPS 1 to 2, 126 DMA reads all equal | TRACE_WRAPS 1 to 2, 149 DMA reads all equal |
| slot 190, range past the slot end, write into the ring, write to a held slot | rejected with status 3 and the DMA_STATUS cause | rejected |
| HyperRAM protocol | 3,696 transactions, 1,893 doubled, 0 errors | 4,116 transactions, 2,078 doubled, 0 errors |

## Bandwidth

The testbench measures the HyperRAM's data rate and the share of time CS# is low
over each step. The device peak is 200 MB/s (100 MHz, DDR, 8 bits).

| Traffic | r = 8 | r = 12 |
|---|---|---|
| trace of link matrices with host DMA reads running | 104.6 MB/s, CS# low 58.7 percent | 101.2 MB/s, CS# low 57.0 percent |
| replay of host-loaded matrices | 30.1 MB/s, CS# low 16.9 percent | 26.0 MB/s, CS# low 14.5 percent |

The longest CS# low time was 2.90 us against tCSM of 4 us (assumed). In the ring
step the trace writes each copied matrix and its record while the host reads
records as fast as the USB model allows, so the figure is the sum of both; the
plan's estimate for trace, replay, host loading and host reading together was about
90 MB/s.

## Not run

`make full-top`, which adds the link dropouts to the same steps at full size, was
not run (several hours). The solve time of a recorded full-size r = 12 matrix with a
DMA_WRITE running (SR-7) was not measured in these runs.

## Recorded solves with DMA running, and a full-size miss

The SR-7, SR-8, SR-10, SR-11 and SR-16 tests were added to the testbenches and run
on d241002 with them (the RTL of 9b42e22 for the HyperRAM side). `make
full-hram-top` took 51 minutes and closed with 27 passed and 1 failed at each size;
it ran the top-level testbench as it was before its last two edits, which moved the
recorded-solve step's set-up into the step.

| Step | r = 8 | r = 12 |
|---|---|---|
| recorded solves with 1,024-word DMA_WRITEs running | 5 solves, each 50,807 cycles, as unrecorded | 5 solves, each 59,274 cycles, as unrecorded |
| looped two-slot list, record readable | FAIL: no whole record of slot 40 in 30 attempts | FAIL: same |

The recorded-solve step fails on the RTL before 9b42e22 at r = 12 with 60,249 to
66,324 cycles. The two-slot step passes with short frames in CI and had not been run
at full size before; at full size none of the host's 30 attempts read a whole
record of the slot, and the cause has not been looked at.

## Full size with read segments of 16 words and write segments of 32

`make full-hram-top` was run on a clean clone of 886b622, in which the HyperRAM port
cuts reads into segments of 16 words and writes into segments of 32. The two sizes
ran side by side in 4,343 s of wall time, while the two sizes of `make full-top` ran
on the same binary. The run at r = 8 ended with 27 passed and 1 failed, and the run
at r = 12 with 26 passed and 2 failed, so the target fails.

The result of each step is given below.

| Step | r = 8 (256 x 40) | r = 12 (256 x 44) |
|---|---|---|
| register read, size, references, training, first weights | 5 of 5 | 5 of 5 |
| ready and identified, DMA round trip, regions set | 3 of 3 | 3 of 3 |
| slot 190, range past the slot end, write into the ring, write to a held slot | rejected, 40 of 40 writes to the held slot | rejected, 40 of 40 |
| matrices loaded by DMA | 3 of 8,192 words | 3 of 8,192 words |
| replayed weights equal to the model | 3 of 3 bit exact, DROPPED 85 to 218 | 3 of 3 bit exact, DROPPED 105 to 251 |
| link weights again, frame accounting after replay | 12 + 290 + 0 = 302 = 299 - 0 + 3 + 0 | 12 + 335 + 0 = 347 = 344 - 0 + 3 + 0 |
| trace records, record of a replayed matrix in its slot | 3 records and slot 41, no word differs | 3 records and slot 41, no word differs |
| ring of two slots skipped | TRACE_SKIPPED 0 to 3, no record | TRACE_SKIPPED 0 to 4, no record |
| ring wrap with host DMA reads, records after the wrap | TRACE_WRAPS 1 to 2, 103 reads equal, 3 records equal | TRACE_WRAPS 1 to 2, 124 reads equal, 3 records equal |
| copy clears the ring slot's status block | pass, 323 of 1,162 reads accepted, all zero | FAIL, 399 of 1,346 reads accepted, all zero, record read back too early |
| looped one-slot list with recording | 20 of 20 reads rejected | 20 of 20 reads rejected |
| looped two-slot list with recording (SR-12) | FAIL | FAIL |
| HyperRAM protocol | 26,920 transactions, 13,417 doubled, longest CS# low 0.880 us, no error | 27,983, 14,040 doubled, 0.880 us, no error |
| recorded solves with 1,024-word DMA_WRITEs (SR-7) | 5 of 50,807 cycles, as unrecorded, 105 writes exact | 5 of 59,274 cycles, as unrecorded, 126 writes exact |
| records of those solves, weight link line code | 2 of 2 | 2 of 2 |

Each frame accounting entry reads SOLVED + DROPPED + TORN against FRAMES_SEEN -
LOST_FRAMES + REPLAY_STATUS[31:16] + REPLAY_STATUS[15:8]. The recorded solves take
50,807 cycles at r = 8 and 59,274 at r = 12 from the engine start to the last trailer
word, against the limit of 60,000, the same counts as on d241002. The solve cycle
word of the weight frame trailer reads 7 cycles fewer (50,800 and 59,267). The
longest CS# low time, 0.880 us, is the write segment of 32 words with doubled
latency that the specification (section 11.7) gives, inside the 1 us tCSM.

The testbench's HyperRAM figures are compared below with those of the 128-word
segments on 4c9e101. Each is the data moved over the step's window, with the share of
the window in which CS# was low.

| Traffic | 4c9e101, r = 8 | 4c9e101, r = 12 | 886b622, r = 8 | 886b622, r = 12 |
|---|---|---|---|---|
| trace of link matrices with host DMA reads | 104.6 MB/s, CS# low 58.7 percent | 101.2 MB/s, 57.0 percent | 93.4 MB/s, 81.4 percent | 91.7 MB/s, 80.8 percent |
| 1,024-word DMA_READs in that window | 126 | 149 | 103 | 124 |
| replay of host-loaded matrices | 30.1 MB/s, 16.9 percent | 26.0 MB/s, 14.5 percent | 28.7 MB/s, 28.2 percent | 24.9 MB/s, 24.6 percent |
| longest CS# low time | 2.90 us | 2.90 us | 0.880 us | 0.880 us |

The window of the ring step ends after one wrap and five records, which the solve
rate sets, so it lasts about as long on both commits. The trace kept up, with no copy
skipped, every record equal to the model and no weight frame bad, and it needs about
41 MB/s at one solve per 1.05 ms (specification, section 11.3). The host's reads in
that window fell by 18 percent at r = 8 and 17 percent at r = 12, and CS# was low for
81 percent of it. With the shorter segments the HyperRAM is therefore close to full
in this step, and the host DMA rate is what gives way.

The replay figure is an average over the window from the start of the list to its
last weight frame, which the solves set, so it does not measure the 98 MB/s that the
specification (section 11.7) gives for 256-word reads. Taken over the time with CS#
low alone it comes to 102 MB/s at r = 8 and 101 MB/s at r = 12. No step measures the
130 MB/s of 256-word writes.

The looped two-slot list (SR-12) fails at both sizes, as it did on d241002. Each of
the 30 attempts was rejected with status 3 at its first read, the status block, so
no part of a record of slot 40 was read. It stays a listed miss, and its cause was
not looked at in this run.

    FAIL looped two-slot list with recording, record readable: record of slot 40 read whole at attempt 30, 5 frames replayed, 0 bad; slot 40: status block 00000000, DMA status 3, sequence 0 not matched (at 68273.2 us)

The copy step fails at r = 12 only, and it passed at both sizes in the run on
d241002. Its own checks held. What failed is the read-back of the second copy's
record that follows them, in which the testbench compares the record with the weight
frame of the same sequence number.

    FAIL copy clears the ring slot's status block: slot 20, old sequence 999; 399 of 1346 reads between copy start and record accepted, 0 non-zero words; after the record: slot 20: status block 0c000496, DMA status 0, sequence 1174 not matched (at 62811.4 us)
      weight frame at 62811 us: link frame 1175, reference set 1, sequence 1174, deficient 2, 59267 cycles

The status block read back was the right one (sequence 1174, link frame 1175), but
the weight sink matched that frame only after the read. The step reads the record as
soon as TRACE_RECORDS has counted it, and the weight transmitter sends a frame only
once its last word is in the weight FIFO (specification, section 9), so the 388 words
of an r = 12 frame reach the sink well after the last trailer word. The step failed
in the same way at r = 12 in `make full-top` (sequence 1275, at 74249.9 us).

To time this, a copy of the testbench outside the repository printed each
record_done of the trace writer, each last trailer word taken and each frame end at
the weight sink. It was run with `+full +hram_only` at both sizes on the RTL of
886b622 and stopped after the copy step. The times are given below, from the last
trailer word of the recorded solve.

| Figure | r = 8 | r = 12 |
|---|---|---|
| weight frame end at the sink | 10.5 us | 15.6 us |
| record_done, no DMA_WRITE running | 9.7 to 10.3 us (one at 12.6 us) | 12.6 to 13.2 us |
| record_done with 1,024-word DMA_WRITEs running | 13.6 to 13.9 us | not reached |
| records complete before the sink had their frame | 20 of 26, by 0.2 to 0.8 us | 15 of 15, by 2.5 to 3.1 us |

At r = 8 the lead of the record is shorter than the host's reads of TRACE_RECORDS
and of the status block, so the step passes. At r = 12 the host can read the record
first. The 32-word write segments probably finish a record's last bursts sooner than
the 128-word ones, because a segment starts as soon as its 32 words are in the write
FIFO. That was not measured on the older RTL.

The fix proposed is in the testbench. After reading a status block that is not zero,
check_record should wait up to 40 us for the weight sink to match its sequence
number before comparing, which covers the 15.6 us of the largest frame. With that
wait the copy of the testbench passed the step at r = 12: the status block was read
0.507 us before its weight frame was matched, and the record then equalled the
samples and the model with no word different. The fix has not been made in
`tests/top/top_tb.v`. No RTL change is needed, because nothing in the specification
orders a record against the end of its weight frame on the link.

At full size the scenario returns after the line code check, so the SR-16, SR-8 and
SR-10 steps, the host transfer count and the resets of each domain run only with
short frames. The testbench does not measure the record queue's occupancy, so these
runs do not show whether its worst case (a read burst in flight at the last R entry)
was reached.
