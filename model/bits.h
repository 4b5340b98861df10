// Bit helpers on 32-bit masks
#pragma once

inline int count_ones(unsigned mask) { return __builtin_popcount(mask); }

// Index of the lowest set bit; mask must not be zero
inline int lowest_one(unsigned mask) { return __builtin_ctz(mask); }

// First set bit of an n-bit mask at or after start, going round
inline int first_from(unsigned mask, int start, int width)
{
    unsigned high = mask & (~0u << start);
    return lowest_one(high ? high : mask) % width;
}
