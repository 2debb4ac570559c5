import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dcu_model as model

results = {'passed': 0, 'failed': 0}


def check(name, got, expected):
    if got == expected:
        results['passed'] += 1
    else:
        results['failed'] += 1
        print(f'FAIL {name}: got {got}, expected {expected}')


def run_passes(predictor, positions):
    return [predictor.run_pass(position & model.MASK32) for position in positions]


# SATURATION AND SHIFTS
check('sat18 high', model.sat(200000, 18), 131071)
check('sat18 low', model.sat(-200000, 18), -131072)
check('sat32 high', model.sat(1 << 40, 32), 0x7FFFFFFF)
check('usat16 low', model.usat(-5, 16), 0)
check('usat16 high', model.usat(70000, 16), 0xFFFF)
check('shift rounds down', -1 >> 7, -1)

# ARRIVALS AND OVERRUN
# At the link's rate (26 cycles apart) nothing waits and nothing is dropped
starts, dropped = model.admit_arrivals([0, 26, 52])
check('paced starts', starts, {0: 1, 26: 27, 52: 53})
check('paced drops', dropped, [])

# Arrivals 10 cycles apart: the second waits, the third is dropped, the fourth waits again
starts, dropped = model.admit_arrivals([0, 10, 20, 30])
check('fast starts', starts, {0: 1, 10: 23, 30: 45})
check('fast drops', dropped, [20])

# An arrival in the cycle in which the held one starts is taken
starts, dropped = model.admit_arrivals([0, 10, 23])
check('arrival at start', starts, {0: 1, 10: 23, 23: 45})
check('arrival at start drops', dropped, [])

# OVERRUN FLAGS AND ID
chip = model.Dcu()
check('ID', chip.read(0x00), 0x44435532)
chip.drop('y')
check('Y drop sets bit 6 only', chip.read(0x01), 0x40)
chip.drop('x')
check('X drop sets bit 2', chip.read(0x01), 0x44)
chip.write(0x01, 0x04)
check('write 1 clears bit 2 only', chip.read(0x01), 0x40)
chip.write(0x01, 0xBB)
check('write of 0 to bit 6 keeps it', chip.read(0x01), 0x40)
chip.write(0x01, 0x40)
check('write 1 clears bit 6', chip.read(0x01), 0x00)

# SHOT COUNT, CYCLE BY CYCLE
count = model.ShotCount()
count.clock(write=0x1234)
check('count write loads', count.value, 0x1234)
count.clock(write=0x2000, accept=True)
check('write meets accept', count.value, 0x2001)
count.clock(write=0)
check('write of 0 clears', count.value, 0)
count.clock(write=0xFFFFFFFF)
count.clock(accept=True)
check('count wraps', count.value, 0)

# A read samples in its access cycle, ahead of that cycle's events
count.clock(write=7)
count.clock(accept=True)
check('accept before the access cycle is read', count.clock(read=True, accept=True), 8)
check('accept in the access cycle is not read', count.value, 9)
check('it shows in the next read', count.clock(read=True), 9)
count.clock(accept=True)
count.clock(write=0x50)
count.clock(accept=True)
check('accept before a write is lost, one after it counts', count.value, 0x51)


def accept_against_access(offset, write):
    count = model.ShotCount()
    count.clock(write=0x100)
    answer = None
    for cycle in range(-3, 4):
        access = cycle == 0
        result = count.clock(accept=cycle == offset, write=0x200 if access and write else None,
                             read=access and not write)
        answer = result if result is not None else answer
    return count.value == 0x201 if write else answer == 0x101


# An accept in the access cycle is kept by a write and missed by a read
sweep = [(accept_against_access(offset, True), accept_against_access(offset, False)) for offset in range(-2, 3)]
check('meet sweep (kept, shown)', sweep, [(False, True), (False, True), (True, False), (True, False), (True, False)])

# SHOT COUNT ON THE CHIP
chip = model.Dcu(revision='1.5')
chip.grid = [0] * 1024
check('ID of release 1.5', chip.read(0x00), 0x44435533)
check('count after reset', chip.read(0x05), 0)
for slot in range(44):
    chip.run_slot(None, strobe=slot in (0, 10, 12, 20))
check('strobe at slot 12 dropped', chip.dropped_strobes, [12])
check('dropped strobe not counted', chip.read(0x05), 3)
chip.run_slot(None, frames=[(0x05, 0xFFFFFFFE)], strobe=True)
check('write, then a shot', chip.read(0x05), 0xFFFFFFFF)
for slot in range(10):
    chip.run_slot(None, strobe=slot == 9)
check('count wraps on the chip', chip.read(0x05), 0)
for slot in range(10):
    chip.run_slot(None)
chip.strobe(count_write=0x100)
check('write meets an accepted strobe', chip.read(0x05), 0x101)
chip.strobe(count_write=0x200)
check('write meets a dropped strobe', (chip.read(0x05), chip.dropped_strobes[-1]), (0x200, chip.slot))
chip.write(0x05, 41)
chip.write(0x04, 0x1)
chip.write(0x04, 0x2)
check('RX_RESET and REARM keep it', (chip.read(0x05), chip.link_down), (41, False))
chip.reset()
check('rst_n clears it', chip.read(0x05), 0)

# RELEASE 1.4 AT 0x05
chip = model.Dcu()
chip.grid = [0] * 1024
chip.write(0x05, 0x1234)
chip.run_slot(None, strobe=True)
check('release 1.4 has no count', (chip.read(0x05), len(chip.shots)), (0, 1))

# ERROR ACROSS THE RAMP WRAP
# p - r is taken in 33 bits, so 0x7FFFFFFF - 0x80000000 is 2^32 - 1, not -1
predictor = model.Predictor('X')
predictor.coef[0:16] = [0] * 16
predictor.staged.start = 0x80000000
predictor.commit_pending = True
predictor.run_pass(0x7FFFFFFF)
check('e(t) saturates high', predictor.errors[0], 131071)
predictor.ramp = 0x7FFFFFFF
predictor.run_pass(0x80000000)
check('e(t) saturates low', predictor.errors[0], -131072)

# HORNER STEP
check('Horner step', model.horner_step(131071, 0xFFFF, 0), 131069)
check('Horner step saturates', model.horner_step(131071, 0xFFFF, 10), 131071)
check('Horner step rounds down', model.horner_step(-1, 1, 0), -1)
check('polynomial constant', model.polynomial([77, 0, 0, 0, 0, 0, 0, 0, 0, 0], 0xFFFF, 0xFFFF), 77)
check('polynomial c10 at half', model.polynomial([0, 1000, 0, 0, 0, 0, 0, 0, 0, 0], 0x8000, 0), 500)

# GRID MAPPING
check('cell at u = 0', model.grid_cell(0x0000), (0, 0))
check('cell at u = 0xFFFF', model.grid_cell(0xFFFF), (30, 255))
check('cell below boundary 1', model.grid_cell(2114), (0, 255))
check('cell at boundary 1', model.grid_cell(2115), (1, 0))
corners_apart = all(
    len({model.grid_bank(c, r)[0] for c, r in
         [(col, row), (col + 1, row), (col, row + 1), (col + 1, row + 1)]}) == 4
    for col in range(31) for row in range(31))
check('corners in four banks', corners_apart, True)
check('bank of point (31, 31)', model.grid_bank(31, 31), ((1, 1), 255))

# LERP
check('lerp at f = 0', model.lerp(-32768, 32767, 0), -32768)
check('lerp at f = 255', model.lerp(100, 200, 255), 199)
check('lerp down at f = 255', model.lerp(200, 100, 255), 100)
check('lerp full span', model.lerp(-32768, 32767, 255), 32511)

# DOSE AND LEVER ARMS
check('dose nominal', model.dose_ticks(200, 0x8000, 0x80), (28, 228))
check('dose saturated', model.dose_ticks(255, 0xFFFF, 0x80), (1, 255))
check('dose start clamp', model.dose_ticks(100, 0x8000, 0x10), (0, 100))
check('lever arm at 0', model.lever_arm(0x0000), -128)
check('lever arm at 0xFFFF', model.lever_arm(0xFFFF), 127)
check('lever arm at 0x7FFF', model.lever_arm(0x7FFF), -1)

# WORD COMPOSITION
check('cx saturates', model.correction(131071, 0x7FFF), 32767)
check('cx rounds down', model.correction(-1, 1), -1)
check('yaw_x negates first', model.yaw_terms(1, 0, 1), (-1, 0))
check('yaw_y', model.yaw_terms(-32768, 127, 0), (0, -32512))
word = model.pack_buffer_word(-128, 127, 0xFFF0, 0x0010, 10, 20)
check('x_out saturates', model.compose_word(word, 100, -100, 0), (0xFFFF, 0, 0x0A14))
beats = model.drain_beats([(1, 2, 3), (4, 5, 6)])
check('frame pattern', [frame for _, frame in beats], [1, 1, 0, 1, 0, 0])

# PREDICTION AND UPDATE
# One pass after a commit in a running predictor, tap 0 alone: e = 1000, wq(0) = 0x10000
predictor = model.Predictor('X')
predictor.coef[0:16] = [0x40000000] + [0] * 15
predictor.hold = False
predictor.commit_pending = True
check('prediction rounding', predictor.run_pass(1000), 500)
check('published after commit', predictor.published, 500)
check('quiet pass keeps weight', predictor.coef[0], 0x40000000)
check('yhat rounds half up', model.sat(((1 << 16) + (1 << 16)) >> 17, 18), 1)
check('update shift 63', (-1 * 1) >> 63, -1)

# RESTART RULES
# After re-arm, ten passes publish nothing and the eleventh publishes
predictor = model.Predictor('Y')
predictor.coef[0:16] = [0x40000000] * 16
predictor.published = 1234
predictions = run_passes(predictor, [1000] * 11)
check('held for ten passes', predictor.published, predictions[-1])
predictor = model.Predictor('Y')
predictor.coef[0:16] = [0x40000000] * 16
predictor.published = 1234
run_passes(predictor, [1000] * 10)
check('tenth pass not published', predictor.published, 1234)
check('only new operands', predictions[:3], [500, 1000, 1500])
check('weights unchanged when quiet', predictor.coef[0:16], [0x40000000] * 16)

# Eleventh pass with zero weights: eps = e(t) = 1000 and z(0) = e(t-10) = 1000
predictor = model.Predictor('Y')
predictor.coef[0:16] = [0] * 16
predictor.staged.shift = 4
predictor.commit_pending = True
run_passes(predictor, [1000] * 11)
check('first live update', predictor.coef[0], (1000 * 1000) >> 4)
check('older taps still zeroed', predictor.coef[1], 0)

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results['failed'] else 0)
