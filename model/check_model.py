#!/usr/bin/env python3
# ============================================================================
# check_model.py    Self-checks and figures of the reference model
# ============================================================================

import os
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import brayer_model as model

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)


def picture(config, intra, t8x8=0):
    width = config.base_width
    height = config.base_height
    flags = intra if isinstance(intra, list) else [[intra] * width for _ in range(height)]
    transform = t8x8 if isinstance(t8x8, list) else [[t8x8] * width for _ in range(height)]
    return model.BasePicture(config, flags, transform)


def fill(base, plane, value):
    for line, samples in enumerate(base.planes[plane]):
        for column in range(len(samples)):
            samples[column] = value(column, line)


# ----------------------------------------------------------------------------
# Filters and positions
# ----------------------------------------------------------------------------

for phase in range(16):
    luma = model.LUMA_TAPS[phase]
    expect(sum(luma) == 32, "luma phase %d sums to %d" % (phase, sum(luma)))
    expect(luma == tuple(reversed(model.LUMA_TAPS[(16 - phase) % 16])) or phase == 0,
           "luma phase %d is not the mirror of phase %d" % (phase, 16 - phase))
    expect(sum(model.chroma_taps(phase)) == 32, "chroma phase %d does not sum to 32" % phase)


# Reference-layer position of H.264 Annex G in 1/16 sample, with phase 0 in
# both layers and no cropping. Chroma takes the luma phase
# (chroma_phase_x_plus1_flag and chroma_phase_y_plus1 of 1 in both layers).
def annex_g_terms(reference_size, scaled_size):
    shift = 31 - (reference_size - 1).bit_length()
    scale = ((reference_size << shift) + (scaled_size >> 1)) // scaled_size
    add = ((2 * reference_size << (shift - 2)) + (scaled_size >> 1)) // scaled_size + (1 << (shift - 5))
    return shift, scale, add


def annex_g_position(reference_size, scaled_size, x):
    shift, scale, add = annex_g_terms(reference_size, scaled_size)
    return ((x * scale + add) >> (shift - 4)) - 8


expect(annex_g_terms(1920, 2880) == (20, 699051, 382293),
       "Annex G terms for 1920 to 2880 are %s" % (annex_g_terms(1920, 2880),))

# Luma and chroma widths and heights of 1080p at both ratios
for ratio, enlarged in ((1, 3), (0, 4)):
    for reference_size in (1920, 1080, 960, 540):
        scaled_size = reference_size * enlarged // 2
        wrong = [x for x in range(scaled_size)
                 if model.position(ratio, x) != annex_g_position(reference_size, scaled_size, x)]
        if wrong:
            failures.append("position from %d to %d differs from Annex G at %d samples, first x %d: %d, not %d"
                            % (reference_size, scaled_size, len(wrong), wrong[0], model.position(ratio, wrong[0]),
                               annex_g_position(reference_size, scaled_size, wrong[0])))

for x in range(6):
    expect(model.position(1, x) == (-3, 8, 19, 29, 40, 51)[x], "ratio 1.5 position of %d" % x)

# ----------------------------------------------------------------------------
# Bank map
# ----------------------------------------------------------------------------

failures += model.check_bank_balance()
failures += model.check_bank_neighbours(120)

for phase in range(3):
    for index in range(model.MB_WORDS):
        plane, line, column4 = model.beat_location(index)
        words = 4 if plane == model.LUMA else 2
        for mb_x in range(phase, 120, 3):
            expect(model.bank(phase, index) == model.bank_of_column(plane, line, words * mb_x + column4),
                   "bank of word %d at column %d" % (index, mb_x))

# ----------------------------------------------------------------------------
# Flat intra picture
# ----------------------------------------------------------------------------

for config in (model.Config(0, 6, 2, 4), model.Config(1, 8, 2, 3)):
    base = picture(config, 1)
    for plane in (model.LUMA, model.CB, model.CR):
        fill(base, plane, lambda column, line: 117)
    for enh_y in range(config.enh_height):
        for enh_x in range(config.enh_width):
            prediction = model.predict_mb(base, enh_x, enh_y, zero_unavailable=False)
            flags = 0 if config.ratio and enh_y % 3 == 1 else 15
            expect(prediction.texture == [117] * model.MB_SAMPLES, "flat texture at %d, %d" % (enh_x, enh_y))
            expect(prediction.residual == [0] * model.MB_SAMPLES, "intra residual at %d, %d" % (enh_x, enh_y))
            expect((prediction.texture_flags, prediction.residual_flags) == (flags, 0),
                   "flat flags at %d, %d" % (enh_x, enh_y))

# ----------------------------------------------------------------------------
# Constant residual in every inter MB
# ----------------------------------------------------------------------------

constants = (-256, 255, -37, 0, 91, -1, 17, -200)
for config in (model.Config(0, 4, 2, 4), model.Config(1, 4, 2, 3)):
    transform = [[(row + column) % 2 for column in range(4)] for row in range(2)]
    base = picture(config, 0, transform)
    for plane in (model.LUMA, model.CB, model.CR):
        size = model.mb_size(plane)
        fill(base, plane, lambda column, line: constants[(line // size) * 4 + column // size])
    for enh_y in range(config.enh_height):
        for enh_x in range(config.enh_width):
            prediction = model.predict_mb(base, enh_x, enh_y)
            expect(prediction.residual_flags == 15 and prediction.texture_flags == 0,
                   "inter flags at %d, %d" % (enh_x, enh_y))
            for index in range(model.MB_SAMPLES):
                plane, column, line = model.sample_location(index)
                size = model.mb_size(plane)
                rx = model.reference(model.position(config.ratio, size * enh_x + column), 4 * size)
                ry = model.reference(model.position(config.ratio, size * enh_y + line), 2 * size)
                expected = constants[(ry // size) * 4 + rx // size]
                expect(prediction.residual[index] == expected,
                       "constant residual at %d, %d sample %d" % (enh_x, enh_y, index))

# ----------------------------------------------------------------------------
# Hand-worked samples
# ----------------------------------------------------------------------------

# Intra MB 0 with a ramp of 8 a column, inter MB 1 whose samples must never be read
base = picture(model.Config(0, 2, 1, 2), [[1, 0]])
fill(base, model.LUMA, lambda column, line: 8 * column + 40 if column < 16 else -200)
hand = {0: 39, 5: 58, 31: 161}
for x, value in hand.items():
    got = model.texture_sample(base, model.LUMA, x, 0, 0)
    expect(got == value, "ramp texture at column %d is %d, not %d" % (x, got, value))

# Intra row with a ramp of 4 a line
base = picture(model.Config(0, 2, 1, 2), 1)
fill(base, model.LUMA, lambda column, line: 4 * line + 50)
for y, value in {20: 89, 31: 110}.items():
    got = model.texture_sample(base, model.LUMA, 3, y, 0)
    expect(got == value, "ramp texture at line %d is %d, not %d" % (y, got, value))

# Inter ramp of 16 a column, 4x4 and 8x8 transform
for t8x8, value in ((0, 48), (1, 52)):
    base = picture(model.Config(0, 2, 1, 2), 0, t8x8)
    fill(base, model.LUMA, lambda column, line: 16 * (column % 16))
    got = model.residual_sample(base, model.LUMA, 7, 0)
    expect(got == value, "residual ramp with 8x8 flag %d is %d, not %d" % (t8x8, got, value))

# Inter ramp of 16 a line at ratio 1.5, rounding down below zero
base = picture(model.Config(1, 2, 1, 1), 0)
fill(base, model.LUMA, lambda column, line: 16 * line - 100)
got = model.residual_sample(base, model.LUMA, 0, 2)
expect(got == -81, "residual line ramp is %d, not -81" % got)

# Sums that sit exactly halfway round up
base = picture(model.Config(0, 2, 1, 2), 1)
fill(base, model.LUMA, lambda column, line: (3, 19)[column] if column < 2 else 0)
got = model.texture_sample(base, model.LUMA, 0, 0, 0)
expect(got == 2, "texture half rounding is %d, not 2" % got)

for slope, value in ((2, 1), (-2, 0)):
    base = picture(model.Config(0, 2, 1, 2), 0)
    fill(base, model.LUMA, lambda column, line: slope * (column - 2))
    got = model.residual_sample(base, model.LUMA, 5, 0)
    expect(got == value, "residual half rounding with slope %d is %d, not %d" % (slope, got, value))

# Beat packing
prediction = model.Prediction([0] * model.MB_SAMPLES, [0] * model.MB_SAMPLES, 5, 10)
prediction.texture[16 * 3 + 2] = 0xAB
prediction.residual[16 * 3 + 1] = -1
beat = model.pack_beats(prediction, 21)[3]
expect(beat == (5 | 10 << 4 | 3 << 8 | 5 << 14) << 272 | 0x1FF << (128 + 9) | 0xAB << 16, "beat packing")

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

for ratio in (0, 1):
    configs = [model.full_size(ratio)] * 2
    needs, release_of, rows = model.stream_jobs(configs)
    last_use = [0] * len(release_of)
    for job, need in enumerate(needs):
        rows_used = {mb // 120 for mb in need}
        columns_used = {mb % 120 for mb in need}
        expect(max(rows_used) - min(rows_used) < 2 and max(columns_used) - min(columns_used) < 3,
               "ratio bit %d job %d needs more than two rows and three columns" % (ratio, job))
        for mb in need:
            last_use[mb] = job
    for mb, release in enumerate(release_of):
        expect(release >= last_use[mb], "ratio bit %d base MB %d released before job %d" % (ratio, mb, last_use[mb]))

    for lanes, period in ((4, None), (4, 205)):
        result = model.simulate(configs, lanes, source_period=period)
        start = result["intake_start"]
        for job, need in enumerate(result["needs"]):
            for mb in need:
                resident = result["intake_end"][mb] <= result["job_start"][job]
                kept = mb + model.LB_SLOTS >= len(start) or start[mb + model.LB_SLOTS] >= result["job_end"][job]
                expect(resident and kept, "ratio bit %d lanes %d job %d loses base MB %d" % (ratio, lanes, job, mb))

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

began = time.time()
print("MB period, unthrottled source, requests back to back")
print("  ratio  lanes  mb_cycles  worst row")
for ratio, name in ((0, "2"), (1, "1.5")):
    for lanes in (4,):
        result = model.simulate([model.full_size(ratio)] * 2, lanes)
        print("  %-5s  %5d  %9.2f  %9.2f" % (name, lanes, result["mb_cycles"], max(result["row_periods"])))

print("Row MB period, ratio 1.5, source 205 cycles a base MB, requests back to back")
print("  lanes  row_mb_cycles  after row 1")
for lanes in (4,):
    periods = model.simulate([model.full_size(1)] * 2, lanes, source_period=205)["row_periods"]
    print("  %5d  %13.2f  %11.2f" % (lanes, max(periods), max(periods[2:])))

print("Slowest source in cycles a base MB, requests every 128 cycles, two pictures")
print("  ratio  lanes  every row  after row 1")
for ratio, name in ((0, "2"), (1, "1.5")):
    configs = [model.full_size(ratio)] * 2
    for lanes in (4,):
        every = model.slowest_source(configs, lanes)
        steady = model.slowest_source(configs, lanes, skip_rows=2)
        expect(every is not None and steady is not None, "ratio %s lanes %d misses 128 cycles" % (name, lanes))
        print("  %-5s  %5d  %9s  %11s" % (name, lanes, every, steady))
print("Figures took %.1f s" % (time.time() - began))

if failures:
    for failure in failures[:40]:
        print("FAIL " + failure)
    print("%d checks failed" % len(failures))
    sys.exit(1)
print("All model checks passed")
