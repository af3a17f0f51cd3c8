// ============================================================================
// subsystem_tb.cpp  qrd_subsystem against the bit-exact model
// ============================================================================
#include <cmath>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>
#include <verilated.h>
#include "frame_check.h"

// The probe build wraps the subsystem and brings out its column SRAM write
// ports, which only the stray scenario reads.
#if defined(SUBSYSTEM_PROBE)
#include "Vsubsystem_probe.h"
using Device = Vsubsystem_probe;
#else
#include "Vqrd_subsystem.h"
using Device = Vqrd_subsystem;
#endif

#if defined(VIEW_SILICON)
#define VIEW_NAME "silicon"
#else
#define VIEW_NAME "fpga"
#endif

// ---- register map ----------------------------------------------------------
enum Register : uint16_t {
    REG_ID = 0x000,
    REG_CONTROL = 0x001,
    REG_SIZE = 0x002,
    REG_THRESHOLD = 0x003,
    REG_STATUS = 0x004,
    REG_REF_COMMIT = 0x005,
    REG_ECC_CORRECTED = 0x006,
    REG_ECC_FAILED = 0x007,
    REG_ECC_INJECT = 0x008,
    REG_SOLVED = 0x010,
    REG_DROPPED = 0x011,
    REG_TORN = 0x012,
    REG_LAST_SEQUENCE = 0x013,
    REG_LAST_DEFICIENT = 0x014,
    REG_LAST_OVERFLOW = 0x015,
    REG_LAST_STATUS = 0x016,
    REG_LAST_CYCLES = 0x017,
    REG_REFERENCE_WINDOW = 0x1000,
};

const uint32_t id_value = 0x51524431;
// ---- harness ---------------------------------------------------------------
struct Harness {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Device> top;
    Random rng;
    long cycle = 0;
    double link_stall = 0.2, weight_stall = 0.2, trace_stall = 0.2;
    long trace_hold = 0;   // trace_ready low in every other window of this many cycles
    long copy_hold = 0;    // trace_copy_allow low in every other window, half a window later
    long held_cycles = 0;  // probe build: a READY buffer waiting only for R reads
    Random trace_rng;
    bool full_rate = false;
    long next_link_cycle = 0;
    FILE *trace = nullptr;

    struct LinkWord {
        uint32_t bits[9];
    };
    std::deque<LinkWord> link_queue;
    std::deque<LinkWord> replay_queue;
    long replay_words_taken = 0;
    std::function<void(const LinkWord &)> on_link_word;
    std::function<void()> on_cycle;

    struct BusOperation {
        bool write;
        uint16_t address;
        uint32_t data;
        uint32_t result = 0;
        bool done = false;
    };
    std::deque<std::shared_ptr<BusOperation>> bus_queue;

    std::vector<WeightWord> weight_partial;
    bool weight_held = false;
    WeightWord held_word{};
    long unstable_weights = 0;
    bool trace_held = false, trace_loaded = true, copy_allowed = false;
    int held_tag = 0;
    uint64_t held_trace = 0;
    long unstable_trace = 0, copy_unallowed = 0;
    std::deque<WeightFrame> weight_frames;
    long protocol_errors = 0;

    // Trace port words taken, tag and data.
    struct TraceWord {
        int tag;
        uint64_t data;
    };
    std::deque<TraceWord> trace_words;

    explicit Harness(uint64_t seed)
        : context(new VerilatedContext), rng(seed), trace_rng(seed * 31 + 5) {
        top.reset(new Device(context.get()));
        top->clock = 0;
        top->reset_n = 0;
        top->test_enable = 0;
        top->link_valid = 0;
        top->replay_valid = 0;
        top->weight_ready = 0;
        top->trace_ready = 0;
        top->trace_copy_allow = 0;
        top->bus_valid = 0;
        top->eval();
    }

    ~Harness() {
        top->final();
    }

    // ---- one core cycle -------------------------------------------------
    void step() {
        bool offer = !link_queue.empty() && !rng.chance(link_stall) &&
                     (!full_rate || cycle >= next_link_cycle);
        top->link_valid = offer;
        if (offer)
            for (int i = 0; i < 9; i++)
                top->link_word[i] = link_queue.front().bits[i];
        bool replay_offer = !replay_queue.empty() && !rng.chance(link_stall);
        top->replay_valid = replay_offer;
        if (replay_offer)
            for (int i = 0; i < 9; i++)
                top->replay_word[i] = replay_queue.front().bits[i];
        top->weight_ready = !rng.chance(weight_stall);
        top->trace_ready = !trace_rng.chance(trace_stall) &&
                           !(trace_hold && (cycle / trace_hold) % 2 == 1);
        top->trace_copy_allow = !(copy_hold && ((cycle + copy_hold / 2) / copy_hold) % 2 == 1);
        std::shared_ptr<BusOperation> bus;
        if (!bus_queue.empty())
            bus = bus_queue.front();
        top->bus_valid = bus != nullptr;
        top->bus_write = bus ? bus->write : 0;
        top->bus_address = bus ? bus->address : 0;
        top->bus_write_data = bus ? bus->data : 0;
        top->eval();

        // outputs before the edge
        bool link_taken = top->link_valid && top->link_ready;
        bool replay_taken = top->replay_valid && top->replay_ready;
        bool weight_taken = top->weight_valid && top->weight_ready;
        bool trace_taken = top->trace_valid && top->trace_ready && top->reset_n;
        TraceWord trace_word{(int)top->trace_tag, (uint64_t)top->trace_data};
        bool register_enable = top->register_enable;
        bool bus_offered = top->bus_valid && top->bus_ready;
        WeightWord word{top->weight_data, (bool)top->weight_sof, (bool)top->weight_eof};
        uint32_t read_data = top->bus_read_data;

        // an offered weight word holds until it is taken
        if (weight_held && top->reset_n && (!top->weight_valid || word.data != held_word.data ||
                            word.sof != held_word.sof || word.eof != held_word.eof))
            unstable_weights++;
        weight_held = top->weight_valid && !top->weight_ready && top->reset_n;
        held_word = word;

        // an offered trace word holds until it is taken, and a copy word
        // enters the port only after a cycle with trace_copy_allow high
        if (top->reset_n) {
            if (trace_held && (!top->trace_valid || trace_word.tag != held_tag ||
                               trace_word.data != held_trace))
                unstable_trace++;
            if (top->trace_valid && trace_word.tag <= 2 && trace_loaded && !copy_allowed)
                copy_unallowed++;
        }
        trace_held = top->trace_valid && !top->trace_ready && top->reset_n;
        held_tag = trace_word.tag;
        held_trace = trace_word.data;
        trace_loaded = !top->trace_valid || top->trace_ready || !top->reset_n;
        copy_allowed = top->trace_copy_allow && top->reset_n;
        if (trace)
            write_trace();
#if defined(SUBSYSTEM_PROBE)
        held_cycles += top->probe_solve_held;
#endif
        if (on_cycle)
            on_cycle();

        // The register domain takes a transfer at this edge when its enable
        // is high and its clock rises with the core clock. The silicon view
        // passes only every other core pulse, the FPGA view every pulse with
        // the enable on every other cycle.
        top->clock = 1;
        top->eval();
        bool register_tick = register_enable && top->register_clock;
        bool bus_taken = bus_offered && register_tick;
        if (trace)
            std::fputc(register_tick, trace);
        top->clock = 0;
        top->eval();
        cycle++;

        if (link_taken) {
            LinkWord taken = link_queue.front();
            link_queue.pop_front();
            next_link_cycle = cycle + 1;
            if (on_link_word)
                on_link_word(taken);
        }
        if (replay_taken) {
            replay_queue.pop_front();
            replay_words_taken++;
        }
        if (weight_taken)
            accept_weight(word);
        if (trace_taken)
            trace_words.push_back(trace_word);
        if (bus_taken) {
            bus->result = read_data;
            bus->done = true;
            bus_queue.pop_front();
        }
    }

    // One record of 31 bytes per cycle, then the register tick byte.
    void write_trace() {
        uint8_t record[31] = {};
        record[0] = top->link_ready | (top->replay_ready << 1) | (top->weight_valid << 2) |
                    (top->weight_sof << 3) | (top->weight_eof << 4) | (top->bus_ready << 5);
        record[1] = top->trace_valid | (top->trace_tag << 1) | (top->capture_free << 4) |
                    (top->replay_selected << 5) | (top->weight_traced << 6);
        uint64_t data = top->weight_data;
        uint32_t read_data = top->bus_read_data;
        uint64_t trace_data = top->trace_data;
        std::memcpy(record + 4, &data, 8);
        std::memcpy(record + 12, &read_data, 4);
        std::memcpy(record + 16, &cycle, 8);
        std::memcpy(record + 24, &trace_data, 7);
        record[2] = (uint8_t)(trace_data >> 56);
        std::fwrite(record, 1, sizeof record, trace);
    }

    void accept_weight(const WeightWord &word) {
        if (word.sof) {
            if (!weight_partial.empty()) {
                protocol_errors++;
                tally.check(false, "weight frame of %zu words has no eof", weight_partial.size());
            }
            weight_partial.clear();
        } else if (weight_partial.empty()) {
            protocol_errors++;
            tally.check(false, "weight word %016llx outside a frame (no sof)",
                        (unsigned long long)word.data);
            return;
        }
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
        if (done())
            return true;
        tally.check(false, "time-out after %ld cycles waiting for %s", limit, what);
        return false;
    }

    void idle(long cycles) {
        for (long i = 0; i < cycles; i++)
            step();
    }

    // ---- reset ---------------------------------------------------------
    // No port may accept a transfer while the logic behind it is in reset.
    // Returns the ports seen ready or valid during reset: bit 0 link_ready,
    // 1 replay_ready, 2 bus_ready, 3 weight_valid. Traffic keeps being
    // offered through the reset.
    unsigned reset(int cycles = 16) {
        top->reset_n = 0;
        unsigned ports = 0;
        for (int i = 0; i < cycles; i++) {
            top->eval();
            ports |= top->link_ready | (top->replay_ready << 1) | (top->bus_ready << 2) |
                     (top->weight_valid << 3);
            step();
        }
        top->reset_n = 1;
        weight_partial.clear();
        return ports;
    }

    void clear_traffic() {
        link_queue.clear();
        replay_queue.clear();
        bus_queue.clear();
        weight_partial.clear();
        weight_frames.clear();
        trace_words.clear();
    }

    // ---- register bus --------------------------------------------------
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
        run_until([&] { return operation->done; }, 2000 + 8 * (long)bus_queue.size(),
                  "a register write");
    }

    uint32_t read_register(uint16_t address) {
        auto operation = post(false, address, 0);
        run_until([&] { return operation->done; }, 2000 + 8 * (long)bus_queue.size(),
                  "a register read");
        return operation->result;
    }

    // ---- link frame ----------------------------------------------------
    // Bridge FIFO words of a frame: eight samples a word, sof on the first
    // and eof on the last. Extra samples past m x n may be appended.
    // With a random source given, words carry 1 to 8 samples anywhere in
    // the frame, as the count field allows.
    static std::vector<LinkWord> frame_words(const Matrix &matrix, int extra = 0,
                                             Random *ragged = nullptr) {
        std::vector<LinkWord> words;
        int total = matrix.m * matrix.n + extra;
        for (int first = 0, count = 0; first < total; first += count) {
            LinkWord word = {};
            count = std::min(ragged ? 1 + (int)ragged->below(8) : 8, total - first);
            for (int i = 0; i < count; i++) {
                int index = first + i;
                word.bits[i] = index < matrix.m * matrix.n ? matrix.samples[index]
                                                           : 0x7FFF8001u + (uint32_t)index;
            }
            word.bits[8] = (uint32_t)(count - 1) | (first == 0 ? 1u << 4 : 0) |
                           (first + count >= total ? 1u << 5 : 0);
            words.push_back(word);
        }
        return words;
    }

    bool ragged_words = false;

    void send_frame(const Matrix &matrix) {
        for (const LinkWord &word : frame_words(matrix, 0, ragged_words ? &rng : nullptr))
            link_queue.push_back(word);
    }

    static LinkWord abort_word() {
        LinkWord word = {};
        word.bits[8] = 1u << 6;
        return word;
    }
};

// ---- host actions ----------------------------------------------------------
static bool wait_status_clear(Harness &harness, uint32_t mask, long limit, const char *what) {
    long start = harness.cycle;
    while (harness.cycle - start < limit) {
        if ((harness.read_register(REG_STATUS) & mask) == 0)
            return true;
        harness.idle(16);
    }
    tally.check(false, "time-out after %ld cycles waiting for %s", limit, what);
    return false;
}

static bool load_references(Harness &harness, const Matrix &matrix) {
    for (int j = 0; j < matrix.r; j++)
        for (int k = 0; k < matrix.m; k++)
            harness.post(true, REG_REFERENCE_WINDOW + 256 * j + k,
                         matrix.references[(size_t)j * matrix.m + k]);
    harness.write_register(REG_REF_COMMIT, 1);
    return wait_status_clear(harness, 1u << 8, 20000, "the reference swap");
}

// CONTROL for capture: enable, link source, and the trace copy when asked.
static uint32_t control_value = 1;

static void configure(Harness &harness, const Matrix &matrix) {
    harness.write_register(REG_SIZE, (uint32_t)matrix.m | ((uint32_t)matrix.n << 16) |
                                         ((uint32_t)matrix.r << 24));
    harness.write_register(REG_THRESHOLD, (uint32_t)matrix.threshold);
    harness.write_register(REG_CONTROL, control_value);

    // A write takes effect some cycles after its bus transfer, so the
    // settings are read back before a frame is sent.
    uint32_t size = harness.read_register(REG_SIZE);
    uint32_t control = harness.read_register(REG_CONTROL);
    uint32_t size_expected = (uint32_t)matrix.m | ((uint32_t)matrix.n << 16) | ((uint32_t)matrix.r << 24);
    tally.check(size == size_expected && (control & 7) == control_value,
                "SIZE %08x CONTROL %08x read back, expected %08x and %u", size, control,
                size_expected, control_value);
    harness.idle(4);
}

// ---- scenario: one matrix at a time ----------------------------------------
// Host loads the references, programs the size, sends the frame and waits for
// its weights, then reads the status registers of the solve.
struct HostRun {
    Harness &harness;
    uint32_t frames_sent = 0;
    uint32_t solved = 0;
    std::vector<std::pair<std::string, uint32_t>> cycle_record;
    long model_disagreements = 0;
    FrameFigures last_figures;

    explicit HostRun(Harness &h) : harness(h) {}

    void check_trace(const Matrix &matrix, const Expected &expected, uint32_t sequence,
                     const std::string &name);

    void dump_status(const std::string &name) {
        std::printf("%s: STATUS %08x SOLVED %u DROPPED %u TORN %u, link words left %zu\n",
                    name.c_str(), harness.read_register(REG_STATUS),
                    harness.read_register(REG_SOLVED), harness.read_register(REG_DROPPED),
                    harness.read_register(REG_TORN), harness.link_queue.size());
    }

    bool solve_one(const Matrix &matrix, const std::string &name, FrameCheck rules = FrameCheck(),
                   Expected *expected_out = nullptr, bool reload = true,
                   std::function<void()> after_send = nullptr) {
        Expected expected = expected_solve(matrix);
        if (expected_out)
            *expected_out = expected;
        if (!expected.model_agrees) {
            model_disagreements++;
            tally.check(false, "%s: model and independent solve differ", name.c_str());
        }
        if (reload && !load_references(harness, matrix))
            return false;
        configure(harness, matrix);

        rules.sequence = first_sequence + frames_sent;
        harness.send_frame(matrix);
        frames_sent++;
        if (after_send)
            after_send();
        long timeout = 400000;
        if (!harness.run_until([&] { return !harness.weight_frames.empty(); }, timeout,
                               ("the weight frame of " + name).c_str())) {
            dump_status(name);
            return false;
        }
        WeightFrame frame = harness.weight_frames.front();
        harness.weight_frames.pop_front();
        FrameFigures figures = check_frame(frame, matrix, expected, rules, name.c_str());
        last_figures = figures;
        solved++;

        // ---- status registers after the solve -----------------------------
        // The status of a solve may land after its last weight word, so the
        // host waits for SOLVED to count it before reading the rest.
        uint32_t solved_count = 0;
        for (int poll = 0; poll < 200; poll++) {
            solved_count = harness.read_register(REG_SOLVED);
            if (solved_count >= solved)
                break;
            harness.idle(8);
        }
        uint32_t last_cycles = harness.read_register(REG_LAST_CYCLES);
        uint32_t last_sequence = harness.read_register(REG_LAST_SEQUENCE);
        uint32_t last_deficient = harness.read_register(REG_LAST_DEFICIENT);
        uint32_t last_overflow = harness.read_register(REG_LAST_OVERFLOW);
        uint32_t last_status = harness.read_register(REG_LAST_STATUS);
        tally.check(last_cycles == figures.cycles, "%s: LAST_CYCLES %u, trailer %u", name.c_str(),
                    last_cycles, figures.cycles);
        tally.check(last_sequence == (rules.sequence & 0xFFFF), "%s: LAST_SEQUENCE %u, expected %u",
                    name.c_str(), last_sequence, rules.sequence & 0xFFFF);
        if (rules.weights_from_model) {
            tally.check(last_deficient == expected.deficient, "%s: LAST_DEFICIENT %08x, model %08x",
                        name.c_str(), last_deficient, expected.deficient);
            tally.check(last_overflow == expected.overflow, "%s: LAST_OVERFLOW %08x, model %08x",
                        name.c_str(), last_overflow, expected.overflow);
        }
        tally.check(last_status == (rules.expect_invalid ? 1u : 0u),
                    "%s: LAST_STATUS %08x, expected invalid %d source 0", name.c_str(),
                    last_status, rules.expect_invalid);
        tally.check(solved_count == solved, "%s: SOLVED %u, expected %u", name.c_str(),
                    solved_count, solved);
        if (control_value & 4)
            check_trace(matrix, expected, rules.sequence, name);
        else
            tally.check(harness.trace_words.empty(), "%s: %zu trace words without trace",
                        name.c_str(), harness.trace_words.size());
        harness.trace_words.clear();
        if (matrix.m == 256 && matrix.n == 32) {
            std::string label = name;
            for (char &letter : label)
                if (letter == ' ') letter = '_';
            cycle_record.push_back({label, figures.cycles});
            tally.check(figures.cycles <= cycle_limit, "%s: full-size solve took %u cycles, limit %ld",
                        name.c_str(), figures.cycles, cycle_limit);
        }
        std::printf("%-34s m %3d n %2d r %2d  deficient %08x overflow %08x  cycles %6u  %s\n",
                    name.c_str(), matrix.m, matrix.n, matrix.r, expected.deficient,
                    expected.overflow, figures.cycles, figures.ok ? "pass" : "FAIL");
        return figures.ok;
    }
};

// ---- trace port --------------------------------------------------------
// A traced link matrix gives its copy (header, sample pairs in link order,
// header again), then the start word of its solve and R row by row, each
// word compared with the captured samples and the model's R.
void HostRun::check_trace(const Matrix &matrix, const Expected &expected, uint32_t sequence,
                          const std::string &name) {
    std::vector<Harness::TraceWord> words(harness.trace_words.begin(), harness.trace_words.end());
    uint64_t header = (1ull << 63) | ((uint64_t)matrix.m << 40) | ((uint64_t)matrix.n << 32) |
                      ((uint64_t)matrix.r << 24) | (sequence & 0xFFFF);
    size_t pairs = ((size_t)matrix.m * matrix.n + 1) / 2;
    size_t expected_words = pairs + 3 + expected.r_rows.size();
    if (!tally.check(words.size() == expected_words, "%s: %zu trace words, expected %zu",
                     name.c_str(), words.size(), expected_words))
        return;
    long wrong = 0;
    size_t index = 0;
    auto expect = [&](int tag, uint64_t data, const char *what, size_t item) {
        const Harness::TraceWord &word = words[index++];
        if (word.tag == tag && word.data == data)
            return;
        if (wrong++ < 4)
            std::printf("FAIL %s: %s %zu tag %d data %016llx, expected tag %d data %016llx\n",
                        name.c_str(), what, item, word.tag, (unsigned long long)word.data, tag,
                        (unsigned long long)data);
    };
    expect(0, header, "copy start", 0);
    for (size_t pair = 0; pair < pairs; pair++) {
        size_t first = 2 * pair;
        uint64_t high = first + 1 < matrix.samples.size() ? matrix.samples[first + 1] : 0;
        expect(1, (high << 32) | matrix.samples[first], "sample pair", pair);
    }
    expect(2, header, "copy end", 0);
    expect(3, header, "solve start", 0);
    for (size_t entry = 0; entry < expected.r_rows.size(); entry++)
        expect(4, expected.r_rows[entry], "R entry", entry);
    tally.check(wrong == 0, "%s: %ld trace words wrong", name.c_str(), wrong);
}

// Copies and R rows of interleaved solves: each solved frame's copy and R
// rows are found by the sequence number in their first word.
static void check_trace_stream(Harness &harness, const std::vector<Matrix> &matrices) {
    // R rows may still be on their way after the last weight frame.
    harness.idle(4 * harness.trace_hold + 1000);
    const auto &words = harness.trace_words;
    long copies = 0, records = 0, wrong = 0;
    for (auto &frame : harness.weight_frames) {
        uint32_t sequence = (uint32_t)(frame.words[0].data & 0xFFFF);
        size_t index = sequence - first_sequence;
        const Matrix &matrix = matrices[index];
        Expected expected = expected_solve(matrix);
        bool copy_found = false, record_found = false;
        for (size_t w = 0; w < words.size(); w++) {
            if (words[w].tag == 0 && (words[w].data & 0xFFFF) == sequence && !copy_found) {
                copy_found = true;
                size_t sample = 0;
                for (size_t v = w + 1; v < words.size() && words[v].tag != 2; v++) {
                    if (words[v].tag != 1)
                        continue;
                    uint64_t low = matrix.samples[sample];
                    uint64_t high = sample + 1 < matrix.samples.size() ? matrix.samples[sample + 1] : 0;
                    if (words[v].data != ((high << 32) | low) && wrong++ < 4)
                        std::printf("FAIL frame %u sample pair %zu: %016llx\n", sequence,
                                    sample / 2, (unsigned long long)words[v].data);
                    sample += 2;
                }
                if (sample != (matrix.samples.size() + 1) / 2 * 2 && wrong++ < 4)
                    std::printf("FAIL frame %u: %zu samples copied\n", sequence, sample);
            }
            if (words[w].tag == 3 && (words[w].data & 0xFFFF) == sequence && !record_found) {
                record_found = true;
                size_t entry = 0;
                for (size_t v = w + 1; v < words.size() && words[v].tag != 3; v++) {
                    if (words[v].tag != 4)
                        continue;
                    bool miss = entry >= expected.r_rows.size() || words[v].data != expected.r_rows[entry];
                    if (miss && wrong++ < 4)
                        std::printf("FAIL frame %u R entry %zu: %016llx\n", sequence, entry,
                                    (unsigned long long)words[v].data);
                    entry++;
                }
                if (entry != expected.r_rows.size() && wrong++ < 4)
                    std::printf("FAIL frame %u: %zu R entries, expected %zu\n", sequence, entry,
                                expected.r_rows.size());
            }
        }
        copies += copy_found;
        records += record_found;
    }
    size_t solved = harness.weight_frames.size();
    tally.check(copies == (long)solved && records == (long)solved && wrong == 0,
                "trace stream: %ld copies and %ld records for %zu solves, %ld words wrong", copies,
                records, solved, wrong);
    std::printf("trace stream: %ld copies and %ld R streams checked, %ld cycles a solve "
                "waited for R reads\n", copies, records, harness.held_cycles);
    harness.trace_words.clear();
}

static void start(Harness &harness) {
    harness.reset();
    harness.clear_traffic();
    harness.idle(8);
    uint32_t id = harness.read_register(REG_ID);
    tally.check(id == id_value, "ID %08x, expected %08x", id, id_value);
}

// ---- scenarios -------------------------------------------------------------
static void scenario_cases(Harness &harness, const std::vector<std::string> &paths) {
    start(harness);
    HostRun host(harness);
    for (const std::string &path : paths) {
        Matrix matrix;
        std::string class_name;
        if (!read_case(path.c_str(), matrix, &class_name)) {
            tally.failed++;
            continue;
        }
        std::string name = base_name(path);
        Expected expected;
        host.solve_one(matrix, name, FrameCheck(), &expected);

        // A case must show the effect its class is written for, or it
        // exercises nothing.
        if (class_name == "deficient" || class_name == "scale-rule")
            tally.check(expected.deficient != 0, "%s: no deficient pivot in a %s case",
                        name.c_str(), class_name.c_str());
        if (class_name == "overflow")
            tally.check(expected.overflow != 0, "%s: no overflow in the overflow case", name.c_str());
        if (class_name == "residual")
            tally.check(expected.weights.size() == 1 && (expected.weights[0] & 0x7FFFFFFF7FFFFFFFull) == 0,
                        "%s: weight is not zero although Q^H b = 0", name.c_str());
    }
    for (auto &entry : host.cycle_record)
        std::printf("cycle count %s %u\n", entry.first.c_str(), entry.second);
}

// Zero antenna columns: one, several, first and last (DR-01).
static void scenario_zero_columns(Harness &harness, Random &rng) {
    start(harness);
    HostRun host(harness);
    struct Shape { int m, n, r; std::vector<int> zeros; };
    std::vector<Shape> shapes = {
        {24, 4, 2, {1}}, {48, 8, 4, {0}}, {40, 8, 3, {7}}, {64, 12, 4, {2, 3, 9}},
        {17, 6, 2, {0, 1, 2, 3, 4, 5}}, {8, 1, 1, {0}},
    };
    for (auto &shape : shapes) {
        Matrix matrix = random_matrix(rng, shape.m, shape.n, shape.r, 30000);
        uint32_t mask = 0;
        for (int column : shape.zeros) {
            set_column(matrix, column, [](int) { return 0u; });
            mask |= 1u << column;
        }
        std::string name = "zero columns m" + std::to_string(shape.m) + " n" +
                           std::to_string(shape.n) + " x" + std::to_string(shape.zeros.size());
        Expected expected;
        host.solve_one(matrix, name, FrameCheck(), &expected);
        tally.check((expected.deficient & mask) == mask, "%s: model deficient %08x lacks %08x",
                    name.c_str(), expected.deficient, mask);
    }
}

// Small dependent column flagged by the largest scale of columns 0..i
// (specification, section 2.4), and the residual case of DR-15.
static void scenario_small_dependent(Harness &harness, Random &rng) {
    start(harness);
    HostRun host(harness);
    for (int trial = 0; trial < 3; trial++) {
        int m = 32 + 16 * trial, n = 3 + trial, r = 2;
        Matrix matrix = random_matrix(rng, m, n, r, 30000);
        // column 2 = column 1 - column 0, with columns 0 and 1 large and close
        std::vector<int> delta_i(m), delta_q(m);
        for (int k = 0; k < m; k++) {
            int base_i = random_level(rng, 20000), base_q = random_level(rng, 20000);
            delta_i[k] = random_level(rng, 40);
            delta_q[k] = random_level(rng, 40);
            matrix.samples[(size_t)k * n + 0] = sample_word(base_i, base_q);
            matrix.samples[(size_t)k * n + 1] = sample_word(base_i + delta_i[k], base_q + delta_q[k]);
            matrix.samples[(size_t)k * n + 2] = sample_word(delta_i[k], delta_q[k]);
        }
        std::string name = "small dependent column m" + std::to_string(m);
        Expected expected;
        host.solve_one(matrix, name, FrameCheck(), &expected);
        tally.check(expected.deficient & 4u, "%s: model does not flag column 2 (%08x)",
                    name.c_str(), expected.deficient);
    }

    Matrix residual;
    residual.m = 2;
    residual.n = 1;
    residual.r = 1;
    residual.samples = {sample_word(1, 0), sample_word(0, 0)};
    residual.references = {sample_word(0, 0), sample_word(1, 0)};
    Expected expected;
    host.solve_one(residual, "DR-15 residual", FrameCheck(), &expected);
    tally.check(expected.weights.size() == 1 && expected.weights[0] == 0,
                "DR-15: model weight %016llx, Q^H b is 0",
                (unsigned long long)(expected.weights.empty() ? ~0ull : expected.weights[0]));
}

// Matrices at the size limits on random, deficient and ill-conditioned data.
static void scenario_limits(Harness &harness, Random &rng, bool full_size) {
    start(harness);
    HostRun host(harness);
    struct Shape { int m, n, r; };
    std::vector<Shape> shapes = {{1, 1, 1}, {1, 4, 2}, {13, 5, 3}, {5, 12, 2}, {7, 1, 12},
                                 {8, 8, 1}, {9, 8, 12}, {33, 32, 1}, {100, 1, 1}, {21, 20, 12}};
    if (full_size) {
        shapes.push_back({256, 32, 8});
        shapes.push_back({256, 32, 12});
        shapes.push_back({255, 31, 7});
    }
    for (auto &shape : shapes) {
        for (int kind = 0; kind < 3; kind++) {
            Matrix matrix = random_matrix(rng, shape.m, shape.n, shape.r, 32767,
                                          kind == 2 ? 40 : 32);
            const char *kind_name = "random";
            if (kind == 1 && shape.n > 1) {
                // duplicated and combined columns
                int source = rng.below(shape.n - 1);
                set_column(matrix, shape.n - 1, [&](int k) { return matrix.sample(k, source); });
                kind_name = "duplicate";
            } else if (kind == 2) {
                // columns scaled over four decades
                for (int c = 0; c < shape.n; c++) {
                    int amplitude = std::max(1, (int)(32767.0 / std::pow(10.0, 4.0 * c / shape.n)));
                    set_column(matrix, c, [&](int) {
                        return sample_word(random_level(rng, amplitude), random_level(rng, amplitude));
                    });
                }
                kind_name = "ill-conditioned";
            }
            std::string name = std::string(kind_name) + " m" + std::to_string(shape.m) + " n" +
                               std::to_string(shape.n) + " r" + std::to_string(shape.r);
            host.solve_one(matrix, name);
        }
    }
    for (auto &entry : host.cycle_record)
        std::printf("cycle count %s %u\n", entry.first.c_str(), entry.second);
}

// Back-to-back frames at full link rate with changing scales and a duplicated
// column; every solved frame must match the model of its own matrix (DR-02).
static void scenario_back_to_back(Harness &harness, Random &rng, int m, int n, int r, int frames,
                                  int burst, long gap) {
    start(harness);
    Matrix first = random_matrix(rng, m, n, r, 1000);
    if (!load_references(harness, first))
        return;
    configure(harness, first);
    harness.full_rate = true;
    harness.link_stall = 0.0;
    harness.weight_stall = 0.05;

    std::vector<Matrix> matrices;
    for (int f = 0; f < frames; f++) {
        int amplitude = (f % 2 == 0) ? 16383 : 150;
        Matrix matrix = random_matrix(rng, m, n, r, amplitude);
        matrix.references = first.references;
        // The last antenna column is the sum of two others, so its pivot
        // comes late in the solve, after the next capture has started with
        // other scales, and its rounding residual is set by the large columns.
        int left = rng.below(n - 1), right = rng.below(n - 1);
        set_column(matrix, n - 1, [&](int k) {
            uint32_t a = matrix.sample(k, left), b = matrix.sample(k, right);
            return sample_word((int16_t)(a & 0xFFFF) + (int16_t)(b & 0xFFFF),
                               (int16_t)(a >> 16) + (int16_t)(b >> 16));
        });
        matrices.push_back(matrix);
    }
    long frame_cycles = (long)m * n / 8 * 2;
    for (int f = 0; f < frames; f++) {
        harness.send_frame(matrices[f]);
        harness.run_until([&] { return harness.link_queue.empty(); }, frame_cycles * 4 + 10000,
                          "the link frame to drain");
        if ((f + 1) % burst == 0)
            harness.idle(gap);
    }
    wait_status_clear(harness, 0x7Fu, 600000, "the engine and buffers to go idle");
    harness.idle(200);

    uint32_t solved = harness.read_register(REG_SOLVED);
    uint32_t dropped = harness.read_register(REG_DROPPED);
    uint32_t torn = harness.read_register(REG_TORN);
    tally.check(solved + dropped + torn == (uint32_t)frames,
                "back to back: solved %u + dropped %u + torn %u != %d frames", solved, dropped,
                torn, frames);
    tally.check(torn == 0, "back to back: %u frames torn", torn);
    tally.check(harness.weight_frames.size() == solved, "back to back: %zu weight frames, SOLVED %u",
                harness.weight_frames.size(), solved);
    tally.check(solved >= 2, "back to back: only %u frames solved, the overlap was not exercised",
                solved);

    // Both buffers are free when frame 0 arrives, and frame 0 takes one, so
    // frame 1 right behind it must find the other free and be captured.
    bool frame1_solved = false;
    for (auto &frame : harness.weight_frames)
        if (!frame.words.empty() && (uint32_t)(frame.words[0].data & 0xFFFF) == first_sequence + 1)
            frame1_solved = true;
    tally.check(frame1_solved, "back to back: frame 1 was not solved although the second buffer "
                               "was free at its start of frame");

    uint32_t last_drops = 0;
    long last_index = -1;
    int matched = 0;
    for (auto &frame : harness.weight_frames) {
        if (frame.words.empty())
            continue;
        uint32_t sequence = (uint32_t)(frame.words[0].data & 0xFFFF);
        long index = (long)sequence - first_sequence;
        if (index < 0 || index >= frames || index <= last_index) {
            tally.check(false, "back to back: sequence %u out of order or range", sequence);
            continue;
        }
        last_index = index;
        FrameCheck rules;
        rules.sequence = sequence;
        Expected expected = expected_solve(matrices[index]);
        std::string name = "back to back frame " + std::to_string(index);
        FrameFigures figures = check_frame(frame, matrices[index], expected, rules, name.c_str());
        tally.check(figures.drops >= last_drops, "%s: drop count went down", name.c_str());
        last_drops = figures.drops;
        matched += figures.ok;
        std::printf("%-34s deficient %08x  cycles %6u  drops %u  %s\n", name.c_str(),
                    expected.deficient, figures.cycles, figures.drops, figures.ok ? "pass" : "FAIL");
    }
    std::printf("back to back: %d frames, %u solved, %u dropped, %d matched the model\n", frames,
                solved, dropped, matched);
    if (control_value & 4)
        check_trace_stream(harness, matrices);
}

// Host writes and commits references while frames stream (DR-11).
static void scenario_reference_swap(Harness &harness, Random &rng) {
    start(harness);
    const int m = 256, n = 4, r = 12, frames = 8;
    std::vector<std::vector<uint32_t>> sets;
    Matrix base = random_matrix(rng, m, n, r, 20000);
    sets.push_back(base.references);
    if (!load_references(harness, base))
        return;
    configure(harness, base);
    harness.link_stall = 0.1;

    // ---- commit during an append -----------------------------------------
    // A commit right after the last word of a frame lands while the writer
    // appends references, so the swap is pending and a further reference
    // write and a further commit must be rejected.
    std::vector<Matrix> matrices;
    for (int f = 0; f < frames; f++) {
        Matrix matrix = random_matrix(rng, m, n, r, 25000);
        matrix.references = base.references;
        matrices.push_back(matrix);
    }

    int pending_seen = 0, rejected_seen = 0;
    const int late_writes = 64;
    for (int f = 0; f < frames; f++) {
        // new set for the inactive copy, most of it before the frame
        std::vector<uint32_t> next(m * r);
        for (auto &value : next)
            value = sample_word(random_level(rng, 20000), random_level(rng, 20000));
        std::vector<std::pair<uint16_t, uint32_t>> writes;
        for (int j = 0; j < r; j++)
            for (int k = 0; k < m; k++)
                writes.push_back({(uint16_t)(REG_REFERENCE_WINDOW + 256 * j + k), next[(size_t)j * m + k]});
        for (size_t i = 0; i + late_writes < writes.size(); i++)
            harness.post(true, writes[i].first, writes[i].second);
        harness.run_until([&] { return harness.bus_queue.empty(); }, 100000, "the reference writes");

        // the rest during the capture, the commit as the last word goes in
        bool sof_taken = false, eof_taken = false;
        std::shared_ptr<Harness::BusOperation> commit;
        harness.on_link_word = [&](const Harness::LinkWord &word) {
            if ((word.bits[8] & (1u << 4)) && !sof_taken) {
                sof_taken = true;
                for (size_t i = writes.size() - late_writes; i < writes.size(); i++)
                    harness.post(true, writes[i].first, writes[i].second);
            }
            if ((word.bits[8] & (1u << 5)) && !eof_taken) {
                eof_taken = true;
                commit = harness.post(true, REG_REF_COMMIT, 1);
            }
        };
        harness.send_frame(matrices[f]);
        harness.run_until([&] { return eof_taken && commit && commit->done; }, 200000,
                          "the end of the frame and the commit");
        harness.on_link_word = nullptr;
        sets.push_back(next);

        // a write and a commit while the swap is pending are rejected
        uint32_t status = harness.read_register(REG_STATUS);
        if (status & (1u << 8)) {
            pending_seen++;
            uint32_t stray = sample_word(12345, -12345);
            harness.write_register(REG_REFERENCE_WINDOW + 256 * 0 + 0, stray);
            harness.write_register(REG_REF_COMMIT, 1);
            uint32_t after = harness.read_register(REG_STATUS);
            if (after & (1u << 9))
                rejected_seen++;
            tally.check(after & (1u << 9), "reference write during a pending swap not flagged "
                                           "(STATUS %08x)", after);
            harness.write_register(REG_STATUS, 1u << 9);
            uint32_t cleared = harness.read_register(REG_STATUS);
            tally.check(!(cleared & (1u << 9)), "STATUS[9] not cleared by writing 1 (%08x)", cleared);
        }
        wait_status_clear(harness, 1u << 8, 20000, "the reference swap");
        for (int g = f + 1; g < frames; g++)
            matrices[g].references = next;
    }
    harness.run_until([&] { return harness.weight_frames.size() >= (size_t)frames; },
                      80000L * frames, "the weight frames");

    // ---- each matrix matches exactly one reference set --------------------
    for (auto &frame : harness.weight_frames) {
        uint32_t sequence = (uint32_t)(frame.words[0].data & 0xFFFF);
        long index = (long)sequence - first_sequence;
        if (index < 0 || index >= frames) {
            tally.check(false, "reference swap: sequence %u out of range", sequence);
            continue;
        }
        int matches = 0, matched_set = -1;
        for (size_t s = 0; s < sets.size(); s++) {
            Matrix candidate = matrices[index];
            candidate.references = sets[s];
            Expected expected = expected_solve(candidate);
            FrameCheck rules;
            rules.sequence = sequence;
            bool weights_equal = frame.words.size() == 4 + expected.weights.size();
            for (size_t i = 0; weights_equal && i < expected.weights.size(); i++)
                weights_equal = frame.words[2 + i].data == expected.weights[i];
            if (weights_equal) {
                matches++;
                matched_set = (int)s;
            }
        }
        tally.check(matches == 1 && matched_set == index,
                    "reference swap frame %ld matches %d reference sets (set %d, expected %ld)",
                    index, matches, matched_set, index);
        std::printf("reference swap frame %ld: matches set %d (%d sets committed)\n", index,
                    matched_set, (int)sets.size());
    }
    tally.check(pending_seen > 0, "reference swap: no commit landed during an append, the "
                                  "rejection rule was not exercised");
    std::printf("reference swap: pending swap seen %d times, rejection flagged %d times\n",
                pending_seen, rejected_seen);
}

// Injected ECC errors (DR-12): single errors are corrected and counted,
// double errors mark the solve invalid with finite weights.
static void scenario_ecc(Harness &harness, Random &rng) {
    start(harness);
    HostRun host(harness);
    struct Injection { int target; int bit_a, bit_b; bool two; const char *name; };
    std::vector<Injection> injections = {
        {0, 3, 0, false, "column buffer single data bit"},
        {0, 68, 0, false, "column buffer single check bit"},
        {0, 5, 40, true, "column buffer double"},
        {1, 12, 0, false, "R store single data bit"},
        {1, 71, 0, false, "R store single check bit"},
        {1, 33, 50, true, "R store double"},
    };
    uint32_t corrected_total = 0, failed_total = 0;
    for (auto &injection : injections) {
        // The column buffer is armed before the frame, so the first sample
        // written takes the flips. Back-substitution reads only the R_ik of
        // antenna columns (i < k < n), so the R store is armed during the
        // first pivots of a wide matrix, where nearly every write is one.
        bool column_target = injection.target == 0;
        Matrix matrix = column_target ? random_matrix(rng, 32, 4, 2, 30000)
                                      : random_matrix(rng, 16, 32, 1, 30000);
        uint32_t inject = (uint32_t)injection.bit_a | ((uint32_t)injection.bit_b << 8) | (1u << 16) |
                          (injection.two ? 1u << 17 : 0) | ((uint32_t)injection.target << 18) |
                          (1u << 20);
        if (!load_references(harness, matrix))
            return;
        auto arm = [&] {
            harness.write_register(REG_ECC_INJECT, inject);
            uint32_t armed = harness.read_register(REG_ECC_INJECT);
            tally.check(armed & (1u << 20), "%s: ECC_INJECT not armed after the write (%08x)",
                        injection.name, armed);
        };
        std::function<void()> after_send;
        if (column_target) {
            arm();
        } else {
            after_send = [&] {
                harness.run_until([&] { return (harness.read_register(REG_STATUS) & 1u) != 0; },
                                  20000, "the engine to start");
                harness.idle(300);
                arm();
            };
        }
        FrameCheck rules;
        rules.expect_invalid = injection.two;
        rules.weights_from_model = !injection.two;
        rules.check_ecc_counts = false;
        host.solve_one(matrix, injection.name, rules, nullptr, false, after_send);
        uint32_t after = harness.read_register(REG_ECC_INJECT);
        tally.check(!(after & (1u << 20)), "%s: ECC_INJECT still armed after the solve (%08x)",
                    injection.name, after);
        uint32_t corrected = harness.read_register(REG_ECC_CORRECTED);
        uint32_t failed = harness.read_register(REG_ECC_FAILED);
        if (injection.two)
            tally.check(failed > failed_total && corrected == corrected_total,
                        "%s: ECC_FAILED %u (was %u), ECC_CORRECTED %u (was %u)", injection.name,
                        failed, failed_total, corrected, corrected_total);
        else
            tally.check(corrected > corrected_total && failed == failed_total,
                        "%s: ECC_CORRECTED %u (was %u), ECC_FAILED %u (was %u)", injection.name,
                        corrected, corrected_total, failed, failed_total);
        std::printf("%-34s ECC_CORRECTED %u ECC_FAILED %u\n", injection.name, corrected, failed);
        corrected_total = corrected;
        failed_total = failed;
    }

    // counters clear on write
    harness.write_register(REG_ECC_CORRECTED, 0);
    harness.write_register(REG_ECC_FAILED, 0);
    uint32_t corrected = harness.read_register(REG_ECC_CORRECTED);
    uint32_t failed = harness.read_register(REG_ECC_FAILED);
    tally.check(corrected == 0 && failed == 0, "ECC counters not cleared on write (%u, %u)",
                corrected, failed);

    // a clean solve afterwards is valid and matches the model
    Matrix clean = random_matrix(rng, 40, 6, 3, 30000);
    host.solve_one(clean, "clean solve after injection");
}

// Torn frames: abort word, start of frame inside a frame, early end of
// frame; then samples past m x n, which are ignored. Every frame counts in
// the sequence, and only whole frames are solved.
static void scenario_torn(Harness &harness, Random &rng) {
    start(harness);
    const int m = 32, n = 4, r = 2;
    Matrix base = random_matrix(rng, m, n, r, 30000);
    if (!load_references(harness, base))
        return;
    configure(harness, base);

    std::vector<Matrix> matrices;
    for (int f = 0; f < 8; f++) {
        Matrix matrix = random_matrix(rng, m, n, r, 30000);
        matrix.references = base.references;
        matrices.push_back(matrix);
    }
    using Words = std::vector<Harness::LinkWord>;
    auto queue = [&](const Words &words) {
        for (const auto &word : words)
            harness.link_queue.push_back(word);
    };

    // Each whole frame is solved before the next group, so that no frame is
    // dropped for want of a buffer.
    size_t expected_frames = 0;
    auto wait_solved = [&] {
        expected_frames++;
        harness.run_until([&] { return harness.weight_frames.size() >= expected_frames; }, 20000,
                          "the solve of a whole frame");
    };

    // frame 0 aborted after five words, frame 1 whole
    Words torn = Harness::frame_words(matrices[0]);
    torn.resize(5);
    // The tear must show before the next start of frame arrives.
    auto check_torn = [&](uint32_t count, const char *what) {
        harness.run_until([&] { return harness.link_queue.empty(); }, 2000, "the torn frame");
        harness.idle(40);
        uint32_t torn_now = harness.read_register(REG_TORN);
        tally.check(torn_now == count, "torn: TORN %u after %s, expected %u", torn_now, what, count);
    };

    queue(torn);
    queue({Harness::abort_word()});
    check_torn(1, "an abort word");
    queue(Harness::frame_words(matrices[1]));
    wait_solved();

    // frame 2 cut by the start of frame 3
    torn = Harness::frame_words(matrices[2]);
    torn.resize(6);
    queue(torn);
    queue(Harness::frame_words(matrices[3]));
    wait_solved();

    // frame 4 ends early, eof on its tenth word; frame 5 whole
    torn = Harness::frame_words(matrices[4]);
    torn.resize(10);
    torn.back().bits[8] |= 1u << 5;
    queue(torn);
    check_torn(3, "an early end of frame");
    queue(Harness::frame_words(matrices[5]));
    wait_solved();

    // frame 6 carries thirteen samples past m x n
    queue(Harness::frame_words(matrices[6], 13));
    wait_solved();

    struct Outcome { int index; uint32_t tears_before; };
    const Outcome solved[] = {{1, 1}, {3, 2}, {5, 3}, {6, 3}};
    harness.idle(2000);
    tally.check(harness.weight_frames.size() == 4, "torn: %zu weight frames, expected 4",
                harness.weight_frames.size());
    for (size_t i = 0; i < harness.weight_frames.size() && i < 4; i++) {
        const WeightFrame &frame = harness.weight_frames[i];
        const Outcome &outcome = solved[i];
        FrameCheck rules;
        rules.sequence = first_sequence + outcome.index;
        std::string name = "torn: frame " + std::to_string(outcome.index);
        Expected expected = expected_solve(matrices[outcome.index]);
        FrameFigures figures = check_frame(frame, matrices[outcome.index], expected, rules,
                                           name.c_str());
        tally.check(figures.tears == outcome.tears_before, "%s: H1 tear count %u, expected %u",
                    name.c_str(), figures.tears, outcome.tears_before);
        std::printf("%-34s sequence %u tears %u  %s\n", name.c_str(), figures.sequence,
                    figures.tears, figures.ok ? "pass" : "FAIL");
    }
    uint32_t torn_count = harness.read_register(REG_TORN);
    uint32_t dropped = harness.read_register(REG_DROPPED);
    uint32_t solved_count = harness.read_register(REG_SOLVED);
    tally.check(torn_count == 3 && dropped == 0 && solved_count == 4,
                "torn: TORN %u DROPPED %u SOLVED %u, expected 3, 0 and 4", torn_count, dropped,
                solved_count);
}

// Replay as the source: replay frames are solved with source 1, link frames
// meanwhile are drained, dropped and counted; the source changes only
// between frames (DR-07).
static void scenario_replay(Harness &harness, Random &rng) {
    start(harness);
    const int m = 24, n = 6, r = 3;
    Matrix base = random_matrix(rng, m, n, r, 30000);
    if (!load_references(harness, base))
        return;
    configure(harness, base);
    harness.write_register(REG_CONTROL, 3);
    harness.idle(8);

    std::vector<Matrix> matrices;
    for (int f = 0; f < 4; f++) {
        Matrix matrix = random_matrix(rng, m, n, r, 30000);
        matrix.references = base.references;
        matrices.push_back(matrix);
    }

    // replay frame 0 with two link frames arriving meanwhile
    size_t replay_frame_words = Harness::frame_words(matrices[0]).size();
    for (const auto &word : Harness::frame_words(matrices[0]))
        harness.replay_queue.push_back(word);
    harness.run_until([&] { return harness.replay_words_taken >= 1; }, 200, "the replay start");
    harness.send_frame(matrices[1]);
    harness.send_frame(matrices[2]);
    harness.run_until([&] { return harness.weight_frames.size() >= 1 && harness.link_queue.empty(); },
                      40000, "the replay solve");
    harness.idle(500);
    auto check_replay = [&](int index, uint32_t sequence) {
        if (harness.weight_frames.empty())
            return;
        FrameCheck rules;
        rules.sequence = first_sequence + sequence;
        rules.source = 1;
        std::string name = "replay: frame " + std::to_string(index);
        Expected expected = expected_solve(matrices[index]);
        FrameFigures figures = check_frame(harness.weight_frames.front(), matrices[index],
                                           expected, rules, name.c_str());
        std::printf("%-34s sequence %u  %s\n", name.c_str(), figures.sequence,
                    figures.ok ? "pass" : "FAIL");
        harness.weight_frames.pop_front();
    };
    check_replay(0, 0);
    tally.check(harness.link_queue.empty(), "replay: link frames not drained (%zu words left)",
                harness.link_queue.size());
    uint32_t dropped = harness.read_register(REG_DROPPED);
    tally.check(dropped == 2, "replay: DROPPED %u after two link frames in replay, expected 2",
                dropped);

    // switch to the link in the middle of a replay frame
    harness.link_stall = 0.0;
    for (const auto &word : Harness::frame_words(matrices[3]))
        harness.replay_queue.push_back(word);
    harness.run_until([&] { return harness.replay_words_taken >= 2 + (long)replay_frame_words; },
                      2000, "the replay frame to start");
    harness.write_register(REG_CONTROL, 1);
    harness.run_until([&] { return harness.weight_frames.size() >= 1; }, 40000,
                      "the replay frame begun before the switch");
    harness.idle(200);
    check_replay(3, 3);

    uint32_t last_status = harness.read_register(REG_LAST_STATUS);
    tally.check(last_status == 2, "replay: LAST_STATUS %08x, expected source 1 valid", last_status);
    uint32_t torn = harness.read_register(REG_TORN);
    tally.check(torn == 0, "replay: TORN %u after a source switch in mid-frame", torn);

    // the link is the source again
    HostRun host(harness);
    host.frames_sent = 4;
    host.solved = 2;
    host.solve_one(matrices[1], "replay: link frame after the switch", FrameCheck(), nullptr, false);
}

// Counts past 16 bits: the frame's drop and tear counts saturate, the
// sequence number wraps.
static void scenario_saturation(Harness &harness, Random &rng) {
    start(harness);
    const int frames = 70000;
    Matrix matrix = random_matrix(rng, 1, 2, 1, 30000);
    if (!load_references(harness, matrix))
        return;
    configure(harness, matrix);
    harness.link_stall = 0.0;

    // dropped while capture is disabled: one word, sof and eof
    harness.write_register(REG_CONTROL, 0);
    harness.idle(8);
    Harness::LinkWord dropped_word = Harness::frame_words(matrix)[0];
    for (int f = 0; f < frames; f++)
        harness.link_queue.push_back(dropped_word);
    harness.run_until([&] { return harness.link_queue.empty(); }, 4L * frames, "the dropped frames");

    // torn: the first sample, then an abort word
    harness.write_register(REG_CONTROL, 1);
    harness.idle(8);
    Harness::LinkWord first = dropped_word;
    first.bits[8] = (1u << 4);
    for (int f = 0; f < frames; f++) {
        harness.link_queue.push_back(first);
        harness.link_queue.push_back(Harness::abort_word());
    }
    harness.run_until([&] { return harness.link_queue.empty(); }, 8L * frames, "the torn frames");
    harness.idle(50);

    uint32_t dropped = harness.read_register(REG_DROPPED);
    uint32_t torn = harness.read_register(REG_TORN);
    tally.check(dropped == (uint32_t)frames || dropped == 0xFFFF,
                "saturation: DROPPED %u after %d drops, expected the count or 65535", dropped, frames);
    tally.check(torn == (uint32_t)frames || torn == 0xFFFF,
                "saturation: TORN %u after %d tears, expected the count or 65535", torn, frames);

    HostRun host(harness);
    host.frames_sent = 2 * frames;
    FrameCheck rules;
    harness.weight_frames.clear();
    host.solve_one(matrix, "saturation: frame after the counts", rules, nullptr, false);
    tally.check(host.last_figures.drops == 0xFFFF && host.last_figures.tears == 0xFFFF,
                "saturation: H1 drop count %u and tear count %u, expected 65535 each",
                host.last_figures.drops, host.last_figures.tears);
    std::printf("saturation: DROPPED %u TORN %u, H1 counts %u and %u, sequence %u\n", dropped,
                torn, host.last_figures.drops, host.last_figures.tears, host.last_figures.sequence);
}

// Resets: ports quiet in reset, an access in the first cycle after it, the
// reset values, and a reset in the middle of a solve and of a weight frame.
static void check_quiet(unsigned ports, const char *when) {
    tally.check(ports == 0, "%s: ready or valid in reset (link_ready %d, replay_ready %d, "
                "bus_ready %d, weight_valid %d)", when, ports & 1, (ports >> 1) & 1,
                (ports >> 2) & 1, (ports >> 3) & 1);
}

static void check_reset_values(Harness &harness, const char *when) {
    struct Value { uint16_t address; uint32_t mask, value; const char *name; };
    const Value values[] = {
        {REG_ID, ~0u, id_value, "ID"},        {REG_CONTROL, 7u, 0, "CONTROL"},
        {REG_THRESHOLD, 0x3Fu, 32, "THRESHOLD"}, {REG_STATUS, 0x3FFu, 0, "STATUS"},
        {REG_ECC_CORRECTED, ~0u, 0, "ECC_CORRECTED"}, {REG_ECC_FAILED, ~0u, 0, "ECC_FAILED"},
        {REG_ECC_INJECT, 1u << 20, 0, "ECC_INJECT armed"}, {REG_SOLVED, ~0u, 0, "SOLVED"},
        {REG_DROPPED, ~0u, 0, "DROPPED"}, {REG_TORN, ~0u, 0, "TORN"},
    };
    for (const Value &value : values) {
        uint32_t got = harness.read_register(value.address);
        tally.check((got & value.mask) == value.value, "%s: %s %08x after reset, expected %08x",
                    when, value.name, got & value.mask, value.value);
    }
}

static void scenario_reset(Harness &harness, Random &rng) {
    // ---- power-on reset, access in the first cycle after it --------------
    Matrix early = random_matrix(rng, 16, 4, 2, 30000);
    harness.clear_traffic();
    check_quiet(harness.reset(), "power-on reset");
    auto first_read = harness.post(false, REG_ID, 0);
    harness.send_frame(early);
    harness.run_until([&] { return first_read->done; }, 200, "a read issued as reset ends");
    tally.check(first_read->result == id_value, "read of ID issued as reset ends gave %08x",
                first_read->result);
    harness.run_until([&] { return harness.link_queue.empty(); }, 2000,
                      "a frame sent as reset ends to drain");
    harness.idle(200);
    tally.check(harness.weight_frames.empty(), "a frame sent while capture was disabled was solved");

    harness.clear_traffic();
    check_quiet(harness.reset(), "second reset");
    check_reset_values(harness, "idle reset");

    // ---- reset in the middle of a solve ------------------------------------
    HostRun host(harness);
    Matrix interrupted = random_matrix(rng, 64, 8, 4, 30000);
    if (!load_references(harness, interrupted))
        return;
    configure(harness, interrupted);
    harness.send_frame(interrupted);
    harness.send_frame(random_matrix(rng, 64, 8, 4, 30000));
    harness.run_until([&] { return (harness.read_register(REG_STATUS) & 1u) != 0; }, 20000,
                      "the engine to start");
    harness.idle(300);
    check_quiet(harness.reset(), "reset during a solve");
    harness.idle(4);
    harness.link_queue.clear();
    check_reset_values(harness, "reset during a solve");
    harness.idle(3000);
    tally.check(harness.weight_frames.empty(), "%zu weight frames after a reset in mid-solve",
                harness.weight_frames.size());
    harness.clear_traffic();
    host.solve_one(random_matrix(rng, 40, 6, 3, 30000), "solve after a reset in mid-solve");

    // ---- reset during a weight frame --------------------------------------
    Matrix cut = random_matrix(rng, 24, 16, 12, 30000);
    if (!load_references(harness, cut))
        return;
    configure(harness, cut);
    harness.weight_stall = 0.7;
    harness.send_frame(cut);
    harness.run_until([&] { return harness.weight_partial.size() >= 3; }, 100000,
                      "the first weight words");
    check_quiet(harness.reset(), "reset during a weight frame");
    harness.weight_stall = 0.2;
    harness.idle(4);
    harness.clear_traffic();
    check_reset_values(harness, "reset during a weight frame");
    HostRun after(harness);
    after.solve_one(random_matrix(rng, 24, 16, 12, 30000), "solve after a reset in a weight frame");
}

// ---- scenario: start word flushed by a hold --------------------------------
// The rx domain is held while the writer is offered a start word that it has
// not yet taken. The receiver's output register then drops the word, and no
// abort follows, because no word of the frame was delivered (specification,
// sections 5.3 and 5.6). No capture may start from such a word, so both
// buffers stay FREE and the next frame, from replay or at a new size, is
// solved whole. A word that was taken before the flush opens a frame, and the
// receiver then presents an abort word, which the testbench does as well.
struct FlushCase {
    int m, n, r;
    int offered;          // cycles with the start word offered, the flush at the end of the last
    bool replay_after;    // next frame from replay, else a link frame at the next size
    int next_m, next_n;
};

static void scenario_flush(Harness &harness, Random &rng) {
    const FlushCase cases[] = {
        {8, 4, 2, 1, true, 8, 4},     {8, 4, 2, 1, false, 16, 8},  {16, 2, 2, 2, false, 16, 8},
        {16, 2, 2, 2, true, 16, 2},   {16, 1, 2, 2, true, 16, 1},  {16, 1, 2, 6, false, 16, 8},
        {16, 2, 2, 3, false, 8, 4},
    };
    const double link_stall = harness.link_stall;
    for (const FlushCase &test : cases) {
        std::string name = "flush: m" + std::to_string(test.m) + " n" + std::to_string(test.n) +
                           " cycle " + std::to_string(test.offered - 1) +
                           (test.replay_after ? ", replay" : ", link m" + std::to_string(test.next_m) +
                                                                 " n" + std::to_string(test.next_n));
        start(harness);
        Matrix flushed = random_matrix(rng, test.m, test.n, test.r, 30000);
        Matrix next = random_matrix(rng, test.replay_after ? test.m : test.next_m,
                                    test.replay_after ? test.n : test.next_n, test.r, 30000);
        if (!load_references(harness, next))
            return;
        configure(harness, flushed);

        // ---- start word offered, then flushed ------------------------------
        harness.link_stall = 0.0;
        harness.link_queue.push_back(Harness::frame_words(flushed)[0]);
        int taken = -1;
        for (int cycle = 0; cycle < test.offered; cycle++) {
            harness.step();
            if (taken < 0 && harness.link_queue.empty())
                taken = cycle;
        }
        harness.link_queue.clear();
        bool opened = taken >= 0;
        if (opened)
            harness.link_queue.push_back(Harness::abort_word());
        harness.link_stall = link_stall;

        // ---- state 100 cycles after the flush ------------------------------
        harness.idle(100);
        harness.top->eval();
        bool free_after = harness.top->capture_free;
        uint32_t status = harness.read_register(REG_STATUS);
        tally.check(free_after, "%s: capture_free low 100 cycles after the flush", name.c_str());
        tally.check((status & 0x7Fu) == 0, "%s: STATUS %08x 100 cycles after the flush, expected "
                    "both buffers FREE and the engine idle", name.c_str(), status);

        // ---- next frame ----------------------------------------------------
        if (test.replay_after)
            harness.write_register(REG_CONTROL, 3);
        else
            harness.write_register(REG_SIZE, (uint32_t)next.m | ((uint32_t)next.n << 16) |
                                                 ((uint32_t)next.r << 24));
        harness.idle(50);
        harness.top->eval();
        tally.check(harness.top->capture_free, "%s: capture_free low when the next frame comes",
                    name.c_str());
        for (const auto &word : Harness::frame_words(next))
            (test.replay_after ? harness.replay_queue : harness.link_queue).push_back(word);
        harness.run_until([&] { return !harness.weight_frames.empty(); }, 20000,
                          (name + " weights of the next frame").c_str());

        // The flushed word is neither captured, dropped nor torn, so it takes
        // no sequence number.
        uint32_t sequence_expected = opened ? 1 : 0;
        uint32_t tears_expected = opened ? 1 : 0;
        bool next_ok = false;
        if (!harness.weight_frames.empty()) {
            WeightFrame frame = harness.weight_frames.front();
            harness.weight_frames.pop_front();
            FrameCheck rules;
            rules.source = test.replay_after ? 1 : 0;
            rules.sequence = (uint32_t)(frame.words[0].data & 0xFFFF);
            FrameFigures figures = check_frame(frame, next, expected_solve(next), rules, name.c_str());
            tally.check(figures.sequence == sequence_expected, "%s: next frame numbered %u, expected %u",
                        name.c_str(), figures.sequence, sequence_expected);
            tally.check(figures.drops == 0 && figures.tears == tears_expected,
                        "%s: H1 drop count %u and tear count %u, expected 0 and %u", name.c_str(),
                        figures.drops, figures.tears, tears_expected);
            next_ok = figures.ok;
        }

        // ---- counts once the solve is over ---------------------------------
        wait_status_clear(harness, 0x7Fu, 40000, (name + " buffers FREE after the solve").c_str());
        harness.idle(16);
        uint32_t solved = harness.read_register(REG_SOLVED);
        uint32_t dropped = harness.read_register(REG_DROPPED);
        uint32_t torn = harness.read_register(REG_TORN);
        tally.check(solved == 1 && dropped == 0 && torn == tears_expected,
                    "%s: SOLVED %u DROPPED %u TORN %u, expected 1, 0 and %u", name.c_str(), solved,
                    dropped, torn, tears_expected);
        tally.check(harness.weight_frames.empty() && harness.link_queue.empty() &&
                        harness.replay_queue.empty(),
                    "%s: %zu more weight frames, %zu link and %zu replay words not taken",
                    name.c_str(), harness.weight_frames.size(), harness.link_queue.size(),
                    harness.replay_queue.size());
        std::printf("%-34s start word %-17s STATUS %08x capture_free %d  next frame %s\n",
                    name.c_str(), opened ? ("taken in cycle " + std::to_string(taken)).c_str()
                                         : "never taken",
                    status, free_after, next_ok ? "pass" : "FAIL");
    }
}

// ---- scenario: column scales after a torn frame ----------------------------
// A frame torn on its last segment leaves the writer idle in the next cycle,
// and a start of frame taken there opens a capture while the column scales of
// the torn segment are still in the scale pipeline (specification, sections
// 2.4 and 6). The torn frame's last word holds full-scale samples and the next
// frame small ones, at a threshold low enough that any scale carried over
// flags a pivot of the next matrix that its own scales accept.
struct TornPair {
    std::string name;
    int m, n, r, threshold;
    bool replay;
    std::vector<uint32_t> torn_samples;
    std::vector<int> torn_counts;   // samples of each word, eof on the last
};

struct TornTally {
    uint32_t frames = 0, tears = 0, solved = 0;
    long on_time = 0;
};

const int small_amplitude = 100;

// A pivot of m rows of small samples has s <= 2m x 100^2. The threshold must
// put 2^-T x 32767^2 above twice that, so that a carried-over scale of full
// scale flags it.
static int highest_threshold(int m) {
    int threshold = 0;
    while (threshold < 63 && std::ldexp(4.0 * m * small_amplitude * small_amplitude, threshold + 1) <=
                                 32767.0 * 32767.0)
        threshold++;
    return threshold;
}

static uint32_t full_scale_sample(Random &rng) {
    static const uint32_t parts[] = {0x7FFF, 0x8000, 0x8001};
    return parts[rng.below(3)] | parts[rng.below(3)] << 16;
}

static std::vector<Harness::LinkWord> counted_words(const std::vector<uint32_t> &samples,
                                                    const std::vector<int> &counts) {
    std::vector<Harness::LinkWord> words;
    size_t first = 0;
    for (size_t w = 0; w < counts.size(); w++) {
        Harness::LinkWord word = {};
        for (int i = 0; i < counts[w]; i++)
            word.bits[i] = samples[first + i];
        word.bits[8] = (uint32_t)(counts[w] - 1) | (w == 0 ? 1u << 4 : 0) |
                       (w + 1 == counts.size() ? 1u << 5 : 0);
        words.push_back(word);
        first += counts[w];
    }
    return words;
}

// First column of the torn frame's last segment, the one issued in the cycle
// of the tear. A long frame's last segment ends on sample m x n - 1.
static int last_segment_column(const TornPair &pair) {
    int total = (int)pair.torn_samples.size();
    int last_word = total - pair.torn_counts.back();
    int row_first = (std::min(total, pair.m * pair.n) - 1) / pair.n * pair.n;
    return std::max(last_word, row_first) - row_first;
}

static uint32_t low_mask(int bits) {
    return bits >= 32 ? ~0u : (1u << bits) - 1;
}

static bool run_torn_pair(Harness &harness, Random &rng, const TornPair &pair, TornTally &count) {
    const char *name = pair.name.c_str();

    // ---- next matrix, accepted by its own scales ---------------------------
    // Pivots from m on are deficient by the rank count whatever the scales.
    uint32_t rank_mask = low_mask(pair.n) & ~low_mask(pair.m);
    Matrix next;
    Expected expected;
    for (int attempt = 0; attempt < 20; attempt++) {
        next = random_matrix(rng, pair.m, pair.n, pair.r, small_amplitude, pair.threshold);
        expected = expected_solve(next);
        if (expected.deficient == rank_mask)
            break;
    }
    tally.check(expected.deficient == rank_mask, "%s: model deficient mask %08x, expected %08x",
                name, expected.deficient, rank_mask);
    tally.check(expected.model_agrees, "%s: model and independent solve differ", name);
    int column = last_segment_column(pair);
    tally.check(column < std::min(pair.m, pair.n), "%s: last segment from column %d reaches no "
                "accepted pivot", name, column);
    tally.check(pair.threshold <= highest_threshold(pair.m), "%s: threshold %d above %d, at which a "
                "full-scale column scale need not flag a pivot", name, pair.threshold,
                highest_threshold(pair.m));

    // ---- settings, both buffers FREE ---------------------------------------
    if (!wait_status_clear(harness, 0x7Fu, 40000, (pair.name + " buffers FREE").c_str()) ||
        !load_references(harness, next))
        return false;
    uint32_t control_before = control_value;
    control_value = pair.replay ? 3 : 1;
    configure(harness, next);
    control_value = control_before;
    harness.top->eval();
    tally.check(harness.top->capture_free, "%s: capture_free low before the torn frame", name);

    // ---- torn frame, next start word right behind it -----------------------
    std::vector<Harness::LinkWord> torn_words = counted_words(pair.torn_samples, pair.torn_counts);
    std::vector<Harness::LinkWord> next_words = Harness::frame_words(next);
    struct Take {
        long cycle;
        bool capture_free;
    };
    std::vector<Take> takes;
    harness.on_cycle = [&] {
        Device &top = *harness.top;
        bool taken = pair.replay ? top.replay_valid && top.replay_ready
                                 : top.link_valid && top.link_ready;
        if (taken)
            takes.push_back({harness.cycle, (bool)top.capture_free});
    };
    const double link_stall = harness.link_stall;
    harness.link_stall = 0.0;
    auto &queue = pair.replay ? harness.replay_queue : harness.link_queue;
    queue.insert(queue.end(), torn_words.begin(), torn_words.end());
    queue.insert(queue.end(), next_words.begin(), next_words.end());
    bool weights = harness.run_until([&] { return !harness.weight_frames.empty(); }, 200000,
                                     (pair.name + " weights of the next frame").c_str());
    harness.on_cycle = nullptr;
    harness.link_stall = link_stall;
    count.frames += 2;
    count.tears++;

    // ---- cycle relation at the ports ---------------------------------------
    size_t last = torn_words.size() - 1, first = torn_words.size();
    long tear_cycle = takes.size() > last ? takes[last].cycle : -1;
    long start_cycle = takes.size() > first ? takes[first].cycle : -1;
    bool on_time = tear_cycle >= 0 && start_cycle == tear_cycle + 1;
    count.on_time += on_time;
    tally.check(takes.size() == torn_words.size() + next_words.size(), "%s: %zu words taken, %zu "
                "offered", name, takes.size(), torn_words.size() + next_words.size());
    tally.check(on_time, "%s: torn frame's last word taken in cycle %ld, next start word in cycle "
                "%ld, expected the cycle after", name, tear_cycle, start_cycle);
    tally.check(takes.size() > first && !takes[last].capture_free && takes[first].capture_free,
                "%s: capture_free %d in the tear cycle and %d in the start cycle, expected 0 and 1",
                name, takes.size() > last && takes[last].capture_free,
                takes.size() > first && takes[first].capture_free);

    // ---- next frame's weights ----------------------------------------------
    bool next_ok = false;
    if (weights) {
        WeightFrame frame = harness.weight_frames.front();
        harness.weight_frames.pop_front();
        FrameCheck rules;
        rules.sequence = count.frames - 1;
        rules.source = pair.replay ? 1 : 0;
        FrameFigures figures = check_frame(frame, next, expected, rules, name);
        tally.check(figures.drops == 0 && figures.tears == count.tears, "%s: H1 drop count %u and "
                    "tear count %u, expected 0 and %u", name, figures.drops, figures.tears,
                    count.tears);
        next_ok = figures.ok;
        count.solved++;
    }

    // ---- counts once the solve is over -------------------------------------
    wait_status_clear(harness, 0x7Fu, 40000, (pair.name + " buffers FREE after the solve").c_str());
    uint32_t solved = harness.read_register(REG_SOLVED);
    uint32_t dropped = harness.read_register(REG_DROPPED);
    uint32_t torn = harness.read_register(REG_TORN);
    uint32_t deficient = harness.read_register(REG_LAST_DEFICIENT);
    tally.check(solved == count.solved && dropped == 0 && torn == count.tears, "%s: SOLVED %u "
                "DROPPED %u TORN %u, expected %u, 0 and %u", name, solved, dropped, torn,
                count.solved, count.tears);
    tally.check(deficient == rank_mask, "%s: LAST_DEFICIENT %08x, expected %08x", name, deficient,
                rank_mask);
    tally.check(harness.weight_frames.empty() && queue.empty(), "%s: %zu more weight frames, %zu "
                "words not taken", name, harness.weight_frames.size(), queue.size());
    harness.trace_words.clear();
    std::printf("%-47s T %2d  %3zu torn words  last segment from column %2d  start %s  weights %s\n",
                name, pair.threshold, torn_words.size(), column,
                on_time ? "t + 1" : "LATE ", next_ok ? "pass" : "FAIL");
    return weights;
}

// Link frames tear only short, replay frames short or long. Every torn frame
// has two words at least, so its last word is taken in the tear cycle.
static TornPair sweep_pair(Random &rng, int index) {
    TornPair pair;
    if (index < 2) {
        pair.m = 6;
        pair.n = 9;
        pair.r = 8;
    } else {
        pair.n = 1 + (int)rng.below(rng.chance(0.3) ? 32 : 10);
        pair.m = std::max(3, pair.n + (int)rng.below(17));
        pair.r = 1 + (int)rng.below(12);
    }
    pair.replay = index == 1 || (index > 1 && rng.chance(0.5));
    bool long_frame = index == 1 || (pair.replay && index > 1 && rng.chance(0.5));
    pair.threshold = 4 + (int)rng.below(highest_threshold(pair.m) - 3);

    int size = pair.m * pair.n, head = 0, last = 0;
    for (int attempt = 0; attempt < 100; attempt++) {
        if (long_frame) {
            head = std::max(1, size - 7) + (int)rng.below(std::min(7, size - 1));
            last = size - head + 1 + (int)rng.below(8 - (size - head));
        } else {
            int total = 2 + (int)rng.below(size - 2);
            last = 1 + (int)rng.below(std::min(8, total - 1));
            head = total - last;
        }
        pair.torn_samples.assign(head + last, 0);
        pair.torn_counts = {last};
        if (last_segment_column(pair) < std::min(pair.m, pair.n))
            break;
    }

    pair.torn_counts.clear();
    for (int placed = 0; placed < head;) {
        int count = std::min(head - placed, 1 + (int)rng.below(8));
        pair.torn_counts.push_back(count);
        placed += count;
    }
    pair.torn_counts.push_back(last);
    for (int i = 0; i < head; i++)
        pair.torn_samples[i] = sample_word(random_level(rng, 30000), random_level(rng, 30000));
    for (int i = head; i < head + last; i++)
        pair.torn_samples[i] = full_scale_sample(rng);
    pair.name = "torn-scales: sweep " + std::to_string(index) + (pair.replay ? " replay " : " link ") +
                (long_frame ? "long " : "short ") + std::to_string(pair.m) + " x " +
                std::to_string(pair.n) + " r " + std::to_string(pair.r);
    return pair;
}

static void scenario_torn_scales(Harness &harness, Random &rng, int sweep) {
    start(harness);
    TornTally count;
    std::vector<TornPair> pairs;

    // ---- link frame torn by an early end of frame --------------------------
    // 28 of 32 samples, its last word row 6 at full scale.
    TornPair link{"torn-scales: link short 8 x 4 r 2", 8, 4, 2, 8, false, {}, {8, 8, 8, 4}};
    for (int i = 0; i < 24; i++)
        link.torn_samples.push_back(sample_word(random_level(rng, small_amplitude),
                                                random_level(rng, small_amplitude)));
    link.torn_samples.insert(link.torn_samples.end(), 4, 0x7FFF7FFFu);
    pairs.push_back(link);

    // ---- replay frame whose last word runs past m x n ----------------------
    // 32 samples of a 6 x 5 matrix, its last word samples 24 to 31.
    TornPair replay{"torn-scales: replay long 6 x 5 r 2", 6, 5, 2, 8, true, {}, {8, 8, 8, 8}};
    for (int i = 0; i < 24; i++)
        replay.torn_samples.push_back(sample_word(random_level(rng, small_amplitude),
                                                  random_level(rng, small_amplitude)));
    replay.torn_samples.insert(replay.torn_samples.end(), 8, 0x7FFF7FFFu);
    pairs.push_back(replay);

    // ---- seeded sweep ------------------------------------------------------
    for (int index = 0; index < sweep; index++)
        pairs.push_back(sweep_pair(rng, index));

    for (const TornPair &pair : pairs)
        if (!run_torn_pair(harness, rng, pair, count))
            return;
    tally.check(count.on_time == (long)pairs.size(), "torn-scales: next start in the cycle after "
                "the tear in %ld of %zu pairs", count.on_time, pairs.size());
    std::printf("torn-scales: %zu pairs, next start in the cycle after the tear in %ld, SOLVED %u "
                "TORN %u\n", pairs.size(), count.on_time, count.solved, count.tears);
}

// ---- scenario: capture write steering --------------------------------------
// A frame in buffer 1 ends early while the engine releases buffer 0, and the
// next start of frame follows in the cycle after the tear, so the new frame
// takes buffer 0. Every capture write must land in the buffer of the frame
// that issued it (specification, section 8). The weights cannot show a
// misdirected write, so the SRAM write ports are checked instead.
#if defined(SUBSYSTEM_PROBE)
struct RamWrite {
    long cycle;
    int bank, buffer;
    uint32_t address;
    uint64_t data;
    uint32_t check;
};

template <typename Wide>
static uint64_t wide_bits(const Wide &words, int low, int width) {
    uint64_t value = 0;
    for (int i = 0; i < width; i++) {
        int bit = low + i;
        value |= (uint64_t)((words[bit / 32] >> (bit % 32)) & 1) << i;
    }
    return value;
}

// Hsiao (72,64) check bits, rows of the specification's table 4.2
static uint32_t secded_check(uint64_t data) {
    static const uint64_t rows[8] = {
        0xF104225844B12CB7ull, 0xE30844A88952555Bull, 0xC710893112649A6Dull,
        0x8F2111C22388E38Eull, 0x1F421E043C0F03F0ull, 0x3E83E007C00FFC00ull,
        0x7CFC0007FFF00000ull, 0xF8FFFFF800000000ull,
    };
    uint32_t check = 0;
    for (int i = 0; i < 8; i++)
        check |= (uint32_t)(__builtin_popcountll(data & rows[i]) & 1) << i;
    return check;
}

static uint64_t element_word(uint32_t sample) {
    return ((uint64_t)as_bits((float)(int16_t)(sample & 0xFFFF)) << 32) |
           as_bits((float)(int16_t)(sample >> 16));
}

// Column memory image of a capture, keyed by bank and address
using Image = std::map<std::pair<int, uint32_t>, uint64_t>;

static void add_samples(Image &image, const Matrix &matrix, int count) {
    for (int i = 0; i < count; i++) {
        int k = i / matrix.n, c = i % matrix.n;
        image[{(k + c) % 8, (uint32_t)(32 * c + k / 8)}] = element_word(matrix.samples[i]);
    }
}

static void add_references(Image &image, const Matrix &matrix) {
    int groups = (matrix.m + 7) / 8;
    for (int j = 0; j < matrix.r; j++)
        for (int k = 0; k < 8 * groups; k++) {
            int c = matrix.n + j;
            image[{(k + c) % 8, (uint32_t)(32 * c + k / 8)}] =
                k < matrix.m ? element_word(matrix.references[(size_t)j * matrix.m + k]) : 0;
        }
}

static std::vector<Harness::LinkWord> sample_words(const Matrix &matrix, int first, int count,
                                                   bool sof, bool eof) {
    std::vector<Harness::LinkWord> words;
    for (int index = first; index < first + count; index += 8) {
        Harness::LinkWord word = {};
        int length = std::min(8, first + count - index);
        for (int i = 0; i < length; i++)
            word.bits[i] = matrix.samples[index + i];
        word.bits[8] = (uint32_t)(length - 1) | (sof && index == first ? 1u << 4 : 0) |
                       (eof && index + length == first + count ? 1u << 5 : 0);
        words.push_back(word);
    }
    return words;
}

static void scenario_stray(Harness &harness, Random &rng) {
    const uint32_t SOLVE = 5, CAPTURE = 1;
    start(harness);
    const int m = 32, n = 4, r = 2;
    Matrix base = random_matrix(rng, m, n, r, 30000);
    if (!load_references(harness, base))
        return;
    configure(harness, base);
    harness.link_stall = 0.0;

    // ---- probe recorder ----------------------------------------------------
    std::vector<RamWrite> writes;
    std::vector<long> releases;
    struct Change { long cycle; uint32_t state[2]; };
    std::vector<Change> changes;
    uint32_t state[2] = {0, 0};
    harness.on_cycle = [&] {
        Device &top = *harness.top;
        if (top.probe_engine_release)
            releases.push_back(harness.cycle);
        uint32_t now[2] = {top.probe_buffer0_state, top.probe_buffer1_state};
        if (now[0] != state[0] || now[1] != state[1])
            changes.push_back({harness.cycle, {now[0], now[1]}});
        state[0] = now[0];
        state[1] = now[1];
        for (int index = 0; index < 16; index++)
            if ((top.probe_write_enable >> index) & 1)
                writes.push_back({harness.cycle, index / 2, index % 2,
                                  (uint32_t)wide_bits(top.probe_write_address, 11 * index, 11),
                                  wide_bits(top.probe_write_data, 72 * index, 64),
                                  (uint32_t)wide_bits(top.probe_write_data, 72 * index + 64, 8)});
    };
    auto first_change = [&](long after, int buffer, uint32_t code) {
        for (const Change &change : changes)
            if (change.cycle > after && change.state[buffer] == code)
                return change.cycle;
        return -1L;
    };

    uint32_t sequence = 0, solved = 0, torn_frames = 0;
    // The header of a frame whose solve overlaps a tear may count it or not.
    auto take_frame = [&](const Matrix &matrix, const std::string &name, const FrameCheck &rules,
                          bool tear_in_solve = false) {
        if (harness.weight_frames.empty()) {
            tally.check(false, "%s: no weight frame", name.c_str());
            return false;
        }
        WeightFrame frame = harness.weight_frames.front();
        harness.weight_frames.pop_front();
        Expected expected = expected_solve(matrix);
        FrameFigures figures = check_frame(frame, matrix, expected, rules, name.c_str());
        tally.check(figures.tears == torn_frames || (tear_in_solve && figures.tears + 1 == torn_frames),
                    "%s: H1 tear count %u, expected %u", name.c_str(), figures.tears, torn_frames);
        solved++;
        return figures.ok;
    };

    // ---- calibration -------------------------------------------------------
    // The engine's schedule depends on the shape alone, so one solve gives
    // the cycles from its start to its last column write and to its release.
    Matrix calibration = random_matrix(rng, m, n, r, 30000);
    calibration.references = base.references;
    writes.clear();
    changes.clear();
    releases.clear();
    long sent = harness.cycle;
    harness.send_frame(calibration);
    harness.run_until([&] { return harness.weight_frames.size() >= 1; }, 40000,
                      "the calibration solve");
    long solve_start = first_change(sent, 0, SOLVE);
    long last_engine_write = -1;
    for (const RamWrite &write : writes)
        if (write.buffer == 0 && write.cycle >= solve_start)
            last_engine_write = write.cycle;
    if (!tally.check(solve_start >= 0 && releases.size() == 1 && last_engine_write > solve_start,
                     "stray: calibration saw solve start %ld, %zu releases, last write %ld",
                     solve_start, releases.size(), last_engine_write))
        return;
    const long release_delay = releases[0] - solve_start;
    const long write_delay = last_engine_write - solve_start;
    FrameCheck calibration_rules;
    calibration_rules.sequence = sequence++;
    take_frame(calibration, "stray: calibration", calibration_rules);
    tally.check(write_delay + 12 < release_delay, "stray: last engine write %ld cycles after the "
                "start leaves no room to arm the inject before the release at %ld", write_delay,
                release_delay);
    std::printf("stray: engine start to last column write %ld cycles, to release %ld cycles\n",
                write_delay, release_delay);
    wait_status_clear(harness, 0x7Fu, 40000, "the calibration solve to end");

    // ---- tears against the release -----------------------------------------
    // Offset is the tear cycle minus the release cycle. From offset 0 on both
    // buffers are free when the next start of frame comes, so it takes
    // buffer 0 while the torn frame's last write is still in flight. At -1
    // buffer 0 is still in SOLVE and the next frame takes buffer 1. Rows
    // whose four columns avoid bank 0 leave an armed inject to the new frame.
    struct StrayCase { int offset; int last_row; bool inject; };
    const StrayCase cases[] = {
        {-1, 19, true}, {0, 19, true}, {0, 13, false}, {1, 9, true}, {6, 13, false},
    };
    const int flip_bit = 3;
    for (const StrayCase &test : cases) {
        std::string name = "stray: offset " + std::to_string(test.offset) + " row " +
                           std::to_string(test.last_row);
        Matrix solving = random_matrix(rng, m, n, r, 30000);
        Matrix torn = random_matrix(rng, m, n, r, 30000);
        Matrix next = random_matrix(rng, m, n, r, 30000);
        solving.references = torn.references = next.references = base.references;
        uint32_t corrected_before = harness.read_register(REG_ECC_CORRECTED);
        uint32_t failed_before = harness.read_register(REG_ECC_FAILED);
        writes.clear();
        changes.clear();
        releases.clear();

        // frame into buffer 0, solving
        sent = harness.cycle;
        harness.send_frame(solving);
        harness.run_until([&] { return first_change(sent, 0, SOLVE) >= 0; }, 20000,
                          "the solve of the first frame");
        solve_start = first_change(sent, 0, SOLVE);
        const long release_expected = solve_start + release_delay;

        // torn frame into buffer 1, all but its last row
        for (const auto &word : sample_words(torn, 0, n * test.last_row, true, false))
            harness.link_queue.push_back(word);
        harness.run_until([&] { return harness.link_queue.empty(); }, 2000, "the torn frame's head");
        harness.idle(8);
        if (!tally.check(state[0] == SOLVE && state[1] == CAPTURE && harness.cycle + 40 < release_expected,
                         "%s: buffer states %u and %u at cycle %ld, release expected at %ld",
                         name.c_str(), state[0], state[1], harness.cycle, release_expected))
            return;

        // Armed once the engine's last column write has landed, so only a
        // capture write can take the flips.
        if (test.inject) {
            harness.run_until([&] { return harness.cycle >= solve_start + write_delay + 2; }, 20000,
                              "the last engine write");
            harness.write_register(REG_ECC_INJECT, (uint32_t)flip_bit | (1u << 16) | (1u << 20));
            tally.check(harness.cycle + 4 < release_expected + test.offset,
                        "%s: inject armed at cycle %ld, too late for a tear at %ld", name.c_str(),
                        harness.cycle, release_expected + test.offset);
        }

        // early end of frame in the tear cycle, next start of frame after it
        long target = release_expected + test.offset;
        if (!tally.check(harness.cycle <= target, "%s: cycle %ld already past the tear cycle %ld",
                         name.c_str(), harness.cycle, target))
            return;
        harness.run_until([&] { return harness.cycle == target; }, 20000, "the tear cycle");
        long tear_cycle = -1;
        harness.on_link_word = [&](const Harness::LinkWord &word) {
            if ((word.bits[8] & (1u << 5)) && tear_cycle < 0)
                tear_cycle = harness.cycle - 1;
        };
        for (const auto &word : sample_words(torn, n * test.last_row, n, false, true))
            harness.link_queue.push_back(word);
        for (const auto &word : Harness::frame_words(next))
            harness.link_queue.push_back(word);
        harness.run_until([&] { return harness.weight_frames.size() >= 2; }, 60000,
                          "the weights of both whole frames");
        harness.on_link_word = nullptr;
        torn_frames++;

        // ---- timing reached ------------------------------------------------
        long release = releases.empty() ? -1 : releases[0];
        tally.check(release == release_expected, "%s: release at cycle %ld, expected %ld",
                    name.c_str(), release, release_expected);
        tally.check(tear_cycle == target, "%s: early end of frame taken in cycle %ld, expected %ld",
                    name.c_str(), tear_cycle, target);
        int next_buffer = -1;
        long next_start = -1;
        for (const Change &change : changes)
            if (change.cycle > tear_cycle) {
                if (change.state[0] == CAPTURE && next_buffer < 0) {
                    next_buffer = 0;
                    next_start = change.cycle;
                } else if (change.state[1] == CAPTURE && next_buffer < 0) {
                    next_buffer = 1;
                    next_start = change.cycle;
                }
            }
        int buffer_expected = test.offset >= 0 ? 0 : 1;
        tally.check(next_buffer == buffer_expected && next_start == tear_cycle + 2,
                    "%s: next frame captured into buffer %d from cycle %ld, expected buffer %d "
                    "from %ld", name.c_str(), next_buffer, next_start, buffer_expected,
                    tear_cycle + 2);
        long next_solve = next_buffer < 0 ? -1 : first_change(tear_cycle, next_buffer, SOLVE);

        // ---- every SRAM write of the window --------------------------------
        Image torn_image, next_image;
        int torn_samples = n * (test.last_row + 1);
        add_samples(torn_image, torn, torn_samples);
        add_samples(next_image, next, m * n);
        add_references(next_image, next);
        long torn_written = 0, next_written = 0, misplaced = 0, unexpected = 0, bad_check = 0;
        long last_row_landed = -1, inject_seen = 0;
        uint64_t corner = element_word(next.samples[0]);
        for (const RamWrite &write : writes) {
            if (write.cycle <= solve_start || (next_solve >= 0 && write.cycle >= next_solve))
                continue;
            bool engine = write.buffer == 0 && write.cycle <= release;
            auto key = std::make_pair(write.bank, write.address);
            auto torn_entry = torn_image.find(key);
            auto next_entry = next_image.find(key);
            bool corner_word = write.buffer == next_buffer && write.bank == 0 && write.address == 0;
            if (corner_word && test.inject && write.data == (corner ^ (1ull << flip_bit))) {
                inject_seen++;
                next_written++;
                tally.check(write.check == secded_check(corner), "%s: check bits %02x of the "
                            "injected word, expected %02x", name.c_str(), write.check,
                            secded_check(corner));
                continue;
            }
            if (write.check != secded_check(write.data))
                bad_check++;
            if (engine)
                continue;
            if (torn_entry != torn_image.end() && torn_entry->second == write.data) {
                if (write.buffer == 1) {
                    torn_written++;
                } else {
                    misplaced++;
                    tally.check(false, "%s: torn frame's write (bank %d, address %u) landed in "
                                "buffer %d at cycle %ld, tear at %ld", name.c_str(), write.bank,
                                write.address, write.buffer, write.cycle, tear_cycle);
                }
                int row = (int)(write.address % 32) * 8 + (write.bank - (int)(write.address / 32) + 64) % 8;
                if (row == test.last_row)
                    last_row_landed = std::max(last_row_landed, write.cycle);
            } else if (next_entry != next_image.end() && next_entry->second == write.data &&
                       write.buffer == next_buffer) {
                next_written++;
                if (corner_word && test.inject)
                    tally.check(false, "%s: element (0, 0) of the next frame written without the "
                                "armed flip", name.c_str());
            } else {
                unexpected++;
                tally.check(false, "%s: unexpected write (bank %d, buffer %d, address %u, data "
                            "%016llx) at cycle %ld", name.c_str(), write.bank, write.buffer,
                            write.address, (unsigned long long)write.data, write.cycle);
            }
        }
        long next_words = (long)next_image.size();
        tally.check(misplaced == 0, "%s: %ld torn-frame writes landed in buffer 0", name.c_str(),
                    misplaced);
        tally.check(torn_written == torn_samples, "%s: %ld torn-frame writes in buffer 1, expected %d",
                    name.c_str(), torn_written, torn_samples);
        tally.check(next_written == next_words, "%s: %ld writes of the next frame in buffer %d, "
                    "expected %ld", name.c_str(), next_written, next_buffer, next_words);
        tally.check(last_row_landed == tear_cycle + 3, "%s: torn frame's last row landed at cycle "
                    "%ld, expected %ld", name.c_str(), last_row_landed, tear_cycle + 3);
        tally.check(bad_check == 0, "%s: %ld words with wrong check bits", name.c_str(), bad_check);
        tally.check(inject_seen == (test.inject ? 1 : 0), "%s: inject seen %ld times on element "
                    "(0, 0) of the next frame", name.c_str(), inject_seen);

        // ---- solves --------------------------------------------------------
        FrameCheck rules;
        rules.check_ecc_counts = false;
        rules.sequence = sequence;
        bool solving_ok = take_frame(solving, name + " first frame", rules, true);
        rules.sequence = sequence + 2;
        bool next_ok = take_frame(next, name + " next frame", rules);
        sequence += 3;
        wait_status_clear(harness, 0x7Fu, 40000, "the solves to end");
        uint32_t armed = harness.read_register(REG_ECC_INJECT);
        uint32_t corrected = harness.read_register(REG_ECC_CORRECTED);
        uint32_t failed = harness.read_register(REG_ECC_FAILED);
        tally.check(!(armed & (1u << 20)), "%s: ECC_INJECT still armed (%08x)", name.c_str(), armed);
        tally.check(failed == failed_before && (corrected > corrected_before) == test.inject,
                    "%s: ECC_CORRECTED %u (was %u), ECC_FAILED %u (was %u)", name.c_str(),
                    corrected, corrected_before, failed, failed_before);
        std::printf("%-26s release %5ld  tear %+d  next frame in buffer %d  torn writes in "
                    "buffer 0: %ld  inject %-9s  weights %s\n",
                    name.c_str(), release, (int)(tear_cycle - release), next_buffer, misplaced,
                    test.inject ? (inject_seen ? "on (0, 0)" : "MISSED") : "none",
                    solving_ok && next_ok ? "match" : "FAIL");
    }
    harness.on_cycle = nullptr;

    uint32_t solved_count = harness.read_register(REG_SOLVED);
    uint32_t torn_count = harness.read_register(REG_TORN);
    uint32_t dropped = harness.read_register(REG_DROPPED);
    tally.check(solved_count == solved && torn_count == torn_frames && dropped == 0,
                "stray: SOLVED %u TORN %u DROPPED %u, expected %u, %u and 0", solved_count,
                torn_count, dropped, solved, torn_frames);
}
#else
static void scenario_stray(Harness &, Random &) {
    tally.check(false, "scenario stray needs the probe build (SUBSYSTEM_PROBE)");
}
#endif

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc >= 4 && std::strcmp(argv[1], "--compare-traces") == 0)
        return compare_traces(argv[2], argv[3]);

    uint64_t seed = option_value(argc, argv, "--seed", 1);
    std::string scenario = option_text(argc, argv, "--scenario", "cases");
    const char *trace_path = option_text(argc, argv, "--trace", nullptr);
    Random rng(seed * 7919 + 17);
    Harness harness(seed);
    harness.weight_stall = (double)option_value(argc, argv, "--weight-stall-percent", 20) / 100.0;
    harness.link_stall = (double)option_value(argc, argv, "--link-stall-percent", 20) / 100.0;
    harness.trace_hold = (long)option_value(argc, argv, "--trace-hold", 0);
    harness.copy_hold = (long)option_value(argc, argv, "--trace-copy-hold", 0);
    if (trace_path) {
        harness.trace = std::fopen(trace_path, "wb");
        if (!harness.trace) {
            std::printf("FAIL cannot write %s\n0 passed, 1 failed\n", trace_path);
            return 1;
        }
    }
    if (option_flag(argc, argv, "--trace-copy"))
        control_value = 5;
    harness.ragged_words = option_flag(argc, argv, "--ragged");
    std::printf("qrd_subsystem %s view, scenario %s, seed %llu\n", VIEW_NAME, scenario.c_str(),
                (unsigned long long)seed);

    std::vector<std::string> paths;
    for (int i = 1; i < argc; i++)
        if (std::strstr(argv[i], ".case"))
            paths.push_back(argv[i]);

    if (scenario == "cases") {
        if (paths.empty())
            tally.check(false, "no case files given");
        scenario_cases(harness, paths);
    } else if (scenario == "zero-columns") {
        scenario_zero_columns(harness, rng);
    } else if (scenario == "small-dependent") {
        scenario_small_dependent(harness, rng);
    } else if (scenario == "limits") {
        scenario_limits(harness, rng, option_flag(argc, argv, "--full-size"));
    } else if (scenario == "back-to-back") {
        int m = (int)option_value(argc, argv, "--m", 64);
        int n = (int)option_value(argc, argv, "--n", 8);
        int r = (int)option_value(argc, argv, "--r", 4);
        int frames = (int)option_value(argc, argv, "--frames", 6);
        int burst = std::max(1, (int)option_value(argc, argv, "--burst", 1));
        long gap = (long)option_value(argc, argv, "--gap", 0);
        scenario_back_to_back(harness, rng, m, n, r, frames, burst, gap);
    } else if (scenario == "reference-swap") {
        scenario_reference_swap(harness, rng);
    } else if (scenario == "saturation") {
        scenario_saturation(harness, rng);
    } else if (scenario == "torn") {
        scenario_torn(harness, rng);
    } else if (scenario == "replay") {
        scenario_replay(harness, rng);
    } else if (scenario == "reset") {
        scenario_reset(harness, rng);
    } else if (scenario == "ecc") {
        scenario_ecc(harness, rng);
    } else if (scenario == "flush") {
        scenario_flush(harness, rng);
    } else if (scenario == "torn-scales") {
        scenario_torn_scales(harness, rng, (int)option_value(argc, argv, "--sweep", 24));
    } else if (scenario == "stray") {
        scenario_stray(harness, rng);
    } else {
        tally.check(false, "unknown scenario %s", scenario.c_str());
    }
    tally.check(harness.protocol_errors == 0, "%ld weight port protocol errors",
                harness.protocol_errors);
    tally.check(harness.unstable_weights == 0, "weight word withdrawn or changed before it was "
                "taken, %ld times", harness.unstable_weights);
    tally.check(harness.unstable_trace == 0, "trace word withdrawn or changed before it was "
                "taken, %ld times", harness.unstable_trace);
    tally.check(harness.copy_unallowed == 0, "copy word offered after a cycle without "
                "trace_copy_allow, %ld times", harness.copy_unallowed);
    if (harness.trace)
        std::fclose(harness.trace);
    std::printf("%ld cycles simulated\n", harness.cycle);
    return tally.finish();
}
