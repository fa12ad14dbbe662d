"""Named cases shared by the trace writer, the vector writer and the checks."""

from dataclasses import dataclass, field

from dpd_model import ADDR_CTRL, ADDR_FLOOR, ADDR_LAMBDA, ADDR_SET, ADDR_THRESHOLD, ADDR_THROTTLE
from dpd_signals import BLOCK, Stimulus, pack_beats, stress_signals


LAMBDA_0999 = 32735
LAMBDA_098 = 32113
LAMBDA_ONE = 32768
CHANGE_SAMPLE = 6

# Envelope thresholds (unsigned Q1.16), words 0 to 5 of a set
SET0 = ([2500, 5000, 7500, 10000, 13000, 16500],
        [2600, 5200, 7700, 10200, 13200, 16200])
SET1 = ([1500, 4000, 6500, 9000, 12000, 15000],
        [1700, 4200, 6600, 9100, 12100, 14800])
UNUSED_BITS = 0x5A3

# Above every envelope magnitude, which stays below 1.415
UNEXCITED = 0x1FFFF


@dataclass
class Case:
    name: str
    registers: list
    beats: tuple
    halves: int
    lambda_code: int
    schedule: list = field(default_factory=list)
    schedule_at: dict = field(default_factory=dict)
    coef_sets: int = 48
    block2_sets: int = 0
    notes: str = ""


def threshold_writes(band, threshold_set, betas, unused=0):
    writes = []
    for word in range(8):
        beta = betas[word] if word < len(betas) else 0
        address = ADDR_THRESHOLD | (band << 6) | (threshold_set << 3) | word
        writes.append((address, beta | (unused << 17)))
    return writes


def control_writes(lambda_code, floor=1, throttle=0, threshold_set=0):
    return [(ADDR_LAMBDA, lambda_code), (ADDR_FLOOR, floor),
            (ADDR_THROTTLE, throttle), (ADDR_SET, threshold_set)]


def beats_of(x, y):
    return (pack_beats(x[0], y[0]), pack_beats(x[1], y[1]))


def workload_signals(blocks=3):
    return Stimulus(seed=1, rms=0.12).generate(blocks)


# CASES

def workload():
    x, y = workload_signals()
    registers = []
    for band in (0, 1):
        registers += threshold_writes(band, 0, SET0[band], UNUSED_BITS)
    registers += control_writes(LAMBDA_0999)
    return Case("workload", registers, beats_of(x, y), 3, LAMBDA_0999,
                notes="both bands active; threshold words carry 0x%X in bits 27:17, "
                      "which must be ignored" % UNUSED_BITS)


def silent():
    x, y = Stimulus(seed=2, rms=0.12).generate(2)
    x[1][:BLOCK] = 0
    y[1][:BLOCK] = 0
    registers = []
    for band in (0, 1):
        registers += threshold_writes(band, 0, SET0[band])
    registers += control_writes(LAMBDA_0999)
    return Case("silent", registers, beats_of(x, y), 2, LAMBDA_0999, coef_sets=24,
                notes="band 1 all zero in block 0, so its updates are skipped there and "
                      "band 0 runs with the cross-band terms held")


def lambda_change():
    x, y = workload_signals()
    registers = []
    for band in (0, 1):
        registers += threshold_writes(band, 0, SET0[band])
    registers += control_writes(LAMBDA_0999)
    change = (ADDR_LAMBDA, LAMBDA_098)
    landings = {"K": [(0, CHANGE_SAMPLE) + change], "K1": [(0, CHANGE_SAMPLE + 1) + change]}
    return Case("lambda_change", registers, beats_of(x, y), 3, LAMBDA_0999,
                schedule=landings["K"], schedule_at=landings,
                notes="LAMBDA written to 0.98 while running")


def threshold_change():
    x, y = workload_signals()
    registers = []
    for band in (0, 1):
        registers += threshold_writes(band, 0, SET0[band])
        registers += threshold_writes(band, 1, SET1[band])
    registers += control_writes(LAMBDA_0999)
    change = (ADDR_SET, 1)
    landings = {"K": [(0, CHANGE_SAMPLE) + change], "K1": [(0, CHANGE_SAMPLE + 1) + change]}
    return Case("threshold_change", registers, beats_of(x, y), 3, LAMBDA_0999,
                schedule=landings["K"], schedule_at=landings,
                notes="THRESHOLD_SET changed from 0 to 1 while running")


def saturation():
    x, y = stress_signals(seed=11)
    registers = []
    for band in (0, 1):
        registers += threshold_writes(band, 0, [0] * 6)
    registers += control_writes(LAMBDA_098)
    return Case("saturation", registers, beats_of(x, y), 2, LAMBDA_098, coef_sets=2 * 2 * 254,
                notes="full-scale stress data with every threshold at zero; all sets of both "
                      "blocks are given because the saturations fall late in each block")


def unity():
    x, y = workload_signals()
    registers = []
    for band in (0, 1):
        registers += threshold_writes(band, 0, SET0[band])
    registers += control_writes(LAMBDA_ONE)
    return Case("unity", registers, beats_of(x, y), 1, LAMBDA_ONE, coef_sets=24,
                notes="LAMBDA at its upper limit 1.0, so inv_lambda is exactly 2**17")


def init_boundary():
    x, y = workload_signals(blocks=2)
    registers = []
    for band in (0, 1):
        registers += threshold_writes(band, 0, SET0[band])
    registers += control_writes(LAMBDA_0999)
    return Case("init_boundary", registers, beats_of(x, y), 2, LAMBDA_0999,
                schedule=[(1, 0, ADDR_CTRL, 3)], coef_sets=12, block2_sets=12,
                notes="INIT written after the last request of block 0 and taken before its "
                      "last update ends, so P and w restart at block 1")


def windup():
    x, y = workload_signals()
    registers = []
    for band in (0, 1):
        betas = [UNEXCITED, 1500, UNEXCITED, 3000, UNEXCITED, 4500]
        registers += threshold_writes(band, 0, betas)
    registers += control_writes(LAMBDA_098)
    return Case("windup", registers, beats_of(x, y), 1, LAMBDA_098, coef_sets=240,
                notes="slices 1, 3 and 5 never excited, so the diagonal of the odd rows grows "
                      "by 1 / lambda an update and reaches the ceiling while every even row "
                      "stays below it")


CASES = {
    "workload": workload,
    "silent": silent,
    "saturation": saturation,
    "lambda_change": lambda_change,
    "threshold_change": threshold_change,
    "unity": unity,
    "init_boundary": init_boundary,
    "windup": windup,
}
