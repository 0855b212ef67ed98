#!/usr/bin/env python3
import filecmp
import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cdd_model as model
import gen_cases

REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"
BUILD = REPO / "build" / "model"
CASE_FILES = ["chn_in.txt", "rsd_in.txt", "rsd_out.txt", "est_out.txt", "errors.txt", "info.txt"]
MASK_CASES = [name for name in gen_cases.CASES if name.startswith("mask_")]


def zero_block():
    shape = (model.SLICES, model.ANTENNAS, model.USERS, model.SUBCARRIERS)
    norm_shape = (model.USERS, model.SUBCARRIERS)
    return model.ChannelBlock(np.zeros(shape, np.int64), np.zeros(shape, np.int64),
                              np.zeros(norm_shape, np.int64), np.zeros(norm_shape, np.int64))


ZERO_LOAD = None


def load_items(rb):
    global ZERO_LOAD
    if ZERO_LOAD is None:
        ZERO_LOAD = model.pack_load(zero_block())
    return gen_cases.framed(rb, ZERO_LOAD, last_at=model.LOAD_WORDS - 1)


def symbol_items(rb):
    return gen_cases.framed(rb, [0] * model.SYMBOL_BEATS, last_at=model.SYMBOL_BEATS - 1)


def states(log):
    return [(rb, state) for _, rb, state in log]


# ARITHMETIC

def test_rounding_and_saturation():
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -1
    assert model.rnd(-5, 1) == -2
    assert model.rnd(255, 9) == 0
    assert model.rnd(256, 9) == 1
    assert model.rnd(-257, 9) == -1
    assert model.rnd(-256, 9) == 0
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert list(model.sat(np.array([-70000, 5, 70000]), 16)) == [-32768, 5, 32767]


def test_inverse_norm():
    assert model.inverse_norm(0) == (65535, 0)
    assert model.inverse_norm(1) == (65535, 0)
    assert model.inverse_norm(64 * 2 * 512 ** 2) == (32768, 15)

    rng = np.random.default_rng(7)
    for energy in list(rng.integers(1, 1 << 26, size=2000)) + [511, 512, 513, 1023, 1024, 1025]:
        energy = int(energy)
        mantissa, shift = model.inverse_norm(energy)
        target = 2.0 ** 9 / energy
        value = mantissa * 2.0 ** -(16 + shift)
        if shift < 31 and target < 1:
            assert 32768 <= mantissa <= 65535, (energy, mantissa, shift)
            assert abs(value - target) <= 2.0 ** -(17 + shift) * (1 + 1e-9)
        for other in (mantissa - 1, mantissa + 1):
            if 0 <= other <= 65535:
                assert abs(value - target) <= abs(other * 2.0 ** -(16 + shift) - target)


def test_sweep_against_floating_point():
    rng = np.random.default_rng(11)
    block = gen_cases.random_block(rng)
    r_i, r_q = model.unpack_symbol(gen_cases.random_symbol(rng))
    trace = []
    model.sweep(block, r_i, r_q, trace)

    order = [(record["user"], record["k"]) for record in trace]
    assert order == [(u, g * 6 + kk) for g in range(2) for u in range(8) for kk in range(6)]

    after = {}
    for record in trace:
        u, k = record["user"], record["k"]
        if u > 0:
            assert np.array_equal(record["r_i"], after[k][0]) and np.array_equal(record["r_q"], after[k][1])
        after[k] = (record["new_i"], record["new_q"])

        h = block.h_i[:, :, u, k] + 1j * block.h_q[:, :, u, k]
        r = record["r_i"] + 1j * record["r_q"]
        c = np.sum(np.conj(h) * r)
        assert c.real == record["c_i"] and c.imag == record["c_q"]

        gain = record["mantissa"] * 2.0 ** -(16 + record["shift"])
        for fixed, exact in ((record["d_i"], c.real * gain), (record["d_q"], c.imag * gain)):
            assert abs(fixed - np.clip(exact, -32768, 32767)) <= 0.5

        d = record["d_i"] + 1j * record["d_q"]
        ideal = r - h * d / 512
        assert np.all(np.abs(record["new_i"] - np.clip(ideal.real, -32768, 32767)) <= 0.5)
        assert np.all(np.abs(record["new_q"] - np.clip(ideal.imag, -32768, 32767)) <= 0.5)


def test_sweep_is_a_projection():
    rng = np.random.default_rng(12)
    block = gen_cases.random_block(rng)
    shape = (model.SLICES, model.ANTENNAS, model.SUBCARRIERS)
    r_i = rng.integers(-4096, 4096, size=shape)
    r_q = rng.integers(-4096, 4096, size=shape)
    trace = []
    new_i, new_q, _, _ = model.sweep(block, r_i, r_q, trace)

    for record in trace:
        u, k = record["user"], record["k"]
        h = block.h_i[:, :, u, k] + 1j * block.h_q[:, :, u, k]
        r = record["r_i"] + 1j * record["r_q"]
        energy = np.sum(np.abs(h) ** 2)
        c = np.sum(np.conj(h) * r)
        d = record["d_i"] + 1j * record["d_q"]
        assert abs(d - 512 * c / energy) <= 1 + abs(512 * c / energy) * 2.0 ** -15

        projected = r - h * c / energy
        new = record["new_i"] + 1j * record["new_q"]
        assert np.max(np.abs(new - projected)) <= 2.0
        assert abs(np.sum(np.conj(h) * new)) <= 2.0 * np.sqrt(energy) * 8

    before = np.sum(r_i.astype(float) ** 2 + r_q.astype(float) ** 2)
    after = np.sum(new_i.astype(float) ** 2 + new_q.astype(float) ** 2)
    assert after < before


# PACKING

def test_packing_round_trip():
    rng = np.random.default_rng(13)
    block = gen_cases.random_block(rng)
    words = model.pack_load(block)
    assert len(words) == 2096
    assert all(word >> 60 == 0 for word in words[:2048])
    assert all((word >> 21) & 0x7FF == 0 and (word >> 53) == 0 for word in words[2048:])
    again = model.unpack_load(words)
    for name in model.ChannelBlock._fields:
        assert np.array_equal(getattr(block, name), getattr(again, name))

    beats = gen_cases.random_symbol(rng)
    assert model.pack_symbol(*model.unpack_symbol(beats)) == beats

    est_i = rng.integers(-32768, 32768, size=(8, 12))
    est_q = rng.integers(-32768, 32768, size=(8, 12))
    back_i, back_q = model.unpack_estimates(model.pack_estimates(est_i, est_q))
    assert np.array_equal(est_i, back_i) and np.array_equal(est_q, back_q)


def test_packing_positions():
    block = zero_block()
    block.h_i[0, 1, 0, 0] = -1           # entry 1 of slice 0 word 0
    block.h_q[2, 7, 7, 11] = 1           # entry 767 of slice 2, word 255 position 2
    block.mantissa[0, 1] = 0xABCD        # norm 1, odd half of word 0
    block.shift[0, 1] = 31
    block.mantissa[1, 6] = 0x1234        # norm (1*8+1)*6, group 1 user 1 kk 0
    words = model.pack_load(block)
    assert words[0] == 0x3FF << 20
    assert words[2 * 256 + 255] == 1 << 50
    assert words[2048] == (31 << 16 | 0xABCD) << 32
    assert words[2048 + 27] == 0x1234

    r_i = np.zeros((8, 8, 12), np.int64)
    r_q = np.zeros((8, 8, 12), np.int64)
    r_i[3, 5, 2] = -2
    r_q[3, 5, 2] = 1
    beats = model.pack_symbol(r_i, r_q)
    assert beats[8 * 2 + 5] == (1 << 16 | 0xFFFE) << 96
    assert sum(1 for beat in beats if beat) == 1

    est_i = np.zeros((8, 12), np.int64)
    est_q = np.zeros((8, 12), np.int64)
    est_q[5, 3] = -1
    words = model.pack_estimates(est_i, est_q)
    assert words[4 * 3 + 2] == 0xFFFF0000 << 32


# STREAM RULES

def receive(flags, length=4):
    items = [model.Item("F" in f, "L" in f, n, n) for n, f in enumerate(flags.split())]
    return [(event.kind, event.rb) for event in model.Receiver(items, length)]


def test_receiver_rules():
    assert receive("F - - L") == [("good", 0)]
    assert receive("- F - - L") == [("discarded", 0), ("good", 1)]
    assert receive("F - L -") == [("dropped", 0), ("discarded", 3)]
    assert receive("F - F - - L") == [("dropped", 0), ("good", 2)]
    assert receive("F - - F - - L") == [("dropped", 0), ("good", 3)]
    assert receive("F - - - - L F - - L") == [("dropped", 0), ("discarded", 4), ("discarded", 5), ("good", 6)]
    assert receive("FL F - - L") == [("dropped", 0), ("good", 1)]
    assert receive("F - - L F -") == [("good", 0), ("incomplete", 4)]
    assert receive("- L - L") == [("discarded", n) for n in range(4)]


def test_newer_modulo():
    assert model.newer(1, 0) and model.newer(0, 255) and model.newer(127, 0)
    assert not model.newer(128, 0) and not model.newer(0, 128)
    assert not model.newer(5, 5) and not model.newer(0, 1)


def chip(loads, rsd):
    chn = []
    for load in loads:
        chn += load_items(load) if isinstance(load, int) else load
    items = []
    for symbol in rsd:
        items += symbol_items(symbol) if isinstance(symbol, int) else symbol
    return model.Chip(chn, items).run()


def test_bank_selection():
    run = chip([10, 11], [10, 10, 11])
    assert states(run.symbol_log) == [(10, "kept"), (10, "kept"), (11, "kept")]
    assert states(run.load_log) == [(10, "used"), (11, "used")] and run.errors == 0

    run = chip([21, 22, 23], [21, 23])
    assert states(run.symbol_log) == [(21, "kept"), (23, "kept")]
    assert states(run.load_log) == [(21, "used"), (22, "unused"), (23, "used")]
    assert run.errors == model.CHN_UNUSED

    run = chip([23, 25], [23, 24, 25])
    assert states(run.symbol_log) == [(23, "kept"), (24, "dropped"), (25, "kept")]
    assert run.errors == model.RSD_NOCHN

    run = chip([5], [5, 4])
    assert states(run.symbol_log) == [(5, "kept"), (4, "dropped")] and run.errors == model.RSD_NOCHN

    run = chip([255, 0], [255, 0, 255])
    assert states(run.symbol_log) == [(255, "kept"), (0, "kept"), (255, "dropped")]

    run = chip([0, 130, 2], [0, 2])
    assert states(run.load_log) == [(0, "used"), (130, "unused"), (2, "used")]
    assert run.errors == model.CHN_UNUSED

    run = chip([5, 5], [5, 5])
    assert states(run.load_log) == [(5, "used"), (5, "idle")] and run.errors == 0

    try:
        chip([5], [6])
    except model.Deadlock:
        pass
    else:
        raise AssertionError("a symbol without a load must deadlock")


def test_channel_stream_blocking():
    short = gen_cases.framed(7, model.pack_load(zero_block())[:101], last_at=100)
    run = chip([5, 6, short], [5])
    assert run.errors == 0 and run.chn_blocked == 101
    assert states(run.load_log) == [(5, "used"), (6, "idle")]

    run = chip([5, 6, short], [5, 6])
    assert run.errors == model.CHN_ALIGN and run.chn_blocked == 0


def test_core_reset_keeps_the_pairs():
    chn = load_items(10) + load_items(11)
    rsd = symbol_items(10) + symbol_items(10) + symbol_items(11)
    run = model.Chip(chn, rsd, resets=[(96, 2 * model.LOAD_WORDS)]).run()
    assert states(run.symbol_log) == [(10, "kept")] * 2 + [(11, "kept")]
    assert states(run.load_log) == [(10, "used"), (11, "used")] and run.errors == 0

    # a symbol cut by the reset is lost and its tail discarded
    run = model.Chip(chn, rsd, resets=[(106, 2 * model.LOAD_WORDS)]).run()
    assert states(run.symbol_log) == [(10, "kept"), (10, "incomplete"), (11, "kept")]
    assert run.errors == model.RSD_ALIGN and run.discarded["rsd"] == 86

    # the reset clears the sticky errors set before it
    short = gen_cases.framed(10, [0] * 5, last_at=4)
    run = model.Chip(chn, short + rsd, resets=[(101, 2 * model.LOAD_WORDS)]).run()
    assert states(run.symbol_log) == [(10, "dropped"), (10, "kept"), (10, "kept"), (11, "kept")]
    assert run.errors == 0

    # a load cut by the reset is lost, so its symbol finds a newer block
    chn = load_items(10) + load_items(11) + load_items(12)
    run = model.Chip(chn, symbol_items(10) + symbol_items(11),
                     resets=[(96, model.LOAD_WORDS + 100)]).run()
    assert states(run.load_log) == [(10, "used"), (11, "incomplete"), (12, "idle")]
    assert states(run.symbol_log) == [(10, "kept"), (11, "dropped")]
    assert run.errors == model.CHN_ALIGN | model.RSD_NOCHN

    # a first word taken behind a loaded idle pair is lost at the reset
    run = model.Chip(chn, symbol_items(10) + symbol_items(11),
                     resets=[(96, 2 * model.LOAD_WORDS + 1)]).run()
    assert states(run.load_log) == [(10, "used"), (11, "used"), (12, "lost")]
    assert states(run.symbol_log) == [(10, "kept"), (11, "kept")]
    assert run.errors == model.CHN_ALIGN and run.discarded["chn"] == model.LOAD_WORDS - 1


# USER MASK

def test_mask_zeroes_the_delta():
    rng = np.random.default_rng(13)
    block = gen_cases.random_block(rng)
    r_i, r_q = model.unpack_symbol(gen_cases.random_symbol(rng))
    full = model.sweep(block, r_i, r_q)
    for result, other in zip(model.sweep(block, r_i, r_q, mask=0xFF), full):
        assert np.array_equal(result, other)

    for mask in (0xFE, 0x7F, 0x5A, 0x00):
        trace = []
        new_i, new_q, est_i, est_q = model.sweep(block, r_i, r_q, trace, mask)
        for record in trace:
            u, k = record["user"], record["k"]
            if mask >> u & 1:
                assert record["active"] and (record["d_i"], record["d_q"]) != (0, 0)
            else:
                assert not record["active"] and record["d_i"] == 0 and record["d_q"] == 0
                assert np.array_equal(record["new_i"], record["r_i"])
                assert np.array_equal(record["new_q"], record["r_q"])
                assert est_i[u, k] == 0 and est_q[u, k] == 0
        if mask == 0:
            assert np.array_equal(new_i, r_i) and np.array_equal(new_q, r_q)
        else:
            assert not np.array_equal(new_i, full[0])


def test_mask_users_are_independent():
    # With one user masked, the others see the residual that a sweep
    # without that user leaves, so a masked user 0 shifts every later one.
    rng = np.random.default_rng(14)
    block = gen_cases.random_block(rng)
    r_i, r_q = model.unpack_symbol(gen_cases.random_symbol(rng))
    _, _, est_i, est_q = model.sweep(block, r_i, r_q, mask=0x7F)
    _, _, full_i, full_q = model.sweep(block, r_i, r_q)
    assert np.array_equal(est_i[:7], full_i[:7]) and np.array_equal(est_q[:7], full_q[:7])
    _, _, est_i, _ = model.sweep(block, r_i, r_q, mask=0xFE)
    assert not np.array_equal(est_i[1:], full_i[1:])


def masked_chip(rbs, symbol_rbs, masks):
    rng = np.random.default_rng(15)
    chn = []
    for rb in rbs:
        chn += gen_cases.load(rb, gen_cases.random_block(rng))
    rsd = []
    for rb in symbol_rbs:
        rsd += gen_cases.symbols(rng, rb, 1)
    return model.Chip(chn, rsd, masks=masks).run(), chn, rsd


def test_mask_changes_at_the_bank_switch():
    run, chn, rsd = masked_chip([10, 11], [10, 10, 11, 11], [(10, 0x7F), (11, 0xFF)])
    assert run.block_log == [(10, 0x7F), (11, 0xFF)]
    blocks = {event.rb: model.unpack_load(event.data)
              for event in model.Receiver(chn, model.LOAD_WORDS) if event.kind == "good"}
    symbols = [event for event in model.Receiver(rsd, model.SYMBOL_BEATS) if event.kind == "good"]
    for n, (event, mask) in enumerate(zip(symbols, (0x7F, 0x7F, 0xFF, 0xFF))):
        r_i, r_q, est_i, est_q = model.sweep(blocks[event.rb], *model.unpack_symbol(event.data), mask=mask)
        assert [item.data for item in run.rsd_out[96 * n:96 * (n + 1)]] == model.pack_symbol(r_i, r_q)
        assert [item.data for item in run.est_out[48 * n:48 * (n + 1)]] == model.pack_estimates(est_i, est_q)

    # user 7 gets zero estimates in both symbols of RB 10 and non-zero ones in RB 11
    for n in range(4):
        words = run.est_out[48 * n:48 * (n + 1)]
        user7 = [item.data >> 32 for item in words[3::4]]
        assert (all(value == 0 for value in user7)) == (n < 2)

    constant, _, _ = masked_chip([10, 11], [10, 10, 11, 11], 0x7F)
    assert constant.block_log == [(10, 0x7F), (11, 0x7F)]
    assert [item.data for item in constant.rsd_out[:192]] == [item.data for item in run.rsd_out[:192]]


def test_mask_list_must_match_the_switches():
    for masks, text in (([(10, 0x7F)], "no mask is given for block 1"),
                        ([(10, 0x7F), (12, 0xFF)], "given for RB 12"),
                        ([(10, 0x7F), (11, 0xFF), (12, 0xFF)], "given for 3 blocks")):
        try:
            masked_chip([10, 11], [10, 11], masks)
        except ValueError as error:
            assert text in str(error), error
        else:
            raise AssertionError(f"masks {masks} must be refused")


def test_mask_files():
    folder = BUILD / "mask_files"
    folder.mkdir(parents=True, exist_ok=True)
    model.write_masks(folder / "mask.txt", [(0x3C, 0xFE), (0xFF, 0x00)], header="# note")
    assert (folder / "mask.txt").read_text() == "# note\n3c fe\nff 00\n"
    assert model.read_masks(folder / "mask.txt") == [(0x3C, 0xFE), (0xFF, 0x00)]
    (folder / "mask.txt").write_text("3c fe 1\n")
    try:
        model.read_masks(folder / "mask.txt")
    except ValueError:
        pass
    else:
        raise AssertionError("a malformed mask line must be refused")


# GENERATED CASES

def read_info(name):
    info = {"symbol": [], "load": []}
    for line in (CASES / name / "info.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] in ("symbol", "load"):
            info[fields[0]].append((int(fields[3]), fields[4]))
        else:
            info[fields[0]] = fields[1]
    return info


EXPECTED = {
    "workload": dict(errors=0x00,
                     symbol=[(10, "kept")] * 14 + [(11, "kept")] * 14,
                     load=[(10, "used"), (11, "used")]),
    "basic": dict(errors=0x00, symbol=[(3, "kept")] * 4, load=[(3, "used")]),
    "rb_switch": dict(errors=0x00,
                      symbol=[(30, "kept")] * 3 + [(31, "kept")] * 3,
                      load=[(30, "used"), (31, "used")]),
    "loads": dict(errors=model.CHN_ALIGN | model.RSD_NOCHN | model.CHN_UNUSED,
                  symbol=[(20, "kept")] * 3 + [(21, "kept")] * 3 + [(23, "kept")] * 2
                  + [(24, "dropped")] * 2 + [(25, "kept")] * 2,
                  load=[(20, "dropped"), (20, "dropped"), (20, "used"), (21, "used"),
                        (22, "unused"), (23, "used"), (25, "used")],
                  chn_in_discarded=4),
    "align": dict(errors=model.RSD_ALIGN,
                  symbol=[(40, state) for state in
                          ("kept", "dropped", "kept", "dropped", "kept", "dropped", "kept", "kept")],
                  load=[(40, "used")],
                  rsd_in_discarded=14),
    "scaling": dict(errors=0x00, symbol=[(50, "kept")] * 4, load=[(50, "used")]),
    "core_reset": dict(errors=model.CHN_ALIGN,
                       symbol=[(150, "kept")] * 7 + [(151, "kept")] * 4,
                       load=[(150, "used"), (151, "used"), (152, "lost")],
                       chn_in_discarded=model.LOAD_WORDS - 1),
    "core_reset_fresh": dict(errors=0x00, symbol=[(151, "kept")] * 2, load=[(151, "used")]),
}

MASK_EXPECTED = {
    "mask_users": [(60 + u, 0xFF ^ 1 << u, 1) for u in range(7)]
    + [(67, 0x7F, 3), (68, 0xFF, 3), (69, 0x7F, 2), (70, 0x00, 1), (71, 0xFF, 1)],
    "mask_hold": [(100, 0x5A, 2)],
    "mask_control": [(110, 0xA5, 3), (111, 0xFF, 3), (112, 0xFF, 1), (113, 0x3C, 1)],
    "mask_step": [(120, 0x3C, 1)],
    "mask_step_ff": [(120, 0xFF, 1)],
}


def test_cases_describe_the_plan():
    for name, expected in EXPECTED.items():
        info = read_info(name)
        errors = int((CASES / name / "errors.txt").read_text(), 16)
        assert errors == expected["errors"], name
        assert info["symbol"] == expected["symbol"], name
        assert info["load"] == expected["load"], name
        assert int(info["symbols_out"]) == sum(1 for _, state in expected["symbol"] if state == "kept")
        assert int(info["rsd_in_discarded"]) == expected.get("rsd_in_discarded", 0), name
        assert int(info["chn_in_discarded"]) == expected.get("chn_in_discarded", 0), name
        assert int(info["chn_in_blocked"]) == 0, name


def test_cases_outputs_follow_rb():
    for name in EXPECTED:
        folder = CASES / name
        blocks = {}
        for event in model.Receiver(model.read_items(folder / "chn_in.txt", 64), model.LOAD_WORDS):
            if event.kind == "good":
                assert event.rb not in blocks
                blocks[event.rb] = model.unpack_load(event.data)
        symbols = {event.index: event for event in
                   model.Receiver(model.read_items(folder / "rsd_in.txt", 256), model.SYMBOL_BEATS)
                   if event.kind == "good"}

        rsd_out = model.read_items(folder / "rsd_out.txt", 256)
        est_lines = (folder / "est_out.txt").read_text().splitlines()
        kept = [line.split() for line in (folder / "info.txt").read_text().splitlines()
                if line.startswith("symbol ") and line.endswith(" kept")]
        assert len(rsd_out) == 96 * len(kept) and len(est_lines) == 48 * len(kept), name

        for n, fields in enumerate(kept):
            event = symbols[int(fields[1])]
            r_i, r_q, est_i, est_q = model.sweep(blocks[event.rb], *model.unpack_symbol(event.data))
            beats = rsd_out[96 * n:96 * (n + 1)]
            assert [beat.data for beat in beats] == model.pack_symbol(r_i, r_q), name
            assert [(beat.first, beat.last, beat.rb) for beat in beats] == \
                [(b == 0, b == 95, event.rb) for b in range(96)], name
            words = [line.split() for line in est_lines[48 * n:48 * (n + 1)]]
            assert [int(w[2], 16) for w in words] == model.pack_estimates(est_i, est_q), name
            assert [(w[0], int(w[1], 16)) for w in words] == \
                [("1" if w == 47 else "0", event.rb) for w in range(48)], name


def read_blocks(name):
    return [(int(fields[3]), int(fields[5], 16)) for fields in
            (line.split() for line in (CASES / name / "info.txt").read_text().splitlines())
            if fields[0] == "block"]


def test_mask_cases_describe_the_plan():
    for name, plan in MASK_EXPECTED.items():
        info = read_info(name)
        assert read_blocks(name) == [(rb, mask) for rb, mask, _ in plan], name
        assert info["symbol"] == [(rb, "kept") for rb, _, count in plan for _ in range(count)], name
        assert info["load"] == [(rb, "used") for rb, _, _ in plan], name
        assert int((CASES / name / "errors.txt").read_text().split()[-1], 16) == 0, name

    # block b of the switch case takes write b or write b - 1
    new, old = read_blocks("mask_switch"), read_blocks("mask_switch_old")
    assert [rb for rb, _ in new] == [rb for rb, _ in old] == list(range(80, 97))
    assert old[0] == new[0] and all(old[b][1] == new[b - 1][1] for b in range(1, len(new)))
    assert all(bin(new[b][1] ^ new[b - 1][1]).count("1") >= 3 for b in range(1, len(new)))
    assert len({mask for _, mask in new}) > 8


def test_mask_case_files_are_marked():
    for name in MASK_CASES:
        for file in CASE_FILES[:5] + ["mask.txt"]:
            assert (CASES / name / file).read_text().startswith("# generated by model/gen_cases.py\n"), f"{name}/{file}"
        assert "generator model/gen_cases.py\n" in (CASES / name / "info.txt").read_text(), name
    for name in EXPECTED:
        assert not (CASES / name / "mask.txt").exists()
        assert not (CASES / name / "rsd_out.txt").read_text().startswith("#"), name


def test_mask_cases_follow_the_model():
    # The outputs of every case come from a sweep of each symbol with its
    # block's mask, and the variants share their inputs.
    for name in MASK_CASES:
        folder = CASES / name
        loads = {event.rb: model.unpack_load(event.data)
                 for event in model.Receiver(model.read_items(folder / "chn_in.txt", 64), model.LOAD_WORDS)
                 if event.kind == "good"}
        masks = dict(model.read_masks(folder / "mask.txt"))
        rsd_out = model.read_items(folder / "rsd_out.txt", 256)
        est_out = [int(line.split()[2], 16) for line in (folder / "est_out.txt").read_text().splitlines()
                   if not line.startswith("#")]
        symbols = [event for event in model.Receiver(model.read_items(folder / "rsd_in.txt", 256),
                                                     model.SYMBOL_BEATS)]
        assert all(event.kind == "good" for event in symbols), name
        for n, event in enumerate(symbols):
            r_i, r_q, est_i, est_q = model.sweep(loads[event.rb], *model.unpack_symbol(event.data),
                                                 mask=masks[event.rb])
            assert [beat.data for beat in rsd_out[96 * n:96 * (n + 1)]] == model.pack_symbol(r_i, r_q), name
            assert est_out[48 * n:48 * (n + 1)] == model.pack_estimates(est_i, est_q), name
    for name, variant in (("mask_switch", "mask_switch_old"), ("mask_step", "mask_step_ff")):
        for file in ("chn_in.txt", "rsd_in.txt"):
            assert filecmp.cmp(CASES / name / file, CASES / variant / file, shallow=False), variant


def test_cases_regenerate_identically():
    assert sorted(gen_cases.CASES) == sorted(list(EXPECTED) + MASK_CASES)
    out = BUILD / "cases"
    for name in gen_cases.CASES:
        gen_cases.generate(name, out)
        files = CASE_FILES + (["mask.txt"] if name in MASK_CASES else [])
        for file in files:
            assert filecmp.cmp(out / name / file, CASES / name / file, shallow=False), f"{name}/{file}"


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
