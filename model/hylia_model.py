# Hylia-BF reference model

import copy
import numpy as np

SAMPLE_CYCLES = 45
GROUPS = 32
LINES = 8
CHANNELS = 4
WINDOW = 128
PREP_CYCLES = 17000
STEP_PATH = 24
READ_TO_BEAM = 12
READ_TO_PORT = 5
BEAT_TO_PART = 4
BEAT_TO_COUNT = 21
LANE_FIFO_DEPTH = 16
ALIGN_FIFO_DEPTH = 16
BAND_COLUMNS = 32
BAND_ROWS = 512
ACC_MAX = (1 << 35) - 1
RECIP = [0, 32768, 16384, 10923, 8192, 6554, 5461, 4681, 4096, 3641, 3277,
         2979, 2731, 2521, 2341, 2185]

ERR_DESC_DROPPED = 0
ERR_SYNC_EARLY = 1
ERR_SYNC_ORPHAN = 2
ERR_WINDOW = 3
ERR_LANE_FIFO = 4
ERR_ALIGN_FIFO = 5
ERR_MISALIGN = 6
ERR_OVERRUN = 7
ERR_START_RANGE = 8

REG = {
    'ID': 0x000, 'STATUS': 0x004, 'ERRORS': 0x008,
    'ELEM_PITCH': 0x010, 'LINE_PITCH': 0x014, 'START_DEPTH': 0x018,
    'DEPTH_COUNT': 0x01C, 'AP_SLOPE': 0x020, 'AP_MAX': 0x024, 'APOD': 0x028,
    'ENV_SHIFT': 0x02C, 'GRID_X0': 0x030, 'GRID_Z0': 0x034, 'GRID_DX': 0x038,
    'GRID_DZ': 0x03C, 'LINE_RECIP': 0x040,
}


def ang_sin_addr(angle):
    return 0x080 + 16 * angle


def ang_offset_addr(angle):
    return 0x084 + 16 * angle


def ang_tanp_addr(angle):
    return 0x088 + 16 * angle


def ang_sec_addr(angle):
    return 0x08C + 16 * angle


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def wrap(value, bits):
    value = np.asarray(value, dtype=np.int64)
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def fits(value, bits):
    value = np.asarray(value)
    return bool(np.all(value >= -(1 << (bits - 1))) and np.all(value < (1 << (bits - 1))))


def floor_root(square):
    square = np.asarray(square, dtype=np.int64)
    if np.any(square < 0):
        raise ValueError('negative square')
    root = np.floor(np.sqrt(square.astype(np.float64))).astype(np.int64)
    root = np.where(root * root > square, root - 1, root)
    root = np.where((root + 1) * (root + 1) <= square, root + 1, root)
    return root


def nearest_root(square):
    root = floor_root(square)
    return root + (square - root * root > root)


def partition_positions(loaded):
    """Element positions as the partitions derive them from their channels 0 and 1, by global element."""
    first = loaded[0::32].reshape(4, 1)
    second = loaded[1::32].reshape(4, 1)
    channel = np.arange(32).reshape(1, 32)
    return saturate(first + channel * (second - first), 16).reshape(-1)


class Registers:
    def __init__(self):
        self.words = {}

    def reset(self):
        self.words = {}

    def write(self, address, data):
        self.words[address] = int(data) & 0xFFFFFFFF

    def word(self, address):
        return self.words.get(address, 0)

    def unsigned(self, name, bits=16, shift=0):
        return (self.word(REG[name]) >> shift) & ((1 << bits) - 1)

    def signed(self, name, bits=16, shift=0):
        return to_signed(self.unsigned(name, bits, shift), bits)

    def angle_row(self, angle):
        offset = self.word(ang_offset_addr(angle))
        sec = self.word(ang_sec_addr(angle))
        return {
            'sin': to_signed(self.word(ang_sin_addr(angle)), 16),
            'xoff': to_signed(offset, 16),
            't0': to_signed(offset >> 16, 16),
            'tanp': to_signed(self.word(ang_tanp_addr(angle)), 24),
            'sec': sec & 0xFFFF,
            'weight': sec >> 16,
        }

    def snapshot(self):
        return copy.deepcopy(self)


class Geometry:
    """Settings that the transmit sequencer copies when it takes a descriptor."""

    def __init__(self, registers, angle, group):
        self.angle = angle
        self.group = group
        self.elem_pitch = registers.unsigned('ELEM_PITCH')
        self.line_pitch = registers.unsigned('LINE_PITCH')
        self.r0 = registers.unsigned('START_DEPTH')
        self.depth_count = registers.unsigned('DEPTH_COUNT', 13)
        self.ap_slope = registers.unsigned('AP_SLOPE')
        self.ap_max = registers.unsigned('AP_MAX')
        apod = registers.word(REG['APOD'])
        self.apod = np.array([(apod >> (8 * j)) & 0xFF for j in range(4)], dtype=np.int64)
        self.env_shift = registers.unsigned('ENV_SHIFT', 4)
        row = registers.angle_row(angle)
        self.sin = row['sin']
        self.xoff = row['xoff']
        self.t0 = row['t0']
        if self.depth_count % 4 or not 8 <= self.depth_count <= 4096:
            raise ValueError('DEPTH_COUNT %d is not a multiple of 4 in 8..4096' % self.depth_count)

    def aperture(self, r):
        return np.minimum(self.ap_max, (self.ap_slope * np.asarray(r, dtype=np.int64)) >> 8)


class StartValues:
    """Entries of every pair, indexed [global lane, line, channel]."""

    def __init__(self, geometry):
        g = geometry
        lane = np.arange(GROUPS).reshape(GROUPS, 1, 1)
        line = np.arange(LINES).reshape(1, LINES, 1)
        channel = np.arange(CHANNELS).reshape(1, 1, CHANNELS)
        element = 4 * lane + channel
        self.x_e = np.broadcast_to(element * g.elem_pitch, (GROUPS, LINES, CHANNELS)).astype(np.int64)
        line_index = 8 * g.group + np.arange(LINES)
        self.x_line = (g.xoff + line_index * g.line_pitch).astype(np.int64)
        x_l = np.broadcast_to(self.x_line.reshape(1, LINES, 1), (GROUPS, LINES, CHANNELS))
        if not fits(self.x_line, 16):
            raise ValueError('x_l does not fit its 16-bit load field')

        # Element positions beyond 16 bits are loaded saturated, and the lanes judge the aperture
        # from the positions that the partition derives. The entries keep the true offset.
        element_positions = np.arange(GROUPS * CHANNELS, dtype=np.int64) * g.elem_pitch
        self.position_error = not fits(element_positions, 16)
        derived = partition_positions(saturate(element_positions, 16)).reshape(GROUPS, 1, CHANNELS)
        self.offset = (x_l - derived).astype(np.int64)
        self.d = (x_l - self.x_e).astype(np.int64)
        self.s = (self.d * g.sin + (1 << 14)) >> 15
        self.t_line = ((self.x_line * g.sin + (1 << 14)) >> 15) + g.t0
        if not fits(self.t_line, 16):
            raise ValueError('t_l does not fit its 16-bit load field')
        self.t = np.broadcast_to(self.t_line.reshape(1, LINES, 1), (GROUPS, LINES, CHANNELS)).astype(np.int64)

        # compute start path and error
        r0 = g.r0
        square = r0 * r0 + 2 * self.s * r0 + self.d * self.d
        self.R = nearest_root(square)
        self.e = square - self.R * self.R

        # clamp the entries out of range
        e_limit = 1 << 16
        self.clamped = (self.R > 65535) | (np.abs(self.s) > 4095) | (self.e < -e_limit) | (self.e >= e_limit)
        self.R = np.where(self.clamped, 65535, self.R)
        self.e = np.where(self.clamped, 0, self.e)
        self.s = np.where(self.clamped, 0, self.s)
        self.range_error = bool(self.clamped.any()) or self.position_error

        # derive the step lead from pairs inside the last aperture
        r_last = r0 + 8 * (g.depth_count - 1)
        if r_last > 65535:
            raise ValueError('range of the last output sample exceeds 16 bits')
        inside = np.abs(self.d) <= g.aperture(r_last)
        if not np.any(inside):
            raise ValueError('no pair is inside the aperture at any depth')
        self.lead = int(np.max((self.t + self.R - r0)[inside])) + 1

    def entries(self):
        """Load words {R, e, s} in the order of the partition load map."""
        R = self.R & 0xFFFF
        e = self.e & 0x1FFFF
        s = self.s & 0x1FFF
        return (R << 30) | (e << 13) | s


def recurrence_step(R, e, s, r, d=None, followed=None):
    """Advance every entry from range r to r + 8, in the six steps of the lane.

    Only the entries in followed (all by default) are checked against the exact root.
    """
    if followed is None:
        followed = np.ones(np.shape(R), dtype=bool)
    e1 = e + 16 * (r + s + 4)
    negative = e1 < 0
    R1 = np.where(negative, R - 9, R)
    e2 = np.where(negative, e1 + 18 * R - 81, e1)
    widest = [e1, e2, 18 * R]

    # The step-back sum, where it is taken, is S(r + 8) - (R - 9)^2 and stays below 18 R, so its top
    # three bits in the lane are 0.
    if np.any(negative & followed & ((e2 < 0) | (e2 >= 1 << 21))):
        raise AssertionError('step-back sum outside 0 to 2^21 at range %d' % (r + 8))
    for delta in (8, 4, 2, 1):
        t = 2 * R1 * delta + delta * delta
        up = e2 >= t
        R1 = R1 + up * delta
        e2 = e2 - up * t
        widest.append(t)
    up = e2 > R1
    e2 = e2 - up * (2 * R1 + 1)
    R1 = R1 + up

    # check the result against the exact root
    square = e1 + R * R
    if d is not None:
        exact = (r + 8) * (r + 8) + 2 * s * (r + 8) + d * d
        if np.any((exact != square) & followed):
            raise AssertionError('error term lost track of the squared path')
    if np.any((R1 != nearest_root(np.where(followed, square, 0))) & followed):
        raise AssertionError('recurrence missed the nearest root at range %d' % (r + 8))
    if any(not fits(np.broadcast_to(value, followed.shape)[followed], 24) for value in widest):
        raise AssertionError('recurrence intermediate exceeds 24 bits')
    return R1, e2


class DelayTrack:
    """Per output sample: tau, activity, weight and straddle of every pair."""

    def __init__(self, geometry, start):
        g = geometry
        count = g.depth_count
        shape = (count, GROUPS, LINES, CHANNELS)
        self.tau = np.zeros(shape, dtype=np.int64)
        self.active = np.zeros(shape, dtype=bool)
        self.weight = np.zeros(shape, dtype=np.int64)
        self.ranges = g.r0 + 8 * np.arange(count)
        self.apertures = g.aperture(self.ranges)
        magnitude = np.abs(start.offset)
        followed = ~start.clamped
        R = start.R.copy()
        e = start.e.copy()
        for k in range(count):
            r = int(self.ranges[k])
            a = int(self.apertures[k])
            self.tau[k] = r + start.t + R
            self.active[k] = magnitude <= a
            index = ((4 * magnitude > a).astype(np.int64) + (4 * magnitude > 2 * a)
                     + (4 * magnitude > 3 * a))
            self.weight[k] = np.where(self.active[k], g.apod[index], 0)

            # A clamped entry no longer describes its pair, so the model keeps such pairs out of the aperture.
            if np.any(self.active[k] & start.clamped):
                raise ValueError('a pair with a clamped entry is active at k = %d' % k)
            # Clamped entries hold still, as in the lanes. An unclamped entry that steps onto the same
            # values keeps the same R while it is in range, so it is stepped on here.
            if k + 1 < count:
                R_next, e_next = recurrence_step(R, e, start.s, r, start.d, followed)
                R = np.where(followed, R_next, R)
                e = np.where(followed, e_next, e)
                if np.any(R > 65535) or np.any(R < 0) or not fits(e, 17):
                    raise ValueError('delay entry leaves its field range at k = %d' % (k + 1))
        # The lanes carry tau + 2^15 as 18 unsigned bits
        if np.any(self.tau < -(1 << 15)) or np.any(self.tau >= (1 << 18) - (1 << 15)):
            raise AssertionError('tau outside the 18 bits of the lanes')
        self.index = self.tau >> 4
        self.fraction = self.tau & 15
        self.straddle = self.active & ((self.index & 3) == 3)
        self.need = ((2 * self.ranges + start.lead) >> 4) + 1


class Stream:
    """Sample stream of one transmit and the cycle of every beat."""

    def __init__(self, sync_cycle, sync_pos, zero_times, sample_times, patterns, data):
        self.sync_cycle = sync_cycle
        self.sync_pos = sync_pos
        self.zero_times = zero_times
        self.sample_times = sample_times
        self.patterns = np.asarray(patterns)
        self.data = data
        self.cycle = np.zeros((sample_times, GROUPS), dtype=np.int64)
        for t in range(sample_times):
            if t < zero_times:
                self.cycle[t] = sync_cycle + 32 * t + np.arange(GROUPS)
            else:
                base = sync_cycle + 32 * zero_times + SAMPLE_CYCLES * (t - zero_times)
                pattern = self.patterns[t % len(self.patterns)]
                for position, group in enumerate(pattern):
                    if group < GROUPS:
                        self.cycle[t, group] = base + position

    def lead_in_groups(self):
        return [g for g in self.patterns[0][:self.sync_pos] if g < GROUPS]

    def last_beat(self, t):
        return int(self.cycle[t].max())

    def beats_by(self, groups, cycles):
        """Beats of each group presented at the block input up to each cycle."""
        groups = np.asarray(groups)
        cycles = np.asarray(cycles)
        count = np.zeros(groups.shape, dtype=np.int64)
        for group in np.unique(groups):
            mask = groups == group
            count[mask] = np.searchsorted(self.cycle[:, group], cycles[mask], side='right')
        return count


class Schedule:
    """Lane starts and read cycles of one acquisition (cycle rules of the block)."""

    def __init__(self, track, stream, prep_done=None):
        count = track.need.shape[0]
        cycles = 1 + track.straddle.reshape(count, GROUPS, 32).astype(np.int64)
        finish = np.cumsum(cycles, axis=2)
        self.first_offset = (finish - cycles).reshape(count, GROUPS, LINES, CHANNELS)
        self.total = finish[:, :, -1]
        self.line_offset = finish[:, :, 3::4] - 1
        self.need = track.need
        if np.any(self.need >= stream.sample_times):
            raise ValueError('stream ends before the last needed sample')
        self.front = np.array([stream.last_beat(int(n)) for n in self.need])
        self.spine_start = np.zeros(count, dtype=np.int64)
        self.start = np.zeros((count, GROUPS), dtype=np.int64)
        self.beam_cycle = np.zeros((count, LINES), dtype=np.int64)
        for k in range(count):
            candidates = [int(self.front[k]) + STEP_PATH]
            if prep_done is not None:
                candidates.append(prep_done + STEP_PATH)
            if k >= 1:
                candidates.append(int(self.spine_start[k - 1]) + 1)
            if k >= 3:
                candidates.append(int(self.beam_cycle[k - 3, 7]) + STEP_PATH)
            self.spine_start[k] = max(candidates)
            if k == 0:
                self.start[k] = self.spine_start[k]
            else:
                self.start[k] = np.maximum(self.spine_start[k], self.start[k - 1] + self.total[k - 1])
            last_read = self.start[k][:, None] + self.line_offset[k]
            self.beam_cycle[k] = last_read.max(axis=0) + READ_TO_BEAM
        self.read_cycle = self.start[:, :, None, None] + self.first_offset
        self.last_read = self.start[:, :, None] + self.line_offset

    def fifo_peaks(self):
        """Largest lane FIFO and alignment FIFO fill, counting the arriving entry."""
        count = self.last_read.shape[0]
        lane_peak = 0
        port = np.zeros((count, 4, LINES), dtype=np.int64)
        for part in range(4):
            lanes = self.last_read[:, 8 * part:8 * part + 8, :]
            pop = lanes.max(axis=1).reshape(-1)
            port[:, part, :] = lanes.max(axis=1) + READ_TO_PORT
            for lane in range(8):
                lane_peak = max(lane_peak, _peak(lanes[:, lane, :].reshape(-1), pop))
        align_pop = port.max(axis=1).reshape(-1)
        align_peak = max(_peak(port[:, part, :].reshape(-1), align_pop) for part in range(4))
        return lane_peak, align_peak


def _peak(push, pop):
    held = np.arange(1, len(push) + 1) - np.searchsorted(pop, push, side='right')
    return int(held.max())


def fifo_error(peak, depth, label):
    """Return True for a certain overflow, False for none, and refuse the margin between.

    The schedule gives every partial's cycle exactly, so a FIFO that fills to its depth is predicted
    as no overflow.
    """
    if peak <= depth:
        return False
    if peak >= depth + 2:
        return True
    raise ValueError('%s peak %d is too close to its depth to predict' % (label, peak))


class Acquisition:
    """Beam sums, envelopes and error flags of one transmit."""

    def __init__(self, geometry, stream, prep_done=None):
        self.geometry = geometry
        self.start = StartValues(geometry)
        self.errors = 0
        if self.start.range_error:
            self.errors |= 1 << ERR_START_RANGE
        self.track = DelayTrack(geometry, self.start)
        self.stream = stream
        self.schedule = Schedule(self.track, stream, prep_done)
        self._beamform()
        self._fifo_check()
        self._envelope()

    def _window_value(self, group, channel, sample, cycle, low):
        """Value read for one sample, whether it is overwritten, and whether both are certain.

        The lane has written at least the samples up to need_k (low) and every beat that entered the block
        BEAT_TO_COUNT cycles before the read, and at most the beats that reached the partition by then (high).
        """
        s = self.stream
        high = s.beats_by(group, cycle - BEAT_TO_PART)
        low = np.maximum(low, s.beats_by(group, cycle - BEAT_TO_COUNT - 1))
        certain_current = (sample >= high - WINDOW) & (sample >= 0)
        certain_overwritten = (sample + WINDOW < low) & (sample + 2 * WINDOW >= high)
        source = np.where(certain_overwritten, sample + WINDOW, sample)
        known = (certain_current | certain_overwritten) & (source >= 0) & (source < s.sample_times)
        source = np.clip(source, 0, s.sample_times - 1)
        value = s.data[source, 4 * group + channel]
        return value, certain_overwritten, known

    def _beamform(self):
        t = self.track
        sc = self.schedule
        count = t.need.shape[0]
        self.beams = np.zeros((count, LINES), dtype=np.int64)
        self.known = np.ones((count, LINES), dtype=bool)
        window_certain = False
        window_possible = False
        group_index = np.arange(GROUPS).reshape(GROUPS, 1, 1) + np.zeros((1, LINES, CHANNELS), dtype=np.int64)
        channel_index = np.arange(CHANNELS).reshape(1, 1, CHANNELS) + np.zeros((GROUPS, LINES, 1), dtype=np.int64)
        for k in range(count):
            active = t.active[k]
            i = t.index[k][active]
            group = group_index[active]
            channel = channel_index[active]
            first = sc.read_cycle[k][active]
            second = first + t.straddle[k][active]
            low = int(t.need[k]) + 1
            if np.any(i + 1 >= low):
                raise AssertionError('active pair needs a sample beyond need_k at k = %d' % k)
            x0, old0, known0 = self._window_value(group, channel, i, first, low)
            x1, _, known1 = self._window_value(group, channel, i + 1, second, low)
            high = self.stream.beats_by(group, first - BEAT_TO_PART)
            error_certain = (t.tau[k][active] < 0) | old0
            error_possible = error_certain | (i < high - WINDOW)
            window_certain |= bool(np.any(error_certain))
            window_possible |= bool(np.any(error_possible))
            f = t.fraction[k][active]
            y = x0 + (((x1 - x0) * f) >> 4)
            product = y * t.weight[k][active]
            lane_partial = np.zeros((GROUPS, LINES), dtype=np.int64)
            unknown = np.zeros((GROUPS, LINES), dtype=bool)
            lines = np.nonzero(active)[1]
            np.add.at(lane_partial, (group, lines), product)
            np.logical_or.at(unknown, (group, lines), ~(known0 & known1))
            lane_partial = wrap(lane_partial, 24)
            part_sum = lane_partial.reshape(4, 8, LINES).sum(axis=1)
            port = part_sum >> 1
            total = port.sum(axis=0)
            self.beams[k] = saturate((total + 8) >> 4, 24)
            self.known[k] = ~unknown.any(axis=0)
        if window_certain:
            self.errors |= 1 << ERR_WINDOW
        elif window_possible:
            raise ValueError('window error depends on write timing')

    def _fifo_check(self):
        self.lane_peak, self.align_peak = self.schedule.fifo_peaks()
        if fifo_error(self.lane_peak, LANE_FIFO_DEPTH, 'lane FIFO'):
            self.errors |= 1 << ERR_LANE_FIFO
        if fifo_error(self.align_peak, ALIGN_FIFO_DEPTH, 'alignment FIFO'):
            self.errors |= 1 << ERR_ALIGN_FIFO

    def _envelope(self):
        b = self.beams
        depth = b.shape[0] // 4
        quads = b.reshape(depth, 4, LINES)
        known = self.known.reshape(depth, 4, LINES).all(axis=1)
        in_phase = np.abs(quads[:, 0] - quads[:, 2])
        quadrature = np.abs(quads[:, 3] - quads[:, 1])
        larger = np.maximum(in_phase, quadrature)
        smaller = np.minimum(in_phase, quadrature)
        magnitude = larger + (smaller >> 2) + (smaller >> 3)
        self.envelope = np.minimum(65535, magnitude >> self.geometry.env_shift)
        self.envelope_known = known

    @property
    def end_cycle(self):
        return int(self.schedule.beam_cycle[-1, 7])


class BeamBanks:
    def __init__(self):
        self.value = np.zeros((8, 256, LINES), dtype=np.int64)
        self.known = np.zeros((8, 256, LINES), dtype=bool)

    def write(self, group, envelope, known):
        for depth in range(envelope.shape[0]):
            address = ((group & 1) << 7) | ((depth >> 3) & 127)
            self.value[depth & 7, address] = envelope[depth]
            self.known[depth & 7, address] = known[depth]

    def read(self, line, depth):
        bank = depth & 7
        address = (((line >> 3) & 1) << 7) | ((depth >> 3) & 127)
        lane = line & 7
        return self.value[bank, address, lane], self.known[bank, address, lane]


class Grid:
    def __init__(self, registers):
        self.x0 = registers.signed('GRID_X0')
        self.z0 = registers.unsigned('GRID_Z0')
        self.dx = registers.unsigned('GRID_DX')
        self.dz = registers.unsigned('GRID_DZ')


class ImageBand:
    def __init__(self):
        self.clear()

    def clear(self):
        self.acc = np.zeros((BAND_COLUMNS, BAND_ROWS), dtype=np.int64)
        self.count = np.zeros((BAND_COLUMNS, BAND_ROWS), dtype=np.int64)
        self.known = np.ones((BAND_COLUMNS, BAND_ROWS), dtype=bool)

    def columns(self):
        """Column beats in port order, with a flag for beats whose value is determined."""
        scaled = (self.acc >> 16) * np.array(RECIP, dtype=np.int64)[self.count]
        pixel = np.where(self.count == 0, 0, np.minimum(65535, scaled >> 15))
        quad = pixel.reshape(BAND_COLUMNS, BAND_ROWS // 4, 4)
        beats = np.zeros((BAND_COLUMNS, BAND_ROWS // 4), dtype=np.uint64)
        for j in range(4):
            beats |= quad[:, :, j].astype(np.uint64) << np.uint64(16 * j)
        known = self.known.reshape(BAND_COLUMNS, BAND_ROWS // 4, 4).all(axis=2)
        return beats.reshape(-1), known.reshape(-1)


def pixel_pass(registers, grid, banks, image, angle, group, span_low, depth_count, seam_reach=None):
    """One pass of the pixel engine. Returns the number of pixel updates and whether a row's check
    found the other parity written at or beyond its depth - 1 (seam_reach, the deepest such write)."""
    row_constants = registers.angle_row(angle)
    line_recip = registers.unsigned('LINE_RECIP')
    r0 = registers.unsigned('START_DEPTH')
    xoff = row_constants['xoff']
    tanp = row_constants['tanp']
    sec = row_constants['sec']
    weight = row_constants['weight']

    # set up the pass constants
    u_org = (grid.x0 - xoff) * line_recip + grid.z0 * tanp
    du_dc = grid.dx * line_recip
    du_drow = grid.dz * tanp
    d_org = ((grid.z0 * sec) >> 3) - (r0 << 11)
    dd_drow = (grid.dz * sec) >> 3
    for value in (u_org, du_dc, du_drow, d_org, dd_drow):
        if not fits(value, 40):
            raise ValueError('pass constant exceeds 40 bits')

    # map every grid point into the steered frame
    column = np.arange(BAND_COLUMNS, dtype=np.int64).reshape(BAND_COLUMNS, 1)
    row = np.arange(BAND_ROWS, dtype=np.int64).reshape(1, BAND_ROWS)
    u = u_org + column * du_dc + row * du_drow
    d = np.broadcast_to(d_org + row * dd_drow, (BAND_COLUMNS, BAND_ROWS))
    if not (fits(u, 40) and fits(d, 40)):
        raise ValueError('pixel coordinate exceeds 40 bits')
    line = u >> 16
    fu = (u >> 8) & 255
    depth = d >> 16
    fd = (d >> 8) & 255
    visited = (line >= span_low) & (line < 8 * group + 7)
    valid = visited & (depth >= 0) & (depth + 1 <= depth_count // 4 - 1)

    # check every row with a valid depth against the writes into the seam's parity
    overrun = False
    if seam_reach is not None and span_low < 8 * group:
        row_depth = depth[0]
        checked = row_depth[(row_depth >= 0) & (row_depth + 1 <= depth_count // 4 - 1)]
        overrun = bool(np.any(seam_reach + 1 >= checked))

    # interpolate the envelope bilinearly
    line_v = line[valid]
    depth_v = depth[valid]
    e00, k00 = banks.read(line_v, depth_v)
    e10, k10 = banks.read(line_v + 1, depth_v)
    e01, k01 = banks.read(line_v, depth_v + 1)
    e11, k11 = banks.read(line_v + 1, depth_v + 1)
    fu_v = fu[valid]
    fd_v = fd[valid]
    near = e00 + (((e10 - e00) * fu_v) >> 8)
    far = e01 + (((e11 - e01) * fu_v) >> 8)
    value = near + (((far - near) * fd_v) >> 8)

    # accumulate into the image band
    image.acc[valid] = np.minimum(ACC_MAX, image.acc[valid] + value * weight)
    image.count[valid] = np.minimum(15, image.count[valid] + 1)
    image.known[valid] &= k00 & k10 & k01 & k11
    return int(valid.sum()), overrun


class Block:
    """Whole-block state across acquisitions, passes, bands and core resets."""

    def __init__(self):
        self.registers = Registers()
        self.banks = BeamBanks()
        self.image = ImageBand()
        self.core_reset()

    def core_reset(self):
        self.registers.reset()
        self.image.clear()
        self.errors = 0
        self.counters = {'CNT_BEAMS': 0, 'CNT_PIXELS': 0, 'CNT_ACQ': 0, 'CNT_BEATS': 0}
        self.previous = None
        self.band_open = False
        self.band = 0
        self.grid = None
        self.reach = [None, None]
        self.held = []

    def write(self, address, data):
        self.registers.write(address, data)

    def take(self, angle, group, last):
        """Take a descriptor: copy the geometry, and the grid at a band's first descriptor."""
        geometry = Geometry(self.registers, angle, group)
        if not self.band_open:
            self.grid = Grid(self.registers)
            self.band_open = True
            self.band += 1
        return {'geometry': geometry, 'grid': self.grid, 'band': self.band, 'last': last}

    def abort(self, taken, acquisition, steps):
        """Account for an acquisition aborted after its first steps: the depths it formed stay in the
        beam banks, no pass runs and the band stays open."""
        g = taken['geometry']
        if acquisition.errors:
            raise ValueError('an aborted acquisition must form its samples without errors')
        self.errors |= 1 << ERR_SYNC_EARLY
        self.counters['CNT_BEAMS'] = (self.counters['CNT_BEAMS'] + LINES * steps) & 0xFFFFFFFF
        depths = steps // 4
        self.banks.write(g.group, acquisition.envelope[:depths], acquisition.envelope_known[:depths])

        # remember how deep the writes into this parity reached since its last completed acquisition
        parity = g.group & 1
        if depths > 0:
            previous = self.reach[parity]
            self.reach[parity] = depths - 1 if previous is None else max(previous, depths - 1)

    def complete(self, taken, acquisition, request='run'):
        """Account for a finished acquisition and its pass request.

        request is 'run' for a pass that runs at once, 'hold' for one that waits until run_held, and
        'drop' for one that is dropped with ERRORS[7] because a new band took its band slot.
        """
        g = taken['geometry']
        self.errors |= acquisition.errors
        self.counters['CNT_BEAMS'] = (self.counters['CNT_BEAMS'] + acquisition.beams.size) & 0xFFFFFFFF
        self.counters['CNT_ACQ'] += 1
        self.banks.write(g.group, acquisition.envelope, acquisition.envelope_known)
        self.reach[g.group & 1] = None

        # a held pass of this parity, or one that reads it across its seam, has lost its words
        for held in self.held:
            if held['span_low'] < 8 * held['group'] or held['group'] & 1 == g.group & 1:
                held['lost'] = True

        # choose the span start
        neighbour = (self.previous is not None and g.group > 0
                     and self.previous == (g.angle, g.group - 1, taken['band']))
        span_low = 8 * g.group - 1 if neighbour else 8 * g.group
        self.previous = (g.angle, g.group, taken['band'])

        # close the band, so that the next descriptor copies a new grid
        if taken['last']:
            self.band_open = False

        pending = {'taken': taken, 'group': g.group, 'angle': g.angle, 'span_low': span_low, 'lost': False}
        if request == 'drop':
            self.errors |= 1 << ERR_OVERRUN
            return {'span_low': span_low, 'updates': 0, 'columns': None}
        if request == 'hold':
            self.held.append(pending)
            return {'span_low': span_low, 'updates': 0, 'columns': None}
        return self._pass(pending)

    def run_held(self):
        """Run the held passes in order."""
        results = [self._pass(pending) for pending in self.held]
        self.held = []
        return results

    def _pass(self, pending):
        taken = pending['taken']
        group = pending['group']
        updates, overrun = pixel_pass(self.registers, taken['grid'], self.banks, self.image, pending['angle'],
                                      group, pending['span_low'], self.registers.unsigned('DEPTH_COUNT', 13),
                                      self.reach[1 - (group & 1)])
        if overrun or pending['lost']:
            self.errors |= 1 << ERR_OVERRUN
        self.counters['CNT_PIXELS'] += updates
        result = {'span_low': pending['span_low'], 'updates': updates, 'image': self.image.acc.copy(),
                  'count': self.image.count.copy(), 'columns': None}
        if taken['last']:
            result['columns'] = self.image.columns()
            self.counters['CNT_BEATS'] += BAND_COLUMNS * BAND_ROWS // 4
            self.image.clear()
        return result
