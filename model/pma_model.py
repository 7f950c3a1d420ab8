import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fit_arith  # noqa: E402
import slice_arith  # noqa: E402

# SIZES AND CODES
SUBCARRIERS = 2048
BEATS = 512
LANES = 4
PACKET_BEATS = 642
MIN_PROBES = 2
MAX_PROBES = 16
MAX_SHIFT = 11

TYPE_PROBE = 0
TYPE_CONTEXT = 1
TYPE_MASK = 2
TYPE_STATUS = 3

KIND_HEADER = 0xA
KIND_RESPONSE = 0xC
KIND_TRAILER = 0xE

OK = 0
ABORTED = 1
COMPLETING = 2
BAD_COUNT = 3
BAD_SLOT = 4
BAD_FRAME = 5

FRAMING_MAX = (1 << 24) - 1
COUNTER_MAX = (1 << 32) - 1


class Ambiguous(Exception):
    """The outcome depends on timing that the interface leaves open."""

    def __init__(self, what, pass_index):
        super().__init__(what)
        self.pass_index = pass_index


# PROBE REFERENCE
def probe_chips():
    chips = []
    state = 0xBFF
    for _ in range(SUBCARRIERS):
        chips.append((state >> 11) & 1)
        feedback = ((state >> 11) ^ (state >> 8) ^ (state >> 7) ^ (state >> 4)) & 1
        state = ((state << 1) & 0xFFF) | feedback
    return chips


CHIPS = probe_chips()


def power_shift(gain, count):
    if gain == 0:
        return 0
    length = (2 * count * gain * gain - 1).bit_length()
    return min(MAX_SHIFT, max(0, length - 24))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def lane_sample(data, lane):
    word = (data >> (32 * lane)) & 0xFFFFFFFF
    return signed16(word >> 16), signed16(word)


# RESULT PASS TIMING
class Timing:
    """Bounds, in core cycles, on when each result pass starts and ends.

    A time is (earliest, latest, sync), where sync counts the waits of the
    stimulus on the result stream. Within one sync the difference of two
    latest times bounds the time between them. A pass cannot start before
    its slot finished or before the previous pass issued its 512 steps, and
    cannot end before 642 beats were taken. It ends at the latest 642 ready
    cycles after the previous pass ended, or 512 steps plus the fit latency
    of 600 cycles after its start, whichever is later.
    """

    MARGIN = 40
    RANDOM_RATE = 0.4
    FREEZE_WINDOW = 200

    def __init__(self):
        self.passes = []
        self.ready_events = [(0.0, 0.0, 1, 0.0, 0)]

    def add_pass(self, slot, now):
        self.passes.append(dict(slot=slot, fmin=now[0], fmax=now[1] + self.MARGIN,
                                fstamp=now[1], fsync=now[2], aborted=False, started=False,
                                done=False, hstamp=None, hsync=None, hevents=0))
        return len(self.passes) - 1

    def set_ready(self, mode, now):
        self.ready_events.append((now[0], now[1], mode, now[1], now[2]))

    def header_seen(self, index, now):
        p = self.passes[index]
        p['started'] = True
        p['hstamp'] = now[1]
        p['hsync'] = now[2]
        p['hevents'] = len(self.ready_events)

    def _ready_time(self, start, beats, optimistic):
        # Walk the res_tready schedule, pessimistic or optimistic about when
        # each change took effect.
        changes = []
        for tmin, tmax, mode, _, _ in self.ready_events:
            if optimistic:
                at = tmin if mode != 0 else tmax
                rate = 1.0 if mode else 0.0
            else:
                at = tmax if mode != 0 else tmin
                rate = (1.0 if mode == 1 else self.RANDOM_RATE) if mode else 0.0
            changes.append((at, rate))
        changes.sort()
        rate = 0.0
        for at, r in changes:
            if at <= start:
                rate = r
        t = start
        left = float(beats)
        for at, r in changes:
            if at <= start:
                continue
            if rate > 0 and t + left / rate <= at:
                return t + left / rate
            left -= (at - t) * rate
            t = at
            rate = r
        if rate <= 0:
            return float('inf')
        return t + left / rate

    def bounds(self):
        out = {}
        prev = None
        for index, p in enumerate(self.passes):
            if p['aborted']:
                continue
            if prev is None:
                smin = p['fmin'] + 2
                smax = p['fmax']
                first_beat = smin
            else:
                smin = max(p['fmin'] + 2, prev[0] + BEATS)
                smax = max(p['fmax'], prev[3] + self.MARGIN)
                first_beat = max(smin, prev[2])
            emin = self._ready_time(first_beat, PACKET_BEATS, True)
            emax = max(self._ready_time(smax, PACKET_BEATS + 16, False),
                       smax + BEATS + 600 + self.MARGIN)
            out[index] = (smin, smax, emin, emax)
            prev = out[index]
        return out

    def frozen(self, index):
        """The pass's header was seen and res_tready was held low soon after,
        and has stayed low: the pass neither ends nor issues all its steps."""
        p = self.passes[index]
        if p['hstamp'] is None or p['done'] or len(self.ready_events) <= p['hevents']:
            return False
        hold = self.ready_events[p['hevents']]
        if hold[2] != 0 or hold[4] != p['hsync']:
            return False
        if hold[3] - p['hstamp'] + self.MARGIN >= self.FREEZE_WINDOW:
            return False
        return all(event[2] == 0 for event in self.ready_events[p['hevents']:])

    def phase(self, index, now):
        """'idle', 'draining', 'finished', 'busy' (one of the last two) or None."""
        p = self.passes[index]
        if p['done']:
            return 'idle'
        smin, smax, emin, emax = self.bounds()[index]
        if emax + self.MARGIN <= now[0]:
            return 'idle'
        frozen = self.frozen(index)
        behind = any(self.frozen(j) for j in range(index)
                     if not self.passes[j]['aborted'] and not self.passes[j]['done'])
        not_ended = (frozen or behind or now[1] + self.MARGIN < emin
                     or (now[2] == p['fsync'] and now[1] - p['fstamp'] + self.MARGIN < PACKET_BEATS)
                     or (now[2] == p['hsync'] and now[1] - p['hstamp'] + self.MARGIN < PACKET_BEATS - 1))
        if not not_ended:
            return None
        if frozen or p['started'] or smax + self.MARGIN <= now[0]:
            return 'draining'
        if behind or now[1] + self.MARGIN < smin:
            return 'finished'
        return 'busy'


# ANALYZER
class Slot:
    def __init__(self):
        self.state = 'idle'
        self.acc = [(0, 0, 0)] * SUBCARRIERS
        self.owner = None
        self.count = 0
        self.gain = 0
        self.shift = 0
        self.tag = 0
        self.done = 0
        self.pass_index = None


class Analyzer:
    """Stream-level model of pma_top.

    Beats are given in the order in which the parser takes them, each with
    bounds on the core cycle at which it is taken. Responses and result
    packets are kept as two separate streams, because the interface leaves
    their interleaving to timing.
    """

    def __init__(self, num_slots):
        self.num_slots = num_slots
        self.timing = Timing()
        self.responses = []
        self.packets = []
        self.epochs = []
        self._power_up()

    def _power_up(self):
        self.context = [dict(enable=0, slot=0, count=0, gain=0, shift=0, tag=0)
                        for _ in range(2048)]
        self.mask = [[0] * SUBCARRIERS for _ in range(32)]
        self.slots = [Slot() for _ in range(self.num_slots)]
        self.framing = 0
        self.dropped = 0
        self.aborted = 0
        self.symbol = None
        self.mask_first = None
        self.pending = {}

    # TIMING QUERIES
    def _settle(self, now):
        # Slots whose trailer is certainly sent are idle again.
        for slot in self.slots:
            if slot.state == 'queued' and self.timing.phase(slot.pass_index, now) == 'idle':
                slot.state = 'idle'

    def _slot_phase(self, number, now, what):
        slot = self.slots[number]
        if slot.state != 'queued':
            return slot.state
        phase = self.timing.phase(slot.pass_index, now)
        if phase is None:
            raise Ambiguous(what, slot.pass_index)
        if phase == 'idle':
            slot.state = 'idle'
        return phase

    def probe_outcome(self, chan, modem, now):
        entry = self.context[modem]
        if not entry['enable']:
            return 'drop'
        slot = self.slots[entry['slot']]
        phase = self._slot_phase(entry['slot'], now, 'probe of modem %d' % modem)
        if phase == 'idle':
            return 'first'
        if phase == 'accumulating' and slot.owner == (chan, modem):
            return 'add'
        return 'drop'

    def context_outcome(self, modem, now):
        """Slots of the modem that a context write ends, and the lowest
        draining one, which completes."""
        ended = []
        draining = []
        for number, slot in enumerate(self.slots):
            if slot.state != 'idle' and slot.owner[1] == modem:
                phase = self._slot_phase(number, now, 'context write of modem %d' % modem)
                if phase == 'busy':
                    raise Ambiguous('context write of modem %d' % modem, slot.pass_index)
                if phase in ('accumulating', 'finished'):
                    ended.append(number)
                elif phase == 'draining':
                    draining.append(number)
        return ended, draining

    # OUTPUTS
    def _respond(self, beat, status, slot, counters=(0, 0, 0)):
        kind, chan, modem, pos, _ = beat
        word = KIND_RESPONSE << 124
        word |= (kind & 7) << 121
        word |= (chan & 31) << 116
        word |= (modem & 0x7FF) << 105
        word |= (pos & 0xFF) << 97
        word |= (status & 15) << 93
        word |= (slot & 15) << 89
        word |= (counters[0] & FRAMING_MAX) << 64
        word |= (counters[1] & COUNTER_MAX) << 32
        word |= counters[2] & COUNTER_MAX
        self.responses.append(word)

    def _abort(self, slot):
        if slot.state == 'queued':
            self.timing.passes[slot.pass_index]['aborted'] = True
            self.packets[self.pending.pop(slot.pass_index)]['aborted'] = True
        slot.state = 'idle'
        slot.owner = None
        self.aborted = min(COUNTER_MAX, self.aborted + 1)

    # PARSER
    def beat(self, beat, now):
        self.now = now
        self._settle(now)
        kind, chan, modem, pos, data = beat
        if self.mask_first is not None:
            first = self.mask_first
            self.mask_first = None
            if kind == TYPE_MASK and pos >> 8 == 1:
                self._mask_write(first, beat)
                return
            self._respond(first, BAD_FRAME, 0)
        if self.symbol is not None:
            sym = self.symbol
            if kind == TYPE_PROBE and pos == sym['next'] and chan == sym['chan'] and modem == sym['modem']:
                self._probe_beat(beat)
                return
            self._cut()
        if kind == TYPE_PROBE:
            if pos == 0:
                self._header(chan, modem, now)
                self._probe_beat(beat)
            else:
                self.framing = min(FRAMING_MAX, self.framing + 1)
        elif kind == TYPE_CONTEXT:
            self._context_write(beat, now)
        elif kind == TYPE_MASK:
            if pos >> 8 == 0:
                self.mask_first = beat
            else:
                self._respond(beat, BAD_FRAME, 0)
        elif kind == TYPE_STATUS:
            self._respond(beat, OK, 0, (self.framing, self.dropped, self.aborted))
            if data & 1:
                self.framing = 0
                self.dropped = 0
                self.aborted = 0
        else:
            self.framing = min(FRAMING_MAX, self.framing + 1)

    def _cut(self):
        sym = self.symbol
        self.symbol = None
        if sym['slot'] is not None:
            self._abort(self.slots[sym['slot']])

    def _header(self, chan, modem, now):
        outcome = self.probe_outcome(chan, modem, now)
        entry = self.context[modem]
        number = None
        if outcome == 'drop':
            self.dropped = min(COUNTER_MAX, self.dropped + 1)
        else:
            number = entry['slot']
            slot = self.slots[number]
            if outcome == 'first':
                slot.state = 'accumulating'
                slot.owner = (chan, modem)
                slot.count = entry['count']
                slot.gain = entry['gain']
                slot.shift = entry['shift']
                slot.tag = entry['tag']
                slot.done = 0
        self.symbol = dict(chan=chan, modem=modem, next=0, slot=number, first=outcome == 'first')
        self.last_outcome = outcome

    def _probe_beat(self, beat):
        sym = self.symbol
        _, chan, _, pos, data = beat
        if sym['slot'] is not None:
            slot = self.slots[sym['slot']]
            mask = self.mask[chan]
            for lane in range(LANES):
                n = 4 * pos + lane
                i, q = lane_sample(data, lane)
                slot.acc[n] = slice_arith.accumulate(slot.acc[n], i, q, CHIPS[n], mask[n],
                                                     int(sym['first']), slot.shift)
        sym['next'] = pos + 1
        if sym['next'] == BEATS:
            self.symbol = None
            if sym['slot'] is not None:
                self._symbol_done(self.slots[sym['slot']], sym['slot'])

    def _symbol_done(self, slot, number):
        slot.done += 1
        if slot.done < slot.count:
            return
        slot.state = 'queued'
        slot.pass_index = self.timing.add_pass(number, self.now)
        self.pending[slot.pass_index] = len(self.packets)
        self.packets.append(dict(beats=self._packet(slot, number), aborted=False, cut=False,
                                 epoch=len(self.epochs), pass_index=slot.pass_index))

    def _context_write(self, beat, now):
        _, chan, modem, pos, data = beat
        enable = data & 1
        number = (data >> 1) & 15
        count = (data >> 5) & 31
        gain = (data >> 10) & 0xFFFF
        if count < MIN_PROBES or count > MAX_PROBES:
            self._respond(beat, BAD_COUNT, 0)
            return
        if number >= self.num_slots:
            self._respond(beat, BAD_SLOT, 0)
            return
        ended, draining = self.context_outcome(modem, now)
        status = OK
        slot_field = 0
        if ended:
            for owned in ended:
                self._abort(self.slots[owned])
            status = ABORTED
            slot_field = ended[0]
        elif draining:
            status = COMPLETING
            slot_field = draining[0]
        self.context[modem] = dict(enable=enable, slot=number, count=count, gain=gain,
                                   shift=power_shift(gain, count), tag=pos & 0xFF)
        self._respond(beat, status, slot_field)

    def _mask_write(self, first, second):
        _, chan, modem, _, low = first
        high = second[4]
        word = modem & 7
        bits = low | (high << 128)
        ended = []
        for number, slot in enumerate(self.slots):
            if slot.state == 'accumulating' and slot.owner[0] == chan:
                ended.append(number)
                self._abort(slot)
        for b in range(256):
            self.mask[chan][256 * word + b] = (bits >> b) & 1
        self._respond(first, ABORTED if ended else OK, ended[0] if ended else 0)

    # RESULT PACKET
    def _packet(self, slot, number):
        chan, modem = slot.owner
        header = KIND_HEADER << 124
        header |= chan << 119
        header |= modem << 108
        header |= number << 104
        header |= slot.count << 99
        header |= slot.gain << 83
        header |= slot.shift << 79
        header |= slot.tag << 71
        results = []
        for n in range(SUBCARRIERS):
            sum_re, sum_im, power = slot.acc[n]
            results.append(slice_arith.result(sum_re, sum_im, power, slot.count, slot.gain, slot.shift))
        fit = fit_arith.fit([(r['incl'], r['est_re'], r['est_im']) for r in results])
        beats = [header]
        for group in range(128):
            for b in range(4):
                word = 0
                for lane in range(LANES):
                    r = results[16 * group + 4 * b + lane]
                    word |= (((r['peq_i'] & 0xFFFF) << 16) | (r['peq_q'] & 0xFFFF)) << (32 * lane)
                beats.append(word)
            word = 0
            for j in range(16):
                word |= (results[16 * group + j]['mer'] & 0xFF) << (8 * j)
            beats.append(word)
        saturated = any(r['sat'] for r in results if r['incl'])
        trailer = KIND_TRAILER << 124
        trailer |= (fit['status'] & 3) << 122
        trailer |= (fit['count'] & 0xFFF) << 110
        trailer |= int(saturated) << 109
        if fit['status'] == 0:
            trailer |= (fit['delay'] & 0xFFFFFF) << 72
            trailer |= (fit['phase'] & 0xFFFFFF) << 48
            trailer |= (fit['tilt'] & 0xFFFFFF) << 24
            trailer |= fit['level'] & 0xFFFFFF
        beats.append(trailer)
        assert len(beats) == PACKET_BEATS
        return beats

    # RESETS
    def rx_reset(self):
        # the flush of the receive FIFO breaks an open mask pair as well
        if self.mask_first is not None:
            self._respond(self.mask_first, BAD_FRAME, 0)
            self.mask_first = None
        if self.symbol is not None:
            self._cut()

    def core_reset(self, responses_sent, packets_sent, cut):
        """Start a new epoch. The caller states how many of this epoch's
        responses and result packets were certainly sent before the reset,
        and whether the next packet may have been cut in progress."""
        epoch = len(self.epochs)
        live = [p for p in self.packets if p['epoch'] == epoch and not p['aborted']]
        for p in live[packets_sent:]:
            p['aborted'] = True
        if cut:
            if len(live) <= packets_sent:
                raise ValueError('core reset: no result packet left to cut')
            live[packets_sent]['aborted'] = False
            live[packets_sent]['cut'] = True
        first_response = self.epochs[-1]['responses'] if self.epochs else 0
        del self.responses[first_response + responses_sent:]
        self.epochs.append(dict(responses=len(self.responses), cut=cut,
                                packets=sum(1 for p in self.packets if not p['aborted'] and not p['cut'])))
        self.timing = Timing()
        self._power_up()

    # EXPECTED STREAMS
    def result_packets(self):
        return [p for p in self.packets if not p['aborted']]


# SELF-TEST
def self_test():
    failures = []
    for gain, count, shift in ((4038, 2, 2), (32767, 16, 11), (0, 2, 0), (1, 2, 0), (8000, 16, 7)):
        if power_shift(gain, count) != shift:
            failures.append('power shift of G %d, count %d' % (gain, count))
    if CHIPS[:12] != [(0xBFF >> (11 - k)) & 1 for k in range(12)]:
        failures.append('first chips are not the seed')

    # two clean probes of 4065 and 4012 read about 40.6 dB, not the top code
    model = Analyzer(8)
    model.beat((TYPE_CONTEXT, 2, 50, 7, 1 | (3 << 1) | (2 << 5) | (4038 << 10)), (0, 0, 0))
    for amplitude in (4065, 4012):
        for pos in range(BEATS):
            data = 0
            for lane in range(LANES):
                value = -amplitude if CHIPS[4 * pos + lane] else amplitude
                data |= ((value & 0xFFFF) << 16) << (32 * lane)
            model.beat((TYPE_PROBE, 2, 50, pos, data), (0, 0, 0))
    packets = model.result_packets()
    if len(packets) != 1:
        failures.append('%d result packets' % len(packets))
    else:
        beats = packets[0]['beats']
        if (beats[0] >> 104) & 15 != 3 or (beats[0] >> 79) & 15 != 2 or (beats[0] >> 71) & 0xFF != 7:
            failures.append('header %032x' % beats[0])
        codes = {(beats[5 * g + 5] >> (8 * j)) & 0xFF for g in range(128) for j in range(16)}
        if not codes <= set(range(160, 165)):
            failures.append('RxMER codes %s' % sorted(codes))
        if (beats[-1] >> 110) & 0xFFF != 2048:
            failures.append('trailer %032x' % beats[-1])
    if model.responses != [(KIND_RESPONSE << 124) | (1 << 121) | (2 << 116) | (50 << 105) | (7 << 97)]:
        failures.append('context response')
    return failures


if __name__ == '__main__':
    problems = self_test()
    for problem in problems:
        print('FAIL ' + problem)
    print('pma_model self-test: %s' % ('%d failures' % len(problems) if problems else 'pass'))
    sys.exit(1 if problems else 0)
