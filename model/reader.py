# ============================================================================
# reader.py
# Cycle model of one reader partition
# ============================================================================

from arith import (FIR_TAPS, MAIN_TAP, BRANCH_BEATS, D_MIN, D_MAX, D_RESET,
                   D_LOWEST, D_HIGHEST,
                   EXTENSION, FILL_COMPLETE, PHASE_ONE, HOLD, ACQUIRE, TRACK,
                   TAP_LSB, TAP_BITS, INTERPOLANT, SLOPE,
                   sat, usat, sgn, level_sign, signed, unsigned, clamp, round_shift)

# History arrays start this many beats before cycle 0
OFFSET        = 128

RESET_CYCLES  = 4
COUNT_TOP     = 0xFFFF
ERASED_BEAT   = (0, 0, 0, 0)


# ----------------------------------------------------------------------------
# Zone record
# ----------------------------------------------------------------------------


def pack_record(phase, delay, extend, freq, gain, taps):
    if len(taps) != FIR_TAPS:
        raise ValueError('record with %d taps, FIR_TAPS is %d' % (len(taps), FIR_TAPS))
    value  = unsigned(phase, 20)
    value |= unsigned(delay, 9) << 20
    value |= (1 if extend else 0) << 29
    value |= unsigned(freq, 16) << 30
    value |= unsigned(gain, 12) << 46
    for j, tap in enumerate(taps):
        value |= unsigned(tap, TAP_BITS) << (TAP_LSB + TAP_BITS * j)
    return value


def unpack_record(value):
    return dict(phase  = value & 0xFFFFF,
                delay  = (value >> 20) & 0x1FF,
                extend = (value >> 29) & 1,
                freq   = signed(value >> 30, 16),
                gain   = (value >> 46) & 0xFFF,
                taps   = [signed(value >> (TAP_LSB + TAP_BITS * j), TAP_BITS)
                          for j in range(FIR_TAPS)])


# ----------------------------------------------------------------------------
# Reader partition
# ----------------------------------------------------------------------------


class Reader:

    def __init__(self, index, cycles, adc_data, adc_valid, adc_ta):
        self.index         = index
        self.cycles        = cycles
        self.adc_data      = adc_data
        self.adc_valid     = adc_valid
        self.adc_ta        = adc_ta

        # registers
        self.control      = 0
        self.acq_shifts   = 0
        self.track_shifts = 0
        self.tap_step     = 0
        self.span         = 0

        # loop state; D is kept as a signed value, its field is D[8:0]
        self.phi       = 0
        self.delay     = D_RESET
        self.extend    = 0
        self.freq      = 0
        self.prop      = 0
        self.gain      = 0
        self.delta     = 0
        self.acc       = [0] * FIR_TAPS
        self.fill      = 0
        self.overflow  = 0
        self.underflow = 0
        self.wc        = 0
        self.erasures  = 0
        self.ta_beats  = 0
        self.status    = 0
        self.coverage  = {}
        self.edge_reads = {}
        self.steps_of_three = {}
        self.delta_clamps = {1: 0, -1: 0}

        # pending pulses from the top
        self.load_record  = None
        self.recentre     = None

        # input register, extension chain and buffer
        self.chain         = [ERASED_BEAT] * EXTENSION
        self.buffer_sample = [0] * 256
        self.buffer_valid  = [0] * 128
        self.buffer_ta     = [0] * 128

        # histories by beat and by sample
        beats = cycles + OFFSET + 64
        self.read_valid   = [0] * beats
        self.read_ta      = [0] * beats
        self.lane_valid   = [0] * beats
        self.branch_valid = [0] * beats
        self.branch_ta    = [0] * beats
        self.position     = [0] * beats
        self.y            = [0] * (2 * beats)
        self.z            = [0] * (2 * beats)
        self.u            = [0] * (2 * beats)
        self.branch       = [0] * (2 * beats)

    # ------------------------------------------------------------------------
    # Register bus
    # ------------------------------------------------------------------------

    def reg_write(self, address, data):
        if address == 0x00:
            self.control = data & 1
        elif address == 0x01:
            self.acq_shifts = data & 0x7FFF
        elif address == 0x02:
            self.track_shifts = data & 0x7FFF
        elif address == 0x03:
            self.tap_step = data & 7
        elif address == 0x04:
            self.span = data & 0x3F

    def reg_read(self, address):
        table = {0x00: self.control,
                 0x01: self.acq_shifts,
                 0x02: self.track_shifts,
                 0x03: self.tap_step,
                 0x04: self.span,
                 0x05: self.status,
                 0x06: self.erasures,
                 0x07: self.ta_beats,
                 0x08: self.phi >> 4,
                 0x09: unsigned(self.delay, 9),
                 0x0A: unsigned(self.freq, 16),
                 0x0B: self.gain}
        for j in range(FIR_TAPS):
            table[0x10 + j] = unsigned(self.acc[j], 16)
        return table.get(address, 0)

    def zone_state_out(self):
        return pack_record(self.phi, self.delay, self.extend, self.freq,
                           self.gain, [a >> 6 for a in self.acc])

    def fault(self):
        return self.overflow or self.underflow

    # ------------------------------------------------------------------------
    # One clk_core cycle
    # ------------------------------------------------------------------------

    def step(self, cycle, loop_state, top):
        beat = cycle + OFFSET
        if cycle < RESET_CYCLES:
            return

        fault = self.overflow or self.underflow
        filled = self.fill >= FILL_COMPLETE

        # buffer read and window
        pointer = (2 * self.wc - self.delay) & 255
        if filled and not fault:
            samples = self.buffer_sample
            x0 = samples[(pointer - 1) & 255]
            x1 = samples[pointer]
            x2 = samples[(pointer + 1) & 255]
            x3 = samples[(pointer + 2) & 255]
            x4 = samples[(pointer + 3) & 255]

            # every stored beat that holds one of samples P-1 to P+3
            beats = {((pointer + i) & 255) >> 1 for i in (-1, 0, 1, 2, 3)}
            valid = 1 if all(self.buffer_valid[b] for b in beats) else 0
            ta = 1 if any(self.buffer_ta[b] for b in beats) else 0
        else:
            x0 = x1 = x2 = x3 = x4 = 0
            valid = 0
            ta = 0
        self.read_valid[beat] = valid
        self.read_ta[beat] = ta
        self.position[beat] = ((2 * (cycle - 1 - EXTENSION * self.extend)
                                - self.delay) * PHASE_ONE + self.phi)
        if valid and (self.delay <= D_MIN + 1 or self.delay >= D_MAX - 1):
            key = (self.delay, pointer & 3)
            self.edge_reads[key] = self.edge_reads.get(key, 0) + 1

        # interpolant and slope
        m = self.phi >> 12
        c0, c1, c2, c3 = INTERPOLANT[m]
        d0, d1, d2, d3 = SLOPE[m]
        n = 2 * beat
        self.y[n]     = (c0 * x0 + c1 * x1 + c2 * x2 + c3 * x3) >> 1
        self.y[n + 1] = (c0 * x1 + c1 * x2 + c2 * x3 + c3 * x4) >> 1
        self.z[n]     = (d0 * x0 + d1 * x1 + d2 * x2 + d3 * x3) >> 2
        self.z[n + 1] = (d0 * x1 + d1 * x2 + d2 * x3 + d3 * x4) >> 2

        # erasure and TA counts of the beat in the window register, read two
        # cycles before
        window_valid = self.read_valid[beat - 2] if beat >= 2 else 0
        window_ta = self.read_ta[beat - 2] if beat >= 2 else 0
        if loop_state != HOLD:
            if not window_valid and self.erasures < COUNT_TOP:
                self.erasures += 1
            if window_ta and self.ta_beats < COUNT_TOP:
                self.ta_beats += 1

        # gain stage, beat k - 4
        gain_beat = beat - 4
        g = self.gain
        n = 2 * gain_beat
        self.u[n]     = sat((self.y[n] * g + 2**16) >> 17, 10)
        self.u[n + 1] = sat((self.y[n + 1] * g + 2**16) >> 17, 10)
        self.lane_valid[gain_beat] = (self.read_valid[gain_beat]
                                      and not self.read_ta[gain_beat])

        # FIR branch, beat k - 6, flags over its beats m - A to m
        fir_beat = beat - 6
        n = 2 * fir_beat
        coefficients = [a >> 6 for a in self.acc]
        u = self.u
        for i in (0, 1):
            total = 0
            for j in range(FIR_TAPS):
                total += coefficients[j] * u[n + i - j]
            self.branch[n + i] = total >> 6
        span = range(fir_beat - BRANCH_BEATS, fir_beat + 1)
        self.branch_valid[fir_beat] = 1 if all(self.read_valid[b] for b in span) else 0
        self.branch_ta[fir_beat] = 1 if any(self.read_ta[b] for b in span) else 0

        # loop errors
        is_reference = self.control & 1
        if is_reference:
            # samples 2m - M and 2m + 1 - M that the main tap carried
            product_cycle = cycle - 2
            e0, e1, usable = top.error_register(product_cycle)
            n = 2 * (product_cycle - 5 - self.span + OFFSET) - MAIN_TAP
            timing_error = -(e0 * self.z[n] + e1 * self.z[n + 1])
            gain_error = e0 * self.y[n] + e1 * self.y[n + 1]
        else:
            own_beat = beat - 11
            r0, r1, reference_valid = top.reference_lane(cycle - 11)
            usable = self.lane_valid[own_beat] and reference_valid
            n = 2 * own_beat
            timing_error = self.z[n] * r0 + self.z[n + 1] * r1
            gain_error = (abs(self.u[n]) + abs(self.u[n + 1])
                          - abs(r0) - abs(r1))

        # next delta from the current f and p
        if loop_state == HOLD or fault:
            next_delta = 0
        else:
            filter_sum = self.freq + self.prop
            next_delta = clamp(filter_sum, -2**19, 2**19 - 1)
            if next_delta != filter_sum:
                self.delta_clamps[sgn(filter_sum)] += 1

        # loop filters; p returns to zero whenever no update applies
        if loop_state in (ACQUIRE, TRACK) and not fault and usable:
            shifts = self.acq_shifts if loop_state == ACQUIRE else self.track_shifts
            kp = shifts & 31
            kf = (shifts >> 5) & 31
            kg = (shifts >> 10) & 31
            self.prop = sat(timing_error >> kp, 20)
            self.freq = sat(self.freq + round_shift(timing_error, kf), 16)
            self.gain = usat(self.gain - round_shift(gain_error, kg), 12)
        else:
            self.prop = 0

        # tap update
        if loop_state == TRACK and not fault:
            vote_cycle = cycle - 1
            e0, e1, error_valid = top.error_register(vote_cycle)
            if error_valid:
                n = 2 * (vote_cycle - 5 - self.span + OFFSET)
                s0 = sgn(e0)
                s1 = sgn(e1)
                y = self.y
                for j in range(FIR_TAPS):
                    if abs(j - MAIN_TAP) <= 1:
                        continue
                    vote = s0 * level_sign(y[n - j]) + s1 * level_sign(y[n + 1 - j])
                    self.acc[j] = sat(self.acc[j] - (vote << self.tap_step), 16)

        # phase update and read pointer
        total = self.phi + 2 * PHASE_ONE + self.delta
        carry = total >> 20
        if filled and not fault and loop_state != HOLD:
            key = (pointer & 3, carry)
            self.coverage[key] = self.coverage.get(key, 0) + 1
            if carry == 3 and len(self.steps_of_three) < 4096:
                self.steps_of_three[cycle] = pointer & 3
        self.phi = total & (PHASE_ONE - 1)
        self.delta = next_delta
        if self.recentre is not None:
            self.delay = clamp(self.delay + 2 - carry - self.recentre, D_LOWEST, D_HIGHEST)
            self.overflow = self.delay > D_MAX
            self.underflow = self.delay < D_MIN
            self.prop = 0
            self.delta = 0
            self.recentre = None
        else:
            self.delay = clamp(self.delay + 2 - carry, D_LOWEST, D_HIGHEST)
            self.overflow = self.overflow or self.delay > D_MAX
            self.underflow = self.underflow or self.delay < D_MIN

        # status register
        locked = loop_state == TRACK and not fault
        self.status = ((1 if self.overflow else 0)
                       | (1 if self.underflow else 0) << 1
                       | (0 if window_valid else 1) << 2
                       | (1 if locked else 0) << 3
                       | (1 if window_ta else 0) << 4
                       | (1 if filled else 0) << 5
                       | (loop_state & 3) << 6)

        # input register, beat from the pins in the cycle before
        source = cycle - 1
        if 0 <= source < self.cycles and self.adc_valid[source]:
            data = self.adc_data[source]
            captured = (signed(data, 8), signed(data >> 8, 8), 1, self.adc_ta[source])
        else:
            captured = ERASED_BEAT

        # extension chain, which shifts only while it is in use
        if self.extend:
            written = self.chain[-1]
            self.chain = [captured] + self.chain[:-1]
        else:
            written = captured

        # buffer write
        wc = self.wc
        self.buffer_sample[2 * wc] = written[0]
        self.buffer_sample[2 * wc + 1] = written[1]
        self.buffer_valid[wc] = written[2]
        self.buffer_ta[wc] = written[3]
        self.wc = (wc + 1) & 127

        # zone load
        self.fill = min(self.fill + 1, FILL_COMPLETE)
        if self.load_record is not None:
            record = unpack_record(self.load_record)
            self.phi = record['phase']
            self.delay = record['delay']
            self.extend = record['extend']
            self.freq = record['freq']
            self.gain = record['gain']
            self.acc = [h << 6 for h in record['taps']]
            self.prop = 0
            self.delta = 0
            self.overflow = self.delay > D_MAX
            self.underflow = self.delay < D_MIN
            self.erasures = 0
            self.ta_beats = 0
            self.fill = 0
            self.load_record = None
