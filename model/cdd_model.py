#!/usr/bin/env python3
import argparse
import sys
from collections import namedtuple
from pathlib import Path

import numpy as np

# SIZES
SLICES = 8
ANTENNAS = 8                    # per slice
USERS = 8
SUBCARRIERS = 12
GROUPS = 2
GROUP_SC = 6
SYMBOL_BEATS = ANTENNAS * SUBCARRIERS
BANK_WORDS = 256
BANK_ENTRIES = 3 * BANK_WORDS
NORM_WORDS = USERS * SUBCARRIERS // 2
LOAD_WORDS = SLICES * BANK_WORDS + NORM_WORDS
EST_WORDS = USERS * SUBCARRIERS // 2

# FORMATS
H_W = 10
R_W = 16
PSUM_W = 30
C_W = 33
D_W = 16
MANTISSA_W = 16
SHIFT_W = 5
SCALE_SHIFT = 16
UPDATE_SHIFT = 9
RB_W = 8
FULL_MASK = (1 << USERS) - 1

# STICKY ERRORS
RSD_ALIGN = 0x1
CHN_ALIGN = 0x2
RSD_NOCHN = 0x4
CHN_UNUSED = 0x8

Item = namedtuple("Item", "first last rb data")
Event = namedtuple("Event", "kind index rb data")
ChannelBlock = namedtuple("ChannelBlock", "h_i h_q mantissa shift")


class Deadlock(Exception):
    pass


# ARITHMETIC

def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def fits(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return bool(np.all(x >= low) and np.all(x <= high))


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_field(value, width):
    return int(value) & ((1 << width) - 1)


def correlate(h_i, h_q, r_i, r_q):
    """Slice partial sums and the total for one (u,k); arrays are (slice, antenna)."""
    psum_i = np.sum(h_i * r_i + h_q * r_q, axis=1)
    psum_q = np.sum(h_i * r_q - h_q * r_i, axis=1)
    assert fits(psum_i, PSUM_W) and fits(psum_q, PSUM_W)
    c_i = int(psum_i.sum())
    c_q = int(psum_q.sum())
    assert fits(c_i, C_W) and fits(c_q, C_W)
    return psum_i, psum_q, c_i, c_q


def scale(c, mantissa, shift):
    return sat(rnd(c * mantissa, SCALE_SHIFT + shift), D_W)


def update(r_i, r_q, h_i, h_q, d_i, d_q):
    p_i = h_i * d_i - h_q * d_q
    p_q = h_i * d_q + h_q * d_i
    new_i = sat(r_i - rnd(p_i, UPDATE_SHIFT), R_W)
    new_q = sat(r_q - rnd(p_q, UPDATE_SHIFT), R_W)
    return new_i, new_q


def sweep(block, r_i, r_q, trace=None, mask=FULL_MASK):
    """One symbol. Residual arrays are (slice, antenna, subcarrier); returns
    the updated residual and the estimates as (user, subcarrier) arrays.
    A user whose mask bit is 0 gets a zero delta, so its estimates stay at
    zero and the residual passes it unchanged."""
    r_i = np.array(r_i, dtype=np.int64)
    r_q = np.array(r_q, dtype=np.int64)
    est_i = np.zeros((USERS, SUBCARRIERS), dtype=np.int64)
    est_q = np.zeros((USERS, SUBCARRIERS), dtype=np.int64)

    for group in range(GROUPS):
        for user in range(USERS):
            for kk in range(GROUP_SC):
                k = group * GROUP_SC + kk
                h_i = block.h_i[:, :, user, k]
                h_q = block.h_q[:, :, user, k]
                psum_i, psum_q, c_i, c_q = correlate(h_i, h_q, r_i[:, :, k], r_q[:, :, k])

                mantissa = int(block.mantissa[user, k])
                shift = int(block.shift[user, k])
                active = bool(mask >> user & 1)
                d_i = scale(c_i, mantissa, shift) if active else 0
                d_q = scale(c_q, mantissa, shift) if active else 0
                est_i[user, k] = d_i
                est_q[user, k] = d_q

                new_i, new_q = update(r_i[:, :, k], r_q[:, :, k], h_i, h_q, d_i, d_q)
                if trace is not None:
                    trace.append(dict(user=user, k=k, r_i=r_i[:, :, k].copy(), r_q=r_q[:, :, k].copy(),
                                      psum_i=psum_i, psum_q=psum_q, c_i=c_i, c_q=c_q,
                                      mantissa=mantissa, shift=shift, active=active, d_i=d_i, d_q=d_q,
                                      new_i=new_i, new_q=new_q))
                r_i[:, :, k] = new_i
                r_q[:, :, k] = new_q

    return r_i, r_q, est_i, est_q


def inverse_norm(energy):
    """Mantissa and shift closest to 2^9 / energy, normalized where the
    5-bit shift allows; halves round up."""
    if energy <= 0:
        return (1 << MANTISSA_W) - 1, 0

    best = None
    for shift in range(1 << SHIFT_W):
        mantissa = ((1 << (UPDATE_SHIFT + SCALE_SHIFT + shift + 1)) + energy) // (2 * energy)
        if mantissa >= 1 << MANTISSA_W:
            break
        best = (mantissa, shift)
    if best is None:
        return (1 << MANTISSA_W) - 1, 0
    return best


def inverse_norms(h_i, h_q):
    mantissa = np.zeros((USERS, SUBCARRIERS), dtype=np.int64)
    shift = np.zeros((USERS, SUBCARRIERS), dtype=np.int64)
    for user in range(USERS):
        for k in range(SUBCARRIERS):
            energy = int(np.sum(h_i[:, :, user, k] ** 2 + h_q[:, :, user, k] ** 2))
            mantissa[user, k], shift[user, k] = inverse_norm(energy)
    return mantissa, shift


# PACKING

def entry_index(entry):
    """(antenna, user, subcarrier) of channel bank entry e."""
    antenna = entry % ANTENNAS
    kk = entry // ANTENNAS % GROUP_SC
    user = entry // (ANTENNAS * GROUP_SC) % USERS
    group = entry // (ANTENNAS * GROUP_SC * USERS)
    return antenna, user, group * GROUP_SC + kk


def norm_index(n):
    """(user, subcarrier) of norm n."""
    kk = n % GROUP_SC
    user = n // GROUP_SC % USERS
    group = n // (GROUP_SC * USERS)
    return user, group * GROUP_SC + kk


def pack_load(block):
    words = []
    for s in range(SLICES):
        for w in range(BANK_WORDS):
            word = 0
            for j in range(3):
                a, u, k = entry_index(3 * w + j)
                entry = to_field(block.h_q[s, a, u, k], H_W) << H_W | to_field(block.h_i[s, a, u, k], H_W)
                word |= entry << (2 * H_W * j)
            words.append(word)

    for w in range(NORM_WORDS):
        word = 0
        for half in range(2):
            u, k = norm_index(2 * w + half)
            norm = int(block.shift[u, k]) << MANTISSA_W | int(block.mantissa[u, k])
            word |= norm << (32 * half)
        words.append(word)
    return words


def unpack_load(words):
    assert len(words) == LOAD_WORDS
    h_i = np.zeros((SLICES, ANTENNAS, USERS, SUBCARRIERS), dtype=np.int64)
    h_q = np.zeros((SLICES, ANTENNAS, USERS, SUBCARRIERS), dtype=np.int64)
    for s in range(SLICES):
        for w in range(BANK_WORDS):
            word = words[s * BANK_WORDS + w]
            for j in range(3):
                a, u, k = entry_index(3 * w + j)
                entry = word >> (2 * H_W * j)
                h_i[s, a, u, k] = to_signed(entry, H_W)
                h_q[s, a, u, k] = to_signed(entry >> H_W, H_W)

    mantissa = np.zeros((USERS, SUBCARRIERS), dtype=np.int64)
    shift = np.zeros((USERS, SUBCARRIERS), dtype=np.int64)
    for w in range(NORM_WORDS):
        word = words[SLICES * BANK_WORDS + w]
        for half in range(2):
            u, k = norm_index(2 * w + half)
            norm = word >> (32 * half)
            mantissa[u, k] = norm & ((1 << MANTISSA_W) - 1)
            shift[u, k] = (norm >> MANTISSA_W) & ((1 << SHIFT_W) - 1)
    return ChannelBlock(h_i, h_q, mantissa, shift)


def pack_complex(value_i, value_q):
    return to_field(value_q, 16) << 16 | to_field(value_i, 16)


def pack_symbol(r_i, r_q):
    beats = []
    for k in range(SUBCARRIERS):
        for a in range(ANTENNAS):
            beat = 0
            for s in range(SLICES):
                beat |= pack_complex(r_i[s, a, k], r_q[s, a, k]) << (32 * s)
            beats.append(beat)
    return beats


def unpack_symbol(beats):
    assert len(beats) == SYMBOL_BEATS
    r_i = np.zeros((SLICES, ANTENNAS, SUBCARRIERS), dtype=np.int64)
    r_q = np.zeros((SLICES, ANTENNAS, SUBCARRIERS), dtype=np.int64)
    for b, beat in enumerate(beats):
        k, a = divmod(b, ANTENNAS)
        for s in range(SLICES):
            lane = beat >> (32 * s)
            r_i[s, a, k] = to_signed(lane, 16)
            r_q[s, a, k] = to_signed(lane >> 16, 16)
    return r_i, r_q


def pack_estimates(est_i, est_q):
    words = []
    for k in range(SUBCARRIERS):
        for j in range(USERS // 2):
            low = pack_complex(est_i[2 * j, k], est_q[2 * j, k])
            high = pack_complex(est_i[2 * j + 1, k], est_q[2 * j + 1, k])
            words.append(high << 32 | low)
    return words


def unpack_estimates(words):
    assert len(words) == EST_WORDS
    est_i = np.zeros((USERS, SUBCARRIERS), dtype=np.int64)
    est_q = np.zeros((USERS, SUBCARRIERS), dtype=np.int64)
    for w, word in enumerate(words):
        k, j = divmod(w, USERS // 2)
        for half in range(2):
            value = word >> (32 * half)
            est_i[2 * j + half, k] = to_signed(value, 16)
            est_q[2 * j + half, k] = to_signed(value >> 16, 16)
    return est_i, est_q


# STREAM INPUT

class Receiver:
    """Alignment rules of one stream input, from a core reset on. Yields an
    event per symbol or load begun (good, dropped or incomplete) and one per
    item discarded while waiting for first. Units are numbered from
    first_index, and index is the number of the next one."""

    def __init__(self, items, length, first_index=0):
        self.items = items
        self.length = length
        self.index = first_index
        self.consumed = 0

    def __iter__(self):
        unit = None
        rb = None
        for item in self.items:
            self.consumed += 1
            if item.first:
                if unit is not None:
                    yield self.unit_event("dropped", rb)
                unit = []
                rb = item.rb
            elif unit is None:
                yield Event("discarded", None, item.rb, None)
                continue

            unit.append(item.data)
            beat = len(unit) - 1
            if beat == self.length - 1 and item.last:
                yield self.unit_event("good", rb, unit)
                unit = None
            elif beat == self.length - 1 or item.last:
                yield self.unit_event("dropped", rb)
                unit = None

        if unit is not None:
            yield self.unit_event("incomplete", rb)

    def unit_event(self, kind, rb, data=None):
        self.index += 1
        return Event(kind, self.index - 1, rb, data)


# BANK SELECTION

def newer(a, b):
    return 1 <= (a - b) % (1 << RB_W) <= (1 << (RB_W - 1)) - 1


class BankPair:
    def __init__(self):
        self.loaded = False
        self.rb = None
        self.block = None
        self.log = None


class Chip:
    """Order-level behaviour of one chip from a reset that clears the bank
    pairs: both receivers, bank selection and the sweep of every symbol that
    runs.

    resets lists the core resets alone, each as the numbers of residual and
    channel items that the chip has taken before it. Every symbol before
    that point has left the chip. The reset clears the sticky errors and
    both receivers, so a symbol or load in flight is lost and its tail is
    discarded, while the bank pairs keep their blocks.

    masks is the user mask of every block: one value for all, or a list of
    (rb, mask) with one entry per bank switch in order. USER_MASK is copied
    into the mask in use only when a block's bank pair swaps in, so a list
    entry stands for the value written before that switch and after the
    one before it."""

    def __init__(self, chn_items, rsd_items, trace=None, masks=FULL_MASK, resets=()):
        self.chn_items = chn_items
        self.rsd_items = rsd_items
        self.resets = list(resets)
        self.chn = None
        self.loads = iter(())
        self.trace = trace
        self.pairs = [BankPair(), BankPair()]
        self.live = None
        self.errors = 0
        self.symbol_log = []
        self.load_log = []
        self.discarded = {"rsd": 0, "chn": 0}
        self.rsd_out = []
        self.est_out = []
        self.schedule = None if isinstance(masks, int) else list(masks)
        self.mask = masks if isinstance(masks, int) else None
        self.block_log = []

    @property
    def idle(self):
        return 0 if self.live is None else 1 - self.live

    def fill(self):
        """Accept channel words while the idle pair is free."""
        pair = self.pairs[self.idle]
        while not pair.loaded:
            event = next(self.loads, None)
            if event is None:
                return
            if event.kind == "discarded":
                self.discarded["chn"] += 1
                self.errors |= CHN_ALIGN
                continue
            self.load_log.append([event.index, event.rb, event.kind])
            if event.kind == "dropped":
                self.errors |= CHN_ALIGN
            elif event.kind == "good":
                pair.loaded = True
                pair.rb = event.rb
                pair.block = unpack_load(event.data)
                pair.log = self.load_log[-1]
                pair.log[2] = "idle"

    def select(self, rb):
        """Bank pair for a complete symbol, or None when it is dropped."""
        while True:
            self.fill()
            live = self.pairs[self.live] if self.live is not None else None
            idle = self.pairs[self.idle]

            if live is not None and live.rb == rb:
                return live

            if idle.loaded and idle.rb == rb:
                if live is not None:
                    live.loaded = False
                self.live = self.idle
                idle.log[2] = "used"
                self.switch_mask(rb)
                return idle

            if idle.loaded and not newer(idle.rb, rb):
                idle.loaded = False
                idle.log[2] = "unused"
                self.errors |= CHN_UNUSED
                continue

            if idle.loaded or (live is not None and newer(live.rb, rb)):
                self.errors |= RSD_NOCHN
                return None

            raise Deadlock(f"symbol of RB {rb} waits for a channel load that never arrives")

    def switch_mask(self, rb):
        """Mask in use from this bank switch to the next."""
        if self.schedule is not None:
            block = len(self.block_log)
            if block >= len(self.schedule):
                raise ValueError(f"no mask is given for block {block} (RB {rb})")
            listed_rb, self.mask = self.schedule[block]
            if listed_rb != rb:
                raise ValueError(f"the mask of block {block} is given for RB {listed_rb}, but RB {rb} swaps in")
        self.block_log.append((rb, self.mask))

    def run(self):
        ends = self.resets + [(len(self.rsd_items), len(self.chn_items))]
        rsd_from, chn_from = 0, 0
        symbols, loads = 0, 0
        for number, (rsd_to, chn_to) in enumerate(ends):
            if not (rsd_from <= rsd_to <= len(self.rsd_items) and chn_from <= chn_to <= len(self.chn_items)):
                raise ValueError(f"reset after {rsd_to} residual and {chn_to} channel items is out of order")
            if number:
                self.errors = 0
            self.chn = Receiver(self.chn_items[chn_from:chn_to], LOAD_WORDS, loads)
            self.loads = iter(self.chn)
            self.rsd = Receiver(self.rsd_items[rsd_from:rsd_to], SYMBOL_BEATS, symbols)
            self.run_segment()

            # Words behind an unused block wait on chn_in_ready and are never
            # taken. Before a reset they are lost.
            self.fill()
            self.chn_blocked = chn_to - chn_from - self.chn.consumed
            if number < len(self.resets):
                for item in self.chn_items[chn_from + self.chn.consumed:chn_to]:
                    if item.first:
                        self.load_log.append([self.chn.index, item.rb, "lost"])
                        self.chn.index += 1
            symbols, loads = self.rsd.index, self.chn.index
            rsd_from, chn_from = rsd_to, chn_to

        if self.schedule is not None and len(self.schedule) != len(self.block_log):
            raise ValueError(f"masks are given for {len(self.schedule)} blocks, but {len(self.block_log)} swap in")
        return self

    def run_segment(self):
        for event in self.rsd:
            if event.kind == "discarded":
                self.discarded["rsd"] += 1
                self.errors |= RSD_ALIGN
                continue
            if event.kind != "good":
                self.symbol_log.append((event.index, event.rb, event.kind))
                if event.kind == "dropped":
                    self.errors |= RSD_ALIGN
                continue

            pair = self.select(event.rb)
            if pair is None:
                self.symbol_log.append((event.index, event.rb, "dropped"))
                continue
            self.symbol_log.append((event.index, event.rb, "kept"))

            r_i, r_q = unpack_symbol(event.data)
            symbol_trace = [] if self.trace is not None else None
            r_i, r_q, est_i, est_q = sweep(pair.block, r_i, r_q, symbol_trace, self.mask)
            if self.trace is not None:
                self.trace.append((event.index, event.rb, symbol_trace))

            for b, beat in enumerate(pack_symbol(r_i, r_q)):
                self.rsd_out.append(Item(b == 0, b == SYMBOL_BEATS - 1, event.rb, beat))
            for w, word in enumerate(pack_estimates(est_i, est_q)):
                self.est_out.append(Item(False, w == EST_WORDS - 1, event.rb, word))


# FILES

def read_items(path, width):
    items = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or fields[0] not in "01" or fields[1] not in "01" \
                or len(fields[2]) != 2 or len(fields[3]) != width // 4:
            raise ValueError(f"{path}:{number}: expected 'F L RB DATA' with {width // 4} hex digits")
        items.append(Item(fields[0] == "1", fields[1] == "1", int(fields[2], 16), int(fields[3], 16)))
    return items


def write_items(path, items, width, first=True, header=None):
    digits = width // 4
    lines = [header] if header else []
    for item in items:
        flags = f"{int(item.first)} {int(item.last)}" if first else f"{int(item.last)}"
        lines.append(f"{flags} {item.rb:02x} {item.data:0{digits}x}")
    Path(path).write_text("".join(line + "\n" for line in lines))


def read_masks(path):
    """(rb, mask) of every block from a file of 'RB MASK' lines in hex."""
    masks = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2 or len(fields[0]) != 2 or len(fields[1]) != 2:
            raise ValueError(f"{path}:{number}: expected 'RB MASK' with two hex digits each")
        masks.append((int(fields[0], 16), int(fields[1], 16)))
    return masks


def write_masks(path, masks, header=None):
    lines = [header] if header else []
    lines += [f"{rb:02x} {mask:02x}" for rb, mask in masks]
    Path(path).write_text("".join(line + "\n" for line in lines))


def read_resets(path):
    """(residual items, channel items) taken before each core reset, from
    'RSD CHN' lines in decimal."""
    resets = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            raise ValueError(f"{path}:{number}: expected 'RSD CHN' in decimal")
        resets.append((int(fields[0]), int(fields[1])))
    return resets


def write_resets(path, resets, header=None):
    lines = [header] if header else []
    lines += [f"{rsd} {chn}" for rsd, chn in resets]
    Path(path).write_text("".join(line + "\n" for line in lines))


def write_trace(path, trace):
    lines = []
    for index, rb, records in trace:
        for r in records:
            lines.append(f"symbol {index} rb {rb} user {r['user']} k {r['k']} "
                         f"c {r['c_i']} {r['c_q']} norm {r['mantissa']} {r['shift']} "
                         f"delta {r['d_i']} {r['d_q']}" + ("" if r["active"] else " masked"))
    Path(path).write_text("".join(line + "\n" for line in lines))


def run_case(folder, generator="model/cdd_model.py", trace_path=None, mask=None):
    """Expected outputs of a case folder. The user mask of each block is
    mask where given, else taken from the folder's mask.txt, else 0xFF. The
    core resets alone are those of the folder's resets.txt, if it has one. A
    folder whose residual input begins with a comment line gets one on every
    file written, naming the generator."""
    folder = Path(folder)
    chn_items = read_items(folder / "chn_in.txt", 64)
    rsd_items = read_items(folder / "rsd_in.txt", 256)
    resets = read_resets(folder / "resets.txt") if (folder / "resets.txt").exists() else []
    mask_path = folder / "mask.txt"
    listed = mask is None and mask_path.exists()
    masks = read_masks(mask_path) if listed else FULL_MASK if mask is None else mask
    with open(folder / "rsd_in.txt") as text:
        header = f"# generated by {generator}" if text.readline().startswith("#") else None
    trace = [] if trace_path else None
    chip = Chip(chn_items, rsd_items, trace, masks, resets).run()

    write_items(folder / "rsd_out.txt", chip.rsd_out, 256, header=header)
    write_items(folder / "est_out.txt", chip.est_out, 64, first=False, header=header)
    (folder / "errors.txt").write_text((header + "\n" if header else "") + f"{chip.errors:02x}\n")

    kept = sum(1 for _, _, state in chip.symbol_log if state == "kept")
    good = sum(1 for _, _, state in chip.load_log if state in ("used", "unused", "idle"))
    info = [f"generator {generator}",
            f"symbols_in {len(chip.symbol_log)}",
            f"symbols_out {kept}",
            f"loads_in {len(chip.load_log)}",
            f"loads_good {good}",
            f"rsd_in_discarded {chip.discarded['rsd']}",
            f"chn_in_discarded {chip.discarded['chn']}",
            f"chn_in_blocked {chip.chn_blocked}"]
    info += [f"symbol {index} rb {rb} {state}" for index, rb, state in chip.symbol_log]
    info += [f"load {index} rb {rb} {state}" for index, rb, state in chip.load_log]
    if listed or mask is not None:
        info += [f"block {index} rb {rb} mask {mask:02x}" for index, (rb, mask) in enumerate(chip.block_log)]
    (folder / "info.txt").write_text("".join(line + "\n" for line in info))

    if trace_path:
        write_trace(trace_path, trace)
    return chip


def main():
    parser = argparse.ArgumentParser(description="Write the expected outputs of test cases from their inputs.")
    parser.add_argument("cases", nargs="+", help="case folders holding chn_in.txt and rsd_in.txt")
    parser.add_argument("--trace", help="write c, norm and delta of every (u,k) to this file (one case only)")
    parser.add_argument("--mask", type=lambda text: int(text, 16),
                        help="USER_MASK in hex for every block, in place of the folder's mask.txt")
    args = parser.parse_args()
    if args.mask is not None and not 0 <= args.mask <= FULL_MASK:
        parser.error("--mask takes eight bits")
    if args.trace and len(args.cases) != 1:
        parser.error("--trace takes one case")

    for folder in args.cases:
        try:
            chip = run_case(folder, trace_path=args.trace, mask=args.mask)
        except (Deadlock, ValueError, OSError) as error:
            print(f"{folder}: {error}", file=sys.stderr)
            return 1
        print(f"{folder}: {len(chip.rsd_out) // SYMBOL_BEATS} symbols out, errors {chip.errors:02x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
