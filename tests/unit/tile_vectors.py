#!/usr/bin/env python3
"""Write stimulus and expected results of one tile for the tile testbench."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from mve_model import BF16, INT8, LANES, TILES, Engine  # noqa: E402

TILE = 5
LATE_SET = 5


# VALUES

def bf16_normal(rng, low=120, high=134):
    return rng.getrandbits(1) << 15 | rng.randint(low, high) << 7 | rng.getrandbits(7)


def bf16_special(rng):
    kinds = ["normal", "huge", "tiny", "zero", "subnormal", "inf", "nan"]
    kind = rng.choices(kinds, weights=[80, 6, 6, 3, 3, 1, 1])[0]
    sign = rng.getrandbits(1) << 15
    if kind == "normal":
        return bf16_normal(rng)
    if kind == "huge":
        return sign | rng.randint(190, 254) << 7 | rng.getrandbits(7)
    if kind == "tiny":
        return sign | rng.randint(1, 40) << 7 | rng.getrandbits(7)
    if kind == "zero":
        return sign
    if kind == "subnormal":
        return sign | rng.randint(1, 127)
    if kind == "inf":
        return sign | 0x7F80
    return sign | 0x7F80 | rng.randint(1, 127)


# BLOCKS

def block_beats(rng, lanes, mode, length, style):
    beats = []
    for number in range(4 * length):
        index_word = rng.getrandbits(32 * lanes)
        if style == "saturate":
            # Lane 0 of the tile always hits index 3 with the largest step,
            # so its sums clip after 258 beats of a channel.
            lane = lanes * TILE
            index_word = (index_word & ~(0xF << (4 * lane))) | (3 << (4 * lane))
            activation = 0x7F807F7F
        elif mode == INT8:
            activation = rng.getrandbits(32)
        elif style == "special":
            activation = bf16_special(rng) << 16 | bf16_special(rng)
        else:
            activation = bf16_normal(rng) << 16 | bf16_normal(rng)
        beats.append((index_word, activation))
    return beats


def codebook_set(rng, engine, style):
    beats = []
    for number in range(engine.codebook_beats):
        entries = [bf16_special(rng) if style == "special" else bf16_normal(rng) for entry in range(4)]
        beats.append(sum(value << (16 * entry) for entry, value in enumerate(entries)))
    return beats


def run_phase(rng, lanes, plan):
    engine = Engine(lanes)
    blocks = []
    for number, (mode, length, style) in enumerate(plan):
        beats = block_beats(rng, lanes, mode, length, style)
        codebook = codebook_set(rng, engine, style)
        engine.load_codebook(codebook)
        results = engine.run_block(mode, length, beats)
        blocks.append((mode, length, beats, codebook, results))
    return blocks, engine.saturation[TILE]


# FILES

def write_phase(out, lanes, name, blocks, saturation, extra):
    with open(out / f"{name}_beats.txt", "w") as file:
        for number, (mode, length, beats, codebook, results) in enumerate(blocks + extra):
            for beat, (index_word, activation) in enumerate(beats):
                tile_index = (index_word >> (4 * lanes * TILE)) & ((1 << (4 * lanes)) - 1)
                last = int(beat == len(beats) - 1)
                file.write(f"{number:x} {tile_index:05x} {activation:08x} {mode:x} {last:x}\n")
    with open(out / f"{name}_codebook.txt", "w") as file:
        for number, (mode, length, beats, codebook, results) in enumerate(blocks + extra):
            for beat in range(TILE, len(codebook), TILES):
                file.write(f"{number:x} {codebook[beat]:016x}\n")
    with open(out / f"{name}_results.txt", "w") as file:
        for number, (mode, length, beats, codebook, results) in enumerate(blocks):
            for word in results[TILE::TILES]:
                file.write(f"{number:x} {word:016x}\n")
    with open(out / f"{name}_summary.txt", "w") as file:
        file.write(f"{len(blocks):x} {len(extra):x} {saturation:x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, choices=(3, 4, 5), default=LANES)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)

    first = [
        (BF16, 128, "random"),
        (INT8, 300, "saturate"),
        (BF16, 1, "random"),
        (INT8, 2, "random"),
        (BF16, 16, "special"),
        (BF16, 16, "random"),
        (INT8, 128, "random"),
        (BF16, 2, "random"),
    ]
    assert first[LATE_SET + 1] == (INT8, 128, "random")
    lanes = arguments.lanes
    blocks, saturation = run_phase(rng, lanes, first)
    # This block is cut by a core reset, so its results are never checked.
    cut, unused = run_phase(rng, lanes, [(BF16, 64, "random")])
    write_phase(arguments.out, lanes, "first", blocks, saturation, cut)

    second = [
        (INT8, 8, "random"),
        (BF16, 32, "special"),
    ]
    blocks, saturation = run_phase(rng, lanes, second)
    write_phase(arguments.out, lanes, "second", blocks, saturation, [])

    with open(arguments.out / "tile.txt", "w") as file:
        file.write(f"{TILE:x} {LATE_SET:x} {lanes:x}\n")


if __name__ == "__main__":
    main()
