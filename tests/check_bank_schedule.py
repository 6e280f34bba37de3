#!/usr/bin/env python3
# Bank schedule check

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import accumulate  # noqa: E402

# Loading the next RB takes at least one cycle a beat, so its first round
# starts no sooner than this after the last round of the previous RB
NEXT_RB_GAP = accumulate.ROUND_CYCLES + 32


def check(lanes, read_offset, write_offset, delay):
    schedule = accumulate.bank_schedule(lanes, read_offset, write_offset, delay)
    faults = []

    # Check that every word is read once, then written once
    reads = {}
    writes = {}
    for cycle, bank, kind, word, lane in schedule:
        table = reads if kind == "read" else writes
        if word in table:
            faults.append(f"word {word} has two {kind}s")
        table[word] = cycle
        if bank != accumulate.word_location(word)[2]:
            faults.append(f"word {word} is not in bank {bank}")
    for word in range(accumulate.WORDS):
        if word not in reads or word not in writes:
            faults.append(f"word {word} is not updated")
        elif writes[word] <= reads[word]:
            faults.append(f"word {word} is written in cycle {writes[word]}, before its read")

    # Check that a path takes at most one update a cycle
    handed = defaultdict(list)
    for cycle, bank, kind, word, lane in schedule:
        if kind == "read":
            handed[(cycle, accumulate.lane_path(lane))].append(lane)
    for (cycle, path), lanes_here in sorted(handed.items()):
        if len(lanes_here) > 1:
            faults.append(f"cycle {cycle}, path {path}: updates of lanes {lanes_here}")

    # Lay two RBs back to back and count accesses per bank and cycle
    last_round = accumulate.ROUND_CYCLES * (accumulate.round_count(lanes) - 1)
    shift = last_round + NEXT_RB_GAP
    busy = defaultdict(list)
    for rb in range(2):
        for cycle, bank, kind, word, lane in schedule:
            busy[(cycle + rb * shift, bank)].append(f"{kind} of word {word} by lane {lane}")
    for (cycle, bank), users in sorted(busy.items()):
        if len(users) > 1:
            faults.append(f"cycle {cycle}, bank {bank}: " + ", ".join(users))

    # Check that the next RB reads a word only after this one wrote it
    for word in range(accumulate.WORDS):
        if word in reads and word in writes and reads[word] + shift <= writes[word]:
            faults.append(f"word {word} is read by the next RB before it is written")
    return schedule, faults


def main():
    parser = argparse.ArgumentParser(description="Enumerate the accumulation bank schedule")
    parser.add_argument("--lanes", type=int, nargs="*", default=list(range(3, 10)))
    parser.add_argument("--read-offset", type=int, default=accumulate.READ_OFFSET)
    parser.add_argument("--write-offset", type=int, default=accumulate.WRITE_OFFSET)
    parser.add_argument("--no-delay", action="store_true",
                        help="run every lane in the same cycle of its round")
    options = parser.parse_args()
    delay = (lambda lane: 0) if options.no_delay else accumulate.lane_delay

    failed = 0
    for lanes in options.lanes:
        schedule, faults = check(lanes, options.read_offset, options.write_offset, delay)
        cycles = schedule[-1][0] - schedule[0][0] + 1
        per_cycle = defaultdict(int)
        for access in schedule:
            per_cycle[access[0]] += 1
        peak = max(per_cycle.values())
        if faults:
            failed += 1
            print(f"LANES={lanes}: FAIL, {len(faults)} faults")
            for fault in faults[:5]:
                print(f"  {fault}")
        else:
            print(f"LANES={lanes}: ok, {len(schedule)} accesses in {cycles} cycles, "
                  f"at most {peak} in one cycle")
    print(f"{len(options.lanes) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
