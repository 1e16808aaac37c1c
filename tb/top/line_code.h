// 8b/10b codes with bit 9 as bit a, the first on the line

#pragma once

#include <cstdint>

namespace line_code {

constexpr uint8_t K28_1 = 0x3C;
constexpr uint8_t K28_3 = 0x7C;
constexpr uint8_t K28_5 = 0xBC;
constexpr uint8_t K27_7 = 0xFB;
constexpr uint8_t K29_7 = 0xFD;

// RD- columns, abcdei and fghj with a as the most significant bit
constexpr uint8_t CODE_6B[32] = {
    0x27, 0x1D, 0x2D, 0x31, 0x35, 0x29, 0x19, 0x38, 0x39, 0x25, 0x15, 0x34, 0x0D, 0x2C, 0x1C, 0x17,
    0x1B, 0x23, 0x13, 0x32, 0x0B, 0x2A, 0x1A, 0x3A, 0x33, 0x26, 0x16, 0x36, 0x0E, 0x2E, 0x1E, 0x2B};
constexpr uint8_t CODE_4B[8] = {0xB, 0x9, 0x5, 0xC, 0xD, 0xA, 0x6, 0xE};
constexpr uint8_t CODE_4B_ALT7 = 0x7;
constexpr uint8_t CODE_4B_K[8] = {0xB, 0x6, 0xA, 0xC, 0xD, 0x5, 0x9, 0x7};
constexpr uint8_t CODE_6B_K28 = 0x0F;

inline int ones(unsigned value) { return __builtin_popcount(value); }

inline bool alternates(unsigned code, int width) {
    return 2 * ones(code) != width || code == (width == 6 ? 0x38u : 0xCu);
}

inline unsigned block(unsigned code, int width, int &disparity) {
    if (disparity > 0 && alternates(code, width)) code ^= (1u << width) - 1;
    if (2 * ones(code) != width) disparity = -disparity;
    return code;
}

inline bool is_control(uint8_t byte) {
    return (byte & 0x1F) == 28 || byte == 0xF7 || byte == 0xFB || byte == 0xFD || byte == 0xFE;
}

// disparity is -1 or +1 and is updated
inline uint16_t encode(uint8_t byte, bool control, int &disparity) {
    unsigned low = byte & 0x1F, high = byte >> 5;
    if (control) {
        unsigned six = block(low == 28 ? CODE_6B_K28 : CODE_6B[low], 6, disparity);
        unsigned four = CODE_4B_K[high] ^ (disparity > 0 ? 0xF : 0);
        if (2 * ones(four) != 4) disparity = -disparity;
        return uint16_t(six << 4 | four);
    }
    unsigned six = block(CODE_6B[low], 6, disparity);
    if (high == 7 && ((disparity < 0 && (low == 17 || low == 18 || low == 20)) ||
                      (disparity > 0 && (low == 11 || low == 13 || low == 14)))) {
        unsigned four = CODE_4B_ALT7 ^ (disparity > 0 ? 0xF : 0);
        disparity = -disparity;
        return uint16_t(six << 4 | four);
    }
    unsigned four = block(CODE_4B[high], 4, disparity);
    return uint16_t(six << 4 | four);
}

// Running disparity after a code, given the one before it
inline int disparity_after(uint16_t code, int disparity) {
    int six = 2 * ones(code >> 4) - 6;
    int four = 2 * ones(code & 0xF) - 4;
    if (six) disparity = six > 0 ? 1 : -1;
    if (four) disparity = four > 0 ? 1 : -1;
    return disparity;
}

// Table decoder that checks code validity and running disparity
class Decoder {
  public:
    Decoder() {
        for (int i = 0; i < 64; i++) six_[i] = -1;
        for (int i = 0; i < 16; i++) four_[i] = -1;
        for (int value = 0; value < 32; value++) {
            six_[CODE_6B[value]] = value;
            if (alternates(CODE_6B[value], 6)) six_[CODE_6B[value] ^ 0x3F] = value;
        }
        for (int value = 0; value < 8; value++) {
            four_[CODE_4B[value]] = value;
            if (alternates(CODE_4B[value], 4)) four_[CODE_4B[value] ^ 0xF] = value;
        }
        four_[CODE_4B_ALT7] = 7;
        four_[CODE_4B_ALT7 ^ 0xF] = 7;
    }

    void reset() { disparity_ = 0; }

    // false on a code or disparity error
    bool decode(uint16_t code, uint8_t &byte, bool &control) {
        unsigned six = code >> 4, four = code & 0xF;
        bool ok = check(six, 6);
        ok = check(four, 4) && ok;
        if (!ok) return false;
        control = false;
        if (six == 0x0F || six == 0x30) {
            unsigned table_form = six == 0x0F ? four ^ 0xF : four;
            for (int high = 0; high < 8; high++)
                if (CODE_4B_K[high] == table_form) {
                    byte = uint8_t(0x1C | high << 5);
                    control = true;
                    return true;
                }
            return false;
        }
        if ((four == 0x7 || four == 0x8) &&
            (six == 0x3A || six == 0x05 || six == 0x36 || six == 0x09 || six == 0x2E ||
             six == 0x11 || six == 0x1E || six == 0x21)) {
            byte = uint8_t(six_[six] | 0xE0);
            control = true;
            return true;
        }
        if (six_[six] < 0 || four_[four] < 0) return false;
        byte = uint8_t(six_[six] | four_[four] << 5);
        return true;
    }

  private:
    bool check(unsigned code, int width) {
        int balance = 2 * ones(code) - width;
        if (balance != -2 && balance != 0 && balance != 2) return false;
        if (disparity_ != 0 && balance && (balance > 0) == (disparity_ > 0)) return false;
        if (balance) {
            disparity_ = balance > 0 ? 1 : -1;
        } else if (width == 6 && (code == 0x38 || code == 0x07) && disparity_ != 0) {
            if ((code == 0x38) != (disparity_ < 0)) return false;
        } else if (width == 4 && (code == 0xC || code == 0x3) && disparity_ != 0) {
            if ((code == 0xC) != (disparity_ < 0)) return false;
        }
        return true;
    }

    int six_[64];
    int four_[16];
    int disparity_ = 0;
};

}  // namespace line_code
