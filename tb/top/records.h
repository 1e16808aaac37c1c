// Record words, CRC-16 and field-by-field comparison

#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

namespace records {

constexpr int FLAG_TIMEOUT = 0;
constexpr int FLAG_OVERFLOW = 1;
constexpr int FLAG_COLLECT_LIMIT = 2;
constexpr int FLAG_PAGE_FULL = 3;
constexpr int FLAG_CLOCK_LOSS = 4;
constexpr int FLAG_RESYNC = 5;
constexpr int FLAG_TRACK_LIMIT = 6;
constexpr int FLAG_ENG_RESET = 7;
constexpr int FLAG_T0_LOST = 8;
constexpr int FLAG_SHARED = 9;
constexpr int FLAG_STORE_FULL = 10;

inline const char *flag_name(int bit) {
    static const char *names[] = {"TIMEOUT", "OVERFLOW",  "COLLECT_LIMIT", "PAGE_FULL",
                                  "CLOCK_LOSS", "RESYNC", "TRACK_LIMIT", "ENG_RESET",
                                  "T0_LOST", "SHARED", "STORE_FULL"};
    return bit < 11 ? names[bit] : "reserved";
}

inline std::string flag_names(unsigned flags) {
    std::string out;
    for (int bit = 0; bit < 16; bit++)
        if (flags >> bit & 1) {
            if (!out.empty()) out += "|";
            out += flag_name(bit);
        }
    return out.empty() ? "none" : out;
}

inline uint16_t crc16(const std::vector<uint32_t> &words, size_t count) {
    uint16_t crc = 0xFFFF;
    for (size_t index = 0; index < count; index++)
        for (int shift = 24; shift >= 0; shift -= 8) {
            crc ^= uint16_t(((words[index] >> shift) & 0xFF) << 8);
            for (int bit = 0; bit < 8; bit++)
                crc = uint16_t(crc & 0x8000 ? (crc << 1) ^ 0x1021 : crc << 1);
        }
    return crc;
}

inline unsigned sequence_of(const std::vector<uint32_t> &words) { return words[0] >> 16; }
inline unsigned flags_of(const std::vector<uint32_t> &words) { return words[0] & 0xFFFF; }
inline unsigned t0_of(const std::vector<uint32_t> &words) { return words[1] >> 14; }
inline unsigned tracks_of(const std::vector<uint32_t> &words) { return (words[1] >> 9) & 0x1F; }

// The same record under another sequence number, CRC recomputed
inline std::vector<uint32_t> renumbered(std::vector<uint32_t> words, unsigned sequence) {
    words[0] = (sequence & 0xFFFF) << 16 | (words[0] & 0xFFFF);
    words.back() = uint32_t(crc16(words, words.size() - 1)) << 16;
    return words;
}

// The same record with more flags, CRC recomputed
inline std::vector<uint32_t> with_flags(std::vector<uint32_t> words, unsigned flags) {
    words[0] |= flags & 0xFFFF;
    words.back() = uint32_t(crc16(words, words.size() - 1)) << 16;
    return words;
}

// Empty when the record is well formed
inline std::string format_error(const std::vector<uint32_t> &words, int track_words, int variant) {
    char text[160];
    if (words.size() < 3) {
        snprintf(text, sizeof text, "only %zu words", words.size());
        return text;
    }
    uint16_t crc = crc16(words, words.size() - 1);
    if (words.back() >> 16 != crc || (words.back() & 0xFFFF)) {
        snprintf(text, sizeof text, "CRC word %08x, computed %04x", words.back(), crc);
        return text;
    }
    size_t expected = 3 + tracks_of(words) * size_t(track_words);
    if (words.size() != expected) {
        snprintf(text, sizeof text, "%zu words for %u tracks", words.size(), tracks_of(words));
        return text;
    }
    if (tracks_of(words) > 16) return "more than 16 tracks";
    if (flags_of(words) >> 11) return "reserved flag bits set";
    if (words[1] & 3) return "reserved bits of word 1 set";
    if (int((words[1] >> 2) & 1) != variant) return "variant bit does not match";
    return "";
}

struct Field {
    std::string name;
    long long value;
};

inline long long sign_extend(uint32_t value, int bits) {
    return (value >> (bits - 1)) & 1 ? (long long)value - (1LL << bits) : (long long)value;
}

inline std::vector<Field> fields(const std::vector<uint32_t> &words, int track_words) {
    std::vector<Field> out;
    if (words.size() < 3) return out;
    out.push_back({"sequence", words[0] >> 16});
    out.push_back({"flags", words[0] & 0xFFFF});
    out.push_back({"t0", words[1] >> 14});
    out.push_back({"track_count", (words[1] >> 9) & 0x1F});
    out.push_back({"pass_count", (words[1] >> 4) & 0x1F});
    out.push_back({"decision", (words[1] >> 3) & 1});
    out.push_back({"variant", (words[1] >> 2) & 1});
    size_t tracks = (words.size() - 3) / size_t(track_words);
    for (size_t index = 0; index < tracks; index++) {
        const uint32_t *track = &words[2 + index * track_words];
        std::string prefix = "track " + std::to_string(index) + " ";
        out.push_back({prefix + "a", sign_extend(track[0] >> 8, 24)});
        out.push_back({prefix + "track_flags", track[0] & 0xFF});
        out.push_back({prefix + "b", sign_extend(track[1] >> 8, 24)});
        out.push_back({prefix + "axial_hits", (track[1] >> 4) & 0xF});
        out.push_back({prefix + "stereo_hits", track[1] & 0xF});
        out.push_back({prefix + "pt", track[2] >> 16});
        if (track_words == 4) {
            out.push_back({prefix + "k", sign_extend(track[2] & 0xFFFF, 16)});
            out.push_back({prefix + "phi0", sign_extend(track[3] >> 16, 16)});
            out.push_back({prefix + "residual", track[3] & 0xFFFF});
        } else {
            out.push_back({prefix + "residual", track[2] & 0xFFFF});
        }
    }
    out.push_back({"crc", words.back() >> 16});
    return out;
}

// Lines naming every differing field
inline std::vector<std::string> differences(const std::vector<uint32_t> &got,
                                            const std::vector<uint32_t> &want, int track_words) {
    std::vector<std::string> out;
    auto got_fields = fields(got, track_words);
    auto want_fields = fields(want, track_words);
    size_t count = std::max(got_fields.size(), want_fields.size());
    for (size_t index = 0; index < count; index++) {
        char text[200];
        if (index >= got_fields.size()) {
            snprintf(text, sizeof text, "%s missing, expected %lld", want_fields[index].name.c_str(),
                     want_fields[index].value);
        } else if (index >= want_fields.size()) {
            snprintf(text, sizeof text, "%s not expected, got %lld", got_fields[index].name.c_str(),
                     got_fields[index].value);
        } else if (got_fields[index].name != want_fields[index].name) {
            snprintf(text, sizeof text, "layout differs at %s", got_fields[index].name.c_str());
            out.push_back(text);
            break;
        } else if (got_fields[index].value != want_fields[index].value) {
            if (got_fields[index].name == "flags")
                snprintf(text, sizeof text, "flags got %s, expected %s",
                         flag_names(unsigned(got_fields[index].value)).c_str(),
                         flag_names(unsigned(want_fields[index].value)).c_str());
            else
                snprintf(text, sizeof text, "%s got %lld, expected %lld", got_fields[index].name.c_str(),
                         got_fields[index].value, want_fields[index].value);
        } else {
            continue;
        }
        out.push_back(text);
    }
    return out;
}

}  // namespace records
