#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
import time

TONE_VALUES = (4, 6, 8, 10)
CONTEXTS = 4
BANK_WORDS = 64
SPECIFICATION = "doc/specification.rst"
SCHEDULE_RTL = "rtl/chain/spc_chain_schedule.sv"
CELL = re.compile(r"\((\d+),(\d+)\)(\*?)\s+s(\d+)")


def bank_map(tones):
    pairs = tones // 2
    banks = [[] for _ in range(pairs)]
    for i in range(tones):
        for j in range(i, tones):
            bank = i % pairs if i == j else (i + j + j // pairs) % pairs
            banks[bank].append((i, j))
    return [sorted(entries) for entries in banks]


def check_map(tones, banks):
    failures = []
    pairs = tones // 2
    entries = sorted(entry for bank in banks for entry in bank)
    if entries != [(i, j) for i in range(tones) for j in range(i, tones)]:
        failures.append("the banks do not hold every entry of the upper triangle once")
    for bank, slots in enumerate(banks):
        diagonal = sum(i == j for i, j in slots)
        if len(slots) != tones + 1 or diagonal != 2:
            failures.append(f"bank {bank}: {len(slots)} entries, {diagonal} diagonal")

    # words of each bank
    saved = 4 * (tones + 1)
    for bank, slots in enumerate(banks):
        words = [(tones + 1) * context + slot for context in range(CONTEXTS) for slot in range(len(slots))]
        words += [saved + 2 * context + half for context in range(CONTEXTS) for half in range(2)]
        if len(set(words)) != len(words) or len(words) != saved + 8 or max(words) >= BANK_WORDS:
            failures.append(f"bank {bank}: {len(set(words))} words used, highest {max(words)}")
    tones_saved = sorted(tone for bank in range(pairs) for tone in (bank, bank + pairs))
    if tones_saved != list(range(tones)):
        failures.append("the saved weights do not hold every tone once")
    return failures


def products(banks):
    lanes = []
    for slots in banks:
        lane = []
        for slot, (i, j) in enumerate(slots):
            lane.append((i, j, slot))
            if i < j:
                lane.append((j, i, slot))
        lanes.append(lane)
    return lanes


# A row with as many products left as steps left must be served in the
# step. While that holds the later steps can always be completed (the lane
# and row multigraph is edge coloured by its degree), so the search backs up
# over steps only where the first steps' columns are limited.
def search(tones, banks):
    pairs = tones // 2
    steps = 2 * tones
    lanes = products(banks)
    left = [tones] * tones
    used = [set() for _ in lanes]
    schedule = []

    def fill(step, lane, rows, chosen):
        remaining = steps - step
        if lane == pairs:
            if any(count > remaining - 1 for count in left):
                return False
            schedule.append(chosen)
            if step + 1 == steps or fill(step + 1, 0, set(), []):
                return True
            schedule.pop()
            return False
        urgent = sum(count == remaining and row not in rows for row, count in enumerate(left))
        if urgent > pairs - lane:
            return False
        for index, (row, column, slot) in enumerate(lanes[lane]):
            if index in used[lane] or row in rows:
                continue
            if step < pairs and column // 2 > step:
                continue
            used[lane].add(index)
            left[row] -= 1
            if fill(step, lane + 1, rows | {row}, chosen + [(row, column, slot)]):
                return True
            used[lane].discard(index)
            left[row] += 1
        return False

    return schedule if fill(0, 0, set(), []) else None


def check_schedule(tones, banks, schedule):
    failures = []
    pairs = tones // 2
    if len(schedule) != 2 * tones:
        failures.append(f"{len(schedule)} steps, not {2 * tones}")
    seen = {}
    for step, cells in enumerate(schedule):
        if len(cells) != pairs:
            failures.append(f"step {step}: {len(cells)} lanes, not {pairs}")
        lane_of_row = {}
        for lane, (row, column, slot) in enumerate(cells):
            entry = (min(row, column), max(row, column))
            if lane >= pairs or slot >= len(banks[lane]) or banks[lane][slot] != entry:
                failures.append(f"step {step} lane {lane}: slot {slot} does not hold entry {entry}")
            if row in lane_of_row:
                failures.append(f"step {step}: lanes {lane_of_row[row]} and {lane} on row {row}")
            lane_of_row[row] = lane
            if step < pairs and column // 2 > step:
                failures.append(f"step {step} lane {lane}: column {column} of pair {column // 2} not yet received")
            seen.setdefault((row, column), []).append(step)
    for row in range(tones):
        for column in range(tones):
            count = len(seen.get((row, column), []))
            if count != 1:
                failures.append(f"product of row {row} and column {column} used {count} times")
    return failures


def parse_schedule(text):
    schedule = []
    for line in text.splitlines():
        match = re.match(r"\s+(\d+)\s+\(", line)
        if not match:
            continue
        if int(match.group(1)) != len(schedule):
            sys.exit(f"step {match.group(1)} out of order")
        cells = []
        for row, column, star, slot in CELL.findall(line):
            row, column = int(row), int(column)
            if (star == "*") != (row > column):
                sys.exit(f"step {len(schedule)}: ({row},{column}){star} marked wrongly")
            cells.append((row, column, int(slot)))
        schedule.append(cells)
    return schedule


def numbers(text):
    return [int(value) for value in re.findall(r"'d(\d+)", text)]


def specification_section():
    text = open(SPECIFICATION).read()
    start = text.index("MAC lanes and P banks\n~~~")
    end = re.compile(r"\n[^\n]+\n(---|~~~)").search(text, start + 30).start()
    return text[start:end]


# the RTL's tables for one K, in its block of the schedule module
def rtl_tables(tones, banks, schedule):
    failures = []
    names = {4: "four", 6: "six", 8: "eight", 10: "ten"}
    rtl = open(SCHEDULE_RTL).read()
    block = re.search(r"if \(TONES == %d\) begin : g_%s\n(.*?)\n  end\n" % (tones, names[tones]), rtl, re.S)
    if not block:
        return [f"the RTL has no table block for K = {tones}"]
    rtl = block.group(1)
    steps = re.findall(r"\d+'d(\d+): begin\s+step_slot = '\{(.*?)\};\s+step_row = '\{(.*?)\};"
                       r"\s+step_column = '\{(.*?)\};", rtl)
    rtl_schedule = [list(zip(numbers(row), numbers(column), numbers(slot))) for _, slot, row, column in steps]
    if [int(step) for step, *_ in steps] != list(range(len(steps))) or rtl_schedule != schedule:
        failures.append("the RTL's P times x table differs from the schedule")
    pairs = re.findall(r"\d+'d(\d+): step_pair = \d+'d(\d+);", rtl)
    last = re.findall(r"default: step_pair = \d+'d(\d+);", rtl)
    wanted = [(step, step) for step in range(tones // 2 - 1)]
    if [(int(step), int(pair)) for step, pair in pairs] != wanted or last != [str(tones // 2 - 1)]:
        failures.append("the RTL's pair table does not follow step s < K/2 to pair s")
    slots = re.findall(r"\d+'d(\d+): begin\s+entry_row = '\{(.*?)\};\s+entry_column = '\{(.*?)\};", rtl)
    rtl_banks = [[] for _ in banks]
    for _, rows, columns in slots:
        for bank, entry in enumerate(zip(numbers(rows), numbers(columns))):
            if bank < len(banks):
                rtl_banks[bank].append(entry)
    if rtl_banks != banks:
        failures.append("the RTL's bank slot table differs from the bank rule")
    return failures


# the K = 8 tables of the specification and the RTL, against the bank rule
# and each other
def laid_out(banks):
    failures = []
    section = specification_section()
    schedule = parse_schedule(section)
    table = {int(bank): re.findall(r"\((\d+), (\d+)\)", entries)
             for bank, entries in re.findall(r"\* - (\d+)\n\s+- (.*)\n", section)}
    table = [sorted((int(i), int(j)) for i, j in table.get(bank, [])) for bank in range(len(banks))]
    if table != banks:
        failures.append("the specification's bank table differs from the bank rule")

    failures += rtl_tables(8, banks, schedule)
    return schedule, failures


def format_schedule(tones, schedule):
    lines = ["  step" + "".join(f"  {f'lane {lane}':<12}" for lane in range(tones // 2)).rstrip()]
    for step, cells in enumerate(schedule):
        text = "".join(f"{f'({row},{column})' + ('*' if row > column else ''):<6} s{slot:<6}"
                       for row, column, slot in cells)
        lines.append(f"  {step:>2}    {text}".rstrip())
    return "\n".join(lines)


def format_tones(tones, banks, schedule, source):
    pairs = tones // 2
    saved = 4 * (tones + 1)
    title = f"K = {tones}"
    summary = textwrap.fill(
        f"At K = {tones} a chain has {pairs} lanes and {pairs} banks with {tones + 1} entries in each, "
        f"uses {saved + 8} of the {BANK_WORDS} words of a bank and takes {2 * tones} steps for P times x.", 88)
    lines = [title, "-" * len(title), "", summary,
             "", ".. list-table::", "   :header-rows: 1", "   :widths: 10 45 45", "",
             "   * - bank", "     - entries (i, j) of each context", "     - saved weights"]
    for bank, slots in enumerate(banks):
        lines.append(f"   * - {bank}")
        lines.append("     - " + ", ".join(f"({i}, {j})" for i, j in slots))
        lines.append(f"     - tones {bank} and {bank + pairs}, words {saved} + 2c and {saved + 1} + 2c")
    lines += ["", source, "", "::", "", format_schedule(tones, schedule), "", ""]
    return "\n".join(lines)


def document(parts):
    title = "polybasite-spc lane schedules by tone count"
    introduction = (
        "This document is generated by scripts/lane_schedule.py with ``--write doc/lane_schedule.rst`` "
        "and is not edited by hand. It gives the P bank map and the P times x lane schedule of a chain "
        "at every even K from 4 to 10, built by the bank rule and the schedule conditions of "
        "*polybasite-spc specification*, section \"MAC lanes and P banks\". The schedule at K = 8 is "
        "the one laid out, read from that section. The others were found by a search in a fixed order, "
        "so they repeat exactly. ``make lane-schedule`` checks every table below against those "
        "conditions and against the tables of the RTL's schedule module.")
    notation = ("Slot s of context c is bank word (K + 1)c + s, and the schedules use the notation "
                "of the specification.")
    head = [title, "=" * len(title), "", textwrap.fill(introduction, 88), "", textwrap.fill(notation, 88), "", ""]
    return "\n".join(head) + "\n".join(parts).rstrip("\n") + "\n"


def main():
    global SCHEDULE_RTL
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--write")
    parser.add_argument("--tones", type=int, action="append")
    parser.add_argument("--schedule")
    parser.add_argument("--rtl", default=SCHEDULE_RTL)
    args = parser.parse_args()
    SCHEDULE_RTL = args.rtl
    if args.schedule and (not args.tones or len(args.tones) != 1):
        parser.error("--schedule needs exactly one --tones")

    report = sys.stdout if args.check else sys.stderr
    failed = False
    parts = []
    for tones in args.tones or TONE_VALUES:
        label = f"K={tones}"
        if tones not in TONE_VALUES:
            print(f"LANES FAIL {label}: not an even value from 4 to 10", file=report)
            failed = True
            continue
        banks = bank_map(tones)
        failures = check_map(tones, banks)
        start = time.perf_counter()
        if args.schedule:
            schedule = parse_schedule(open(args.schedule).read())
            source = f"The schedule was read from {args.schedule}."
            origin = "file"
        elif tones == 8:
            schedule, laid_failures = laid_out(banks)
            failures += laid_failures
            source = "The schedule is the specification's, as laid out."
            origin = "specification and RTL"
        else:
            schedule = search(tones, banks)
            source = "The schedule was found by the search."
            origin = "search"
            if schedule is not None:
                failures += rtl_tables(tones, banks, schedule)
        seconds = time.perf_counter() - start
        if schedule is None:
            failures.append("no schedule found")
            schedule = []
        else:
            failures += check_schedule(tones, banks, schedule)
        for failure in failures:
            print(f"LANES FAIL {label}: {failure}", file=report)
        if failures:
            failed = True
        else:
            print(f"LANES PASS {label}: {tones // 2} banks of {tones + 1} entries, "
                  f"{4 * (tones + 1) + 8} of {BANK_WORDS} words, {len(schedule)} steps "
                  f"({origin}, {seconds:.3f} s)", file=report)
        parts.append(format_tones(tones, banks, schedule, source))

    if failed:
        sys.exit(1)
    if args.check:
        return
    text = document(parts)
    if args.write:
        with open(args.write, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)


main()
