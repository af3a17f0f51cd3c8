// ============================================================================
// top_dpi.cpp  matrices, references and weight frame check for top_tb
// ============================================================================
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <algorithm>
#include <cstring>
#include <map>
#include <set>
#include <vector>

extern "C" {
#include "qrd_model.h"
}

extern "C" int line_decode(int symbol, int *disparity);

// ---- configuration ---------------------------------------------------------
struct Expected {
    std::vector<uint64_t> weights;
    std::vector<uint64_t> r;        // rows 0..n-1, columns i..N-1, re in [63:32]
    uint32_t deficient, overflow;
};

static int rows = 16, antennas = 4, references = 2, threshold = 32;
static std::set<int> loaded_sets;
static std::map<std::pair<int, int>, Expected> solve_cache;
static bool expect_invalid = false;

// ---- reference copies ------------------------------------------------------------
// Set held by each copy of the reference store. A copy never written holds
// zeros, and one written only in part, or at another size, is unknown.
static const int SET_ZERO = -1, SET_UNKNOWN = -2;
static int copy_set[2] = {SET_ZERO, SET_ZERO};
static int active_copy = 0;

// A core reset makes copy 0 active, so frames captured before the next
// commit are solved against whatever it holds. Zero references are tried
// only until a frame matches the set committed after the reset.
static bool zero_copy_active = false;
static int set_after_reset = SET_UNKNOWN;

// A new size starts with no reference set loaded, because the sets loaded
// before hold fewer columns in the device than the model would use.
extern "C" void top_configure(int m, int n, int r, int t) {
    rows = m;
    antennas = n;
    references = r;
    threshold = t;
    loaded_sets.clear();
    solve_cache.clear();
    for (int &set : copy_set)
        if (set != SET_ZERO)
            set = SET_UNKNOWN;
}

extern "C" void top_reference_loaded(int set) {
    loaded_sets.insert(set);
    copy_set[1 - active_copy] = set;
    active_copy = 1 - active_copy;
    if (zero_copy_active && set_after_reset == SET_UNKNOWN)
        set_after_reset = set;
}

extern "C" void top_reference_overwritten() { copy_set[1 - active_copy] = SET_UNKNOWN; }
extern "C" void top_expect_invalid(int on) { expect_invalid = on != 0; }

// ---- generated data ----------------------------------------------------------
static uint32_t mix(uint32_t value) {
    value ^= value >> 16;
    value *= 0x7FEB352Du;
    value ^= value >> 15;
    value *= 0x846CA68Bu;
    value ^= value >> 16;
    return value;
}

static uint32_t pack(int in_phase, int quadrature) {
    return ((uint32_t)in_phase & 0xFFFFu) | (((uint32_t)quadrature & 0xFFFFu) << 16);
}

// ---- case file -----------------------------------------------------------------
// A case file can stand in for one frame number and one reference set, so that
// it goes through the same DMA, replay and weight checks as generated data.
static qrd_case case_matrix;
static bool case_loaded = false;
static int case_frame = 0, case_set = 0;

extern "C" int top_case(const char *path, int frame, int set, int *m, int *n, int *r, int *t) {
    char error[256];
    case_loaded = false;
    if (qrd_case_read(path, &case_matrix, error, sizeof error) != 0) {
        std::printf("  case file: %s\n", error);
        return -1;
    }
    case_loaded = true;
    case_frame = frame;
    case_set = set;
    *m = case_matrix.rows;
    *n = case_matrix.antennas;
    *r = case_matrix.references;
    *t = case_matrix.threshold;
    return 0;
}

// Frames differ in column scales from one to the next, and every fourth has
// column 1 equal to column 0, so the deficiency test sees each frame's own
// scales (DR-02).
static uint32_t antenna_sample(int frame, int k, int c) {
    if (case_loaded && frame == case_frame)
        return case_matrix.sample[k][c];
    if (frame % 4 == 3 && c == 1)
        c = 0;
    int amplitude = 300 + (frame % 7) * 4000 + c * 500;
    uint32_t random = mix((uint32_t)frame * 7919u + (uint32_t)k * 131u + (uint32_t)c * 17u + 1u);
    int in_phase = (int)(random % (2u * amplitude + 1)) - amplitude;
    int quadrature = (int)((random >> 16) % (2u * amplitude + 1)) - amplitude;
    return pack(in_phase, quadrature);
}

extern "C" int link_sample(int frame, int index) {
    return (int)antenna_sample(frame, index / antennas, index % antennas);
}

extern "C" int reference_sample(int set, int j, int k) {
    if (set == SET_ZERO)
        return 0;
    if (case_loaded && set == case_set)
        return (int)case_matrix.sample[k][case_matrix.antennas + j];
    uint32_t random = mix(0xA5A5u + (uint32_t)set * 1000003u + (uint32_t)j * 257u + (uint32_t)k);
    return (int)pack((int)(random % 16001u) - 8000, (int)((random >> 16) % 16001u) - 8000);
}

// ---- expected solves -----------------------------------------------------------
static const Expected &expected_solve(int frame, int set) {
    auto key = std::make_pair(frame, set);
    auto found = solve_cache.find(key);
    if (found != solve_cache.end())
        return found->second;

    static qrd_case matrix;
    static qrd_result result;
    std::memset(&matrix, 0, sizeof matrix);
    matrix.rows = rows;
    matrix.antennas = antennas;
    matrix.references = references;
    matrix.threshold = threshold;
    for (int k = 0; k < rows; k++) {
        for (int c = 0; c < antennas; c++)
            matrix.sample[k][c] = antenna_sample(frame, k, c);
        for (int j = 0; j < references; j++)
            matrix.sample[k][antennas + j] = (uint32_t)reference_sample(set, j, k);
    }
    qrd_solve(&matrix, &result, nullptr, 0);

    Expected expected;
    for (int i = 0; i < antennas; i++)
        for (int j = i; j < antennas + references; j++)
            expected.r.push_back(((uint64_t)result.r[i][j].re << 32) | result.r[i][j].im);
    for (int k = antennas - 1; k >= 0; k--)
        for (int c = 0; c < references; c++)
            expected.weights.push_back(((uint64_t)result.weight[k][c].re << 32) | result.weight[k][c].im);
    expected.deficient = result.deficient_mask;
    expected.overflow = result.overflow_mask;
    return solve_cache[key] = expected;
}

// ---- weight frame sink -----------------------------------------------------------
static std::vector<uint64_t> words;
static int last_frame = -1;
static int last_sequence = -1;
static int frames_good = 0, frames_invalid = 0;

// The capture writer numbers every start of frame that it sees, so from the
// last match on a sequence number names a link frame. Frames that never
// reach the writer make the frame later than named, and replayed starts
// make it earlier. A core reset numbers from 0 again.
static int base_frame = 0, base_sequence = 0, replays_since_base = 0;

extern "C" void top_core_reset(int next_frame) {
    base_frame = next_frame;
    base_sequence = 0;
    replays_since_base = 0;
    active_copy = 0;
    zero_copy_active = copy_set[0] == SET_ZERO;
    set_after_reset = SET_UNKNOWN;
}

// Replayed frames are expected in list order ahead of any link frame. Each
// matched frame is kept by its sequence number for the trace record checks.
struct Matched {
    int frame, set;
    std::vector<uint64_t> words;
};
static std::vector<int> replay_queue;
static int frames_replayed = 0;
static std::map<int, Matched> matched;

extern "C" void top_expect_replay(int frame) { replay_queue.push_back(frame); }
extern "C" int sink_replay_pending() { return (int)replay_queue.size(); }
extern "C" int sink_frames_replayed() { return frames_replayed; }
extern "C" void sink_replay_clear() { replay_queue.clear(); }

extern "C" int sink_sequence_frame(int sequence) {
    auto found = matched.find(sequence);
    return found == matched.end() ? -1 : found->second.frame;
}

// Word w of the record layout's status block (0..7) or weights, taken from
// the weight frame: header, status, weights, trailer, cycles.
extern "C" int sink_sequence_word(int sequence, int index, int high) {
    auto found = matched.find(sequence);
    if (found == matched.end() || index < 0 || index >= (int)found->second.words.size())
        return 0;
    uint64_t word = found->second.words[index];
    return (int)(uint32_t)(high ? word >> 32 : word);
}

extern "C" int sink_frame_sequence(int frame) {
    int last = -1;
    for (auto &entry : matched)
        if (entry.second.frame == frame)
            last = entry.first;
    return last;
}

extern "C" int sink_sequence_words(int sequence) {
    auto found = matched.find(sequence);
    return found == matched.end() ? 0 : (int)found->second.words.size();
}

// R entry e (row-packed, rows 0..n-1, columns i..N-1) of the solve matched
// to a sequence number, -1 entries past the end.
extern "C" int model_r_word(int sequence, int entry, int high) {
    auto found = matched.find(sequence);
    if (found == matched.end())
        return 0;
    const Expected &expected = expected_solve(found->second.frame, found->second.set);
    if (entry < 0 || entry >= (int)expected.r.size())
        return 0;
    uint64_t word = expected.r[entry];
    return (int)(uint32_t)(high ? word >> 32 : word);
}

extern "C" int model_r_entries() { return antennas * references + antennas * (antennas + 1) / 2; }

extern "C" void sink_word(int index, int high, int low) {
    if (index == 0)
        words.clear();
    words.push_back(((uint64_t)(uint32_t)high << 32) | (uint32_t)low);
}

extern "C" int sink_last_frame() { return last_frame; }
extern "C" int sink_frames_good() { return frames_good; }
extern "C" int sink_frames_invalid() { return frames_invalid; }

// Returns 1 for a frame that matches the model bit for bit, 0 otherwise.
// Frames are matched to the link frame they came from by their weights,
// among the frames after the last match, so order is checked too.
extern "C" int sink_frame_done(int now_us, int frames_sent) {
    size_t count = (size_t)antennas * references;
    if (words.size() != count + 4) {
        std::printf("  weight frame at %d us: %zu words, expected %zu\n", now_us, words.size(), count + 4);
        return 0;
    }
    uint64_t header = words[0], status = words[1], trailer = words[count + 2], cycles = words[count + 3];
    int sequence = (int)(header & 0xFFFF);
    bool fields = (int)((header >> 24) & 15) == references && (int)((header >> 32) & 63) == antennas &&
                  (int)((header >> 40) & 511) == rows;
    bool replayed = (header >> 16) & 1;
    bool invalid = (trailer >> 32) & 1;
    if (!fields) {
        std::printf("  weight frame at %d us: header %016llx does not match the size\n", now_us,
                    (unsigned long long)header);
        return 0;
    }
    // While an uncorrectable error is armed, an invalid frame is allowed and
    // its weights are not compared.
    if (invalid && !expect_invalid) {
        std::printf("  weight frame at %d us: marked invalid\n", now_us);
        return 0;
    }
    if (last_sequence >= 0 && sequence == last_sequence) {
        std::printf("  weight frame at %d us: sequence %d repeated\n", now_us, sequence);
        return 0;
    }
    last_sequence = sequence;
    if (invalid) {
        frames_invalid++;
        frames_good++;
        std::printf("  weight frame at %d us: sequence %d marked invalid\n", now_us, sequence);
        return 1;
    }

    if (replayed) {
        if (replay_queue.empty()) {
            std::printf("  weight frame at %d us: sequence %d from replay, none expected\n", now_us, sequence);
            return 0;
        }
        int frame = replay_queue.front();
        for (int set : loaded_sets) {
            const Expected &expected = expected_solve(frame, set);
            bool same = (uint32_t)status == expected.deficient && (uint32_t)trailer == expected.overflow;
            for (size_t i = 0; i < count && same; i++)
                same = words[2 + i] == expected.weights[i];
            if (same) {
                replay_queue.erase(replay_queue.begin());
                replays_since_base++;
                frames_replayed++;
                frames_good++;
                matched[sequence] = Matched{frame, set, words};
                std::printf("  weight frame at %d us: replayed frame %d, reference set %d, sequence %d, "
                            "source %d, deficient %x\n", now_us, frame, set, sequence,
                            (int)((header >> 16) & 1), expected.deficient);
                return 1;
            }
        }
        std::printf("  weight frame at %d us: sequence %d is not replayed frame %d\n", now_us, sequence, frame);
        return 0;
    }

    // Only link frames sent since the last match are tried, outwards from the
    // one that the sequence number names, so a frame that matches none of
    // them costs one model solve per frame and set.
    std::vector<int> sets(loaded_sets.begin(), loaded_sets.end());
    if (zero_copy_active)
        sets.push_back(SET_ZERO);
    int first = last_frame + 1, last = frames_sent - 1;
    int named = base_frame + ((sequence - base_sequence) & 0xFFFF) - replays_since_base;
    int start = std::min(std::max(named, first), last);
    std::vector<int> candidates;
    for (int distance = 0; first <= last && (start + distance <= last || start - distance >= first); distance++) {
        if (start + distance <= last)
            candidates.push_back(start + distance);
        if (distance > 0 && start - distance >= first)
            candidates.push_back(start - distance);
    }

    for (int frame : candidates)
        for (int set : sets) {
            const Expected &expected = expected_solve(frame, set);
            if ((uint32_t)status != expected.deficient || (uint32_t)trailer != expected.overflow)
                continue;
            bool same = true;
            for (size_t i = 0; i < count && same; i++)
                same = words[2 + i] == expected.weights[i];
            if (!same)
                continue;

            // Zero weights tell the frames of one deficient mask apart no
            // further, so a match against zero references leaves the order
            // check where it was.
            if (set != SET_ZERO)
                last_frame = frame;
            if (set == set_after_reset)
                zero_copy_active = false;
            base_frame = frame;
            base_sequence = sequence;
            replays_since_base = 0;
            frames_good++;
            matched[sequence] = Matched{frame, set, words};
            char references_text[32];
            if (set == SET_ZERO)
                std::snprintf(references_text, sizeof references_text, "zero references");
            else
                std::snprintf(references_text, sizeof references_text, "reference set %d", set);
            std::printf("  weight frame at %d us: link frame %d, %s, sequence %d, deficient %x, %llu cycles\n",
                        now_us, frame, references_text, sequence, expected.deficient,
                        (unsigned long long)(cycles & 0xFFFFFFFFu));
            return 1;
        }
    std::printf("  weight frame at %d us: sequence %d names link frame %d and matches none of the %zu sent "
                "since frame %d\n", now_us, sequence, named, candidates.size(), last_frame);
    return 0;
}

extern "C" int line_decode_any(int symbol) {
    int disparity = 0;
    int code = line_decode(symbol, &disparity);
    if (code < 0) {
        disparity = 1;
        code = line_decode(symbol, &disparity);
    }
    return code;
}

extern "C" void test_exit(int code) {
    std::fflush(stdout);
    std::exit(code);
}
