#!/usr/bin/env python3
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / 'model'))

import ulfe_model as model  # noqa: E402

CASES = ROOT / 'tests' / 'cases'
COMMAND = 'python3 tests/gen_cases.py'

# script operations
OP_WRITE = 0x01
OP_READ = 0x02
OP_POLL = 0x03
OP_MARK = 0x04
OP_FE_START = 0x05
OP_FE_WAIT = 0x06
OP_WAIT_CORE = 0x07
OP_WAIT_OUT = 0x08
OP_CORE_RESET = 0x09
OP_AHB_RESET = 0x0A
OP_TREADY = 0x0B
OP_CHECK_IRQ = 0x0C
OP_CHECK_QUIET = 0x0D
OP_WAIT_DONE = 0x0E
OP_IDLE = 0x0F
OP_CORE_CLOCK = 0x10
OP_END = 0x7F

# access flags
F_ERROR = 1 << 0
F_ZERO_WAIT = 1 << 1
F_SIZE_SHIFT = 2
F_CHAIN = 1 << 7
F_COMPARE = 1 << 8
F_ALT = 1 << 9
F_STALL_SHIFT = 12
F_UNTIL_NE = 1 << 16
F_RETRY_ERROR = 1 << 17
F_BUSY = 1 << 18
F_FIGURES = 1 << 0
F_HCLK = 1 << 0

# front-end entry flags
E_STROBE = 1 << 0
E_CARRIER = 1 << 1
E_WAIT = 1 << 2

# expected message flags
M_CUT_TOLERANT = 1 << 0
M_CUT_REQUIRED = 1 << 1
M_LAST_OF_SYMBOL = 1 << 2
M_TIMED = 1 << 3

TREADY_HIGH, TREADY_LOW, TREADY_RANDOM, TREADY_ARMED, TREADY_TIMED = range(5)

ID = 0x000
CTRL = 0x004
SYMBOL_INDEX = 0x008
HALVING = 0x00C
PRACH_HALVING = 0x010
HDR_PHASE = 0x020
HDR_PUSH = 0x024
HDR_LEVEL = 0x028
BANK = 0x030
STATUS = 0x040
IRQ_ENABLE = 0x044
CORE_STATE = 0x0A8
DESCRIPTORS = 0x400

COUNTER_ADDRESS = {name: 0x080 + 4 * n for n, name in enumerate(model.COUNTER_NAMES)}
CORE_ON_WRITE = {CTRL, SYMBOL_INDEX, HALVING, PRACH_HALVING, BANK}


LAST_BRANCH = model.PRACH_BRANCHES - 1


def prach_ctrl(branch):
    return 0x100 + 0x10 * branch


def prach_freq(branch):
    return 0x104 + 0x10 * branch


def prach_offset(branch):
    return 0x108 + 0x10 * branch


def zero_wait(addr, write):
    if 0x080 <= addr <= 0x0A8 or addr == HDR_PUSH:
        return False
    if DESCRIPTORS <= addr < 0x800:
        return write
    if write and (addr in CORE_ON_WRITE or 0x100 <= addr < 0x120):
        return False
    return True


# sample pool

SYMBOL_BODY = 4096
POOL_WORDS = 65536
BURST = 32
CARRIER_BINS = np.array([(12 * p + m + 2512) % 4096 for p in range(264) for m in range(12)])


def to_int16(values):
    return np.clip(np.round(values), -32768, 32767).astype(np.int64)


def ofdm_body(rng, rms):
    spectrum = np.zeros(4096, complex)
    levels = np.array([-3, -1, 1, 3])
    spectrum[CARRIER_BINS] = levels[rng.integers(0, 4, 3168)] + 1j * levels[rng.integers(0, 4, 3168)]
    body = np.fft.ifft(spectrum)
    body *= rms / np.sqrt(np.mean(np.abs(body) ** 2))
    body += (rng.normal(size=4096) + 1j * rng.normal(size=4096)) * rms * 0.01
    return body


# Each PRB gets one dominant value in an exponent's range and 23 values below it. Over four
# symbols any 42 consecutive PRBs take every pair of position (0 to 23) and exponent (1 to 6).
SHAPED_SYMBOLS = 4
SHAPED_HALVING = 0x03F


def shaped_plan(symbol, rng):
    values = np.zeros((264, 12), complex)
    targets = []
    for prb in range(264):
        combination = (4 * prb + symbol) % 168
        exponent = 1 + combination // 24 if combination < 144 else 0
        position = combination % 24
        low = 1 << (7 + exponent)
        margin = 6 + low // 64
        edge = (combination + combination // 24) % 4
        value = (low + margin, -low - 1 - margin, 2 * low - 1 - margin, -2 * low + margin)[edge]
        parts = rng.uniform(-0.3 * low, 0.3 * low, (12, 2))
        parts[position // 2, position % 2] = value
        values[prb] = parts[:, 0] + 1j * parts[:, 1]
        targets.append((position, exponent, value, margin // 2))
    return values, targets


def shaped_body(symbol):
    rng = np.random.default_rng(4096 + symbol)
    design, targets = shaped_plan(symbol, rng)
    gain = 1 << bin(SHAPED_HALVING).count('1')

    # The transform floors in every stage and each rebuilt body quantizes afresh, so dominant
    # values that miss are corrected and the body with the fewest PRBs off plan is kept.
    best = None
    for _ in range(8):
        spectrum = np.zeros(4096, complex)
        spectrum[CARRIER_BINS] = design.reshape(-1)
        body = 2 * gain * np.fft.ifft(spectrum)
        kept = [(int(i) >> 1, int(q) >> 1) for i, q in zip(to_int16(body.real), to_int16(body.imag))]
        bins = model.fft4096(kept, SHAPED_HALVING)
        off_plan = 0
        for prb, (position, exponent, value, tolerance) in enumerate(targets):
            parts = [v for m in range(12) for v in bins[(12 * prb + m + 2512) % 4096]]
            magnitudes = [v if v >= 0 else -v - 1 for v in parts]
            others = max(r for n, r in enumerate(magnitudes) if n != position)
            if max(0, magnitudes[position].bit_length() - 8) != exponent or others >> (7 + exponent):
                off_plan += 1
            error = value - parts[position]
            if abs(error) > tolerance:
                design[prb, position // 2] += error if position % 2 == 0 else 1j * error
        if best is None or off_plan < best[0]:
            best = (off_plan, body)
    return best[1]


class Pool:

    def __init__(self):
        rng = np.random.default_rng(1125)
        self.i = []
        self.q = []
        self.bodies = {}

        # traffic at about -15 dBFS, the first symbol with the long prefix
        for index in range(6):
            body = ofdm_body(rng, 0.18 * 32768)
            self._add(('normal', index), body, 544 if index == 0 else 288)

        # clipped traffic and a full-scale square wave
        body = ofdm_body(rng, 4.0 * 32768)
        self._add(('full', 0), body, 288)
        n = np.arange(4096)
        square = np.where(np.cos(2 * np.pi * 37 * n / 4096) >= 0, 32767, -32768)
        square = square + 1j * np.where(np.sin(2 * np.pi * 37 * n / 4096) >= 0, 32767, -32768)
        self._add(('full', 1), square, 544)

        # noise for dropped and ignored samples
        self.junk = len(self.i)
        self.i.extend(rng.integers(-32768, 32768, 6000).tolist())
        self.q.extend(rng.integers(-32768, 32768, 6000).tolist())

        # spectra for the block floating point exponents
        for index in range(SHAPED_SYMBOLS):
            self._add(('shaped', index), shaped_body(index), 288)

    def _add(self, key, body, prefix):
        samples = np.concatenate((body[-prefix:], body))
        self.bodies[key] = (len(self.i) + prefix, prefix)
        self.i.extend(to_int16(samples.real).tolist())
        self.q.extend(to_int16(samples.imag).tolist())

    def symbol(self, key, prefix):
        body, stored = self.bodies[key]
        assert prefix <= stored
        return body - prefix, prefix + SYMBOL_BODY

    def write(self, path):
        assert len(self.i) <= POOL_WORDS, 'the testbench holds %d samples' % POOL_WORDS
        lines = ['// generated by %s: one sample a line, I in 31:16 and Q in 15:0' % COMMAND]
        lines += ['%04x%04x' % (i & 0xFFFF, q & 0xFFFF) for i, q in zip(self.i, self.q)]
        path.write_text('\n'.join(lines) + '\n')


POOL = Pool()


def burst_start(burst):
    return burst * BURST * 9375 // 4096


def phase_word(angle, scale=16384):
    re = round(scale * math.cos(angle))
    im = round(-scale * math.sin(angle))
    return (max(-32768, min(32767, re)) & 0xFFFF) | (max(-32768, min(32767, im)) & 0xFFFF) << 16


def header_ids(count, frame=3, subframe=7, slot_base=4):
    slot = slot_base + count // 14
    return frame | subframe << 8 | slot << 12 | (count % 14) << 18


def section(section_id, start, number, eaxc=0, source=0, eom=False):
    assert section_id < 4096 and start < 512 and number < 256
    low = section_id | start << 12 | number << 21
    high = eaxc | source << 16 | int(eom) << 18 | 1 << 19
    return low, high


def message_table(messages, close_last=True):
    table = []
    for index, sections in enumerate(messages):
        for position, (section_id, start, number, eaxc, source) in enumerate(sections):
            eom = position == len(sections) - 1 and (close_last or index < len(messages) - 1)
            table.append(section(section_id, start, number, eaxc, source, eom))
    return table


class Case:

    def __init__(self, name, timed=True, **ids):
        self.name = name
        self.timed = timed
        self.ids = ids
        self.ops = []
        self.entries = []
        self.model = model.UlfeModel()
        self.feed = (0, 0)
        self.marks = 0
        self.group = 0
        self.messages = []
        self.created = 0
        self.waits_done = []
        self.batch_end = -1
        self.carrier_t0 = 0
        self.carrier_n = 0
        self.prach_completions = [[] for _ in range(model.PRACH_BRANCHES)]
        self.prach_uses = []
        self.held = set()

    # front end

    def entry(self, start, count, strobe=True, carrier=False, gap=0, wait=True, batch=False):
        if batch or not self.entries:
            first_cycle = self.batch_end + 100000 + gap
            self.carrier_t0 = self.batch_end + 100000
            self.carrier_n = 0
        else:
            assert carrier == self.entries[-1]['carrier']
            first_cycle = self.batch_end + 1 + gap
        if carrier:
            self.carrier_t0 += gap
            cycles = [self.carrier_t0 + burst_start(n // BURST) + n % BURST
                      for n in range(self.carrier_n, self.carrier_n + count)]
            self.carrier_n += count
        else:
            cycles = list(range(first_cycle, first_cycle + count))
        self.batch_end = cycles[-1]
        self.entries.append({'start': start, 'count': count, 'strobe': strobe, 'carrier': carrier,
                             'gap': gap, 'wait': wait and not carrier, 'mark': 0, 'cycles': cycles})
        return len(self.entries) - 1

    def symbol_entry(self, key, prefix, **options):
        start, count = POOL.symbol(key, prefix)
        return self.entry(start, count, **options)

    def junk_entry(self, count, offset=0, **options):
        return self.entry(POOL.junk + offset, count, strobe=False, **options)

    def feed_to(self, entry, sample=0):
        while self.feed < (entry, sample):
            index, position = self.feed
            record = self.entries[index]
            if position >= record['count']:
                self.feed = (index + 1, 0)
                continue
            cycle = record['cycles'][position]
            pool_index = record['start'] + position
            before = len(self.model.messages)
            buffers = list(self.model.prach_buffers)
            self.model.sample(POOL.i[pool_index], POOL.q[pool_index], record['strobe'] and position == 0, cycle)
            for branch in range(model.PRACH_BRANCHES):
                if self.model.prach_buffers[branch] is not buffers[branch]:
                    self.prach_completions[branch].append(cycle)
            if len(self.model.messages) > before:
                self._symbol_done(index, cycle, before)
            self.feed = (index, position + 1)

    def _symbol_done(self, entry, cycle, before):
        bank = self.model.descriptors[self.model.count % 2]
        sources = set()
        for low, high in bank:
            if not high >> 19 & 1:
                break
            if 1 <= high >> 16 & 3 <= model.PRACH_BRANCHES:
                sources.add((high >> 16 & 3) - 1)
        self.prach_uses.append((entry, cycle, sources))
        fresh = self.model.messages[before:]
        for n, data in enumerate(fresh):
            flags = M_TIMED if self.timed else 0
            if n == len(fresh) - 1:
                flags |= M_LAST_OF_SYMBOL
            self.messages.append({'data': bytearray(data), 'group': self.group, 'entry': entry, 'flags': flags,
                                  'serial': self.created})
            self.created += 1

    def messages_of(self, entry):
        return [n for n, message in enumerate(self.messages) if message['entry'] == entry]

    # script

    def op(self, code, flags=0, a=0, b=0, c=0, d=0):
        self.ops.append((code, flags, a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, d & 0xFFFFFFFF))

    def write(self, addr, data, size=2, expect=None, chain=False, stall=0, apply=True):
        if size != 2:
            result = 'ERROR'
        elif apply:
            result = self.model.write(addr, data)
        else:
            result = expect
        assert expect is None or expect == result, (self.name, hex(addr), expect, result)
        flags = size << F_SIZE_SHIFT | (F_CHAIN if chain else 0) | stall << F_STALL_SHIFT
        if result == 'ERROR':
            flags |= F_ERROR
        elif zero_wait(addr, True):
            flags |= F_ZERO_WAIT
        self.op(OP_WRITE, flags, addr, data)

    def read(self, addr, expect=None, mask=0xFFFFFFFF, size=2, chain=False, alt=None, error=None):
        value = self.model.read(addr) if size == 2 else None
        if expect is None:
            expect = value
        flags = size << F_SIZE_SHIFT | (F_CHAIN if chain else 0)
        if error or (error is None and value is None):
            flags |= F_ERROR
            expect = 0
            mask = 0
        else:
            flags |= F_COMPARE
            if zero_wait(addr, False):
                flags |= F_ZERO_WAIT
        if alt is not None:
            flags |= F_ALT
        self.op(OP_READ, flags, addr, expect, mask, 0 if alt is None else alt)

    def poll(self, addr, value, mask, until_ne=False, retry_error=False, timeout=40000):
        flags = (F_UNTIL_NE if until_ne else 0) | (F_RETRY_ERROR if retry_error else 0) | 2 << F_SIZE_SHIFT
        self.op(OP_POLL, flags, addr, value, mask, timeout)

    def idle(self, busy=False):
        self.op(OP_IDLE, F_BUSY if busy else 0)

    def mark(self, *entries):
        self.marks += 1
        self.op(OP_MARK, 0, self.marks)
        for entry in entries:
            self.entries[entry]['mark'] = self.marks

    def fe_start(self, first, last, lead=0):
        self.op(OP_FE_START, 0, first, last, lead)

    def fe_wait(self, entry, sample=None, timeout=200000):
        count = self.entries[entry]['count']
        sample = count if sample is None else sample
        if sample < count:
            self.feed_to(entry, sample)
        else:
            self.feed_to(entry + 1)
        self.op(OP_FE_WAIT, 0, entry, sample, 0, timeout)

    def wait_core(self, cycles):
        self.op(OP_WAIT_CORE, 0, cycles)

    def wait_hclk(self, cycles):
        self.op(OP_WAIT_CORE, F_HCLK, cycles)

    def core_clock(self, running):
        self.op(OP_CORE_CLOCK, 0, int(not running))

    def wait_out(self, message, beats, timeout=100000):
        self.op(OP_WAIT_OUT, 0, message, beats, 0, timeout)

    def tready(self, mode, probability=0, message=0, beat=0, hold=1, cycles=0):
        self.op(OP_TREADY, 0, mode, cycles if mode == TREADY_TIMED else probability | hold << 8, message, beat)

    def check_irq(self, level):
        self.op(OP_CHECK_IRQ, 0, level)

    def check_quiet(self, cycles):
        self.op(OP_CHECK_QUIET, 0, cycles)

    def wait_done(self, timeout=60000):
        self.feed_to(len(self.entries))
        self.op(OP_WAIT_DONE, 0, timeout)
        self.waits_done.append((len(self.ops) - 1, self.created))

    def end(self, figures=False):
        self.op(OP_END, F_FIGURES if figures else 0)

    # processor sequences

    def push_header(self, count, angle, wait=False):
        if wait:
            self.poll(HDR_LEVEL, 3, 3, until_ne=True)
        self.write(HDR_PHASE, phase_word(angle) if isinstance(angle, float) else angle)
        self.write(HDR_PUSH, header_ids(count, **self.ids))

    def load_bank(self, bank, table, wait=False, hand_over=True):
        if wait:
            self.poll(BANK, 0, 1 << bank)
        for entry, (low, high) in enumerate(table):
            self.write(DESCRIPTORS + 0x200 * bank + 8 * entry, low)
            self.write(DESCRIPTORS + 0x200 * bank + 8 * entry + 4, high)
        if len(table) < model.BANK_ENTRIES:
            self.write(DESCRIPTORS + 0x200 * bank + 8 * len(table) + 4, 0)
        if hand_over:
            self.write(BANK, 1 << bank)

    def hand_over(self, bank):
        self.poll(BANK, 0, 1 << bank)
        self.write(BANK, 1 << bank)

    def check_counters(self, alternatives=None):
        alternatives = alternatives or {}
        for name in model.COUNTER_NAMES:
            self.read(COUNTER_ADDRESS[name], expect=self.model.counters[name], alt=alternatives.get(name))

    # resets

    def core_reset(self, hold=40, scan_mode=False, hclk=False):
        keep = self.model
        self.group += 1
        self.op(OP_CORE_RESET, F_HCLK if hclk else 0, hold, self.group, int(scan_mode))
        fresh = model.UlfeModel()
        for name in ('symbol_index', 'halving', 'prach_halving', 'hdr_phase', 'status', 'irq_enable',
                     'prach_ctrl', 'prach_freq', 'prach_offset', 'descriptors'):
            setattr(fresh, name, getattr(keep, name))
        fresh.cycle = keep.cycle
        self.model = fresh

    def restart(self):
        self.core_reset()
        self.poll(COUNTER_ADDRESS['CNT_SYMBOLS'], 0, 0xFFFFFFFF, retry_error=True, timeout=16)

    def ahb_reset(self, cut_entry, hold=4, in_flight=True, cut_required=True):
        keep = self.model
        self.op(OP_AHB_RESET, 0, hold)
        cut = self.messages_of(cut_entry)
        seq = self.messages[cut[0]]['data'][6] if cut else keep.seq

        # a symbol that the reset cuts or discards is not counted as sent
        if cut:
            keep.counters['CNT_SYMBOLS'] = (keep.counters['CNT_SYMBOLS'] - 1) & 0xFFFFFFFF
        if in_flight:
            self.messages[cut[0]]['flags'] |= M_CUT_TOLERANT | (M_CUT_REQUIRED if cut_required else 0)
            self.messages[cut[0]]['flags'] &= ~M_TIMED
            seq += 1
            cut = cut[1:]
        for n in reversed(cut):
            del self.messages[n]
        fresh = model.UlfeModel()
        fresh.seq = seq & 0xFF
        fresh.counters = keep.counters
        fresh.prach_buffers = keep.prach_buffers
        fresh.cycle = keep.cycle
        self.model = fresh

    def overrun(self, entry, cut_required=True):
        cut = self.messages_of(entry)
        self.messages[cut[0]]['flags'] |= M_CUT_TOLERANT | (M_CUT_REQUIRED if cut_required else 0)
        self.messages[cut[0]]['flags'] &= ~M_TIMED
        for n in reversed(cut[1:]):
            del self.messages[n]
        for message in self.messages[cut[0] + 1:]:
            message['data'][6] = (message['data'][6] - len(cut) + 1) & 0xFF

    def freed(self, entry):
        gone = self.messages_of(entry)
        if not gone:
            return
        for n in reversed(gone):
            del self.messages[n]
        for message in self.messages[gone[0]:]:
            message['data'][6] = (message['data'][6] - len(gone)) & 0xFF

    # output

    def check_prach_windows(self):
        for entry, cycle, sources in self.prach_uses:
            if entry in self.held:
                continue
            for branch in sources:
                for done in self.prach_completions[branch]:
                    assert not cycle < done <= cycle + 12000, (self.name, branch, cycle, done)

    def write_files(self):
        self.check_prach_windows()
        assert self.ops[-1][0] == OP_END

        # the messages built so far, less those that a cut or a reset took out later
        for index, created in self.waits_done:
            code, flags, a, _, c, d = self.ops[index]
            self.ops[index] = (code, flags, a, sum(m['serial'] < created for m in self.messages), c, d)
        header = '// generated by %s' % COMMAND
        script = [header] + ['%02x%06x%08x%08x%08x%08x' % op for op in self.ops]
        (CASES / ('%s_script.hex' % self.name)).write_text('\n'.join(script) + '\n')

        entries = [header]
        for record in self.entries:
            flags = (E_STROBE if record['strobe'] else 0) | (E_CARRIER if record['carrier'] else 0)
            flags |= E_WAIT if record['wait'] else 0
            entries.append('%02x%06x%02x%04x%06x' % (record['mark'], record['gap'], flags, record['count'],
                                                     record['start']))
        entries.append('ff' + '0' * 18)
        (CASES / ('%s_fe.hex' % self.name)).write_text('\n'.join(entries) + '\n')

        words = [header]
        for message in self.messages:
            data = bytes(message['data'])
            record = len(data) | message['group'] << 32 | message['entry'] << 40 | message['flags'] << 48
            words.append('1%016x' % record)
            for offset in range(0, len(data), 8):
                words.append('0%016x' % int.from_bytes(data[offset:offset + 8].ljust(8, b'\0'), 'little'))
        words.append('f' + '0' * 16)
        (CASES / ('%s_out.hex' % self.name)).write_text('\n'.join(words) + '\n')
        return len(self.messages), sum(len(m['data']) for m in self.messages)


# runs

def run_workload():
    case = Case('workload', frame=0xA5, subframe=9, slot_base=36)
    tables = [
        message_table([[(10, 132, 132, 0x0100, 0), (11, 0, 66, 0x0100, 0)],
                       [(12, 66, 66, 0x0101, 0)],
                       [(20, 0, 12, 0x0200, 1)]]),
        message_table([[(1, 200, 64, 0x0110, 0), (2, 100, 100, 0x0110, 0)],
                       [(3, 0, 100, 0x0111, 0)],
                       [(21, 6, 6, 0x0210, 1), (22, 0, 6, 0x0210, 1)]], close_last=False),
        message_table([[(30, 240, 24, 0x0120, 0), (31, 0, 120, 0x0120, 0)],
                       [(32, 120, 120, 0x0121, 0), (23, 0, 12, 0x0121, 1)]]),
        message_table([[(40, 1, 255, 0x0130, 0), (42, 256, 8, 0x0130, 0)],
                       [(24, 0, 12, 0x0132, 2), (25, 0, 12, 0x0131, 1), (41, 0, 1, 0x0131, 0)]]),
    ]
    angles = [0.3, -1.2, 2.5, 0.9]

    # one repetition asked for as REPEAT 0, and a last halving stage that leaves exponent 1
    case.write(HALVING, 0x555)
    case.write(PRACH_HALVING, 0xD5)
    case.write(prach_freq(0), 0x0C000000)
    case.write(prach_offset(0), 544)
    case.write(prach_ctrl(0), 0x00000001)
    case.load_bank(0, tables[0], hand_over=False)
    case.load_bank(1, tables[1], hand_over=False)
    case.write(BANK, 3)
    for count in range(3):
        case.push_header(count, angles[count])
    case.write(SYMBOL_INDEX, 0)
    case.write(CTRL, 1)

    entries = [case.symbol_entry(('normal', 0), 544, carrier=True, wait=False)]
    for index in range(1, 4):
        entries.append(case.symbol_entry(('normal', index), 288, carrier=True, wait=False))
    case.mark(entries[0], entries[1])
    case.fe_start(entries[0], entries[-1])

    case.feed_to(entries[2])
    case.load_bank(0, tables[2], wait=True)
    case.mark(entries[2])
    case.feed_to(entries[3])
    case.push_header(3, angles[3], wait=True)
    case.load_bank(1, tables[3], wait=True)
    case.mark(entries[3])

    case.fe_wait(entries[-1])
    case.wait_done()
    case.check_counters()
    case.read(STATUS)
    case.read(CORE_STATE)
    case.read(BANK)
    case.end(figures=True)
    return case


# A frame's last 256 samples are the first block pair that stage 5 receives, and its last 16
# those of stage 9, so idle cycles among them reach the register stages inside a block pair.
def spaced_symbol(case, key, prefix, gap):
    start, count = POOL.symbol(key, prefix)
    first = case.entry(start, count - 256, gap=gap)
    for offset in range(count - 256, count - 16, 8):
        case.entry(start + offset, 8, strobe=False, gap=1)
    for offset in range(count - 16, count):
        case.entry(start + offset, 1, strobe=False, gap=1)
    return first


def feed_in_turn(case, entries, counts):
    """Feeds the symbols that start at entries, handing each bank over and pushing the next
    header in turn, and closes the case."""
    last = len(case.entries) - 1
    case.mark(entries[0], entries[1])
    case.fe_start(entries[0], last)
    for n in range(2, len(entries)):
        case.feed_to(entries[n])
        case.hand_over(n % 2)
        if n + 1 < len(entries):
            case.push_header(counts[n + 1], 0.7 * (n + 1), wait=True)
        case.mark(entries[n])
    case.fe_wait(last)
    case.wait_done()
    case.check_counters()
    case.end()
    return case


def run_phases():
    case = Case('phases', frame=0x5A, subframe=2, slot_base=60)
    table_even = message_table([[(5, 150, 114, 0x0300, 0), (6, 0, 150, 0x0300, 0)]])
    table_odd = message_table([[(7, 0, 88, 0x0301, 0)], [(8, 88, 176, 0x0302, 0)]])
    gaps = [0, 1, 2, 3, 4, 5, 6, 7]
    counts = [(50 + n) % 56 for n in range(9)]

    case.write(HALVING, 0x5A5)
    case.load_bank(0, table_even, hand_over=False)
    case.load_bank(1, table_odd, hand_over=False)
    case.write(BANK, 3)
    for n in range(3):
        case.push_header(counts[n], 0.7 * n)
    case.write(SYMBOL_INDEX, counts[0])
    case.write(CTRL, 1)

    entries = []
    for n, count in enumerate(counts):
        key = ('normal', 0) if count == 0 else ('normal', 1 + n % 5)
        prefix = 544 if count == 0 else 288
        gap = gaps[n - 1] if n else 0
        if n + 1 < len(counts):
            entries.append(case.symbol_entry(key, prefix, gap=gap))
        else:
            entries.append(spaced_symbol(case, key, prefix, gap))
    return feed_in_turn(case, entries, counts)


def run_strobes():
    case = Case('strobes')
    table_even = message_table([[(1, 0, 132, 0x0400, 0)], [(2, 132, 132, 0x0401, 0)]])
    table_odd = message_table([[(3, 64, 200, 0x0402, 0), (4, 0, 64, 0x0402, 0)]])

    case.write(HALVING, 0x3C3)
    case.load_bank(0, table_even, hand_over=False)
    case.load_bank(1, table_odd, hand_over=False)
    case.write(BANK, 3)
    for count in (10, 11, 12):
        case.push_header(count, 0.25 * count)
    case.write(SYMBOL_INDEX, 10)
    case.write(IRQ_ENABLE, 0x1E)
    case.write(CTRL, 1)

    start, count = POOL.symbol(('normal', 1), 288)
    short = case.entry(start, count - 1)
    start, count = POOL.symbol(('normal', 2), 288)
    early = case.entry(start, 600)
    sent = case.symbol_entry(('normal', 3), 288, gap=5)
    case.junk_entry(37, gap=3)
    no_header = case.symbol_entry(('normal', 4), 288)
    stale = case.symbol_entry(('normal', 5), 288, gap=9)
    case.mark(short, early)
    case.fe_start(short, stale)

    case.feed_to(sent)
    case.hand_over(0)
    case.mark(sent)
    case.feed_to(no_header)
    case.hand_over(1)
    case.mark(no_header)
    case.fe_wait(no_header, 1)

    # slot 4 and symbol 14 give index 14, which strobe 14 meets at d = 0 once 13 is discarded
    case.push_header(13, 0.1)
    case.write(HDR_PUSH, 3 | 7 << 8 | 4 << 12 | 14 << 18)
    case.push_header(14, 0.2)
    case.feed_to(stale)
    case.hand_over(0)
    case.mark(stale)
    case.fe_wait(stale, 100)
    case.read(HDR_LEVEL)
    case.read(COUNTER_ADDRESS['CNT_HDR_STALE'])
    case.fe_wait(stale)

    # missing strobe, then a strobe while padding
    missing_strobe = case.junk_entry(1000, offset=2000, batch=True)
    start, count = POOL.symbol(('normal', 1), 288)
    padded = case.entry(start, 288 + 1000, gap=11)
    early_again = case.entry(POOL.junk + 100, 200, gap=2)
    during = case.entry(POOL.junk + 400, 100, gap=1, wait=False)
    after = case.symbol_entry(('normal', 2), 288, gap=4000)
    case.feed_to(padded)
    case.hand_over(1)
    # no header for 17, so header 18 waits at the head through strobe 17
    for count in (15, 16):
        case.push_header(count, 0.05 * count, wait=True)
    case.mark(padded)
    case.fe_start(missing_strobe, after)
    case.feed_to(early_again)
    case.hand_over(0)

    # slot 5 and symbol 15 give index 29, which strobe 17 finds at d = 44 ahead of header 18,
    # and STALE is cleared first so that only this header sets it
    case.write(STATUS, model.STATUS_STALE)
    case.write(HDR_PUSH, 3 | 7 << 8 | 5 << 12 | 15 << 18)
    case.push_header(18, 1.5, wait=True)
    case.mark(early_again, during)
    case.fe_wait(during)
    case.read(HDR_LEVEL)
    case.read(STATUS, mask=model.STATUS_STALE)
    case.read(COUNTER_ADDRESS['CNT_HDR_STALE'])
    case.feed_to(after)
    case.hand_over(0)
    case.mark(after)
    case.fe_wait(after)
    case.wait_done()

    # strobe 17 meets bank 1 still held for the padded symbol 15, so whether it counts as no bank is not defined
    case.check_counters({'CNT_NO_BANK': case.model.counters['CNT_NO_BANK'] - 1})
    case.read(STATUS)
    case.check_irq(1)
    case.write(STATUS, 0xFF)
    case.read(STATUS)
    case.check_irq(0)
    case.read(CORE_STATE)
    padding_strobes(case)
    case.end()
    return case


def padding_strobes(case):
    tables = [message_table([[(11, 0, 132, 0x0410, 0), (12, 132, 132, 0x0410, 0)]]),
              message_table([[(13, 0, 200, 0x0411, 0)], [(14, 200, 64, 0x0412, 0)]])]

    # strobe 21 is early in symbol 20, and 22 to 24 come during its padding
    case.restart()
    case.load_bank(0, tables[0], hand_over=False)
    case.load_bank(1, tables[1], hand_over=False)
    case.write(BANK, 3)
    for count in (20, 21, 22):
        case.push_header(count, 0.3 * count)
    case.write(SYMBOL_INDEX, 20)
    case.write(CTRL, 1)

    start, _ = POOL.symbol(('normal', 3), 288)
    padded = case.entry(start, 300, batch=True)
    early = case.entry(POOL.junk, 1000)
    during = [case.entry(POOL.junk + 1000 * n, 1000 if n < 4 else 1201) for n in (2, 3, 4)]
    later = [case.symbol_entry(('normal', 4), 288, gap=8), case.symbol_entry(('normal', 5), 288, gap=3)]
    case.mark(padded, early)
    case.fe_start(padded, later[-1])
    case.feed_to(during[0])
    for count in (23, 24):
        case.push_header(count, 0.3 * count, wait=True)
    case.mark(during[1], during[2])

    # banks go over again only once the turns of all five strobes have passed
    case.feed_to(later[0])
    case.poll(COUNTER_ADDRESS['CNT_NO_BANK'], case.model.counters['CNT_NO_BANK'], 0xFFFFFFFF)
    case.read(BANK)
    case.read(COUNTER_ADDRESS['CNT_EARLY'])
    case.read(COUNTER_ADDRESS['CNT_DROPPED_SYMBOLS'])
    for count in (25, 26):
        case.push_header(count, 0.3 * count)
    case.write(BANK, 3)
    case.mark(*later)
    case.fe_wait(later[-1])
    case.wait_done()
    case.check_counters()
    case.read(STATUS)
    case.read(BANK)
    case.read(CORE_STATE)


def run_core_reset():
    case = Case('core_reset')
    table = message_table([[(1, 0, 120, 0x0500, 0), (2, 200, 64, 0x0500, 0)], [(3, 120, 80, 0x0501, 0)]])

    # four configuration writes ahead of the first reset, three ahead of the second
    case.write(HALVING, 0x0F3)
    case.load_bank(0, table, hand_over=False)
    case.load_bank(1, table, hand_over=False)
    case.write(SYMBOL_INDEX, 5)
    case.write(BANK, 3)
    case.push_header(5, 0.4)
    case.push_header(6, 0.5)
    case.push_header(7, 0.6)
    case.write(IRQ_ENABLE, 0x04)
    case.write(CTRL, 1)

    first = case.symbol_entry(('normal', 1), 288)
    second = case.symbol_entry(('normal', 2), 288, gap=2)
    junk = case.junk_entry(4000, gap=5)
    case.mark(first, second)
    case.fe_start(first, junk)
    case.feed_to(second, 1)
    case.wait_out(case.messages_of(first)[0], 40)
    # header 7 is still queued, and the reset empties the queue
    case.core_reset()
    case.read(COUNTER_ADDRESS['CNT_SYMBOLS'], error=True, chain=True)
    case.read(HDR_LEVEL)
    case.poll(COUNTER_ADDRESS['CNT_SYMBOLS'], 0, 0xFFFFFFFF, retry_error=True, timeout=16)
    case.read(CTRL)
    case.read(BANK)
    case.read(HDR_LEVEL)
    case.read(HALVING)
    case.read(IRQ_ENABLE)
    case.read(CORE_STATE)
    case.check_counters()
    case.fe_wait(junk)

    case.write(SYMBOL_INDEX, 20)
    case.write(BANK, 1)
    case.push_header(20, 0.6)
    case.write(CTRL, 1)
    third = case.symbol_entry(('normal', 3), 288, batch=True)
    case.mark(third)
    case.fe_start(third, third)
    case.fe_wait(third, 2500)
    case.core_reset(hold=25, scan_mode=True)
    case.write(CTRL, 1, expect='ERROR', apply=False)
    case.poll(CTRL, 0, 1, timeout=4)
    case.poll(COUNTER_ADDRESS['CNT_DROPPED_SAMPLES'], 0, 0xFFFFFFFF, retry_error=True, timeout=16)
    case.read(BANK)
    case.read(HALVING)
    case.fe_wait(third)

    # bank 1 was last handed over before the first reset, so count 29 finds it with the processor
    case.load_bank(0, table, hand_over=False)
    case.write(SYMBOL_INDEX, 29)
    case.write(BANK, 1)
    case.push_header(29, 1.9)
    case.push_header(30, 2.0)
    case.write(CTRL, 1)
    no_bank = case.symbol_entry(('normal', 5), 288, batch=True)
    fourth = case.symbol_entry(('normal', 4), 288, gap=8)
    case.mark(no_bank, fourth)
    case.fe_start(no_bank, fourth)
    case.fe_wait(fourth)
    case.wait_done()
    case.check_counters()
    case.read(CORE_STATE)
    stopped_clock(case)
    case.end()
    return case


def stopped_clock(case):
    table = message_table([[(4, 30, 200, 0x0510, 0)]])

    # core_rst_n while core_clk is stopped low, with a bank and a header on the core's side
    case.restart()
    case.load_bank(1, table, hand_over=False)
    case.write(SYMBOL_INDEX, 33)
    case.write(BANK, 2)
    case.push_header(33, 0.9)
    case.write(CTRL, 1)
    case.read(CTRL)
    case.core_clock(running=False)
    case.core_reset(hold=100, hclk=True)
    case.wait_hclk(20)
    case.read(CTRL)
    case.read(COUNTER_ADDRESS['CNT_SYMBOLS'], error=True)
    case.read(BANK)
    case.read(HDR_LEVEL)
    case.write(SYMBOL_INDEX, 34, expect='ERROR', apply=False)
    case.read(SYMBOL_INDEX)
    case.core_clock(running=True)
    case.poll(COUNTER_ADDRESS['CNT_SYMBOLS'], 0, 0xFFFFFFFF, retry_error=True, timeout=200)
    case.read(CTRL)
    case.read(CORE_STATE)

    case.write(SYMBOL_INDEX, 33)
    case.write(BANK, 2)
    case.push_header(33, 0.9)
    case.write(CTRL, 1)
    symbol = case.symbol_entry(('normal', 2), 288, batch=True)
    case.mark(symbol)
    case.fe_start(symbol, symbol)
    case.fe_wait(symbol)
    case.wait_done()
    case.check_counters()


# inside the core's scan of the skipped messages, see the verification document
SCAN_RESET_CYCLES = 4800


def run_ahb_reset():
    case = Case('ahb_reset')
    table = message_table([[(1, 10, 100, 0x0600, 0), (2, 150, 50, 0x0600, 0)], [(3, 0, 10, 0x0601, 0)],
                           [(4, 200, 64, 0x0602, 0)]])

    case.write(HALVING, 0x1E7)
    case.write(PRACH_HALVING, 0x0F)
    case.write(prach_freq(LAST_BRANCH), 0x12345678)
    case.load_bank(0, table, hand_over=False)
    case.load_bank(1, table, hand_over=False)
    case.write(BANK, 3)
    case.push_header(40, 0.8)
    case.push_header(41, 0.9)
    case.write(SYMBOL_INDEX, 40)
    case.write(IRQ_ENABLE, 0xFF)
    case.write(CTRL, 1)

    lead = case.junk_entry(5)
    first = case.symbol_entry(('normal', 2), 288, gap=2)
    second = case.symbol_entry(('normal', 3), 288, gap=1)
    case.mark(first, second)
    case.tready(TREADY_ARMED, message=0, beat=12)
    case.fe_start(lead, second)
    case.feed_to(second, 1)
    case.wait_out(case.messages_of(first)[0], 12)
    case.check_irq(1)
    case.wait_core(60)
    case.ahb_reset(first)

    # first access in the first cycle after the release
    case.write(HDR_PHASE, 0x0BADF00D)
    case.read(HDR_PHASE)
    case.check_irq(0)
    for addr in (ID, CTRL, SYMBOL_INDEX, HALVING, PRACH_HALVING, HDR_LEVEL, STATUS, IRQ_ENABLE,
                 prach_ctrl(LAST_BRANCH), prach_freq(LAST_BRANCH), prach_offset(LAST_BRANCH)):
        case.read(addr)
    case.wait_core(40)
    case.read(BANK, expect=1)
    case.tready(TREADY_HIGH)
    case.wait_out(0, 0xFFFFFFFF)
    case.check_quiet(3000)
    case.read(BANK)
    case.fe_wait(second)

    # strobes after the reset and before the enable are ignored
    ignored = case.symbol_entry(('normal', 5), 288, batch=True)
    case.fe_start(ignored, ignored)
    case.fe_wait(ignored)
    case.read(STATUS)
    case.read(HDR_LEVEL)

    case.load_bank(0, table, hand_over=False)
    case.write(SYMBOL_INDEX, 42)
    case.write(BANK, 1)
    case.push_header(42, 1.1)
    case.write(CTRL, 1)
    third = case.symbol_entry(('normal', 4), 288, batch=True)
    case.mark(third)
    case.fe_start(third, third)
    case.fe_wait(third)
    case.wait_out(case.messages_of(third)[-1], 0xFFFFFFFF)
    case.read(BANK)

    # The next bank opens with 62 skipped one-section messages, and hresetn comes while the
    # core scans them, so no message of the symbol is on the stream and none is sent.
    scan_table = [section(0x300 + n, 0, 0, 0x0610, eom=True) for n in range(62)]
    scan_table.append(section(0x33E, 0, 20, 0x0611))
    case.load_bank(1, scan_table)
    case.push_header(43, 1.2)
    case.push_header(45, 1.4)
    fourth = case.symbol_entry(('normal', 1), 288, batch=True)
    case.mark(fourth)
    case.fe_start(fourth, fourth)
    case.fe_wait(fourth)
    case.wait_core(SCAN_RESET_CYCLES)
    # header 45 is still queued at the one-cycle reset
    case.ahb_reset(fourth, hold=1, in_flight=False)
    case.read(HDR_LEVEL)
    case.check_quiet(3000)
    case.read(BANK)
    case.read(HDR_LEVEL)

    # the stop left scan reads in flight, and the next walk must not see them
    case.load_bank(0, table, hand_over=False)
    case.write(SYMBOL_INDEX, 44)
    case.write(BANK, 1)
    case.push_header(44, -0.7)
    case.write(CTRL, 1)
    fifth = case.symbol_entry(('normal', 2), 288, batch=True)
    case.mark(fifth)
    case.fe_start(fifth, fifth)
    case.fe_wait(fifth)
    case.wait_done()
    case.read(BANK)
    open_frame(case)
    for n, (kept, lead) in enumerate(OPEN_FRAME_ROUNDS):
        reset_in_flight(case, 2 + 14 * n, kept=kept, lead=lead)
    for n, (after, lead) in enumerate(TRANSFORM_ROUNDS):
        reset_in_flight(case, 8 + 14 * n, after=after, lead=lead)
    case.check_quiet(3000)
    case.end()
    return case


def open_frame(case):
    table = message_table([[(5, 0, 100, 0x0620, 0)], [(6, 100, 164, 0x0621, 0)]])

    # hresetn while symbol 46 waits for its samples, then a whole symbol at count 0
    case.restart()
    case.load_bank(0, table, hand_over=False)
    case.load_bank(1, table, hand_over=False)
    case.write(BANK, 3)
    case.push_header(46, 0.6)
    case.write(SYMBOL_INDEX, 46)
    case.write(CTRL, 1)
    start, _ = POOL.symbol(('normal', 5), 288)
    partial = case.entry(start, 1000, batch=True)
    case.mark(partial)
    case.fe_start(partial, partial)
    case.fe_wait(partial)
    case.ahb_reset(partial, hold=8, in_flight=False)

    case.load_bank(0, table, hand_over=False)
    case.write(BANK, 1)
    case.push_header(0, -1.0)
    case.write(SYMBOL_INDEX, 0)
    case.write(CTRL, 1)
    whole = case.symbol_entry(('normal', 0), 544, batch=True, gap=172)
    case.mark(whole)
    case.fe_start(whole, whole)
    case.fe_wait(whole)
    case.wait_done(timeout=20000)
    case.check_counters()
    case.read(STATUS)
    case.read(BANK)
    case.read(CORE_STATE)


# rounds of an AHB reset with a long frame open (kept samples, cycles from the last write to
# the next strobe) and with a whole symbol in the transform (cycles from its last sample to
# the reset, cycles from the last write to the next strobe)
OPEN_FRAME_ROUNDS = ((2100, 96), (2100, 3096), (3000, 1096), (3900, 6096))
TRANSFORM_ROUNDS = ((10, 96), (1000, 3096), (2500, 96), (4000, 3096))


def reset_in_flight(case, count, kept=None, after=None, lead=96):
    table = message_table([[(9, 0, 132, 0x0640 + count, 0)], [(10, 132, 132, 0x0641 + count, 0)]])
    case.restart()
    case.load_bank(0, table, hand_over=False)
    case.load_bank(1, table, hand_over=False)
    case.write(BANK, 3)
    case.push_header(count, 0.05 * count)
    case.write(SYMBOL_INDEX, count)
    case.write(CTRL, 1)
    start, length = POOL.symbol(('normal', 1 + count % 5), 288)
    old = case.entry(start, length if kept is None else 288 + kept, batch=True)
    case.mark(old)
    case.fe_start(old, old)
    case.fe_wait(old)

    # hresetn with the frame still open or in the transform
    case.wait_core(4 if kept is not None else after)
    case.ahb_reset(old, hold=8, in_flight=False)
    case.wait_core(20)

    # bank 0 handed over again and the core enabled at count 0
    new = case.symbol_entry(('normal', 0), 544, batch=True)
    case.load_bank(0, table, hand_over=False)
    case.write(BANK, 1)
    case.push_header(0, -0.05 * count)
    case.mark(new)
    case.write(SYMBOL_INDEX, 0)
    case.write(CTRL, 1)
    case.fe_start(new, new, lead)
    case.fe_wait(new)
    case.wait_done(timeout=20000)
    case.check_counters()
    case.read(STATUS)
    case.read(BANK)
    case.read(CORE_STATE)


def run_ahb():
    case = Case('ahb')
    table_even = [section(0x100 + n, 4 * n, 1 + n % 3, 0x0710 + n // 8, eom=n % 8 == 7 and n < 63)
                  for n in range(64)]

    # a skipped section closes message 0, message 1 opens with the absent branch, and the
    # last message is closed by the end of the bank
    table_even[7] = section(0x107, 28, 0, 0x0710, eom=True)
    table_even[8] = section(0x108, 32, 2, 0x07FF, source=2)
    table_even[63] = section(0x13F, 252, 3, 0x0717, source=3)
    table_odd = message_table([
        [(3, 0, 0, 0x0701, 0)],
        [(4, 260, 5, 0x0702, 0), (5, 10, 20, 0x0702, 3)],
        [(7, 0, 255, 0x0703, 0), (6, 0, 12, 0x0703, 2), (9, 255, 9, 0x0703, 0)],
        [(8, 11, 2, 0x0704, 1)],
    ])

    # reset values, idle and busy
    for addr in (ID, CTRL, SYMBOL_INDEX, HALVING, PRACH_HALVING, HDR_PHASE, HDR_PUSH, HDR_LEVEL, BANK,
                 STATUS, IRQ_ENABLE, CORE_STATE) + tuple(COUNTER_ADDRESS.values()):
        case.read(addr)
    for branch in range(model.PRACH_BRANCHES):
        for addr in (prach_ctrl(branch), prach_freq(branch), prach_offset(branch)):
            case.read(addr)
    case.idle()
    case.idle(busy=True)

    # write and read back
    for addr, data in ((IRQ_ENABLE, 0xFFFFFFA5), (HDR_PHASE, 0xDEADBEEF), (HALVING, 0xFFFFF123),
                       (PRACH_HALVING, 0x1C3), (prach_ctrl(0), 0xFFFFFFFF),
                       (prach_freq(LAST_BRANCH), 0x89ABCDEF), (prach_offset(0), 0xFFFF), (SYMBOL_INDEX, 0xFF),
                       (CTRL, 0)):
        case.write(addr, data)
        case.read(addr)

    # back to back
    case.write(IRQ_ENABLE, 0x5A, chain=True)
    case.read(IRQ_ENABLE, chain=True)
    case.write(HDR_PHASE, 0x01234567, chain=True)
    case.read(HDR_PHASE, chain=True)
    case.write(HALVING, 0xA5A, chain=True)
    case.write(PRACH_HALVING, 0x3C, chain=True)
    case.read(HALVING, chain=True)
    case.read(PRACH_HALVING, chain=True)
    case.read(ID)

    # refused accesses change nothing
    case.write(IRQ_ENABLE, 0x00, size=0)
    case.write(IRQ_ENABLE, 0x00, size=1)
    case.read(IRQ_ENABLE, size=0)
    case.write(HALVING + 2, 0)
    case.write(0x401, 0)
    for addr in (0x014, 0x02C, 0x034, 0x050, 0x07C, 0x0AC, 0x0FC, 0x10C, 0x120, 0x200, 0x3FC, 0x800, 0xFFC):
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)
    case.read(IRQ_ENABLE)
    case.read(HALVING)
    case.read(PRACH_HALVING)

    # registers of absent branches answer error and leave branch 0 alone
    for branch in range(model.PRACH_BRANCHES, 2):
        for addr in range(prach_ctrl(branch), prach_ctrl(branch) + 0x10, 4):
            case.write(addr, 0x5A5A5A5A, expect='ERROR')
            case.read(addr, error=True)
    for addr in (prach_ctrl(0), prach_freq(0), prach_offset(0)):
        case.read(addr)

    # two symbols, one with skipped sections and one with a full bank of short sections
    case.write(prach_ctrl(0), 0)
    case.write(prach_offset(0), 0)
    case.write(HALVING, 0x0FF)
    case.load_bank(0, table_even, hand_over=False)
    case.load_bank(1, table_odd, hand_over=False)
    case.write(BANK, 1)
    case.write(0x408, 0, expect='ERROR')
    case.read(0x408)
    case.read(0x40C)
    case.write(0x600, table_odd[0][0])
    case.read(0x600)

    # header queue: one push with hready held low by another slave, then full
    case.push_header(7, 0.33)
    case.write(HDR_PHASE, phase_word(0.66))
    case.write(HDR_PUSH, header_ids(8, **case.ids), stall=3)
    case.read(HDR_LEVEL)
    case.push_header(9, 0.99)
    case.read(HDR_LEVEL)
    case.write(HDR_PUSH, header_ids(10, **case.ids))
    case.read(HDR_LEVEL)

    case.write(SYMBOL_INDEX, 7)
    case.write(BANK, 2)
    case.write(STATUS, 0xFF)
    case.write(IRQ_ENABLE, 0x40)
    case.write(CTRL, 1)
    case.read(CTRL)
    first = case.symbol_entry(('normal', 5), 288)
    second = case.symbol_entry(('normal', 1), 288, gap=6)
    ignored = case.symbol_entry(('normal', 2), 288, gap=5)
    case.mark(first)
    case.fe_start(first, ignored)

    # mask written during the first symbol applies from the second
    case.fe_wait(first, 288 + 1500)
    case.write(HALVING, 0xF0F)
    case.read(HALVING)
    case.fe_wait(first)
    case.wait_out(case.messages_of(first)[0], 4)
    for entry in range(4):
        case.read(0x600 + 8 * entry)
        case.read(0x604 + 8 * entry)

    # enable cleared during the second symbol, which is still sent, and the third strobe is ignored;
    # the second symbol waits for the reads above, so that the write lands inside it
    case.mark(second)
    case.fe_wait(second, 1000)
    case.write(CTRL, 0)

    # descriptor reads while the core walks the full bank
    case.fe_wait(second)
    for n in range(384):
        case.read(DESCRIPTORS + 4 * (n % 128))
    case.fe_wait(ignored)
    case.wait_done()
    case.check_counters()
    case.read(CORE_STATE)
    case.read(STATUS)
    case.check_irq(1)
    case.write(STATUS, 0x40)
    case.read(STATUS)
    case.check_irq(0)
    case.read(HDR_LEVEL)
    held_tail_reset(case)
    for held in (PACKED_TAIL_BEATS - 1, PACKED_TAIL_BEATS, PACKED_TAIL_BEATS + 1):
        held_tail_reset(case, held, settle=2)
    case.end()
    return case


# last beats of a message's 234 that tready holds at the cut
HELD_TAIL_BEATS = 8
PACKED_TAIL_BEATS = 5


def quarter_messages(eaxc):
    return message_table([[(0x40 + n, 66 * n, 66, eaxc + n, 0)] for n in range(4)])


def held_tail_reset(case, held=HELD_TAIL_BEATS, settle=0):
    case.restart()
    case.load_bank(0, quarter_messages(0x0720), hand_over=False)
    case.load_bank(1, quarter_messages(0x0730), hand_over=False)
    case.write(BANK, 3)
    case.push_header(4, 1.2)
    case.write(SYMBOL_INDEX, 4)
    case.write(CTRL, 1)
    symbol = case.symbol_entry(('normal', 3), 288, batch=True)
    case.feed_to(symbol + 1)
    first = case.messages_of(symbol)[0]
    beats = (len(case.messages[first]['data']) + 7) // 8

    # hresetn while tready holds the message's last beats, then tready rises
    case.mark(symbol)
    case.tready(TREADY_ARMED, message=first, beat=beats - held)
    case.fe_start(symbol, symbol)
    case.wait_out(first, beats - held)
    if settle:
        case.wait_core(settle)
    case.ahb_reset(symbol, cut_required=False)
    case.read(BANK, expect=1)
    case.wait_core(1000)
    case.tready(TREADY_HIGH)
    case.wait_out(first, 0xFFFFFFFF)
    case.check_quiet(3000)
    case.read(BANK)
    case.read(CTRL)


def run_overrun():
    case = Case('overrun', timed=False)
    table_even = message_table([[(1, 0, 100, 0x0800, 0), (2, 200, 64, 0x0800, 0), (3, 100, 100, 0x0800, 0)],
                                [(4, 0, 50, 0x0801, 0)], [(5, 50, 50, 0x0802, 0)]])
    table_odd = message_table([[(6, 100, 164, 0x0803, 0)], [(7, 0, 100, 0x0804, 0)]])

    case.write(HALVING, 0x555)
    case.load_bank(0, table_even, hand_over=False)
    case.load_bank(1, table_odd, hand_over=False)
    case.write(BANK, 3)
    for count in (20, 21, 22):
        case.push_header(count, 0.1 * count)
    case.write(SYMBOL_INDEX, 20)
    case.write(IRQ_ENABLE, 0x01)
    case.write(CTRL, 1)

    first = case.symbol_entry(('normal', 1), 288)
    second = case.symbol_entry(('normal', 2), 288, gap=1)
    third = case.symbol_entry(('normal', 3), 288, gap=2)
    case.mark(first, second, third)
    case.tready(TREADY_ARMED, message=0, beat=30)
    case.fe_start(first, third)
    case.poll(STATUS, 1, 1, timeout=60000)
    case.check_irq(1)
    case.wait_core(100)
    case.tready(TREADY_HIGH)
    case.fe_wait(third)
    case.wait_done()
    case.check_quiet(8000)
    case.overrun(first)
    case.model.counters['CNT_OVERRUN'] += 1
    case.model.status |= model.STATUS_OVERRUN

    # a symbol cut by an overrun may or may not count as sent
    case.check_counters({'CNT_SYMBOLS': case.model.counters['CNT_SYMBOLS'] - 1})
    case.read(STATUS)
    case.read(BANK)
    held_tail_overrun(case)
    # with the last 2 beats or the last one held, the packer holds the next message's start at the cut
    for held in (PACKED_TAIL_BEATS, 2, 1):
        held_tail_overrun(case, held)
    case.end()
    return case


def held_tail_overrun(case, held=HELD_TAIL_BEATS):
    case.restart()
    case.load_bank(0, quarter_messages(0x0820), hand_over=False)
    case.load_bank(1, quarter_messages(0x0830), hand_over=False)
    case.write(BANK, 3)
    for count in (24, 25, 26):
        case.push_header(count, -0.3 * count)
    case.write(SYMBOL_INDEX, 24)
    case.write(CTRL, 1)
    entries = [case.symbol_entry(('normal', 4), 288, batch=True), case.symbol_entry(('normal', 5), 288, gap=1),
               case.symbol_entry(('normal', 1), 288, gap=2)]
    case.feed_to(entries[1])
    first = case.messages_of(entries[0])[0]
    beats = (len(case.messages[first]['data']) + 7) // 8

    # the third symbol's first bin leaves the transform while tready holds the first message's last beats
    case.mark(*entries)
    case.tready(TREADY_TIMED, message=first, beat=beats - held, cycles=20000)
    case.fe_start(entries[0], entries[-1])
    case.fe_wait(entries[-1])
    case.wait_done(timeout=80000)
    case.check_quiet(8000)
    case.overrun(entries[0], cut_required=False)
    case.model.counters['CNT_OVERRUN'] += 1
    case.model.status |= model.STATUS_OVERRUN
    case.check_counters({'CNT_SYMBOLS': case.model.counters['CNT_SYMBOLS'] - 1})
    case.read(STATUS)
    case.read(BANK)


def run_backpressure():
    case = Case('backpressure', timed=False)
    table_even = message_table([[(1, 0, 64, 0x0900, 0), (2, 128, 136, 0x0900, 0)], [(3, 64, 64, 0x0901, 0)]])
    table_odd = message_table([[(4, 132, 132, 0x0902, 0)], [(5, 0, 132, 0x0903, 0)]])
    counts = [30, 31, 32, 33, 34]

    case.write(HALVING, 0x2D5)
    case.load_bank(0, table_even, hand_over=False)
    case.load_bank(1, table_odd, hand_over=False)
    case.write(BANK, 3)
    for n in range(3):
        case.push_header(counts[n], -0.4 * n)
    case.write(SYMBOL_INDEX, counts[0])
    case.write(CTRL, 1)

    entries = [case.symbol_entry(('normal', 1 + n), 288, gap=n) for n in range(len(counts))]
    case.mark(entries[0], entries[1])
    case.tready(TREADY_RANDOM, probability=150, hold=1)
    case.fe_start(entries[0], entries[-1])
    for n in range(2, len(entries)):
        case.feed_to(entries[n])
        case.hand_over(n % 2)
        if n + 1 < len(entries):
            case.push_header(counts[n + 1], -0.4 * (n + 1), wait=True)
        case.mark(entries[n])
        case.tready(TREADY_RANDOM, probability=(120, 200, 90)[n % 3], hold=(16, 3, 40)[n % 3])
    case.fe_wait(entries[-1])
    case.wait_done(timeout=120000)
    case.check_counters()
    long_stall(case)
    case.end()
    return case


# seven symbols at the carrier's pace
STALL_CYCLES = 70000


def long_stall(case):
    table = message_table([[(21, 0, 132, 0x0920, 0), (22, 132, 132, 0x0920, 0)]])
    counts = list(range(10, 19))

    case.restart()
    case.load_bank(0, table, hand_over=False)
    case.load_bank(1, table, hand_over=False)
    case.write(BANK, 3)
    for count in counts[:3]:
        case.push_header(count, -0.2 * count)
    case.write(SYMBOL_INDEX, counts[0])
    case.write(CTRL, 1)

    # The first symbol is held by tready from its eleventh beat. The first bins of the third to
    # the seventh each meet a symbol waiting for the store, so five overruns leave only the last
    # two, which find no bank once the stream runs again. Two more symbols then go out whole.
    stalled = [case.symbol_entry(('normal', 1 + n % 5), 288, carrier=True, wait=False, batch=n == 0)
               for n in range(7)]
    case.feed_to(stalled[1])
    held = case.messages_of(stalled[0])[0]
    case.tready(TREADY_TIMED, message=held, beat=11, cycles=STALL_CYCLES)
    case.mark(stalled[0], stalled[1], stalled[2])
    case.fe_start(stalled[0], stalled[-1])
    for n in range(3, len(stalled)):
        case.feed_to(stalled[n - 2])
        case.push_header(counts[n], -0.2 * counts[n], wait=True)
        case.mark(stalled[n])
    case.fe_wait(stalled[-1], timeout=100000)
    case.wait_out(held, 0xFFFFFFFF, timeout=100000)

    # the turns of the stalled symbols follow the end of the cut message
    case.wait_core(2000)

    whole = [case.symbol_entry(('normal', 3), 288, batch=True), case.symbol_entry(('normal', 4), 288, gap=5)]
    case.feed_to(whole[0])
    case.read(BANK)
    for count in counts[7:]:
        case.push_header(count, -0.2 * count)
    case.write(BANK, 3)
    case.mark(*whole)
    case.fe_start(whole[0], whole[-1])
    case.fe_wait(whole[-1])
    case.wait_done()
    case.check_quiet(8000)

    case.overrun(stalled[0])
    case.freed(stalled[1])
    case.model.counters['CNT_OVERRUN'] += len(stalled) - 2
    case.model.status |= model.STATUS_OVERRUN
    sent = case.model.counters['CNT_SYMBOLS']
    case.model.counters['CNT_SYMBOLS'] = sent - 2
    case.check_counters({'CNT_SYMBOLS': sent - 1})
    case.read(STATUS)
    case.read(BANK)


def run_fullscale():
    case = Case('fullscale', frame=0xFF, subframe=15, slot_base=0)
    table_first = message_table([[(1, 9, 255, 0x0A00, 0), (6, 0, 9, 0x0A00, 0)], [(2, 0, 12, 0x0A01, 1)]])
    table_second = message_table([[(3, 100, 164, 0x0A02, 0), (4, 0, 100, 0x0A02, 0)], [(5, 3, 9, 0x0A03, 1)]])

    case.write(HALVING, 0x000)
    case.write(PRACH_HALVING, 0x00)
    case.write(prach_freq(0), 0x81234567)
    case.write(prach_offset(0), 20)
    case.write(prach_ctrl(0), 0x00013701)
    case.load_bank(1, table_first, hand_over=False)
    case.load_bank(0, table_second, hand_over=False)
    case.write(BANK, 3)
    case.push_header(55, 0x80007FFF)
    case.push_header(0, 0x7FFF8000)
    case.write(SYMBOL_INDEX, 55)
    case.write(CTRL, 1)

    first = case.symbol_entry(('full', 0), 288)
    second = case.symbol_entry(('full', 1), 544, gap=3)
    shaped = [case.symbol_entry(('shaped', n), 288, gap=5 + n) for n in range(SHAPED_SYMBOLS)]
    case.mark(first, second)
    case.fe_start(first, shaped[-1])
    case.fe_wait(first, 1000)
    case.write(HALVING, 0x9C3)
    case.fe_wait(second, 1000)
    case.write(HALVING, SHAPED_HALVING)

    # shaped symbols, counts 1 to 4, with a unit phase factor
    for n, entry in enumerate(shaped):
        case.feed_to(entry)
        case.hand_over((n + 1) % 2)
        case.push_header(n + 1, 0x00004000, wait=True)
        case.mark(entry)
    case.fe_wait(shaped[-1])
    case.wait_done()
    case.check_counters()
    case.end()
    return case


def run_prach():
    case = Case('prach', timed=False, frame=0x3C, subframe=5, slot_base=28)
    table_main = message_table([[(1, 0, 132, 0x0C00, 0), (2, 132, 132, 0x0C00, 0)]])
    table_held = [message_table([[(5 - 2 * n, 60 - 40 * n, 40, 0x0C03 - 2 * n, 0)],
                                 [(6 - 2 * n, 0, 12, 0x0C04 - 2 * n, 1)]])
                  for n in range(2)]
    table_last = message_table([[(7, 0, 12, 0x0C05, 1)], [(8, 0, 12, 0x0C07, 2), (9, 200, 10, 0x0C06, 0)]])
    settings = [(0x0E000000, 0x00051E01), (0xF3800000, 0x00052001)]
    angles = [0.2, -0.5, 1.0, 2.2, -2.9]

    # Branch 0 runs two occasions in turn, from counts 30 and 32, five repetitions each, so
    # that the second repetition ends with the symbol that follows the start.
    case.write(HALVING, 0x6B5)
    case.write(PRACH_HALVING, 0x5A)
    case.write(prach_freq(0), settings[0][0])
    case.write(prach_offset(0), 576)
    case.write(prach_ctrl(0), settings[0][1])
    case.load_bank(0, table_main, hand_over=False)
    case.load_bank(1, table_held[0], hand_over=False)
    case.write(BANK, 3)
    for n in range(3):
        case.push_header(30 + n, angles[n])
    case.write(SYMBOL_INDEX, 30)
    case.write(CTRL, 1)

    occasions = []
    for n in range(2):
        start = case.symbol_entry(('normal', 2 - n), 288, gap=8)
        held = case.symbol_entry(('normal', 4 - n), 288)
        traffic = case.entry(20000 * (1 - n), 3 * 4096 + 64, strobe=False, gap=8)
        occasions.append((start, held, traffic))
    last = case.symbol_entry(('normal', 5), 288, gap=8)
    case.held = {held for _, held, _ in occasions}
    case.mark(occasions[0][0], occasions[0][1])
    case.fe_start(occasions[0][0], last)

    # a start at count 31 with new settings while the occasion runs is ignored
    case.fe_wait(occasions[0][0], 1000)
    case.write(prach_freq(0), 0x12345678)
    case.write(prach_ctrl(0), 0x00021F01)

    for n, (start, held, traffic) in enumerate(occasions):
        if n:
            case.feed_to(start)
            case.hand_over(0)
            case.load_bank(1, table_held[1], wait=True)
            case.push_header(33, angles[3], wait=True)
            case.write(prach_freq(0), settings[1][0])
            case.write(prach_ctrl(0), settings[1][1])
            case.mark(start)

        # The PRACH section of the held symbol reads the second repetition and is stopped by
        # tready. The third repetition completes meanwhile, the fourth waits for the buffer
        # and the fifth is transformed before tready rises.
        case.feed_to(traffic)
        message = case.messages_of(held)[-1]
        case.tready(TREADY_ARMED, message=message, beat=2)
        case.wait_out(message, 2, timeout=40000)
        case.mark(traffic)
        case.fe_wait(traffic)
        case.wait_core(4000)
        case.tready(TREADY_HIGH)

    # the section naming branch 1 is skipped and the rest of its message is sent
    case.feed_to(last)
    case.load_bank(0, table_last, wait=True)
    case.push_header(34, angles[4], wait=True)
    case.mark(last)
    case.fe_wait(last)
    case.wait_done()

    case.check_counters()
    case.read(STATUS)
    case.read(prach_ctrl(0))
    case.read(prach_freq(0))
    case.end()
    return case


def run_wrap():
    case = Case('wrap', frame=0x66, subframe=3, slot_base=8)
    table_odd = message_table([[(1, 0, 132, 0x0D00, 0)], [(2, 132, 132, 0x0D01, 0)]])

    # a full bank whose last message, closed by the end of the bank, has no section left
    table_even = [section(0x200 + n, 8 * n, 8, 0x0D10, eom=n == 29) for n in range(30)]
    table_even += [section(0x220 + n, 240 + n, 1, 0x0D11, eom=n == 23) for n in range(24)]
    table_even += [section(0x240 + n, 0, 4, 0x0D12) for n in range(4)]
    table_even += [section(0x250, 0, 0, 0x0D13), section(0x251, 260, 5, 0x0D13),
                   section(0x252, 0, 4, 0x0D13, source=3), section(0x253, 0, 4, 0x0D13, source=2),
                   section(0x254, 10, 3, 0x0D13, source=1), section(0x255, 264, 1, 0x0D13)]
    table_even[57] = section(0x243, 0, 4, 0x0D12, eom=True)

    # Counts 54, 55 and 0 find no header and no bank. 55 is early in 54, and 0 comes during
    # the padding, so the two dropped symbols take counts across the wrap. Slot 11 and
    # symbol 45 give index 87, which 54 finds stale by 23, but only once 56 is taken off the
    # index before the difference.
    case.write(HALVING, 0x4D5)
    case.load_bank(0, table_even, hand_over=False)
    case.load_bank(1, table_odd, hand_over=False)
    case.write(HDR_PUSH, 0x66 | 3 << 8 | 11 << 12 | 45 << 18)
    case.push_header(1, 1.3)
    case.write(SYMBOL_INDEX, 54)
    case.write(CTRL, 1)

    start, _ = POOL.symbol(('normal', 1), 288)
    padded = case.entry(start, 288 + 2000)
    case.entry(POOL.junk, 1000)
    case.entry(POOL.junk + 1000, 300)
    wrapped = case.symbol_entry(('normal', 2), 288, gap=3000)

    # 2 is one sample short, so 3 is early on its last kept sample and pads it by one, and
    # 4 starts a frame in the next cycle while the decision of 3 is still open
    start, _ = POOL.symbol(('normal', 3), 288)
    short = case.entry(start, 288 + 4095, gap=3)
    last_kept = case.entry(POOL.junk + 2000, 1)
    following = case.symbol_entry(('normal', 4), 288, wait=False)
    case.fe_start(padded, following)

    # banks go over only once the turns of the dropped symbols have passed
    case.feed_to(wrapped)
    case.poll(COUNTER_ADDRESS['CNT_NO_BANK'], case.model.counters['CNT_NO_BANK'], 0xFFFFFFFF)
    case.write(BANK, 2)
    case.mark(wrapped)

    # slot 11 and symbol 54 give index 96, stale by 19 at count 3
    case.fe_wait(short, 100)
    case.write(HDR_PHASE, phase_word(0.4))
    case.write(HDR_PUSH, 0x66 | 3 << 8 | 11 << 12 | 54 << 18)
    case.push_header(4, -2.1)
    case.mark(last_kept)
    case.feed_to(following)
    case.poll(COUNTER_ADDRESS['CNT_NO_BANK'], case.model.counters['CNT_NO_BANK'], 0xFFFFFFFF)
    case.write(BANK, 1)

    case.fe_wait(following)
    case.wait_done()
    case.check_counters()
    case.read(STATUS)
    case.read(HDR_LEVEL)
    case.read(BANK)
    case.read(CORE_STATE)
    case.end()
    return case


# the carrier's mean strobe spacing, 56 symbols in 0.5 ms
SYMBOL_CYCLES = 10045


def burst_symbol(case, rng, key, prefix, lead):
    """Sends a symbol in bursts at one sample a cycle, SYMBOL_CYCLES from its strobe to the
    next. Returns its first entry and the gap that leads the next symbol."""
    start, count = POOL.symbol(key, prefix)

    # random cuts, with some forced into the block pairs of stages 5 and 9 (see spaced_symbol)
    cuts = np.concatenate((rng.choice(np.arange(1, count - 256), 36, replace=False),
                           rng.choice(np.arange(count - 256, count - 16), 6, replace=False),
                           rng.choice(np.arange(count - 16, count), 3, replace=False)))
    bounds = [0] + sorted(int(cut) for cut in cuts) + [count]

    idle = SYMBOL_CYCLES - count
    splits = sorted(int(split) for split in rng.choice(np.arange(1, idle), len(bounds) - 2, replace=False))
    gaps = [lead] + [b - a for a, b in zip([0] + splits, splits + [idle])]

    # no entry waits for its mark, so a late hand-over fails the run instead of stretching the pace
    entries = [case.entry(start + first, last - first, strobe=first == 0, gap=gap, wait=False)
               for first, last, gap in zip(bounds, bounds[1:], gaps)]
    return entries[0], gaps[-1]


def run_bursts():
    case = Case('bursts', frame=0x2B, subframe=4, slot_base=16)
    counts = [54, 55, 0, 1, 2]
    keys = [('normal', 4), ('normal', 5), ('normal', 0), ('normal', 1), ('normal', 2)]
    tables = [
        message_table([[(1, 140, 124, 0x0E00, 0), (2, 0, 140, 0x0E00, 0)],
                       [(3, 20, 40, 0x0E01, 0)]]),
        message_table([[(4, 9, 255, 0x0E10, 0), (5, 0, 9, 0x0E10, 0)]]),
        message_table([[(6, 200, 64, 0x0E20, 0)],
                       [(7, 100, 100, 0x0E21, 0), (8, 0, 100, 0x0E21, 0)],
                       [(9, 132, 12, 0x0E22, 0)]]),
        message_table([[(10, 66, 198, 0x0E30, 0)],
                       [(11, 0, 66, 0x0E31, 0)]]),
        message_table([[(12, 132, 132, 0x0E40, 0), (13, 0, 132, 0x0E40, 0)],
                       [(14, 250, 14, 0x0E41, 0)]]),
    ]
    angles = [1.7, -0.6, 0.4, -2.8, 2.2]
    rng = np.random.default_rng(SYMBOL_CYCLES)

    case.write(HALVING, 0x5A5)
    case.load_bank(0, tables[0], hand_over=False)
    case.load_bank(1, tables[1], hand_over=False)
    case.write(BANK, 3)
    for n in range(3):
        case.push_header(counts[n], angles[n])
    case.write(SYMBOL_INDEX, counts[0])
    case.write(CTRL, 1)

    entries = []
    lead = 0
    for count, key in zip(counts, keys):
        entry, lead = burst_symbol(case, rng, key, 544 if count == 0 else 288, lead)
        entries.append(entry)
    case.mark(entries[0], entries[1])
    case.fe_start(entries[0], len(case.entries) - 1)

    for n in range(2, len(entries)):
        case.feed_to(entries[n])
        if n > 2:
            case.push_header(counts[n], angles[n], wait=True)
        case.load_bank(counts[n] % 2, tables[n], wait=True)
        case.mark(entries[n])

    case.fe_wait(len(case.entries) - 1)
    case.wait_done()
    case.check_counters()
    case.read(STATUS)
    case.read(CORE_STATE)
    case.read(BANK)
    case.end()
    return case


RUNS = [run_workload, run_phases, run_strobes, run_core_reset, run_ahb_reset, run_ahb, run_overrun,
        run_backpressure, run_fullscale, run_prach, run_wrap, run_bursts]


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    POOL.write(CASES / 'samples.hex')
    for run in RUNS:
        case = run()
        messages, size = case.write_files()
        print('%-13s %3d ops %3d entries %3d messages %7d bytes' % (case.name, len(case.ops), len(case.entries),
                                                                    messages, size))


if __name__ == '__main__':
    main()
