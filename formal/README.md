# Murphi models

Four Murphi models check two protocols: the hand-off of the column buffers
(sections 1 to 9) and the HyperRAM slot holds (sections 10 to 17).

The two column buffers pass between three agents: the capture writer, the trace
copier and the engine. Each buffer has its own state (specification, section 8), and
every column memory request carries the number of its buffer (`capture_buffer`,
`copy_buffer`, `engine_buffer`). The capture writer takes a FREE buffer, buffer 0 when
both are free. The trace copier copies FULL buffers one at a time and the engine takes
READY buffers, both in the order in which their captures ended. Buffer control keeps
that order in one register (`oldest`), and the descriptors of the waiting matrices
pass through a queue whose tail is the capture writer's own descriptor registers.

Two Murphi models check this protocol. `buffer_handoff.m` follows the messages
between the link, the replay input, the writer, buffer control, the copier and the
engine, one event per rule. `capture_pipeline.m` follows the capture writer, buffer
control, the column memory's request pipelines and the reference store cycle by
cycle. `make model` runs them with rumur (C compiled with `gcc -O2 -mcx16`), first as
built and then with the rule that fixes each finding, and then runs every planted
fault, which must be caught by the property named in `run_models.sh`. It fails when
rumur is missing, when a model does not build, on a time-out (280 s each), on any
property failure of a model without a fault, and on a planted fault that is not
caught. Both hand-off models as built pass. The two findings of section 6 were fixed in the
RTL, and the behaviour before each fix is kept as a planted fault.

## 1. Buffer states

The states and their owners are listed below.

| Code | State   | Owner          | Left when                                              |
|------|---------|----------------|--------------------------------------------------------|
| 0    | FREE    | none           | a start of frame is accepted and this buffer chosen    |
| 1    | CAPTURE | capture writer | the frame is torn, or the append has landed (`capture_done`) |
| 2    | FULL    | none           | next cycle without trace, or the copier takes it as the oldest FULL buffer |
| 3    | COPY    | trace copier   | the copy is done                                       |
| 4    | READY   | none           | it is the oldest, no buffer is in SOLVE and the engine is idle |
| 5    | SOLVE   | engine         | the engine releases it after its last column access    |

## 2. Message model

The link and the replay input each show the head word of their bridge FIFO (start of
frame, data or abort, each with or without end of frame) to the capture writer. A
start of frame may come at any time and the link may abort any open frame, so every
tear point is covered. A matrix is two words, and link frames are one to three words
long. Replay frames are always two words and never aborted, because they come from
matrices captured whole. The link's read side keeps `frame_open` and presents its own
abort after a hold, as `lvds_rx.v` does. The link clock may be lost once and for good,
which flushes the FIFO, and a replay run may stop between frames for good.

The writer switches source only when idle and reads the other input at all times,
counting each start of frame on it as dropped. The append is one reference word.
Buffer control, the copier and the engine follow `buffer_control.v`, including the
`oldest` register and the rule that the engine starts only when it is idle. The
engine releases its buffer before its weight frame ends, and counts the matrix as
solved at the end of the frame.

Frame accounting keeps the number of start-of-frame words sent and not yet counted
as solved, dropped or torn. It must equal the number of frames in flight, which are
start-of-frame words still in a FIFO, the frame in the writer, the frames in waiting
or solving buffers, and the frame whose weights the engine is still sending.

## 3. Pipeline model

One rule is one core cycle, and every register changes at the clock edge that ends
it. The timing of each request is given below, with t the cycle in which it is
issued.

| Request               | Issued in t by                       | Buffer number taken      | Lands           |
|-----------------------|--------------------------------------|--------------------------|-----------------|
| capture sample write  | a segment of the word at the FIFO head | `capture_buffer` in t    | end of t + 3    |
| reference write       | a reference read of the active copy  | `capture_buffer` in t    | end of t + 3    |
| engine read or write  | the engine                           | `engine_buffer` in t     | end of t + 1    |
| trace read            | the copier                           | `copy_buffer` in t       | end of t + 1    |

The FIFO head holds until it is read, so a start of frame is seen again in the first
cycle of the capture and after a tear by a start of frame. A matrix is two words and
two reference reads. The writer marks the buffer full `DRAIN` = 3 cycles after its
last reference read, as `capture_writer.v` does. The copies of the reference store
swap in the first cycle in which the writer is not appending, and the descriptor
takes the reference set in the first reference read cycle. The engine starts in the
cycle after `take`, is busy from the next cycle, issues reads and writes, releases its
buffer once its last access has landed and then stays busy until its weight frame
ends. The copier issues reads of any number and ends its copy at any time. Each
capture draws a one-bit descriptor at its start, so a queue that hands over another
matrix's descriptor is seen.

## 4. Checks

The properties of both models are listed below.

| Check      | Property                                                             | Model    |
|------------|----------------------------------------------------------------------|----------|
| ownership  | each agent's buffer is in its own state, every CAPTURE, COPY and SOLVE buffer has its owner | both |
| ownership  | every request lands in the buffer it was issued for, a capture write never lands in a buffer past CAPTURE, engine and trace requests land in buffers in SOLVE and COPY | pipeline |
| data       | every sample written belongs to the frame, source and word position of its buffer | message |
| data       | every reference word of a matrix comes from one copy, which is the set named in its descriptor, and the engine gets the descriptor of the buffer it takes | pipeline |
| order      | matrices are solved, and copied, in the order in which their captures ended | message |
| accounting | every start of frame sent is counted once as solved, dropped or torn, or is in flight | message |
| progress   | no deadlock, and from every state the engine can start again, unless both inputs have stopped and everything has drained | both |

## 5. Results

Each model was run with two buffers, the smallest size at which a capture, a copy and
a solve meet and two matrices wait at once. The results are given below.

| Model            | Rule added                   | States    | Time   | Result                                          |
|------------------|------------------------------|-----------|--------|-------------------------------------------------|
| buffer_handoff   | none (as built)              | 1,620,576 | 14 s   | no error                                        |
| buffer_handoff   | hold counts flushed frames   | 1,620,576 | 13 s   | no error                                        |
| capture_pipeline | none (as built)              | 50,472    | 9 s    | no error                                        |

The times are wall-clock on a shared 15-core machine. A failing run stops at its
first error, so only its trace length is given. Every planted fault was caught,
each on the model with its rule added where it has one, as listed below.

| Fault | Model            | Change                                                   | Caught by                            |
|-------|------------------|----------------------------------------------------------|--------------------------------------|
| 1     | buffer_handoff   | writer ignores an early end of frame                     | deadlock                             |
| 2     | buffer_handoff   | engine takes any READY buffer, no age order              | order (solved out of capture order)  |
| 3     | buffer_handoff   | clock loss flushes the FIFO without an abort word        | deadlock                             |
| 4     | buffer_handoff   | engine may take a buffer in COPY                         | ownership (copier owns its buffer)   |
| 5     | buffer_handoff   | copier takes any FULL buffer, no age order               | order (copied out of capture order)  |
| 6     | capture_pipeline | buffer FULL in the cycle after the last reference read   | ownership (write lands past CAPTURE) |
| 7     | capture_pipeline | descriptor takes the reference set late, in the drain    | data (descriptor names another set)  |
| 8     | capture_pipeline | engine releases in the cycle of its last write           | ownership (engine write)             |
| 9     | capture_pipeline | capture writes steered by the free-buffer choice         | ownership (lands in another buffer)  |
| 10    | capture_pipeline | reference copies swap while the writer appends           | data (reference words from two sets) |
| 11    | capture_pipeline | descriptor queue loads at every capture end              | data (another matrix's descriptor)   |
| 12    | capture_pipeline | capture writes steered by `capture_buffer` in t + 2 (finding 2) | ownership (lands in another buffer) |

The drain margin was also measured. The pipeline model passes with `DRAIN` = 2 and
fails with 1, so the three cycles of `capture_writer.v` leave one cycle in hand.

## 6. Findings

1. A frame whose start of frame is still in the bridge FIFO when the link clock is
   lost is counted nowhere. The shortest trace is two steps: the link sends a start of
   frame, and the clock is lost before the writer reads it. The hold flushes the FIFO,
   and the read side presents an abort only when the writer has a frame open, so the
   frame reaches none of SOLVED, DROPPED or TORN, while the link's FRAMES_SEEN counts
   it. Reading `lvds_rx_frame.v` shows the same for a start of frame still held in the
   receiver's packer, and for the frames that the receiver loses whole behind a FIFO
   overflow, which the models leave out. The rule that fixes it, and that the model
   checks with `FLUSH_COUNT`, is that a hold counts as dropped every start of frame
   that the receiver has counted and the capture writer has not read. The read side
   can keep the number of start-of-frame words that it delivers and compare it with
   the receiver's frame count at the end of the hold. The RTL now does this and shows
   the result in LOST_FRAMES (specification, section 5.6). The as-built model counts
   frames the same way, and buffer_handoff fault 12 (a hold that leaves the count
   unchanged) is caught by the accounting invariant.
2. In the earlier design the last write of a frame torn by its own early end of
   frame could land in the other buffer. In the shortest trace buffer 0 is in SOLVE
   and buffer 1 takes a frame whose word ends early. The writer issues that word's
   write in cycle t and tears the frame in the same cycle, and the engine releases
   buffer 0 by then. The next start of frame is accepted in t + 1 into buffer 0, so
   `capture_buffer` is 0 from t + 2, the cycle in which `column_memory.v` registered
   it with the write. The write landed in buffer 0 ahead of every write of the new
   frame. The weights stayed correct, because the element it overwrites is rewritten
   by the new capture or its append when it lies in row k < m and column c < N, and
   is never read otherwise. An armed ECC inject could be spent on it, and it broke
   the rule that every request carries its own buffer number. The design now has
   the fix. The capture writer takes `capture_buffer` in the cycle in which a write
   is issued and passes it to the column memory with `write_enable`
   (`write_buffer`), and the column memory registers it with the write. The model
   as built passes, and fault 12 restores the earlier steering, which is caught.

The rules below come from the earlier ping-pong models and still hold for the design
as built.

3. A link frame that is open when the clock is lost must be ended by an abort word,
   or the writer holds its buffer for good (fault 3). `lvds_rx.v` presents one.
4. A frame whose end of frame comes early must be torn at that word, or a replay run
   that ends there holds the buffer for good (fault 1).
5. The descriptor must take the reference set in the first reference read cycle. The
   copies may swap at the edge at which the antenna samples end, and again in the
   drain after the append (fault 7).
6. A buffer becomes FULL only after its last write has landed (fault 6).
7. Solves and copies follow capture order only if the engine and the copier take the
   oldest buffer of their state (faults 2 and 5). One `oldest` register serves both,
   because at most two buffers wait.
8. The descriptor queue may use the writer's registers as its tail, because with both
   buffers waiting no buffer is free and the writer cannot start a capture (fault 11).
9. An abort that follows the last antenna sample of a frame does not tear the matrix.
   The writer reads it only after the append, when it is idle.

The modelling decisions are these. A cleared CONTROL[0] drops a frame exactly as a
start of frame that finds no buffer free, so it is not a separate choice. The FIFOs
are one word deep in the message model, which is enough for both a start of frame
behind an open frame and one behind a finished frame. Frame identity and reference
sets are kept modulo 2, and a writer that skips a whole frame is caught by its
restarted word index.

## 7. Comparison with the RTL

`buffer_control.v`, `capture_writer.v`, `column_memory.v`, `column_bank.v`,
`reference_store.v`, `qrd_subsystem.v` and the read side of `lvds_rx.v` were read
against the models. With the fixes of the two findings, they implement the modelled
protocol. The differences are listed below.

| RTL behaviour                                             | Model                              |
|-----------------------------------------------------------|------------------------------------|
| The trace copier is a stand-in that ends each copy in the cycle after it starts and issues no reads (`trace_read_enable` is tied low). | Copies of any length with reads, a superset. |
| A word that spans two rows takes two cycles and is read at the second. | One segment per word. |
| The engine releases its buffer 24 cycles after its last column read. | Release in any cycle after the last access has landed, a superset. |
| The engine's bank port has priority over the capture port of the same buffer. | Not modelled, because the ownership checks show that they never meet. |

## 8. What the models leave out

The models keep no counts or sequence numbers beyond the accounting balance, do not
change the matrix size between frames, and leave out reset, the register bus, ECC,
the trace ring and HyperRAM. The message model has no cycle timing and no reference
store, whose swap is checked in the pipeline model. The pipeline model has one input
whose words arrive freely, with no source switch and no link loss. Neither model has
a bridge FIFO overflow, which the bridge FIFO's depth excludes (specification,
section 6).

## 9. Directed tests

The steps of the top-level testbench (`tests/top/top_tb.v`) that drive each hazard
through the whole design are listed below.

| Fault or finding | Step of `top_tb.v`                 | What is checked                                     |
|------------------|------------------------------------|-----------------------------------------------------|
| finding 1        | holds with a start word in the bridge FIFO and in the packer | LOST_FRAMES rises by the flushed starts and FRAMES_SEEN - LOST_FRAMES equals SOLVED + DROPPED + TORN once traffic has drained |
| finding 2        | subsystem test verify-stray        | the buffer number of every capture write at the column memory, on both cell views |
| 1                | early end of frame                 | TORN rises by one and no buffer stays in CAPTURE in the idle time after the frame |
| 2, 11            | weights match the model, and every later weight check | each weight frame has a new sequence number and matches the model for the link frames after the last matched one |
| 3                | link clock loss (and the dropouts of `make full-top`) | the open frame is torn and counted, and solves resume without host action |
| 4                | trace copy enabled                 | solves still match the model, in order, with the copier in the hand-off |
| 5                | none                               | The stand-in copier copies nothing, so its order cannot be seen. |
| 6, 8             | none                               | The engine's first read comes after the last capture write has landed, and a late engine write is overwritten by the next capture, so both are invisible at the ports. |
| 7, 10            | reference swap at a matrix boundary | every solve matches exactly one loaded reference set while commits land during traffic |
| 9                | weights match the model            | a misdirected write corrupts the weights             |

The replay input is not connected in the top level, so
the source switch during a link loss has no test.

## 10. HyperRAM slot holds

The HyperRAM slots are shared by four holders: a DMA request, the trace copier's
copy (COPY), the record writer (RECORD) and the replay reader (REPLAY). Every burst
is made under a hold on its slot, and the arbiter keeps one request in flight from
acceptance to `req_done`. The rules are given in the specification, section 11.6.
Two models check them. `hram_slots.m` follows the messages between the link and
replay sources, the column buffers, the copier, the engine, the shared trace port,
the trace writer, the replay reader, the slot manager and a host that makes DMA
requests, one event per rule. `hram_pipeline.m` follows the slot manager's hold
table, the DMA header check, the arbiter and TRACE_RECORDS cycle by cycle.

## 11. Message model

The model has three ring slots and one replay slot with a list of one entry, the
smallest ring that the rules allow, and the smallest size at which every pair of
holders can meet. Every link matrix is traced and every replayed one gets a record.
A burst is one rule, because the arbiter never overlaps two. The host either loads
the replay slot or ring slot 0 with a DMA_WRITE of two bursts, or reads a record of
either slot as three DMA_READs: the status block, the body and the status block
again. A DMA_READ of a ring slot and a copy that waits for it are both possible, so
the bound on a copy's wait is checked with the traffic that causes it.

The copier's and the engine's words share one trace port register, so a word that
the writer does not take holds every word behind it. A copy word enters the register
only when trace_copy_allow is high, which the writer drives when it will take the
word in the next cycle, and the model loads and takes such a word in one rule. The
model's writer has no matrix queue, so during a copy the allow is high only once the
COPY hold is granted and the status block cleared. A copy that waits for its slot
therefore waits in the copier, and the SOLVE_START and R_ENTRY words of the solve in
progress pass it. The trace writer takes a ring slot at COPY_START, clears the
slot's status block, writes the samples and releases COPY at COPY_END. It takes a
COPY_START only when no status block is due and fewer than two copies wait for their
solves, which is the writer's table of two. It keeps one record open at a time and
takes the next SOLVE_START after the status block of the last one. It finds the slot
of a link record with a second ring pointer, because copies and solves of link
matrices come in the same order. It holds the weight stream until the record's R
rows are written. The next solve starts only after the R_ENTRY words of the last one
have left the port, which stands for the bound that the R store's trace read must
meet.

Data is followed by ghost flags rather than by matrix identities. A ring slot's
matrix area is intact from the last write of its copy until another write reaches
it. A host read is dirty when a write reaches its slot between the first status
read and the body read, and renewed when a new status block is written in the slot
during the read, because the host then sees another sequence number.

## 12. Pipeline model

One rule is one core cycle. The timing of each signal is given below, with t the
cycle in which it changes.

| Signal                 | Set in t by                                   | Seen by others    |
|------------------------|-----------------------------------------------|-------------------|
| `X_hold_request`, slot | the holder, from a register                   | t + 1             |
| DMA header check       | combinational on the requests of t            | t                 |
| DMA hold               | an accepted header                            | t + 1             |
| `X_hold_grant`         | request, no DMA hold, no header accepted on the slot in t | t + 1 |
| arbiter acceptance     | a RECORD burst first, otherwise round robin from the last port, none in flight | t                |
| `req_done`             | the controller, in any cycle after acceptance | t                 |
| hold release           | the holder, at the `req_done` of its last burst | t + 1           |
| TRACE_RECORDS          | `record_done` at the status block's `req_done`  | t + 1           |

COPY and RECORD share the trace writer's port, and RECORD makes two bursts (R rows
and weights, then the status block). COPY and the RECORD of link matrices use slot
0, REPLAY slot 1, and the RECORD of a replayed matrix either slot.

## 13. Checks

The properties of the HyperRAM models are listed below.

| Check      | Property                                                              | Model    |
|------------|-----------------------------------------------------------------------|----------|
| ownership  | one holder per slot, except REPLAY beside the RECORD of a replayed matrix | both |
| ownership  | every writer and reader holds its slot, and a burst in flight keeps its hold | both |
| ownership  | a copy never reaches a ring slot whose record is open, and ring writes stay out of the replay region | message |
| data       | a record is completed over the matrix that its copy wrote              | message  |
| data       | a record counted in TRACE_RECORDS has its status block written (landed at `req_done`) | both |
| data       | a host record read whose status reads agree returns one matrix's data | message  |
| data       | replay reads a matrix that no DMA request is writing                  | message  |
| order      | a holder waits for at most the one DMA request that held its slot     | both     |
| order      | a copy that waits for a DMA request on its slot never stands in the trace port ahead of the SOLVE_START and R_ENTRY words of the solve in progress | message |
| order      | a copy word let into the trace port by trace_copy_allow is taken by the writer | message |
| progress   | every request completes, and the sources, buffers, writer and host can all drain | both |

## 14. Results

The models were run by `make model` on commit 18602bc with rumur v2025.02.02-1
(Debian package). The results are given below.

| Model          | States    | Time  | Result   |
|----------------|-----------|-------|----------|
| hram_slots     | 4,661,208 | 48 s  | no error |
| hram_pipeline  | 803       | 0 s   | no error |

The times are wall-clock on the shared 15-core machine. The message model had
6,112,807 states before copy words waited for trace_copy_allow.
Every planted fault was caught, as listed below.

| Fault | Model         | Change                                                   | Caught by                               |
|-------|---------------|----------------------------------------------------------|-----------------------------------------|
| 1     | hram_slots    | hold granted on a slot that DMA holds                    | ownership (one holder per slot)         |
| 2     | hram_slots    | DMA header check ignores a REPLAY hold                   | ownership (one holder per slot)         |
| 3     | hram_slots    | record counted at the weights write                      | data (counted before its status block)  |
| 4     | hram_slots    | ring of two slots (finding 1)                            | ownership (copy overwrites an open record) |
| 5     | hram_slots    | COPY_START taken while a status block is due or two copies wait (finding 1) | ownership (copy overwrites an open record) |
| 6     | hram_slots    | copy does not clear the status block (finding 3)         | data (host read mixes two matrices)     |
| 7     | hram_slots    | DMA_WRITE to a ring slot accepted (finding 4)            | data (record over another matrix)       |
| 8     | hram_slots    | DMA check against granted holds only (finding 2)         | order (waits for a second DMA request)  |
| 9     | hram_slots    | ring wraps one slot past TRACE_LAST                      | ownership (ring writes in the replay region) |
| 10    | hram_slots    | ring of two slots, and a COPY_START waits in the port for the open record | progress (liveness)  |
| 11    | hram_slots    | trace_copy_allow tied high, the port before finding 5    | order (a waiting copy holds the solve in progress) |
| 12    | hram_slots    | trace_copy_allow high during a copy whatever the queue room | order (an allowed copy word is refused) |
| 1     | hram_pipeline | DMA check against grants, no same-cycle rule             | ownership (one holder per slot)         |
| 2     | hram_pipeline | DMA check against grants, the header wins over a grant in one cycle (finding 2) | order (waits for a second DMA request) |
| 3     | hram_pipeline | `record_done` at the acceptance of the status block      | data (counted before it landed)         |
| 4     | hram_pipeline | hold dropped when its last burst is accepted             | ownership (burst keeps its hold)        |

Three variants of the message model were also run outside `make model`, each to the
end without an error. With only the status block term of fault 5 removed the model
has 4,852,056 states, and with only the table term removed 4,671,968, so either term
alone keeps a fourth record from opening. A ring of two in which the COPY_START of
fault 10 waits in the copier for the open record, as trace_copy_allow makes it do,
has 2,758,934 states and no deadlock.

## 15. Findings

1. COPY and RECORD were meant never to wait for each other. With two ring slots
   the copy of a third matrix reaches the slot of a record still open: the first
   matrix is solving or sending weights, the second waits in the other buffer, and
   the third starts its copy (fault 4). The copy then overwrites the matrix of a
   record that TRACE_RECORDS will count as complete. A copy that waits for the
   slot instead deadlocks when its COPY_START waits in the trace port, ahead of
   the R_ENTRY words that the open record needs (fault 10). With three slots the
   same happens when a record's status block is still due at the next COPY_START,
   which makes a fourth open record (fault 5). The fix is a ring of three slots at
   least (a smaller ring region is not used, and its copies are skipped), and a
   trace writer that writes every due status block before it takes a COPY_START.
   The writer's table of two copies waiting for their solves also holds that
   COPY_START, and the model finds no error with either rule alone (section 14).
2. A DMA header was to be rejected in the cycle of a grant on its slot, which
   leaves open which of the two wins when both fall due in one cycle. If the header
   wins, a holder that asked while a DMA request held the slot is passed over by
   the next header on the slot, and back-to-back DMA requests starve it
   (hram_slots fault 8, hram_pipeline fault 2). The header is now checked against
   the hold requests, granted or waiting, so the hold wins and the holder waits for
   one DMA request at most. With a check against grants only and no same-cycle rule
   at all, a header and a grant on one slot are both given (hram_pipeline fault 1).
3. Between a copy's end and its solve's start a ring slot is not held. A DMA_READ
   there returns the new matrix beside the previous record, whose status block is
   still valid, and a host read of that record that straddles a ring wrap agrees
   with itself (fault 6). The copy now clears the status block first.
4. In the same gap a DMA_WRITE could replace the matrix of a record that is then
   completed (fault 7). DMA_WRITE to a slot of a ring in use is rejected.
5. A copy that waits for its COPY hold held the solve in progress while copy words
   entered the trace port whenever it was free. In the trace found a replayed
   matrix is solving, a DMA_READ of ring slot 0 is accepted, and a link matrix's
   copy takes slot 0 and requests its hold. Its SAMPLES word enters the
   port and is refused, so the SOLVE_START and R_ENTRY words of the solve in
   progress wait behind it, and the writer holds that solve's weight frame until
   the DMA request ends (fault 11). In the RTL the word is refused once the matrix
   queue is full. The models as first written had no property on the port order,
   and the hazard was first seen in the top-level testbench. The fix is
   trace_copy_allow (specification, section 11.6), and with it the model meets the
   order property of section 13.

The modelling decisions are these. Matrix data is followed by ghost flags, so the
models keep no sample values or sequence numbers. The host's reads of one record
in several requests are modelled as three, which is enough for a read to straddle
a copy or a record. The pipeline model has two slots and no ring pointer, and its
holders choose their slots freely within their regions.

## 16. Comparison with the RTL

The hold, DMA check, grant and trace port logic of `slot_manager.v`,
`trace_writer.v` and `replay_reader.v` were read against the models. They implement the rules of findings 1 to 5, and
the differences are listed below.

| RTL behaviour                                             | Model                              |
|-----------------------------------------------------------|------------------------------------|
| The grant register has no term for a header accepted in its cycle. A header is accepted only when no hold is requested on its slot, so the term is redundant. | The pipeline model has the term. The model without it was also run and passes (803 states). |
| A ring region of one or two slots is accepted and not used, and copies are skipped. | The ring has three slots. |
| The trace writer takes SAMPLES and R_ENTRY words into queues (256 and 32 words) before its hold is granted, and writes them only after the grant. During a copy trace_copy_allow is high while the matrix queue has two free entries. | The writer takes them only with the hold granted, and during a copy the allow is high only then. Writes are made under the grant in both, so the ownership results carry over, but the port's progress while a hold waits with room in a queue is not covered. |
| trace_copy_allow is decided one cycle ahead, and an allowed copy word is taken in its first cycle. The allow leaves out the cycle in which the last word of a traced weight frame is on the weight stream, because the frame's end would close the COPY_START acceptance in the next cycle. | An allowed copy word is loaded and taken in one rule, so the one-cycle prediction itself is not checked. |
| An R_ENTRY or SOLVE_START word is loaded ahead of a copy word offered at the same edge, and SOLVE_START is offered at the start of its solve. | Engine and copy words enter the free port in either order, and SOLVE_START at any time before the weights, a superset. |
| The next solve starts only after every R store trace read of the last recorded solve has been issued. | The next solve starts after the R_ENTRY word has left the port. |
| Only recorded solves send SOLVE_START and R_ENTRY words. | Every matrix is recorded. |
| From a record's last R entry to its status block the arbiter takes no DMA or replay burst and the trace writer sends no copy burst, also while the record waits for its next weights. | A RECORD burst is taken first. A granted RECORD always has its next burst ready, so there is no wait between its bursts. |

## 17. What the HyperRAM models leave out

The models leave out region and list register writes and their checks, a ring with
no valid region (skipped copies), TRACE_WRAPS, the trace enable, DMA requests past
a slot or above slot 189, the record's layout, bursts longer than one rule in the
message model, the hram domain and its reset, the split of a burst for tCSM and a
host that stops in the middle of a DMA request. A replay list of more than one
entry, and the loading of a replay matrix in more than one DMA request, are not
modelled. The wait of the trace port for one DMA request, the R store's trace read
bound and the one-cycle lead of trace_copy_allow are timing, which the models
cannot show.
