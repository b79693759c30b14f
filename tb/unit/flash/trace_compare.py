import argparse
import os
import re
import sys

LINE = re.compile(r"^(?:([OI]) (\d+) ([0-9a-fxz]+)|E (\d+))$")
SUMMARY = re.compile(r"^\d+ passed, 0 failed$")

# Bit fields of the logged words, highest first
ANSWER_FIELDS = [("lb_rdata", 32), ("flash_clk", 1), ("flash_cs_n", 1), ("flash_dq_out", 4),
                 ("flash_dq_drive", 4), ("programn", 1)]
STIMULUS_FIELDS = [("ref_rst", 1), ("lb_req", 1), ("lb_we", 1), ("lb_addr", 12), ("lb_wdata", 32)]


class Checks:
    def __init__(self):
        self.results = []

    def add(self, name, ok, text):
        self.results.append((name, ok, text))
        print(f"{'pass' if ok else 'FAIL'} {name}: {text}")

    def report(self):
        failed = sum(not ok for _, ok, _ in self.results)
        print(f"{len(self.results) - failed} passed, {failed} failed")
        return 1 if failed else 0


def read_trace(path):
    answers, stimuli, edges, bad = [], [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = LINE.match(line.rstrip("\n"))
            if not match:
                bad.append(f"line {number}: {line.rstrip()[:60]!r}")
            elif match.group(4) is not None:
                edges.append(int(match.group(4)))
            elif match.group(1) == "O":
                answers.append((int(match.group(2)), match.group(3)))
            else:
                stimuli.append((int(match.group(2)), match.group(3)))
    return answers, stimuli, edges, bad


def fields(value, layout):
    width = sum(bits for _, bits in layout)
    binary = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4
                     for digit in value)[-width:].rjust(width, "0")
    result, position = {}, 0
    for name, bits in layout:
        part = binary[position:position + bits]
        result[name] = hex(int(part, 2)) if set(part) <= set("01") else part
        position += bits
    return result


def first_difference(left, right):
    for index, (one, other) in enumerate(zip(left, right)):
        if one != other:
            return index
    return None if len(left) == len(right) else min(len(left), len(right))


def describe(sides, index, layout):
    """The change at index on each side: its cycle and the fields that it changed."""
    parts = []
    for side, entries in sides:
        if index >= len(entries):
            parts.append(f"{side} has no change {index + 1}")
            continue
        cycle, value = entries[index]
        now = fields(value, layout)
        before = fields(entries[index - 1][1], layout) if index > 0 else {}
        changed = [name for name, _ in layout if now[name] != before.get(name)]
        shown = ", ".join(f"{name} {now[name]}" for name in changed)
        parts.append(f"{side} in cycle {cycle} ({shown})")
    return f"change {index + 1}: " + "; ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="run folder of the reference controller")
    parser.add_argument("candidate", help="run folder of the controller under test")
    arguments = parser.parse_args()
    sides = [("ref", arguments.reference), ("this", arguments.candidate)]
    checks = Checks()

    traces = {}
    for side, folder in sides:
        log = os.path.join(folder, "run.log")
        lines = open(log).read().splitlines() if os.path.exists(log) else []
        checks.add(f"{side} testbench passes", bool(lines) and SUMMARY.match(lines[-1]) is not None,
                   lines[-1] if lines else f"no {log}")
        trace = os.path.join(folder, "trace.log")
        if not os.path.exists(trace):
            checks.add(f"{side} trace read", False, f"no {trace}")
            continue
        answers, stimuli, edges, bad = read_trace(trace)
        checks.add(f"{side} trace read", not bad and len(answers) > 1 and len(stimuli) > 1,
                   f"{len(answers)} answer changes, {len(stimuli)} input changes"
                   + (f", {len(bad)} unparsed, first {bad[0]}" if bad else ""))
        checks.add("inputs away from the clock edge", not edges,
                   f"{side}: {len(edges)} input changes at a rising edge"
                   + (f", first in cycle {edges[0]}" if edges else ""))
        traces[side] = (answers, stimuli)

    if len(traces) == 2:
        answer_sides = [(side, traces[side][0]) for side, _ in sides]
        stimulus_sides = [(side, traces[side][1]) for side, _ in sides]
        answer_index = first_difference(*[entries for _, entries in answer_sides])
        stimulus_index = first_difference(*[entries for _, entries in stimulus_sides])

        # The testbench reacts to an answer no earlier than the edge after it, so while the
        # answers agree the two controllers must have been given the same inputs.
        first_answer = None
        if answer_index is not None:
            first_answer = min(entries[answer_index][0] for _, entries in answer_sides
                               if answer_index < len(entries))
        if stimulus_index is None:
            checks.add("same stimulus on both sides", True,
                       f"{len(traces['ref'][1])} input changes equal")
        else:
            first_stimulus = min(entries[stimulus_index][0] for _, entries in stimulus_sides
                                 if stimulus_index < len(entries))
            fair = first_answer is not None and first_stimulus > first_answer
            checks.add("same stimulus on both sides", fair,
                       ("inputs part after the answers do, " if fair else
                        "inputs part before any answer does, ")
                       + describe(stimulus_sides, stimulus_index, STIMULUS_FIELDS))

        if answer_index is None:
            checks.add("bus answer and pins equal cycle by cycle", True,
                       f"{len(traces['ref'][0])} changes equal")
        else:
            checks.add("bus answer and pins equal cycle by cycle", False,
                       describe(answer_sides, answer_index, ANSWER_FIELDS))
    else:
        checks.add("bus answer and pins equal cycle by cycle", False, "a trace is missing")

    return checks.report()


if __name__ == "__main__":
    sys.exit(main())
