#!/usr/bin/env python3
# ============================================================================
# judge.py : scan shift results against the traced chains
# ============================================================================

import argparse
import json
import os
import sys

# Bits that an observed shift must match before it counts as found
MATCH_BITS = 64


def flip(bits):
    return bits.translate(str.maketrans("01", "10"))


def observed_shift(scan_in, scan_out):
    """Smallest delay and inversion that turn scan_in into scan_out."""
    cycles = len(scan_in)
    for delay in range(cycles - MATCH_BITS + 1):
        tail = scan_out[delay:]
        if not set(tail) <= {"0", "1"}:
            continue
        source = scan_in[:cycles - delay]
        if tail == source:
            return delay, False
        if tail == flip(source):
            return delay, True
    return None


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def polarity(inverting):
    return "inverting" if inverting else "non-inverting"


def judge_chain(chain, scan_in, scan_out):
    cycles = len(scan_in)
    length = chain["length"]
    problems = list(chain["problems"])

    if length + MATCH_BITS > cycles:
        problems.append(f"only {cycles} cycles simulated")
    else:
        expected = scan_in[:cycles - length]
        if chain["inverting"]:
            expected = flip(expected)
        shifted = scan_out[length:]
        unknown = next((cycle for cycle, bit in enumerate(shifted) if bit not in "01"), None)
        wrong = [cycle for cycle, (bit, want) in enumerate(zip(shifted, expected))
                 if bit in "01" and bit != want]
        if unknown is not None:
            problems.append(f"scan_out unknown from cycle {length + unknown}")
        if wrong:
            problems.append(f"{len(wrong)} of {len(shifted)} bits wrong "
                            f"from cycle {length + wrong[0]}")
        if wrong or unknown is not None:
            found = observed_shift(scan_in, scan_out)
            if found is None:
                problems.append("no shifted copy of scan_in seen at scan_out")
            else:
                delay, inverting = found
                difference = delay - length
                note = (f"{-difference} short" if difference < 0 else
                        f"{difference} long" if difference > 0 else "same length")
                problems.append(f"shifted as {delay} flops ({note}), {polarity(inverting)}")

    head = f"scan_shift: chain {chain['chain']}"
    facts = f"{length} flops, {polarity(chain['inverting'])}"
    if chain["latches"]:
        facts += f", {chain['latches']} lockup latch{'es' if chain['latches'] > 1 else ''}"
    facts += f", {cycles} cycles"
    if problems:
        print(f"{head} FAIL {facts}, {', '.join(problems)}")
        return False
    print(f"{head} PASS {facts}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.chains, encoding="utf-8") as handle:
            design = json.load(handle)
        with open(arguments.log, encoding="utf-8", errors="replace") as handle:
            lines = [line.split() for line in handle if line.startswith("SHIFT ")]
    except (OSError, ValueError) as error:
        print(f"scan_shift: FAIL cannot read the results: {error}")
        return 1

    count = len(design["chains"])
    rows = [words for words in lines if len(words) == 4 and words[1].isdigit()]
    ends = [words for words in lines if len(words) == 3 and words[1] == "END"]
    if not ends or int(ends[-1][2]) != len(rows) or not rows:
        print(f"scan_shift: FAIL the bench did not finish, {len(rows)} cycles in {arguments.log}")
        return 1
    if any(int(words[1]) != cycle or len(words[2]) != count or len(words[3]) != count
           for cycle, words in enumerate(rows)):
        print(f"scan_shift: FAIL unreadable cycle lines in {arguments.log}")
        return 1

    passed = []
    for chain in design["chains"]:
        column = count - 1 - chain["chain"]
        scan_in = "".join(words[2][column] for words in rows)
        scan_out = "".join(words[3][column] for words in rows).lower()
        passed.append(judge_chain(chain, scan_in, scan_out))

    problems = []
    failed = [str(chain["chain"]) for chain, ok in zip(design["chains"], passed) if not ok]
    if failed:
        problems.append(f"chains {' '.join(failed)} failed")
    if not failed and design["on_chains"] != design["scan_flops"]:
        problems.append(f"{design['scan_flops'] - design['on_chains']} of "
                        f"{design['scan_flops']} scan flops on no chain")
    if design["repeated_crossings"]:
        problems.append(f"block scan inputs used twice: {', '.join(design['repeated_crossings'])}")

    netlists = ", ".join(shown(path) for path in design["netlists"])
    if problems:
        print(f"scan_shift: FAIL {design['top']} ({netlists}), {', '.join(problems)}")
        return 1
    print(f"scan_shift: PASS {design['top']} ({netlists}), {count} chains, "
          f"{design['scan_flops']} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
