#!/usr/bin/env python3
import sys
from dataclasses import dataclass, field

# SIZES
PES_PER_TILE = 24
TILES = 12
BAND_WIDTH = TILES * PES_PER_TILE
CHUNK_DIAGONALS = 512
MOVE_LAG = 5

# The engine sees a Z-drop a few anti-diagonals late and sweeps on meanwhile, writing their traceback words.
DROP_OVERRUN = 16

# BASE CODES
CODE_N = 4
CODE_BOUNDARY = 6
CODE_OUTSIDE = 7

RIGHT = 0
DOWN = 1

OP_M = 0
OP_I = 1
OP_D = 2
OP_NAMES = "MID"

REASON_CUT = 0
REASON_TARGET = 1
REASON_ZDROP = 2
REASON_RESET = 3
REASON_NAMES = ("cut", "target", "zdrop", "reset")

KIND_DESCRIPTOR = 1
KIND_BASE = 2

STATE_H = 0
STATE_E = 1
STATE_F = 2

# REGISTER ADDRESSES
ADDRESS_CONTROL = 0x000
ADDRESS_ENGINE_ID = 0x004
ADDRESS_SCORE = 0x008
ADDRESS_AMBIGUOUS = 0x00C
ADDRESS_ZDROP = 0x010
ADDRESS_STATUS = 0x014

SCORE_RESET = 0x02040402
AMBIGUOUS_RESET = 1
ZDROP_RESET = 400

STATUS_OVERFLOW = 1 << 0
STATUS_DESC_ERROR = 1 << 1
STATUS_REFUSED = 1 << 2


class SpecificationError(Exception):
    """A case that the specification's rules do not cover."""


def wrap24(value):
    value &= 0xFFFFFF
    return value - 0x1000000 if value & 0x800000 else value


def sat6(value):
    if value > 31:
        return 31
    if value < -32:
        return -32
    return value


def feed_base_code(code):
    return CODE_N if code >= 4 else code


# SCORING


@dataclass(frozen=True)
class Scoring:
    match: int = 2
    mismatch: int = 4
    gap_open: int = 4
    gap_extend: int = 2
    ambiguous: int = 1
    zdrop: int = 400

    @classmethod
    def from_registers(cls, score, ambiguous, zdrop):
        return cls(match=score & 31,
                   mismatch=(score >> 8) & 31,
                   gap_open=(score >> 16) & 31,
                   gap_extend=(score >> 24) & 31,
                   ambiguous=ambiguous & 31,
                   zdrop=zdrop & 0xFFFF)

    def score_register(self):
        return self.match | self.mismatch << 8 | self.gap_open << 16 | self.gap_extend << 24

    def legal(self):
        fields = (self.match, self.mismatch, self.gap_open, self.gap_extend, self.ambiguous)
        if any(value < 0 or value > 31 for value in fields):
            return False
        if self.zdrop < 0 or self.zdrop > 0xFFFF:
            return False
        return self.match + self.gap_open + self.gap_extend <= 31

    def pair_table(self):
        # Codes 6 and 7 never score a pair that reaches a result; they take the N penalty.
        table = []
        for query_code in range(8):
            row = []
            for reference_code in range(8):
                if query_code >= 4 or reference_code >= 4:
                    row.append(-self.ambiguous)
                elif query_code == reference_code:
                    row.append(self.match)
                else:
                    row.append(-self.mismatch)
            table.append(row)
        return table


# REGISTER FILE


class Registers:
    def __init__(self):
        self.enable = 0
        self.armed = 0
        self.engine_id = 0
        self.score = SCORE_RESET
        self.ambiguous = AMBIGUOUS_RESET
        self.zdrop = ZDROP_RESET
        self.sticky = 0

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDRESS_CONTROL:
            self.enable = data & 1
            if data & 2:
                self.armed = 1
        elif address == ADDRESS_ENGINE_ID:
            self.engine_id = data & 31
        elif address == ADDRESS_SCORE:
            value = data & 0x1F1F1F1F
            match = value & 31
            gap_open = (value >> 16) & 31
            gap_extend = (value >> 24) & 31
            if match + gap_open + gap_extend > 31:
                self.sticky |= STATUS_REFUSED
            else:
                self.score = value
        elif address == ADDRESS_AMBIGUOUS:
            self.ambiguous = data & 31
        elif address == ADDRESS_ZDROP:
            self.zdrop = data & 0xFFFF
        elif address == ADDRESS_STATUS:
            self.sticky &= ~(data & (STATUS_OVERFLOW | STATUS_DESC_ERROR | STATUS_REFUSED))

    def read(self, address):
        if address == ADDRESS_CONTROL:
            return self.enable
        if address == ADDRESS_ENGINE_ID:
            return self.engine_id
        if address == ADDRESS_SCORE:
            return self.score
        if address == ADDRESS_AMBIGUOUS:
            return self.ambiguous
        if address == ADDRESS_ZDROP:
            return self.zdrop
        if address == ADDRESS_STATUS:
            return self.sticky | self.armed << 4
        return 0

    def scoring(self):
        return Scoring.from_registers(self.score, self.ambiguous, self.zdrop)


# FEED WORDS


@dataclass(frozen=True)
class Descriptor:
    tag: int
    query_length: int
    reference_length: int
    start_score: int
    word_count: int

    def legal(self):
        if not 1 <= self.word_count <= 256:
            return False
        limit = 21 * self.word_count
        return 1 <= self.query_length <= limit and 1 <= self.reference_length <= limit


def feed_kind(word):
    return (word >> 126) & 3


def encode_descriptor(tag, query_length, reference_length, start_score, word_count):
    word = KIND_DESCRIPTOR << 126
    word |= (tag & 0xFF) << 118
    word |= (query_length & 0x1FFF) << 105
    word |= (reference_length & 0x1FFF) << 92
    word |= (start_score & 0xFFFFFF) << 68
    word |= (word_count & 0x1FF) << 59
    return word


def decode_descriptor(word):
    return Descriptor(tag=(word >> 118) & 0xFF,
                      query_length=(word >> 105) & 0x1FFF,
                      reference_length=(word >> 92) & 0x1FFF,
                      start_score=wrap24((word >> 68) & 0xFFFFFF),
                      word_count=(word >> 59) & 0x1FF)


def encode_base_word(query_codes, reference_codes):
    query_bits = 0
    reference_bits = 0
    for slot in range(21):
        query_bits |= (query_codes[slot] & 7) << (3 * slot)
        reference_bits |= (reference_codes[slot] & 7) << (3 * slot)
    return KIND_BASE << 126 | reference_bits << 63 | query_bits


def decode_base_word(word):
    query_codes = [(word >> (3 * slot)) & 7 for slot in range(21)]
    reference_codes = [(word >> (63 + 3 * slot)) & 7 for slot in range(21)]
    return query_codes, reference_codes


def encode_job(tag, query, reference, start_score, word_count=None, padding=None):
    """Feed words of a job; padding gives the codes written past a sequence end."""
    needed = (max(len(query), len(reference)) + 20) // 21
    if word_count is None:
        word_count = needed
    words = [encode_descriptor(tag, len(query), len(reference), start_score, word_count)]
    for index in range(word_count):
        query_codes = []
        reference_codes = []
        for slot in range(21):
            position = 21 * index + slot
            fill = padding(position) if padding else 0
            query_codes.append(query[position] if position < len(query) else fill)
            reference_codes.append(reference[position] if position < len(reference) else fill)
        words.append(encode_base_word(query_codes, reference_codes))
    return words


# RESULT WORDS


def cigar_word(tag, operation, length, branch=False, second=None):
    word = 1 << 62 | (tag & 0xFF) << 54 | operation << 52 | length << 42 | int(branch) << 41
    if second is not None:
        second_branch, second_operation, second_length = second
        word |= second_operation << 39 | second_length << 29 | int(second_branch) << 28
    return word


def status_word(tag, reason, query_position, reference_position, score):
    last = 0 if reason == REASON_CUT else 1
    word = 2 << 62 | (tag & 0xFF) << 54 | reason << 51
    word |= query_position << 38 | reference_position << 25 | last << 24
    return word | (score & 0xFFFFFF)


def maximum_word(tag, query_position, reference_position, score):
    word = 3 << 62 | (tag & 0xFF) << 54
    return word | query_position << 38 | reference_position << 25 | (score & 0xFFFFFF)


def describe_result_word(word):
    kind = (word >> 62) & 3
    tag = (word >> 54) & 0xFF
    if kind == 1:
        text = "cigar tag %02x %d%s" % (tag, (word >> 42) & 0x3FF, OP_NAMES[(word >> 52) & 3])
        text += " branch" if (word >> 41) & 1 else ""
        if (word >> 29) & 0x3FF:
            text += ", %d%s" % ((word >> 29) & 0x3FF, OP_NAMES[(word >> 39) & 3])
            text += " branch" if (word >> 28) & 1 else ""
        return text
    position = "(%d,%d)" % ((word >> 38) & 0x1FFF, (word >> 25) & 0x1FFF)
    score = wrap24(word & 0xFFFFFF)
    if kind == 2:
        reason = REASON_NAMES[(word >> 51) & 7] if (word >> 51) & 7 < 4 else "?"
        return "status tag %02x %s end %s score %d last %d" % (tag, reason, position, score, (word >> 24) & 1)
    if kind == 3:
        return "maximum tag %02x %s score %d" % (tag, position, score)
    return "reserved %016x" % word


# STATISTICS


@dataclass
class Counters:
    chunks: int = 0
    diagonals: int = 0
    cycles: int = 0
    move_right: int = 0
    move_down: int = 0
    forced_right: int = 0
    forced_down: int = 0
    lag_right: int = 0
    edge_right: int = 0
    edge_down: int = 0
    edge_ties: int = 0
    candidate_ties: int = 0
    diagonal_vertical_ties: int = 0
    diagonal_horizontal_ties: int = 0
    vertical_horizontal_ties: int = 0
    extension_ties: int = 0
    best_ties: int = 0
    boundary_cells: int = 0
    saturated_valid: int = 0
    wrapped_scores: int = 0
    range_violations: int = 0
    ambiguous_pairs: int = 0
    longest_run: int = 0
    runs: int = 0
    reasons: dict = field(default_factory=dict)

    def add(self, other):
        for name, value in vars(other).items():
            if name == "reasons":
                for reason, count in value.items():
                    self.reasons[reason] = self.reasons.get(reason, 0) + count
            elif name == "longest_run":
                self.longest_run = max(self.longest_run, value)
            else:
                setattr(self, name, getattr(self, name) + value)


# PE ARRAY


class Band:
    """The PE array of one chunk: W PEs, each with its own registers, shifted by every move."""

    def __init__(self, scoring, query, reference, origin, start_score, width=BAND_WIDTH, counters=None):
        self.scoring = scoring
        self.query = query
        self.reference = reference
        self.query_origin, self.reference_origin = origin
        self.query_span = len(query) - self.query_origin
        self.reference_span = len(reference) - self.reference_origin
        self.start_score = start_score
        self.width = width
        self.counters = counters if counters is not None else Counters()
        self.pairs = scoring.pair_table()
        self.gap_reset = -(scoring.gap_open + scoring.gap_extend)
        self.top = 0
        self.previous_move = RIGHT

        # Values driven into the band ends for the missing neighbour; every candidate that reads them is excluded.
        self.edge_v = 0
        self.edge_x = self.gap_reset
        self.edge_u = 0
        self.edge_y = self.gap_reset

        self.query_code = [CODE_BOUNDARY] + [self.query_code_at(row) for row in range(1, width)]
        self.reference_code = [CODE_BOUNDARY] + [CODE_OUTSIDE] * (width - 1)
        self.u = [0] * width
        self.v = [0] * width
        self.x = [self.gap_reset] * width
        self.y = [self.gap_reset] * width
        self.score = [wrap24(start_score)] * width

    def query_code_at(self, row):
        if row == 0:
            return CODE_BOUNDARY
        if row > self.query_span:
            return CODE_OUTSIDE
        return feed_base_code(self.query[self.query_origin + row - 1])

    def reference_code_at(self, column):
        if column == 0:
            return CODE_BOUNDARY
        if column < 0 or column > self.reference_span:
            return CODE_OUTSIDE
        return feed_base_code(self.reference[self.reference_origin + column - 1])

    def boundary_score(self, diagonal):
        if diagonal == 0:
            return wrap24(self.start_score)
        return wrap24(self.start_score - self.scoring.gap_open - diagonal * self.scoring.gap_extend)

    def edges(self):
        first_valid = self.query_code[0] != CODE_OUTSIDE and self.reference_code[0] != CODE_OUTSIDE
        last_valid = self.query_code[-1] != CODE_OUTSIDE and self.reference_code[-1] != CODE_OUTSIDE
        return first_valid, self.score[0], last_valid, self.score[-1]

    def step(self, diagonal, move):
        """Compute anti-diagonal d after the move into it. Returns traceback bits, validity and the best cell."""
        width = self.width
        last = width - 1
        scoring = self.scoring
        gap_open = scoring.gap_open
        gap_extend = scoring.gap_extend
        gap_reset = self.gap_reset
        upper_bound = scoring.match + gap_open + gap_extend
        counters = self.counters

        # NEIGHBOUR SELECT
        if move == RIGHT:
            query_code = self.query_code
            reference_code = [self.reference_code_at(diagonal - self.top)] + self.reference_code[:-1]
            v_up = [self.edge_v] + self.v[:-1]
            x_up = [self.edge_x] + self.x[:-1]
            u_left = self.u
            y_left = self.y
        else:
            self.top += 1
            query_code = self.query_code[1:] + [self.query_code_at(self.top + last)]
            reference_code = self.reference_code
            v_up = self.v
            x_up = self.x
            u_left = self.u[1:] + [self.edge_u]
            y_left = self.y[1:] + [self.edge_y]

        # BAND EDGE EXCLUSIONS
        diagonal_edge = -1
        vertical_edge = -1
        horizontal_edge = -1
        if move == RIGHT:
            vertical_edge = 0
            if self.previous_move == RIGHT:
                diagonal_edge = 0
        else:
            horizontal_edge = last
            if self.previous_move == DOWN:
                diagonal_edge = last

        boundary = self.boundary_score(diagonal)
        pairs = self.pairs
        old_score = self.score
        new_u = [0] * width
        new_v = [0] * width
        new_x = [gap_reset] * width
        new_y = [gap_reset] * width
        new_score = [0] * width
        traceback = [0] * width
        valid = [False] * width
        best_index = -1
        best_score = 0
        best_ties = 0

        for k in range(width):
            query_base = query_code[k]
            reference_base = reference_code[k]
            cell_valid = query_base != CODE_OUTSIDE and reference_base != CODE_OUTSIDE

            # ANCHOR
            if query_base == CODE_BOUNDARY and reference_base == CODE_BOUNDARY:
                new_score[k] = boundary
                valid[k] = cell_valid
                continue

            # CANDIDATES
            diagonal_ok = query_base != CODE_BOUNDARY and reference_base != CODE_BOUNDARY and k != diagonal_edge
            vertical_ok = query_base != CODE_BOUNDARY and k != vertical_edge
            horizontal_ok = reference_base != CODE_BOUNDARY and k != horizontal_edge
            cd = pairs[query_base][reference_base]
            ce = x_up[k] + v_up[k]
            cf = y_left[k] + u_left[k]

            # MAXIMUM, DIAGONAL FIRST
            if diagonal_ok:
                z = cd
                source = 0
            elif vertical_ok:
                z = ce
                source = 1
            elif horizontal_ok:
                z = cf
                source = 2
            else:
                if cell_valid:
                    raise SpecificationError("valid cell without a candidate at d=%d PE %d" % (diagonal, k))
                z = cd
                source = 0
            if vertical_ok and ce > z:
                z = ce
                source = 1
            if horizontal_ok and cf > z:
                z = cf
                source = 2

            # DIFFERENCES
            u_wide = z - v_up[k]
            v_wide = z - u_left[k]
            u = sat6(u_wide)
            v = sat6(v_wide)
            extend_x = vertical_ok and ce - z + gap_open > 0
            extend_y = horizontal_ok and cf - z + gap_open > 0
            new_u[k] = u
            new_v[k] = v
            if extend_x:
                new_x[k] = ce - z - gap_extend
            if extend_y:
                new_y[k] = cf - z - gap_extend

            # SCORE
            if query_base == CODE_BOUNDARY or reference_base == CODE_BOUNDARY:
                score = boundary
            elif move == RIGHT:
                score = wrap24(old_score[k] + v)
            else:
                score = wrap24(old_score[k] + u)
            new_score[k] = score

            if not cell_valid:
                continue
            valid[k] = True
            traceback[k] = extend_y << 3 | extend_x << 2 | source

            # BEST CELL, LOWEST PE FIRST
            if best_index < 0 or score > best_score:
                best_index = k
                best_score = score
                best_ties = 0
            elif score == best_score:
                best_ties += 1

            # COVERAGE AND RANGE CHECKS
            if query_base == CODE_BOUNDARY or reference_base == CODE_BOUNDARY:
                counters.boundary_cells += 1
                if boundary != self.start_score - gap_open - diagonal * gap_extend:
                    counters.wrapped_scores += 1
            elif old_score[k] + (v if move == RIGHT else u) != score:
                counters.wrapped_scores += 1
            if query_base == CODE_N or reference_base == CODE_N:
                counters.ambiguous_pairs += 1
            if diagonal_ok and vertical_ok and cd == ce:
                counters.diagonal_vertical_ties += 1
            if diagonal_ok and horizontal_ok and cd == cf:
                counters.diagonal_horizontal_ties += 1
            if vertical_ok and horizontal_ok and ce == cf:
                counters.vertical_horizontal_ties += 1
            if (vertical_ok and ce == z and source != 1) or (horizontal_ok and cf == z and source != 2):
                counters.candidate_ties += 1
            if (vertical_ok and ce - z + gap_open == 0) or (horizontal_ok and cf - z + gap_open == 0):
                counters.extension_ties += 1
            if vertical_ok:
                if u != u_wide:
                    counters.saturated_valid += 1
                if u_wide < gap_reset or u_wide > upper_bound:
                    counters.range_violations += 1
            if horizontal_ok:
                if v != v_wide:
                    counters.saturated_valid += 1
                if v_wide < gap_reset or v_wide > upper_bound:
                    counters.range_violations += 1

        self.query_code = query_code
        self.reference_code = reference_code
        self.u = new_u
        self.v = new_v
        self.x = new_x
        self.y = new_y
        self.score = new_score
        self.previous_move = move
        counters.best_ties += best_ties
        return traceback, valid, best_index, best_score


# CHUNK AND JOB


@dataclass
class ChunkRecord:
    origin: tuple
    start_score: int
    diagonals: int
    reason: int
    end: tuple
    score: int
    operations: list
    runs: list
    moves: list
    branch: list
    ordered_runs: list
    drops: list
    bests: list
    words: list = field(default_factory=list)


@dataclass
class JobRecord:
    descriptor: Descriptor
    scoring: Scoring
    chunks: list
    results: list
    maximum: tuple
    counters: Counters


class JobRunner:
    band_class = Band

    def __init__(self, scoring, width=BAND_WIDTH):
        self.scoring = scoring
        self.width = width

    def next_move(self, band, diagonal, edge_history, counters):
        top = band.top
        if top + self.width - 1 >= band.query_span:
            counters.forced_right += 1
            return RIGHT
        if diagonal - 1 - top >= band.reference_span:
            counters.forced_down += 1
            return DOWN
        if diagonal - MOVE_LAG < 1:
            counters.lag_right += 1
            return RIGHT
        first_valid, first_score, last_valid, last_score = edge_history[diagonal - MOVE_LAG]
        if not first_valid or not last_valid:
            counters.lag_right += 1
            return RIGHT
        if first_score > last_score:
            counters.edge_right += 1
            return RIGHT
        if first_score == last_score:
            counters.edge_ties += 1
        counters.edge_down += 1
        return DOWN

    def walk(self, traceback, valid, moves, end_diagonal, end_index):
        operations = []
        diagonal = end_diagonal
        index = end_index
        state = STATE_H
        while diagonal > 0:
            if index < 0 or index >= self.width:
                raise SpecificationError("walk left the band at d=%d PE %d" % (diagonal, index))
            if not valid[diagonal][index]:
                raise SpecificationError("walk reached an invalid cell at d=%d PE %d" % (diagonal, index))
            bits = traceback[diagonal][index]
            down = moves[diagonal]
            if state == STATE_E and bits & 4:
                step = OP_I
            elif state == STATE_F and bits & 8:
                step = OP_D
            else:
                step = bits & 3
                if step == 3:
                    raise SpecificationError("source code 3 at d=%d PE %d" % (diagonal, index))
            operations.append(step)
            if step == OP_M:
                index += down + moves[diagonal - 1] - 1
                diagonal -= 2
                state = STATE_H
            elif step == OP_I:
                index += down - 1
                diagonal -= 1
                state = STATE_E
            else:
                index += down
                diagonal -= 1
                state = STATE_F
        if diagonal != 0 or index != 0:
            raise SpecificationError("walk ended at d=%d PE %d, not at the anchor" % (diagonal, index))
        return operations

    def walk_heads(self, traceback, valid, moves, end_diagonal, end_index, branch_start):
        """Main walk and branch, one anti-diagonal at a time, with their runs in the order in which they close.

        The branch starts on its anti-diagonal in state H and stops when it stands in the main walk's cell and
        state on the same anti-diagonal, or at the anchor. A run closes when its head takes a different
        operation, when the branch stops, or at the anchor. On one anti-diagonal a branch that stops there sends
        its last run before the main walk steps; otherwise the main run goes first. The specification leaves this
        interleaving free; the engine sends the same order.
        """
        heads = [{"diagonal": end_diagonal, "index": end_index, "state": STATE_H, "run": None, "live": True}]
        if branch_start is not None:
            heads.append({"diagonal": branch_start[0], "index": branch_start[1], "state": STATE_H, "run": None,
                          "live": False, "waiting": True})
        operations = [[], []]
        ordered = []

        def close(number):
            run = heads[number]["run"]
            if run is not None:
                ordered.append((number == 1, run[0], run[1]))
                heads[number]["run"] = None

        for row in range(end_diagonal, 0, -1):
            main = heads[0]
            if len(heads) > 1 and heads[1].get("waiting") and heads[1]["diagonal"] == row:
                heads[1]["waiting"] = False
                heads[1]["live"] = True
            merged = (len(heads) > 1 and heads[1]["live"] and
                      (main["diagonal"], main["index"], main["state"]) ==
                      (heads[1]["diagonal"], heads[1]["index"], heads[1]["state"]))
            for number, head in enumerate(heads):
                if not head["live"]:
                    continue
                if number == 1 and merged:
                    close(1)
                    head["live"] = False
                    continue
                if head["diagonal"] != row:
                    continue
                step = self.walk_step(traceback, valid, moves, head)
                operations[number].append(step)
                if head["run"] is not None and head["run"][0] == step:
                    head["run"][1] += 1
                else:
                    close(number)
                    head["run"] = [step, 1]
        close(0)
        if len(heads) > 1 and heads[1]["live"]:
            close(1)
            if heads[1]["diagonal"] != 0 or heads[1]["index"] != 0:
                raise SpecificationError("branch ended at d=%d PE %d, not at the anchor"
                                         % (heads[1]["diagonal"], heads[1]["index"]))
        if heads[0]["diagonal"] != 0 or heads[0]["index"] != 0:
            raise SpecificationError("walk ended at d=%d PE %d, not at the anchor"
                                     % (heads[0]["diagonal"], heads[0]["index"]))
        return operations[0], operations[1], ordered

    def walk_step(self, traceback, valid, moves, head):
        diagonal = head["diagonal"]
        index = head["index"]
        state = head["state"]
        if index < 0 or index >= self.width:
            raise SpecificationError("walk left the band at d=%d PE %d" % (diagonal, index))
        if not valid[diagonal][index]:
            raise SpecificationError("walk reached an invalid cell at d=%d PE %d" % (diagonal, index))
        bits = traceback[diagonal][index]
        down = moves[diagonal]
        if state == STATE_E and bits & 4:
            step = OP_I
        elif state == STATE_F and bits & 8:
            step = OP_D
        else:
            step = bits & 3
            if step == 3:
                raise SpecificationError("source code 3 at d=%d PE %d" % (diagonal, index))
        if step == OP_M:
            head["index"] = index + down + moves[diagonal - 1] - 1
            head["diagonal"] = diagonal - 2
            head["state"] = STATE_H
        elif step == OP_I:
            head["index"] = index + down - 1
            head["diagonal"] = diagonal - 1
            head["state"] = STATE_E
        else:
            head["index"] = index + down
            head["diagonal"] = diagonal - 1
            head["state"] = STATE_F
        return step

    @staticmethod
    def runs(operations):
        runs = []
        for operation in operations:
            if runs and runs[-1][0] == operation:
                runs[-1][1] += 1
            else:
                runs.append([operation, 1])
        return [tuple(run) for run in runs]

    def run_chunk(self, query, reference, origin, start_score, job_state, counters):
        scoring = self.scoring
        width = self.width
        band = self.band_class(scoring, query, reference, origin, start_score, width, counters)
        target_diagonal = band.query_span + band.reference_span
        last_diagonal = min(CHUNK_DIAGONALS, target_diagonal)

        traceback = [None]
        valid = [[True] + [False] * (width - 1)]
        moves = [RIGHT]
        tops = [0]
        edge_history = [band.edges()]
        drops = [0]
        bests = [start_score]
        chunk_best = (0, 0, start_score)
        maximum_raised = False

        reason = None
        end_diagonal = 0
        end_index = 0
        end_score = start_score
        for diagonal in range(1, last_diagonal + 1):
            move = self.next_move(band, diagonal, edge_history, counters)
            moves.append(move)
            if move == RIGHT:
                counters.move_right += 1
            else:
                counters.move_down += 1
            bits, cell_valid, best_index, best_score = band.step(diagonal, move)
            traceback.append(bits)
            valid.append(cell_valid)
            tops.append(band.top)
            edge_history.append(band.edges())
            if best_index < 0:
                raise SpecificationError("no valid cell on d=%d" % diagonal)

            # Z-DROP BEFORE TARGET AND CUT
            maximum_score = job_state["maximum"][2]
            drops.append(maximum_score - best_score)
            bests.append(best_score)
            if maximum_score - best_score > scoring.zdrop:
                reason = REASON_ZDROP
                end_diagonal, end_index, end_score = chunk_best
                break
            if best_score > maximum_score:
                row = band.top + best_index
                job_state["maximum"] = (origin[0] + row, origin[1] + diagonal - row, best_score)
                maximum_raised = True
            if best_score > chunk_best[2]:
                chunk_best = (diagonal, best_index, best_score)

            if diagonal == target_diagonal:
                target_index = band.query_span - band.top
                if not 0 <= target_index < width or not cell_valid[target_index]:
                    raise SpecificationError("target left the band at d=%d" % diagonal)
                if sum(cell_valid) != 1:
                    raise SpecificationError("target is not the only valid cell of d=%d" % diagonal)
                reason = REASON_TARGET
                end_diagonal, end_index, end_score = diagonal, target_index, band.score[target_index]
                break
            if diagonal == CHUNK_DIAGONALS:
                reason = REASON_CUT
                end_diagonal, end_index, end_score = diagonal, best_index, best_score
                break

        words = [tile_words(bits) for bits in traceback[1:]]
        if reason == REASON_ZDROP:
            words += self.overrun(band, len(moves), last_diagonal, edge_history)

        # A cut chunk that raised the running maximum walks the branch from it too. The maximum and the chunk
        # best rise together once the maximum is passed, so the branch starts at the chunk best.
        branch_start = chunk_best[:2] if reason == REASON_CUT and maximum_raised else None
        operations, branch, ordered_runs = self.walk_heads(traceback, valid, moves, end_diagonal, end_index,
                                                           branch_start)
        if operations != self.walk(traceback, valid, moves, end_diagonal, end_index):
            raise SpecificationError("main walk differs from the single walk")
        runs = self.runs(operations)
        end_row = tops[end_diagonal] + end_index
        end_column = end_diagonal - end_row
        end = (origin[0] + end_row, origin[1] + end_column)
        diagonals = len(moves) - 1
        counters.chunks += 1
        counters.diagonals += diagonals
        counters.cycles += chunk_cycles(width, diagonals, end_diagonal)
        counters.reasons[REASON_NAMES[reason]] = counters.reasons.get(REASON_NAMES[reason], 0) + 1
        counters.runs += len(runs)
        if runs:
            counters.longest_run = max(counters.longest_run, max(length for _, length in runs))
        return ChunkRecord(origin=origin, start_score=start_score, diagonals=diagonals, reason=reason,
                           end=end, score=end_score, operations=operations, runs=runs, moves=moves[1:],
                           branch=branch, ordered_runs=ordered_runs,
                           drops=drops, bests=bests, words=words)

    def overrun(self, band, first_diagonal, last_diagonal, edge_history):
        """Traceback words of the anti-diagonals after a Z-drop, swept by the same rules but not counted."""
        band.counters = Counters()
        words = []
        for diagonal in range(first_diagonal, min(first_diagonal + DROP_OVERRUN, last_diagonal + 1)):
            move = self.next_move(band, diagonal, edge_history, band.counters)
            bits, _, _, _ = band.step(diagonal, move)
            edge_history.append(band.edges())
            words.append(tile_words(bits))
        return words

    def run(self, descriptor, query, reference):
        counters = Counters()
        job_state = {"maximum": (0, 0, descriptor.start_score)}
        origin = (0, 0)
        start_score = descriptor.start_score
        chunks = []
        results = []
        tag = descriptor.tag
        while True:
            chunk = self.run_chunk(query, reference, origin, start_score, job_state, counters)
            chunks.append(chunk)
            runs = chunk.ordered_runs
            for index in range(0, len(runs), 2):
                branch, operation, length = runs[index]
                second = runs[index + 1] if index + 1 < len(runs) else None
                results.append(cigar_word(tag, operation, length, branch, second))
            results.append(status_word(tag, chunk.reason, chunk.end[0], chunk.end[1], chunk.score))
            if chunk.reason == REASON_ZDROP:
                row, column, score = job_state["maximum"]
                results.append(maximum_word(tag, row, column, score))
            if chunk.reason != REASON_CUT:
                break
            origin = chunk.end
            start_score = chunk.score
        return JobRecord(descriptor=descriptor, scoring=self.scoring, chunks=chunks, results=results,
                         maximum=job_state["maximum"], counters=counters)


def tile_words(bits):
    """One anti-diagonal's traceback word of each tile, with PE k of the tile in bits 4k+3:4k."""
    return [sum(value << (4 * k) for k, value in enumerate(bits[start:start + PES_PER_TILE]))
            for start in range(0, len(bits), PES_PER_TILE)]


def chunk_cycles(width, diagonals, walk_diagonals):
    """Cycles of a chunk with no ring contention, whose walk is never stalled (specification, Throughput)."""
    return (width + 2) + diagonals + 8 + (walk_diagonals + 5) + 6


# FEED INTAKE


def run_job_words(feed_words, scoring, width=BAND_WIDTH):
    """Decode one job's feed words (descriptor, then base words) and run it."""
    descriptor_word = feed_words[0]
    if feed_kind(descriptor_word) != KIND_DESCRIPTOR:
        raise ValueError("first feed word is not a descriptor")
    descriptor = decode_descriptor(descriptor_word)
    if not descriptor.legal():
        raise ValueError("illegal descriptor %r" % (descriptor,))
    base_words = feed_words[1:]
    if len(base_words) != descriptor.word_count:
        raise ValueError("job has %d base words, descriptor says %d" % (len(base_words), descriptor.word_count))
    query = []
    reference = []
    for word in base_words:
        query_codes, reference_codes = decode_base_word(word)
        query.extend(query_codes)
        reference.extend(reference_codes)
    query = query[:descriptor.query_length]
    reference = reference[:descriptor.reference_length]
    return JobRunner(scoring, width).run(descriptor, query, reference)


# VECTOR FILES


def read_vector_file(path):
    jobs = []
    configuration = None
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    position = 0
    while position < len(lines):
        fields = lines[position]
        position += 1
        if fields[0] == "C":
            configuration = tuple(int(value, 16) for value in fields[1:4])
        elif fields[0] == "J":
            tag = int(fields[1], 16)
            feed_count = int(fields[2])
            result_count = int(fields[3])
            feed = [int(line[1], 16) for line in lines[position:position + feed_count]]
            position += feed_count
            results = [int(line[1], 16) for line in lines[position:position + result_count]]
            position += result_count
            jobs.append((configuration, tag, feed, results))
        elif fields[0] == "X":
            break
        else:
            raise ValueError("%s: unknown line %r" % (path, fields))
    return jobs


def check_vector_file(path, width=BAND_WIDTH):
    failures = 0
    jobs = read_vector_file(path)
    for configuration, tag, feed, expected in jobs:
        scoring = Scoring.from_registers(*configuration)
        record = run_job_words(feed, scoring, width)
        if record.results != expected:
            failures += 1
            print("%s: job %02x differs from the model" % (path, tag))
    return len(jobs), failures


def move_string(moves):
    runs = JobRunner.runs(moves)
    return " ".join("%s%d" % ("RD"[move], length) for move, length in runs)


def trace_vector_file(path):
    for configuration, tag, feed, expected in read_vector_file(path):
        scoring = Scoring.from_registers(*configuration)
        record = run_job_words(feed, scoring)
        descriptor = record.descriptor
        print("job %02x Lq %d Lr %d h0 %d %s" % (tag, descriptor.query_length, descriptor.reference_length,
                                                 descriptor.start_score, scoring))
        for number, chunk in enumerate(record.chunks):
            print("  chunk %d origin %s h0 %d: %d anti-diagonals, %s at %s score %d, %d runs"
                  % (number, chunk.origin, chunk.start_score, chunk.diagonals, REASON_NAMES[chunk.reason],
                     chunk.end, chunk.score, len(chunk.runs)))
            print("    moves " + move_string(chunk.moves))
        for word in record.results:
            print("    %016x %s" % (word, describe_result_word(word)))


def main(arguments):
    if not arguments or arguments[0] in ("-h", "--help"):
        print("usage: aln_model.py [--trace] CASE.vec ...")
        return 2
    if arguments[0] == "--trace":
        for path in arguments[1:]:
            trace_vector_file(path)
        return 0
    total_failures = 0
    for path in arguments:
        jobs, failures = check_vector_file(path)
        total_failures += failures
        print("%s: %d jobs, %d differ" % (path, jobs, failures))
    return 1 if total_failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
