#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py    Writes the testbench vectors into tests/cases
# ============================================================================

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import brayer_model as model

SEED = 1301
CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# ----------------------------------------------------------------------------
# Content
# ----------------------------------------------------------------------------

def random_intra(rng, row, column):
    return rng.randrange(2)


def checker_intra(rng, row, column):
    return 1 - (row + column) % 2


def noise_picture(rng, config, intra_rule):
    intra = []
    t8x8 = []
    for row in range(config.base_height):
        intra.append([])
        t8x8.append([])
        for column in range(config.base_width):
            intra[row].append(intra_rule(rng, row, column))
            t8x8[row].append(rng.randrange(2))
    base = model.BasePicture(config, intra, t8x8)

    for row in range(config.base_height):
        for column in range(config.base_width):
            low, high = (0, 255) if intra[row][column] else (-256, 255)
            for plane in (model.LUMA, model.CB, model.CR):
                size = model.mb_size(plane)
                for line in range(size * row, size * row + size):
                    samples = base.planes[plane][line]
                    for x in range(size * column, size * column + size):
                        samples[x] = rng.randint(low, high)
    return base


def one_inter_a_row(rng, config):
    # one interior inter MB a row, so intra MBs see inter neighbours and picture edges
    inter = [rng.randrange(1, config.base_width - 1) for _ in range(config.base_height)]
    return lambda rng, row, column: int(column != inter[row])


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def inter_bottom_row(config):
    # random rows above a bottom row of inter MBs, whose residual reaches the
    # lines past the base picture at an odd ratio-1.5 height
    return lambda rng, row, column: rng.randrange(2) if row < config.base_height - 1 else 0


def case_pictures(name, rng):
    if name == "ratio2":
        return [noise_picture(rng, model.Config(0, 6, 2, 4), random_intra)]
    if name == "ratio15":
        return [noise_picture(rng, model.Config(1, 8, 4, 6), random_intra)]
    if name == "workload":
        return [noise_picture(rng, model.Config(0, 120, 2, 4), checker_intra)]
    if name == "minrate":
        return [noise_picture(rng, model.Config(1, 120, 2, 3), random_intra)]
    if name == "pictures":
        return [noise_picture(rng, model.Config(0, 6, 2, 4), random_intra),
                noise_picture(rng, model.Config(1, 8, 2, 3), random_intra)]
    if name == "intra15":
        config = model.Config(1, 8, 2, 3)
        return [noise_picture(rng, config, one_inter_a_row(rng, config))]
    if name == "minrate2":
        return [noise_picture(rng, model.full_size(0), random_intra)]
    if name == "wide15":
        return [noise_picture(rng, model.Config(1, 120, 8, 12), random_intra)]
    if name == "positions":
        return [noise_picture(rng, model.Config(1, 2, 1, 2), lambda rng, row, column: 1)]
    if name == "bottom15":
        config = model.Config(1, 4, 3, 5)
        return [noise_picture(rng, config, inter_bottom_row(config))]
    raise ValueError(name)


CASES = ("ratio2", "ratio15", "workload", "minrate", "pictures", "intra15", "positions", "bottom15")

# Cases too large to keep (minrate2 about 66 MB, wide15 about 5 MB), written
# into the build folder by their targets
LARGE_CASES = ("minrate2", "wide15")

# Each case seeds its own generator from its place in this list, so a new
# case goes at the end and the others keep their content.
SEED_ORDER = ("ratio2", "ratio15", "workload", "minrate", "pictures", "intra15", "minrate2", "positions",
              "wide15", "bottom15")


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_lines(path, words, digits):
    with open(path, "w", newline="\n") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def write_case(name, number, cases_dir):
    rng = random.Random(SEED + number)
    pictures = case_pictures(name, rng)
    folder = os.path.join(cases_dir, name)
    os.makedirs(folder, exist_ok=True)

    params = [len(pictures)]
    beats = []
    infos = []
    predictions = []
    request = 0
    for base in pictures:
        config = base.config
        params += [config.register(), config.base_mbs, config.enh_mbs]
        for mb_y in range(config.base_height):
            for mb_x in range(config.base_width):
                beats += model.base_beats(base, mb_x, mb_y)
                infos.append(model.info_word(base, mb_x, mb_y))
        for prediction in model.predict_picture(base):
            predictions += model.pack_beats(prediction, request)
            request += 1

    write_lines(os.path.join(folder, "params.hex"), params, 8)
    write_lines(os.path.join(folder, "base.hex"), beats, 10)
    write_lines(os.path.join(folder, "info.hex"), infos, 8)
    write_lines(os.path.join(folder, "pred.hex"), predictions, 73)
    return request


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="folder of the case folders, instead of tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write, all small cases without a name")
    arguments = parser.parse_args()

    names = arguments.names or CASES
    for name in names:
        if name not in CASES + LARGE_CASES:
            parser.error("unknown case %s" % name)
        if name in LARGE_CASES and not arguments.out:
            parser.error("case %s is written at run time, into the folder given by --out" % name)
    for name in names:
        requests = write_case(name, SEED_ORDER.index(name), arguments.out or CASES_DIR)
        print("%-9s %5d enhancement MBs" % (name, requests))


if __name__ == "__main__":
    main()
