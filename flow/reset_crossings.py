#!/usr/bin/env python3
"""Checks on the synthesized netlist that no reset level reaches logic of another clock unsynchronized."""
import argparse
import collections
import json
import re
import sys

# Every clock pair here must show at least one judged load of a reset level or held flag, or the
# netlist is not the design we think it is.
REQUIRED_PAIRS = [("cell_clk", "link_sclk"), ("link_sclk", "cell_clk"), ("ref_clk", "cell_clk"),
                  ("cell_clk", "ref_clk"), ("ref_clk", "link_sclk"), ("link_sclk", "ref_clk"),
                  ("mgmt_rx_clk", "ref_clk"), ("ref_clk", "mgmt_rx_clk")] + \
                 [pair for port in range(8) for pair in
                  ((f"capture[{port}].rx_clk", "cell_clk"), ("cell_clk", f"capture[{port}].rx_clk"))]

COMBINATIONAL = {"LUT4", "CCU2C", "$_TBUF_"}
# Cells whose outputs carry no reset level: clock and delay primitives
SOURCES = {"EHXPLLL", "DCCA", "CLKDIVF", "ECLKSYNCB", "DELAYF", "USRMCLK", "ODDRX2F", "ODDRX1F"}
IGNORED = {"$scopeinfo"}
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK", "CLKI", "CLKFB", "ECLKI"}


class NetlistError(Exception):
    pass


def const(bit):
    return isinstance(bit, str)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON of the flattened design")
    parser.add_argument("--top", default="massicot_top")
    parser.add_argument("--list", action="store_true", help="print every judged load, not only failures")
    parser.add_argument("--require", action="append", default=[], metavar="FROM:INTO",
                        help="a clock pair that must show judged loads (the design's own pairs by default)")
    parser.add_argument("--loads", default=None, metavar="PREFIX",
                        help="print every failing load of a cell whose name starts with PREFIX")
    args = parser.parse_args()
    pairs = [tuple(pair.split(":", 1)) for pair in args.require] or \
        (REQUIRED_PAIRS if args.top == "massicot_top" else [])
    try:
        design = json.load(open(args.netlist))
        module = design["modules"][args.top]
        cells, ports, netnames = module["cells"], module["ports"], module["netnames"]
    except (OSError, ValueError, KeyError) as error:
        print(f"reset crossings: cannot read {args.netlist}: {error}")
        print("0 passed, 1 failed")
        return 1
    try:
        return check(cells, ports, netnames, args.list, pairs, args.loads)
    except NetlistError as error:
        print(f"reset crossings: {error}")
        print("0 passed, 1 failed")
        return 1


def check(cells, ports, netnames, show_all, required, prefix):
    # NETS
    name_of = {}
    for name, net in sorted(netnames.items(), key=lambda item: (item[0].startswith("$"), len(item[0]))):
        for index, bit in enumerate(net["bits"]):
            if not const(bit) and bit not in name_of:
                name_of[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    driver, loads = {}, collections.defaultdict(list)
    for name, port in ports.items():
        for index, bit in enumerate(port["bits"]):
            if port["direction"] == "input":
                driver[bit] = ("$port", f"{name}[{index}]")
            else:
                loads[bit].append(("$port", f"{name}[{index}]"))
    for name, cell in cells.items():
        if cell["type"] in IGNORED:
            continue
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"].get(pin)
            if direction is None:
                raise NetlistError(f"{name} ({cell['type']}) has no direction for pin {pin}")
            for index, bit in enumerate(bits):
                if const(bit):
                    continue
                key = pin if len(bits) == 1 else f"{pin}[{index}]"
                if direction == "output":
                    driver[bit] = (name, key)
                else:
                    loads[bit].append((name, key))

    def pin_bit(name, pin):
        bits = cells[name]["connections"].get(pin, ["0"])
        return bits[0]

    def pin_bits(name, pin):
        return cells[name]["connections"].get(pin, [])

    # CLOCK DOMAINS
    # A clock pin is traced back through the clock buffers to its pad, PLL output or divider.
    def clock_of(bit):
        for _ in range(8):
            if const(bit):
                return None
            source = driver.get(bit)
            if source is None:
                raise NetlistError(f"clock net {name_of.get(bit, bit)} has no driver")
            if source[0] != "$port" and cells[source[0]]["type"] == "DCCA":
                bit = pin_bit(source[0], "CLKI")
                continue
            if source[0] != "$port" and cells[source[0]]["type"] not in ("EHXPLLL", "CLKDIVF", "ECLKSYNCB"):
                raise NetlistError(f"clock net {name_of.get(bit, bit)} comes from {source[0]} "
                                   f"({cells[source[0]]['type']}), not from a clock source")
            return source
        raise NetlistError(f"clock net {name_of.get(bit, bit)} not traced to its source")

    domain_names = collections.defaultdict(collections.Counter)
    clock_pin = {}

    def domain(name, pin):
        key = (name, pin)
        if key not in clock_pin:
            bit = pin_bit(name, pin)
            source = clock_of(bit)
            clock_pin[key] = source
            if source is not None:
                domain_names[source][name_of.get(bit, str(bit))] += 1
        return clock_pin[key]

    flops = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"]
    for name in flops:
        if cells[name]["parameters"].get("CLKMUX", "CLK").strip() not in ("CLK", "INV"):
            raise NetlistError(f"{name} has CLKMUX {cells[name]['parameters']['CLKMUX']}")
        if domain(name, "CLK") is None:
            raise NetlistError(f"{name} has a constant clock")

    def is_async(name):
        return cells[name]["parameters"].get("SRMODE", "LSR_OVER_CE").strip() == "ASYNC"

    # RESET LEVELS
    # A reset level is a flop set or cleared asynchronously whose data input is a constant or the
    # level before it in the same chain (reset synchronizers and their copies).
    levels = set()
    changed = True
    while changed:
        changed = False
        for name in flops:
            if name in levels or not is_async(name) or const(pin_bit(name, "LSR")):
                continue
            data = pin_bit(name, "DI")
            source = None if const(data) else driver.get(data)
            if const(data) or (source and source[0] in levels and source[1] == "Q"
                               and pin_bit(source[0], "LSR") == pin_bit(name, "LSR")):
                levels.add(name)
                changed = True

    # Each net carries the reset levels that reach it through logic ("level") and those that change
    # it through an asynchronous set or reset on the way ("async").
    carried = {}
    empty = frozenset()

    def inputs_of(bit):
        """The bits this bit depends on without a clock edge, and the extra levels it starts."""
        source = driver.get(bit)
        if source is None or source[0] == "$port":
            return [], empty, False
        name, pin = source
        cell = cells[name]
        kind = cell["type"]
        if kind in COMBINATIONAL:
            deps = [b for p, bits in cell["connections"].items()
                    if cell["port_directions"][p] == "input" for b in bits if not const(b)]
            return deps, empty, False
        if kind == "TRELLIS_FF":
            start = frozenset({(name, "level")}) if name in levels else empty
            if is_async(name) and not const(pin_bit(name, "LSR")):
                return [pin_bit(name, "LSR")], start, True
            return [], start, False
        if kind == "TRELLIS_DPR16X4":
            return [b for b in pin_bits(name, "RAD") if not const(b)], empty, False
        if kind == "DP16KD":
            resets = [b for p in ("RSTA", "RSTB") for b in pin_bits(name, p) if not const(b)]
            if cell["parameters"].get("RESETMODE", "SYNC").strip() == "ASYNC" and resets:
                return resets, empty, True
            return [], empty, False
        if kind == "IDDRX1F":
            return [b for b in pin_bits(name, "RST") if not const(b)], empty, True
        if kind in SOURCES:
            return [], empty, False
        raise NetlistError(f"{name} is a {kind}, which this check does not know")

    def carried_by(root):
        stack = [root]
        while stack:
            bit = stack[-1]
            if bit in carried:
                stack.pop()
                continue
            deps, start, through_reset = inputs_of(bit)
            missing = [b for b in deps if b not in carried]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            result = set(start)
            for dep in deps:
                for level, kind in carried[dep]:
                    result.add((level, "async" if through_reset else kind))
            # A reset level set only by requests and by levels of its own clock is that clock's
            # domain reset, and everything it resets belongs to its own domain.
            source = driver.get(bit)
            if source and source[0] in levels and source[1] == "Q":
                own = domain(source[0], "CLK")
                if not any(kind == "level" and domain(level, "CLK") != own
                           for level, kind in carried[pin_bit(source[0], "LSR")]):
                    result = set(start)
            carried[bit] = frozenset(result)
        return carried[root]

    # JUDGED LOADS
    # Every clocked input of a flop, block RAM, distributed RAM or I/O register is judged against
    # the clock of its own side.
    def load_domain(name, pin):
        kind = cells[name]["type"]
        base = re.sub(r"\[\d+\]$", "", pin)
        if kind == "TRELLIS_FF":
            return domain(name, "CLK") if base in ("DI", "CE", "LSR", "M") else None
        if kind == "DP16KD":
            if base in ("CLKA", "CLKB"):
                return None
            side = re.fullmatch(r"(?:AD|DI|CS|CE|OCE|WE|RST)([AB])\d*", pin)
            if side is None:
                raise NetlistError(f"{name} (DP16KD) pin {pin} has no port side")
            return domain(name, "CLK" + side[1])
        if kind == "TRELLIS_DPR16X4":
            return domain(name, "WCK") if base in ("WRE", "WAD", "DI") else None
        if kind in ("IDDRX1F", "ODDRX1F", "ODDRX2F"):
            return domain(name, "SCLK") if base not in CLOCK_PINS else None
        return None

    def first_synchronizer(name, bit):
        source = driver.get(bit)
        if source is None or (source[0] != "$port" and cells[source[0]]["type"] != "TRELLIS_FF"):
            return False
        cell = cells[name]
        if cell["parameters"].get("CEMUX", "1").strip() != "1" and not const(pin_bit(name, "CE")):
            return False
        if not is_async(name) and not const(pin_bit(name, "LSR")):
            return False
        out = pin_bit(name, "Q")
        following = loads.get(out, [])
        if len(following) != 1 or following[0][1] != "DI":
            return False
        second = following[0][0]
        return (cells[second]["type"] == "TRELLIS_FF"
                and domain(second, "CLK") == domain(name, "CLK")
                and (cells[second]["parameters"].get("CEMUX", "1").strip() == "1"
                     or const(pin_bit(second, "CE"))))

    verdicts = collections.defaultdict(collections.Counter)
    examples = {}
    unclocked = collections.Counter()
    for bit, sinks in loads.items():
        reach = carried_by(bit)
        if not reach:
            continue
        for name, pin in sinks:
            if name == "$port":
                unclocked["output pin"] += 1
                continue
            if cells[name]["type"] in COMBINATIONAL or (cells[name]["type"] == "TRELLIS_DPR16X4"
                                                        and pin.startswith("RAD")):
                continue
            own = load_domain(name, pin)
            if own is None:
                unclocked[cells[name]["type"]] += 1
                continue
            foreign = sorted({level for level, _ in reach if domain(level, "CLK") != own})
            if not foreign:
                continue
            base = re.sub(r"\[\d+\]$", "", pin)
            cell = cells[name]
            if cell["type"] == "TRELLIS_FF" and base == "LSR" and is_async(name):
                verdict = "asynchronous reset pin"
            elif cell["type"] == "DP16KD" and base in ("RSTA", "RSTB") \
                    and cell["parameters"].get("RESETMODE", "SYNC").strip() == "ASYNC":
                verdict = "asynchronous reset pin"
            elif cell["type"] in ("IDDRX1F", "ODDRX1F", "ODDRX2F") and base == "RST":
                verdict = "asynchronous reset pin"
            elif cell["type"] == "TRELLIS_FF" and base == "DI" and first_synchronizer(name, bit):
                verdict = "first synchronizer flop"
            elif cell["type"] == "TRELLIS_FF" and not const(pin_bit(name, "LSR")) \
                    and set(foreign) <= {level for level, _ in carried_by(pin_bit(name, "LSR"))}:
                verdict = "held by the same reset"
            else:
                verdict = "FAIL"
            for level in foreign:
                key = (name_of.get(pin_bit(level, "Q"), level), domain_label(domain(level, "CLK"), domain_names),
                       domain_label(own, domain_names))
                verdicts[key][verdict] += 1
                if verdict == "FAIL":
                    examples.setdefault(key, []).append(f"{name}/{pin}")

    # REPORT
    failures = 0
    pairs = collections.Counter()
    print(f"{len(levels)} reset levels, {len(flops)} flops in "
          f"{len(domain_names)} clocks: {', '.join(sorted(domain_label(d, domain_names) for d in domain_names))}")
    print(f"{'reset level':64} {'from':18} {'into':18} loads by verdict")
    for key in sorted(verdicts):
        counts = verdicts[key]
        pairs[(key[1], key[2])] += sum(counts.values())
        bad = counts.get("FAIL", 0)
        failures += bad
        if bad or show_all:
            text = ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items()))
            print(f"{key[0]:64} {key[1]:18} {key[2]:18} {text}")
            if bad:
                shown = sorted(examples[key])
                print(f"    FAIL: {bad} loads read it as data, for example {', '.join(shown[:4])}")
                if prefix is not None:
                    for load in shown:
                        if load.startswith(prefix):
                            print(f"    FAIL: {load}")
    print(f"not judged, unclocked loads: {', '.join(f'{count} {kind}' for kind, count in sorted(unclocked.items()))}")
    missing = [pair for pair in required if not pairs[pair]]
    for pair in missing:
        print(f"FAIL: no reset level of {pair[0]} judged in {pair[1]}")
    bad_keys = sum(1 for counts in verdicts.values() if counts.get("FAIL"))
    judged = sum(sum(counts.values()) for counts in verdicts.values())
    if not judged:
        print("FAIL: no load of a reset level in another clock found")
        missing.append(None)
    print(f"{judged} loads of reset levels in another clock judged, {failures} read as data "
          f"({bad_keys} levels and clocks)")
    failed = bad_keys + len(missing)
    print(f"{len(verdicts) + len(required) + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


def domain_label(source, names):
    if source is None:
        return "none"
    counter = names.get(source)
    if not counter:
        return f"{source[0]}.{source[1]}"
    clean = [name for name, _ in counter.most_common() if not name.startswith("$")]
    return min(clean, key=len) if clean else counter.most_common(1)[0][0]


if __name__ == "__main__":
    sys.exit(main())
