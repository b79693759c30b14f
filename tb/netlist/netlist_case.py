import argparse

# These events hold the reference or management reset synchronizer input, which in the netlist is
# the board reset itself, or end in an access that must land in an exact ref_clk cycle. The
# netlist has no stand-in bus master, so they are left out and named in the output.
LEFT_OUT = {
    "ref_reset": "holds the reference reset, which is the board reset in the netlist",
    "mgmt_reset": "holds the management reset synchronizer input, not kept apart in the netlist",
    "mgmt_stop_clock": "management lost-clock checks read through the stand-in master",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("output")
    args = parser.parse_args()

    kept, dropped = [], 0
    with open(args.case) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            action = words[2] if len(words) > 2 and words[0] == "at" else None
            if action in LEFT_OUT:
                print(f"left out {args.case}:{number}: {line.strip()} ({LEFT_OUT[action]})")
                dropped += 1
                continue
            kept.append(line)

    with open(args.output, "w") as target:
        target.writelines(kept)
    print(f"{args.output}: {len(kept)} lines kept, {dropped} events left out")


if __name__ == "__main__":
    main()
