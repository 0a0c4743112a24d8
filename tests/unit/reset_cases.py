#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "cases"))

import generate  # noqa: E402
from mve_model import INT8, TILES  # noqa: E402

CLIPPING_LENGTH = 1024


# Block 0 is short and clips nowhere. In block 1 every lane keeps one group
# for each channel and adds -128 to it in token 0 of every beat, so the group
# reaches -32768 after 256 steps and every later beat clips in every lane.
def clipping(lanes):
    rng = random.Random(110)
    groups = [[rng.randrange(16) for channel in range(4)] for lane in range(TILES * lanes)]
    beats = []
    for number in range(4 * CLIPPING_LENGTH):
        indices = [groups[lane][number % 4] for lane in range(TILES * lanes)]
        activation = generate.int8_field([-128] + [rng.randint(-100, 100) for token in range(3)])
        beats.append((generate.index_word(indices), activation))
    blocks = [generate.random_block(rng, lanes, INT8, 8), (INT8, CLIPPING_LENGTH, beats)]
    sets = [generate.random_codebook(rng, lanes) for block in blocks]
    return blocks, sets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, choices=(3, 4, 5), required=True)
    parser.add_argument("--out", required=True, help="folder that receives the case folder clipping")
    arguments = parser.parse_args()

    blocks, sets = clipping(arguments.lanes)
    count, beats, words = generate.write_case(os.path.join(arguments.out, "clipping"), arguments.lanes, blocks, sets)
    print(f"clipping: {count} blocks, {beats} beats, {words} words at {arguments.lanes} lanes")


if __name__ == "__main__":
    main()
