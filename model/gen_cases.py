#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cdd_model as model

REPO = Path(__file__).resolve().parent.parent
GENERATOR = "model/gen_cases.py"

SEEDS = {
    "workload": 0x5CDD_0001,
    "basic": 0x5CDD_0002,
    "rb_switch": 0x5CDD_0003,
    "loads": 0x5CDD_0004,
    "align": 0x5CDD_0005,
    "scaling": 0x5CDD_0006,
    "mask_users": 0x5CDD_0007,
    "mask_switch": 0x5CDD_0008,
    "mask_switch_old": 0x5CDD_0008,
    "mask_hold": 0x5CDD_0009,
    "mask_control": 0x5CDD_000A,
    "mask_step": 0x5CDD_000B,
    "mask_step_ff": 0x5CDD_000B,
    "core_reset": 0x5CDD_000C,
    "core_reset_fresh": 0x5CDD_000D,
}


# RANDOM DATA

def random_block(rng):
    shape = (model.SLICES, model.ANTENNAS, model.USERS, model.SUBCARRIERS)
    h_i = rng.integers(-512, 512, size=shape, dtype=np.int64)
    h_q = rng.integers(-512, 512, size=shape, dtype=np.int64)
    mantissa, shift = model.inverse_norms(h_i, h_q)
    return model.ChannelBlock(h_i, h_q, mantissa, shift)


def random_beats(rng, count):
    lanes = rng.integers(0, 1 << 32, size=(count, model.SLICES), dtype=np.uint64)
    return [sum(int(lane) << (32 * s) for s, lane in enumerate(row)) for row in lanes]


def random_words(rng, count):
    return [int(word) for word in rng.integers(0, 1 << 63, size=count, dtype=np.uint64)]


def random_symbol(rng):
    shape = (model.SLICES, model.ANTENNAS, model.SUBCARRIERS)
    r_i = rng.integers(-32768, 32768, size=shape, dtype=np.int64)
    r_q = rng.integers(-32768, 32768, size=shape, dtype=np.int64)
    return model.pack_symbol(r_i, r_q)


# FRAMING

def framed(rb, data, first=True, last_at=None):
    """Items carrying rb on every item, first on item 0 and last on item last_at."""
    return [model.Item(first and n == 0, n == last_at, rb, word) for n, word in enumerate(data)]


def load(rb, block):
    return framed(rb, model.pack_load(block), last_at=model.LOAD_WORDS - 1)


def symbols(rng, rb, count):
    items = []
    for _ in range(count):
        items += framed(rb, random_symbol(rng), last_at=model.SYMBOL_BEATS - 1)
    return items


# CASES

def case_workload(rng):
    chn = load(10, random_block(rng)) + load(11, random_block(rng))
    rsd = symbols(rng, 10, 14) + symbols(rng, 11, 14)
    return chn, rsd


def case_basic(rng):
    return load(3, random_block(rng)), symbols(rng, 3, 4)


def case_rb_switch(rng):
    chn = load(30, random_block(rng)) + load(31, random_block(rng))
    rsd = symbols(rng, 30, 3) + symbols(rng, 31, 3)
    return chn, rsd


def case_loads(rng):
    short = model.pack_load(random_block(rng))[:2001]
    chn = framed(20, short, last_at=2000)

    long = model.pack_load(random_block(rng)) + random_words(rng, 4)
    chn += framed(20, long, last_at=2099)

    for rb in (20, 21, 22, 23, 25):
        chn += load(rb, random_block(rng))

    rsd = symbols(rng, 20, 3) + symbols(rng, 21, 3) + symbols(rng, 23, 2)
    rsd += symbols(rng, 24, 2) + symbols(rng, 25, 2)
    return chn, rsd


def case_align(rng):
    chn = load(40, random_block(rng))
    last = model.SYMBOL_BEATS - 1

    rsd = symbols(rng, 40, 1)
    rsd += framed(40, random_symbol(rng)[:61], last_at=60)
    rsd += framed(40, random_beats(rng, 10), first=False)
    rsd += symbols(rng, 40, 1)
    rsd += framed(40, random_symbol(rng)[:30])
    rsd += symbols(rng, 40, 1)
    rsd += framed(40, random_symbol(rng) + random_beats(rng, 4), last_at=last + 4)
    rsd += symbols(rng, 40, 2)
    return chn, rsd


def case_scaling(rng):
    shape = (model.SLICES, model.ANTENNAS, model.SUBCARRIERS)
    h_i = np.zeros(shape[:2] + (model.USERS, model.SUBCARRIERS), dtype=np.int64)
    h_q = np.zeros_like(h_i)
    for user, amplitude in enumerate((512, 256, 64, 16, 8, 4, 2, 1)):
        h_i[:, :, user, :] = rng.integers(-amplitude, amplitude, size=shape)
        h_q[:, :, user, :] = rng.integers(-amplitude, amplitude, size=shape)
    h_i[0, 0, 0, :] = -512
    h_q[0, 0, 0, :] = -512
    h_i[0, 1, 0, :] = 511
    h_q[0, 1, 0, :] = 511
    mantissa, shift = model.inverse_norms(h_i, h_q)

    # Group 1 carries norms that no channel would give, so that every shift
    # and the mantissa extremes reach the scaler.
    extremes = (0, 1, 32767, 32768, 65535)
    for user in range(model.USERS):
        for kk in range(model.GROUP_SC):
            n = (model.USERS + user) * model.GROUP_SC + kk
            k = model.GROUP_SC + kk
            shift[user, k] = n % 32
            mantissa[user, k] = extremes[n % 5] if n % 3 == 0 else rng.integers(0, 1 << 16)
    chn = load(50, model.ChannelBlock(h_i, h_q, mantissa, shift))

    low = np.full(shape, -32768, dtype=np.int64)
    high = np.full(shape, 32767, dtype=np.int64)
    mixed_i = rng.choice([-32768, 32767, 0, -1], size=shape)
    mixed_q = rng.choice([-32768, 32767, 0, -1], size=shape)
    rsd = symbols(rng, 50, 1)
    for r_i, r_q in ((low, low), (high, low), (mixed_i, mixed_q)):
        rsd += framed(50, model.pack_symbol(r_i, r_q), last_at=model.SYMBOL_BEATS - 1)
    return chn, rsd


# A core reset alone once the fifth symbol of RB 150 has left, while the
# load of RB 151 waits in the idle pair and word 0 of RB 152's load waits at
# the port. The reset loses that word, so the rest of RB 152's load is
# discarded, and the pairs keep RB 150 and 151 for the symbols after it.
def case_core_reset(rng):
    chn = load(150, random_block(rng)) + load(151, random_block(rng)) + load(152, random_block(rng))
    rsd = symbols(rng, 150, 7) + symbols(rng, 151, 4)
    return chn, rsd


# Another block of RB 151, for a start after a reset that clears the pairs.
def case_core_reset_fresh(rng):
    return load(151, random_block(rng)), symbols(rng, 151, 2)


# Residual and channel items taken before each core reset alone
RESETS = {
    "core_reset": [(5 * model.SYMBOL_BEATS, 2 * model.LOAD_WORDS + 1)],
}


# USER MASK CASES
# Each returns the streams and the mask of every block. A block is a load
# and the symbols of its RB, and its mask is the value in use from its bank
# switch on.

def blocks(rng, plan):
    chn, rsd, masks = [], [], []
    for rb, mask, count in plan:
        chn += load(rb, random_block(rng))
        rsd += symbols(rng, rb, count)
        masks.append((rb, mask))
    return chn, rsd, masks


def case_mask_users(rng):
    # The 0x7F, 0xFF, 0x7F blocks have three, three and two symbols, so
    # that each next load is in before the block ends and the symbols run
    # back to back across both changes of bit 7.
    plan = [(60 + user, 0xFF ^ 1 << user, 1) for user in range(7)]
    plan += [(67, 0x7F, 3), (68, 0xFF, 3), (69, 0x7F, 2), (70, 0x00, 1), (71, 0xFF, 1)]
    return blocks(rng, plan)


def switch_masks(rng, count):
    """Distinct neighbours, each at least three bits from the one before."""
    masks = [int(rng.integers(0, 256))]
    while len(masks) < count:
        mask = int(rng.integers(0, 256))
        if bin(mask ^ masks[-1]).count("1") >= 3 and mask not in masks[-2:]:
            masks.append(mask)
    return masks


def case_mask_switch(rng, old=False):
    # A write meets the bank switch of every block from block 1 on, so
    # block b takes written value b or the one before it. The _old variant
    # holds the second outcome.
    written = switch_masks(rng, 17)
    plan = [(80 + b, written[max(b - 1, 0)] if old else written[b], 2) for b in range(17)]
    return blocks(rng, plan)


def case_mask_hold(rng):
    return blocks(rng, [(100, 0x5A, 2)])


def case_mask_control(rng):
    plan = [(110, 0xA5, 3), (111, 0xFF, 3), (112, 0xFF, 1), (113, 0x3C, 1)]
    return blocks(rng, plan)


def case_mask_step(rng, mask=0x3C):
    return blocks(rng, [(120, mask, 1)])


CASES = {
    "workload": case_workload,
    "basic": case_basic,
    "rb_switch": case_rb_switch,
    "loads": case_loads,
    "align": case_align,
    "scaling": case_scaling,
    "mask_users": case_mask_users,
    "mask_switch": case_mask_switch,
    "mask_switch_old": lambda rng: case_mask_switch(rng, old=True),
    "mask_hold": case_mask_hold,
    "mask_control": case_mask_control,
    "mask_step": case_mask_step,
    "mask_step_ff": lambda rng: case_mask_step(rng, mask=0xFF),
    "core_reset": case_core_reset,
    "core_reset_fresh": case_core_reset_fresh,
}


def generate(name, root):
    folder = Path(root) / name
    folder.mkdir(parents=True, exist_ok=True)
    streams = CASES[name](np.random.default_rng(SEEDS[name]))
    header = None
    if len(streams) == 3:
        header = f"# generated by {GENERATOR}"
        model.write_masks(folder / "mask.txt", streams[2], header=header)
    model.write_items(folder / "chn_in.txt", streams[0], 64, header=header)
    model.write_items(folder / "rsd_in.txt", streams[1], 256, header=header)
    if name in RESETS:
        model.write_resets(folder / "resets.txt", RESETS[name], header=header)
    return model.run_case(folder, generator=GENERATOR)


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases and their expected outputs.")
    parser.add_argument("--out", default=str(REPO / "tests" / "cases"), help="folder for the case folders")
    parser.add_argument("names", nargs="*", help="cases to generate (all by default)")
    args = parser.parse_args()
    unknown = [name for name in args.names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {' '.join(unknown)}; cases are {' '.join(CASES)}")

    for name in args.names or CASES:
        chip = generate(name, args.out)
        print(f"{name}: {len(chip.rsd_out) // model.SYMBOL_BEATS} symbols out, errors {chip.errors:02x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
