import argparse
import re
import sys


def summarize(path, freq):
    try:
        text = open(path).read()
    except OSError as error:
        return None, f"{path}: cannot read ({error.strerror})"
    # Only the figure after routing counts, since a stopped run ends on its placement estimate
    routed = text.find("Info: Routing complete.")
    if routed < 0 or "Info: Program finished normally." not in text:
        return None, f"{path}: not routed to the end, the run did not finish"
    found = re.findall(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)",
                       text[routed:])
    if not found:
        return None, f"{path}: no frequency line after routing"
    clock, mhz, verdict, target = found[-1]
    if float(target) != freq:
        return None, f"{path}: constrained at {target} MHz, not {freq}"
    start = text.rfind("Critical path report for clock")
    source = sink = "?"
    if start >= 0:
        block = text[start:]
        sources = re.findall(r"Source (\S+)", block)
        if sources:
            source, sink = sources[0], sources[-1]
    return (clock, float(mhz), verdict, source, sink), None


def main():
    parser = argparse.ArgumentParser(
        description="Final frequency and worst path of each seed. Fails on a missing log, a run that "
                    "did not finish, or a seed that misses the frequency.")
    parser.add_argument("--freq", type=float, required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    failed = False
    print(f"{'log':40} {'MHz':>8}  verdict  worst path")
    for path in args.logs:
        result, problem = summarize(path, args.freq)
        if problem:
            print(problem)
            failed = True
            continue
        clock, mhz, verdict, source, sink = result
        print(f"{path[-40:]:40} {mhz:8.2f}  {verdict:7}  {source} -> {sink}")
        failed = failed or verdict != "PASS"
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
