// ============================================================================
// trace_tb.cpp  trace records and replay through a HyperRAM word model
// ============================================================================
#include <array>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <string>
#include <vector>
#include <verilated.h>
#include "frame_check.h"
#include "Vtrace_harness.h"

enum Register : uint16_t {
    REG_CONTROL = 0x001,
    REG_SIZE = 0x002,
    REG_THRESHOLD = 0x003,
    REG_STATUS = 0x004,
    REG_REF_COMMIT = 0x005,
    REG_SOLVED = 0x010,
    REG_REFERENCE_WINDOW = 0x1000,
};

const uint32_t slot_words = 11008;
const uint32_t record_offset = 8192;
const uint32_t erased = 0xDEADBEEF;

// ---- harness ---------------------------------------------------------------
struct Harness {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vtrace_harness> top;
    Random rng;
    long cycle = 0;
    double stall = 0.2;
    long weight_block_until = 0;
    long port_block_until = 0;

    // HyperRAM words and the request in service
    std::vector<uint32_t> memory;
    bool serving = false, writing = false;
    uint32_t address = 0, words = 0, done_words = 0;
    long done_at = -1;
    long protocol_errors = 0;
    bool fail_next = false;
    long requests = 0, fail_request = -1;   // request number to fail
    bool fail_record_write = false;         // fail the next record burst
    bool fail_status_clear = false;         // fail the next zeroing of a status block
    int fail_frame_end = -1;                // fail the read that ends a frame in this slot
    long fail_done_delay = 1;               // cycles from the last word to a failed done
    int failed_slot = -1;                   // slot of the last failed burst
    long failed_at = -1;                    // cycle of its done
    long matrix_writes_after_fail = 0, record_writes_after_fail = 0;
    std::map<int, long> last_record_write;   // slot, cycle of its last record write
    std::map<int, long> last_status_write;

    std::deque<std::array<uint32_t, 9>> link_queue;
    std::vector<long> link_frame_ends;      // cycle of each end-of-frame word taken
    std::vector<WeightWord> weight_partial;
    std::deque<WeightFrame> weight_frames;
    long records_done = 0, ring_advances = 0, copies_skipped = 0;
    long replays_sent = 0, replays_torn = 0, replay_ends = 0;
    long copies_waiting = 0, copy_ahead = 0;
    std::vector<int> replay_list;

    struct BusOperation {
        bool write;
        uint16_t address;
        uint32_t data;
        uint32_t result = 0;
        bool done = false;
    };
    std::deque<std::shared_ptr<BusOperation>> bus_queue;

    explicit Harness(uint64_t seed)
        : context(new VerilatedContext), top(new Vtrace_harness(context.get())), rng(seed),
          memory(2097152, erased) {
        top->clock = 0;
        top->reset_n = 0;
        top->eval();
    }

    ~Harness() { top->final(); }

    // ---- HyperRAM port model ------------------------------------------
    // Accepts a request, takes or returns its words with random gaps and
    // pulses done a few cycles after the last one.
    void port_inputs() {
        top->req_ready = !serving && cycle >= port_block_until && !rng.chance(stall);
        top->wr_ready = serving && writing && done_words < words && !rng.chance(stall);
        bool read_word = serving && !writing && done_words < words && !rng.chance(stall);
        top->rd_valid = read_word;
        top->rd_data = read_word ? memory[address + done_words] : 0;
        top->req_done = serving && done_at == cycle;
        top->req_error = top->req_done && fail_next;
    }

    void port_edge() {
        if (top->req_done && top->req_error) {
            failed_slot = (int)(address / slot_words);
            failed_at = cycle;
        }
        if (top->req_done) {
            serving = false;
            done_at = -1;
        }
        if (top->wr_valid && !(serving && writing)) {
            protocol_errors++;
            tally.check(false, "write data outside a write request at cycle %ld", cycle);
        }
        if (serving && writing && top->wr_valid && top->wr_ready) {
            uint32_t target = address + done_words;
            memory[target] = top->wr_data;
            uint32_t slot = target / slot_words, offset = target % slot_words;
            if (failed_at >= 0 && (int)slot == failed_slot)
                (offset >= record_offset ? record_writes_after_fail : matrix_writes_after_fail)++;
            if (offset >= record_offset) {
                last_record_write[slot] = cycle;
                if (offset < record_offset + 8)
                    last_status_write[slot] = cycle;
            }
            done_words++;
        }
        if (serving && !writing && top->rd_valid)
            done_words++;
        if (serving && done_words == words && done_at < 0)
            done_at = cycle + (fail_next ? fail_done_delay : 1 + (long)rng.below(4));
        if (top->req_valid && top->req_ready) {
            serving = true;
            writing = top->req_write;
            address = top->req_address;
            words = top->req_length + 1u;
            done_words = 0;
            done_at = -1;
            fail_next = requests++ == fail_request;
            if (fail_record_write && writing && address % slot_words >= record_offset + 8) {
                fail_next = true;
                fail_record_write = false;
            }
            if (fail_status_clear && writing && address % slot_words == record_offset && words == 8) {
                fail_next = true;
                fail_status_clear = false;
            }
            if (!writing && (int)(address / slot_words) == fail_frame_end &&
                address % slot_words + words == (uint32_t)top->replay_samples + 1u) {
                fail_next = true;
                fail_frame_end = -1;
            }
            uint32_t slot = address / slot_words;
            if (address + words > (slot + 1) * slot_words || slot > 189) {
                protocol_errors++;
                tally.check(false, "request at %u for %u words leaves slot %u", address, words,
                            slot);
            }
        }
    }

    // ---- one core cycle ---------------------------------------------------
    void step() {
        bool offer = !link_queue.empty() && !rng.chance(stall);
        top->link_valid = offer;
        if (offer)
            for (int i = 0; i < 9; i++)
                top->link_word[i] = link_queue.front()[i];
        top->weight_sink_ready = cycle >= weight_block_until && !rng.chance(stall);
        std::shared_ptr<BusOperation> bus = bus_queue.empty() ? nullptr : bus_queue.front();
        top->bus_valid = bus != nullptr;
        top->bus_write = bus ? bus->write : 0;
        top->bus_address = bus ? bus->address : 0;
        top->bus_write_data = bus ? bus->data : 0;
        port_inputs();
        top->eval();
        top->replay_slot = replay_list.empty() ? 0 : replay_list[top->replay_index % replay_list.size()];
        top->eval();

        bool link_taken = top->link_valid && top->link_ready;
        bool weight_taken = top->weight_valid && top->weight_ready;
        WeightWord word{top->weight_data, (bool)top->weight_sof, (bool)top->weight_eof};
        bool register_enable = top->register_enable;
        bool bus_offered = top->bus_valid && top->bus_ready;
        uint32_t read_data = top->bus_read_data;
        records_done += top->record_done;
        ring_advances += top->ring_advance;
        copies_skipped += top->copy_skipped;
        replays_sent += top->replay_sent;
        replays_torn += top->replay_torn;
        replay_ends += top->replay_end;
        if (top->trace_taken && top->trace_taken_tag == 0) {
            copy_ahead += copies_waiting > 0;
            copies_waiting++;
        }
        if (top->trace_taken && top->trace_taken_tag == 3 && copies_waiting > 0)
            copies_waiting--;
        if (top->reset_n)
            port_edge();

        top->clock = 1;
        top->eval();
        bool bus_taken = bus_offered && register_enable && top->register_clock;
        top->clock = 0;
        top->eval();
        cycle++;

        if (link_taken) {
            if ((link_queue.front()[8] >> 5) & 1)
                link_frame_ends.push_back(cycle);
            link_queue.pop_front();
        }
        if (weight_taken)
            accept_weight(word);
        if (bus_taken) {
            bus->result = read_data;
            bus->done = true;
            bus_queue.pop_front();
        }
    }

    void accept_weight(const WeightWord &word) {
        if (word.sof)
            weight_partial.clear();
        weight_partial.push_back(word);
        if (word.eof) {
            weight_frames.push_back({weight_partial, cycle});
            weight_partial.clear();
        }
    }

    bool run_until(std::function<bool()> done, long limit, const char *what) {
        for (long i = 0; i < limit; i++) {
            if (done())
                return true;
            step();
        }
        return tally.check(done(), "time-out after %ld cycles waiting for %s", limit, what);
    }

    void reset() {
        top->reset_n = 0;
        for (int i = 0; i < 16; i++)
            step();
        top->reset_n = 1;
        for (int i = 0; i < 8; i++)
            step();
    }

    std::shared_ptr<BusOperation> post(bool write, uint16_t address, uint32_t data) {
        auto operation = std::make_shared<BusOperation>();
        operation->write = write;
        operation->address = address;
        operation->data = data;
        bus_queue.push_back(operation);
        return operation;
    }

    void write_register(uint16_t address, uint32_t data) {
        auto operation = post(true, address, data);
        run_until([&] { return operation->done; }, 20000, "a register write");
    }

    uint32_t read_register(uint16_t address) {
        auto operation = post(false, address, 0);
        run_until([&] { return operation->done; }, 20000, "a register read");
        return operation->result;
    }

    void send_frame(const Matrix &matrix) {
        int total = matrix.m * matrix.n;
        for (int first = 0; first < total; first += 8) {
            std::array<uint32_t, 9> word{};
            int count = std::min(8, total - first);
            for (int i = 0; i < count; i++)
                word[i] = matrix.samples[first + i];
            word[8] = (uint32_t)(count - 1) | (first == 0 ? 1u << 4 : 0) |
                      (first + count >= total ? 1u << 5 : 0);
            link_queue.push_back(word);
        }
    }
};

// ---- host steps --------------------------------------------------------------
static void configure(Harness &harness, const Matrix &matrix, uint32_t control) {
    for (int j = 0; j < matrix.r; j++)
        for (int k = 0; k < matrix.m; k++)
            harness.post(true, REG_REFERENCE_WINDOW + 256 * j + k,
                         matrix.references[(size_t)j * matrix.m + k]);
    harness.write_register(REG_REF_COMMIT, 1);
    harness.run_until([&] { return (harness.read_register(REG_STATUS) & (1u << 8)) == 0; }, 40000,
                      "the reference swap");
    harness.write_register(REG_SIZE, (uint32_t)matrix.m | ((uint32_t)matrix.n << 16) |
                                         ((uint32_t)matrix.r << 24));
    harness.write_register(REG_THRESHOLD, (uint32_t)matrix.threshold);
    harness.write_register(REG_CONTROL, control);
    harness.read_register(REG_CONTROL);
}

// The record of a solve: status block H0, H1, T0, T1 written after every R
// entry and weight, R rows as the model gives them, and the frame's weights.
static bool check_record(Harness &harness, int slot, const Matrix &matrix, const Expected &expected,
                         const WeightFrame &frame, const std::string &name) {
    const std::vector<uint32_t> &memory = harness.memory;
    size_t base = (size_t)slot * slot_words + record_offset;
    auto word64 = [&](size_t offset) {
        return (uint64_t)memory[base + offset] | ((uint64_t)memory[base + offset + 1] << 32);
    };
    long wrong = 0;
    auto expect = [&](uint64_t got, uint64_t want, const char *what, size_t index) {
        if (got == want)
            return;
        if (wrong++ < 4)
            std::printf("FAIL %s: slot %d %s %zu %016llx, expected %016llx\n", name.c_str(), slot,
                        what, index, (unsigned long long)got, (unsigned long long)want);
    };
    size_t length = frame.words.size();
    expect(word64(0), frame.words[0].data, "status H0", 0);
    expect(word64(2), frame.words[1].data, "status H1", 0);
    expect(word64(4), frame.words[length - 2].data, "status T0", 0);
    expect(word64(6), frame.words[length - 1].data, "status T1", 0);
    for (size_t e = 0; e < expected.r_rows.size(); e++)
        expect(word64(8 + 2 * e), expected.r_rows[e], "R entry", e);
    for (size_t w = 0; w < expected.weights.size(); w++)
        expect(word64(1832 + 2 * w), frame.words[2 + w].data, "weight", w);
    bool status_last = harness.last_status_write.count(slot) &&
                       harness.last_status_write[slot] == harness.last_record_write[slot];
    tally.check(status_last, "%s: slot %d status block not the last record write", name.c_str(),
                slot);
    return tally.check(wrong == 0, "%s: %ld record words wrong in slot %d", name.c_str(), wrong,
                       slot);
}

static bool check_copy(Harness &harness, int slot, const Matrix &matrix, const std::string &name) {
    size_t base = (size_t)slot * slot_words;
    long wrong = 0;
    for (size_t i = 0; i < matrix.samples.size(); i++)
        wrong += harness.memory[base + i] != matrix.samples[i];
    return tally.check(wrong == 0, "%s: %ld of %zu matrix words wrong in slot %d", name.c_str(),
                       wrong, matrix.samples.size(), slot);
}

static void start(Harness &harness) {
    harness.top->trace_first = 0;
    harness.top->trace_last = 0;
    harness.top->ring_valid = 0;
    harness.top->dma_active = 0;
    harness.top->replay_run = 0;
    harness.top->copy_allow_high = 0;
    harness.reset();
}

// ---- scenario: link matrices traced one at a time ----------------------------
// Ring of three slots, so it wraps. A DMA request on the ring's next slot
// holds the copy for a while on some matrices.
static void scenario_link(Harness &harness, Random &rng, const std::vector<Matrix> &matrices) {
    start(harness);
    harness.top->trace_first = 7;
    harness.top->trace_last = 9;
    harness.step();
    harness.top->ring_valid = 1;
    uint32_t sequence = 0;
    for (size_t index = 0; index < matrices.size(); index++) {
        const Matrix &matrix = matrices[index];
        std::string name = "link " + std::to_string(index) + " m " + std::to_string(matrix.m) +
                           " n " + std::to_string(matrix.n) + " r " + std::to_string(matrix.r);
        Expected expected = expected_solve(matrix);
        configure(harness, matrix, 5);
        int slot = harness.top->ring_slot;
        long records = harness.records_done;
        if (index % 3 == 1) {
            harness.top->dma_slot = slot;
            harness.top->dma_active = 1;
        }
        harness.send_frame(matrix);
        harness.run_until([&] { return harness.ring_advances > (long)index; }, 400000,
                          "the copy start");
        if (harness.top->dma_active) {
            for (int i = 0; i < 3000; i++)
                harness.step();
            tally.check(!harness.top->copy_hold_grant, "%s: copy granted on a slot held by DMA",
                        name.c_str());
            harness.top->dma_active = 0;
        }
        if (!harness.run_until([&] { return harness.records_done > records &&
                                            !harness.weight_frames.empty(); },
                               1000000, ("the record of " + name).c_str()))
            return;
        WeightFrame frame = harness.weight_frames.front();
        harness.weight_frames.pop_front();
        FrameCheck rules;
        rules.sequence = sequence++;
        check_frame(frame, matrix, expected, rules, name.c_str());
        check_copy(harness, slot, matrix, name);
        check_record(harness, slot, matrix, expected, frame, name);
        std::printf("%-30s slot %d  pass so far %ld, failed %ld\n", name.c_str(), slot,
                    tally.passed, tally.failed);
    }
    tally.check(harness.protocol_errors == 0, "%ld port protocol errors", harness.protocol_errors);
    (void)rng;
}

// ---- scenario: copy held by a DMA request --------------------------------------
// A DMA request on the slot of the next copy holds that copy while the solve
// before it runs. The solve in progress must end exactly as late after its
// frame as the same matrix alone, and only the held copy's matrix waits. With
// trace_copy_allow tied high, as the port was before the writer drove it,
// the solve in progress must be late, which shows that the run reaches the
// hold.
static void scenario_held_copy(Harness &harness, Random &rng, bool allow_tied) {
    harness.stall = 0;
    start(harness);
    harness.top->copy_allow_high = allow_tied;
    harness.top->trace_first = 70;
    harness.top->trace_last = 72;
    harness.step();
    harness.top->ring_valid = 1;
    std::string label = allow_tied ? "held copy, allow tied high" : "held copy";
    Matrix first = random_matrix(rng, 64, 16, 4, 30000);
    Matrix second = random_matrix(rng, 64, 16, 4, 30000);
    second.references = first.references;
    std::vector<Matrix> matrices = {first, first, second};
    configure(harness, first, 5);

    // the first matrix alone
    harness.send_frame(first);
    if (!harness.run_until([&] { return harness.records_done >= 1 && harness.weight_frames.size() >= 1 &&
                                        !harness.link_frame_ends.empty(); },
                           400000, (label + ": the lone solve").c_str()))
        return;
    long alone = harness.weight_frames[0].end_cycle - harness.link_frame_ends[0];

    // again, with the next frame's copy held
    harness.top->dma_slot = 72;
    harness.top->dma_active = 1;
    harness.send_frame(first);
    harness.send_frame(second);
    if (!harness.run_until([&] { return harness.link_frame_ends.size() >= 2; }, 400000,
                           (label + ": the frame in progress").c_str()))
        return;
    long arrival = harness.link_frame_ends[1];
    long limit = alone + 40000;
    while (harness.weight_frames.size() < 2 && harness.cycle - arrival < limit)
        harness.step();
    bool copy_held = harness.top->copy_hold_slot == 72 && !harness.top->copy_hold_grant;
    long taken = harness.weight_frames.size() >= 2 ? harness.weight_frames[1].end_cycle - arrival
                                                   : harness.cycle - arrival;
    std::printf("%s: weight frame ends %ld cycles after the frame alone, %ld with the next copy "
                "held (copy still held %d)\n", label.c_str(), alone, taken, (int)copy_held);
    if (allow_tied)
        tally.check(taken > alone + 10000 && copy_held,
                    "%s: solve in progress took %ld cycles, alone %ld, so the run missed the hold",
                    label.c_str(), taken, alone);
    else
        tally.check(taken == alone && copy_held,
                    "%s: solve in progress took %ld cycles, alone %ld, next copy held %d",
                    label.c_str(), taken, alone, (int)copy_held);

    // the held copy goes on once the request ends
    harness.top->dma_active = 0;
    if (!harness.run_until([&] { return harness.records_done >= 3 && harness.weight_frames.size() >= 3; },
                           400000, (label + ": the held copy's solve").c_str()))
        return;
    for (size_t i = 0; i < 3; i++) {
        std::string name = label + " " + std::to_string(i);
        const WeightFrame &frame = harness.weight_frames[i];
        Expected expected = expected_solve(matrices[i]);
        FrameCheck rules;
        rules.sequence = (uint32_t)i;
        check_frame(frame, matrices[i], expected, rules, name.c_str());
        check_copy(harness, 70 + (int)i, matrices[i], name);
        check_record(harness, 70 + (int)i, matrices[i], expected, frame, name);
    }
    tally.check(harness.protocol_errors == 0, "%ld port protocol errors", harness.protocol_errors);
    std::printf("%s: pass so far %ld, failed %ld\n", label.c_str(), tally.passed, tally.failed);
}

// ---- scenario: back-to-back link matrices -------------------------------------
// Frames queued together with the weight sink slow, so a copy can start
// before the previous matrix's solve; every record lands in its copy's slot.
// The second frame follows the first at once, so that its copy is written
// while the first solve runs. A copy still waiting for its bursts when the
// first record's last R entry is taken would wait for that record's weights,
// and the third copy with it.
static void scenario_burst(Harness &harness, Random &rng, int count) {
    start(harness);
    harness.top->trace_first = 20;
    harness.top->trace_last = 29;
    harness.step();
    harness.top->ring_valid = 1;
    Matrix first = random_matrix(rng, 24, 6, 3, 30000);
    configure(harness, first, 5);
    std::vector<Matrix> matrices;
    harness.weight_block_until = harness.cycle + 30000;
    for (int i = 0; i < count; i++) {
        Matrix matrix = random_matrix(rng, 24, 6, 3, 30000);
        matrix.references = first.references;
        matrices.push_back(matrix);
        harness.send_frame(matrix);
        harness.run_until([&] { return harness.link_queue.empty(); }, 400000, "a burst frame");
        for (int wait = 0; i > 0 && wait < 3000; wait++)
            harness.step();
    }
    harness.run_until([&] { return harness.cycle > harness.weight_block_until + 100000; }, 400000,
                      "the burst's solves");
    size_t frames = harness.weight_frames.size();
    tally.check(frames >= 3 && harness.records_done == (long)frames,
                "burst: %zu weight frames and %ld records", frames, harness.records_done);
    tally.check(harness.copy_ahead > 0, "burst: no copy started ahead of the previous solve");
    for (size_t i = 0; i < frames; i++) {
        std::string name = "burst " + std::to_string(i);
        const WeightFrame &frame = harness.weight_frames[i];
        uint32_t sequence = (uint32_t)(frame.words[0].data & 0xFFFF);
        int slot = 20 + (int)sequence % 10;
        Expected expected = expected_solve(matrices[sequence]);
        FrameCheck rules;
        rules.sequence = sequence;
        rules.check_ecc_counts = true;
        check_frame(frame, matrices[sequence], expected, rules, name.c_str());
        check_copy(harness, slot, matrices[sequence], name);
        check_record(harness, slot, matrices[sequence], expected, frame, name);
    }
    tally.check(harness.protocol_errors == 0, "%ld port protocol errors", harness.protocol_errors);
    std::printf("burst of %d frames, %zu solved: pass so far %ld, failed %ld\n", count, frames,
                tally.passed, tally.failed);
}

// ---- scenario: HyperRAM held off ------------------------------------------------
// With the port refusing requests the queues fill and the trace port stops,
// which holds the weight frames; every record is still complete once the
// port runs again.
static void scenario_stall(Harness &harness, Random &rng, int count) {
    start(harness);
    harness.top->trace_first = 40;
    harness.top->trace_last = 49;
    harness.step();
    harness.top->ring_valid = 1;
    Matrix first = random_matrix(rng, 16, 12, 4, 30000);
    configure(harness, first, 5);
    std::vector<Matrix> matrices;
    harness.port_block_until = harness.cycle + 60000;
    for (int i = 0; i < count; i++) {
        Matrix matrix = random_matrix(rng, 16, 12, 4, 30000);
        matrix.references = first.references;
        matrices.push_back(matrix);
        harness.send_frame(matrix);
        harness.run_until([&] { return harness.link_queue.empty(); }, 400000, "a stalled frame");
        for (int wait = 0; wait < 4000; wait++)
            harness.step();
    }
    harness.run_until([&] { return harness.cycle > harness.port_block_until + 100000; }, 400000,
                      "the stalled solves");
    size_t frames = harness.weight_frames.size();
    tally.check(frames >= 2 && harness.records_done == (long)frames,
                "stall: %zu weight frames and %ld records", frames, harness.records_done);
    for (size_t i = 0; i < frames; i++) {
        std::string name = "stall " + std::to_string(i);
        const WeightFrame &frame = harness.weight_frames[i];
        uint32_t sequence = (uint32_t)(frame.words[0].data & 0xFFFF);
        int slot = 40 + (int)sequence % 10;
        Expected expected = expected_solve(matrices[sequence]);
        FrameCheck rules;
        rules.sequence = sequence;
        check_frame(frame, matrices[sequence], expected, rules, name.c_str());
        check_copy(harness, slot, matrices[sequence], name);
        check_record(harness, slot, matrices[sequence], expected, frame, name);
    }
    std::printf("stall of %d frames, %zu solved: pass so far %ld, failed %ld\n", count, frames,
                tally.passed, tally.failed);
}

// ---- scenario: replay list ---------------------------------------------------
// Host-loaded slots replayed in list order, twice round with loop off after
// the first pass; each record goes into its replayed slot, whose matrix
// area stays as loaded.
static void scenario_replay(Harness &harness, Random &rng) {
    start(harness);
    std::vector<int> slots = {120, 37, 189};
    std::vector<Matrix> matrices;
    Matrix first = random_matrix(rng, 40, 7, 5, 30000);
    for (size_t i = 0; i < slots.size(); i++) {
        Matrix matrix = random_matrix(rng, 40, 7, 5, 30000);
        matrix.references = first.references;
        matrices.push_back(matrix);
        for (size_t w = 0; w < matrix.samples.size(); w++)
            harness.memory[(size_t)slots[i] * slot_words + w] = matrix.samples[w];
    }
    configure(harness, first, 7);
    harness.replay_list = slots;
    harness.top->replay_length = (uint8_t)slots.size();
    harness.top->replay_samples = 40 * 7 - 1;
    harness.top->replay_loop = 0;
    harness.top->replay_run = 1;
    harness.run_until([&] { return harness.replay_ends > 0; }, 2000000, "the end of the list");
    harness.top->replay_run = 0;
    harness.run_until([&] { return harness.records_done >= (long)slots.size() &&
                                   harness.weight_frames.size() >= slots.size(); },
                      2000000, "every replay record");
    tally.check(harness.replays_sent == (long)slots.size(), "%ld frames sent, expected %zu",
                harness.replays_sent, slots.size());
    tally.check(harness.ring_advances == 0, "ring advanced %ld times in replay",
                harness.ring_advances);
    for (size_t i = 0; i < slots.size() && i < harness.weight_frames.size(); i++) {
        std::string name = "replay slot " + std::to_string(slots[i]);
        const WeightFrame &frame = harness.weight_frames[i];
        Expected expected = expected_solve(matrices[i]);
        FrameCheck rules;
        rules.sequence = (uint32_t)i;
        rules.source = 1;
        check_frame(frame, matrices[i], expected, rules, name.c_str());
        check_copy(harness, slots[i], matrices[i], name);
        check_record(harness, slots[i], matrices[i], expected, frame, name);
    }
    tally.check(harness.protocol_errors == 0, "%ld port protocol errors", harness.protocol_errors);
    std::printf("replay of %zu slots: pass so far %ld, failed %ld\n", slots.size(), tally.passed,
                tally.failed);
}

// ---- scenario: no ring ------------------------------------------------------------
// Without a valid ring every copy is skipped and counted, nothing is
// written, and the solves go on.
static void scenario_skip(Harness &harness, Random &rng) {
    start(harness);
    Matrix matrix = random_matrix(rng, 16, 4, 2, 30000);
    configure(harness, matrix, 5);
    harness.send_frame(matrix);
    harness.send_frame(matrix);
    harness.run_until([&] { return harness.weight_frames.size() >= 2; }, 400000, "two solves");
    for (int i = 0; i < 2000; i++)
        harness.step();
    tally.check(harness.copies_skipped == 2, "%ld copies skipped, expected 2", harness.copies_skipped);
    tally.check(harness.records_done == 0, "%ld records without a ring", harness.records_done);
    long written = 0;
    for (uint32_t word : harness.memory)
        written += word != erased;
    tally.check(written == 0, "%ld HyperRAM words written without a ring", written);
}

// ---- scenario: failed bursts --------------------------------------------------
// A read that fails tears the replayed frame and the list goes on; a record
// burst that fails leaves the record without a status block, uncounted.
static void scenario_errors(Harness &harness, Random &rng) {
    start(harness);
    const int m = 256, n = 8, r = 2;
    std::vector<int> slots = {50, 51};
    std::vector<Matrix> matrices;
    Matrix first = random_matrix(rng, m, n, r, 30000);
    for (int slot : slots) {
        Matrix matrix = random_matrix(rng, m, n, r, 30000);
        matrix.references = first.references;
        matrices.push_back(matrix);
        for (size_t w = 0; w < matrix.samples.size(); w++)
            harness.memory[(size_t)slot * slot_words + w] = matrix.samples[w];
    }
    configure(harness, first, 7);
    harness.replay_list = slots;
    harness.top->replay_length = 2;
    harness.top->replay_samples = m * n - 1;
    harness.top->replay_loop = 0;
    harness.fail_request = harness.requests + 3;
    harness.top->replay_run = 1;
    harness.run_until([&] { return harness.replay_ends > 0; }, 2000000, "the end of the list");
    harness.top->replay_run = 0;
    harness.run_until([&] { return harness.records_done >= 1 && !harness.weight_frames.empty(); },
                      2000000, "the replay record");
    for (int i = 0; i < 5000; i++)
        harness.step();
    uint32_t torn = harness.read_register(0x012);
    tally.check(torn == 1, "failed read: TORN %u, expected 1", torn);
    tally.check(harness.replays_sent == 1, "failed read: %ld frames counted sent, expected 1",
                harness.replays_sent);
    tally.check(harness.weight_frames.size() == 1 && harness.records_done == 1,
                "failed read: %zu weight frames and %ld records, expected 1 and 1",
                harness.weight_frames.size(), harness.records_done);
    if (harness.weight_frames.size() == 1) {
        const WeightFrame &frame = harness.weight_frames.front();
        Expected expected = expected_solve(matrices[1]);
        FrameCheck rules;
        rules.sequence = 1;
        rules.source = 1;
        check_frame(frame, matrices[1], expected, rules, "after a failed read");
        check_record(harness, slots[1], matrices[1], expected, frame, "after a failed read");
    }
    harness.weight_frames.clear();

    // failed record burst on a traced link matrix, then a good one
    harness.top->trace_first = 60;
    harness.top->trace_last = 62;
    harness.top->ring_valid = 0;
    harness.step();
    harness.top->ring_valid = 1;
    Matrix matrix = random_matrix(rng, 32, 8, 2, 30000);
    matrix.references = first.references;
    configure(harness, matrix, 5);
    harness.fail_record_write = true;
    long records = harness.records_done;
    harness.send_frame(matrix);
    harness.run_until([&] { return !harness.weight_frames.empty(); }, 400000, "the traced solve");
    for (int i = 0; i < 20000; i++)
        harness.step();
    tally.check(harness.records_done == records, "failed record burst still counted a record");
    bool status_clear = true;
    for (int w = 0; w < 8; w++)
        status_clear &= harness.memory[60 * slot_words + record_offset + w] == 0;
    tally.check(status_clear, "failed record burst: status block of slot 60 not left cleared");
    harness.weight_frames.clear();
    Expected expected = expected_solve(matrix);
    harness.send_frame(matrix);
    harness.run_until([&] { return harness.records_done > records &&
                                   !harness.weight_frames.empty(); }, 400000, "the next record");
    if (!harness.weight_frames.empty()) {
        check_copy(harness, 61, matrix, "after a failed record");
        check_record(harness, 61, matrix, expected, harness.weight_frames.front(),
                     "after a failed record");
    }
    std::printf("failed bursts: pass so far %ld, failed %ld\n", tally.passed, tally.failed);
}

// ---- scenario: failed reads and bursts of the review cases -------------------
// SR-8: the read that ends a frame fails after its last word, so the frame
// must be torn whole. SR-11: frames longer and shorter than m x n are torn.
// SR-10: a failed R burst of a replayed slot's record and a failed status
// clear of a copy write nothing more into their slots.
struct ReplayCounts {
    uint32_t torn;
    long sent, torn_by_reader, frames;
};

static ReplayCounts replay_counts(Harness &harness) {
    return {harness.read_register(0x012), harness.replays_sent, harness.replays_torn,
            (long)harness.weight_frames.size()};
}

static void clear_fail_record(Harness &harness) {
    harness.failed_slot = -1;
    harness.failed_at = -1;
    harness.matrix_writes_after_fail = 0;
    harness.record_writes_after_fail = 0;
}

static void run_list(Harness &harness, const std::vector<int> &slots, long settle) {
    long ends = harness.replay_ends;
    harness.replay_list = slots;
    harness.top->replay_length = (uint8_t)slots.size();
    harness.top->replay_loop = 0;
    harness.top->replay_run = 1;
    harness.run_until([&] { return harness.replay_ends > ends; }, 2000000, "the end of the list");
    harness.top->replay_run = 0;
    for (long i = 0; i < settle; i++)
        harness.step();
}

static void scenario_review(Harness &harness, Random &rng) {
    start(harness);
    const int m = 256, n = 8, r = 2;
    const long settle = 20000;
    std::vector<int> slots = {50, 51};
    std::vector<Matrix> matrices;
    Matrix first = random_matrix(rng, m, n, r, 30000);
    for (int slot : slots) {
        Matrix matrix = random_matrix(rng, m, n, r, 30000);
        matrix.references = first.references;
        matrices.push_back(matrix);
        for (size_t w = 0; w < matrix.samples.size(); w++)
            harness.memory[(size_t)slot * slot_words + w] = matrix.samples[w];
    }
    configure(harness, first, 3);
    harness.top->replay_samples = m * n - 1;

    // SR-8 last read of the first frame failed. The flag comes 8 cycles
    // after the last word, and 40 cycles, by when the word that completes
    // the frame would have left the reader's queue.
    for (long delay : {8L, 40L}) {
        uint32_t numbered = harness.read_register(REG_SOLVED) + harness.read_register(0x011) +
                            harness.read_register(0x012);
        ReplayCounts before = replay_counts(harness);
        harness.fail_frame_end = slots[0];
        harness.fail_done_delay = delay;
        run_list(harness, slots, settle);
        harness.fail_done_delay = 1;
        ReplayCounts after = replay_counts(harness);
        bool torn_whole = tally.check(
            after.torn == before.torn + 1 && after.torn_by_reader == before.torn_by_reader + 1 &&
                after.sent == before.sent + 1 && after.frames == before.frames + 1,
            "SR-8 last read failed, flag %ld cycles late: TORN +%u, torn by the reader +%ld, sent +%ld, "
            "weight frames +%ld, expected 1, 1, 1, 1",
            delay, after.torn - before.torn, after.torn_by_reader - before.torn_by_reader, after.sent - before.sent,
            after.frames - before.frames);
        if (after.frames == before.frames + 1) {
            FrameCheck rules;
            rules.sequence = numbered + 1;
            rules.source = 1;
            check_frame(harness.weight_frames.back(), matrices[1], expected_solve(matrices[1]), rules,
                        "SR-8 frame after the torn one");
        }
        std::printf("SR-8 last read failed, flag %ld cycles late: TORN +%u, torn by the reader +%ld, sent +%ld, "
                    "weight frames +%ld  %s\n",
                    delay, after.torn - before.torn, after.torn_by_reader - before.torn_by_reader,
                    after.sent - before.sent, after.frames - before.frames, torn_whole ? "pass" : "FAIL");
        harness.weight_frames.clear();
    }

    // SR-11 REPLAY_SAMPLES other than m x n - 1
    for (int extra : {8, 1, -3}) {
        ReplayCounts before = replay_counts(harness);
        harness.top->replay_samples = m * n - 1 + extra;
        run_list(harness, {slots[0]}, settle);
        ReplayCounts after = replay_counts(harness);
        bool torn = tally.check(after.torn == before.torn + 1 && after.frames == before.frames &&
                                    after.sent == before.sent + 1 && after.torn_by_reader == before.torn_by_reader,
                                "SR-11 REPLAY_SAMPLES m x n - 1 %+d: TORN +%u, weight frames +%ld, sent +%ld, "
                                "torn by the reader +%ld, expected 1, 0, 1, 0",
                                extra, after.torn - before.torn, after.frames - before.frames,
                                after.sent - before.sent, after.torn_by_reader - before.torn_by_reader);
        std::printf("SR-11 REPLAY_SAMPLES m x n - 1 %+d: TORN +%u, weight frames +%ld  %s\n", extra,
                    after.torn - before.torn, after.frames - before.frames, torn ? "pass" : "FAIL");
    }
    harness.top->replay_samples = m * n - 1;
    harness.weight_frames.clear();

    // SR-10 record of a replayed slot that holds an old status block
    for (int w = 0; w < 8; w++)
        harness.memory[(size_t)slots[1] * slot_words + record_offset + w] = 0x5EC00000u + w;
    configure(harness, first, 7);
    long records = harness.records_done;
    clear_fail_record(harness);
    harness.fail_record_write = true;
    run_list(harness, {slots[1]}, settle);
    long status_nonzero = 0;
    for (int w = 0; w < 8; w++)
        status_nonzero += harness.memory[(size_t)slots[1] * slot_words + record_offset + w] != 0;
    bool record_stopped = tally.check(
        harness.failed_slot == slots[1] && status_nonzero == 0 && harness.record_writes_after_fail == 0 &&
            harness.matrix_writes_after_fail == 0 && harness.records_done == records &&
            harness.weight_frames.size() == 1 && !harness.top->record_hold_grant,
        "SR-10 failed R burst: failure in slot %d, %ld status words non-zero, %ld words written after, "
        "%ld records, %zu weight frames, hold %d",
        harness.failed_slot, status_nonzero, harness.record_writes_after_fail + harness.matrix_writes_after_fail,
        harness.records_done - records, harness.weight_frames.size(), (int)harness.top->record_hold_grant);
    std::printf("SR-10 R burst of a replayed slot's record failed: %ld status words non-zero, %ld words "
                "written after, %ld records counted  %s\n",
                status_nonzero, harness.record_writes_after_fail + harness.matrix_writes_after_fail,
                harness.records_done - records, record_stopped ? "pass" : "FAIL");
    harness.weight_frames.clear();

    // SR-10 status clear of a copy
    harness.top->trace_first = 60;
    harness.top->trace_last = 62;
    harness.top->ring_valid = 0;
    harness.step();
    harness.top->ring_valid = 1;
    Matrix matrix = random_matrix(rng, 32, 8, r, 30000);
    matrix.references = first.references;
    configure(harness, matrix, 5);
    records = harness.records_done;
    clear_fail_record(harness);
    harness.fail_status_clear = true;
    harness.send_frame(matrix);
    harness.run_until([&] { return !harness.weight_frames.empty(); }, 400000, "the traced solve");
    for (long i = 0; i < settle; i++)
        harness.step();
    long matrix_written = 0;
    for (size_t w = 0; w < matrix.samples.size(); w++)
        matrix_written += harness.memory[60 * slot_words + w] != erased;
    bool copy_stopped = tally.check(
        harness.failed_slot == 60 && matrix_written == 0 && harness.matrix_writes_after_fail == 0 &&
            harness.record_writes_after_fail == 0 && harness.records_done == records &&
            !harness.top->copy_hold_grant && !harness.top->record_hold_grant,
        "SR-10 failed copy clear: failure in slot %d, %ld matrix words written, %ld words after, %ld records",
        harness.failed_slot, matrix_written, harness.matrix_writes_after_fail + harness.record_writes_after_fail,
        harness.records_done - records);
    std::printf("SR-10 status clear of a copy failed: %ld matrix words written, %ld records counted  %s\n",
                matrix_written, harness.records_done - records, copy_stopped ? "pass" : "FAIL");
    harness.weight_frames.clear();

    // next copy whole
    Expected expected = expected_solve(matrix);
    harness.send_frame(matrix);
    harness.run_until([&] { return harness.records_done > records && !harness.weight_frames.empty(); }, 400000,
                      "the next record");
    if (!harness.weight_frames.empty()) {
        check_copy(harness, 61, matrix, "after a failed clear");
        check_record(harness, 61, matrix, expected, harness.weight_frames.front(), "after a failed clear");
    }
    tally.check(harness.protocol_errors == 0, "%ld port protocol errors", harness.protocol_errors);
    std::printf("review cases: pass so far %ld, failed %ld\n", tally.passed, tally.failed);
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    uint64_t seed = option_value(argc, argv, "--seed", 1);
    Random rng(seed * 7919 + 3);
    std::printf("trace_harness, seed %llu\n", (unsigned long long)seed);

    std::vector<Matrix> matrices;
    for (int i = 1; i < argc; i++)
        if (std::strstr(argv[i], ".case")) {
            Matrix matrix;
            if (read_case(argv[i], matrix))
                matrices.push_back(matrix);
            else
                tally.failed++;
        }
    matrices.push_back(random_matrix(rng, 13, 5, 3, 30000));
    matrices.push_back(random_matrix(rng, 1, 1, 1, 30000));
    matrices.push_back(random_matrix(rng, 9, 3, 12, 30000));

    {
        Harness harness(seed);
        scenario_link(harness, rng, matrices);
    }
    {
        Harness harness(seed + 1);
        scenario_burst(harness, rng, 6);
    }
    for (bool allow_tied : {true, false}) {
        Harness harness(seed + 7);
        scenario_held_copy(harness, rng, allow_tied);
    }
    {
        Harness harness(seed + 2);
        scenario_replay(harness, rng);
    }
    {
        Harness harness(seed + 5);
        scenario_stall(harness, rng, 4);
    }
    {
        Harness harness(seed + 3);
        scenario_skip(harness, rng);
    }
    {
        Harness harness(seed + 4);
        scenario_errors(harness, rng);
    }
    {
        Harness harness(seed + 6);
        scenario_review(harness, rng);
    }
    return tally.finish();
}
