#!/usr/bin/env python3
# ============================================================================
# vct_model.py  Reference model and bench vector generator
# ============================================================================

import argparse
import os
import random
import sys

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

CHIPS = 4
LINES = 64
LOCAL_LINES = 16
TONES = 16
SYMBOLS = 64
BEATS_PER_REPORT = 8
ACCUMULATOR_LIMIT = 127
DATA_PACKET_BEATS = 36
TOKEN_BEATS = 3
OWN_PERIOD = DATA_PACKET_BEATS + 1
PACKETS_PER_BLOCK = LOCAL_LINES * LOCAL_LINES
RX_BUFFER_ENTRIES = 256

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

REG_ID = 0x00
REG_RING_CTRL = 0x01
REG_CTRL = 0x02
REG_STATUS = 0x03
REG_STEP = 0x04
REG_HOLD_LIMIT = 0x05
REG_XCHG_TIMEOUT = 0x06
REG_STEP_ACTIVE = 0x07
REG_SEQ_STATE = 0x08
REG_WALSH = 0x10
REG_WALSH_ACTIVE = 0x20

ID_VALUE = 0x56540001

CTRL_COMMIT = 1 << 0
CTRL_TOKEN_NEW = 1 << 1
CTRL_CLEAR_STATUS = 1 << 2

STATUS_COMMIT_PENDING = 1 << 0
STATUS_ACTIVE_SET_VALID = 1 << 1
STATUS_EXCHANGE_TIMEOUT = 1 << 2
STATUS_TOKEN_HELD = 1 << 3
STATUS_READOUT_PENDING = 1 << 4
STATUS_RING_IN_RESET = 1 << 5
STATUS_ID_WRITE_REFUSED = 1 << 6
STATUS_RX_PACKET_ERROR = 1 << 7
STATUS_RX_OCCUPANCY_ERROR = 1 << 8
STATUS_DROP_OVERFLOW = 1 << 9
STATUS_COLLISION = 1 << 10
STATUS_RETURNED_PACKET = 1 << 11
STATUS_STALE_TOKEN = 1 << 12
STATUS_MERGE_SEQ_MISMATCH = 1 << 13
STATUS_EXCHANGE_TIMEOUT_SEEN = 1 << 14

# ----------------------------------------------------------------------------
# Bench script codes
# ----------------------------------------------------------------------------

# control script, 64-bit words {op[7:0], a[23:0], b[31:0]}
OP_END = 0x00
OP_CFG_WRITE = 0x01
OP_CFG_READ = 0x02
OP_SET_MASK = 0x03
OP_WAIT_CLOCKS = 0x04
OP_RESET_ASSERT = 0x05
OP_RESET_RELEASE = 0x06
OP_REPORTS = 0x07
OP_WAIT_REPORTS = 0x08
OP_WAIT_WB = 0x09
OP_WAIT_OWN = 0x0A
OWN_TOKENS = 0
OWN_PACKETS = 1
OWN_MATCHED = 3
OP_WAIT_RING = 0x0B
OP_SIGNAL = 0x0C
OP_SET_PHASE = 0x0D
OP_CHECK_WB = 0x0E
OP_CHECK_TX = 0x0F
OP_POLL = 0x10
OP_READY_AFTER_WB = 0x11
OP_CHECK_QUIET = 0x13
QUIET_WRITEBACK = 0
QUIET_OWN = 1
QUIET_READY = 2
QUIET_FRAME = 3
OP_CFG_START = 0x14
OP_CFG_FINISH = 0x15
OP_SET_JITTER = 0x16
OP_MEASURE = 0x17
OP_SET_ID = 0x19
OP_CHECK_FORWARD = 0x1A
OP_NOTE = 0x1B
OP_WAIT_TIME = 0x1C
OP_MONITORS = 0x1D
OP_SET_TIMEOUT = 0x1E
OP_WATCHDOG = 0x1F
OP_SET_ALTERNATE = 0x20
OP_CFG_READ_CLEAN = 0x21
OP_TEST_MODE = 0x22
OP_CHECK_COLLISION = 0x23
OP_CHECK_PHASES = 0x24
OP_RESET_PULSE = 0x25

# clock domains and reset bits
DOMAIN_CORE = 0
DOMAIN_RX = 1
DOMAIN_TX = 2
DOMAIN_CFG = 3
RESET_CORE = 1 << DOMAIN_CORE
RESET_RX = 1 << DOMAIN_RX
RESET_TX = 1 << DOMAIN_TX
RESET_CFG = 1 << DOMAIN_CFG
RESET_ALL = RESET_CORE | RESET_RX | RESET_TX | RESET_CFG

# measurement windows
MEASURE_SYNC_START = 1
MEASURE_SYNC_STOP = 2

# ring script, 32-bit words {op[7:0], argument[23:0]}
RING_END = 0x00
RING_BEAT = 0x01
RING_IDLE = 0x02
RING_WAIT_TOKENS = 0x03
RING_WAIT_MAIN = 0x04
RING_MARK = 0x05
RING_WAIT_REPORTS = 0x06
RING_RESET_RX = 0x07
RING_RESET_TX = 0x08
RING_WAIT_OWN = 0x09
RING_LOSE = 0x0A
RING_COLLIDE = 0x0B
RING_WAIT_MATCHED = 0x0C
RING_WAIT_NEXT_OWN = 0x0D
RING_OWN_ONLY = 0x0E

# own packet expectation flags
TX_FIRST = 1 << 0
TX_OPTIONAL = 1 << 1
TX_LAST = 1 << 2

# write-back expectation flags
WB_OPTIONAL = 1 << 0

# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------


def parity6(value):
    value &= 0x3F
    value ^= value >> 4
    value ^= value >> 2
    value ^= value >> 1
    return value & 1


def pilot_negative(walsh_index, symbol):
    return [parity6(walsh_index[d] & symbol) for d in range(LINES)]


def saturate(value):
    return max(-ACCUMULATOR_LIMIT, min(ACCUMULATOR_LIMIT, value))


def to_byte(value):
    return value & 0xFF


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def newer(a, b):
    return 1 <= (a - b) % 256 <= 127


def scale(gradient, step):
    product = to_signed8(gradient) * (step & 0xFF)
    assert -32768 <= product <= 32767
    return product & 0xFFFF


class Accumulators:
    """Gradients of the 16 local victims against all 64 disturbers."""

    def __init__(self):
        self.value = [[[[0, 0] for _ in range(TONES)] for _ in range(LINES)]
                      for _ in range(LOCAL_LINES)]
        self.known = False

    def apply(self, error_negative, pilot, first):
        for v in range(LOCAL_LINES):
            error_line = error_negative[v]
            row = self.value[v]
            for d in range(LINES):
                p = pilot[d]
                cell = row[d]
                for t in range(TONES):
                    re_negative, im_negative = error_line[t]
                    re_step = -1 if (re_negative ^ p) else 1
                    im_step = -1 if (im_negative ^ p) else 1
                    pair = cell[t]
                    if first:
                        pair[0] = re_step
                        pair[1] = im_step
                    else:
                        pair[0] = saturate(pair[0] + re_step)
                        pair[1] = saturate(pair[1] + im_step)
        if first:
            self.known = True

    def block(self, dest_chip):
        """Gradients for destination chip: [v][k][t] = (re, im)."""
        return [[[tuple(self.value[v][16 * dest_chip + k][t]) for t in range(TONES)]
                 for k in range(LOCAL_LINES)] for v in range(LOCAL_LINES)]

    def snapshot(self):
        return [[[tuple(pair) for pair in cell] for cell in row] for row in self.value]


# ----------------------------------------------------------------------------
# Error reports
# ----------------------------------------------------------------------------


def report_beats(error_negative):
    """Eight 64-bit beats; beat b carries lines 2b and 2b+1."""
    beats = []
    for b in range(BEATS_PER_REPORT):
        word = 0
        for half in range(2):
            line = 2 * b + half
            for t in range(TONES):
                re_negative, im_negative = error_negative[line][t]
                word |= re_negative << (32 * half + 2 * t)
                word |= im_negative << (32 * half + 2 * t + 1)
        beats.append(word)
    return beats


def correlated_errors(rng, pilot, plan):
    """Error signs that follow one disturber per (victim, tone), with noise."""
    errors = []
    for v in range(LOCAL_LINES):
        line = []
        for t in range(TONES):
            disturber, re_sign, im_sign, noise = plan[v][t]
            p = pilot[disturber]
            re_negative = p ^ re_sign
            im_negative = p ^ im_sign
            if rng.random() < noise:
                re_negative ^= 1
            if rng.random() < noise:
                im_negative ^= 1
            line.append((re_negative, im_negative))
        errors.append(line)
    return errors


def error_plan(rng):
    plan = []
    for v in range(LOCAL_LINES):
        row = []
        for t in range(TONES):
            noise = rng.choice([0.0, 0.05, 0.2, 0.5, 0.5])
            row.append((rng.randrange(LINES), rng.randrange(2), rng.randrange(2), noise))
        plan.append(row)
    return plan


# ----------------------------------------------------------------------------
# Ring packets
# ----------------------------------------------------------------------------


def header_byte(token, dest, source):
    return 0x80 | (int(token) << 6) | ((dest & 3) << 4) | ((source & 3) << 2)


def with_parity(beats):
    parity = 0
    for beat in beats:
        parity ^= beat
    return beats + [parity]


def data_packet(source, dest, seq, victim, column, gradients):
    """gradients: 16 (re, im) pairs of signed 8-bit values."""
    beats = [header_byte(False, dest, source), seq & 0xFF, ((victim & 15) << 4) | (column & 15)]
    for t in range(TONES):
        beats.append(to_byte(gradients[t][0]))
        beats.append(to_byte(gradients[t][1]))
    packet = with_parity(beats)
    assert len(packet) == DATA_PACKET_BEATS
    return packet


def token_packet(source, dest, seq):
    packet = with_parity([header_byte(True, dest, source), seq & 0xFF])
    assert len(packet) == TOKEN_BEATS
    return packet


def block_packets(source, dest, seq, block):
    packets = []
    for v in range(LOCAL_LINES):
        for k in range(LOCAL_LINES):
            packets.append(data_packet(source, dest, seq, v, k, block[v][k]))
    return packets


def random_block(rng, wide=False):
    limit = 127 if wide else 64
    block = []
    for v in range(LOCAL_LINES):
        row = []
        for k in range(LOCAL_LINES):
            tones = []
            for t in range(TONES):
                pick = rng.random()
                if pick < 0.05:
                    pair = (rng.choice([-limit, limit]), rng.choice([-limit, limit]))
                else:
                    pair = (rng.randint(-limit, limit), rng.randint(-limit, limit))
                tones.append(pair)
            row.append(tones)
        block.append(row)
    return block


# ----------------------------------------------------------------------------
# Write-back
# ----------------------------------------------------------------------------


def writeback_beats(source_chip, block, step):
    """Beats for one block of our columns: list of (address, data)."""
    beats = []
    for v in range(LOCAL_LINES):
        victim = 16 * source_chip + v
        for k in range(LOCAL_LINES):
            for group in range(4):
                data = 0
                for j in range(4):
                    re, im = block[v][k][4 * group + j]
                    word = (scale(im, step) << 16) | scale(re, step)
                    data |= word << (32 * j)
                address = (victim << 6) | (k << 2) | group
                beats.append((address, data))
    return beats


def packet_writeback(source_chip, victim, column, gradients, step):
    beats = []
    for group in range(4):
        data = 0
        for j in range(4):
            re, im = gradients[4 * group + j]
            data |= ((scale(im, step) << 16) | scale(re, step)) << (32 * j)
        beats.append((((16 * source_chip + victim) << 6) | (column << 2) | group, data))
    return beats


# ----------------------------------------------------------------------------
# Chip state as the host and backchannel see it
# ----------------------------------------------------------------------------


def walsh_word(walsh, i):
    word = 0
    for k in range(4):
        word |= (walsh[4 * i + k] & 0x3F) << (8 * k)
    return word


class ChipModel:
    """Register file, sequence state and gradients of the chip under test."""

    def __init__(self):
        self.chip_id = 0
        self.master = 0
        self.accumulators = Accumulators()
        self.core_reset()

    def core_reset(self):
        self.walsh_shadow = [0] * LINES
        self.walsh_active = [0] * LINES
        self.step_shadow = 0
        self.step_active = 0
        self.active_valid = False
        self.commit_pending = False
        self.current_seq = 0
        self.last_symbol = 0
        self.servable = False
        self.next_symbol = 0
        self.window = []
        self.last_served = 0
        self.served_valid = False
        self.hold_limit = 0x400
        self.xchg_timeout = 0x1000
        self.exchange_timeout = False
        self.exchange_timeout_seen = False

    def write(self, address, value):
        if REG_WALSH <= address < REG_WALSH + 16:
            i = address - REG_WALSH
            for k in range(4):
                self.walsh_shadow[4 * i + k] = (value >> (8 * k)) & 0x3F
        elif address == REG_STEP:
            self.step_shadow = value & 0xFF
        elif address == REG_HOLD_LIMIT:
            self.hold_limit = value & 0xFFFF
        elif address == REG_XCHG_TIMEOUT:
            self.xchg_timeout = value & 0xFFFF
        elif address == REG_CTRL:
            if value & CTRL_COMMIT:
                self.commit_pending = True

            # a timeout that stands in the cycle of the clear sets the flag again
            if value & CTRL_CLEAR_STATUS:
                self.exchange_timeout_seen = self.exchange_timeout
            if value & CTRL_TOKEN_NEW and self.master and self.exchange_timeout:
                self.exchange_timeout = False

    def exchange_timer_expired(self):
        """The exchange timer reached XCHG_TIMEOUT, on the master only."""
        if self.master:
            self.exchange_timeout = True
            self.exchange_timeout_seen = True

    def token_returned_or_passed(self):
        self.exchange_timeout = False

    def status(self, live):
        """STATUS from the other bits as the scenario knows them."""
        value = live & ~(STATUS_EXCHANGE_TIMEOUT | STATUS_EXCHANGE_TIMEOUT_SEEN)
        if self.exchange_timeout:
            value |= STATUS_EXCHANGE_TIMEOUT
        if self.exchange_timeout_seen:
            value |= STATUS_EXCHANGE_TIMEOUT_SEEN
        return value

    def seq_state(self):
        return (self.current_seq | (self.last_symbol << 8) | (int(self.servable) << 16)
                | (self.last_served << 24))

    def served(self, seq):
        self.last_served = seq
        self.served_valid = True

    def served_last(self, seq):
        return self.served_valid and self.last_served == seq

    def master_decision(self, held, pending, running):
        """The master's move with token(held), specification section 5.3.

        Returns serve, wait, pass or give_up, and the number of the token
        that it serves or passes. give_up ends the pending readout of the
        sequence served last: the own part goes to the merge and the token
        is passed."""
        c = self.current_seq
        if newer(held, c) and pending:
            held = c
        if held == c and pending and not self.served_last(c):
            return "serve", held
        if newer(held, c) or (held == c and running):
            return "wait", held
        if held == c and pending:
            return "give_up", held
        return "pass", held

    def chip_decision(self, held, pending, running):
        """The move of a chip that is not the master, section 5.3.

        Returns what master_decision returns, with the hold timer left out.
        give_up comes with a newer token, or with token(c) when c is the
        sequence served last, because no token can ask for the block again.
        An older token is passed and the block kept."""
        c = self.current_seq
        if held == c and pending and not self.served_last(c):
            return "serve", held
        if held == c and running and self.servable:
            return "wait", held
        if pending and (newer(held, c) or (held == c and self.served_last(c))):
            return "give_up", held
        return "pass", held

    def step_of(self, seq):
        for window_seq, step in reversed(self.window):
            if window_seq == seq:
                return step
        return None

    def report(self, symbol, seq, errors):
        """A report taken whole. Returns True when it ends a servable sequence."""
        if symbol == 0 and self.commit_pending:
            self.walsh_active = list(self.walsh_shadow)
            self.step_active = self.step_shadow
            self.active_valid = True
            self.commit_pending = False
        pilot = pilot_negative(self.walsh_active, symbol)
        self.accumulators.apply(errors, pilot, symbol == 0)
        if symbol == 0:
            self.servable = self.active_valid
            if self.window and self.window[-1][0] == seq:
                # repeated symbol 0 refreshes the step, the previous sequence stays
                self.window[-1] = (seq, self.step_active)
            else:
                self.window = (self.window + [(seq, self.step_active)])[-2:]
        else:
            self.servable = self.servable and seq == self.current_seq and symbol == self.next_symbol
        self.next_symbol = symbol + 1
        self.current_seq = seq
        self.last_symbol = symbol
        return symbol == SYMBOLS - 1 and self.servable


# ----------------------------------------------------------------------------
# Scenario files
# ----------------------------------------------------------------------------


class Scenario:
    """Scripts and expectations of one bench run."""

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        # Collision packets draw from their own generator, so the rest of a
        # run keeps the stimulus it had without them.
        self.collision_rng = random.Random(seed + 100)
        self.control = []
        self.reports = []
        self.report_total = 0
        self.ring = []
        self.own = []
        self.own_total = 0
        self.wb = []
        self.mask = 0xFFFFFFFF
        self.chip = ChipModel()
        self.plan = error_plan(self.rng)
        self.ring_marker = 0
        self.main_marker = 0
        self.next_index = {}

    # control script

    def op(self, code, a=0, b=0):
        self.control.append(((code & 0xFF) << 56) | ((a & 0xFFFFFF) << 32) | (b & 0xFFFFFFFF))

    def set_mask(self, mask):
        if mask != self.mask:
            self.op(OP_SET_MASK, 0, mask)
            self.mask = mask

    def write(self, address, value):
        self.op(OP_CFG_WRITE, address, value)
        self.chip.write(address, value)

    def read(self, address, value, mask=0xFFFFFFFF):
        self.set_mask(mask)
        self.op(OP_CFG_READ, address, value)

    def poll(self, address, value, mask=0xFFFFFFFF):
        self.set_mask(mask)
        self.op(OP_POLL, address, value)

    def wait_ns(self, nanoseconds):
        self.op(OP_WAIT_TIME, 0, int(round(nanoseconds * 1000)))

    def wait_clocks(self, domain, count):
        self.op(OP_WAIT_CLOCKS, domain, count)

    def note(self, number):
        self.op(OP_NOTE, 0, number)

    def signal(self):
        self.main_marker += 1
        self.op(OP_SIGNAL, 0, self.main_marker)
        return self.main_marker

    def set_id(self, chip_id, master):
        self.chip.chip_id = chip_id
        self.chip.master = master
        self.op(OP_SET_ID, chip_id, master)

    # reports

    def add_report(self, symbol, seq, beats, first_mask=0x01, count=8, gaps=None):
        if gaps is None:
            gaps = [0] * 8
        header = (first_mask & 0xFF) << 56 | (count & 0xF) << 52 | (symbol & 0x3F) << 46 | (seq & 0xFF) << 38
        for b in range(8):
            header |= (gaps[b] & 0xF) << (4 * b)
        self.reports.append(header)
        self.reports.extend(beats)
        self.report_total += 1
        return self.report_total

    def new_report(self, symbol, seq, gaps=None, apply=True):
        """A well-formed report built from the error plan; applied to the model."""
        pilot = pilot_negative(self.chip.walsh_active if not (symbol == 0 and self.chip.commit_pending)
                               else self.chip.walsh_shadow, symbol)
        errors = correlated_errors(self.rng, pilot, self.plan)
        total = self.add_report(symbol, seq, report_beats(errors), gaps=gaps)
        ended = self.chip.report(symbol, seq, errors) if apply else False
        return total, ended

    def cut_report(self, symbol, seq, count):
        """First beats of a report that the next report's first beat restarts."""
        errors = [[(self.rng.randint(0, 1), self.rng.randint(0, 1)) for _ in range(TONES)]
                  for _ in range(LOCAL_LINES)]
        return self.add_report(symbol, seq, report_beats(errors), count=count)

    def random_gaps(self, longest=3):
        return [self.rng.randint(0, longest) for _ in range(8)]

    def release_reports(self, count):
        self.op(OP_REPORTS, 0, count)

    def wait_reports(self, count, kind=0):
        """kind 0 whole reports, 1 beats, 2 first beats"""
        self.op(OP_WAIT_REPORTS, kind, count)

    # ring script

    def ring_op(self, code, argument=0):
        self.ring.append(((code & 0xFF) << 24) | (argument & 0xFFFFFF))

    def ring_packet(self, beats, gap=1):
        for beat in beats:
            self.ring_op(RING_BEAT, beat)
        self.ring_op(RING_IDLE, gap)

    def ring_idle(self, clocks):
        if clocks > 0:
            self.ring_op(RING_IDLE, clocks)

    def ring_mark(self):
        self.ring_marker += 1
        self.ring_op(RING_MARK, self.ring_marker)
        return self.ring_marker

    def ring_wait_main(self, marker):
        self.ring_op(RING_WAIT_MAIN, marker)

    def wait_ring(self, marker):
        self.op(OP_WAIT_RING, 0, marker)

    # expectations

    def expect_wb(self, beats, group=0, optional=False):
        for address, data in beats:
            self.wb.append((WB_OPTIONAL if optional else 0, group, address, data))

    def expect_own(self, packet, optional=False):
        flags = TX_FIRST | (TX_OPTIONAL if optional else 0)
        self.own.append((flags << 8) | packet[0])
        for beat in packet[1:]:
            self.own.append(beat)
        self.own_total += 1
        return self.own_total

    def expect_own_blocks(self, seq, optional_ranges=()):
        """The three blocks of this chip for sequence seq, in sending order."""
        index = 0
        for offset in (1, 2, 3):
            dest = (self.chip.chip_id + offset) % CHIPS
            block = self.chip.accumulators.block(dest)
            for packet in block_packets(self.chip.chip_id, dest, seq, block):
                optional = any(low <= index < high for low, high in optional_ranges)
                self.expect_own(packet, optional)
                index += 1
        return self.own_total

    def wait_own_expected(self):
        """Until every own packet expected so far has been matched."""
        self.op(OP_WAIT_OWN, OWN_MATCHED, self.own_total)

    def ring_wait_own_expected(self):
        self.ring_op(RING_WAIT_MATCHED, self.own_total)

    def expect_own_token(self, seq, optional=False):
        return self.expect_own(token_packet(self.chip.chip_id, (self.chip.chip_id + 1) % CHIPS, seq), optional)

    def expect_own_block_writeback(self, seq, group=0, required=None):
        """Beats after the first required ones may be missing."""
        step = self.chip.step_of(seq)
        assert step is not None
        block = self.chip.accumulators.block(self.chip.chip_id)
        beats = writeback_beats(self.chip.chip_id, block, step)
        if required is None:
            required = len(beats)
        self.expect_wb(beats[:required], group)
        self.expect_wb(beats[required:], group, optional=True)

    def foreign_packet(self, source, seq, victim, column, gradients, group=0, expect=True, optional=False):
        """A packet of another chip addressed to this one."""
        packet = data_packet(source, self.chip.chip_id, seq, victim, column, gradients)
        if expect:
            step = self.chip.step_of(seq)
            assert step is not None
            self.expect_wb(packet_writeback(source, victim, column, gradients, step), group, optional)
        return packet

    def packet_to_us(self, source, seq, group=0, optional=False, expect=True):
        """Next packet of one source and sequence, in sending order.

        Receivers drop a packet whose index does not follow the last one
        applied from the same source and sequence, so every packet that
        this bench sends to the chip takes the next index."""
        index = self.next_index.get((source, seq), 0)
        assert index < PACKETS_PER_BLOCK
        self.next_index[(source, seq)] = index + 1
        return self.foreign_packet(source, seq, index // 16, index % 16, self.random_gradients(),
                                   group, expect, optional)

    def random_gradients(self, wide=True, rng=None):
        rng = rng or self.rng
        limit = 127 if wide else 64
        return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(TONES)]

    def through_packet(self, source=None, dest=None, rng=None):
        """A data packet between two other chips, forwarded by this one."""
        rng = rng or self.rng
        others = [c for c in range(CHIPS) if c != self.chip.chip_id]
        if source is None:
            source = rng.choice(others)
        if dest is None:
            dest = rng.choice([c for c in others if c != source])
        return data_packet(source, dest, rng.randrange(256), rng.randrange(16),
                           rng.randrange(16), self.random_gradients(rng=rng))

    # files

    def write_files(self, directory, generator):
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        header = "// Generated by %s, run %s, seed %d. Do not edit.\n" % (generator, self.name, self.seed)

        def emit(file_name, words, digits):
            with open(os.path.join(path, file_name), "w") as handle:
                handle.write(header)
                for word in words:
                    handle.write("%0*x\n" % (digits, word))

        assert self.control[-1] >> 56 == OP_END
        assert len(self.control) <= 16384
        assert len(self.reports) <= 16384
        assert len(self.ring) <= 262144
        emit("control.hex", self.control, 16)
        emit("reports.hex", self.reports if self.reports else [0], 16)
        emit("ring.hex", self.ring + [RING_END << 24], 8)
        own = self.own + [TX_LAST << 8]
        assert len(own) <= 131072 and self.own_total <= 8192
        emit("own.hex", own, 4)

        entries = sorted(self.wb, key=lambda entry: entry[2])
        assert len(entries) < 32768
        index = [0] * 4096
        for position, (_, _, address, _) in enumerate(entries):
            if index[address] == 0 or (index[address] & 0xFFFF) == 0:
                index[address] = position << 16
            index[address] += 1
        words = [(flags << 152) | (group << 144) | (address << 128) | data
                 for flags, group, address, data in entries]
        words.append(0xFF << 152)
        emit("wb_expect.hex", words, 40)
        emit("wb_index.hex", index, 8)


# ----------------------------------------------------------------------------
# Scenario building blocks
# ----------------------------------------------------------------------------


def random_walsh(rng):
    walsh = list(range(LINES))
    rng.shuffle(walsh)
    return walsh


def configure(run, walsh, step, commit=True):
    for i in range(16):
        run.write(REG_WALSH + i, walsh_word(walsh, i))
    run.write(REG_STEP, step)
    if commit:
        run.write(REG_CTRL, CTRL_COMMIT)


def power_up(run, chip_id, master, step, walsh=None, hold_limit=None, xchg_timeout=None, watchdog_us=3000):
    """Host start-up order of the specification, section 4."""
    if walsh is None:
        walsh = random_walsh(run.rng)
    run.op(OP_WATCHDOG, 0, watchdog_us)
    run.op(OP_SET_TIMEOUT, 0, 3000000)
    run.op(OP_RESET_ASSERT, RESET_ALL)
    run.op(OP_MONITORS, 7)
    run.wait_ns(100)
    run.op(OP_RESET_RELEASE, RESET_CFG | RESET_CORE)
    run.wait_clocks(DOMAIN_CFG, 8)
    run.read(REG_ID, ID_VALUE)
    run.read(REG_STATUS, STATUS_RING_IN_RESET)
    run.write(REG_RING_CTRL, chip_id | (master << 2))
    run.set_id(chip_id, master)
    run.read(REG_RING_CTRL, chip_id | (master << 2))
    configure(run, walsh, step)
    if hold_limit is not None:
        run.write(REG_HOLD_LIMIT, hold_limit)
    if xchg_timeout is not None:
        run.write(REG_XCHG_TIMEOUT, xchg_timeout)
    run.read(REG_WALSH + 5, walsh_word(walsh, 5))
    run.op(OP_RESET_RELEASE, RESET_RX | RESET_TX)
    run.wait_clocks(DOMAIN_TX, 30)
    run.read(REG_STATUS, STATUS_COMMIT_PENDING)
    return walsh


def reset_values(run):
    """Every register at its reset value."""
    expected = {REG_ID: ID_VALUE, REG_RING_CTRL: 0, REG_CTRL: 0, REG_STATUS: 0, REG_STEP: 0,
                REG_HOLD_LIMIT: 0x0400, REG_XCHG_TIMEOUT: 0x1000, REG_STEP_ACTIVE: 0, REG_SEQ_STATE: 0}
    for address, value in expected.items():
        run.read(address, value)
    for i in range(16):
        run.read(REG_WALSH + i, 0)
        run.read(REG_WALSH_ACTIVE + i, 0)


def sequence_reports(run, seq, symbols, gaps=None):
    ended = False
    total = 0
    for symbol in symbols:
        total, ended = run.new_report(symbol, seq, gaps=gaps() if callable(gaps) else gaps)
    return total, ended


def send_block_to_us(run, source, seq, block, group=0, count=None):
    packets = 0
    for v in range(LOCAL_LINES):
        for k in range(LOCAL_LINES):
            if count is not None and packets >= count:
                return
            index = run.next_index.get((source, seq), 0)
            assert index == 16 * v + k
            run.next_index[(source, seq)] = index + 1
            run.ring_packet(run.foreign_packet(source, seq, v, k, block[v][k], group))
            packets += 1


def send_through_block(run, source, dest, seq, block, count=None):
    packets = 0
    for v in range(LOCAL_LINES):
        for k in range(LOCAL_LINES):
            if count is not None and packets >= count:
                return
            run.ring_packet(data_packet(source, dest, seq, v, k, block[v][k]))
            packets += 1


def upstream(run):
    return (run.chip.chip_id + CHIPS - 1) % CHIPS


def token_to_us(run, seq):
    return token_packet(upstream(run), run.chip.chip_id, seq)


def return_token_zero(run, status):
    run.ring_wait_own_expected()
    run.ring_idle(10)
    run.ring_packet(token_to_us(run, 0))
    returned = run.ring_mark()
    run.wait_ring(returned)
    run.wait_ns(500)
    run.read(REG_STATUS, status)


def mixed_traffic(run, seq, count, to_us=True, tokens=(), group=0):
    """Through packets, packets for this chip and tokens it passes on."""
    tokens = list(tokens)
    for i in range(count):
        run.ring_packet(run.through_packet())
        if to_us:
            source = run.rng.choice([c for c in range(CHIPS) if c != run.chip.chip_id])
            run.ring_packet(run.packet_to_us(source, seq, group))
        if tokens:
            token_seq = tokens.pop(0)
            run.ring_packet(token_to_us(run, token_seq))
            run.expect_own_token(token_seq)


def finish(run, own_packets=None):
    run.op(OP_CHECK_WB, 0, 255)
    run.op(OP_CHECK_TX, 0, run.own_total if own_packets is None else own_packets)
    run.op(OP_CHECK_FORWARD)
    run.op(OP_END)


def collision_sweep(run, status):
    """A forwarded packet against the own packet stream at every beat phase.

    Packet k enters ring_rx k beats after the end of an own packet, so the
    sweep meets each beat of the 37-beat stream once. STATUS must show
    collision exactly when the bench saw an own packet cut, and the host
    clears it before the next packet comes."""
    source = (run.chip.chip_id + 2) % CHIPS
    dest = (run.chip.chip_id + 1) % CHIPS
    for offset in range(OWN_PERIOD):
        run.ring_op(RING_WAIT_NEXT_OWN, 1)
        run.ring_idle(offset)
        run.ring_op(RING_COLLIDE)
        run.ring_packet(run.through_packet(source, dest, run.collision_rng), gap=8)
        passed = run.ring_mark()
        run.wait_ring(passed)
        run.wait_clocks(DOMAIN_CORE, 20)
        run.set_mask(0xFFFFFFFF)
        run.op(OP_CHECK_COLLISION, REG_STATUS, status)
        run.write(REG_CTRL, CTRL_CLEAR_STATUS)
        cleared = run.signal()
        run.ring_wait_main(cleared)
    run.op(OP_CHECK_PHASES, 0, OWN_PERIOD)


def receiver_reset_after_collision(run, status, rng, offset_ns, length_ns, idle, phase_ns=3.0,
                                   lap=False, next_phase_ns=None, wander_ns=None):
    """A receiver reset a few beats after a forwarded packet cut an own packet.

    The forwarded packet passes whole and the serve resumes. ring_rx_rst_n is
    asserted offset_ns after the last forwarded beat was driven onto the
    pins, with nothing more to forward, so every frame from the departure of
    that packet until 400 ns after the release must be a whole own packet.
    With lap, another forwarded packet enters 256 ring clocks ahead of the
    first entry that the writer leaves unwritten, so that entry still holds
    a forwarded beat. The receive clock may be moved while the reset holds
    the reader, and wander afterwards."""
    source = (run.chip.chip_id + 2) % CHIPS
    dest = (run.chip.chip_id + 1) % CHIPS
    start = run.signal()
    run.ring_wait_main(start)
    run.ring_op(RING_WAIT_NEXT_OWN, 1)
    run.ring_idle(idle)

    # Beats are driven at the falling receive edge, and the control script
    # resumes at the first transmit edge after the marker. A beat is written
    # 15 ns after it is driven, so the reset keeps out the beat driven this
    # many ring clocks after the last forwarded one.
    resume_ns = 10.0 + (5.0 - phase_ns) % 10.0
    unwritten = int(-(-(offset_ns - 15.0) // 10))

    # middle beat of the lap packet 256 entries ahead of the unwritten one
    if lap:
        run.ring_op(RING_COLLIDE)
        for beat in run.through_packet(source, dest, rng):
            run.ring_op(RING_BEAT, beat)
        after_middle = DATA_PACKET_BEATS - 1 - DATA_PACKET_BEATS // 2
        run.ring_idle(RX_BUFFER_ENTRIES - DATA_PACKET_BEATS - after_middle - unwritten)

    run.ring_op(RING_COLLIDE)
    run.ring_op(RING_OWN_ONLY, 1)
    for beat in run.through_packet(source, dest, rng):
        run.ring_op(RING_BEAT, beat)
    last_beat = run.ring_mark()
    run.wait_ring(last_beat)
    run.wait_ns(offset_ns - resume_ns)
    run.op(OP_RESET_ASSERT, RESET_RX)
    if next_phase_ns is not None:
        run.op(OP_SET_PHASE, 0, int(round(next_phase_ns * 1000)))
    run.wait_ns(length_ns)
    run.op(OP_RESET_RELEASE, RESET_RX)
    run.wait_ns(400)
    if wander_ns is not None:
        run.op(OP_SET_PHASE, 0, int(round(wander_ns * 1000)))
    done = run.signal()
    run.ring_wait_main(done)
    run.ring_op(RING_OWN_ONLY, 0)

    run.wait_clocks(DOMAIN_CORE, 20)
    run.set_mask(0xFFFFFFFF)
    run.op(OP_CHECK_COLLISION, REG_STATUS, status)
    run.write(REG_CTRL, CTRL_CLEAR_STATUS)


def receiver_resets_after_collisions(run, status):
    """Receiver resets 7 to 11 ring clocks after a collision in the serve.

    Sixteen resets at the run's 3 ns receive phase step through the offsets
    and through the collision phases that cut an own packet (32 and 33 do
    not). Two more come at 0.3 ns, reached by a wander from 9.9 ns after the
    reader started, so that the reader runs two entries behind the writer.
    Each is asserted 0.15 ns after a transmit edge and ahead of the receive
    edge, so the reader takes the first entry that the writer left
    unwritten, which holds a forwarded beat from its last lap."""
    # own generator, so the rest of the run keeps its stimulus
    rng = random.Random(run.seed + 200)
    offsets = [70.5 + 2.5 * i for i in range(16)]
    phases = [p for p in range(OWN_PERIOD) if p not in (32, 33)]
    for i, offset in enumerate(offsets):
        last = i == len(offsets) - 1
        receiver_reset_after_collision(run, status, rng, offset, (80, 90, 100)[i % 3],
                                       phases[(7 * i + 3) % len(phases)],
                                       next_phase_ns=9.9 if last else None,
                                       wander_ns=0.3 if last else None)
    receiver_reset_after_collision(run, status, rng, 84.85, 90, 11, phase_ns=0.3, lap=True,
                                   next_phase_ns=9.9, wander_ns=0.3)
    receiver_reset_after_collision(run, status, rng, 104.85, 100, 24, phase_ns=0.3, lap=True,
                                   next_phase_ns=3.0)


def flags_across_reset(run, domains, length_ns, status):
    """Sticky flags cleared, then one reset with the line idle."""
    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
    run.read(REG_STATUS, status)
    run.op(OP_RESET_ASSERT, domains)
    run.wait_ns(length_ns)
    run.op(OP_RESET_RELEASE, domains)
    run.wait_ns(4000)
    run.read(REG_STATUS, status)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def run_workload():
    """A full pilot sequence back to back and its exchange on four chips."""
    run = Scenario("workload", 1001)
    chip_id = 2
    step = 0xB7
    power_up(run, chip_id, 0, step, watchdog_us=2500)
    seq = 0x5A

    # pilot sequence, back to back
    run.op(OP_MEASURE, MEASURE_SYNC_START)
    total, ended = sequence_reports(run, seq, range(SYMBOLS))
    assert ended
    run.release_reports(total)
    run.expect_own_block_writeback(seq)
    run.expect_own_blocks(seq)
    run.expect_own_token(seq)
    run.chip.last_served = seq

    # next sequence's symbol 0 waits for the readout
    next_total, _ = run.new_report(0, seq + 1)
    run.release_reports(1)
    run.wait_reports(total)
    run.op(OP_MEASURE, MEASURE_SYNC_STOP)

    # the other chips serve once our own block is being written back
    run.op(OP_WAIT_WB, 0, 1)
    own_merge = run.signal()
    run.ring_wait_main(own_merge)
    master = (chip_id + 1) % CHIPS
    order = [master, (master + 1) % CHIPS, (master + 2) % CHIPS]
    for source in order:
        for offset in (1, 2, 3):
            dest = (source + offset) % CHIPS
            path = [(source + hop) % CHIPS for hop in range(1, offset)]
            block = random_block(run.rng, wide=True)
            if dest == chip_id:
                send_block_to_us(run, source, seq, block)
            elif chip_id in path:
                send_through_block(run, source, dest, seq, block)
    run.ring_packet(token_to_us(run, seq))
    run.ring_op(RING_WAIT_TOKENS, 1)
    run.ring_mark()

    # exchange done
    run.op(OP_WAIT_OWN, OWN_TOKENS, 1)
    run.op(OP_WAIT_WB, 0, 4096)
    run.wait_reports(next_total)
    run.wait_clocks(DOMAIN_CORE, 200)
    run.read(REG_STEP_ACTIVE, step)
    run.read(REG_SEQ_STATE, run.chip.seq_state())
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID)
    finish(run)
    return run


def abandon_in_own_block(run, seq, released):
    """A newer token while the own block of seq is written back (C5).

    The block is abandoned and the token passed at once, but the own block
    still goes to the merge whole. Reports wait until it has been read, at
    most 7.5 us (1060 cycles) after the token, and the three other blocks are
    never sent."""
    assert all(flags == 0 for flags, _, _, _ in run.wb)
    base = len(run.wb)
    total, ended = sequence_reports(run, seq, range(run.chip.next_symbol, SYMBOLS))
    assert ended
    run.expect_own_block_writeback(seq)
    next_total, _ = run.new_report(0, seq + 1)
    run.release_reports(next_total - released)
    run.wait_reports(total)

    # token(seq + 1), abandoning the block after about 96 own beats
    run.op(OP_WAIT_WB, 0, base + 76)
    newer = run.signal()
    run.ring_wait_main(newer)
    run.ring_packet(token_to_us(run, seq + 1))
    run.expect_own_token(seq + 1)
    arrived = run.ring_mark()
    run.wait_ring(arrived)

    # The last own words are written a few cycles after the last read, so
    # err_ready may rise up to 32 beats before the end.
    run.op(OP_CHECK_QUIET, QUIET_READY, 100)
    run.op(OP_CFG_START, REG_STATUS, 0)
    run.op(OP_READY_AFTER_WB, 1060 - 100, base + 1024 - 32)
    run.set_mask(~STATUS_TOKEN_HELD & 0xFFFFFFFF)
    run.op(OP_CFG_FINISH, 0, STATUS_ACTIVE_SET_VALID | STATUS_READOUT_PENDING | STATUS_MERGE_SEQ_MISMATCH)

    # own block whole, token passed, reports taken, no block sent
    run.op(OP_SET_TIMEOUT, 0, 10000)
    run.op(OP_WAIT_WB, 0, base + 1024)
    run.wait_own_expected()
    run.wait_reports(next_total)
    run.op(OP_SET_TIMEOUT, 0, 3000000)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID | STATUS_MERGE_SEQ_MISMATCH)
    run.read(REG_SEQ_STATE, run.chip.seq_state())
    run.op(OP_CHECK_QUIET, QUIET_OWN, 1500)


def run_seq_boundary_late_token():
    """Symbol 0 of the next sequence offered at once, token late (R2, S5), newer token in the own block (C5),
    and a later sequence with the number served last."""
    run = Scenario("seq_boundary_late_token", 1006)
    chip_id = 1
    step = 0x21
    new_step = 0x9C
    power_up(run, chip_id, 0, step, watchdog_us=1500)
    seq = 0x80

    total, ended = sequence_reports(run, seq, range(SYMBOLS))
    assert ended
    run.expect_own_block_writeback(seq)
    run.expect_own_blocks(seq)
    run.expect_own_token(seq)
    run.chip.served(seq)

    # traffic between the other chips during the sequence
    run.ring_op(RING_WAIT_REPORTS, 4)
    for i in range(24):
        run.ring_packet(run.through_packet(), gap=1 + 40 * (i % 3))

    # new step committed while symbol 0 waits
    run.release_reports(total + 3)
    run.wait_reports(total)
    run.write(REG_STEP, new_step)
    run.write(REG_CTRL, CTRL_COMMIT)
    early_total, _ = run.new_report(0, seq + 1)

    # a repeated symbol 0 keeps the old sequence's step for its packets
    early_total, _ = run.new_report(0, seq + 1)
    early_total, _ = run.new_report(1, seq + 1)

    # held off until the blocks are read
    run.op(OP_WAIT_WB, 0, 1024)
    run.read(REG_STATUS, STATUS_READOUT_PENDING | STATUS_COMMIT_PENDING | STATUS_ACTIVE_SET_VALID)
    run.op(OP_CHECK_QUIET, QUIET_READY, 3000)
    run.read(REG_SEQ_STATE, (seq | (63 << 8) | (1 << 16)))
    late = run.signal()
    run.ring_wait_main(late)
    run.ring_packet(token_to_us(run, seq))
    run.ring_op(RING_WAIT_TOKENS, 1)
    run.ring_op(RING_WAIT_REPORTS, total + 2)

    # packets of the old sequence after symbol 0 of the new one
    for source in (c for c in range(CHIPS) if c != chip_id):
        block = random_block(run.rng, wide=True)
        send_block_to_us(run, source, seq, block, count=12)
    block = random_block(run.rng)
    send_block_to_us(run, (chip_id + 2) % CHIPS, seq + 1, block, count=8)
    stale = data_packet((chip_id + 3) % CHIPS, chip_id, seq - 1, 3, 4, run.random_gradients())
    run.ring_packet(stale)

    # a repeated packet is applied once (C4), and an older sequence after a
    # newer one from the same source is dropped
    repeated = run.packet_to_us((chip_id + 2) % CHIPS, seq + 1)
    run.ring_packet(repeated)
    run.ring_packet(repeated)
    run.ring_packet(run.packet_to_us((chip_id + 2) % CHIPS, seq, expect=False))
    repeated = run.packet_to_us((chip_id + 3) % CHIPS, seq)
    run.ring_packet(repeated)
    run.ring_packet(repeated, gap=30)
    run.ring_packet(run.packet_to_us((chip_id + 3) % CHIPS, seq))
    run.ring_idle(200)
    done = run.ring_mark()

    run.op(OP_WAIT_OWN, OWN_TOKENS, 1)
    run.wait_reports(early_total)
    run.wait_ring(done)
    run.wait_clocks(DOMAIN_CORE, 300)
    run.read(REG_STEP_ACTIVE, new_step)
    run.read(REG_SEQ_STATE, run.chip.seq_state())
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID | STATUS_MERGE_SEQ_MISMATCH)

    # rest of the next sequence, abandoned in its own block
    abandon_in_own_block(run, seq + 1, early_total)

    # The backchannel starts again at the number served last, and that
    # sequence ends with its readout pending. Its token, arriving in the own
    # block, gives the block up and is passed once.
    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
    base = len(run.wb)
    released = run.report_total
    repeat_total, ended = sequence_reports(run, seq, range(SYMBOLS))
    assert ended
    assert run.chip.chip_decision(seq, True, False) == ("give_up", seq)
    run.expect_own_block_writeback(seq)
    following = seq + 1
    next_total, _ = run.new_report(0, following)
    run.release_reports(next_total - released)
    run.wait_reports(repeat_total)
    run.op(OP_WAIT_WB, 0, base + PACKETS_PER_BLOCK * 2)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID | STATUS_READOUT_PENDING)
    repeated = run.signal()
    run.ring_wait_main(repeated)
    run.ring_packet(token_to_us(run, seq))
    run.expect_own_token(seq)
    arrived = run.ring_mark()
    run.wait_ring(arrived)

    # own part written back whole before reports are taken again
    run.op(OP_READY_AFTER_WB, 1500, base + PACKETS_PER_BLOCK * 4 - 32)
    run.op(OP_SET_TIMEOUT, 0, 20000)
    run.op(OP_WAIT_WB, 0, base + PACKETS_PER_BLOCK * 4)
    run.wait_own_expected()
    run.wait_reports(next_total)
    run.op(OP_SET_TIMEOUT, 0, 3000000)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID)
    run.read(REG_SEQ_STATE, run.chip.seq_state())
    run.op(OP_CHECK_QUIET, QUIET_OWN, 1500)

    # token of the following sequence held while it is servable, passed
    # once it is not
    assert run.chip.chip_decision(following, False, True) == ("wait", following)
    waiting = run.signal()
    run.ring_wait_main(waiting)
    run.ring_packet(token_to_us(run, following))
    held = run.ring_mark()
    run.wait_ring(held)
    run.wait_ns(300)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD)
    run.op(OP_CHECK_QUIET, QUIET_OWN, 300)
    total, _ = run.new_report(5, following)
    run.release_reports(1)
    run.expect_own_token(following)
    run.wait_own_expected()
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID)
    finish(run)
    return run


def run_core_reset_mid_sequence():
    """Core reset during symbol 37, the next sequence checked whole (R4, S2, S4)."""
    run = Scenario("core_reset_mid_sequence", 1007)
    chip_id = 3
    step = 0x3C
    power_up(run, chip_id, 0, step, watchdog_us=2500)
    seq = 0x30

    # symbols 0 to 36, then a core reset in the fourth beat of symbol 37
    total, _ = sequence_reports(run, seq, range(37))
    run.ring_op(RING_WAIT_REPORTS, 2)
    for i in range(24):
        run.ring_packet(run.through_packet(), gap=1 + 60 * (i % 2))
    run.release_reports(total)
    run.wait_reports(total)
    cut_errors = correlated_errors(run.rng, pilot_negative(run.chip.walsh_active, 37), run.plan)
    cut_total = run.add_report(37, seq, report_beats(cut_errors), gaps=[0, 2, 2, 6, 6, 2, 2, 2])
    run.release_reports(1)
    run.wait_reports(8 * total + 3, kind=1)
    run.op(OP_RESET_ASSERT, RESET_CORE)
    run.chip.core_reset()
    run.wait_ns(150)

    # the rest of symbol 37 is discarded, symbols 38 to 63 do not make it servable
    rest_total, _ = sequence_reports(run, seq, range(38, SYMBOLS))
    run.release_reports(rest_total - cut_total)
    run.op(OP_RESET_RELEASE, RESET_CORE)
    run.read(REG_STATUS, 0)
    run.wait_reports(cut_total + 1)
    run.wait_clocks(DOMAIN_CORE, 60)
    run.read(REG_SEQ_STATE, 0, mask=0x00010000)

    # new Walsh set and step, committed for the next sequence
    walsh = random_walsh(run.rng)
    new_step = 0xE5
    configure(run, walsh, new_step)
    run.read(REG_STATUS, STATUS_COMMIT_PENDING)

    # token of the broken sequence passes at once, and so does a repeat (C2b)
    run.ring_op(RING_WAIT_REPORTS, cut_total + 12)
    run.ring_packet(token_to_us(run, seq))
    run.expect_own_token(seq)
    run.ring_idle(400)
    run.ring_packet(token_to_us(run, seq))
    run.expect_own_token(seq)
    run.op(OP_WAIT_OWN, OWN_TOKENS, 2)
    run.wait_reports(rest_total)
    run.read(REG_STATUS, STATUS_COMMIT_PENDING)
    run.op(OP_CHECK_QUIET, QUIET_WRITEBACK, 1500)

    # next sequence, servable, checked through its blocks. A first beat in
    # place of beat 3 and of beat 7 restarts two reports, and only the
    # restarted reports count.
    next_seq = seq + 1
    sequence_reports(run, next_seq, range(20))
    run.cut_report(20, next_seq, 3)
    sequence_reports(run, next_seq, range(20, 45))
    run.cut_report(45, next_seq, 7)
    total, ended = sequence_reports(run, next_seq, range(45, SYMBOLS))
    assert ended
    run.release_reports(total - rest_total)
    run.expect_own_block_writeback(next_seq)
    run.expect_own_blocks(next_seq)
    run.expect_own_token(next_seq)
    run.chip.last_served = next_seq
    run.wait_reports(total)
    run.read(REG_STEP_ACTIVE, new_step)
    run.read(REG_WALSH_ACTIVE + 9, walsh_word(walsh, 9))

    # one own packet cut in the middle by a forwarded packet
    run.op(OP_WAIT_WB, 0, 1)
    own_merge = run.signal()
    run.ring_wait_main(own_merge)
    for source in (c for c in range(CHIPS) if c != chip_id):
        send_block_to_us(run, source, next_seq, random_block(run.rng, wide=True), count=32)
    run.ring_packet(token_to_us(run, next_seq))
    run.ring_op(RING_WAIT_OWN, 400)
    run.ring_idle(12)
    run.ring_op(RING_COLLIDE)
    run.ring_packet(run.through_packet((chip_id + 2) % CHIPS, (chip_id + 1) % CHIPS, run.collision_rng))
    run.ring_op(RING_WAIT_TOKENS, 3)

    run.op(OP_WAIT_OWN, OWN_TOKENS, 3)
    run.op(OP_WAIT_WB, 0, 1024 + 3 * 32 * 4)
    run.wait_clocks(DOMAIN_CORE, 200)
    run.read(REG_SEQ_STATE, run.chip.seq_state())
    run.set_mask(0xFFFFFFFF)
    run.op(OP_CHECK_COLLISION, REG_STATUS, STATUS_ACTIVE_SET_VALID)
    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID)

    # Core reset of a chip that has passed the token, with the ring idle. No
    # flag comes up, and a repeat passes at once.
    run.op(OP_RESET_ASSERT, RESET_CORE)
    run.wait_ns(100)
    run.op(OP_RESET_RELEASE, RESET_CORE)
    run.chip.core_reset()
    run.wait_ns(4000)
    run.read(REG_STATUS, 0)
    repeat = run.signal()
    run.ring_wait_main(repeat)
    run.ring_packet(token_to_us(run, next_seq))
    run.expect_own_token(next_seq)
    run.op(OP_WAIT_OWN, OWN_TOKENS, 4)
    run.op(OP_CHECK_QUIET, QUIET_OWN, 2000)

    # transmit reset alone after the collision, with the ring idle
    flags_across_reset(run, RESET_TX, 120, 0)

    # core reset of the master: token_new waits for the exchange timeout (C3)
    run.op(OP_RESET_ASSERT, RESET_RX | RESET_TX | RESET_CORE)
    run.wait_ns(100)
    run.op(OP_RESET_RELEASE, RESET_CORE)
    run.chip.core_reset()
    run.wait_clocks(DOMAIN_CFG, 8)
    run.write(REG_RING_CTRL, chip_id | 4)
    run.set_id(chip_id, 1)
    run.op(OP_RESET_RELEASE, RESET_RX | RESET_TX)
    run.wait_clocks(DOMAIN_TX, 30)
    total, _ = run.new_report(0, next_seq + 1)
    run.release_reports(1)
    run.wait_reports(total)
    run.write(REG_CTRL, CTRL_TOKEN_NEW)
    run.op(OP_CHECK_QUIET, QUIET_OWN, 3000)
    run.read(REG_STATUS, 0, mask=STATUS_TOKEN_HELD | STATUS_EXCHANGE_TIMEOUT | STATUS_STALE_TOKEN)
    finish(run)
    return run


def run_register_writes_mid_sequence():
    """Walsh, step, commit and ring writes mid-sequence and mid-exchange (R6, S1, S4, S5)."""
    run = Scenario("register_writes_mid_sequence", 1009)
    chip_id = 0
    step = 0x55
    walsh = power_up(run, chip_id, 0, step, watchdog_us=1500)
    seq = 0xC3

    total, ended = sequence_reports(run, seq, range(SYMBOLS))
    assert ended
    run.release_reports(total)

    # shadow writes at symbol 20 leave the running sequence alone
    run.wait_reports(20)
    second = random_walsh(run.rng)
    second_step = 0x0F
    configure(run, second, second_step, commit=False)
    run.read(REG_WALSH_ACTIVE + 0, walsh_word(walsh, 0))
    run.read(REG_WALSH_ACTIVE + 15, walsh_word(walsh, 15))
    run.read(REG_WALSH + 15, walsh_word(second, 15))
    run.read(REG_STEP_ACTIVE, step)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID)

    # unlisted bits and addresses, read-only registers
    for address in (0x09, 0x0F, 0x30, 0x7F, 0xFF):
        run.write(address, 0xFFFFFFFF)
        run.read(address, 0)
    run.write(REG_ID, 0)
    run.read(REG_ID, ID_VALUE)
    run.write(REG_STEP_ACTIVE, 0x77)
    run.read(REG_STEP_ACTIVE, step)
    run.write(REG_WALSH_ACTIVE + 2, 0)
    run.read(REG_WALSH_ACTIVE + 2, walsh_word(walsh, 2))
    run.write(REG_WALSH + 3, 0xFFFFFFFF)
    run.read(REG_WALSH + 3, 0x3F3F3F3F)
    run.write(REG_HOLD_LIMIT, 0xABCD0400)
    run.read(REG_HOLD_LIMIT, 0x0400)
    run.write(REG_STEP, 0xFFFFFF00 | second_step)
    run.read(REG_STEP, second_step)
    run.read(REG_CTRL, 0)

    # commit at symbol 30 waits for the next symbol 0
    run.wait_reports(30)
    run.write(REG_CTRL, CTRL_COMMIT)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID | STATUS_COMMIT_PENDING)
    run.read(REG_WALSH_ACTIVE + 7, walsh_word(walsh, 7))

    # chip id and master bit are refused while the ring runs
    run.wait_reports(40)
    run.write(REG_RING_CTRL, 2)
    run.chip.chip_id = chip_id
    run.read(REG_RING_CTRL, chip_id)
    run.read(REG_STATUS, STATUS_ID_WRITE_REFUSED, mask=STATUS_ID_WRITE_REFUSED)
    run.write(REG_RING_CTRL, chip_id | 4)
    run.read(REG_RING_CTRL, chip_id)
    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID | STATUS_COMMIT_PENDING)
    routed = run.signal()
    run.ring_wait_main(routed)
    run.ring_packet(run.through_packet(source=3, dest=2))
    run.ring_packet(run.through_packet(source=1, dest=2))

    # the sequence's blocks use the first set only; one is cut by a forwarded packet
    run.expect_own_block_writeback(seq)
    run.expect_own_blocks(seq, optional_ranges=[(500, 502)])
    run.expect_own_token(seq)
    run.chip.last_served = seq

    # exchange; a forwarded packet at every phase of the first own packets
    run.wait_reports(total)
    run.op(OP_WAIT_WB, 0, 1)
    own_merge = run.signal()
    run.ring_wait_main(own_merge)
    run.ring_packet(token_to_us(run, seq))
    collision_sweep(run, STATUS_ACTIVE_SET_VALID | STATUS_COMMIT_PENDING | STATUS_TOKEN_HELD |
                    STATUS_READOUT_PENDING)

    # receiver resets just after a collision cut only the forwarded packet
    receiver_resets_after_collisions(run, STATUS_ACTIVE_SET_VALID | STATUS_COMMIT_PENDING |
                                     STATUS_TOKEN_HELD | STATUS_READOUT_PENDING)

    # writes while the blocks leave
    run.ring_op(RING_WAIT_OWN, 300)
    during = run.ring_mark()
    run.ring_op(RING_WAIT_OWN, 500)
    run.ring_idle(3)
    run.ring_op(RING_COLLIDE)
    run.ring_packet(run.through_packet())
    run.wait_ring(during)
    third_step = 0xA6
    third_word = walsh_word(random_walsh(run.rng), 4)
    run.write(REG_STEP, third_step)
    run.write(REG_WALSH + 4, third_word)
    run.write(REG_CTRL, CTRL_COMMIT)
    run.write(REG_RING_CTRL, chip_id | 4)
    run.read(REG_RING_CTRL, chip_id)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID | STATUS_COMMIT_PENDING | STATUS_ID_WRITE_REFUSED |
            STATUS_TOKEN_HELD | STATUS_READOUT_PENDING)

    # next sequence takes the shadow values as they stand at its symbol 0
    next_total, _ = run.new_report(0, seq + 1)
    run.release_reports(1)
    run.op(OP_WAIT_OWN, OWN_TOKENS, 1)
    run.wait_reports(next_total)
    run.read(REG_STEP_ACTIVE, third_step)
    run.read(REG_WALSH_ACTIVE + 4, third_word)
    run.read(REG_WALSH_ACTIVE + 5, walsh_word(second, 5))
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID | STATUS_ID_WRITE_REFUSED | STATUS_COLLISION)

    # packets of both sequences keep their own step
    run.ring_op(RING_WAIT_REPORTS, next_total)
    for source in (1, 2, 3):
        send_block_to_us(run, source, seq, random_block(run.rng, wide=True), count=10)
    send_block_to_us(run, 2, seq + 1, random_block(run.rng, wide=True), count=10)
    run.ring_packet(data_packet(3, chip_id, seq - 1, 1, 1, run.random_gradients()))
    run.ring_idle(100)
    done = run.ring_mark()
    run.wait_ring(done)
    run.wait_clocks(DOMAIN_CORE, 300)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID | STATUS_ID_WRITE_REFUSED | STATUS_MERGE_SEQ_MISMATCH |
             STATUS_COLLISION)

    # transmit reset alone after the collisions, with the ring idle
    flags_across_reset(run, RESET_TX, 100, STATUS_ACTIVE_SET_VALID)
    finish(run)
    return run


def reset_event(run, domains, length_ns=None, lose_first=False, in_flight_token=None):
    """One reset in mid-traffic, then ring traffic right after it.

    With length_ns the reset hits a forwarded packet after its fourth beat and
    is released after exactly that time, while the packet goes on. Otherwise
    it lasts two packets and 120 ns of idle beats, and a packet starts in the
    first ring cycle after the release."""
    before = run.signal()
    run.ring_wait_main(before)
    run.ring_idle(80)
    if in_flight_token is not None:
        run.ring_packet(token_to_us(run, in_flight_token))
        run.expect_own_token(in_flight_token, optional=True)

    if length_ns is not None:
        packet = run.through_packet()
        for beat in packet[:4]:
            run.ring_op(RING_BEAT, beat)
        start = run.ring_mark()
        run.ring_packet(packet[4:])
        run.wait_ring(start)
        run.op(OP_RESET_ASSERT, domains)
        run.wait_ns(length_ns)
        run.op(OP_RESET_RELEASE, domains)
        released = run.signal()
        run.ring_wait_main(released)
    else:
        start = run.ring_mark()
        run.ring_packet(run.through_packet())
        run.ring_packet(run.through_packet())
        run.wait_ring(start)
        run.op(OP_RESET_ASSERT, domains)
        asserted = run.signal()
        run.ring_wait_main(asserted)
        run.ring_idle(12)
        edge = run.ring_mark()
        run.ring_idle(1)
        run.wait_ring(edge)
        run.op(OP_RESET_RELEASE, domains)
        if lose_first:
            run.ring_op(RING_LOSE)

    run.ring_packet(run.through_packet())
    run.ring_packet(run.through_packet())
    settled = run.ring_mark()
    return settled


def run_resets_alone():
    """Each reset alone in mid-traffic, and an access on every port right after."""
    run = Scenario("resets_alone", 1002)
    chip_id = 2
    step = 0x40
    walsh = power_up(run, chip_id, 0, step, watchdog_us=800)
    seq = 0x11
    gaps = lambda: run.random_gaps(3)

    # steady traffic
    total, _ = sequence_reports(run, seq, range(3), gaps=gaps)
    run.release_reports(total)
    run.ring_op(RING_WAIT_REPORTS, 1)
    mixed_traffic(run, seq, 4, tokens=[0xE0, 0xE1])
    steady = run.ring_mark()
    run.wait_ring(steady)
    run.wait_reports(total)
    run.wait_clocks(DOMAIN_CORE, 600)

    # core reset alone, in the middle of a report
    cut_errors = correlated_errors(run.rng, pilot_negative(run.chip.walsh_active, 3), run.plan)
    cut_total = run.add_report(3, seq, report_beats(cut_errors), gaps=[0, 2, 2, 12, 2, 2, 2, 2])
    beats = 8 * total
    before = run.signal()
    run.ring_wait_main(before)
    start = run.ring_mark()
    run.ring_packet(run.through_packet())
    run.ring_packet(run.through_packet())
    run.release_reports(1)
    run.wait_reports(beats + 3, kind=1)
    run.op(OP_RESET_ASSERT, RESET_CORE)
    run.chip.core_reset()
    run.op(OP_CFG_START, REG_STEP, 0)
    symbol_zero_total, _ = run.new_report(0, seq + 1, gaps=[0, 1, 1, 1, 1, 1, 1, 1])
    run.release_reports(1)
    asserted = run.signal()
    run.ring_wait_main(asserted)
    run.ring_idle(12)
    edge = run.ring_mark()
    run.ring_idle(1)
    run.wait_ring(edge)
    run.op(OP_RESET_RELEASE, RESET_CORE)
    run.set_mask(0xFFFFFFFF)
    run.op(OP_CFG_FINISH, 0, 0)
    run.read(REG_ID, ID_VALUE)
    run.read(REG_RING_CTRL, chip_id)
    run.ring_packet(run.through_packet())
    run.ring_packet(token_to_us(run, 0xE2))
    run.expect_own_token(0xE2)
    run.ring_packet(run.through_packet())
    after_core = run.ring_mark()
    run.wait_reports(symbol_zero_total)
    run.wait_clocks(DOMAIN_CORE, 60)
    run.read(REG_SEQ_STATE, run.chip.seq_state())
    run.read(REG_STATUS, 0)
    run.wait_ring(after_core)

    # window again after a commit
    configure(run, walsh, step)
    seq = seq + 2
    total, _ = sequence_reports(run, seq, range(2), gaps=gaps)
    run.release_reports(total - symbol_zero_total)
    run.wait_reports(total - 1)
    window = run.signal()
    run.ring_wait_main(window)
    mixed_traffic(run, seq, 3, tokens=[0xE3])

    # receive reset alone, a packet in the first cycle after it is ignored whole
    extra_total, _ = sequence_reports(run, seq, range(2, 4), gaps=gaps)
    run.release_reports(extra_total - total)
    settled = reset_event(run, RESET_RX, lose_first=True)
    run.read(REG_STATUS, 0, mask=STATUS_RING_IN_RESET)
    run.wait_ring(settled)
    mixed_traffic(run, seq, 2, tokens=[0xE4])

    # transmit reset alone, with an own token on its way out
    settled = reset_event(run, RESET_TX, lose_first=True, in_flight_token=0xE5)
    run.wait_ring(settled)
    mixed_traffic(run, seq, 2, tokens=[0xE6])
    run.wait_reports(extra_total)

    # cfg reset alone needs chip id 0, its reset value
    done = run.ring_mark()
    run.wait_ring(done)
    run.wait_clocks(DOMAIN_TX, 100)
    run.op(OP_CHECK_FORWARD)
    run.op(OP_RESET_ASSERT, RESET_RX | RESET_TX)
    run.wait_ns(100)
    run.write(REG_RING_CTRL, 0)
    run.set_id(0, 0)
    run.op(OP_RESET_RELEASE, RESET_RX | RESET_TX)
    run.wait_clocks(DOMAIN_TX, 30)

    # packets of the sequence before the change are not sent again
    seq = seq + 1
    total, _ = sequence_reports(run, seq, range(1), gaps=gaps)
    run.release_reports(1)
    run.wait_reports(total)
    run.op(OP_CFG_START, 0x100 | REG_STEP, 0x66)
    run.wait_clocks(DOMAIN_CFG, 2)
    settled = reset_event(run, RESET_CFG)
    run.chip.write(REG_STEP, 0x66)
    run.op(OP_CFG_FINISH, 1, 0)
    run.read(REG_RING_CTRL, 0)
    run.read(REG_STEP, 0x66)
    run.wait_ring(settled)
    mixed_traffic(run, seq, 3, tokens=[0xE7])
    run.ring_idle(100)
    done = run.ring_mark()
    run.wait_ring(done)
    run.wait_clocks(DOMAIN_CORE, 200)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID)

    # flags raised by ring events, cleared, then each ring reset alone
    others = [c for c in range(CHIPS) if c != run.chip.chip_id]
    for domains in (RESET_TX, RESET_RX):
        for length_ns, returned, parity_errors in ((80, True, 2), (120, True, 0), (100, False, 1)):
            run.write(REG_CTRL, CTRL_CLEAR_STATUS)
            events = run.signal()
            run.ring_wait_main(events)
            status = STATUS_ACTIVE_SET_VALID
            if returned:
                run.ring_packet(data_packet(run.chip.chip_id, others[1], seq, 5, 9, run.random_gradients()), gap=3)
                status |= STATUS_RETURNED_PACKET
            for _ in range(parity_errors):
                bad = run.packet_to_us(run.rng.choice(others), seq, expect=False)
                bad[-1] ^= 0x21
                run.ring_packet(bad, gap=3)
                status |= STATUS_RX_PACKET_ERROR
            run.ring_idle(20)
            arrived = run.ring_mark()
            run.wait_ring(arrived)
            run.wait_clocks(DOMAIN_CORE, 60)
            run.read(REG_STATUS, status)
            flags_across_reset(run, domains, length_ns, STATUS_ACTIVE_SET_VALID)
    finish(run)
    return run


def run_resets_min_length():
    """Every reset at its 80 ns minimum, together from a random state and alone."""
    run = Scenario("resets_min_length", 1003)
    step = 0x7E
    walsh = random_walsh(run.rng)
    run.op(OP_WATCHDOG, 0, 400)
    run.op(OP_SET_TIMEOUT, 0, 200000)

    # random state with every reset released, nothing judged yet
    run.wait_ns(203)
    run.op(OP_RESET_ASSERT, RESET_ALL)
    run.op(OP_MONITORS, 7)
    run.wait_ns(80)
    run.op(OP_RESET_RELEASE, RESET_ALL)
    run.set_id(0, 0)
    reset_values(run)
    configure(run, walsh, step)
    seq = 0x21

    total, _ = sequence_reports(run, seq, range(2))
    run.release_reports(total)
    run.wait_reports(total)
    window = run.signal()
    run.ring_wait_main(window)
    mixed_traffic(run, seq, 3, tokens=[0x90, 0x91])
    done = run.ring_mark()
    run.wait_ring(done)

    # each reset alone at 80 ns
    symbol = 2
    for domains, token in ((RESET_RX, None), (RESET_TX, 0x92), (RESET_CFG, None)):
        settled = reset_event(run, domains, length_ns=80, in_flight_token=token)
        total, _ = sequence_reports(run, seq, range(symbol, symbol + 2))
        symbol += 2
        run.release_reports(2)
        run.wait_ring(settled)
        mixed_traffic(run, seq, 2, tokens=[0x93 + symbol])
        run.wait_reports(total)
    done = run.ring_mark()
    run.wait_ring(done)

    # core alone at 80 ns: commit again, then traffic
    settled = reset_event(run, RESET_CORE, length_ns=80)
    run.chip.core_reset()
    run.read(REG_STATUS, 0)
    run.wait_ring(settled)
    configure(run, walsh, step)
    seq = seq + 1
    total, _ = sequence_reports(run, seq, range(2))
    run.release_reports(2)
    run.wait_reports(total)
    window = run.signal()
    run.ring_wait_main(window)
    mixed_traffic(run, seq, 3, tokens=[0xA0])
    done = run.ring_mark()
    run.wait_ring(done)

    # all four together at 80 ns in mid-traffic
    settled = reset_event(run, RESET_ALL, length_ns=80)
    run.chip.core_reset()
    run.wait_ring(settled)
    reset_values(run)
    configure(run, walsh, step)
    seq = seq + 1
    total, _ = sequence_reports(run, seq, range(2))
    run.release_reports(2)
    run.wait_reports(total)
    window = run.signal()
    run.ring_wait_main(window)
    mixed_traffic(run, seq, 3, tokens=[0xA1])
    run.ring_idle(100)
    done = run.ring_mark()
    run.wait_ring(done)
    run.wait_clocks(DOMAIN_CORE, 200)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID)
    finish(run)
    return run


def token_seq_pool(run, avoid):
    """Sequence numbers for tokens that this chip only passes on."""
    pool = [value for value in range(256) if value not in avoid]
    run.rng.shuffle(pool)
    return pool * 3


def run_reset_in_transfer():
    """Each reset in each cycle of a transfer between clocks."""
    run = Scenario("reset_in_transfer", 1004)
    chip_id = 0
    step = 0x33
    walsh = power_up(run, chip_id, 0, step, watchdog_us=1500)

    # register read against a core reset; acknowledged before it, or reset value
    run.op(OP_SET_ALTERNATE, 0, 0)
    for k in range(38):
        value = run.rng.randrange(1, 256)
        run.write(REG_STEP, value)
        run.wait_clocks(DOMAIN_CFG, 1)
        run.op(OP_CFG_START, REG_STEP, 0)
        run.wait_clocks(DOMAIN_CORE, k)
        run.op(OP_RESET_ASSERT, RESET_CORE)
        run.wait_ns(80)
        run.op(OP_RESET_RELEASE, RESET_CORE)
        run.set_mask(0xFF)
        run.op(OP_CFG_FINISH, 3, value)
    run.chip.core_reset()

    # register write against a core reset; cleared after, or served again
    for k in range(38):
        value = run.rng.randrange(1, 256)
        run.wait_clocks(DOMAIN_CFG, 1)
        run.op(OP_CFG_START, 0x100 | REG_STEP, value)
        run.wait_clocks(DOMAIN_CORE, k)
        run.op(OP_RESET_ASSERT, RESET_CORE)
        run.wait_ns(80)
        run.op(OP_RESET_RELEASE, RESET_CORE)
        run.op(OP_CFG_FINISH, 1, 0)
        run.op(OP_SET_ALTERNATE, 0, value)
        run.set_mask(0xFF)
        run.op(OP_CFG_READ_CLEAN, REG_STEP, 0)

    # register read and write against a cfg reset; served again after it
    run.write(REG_STEP, 0x5D)
    for k in range(14):
        run.wait_clocks(DOMAIN_CFG, 1)
        run.op(OP_CFG_START, REG_STEP, 0)
        run.wait_clocks(DOMAIN_CFG, k)
        run.op(OP_RESET_ASSERT, RESET_CFG)
        run.wait_ns(80)
        run.op(OP_RESET_RELEASE, RESET_CFG)
        run.set_mask(0xFF)
        run.op(OP_CFG_FINISH, 0, 0x5D)
    for k in range(14):
        value = run.rng.randrange(1, 256)
        run.wait_clocks(DOMAIN_CFG, 1)
        run.op(OP_CFG_START, 0x100 | REG_STEP, value)
        run.wait_clocks(DOMAIN_CFG, k)
        run.op(OP_RESET_ASSERT, RESET_CFG)
        run.wait_ns(80)
        run.op(OP_RESET_RELEASE, RESET_CFG)
        run.op(OP_CFG_FINISH, 1, 0)
        run.read(REG_STEP, value, mask=0xFF)
    run.chip.write(REG_STEP, value)

    # ring reset state seen in cfg_clk
    run.op(OP_SET_TIMEOUT, 0, 20000)
    run.op(OP_RESET_ASSERT, RESET_RX | RESET_TX)
    run.poll(REG_STATUS, STATUS_RING_IN_RESET, mask=STATUS_RING_IN_RESET)
    run.op(OP_RESET_RELEASE, RESET_RX | RESET_TX)
    run.poll(REG_STATUS, 0, mask=STATUS_RING_IN_RESET)
    run.op(OP_SET_TIMEOUT, 0, 3000000)

    # report against a core reset after each of its beats
    for b in range(8):
        errors = correlated_errors(run.rng, pilot_negative(run.chip.walsh_active, 9), run.plan)
        beats_before = 8 * run.report_total
        run.add_report(9, 0x55, report_beats(errors), gaps=[0, 4, 4, 4, 4, 4, 4, 4])
        run.release_reports(1)
        run.wait_reports(beats_before + b, kind=1)
        run.op(OP_RESET_ASSERT, RESET_CORE)
        run.wait_ns(80)
        run.op(OP_RESET_RELEASE, RESET_CORE)
        run.chip.core_reset()
        total, _ = run.new_report(10 + b, 0x56 + b, gaps=[1] * 8)
        run.release_reports(1)
        run.wait_reports(total)
        run.wait_clocks(DOMAIN_CORE, 60)
        run.read(REG_SEQ_STATE, run.chip.seq_state(), mask=0x3FFF)

    # window for packets to this chip
    configure(run, walsh, step)
    seq = 0x70
    total, _ = run.new_report(0, seq)
    run.release_reports(1)
    run.wait_reports(total)
    window = run.signal()
    run.ring_wait_main(window)

    # rx buffer: a reset in each ring cycle of the first beat's crossing
    for reset_op in (RING_RESET_RX, RING_RESET_TX):
        for k in range(10):
            packet = run.through_packet()
            for position, beat in enumerate(packet):
                if position == k:
                    run.ring_op(reset_op, 8)
                run.ring_op(RING_BEAT, beat)
            run.ring_idle(30)
            run.ring_packet(run.through_packet(), gap=4)
    crossed = run.ring_mark()
    run.wait_ring(crossed)
    run.wait_clocks(DOMAIN_TX, 40)
    run.op(OP_CHECK_FORWARD)

    # drop buffer: a reset in each core cycle after the parity beat
    packet_set = 128
    for domains in (RESET_TX, RESET_CORE):
        for k in range(40):
            go = run.signal()
            run.ring_wait_main(go)
            packet = run.packet_to_us(3, seq, group=packet_set, optional=True)
            packet_set += 1
            for beat in packet:
                run.ring_op(RING_BEAT, beat)
            parity = run.ring_mark()
            run.ring_idle(40)
            run.wait_ring(parity)
            run.wait_clocks(DOMAIN_CORE, k)
            run.op(OP_RESET_ASSERT, domains)
            run.wait_ns(80)
            run.op(OP_RESET_RELEASE, domains)
            if domains == RESET_CORE:
                run.chip.core_reset()
                run.write(REG_STEP, step)
                run.write(REG_CTRL, CTRL_COMMIT)
                seq = (seq + 1) & 0xFF
                total, _ = run.new_report(0, seq, gaps=[0] * 8)
                run.release_reports(1)
                run.wait_reports(total)
            run.wait_clocks(DOMAIN_CORE, 60)

    # own packet FIFO: a token passed on, reset in each core cycle after it arrived
    pool = token_seq_pool(run, range(0x50, 0xA0))
    for domains in (RESET_TX, RESET_CORE):
        for k in range(0, 56):
            go = run.signal()
            run.ring_wait_main(go)
            token = pool.pop()
            for beat in token_to_us(run, token):
                run.ring_op(RING_BEAT, beat)
            run.expect_own_token(token, optional=True)
            arrived = run.ring_mark()
            run.ring_idle(1)
            run.wait_ring(arrived)
            run.wait_clocks(DOMAIN_CORE, k)
            run.op(OP_RESET_ASSERT, domains)
            run.wait_ns(80)
            run.op(OP_RESET_RELEASE, domains)
            after = run.signal()
            run.ring_wait_main(after)
            run.ring_idle(30)
            check = pool.pop()
            run.ring_packet(token_to_us(run, check))
            run.expect_own_token(check)
            run.ring_idle(60)
            settled = run.ring_mark()
            run.wait_ring(settled)
    run.chip.core_reset()

    run.wait_clocks(DOMAIN_CORE, 200)
    run.read(REG_STATUS, 0, mask=0x3FDC)
    finish(run)
    return run


def run_phase_sweep():
    """Receive clock phase swept across the transmit sampling edge (R1)."""
    run = Scenario("phase_sweep", 1005)
    chip_id = 1
    step = 0x12
    power_up(run, chip_id, 0, step, watchdog_us=800)
    seq = 0x2A
    total, _ = run.new_report(0, seq)
    run.release_reports(1)
    run.wait_reports(total)
    pool = token_seq_pool(run, [seq])

    def phase_point(phase_ns, jitter_ns, packets):
        run.op(OP_RESET_ASSERT, RESET_RX | RESET_TX)
        run.op(OP_SET_PHASE, 0, int(round((phase_ns % 10.0) * 1000)))
        run.op(OP_SET_JITTER, 0, int(round(jitter_ns * 1000)))
        run.wait_ns(100)
        run.op(OP_RESET_RELEASE, RESET_RX | RESET_TX)
        run.wait_clocks(DOMAIN_TX, 30)
        go = run.signal()
        run.ring_wait_main(go)
        for i in range(packets):
            run.ring_packet(run.through_packet())
            if i % 8 == 3:
                source = run.rng.choice([c for c in range(CHIPS) if c != chip_id])
                run.ring_packet(run.packet_to_us(source, seq))
                token = pool.pop()
                run.ring_packet(token_to_us(run, token))
                run.expect_own_token(token)
        run.ring_idle(40)
        done = run.ring_mark()
        run.wait_ring(done)
        run.wait_clocks(DOMAIN_TX, 20)
        run.op(OP_CHECK_FORWARD)

    for i in range(17):
        phase_point(-2.0 + 0.25 * i, 0.0, 6)
    for phase in (3.0, 5.0, 7.0):
        phase_point(phase, 0.0, 6)

    # phase wandering across the edge, so the pointer sample resolves either way
    phase_point(0.0, 0.4, 40)
    phase_point(-0.2, 0.25, 40)
    phase_point(0.1, 0.15, 24)

    run.op(OP_SET_JITTER, 0, 0)
    run.wait_clocks(DOMAIN_CORE, 200)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID)
    finish(run)
    return run


def run_ring_reset_mid_packet():
    """Each ring reset at every beat of a packet, and malformed packets (R5)."""
    run = Scenario("ring_reset_mid_packet", 1008)
    chip_id = 1
    step = 0xF1
    power_up(run, chip_id, 0, step, watchdog_us=800)
    seq = 0x61
    total, _ = run.new_report(0, seq)
    run.release_reports(1)
    run.ring_op(RING_WAIT_REPORTS, total)
    pool = token_seq_pool(run, [seq])
    others = [c for c in range(CHIPS) if c != chip_id]

    def hit(packet, reset_op, position):
        for index, beat in enumerate(packet):
            if index == position:
                run.ring_op(reset_op, 8)
            run.ring_op(RING_BEAT, beat)
        run.ring_idle(30)

    # the packet after each hit has left the chip before the next reset
    for reset_op in (RING_RESET_RX, RING_RESET_TX):
        for position in range(DATA_PACKET_BEATS):
            hit(run.through_packet(), reset_op, position)
            run.ring_packet(run.through_packet(), gap=20)
        for position in range(DATA_PACKET_BEATS):
            hit(run.packet_to_us(run.rng.choice(others), seq, expect=False), reset_op, position)
            run.ring_packet(run.packet_to_us(run.rng.choice(others), seq), gap=40)
        for position in range(TOKEN_BEATS):
            hit(token_to_us(run, pool.pop()), reset_op, position)
            token = pool.pop()
            run.ring_packet(token_to_us(run, token), gap=80)
            run.expect_own_token(token)

    # short packets with good parity, joined packets, bad parity
    for length in range(2, DATA_PACKET_BEATS):
        good = run.packet_to_us(run.rng.choice(others), seq, expect=False)
        run.ring_packet(with_parity(good[:length - 1]), gap=3)
        run.ring_packet(run.packet_to_us(run.rng.choice(others), seq), gap=3)
    first = run.packet_to_us(others[0], seq, expect=False)
    second = run.packet_to_us(others[1], seq, expect=False)
    run.ring_packet(first + second, gap=3)
    bad = run.packet_to_us(others[2], seq, expect=False)
    bad[-1] ^= 0x10
    run.ring_packet(bad, gap=3)
    token = token_to_us(run, pool.pop())
    run.ring_packet(with_parity(token[:1]), gap=3)
    run.ring_packet(token[:2] + [0x5A] + [token[2] ^ 0x5A], gap=3)
    run.ring_packet(run.packet_to_us(others[1], seq), gap=3)

    # damaged packet of other chips: passed on unchanged, removed further on (C1)
    damaged = run.through_packet()
    damaged[20] ^= 0x44
    run.ring_packet(damaged, gap=3)

    # own packet back at its source: dropped and flagged, never forwarded
    run.ring_packet(data_packet(chip_id, others[0], seq, 1, 2, run.random_gradients()), gap=3)
    run.ring_packet(run.packet_to_us(others[2], seq), gap=3)
    token = pool.pop()
    run.ring_packet(token_to_us(run, token), gap=3)
    run.expect_own_token(token)
    run.ring_idle(100)
    done = run.ring_mark()

    run.wait_ring(done)
    run.wait_clocks(DOMAIN_CORE, 200)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID | STATUS_RX_PACKET_ERROR | STATUS_RETURNED_PACKET)
    finish(run)
    return run


def master_token_ahead(run, chip_id, watchdog_us):
    """Master holding token(1) when sequence 0 ends with its readout pending (S3).

    After power-up the host makes token(0) before any symbol-0 report, and
    token(0) returns as token(1). Sequence 0 can then end only if the master
    takes the token as token(0): it sends the three blocks of sequence 0 and
    passes token(0), which returns as token(1) again for sequence 1. A
    sequence numbered 0 again is then given up before sequence 1 is served."""
    step = 0x2D
    run.chip.core_reset()

    # XCHG_TIMEOUT is 2 units up to the first timeout, which saves the 870 us
    # of 120 units, and 120 from token_new on, with HOLD_LIMIT 0
    power_up(run, chip_id, 1, step, hold_limit=0, xchg_timeout=2, watchdog_us=watchdog_us)
    run.poll(REG_STATUS, STATUS_EXCHANGE_TIMEOUT, mask=STATUS_EXCHANGE_TIMEOUT)
    run.chip.exchange_timer_expired()
    run.write(REG_XCHG_TIMEOUT, 120)
    run.read(REG_STATUS, run.chip.status(STATUS_COMMIT_PENDING))

    # token_new before any symbol-0 report, token(0) passes at once
    run.write(REG_CTRL, CTRL_TOKEN_NEW)
    run.expect_own_token(0)
    run.wait_own_expected()
    run.chip.token_returned_or_passed()
    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
    run.read(REG_STATUS, run.chip.status(STATUS_COMMIT_PENDING))

    # returned, held as token(1)
    return_token_zero(run, STATUS_COMMIT_PENDING | STATUS_TOKEN_HELD)

    # Sequence 0 ends with its readout pending and is served as token(0).
    # Write-back beats of this phase are group 1, so that the check of group
    # 0 earlier in the run leaves them out.
    released = sum(word & 0xFFFFFFFF for word in run.control if word >> 56 == OP_REPORTS)
    assert released == run.report_total
    total, ended = sequence_reports(run, 0, range(SYMBOLS))
    assert ended
    run.expect_own_block_writeback(0, group=1)
    run.expect_own_blocks(0)
    run.expect_own_token(0)
    run.chip.served(0)
    next_total, _ = run.new_report(0, 1)
    run.release_reports(next_total - released)
    run.wait_reports(total)
    run.op(OP_SET_TIMEOUT, 0, 400000)
    run.wait_own_expected()
    run.wait_reports(next_total)
    run.op(OP_SET_TIMEOUT, 0, 3000000)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID)
    run.read(REG_SEQ_STATE, run.chip.seq_state())

    # returned again, token(1) for sequence 1
    return_token_zero(run, STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD)

    # The backchannel starts again at 0, the number served last. The master
    # holds token(1) when it ends, gives the block up and passes token(0).
    base = len(run.wb)
    repeat_total, ended = sequence_reports(run, 0, range(SYMBOLS))
    assert ended
    assert run.chip.master_decision(1, True, False) == ("give_up", 0)
    run.expect_own_block_writeback(0, group=1)
    run.expect_own_token(0)
    released = next_total
    next_total, _ = run.new_report(0, 1)
    run.release_reports(next_total - released)
    run.wait_reports(repeat_total)

    # own part written back first, then reports are taken again
    run.op(OP_READY_AFTER_WB, 2500, base + PACKETS_PER_BLOCK * 4 - 32)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID, mask=~STATUS_TOKEN_HELD & 0xFFFFFFFF)
    run.op(OP_WAIT_WB, 0, base + PACKETS_PER_BLOCK * 4)
    run.wait_own_expected()
    run.wait_reports(next_total)
    run.read(REG_SEQ_STATE, run.chip.seq_state())

    # token(0) back as token(1), held while sequence 1 runs
    assert run.chip.master_decision(1, False, True) == ("wait", 1)
    return_token_zero(run, STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD)
    run.op(OP_CHECK_QUIET, QUIET_OWN, 300)

    # Sequence 1 is served as usual. The run ends after its own block and
    # the first 16 packets.
    total, ended = sequence_reports(run, 1, range(1, SYMBOLS))
    assert ended
    run.release_reports(total - next_total)
    run.expect_own_block_writeback(1, group=1)
    first = run.own_total
    run.expect_own_blocks(1, optional_ranges=[(16, 3 * PACKETS_PER_BLOCK)])
    run.expect_own_token(1, optional=True)
    run.chip.last_served = 1
    run.wait_reports(total)
    run.op(OP_WAIT_OWN, OWN_MATCHED, first + 16)
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD | STATUS_READOUT_PENDING)


def run_token_recovery():
    """Held, discarded, stale, abandoned and lost tokens, timeout and token_new, master ahead (R3, S3, S6),
    and a master sequence with the number served last."""
    run = Scenario("token_recovery", 1010)
    chip_id = 1
    step = 0x6B
    walsh = power_up(run, chip_id, 0, step, hold_limit=1, watchdog_us=2500)
    held_mask = STATUS_TOKEN_HELD | STATUS_EXCHANGE_TIMEOUT | STATUS_STALE_TOKEN | STATUS_READOUT_PENDING
    seq = 0x44
    total, ended = sequence_reports(run, seq, range(SYMBOLS))
    assert ended
    run.release_reports(total)
    run.ring_op(RING_WAIT_REPORTS, 2)
    for i in range(16):
        run.ring_packet(run.through_packet(), gap=1 + 20 * (i % 2))

    # held while the block is not ready, discarded after HOLD_LIMIT
    run.ring_op(RING_WAIT_REPORTS, 10)
    run.ring_packet(token_to_us(run, seq))
    held = run.ring_mark()
    run.wait_ring(held)
    run.wait_ns(1000)
    run.read(REG_STATUS, STATUS_TOKEN_HELD, mask=held_mask)
    run.wait_ns(7000)
    run.op(OP_SET_TIMEOUT, 0, 20000)
    run.poll(REG_STATUS, 0, mask=held_mask)
    run.op(OP_SET_TIMEOUT, 0, 3000000)

    # a second copy near the end is held until the block is ready; a third
    # one arriving meanwhile is discarded
    run.wait_reports(58)
    run.write(REG_HOLD_LIMIT, 16)
    retry = run.signal()
    run.ring_wait_main(retry)
    run.ring_packet(token_to_us(run, seq))
    run.ring_idle(100)
    run.ring_packet(token_to_us(run, seq))
    held = run.ring_mark()
    run.wait_ring(held)
    run.wait_ns(200)
    run.read(REG_STATUS, STATUS_TOKEN_HELD | STATUS_STALE_TOKEN, mask=held_mask)
    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
    run.expect_own_block_writeback(seq)

    # while sending: a receive reset changes nothing, a transmit reset loses a
    # packet or two and sending goes on, a core reset loses the rest and the token
    first_own = run.own_total
    run.expect_own_blocks(seq, optional_ranges=[(200, 204), (299, 768)])
    run.ring_op(RING_WAIT_OWN, 100)
    run.ring_op(RING_RESET_RX, 8)
    run.ring_op(RING_WAIT_OWN, 200)
    run.ring_op(RING_RESET_TX, 8)
    run.op(OP_WAIT_OWN, OWN_PACKETS, 300)
    run.op(OP_RESET_ASSERT, RESET_CORE)
    run.wait_ns(100)
    run.op(OP_RESET_RELEASE, RESET_CORE)
    run.chip.core_reset()
    run.op(OP_CHECK_QUIET, QUIET_OWN, 3000)
    run.read(REG_STATUS, 0)
    run.op(OP_CHECK_TX, 0, first_own + 299)

    # after the core reset the sequence's token passes at once, and so does an old one
    passed = run.signal()
    run.ring_wait_main(passed)
    run.ring_packet(token_to_us(run, seq), gap=1)
    run.expect_own_token(seq)
    run.ring_packet(token_to_us(run, seq), gap=200)
    run.expect_own_token(seq, optional=True)
    run.ring_packet(token_to_us(run, seq - 1), gap=20)
    run.expect_own_token(seq - 1)
    run.wait_own_expected()

    # a newer token abandons a ready block that nobody will ask for (C5)
    configure(run, walsh, step)
    second = seq + 1
    second_total, ended = sequence_reports(run, second, range(SYMBOLS))
    assert ended
    run.release_reports(second_total - total)
    run.expect_own_block_writeback(second)
    run.wait_reports(second_total)
    run.op(OP_WAIT_WB, 0, 2048)
    run.set_mask(~STATUS_STALE_TOKEN & 0xFFFFFFFF)
    run.op(OP_CFG_READ, REG_STATUS, STATUS_ACTIVE_SET_VALID | STATUS_READOUT_PENDING)
    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
    newer = run.signal()
    run.ring_wait_main(newer)
    run.ring_packet(token_to_us(run, second + 1), gap=20)
    run.expect_own_token(second + 1)
    run.wait_own_expected()
    run.poll(REG_STATUS, STATUS_ACTIVE_SET_VALID, mask=held_mask | STATUS_ACTIVE_SET_VALID)
    third = second + 1
    third_total, _ = run.new_report(0, third)
    run.release_reports(1)
    run.wait_reports(third_total)

    # held while the running sequence is servable, passed once it is not
    waiting = run.signal()
    run.ring_wait_main(waiting)
    run.ring_packet(token_to_us(run, third), gap=20)
    held = run.ring_mark()
    run.wait_ring(held)
    run.wait_ns(300)
    run.read(REG_STATUS, STATUS_TOKEN_HELD, mask=held_mask)
    run.op(OP_CHECK_QUIET, QUIET_OWN, 300)
    third_total, _ = run.new_report(5, third)
    run.release_reports(1)
    run.expect_own_token(third)
    run.wait_own_expected()
    run.read(REG_STATUS, 0, mask=held_mask)
    run.op(OP_CHECK_TX, 0, run.own_total)
    run.op(OP_CHECK_WB, 0, 0)
    run.op(OP_CHECK_FORWARD)

    # master: chip id and master bit written while both ring domains are in reset
    run.op(OP_RESET_ASSERT, RESET_RX | RESET_TX | RESET_CORE)
    run.wait_ns(100)
    run.op(OP_RESET_RELEASE, RESET_CORE)
    run.chip.core_reset()
    run.wait_clocks(DOMAIN_CFG, 8)
    run.write(REG_RING_CTRL, chip_id | 4)
    run.set_id(chip_id, 1)
    run.read(REG_RING_CTRL, chip_id | 4)
    run.op(OP_RESET_RELEASE, RESET_RX | RESET_TX)
    run.wait_clocks(DOMAIN_TX, 30)
    run.op(OP_SET_TIMEOUT, 0, 100000)
    current = 0x50

    # token_new before the exchange timer has run out is ignored (C3)
    run.write(REG_CTRL, CTRL_TOKEN_NEW)
    run.read(REG_STATUS, 0, mask=held_mask)
    run.op(OP_CHECK_QUIET, QUIET_OWN, 500)

    # the timer runs from the core reset and compares with the new limit
    run.write(REG_XCHG_TIMEOUT, 2)
    total, _ = run.new_report(0, current)
    run.release_reports(1)
    run.wait_reports(total)
    run.poll(REG_STATUS, STATUS_EXCHANGE_TIMEOUT, mask=held_mask)

    # token_new creates the token of the running sequence, held until it ends
    run.write(REG_CTRL, CTRL_TOKEN_NEW)
    run.poll(REG_STATUS, STATUS_TOKEN_HELD, mask=held_mask)
    run.op(OP_CHECK_QUIET, QUIET_OWN, 1500)
    run.write(REG_CTRL, CTRL_TOKEN_NEW)
    run.op(OP_CHECK_QUIET, QUIET_OWN, 500)
    total, _ = run.new_report(63, current)
    run.expect_own_token(current)
    run.release_reports(1)
    run.wait_own_expected()
    run.read(REG_STATUS, 0, mask=held_mask)

    # not returned: timeout; a stale token is removed
    run.poll(REG_STATUS, STATUS_EXCHANGE_TIMEOUT, mask=held_mask)
    stale = run.signal()
    run.ring_wait_main(stale)
    run.ring_packet(token_to_us(run, current - 1))
    arrived = run.ring_mark()
    run.wait_ring(arrived)
    run.op(OP_CHECK_QUIET, QUIET_OWN, 400)
    run.read(REG_STATUS, STATUS_EXCHANGE_TIMEOUT | STATUS_STALE_TOKEN, mask=held_mask)

    # token_new after the timeout: the ended sequence's token passes at once
    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
    run.write(REG_CTRL, CTRL_TOKEN_NEW)
    run.expect_own_token(current)
    run.wait_own_expected()
    run.read(REG_STATUS, 0, mask=held_mask)

    # returned: renumbered and held until the next sequence ends; a second
    # copy is removed as stale
    run.ring_wait_own_expected()
    run.ring_idle(10)
    run.ring_packet(token_to_us(run, current))
    returned = run.ring_mark()
    run.ring_idle(200)
    run.ring_packet(token_to_us(run, current))
    duplicate = run.ring_mark()
    run.wait_ring(returned)
    run.wait_ns(500)
    run.read(REG_STATUS, STATUS_TOKEN_HELD, mask=held_mask)
    run.wait_ring(duplicate)
    run.op(OP_CHECK_QUIET, QUIET_OWN, 400)
    run.read(REG_STATUS, STATUS_TOKEN_HELD | STATUS_STALE_TOKEN, mask=held_mask)
    total, _ = run.new_report(0, current + 1)
    run.release_reports(1)
    run.wait_reports(total)
    run.op(OP_CHECK_QUIET, QUIET_OWN, 400)
    total, _ = run.new_report(63, current + 1)
    run.expect_own_token(current + 1)
    run.release_reports(1)
    run.wait_own_expected()

    # returned again and lost with a core reset of the master
    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
    run.ring_wait_own_expected()
    run.ring_idle(10)
    run.ring_packet(token_to_us(run, current + 1))
    returned = run.ring_mark()
    run.wait_ring(returned)
    run.wait_ns(500)
    run.read(REG_STATUS, STATUS_TOKEN_HELD, mask=held_mask)
    run.op(OP_RESET_ASSERT, RESET_CORE)
    run.wait_ns(100)
    run.op(OP_RESET_RELEASE, RESET_CORE)
    run.chip.core_reset()
    run.read(REG_STATUS, 0)

    # and token_new right after that reset is ignored again (C3)
    run.write(REG_CTRL, CTRL_TOKEN_NEW)
    run.op(OP_CHECK_QUIET, QUIET_OWN, 3000)
    run.read(REG_STATUS, 0)

    master_token_ahead(run, chip_id, 2500)
    finish(run)
    return run


def core_reset_pulse(run):
    """core_rst_n low from 1 ns to 3 ns after a core_clk edge, clear of both edges."""
    run.wait_clocks(DOMAIN_CORE, 1)
    run.wait_ns(1)
    run.op(OP_RESET_ASSERT, RESET_CORE)
    run.wait_ns(2)
    run.op(OP_RESET_RELEASE, RESET_CORE)
    run.chip.core_reset()


def run_core_reset_pulse_test_mode():
    """Core reset pulse between two edges in test mode, in the own readout (R4, S4), then core and
    ring pulses after a serve, the ring ones after a returned packet."""
    run = Scenario("core_reset_pulse_test_mode", 1011)
    chip_id = 1
    step = 0x5D
    run.op(OP_TEST_MODE, 0, 1)
    power_up(run, chip_id, 0, step, watchdog_us=1300)
    seq = 0x62

    # sequence S with through traffic
    total, ended = sequence_reports(run, seq, range(SYMBOLS))
    assert ended
    run.ring_op(RING_WAIT_REPORTS, 2)
    for i in range(16):
        run.ring_packet(run.through_packet(), gap=1 + 40 * (i % 2))
    run.release_reports(total)
    run.wait_reports(total)

    # Victims 12 to 15 of u_part3 are the last quarter of the own block, and
    # the write-back trails the reads by about ten cycles. The pulse after
    # beat 896 therefore falls in the middle of that partition's readout.
    pulse_beats = 896
    run.expect_own_block_writeback(seq, required=pulse_beats)
    run.op(OP_WAIT_WB, 0, pulse_beats)
    core_reset_pulse(run)
    run.op(OP_CHECK_QUIET, QUIET_WRITEBACK, 300)
    run.read(REG_STATUS, 0)
    run.read(REG_SEQ_STATE, run.chip.seq_state())

    # new set, and the token of the broken sequence passes at once
    walsh = random_walsh(run.rng)
    new_step = 0xA6
    configure(run, walsh, new_step)
    run.read(REG_STATUS, STATUS_COMMIT_PENDING)
    pulsed = run.signal()
    run.ring_wait_main(pulsed)
    run.ring_packet(token_to_us(run, seq))
    run.expect_own_token(seq)
    run.op(OP_WAIT_OWN, OWN_TOKENS, 1)

    # next sequence, served whole
    next_seq = seq + 1
    next_total, ended = sequence_reports(run, next_seq, range(SYMBOLS))
    assert ended
    run.release_reports(next_total - total)
    run.expect_own_block_writeback(next_seq)
    run.expect_own_blocks(next_seq)
    run.expect_own_token(next_seq)
    run.chip.last_served = next_seq
    run.wait_reports(next_total)
    run.read(REG_STEP_ACTIVE, new_step)
    run.read(REG_WALSH_ACTIVE + 6, walsh_word(walsh, 6))

    # the other chips serve while the own block is read out
    run.poll(REG_STATUS, STATUS_READOUT_PENDING, mask=STATUS_READOUT_PENDING)
    ready = run.signal()
    run.ring_wait_main(ready)
    for source in (c for c in range(CHIPS) if c != chip_id):
        send_block_to_us(run, source, next_seq, random_block(run.rng, wide=True), count=32)
    run.ring_packet(token_to_us(run, next_seq))
    run.ring_op(RING_WAIT_TOKENS, 2)

    run.op(OP_SET_TIMEOUT, 0, 500000)
    run.op(OP_WAIT_OWN, OWN_TOKENS, 2)
    run.op(OP_WAIT_WB, 0, pulse_beats + 1024 + 3 * 32 * 4)
    run.wait_clocks(DOMAIN_CORE, 200)
    run.read(REG_SEQ_STATE, run.chip.seq_state())
    run.read(REG_STATUS, STATUS_ACTIVE_SET_VALID)

    # Core reset pulse between all clock edges after the serve. Both pointers
    # of the own packet FIFO stand at 2 and the drop buffer holds old
    # packets, so a side left running would send or merge them again.
    run.wait_ns(8000)
    run.op(OP_RESET_PULSE, RESET_CORE, 1500)
    run.chip.core_reset()
    run.op(OP_CHECK_QUIET, QUIET_FRAME, 600)
    run.read(REG_STATUS, 0)
    run.read(REG_SEQ_STATE, run.chip.seq_state())

    # old token passed and two packets refused, so both queues leave 0
    after_core = run.signal()
    run.ring_wait_main(after_core)
    run.ring_packet(token_to_us(run, next_seq))
    run.expect_own_token(next_seq)
    for source in ((chip_id + 1) % CHIPS, (chip_id + 2) % CHIPS):
        run.ring_packet(run.packet_to_us(source, next_seq, expect=False))
    returned_dest = (chip_id + 3) % CHIPS
    run.ring_packet(data_packet(chip_id, returned_dest, next_seq, 2, 7, run.random_gradients()), gap=3)
    run.ring_idle(20)
    refused = run.ring_mark()
    run.wait_ring(refused)
    run.wait_own_expected()
    run.wait_clocks(DOMAIN_CORE, 60)
    run.read(REG_STATUS, STATUS_MERGE_SEQ_MISMATCH | STATUS_RETURNED_PACKET)
    run.write(REG_CTRL, CTRL_CLEAR_STATUS)

    # ring_tx reset pulse: nothing leaves and nothing stale is merged. The
    # returned packet left its toggle odd, and the pulse clears it unseen by
    # the core synchronizer, so only the restarted event mask keeps that
    # change from reading as a new event.
    run.wait_ns(2000)
    run.op(OP_RESET_PULSE, RESET_TX, 1500)
    run.op(OP_CHECK_QUIET, QUIET_FRAME, 600)
    run.read(REG_STATUS, 0)

    # ring_rx pulse after another returned packet, then a forwarded packet
    before_rx = run.signal()
    run.ring_wait_main(before_rx)
    run.ring_packet(data_packet(chip_id, returned_dest, next_seq, 3, 11, run.random_gradients()), gap=3)
    run.ring_idle(20)
    returned = run.ring_mark()
    run.wait_ring(returned)
    run.wait_clocks(DOMAIN_CORE, 60)
    run.read(REG_STATUS, STATUS_RETURNED_PACKET)
    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
    run.op(OP_RESET_PULSE, RESET_RX, 1500)
    after_rx = run.signal()
    run.ring_wait_main(after_rx)
    run.ring_idle(10)
    run.ring_packet(run.through_packet(), gap=3)
    run.ring_idle(20)
    forwarded = run.ring_mark()
    run.wait_ring(forwarded)
    run.wait_ns(2000)
    run.read(REG_STATUS, 0)
    finish(run)
    return run


def run_exchange_timeout_seen():
    """Sticky exchange timeout on the master, and never on another chip."""
    run = Scenario("exchange_timeout_seen", 1012)
    chip_id = 2
    step = 0x4D
    walsh = power_up(run, chip_id, 0, step, hold_limit=1, xchg_timeout=1, watchdog_us=1000)
    seq = 0x20

    # not the master: a token held to HOLD_LIMIT, one passed and a token_new,
    # long after a short XCHG_TIMEOUT
    total, _ = run.new_report(0, seq)
    run.release_reports(1)
    run.wait_reports(total)
    arrived = run.signal()
    run.ring_wait_main(arrived)
    run.ring_packet(run.through_packet())
    run.ring_packet(token_to_us(run, seq))
    held = run.ring_mark()
    run.wait_ring(held)
    run.wait_ns(1000)
    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD))
    run.poll(REG_STATUS, 0, mask=STATUS_TOKEN_HELD)
    older = run.signal()
    run.ring_wait_main(older)
    run.ring_packet(token_to_us(run, seq - 1))
    run.expect_own_token(seq - 1)
    run.ring_packet(run.through_packet())
    run.wait_own_expected()
    run.wait_ns(20000)
    run.chip.exchange_timer_expired()
    run.write(REG_CTRL, CTRL_TOKEN_NEW)
    run.op(OP_CHECK_QUIET, QUIET_OWN, 500)
    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID))
    done = run.ring_mark()
    run.wait_ring(done)
    run.wait_clocks(DOMAIN_TX, 100)
    run.op(OP_CHECK_FORWARD)

    # master from here, written while both ring domains are in reset
    run.op(OP_RESET_ASSERT, RESET_RX | RESET_TX | RESET_CORE)
    run.wait_ns(100)
    run.op(OP_RESET_RELEASE, RESET_CORE)
    run.chip.core_reset()
    run.wait_clocks(DOMAIN_CFG, 8)
    run.write(REG_RING_CTRL, chip_id | 4)
    run.set_id(chip_id, 1)
    run.write(REG_XCHG_TIMEOUT, 2)
    run.read(REG_STATUS, run.chip.status(STATUS_RING_IN_RESET))
    configure(run, walsh, step)
    run.op(OP_RESET_RELEASE, RESET_RX | RESET_TX)
    run.wait_clocks(DOMAIN_TX, 30)

    # first timeout, counted from the core reset
    seq = 0x40
    total, _ = run.new_report(0, seq)
    run.release_reports(1)
    run.wait_reports(total)
    run.poll(REG_STATUS, STATUS_EXCHANGE_TIMEOUT, mask=STATUS_EXCHANGE_TIMEOUT)
    run.chip.exchange_timer_expired()
    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID))

    # The timeout stands in every cycle, so a clear_status meets an event
    # and leaves the flag set.
    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID))

    # token_new and clear_status in one write: the timeout still stands in
    # the cycle of the clear, so the flag stays. The new token waits for the
    # end of the running sequence.
    run.write(REG_CTRL, CTRL_TOKEN_NEW | CTRL_CLEAR_STATUS)
    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD))
    run.op(OP_CHECK_QUIET, QUIET_OWN, 300)
    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD))

    # Symbol 63 out of order ends the sequence unservable, so the token is
    # passed at once. It returns only after the timer has run out, and the
    # return clears the timeout before the host reads STATUS.
    total, _ = run.new_report(63, seq)
    run.expect_own_token(seq)
    run.release_reports(1)
    run.wait_own_expected()
    run.chip.token_returned_or_passed()
    run.wait_ns(30000)
    run.chip.exchange_timer_expired()
    late = run.signal()
    run.ring_wait_main(late)
    run.ring_packet(token_to_us(run, seq))
    returned = run.ring_mark()
    run.wait_ring(returned)
    run.wait_ns(1000)
    run.chip.token_returned_or_passed()
    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD))

    # Register port reset in mid-sequence, with both ring resets as the board
    # applies it. The flag is a core register and stays set. Chip id and
    # master bit return to 0 and are written again.
    seq = seq + 1
    total, _ = sequence_reports(run, seq, range(10))
    run.release_reports(10)
    run.wait_reports(total)
    run.op(OP_RESET_ASSERT, RESET_RX | RESET_TX | RESET_CFG)
    run.wait_ns(100)
    run.op(OP_RESET_RELEASE, RESET_CFG)
    run.wait_clocks(DOMAIN_CFG, 8)
    run.read(REG_RING_CTRL, 0)
    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD | STATUS_RING_IN_RESET))
    run.write(REG_RING_CTRL, chip_id | 4)
    run.op(OP_RESET_RELEASE, RESET_RX | RESET_TX)
    run.wait_clocks(DOMAIN_TX, 30)
    total, _ = sequence_reports(run, seq, range(10, 20))
    run.release_reports(10)
    run.wait_reports(total)
    run.read(REG_SEQ_STATE, run.chip.seq_state())
    run.read(REG_STATUS, run.chip.status(STATUS_ACTIVE_SET_VALID | STATUS_TOKEN_HELD))

    # Core reset in mid-sequence: the flag is cleared with the rest of the
    # core register file, and the held token is lost.
    run.op(OP_RESET_ASSERT, RESET_CORE)
    run.wait_ns(100)
    run.op(OP_RESET_RELEASE, RESET_CORE)
    run.chip.core_reset()
    run.read(REG_STATUS, run.chip.status(0))

    # set again by the next timeout, and token_new clears only the live bit
    run.write(REG_XCHG_TIMEOUT, 2)
    seq = seq + 1
    total, _ = run.new_report(0, seq)
    run.release_reports(1)
    run.wait_reports(total)
    run.poll(REG_STATUS, STATUS_EXCHANGE_TIMEOUT, mask=STATUS_EXCHANGE_TIMEOUT)
    run.chip.exchange_timer_expired()
    run.read(REG_STATUS, run.chip.status(0))
    run.write(REG_CTRL, CTRL_TOKEN_NEW)
    run.read(REG_STATUS, run.chip.status(STATUS_TOKEN_HELD))
    run.op(OP_CHECK_QUIET, QUIET_OWN, 300)
    run.write(REG_CTRL, CTRL_CLEAR_STATUS)
    run.read(REG_STATUS, run.chip.status(STATUS_TOKEN_HELD))

    # passed and back within XCHG_TIMEOUT: no timeout
    total, _ = run.new_report(63, seq)
    run.expect_own_token(seq)
    run.release_reports(1)
    run.wait_own_expected()
    run.chip.token_returned_or_passed()
    run.ring_wait_own_expected()
    run.ring_idle(10)
    run.ring_packet(token_to_us(run, seq))
    returned = run.ring_mark()
    run.wait_ring(returned)
    run.wait_ns(1000)
    run.read(REG_STATUS, run.chip.status(STATUS_TOKEN_HELD))
    finish(run)
    return run


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

RUNS = (
    run_workload,
    run_resets_alone,
    run_resets_min_length,
    run_reset_in_transfer,
    run_phase_sweep,
    run_seq_boundary_late_token,
    run_core_reset_mid_sequence,
    run_ring_reset_mid_packet,
    run_register_writes_mid_sequence,
    run_token_recovery,
    run_core_reset_pulse_test_mode,
    run_exchange_timeout_seen,
)


def main():
    parser = argparse.ArgumentParser(description="vct reference model and bench vectors")
    parser.add_argument("--out", default="tests/cases", help="directory of the run folders")
    parser.add_argument("--run", action="append", help="generate only this run")
    arguments = parser.parse_args()

    for build in RUNS:
        name = build.__name__[len("run_"):]
        if arguments.run and name not in arguments.run:
            continue
        run = build()
        assert run.name == name
        run.write_files(arguments.out, "model/vct_model.py")
        print("%-30s %5d control %5d reports %7d ring %5d own packets %6d write-back beats" %
              (run.name, len(run.control), run.report_total, len(run.ring), run.own_total, len(run.wb)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
