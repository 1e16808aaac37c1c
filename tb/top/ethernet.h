// Host side of the UDP register protocol over RGMII

#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <string>
#include <vector>

namespace ethernet {

constexpr uint8_t BOARD_MAC[6] = {0x02, 0x00, 0x4F, 0x43, 0x00, 0x01};
constexpr uint8_t HOST_MAC[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};
constexpr uint32_t BOARD_IP = 0xC0A80A14;  // 192.168.10.20
constexpr uint32_t HOST_IP = 0xC0A80A01;
constexpr uint16_t BOARD_PORT = 0x4F43;
constexpr uint16_t HOST_PORT = 0x4000;

inline uint32_t crc32(const std::vector<uint8_t> &bytes, size_t begin, size_t end) {
    uint32_t crc = 0xFFFFFFFF;
    for (size_t index = begin; index < end; index++) {
        crc ^= bytes[index];
        for (int bit = 0; bit < 8; bit++) crc = crc & 1 ? (crc >> 1) ^ 0xEDB88320 : crc >> 1;
    }
    return ~crc;
}

struct Operation {
    bool write = false;
    uint32_t address = 0;
    uint32_t data = 0;
};

struct Answer {
    bool error = true;
    uint32_t address = 0;
    uint32_t data = 0;
};

using Reply = std::function<void(uint64_t time_ps, const std::vector<Answer> &)>;

inline void put16(std::vector<uint8_t> &out, unsigned value) {
    out.push_back(uint8_t(value >> 8));
    out.push_back(uint8_t(value));
}

inline void put32(std::vector<uint8_t> &out, uint32_t value) {
    put16(out, value >> 16);
    put16(out, value & 0xFFFF);
}

inline unsigned get16(const std::vector<uint8_t> &in, size_t at) { return unsigned(in[at]) << 8 | in[at + 1]; }

inline uint32_t get32(const std::vector<uint8_t> &in, size_t at) { return uint32_t(get16(in, at)) << 16 | get16(in, at + 2); }

// Frame with preamble, SFD, padding and FCS, as it goes on the wire
inline std::vector<uint8_t> udp_frame(const std::vector<uint8_t> &payload) {
    std::vector<uint8_t> frame(BOARD_MAC, BOARD_MAC + 6);
    frame.insert(frame.end(), HOST_MAC, HOST_MAC + 6);
    put16(frame, 0x0800);

    size_t ip = frame.size();
    frame.push_back(0x45);
    frame.push_back(0);
    put16(frame, unsigned(20 + 8 + payload.size()));
    put16(frame, 0x1234);
    put16(frame, 0x4000);
    frame.push_back(64);
    frame.push_back(17);
    put16(frame, 0);
    put32(frame, HOST_IP);
    put32(frame, BOARD_IP);
    uint32_t sum = 0;
    for (size_t at = ip; at < ip + 20; at += 2) sum += get16(frame, at);
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    frame[ip + 10] = uint8_t(~sum >> 8);
    frame[ip + 11] = uint8_t(~sum);

    put16(frame, HOST_PORT);
    put16(frame, BOARD_PORT);
    put16(frame, unsigned(8 + payload.size()));
    put16(frame, 0);
    frame.insert(frame.end(), payload.begin(), payload.end());
    while (frame.size() < 60) frame.push_back(0);
    uint32_t fcs = crc32(frame, 0, frame.size());
    for (int shift = 0; shift < 32; shift += 8) frame.push_back(uint8_t(fcs >> shift));

    std::vector<uint8_t> wire(7, 0x55);
    wire.push_back(0xD5);
    wire.insert(wire.end(), frame.begin(), frame.end());
    return wire;
}

// The testbench's PHY: drives the receive pins and reads the transmit pins
class Port {
  public:
    // Queues one register request, whose reply goes to done. Requests go out
    // one at a time, because the board drops a frame that finds both of its
    // receive slots taken.
    void request(uint16_t sequence, const std::vector<Operation> &operations, Reply done) {
        queued_.push_back({sequence, operations, std::move(done)});
        if (pending_.empty()) send_next();
    }

    bool idle() const { return wire_.empty() && pending_.empty() && queued_.empty(); }
    size_t outstanding() const { return pending_.size() + queued_.size(); }

    // Receive pins, changed 2 ns after each rxc edge so that both nibbles
    // sit centred on the edges that capture them
    void rxc_edge(bool rising) {
        if (rising) {
            data = current_.first >> 4;
            control = current_.second;
        } else {
            current_ = {0, false};
            if (!wire_.empty()) {
                current_ = wire_.front();
                wire_.pop_front();
            }
            data = current_.first & 0xF;
            control = current_.second;
        }
    }
    uint8_t data = 0;
    bool control = false;

    // Transmit pins, sampled in the middle of each half of txc
    void tx_sample(uint64_t time_ps, bool after_rising, unsigned txd, bool tx_ctl) {
        if (after_rising) {
            low_ = txd & 0xF;
            enable_ = tx_ctl;
            return;
        }
        bool error = enable_ != tx_ctl;
        if (enable_) {
            frame_.push_back(uint8_t(low_ | (txd & 0xF) << 4));
            if (error) tx_errors++;
        } else if (!frame_.empty()) {
            frame_done(time_ps);
            frame_.clear();
        }
    }

    size_t frames_in = 0, tx_errors = 0, bad_frames = 0, stray_replies = 0;
    std::string last_problem;

  private:
    struct Pending {
        uint16_t sequence;
        size_t operations;
        Reply done;
    };

    struct Queued {
        uint16_t sequence;
        std::vector<Operation> operations;
        Reply done;
    };

    void send_next() {
        if (queued_.empty()) return;
        Queued next = std::move(queued_.front());
        queued_.pop_front();
        std::vector<uint8_t> payload;
        put16(payload, next.sequence);
        payload.push_back(0x01);
        payload.push_back(0x00);
        for (auto &operation : next.operations) {
            payload.push_back(operation.write ? 1 : 0);
            payload.push_back(uint8_t(operation.address >> 16));
            payload.push_back(uint8_t(operation.address >> 8));
            payload.push_back(uint8_t(operation.address));
            put32(payload, operation.data);
        }
        for (auto byte : udp_frame(payload)) wire_.push_back({byte, true});
        for (int gap = 0; gap < 12; gap++) wire_.push_back({0, false});
        pending_.push_back({next.sequence, next.operations.size(), std::move(next.done)});
    }

    void problem(const std::string &text) {
        bad_frames++;
        last_problem = text;
        printf("note: Ethernet frame from the board: %s\n", text.c_str());
    }

    void frame_done(uint64_t time_ps) {
        frames_in++;
        std::vector<uint8_t> &wire = frame_;
        size_t start = 0;
        while (start < wire.size() && wire[start] == 0x55) start++;
        if (start >= wire.size() || wire[start] != 0xD5 || start < 7) return problem("no preamble and SFD");
        start++;
        if (wire.size() - start < 64) return problem("shorter than 64 bytes");
        size_t end = wire.size() - 4;
        uint32_t fcs = uint32_t(wire[end]) | uint32_t(wire[end + 1]) << 8 | uint32_t(wire[end + 2]) << 16 |
                       uint32_t(wire[end + 3]) << 24;
        if (crc32(wire, start, end) != fcs) return problem("bad FCS");
        std::vector<uint8_t> frame(wire.begin() + long(start), wire.begin() + long(end));
        if (!std::equal(HOST_MAC, HOST_MAC + 6, frame.begin())) return problem("not addressed to the host");
        if (get16(frame, 12) != 0x0800 || frame[14] != 0x45 || frame[23] != 17) return problem("not IPv4 UDP");
        if (get32(frame, 26) != BOARD_IP || get32(frame, 30) != HOST_IP) return problem("wrong IP addresses");
        if (get16(frame, 34) != BOARD_PORT || get16(frame, 36) != HOST_PORT) return problem("wrong UDP ports");
        size_t length = get16(frame, 38);
        if (length < 12 || 34 + length > frame.size()) return problem("bad UDP length");
        std::vector<uint8_t> payload(frame.begin() + 42, frame.begin() + long(34 + length));
        unsigned sequence = get16(payload, 0);
        if (payload[2] != 0x01 || pending_.empty() || pending_.front().sequence != sequence ||
            payload.size() != 4 + 8 * pending_.front().operations) {
            stray_replies++;
            return problem("reply that no request waits for (sequence " + std::to_string(sequence) + ")");
        }
        std::vector<Answer> answers;
        for (size_t at = 4; at + 8 <= payload.size(); at += 8)
            answers.push_back({payload[at] != 0, get32(payload, at) & 0xFFFFFF, get32(payload, at + 4)});
        Pending done = std::move(pending_.front());
        pending_.pop_front();
        send_next();
        done.done(time_ps, answers);
    }

    std::deque<std::pair<uint8_t, bool>> wire_;
    std::pair<uint8_t, bool> current_{0, false};
    std::deque<Pending> pending_;
    std::deque<Queued> queued_;
    std::vector<uint8_t> frame_;
    unsigned low_ = 0;
    bool enable_ = false;
};

}  // namespace ethernet
