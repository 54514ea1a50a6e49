#!/usr/bin/env python3
"""Bit-exact reference model of the Cerise-RDOQ levels."""

import argparse
import itertools
import pathlib
import re
import sys
from dataclasses import dataclass, field

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP_RTL = ROOT / "rtl" / "cerise_rdoq.sv"

LANES = "ahvd"
LENGTHS_PER_STATE = 48
TABLE_BEATS = 3 * LENGTHS_PER_STATE
LENGTH_MAX = 63
DISTORTION_MAX = 65535
LEVEL_MAX = 127
TILE_MAX = 2048
TILE_ROW = 64
EXCHANGE_DEPTH = 32
COST_BITS = 18
DEFAULT_ENTRIES = 32
ENTRIES_MIN = 16
ENTRIES_MAX = 48
CONFIG_WORDS = 7

NODE_L = 0
NODE_ZERO = 2
NODE_NAMES = ("L", "L-1", "0")

FRAMING_ERRORS = ("ERR_START", "ERR_ORPHAN", "ERR_LONG", "ERR_LENGTH")


class CaseError(Exception):
    """A case folder that cannot be read."""


class BoundError(Exception):
    """A compare outside the cost bound of the specification."""


def rate_entries_from_rtl(path=TOP_RTL):
    if not path.exists():
        return DEFAULT_ENTRIES
    match = re.search(r"^\s*parameter\s+int\s+RATE_ENTRIES\s*=\s*(\d+)", path.read_text(), re.MULTILINE)
    if match is None:
        raise CaseError(f"{path}: no line 'parameter int RATE_ENTRIES = N'")
    return check_entries(int(match.group(1)))


def check_entries(entries):
    if not ENTRIES_MIN <= entries <= ENTRIES_MAX:
        raise CaseError(f"RATE_ENTRIES {entries} outside {ENTRIES_MIN} .. {ENTRIES_MAX}")
    return entries


# Configuration

@dataclass
class Config:
    control: int = 0x1
    step_y: int = 32
    step_u: int = 32
    step_v: int = 32
    deadzone: int = 16
    lam: int = 16
    dshift: int = 0x444

    @classmethod
    def from_registers(cls, words):
        if len(words) != CONFIG_WORDS:
            raise CaseError(f"configuration has {len(words)} words, not {CONFIG_WORDS}")
        control, step_y, step_u, step_v, deadzone, lam, dshift = words
        return cls(control & 0x3, step_y & 0xfff, step_u & 0xfff, step_v & 0xfff,
                   deadzone & 0xfff, lam & 0xff, dshift & 0xfff)

    def registers(self):
        return [self.control, self.step_y, self.step_u, self.step_v, self.deadzone, self.lam, self.dshift]

    @property
    def rdoq_enable(self):
        return bool(self.control & 0x1)

    @property
    def weight_bit(self):
        return bool(self.control & 0x2)

    def component(self, comp):
        # tu_comp 3 is taken as V
        index = min(comp, 2)
        step = (self.step_y, self.step_u, self.step_v)[index]
        shift = (self.dshift >> (4 * index)) & 0xf
        return (step or 1), shift


# Rate tables

class RateTable:
    def __init__(self, lengths, entries):
        if len(lengths) != TABLE_BEATS:
            raise CaseError(f"a table set has {len(lengths)} lengths, not {TABLE_BEATS}")
        if any(not 0 <= length <= LENGTH_MAX for length in lengths):
            raise CaseError("a code length is outside 0 .. 63")
        self.entries = check_entries(entries)
        self.vv = self.fold(lengths[0:48])
        self.vz = self.fold(lengths[48:96])
        runs = self.fold(lengths[96:144])
        self.zr = [runs[0]] + [runs[i] - runs[i - 1] for i in range(1, entries)]
        for entry in self.vv + self.vz + self.zr:
            assert -LENGTH_MAX <= entry <= LENGTH_MAX

    def fold(self, lengths):
        return list(lengths[:self.entries - 1]) + [max(lengths[self.entries - 1:])]

    def value_rate(self, after_run, magnitude):
        table = self.vz if after_run else self.vv
        return table[min(magnitude, self.entries) - 1]

    @property
    def run_start(self):
        return self.zr[0]

    def run_extension(self, run):
        return self.zr[run] if run < self.entries else 0


# Quantizer and distortion

@dataclass
class Candidates:
    level: int
    negative: bool
    saturated_quotient: bool
    magnitude: tuple
    distortion: tuple
    saturated: tuple
    valid: tuple

    def signed(self, magnitude):
        return -magnitude if self.negative else magnitude

    @property
    def signed_level(self):
        return self.signed(self.level)


def distortion(error, shift):
    value = (error * error) >> shift
    return min(value, DISTORTION_MAX), value > DISTORTION_MAX


def weighted(value, saturated, weight):
    scaled = (value * weight) >> 3
    return min(scaled, DISTORTION_MAX), saturated or scaled > DISTORTION_MAX


def quantize(coefficient, step, deadzone, shift, weight=8):
    q = step or 1
    m = abs(coefficient)
    a = m - deadzone if m > deadzone else 0
    saturated_quotient = a >= 128 * q
    level = LEVEL_MAX if saturated_quotient else a // q
    remainder = a - level * q

    if saturated_quotient:
        d_l = (DISTORTION_MAX, True)
    else:
        d_l = distortion(remainder, shift)
    d_l1 = distortion(remainder + q, shift)
    d_0 = distortion(m, shift)
    distortions = [d_l, d_l1, d_0]
    if weight != 8:
        distortions = [weighted(value, saturated, weight) for value, saturated in distortions]

    valid = (level >= 1, level >= 2 and not saturated_quotient, not saturated_quotient)
    return Candidates(level, coefficient < 0, saturated_quotient,
                      (level, max(level - 1, 0), 0),
                      tuple(value for value, _ in distortions),
                      tuple(saturated for _, saturated in distortions),
                      valid)


def tile_weights(a_coefficients):
    weights = []
    previous = 0
    for coefficient in a_coefficients:
        activity = abs(coefficient) + previous
        weights.append(15 - min(11, activity >> 8))
        previous = abs(coefficient)
    return weights


# Framing

@dataclass
class Unit:
    start: bool
    last: bool
    comp: int
    coefficients: tuple


@dataclass
class Tile:
    first: int
    count: int
    comp: int
    closed_by: str = ""

    @property
    def words(self):
        return (self.count + 7) // 8


def frame(units):
    tiles = []
    errors = set()
    open_tile = None

    def close(reason):
        open_tile.closed_by = reason
        if open_tile.count % TILE_ROW:
            errors.add("ERR_LENGTH")
        tiles.append(open_tile)

    for index, unit in enumerate(units):
        if unit.start and open_tile is not None:
            errors.add("ERR_START")
            close("start")
            open_tile = None
        if open_tile is None:
            if not unit.start:
                errors.add("ERR_ORPHAN")
            open_tile = Tile(index, 0, unit.comp)
        open_tile.count += 1
        if unit.last:
            close("last")
            open_tile = None
        elif open_tile.count == TILE_MAX:
            errors.add("ERR_LONG")
            close("long")
            open_tile = None

    if open_tile is not None:
        raise CaseError(f"the units end inside the tile that starts at unit {open_tile.first}")
    return tiles, errors


# Trellis

@dataclass
class Stats:
    compares: int = 0
    largest_difference: int = 0
    largest_spread: int = 0
    modulo_differences: list = field(default_factory=list)
    bound_failures: list = field(default_factory=list)


class Checker:
    def __init__(self, stats, lam, compare_bits, follow_modulo, strict):
        self.stats = stats
        self.lam = lam
        self.compare_bits = compare_bits
        self.follow_modulo = follow_modulo
        self.strict = strict
        self.compare_bound = DISTORTION_MAX + 252 * lam
        self.spread_bound = DISTORTION_MAX + 126 * lam

    def fail(self, where, text):
        message = f"{where}: {text}"
        if self.strict:
            raise BoundError(message)
        self.stats.bound_failures.append(message)

    def modulo_beats(self, first, second):
        if first[0] != second[0]:
            return not first[0]
        half = 1 << (self.compare_bits - 1)
        difference = (first[1] - second[1]) & ((1 << self.compare_bits) - 1)
        if difference >= half:
            difference -= 1 << self.compare_bits
        if difference != 0:
            return difference < 0
        return first[2] < second[2]

    def select(self, inputs, where, bound):
        # Inputs are (saturated, cost, order), so the lowest tuple follows the three rules.
        for first, second in itertools.combinations(inputs, 2):
            self.stats.compares += 1
            difference = abs(first[1] - second[1])
            self.stats.largest_difference = max(self.stats.largest_difference, difference)
            if difference > bound:
                self.fail(where, f"compare inputs {first[1]} and {second[1]} differ by {difference}, over {bound}")
            if first[0] == second[0] and (first < second) != self.modulo_beats(first, second):
                self.stats.modulo_differences.append(
                    f"{where}: {self.compare_bits}-bit compare of {first[1]} and {second[1]} differs from the exact one")

        if not self.follow_modulo:
            return min(inputs)

        # Following a narrower compare shows what a design with too few cost bits would write.
        winner = inputs[0]
        for challenger in inputs[1:]:
            if self.modulo_beats(challenger, winner):
                winner = challenger
        return winner

    def spread(self, costs, where):
        spread = max(costs) - min(costs)
        self.stats.largest_spread = max(self.stats.largest_spread, spread)
        if spread > self.spread_bound:
            self.fail(where, f"survivor spread {spread} over {self.spread_bound}")


def branch_rate(table, candidates, node, predecessor, run):
    after_run = predecessor == NODE_ZERO
    if node == NODE_ZERO:
        return table.run_extension(run) if after_run else table.run_start
    return table.value_rate(after_run, candidates.magnitude[node])


def next_run(table, node, predecessor, run):
    if node != NODE_ZERO:
        return 0
    if predecessor == NODE_ZERO:
        return min(run + 1, table.entries)
    return 1


def run_trellis(candidates, table, checker, where, trace=None):
    """Decisions and best node of every unit of one lane's tile."""
    # The start node stands at index 0, a value node of cost 0 that is not saturated.
    previous = [(0, False, 0), None, None]
    decisions = []
    best_nodes = []

    for index, unit in enumerate(candidates):
        here = f"{where} unit {index}"
        current = [None, None, None]
        choice = [None, None, None]
        inputs_of = [None, None, None]

        for node in range(3):
            if not unit.valid[node]:
                continue
            inputs = []
            for predecessor, state in enumerate(previous):
                if state is None:
                    continue
                cost, saturated, run = state
                rate = branch_rate(table, unit, node, predecessor, run)
                inputs.append((saturated or unit.saturated[node],
                               cost + unit.distortion[node] + checker.lam * rate,
                               predecessor))
            saturated, cost, predecessor = checker.select(inputs, f"{here} node {NODE_NAMES[node]}",
                                                          checker.compare_bound)
            current[node] = (cost, saturated, next_run(table, node, predecessor, previous[predecessor][2]))
            choice[node] = predecessor
            inputs_of[node] = inputs

        # A saturated node is dropped while any valid node is not saturated.
        if any(state is not None and not state[1] for state in current):
            current = [state if state is not None and not state[1] else None for state in current]
            choice = [choice[node] if current[node] is not None else None for node in range(3)]

        survivors = [(state[1], state[0], node) for node, state in enumerate(current) if state is not None]
        checker.spread([cost for _, cost, _ in survivors], here)
        best = checker.select(survivors, f"{here} best node", checker.spread_bound)[2]

        decisions.append(choice)
        best_nodes.append(best)
        if trace is not None:
            trace.append({"nodes": current, "choice": choice, "inputs": inputs_of, "best": best})
        previous = current

    return decisions, best_nodes


def commit(candidates, decisions, best_nodes):
    """Levels of one lane's tile, word w from the best node at unit 8w + 31 or at the close."""
    # Tracing the decisions back at most 31 units reads what a 32-deep register exchange holds.
    count = len(candidates)
    levels = [None] * count
    for word in range((count + 7) // 8):
        first = 8 * word
        end = min(first + EXCHANGE_DEPTH - 1, count - 1)
        node = best_nodes[end]
        for index in range(end, first - 1, -1):
            if index < first + 8:
                levels[index] = candidates[index].signed(candidates[index].magnitude[node])
            node = decisions[index][node]
    return levels


def path_cost(candidates, table, lam, nodes):
    """Exact cost of a given node path through one lane's tile."""
    cost = 0
    predecessor = NODE_L
    run = 0
    for unit, node in zip(candidates, nodes):
        if not unit.valid[node]:
            raise ValueError(f"node {NODE_NAMES[node]} is not valid")
        cost += unit.distortion[node] + lam * branch_rate(table, unit, node, predecessor, run)
        run = next_run(table, node, predecessor, run)
        predecessor = node
    return cost


# Case model

@dataclass
class Case:
    config: list
    tables: list
    units: list


@dataclass
class Result:
    levels: list
    tiles: list
    errors: set
    stats: Stats
    traces: dict


def lane_candidates(case, tile, lane, config, weight_enable):
    units = case.units[tile.first:tile.first + tile.count]
    step, shift = config.component(tile.comp)
    if weight_enable and config.weight_bit:
        weights = tile_weights([unit.coefficients[0] for unit in units])
    else:
        weights = [8] * len(units)
    return [quantize(unit.coefficients[lane], step, config.deadzone, shift, weight)
            for unit, weight in zip(units, weights)]


def run_case(case, entries, weight_enable=False, compare_bits=COST_BITS, follow_modulo=False,
             strict=True, trace=False):
    config = Config.from_registers(case.config)
    tables = [None if lengths is None else RateTable(lengths, entries) for lengths in case.tables]
    tiles, errors = frame(case.units)
    stats = Stats()
    checker = Checker(stats, config.lam, compare_bits, follow_modulo, strict)
    levels = [[0, 0, 0, 0] for _ in case.units]
    traces = {}

    for tile_index, tile in enumerate(tiles):
        for lane in range(4):
            candidates = lane_candidates(case, tile, lane, config, weight_enable)
            if config.rdoq_enable and tables[lane] is not None:
                lane_trace = [] if trace else None
                where = f"lane {LANES[lane]} tile {tile_index}"
                decisions, best_nodes = run_trellis(candidates, tables[lane], checker, where, lane_trace)
                lane_levels = commit(candidates, decisions, best_nodes)
                if trace:
                    traces[tile_index, lane] = lane_trace
            else:
                lane_levels = [unit.signed_level for unit in candidates]
            for offset, level in enumerate(lane_levels):
                levels[tile.first + offset][lane] = level

    return Result(levels, tiles, errors, stats, traces)


# Vector files

def read_hex(path, digits):
    if not path.exists():
        raise CaseError(f"{path}: missing")
    values = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not re.fullmatch(f"[0-9a-fA-F]{{{digits}}}", text):
            raise CaseError(f"{path}:{number}: not {digits} hex digits: {line!r}")
        values.append(int(text, 16))
    return values


def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def encode_unit(unit):
    word = (int(unit.start) << 59) | (int(unit.last) << 58) | ((unit.comp & 0x3) << 56)
    for lane, coefficient in enumerate(unit.coefficients):
        if not -8192 <= coefficient <= 8191:
            raise ValueError(f"coefficient {coefficient} is not 14-bit signed")
        word |= (coefficient & 0x3fff) << (42 - 14 * lane)
    return f"{word:016x}"


def decode_unit(word):
    if word >> 60:
        raise CaseError(f"unit {word:016x} has bits set above bit 59")
    coefficients = tuple(signed((word >> (42 - 14 * lane)) & 0x3fff, 14) for lane in range(4))
    return Unit(bool(word >> 59 & 1), bool(word >> 58 & 1), word >> 56 & 0x3, coefficients)


def encode_levels(levels):
    return "".join(f"{level & 0xff:02x}" for level in levels)


def read_case(folder):
    folder = pathlib.Path(folder)
    config = read_hex(folder / "config.hex", 8)
    if len(config) != CONFIG_WORDS:
        raise CaseError(f"{folder}/config.hex: {len(config)} lines, not {CONFIG_WORDS}")
    lengths = read_hex(folder / "tables.hex", 2)
    if len(lengths) != 4 * TABLE_BEATS:
        raise CaseError(f"{folder}/tables.hex: {len(lengths)} lines, not {4 * TABLE_BEATS}")
    tables = [lengths[lane * TABLE_BEATS:(lane + 1) * TABLE_BEATS] for lane in range(4)]
    units = [decode_unit(word) for word in read_hex(folder / "units.hex", 16)]
    count = read_hex(folder / "count.hex", 8)
    if count != [len(units)]:
        raise CaseError(f"{folder}/count.hex: {count} does not match {len(units)} units")
    return Case(config, tables, units)


def read_levels(folder):
    words = read_hex(pathlib.Path(folder) / "levels.hex", 8)
    return [[signed(word >> (24 - 8 * lane) & 0xff, 8) for lane in range(4)] for word in words]


def write_case(folder, case, levels):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "config.hex").write_text("".join(f"{word:08x}\n" for word in case.config))
    (folder / "tables.hex").write_text("".join(f"{length:02x}\n" for lane in case.tables for length in lane))
    (folder / "units.hex").write_text("".join(encode_unit(unit) + "\n" for unit in case.units))
    (folder / "count.hex").write_text(f"{len(case.units):08x}\n")
    write_levels(folder, levels)


def write_levels(folder, levels):
    (pathlib.Path(folder) / "levels.hex").write_text("".join(encode_levels(unit) + "\n" for unit in levels))


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Check or write the levels of a Cerise-RDOQ case.")
    parser.add_argument("case", help="case folder, for example tests/cases/r1_merge_keep")
    parser.add_argument("--write", action="store_true", help="write levels.hex instead of checking it")
    parser.add_argument("--entries", type=int, help="RATE_ENTRIES (default: the RTL's default)")
    parser.add_argument("--weight", action="store_true", help="final revision: weighting where CONTROL.WEIGHT_EN is set")
    args = parser.parse_args(argv)

    try:
        entries = check_entries(args.entries) if args.entries else rate_entries_from_rtl()
        case = read_case(args.case)
        result = run_case(case, entries, weight_enable=args.weight)
    except (CaseError, BoundError) as error:
        print(f"FAIL {args.case}: {error}")
        return 1

    stats = result.stats
    print(f"{args.case}: {len(case.units)} units, {len(result.tiles)} tiles, RATE_ENTRIES {entries}, "
          f"largest compare difference {stats.largest_difference}, largest spread {stats.largest_spread}")
    if stats.modulo_differences:
        for line in stats.modulo_differences[:10]:
            print(f"  {line}")
        print(f"FAIL {args.case}: {len(stats.modulo_differences)} compares differ in {COST_BITS} bits")
        return 1

    if args.write:
        write_levels(args.case, result.levels)
        print(f"wrote {args.case}/levels.hex")
        return 0

    try:
        expected = read_levels(args.case)
    except CaseError as error:
        print(f"FAIL {args.case}: {error}")
        return 1
    if len(expected) != len(result.levels):
        print(f"FAIL {args.case}: levels.hex has {len(expected)} lines for {len(result.levels)} units")
        return 1

    tile_of = {}
    for tile_index, tile in enumerate(result.tiles):
        for offset in range(tile.count):
            tile_of[tile.first + offset] = (tile_index, offset)
    mismatches = [(index, lane) for index, (file_levels, model_levels) in enumerate(zip(expected, result.levels))
                  for lane in range(4) if file_levels[lane] != model_levels[lane]]
    for index, lane in mismatches[:10]:
        tile_index, offset = tile_of[index]
        print(f"  unit {index} (tile {tile_index} unit {offset}) lane {LANES[lane]}: "
              f"file {expected[index][lane]}, model {result.levels[index][lane]}")
    if mismatches:
        print(f"FAIL {args.case}: {len(mismatches)} of {4 * len(expected)} levels differ")
        return 1
    print(f"PASS {args.case}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
