import copy

MASK32 = 0xFFFFFFFF
TAPS = 16
DELAY = 10
QUIET_PASSES = 10
COUNT_LIMIT = 256
PASS_CYCLES = 22
GROUPS = 32


# ARITHMETIC

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


# PREDICTOR

# ARRIVALS
# A pass starts in the cycle after its arrival, or when the pass before it ends. An arrival that finds the
# holding register full (before the cycle in which the held sample starts) is dropped and sets the axis's own
# overrun flag, PRED_OVERRUN_X or PRED_OVERRUN_Y.

def admit_arrivals(cycles, pass_cycles=PASS_CYCLES):
    starts = {}
    dropped = []
    held_start = None
    for cycle in sorted(cycles):
        if held_start is not None and cycle < held_start:
            dropped.append(cycle)
            continue
        start = cycle + 1 if held_start is None else max(cycle + 1, held_start + pass_cycles)
        starts[cycle] = start
        held_start = start
    return starts, dropped


class PredictorSettings:
    def __init__(self):
        self.segment = 0
        self.stride = 1
        self.shift = 0
        self.slope = 0
        self.start = 0


class Predictor:
    def __init__(self, name):
        self.name = name
        self.staged = PredictorSettings()
        self.working = PredictorSettings()
        self.gain = 0
        self.commit_pending = False

        # Unwritten SRAM words are None, so a read of one is caught
        self.coef = [None] * 256
        self.history = [None] * 256
        self.coef_touched = set()

        self.ramp = 0
        self.index = 0
        self.count = 0
        self.quiet = 0
        self.hold = False
        self.errors = [0] * DELAY          # e(t-1) .. e(t-10)
        self.predictions = [0] * DELAY     # made 1 .. 10 passes ago
        self.published = 0
        self.correction = 0
        self.restart(hold=True)

    def restart(self, hold):
        self.count = 0
        self.quiet = QUIET_PASSES
        if hold:
            self.hold = True

    def write_register(self, offset, data):
        if offset == 0:
            self.staged.segment = data & 0xF
        elif offset == 1:
            self.staged.stride = (data & 0xF) + 1
        elif offset == 2:
            self.staged.shift = data & 0x3F
        elif offset == 3:
            self.staged.slope = data & MASK32
        elif offset == 4:
            self.staged.start = data & MASK32
        elif offset == 5:
            self.gain = to_signed(data, 16)
            self.update_correction()

    def write_coef(self, address, data):
        self.coef[address & 0xFF] = to_signed(data, 32)
        self.coef_touched.add(address & 0xFF)

    def update_correction(self):
        self.correction = sat((self.published * self.gain) >> 12, 16)

    def operand(self, delay, count, error):
        # Tap 0 takes its operands from registers because word t is written later in the pass
        if delay == 0:
            x = error
            z = self.errors[DELAY - 1]
        else:
            word = self.history[(self.index - delay) & 0xFF]
            if delay < count and word is None:
                raise RuntimeError(f'{self.name}: history word read before written')
            x, z = word if word is not None else (0, 0)
        if delay >= count:
            x = 0
        if delay + DELAY >= count:
            z = 0
        return x, z

    def run_pass(self, position):
        if self.commit_pending:
            self.working = copy.copy(self.staged)
            self.ramp = self.staged.start
            self.restart(hold=False)
            self.commit_pending = False
        settings = self.working

        # ERROR AND EPSILON
        count = min(self.count + 1, COUNT_LIMIT)
        error = sat(to_signed(position, 32) - to_signed(self.ramp, 32), 18)
        self.ramp = (self.ramp + settings.slope) & MASK32
        judged = self.predictions[DELAY - 1] if count > DELAY else 0
        live = self.quiet == 0
        eps = sat(error - judged, 18) if live else 0

        # TAPS
        accumulator = 0
        updates = []
        for tap in range(TAPS):
            x, z = self.operand(tap * settings.stride, count, error)
            address = (settings.segment << 4) | tap
            weight = self.coef[address]
            if weight is None:
                raise RuntimeError(f'{self.name}: coefficient {address:#04x} read before written')
            self.coef_touched.add(address)
            accumulator += (weight >> 14) * x
            updates.append((address, sat(weight + ((eps * z) >> settings.shift), 32)))
        for address, weight in updates:
            self.coef[address] = weight
        prediction = sat((accumulator + (1 << 16)) >> 17, 18)

        # HISTORY AND DELAY LINES
        self.history[self.index] = (error, self.errors[DELAY - 1])
        self.errors = [error] + self.errors[:-1]
        self.predictions = [prediction] + self.predictions[:-1]
        self.index = (self.index + 1) & 0xFF
        self.count = count

        # PUBLICATION
        # The hold after rst_n or re-arm ends with the first pass whose eps is live
        if self.hold and live:
            self.hold = False
        if self.quiet:
            self.quiet -= 1
        if not self.hold:
            self.published = prediction
            self.update_correction()
        return prediction


# LANES

def field_position(shot_offset, group_offset):
    return usat(shot_offset + group_offset, 16)


def horner_step(h, w, c):
    return sat(((h * w) >> 16) + c, 18)


def polynomial(coefs, u, v):
    c00, c10, c01, c20, c11, c02, c30, c21, c12, c03 = coefs
    a0 = horner_step(horner_step(horner_step(c03, v, c02), v, c01), v, c00)
    a1 = horner_step(horner_step(c12, v, c11), v, c10)
    a2 = horner_step(c21, v, c20)
    d = horner_step(c30, u, a2)
    d = horner_step(d, u, a1)
    return horner_step(d, u, a0)


def grid_cell(w):
    scaled = (w << 5) - w
    return scaled >> 16, (scaled >> 8) & 0xFF


def grid_bank(col, row):
    return (row & 1, col & 1), (row >> 1) * 16 + (col >> 1)


def lerp(a, b, f):
    difference = b - a
    assert -(1 << 16) <= difference < (1 << 16)
    return a + ((difference * f) >> 8)


def split_point(word):
    return to_signed(word >> 32, 16), to_signed(word >> 16, 16), word & 0xFFFF


def lever_arm(w):
    return (w - 32768) >> 8


def dose_ticks(dose, factor, centre):
    width = usat((dose * factor) >> 15, 8)
    start = max(0, centre - (width >> 1))
    stop = min(255, start + width)
    return start, stop


def pack_buffer_word(ax, ay, x, y, start, stop):
    return ((ax & 0xFF) << 56 | (ay & 0xFF) << 48 | x << 32 | y << 16
            | start << 8 | stop)


def unpack_buffer_word(word):
    return (to_signed(word >> 56, 8), to_signed(word >> 48, 8),
            (word >> 32) & 0xFFFF, (word >> 16) & 0xFFFF,
            (word >> 8) & 0xFF, word & 0xFF)


class LaneSettings:
    def __init__(self):
        self.shot_u = 0
        self.shot_v = 0
        self.dose = 0
        self.centre = 0x80
        self.cx = [0] * 10
        self.cy = [0] * 10
        self.groups = [(0, 0)] * GROUPS


def group_points(settings, group):
    u = field_position(settings.shot_u, settings.groups[group][0])
    v = field_position(settings.shot_v, settings.groups[group][1])
    col, _ = grid_cell(u)
    row, _ = grid_cell(v)
    return [(col, row), (col + 1, row), (col, row + 1), (col + 1, row + 1)]


def group_word(settings, grid, group):
    u = field_position(settings.shot_u, settings.groups[group][0])
    v = field_position(settings.shot_v, settings.groups[group][1])
    dx = polynomial(settings.cx, u, v)
    dy = polynomial(settings.cy, u, v)

    col, fu = grid_cell(u)
    row, fv = grid_cell(v)
    corners = []
    for point in [(col, row), (col + 1, row), (col, row + 1), (col + 1, row + 1)]:
        word = grid[point[1] * 32 + point[0]]
        if word is None:
            raise RuntimeError(f'grid point {point} read before written')
        corners.append(split_point(word))
    residual = []
    for item in range(3):
        q00, q10, q01, q11 = (corner[item] for corner in corners)
        top = lerp(q00, q10, fu)
        bottom = lerp(q01, q11, fu)
        residual.append(lerp(top, bottom, fv))
    ox, oy, factor = residual

    x = usat(u + dx + ox, 16)
    y = usat(v + dy + oy, 16)
    start, stop = dose_ticks(settings.dose, factor, settings.centre)
    return pack_buffer_word(lever_arm(u), lever_arm(v), x, y, start, stop)


def shot_words(settings, grid):
    return [group_word(settings, grid, group) for group in range(GROUPS)]


# WORD COMPOSITION

def correction(prediction, gain):
    return sat((prediction * gain) >> 12, 16)


def yaw_terms(theta, ax, ay):
    yaw_x = sat((-(theta * ay)) >> 7, 16)
    yaw_y = sat((theta * ax) >> 7, 16)
    return yaw_x, yaw_y


def compose_word(buffer_word, cx, cy, theta):
    ax, ay, x, y, start, stop = unpack_buffer_word(buffer_word)
    yaw_x, yaw_y = yaw_terms(theta, ax, ay)
    return usat(x + cx + yaw_x, 16), usat(y + cy + yaw_y, 16), start << 8 | stop


def drain_beats(composed_words):
    beats = []
    for number, (x_out, y_out, ticks) in enumerate(composed_words):
        beats.append((x_out, 1))
        beats.append((y_out, 1 if number == 0 else 0))
        beats.append((ticks, 0))
    return beats


# REGISTERS
ID_VALUES = {'1.4': 0x44435532, '1.5': 0x44435533}
STATUS_PRED_OVERRUN = {'x': 2, 'y': 6}
STATUS_PRED_OVERRUN_MASK = sum(1 << bit for bit in STATUS_PRED_OVERRUN.values())


# SHOT COUNT

class ShotCount:
    def __init__(self):
        self.value = 0

    def clock(self, accept=False, write=None, read=False):
        # One call is one core cycle. A read answers with the count ahead of its own cycle's events, as STATUS
        # does, so an accept in the access cycle shows only in the next read.
        answer = self.value if read else None
        loaded = self.value if write is None else write & MASK32
        self.value = (loaded + int(accept)) & MASK32
        return answer


# CHIP

class ShotOverlap(Exception):
    pass


class Dcu:
    def __init__(self, revision='1.4'):
        if revision not in ID_VALUES:
            raise ValueError(f'no revision {revision}')
        self.revision = revision
        self.shot_count = ShotCount() if revision == '1.5' else None
        self.x = Predictor('X')
        self.y = Predictor('Y')
        self.theta = 0
        self.link_down = True
        self.rx_reset = False
        self.rx_aligned = False
        self.arrived = False

        self.lane_staged = LaneSettings()
        self.lane_working = LaneSettings()
        self.lane_commit_pending = False
        self.grid = [None] * 1024
        self.grid_touched = set()

        self.buffers = [[None] * GROUPS, [None] * GROUPS]
        self.valid = [False, False]
        self.filled = None
        self.last_strobe = None
        self.last_drained = False
        self.shots = []
        self.drains = []
        self.dropped_strobes = []
        self.slot = 0
        self.status = 0  # the predictor overrun flags only

    def reset(self):
        # rst_n clears every register, but the SRAMs keep their words and the run's records are kept
        kept = {name: getattr(self, name) for name in
                ('grid', 'grid_touched', 'buffers', 'shots', 'drains', 'dropped_strobes', 'slot')}
        memories = [(predictor.coef, predictor.history, predictor.coef_touched) for predictor in (self.x, self.y)]
        self.__init__(self.revision)
        self.__dict__.update(kept)
        for predictor, (coef, history, touched) in zip((self.x, self.y), memories):
            predictor.coef, predictor.history, predictor.coef_touched = coef, history, touched

    # SPI ACCESS

    def read(self, address):
        if address == 0x00:
            return ID_VALUES[self.revision]
        if address == 0x01:
            return self.status
        if address == 0x05:
            return self.shot_count.value if self.shot_count is not None else 0
        raise ValueError(f'the model does not read address {address:#06x}')

    def drop(self, axis):
        self.status |= 1 << STATUS_PRED_OVERRUN[axis]

    def write(self, address, data):
        if address == 0x01:
            self.status &= ~data
        elif address == 0x04:
            self.write_control(data)
        elif address == 0x05:
            if self.shot_count is not None:
                self.shot_count.clock(write=data)
        elif 0x10 <= address <= 0x15:
            self.x.write_register(address - 0x10, data)
        elif 0x18 <= address <= 0x1D:
            self.y.write_register(address - 0x18, data)
        elif 0x20 <= address <= 0x23:
            self.write_lane_register(address, data)
        elif 0x30 <= address <= 0x39:
            self.lane_staged.cx[address - 0x30] = to_signed(data, 18)
        elif 0x40 <= address <= 0x49:
            self.lane_staged.cy[address - 0x40] = to_signed(data, 18)
        elif 0x80 <= address <= 0x9F:
            groups = list(self.lane_staged.groups)
            groups[address - 0x80] = (data & 0xFFFF, (data >> 16) & 0xFFFF)
            self.lane_staged.groups = groups
        elif 0x1000 <= address <= 0x10FF:
            self.x.write_coef(address, data)
        elif 0x1100 <= address <= 0x11FF:
            self.y.write_coef(address, data)
        elif 0x2000 <= address <= 0x23FF:
            self.grid[address - 0x2000] = data & 0xFFFFFFFFFFFF
            self.grid_touched.add(address - 0x2000)

    def write_control(self, data):
        self.rx_reset = bool(data & 1)
        if self.rx_reset:
            self.link_down = True
            self.rx_aligned = False
        if data & 2 and self.link_down and not self.rx_reset:
            self.link_down = False
            self.arrived = False
            self.x.restart(hold=True)
            self.y.restart(hold=True)
        if data & 4:
            self.x.commit_pending = True
            self.y.commit_pending = True
        if data & 8:
            self.lane_commit_pending = True

    def write_lane_register(self, address, data):
        if address == 0x20:
            self.lane_staged.shot_u = data & 0xFFFF
        elif address == 0x21:
            self.lane_staged.shot_v = data & 0xFFFF
        elif address == 0x22:
            self.lane_staged.dose = data & 0xFF
        else:
            self.lane_staged.centre = data & 0xFF

    # SAMPLE SLOTS

    def receive(self, sample):
        if sample is None:
            # A missing frame is a frame error at its beat 0, well inside the 32-cycle timeout.
            # The passes of the last sample are still running then and are taken to complete.
            if self.rx_aligned or (self.arrived and not self.link_down):
                self.link_down = True
            self.rx_aligned = False
            return
        if self.rx_reset:
            return
        self.rx_aligned = True
        if self.link_down:
            return
        position_x, position_y, yaw = sample
        self.x.run_pass(position_x)
        self.y.run_pass(position_y)
        self.theta = sat(to_signed(yaw, 32), 16)
        self.arrived = True

    def outputs(self):
        return (self.x.published, self.y.published, self.x.correction,
                self.y.correction, self.theta)

    # SHOTS

    def strobe(self, count_write=None):
        # count_write is the data of a SHOT_COUNT write whose access cycle is the strobe's accept cycle
        accepted = self.start_shot()
        if self.shot_count is not None:
            self.shot_count.clock(accept=accepted, write=count_write)
        return accepted

    def start_shot(self):
        slot = self.slot
        if self.last_strobe is not None:
            gap = slot - self.last_strobe
            if gap == 6:
                raise ShotOverlap(f'strobe at slot {slot} meets the end of the shot at {self.last_strobe}')
            if gap <= 5 or (gap == 7 and self.last_drained):
                self.dropped_strobes.append(slot)
                return False

        if self.lane_commit_pending:
            self.lane_working = copy.deepcopy(self.lane_staged)
            self.lane_commit_pending = False

        if self.filled is None:
            target = 0
            self.last_drained = False
        else:
            self.last_drained = self.valid[self.filled]
            if self.last_drained:
                self.drains.append((slot, len(self.shots) - 1))
            target = 1 - self.filled
        self.valid[target] = False

        words = shot_words(self.lane_working, self.grid)
        for group in range(GROUPS):
            for col, row in group_points(self.lane_working, group):
                self.grid_touched.add(row * 32 + col)
        self.buffers[target] = words
        self.valid[target] = True
        self.filled = target
        self.last_strobe = slot
        self.shots.append((slot, words))
        return True

    def shot_busy(self, slot):
        return self.last_strobe is not None and slot - self.last_strobe <= 7

    def run_slot(self, sample, frames=(), strobe=False):
        for address, data in frames:
            if 0x2000 <= address <= 0x23FF and self.shot_busy(self.slot):
                raise ShotOverlap(f'grid write at slot {self.slot} during a shot')
            self.write(address, data)
        self.receive(sample)
        if strobe:
            self.strobe()
        self.slot += 1
        return self.outputs()
