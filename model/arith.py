# ============================================================================
# arith.py
# Shared sizes, saturation and interpolator weights
# ============================================================================

import math
import os
import re

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                       'rtl', 'eq_pkg.sv')


# FIR_TAPS is read from the package so that the model never keeps a copy
def package_taps(path=PACKAGE):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r'localparam\s+int\s+FIR_TAPS\s*=\s*(\d+)\s*;', text)
    if found is None:
        raise SystemExit('%s: no FIR_TAPS localparam' % path)
    taps = int(found.group(1))
    if not 4 <= taps <= 7:
        raise SystemExit('%s: FIR_TAPS = %d is outside 4 to 7' % (path, taps))
    return taps


FIR_TAPS      = package_taps()
MAIN_TAP      = (FIR_TAPS - 1) // 2
BRANCH_BEATS  = math.ceil((FIR_TAPS - 1) / 2)
LINK_ID       = 0x5

D_MIN         = 8
D_MAX         = 248
D_RESET       = 128
D_LOWEST      = -512
D_HIGHEST     = 511
EXTENSION     = 24
FILL_COMPLETE = 128
PHASE_ONE     = 1 << 20
LATENCY_MAX   = 49

HOLD          = 0
ACQUIRE       = 1
TRACK         = 2

RECORD_BITS   = 128
TAP_LSB       = 58
TAP_BITS      = 10

# A delayed sample with |y| below this is at the zero level of the
# (1, 2, 1) response and gives no sign to the tap votes
ZERO_LEVEL    = 2048

# ----------------------------------------------------------------------------
# Two's complement arithmetic
# ----------------------------------------------------------------------------


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def usat(value, bits):
    top = (1 << bits) - 1
    if value > top:
        return top
    if value < 0:
        return 0
    return value


def sgn(value):
    return 1 if value >= 0 else -1


# sign of a delayed sample for the tap votes, 0 at the zero level
def level_sign(value):
    if -ZERO_LEVEL <= value < ZERO_LEVEL:
        return 0
    return sgn(value)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# round(v, k) of the loop integrators
def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# ----------------------------------------------------------------------------
# Interpolator weights
# ----------------------------------------------------------------------------


def interpolant_weights(m):
    q2 = m * m
    q3 = q2 * m
    n = (-q3 + 2 * q2 * 2**8 - m * 2**16,
         3 * q3 - 5 * q2 * 2**8 + 2**25,
         -3 * q3 + 4 * q2 * 2**8 + m * 2**16,
         q3 - q2 * 2**8)
    return tuple((x + 2**16) >> 17 for x in n)


def slope_weights(m):
    q2 = m * m
    s = (-3 * q2 + 4 * m * 2**8 - 2**16,
         9 * q2 - 10 * m * 2**8,
         -9 * q2 + 8 * m * 2**8 + 2**16,
         3 * q2 - 2 * m * 2**8)
    return tuple((x + 2**8) >> 9 for x in s)


INTERPOLANT = [interpolant_weights(m) for m in range(256)]
SLOPE       = [slope_weights(m) for m in range(256)]
