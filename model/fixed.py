"""Fixed-point helpers shared by the ORXEQ models."""

import numpy as np


def _is_scalar(value):
    return isinstance(value, (int, np.integer))


def rhe_shift(value, bits):
    """Round value / 2**bits to the nearest integer, ties to even.

    Works on Python ints (any size) and on int64 numpy arrays. bits must be >= 0.
    """
    if bits == 0:
        return int(value) if _is_scalar(value) else np.asarray(value, dtype=np.int64).copy()

    if _is_scalar(value):
        value = int(value)
        quotient = value >> bits
        remainder = value - (quotient << bits)
        half = 1 << (bits - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        return quotient

    # Work on the floor quotient and remainder separately so that no
    # intermediate sum can overflow int64.
    array = np.asarray(value, dtype=np.int64)
    quotient = array >> bits
    remainder = array & np.int64((1 << bits) - 1) if bits < 63 else array - (quotient << bits)
    half = np.int64(1) << np.int64(bits - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up.astype(np.int64)


def sat(value, lo, hi):
    """Clamp value to [lo, hi]."""
    if _is_scalar(value):
        return min(max(int(value), lo), hi)
    return np.clip(np.asarray(value, dtype=np.int64), lo, hi)


def to_signed(value, width):
    """Read the low width bits of value as a two's-complement number."""
    if _is_scalar(value):
        value = int(value) & ((1 << width) - 1)
        return value - (1 << width) if value >> (width - 1) else value
    array = np.asarray(value, dtype=np.int64) & np.int64((1 << width) - 1)
    return np.where(array >> (width - 1), array - (1 << width), array)


def unpack(word32):
    """Packed complex word (imag [31:16], real [15:0]) to (re, im).

    A scalar gives a tuple of ints. An array of words gives an int64 array
    with a trailing axis of 2 holding [re, im].
    """
    if _is_scalar(word32):
        return to_signed(word32, 16), to_signed(int(word32) >> 16, 16)
    words = np.asarray(word32, dtype=np.int64)
    return np.stack([to_signed(words, 16), to_signed(words >> 16, 16)], axis=-1)


def pack(re, im=None):
    """(re, im) to the packed 32-bit word, imag in [31:16], real in [15:0].

    Called as pack(re, im) with scalars or arrays, or as pack(pairs) with an
    array whose last axis holds [re, im]. Parts are taken modulo 2**16.
    """
    if im is None:
        pairs = np.asarray(re, dtype=np.int64)
        re = pairs[..., 0]
        im = pairs[..., 1]
    if _is_scalar(re) and _is_scalar(im):
        return ((int(im) & 0xFFFF) << 16) | (int(re) & 0xFFFF)
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)
