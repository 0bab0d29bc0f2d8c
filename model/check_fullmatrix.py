#!/usr/bin/env python3
import argparse
import importlib.util
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import aln_model  # noqa: E402

NEGATIVE = -(1 << 40)


def pair_score(scoring, query_base, reference_base):
    if query_base >= 4 or reference_base >= 4:
        return -scoring.ambiguous
    if query_base == reference_base:
        return scoring.match
    return -scoring.mismatch


def full_matrix(scoring, query, reference, start_score):
    """Gotoh's global recurrence without a zero floor, with the traceback of the same tie order."""
    rows = len(query)
    columns = len(reference)
    gap_open = scoring.gap_open
    gap_extend = scoring.gap_extend
    h = [[NEGATIVE] * (columns + 1) for _ in range(rows + 1)]
    e = [[NEGATIVE] * (columns + 1) for _ in range(rows + 1)]
    f = [[NEGATIVE] * (columns + 1) for _ in range(rows + 1)]
    source = [[0] * (columns + 1) for _ in range(rows + 1)]
    extend_e = [[False] * (columns + 1) for _ in range(rows + 1)]
    extend_f = [[False] * (columns + 1) for _ in range(rows + 1)]
    h[0][0] = start_score
    for i in range(1, rows + 1):
        e[i][0] = start_score - gap_open - i * gap_extend
        extend_e[i][0] = i > 1 and e[i - 1][0] - gap_extend > h[i - 1][0] - gap_open - gap_extend
        h[i][0] = e[i][0]
        source[i][0] = 1
    for j in range(1, columns + 1):
        f[0][j] = start_score - gap_open - j * gap_extend
        extend_f[0][j] = j > 1 and f[0][j - 1] - gap_extend > h[0][j - 1] - gap_open - gap_extend
        h[0][j] = f[0][j]
        source[0][j] = 2
    for i in range(1, rows + 1):
        for j in range(1, columns + 1):
            open_e = h[i - 1][j] - gap_open - gap_extend
            keep_e = e[i - 1][j] - gap_extend
            extend_e[i][j] = keep_e > open_e
            e[i][j] = keep_e if keep_e > open_e else open_e
            open_f = h[i][j - 1] - gap_open - gap_extend
            keep_f = f[i][j - 1] - gap_extend
            extend_f[i][j] = keep_f > open_f
            f[i][j] = keep_f if keep_f > open_f else open_f
            best = h[i - 1][j - 1] + pair_score(scoring, query[i - 1], reference[j - 1])
            origin = 0
            if e[i][j] > best:
                best = e[i][j]
                origin = 1
            if f[i][j] > best:
                best = f[i][j]
                origin = 2
            h[i][j] = best
            source[i][j] = origin

    operations = []
    i = rows
    j = columns
    state = 0
    while i > 0 or j > 0:
        if state == 0:
            state = source[i][j]
            if state == 0:
                operations.append(aln_model.OP_M)
                i -= 1
                j -= 1
            continue
        if state == 1:
            operations.append(aln_model.OP_I)
            state = 1 if extend_e[i][j] else 0
            i -= 1
        else:
            operations.append(aln_model.OP_D)
            state = 2 if extend_f[i][j] else 0
            j -= 1
    return h[rows][columns], operations


def rescore(scoring, query, reference, origin, start_score, operations):
    """Score of a walk (end to start order) from the chunk origin, and the cell where it ends."""
    i, j = origin
    score = start_score
    previous = None
    for operation in reversed(operations):
        if operation == aln_model.OP_M:
            i += 1
            j += 1
            score += pair_score(scoring, aln_model.feed_base_code(query[i - 1]),
                                aln_model.feed_base_code(reference[j - 1]))
        elif operation == aln_model.OP_I:
            i += 1
            score -= scoring.gap_extend if previous == aln_model.OP_I else scoring.gap_open + scoring.gap_extend
        else:
            j += 1
            score -= scoring.gap_extend if previous == aln_model.OP_D else scoring.gap_open + scoring.gap_extend
        previous = operation
    return score, (i, j)


def random_scoring(generator):
    while True:
        match = generator.randint(0, 12)
        gap_open = generator.randint(0, 14)
        gap_extend = generator.randint(0, 10)
        if match + gap_open + gap_extend <= 31:
            return aln_model.Scoring(match=match, mismatch=generator.randint(0, 31), gap_open=gap_open,
                                     gap_extend=gap_extend, ambiguous=generator.randint(0, 31), zdrop=0xFFFF)


def mutate(generator, sequence, substitution, indel):
    result = []
    for base in sequence:
        roll = generator.random()
        if roll < indel / 2:
            continue
        if roll < indel:
            result.extend(generator.choice("0123") for _ in range(generator.randint(1, 6)))
        if generator.random() < substitution:
            base = generator.choice("0123")
        result.append(base)
    return result


def make_pairs(seed, count):
    generator = random.Random(seed)
    cases = []
    alphabets = ["0123", "0", "01", "0123456", "02"]
    for index in range(count):
        scoring = random_scoring(generator) if index % 3 else aln_model.Scoring(zdrop=0xFFFF)
        query_length = generator.randint(1, aln_model.BAND_WIDTH - 1)
        reference_limit = min(512 - query_length, 700)
        alphabet = alphabets[index % len(alphabets)]
        query = [generator.choice(alphabet) for _ in range(query_length)]
        if index % 2:
            reference = mutate(generator, query, 0.1, 0.04)[:reference_limit] or ["1"]
        else:
            reference = [generator.choice(alphabet) for _ in range(generator.randint(1, reference_limit))]
        query = [int(base) for base in query]
        reference = [int(base) for base in reference]
        start_score = generator.choice([0, 1000, -5000, 123456, -4000000])
        cases.append((scoring, query, reference, start_score))
    return cases


def check(model, cases, verbose):
    failures = 0
    for number, (scoring, query, reference, start_score) in enumerate(cases):
        descriptor = model.Descriptor(tag=number & 0xFF, query_length=len(query), reference_length=len(reference),
                                      start_score=start_score, word_count=(max(len(query), len(reference)) + 20) // 21)
        record = model.JobRunner(scoring).run(descriptor, query, reference)
        chunk = record.chunks[-1]
        problems = []
        if len(record.chunks) != 1 or chunk.reason != model.REASON_TARGET:
            problems.append("not a single target chunk")
        expected_score, expected_operations = full_matrix(scoring, [model.feed_base_code(b) for b in query],
                                                          [model.feed_base_code(b) for b in reference], start_score)
        if chunk.score != expected_score:
            problems.append("score %d, full matrix %d" % (chunk.score, expected_score))
        if chunk.operations != expected_operations:
            problems.append("traceback differs from the full matrix")
        rescored, end = rescore(scoring, query, reference, (0, 0), start_score, chunk.operations)
        if rescored != chunk.score or end != (len(query), len(reference)):
            problems.append("CIGAR rescores to %d ending at %s" % (rescored, end))
        if problems:
            failures += 1
            if verbose:
                print("case %d (Lq %d, Lr %d, %s): %s" % (number, len(query), len(reference), scoring,
                                                          "; ".join(problems)))
    return failures


def check_chunks(model, cases, verbose):
    """Every chunk of longer jobs: its CIGAR must rescore to its status score and reach its end cell."""
    failures = 0
    for number, (scoring, query, reference, start_score) in enumerate(cases):
        descriptor = model.Descriptor(tag=number, query_length=len(query), reference_length=len(reference),
                                      start_score=start_score, word_count=(max(len(query), len(reference)) + 20) // 21)
        record = model.JobRunner(scoring).run(descriptor, query, reference)
        for chunk in record.chunks:
            rescored, end = rescore(scoring, query, reference, chunk.origin, chunk.start_score, chunk.operations)
            if rescored != chunk.score or end != chunk.end:
                failures += 1
                if verbose:
                    print("long case %d chunk at %s: CIGAR rescores to %d at %s, status %d at %s"
                          % (number, chunk.origin, rescored, end, chunk.score, chunk.end))
    return failures


# BANDED TEXTBOOK ENGINE


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def banded_chunk(scoring, query, reference, origin, start_score, maximum, width):
    """One chunk on H, E and F kept per cell, restricted to the band; returns reason, end, score, walk."""
    gap_open = scoring.gap_open
    gap_extend = scoring.gap_extend
    query_origin, reference_origin = origin
    rows = len(query) - query_origin
    columns = len(reference) - reference_origin
    target = rows + columns
    last = min(512, target)
    h = {(0, 0): start_score}
    e = {}
    f = {}
    source = {(0, 0): 0}
    extend_e = {}
    extend_f = {}
    tops = [0]
    downs = [0]
    edges = [(True, start_score, False, 0)]
    chunk_best = ((0, 0), start_score)
    maximum_raised = False

    def valid(i, j):
        return 0 <= i <= rows and 0 <= j <= columns

    reason = None
    end = None
    for d in range(1, last + 1):
        top = tops[-1]
        if top + width - 1 >= rows:
            move = 0
        elif d - 1 - top >= columns:
            move = 1
        elif d - 5 < 1 or not edges[d - 5][0] or not edges[d - 5][2]:
            move = 0
        elif edges[d - 5][1] > edges[d - 5][3]:
            move = 0
        else:
            move = 1
        top += move
        tops.append(top)
        downs.append(move)

        best = None
        for i in range(top, top + width):
            j = d - i
            if not valid(i, j):
                continue
            cell = (i, j)
            up = (i - 1, j)
            left = (i, j - 1)
            if up in h:
                opened = h[up] - gap_open - gap_extend
                kept = e[up] - gap_extend if up in e else None
                extend_e[cell] = kept is not None and kept > opened
                e[cell] = kept if extend_e[cell] else opened
            if left in h:
                opened = h[left] - gap_open - gap_extend
                kept = f[left] - gap_extend if left in f else None
                extend_f[cell] = kept is not None and kept > opened
                f[cell] = kept if extend_f[cell] else opened
            if i == 0:
                h[cell] = start_score - gap_open - j * gap_extend
                f[cell] = h[cell]
                e.pop(cell, None)
                source[cell] = 2
            elif j == 0:
                h[cell] = start_score - gap_open - i * gap_extend
                e[cell] = h[cell]
                f.pop(cell, None)
                source[cell] = 1
            else:
                candidates = []
                diagonal = (i - 1, j - 1)
                if diagonal in h:
                    pair = pair_score(scoring, aln_model.feed_base_code(query[query_origin + i - 1]),
                                      aln_model.feed_base_code(reference[reference_origin + j - 1]))
                    candidates.append((h[diagonal] + pair, 0))
                if cell in e:
                    candidates.append((e[cell], 1))
                if cell in f:
                    candidates.append((f[cell], 2))
                if not candidates:
                    raise RuntimeError("cell %s has no in-band neighbour" % (cell,))
                value, origin_code = candidates[0]
                for candidate, code in candidates[1:]:
                    if candidate > value:
                        value, origin_code = candidate, code
                h[cell] = value
                source[cell] = origin_code
            if best is None or h[cell] > best[1]:
                best = (cell, h[cell])

        first = (top, d - top)
        final = (top + width - 1, d - top - width + 1)
        edges.append((valid(*first), h.get(first, 0), valid(*final), h.get(final, 0)))

        if maximum[2] - best[1] > scoring.zdrop:
            reason = aln_model.REASON_ZDROP
            end, score = chunk_best
            break
        if best[1] > maximum[2]:
            maximum[:] = [query_origin + best[0][0], reference_origin + best[0][1], best[1]]
            maximum_raised = True
        if best[1] > chunk_best[1]:
            chunk_best = best
        if d == target:
            reason = aln_model.REASON_TARGET
            end = (rows, columns)
            score = h[end]
            break
        if d == 512:
            reason = aln_model.REASON_CUT
            end, score = best
            break

    def step(head):
        i, j, state, _ = head
        if state == 0:
            state = source[(i, j)]
        if state == 0:
            return aln_model.OP_M, [i - 1, j - 1, 0, aln_model.OP_M]
        if state == 1:
            return aln_model.OP_I, [i - 1, j, 1 if extend_e[(i, j)] else 0, aln_model.OP_I]
        return aln_model.OP_D, [i, j - 1, 2 if extend_f[(i, j)] else 0, aln_model.OP_D]

    # Main walk from the end cell and, for a cut chunk that raised the maximum, the branch from the chunk best,
    # in lockstep by anti-diagonal. Heads hold i, j, the pending gap state and the operation that entered.
    heads = [[end[0], end[1], 0, aln_model.OP_M]]
    phase = ["live"]
    if reason == aln_model.REASON_CUT and maximum_raised:
        heads.append([chunk_best[0][0], chunk_best[0][1], 0, aln_model.OP_M])
        phase.append("waiting")
    operations = []
    runs = [None, None]
    ordered = []

    def close(number):
        if runs[number] is not None:
            ordered.append((number == 1, runs[number][0], runs[number][1]))
            runs[number] = None

    for row in range(end[0] + end[1], 0, -1):
        if len(heads) > 1 and phase[1] == "waiting" and sum(chunk_best[0]) == row:
            phase[1] = "live"
        merged = len(heads) > 1 and phase[1] == "live" and heads[1][0:2] == heads[0][0:2] \
            and heads[1][3] == heads[0][3]
        for number in range(len(heads)):
            if phase[number] != "live":
                continue
            if number == 1 and merged:
                close(1)
                phase[1] = "done"
                continue
            if heads[number][0] + heads[number][1] != row:
                continue
            operation, heads[number] = step(heads[number])
            if number == 0:
                operations.append(operation)
            if runs[number] is not None and runs[number][0] == operation:
                runs[number][1] += 1
            else:
                close(number)
                runs[number] = [operation, 1]
    close(0)
    if len(heads) > 1 and phase[1] == "live":
        close(1)
    return reason, (query_origin + end[0], reference_origin + end[1]), score, operations, ordered


def banded_job(scoring, feed, width):
    descriptor = feed[0]
    tag = (descriptor >> 118) & 0xFF
    query_length = (descriptor >> 105) & 0x1FFF
    reference_length = (descriptor >> 92) & 0x1FFF
    start_score = signed24(descriptor >> 68)
    query = []
    reference = []
    for word in feed[1:]:
        for slot in range(21):
            query.append((word >> (3 * slot)) & 7)
            reference.append((word >> (63 + 3 * slot)) & 7)
    query = query[:query_length]
    reference = reference[:reference_length]

    words = []
    maximum = [0, 0, start_score]
    origin = (0, 0)
    while True:
        reason, end, score, operations, ordered = banded_chunk(scoring, query, reference, origin, start_score,
                                                               maximum, width)
        for index in range(0, len(ordered), 2):
            branch, operation, length = ordered[index]
            word = 1 << 62 | tag << 54 | operation << 52 | length << 42 | int(branch) << 41
            if index + 1 < len(ordered):
                branch, operation, length = ordered[index + 1]
                word |= operation << 39 | length << 29 | int(branch) << 28
            words.append(word)
        last = 0 if reason == aln_model.REASON_CUT else 1
        words.append(2 << 62 | tag << 54 | reason << 51 | end[0] << 38 | end[1] << 25 | last << 24
                     | (score & 0xFFFFFF))
        if reason == aln_model.REASON_ZDROP:
            words.append(3 << 62 | tag << 54 | maximum[0] << 38 | maximum[1] << 25 | (maximum[2] & 0xFFFFFF))
        if reason != aln_model.REASON_CUT:
            return words
        origin = end
        start_score = score


def check_vectors(model, paths, verbose, width=aln_model.BAND_WIDTH):
    """Every job of the case files: the file, the model and the banded textbook engine must agree."""
    failures = 0
    jobs = 0
    for path in paths:
        for configuration, tag, feed, expected in aln_model.read_vector_file(path):
            jobs += 1
            scoring = aln_model.Scoring.from_registers(*configuration)
            banded = banded_job(scoring, feed, width)
            produced = model.run_job_words(feed, scoring, width).results
            if banded != expected or produced != expected:
                failures += 1
                if verbose:
                    print("%s: job %02x: file and %s differ" % (os.path.basename(path), tag,
                          "banded engine" if banded != expected else "model"))
    return jobs, failures


# COLLECTOR AFTER A Z-DROP


def collect_alignment(words):
    """The collector's alignment of a Z-drop job from its result words (specification, Chunk end).

    Returns the alignment as one list of operations a chunk, chunks in job order and each list end
    to start, and the maximum word's cell and score, or None for other jobs.
    """
    chunks = []
    main = []
    branch = []
    maximum = None
    for word in words:
        kind = (word >> 62) & 3
        if kind == 1:
            run = ((word >> 52) & 3, (word >> 42) & 0x3FF)
            (branch if (word >> 41) & 1 else main).append(run)
            if (word >> 29) & 0x3FF:
                run = ((word >> 39) & 3, (word >> 29) & 0x3FF)
                (branch if (word >> 28) & 1 else main).append(run)
        elif kind == 2:
            end = ((word >> 38) & 0x1FFF, (word >> 25) & 0x1FFF)
            chunks.append((main, branch, end, (word >> 51) & 7))
            main = []
            branch = []
        elif kind == 3:
            maximum = ((word >> 38) & 0x1FFF, (word >> 25) & 0x1FFF, signed24(word))
    if not chunks or chunks[-1][3] != aln_model.REASON_ZDROP or maximum is None:
        return None

    def expand(runs):
        return [operation for operation, length in runs for _ in range(length)]

    def back(cell, operation):
        i, j = cell
        return {aln_model.OP_M: (i - 1, j - 1), aln_model.OP_I: (i - 1, j), aln_model.OP_D: (i, j - 1)}[operation]

    cell = (maximum[0], maximum[1])
    anchors = [(0, 0)] + [chunk[2] for chunk in chunks[:-1]]
    holder = None
    for number, anchor in enumerate(anchors):
        if sum(anchor) < sum(cell) <= sum(anchor) + 512:
            holder = number
    if holder is None:
        if cell != (0, 0):
            raise ValueError("maximum cell %s lies in no chunk" % (cell,))
        return [], maximum
    main_operations = expand(chunks[holder][0])
    branch_operations = expand(chunks[holder][1])
    stop = cell
    for operation in branch_operations:
        stop = back(stop, operation)
    path = [chunks[holder][2]]
    for operation in main_operations:
        path.append(back(path[-1], operation))
    if stop not in path:
        raise ValueError("the branch stops at %s, off the main path of the chunk at %s"
                         % (stop, anchors[holder]))
    segments = [expand(chunks[number][0]) for number in range(holder)]
    segments.append(branch_operations + main_operations[path.index(stop):])
    return segments, maximum


def check_collector(model, paths, verbose, width=aln_model.BAND_WIDTH):
    """Every Z-drop job of the case files: the collected alignment must end at the maximum with its score."""
    failures = 0
    jobs = 0
    for path in paths:
        for configuration, tag, feed, expected in aln_model.read_vector_file(path):
            scoring = aln_model.Scoring.from_registers(*configuration)
            record = model.run_job_words(feed, scoring, width)
            try:
                collected = collect_alignment(record.results)
            except ValueError as error:
                failures += 1
                jobs += 1
                if verbose:
                    print("%s: job %02x: %s" % (os.path.basename(path), tag, error))
                continue
            if collected is None:
                continue
            jobs += 1
            segments, maximum = collected
            descriptor = aln_model.decode_descriptor(feed[0])
            query = []
            reference = []
            for word in feed[1:]:
                query_codes, reference_codes = aln_model.decode_base_word(word)
                query.extend(query_codes)
                reference.extend(reference_codes)
            # Every chunk starts in state H at its anchor, so a gap across a cut opens again.
            rescored = descriptor.start_score
            end = (0, 0)
            for segment in segments:
                rescored, end = rescore(scoring, query, reference, end, rescored, segment)
            if end != maximum[:2] or rescored != maximum[2]:
                failures += 1
                if verbose:
                    print("%s: job %02x: alignment ends at %s with %d, maximum %s with %d"
                          % (os.path.basename(path), tag, end, rescored, maximum[:2], maximum[2]))
    return jobs, failures


# BAND END VALUES


def noisy_runner(model, seed):
    """A runner whose band ends, invalid PEs and pair scores of codes 6 and 7 take random values."""
    generator = random.Random(seed)

    class NoisyBand(model.Band):
        def __init__(self, *arguments, **keywords):
            super().__init__(*arguments, **keywords)
            for code in (model.CODE_BOUNDARY, model.CODE_OUTSIDE):
                for other in range(8):
                    self.pairs[code][other] = generator.randint(-31, 31)
                    self.pairs[other][code] = generator.randint(-31, 31)
            for k in range(1, self.width):
                self.u[k] = generator.randint(-32, 31)
                self.v[k] = generator.randint(-32, 31)
                self.x[k] = generator.randint(-32, 31)
                self.y[k] = generator.randint(-32, 31)
                self.score[k] = generator.randint(-(1 << 23), (1 << 23) - 1)

        def step(self, diagonal, move):
            self.edge_v = generator.randint(-32, 31)
            self.edge_x = generator.randint(-32, 31)
            self.edge_u = generator.randint(-32, 31)
            self.edge_y = generator.randint(-32, 31)
            return super().step(diagonal, move)

    class NoisyRunner(model.JobRunner):
        band_class = NoisyBand

    return NoisyRunner


def check_band_ends(model, paths, verbose, seed=31):
    """Results must not depend on what the band ends, invalid PEs or codes 6 and 7 present."""
    runner = noisy_runner(model, seed)
    failures = 0
    jobs = 0
    for path in paths:
        for configuration, tag, feed, expected in aln_model.read_vector_file(path):
            jobs += 1
            scoring = aln_model.Scoring.from_registers(*configuration)
            descriptor = aln_model.decode_descriptor(feed[0])
            query = []
            reference = []
            for word in feed[1:]:
                query_codes, reference_codes = aln_model.decode_base_word(word)
                query.extend(query_codes)
                reference.extend(reference_codes)
            record = runner(scoring).run(descriptor, query[:descriptor.query_length],
                                         reference[:descriptor.reference_length])
            if record.results != expected:
                failures += 1
                if verbose:
                    print("%s: job %02x depends on band end values" % (os.path.basename(path), tag))
    return jobs, failures


MUTATIONS = {
    "tie order": ("if vertical_ok and ce > z:", "if vertical_ok and ce >= z:"),
    "extension on a tie": ("ce - z + gap_open > 0", "ce - z + gap_open >= 0"),
    "move on an edge tie": ("if first_score > last_score:", "if first_score >= last_score:"),
    "boundary score": ("diagonal * self.scoring.gap_extend)", "(diagonal - 1) * self.scoring.gap_extend)"),
    "no branch": ("if reason == REASON_CUT and maximum_raised else None", "if False else None"),
}


def load_corrupted_model(mutation):
    """A copy of the model with one rule broken."""
    original, replacement = MUTATIONS[mutation]
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "aln_model.py")
    with open(path) as handle:
        text = handle.read()
    if text.count(original) != 1:
        raise RuntimeError("self-test cannot find %r in the model" % original)
    text = text.replace(original, replacement)
    specification = importlib.util.spec_from_loader("aln_model_" + mutation.replace(" ", "_"), loader=None)
    module = importlib.util.module_from_spec(specification)
    exec(compile(text, path + " (" + mutation + ")", "exec"), module.__dict__)
    return module


def long_cases(seed):
    generator = random.Random(seed)
    cases = []
    for index in range(3):
        query = [generator.randint(0, 3) for _ in range(generator.randint(500, 900))]
        reference = [int(base) for base in mutate(generator, [str(base) for base in query], 0.08, 0.03)]
        cases.append((aln_model.Scoring(zdrop=0xFFFF), query, reference, generator.randint(-1000, 1000)))
    return cases


def check_registers(model):
    """SCORE refusal: a setting with M + q + e over 31 is refused and sets REFUSED."""
    registers = model.Registers()
    failures = 0
    registers.write(model.ADDRESS_SCORE, 0x0A141F01)
    failures += registers.read(model.ADDRESS_SCORE) != 0x0A141F01
    failures += registers.read(model.ADDRESS_STATUS) & model.STATUS_REFUSED != 0
    registers.write(model.ADDRESS_SCORE, 0x0A141F02)
    failures += registers.read(model.ADDRESS_SCORE) != 0x0A141F01
    failures += registers.read(model.ADDRESS_STATUS) & model.STATUS_REFUSED == 0
    registers.write(model.ADDRESS_STATUS, model.STATUS_REFUSED)
    failures += registers.read(model.ADDRESS_STATUS) & model.STATUS_REFUSED != 0
    registers.write(model.ADDRESS_SCORE, 0x001F0000)
    failures += registers.read(model.ADDRESS_SCORE) != 0x001F0000
    registers.write(model.ADDRESS_SCORE, 0x1F010000)
    failures += registers.read(model.ADDRESS_SCORE) != 0x001F0000
    legal = model.Descriptor(1, 21, 21, 0, 1).legal() and model.Descriptor(1, 5376, 1, -5, 256).legal()
    illegal = [model.Descriptor(1, 22, 21, 0, 1), model.Descriptor(1, 0, 5, 0, 1), model.Descriptor(1, 5, 0, 0, 1),
               model.Descriptor(1, 5, 5, 0, 0), model.Descriptor(1, 5, 5, 0, 257)]
    failures += not legal
    failures += sum(descriptor.legal() for descriptor in illegal)
    return failures


def case_files(names):
    directory = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    if names:
        return [os.path.join(directory, name + ".vec") for name in names]
    return sorted(os.path.join(directory, name) for name in os.listdir(directory) if name.endswith(".vec"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=int, default=40)
    parser.add_argument("--seed", type=int, default=2718)
    parser.add_argument("--vectors", nargs="*", help="case names to check against the banded engine (default all)")
    parser.add_argument("--self-test", action="store_true",
                        help="run the checks on models with a broken rule; they must fail")
    arguments = parser.parse_args()

    cases = make_pairs(arguments.seed, arguments.cases)
    if arguments.self_test:
        passed = []
        for mutation in ("tie order", "extension on a tie", "boundary score"):
            failures = check(load_corrupted_model(mutation), cases, verbose=False)
            print("self-test, %s: full matrix check fails %d of %d cases" % (mutation, failures, len(cases)))
            if failures == 0:
                passed.append(mutation)
        paths = case_files(arguments.vectors or ["ties", "moves"])
        for mutation in ("tie order", "move on an edge tie"):
            jobs, failures = check_vectors(load_corrupted_model(mutation), paths, verbose=False)
            print("self-test, %s: case file check fails %d of %d jobs" % (mutation, failures, jobs))
            if failures == 0:
                passed.append(mutation)
        for mutation in ("no branch",):
            jobs, failures = check_collector(load_corrupted_model(mutation), case_files(["zdrop"]), verbose=False)
            print("self-test, %s: collector check fails %d of %d Z-drop jobs" % (mutation, failures, jobs))
            if failures == 0:
                passed.append(mutation)
        if passed:
            print("FAIL: a broken model passed (%s)" % ", ".join(passed))
            return 1
        print("PASS: every broken model was caught")
        return 0

    register_failures = check_registers(aln_model)
    print("register and descriptor rules: %d failures" % register_failures)
    failures = check(aln_model, cases, verbose=True)
    print("full matrix: %d of %d single-chunk cases differ" % (failures, len(cases)))
    chunk_failures = check_chunks(aln_model, long_cases(arguments.seed + 1), verbose=True)
    print("rescoring of multi-chunk jobs: %d chunks differ" % chunk_failures)
    jobs, vector_failures = check_vectors(aln_model, case_files(arguments.vectors), verbose=True)
    print("case files against the banded engine: %d of %d jobs differ" % (vector_failures, jobs))
    noise_jobs, noise_failures = check_band_ends(aln_model, case_files(arguments.vectors), verbose=True)
    print("case files with random band end values: %d of %d jobs differ" % (noise_failures, noise_jobs))
    drop_jobs, collector_failures = check_collector(aln_model, case_files(arguments.vectors), verbose=True)
    print("collector on Z-drop jobs: %d of %d alignments miss the maximum" % (collector_failures, drop_jobs))
    if failures or chunk_failures or vector_failures or noise_failures or register_failures or jobs == 0 \
            or collector_failures or drop_jobs == 0:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
