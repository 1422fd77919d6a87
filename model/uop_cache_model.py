#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

# ADDRESS MAP
# Programs live in four 4 KiB regions whose high bits differ, so equal word
# offsets give lines of one set under different tags.
REGION_BASE = (0x0000_0001_0000, 0x7FFF_8042_3000, 0xA5A5_0000_1000, 0xFFFF_FFFF_F000)
REGION_WORDS = 1024
PROGRAM_WORDS = 4 * REGION_WORDS
HALT_ADDRESS = 0x0000_0000_0F00
EXIT_INDEX = 3 * REGION_WORDS + 1000

PLAIN, BRANCH, INDIRECT, JUMP = 0, 1, 2, 3
MASK56 = (1 << 56) - 1
MASK64 = (1 << 64) - 1

EXIT_PLAIN, EXIT_BRANCH, EXIT_INDIRECT, EXIT_JUMP = 0, 1, 2, 3


def address(index):
    return REGION_BASE[index >> 10] + 4 * (index & (REGION_WORDS - 1))


def default_word(index):
    # Words that no program places read as plain micro-ops with a payload
    # made from the index, the same function as in the testbench.
    payload = ((index + 1) * 0x9E3779B97F4A7C15) & MASK64
    return Instruction(payload & MASK56, (index & 0xFF) ^ 0x5A, PLAIN)


@dataclass
class Instruction:
    payload: int
    immediate: int
    kind: int
    hint: int = 0
    target: int = 0

    def packed(self):
        return ((self.target & 0xFFF) << 68) | ((self.hint & 1) << 66) | ((self.kind & 3) << 64) \
            | ((self.immediate & 0xFF) << 56) | (self.payload & MASK56)


# PROGRAM
class Program:
    def __init__(self, rng):
        self.rng = rng
        self.words = {}
        self.pattern = {}
        self.choose = {}
        self.count = {}

    def put(self, index, kind, target=0, hint=0):
        assert 0 <= index < PROGRAM_WORDS and index not in self.words, index
        self.words[index] = Instruction(self.rng.getrandbits(56), self.rng.getrandbits(8), kind, hint, target)

    def plain(self, index):
        self.put(index, PLAIN)

    def branch(self, index, target, pattern, hint=None):
        assert target != index + 1
        if hint is None:
            hint = int(sum(pattern) * 2 >= len(pattern))
        self.put(index, BRANCH, target, hint)
        self.pattern[index] = list(pattern)

    def jump(self, index, target):
        assert target != index + 1
        self.put(index, JUMP, target, 0)

    def indirect(self, index, default_target, chooser=None):
        self.put(index, INDIRECT, default_target, 0)
        if chooser is not None:
            self.choose[index] = chooser

    def word(self, index):
        return self.words.get(index) or default_word(index)

    def kind(self, index):
        return self.word(index).kind

    # EXECUTION
    def execute(self, entry, budget, limit=None):
        """Runs the program from entry; indirect choosers see the micro-ops done so far.

        With a limit, the path ends after that many micro-ops, so a loop closed by a jump can run."""
        path = []
        index = entry
        while True:
            instruction = self.word(index)
            taken = 0
            if instruction.kind == BRANCH:
                pattern = self.pattern[index]
                n = self.count.get(index, 0)
                self.count[index] = n + 1
                taken = int(pattern[n % len(pattern)])
                following = instruction.target if taken else index + 1
            elif instruction.kind == INDIRECT:
                if index == EXIT_INDEX:
                    following = None
                elif index in self.choose:
                    following = self.choose[index](len(path), budget)
                else:
                    following = instruction.target
            elif instruction.kind == JUMP:
                following = instruction.target
            else:
                following = index + 1
            if len(path) + 1 == limit:
                following = None
            path.append((index, taken, following))
            if following is None:
                return path
            if instruction.kind == PLAIN:
                assert following >> 10 == index >> 10, "code falls off the end of its region"
            if len(path) > 200000:
                raise RuntimeError("program does not reach its exit")
            index = following


def add_exit(program):
    if EXIT_INDEX not in program.words:
        program.put(EXIT_INDEX, INDIRECT, 0)


# LINE BUILDING
def build_lines(program, stream):
    """Fill unit rules on one decode stream of (index, taken); the partial line at its end stays open.

    A line closes at eight micro-ops, before a third conditional branch, and
    after a taken conditional branch, a jump, an indirect branch, a return or
    a trap, so its micro-ops lie at consecutive addresses."""
    lines = []
    current = []
    branches = 0

    def close():
        nonlocal current, branches
        kinds = [program.kind(i) for i, _ in current]
        slots = [t for (i, t), k in zip(current, kinds) if k == BRANCH]
        mask = (1 << len(slots)) - 1
        taken = sum(t << s for s, t in enumerate(slots))
        exit_code = (EXIT_PLAIN, EXIT_BRANCH, EXIT_INDIRECT, EXIT_JUMP)[kinds[-1]]
        last_taken = kinds[-1] == BRANCH and current[-1][1]
        if kinds[-1] in (INDIRECT, JUMP):
            reason = "indirect" if kinds[-1] == INDIRECT else "jump"
        elif last_taken:
            reason = "taken"
        else:
            reason = "eight" if len(current) == 8 else "third"
        lines.append(dict(start=current[0][0], count=len(current), mask=mask, taken=taken,
                          exit=exit_code, reason=reason, uops=list(current)))
        current = []
        branches = 0

    for index, taken in stream:
        kind = program.kind(index)
        if kind == BRANCH and branches == 2:
            close()
        current.append((index, taken))
        if kind == BRANCH:
            branches += 1
        if len(current) == 8 or kind in (INDIRECT, JUMP) or (kind == BRANCH and taken):
            close()
    return lines


# PATH FILES
def runs_of(path):
    runs = []
    start = None
    length = 0
    for n, (index, taken, following) in enumerate(path):
        if start is None:
            start = index
            length = 0
        length += 1
        sequential = following == index + 1 and not taken and following is not None
        if not sequential or n == len(path) - 1:
            halt = following is None
            runs.append((start, length, 0 if halt else following, taken, int(halt)))
            start = None
    return runs


def compress(runs):
    entries = []
    i = 0
    while i < len(runs):
        best = None
        for period in range(1, 97):
            if i + 2 * period > len(runs):
                break
            if runs[i + period] != runs[i]:
                continue
            repeats = 1
            while runs[i + repeats * period:i + (repeats + 1) * period] == runs[i:i + period]:
                repeats += 1
            if repeats >= 2 and (best is None or period * repeats > best[0] * best[1]):
                best = (period, repeats)
        if best:
            period, repeats = best
            entries.extend(("run",) + r for r in runs[i:i + period])
            entries.append(("repeat", period, repeats - 1))
            i += period * repeats
        else:
            entries.append(("run",) + runs[i])
            i += 1
    return entries


def path_word(entry):
    if entry[0] == "repeat":
        _, period, repeats = entry
        assert period < 4096 and repeats < 4096
        return (1 << 38) | (repeats << 12) | period
    _, start, length, following, taken, halt = entry
    assert length < 4096
    return (halt << 37) | (taken << 36) | (following << 24) | (length << 12) | start


def write_memh(path, header, words, digits, sparse=None):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        if sparse is None:
            for word in words:
                handle.write(f"{word:0{digits}x}\n")
        else:
            for index in sorted(sparse):
                handle.write(f"@{index:x} {sparse[index]:0{digits}x}\n")


# TEST PROGRAMS
def line_loop(program, rng, start, shapes, gaps, iterations, exit_to=EXIT_INDEX):
    """A loop of lines given as shapes (count, branches with directions, end kind).

    Each shape is (count, [(slot, taken)], end), where end is "plain",
    "indirect" or "jump".  A conditional branch is taken only in the line's
    last slot, since a taken branch ends a line.  Lines are laid out forward
    from start, and a taken branch, jump or indirect skips a gap of filler
    words.  The last line's final micro-op returns to the start."""
    cursor = start
    line_starts = []
    back_edge = None
    for number, (count, branches, end) in enumerate(shapes):
        line_starts.append(cursor)
        directions = dict(branches)
        for slot in range(count):
            here = cursor
            last = slot == count - 1
            if last and number == len(shapes) - 1:
                back_edge = here
                break
            if slot in directions:
                if directions[slot]:
                    assert last
                    target = here + 1 + rng.randint(*gaps)
                    program.branch(here, target, [1])
                    for filler in range(here + 1, target):
                        program.plain(filler)
                    cursor = target
                else:
                    far = here + 2 + rng.randint(0, 6)
                    program.branch(here, far, [0])
                    cursor = here + 1
            elif last and end != "plain":
                target = here + 1 + rng.randint(*gaps)
                if end == "jump":
                    program.jump(here, target)
                else:
                    program.indirect(here, target)
                for filler in range(here + 1, target):
                    program.plain(filler)
                cursor = target
            else:
                program.plain(here)
                cursor = here + 1
    add_exit(program)
    passes = [0]

    def chooser(done, _budget):
        passes[0] += 1
        return start if passes[0] < iterations else exit_to

    program.indirect(back_edge, start, chooser)
    return line_starts


def loop_shapes(rng, lines, varied):
    shapes = []
    force_branch_first = False
    for number in range(lines):
        reason = "eight"
        if varied:
            reason = rng.choice(["eight", "eight", "third", "indirect", "jump"])
        if number == lines - 1:
            reason = "eight" if not varied else rng.choice(["eight", "indirect"])
        if reason == "eight":
            count = 8
            slots = sorted(rng.sample(range(8), rng.randint(0, 2)))
        elif reason == "third":
            count = rng.randint(2, 7)
            slots = sorted(rng.sample(range(count), 2))
        else:
            count = rng.randint(1, 8)
            slots = sorted(rng.sample(range(count - 1), min(count - 1, rng.randint(0, 2))))
        # the line before closed ahead of its third branch, so this one starts with it
        if force_branch_first and 0 not in slots:
            slots = [0] + slots[:1]
        force_branch_first = reason == "third"
        if number == lines - 1:
            slots = [s for s in slots if s != count - 1]
        # only a branch in the last slot may be taken
        branches = [(s, int(s == count - 1 and rng.random() < 0.35)) for s in slots]
        end = reason if reason in ("indirect", "jump") else "plain"
        shapes.append((count, branches, end))
    return shapes


def program_path_preview(program, start, length):
    saved = dict(program.count)
    path = []
    index = start
    for _ in range(length):
        instruction = program.word(index)
        taken = 0
        if instruction.kind == BRANCH:
            n = program.count.get(index, 0)
            program.count[index] = n + 1
            taken = program.pattern[index][n % len(program.pattern[index])]
            following = instruction.target if taken else index + 1
        elif instruction.kind == INDIRECT:
            following = instruction.target if index not in program.choose else start
        elif instruction.kind == JUMP:
            following = instruction.target
        else:
            following = index + 1
        path.append((index, taken, following))
        index = following
    program.count = saved
    return path


def loop_test(rng, lines, varied, iterations, start, max_per_set, exit_to=EXIT_INDEX):
    for _attempt in range(200):
        program = Program(rng)
        shapes = loop_shapes(rng, lines, varied)
        line_starts = line_loop(program, rng, start, shapes, (1, 5), iterations, exit_to)
        preview = program_path_preview(program, start, 2 * sum(s[0] for s in shapes) + 1)
        built = build_lines(program, [(i, t) for i, t, _ in preview])
        one_pass = built[:lines]
        counts_ok = [l["count"] for l in one_pass] == [s[0] for s in shapes]
        starts_ok = [l["start"] for l in one_pass] == line_starts
        sets = {}
        for s in line_starts:
            sets[s & 63] = sets.get(s & 63, 0) + 1
        if counts_ok and starts_ok and max(sets.values()) <= max_per_set:
            program.count = {}
            return program
    raise RuntimeError("no loop layout met the line rules")


def make_workload(rng):
    # Every line holds eight micro-ops, with a taken branch only in its last
    # slot, because the steady phase counts eight micro-ops a cycle.
    program = loop_test(rng, 16, False, 250, 64, 2)
    return program, 64


SHORT_LOOP_WORD = REGION_WORDS


def make_training(rng):
    """The training loop, then a loop of five straight lines in region 1.

    Five is prime to every checkpoint depth, so each line of the short loop
    takes every entry in turn, and the loop comes back to a line four cycles
    after the lookup of its successor."""
    program = loop_test(rng, 12, True, 60, 200, 2, exit_to=SHORT_LOOP_WORD)
    for word in range(SHORT_LOOP_WORD, SHORT_LOOP_WORD + 39):
        program.plain(word)
    passes = [0]

    def chooser(done, budget):
        passes[0] += 1
        return SHORT_LOOP_WORD if passes[0] < 1000 else EXIT_INDEX

    program.indirect(SHORT_LOOP_WORD + 39, SHORT_LOOP_WORD, chooser)
    return program, 200


def make_fill_replace(rng, passes):
    # 32 lines of eight micro-ops at set-aligned words: sets 0, 8 .. 56 hold
    # four loop lines each, so every fill into them evicts a loop line.
    program = Program(rng)
    start = 128
    for word in range(start, start + 256):
        slot = (word - start) % 8
        if word == start + 255:
            break
        if slot in (2, 5) and rng.random() < 0.5:
            program.branch(word, word + 3 + rng.randint(0, 3), [0])
        else:
            program.plain(word)
    add_exit(program)
    done_passes = [0]

    def chooser(done, budget):
        done_passes[0] += 1
        return start if done_passes[0] < passes else EXIT_INDEX

    program.indirect(start + 255, start, chooser)
    return program, start


def make_overrides(rng, iterations):
    # Inner loops of one eight micro-op line with a counted back edge, each
    # followed by an exit line.  Some exit lines end in a data-dependent branch
    # over a second line that jumps on, so both paths stay line aligned.
    program = Program(rng)
    start = 32
    cursor = start
    inner = 8
    for loop in range(inner):
        body = cursor
        trip = rng.randint(2, 6)
        for word in range(body, body + 7):
            program.plain(word)
        program.branch(body + 7, body, [1] * (trip - 1) + [0], hint=1)
        exit_line = body + 8
        for word in range(exit_line, exit_line + 7):
            program.plain(word)
        if loop == inner - 1:
            back_edge = exit_line + 7
            break
        if rng.random() < 0.4:
            following = exit_line + 16
            program.branch(exit_line + 7, following, [int(rng.random() < 0.6) for _ in range(31)])
            for word in range(exit_line + 8, exit_line + 15):
                program.plain(word)
            program.indirect(exit_line + 15, following)
        else:
            following = exit_line + 8
            program.plain(exit_line + 7)
        cursor = following
    add_exit(program)
    passes = [0]

    def chooser(done, budget):
        passes[0] += 1
        return start if passes[0] < iterations else EXIT_INDEX

    program.indirect(back_edge, start, chooser)
    return program, start


def make_history(rng, schedule, gap, start=64, skip=0, prologue=0):
    """A loop whose last line's branch repeats the direction of its first line's.

    The two sides of the first branch meet again after one line, and a gap of
    straight lines follows, so only a table whose history reaches back over
    the gap tells the directions apart: T1 to T4 see 4, 8, 16 and 32 lines.
    Both branches follow one pattern, and skip leaves out the generator's first
    draws, which gives another pattern for the same seed.

    The loop stands eight times, 256 words apart in regions 0 and 1, so its
    two branch lines use bimodal entries 0 to 7 (address bits 12:10) of the
    same two rows.  The first line ends with its only branch, which bimodal
    slot 0 predicts.  The second holds an inner branch in slot 0 and ends with
    the branch of slot 1, and the inner branch is taken on some passes, which
    leave the line early for the taken side of the last branch and train slot
    0 both ways.  A line left early must not train the bank of the not-taken
    side with that address.  The inner branch is never taken on the first pass
    of a visit, when the copy's lines miss and are built whole.
    The schedule lists the visits as (copy, passes), and a visit runs one copy
    alone, since the copies share their sets.

    A prologue of straight lines just below the first copy runs three times
    first.  Its last micro-op jumps back twice and then on to the next word,
    where the loop starts."""
    program = Program(rng)
    for _ in range(skip):
        rng.random()
    copies = 8
    bases = [(copy // 4) * REGION_WORDS + (copy % 4) * 256 for copy in range(copies)]
    starts = [base + start for base in bases]
    ends = []
    for copy, base in enumerate(bases):
        pattern = [int(rng.random() < 0.5) for _ in range(29)]
        inner = []
        for visited, passes in schedule:
            if visited == copy:
                inner += [0] + [int(rng.random() < 0.25) for _ in range(passes - 1)]
        # the second branch sees the first one's direction of each pass on which it runs
        second = [pattern[done % len(pattern)] for done, left in enumerate(inner) if not left]
        cursor = base + start
        for first in (True, False):
            if first:
                for word in range(cursor, cursor + 7):
                    program.plain(word)
                program.branch(cursor + 7, cursor + 12, pattern)
            else:
                for word in range(cursor, cursor + 5):
                    program.plain(word)
                program.branch(cursor + 5, cursor + 12, inner, hint=0)
                program.plain(cursor + 6)
                program.branch(cursor + 7, cursor + 12, second)
            join = cursor + 16
            for side in (cursor + 8, cursor + 12):
                for word in range(side, side + 3):
                    program.plain(word)
                if first:
                    program.indirect(side + 3, join)
                else:
                    ends.append(side + 3)
            cursor = join
            if first:
                for word in range(cursor, cursor + 8 * gap):
                    program.plain(word)
                cursor += 8 * gap
        assert cursor <= base + 256
    add_exit(program)
    following = [starts[copy] for copy, passes in schedule for _ in range(passes)][1:] + [EXIT_INDEX]
    done_passes = [0]

    def chooser(done, budget):
        done_passes[0] += 1
        return following[done_passes[0] - 1]

    for end in ends:
        program.indirect(end, starts[0], chooser)
    if not prologue:
        return program, starts[0]

    entry = starts[0] - 8 * prologue
    assert entry >= 0
    for word in range(entry, starts[0] - 1):
        program.plain(word)
    rounds = [0]

    def again(done, budget):
        rounds[0] += 1
        return entry if rounds[0] < 3 else starts[0]

    program.indirect(starts[0] - 1, starts[0], again)
    return program, entry


def make_random(rng, chunks, blocks_per_chunk, single_pass=False, random_share=1.0, exit_to=EXIT_INDEX):
    """Random code in chunks of blocks: forward branches, counted loops and indirect jumps.

    With single_pass every branch runs once at most, so a decode stream from
    any address follows the same path as the program, which then goes on at
    exit_to.  Chunks stay below word 900 of their region.  Below a random_share
    of 1, the other branches keep one direction, so most of the path is
    predictable and the pointer chain runs at full rate between mispredictions."""
    program = Program(rng)

    def directions(length, taken_share):
        pattern = [int(rng.random() < taken_share) for _ in range(length)]
        if random_share < 1.0 and rng.random() >= random_share:
            pattern = [pattern[0]]
        return pattern

    layout = []
    for number in range(chunks):
        region = number % 4
        base = region * REGION_WORDS + rng.randint(0, 200)
        blocks = []
        cursor = base
        for _ in range(blocks_per_chunk):
            blocks.append((cursor, rng.randint(1, 9)))
            cursor += blocks[-1][1]
        assert cursor < region * REGION_WORDS + 900
        layout.append(blocks)
    add_exit(program)
    chunk_starts = [blocks[0][0] for blocks in layout]
    for number, blocks in enumerate(layout):
        chunk_end = blocks[-1][0] + blocks[-1][1] - 1
        for b, (base, length) in enumerate(blocks):
            end = base + length - 1
            for word in range(base, end):
                jump = word + 2 + rng.randint(0, 2)
                if rng.random() < 0.03 and jump < chunk_end:
                    program.jump(word, jump)
                elif rng.random() < 0.12 and jump < chunk_end:
                    if single_pass:
                        taken = int(rng.random() < 0.25)
                        program.branch(word, jump, [taken], hint=taken)
                    else:
                        program.branch(word, jump, directions(31, 0.15))
                else:
                    program.plain(word)
            if b == len(blocks) - 1:
                if number < len(layout) - 1:
                    program.indirect(end, chunk_starts[number + 1])
                elif single_pass:
                    program.indirect(end, exit_to, lambda done, total: exit_to)
                else:
                    program.indirect(end, chunk_starts[0],
                                     lambda done, total: chunk_starts[0] if done < total else EXIT_INDEX)
                continue
            ahead = [blocks[j][0] for j in range(b + 2, min(b + 5, len(blocks)))]
            choice = rng.random()
            if choice < 0.30 or not ahead:
                program.plain(end)
            elif choice < 0.55:
                if single_pass:
                    taken = int(rng.random() < 0.5)
                    program.branch(end, rng.choice(ahead), [taken], hint=taken)
                else:
                    program.branch(end, rng.choice(ahead), directions(29, 0.4))
            elif choice < 0.75 and not single_pass and b >= 1:
                trip = rng.randint(2, 4)
                program.branch(end, blocks[b - rng.randint(0, 1)][0], [1] * (trip - 1) + [0], hint=1)
            elif choice < 0.84:
                targets = rng.sample(ahead, min(2, len(ahead)))
                if single_pass:
                    program.indirect(end, targets[0])
                else:
                    turn = [0]

                    def pick(done, total, targets=targets, turn=turn):
                        turn[0] += 1
                        return targets[turn[0] % len(targets)]
                    program.indirect(end, targets[0], pick)
            elif choice < 0.92:
                program.indirect(end, blocks[b + 1][0])
            else:
                program.jump(end, rng.choice(ahead))
    return program, chunk_starts[0]


# DIRECTED PROGRAMS
def make_override_wait(rng, iterations):
    """Line A holds eight micro-ops with a conditional branch in slot 2.

    The branch is not taken on the first pass, which builds A whole, and
    taken on most later passes, so the tables predict it taken.  Its target
    line returns to the line after A, so both paths meet there."""
    program = Program(rng)
    start = 64
    head = start
    for word in range(head, head + 8):
        program.plain(word)
    line_a = head + 8
    target = 160
    pattern = [0] + [int(rng.random() < 0.8) for _ in range(30)]
    for word in range(line_a, line_a + 8):
        if word == line_a + 2:
            program.branch(word, target, pattern)
        else:
            program.plain(word)
    after = line_a + 8
    for word in range(target, target + 7):
        program.plain(word)
    program.indirect(target + 7, after)
    for word in range(after, after + 15):
        program.plain(word)
    add_exit(program)
    passes = [0]

    def chooser(done, budget):
        passes[0] += 1
        return start if passes[0] < iterations else EXIT_INDEX

    program.indirect(after + 15, start, chooser)
    return program, start


WALK_LOOP_WORD = 32


def make_walk_loop(rng, lines):
    """A loop of straight lines of eight micro-ops from word 32, and four lines of its last line's set.

    The last loop line ends with a jump back to the first.  The four lines
    lie 64, 128, 192 and 256 words after it, hold seven plain micro-ops and
    a jump each, to the next of them and from the fourth to the loop's first
    line.  Written one after another with no fetch between, they take all
    four ways of the set, so the pointer into the last loop line's way then
    finds one of them."""
    program = Program(rng)
    start = WALK_LOOP_WORD
    last = start + 8 * (lines - 1)
    for word in range(start, last + 7):
        program.plain(word)
    program.jump(last + 7, start)
    others = [last + 64 * number for number in range(1, 5)]
    for number, first in enumerate(others):
        for word in range(first, first + 7):
            program.plain(word)
        program.jump(first + 7, others[number + 1] if number < 3 else start)
    return program, start


LOOKUP_WORD = 512 + 16                    # set 16, above the loops that start at word 64


def lookup_pool():
    """Lines of eight plain micro-ops in one set, two in each region."""
    return [region * REGION_WORDS + offset for region in range(4) for offset in (LOOKUP_WORD, LOOKUP_WORD + 64)]


def add_lookup_pool(program):
    for first in lookup_pool():
        for word in range(first, first + 8):
            program.plain(word)
    add_exit(program)
    entry = lookup_pool()[0]
    program.words.pop(entry + 7)
    program.indirect(entry + 7, EXIT_INDEX, lambda done, budget: EXIT_INDEX)


def make_walk_lookup(rng):
    """The lookup pool, which the first phase visits by redirects alone, and
    the loop that the second phase follows across invalidate walks."""
    program = loop_test(rng, 24, False, 400, 64, 2)
    add_lookup_pool(program)
    return program, 64


def make_jumps(rng, segments, iterations, program=None, base=40):
    """Short runs of plain micro-ops, each ending in a jump or a taken branch.

    Segments alternate between two regions from word base, so no jump goes
    to the next word.  A conditional branch that is not taken falls into a
    stub that jumps to the same place.  The first segment is one plain
    micro-op and a jump, followed in the other region by a long run."""
    program = program or Program(rng)
    cursors = [0 * REGION_WORDS + base, 1 * REGION_WORDS + base]
    starts = []
    plans = []
    for number in range(segments):
        length = 1 if number == 0 else (9 if number == 1 else rng.randint(0, 9))
        end = "jump" if number == 0 else rng.choice(["jump", "branch", "branch"])
        region = number % 2
        starts.append(cursors[region])
        plans.append((cursors[region], length, end))
        cursors[region] += length + (4 if end == "branch" else 1) + rng.randint(1, 3)
    add_exit(program)
    for number, (first, length, end) in enumerate(plans):
        for word in range(first, first + length):
            program.plain(word)
        here = first + length
        last = number == segments - 1
        following = starts[(number + 1) % segments]
        if last:
            passes = [0]

            def chooser(done, budget):
                passes[0] += 1
                return starts[0] if passes[0] < iterations else EXIT_INDEX
            program.indirect(here, starts[0], chooser)
        elif end == "jump":
            program.jump(here, following)
        else:
            program.branch(here, following, [int(rng.random() < 0.7) for _ in range(23)])
            program.plain(here + 1)
            program.plain(here + 2)
            program.jump(here + 3, following)
    assert max(cursors) < 2 * REGION_WORDS and cursors[0] < REGION_WORDS
    return program, starts[0]


JUMPS_WORD = 900


def make_lines(rng):
    """Single-pass random code, whose exit leads into the jumps loop above it."""
    program, entry = make_random(rng, 4, 60, single_pass=True, exit_to=JUMPS_WORD)
    make_jumps(rng, 14, 60, program, JUMPS_WORD)
    return program, entry


def make_trap_loop(rng):
    """A loop whose lines mostly end in an indirect or a taken branch.

    With pointers off the loop restarts after every line at the target
    prediction, whose row depends on history, so a restart that rebuilds the
    wrong history sends the following line elsewhere.  A taken branch stands
    only in the eighth slot, so the lines are the same under the line rules
    that let a line run on past a taken branch."""
    for _attempt in range(200):
        program = Program(rng)
        shapes = []
        for number in range(14):
            count = rng.randint(3, 8)
            end = rng.choice(["indirect", "indirect", "taken", "plain"])
            if number == 13:
                end = "indirect"
            if end != "indirect":
                count = 8
            slots = sorted(rng.sample(range(count - 1), min(count - 1, rng.randint(0, 1))))
            branches = [(s, 0) for s in slots]
            if end == "taken":
                branches.append((count - 1, 1))
            shapes.append((count, branches, "indirect" if end == "indirect" else "plain"))
        line_starts = line_loop(program, rng, 64, shapes, (1, 4), 70)
        preview = program_path_preview(program, 64, 2 * sum(s[0] for s in shapes) + 1)
        built = build_lines(program, [(i, t) for i, t, _ in preview])
        if [l["start"] for l in built[:len(shapes)]] == line_starts and line_starts[-1] + 8 < 256:
            program.count = {}
            return program, add_fork_chain(program, rng, REGION_WORDS + 64, 5, 60, 64)
    raise RuntimeError("no trap loop layout met the line rules")


def add_fork_chain(program, rng, base, forks, passes, exit_to):
    """A loop of short lines that end in indirect jumps, run before the trap loop.

    Each fork line jumps to one of two arm lines by its own pattern, and both
    arms jump to the next fork, so the history before a line holds the last
    few choices.  The patterns have different lengths, so a fork's successor
    changes under one history and its target row is written on most visits,
    while an arm's row under one history keeps one successor."""
    cursor = base
    layout = []
    for _ in range(forks):
        fork = cursor
        arms = (fork + 4, fork + 8)
        layout.append((fork, arms))
        cursor += 12
    done_passes = [0]
    for number, (fork, arms) in enumerate(layout):
        program.plain(fork)
        program.plain(fork + 1)
        pattern = [rng.randint(0, 1) for _ in range(3 + number % 3)]
        turn = [0]

        def choose(done, budget, arms=arms, pattern=pattern, turn=turn):
            turn[0] += 1
            return arms[pattern[turn[0] % len(pattern)]]
        program.indirect(fork + 2, arms[0], choose)
        following = layout[(number + 1) % forks][0]
        for arm in arms:
            program.plain(arm)
            if number < forks - 1:
                program.indirect(arm + 1, following)
            else:
                def again(done, budget, following=following):
                    done_passes[0] += 1
                    return following if done_passes[0] < passes else exit_to
                program.indirect(arm + 1, following, again)
    return base


# APB SCRIPT
APB_READ, APB_WRITE = 0, 1
REGISTER_ID = 0x554F_4301


def apb_script(rng):
    items = []

    def read(addr, expect, mask=0xFFFF_FFFF, error=0):
        items.append((APB_READ, error, addr, 0, 0, expect, mask))

    def write(addr, data, strobe=0xF, error=0):
        items.append((APB_WRITE, error, addr, strobe, data, 0, 0))

    read(0x000, REGISTER_ID)
    read(0x003, REGISTER_ID)
    write(0x000, 0x1234_5678, error=1)
    read(0x000, REGISTER_ID)
    scratch = 0
    read(0x004, scratch)
    for _ in range(6):
        data = rng.getrandbits(32)
        strobe = rng.getrandbits(4)
        write(0x004, data, strobe)
        for byte in range(4):
            if strobe >> byte & 1:
                scratch = (scratch & ~(0xFF << 8 * byte)) | (data & (0xFF << 8 * byte))
        read(0x004, scratch)
    read(0x010, 0x3, 0x3)
    write(0x010, 0x0000_0000, 0xE)
    read(0x010, 0x3, 0x3)
    write(0x010, 0x0000_0002, 0x1)
    read(0x010, 0x2, 0x3)
    write(0x010, 0x0000_0001, 0x1)
    read(0x010, 0x1, 0x3)
    write(0x010, 0x0000_0003, 0xF)
    read(0x010, 0x3, 0x3)
    read(0x014, 0x0)
    write(0x018, 0xFFFF_FFFF, error=1)
    write(0x020, 0x0, error=1)
    write(0x024, 0x0, error=1)
    write(0x028, 0x0, error=1)
    write(0x02C, 0x0, error=1)
    for addr in (0x008, 0x00C, 0x01C, 0x030, 0x100, 0xFFC):
        read(addr, 0, 0, error=1)
    # one address bit above those of the map, on ID and on SCRATCH
    for bit in range(6, 12):
        read(1 << bit, 0, 0, error=1)
        read(4 | 1 << bit, 0, 0, error=1)
        write(4 | 1 << bit, 0xFFFF_FFFF, error=1)
    read(0x004, scratch)
    read(0x010, 0x3, 0x3)
    read(0x004, scratch)
    return items


def apb_word(item):
    op, error, addr, strobe, data, expect, mask = item
    return (op << 124) | (error << 120) | (addr << 108) | (strobe << 104) | (data << 72) | (expect << 40) | (mask << 8)


# OUTPUT
# A long first visit trains the tagged tables, then every copy runs twice.
PREDICTOR_VISITS = [(0, 96)] + [(copy, 8) for copy in range(1, 8)] + [(copy, 6) for copy in range(8)]

TESTS = {
    "workload": lambda rng: make_workload(rng),
    "training": lambda rng: make_training(rng),
    "backpressure": lambda rng: make_random(rng, 3, 14, random_share=0.15),
    "fill_replace": lambda rng: make_fill_replace(rng, 70 + 120),
    "overrides": lambda rng: make_overrides(rng, 120 + 80),
    "resets": lambda rng: make_random(rng, 4, 10),
    "lines": lambda rng: make_lines(rng),
    "registers": lambda rng: make_overrides(rng, 40),
    "predictor": lambda rng: make_history(rng, PREDICTOR_VISITS, 19, skip=1, prologue=7),
    "walk_override": lambda rng: make_walk_loop(rng, 3),
    "walk_kill": lambda rng: make_walk_loop(rng, 4),
    "override_wait": lambda rng: make_override_wait(rng, 160),
    "trap_redirect": lambda rng: make_trap_loop(rng),
    "walk_redirect": lambda rng: make_walk_lookup(rng),
}


# Micro-ops of random code before its exit.  The resets run spends the first
# 8000 on misses and the rest on resets.
BUDGET = {"backpressure": 28000, "resets": 9000 + 8000, "lines": 0}

# Micro-ops of the loops closed by a jump, which have no exit: 2000 passes of three lines and 1500 of four.
LIMIT = {"walk_override": 2000 * 24, "walk_kill": 1500 * 32}


def generate(name, seed, outdir):
    rng = random.Random(f"{name}-{seed}")
    program, entry = TESTS[name](rng)
    budget = BUDGET.get(name, 0)
    path = program.execute(entry, budget, LIMIT.get(name))
    runs = runs_of(path)
    entries = compress(runs)
    header = f"generated by model/uop_cache_model.py for test {name}, seed {seed}; do not edit"
    sparse = {i: w.packed() for i, w in program.words.items()}
    write_memh(outdir / f"{name}_program.memh", header, None, 22, sparse)
    write_memh(outdir / f"{name}_path.memh", header, [path_word(e) for e in entries] + [0], 10)
    stream = [(i, t) for i, t, _ in path]
    lines = build_lines(program, stream)
    reasons = {}
    for line in lines:
        reasons[line["reason"]] = reasons.get(line["reason"], 0) + 1
    if name == "lines":
        words = [(l["exit"] << 22) | (l["mask"] << 20) | (l["taken"] << 18) | (l["count"] << 14) | l["start"]
                 for l in lines]
        write_memh(outdir / f"{name}_lines.memh", header, words + [0xFFFFFF], 6)
    if name == "registers":
        write_memh(outdir / "registers_apb.memh", header, [apb_word(i) for i in apb_script(rng)] + [0xF << 124], 32)
    return dict(name=name, uops=len(path), runs=len(runs), entries=len(entries), words=len(program.words),
                lines=len(lines), reasons=reasons)


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench's program and path vectors.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases" / "bench"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("tests", nargs="*", default=sorted(TESTS))
    args = parser.parse_args()
    outdir = Path(args.out)
    outdir.mkdir(parents=True, exist_ok=True)
    for name in args.tests:
        summary = generate(name, args.seed, outdir)
        reasons = " ".join(f"{k}={v}" for k, v in sorted(summary["reasons"].items()))
        print(f"{name:18s} uops {summary['uops']:6d} runs {summary['runs']:5d} entries {summary['entries']:5d} "
              f"words {summary['words']:5d} lines {summary['lines']:5d} {reasons}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
