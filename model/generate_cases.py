#!/usr/bin/env python3
# ============================================================================
# generate_cases.py
# Builds and checks the model-generated test cases
# ============================================================================

import argparse
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import link
from arith import (FIR_TAPS, MAIN_TAP, D_MIN, D_MAX, PHASE_ONE, RECORD_BITS,
                   TAP_LSB, TAP_BITS, INTERPOLANT, SLOPE)
from case import Case, FIRST_CYCLE, write_files
from channel import Channel, ReaderChannel
from reader import pack_record, unpack_record, OFFSET

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_ROOT = os.path.join(ROOT, 'tests', 'cases')

# ----------------------------------------------------------------------------
# Settings shared by the cases
# ----------------------------------------------------------------------------

DEC_LATENCY   = 20
SPAN          = 14 + DEC_LATENCY
AMPLITUDE     = 22.0
NOMINAL_GAIN  = 2048
MAIN_VALUE    = 64
TARGET        = (44, 88, 44)
TAP_STEP      = 0


def shifts(kp, kf, kg):
    return kp | kf << 5 | kg << 10


# Acquisition holds f: te has 28 bits, so round(te, 31) is zero. The phase
# step that a sector starts with is then pulled in by p alone and is not
# learned as frequency (specification, section 4.8).
HELD            = 31

REFERENCE_ACQ   = shifts(6, HELD, 16)
REFERENCE_TRACK = shifts(6, 15, 16)
FOLLOWER_ACQ    = shifts(5, HELD, 2)
FOLLOWER_TRACK  = shifts(5, 16, 2)


# ----------------------------------------------------------------------------
# Zone records
# ----------------------------------------------------------------------------


def aligned_records(channel, common, freq=0, gains=None, taps=None):
    if taps is None:
        taps = least_squares_taps(channel)
    records = []
    for r, reader in enumerate(channel.readers):
        total = common - reader.skew
        extend = 1 if total - 48 > D_MIN + 8 else 0
        delay = math.ceil(total - 48 * extend)
        phase = int(round((delay + 48 * extend - total) * PHASE_ONE))
        if phase >= PHASE_ONE:
            phase -= PHASE_ONE
            delay -= 1
        gain = NOMINAL_GAIN if gains is None else gains[r]
        reader_taps = list(taps[r])
        records.append(pack_record(phase, delay, extend, freq, gain, reader_taps))
    return records


def main_taps():
    taps = [0] * FIR_TAPS
    taps[MAIN_TAP] = MAIN_VALUE
    return taps


# Least-squares taps for each reader's own pulse, each branch aiming at a
# quarter of the target with its amplitude taken as set by the gain loops.
# The main tap is fixed and the two taps beside it are kept equal, because
# their difference acts as a fractional delay, which is the timing loop's.
# The tap update keeps all three at their zone values.
def least_squares_taps(channel):
    groups = [(j, MAIN_TAP + 1) if j == MAIN_TAP - 1 else (j,)
              for j in range(FIR_TAPS) if j not in (MAIN_TAP, MAIN_TAP + 1)]
    lane_amplitude = channel.amplitude * NOMINAL_GAIN / 1024.0
    target = dict(zip(range(MAIN_TAP, MAIN_TAP + 3), TARGET))
    result = []
    for reader in channel.readers:
        pulse = reader.pulse_taps(lane_amplitude)
        rows = []
        goal = []
        for k in range(-1 - FIR_TAPS, FIR_TAPS + 6):
            rows.append([sum(pulse.get(k - j, 0.0) for j in taps) / 256.0 for taps in groups])
            goal.append(target.get(k, 0.0) / 4.0 - pulse.get(k - MAIN_TAP, 0.0) * MAIN_VALUE / 256.0)
        solution = np.linalg.lstsq(np.array(rows), np.array(goal), rcond=None)[0]
        taps = main_taps()
        for group, value in zip(groups, solution):
            for j in group:
                taps[j] = int(round(value))
        result.append(taps)
    return result


def common_delay(channel, first_read, margin):
    """Common delay that puts the largest-skew reader at D_MIN + margin and
    the reference on a whole bit at the planned sector start."""
    common = max(r.skew for r in channel.readers) + D_MIN + margin
    position = 2 * (first_read - 1)
    ratio = channel.ratio
    bits = round((position - common + channel.readers[0].skew) / ratio)
    return position + channel.readers[0].skew - bits * ratio


def row_words(records):
    row = 0
    for r, record in enumerate(records):
        row |= record << (128 * r)
    return row & ((1 << 256) - 1), row >> 256


def config_commands(acq_length, sector_length, reference_acq=REFERENCE_ACQ):
    commands = [link.reg_write(0x81, TARGET[0]),
                link.reg_write(0x82, TARGET[1]),
                link.reg_write(0x83, TARGET[2]),
                link.reg_write(0x84, DEC_LATENCY),
                link.reg_write(0x85, acq_length),
                link.reg_write(0x86, sector_length),
                link.reg_write(0x00, 1)]
    for r in range(4):
        base = r << 5
        reference = r == 0
        commands.append(link.reg_write(base | 0x01, reference_acq if reference else FOLLOWER_ACQ))
        commands.append(link.reg_write(base | 0x02, REFERENCE_TRACK if reference else FOLLOWER_TRACK))
        commands.append(link.reg_write(base | 0x03, TAP_STEP))
        commands.append(link.reg_write(base | 0x04, SPAN))
    return commands


def table_commands(zone, records):
    low, high = row_words(records)
    return [link.table_write(zone, 0, low), link.table_write(zone, 1, high)]


def state_reads(readers=range(4)):
    commands = [link.reg_read(0x87), link.reg_read(0x89)]
    for r in readers:
        base = r << 5
        for address in (0x05, 0x06, 0x07, 0x09, 0x0A, 0x0B, 0x10, 0x11, 0x14):
            commands.append(link.reg_read(base | address))
    return commands


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------


def sector_figures(core, index, tail=4096):
    start, acq, length = core.sectors[index]
    last = start + 14 + length + OFFSET
    first = start + 14 + acq + OFFSET
    if acq >= length:
        first = last - length // 2
    errors = []
    wrong = 0
    count = 0
    for beat in range(max(first, last - tail), last):
        cycle = beat - OFFSET + 19 + core.dec_latency
        e0, e1, usable = core.error_register(cycle)
        if usable:
            errors += [e0, e1]
            t0, t1, t2 = TARGET
            for e in (e0, e1):
                count += 1
                if abs(e) > t0:
                    wrong += 1
    errors = np.array(errors, dtype=float)
    rms = float(np.sqrt(np.mean(errors**2))) if len(errors) else float('nan')
    return rms, wrong, count


def reader_line(reader):
    taps = ' '.join('%5d' % (a >> 6) for a in reader.acc)
    return ('D %3d  phase %.3f  freq %5d  gain %4d  status 0x%02x  taps %s'
            % (reader.delay, reader.phi / PHASE_ONE, reader.freq, reader.gain,
               reader.status, taps))


# ----------------------------------------------------------------------------
# Case timeline functions
# ----------------------------------------------------------------------------

SECTOR_TAIL = 32
DRAIN       = 48


def new_case(name, channel, throughput=False):
    return Case(name, channel, DEC_LATENCY, throughput)


def init_group(case, acq_length, sector_length, zone, records, save):
    commands = (config_commands(acq_length, sector_length)
                + table_commands(zone, records)
                + [link.zone_load(zone), link.sector(save)])
    return case.group(FIRST_CYCLE + 8, commands)


def first_read_after_init(acq_length, sector_length):
    commands = (config_commands(acq_length, sector_length)
                + table_commands(0, [0, 0, 0, 0])
                + [link.zone_load(0), link.sector(0)])
    return FIRST_CYCLE + 8 + Case.group_cycles(commands)


def sector_data(case, first_read, sector_length):
    last_read = first_read + sector_length + SECTOR_TAIL
    case.segment(first_read, last_read)
    return last_read + DRAIN


def standard_readers(skews, gains):
    shapes = [(0.05, 0.08), (-0.04, 0.10), (0.06, 0.05), (0.0, 0.12)]
    return [ReaderChannel(skews[r], gains[r], *shapes[r]) for r in range(4)]


def channel_for(seed, cycles, ppm, skews, gains):
    return Channel(seed, 2 * cycles + 2000, ppm, standard_readers(skews, gains), AMPLITUDE)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def case_workload():
    sector_length = 32768
    acq_length = 4096
    cycles_estimate = 72000
    channel = channel_for(11, cycles_estimate, 100.0,
                          (10.0, 106.3, 266.0, 170.7), (1.0, 0.85, 1.15, 0.92))
    case = new_case('workload', channel, throughput=True)
    first = first_read_after_init(acq_length, sector_length)
    records = aligned_records(channel, common_delay(channel, first, 10))
    case.reference_record = records[0]
    init_group(case, acq_length, sector_length, 0, records, save=False)

    wait = sector_data(case, first, sector_length)
    first = case.group(wait, [link.sector(True)])
    wait = sector_data(case, first, sector_length)
    reads = [link.table_read(0, 0), link.table_read(0, 1)] + state_reads()
    case.final_group(wait, reads)
    case.notes = dict(records=records)
    return case


def case_skew0_ta():
    sector_length = 6000
    acq_length = 2000
    channel = channel_for(12, 12000, 50.0,
                          (20.0, 20.25, 19.8, 20.1), (1.05, 0.9, 1.12, 0.82))
    case = new_case('skew0_ta', channel)
    first = first_read_after_init(acq_length, sector_length)
    records = aligned_records(channel, common_delay(channel, first, 10))
    case.reference_record = records[0]
    init_group(case, acq_length, sector_length, 0, records, save=True)

    start_bit = case.bit_of_read(first)
    case.ta_bursts = [(1, start_bit + 3000, 300, 70.0),
                      (3, start_bit + 6500, 400, -60.0),
                      (0, start_bit + 9000, 250, 55.0)]
    generator = np.random.default_rng(5)
    case.erased = [(int(generator.integers(0, 4)), start_bit + int(b))
                   for b in generator.integers(200, 2 * sector_length, 40)]
    wait = sector_data(case, first, sector_length)
    reads = [link.table_read(0, 0), link.table_read(0, 1)] + state_reads()
    case.final_group(wait, reads)
    case.notes = dict(records=records)
    return case


ZONE_A = 3
ZONE_B = 7


# Reader 1 leaves acquisition of the first sector about 10 ppm away from
# the others, from its record of zone A
ZONES_PPM       = 100.0
SPREAD_READER   = 1
SPREAD_UNITS    = 21


def frequency_units(ppm):
    return int(round(2.0 * ppm * 1e-6 * PHASE_ONE))


def zone_case(name, zones):
    sector_length = 400
    acq_length = 64
    sectors = len(zones)
    channel = channel_for(13, ZONE_CASE_CYCLES * sectors, ZONES_PPM,
                          (30.0, 94.6, 212.4, 151.2), (0.95, 1.1, 0.88, 1.04))
    case = new_case(name, channel)
    taps = least_squares_taps(channel)
    placeholder = (config_commands(acq_length, sector_length)
                   + table_commands(ZONE_A, [0] * 4) + table_commands(ZONE_B, [0] * 4)
                   + [link.zone_load(ZONE_A), link.sector(True)])
    first = FIRST_CYCLE + 8 + Case.group_cycles(placeholder)
    common = common_delay(channel, first, 10)
    freq = frequency_units(ZONES_PPM)
    gains = [int(round(NOMINAL_GAIN / reader.gain)) for reader in channel.readers]
    records = aligned_records(channel, common, freq=freq, gains=gains, taps=taps)
    fields = unpack_record(records[SPREAD_READER])
    fields['freq'] += SPREAD_UNITS
    records[SPREAD_READER] = pack_record(**fields)
    other = aligned_records(channel, common, freq=freq, gains=[1900, 2200, 2000, 2100],
                            taps=taps)
    case.reference_record = records[0]
    commands = (config_commands(acq_length, sector_length)
                + table_commands(ZONE_A, records) + table_commands(ZONE_B, other)
                + [link.zone_load(ZONE_A), link.sector(True)])
    if case.group(FIRST_CYCLE + 8, commands) != first:
        raise SystemExit('%s: first sector planned at the wrong cycle' % name)

    # The first sector after a zone switch starts from a phase saved sectors
    # before, up to half a bit away, so it is acquired throughout
    wait = sector_data(case, first, sector_length)
    for index in range(1, sectors):
        commands = []
        if zones[index] != zones[index - 1]:
            commands.append(link.table_read(zones[index - 1], 0))
            commands.append(link.reg_write(0x85, sector_length))
        elif zones[index - 1] != zones[max(index - 2, 0)]:
            commands.append(link.reg_write(0x85, acq_length))
        commands += [link.zone_load(zones[index]), link.sector(True)]
        first = case.group(wait, commands)
        wait = sector_data(case, first, sector_length)
    reads = ([link.table_read(ZONE_A, 0), link.table_read(ZONE_A, 1),
              link.table_read(ZONE_B, 0), link.table_read(ZONE_B, 1)]
             + state_reads() + [link.link_status()])
    case.final_group(wait, reads)
    case.notes = dict(records=records, other=other, zones=zones)
    return case


# Zone B in sectors 10 and 11 of every zone case, zone A in all others
ZONE_CASE_CYCLES = 1300
SAVES_SECTORS    = 40
LONG_SECTORS     = 244


def zone_schedule(sectors):
    return [ZONE_A] * 10 + [ZONE_B] * 2 + [ZONE_A] * (sectors - 12)


def case_zones():
    return zone_case('zones', zone_schedule(20))


def case_saves():
    return zone_case('saves', zone_schedule(SAVES_SECTORS))


def case_saves_long():
    return zone_case('saves_long', zone_schedule(LONG_SECTORS))


# The first loop step of a directed sector is a step of three, which takes
# reader 1 from D_MIN + 1 to D_MIN and reader 2 from D_MAX to D_MAX - 1, so
# both ends of the range are read at every pointer value modulo 4. Readers
# 0 and 3 make the step from pointer values 3 and 1 (1 and 3 in the second
# sector, one cycle later).
WINDOW_DELAYS = [(139, 0), (D_MIN + 1, 1), (D_MAX, 0), (201, 0)]
WINDOW_PPM    = 100.0


def window_records():
    return [pack_record(PHASE_ONE - 32, delay, extend, 64, NOMINAL_GAIN, main_taps())
            for delay, extend in WINDOW_DELAYS]


def window_skews(common_guess, delays):
    # skews that put each record just below a whole sample
    skews = []
    for delay, extend in delays:
        total = delay + 48 * extend - (1.0 - 32.0 / PHASE_ONE)
        skews.append(common_guess - total)
    return skews


def case_window():
    directed_length = 100
    random_length = stretch_cycles(WINDOW_PPM)
    acq_length = 1024
    common_guess = 300.0
    skews = window_skews(common_guess, WINDOW_DELAYS)
    shift = skews[0] - 10.0
    skews = [s - shift for s in skews]
    channel = channel_for(14, 26000, WINDOW_PPM, skews, (1.0, 0.9, 1.1, 0.95))
    case = new_case('window', channel)
    first = first_read_after_init(acq_length, directed_length)
    common = common_guess - shift
    directed = window_records()
    case.reference_record = directed[0]
    init_group(case, acq_length, directed_length, 1, directed, save=False)
    wait = sector_data(case, first, directed_length)

    # second directed sector one cycle later in its gap, so that the step of
    # three meets the other word phase
    first = case.group(wait, [link.zone_load(1), link.sector(False)]) + 1
    wait = sector_data(case, first, directed_length)

    # random stretch at the largest offset
    normal = aligned_records(channel, common)
    commands = (table_commands(2, normal)
                + [link.reg_write(0x86, random_length), link.zone_load(2),
                   link.sector(False)])
    first = case.group(wait, commands)
    wait = sector_data(case, first, random_length)
    case.final_group(wait, state_reads() + [link.link_status()])
    case.notes = dict(records=directed)
    return case


# 4/offset cycles: the phase passes four whole samples at the offset
def stretch_cycles(ppm):
    return int(math.ceil(4.0 / (2.0 * ppm * 1e-6)))


ZONE_GOOD = 4
ZONE_BAD  = 9
GAP_PPM   = 95.0

# A loop that kept its frequency in hold would move the reference by more
# than one whole sample over the gap, which the next sector shows
GAP_IDLE  = int(math.ceil(1.2 / (2.0 * GAP_PPM * 1e-6)))


def case_gap():
    first_length = 3000
    second_length = 1000
    fault_length = 300
    acq_length = 1500
    channel = channel_for(15, 16000, GAP_PPM,
                          (12.0, 77.7, 250.1, 140.4), (1.0, 1.12, 0.86, 0.95))
    case = new_case('gap', channel)
    first = first_read_after_init(acq_length, first_length)
    records = aligned_records(channel, common_delay(channel, first, 10))
    case.reference_record = records[0]
    init_group(case, acq_length, first_length, ZONE_GOOD, records, save=False)
    wait = sector_data(case, first, first_length)

    # idle gap in hold, then the next sector of the same zone
    commands = [link.reg_write(0x86, second_length), link.sector(False)]
    first = case.group(wait + GAP_IDLE, commands)
    wait = sector_data(case, first, second_length)

    # forced overflow: reference delay at the limit, frequency pushing out
    bad = []
    for r, record in enumerate(records):
        fields = unpack_record(record)
        if r == 0:
            fields.update(delay=D_MAX, extend=1, phase=0, freq=-200)
        bad.append(pack_record(fields['phase'], fields['delay'], fields['extend'],
                               fields['freq'], fields['gain'], fields['taps']))
    commands = (state_reads() + table_commands(ZONE_BAD, bad)
                + [link.reg_write(0x86, fault_length), link.zone_load(ZONE_BAD),
                   link.sector(True)])
    first = case.group(wait, commands)
    wait = sector_data(case, first, fault_length)
    commands = ([link.table_read(ZONE_BAD, 0), link.table_read(ZONE_BAD, 1),
                 link.reg_read(0x87)] + state_reads(readers=[0])
                + [link.sector(False), link.reg_read(0x05), link.reg_read(0x87)])
    case.final_group(wait, commands)
    case.notes = dict(records=records, bad=bad)
    return case


# The reference reader acquires with kp = 0 and kf = 3. The proportional
# term then saturates on most usable errors and f swings across its range,
# so delta = f + p is driven into both of its clamps.
CLAMP_ACQ     = shifts(0, 3, 16)
CLAMP_PPM     = 100.0
CLAMP_LEAST   = 10


def case_clamp():
    sector_length = 300
    channel = channel_for(18, 8000, CLAMP_PPM,
                          (14.0, 80.3, 190.6, 120.2), (1.0, 1.1, 0.9, 1.05))
    case = new_case('clamp', channel)
    first = first_read_after_init(sector_length, sector_length)
    records = aligned_records(channel, common_delay(channel, first, 40),
                              freq=frequency_units(CLAMP_PPM))
    case.reference_record = records[0]
    commands = (config_commands(sector_length, sector_length, reference_acq=CLAMP_ACQ)
                + table_commands(0, records) + [link.zone_load(0), link.sector(False)])
    if case.group(FIRST_CYCLE + 8, commands) != first:
        raise SystemExit('clamp: sector planned at the wrong cycle')

    wait = sector_data(case, first, sector_length)
    commands = state_reads() + [link.reg_read(0x08)]
    case.drawn_cycles = case.group(wait, commands)
    case.notes = dict(records=records, expected=range_end_groups(case, case.drawn_cycles))
    return case


# The top end of D's range (specification 4.3): a reference loaded at DELAY
# 510 or 511 overflows and keeps that delay in hold, so the SECTOR behind the
# load shifts no reader. No beat is valid after the clamp case's data, so the
# re-centre acts and no sector starts, and the acquisition rule of later
# releases changes nothing that is read. Zone 0 is loaded again at the end,
# which clears the overflow.
RANGE_END_ZONE = 2
RANGE_END_WAIT = 300


def range_end_records(delays):
    return [pack_record(0, delay, 0, 0, NOMINAL_GAIN, main_taps()) for delay in delays]


def range_end_groups(case, cycle):
    expected = []
    count = sum(len(commands) for _, commands in case.groups)

    def land(commands, wait=0, final=False):
        nonlocal count
        for command, value in commands:
            if value is not None:
                expected.append((count, command[0][1], value))
            count += 1
        packets = [command for command, _ in commands]
        if final:
            return case.final_group(cycle, packets)
        return case.group(cycle, packets) + wait

    def delay_read(reader, value):
        return link.reg_read(reader << 5 | 0x09), value

    def unchecked(commands):
        return [(command, None) for command in commands]

    commands = []
    for offset, reference_delay in enumerate((510, 511)):
        zone = RANGE_END_ZONE + offset
        commands += unchecked(table_commands(zone, range_end_records((reference_delay, 100, 100, 100)))
                              + [link.zone_load(zone)])
        cycle = land(commands, RANGE_END_WAIT)
        commands = [delay_read(0, reference_delay), delay_read(1, 100)] + unchecked([link.sector(False)])
        cycle = land(commands, RANGE_END_WAIT)
        commands = [delay_read(0, reference_delay), delay_read(1, 100)]
    commands += unchecked([link.reg_read(0x05), link.zone_load(0)])
    land(commands, final=True)
    return expected


def range_end_checks(case, core):
    failures = []
    for key, address, value in case.notes['expected']:
        result = core.results[key] & 0xFFFF
        print('  read 0x%02x: %d, by the specification %d' % (address, result, value))
        if result != value:
            failures.append('read 0x%02x gave %d, the specification %d' % (address, result, value))
    return failures


CASES = {'workload':   case_workload,
         'skew0_ta':   case_skew0_ta,
         'zones':      case_zones,
         'saves':      case_saves,
         'window':     case_window,
         'gap':        case_gap,
         'clamp':      case_clamp,
         'saves_long': case_saves_long}

# Cases that the model alone runs, with no files for the bench
MODEL_CASES = ('saves_long',)
ZONE_CASES  = ('zones', 'saves', 'saves_long')


# ----------------------------------------------------------------------------
# Arithmetic checks
# ----------------------------------------------------------------------------


def check_arithmetic():
    failures = []
    for m in range(256):
        c = INTERPOLANT[m]
        d = SLOPE[m]
        if not 254 <= sum(c) <= 258:
            failures.append('interpolant weights of m=%d sum to %d' % (m, sum(c)))
        if abs(sum(d)) > 2:
            failures.append('slope weights of m=%d sum to %d' % (m, sum(d)))
        for w in c + d:
            if not -512 <= w <= 511:
                failures.append('weight %d of m=%d exceeds 10 bits' % (w, m))
        if 128 * sum(abs(w) for w in c) // 2 > 32767:
            failures.append('y can overflow at m=%d' % m)
        if 128 * sum(abs(w) for w in d) // 4 > 32767:
            failures.append('z can overflow at m=%d' % m)
    if INTERPOLANT[0] != (0, 256, 0, 0):
        failures.append('mu = 0 does not select x(P): %s' % (INTERPOLANT[0],))
    if 7 * 512 * 512 >> 6 > 32767:
        failures.append('branch can overflow')
    if 4 * 32767 > 2**17 - 1:
        failures.append('branch sum exceeds 18 bits')
    if link.crc16([0x3132, 0x3334, 0x3536, 0x3738]) != crc_of_bytes(b'12345678'):
        failures.append('check word differs from the byte-wise CRC')
    if crc_of_bytes(b'123456789') != 0x29B1:
        failures.append('byte-wise CRC of the check string is wrong')
    taps = ([-512, 511, 64, -1, 0, 3, -7] * 2)[:FIR_TAPS]
    record = pack_record(0xABCDE, 0x155, 1, -1234, 0xFED, taps)
    fields = unpack_record(record)
    if (fields['phase'], fields['delay'], fields['extend'], fields['freq'],
            fields['gain'], fields['taps']) != (0xABCDE, 0x155, 1, -1234, 0xFED, taps):
        failures.append('zone record does not round-trip')
    if record >> (TAP_LSB + TAP_BITS * FIR_TAPS) or record >> RECORD_BITS:
        failures.append('zone record sets bits above its last tap')
    return failures


def crc_of_bytes(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


# ----------------------------------------------------------------------------
# Figures and bands
# ----------------------------------------------------------------------------


def relative_delay(record):
    fields = unpack_record(record)
    return fields['delay'] + 48 * fields['extend'] - fields['phase'] / PHASE_ONE


# Error rms of each quarter of a sector's tracking beats
def quarter_rms(core, index):
    start, acq, length = core.sectors[index]
    if acq >= length:
        return []
    errors = []
    for beat in range(start + 14 + acq + OFFSET, start + 14 + length + OFFSET):
        e0, e1, usable = core.error_register(beat - OFFSET + 19 + core.dec_latency)
        if usable:
            errors.append((e0, e1))
    quarters = []
    for q in range(4):
        part = np.array(errors[q * len(errors) // 4:(q + 1) * len(errors) // 4], dtype=float)
        quarters.append(float(np.sqrt(np.mean(part**2))))
    return quarters


# Reference read of a beat against the bit grid, in bits
def reference_phase(case, core, cycle):
    reference = core.reference_reader()
    position = reference.position[cycle + OFFSET] / float(PHASE_ONE)
    bit = case.channel.bit_position(core.ref_select, position)
    return bit - math.floor(bit + 0.5)


# f of the reference reader as saved at the end of a sector
def saved_frequency(core, index):
    start, acq, length = core.sectors[index]
    for cycle, row in core.saves:
        if cycle == start + 14 + length + 8 and row is not None:
            return unpack_record((row >> (128 * core.ref_select)) & ((1 << 128) - 1))['freq']
    return None


def print_sectors(case, core):
    if len(core.sectors) > 40:
        figures = [sector_figures(core, index) for index in range(len(core.sectors))]
        outside = [index for index in range(len(figures)) if index not in SWITCH_SECTORS]
        worst = max(outside, key=lambda index: figures[index][0])
        quarters = np.array([quarter_rms(core, index) for index in outside])
        frequencies = np.array([saved_frequency(core, index) for index in outside], dtype=float)
        over = sum(1 for index in outside if not figures[index][0] < ZONES_LIMIT)
        print('  sectors: highest error rms %.2f in sector %d, outside sectors %d to %d;'
              ' %d of %d sectors at %.1f or above'
              % (figures[worst][0], worst, SWITCH_SECTORS[0], SWITCH_SECTORS[-1],
                 over, len(outside), ZONES_LIMIT))
        print('  sectors: mean error rms by quarter %s; reference f saved: mean %.0f,'
              ' %d to %d' % (' '.join('%.2f' % q for q in quarters.mean(axis=0)),
                             frequencies.mean(), frequencies.min(), frequencies.max()))
        return
    for index, (start, acq, length) in enumerate(core.sectors):
        rms, wrong, count = sector_figures(core, index)
        line = ('  sector %2d start %6d  error rms %5.2f  slicer errors %d of %d'
                % (index, start, rms, wrong, count))
        quarters = quarter_rms(core, index)
        if quarters:
            line += '  by quarter %s' % ' '.join('%.1f' % q for q in quarters)
        phases = [reference_phase(case, core, start + 14 + (acq if acq < length else 0)),
                  reference_phase(case, core, start + 13 + length)]
        line += '  reference phase %+.3f %+.3f' % tuple(phases)
        frequency = saved_frequency(core, index)
        if frequency is not None:
            line += '  f saved %d' % frequency
        print(line)


def check_case(name, case, core):
    failures = []
    print('%s: %d data cycles, %d sectors' % (name, case.data_cycles - FIRST_CYCLE,
                                               len(core.sectors)))
    print_sectors(case, core)
    for reader in core.readers:
        print('  reader %d  %s' % (reader.index, reader_line(reader)))

    # no fault outside the forced overflow
    faulted = [r.index for r in core.readers if r.fault()]
    expect_fault = name == 'gap'
    sectors_expected = {'workload': 2, 'skew0_ta': 1, 'window': 3, 'gap': 3, 'clamp': 1}
    if name in ZONE_CASES:
        planned = len(case.notes['zones'])
    else:
        planned = sectors_expected[name]
    if len(core.sectors) != planned:
        failures.append('%d sectors started, %d planned' % (len(core.sectors), planned))
    if faulted and not expect_fault:
        failures.append('fault hold set in readers %s' % faulted)
    block_rms = []
    for index in range(len(core.sectors)):
        if (name == 'gap' and index == 2) or (name == 'window' and index < 2) or name == 'clamp':
            continue
        rms, wrong, count = sector_figures(core, index)
        if name in ZONE_CASES and index in SWITCH_SECTORS:
            if not rms < SWITCH_LIMIT:
                failures.append('sector %d after a zone switch: error rms %.2f' % (index, rms))
            continue
        limit = ZONES_LIMIT if name in ZONE_CASES else RMS_LIMIT
        if name in SAVE_CASES:
            block_rms.append(rms)
            if wrong > count // 200:
                failures.append('sector %d: %d slicer errors' % (index, wrong))
        elif not rms < limit or wrong > count // 200:
            failures.append('sector %d error rms %.2f, %d slicer errors' % (index, rms, wrong))
    for first in range(0, len(block_rms), RMS_BLOCK):
        block = block_rms[first:first + RMS_BLOCK]
        mean = float(np.mean(block))
        print('  mean error rms of sectors %d to %d outside the switch: %.2f (limit %.1f)'
              % (first, first + len(block) - 1, mean, ZONES_LIMIT))
        if not mean < ZONES_LIMIT:
            failures.append('mean error rms %.2f over %d sectors' % (mean, len(block)))

    if name in ZONE_CASES:
        failures += zone_bands(case, core)
        failures += save_trends(case, core)
    if name == 'window':
        failures += window_coverage(core)
    if name == 'gap':
        failures += gap_checks(case, core)
    if name == 'clamp':
        failures += clamp_checks(core)
        failures += range_end_checks(case, core)
    if name == 'workload':
        first_delay = unpack_record(case.notes['records'][0])['delay']
        low = min(r.delay for r in core.readers)
        print('  reference delay loaded %d, lowest delay at the end %d' % (first_delay, low))
    return failures


# Error limits (rms of the tracking error); the two sectors after each zone
# switch start from a phase saved before the switch and only meet the
# looser limit
RMS_LIMIT      = 6.0
ZONES_LIMIT    = 5.5
SWITCH_SECTORS = (10, 11, 12, 13)
SWITCH_LIMIT   = 20.5

# The cases of many saves judge the error rms as the mean over each run of
# RMS_BLOCK sectors outside the switch. Single sectors of 336 tracking beats
# scatter from 3.6 to 5.4 in the zones case, so a limit on every one of 240
# sectors would judge that scatter rather than the loops.
SAVE_CASES     = ('saves', 'saves_long')
RMS_BLOCK      = 50

GAIN_BAND  = 0.08
TAP_BAND   = 6
DELAY_BAND = 0.25
SPREAD_BAND = 0.2


def zone_bands(case, core):
    failures = []
    saves = [row for cycle, row in core.saves if row is not None]
    zones = case.notes['zones']
    rows_a = [row for row, zone in zip(saves, zones) if zone == ZONE_A]
    print('  zone %d saves: %d' % (ZONE_A, len(rows_a)))
    print('  band: gain within %.0f%% of its median, taps within %d of their median,'
          % (100 * GAIN_BAND, TAP_BAND))
    print('        delay relative to the reference within %.2f samples of the loaded one'
          % DELAY_BAND)
    initial = [(case.notes['records'][r] >> 0) for r in range(4)]
    for r in range(4):
        records = [(row >> (128 * r)) & ((1 << 128) - 1) for row in rows_a]
        gains = np.array([unpack_record(x)['gain'] for x in records], dtype=float)
        taps = np.array([unpack_record(x)['taps'] for x in records], dtype=float)
        relative = np.array([relative_delay(x) - relative_delay(y & ((1 << 128) - 1))
                             for x, y in zip(records, rows_a)])
        loaded = relative_delay(initial[r]) - relative_delay(initial[0])
        gain_spread = np.max(np.abs(gains / np.median(gains) - 1.0))
        tap_spread = np.max(np.abs(taps - np.median(taps, axis=0)))
        delay_spread = np.max(np.abs(relative - loaded))
        trend = np.polyfit(np.arange(len(gains)), gains, 1)[0]
        print('  reader %d  gain %4d..%4d (spread %.1f%%, trend %+.1f a save)  taps spread %d  '
              'relative delay spread %.3f' % (r, gains.min(), gains.max(), 100 * gain_spread,
                                             trend, tap_spread, delay_spread))
        if gain_spread > GAIN_BAND:
            failures.append('reader %d gain left the band' % r)
        if tap_spread > TAP_BAND:
            failures.append('reader %d taps left the band' % r)
        if delay_spread > DELAY_BAND:
            failures.append('reader %d relative delay left the band' % r)
    failures += spread_reader_band(case, core, rows_a)
    reference_delays = {unpack_record(row & ((1 << 128) - 1))['delay'] for row in rows_a}
    loaded = unpack_record(case.notes['records'][0])['delay']
    print('  reference delays saved: %s (loaded %d)' % (sorted(reference_delays), loaded))
    if reference_delays != {loaded}:
        failures.append('save did not drop the common drift')
    return failures


# Trend of the zone A saves, judged on every quantity that a save stores
# and the loops move: the gain, each tap but the main tap, and the delay to
# the reference. Every save stays within the band of the loaded value. Over
# the last TREND_WINDOW saves, the slope fitted by least squares is at most
# a quarter of the band over the window, so a trend at that bound takes
# four windows to carry a value from its loaded value to the band's edge,
# and the mean of the window's last quarter lies within a quarter of the
# band of the mean of its first quarter.
TREND_WINDOW = 200
TREND_SHARE  = 0.25


def trend_quantities(record, reference):
    fields = unpack_record(record)
    values = [('gain', fields['gain'])]
    values += [('tap %d' % j, fields['taps'][j]) for j in range(FIR_TAPS) if j != MAIN_TAP]
    values.append(('delay', relative_delay(record) - relative_delay(reference)))
    return values


def trend_band(quantity, loaded):
    if quantity == 'gain':
        return GAIN_BAND * loaded
    if quantity == 'delay':
        return DELAY_BAND
    return TAP_BAND


def save_trends(case, core):
    failures = []
    mask = (1 << 128) - 1
    saves = [row for cycle, row in core.saves if row is not None]
    rows = [row for row, zone in zip(saves, case.notes['zones']) if zone == ZONE_A]
    judged = len(rows) >= TREND_WINDOW
    loaded_records = case.notes['records']
    print('  trend: %d saves of zone %d; every save within the band of the loaded value%s'
          % (len(rows), ZONE_A, '' if not judged else
             '; over the last %d, |slope| <= %.2f band / %d saves and |drift| <= %.2f band'
             % (TREND_WINDOW, TREND_SHARE, TREND_WINDOW, TREND_SHARE)))
    for r in range(4):
        loaded = trend_quantities(loaded_records[r], loaded_records[0])
        series = [trend_quantities((row >> (128 * r)) & mask, row & mask) for row in rows]
        for q, (quantity, start) in enumerate(loaded):
            if r == 0 and quantity == 'delay':
                continue
            values = np.array([s[q][1] for s in series], dtype=float)
            band = trend_band(quantity, start)
            worst = float(np.max(np.abs(values - start)))
            line = ('  reader %d %-6s loaded %8.3f  band %7.3f  largest change %8.3f'
                    % (r, quantity, start, band, worst))
            if worst > band:
                failures.append('reader %d %s left its band: %.3f from the loaded value, band %.3f'
                                % (r, quantity, worst, band))
            if judged:
                window = values[-TREND_WINDOW:]
                quarter = TREND_WINDOW // 4
                slope = float(np.polyfit(np.arange(TREND_WINDOW), window, 1)[0])
                drift = float(np.mean(window[-quarter:]) - np.mean(window[:quarter]))
                slope_bound = TREND_SHARE * band / TREND_WINDOW
                drift_bound = TREND_SHARE * band
                line += ('  slope %+9.4f a save (bound %.4f)  drift %+8.3f (bound %.3f)'
                         % (slope, slope_bound, drift, drift_bound))
                if abs(slope) > slope_bound:
                    failures.append('reader %d %s trend %+.4f a save, bound %.4f'
                                    % (r, quantity, slope, slope_bound))
                if abs(drift) > drift_bound:
                    failures.append('reader %d %s drift %+.3f over the last %d saves, bound %.3f'
                                    % (r, quantity, drift, TREND_WINDOW, drift_bound))
            print(line)
    return failures


# SR-2: the reader loaded 10 ppm away keeps its delay to the reference
def spread_reader_band(case, core, rows):
    failures = []
    mask = (1 << 128) - 1
    r = SPREAD_READER
    loaded = (relative_delay(case.notes['records'][r])
              - relative_delay(case.notes['records'][0]))
    relative = [relative_delay((row >> (128 * r)) & mask) - relative_delay(row & mask)
                for row in rows]
    gaps = [unpack_record((row >> (128 * r)) & mask)['freq'] - unpack_record(row & mask)['freq']
            for row in rows]
    worst = max(abs(x - loaded) for x in relative)
    print('  SR-2 reader %d loaded %+d units from the reference; frequency gap at the saves %s'
          % (r, SPREAD_UNITS, ' '.join('%+d' % g for g in gaps)))
    print('  SR-2 reader %d delay to the reference, change from the loaded one at the saves: %s'
          % (r, ' '.join('%+.3f' % (x - loaded) for x in relative)))
    print('  SR-2 band %.2f samples, largest change %.3f' % (SPREAD_BAND, worst))
    if worst > SPREAD_BAND:
        failures.append('reader %d (SR-2) delay to the reference left the band' % r)
    return failures


def window_coverage(core):
    failures = []
    total = {}
    for reader in core.readers:
        cover = reader.coverage
        line = ' '.join('%d/%d:%d' % (p, c, cover.get((p, c), 0))
                        for p in range(4) for c in (1, 3))
        print('  reader %d pointer mod 4 / step: %s' % (reader.index, line))
        for key, count in cover.items():
            total[key] = total.get(key, 0) + count
        threes = sum(cover.get((p, 3), 0) for p in range(4))
        if threes < 4:
            failures.append('reader %d stepped three only %d times' % (reader.index, threes))
    for p in range(4):
        for c in (1, 3):
            if total.get((p, c), 0) == 0:
                failures.append('no reader stepped %d from pointer mod 4 = %d' % (c, p))
    for low, high in ((D_MIN, D_MIN + 1), (D_MAX - 1, D_MAX)):
        for delay in (low, high):
            line = ' '.join('%d:%d' % (p, sum(r.edge_reads.get((delay, p), 0)
                                              for r in core.readers)) for p in range(4))
            print('  valid reads at D = %d by pointer mod 4: %s' % (delay, line))
        for p in range(4):
            delay = low if (p - low) % 2 == 0 else high
            if not any(r.edge_reads.get((delay, p)) for r in core.readers):
                failures.append('no valid read at D = %d with pointer mod 4 = %d' % (delay, p))
    for index in (0, 1):
        start = core.sectors[index][0]
        hits = [r.index for r in core.readers if r.steps_of_three.get(start + 15) == 3]
        steps = [r.steps_of_three.get(start + 15) for r in core.readers]
        print('  directed sector %d: pointer mod 4 at the step of three %s, last sample of '
              'a word in readers %s' % (index, steps, hits))
        if None in steps or not hits:
            failures.append('directed sector %d missed the step of three' % index)
    return failures


def clamp_checks(core):
    failures = []
    for reader in core.readers:
        print('  reader %d delta clamped high %d, low %d times'
              % (reader.index, reader.delta_clamps[1], reader.delta_clamps[-1]))
    clamps = core.readers[0].delta_clamps
    for side, word in ((1, 'high'), (-1, 'low')):
        if clamps[side] < CLAMP_LEAST:
            failures.append('reference delta clamped %s only %d times' % (word, clamps[side]))
    return failures


def gap_checks(case, core):
    failures = []
    blocked = [cycle for cycle, row in core.saves if row is None]
    print('  blocked saves at %s, save_blocked %d' % (blocked, core.save_blocked))
    if not blocked:
        failures.append('forced overflow did not block the save')
    for word in (0, 1):
        low, high = row_words(case.notes['bad'])
        if core.table[(ZONE_BAD, word)] != (low, high)[word]:
            failures.append('table changed by a blocked save')
    start = core.sectors[2][0]
    length = core.sectors[2][2]
    valid_after = sum(core.eq_valid[b + OFFSET] for b in range(start + 40, start + length))
    print('  eq_valid beats in the overflow sector after its start: %d' % valid_after)
    if valid_after:
        failures.append('eq_valid high under the fault hold')
    if core.readers[0].fault():
        failures.append('re-centre did not clear the overflow')
    return failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def build(name):
    case = CASES[name]()
    core = case.run()
    if name in MODEL_CASES:
        return case, core, {}
    files = case.files(core)

    # the same case with every command landing later must give the same files
    other = CASES[name]()
    other_core = other.run(landing_scale=2.0, landing_start=60)
    if other.files(other_core) != files:
        raise SystemExit('%s: result depends on the landing cycle of a command' % name)
    return case, core, files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--check', action='store_true',
                        help='rerun the model and compare with the committed files')
    parser.add_argument('--cases', nargs='*', default=list(CASES))
    options = parser.parse_args()

    failures = check_arithmetic()
    for failure in failures:
        print('FAIL arithmetic: %s' % failure)

    for name in options.cases:
        began = time.time()
        case, core, files = build(name)
        case_failures = check_case(name, case, core)
        directory = os.path.join(CASE_ROOT, name)
        sizes = ' '.join('%s %d kB' % (f, len(t) // 1024) for f, t in sorted(files.items()))
        print('  files: %s  (%.1f s)' % (sizes, time.time() - began))
        if name in MODEL_CASES:
            print('  no files: the model alone runs this case')
        elif options.check:
            for file_name, text in files.items():
                path = os.path.join(directory, file_name)
                if not os.path.exists(path):
                    case_failures.append('%s is missing' % path)
                    continue
                with open(path) as handle:
                    if handle.read() != text:
                        case_failures.append('%s differs from the model' % path)
        else:
            write_files(directory, files)
        for failure in case_failures:
            print('FAIL %s: %s' % (name, failure))
        failures += case_failures

    if failures:
        print('FAILED: %d problems' % len(failures))
        return 1
    print('PASSED')
    return 0


if __name__ == '__main__':
    sys.exit(main())
