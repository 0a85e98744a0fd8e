# ============================================================================
# case.py
# Case timeline, link script and case files
# ============================================================================

import math
import os

import link
from reader import unpack_record
from top import Core

WORD_CYCLES    = 3
COMMAND_CYCLES = 30
GAP_SPARE      = 200
FIRST_CYCLE    = 16

END         = 0x0
WAIT_CYCLE  = 0x1
SEND        = 0x2
EXPECT      = 0x3
WAIT_LINK   = 0x4


def command_cycles(packet):
    return WORD_CYCLES * len(packet) + COMMAND_CYCLES


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------


class Case:

    def __init__(self, name, channel, bench_latency, throughput=False):
        self.name          = name
        self.channel       = channel
        self.bench_latency = bench_latency
        self.throughput    = throughput
        self.groups        = []
        self.segments      = []
        self.ta_bursts     = []
        self.erased        = []
        self.cycles        = None
        self.data_cycles   = None
        self.reference     = 0
        self.reference_record = None
        self.drawn_cycles  = None

    # last command group: the data ends after the drain, the model runs on
    def final_group(self, cycle, commands):
        self.data_cycles = cycle + 64
        self.cycles = self.group(cycle, commands)

    # command groups: each lands in one gap, in order
    def group(self, cycle, commands):
        self.groups.append((cycle, [c for c in commands]))
        return cycle + self.group_cycles(commands)

    @staticmethod
    def group_cycles(commands):
        return 2 * sum(command_cycles(p) for _, p in commands) + GAP_SPARE

    # read beat of the reference reader to bit coordinate
    def bit_of_read(self, read_cycle):
        record = unpack_record(self.reference_record)
        position = (2 * (read_cycle - 1 - 24 * record['extend']) - record['delay']
                    + record['phase'] / float(1 << 20))
        return self.channel.bit_position(self.reference, position)

    def segment(self, first_read, last_read):
        start = math.floor(self.bit_of_read(first_read))
        end = math.floor(self.bit_of_read(last_read))
        self.segments.append((start, end))

    # ------------------------------------------------------------------------
    # Model run
    # ------------------------------------------------------------------------

    # A case may draw its ADC streams over its first cycles alone and pad the
    # rest with erasures, so that commands added after its data leave the
    # drawn noise as it was
    def run(self, landing_scale=1.0, landing_start=20):
        drawn = self.drawn_cycles or self.cycles
        adc = self.channel.adc(drawn, self.segments, self.ta_bursts, self.erased)
        padding = [0] * (self.cycles - drawn)
        adc = [(data + padding, valid + padding, ta + padding) for data, valid, ta in adc]
        core = Core(self.cycles, adc, self.channel.detector(self.reference),
                    self.bench_latency)
        key = 0
        self.landing = []
        for cycle, commands in self.groups:
            offset = landing_start
            for command, packet in commands:
                offset += landing_scale * command_cycles(packet)
                core.schedule(cycle + int(offset), key, command)
                self.landing.append(cycle + int(offset))
                key += 1
        core.run()
        self.adc = adc
        self.core = core
        return core

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------

    def script(self, core):
        entries = []
        key = 0
        for cycle, commands in self.groups:
            entries.append(WAIT_CYCLE << 28 | cycle)
            for command, packet in commands:
                for first, word in packet:
                    entries.append(SEND << 28 | first << 16 | word)
                for first, word in link.response(command, core.results[key]):
                    entries.append(EXPECT << 28 | first << 16 | word)
                key += 1
            entries.append(WAIT_LINK << 28)
        entries.append(END << 28)
        return entries

    def files(self, core):
        first = FIRST_CYCLE
        last = self.data_cycles or self.cycles
        count = last - first
        meta = [first, count, 1 if self.throughput else 0]
        adc_lines = []
        dec_lines = []
        eq_lines = []
        for cycle in range(first, last):
            word = 0
            for r in range(4):
                data, valid, ta = self.adc[r]
                beat = (ta[cycle] << 17) | (valid[cycle] << 16) | data[cycle]
                word |= beat << (18 * r)
            adc_lines.append('%018x' % word)
            dec_lines.append('%x' % (core.dec_valid[cycle] << 2 | core.dec_data[cycle]))
            eq_lines.append('%06x' % core.out_eq[cycle])
        for cycle in list(range(first)) + list(range(last, self.cycles)):
            if core.out_eq[cycle] or core.dec_valid[cycle]:
                raise ValueError('activity outside the data cycles')
        header = '// generated by model/generate_cases.py, case %s\n' % self.name
        return {
            'meta.hex':   header + ''.join('%08x\n' % v for v in meta),
            'adc.hex':    header + '\n'.join(adc_lines) + '\n',
            'dec.hex':    header + '\n'.join(dec_lines) + '\n',
            'eq.hex':     header + '\n'.join(eq_lines) + '\n',
            'script.hex': header + ''.join('%08x\n' % v for v in self.script(core)),
        }


def write_files(directory, files):
    os.makedirs(directory, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(directory, name), 'w') as handle:
            handle.write(text)
