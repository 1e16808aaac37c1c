// Top-level testbench of ocote_top: pins driven from the model's stimulus, every record checked

#include <sys/stat.h>
#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <array>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "ethernet.h"
#include "line_code.h"
#include "records.h"
#include "tb_config.h"

#ifndef TB_LOOPBACK_ONLY
#include "Vtb_top.h"
#include "verilated.h"
#include "verilated_cov.h"
#endif

namespace {

constexpr int LANES = 16;
constexpr int OUT_LANES = 4;
constexpr uint64_t NEVER = UINT64_MAX;
constexpr double DEADLINE_PS = 20e6;
// From the end of a clk_eng reset to a replay's arrival at the merger: the
// flush handshake and the replay itself take about 0.33 us
constexpr double REPLAY_FLUSH_NS = 1000.0;
constexpr unsigned TIME_MASK = (1u << 18) - 1;
constexpr double PI = 3.14159265358979323846;
// TIMEOUT, OVERFLOW, COLLECT_LIMIT, PAGE_FULL, T0_LOST and SHARED depend on timing
constexpr unsigned TIMING_FLAGS = 0x30F;

const char *const DOMAINS[8] = {"exp", "sclk_l", "sclk_r", "out", "eng", "eth", "eth_rx", "sdram"};

// Register addresses used by the testbench
constexpr uint32_t SYSTEM_ID = 0x000000;
constexpr uint32_t SYSTEM_SCRATCH = 0x00000C;
constexpr uint32_t SYSTEM_SOFT_RESET = 0x000010;
constexpr uint32_t MERGER_PT_THRESHOLD = 0x100004;
constexpr uint32_t MERGER_Z_WINDOW = 0x100008;
constexpr uint32_t MERGER_PASS_THRESHOLD = 0x10000C;
constexpr int ETH = 5;
constexpr int ENG = 4;
constexpr uint64_t ETH_RESET_DELAY_PS = 16384ull * 8000ull;
// SOFT_RESET bit of each domain (exp, sclk_l, sclk_r, out, eng, eth, eth_rx,
// sdram); eth_rx has none of its own
constexpr int SOFT_RESET_BIT[8] = {0, 1, 2, 4, 3, 6, -1, 5};
// A register read in each domain after its reset. The lanes' registers sit in
// clk_exp, so the lane side is probed through lane 0 or lane 8.
constexpr uint32_t PROBE[8] = {0x010000, 0x020000, 0x020800, 0x110000, 0x100010, 0x00000C, 0x00000C, 0x120000};

struct Options {
    std::vector<std::string> cases;
    std::string out = "build/tbtop/run";
    std::string loopback_source;
    int jobs = 2;
    double prefix_us = 4500.0;
    unsigned seed = 1;
    bool loopback = false;
    double drift_ppm = 40.0;
    double drift_period_us = 300.0;
    double osc_ppm = 35.0;
    double rxc_ppm = -25.0;
    double wander_ps = 150.0;
    double jitter_ps = 100.0;
    unsigned case_limit_s = 3600;
};

Options options;

[[noreturn]] void fatal(const std::string &message) {
    printf("FAIL %s\n", message.c_str());
    fflush(stdout);
    exit(2);
}

// Experiment time (ns, model time 0 is the first model symbol) to simulation
// time (ps). The timing-link clock wanders in frequency, and the lanes and the
// link follow it because they sit on the same timing system.
class Timebase {
  public:
    void setup(double prefix_ns, double ppm, double period_ns) {
        prefix_ns_ = prefix_ns;
        period_ns_ = period_ns;
        amplitude_ = ppm * 1e-6 * period_ns / (2 * PI);
    }
    double ps(double experiment_ns) const {
        double since = experiment_ns + prefix_ns_;
        return origin_ps_ + 1000.0 * (since + amplitude_ * (1.0 - std::cos(2 * PI * since / period_ns_)));
    }
    double prefix_ns() const { return prefix_ns_; }
    // Experiment time of a simulation time, by Newton steps on ps()
    double ns(double time_ps) const {
        double e = (time_ps - origin_ps_) / 1000.0 - prefix_ns_;
        for (int step = 0; step < 4; step++) e -= (ps(e) - time_ps) / 1000.0;
        return e;
    }

  private:
    double origin_ps_ = 100000.0;
    double prefix_ns_ = 0;
    double period_ns_ = 1;
    double amplitude_ = 0;
};

Timebase timebase;

struct Interval {
    double start_ns;
    double end_ns;
    bool contains(double e) const { return e >= start_ns && e < end_ns; }
};

std::vector<Interval> clock_losses;

bool clock_lost(double e) {
    for (auto &loss : clock_losses)
        if (loss.contains(e)) return true;
    return false;
}

// Symbol stream of one hit lane or of the timing link. Codes before
// model_start are the training prefix, and codes past the model's file are
// made up as the concentrator or timing system would send them.
class SymbolStream {
  public:
    SymbolStream(bool timing) : timing_(timing) {}

    void prefix(size_t slots) {
        for (size_t slot = 0; slot < slots; slot++) idle_slot();
        model_start_ = codes_.size();
    }

    void append(uint16_t code) {
        codes_.push_back(code);
        disparity_ = line_code::disparity_after(code, disparity_);
    }

    size_t model_start() const { return model_start_; }
    size_t size() const { return codes_.size(); }
    std::vector<uint16_t> &codes() { return codes_; }
    void set_extendable(bool allowed) { extendable_ = allowed; }

    uint16_t code(size_t index) {
        while (index >= codes_.size()) extend();
        return codes_[index];
    }

    void insert_idle(size_t index, size_t slots) {
        int disparity = -1;
        for (size_t scan = 0; scan < index && scan < codes_.size(); scan++)
            disparity = line_code::disparity_after(codes_[scan], disparity);
        std::vector<uint16_t> idle;
        for (size_t slot = 0; slot < slots; slot++) {
            idle.push_back(line_code::encode(line_code::K28_5, true, disparity));
            for (int byte = 0; byte < 3; byte++) idle.push_back(line_code::encode(0, false, disparity));
        }
        codes_.insert(codes_.begin() + long(index), idle.begin(), idle.end());
    }

  private:
    void idle_slot() { message(line_code::K28_5, 0); }

    void message(uint8_t control, uint32_t value) {
        append(line_code::encode(control, true, disparity_));
        for (int shift = 16; shift >= 0; shift -= 8)
            append(line_code::encode(uint8_t(value >> shift), false, disparity_));
    }

    void extend() {
        if (!extendable_) fatal("stimulus ran past the training prefix before the case was loaded");
        size_t slot = (codes_.size() - model_start_) / 4;
        if (timing_) {
            long long now = 160LL * (long long)slot;
            if (now % 16000 == 1120) message(line_code::K28_3, uint32_t(now) & TIME_MASK);
            else idle_slot();
        } else {
            long long now = 80LL * (long long)slot;
            if (slot % 12 == 0) message(line_code::K28_1, uint32_t(now - 100) & TIME_MASK);
            else idle_slot();
        }
    }

    bool timing_;
    bool extendable_ = false;
    std::vector<uint16_t> codes_;
    size_t model_start_ = 0;
    int disparity_ = -1;
};

// Serial driver of one pin from a symbol stream, bit a first
class SerialDriver {
  public:
    SerialDriver(bool timing, int number) : stream(timing), timing_(timing), number_(number) {}

    void setup(unsigned seed) {
        rng_.seed(seed * 7919u + unsigned(number_) * 104729u);
        std::uniform_real_distribution<double> uniform(0.0, 1.0);
        bit_ns_ = timing_ ? 4.0 : 2.0;
        if (timing_) {
            // Edges midway between the timing-link clock edges
            base_ps_ = 2000.0;
            wander_ps_ = 0.0;
            jitter_ps_ = 0.0;
        } else {
            base_ps_ = uniform(rng_) * 2000.0;
            wander_ps_ = options.wander_ps;
            wander_period_ns_ = 150000.0 + uniform(rng_) * 250000.0;
            wander_phase_ = uniform(rng_) * 2 * PI;
            jitter_ps_ = options.jitter_ps;
        }
        level = bit_value(0);
        bit_ = 0;
        schedule();
    }

    void reseed(unsigned seed) { rng_.seed(seed * 31u + unsigned(number_)); }

    int bit_value(int64_t bit) { return stream.code(size_t(bit / 10)) >> (9 - bit % 10) & 1; }

    double bit_start_ns(int64_t bit) const { return -timebase.prefix_ns() + bit_ns_ * double(bit); }

    void fire() {
        bit_ = next_bit_;
        level ^= 1;
        schedule();
    }

    uint64_t next_time = NEVER;
    int level = 0;
    SymbolStream stream;

  private:
    void schedule() {
        int64_t bit = bit_ + 1;
        while (true) {
            double e = bit_start_ns(bit);
            bool held = timing_ && clock_lost(e);
            if (!held && bit_value(bit) != level) break;
            bit++;
        }
        next_bit_ = bit;
        double e = bit_start_ns(bit);
        double offset = base_ps_;
        if (wander_ps_ > 0) offset += wander_ps_ * std::sin(2 * PI * e / wander_period_ns_ + wander_phase_);
        if (jitter_ps_ > 0) offset += std::uniform_real_distribution<double>(-jitter_ps_, jitter_ps_)(rng_);
        next_time = uint64_t(std::llround(timebase.ps(e) + offset));
    }

    bool timing_;
    int number_;
    std::mt19937 rng_;
    double bit_ns_ = 2.0;
    double base_ps_ = 0, wander_ps_ = 0, wander_period_ns_ = 1, wander_phase_ = 0, jitter_ps_ = 0;
    int64_t bit_ = 0;
    int64_t next_bit_ = 0;
};

// Timing-link clock, 125 MHz on the experiment timebase, stopped while lost
class LinkClock {
  public:
    void setup() {
        edge_ = -1;
        level = 0;
        schedule();
    }
    void fire() {
        level ^= 1;
        edge_ = next_edge_;
        schedule();
    }
    uint64_t next_time = NEVER;
    int level = 0;

  private:
    static double edge_ns(int64_t edge) { return -timebase.prefix_ns() + 4.0 * double(edge); }

    // A rising edge inside a loss is skipped, so the clock stays low
    void schedule() {
        int64_t edge = edge_ + 1;
        if (level == 0)
            while (clock_lost(edge_ns(edge))) edge += 2;
        next_edge_ = edge;
        next_time = uint64_t(std::llround(timebase.ps(edge_ns(edge))));
    }
    int64_t edge_ = -1;
    int64_t next_edge_ = 0;
};

// Free-running clock with its own frequency offset and a slow wander of
// +-10 ppm around it
class FreeClock {
  public:
    void setup(double mhz, double ppm, double phase_ps, double wander_period_us) {
        half_ps_ = 1e6 / mhz / 2.0 * (1.0 - ppm * 1e-6);
        phase_ps_ = phase_ps;
        period_ps_ = wander_period_us * 1e6;
        amplitude_ps_ = 10e-6 * period_ps_ / (2 * PI);
        edge_ = 0;
        next_time = time(0);
    }
    void fire() {
        level ^= 1;
        edge_++;
        next_time = time(edge_);
    }
    uint64_t next_time = NEVER;
    int level = 0;

  private:
    uint64_t time(int64_t edge) const {
        double nominal = phase_ps_ + double(edge) * half_ps_;
        return uint64_t(std::llround(nominal + amplitude_ps_ * (1.0 - std::cos(2 * PI * nominal / period_ps_))));
    }
    double half_ps_ = 1, phase_ps_ = 0, period_ps_ = 1, amplitude_ps_ = 0;
    int64_t edge_ = 0;
};

// Bounds on a requested reset. A domain's reset asserts asynchronously and
// is released by its three-flop synchronizer, clk_eng's only after the round
// trip through clk_exp. A request over the register bus waits for the reply
// to the request before it, at worst one clearing request with its reads.
constexpr double ASSERT_LIMIT_NS = 100.0;     // soft reset input rise to domain reset
constexpr double RELEASE_LIMIT_NS = 200.0;    // soft reset input fall to domain release
constexpr double REQUEST_LIMIT_NS = 20000.0;  // case time to the input's change over the register bus

// Case description written by stimulus.py
// A reset's own start and end are taken from the domain's reset as the
// design sees it, because a reset over the register bus lands a few
// microseconds after the request and lasts at least one round trip. Until
// it is seen to end, it ends at the latest time its bounds allow.
struct Disturbance {
    std::string kind;  // reset or clock_loss
    int domain = -1;
    double start_ns = 0, length_ns = 0, exempt_ns = 0;
    unsigned live_flag = 0;
    bool resync_after = false;
    bool resync_checked = false;
    bool forced = false;
    bool register_path = false;
    bool start_seen = false, end_seen = false;
    double seen_start_ns = 0, seen_end_ns = 0;
    bool input_set = false, input_cleared = false;

    bool begun() const { return kind != "reset" || start_seen; }
    double start() const { return start_seen ? seen_start_ns : start_ns; }
    double end() const {
        if (end_seen) return seen_end_ns;
        return start_seen ? latest_end() : start_ns + length_ns;
    }
    double latest_start() const { return start_ns + (register_path ? REQUEST_LIMIT_NS : ASSERT_LIMIT_NS); }
    double latest_end() const {
        return start_ns + length_ns + (register_path ? REQUEST_LIMIT_NS : RELEASE_LIMIT_NS);
    }
};

struct CaseConfig {
    std::string name, dir;
    int variant = 0, track_words = 4;
    unsigned exact_flags = 0;
    bool order_only = false;  // every record compared by sequence and T0 only
    double end_ns = 0;
    std::array<unsigned, 3> decision{};  // pt_threshold, z_window, pass_threshold
    std::vector<std::pair<uint32_t, uint32_t>> registers;  // written at the start
    std::vector<std::array<double, 3>> stalls;  // lane, start, length
    std::vector<std::array<double, 3>> errors;  // lane, start, count
    std::vector<Disturbance> disturbances;
    std::vector<std::string> covers;
    unsigned engine_budget = 0;  // clk_eng cycles from close to result header, 0 when not measured
};

CaseConfig read_case(const std::string &dir) {
    CaseConfig config;
    config.dir = dir;
    std::ifstream in(dir + "/case.cfg");
    if (!in) fatal("missing " + dir + "/case.cfg");
    std::string line;
    while (std::getline(in, line)) {
        std::istringstream words(line);
        std::string key;
        if (!(words >> key) || key[0] == '#') continue;
        if (key == "name") words >> config.name;
        else if (key == "variant") {
            std::string variant;
            words >> variant;
            config.variant = variant == "B";
            config.track_words = variant == "B" ? 3 : 4;
        } else if (key == "exact_flags") words >> std::hex >> config.exact_flags;
        else if (key == "end_ns") words >> config.end_ns;
        else if (key == "compare") {
            std::string mode;
            words >> mode;
            config.order_only = mode == "order";
        }
        else if (key == "decision") words >> config.decision[0] >> config.decision[1] >> config.decision[2];
        else if (key == "register") {
            uint32_t address, value;
            words >> std::hex >> address >> value;
            config.registers.push_back({address, value});
        }
        else if (key == "stall" || key == "errors") {
            std::array<double, 3> item{};
            words >> item[0] >> item[1] >> item[2];
            (key == "stall" ? config.stalls : config.errors).push_back(item);
        } else if (key == "reset" || key == "clock_loss") {
            Disturbance disturbance;
            disturbance.kind = key;
            if (key == "reset") {
                std::string domain;
                words >> domain;
                for (int index = 0; index < 8; index++)
                    if (domain == DOMAINS[index]) disturbance.domain = index;
                if (disturbance.domain < 0) fatal("unknown reset domain " + domain);
            }
            std::string flag, path;
            int resync = 0;
            words >> disturbance.start_ns >> disturbance.length_ns >> disturbance.exempt_ns >> flag >> resync >> path;
            disturbance.forced = path == "force";
            for (int bit = 0; bit < 11; bit++)
                if (flag == records::flag_name(bit)) disturbance.live_flag = 1u << bit;
            disturbance.resync_after = resync;
            config.disturbances.push_back(disturbance);
        } else if (key == "engine_budget") {
            words >> config.engine_budget;
        } else if (key == "covers") {
            std::string item;
            while (words >> item) config.covers.push_back(item);
        }
    }
    if (config.name.empty() || config.end_ns <= 0) fatal(dir + "/case.cfg has no name or end_ns");
    return config;
}

std::vector<std::vector<uint16_t>> read_symbols(const std::string &path, size_t columns) {
    std::ifstream in(path);
    if (!in) fatal("missing " + path);
    std::vector<std::vector<uint16_t>> out(columns);
    std::string line;
    while (std::getline(in, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream words(line);
        for (size_t column = 0; column < columns; column++) {
            unsigned code;
            if (!(words >> std::hex >> code)) fatal(path + ": short line");
            out[column].push_back(uint16_t(code));
        }
    }
    if (out[0].empty()) fatal(path + " has no symbols");
    return out;
}

struct Expected {
    unsigned sequence = 0;
    bool exact = false;
    std::vector<uint32_t> words;
    long long t0_ns = 0;
    long long mark_ns = 0;
    long long sent_ns = 0;
    int lost_hits = 0;
    bool received = false;
};

std::vector<Expected> read_expected(const std::string &dir) {
    std::vector<Expected> out;
    std::ifstream in(dir + "/records.txt");
    if (!in) fatal("missing " + dir + "/records.txt");
    std::string line;
    while (std::getline(in, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream words(line);
        Expected record;
        int exact;
        words >> std::hex >> record.sequence >> exact;
        record.exact = exact;
        uint32_t word;
        while (words >> std::hex >> word) record.words.push_back(word);
        if (record.words.size() < 3) fatal("short record line in " + dir + "/records.txt");
        out.push_back(record);
    }
    std::ifstream windows(dir + "/windows.txt");
    if (!windows) fatal("missing " + dir + "/windows.txt");
    std::map<unsigned, std::array<long long, 4>> times;
    while (std::getline(windows, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream words(line);
        long long sequence, t0, mark, close, hits, late, engine, cycles, done, sent;
        words >> sequence >> t0 >> mark >> close >> hits >> late >> engine >> cycles >> done >> sent;
        times[unsigned(sequence) & 0xFFFF] = {t0, sent, late, mark};
    }
    for (auto &record : out) {
        auto found = times.find(record.sequence);
        if (found == times.end()) fatal("windows.txt has no line for sequence " + std::to_string(record.sequence));
        record.t0_ns = found->second[0];
        record.sent_ns = found->second[1];
        record.lost_hits = int(found->second[2]);
        record.mark_ns = found->second[3];
    }
    return out;
}

// Record checker: matches every received record to the model's, in order
class Checker {
  public:
    void setup(CaseConfig *config, std::vector<Expected> expected) {
        config_ = config;
        expected_ = std::move(expected);
    }

    void error(const std::string &text) {
        errors++;
        if (errors <= 200) printf("ERROR %s\n", text.c_str());
        if (first_error.empty()) first_error = text;
    }

    void note(const std::string &text) { printf("note: %s\n", text.c_str()); }

    // Interval of model time in which records may be missing or differ
    bool exempt(long long t0_ns) const {
        for (auto &disturbance : config_->disturbances) {
            if (disturbance.exempt_ns <= 0) continue;
            if (t0_ns >= disturbance.start() - 20000.0 && t0_ns < disturbance.end() + disturbance.exempt_ns)
                return true;
        }
        return false;
    }

    void cut_record(uint64_t time_ps) {
        char text[120];
        snprintf(text, sizeof text, "a record was cut on the output lanes at %.3f us", time_ps * 1e-6);
        if (in_disturbance(time_ps)) note(text);
        else error(text);
    }

    bool in_disturbance(uint64_t time_ps) const {
        for (auto &disturbance : config_->disturbances)
            if (time_ps >= timebase.ps(disturbance.start()) && time_ps < timebase.ps(disturbance.end() + 25000.0))
                return true;
        return false;
    }

    void receive(const std::vector<uint32_t> &words, uint64_t end_ps) {
        received++;
        char text[400];
        std::string format = records::format_error(words, config_->track_words, config_->variant);
        unsigned sequence = words.size() >= 1 ? records::sequence_of(words) : 0;
        if (!format.empty()) {
            snprintf(text, sizeof text, "record %04x at %.3f us: %s", sequence, end_ps * 1e-6, format.c_str());
            error(text);
            return;
        }
        unsigned t0 = records::t0_of(words);
        unsigned flags = records::flags_of(words);

        // The design's numbering has no gaps unless records were lost on the
        // way out, and never goes back without RESYNC
        bool numbering_continues = have_last_ && sequence == ((last_sequence_ + 1) & 0xFFFF);
        if (have_last_ && sequence != ((last_sequence_ + 1) & 0xFFFF)) {
            unsigned step = (sequence - last_sequence_) & 0xFFFF;
            bool backwards = step == 0 || step >= 0x8000;
            snprintf(text, sizeof text, "record %04x follows %04x", sequence, last_sequence_);
            if (in_disturbance(end_ps) && !(backwards && !(flags & (1u << records::FLAG_RESYNC)))) note(text);
            else error(text);
        }
        have_last_ = true;
        last_sequence_ = sequence;

        // Match by T0 from the cursor on
        size_t match = cursor_;
        while (match < expected_.size() && match < cursor_ + 300 &&
               ((expected_[match].words[1] >> 14) != t0 || expected_[match].received))
            match++;
        if (match >= expected_.size() || match >= cursor_ + 300) {
            snprintf(text, sizeof text, "record %04x (T0 %u, flags %s) at %.3f us matches no expected record",
                     sequence, t0, records::flag_names(flags).c_str(), end_ps * 1e-6);
            error(text);
            return;
        }
        for (size_t skipped = cursor_; skipped < match; skipped++) {
            auto &lost = expected_[skipped];
            if (lost.received) continue;
            snprintf(text, sizeof text, "expected record %04x (T0 %lld ns) is missing", lost.sequence, lost.t0_ns);
            if (exempt(lost.t0_ns)) {
                note(text);
                if (!skipped_in_disturbance_) skipped_eng_only_ = true;
                skipped_in_disturbance_ = true;
                skipped_eng_only_ = skipped_eng_only_ && lost_to_eng_reset(lost);
            } else {
                error(text);
            }
            lost.received = true;
        }
        Expected &want = expected_[match];
        want.received = true;
        cursor_ = match + 1;
        matched++;

        // Deadline. It does not hold for a window live at a clk_eng reset:
        // its replay leaves after the reset ends (specification, reset
        // table), within the deadline of its arrival after the flush, which
        // REPLAY_FLUSH_NS bounds
        double latency = double(end_ps) - timebase.ps(double(want.t0_ns));
        double replay_limit_ps = 0;
        for (auto &disturbance : config_->disturbances)
            if (disturbance.begun() && disturbance.kind == "reset" && disturbance.domain == ENG &&
                want.mark_ns < disturbance.start() && double(end_ps) > timebase.ps(disturbance.start()))
                replay_limit_ps = std::max(replay_limit_ps,
                                           timebase.ps(disturbance.end() + REPLAY_FLUSH_NS) + DEADLINE_PS);
        worst_latency_ps = std::max(worst_latency_ps, latency);
        if (latency > DEADLINE_PS) {
            bool replay_in_time = replay_limit_ps > 0 && double(end_ps) <= replay_limit_ps;
            snprintf(text, sizeof text, "record %04x left %.3f us after its T0 (limit 20 us%s)", sequence,
                     latency * 1e-6, replay_in_time ? ", a replay after a clk_eng reset, in time" :
                     replay_limit_ps > 0 ? ", and later than 20 us after the clk_eng reset it was live at" : "");
            if (replay_in_time) note(text);
            else error(text);
        }

        // Flags the disturbances call for
        bool timeout_reported = false;
        for (auto &disturbance : config_->disturbances) {
            if (!disturbance.begun()) continue;
            double start_ps = timebase.ps(disturbance.start());
            // A window is live when its T0 mark came before the disturbance.
            // A later mark of an earlier T0 is lost or taken after the flush.
            // Records already in the output FIFO may still leave without the flag.
            if (disturbance.live_flag && want.mark_ns < disturbance.start() - 100.0 && end_ps > start_ps + 4e6 &&
                !(flags & disturbance.live_flag)) {
                snprintf(text, sizeof text, "record %04x was live at the %s of %s but lacks %s", sequence,
                         disturbance.kind.c_str(), disturbance.domain >= 0 ? DOMAINS[disturbance.domain] : "timing clock",
                         records::flag_name(__builtin_ctz(disturbance.live_flag)));
                error(text);
            }
            // Every T0 mark from the start of the disturbance on is either
            // lost or taken after the flush, so the first of them that has a
            // record is the first T0 after the flush (rule D10). Marks
            // within 100 ns of the start may still have been taken before.
            if (disturbance.resync_after && !disturbance.resync_checked &&
                want.mark_ns >= disturbance.start() + 100.0) {
                disturbance_resync_checked(disturbance, sequence, flags);
            }

            // A window that opens after the disturbance has the whole deadline
            if (!timeout_reported && want.t0_ns >= disturbance.end() && (flags & 1u) &&
                !(records::flags_of(want.words) & 1u)) {
                snprintf(text, sizeof text, "record %04x (T0 %lld ns) timed out after the %s had ended", sequence,
                         want.t0_ns, disturbance.kind.c_str());
                error(text);
                timeout_reported = true;
            }
        }
        if (skipped_in_disturbance_) {
            skipped_in_disturbance_ = false;
            // The scheduler saw those marks and counted them lost, and the
            // design never numbered them, so the next record must say so
            if (skipped_eng_only_ && numbering_continues && !(flags & (1u << records::FLAG_T0_LOST))) {
                snprintf(text, sizeof text, "record %04x is the first after T0s lost to a clk_eng reset but lacks T0_LOST",
                         sequence);
                error(text);
            } else if (!(flags & ((1u << records::FLAG_T0_LOST) | (1u << records::FLAG_RESYNC) |
                                  (1u << records::FLAG_CLOCK_LOSS) | (1u << records::FLAG_ENG_RESET)))) {
                note("the first record after lost T0s carries neither T0_LOST nor RESYNC");
            }
        }

        // Content
        // A case may declare some timing flags deterministic, such as
        // SHARED for a burst that leaves no free engine
        unsigned model_flags = records::flags_of(want.words);
        bool exact = want.exact || (want.lost_hits == 0 && (model_flags & TIMING_FLAGS & ~config_->exact_flags) == 0);
        if (exempt(want.t0_ns) || config_->order_only) exact = false;

        // The design numbers only the T0s it accepted, so after a disturbance
        // its sequence numbers may run at a new offset from the model's
        std::vector<uint32_t> reference = want.words;
        unsigned offset = (sequence - want.sequence) & 0xFFFF;
        if (offset != offset_) {
            snprintf(text, sizeof text, "record with T0 %u has sequence %04x, the model's is %04x", t0, sequence,
                     want.sequence);
            if (exempt(want.t0_ns) || since_disturbance_) note(text);
            else error(text);
            offset_ = offset;
        }
        since_disturbance_ = exempt(want.t0_ns);
        if (offset) reference = records::renumbered(reference, sequence);

        // Power-up is a clk_exp reset, so the first record carries RESYNC,
        // which the model does not know about
        bool first = powerup_resync && matched == 1;
        if (first) {
            reference = records::with_flags(reference, 1u << records::FLAG_RESYNC);
            if (!(flags & (1u << records::FLAG_RESYNC))) {
                snprintf(text, sizeof text, "record %04x is the first after power-up but lacks RESYNC", sequence);
                error(text);
            }
        }
        if (exact) {
            exact_compared++;
            if (words != reference) {
                snprintf(text, sizeof text, "record %04x (T0 %lld ns) differs from the model:", sequence, want.t0_ns);
                std::string message = text;
                for (auto &line : records::differences(words, reference, config_->track_words))
                    message += "\n      " + line;
                error(message);
            }
        } else {
            loose_compared++;
            if (first) model_flags |= 1u << records::FLAG_RESYNC;
            if (flags != model_flags && !exempt(want.t0_ns)) {
                snprintf(text, sizeof text, "record %04x flags %s, model %s (timing-dependent, not compared)",
                         sequence, records::flag_names(flags).c_str(), records::flag_names(model_flags).c_str());
                note(text);
            }
        }
        if (flags) {
            for (int bit = 0; bit < 11; bit++)
                if (flags >> bit & 1) flag_counts[bit]++;
        }
    }

    void disturbance_resync_checked(Disturbance &disturbance, unsigned sequence, unsigned flags) {
        disturbance.resync_checked = true;
        if (!(flags & (1u << records::FLAG_RESYNC))) {
            char text[160];
            snprintf(text, sizeof text, "record %04x is the first whose T0 mark follows the start of the %s but lacks RESYNC",
                     sequence, disturbance.kind.c_str());
            error(text);
        }
    }

    // A T0 whose mark came during a clk_eng reset or its flush, and during
    // no other disturbance that could have hidden the mark from the scheduler
    bool lost_to_eng_reset(const Expected &lost) const {
        bool eng = false;
        for (auto &disturbance : config_->disturbances) {
            if (!disturbance.begun() || lost.mark_ns < disturbance.start() ||
                lost.mark_ns >= disturbance.end() + disturbance.exempt_ns)
                continue;
            if (disturbance.kind == "reset" && disturbance.domain == ENG) eng = true;
            else return false;
        }
        return eng;
    }

    // Expected records not received yet
    size_t outstanding() const {
        size_t count = 0;
        for (auto &record : expected_)
            if (!record.received) count++;
        return count;
    }

    void finish() {
        for (auto &record : expected_) {
            if (record.received) continue;
            char text[160];
            snprintf(text, sizeof text, "expected record %04x (T0 %lld ns) never arrived", record.sequence,
                     record.t0_ns);
            if (exempt(record.t0_ns)) note(text);
            else error(text);
        }
    }

    size_t expected_count() const { return expected_.size(); }
    const std::vector<Expected> &expected() const { return expected_; }

    bool powerup_resync = false;
    int errors = 0;
    std::string first_error;
    size_t received = 0, matched = 0, exact_compared = 0, loose_compared = 0;
    double worst_latency_ps = 0;
    size_t flag_counts[11] = {};

  private:
    CaseConfig *config_ = nullptr;
    std::vector<Expected> expected_;
    size_t cursor_ = 0;
    bool have_last_ = false;
    unsigned last_sequence_ = 0;
    bool skipped_in_disturbance_ = false;
    bool skipped_eng_only_ = false;
    unsigned offset_ = 0;
    bool since_disturbance_ = false;
};

// Output lanes: bits sampled on the forwarded clock, comma alignment, 8b/10b
// decode and record framing
class Receiver {
  public:
    explicit Receiver(Checker &checker) : checker_(checker) {}

    void bit(uint64_t time_ps, const int bits[OUT_LANES]) {
        count_++;
        bool comma[OUT_LANES];
        int commas = 0;
        for (int lane = 0; lane < OUT_LANES; lane++) {
            history_[lane] = (history_[lane] << 1 | unsigned(bits[lane])) & 0xFFFFF;
            unsigned last = history_[lane] & 0x3FF;
            comma[lane] = last == 0x0FA || last == 0x305;  // K28.5, either disparity
            commas += comma[lane];
        }
        if (commas == OUT_LANES && (!aligned_ || (count_ - phase_) % 10 != 0)) {
            if (aligned_) {
                char text[120];
                // No reset or clock loss may move the symbol grid, the
                // framer's own reset included
                snprintf(text, sizeof text, "output lanes realigned at %.3f us", time_ps * 1e-6);
                checker_.error(text);
                if (in_record_) checker_.cut_record(time_ps);
                in_record_ = false;
            }
            aligned_ = true;
            phase_ = count_ % 10;
            for (auto &decoder : decoders_) decoder.reset();
        }
        if (!aligned_ || (count_ - phase_) % 10 != 0) return;
        symbol(time_ps);
    }

    bool aligned() const { return aligned_; }
    size_t code_errors = 0;

  private:
    void symbol(uint64_t time_ps) {
        uint8_t bytes[OUT_LANES];
        bool control[OUT_LANES];
        bool ok = true;
        for (int lane = 0; lane < OUT_LANES; lane++) {
            uint16_t code = uint16_t(history_[lane] & 0x3FF);
            if (!decoders_[lane].decode(code, bytes[lane], control[lane])) {
                ok = false;
                code_errors++;
                char text[120];
                snprintf(text, sizeof text, "output lane %d code or disparity error (%03x) at %.3f us", lane, code,
                         time_ps * 1e-6);
                checker_.error(text);
            }
        }
        if (!ok) {
            if (in_record_) checker_.cut_record(time_ps);
            in_record_ = false;
            return;
        }
        bool all_control = control[0] && control[1] && control[2] && control[3];
        bool any_control = control[0] || control[1] || control[2] || control[3];
        auto all = [&](uint8_t value) {
            return all_control && bytes[0] == value && bytes[1] == value && bytes[2] == value && bytes[3] == value;
        };
        char text[160];
        if (!in_record_) {
            if (all(line_code::K28_5)) return;
            if (all(line_code::K27_7)) {
                in_record_ = true;
                words_.clear();
                return;
            }
            snprintf(text, sizeof text, "unexpected symbols %02x %02x %02x %02x between records at %.3f us", bytes[0],
                     bytes[1], bytes[2], bytes[3], time_ps * 1e-6);
            checker_.error(text);
            return;
        }
        if (!any_control) {
            words_.push_back(uint32_t(bytes[0]) << 24 | uint32_t(bytes[1]) << 16 | uint32_t(bytes[2]) << 8 | bytes[3]);
            if (words_.size() > 80) {
                checker_.error("record longer than 80 words");
                in_record_ = false;
            }
            return;
        }
        in_record_ = false;
        if (all(line_code::K29_7)) {
            // The end symbol has left once its last bit has
            checker_.receive(words_, time_ps + 1000);
            return;
        }
        if (all(line_code::K28_5)) {
            checker_.cut_record(time_ps);
            return;
        }
        snprintf(text, sizeof text, "unexpected symbols %02x %02x %02x %02x inside a record at %.3f us", bytes[0],
                 bytes[1], bytes[2], bytes[3], time_ps * 1e-6);
        checker_.error(text);
    }

    Checker &checker_;
    unsigned history_[OUT_LANES] = {};
    line_code::Decoder decoders_[OUT_LANES];
    uint64_t count_ = 0;
    uint64_t phase_ = 0;
    bool aligned_ = false;
    bool in_record_ = false;
    std::vector<uint32_t> words_;
};

// Record transmitter for the checker's own test: sends the records of a
// stimulus folder at the model's send times, one bit per lane every 2 ns
class LoopbackFramer {
  public:
    void setup(const std::vector<Expected> &source) {
        for (auto &record : source) queue_.push_back({record.sent_ns, record.words});
    }
    // One bit per lane for the next 2 ns
    void next(uint64_t time_ps, int bits[OUT_LANES]) {
        if (position_ >= 10) {
            position_ = 0;
            load(time_ps);
        }
        for (int lane = 0; lane < OUT_LANES; lane++) bits[lane] = codes_[lane] >> (9 - position_) & 1;
        position_++;
    }
    bool done() const { return next_record_ >= queue_.size() && symbols_.empty(); }

  private:
    void load(uint64_t time_ps) {
        if (symbols_.empty() && next_record_ < queue_.size() &&
            timebase.ps(double(queue_[next_record_].first)) <= double(time_ps)) {
            auto &words = queue_[next_record_++].second;
            symbols_.push_back({line_code::K27_7, true});
            for (auto word : words) symbols_.push_back({word, false});
            symbols_.push_back({line_code::K29_7, true});
        }
        std::pair<uint32_t, bool> item{line_code::K28_5, true};
        if (!symbols_.empty()) {
            item = symbols_.front();
            symbols_.erase(symbols_.begin());
        }
        for (int lane = 0; lane < OUT_LANES; lane++) {
            uint8_t byte = item.second ? uint8_t(item.first) : uint8_t(item.first >> (24 - 8 * lane));
            codes_[lane] = line_code::encode(byte, item.second, disparity_[lane]);
        }
    }

    std::vector<std::pair<long long, std::vector<uint32_t>>> queue_;
    size_t next_record_ = 0;
    std::vector<std::pair<uint32_t, bool>> symbols_;
    uint16_t codes_[OUT_LANES] = {};
    int disparity_[OUT_LANES] = {-1, -1, -1, -1};
    int position_ = 10;
};

// A flipped bit must not form a comma off the symbol grid, because the lane
// would take that as a slip and retrain
bool stray_comma(const std::vector<uint16_t> &codes, size_t index, uint16_t flip) {
    uint64_t bits = 0;
    for (size_t at = index - 1; at <= index + 1; at++)
        bits = bits << 10 | (at == index ? codes[at] ^ flip : codes[at]);
    for (int start = 1; start < 30 - 7; start++) {
        if (start == 10 || start == 20) continue;
        unsigned seven = unsigned(bits >> (30 - 7 - start)) & 0x7F;
        if (seven == 0x1F || seven == 0x60) return true;
    }
    return false;
}

void apply_stimulus_changes(std::vector<SerialDriver> &lanes, const CaseConfig &config, unsigned seed) {
    // Stalls: the concentrator sends idle for a while and then carries on
    // where it stopped. An even number of idle slots keeps the disparity.
    for (auto &stall : config.stalls) {
        auto &stream = lanes[size_t(stall[0])].stream;
        size_t slot = size_t(stall[1] / 80.0);
        size_t slots = size_t(stall[2] / 80.0) & ~size_t(1);
        stream.insert_idle(stream.model_start() + 4 * slot, slots);
        printf("stall: lane %d idle for %zu slots from %.0f ns\n", int(stall[0]), slots, stall[1]);
    }

    // Code errors: one bit flipped in an idle slot that sits between idle
    // slots, so no hit word is lost and the model's records still hold
    std::mt19937 rng(seed);
    for (auto &burst : config.errors) {
        auto &codes = lanes[size_t(burst[0])].stream.codes();
        size_t start = lanes[size_t(burst[0])].stream.model_start();
        size_t slot = size_t(burst[1] / 80.0);
        int placed = 0;
        auto idle = [&](size_t at) {
            return start + 4 * at + 3 < codes.size() && (codes[start + 4 * at] == 0x0FA || codes[start + 4 * at] == 0x305);
        };
        while (placed < int(burst[2]) && start + 4 * (slot + 3) < codes.size()) {
            size_t index = start + 4 * slot + 2;
            uint16_t flip = uint16_t(1u << (rng() % 10));
            if (idle(slot - 1) && idle(slot) && idle(slot + 1) && idle(slot + 2) &&
                !stray_comma(codes, index, flip)) {
                codes[index] ^= flip;
                printf("error: lane %d symbol %zu flipped in model slot %zu\n", int(burst[0]), index - start, slot);
                placed++;
                slot += 20;
            } else {
                slot++;
            }
        }
        if (placed < int(burst[2])) printf("note: only %d of %d code errors placed on lane %d\n", placed,
                                           int(burst[2]), int(burst[0]));
    }
}

std::string microseconds(double time_ps) {
    char text[40];
    snprintf(text, sizeof text, "%.3f us", time_ps * 1e-6);
    return text;
}

double elapsed_seconds(std::chrono::steady_clock::time_point since) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - since).count();
}

void print_summary(const CaseConfig &config, const Checker &checker, const Receiver &receiver, double sim_us,
                   double wall_s) {
    printf("summary %s: %zu records received, %zu expected, %zu compared bit for bit, %zu by sequence and T0\n",
           config.name.c_str(), checker.received, checker.expected_count(), checker.exact_compared,
           checker.loose_compared);
    std::string flags;
    for (int bit = 0; bit < 11; bit++)
        if (checker.flag_counts[bit])
            flags += std::string(" ") + records::flag_name(bit) + " " + std::to_string(checker.flag_counts[bit]);
    printf("summary %s: worst record latency %.3f us after T0, output aligned %s, flags:%s\n", config.name.c_str(),
           checker.worst_latency_ps * 1e-6, receiver.aligned() ? "yes" : "no", flags.empty() ? " none" : flags.c_str());
    printf("summary %s: %.1f us simulated in %.1f s (%.2f us/s)\n", config.name.c_str(), sim_us, wall_s,
           wall_s > 0 ? sim_us / wall_s : 0.0);
    if (checker.errors) printf("FAIL %s: %d errors, first: %s\n", config.name.c_str(), checker.errors,
                                  checker.first_error.c_str());
    else printf("PASS %s\n", config.name.c_str());
}

// Engine time of every window, from its close on the window bus to its
// result header on the record bus
class EngineTimes {
  public:
    void close(unsigned tag, uint64_t time_ps, uint32_t cycle) { closes_[tag] = {time_ps, cycle}; }

    void header(uint32_t word, uint64_t time_ps, uint32_t cycle) {
        unsigned tag = word >> 25, status = word >> 17 & 0xFF, tracks = word >> 12 & 0x1F;
        auto found = closes_.find(tag);
        if (found == closes_.end()) return;
        if (status & 1u) aborted++;
        else windows_.push_back({tag, tracks, double(time_ps - found->second.first) * 1e-3,
                                 cycle - found->second.second});
        closes_.erase(found);
    }

    // Table by track count, and an error for every row whose mean is over
    // the budget, as the specification's engine budget is a mean
    void report(Checker &checker, unsigned budget, size_t expected) {
        printf("engine time from window close to result header, budget %u clk_eng cycles\n", budget);
        for (auto &window : windows_)
            printf("engine window tag %u: %u tracks, %.2f us, %u cycles\n", window.tag, window.tracks,
                   window.ns * 1e-3, window.cycles);
        std::map<unsigned, std::vector<const Window *>> rows;
        for (auto &window : windows_) rows[window.tracks].push_back(&window);
        printf("engine tracks  windows  min us  mean us  max us  min cycles  mean cycles  max cycles\n");
        for (auto &[tracks, row] : rows) {
            double low = INFINITY, high = 0, sum = 0, cycles_sum = 0;
            unsigned cycles_low = UINT32_MAX, cycles_high = 0;
            for (auto *window : row) {
                low = std::min(low, window->ns);
                high = std::max(high, window->ns);
                sum += window->ns;
                cycles_low = std::min(cycles_low, window->cycles);
                cycles_high = std::max(cycles_high, window->cycles);
                cycles_sum += window->cycles;
            }
            double mean_cycles = cycles_sum / double(row.size());
            printf("engine %6u  %7zu  %6.2f  %7.2f  %6.2f  %10u  %11.0f  %10u\n", tracks, row.size(), low * 1e-3,
                   sum / double(row.size()) * 1e-3, high * 1e-3, cycles_low, mean_cycles, cycles_high);
            if (mean_cycles > double(budget)) {
                char text[160];
                snprintf(text, sizeof text, "windows of %u tracks take %.0f clk_eng cycles from close to result "
                         "header on average, budget %u", tracks, mean_cycles, budget);
                checker.error(text);
            }
        }

        // Least squares over every window: cycles against tracks
        double n = double(windows_.size()), sx = 0, sy = 0, sxx = 0, sxy = 0;
        for (auto &window : windows_) {
            sx += window.tracks;
            sy += window.cycles;
            sxx += double(window.tracks) * window.tracks;
            sxy += double(window.tracks) * window.cycles;
        }
        if (windows_.size() >= 2 && n * sxx - sx * sx > 0) {
            double slope = (n * sxy - sx * sy) / (n * sxx - sx * sx);
            printf("engine each track adds %.0f clk_eng cycles (least squares over %zu windows, %.0f cycles at no "
                   "track)\n", slope, windows_.size(), (sy - slope * sx) / n);
        }
        if (aborted) checker.error(std::to_string(aborted) + " windows were answered with an abort acknowledgment");
        if (windows_.size() != expected)
            checker.error("engine time measured for " + std::to_string(windows_.size()) + " windows, " +
                          std::to_string(expected) + " expected");
    }

  private:
    struct Window {
        unsigned tag, tracks;
        double ns;
        uint32_t cycles;
    };
    std::map<unsigned, std::pair<uint64_t, uint32_t>> closes_;
    std::vector<Window> windows_;
    size_t aborted = 0;
};

// Checker test without the design: the records of another folder are sent
int run_loopback(CaseConfig &config) {
    Checker checker;
    Receiver receiver(checker);
    checker.setup(&config, read_expected(config.dir));
    std::string source_dir = options.loopback_source.empty() ? config.dir : options.loopback_source;
    auto source = read_expected(source_dir);
    LoopbackFramer framer;
    framer.setup(source);

    auto started = std::chrono::steady_clock::now();
    double end_ps = timebase.ps(config.end_ns);
    uint64_t now = uint64_t(timebase.ps(-timebase.prefix_ns()));
    while (double(now) < end_ps) {
        int bits[OUT_LANES];
        framer.next(now, bits);
        receiver.bit(now, bits);
        now += 2000;
        if (framer.done() && checker.outstanding() == 0) break;
    }
    checker.finish();
    print_summary(config, checker, receiver, (double(now) - timebase.ps(-timebase.prefix_ns())) * 1e-6,
                  elapsed_seconds(started));
    return checker.errors ? 1 : 0;
}

#ifndef TB_LOOPBACK_ONLY

// The design and every pin source
class Bench {
  public:
    Bench(int argc, char **argv) : context_(new VerilatedContext) {
        context_->commandArgs(argc, argv);
        top_.reset(new Vtb_top{context_.get(), "tb"});
        if (context_->timeprecision() != -12) fatal("the design must be built with 1 ps time precision");
        for (int lane = 0; lane < LANES; lane++) lanes_.emplace_back(false, lane);
        link_.reset(new SerialDriver(true, LANES));
    }

    void start(size_t prefix_slots) {
        for (auto &lane : lanes_) {
            lane.stream.prefix(prefix_slots);
            lane.setup(options.seed);
        }
        // The link's slot is two lane slots long
        link_->stream.prefix(prefix_slots / 2);
        link_->setup(options.seed);
        link_clock_.setup();
        osc_.setup(25.0, options.osc_ppm, 3217.0, 470.0);
        rxc_.setup(125.0, options.rxc_ppm, 1111.0, 230.0);
        top_->force_reset = 0;
        top_->probe_enable = 0;
        top_->phy_int_n = 1;
        top_->rgmii_rx_ctl = 0;
        top_->rgmii_rxd = 0;
        drive();
        top_->eval();
    }

    // Runs until simulation time reaches stop_ps or done() says so
    template <typename Done>
    void run(uint64_t stop_ps, Done done) {
        while (true) {
            uint64_t next = stop_ps;
            for (auto &lane : lanes_) next = std::min(next, lane.next_time);
            next = std::min({next, link_->next_time, link_clock_.next_time, osc_.next_time, rxc_.next_time,
                             sample_time_, action_time(), rx_update_time_, tx_sample_time_});
            if (top_->eventsPending()) next = std::min(next, top_->nextTimeSlot());
            if (next >= stop_ps) {
                context_->time(stop_ps);
                top_->eval();
                break;
            }
            context_->time(next);
            for (auto &lane : lanes_)
                if (lane.next_time == next) lane.fire();
            if (link_->next_time == next) link_->fire();
            if (link_clock_.next_time == next) link_clock_.fire();
            if (osc_.next_time == next) osc_.fire();
            if (rxc_.next_time == next) {
                rxc_.fire();
                rx_update_time_ = next + 2000;
                rx_update_rising_ = rxc_.level;
            }
            if (rx_update_time_ == next) {
                rx_update_time_ = NEVER;
                ethernet.rxc_edge(rx_update_rising_);
            }
            if (tx_sample_time_ == next) {
                tx_sample_time_ = NEVER;
                ethernet.tx_sample(next, tx_sample_rising_, top_->rgmii_txd, top_->rgmii_tx_ctl);
            }
            while (!actions_.empty() && actions_.front().first <= next) {
                actions_.front().second();
                actions_.erase(actions_.begin());
            }
            if (sample_time_ == next) sample();
            drive();
            top_->eval();
            observe(next);
            if (done()) break;
        }
    }

    void schedule(uint64_t time_ps, std::function<void()> action) {
        time_ps = std::max(time_ps, now() + 1);
        auto at = std::upper_bound(actions_.begin(), actions_.end(), time_ps,
                                   [](uint64_t t, const auto &item) { return t < item.first; });
        actions_.insert(at, {time_ps, std::move(action)});
    }

    uint64_t now() const { return context_->time(); }
    std::vector<SerialDriver> &lanes() { return lanes_; }
    SerialDriver &link() { return *link_; }
    Vtb_top &top() { return *top_; }
    VerilatedContext &context() { return *context_; }
    void attach(Receiver *receiver) { receiver_ = receiver; }

    std::function<void(int, uint64_t)> on_reset_assert, on_reset_release;
    std::function<void(int, bool, uint64_t)> on_reset_input;
    std::function<void(unsigned, uint64_t, uint32_t)> on_close;
    std::function<void(uint32_t, uint64_t, uint32_t)> on_header;
    ethernet::Port ethernet;

  private:
    uint64_t action_time() const { return actions_.empty() ? NEVER : actions_.front().first; }

    void drive() {
        unsigned pins = 0;
        for (int lane = 0; lane < LANES; lane++) pins |= unsigned(lanes_[size_t(lane)].level) << lane;
        top_->lane_p = uint16_t(pins);
        top_->tlink_dat_p = uint8_t(link_->level);
        top_->tlink_clk_p = uint8_t(link_clock_.level);
        top_->osc_25m = uint8_t(osc_.level);
        top_->rgmii_rxc = uint8_t(rxc_.level);
        top_->rgmii_rxd = ethernet.data;
        top_->rgmii_rx_ctl = ethernet.control;
    }

    void observe(uint64_t time_ps) {
        int clock = top_->out_clk_p;
        if (clock != out_clock_) {
            out_clock_ = clock;
            sample_time_ = time_ps + 1000;
        }
        int txc = top_->rgmii_txc;
        if (txc != tx_clock_) {
            tx_clock_ = txc;
            tx_sample_time_ = time_ps + 2000;
            tx_sample_rising_ = txc;
        }
        unsigned inputs = top_->soft_reset_in;
        if (inputs != reset_inputs_) {
            for (int domain = 0; domain < 8; domain++)
                if ((inputs ^ reset_inputs_) >> domain & 1 && on_reset_input)
                    on_reset_input(domain, inputs >> domain & 1, time_ps);
            reset_inputs_ = inputs;
        }
        if (top_->close_count != close_count_) {
            close_count_ = top_->close_count;
            if (on_close) on_close(top_->close_tag, time_ps, top_->eng_cycles);
        }
        if (top_->header_count != header_count_) {
            header_count_ = top_->header_count;
            if (on_header) on_header(top_->header_word, time_ps, top_->eng_cycles);
        }
        unsigned resets = top_->domain_reset_n;
        if (resets != domain_resets_) {
            for (int domain = 0; domain < 8; domain++) {
                bool now = resets >> domain & 1, before = domain_resets_ >> domain & 1;
                if (now && !before && on_reset_release) on_reset_release(domain, time_ps);
                if (!now && before && on_reset_assert) on_reset_assert(domain, time_ps);
            }
            domain_resets_ = resets;
        }
    }

    void sample() {
        sample_time_ = NEVER;
        if (!receiver_) return;
        int bits[OUT_LANES];
        for (int lane = 0; lane < OUT_LANES; lane++) bits[lane] = top_->out_dat_p >> lane & 1;
        receiver_->bit(context_->time(), bits);
    }

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_top> top_;
    std::vector<SerialDriver> lanes_;
    std::unique_ptr<SerialDriver> link_;
    LinkClock link_clock_;
    FreeClock osc_, rxc_;
    std::vector<std::pair<uint64_t, std::function<void()>>> actions_;
    uint64_t sample_time_ = NEVER;
    int out_clock_ = 0;
    uint64_t rx_update_time_ = NEVER, tx_sample_time_ = NEVER;
    bool rx_update_rising_ = false, tx_sample_rising_ = false;
    int tx_clock_ = 0;
    unsigned domain_resets_ = 0;
    unsigned reset_inputs_ = 0;
    unsigned close_count_ = 0, header_count_ = 0;
    Receiver *receiver_ = nullptr;
};

// Reset of one domain by forcing the soft reset input of the clock block
void force_reset(Bench &bench, int domain, uint64_t start, uint64_t end) {
    auto &top = bench.top();
    bench.schedule(start, [&top, domain] {
        top.force_reset = uint8_t(top.force_reset | 1u << domain);
        printf("reset %s forced at %.3f us\n", DOMAINS[domain], top.contextp()->time() * 1e-6);
    });
    bench.schedule(end, [&top, domain] {
        top.force_reset = uint8_t(top.force_reset & ~(1u << domain));
        printf("reset %s input released at %.3f us\n", DOMAINS[domain], top.contextp()->time() * 1e-6);
    });
}

// Register accesses of a case over Ethernet. A soft reset is set and
// cleared through SOFT_RESET, and the request that clears it goes on with
// reads of a register in the domain, so that the first reads after the reset
// ends are seen.
class Registers {
  public:
    Registers(Bench &bench, Checker &checker) : bench_(bench), checker_(checker) {}

    // The board's ID, and the decision thresholds the model used
    void start(const CaseConfig &config) {
        auto &decision = config.decision;
        std::vector<ethernet::Operation> operations{{false, SYSTEM_ID, 0},
                                                    {true, MERGER_PT_THRESHOLD, decision[0]},
                                                    {true, MERGER_Z_WINDOW, decision[1]},
                                                    {true, MERGER_PASS_THRESHOLD, decision[2]}};
        for (auto &write : config.registers) operations.push_back({true, write.first, write.second});
        bench_.ethernet.request(sequence_++, operations, [this](uint64_t time_ps, const auto &answers) {
            uint32_t id = 0x0C07E000u | unsigned(TB_VARIANT == 'B');
            if (answers.size() < 4 || answers[0].error || answers[0].data != id)
                checker_.error("the system ID does not read back over Ethernet");
            for (size_t index = 1; index < answers.size(); index++)
                if (answers[index].error) checker_.error("a register write at the start of the case failed");
            printf("registers: ID read, decision thresholds and %zu more registers written, reply at %.3f us\n",
                   answers.size() - 4, time_ps * 1e-6);
        });
    }

    // The write that sets a bit has taken effect when its reply arrives, and
    // the reset asserts asynchronously, so by then the clock block's input
    // must be set (the clk_eth bit aside, which acts later on purpose). The
    // write that clears it must likewise have cleared the input.
    void reset_domain(Disturbance &disturbance, uint64_t start, uint64_t end) {
        int domain = disturbance.domain;
        unsigned bit = unsigned(SOFT_RESET_BIT[domain]);
        if (domain == ETH) {
            // The clk_eth soft reset clears itself and starts 16,384 cycles
            // after its write, so the write goes out that much earlier
            uint64_t early = start > ETH_RESET_DELAY_PS ? start - ETH_RESET_DELAY_PS : 0;
            bench_.schedule(early, [this] {
                write_then(SYSTEM_SCRATCH, 0x5A5A5A5A, "scratch written");
                request({{true, SYSTEM_SOFT_RESET, 1u << 6}}, "clk_eth soft reset written");
            });
            return;
        }
        Disturbance *reset = &disturbance;
        bench_.schedule(start, [this, bit, domain, reset] {
            mask_ |= 1u << bit;
            printf("reset %s set in SOFT_RESET at %.3f us\n", DOMAINS[domain], bench_.now() * 1e-6);
            request({{true, SYSTEM_SOFT_RESET, mask_}}, "SOFT_RESET set", [this, domain, reset](uint64_t time_ps) {
                if (!reset->input_set)
                    checker_.error(std::string("the write of SOFT_RESET that sets the ") + DOMAINS[domain] +
                                   " bit was answered at " + microseconds(time_ps) +
                                   ", and the clock block's reset input of the domain is still clear");
            });
        });
        bench_.schedule(end, [this, bit, domain, reset] {
            mask_ &= ~(1u << bit);
            printf("reset %s cleared in SOFT_RESET at %.3f us\n", DOMAINS[domain], bench_.now() * 1e-6);
            std::vector<ethernet::Operation> operations{{true, SYSTEM_SOFT_RESET, mask_}};
            for (int read = 0; read < 24; read++) operations.push_back({false, PROBE[domain], 0});
            bench_.ethernet.request(sequence_++, operations, [this, domain, reset](uint64_t time_ps, const auto &answers) {
                if (reset->input_set && !reset->input_cleared)
                    checker_.error(std::string("the write of SOFT_RESET that clears the ") + DOMAINS[domain] +
                                   " bit was answered at " + microseconds(time_ps) +
                                   ", and the clock block's reset input of the domain is still set");
                probe_answers(domain, time_ps, answers);
            });
        });
    }

    // clk_eth came out of its own reset: SCRATCH must be back at zero
    void after_reset(int domain) {
        if (!TB_REGISTER_BUS || domain != ETH) return;
        bench_.ethernet.request(sequence_++, {{false, SYSTEM_SCRATCH, 0}}, [this](uint64_t, const auto &answers) {
            if (answers.size() != 1 || answers[0].error || answers[0].data != 0)
                checker_.error("SCRATCH after the clk_eth reset is not 0 or the read failed");
            else
                printf("register access after the clk_eth reset: SCRATCH reads 0\n");
        });
    }

    void finish() {
        if (bench_.ethernet.outstanding())
            checker_.error(std::to_string(bench_.ethernet.outstanding()) + " register requests got no reply");
        if (bench_.ethernet.bad_frames)
            checker_.error("malformed Ethernet frames from the board, last: " + bench_.ethernet.last_problem);
    }

  private:
    void request(std::vector<ethernet::Operation> operations, std::string what,
                 std::function<void(uint64_t)> then = nullptr) {
        bench_.ethernet.request(sequence_++, operations, [this, what, then](uint64_t time_ps, const auto &answers) {
            for (auto &answer : answers)
                if (answer.error) checker_.error("register write failed: " + what);
            if (then) then(time_ps);
        });
    }

    void write_then(uint32_t address, uint32_t data, std::string what) {
        request({{true, address, data}}, what);
    }

    // Reads answer errors while the domain is still in reset, and must
    // answer ok from the first one after it
    void probe_answers(int domain, uint64_t time_ps, const std::vector<ethernet::Answer> &answers) {
        if (answers.empty() || answers[0].error) checker_.error("SOFT_RESET clear failed");
        int first_ok = -1;
        for (size_t index = 1; index < answers.size(); index++) {
            if (!answers[index].error && first_ok < 0) first_ok = int(index);
            if (answers[index].error && first_ok >= 0) {
                checker_.error(std::string("register read in ") + DOMAINS[domain] +
                               " failed after an earlier one had succeeded");
                break;
            }
        }
        if (first_ok < 0)
            printf("note: all %zu reads in %s after its reset answered errors\n", answers.size() - 1,
                   DOMAINS[domain]);
        else
            printf("register access after the %s reset: read %d of %zu is the first to succeed (%08x), reply at "
                   "%.3f us\n",
                   DOMAINS[domain], first_ok, answers.size() - 1, answers[size_t(first_ok)].data, time_ps * 1e-6);
    }

    Bench &bench_;
    Checker &checker_;
    unsigned mask_ = 0;
    uint16_t sequence_ = 0x100;
};

void load_case(Bench &bench, const CaseConfig &config) {
    // Clock losses all lie after the fork, so the drivers only see them from here on
    for (auto &disturbance : config.disturbances)
        if (disturbance.kind == "clock_loss")
            clock_losses.push_back({disturbance.start_ns, disturbance.start_ns + disturbance.length_ns});
    auto lane_codes = read_symbols(config.dir + "/lanes.sym", LANES);
    auto link_codes = read_symbols(config.dir + "/timing.sym", 1);
    for (int lane = 0; lane < LANES; lane++) {
        auto &stream = bench.lanes()[size_t(lane)].stream;
        if (stream.size() != stream.model_start()) fatal("lane stream already past the prefix");
        for (auto code : lane_codes[size_t(lane)]) stream.append(code);
        stream.set_extendable(true);
    }
    for (auto code : link_codes[0]) bench.link().stream.append(code);
    bench.link().stream.set_extendable(true);
    apply_stimulus_changes(bench.lanes(), config, options.seed);
    for (auto &lane : bench.lanes()) lane.reseed(options.seed + std::hash<std::string>{}(config.name) % 1000);
}

int run_case(Bench &bench, CaseConfig &config, const std::string &coverage_file) {
    Checker checker;
    Receiver receiver(checker);
    checker.setup(&config, read_expected(config.dir));
    checker.powerup_resync = true;
    bench.attach(&receiver);
    load_case(bench, config);
    printf("case %s: %zu expected records, covers %s\n", config.name.c_str(), checker.expected_count(),
           [&] {
               std::string text;
               for (auto &item : config.covers) text += item + " ";
               return text;
           }().c_str());
    printf("case %s: register bus %s\n", config.name.c_str(),
           TB_REGISTER_BUS ? "present" : "absent, domain resets are forced on the reset synchronizer inputs");

    // Disturbances
    std::vector<Disturbance> &disturbances = config.disturbances;
    Registers registers(bench, checker);
    if (TB_REGISTER_BUS) registers.start(config);
    else if (!config.registers.empty()) checker.error("the case writes registers, and the top has no register bus");
    for (auto &disturbance : disturbances) {
        if (disturbance.kind != "reset") continue;
        int domain = disturbance.domain;
        uint64_t start = uint64_t(timebase.ps(disturbance.start_ns));
        uint64_t end = uint64_t(timebase.ps(disturbance.start_ns + disturbance.length_ns));
        disturbance.register_path = TB_REGISTER_BUS && SOFT_RESET_BIT[domain] >= 0 && !disturbance.forced;
        if (disturbance.register_path)
            registers.reset_domain(disturbance, start, end);
        else
            force_reset(bench, domain, start, end);

        // A reset that never asserts or never ends fails the case, and from
        // then on counts as having begun at its time in the case or ended at
        // the latest time its bounds allow, so every exemption stays finite
        Disturbance *reset = &disturbance;
        bench.schedule(uint64_t(timebase.ps(reset->latest_start())), [&checker, reset] {
            if (reset->start_seen) return;
            checker.error(std::string("reset of ") + DOMAINS[reset->domain] + " requested at " +
                          microseconds(timebase.ps(reset->start_ns)) + " did not assert by " +
                          microseconds(timebase.ps(reset->latest_start())));
            reset->start_seen = true;
            reset->seen_start_ns = reset->start_ns;
        });
        bench.schedule(uint64_t(timebase.ps(reset->latest_end())), [&checker, reset] {
            if (reset->end_seen) return;
            if (reset->input_set)
                checker.error(std::string("reset of ") + DOMAINS[reset->domain] + " requested until " +
                              microseconds(timebase.ps(reset->start_ns + reset->length_ns)) +
                              " did not end by " + microseconds(timebase.ps(reset->latest_end())));
            reset->end_seen = true;
            reset->seen_end_ns = reset->latest_end();
        });
    }

    // The clock block's reset inputs: each change belongs to the earliest
    // reset of the domain that is due and has not made that change yet
    bench.on_reset_input = [&](int domain, bool set, uint64_t time_ps) {
        double now_ns = timebase.ns(double(time_ps));
        for (auto &disturbance : disturbances) {
            if (disturbance.kind != "reset" || disturbance.domain != domain) continue;
            Disturbance *reset = &disturbance;
            if (set && !reset->input_set && now_ns + 1.0 > reset->start_ns) {
                reset->input_set = true;
                bench.schedule(time_ps + uint64_t(ASSERT_LIMIT_NS * 1000.0), [&checker, reset, time_ps] {
                    if (!reset->start_seen)
                        checker.error(std::string("reset input of ") + DOMAINS[reset->domain] + " set at " +
                                      microseconds(double(time_ps)) + ", and the domain's reset did not assert "
                                      "within " + std::to_string(int(ASSERT_LIMIT_NS)) + " ns");
                });
                return;
            }
            if (!set && reset->input_set && !reset->input_cleared) {
                reset->input_cleared = true;
                bench.schedule(time_ps + uint64_t(RELEASE_LIMIT_NS * 1000.0), [&checker, reset, time_ps] {
                    if (!reset->end_seen)
                        checker.error(std::string("reset input of ") + DOMAINS[reset->domain] + " cleared at " +
                                      microseconds(double(time_ps)) + ", and the domain's reset did not end "
                                      "within " + std::to_string(int(RELEASE_LIMIT_NS)) + " ns");
                });
                return;
            }
        }
    };

    // Engine time
    EngineTimes engine_times;
    bench.top().probe_enable = config.engine_budget > 0;
    bench.on_close = [&](unsigned tag, uint64_t time_ps, uint32_t cycle) { engine_times.close(tag, time_ps, cycle); };
    bench.on_header = [&](uint32_t word, uint64_t time_ps, uint32_t cycle) {
        engine_times.header(word, time_ps, cycle);
    };

    // Each reset seen in its domain belongs to the earliest disturbance of
    // that domain that is due and not yet seen
    bench.on_reset_assert = [&](int domain, uint64_t time_ps) {
        for (auto &disturbance : disturbances)
            if (disturbance.kind == "reset" && disturbance.domain == domain && !disturbance.start_seen &&
                double(time_ps) + 1000.0 > timebase.ps(disturbance.start_ns)) {
                disturbance.start_seen = true;
                disturbance.seen_start_ns = timebase.ns(double(time_ps));
                printf("reset %s began in its domain at %.3f us (T0 time %.0f ns)\n", DOMAINS[domain], time_ps * 1e-6,
                       disturbance.seen_start_ns);
                return;
            }
    };
    bench.on_reset_release = [&](int domain, uint64_t time_ps) {
        for (auto &disturbance : disturbances)
            if (disturbance.kind == "reset" && disturbance.domain == domain && disturbance.start_seen &&
                !disturbance.end_seen) {
                disturbance.end_seen = true;
                disturbance.seen_end_ns = timebase.ns(double(time_ps));
                printf("reset %s ended in its domain at %.3f us (T0 time %.0f ns)\n", DOMAINS[domain], time_ps * 1e-6,
                       disturbance.seen_end_ns);
                registers.after_reset(domain);
                return;
            }
    };

    auto started = std::chrono::steady_clock::now();
    uint64_t begin = bench.now();
    double last_t0 = 0;
    for (auto &record : checker.expected()) last_t0 = std::max(last_t0, double(record.t0_ns));
    double stop_ns = std::max(config.end_ns, last_t0 + 25000.0);
    for (auto &disturbance : disturbances)
        if (disturbance.kind == "reset") stop_ns = std::max(stop_ns, disturbance.latest_end() + 1000.0);
    uint64_t stop = uint64_t(timebase.ps(stop_ns));
    uint64_t report_every = 50000000, next_report = begin + report_every;
    bench.run(stop, [&] {
        if (bench.now() >= next_report) {
            next_report += report_every;
            printf("progress %s: %.1f us, %zu records, %d errors, %.1f s\n", config.name.c_str(),
                   bench.now() * 1e-6, checker.received, checker.errors, elapsed_seconds(started));
            fflush(stdout);
        }
        return checker.outstanding() == 0 && double(bench.now()) > timebase.ps(last_t0 + 21000.0) &&
               std::all_of(disturbances.begin(), disturbances.end(),
                           [](const Disturbance &item) { return item.kind != "reset" || item.end_seen; });
    });
    for (auto &disturbance : disturbances)
        if (disturbance.kind == "reset" && !disturbance.end_seen)
            checker.error(std::string("reset of ") + DOMAINS[disturbance.domain] + " requested at " +
                          microseconds(timebase.ps(disturbance.start_ns)) + " had not " +
                          (disturbance.start_seen ? "ended" : "asserted") + " when the simulation ended");
    checker.finish();
    registers.finish();
    if (config.engine_budget) engine_times.report(checker, config.engine_budget, checker.expected_count());
    if (checker.received < checker.expected_count())
        printf("note: simulation ended with %zu of %zu expected records received\n", checker.received,
               checker.expected_count());
    print_summary(config, checker, receiver, (bench.now() - begin) * 1e-6, elapsed_seconds(started));
    bench.top().final();
#if VM_COVERAGE
    bench.context().coveragep()->write(coverage_file.c_str());
#else
    (void)coverage_file;
#endif
    return checker.errors ? 1 : 0;
}

int run_design(std::vector<CaseConfig> &cases, int argc, char **argv) {
    Bench bench(argc, argv);
    size_t prefix_slots = size_t(timebase.prefix_ns() / 80.0);
    bench.start(prefix_slots);
    auto started = std::chrono::steady_clock::now();
    printf("training prefix: %.1f us of idle on every lane\n", timebase.prefix_ns() * 1e-3);
    fflush(stdout);
    uint64_t stop = uint64_t(timebase.ps(-200.0));
    uint64_t report_every = 500000000, next_report = report_every;
    bench.run(stop, [&] {
        if (bench.now() >= next_report) {
            next_report += report_every;
            printf("progress prefix: %.1f us, %.1f s\n", bench.now() * 1e-6, elapsed_seconds(started));
            fflush(stdout);
        }
        return false;
    });
    double wall = elapsed_seconds(started);
    printf("training prefix done: %.1f us in %.1f s (%.2f us/s)\n", bench.now() * 1e-6, wall,
           bench.now() * 1e-6 / wall);
    fflush(stdout);

    // Every case continues from a copy of the trained design
    int failures = 0;
    size_t next = 0, running = 0;
    std::map<pid_t, size_t> children;
    std::vector<int> status(cases.size(), -1);
    while (next < cases.size() || running) {
        while (next < cases.size() && running < size_t(options.jobs)) {
            fflush(stdout);
            pid_t pid = fork();
            if (pid < 0) fatal("fork failed");
            if (pid == 0) {
                // A hung case ends on the alarm, and its parent reports it
                alarm(options.case_limit_s);
                std::string log = options.out + "/" + cases[next].name + ".log";
                if (!freopen(log.c_str(), "w", stdout)) _exit(3);
                setvbuf(stdout, nullptr, _IOLBF, 0);
                int code = run_case(bench, cases[next], options.out + "/" + cases[next].name + ".cov.dat");
                fflush(stdout);
                _exit(code);
            }
            children[pid] = next++;
            running++;
        }
        int code;
        pid_t pid = wait(&code);
        if (pid < 0) break;
        size_t index = children[pid];
        running--;
        status[index] = WIFEXITED(code) ? WEXITSTATUS(code) : 128 + WTERMSIG(code);
        std::ifstream log(options.out + "/" + cases[index].name + ".log");
        std::string line;
        bool any = false;
        int shown = 0;
        while (std::getline(log, line)) {
            bool detail = line.rfind("ERROR", 0) == 0 || line.rfind("      ", 0) == 0;
            if (detail && ++shown > 12) continue;
            if (detail || line.rfind("summary", 0) == 0 || line.rfind("PASS", 0) == 0 ||
                line.rfind("FAIL", 0) == 0 || line.rfind("reset", 0) == 0) {
                printf("%s\n", line.c_str());
                any = true;
            }
        }
        if (status[index] != 0) {
            failures++;
            if (!any || status[index] > 1)
                printf("FAIL %s: exit status %d, see %s/%s.log\n", cases[index].name.c_str(), status[index],
                       options.out.c_str(), cases[index].name.c_str());
        }
        fflush(stdout);
    }
    int passed = int(cases.size()) - failures;
    printf("top testbench: %d passed, %d failed\n", passed, failures);
    return failures ? 1 : 0;
}

#endif

}  // namespace

int main(int argc, char **argv) {
    for (int index = 1; index < argc; index++) {
        std::string arg = argv[index];
        auto value = [&]() -> std::string {
            if (index + 1 >= argc) fatal("missing value after " + arg);
            return argv[++index];
        };
        if (arg == "--out") options.out = value();
        else if (arg == "--jobs") options.jobs = std::stoi(value());
        else if (arg == "--prefix-us") options.prefix_us = std::stod(value());
        else if (arg == "--seed") options.seed = unsigned(std::stoul(value()));
        else if (arg == "--case-limit-s") options.case_limit_s = unsigned(std::stoul(value()));
        else if (arg == "--loopback") options.loopback = true;
        else if (arg == "--loopback-source") options.loopback_source = value();
        else if (arg.rfind("+", 0) == 0) continue;
        else if (arg.rfind("--", 0) == 0) fatal("unknown option " + arg);
        else options.cases.push_back(arg);
    }
    if (options.cases.empty()) fatal("no case folders given");
    mkdir(options.out.c_str(), 0775);

    // Both prefixes must hold a whole number of idle slot pairs, so that the
    // model's stream starts at negative disparity
    double prefix_ns = std::round(options.prefix_us * 1000.0 / 320.0) * 320.0;
    timebase.setup(options.loopback ? 0.0 : prefix_ns, options.drift_ppm, options.drift_period_us * 1000.0);

    std::vector<CaseConfig> cases;
    for (auto &dir : options.cases) cases.push_back(read_case(dir));

    if (options.loopback) {
        int failures = 0;
        for (auto &config : cases) failures += run_loopback(config);
        printf("checker loopback: %d passed, %d failed\n", int(cases.size()) - failures, failures);
        return failures ? 1 : 0;
    }
#ifdef TB_LOOPBACK_ONLY
    fatal("built without the design");
#else
    return run_design(cases, argc, argv);
#endif
}
