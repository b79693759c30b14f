#!/usr/bin/env python3
"""Lists every routed net that crosses between clock domains and checks it against its bound."""
import argparse
import json
import re
import sys

# Clock-to-out of the launching flop plus setup of the capturing one, added to each routed net delay
FLOP_MARGIN_NS = 0.6

# Crossings the design must show; a missing one means the report or the design is not what we think
REQUIRED = [("rx", "cell", "FIFO pointer, Gray code"), ("cell", "rx", "FIFO pointer, Gray code"),
            ("cell", "link", "FIFO pointer, Gray code"), ("link", "cell", "FIFO pointer, Gray code"),
            ("ref", "rx", "time toggle"), ("ref", "rx", "time holding register"),
            ("ref", "cell", "register bridge, cell"), ("cell", "ref", "register bridge, cell"),
            ("ref", "cell", "register bridge, hist"), ("cell", "ref", "register bridge, hist"),
            ("ref", "link", "register bridge, link"), ("link", "ref", "register bridge, link"),
            ("mgmt", "ref", "FIFO pointer, Gray code"), ("ref", "mgmt", "FIFO pointer, Gray code"),
            ("ref", "rx", "receive delay control"), ("ref", "mgmt", "receive delay control"),
            ("ref", "rx", "receive delay load"), ("ref", "mgmt", "receive delay load")]

PERIOD_NS = {"rx": 8.0, "cell": 1000 / 90, "link": 1000 / 150, "ref": 8.0, "mgmt": 8.0}

# The stamp offset holds while the time reload toggle reaches each port's first synchronizer flop
# within this bound of the ref_clk edge, clock insertion from the pins included.
TOGGLE_BOUND_NS = 10.81


class SdfError(Exception):
    pass


def sdf_pin(text):
    # Instance and port split at the last unescaped divider, then the escapes dropped
    cut = max(index for index, char in enumerate(text) if char == "/" and text[index - 1] != "\\")
    return re.sub(r"\\(.)", r"\1", text[:cut]), text[cut + 1:]


CLOCK_CELLS = ("DCCA", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "EHXPLLL", "TRELLIS_IO")


def read_sdf(path, cells):
    """Interconnect delays by sink pin, cell types, and the IOPATH and timing checks of the given
    cells and of every clock cell."""
    interconnect, types, paths, checks = {}, {}, {}, {}
    instance = kind = None
    value = r"\((\d+):\d+:(\d+)\)"
    try:
        handle = open(path)
    except OSError as error:
        raise SdfError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INTERCONNECT "):
                match = re.fullmatch(rf"\(INTERCONNECT (\S+) (\S+) {value} {value}\)", text)
                if not match:
                    raise SdfError(f"unparsed line of {path}: {text}")
                low = min(int(match[3]), int(match[5]))
                high = max(int(match[4]), int(match[6]))
                interconnect[sdf_pin(match[2])] = (sdf_pin(match[1]), low, high)
            elif text.startswith("(CELLTYPE "):
                kind = text.split('"')[1]
            elif text.startswith("(INSTANCE"):
                instance = re.sub(r"\\(.)", r"\1", text[len("(INSTANCE"):-1].strip())
                types[instance] = kind
            elif (instance in cells or kind in CLOCK_CELLS) and text.startswith("(IOPATH "):
                match = re.fullmatch(rf"\(IOPATH (\S+) (\S+) {value} {value}\)", text)
                if not match:
                    raise SdfError(f"unparsed line of {path}: {text}")
                paths[(instance, match[2])] = (match[1], int(match[3]), max(int(match[4]), int(match[6])))
            elif instance in cells and text.startswith("(SETUPHOLD "):
                match = re.fullmatch(rf"\(SETUPHOLD \((?:pos|neg)edge (\S+)\) \(posedge CLK\) {value} {value}\)", text)
                if not match:
                    raise SdfError(f"unparsed line of {path}: {text}")
                # Both figures are taken as the capture margin, whichever nextpnr means as setup.
                margin = max(int(match[3]), int(match[5]))
                checks[(instance, match[1])] = max(checks.get((instance, match[1]), 0), margin)
    if not interconnect:
        raise SdfError(f"{path} has no INTERCONNECT entry")
    return interconnect, types, paths, checks


def insertion(pin, interconnect, types, paths, early):
    """Delay in ps from the clock pad to a clock pin, the early or the late figure."""
    total, steps = 0, []
    for _ in range(16):
        if pin not in interconnect:
            raise SdfError(f"no interconnect into {pin[0]}/{pin[1]}")
        source, low, high = interconnect[pin]
        total += low if early else high
        steps.append(source[0])
        if types.get(source[0]) == "TRELLIS_IO":
            return total, steps
        path = paths.get(source)
        if path is None:
            raise SdfError(f"no IOPATH to {source[0]}/{source[1]} on the clock of {steps[0]}")
        total += path[1] if early else path[2]
        pin = (source[0], path[0])
    raise SdfError(f"clock of {pin[0]} not traced back to a pad")


def toggle_delays(path, net):
    """The routed toggle delay d in ns to each first synchronizer flop, clock insertion included."""
    driver = net["driver"]
    sinks = [(endpoint["cell"], endpoint["port"]) for endpoint in net["endpoints"]
             if domain(endpoint.get("event", "")) == "rx"]
    ports = {re.match(r"capture\[(\d)\]\.", cell)[1] for cell, _ in sinks if re.match(r"capture\[(\d)\]\.", cell)}
    if len(sinks) != 8 or len(ports) != 8:
        raise SdfError(f"the toggle reaches {len(sinks)} receive flops in {len(ports)} capture ports, wanted 8 in 8")
    interconnect, types, paths, checks = read_sdf(path, {driver} | {cell for cell, _ in sinks})
    interconnect_cells = {pin[0] for pin in interconnect}
    for cell in [driver] + [cell for cell, _ in sinks]:
        if cell not in interconnect_cells:
            raise SdfError(f"{cell} is not in {path}")

    launch, launch_steps = insertion((driver, "CLK"), interconnect, types, paths, early=False)
    clock_to_q = paths.get((driver, "Q"))
    if clock_to_q is None:
        raise SdfError(f"no clock-to-Q of {driver} in {path}")
    rows = []
    for cell, port in sinks:
        route = interconnect.get((cell, port))
        if route is None or route[0] != (driver, "Q"):
            raise SdfError(f"no interconnect from {driver}/Q to {cell}/{port}")
        capture, capture_steps = insertion((cell, "CLK"), interconnect, types, paths, early=True)
        margin = checks.get((cell, port))
        if margin is None:
            raise SdfError(f"no timing check of {cell}/{port}")
        d = launch + clock_to_q[2] + route[2] + margin - capture
        rows.append((cell, launch / 1000, clock_to_q[2] / 1000, route[2] / 1000, margin / 1000,
                     capture / 1000, d / 1000, capture_steps[-1]))
    return rows, launch_steps[-1]


def domain(event):
    name = event.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    if "mgmt_rx" in name:
        return "mgmt"
    if "cap_rxc" in name or re.search(r"capture\[\d\]\.rx_clk", name):
        return "rx"
    for key in ("cell_clk", "link_sclk", "ref_clk", "mgmt_rxc"):
        if key in name:
            return {"cell_clk": "cell", "link_sclk": "link", "ref_clk": "ref", "mgmt_rxc": "mgmt"}[key]
    return None


def bound(net, source, sink):
    """Returns (low, high, row) for a crossing net, or None when the net is not a listed crossing."""
    if re.search(r"(wr|rd)_gray", net):
        return 0.0, min(PERIOD_NS[source], PERIOD_NS[sink]), "FIFO pointer, Gray code"
    if "time_toggle" in net:
        return -TOGGLE_BOUND_NS, TOGGLE_BOUND_NS, "time toggle"
    if "time_hold" in net:
        return 0.0, 88.0, "time holding register"
    if re.search(r"bridge|regbus|far_|near_|rb_|lb_", net):
        far = sink if source == "ref" else source
        # The histograms' bridge is listed apart from the cell registers' bridge in the same domain
        which = next((name for name in ("hist", "cell", "link") if f"{name}_bridge" in net), None)
        row = "register bridge" if which is None else f"register bridge, {which}"
        return 0.0, 2 * PERIOD_NS["ref" if sink == "ref" else far], row
    # nextpnr times the DELAYF control pins against the receive clock of their I/O logic. LOADN
    # changes only at a reference reset and a whole 16-cycle frame before the first MOVE.
    if re.search(r"stage_(move|direction)", net):
        return 0.0, PERIOD_NS["ref"], "receive delay control"
    if "delay_loadn" in net:
        return 0.0, 16 * PERIOD_NS["ref"], "receive delay load"
    if re.search(r"reset|rst|held|hold|alive|flag|stop|down|ready|sync|level|abandon", net):
        return None, None, "single-bit synchronizer input"
    if re.search(r"mem|ram|DP16KD|rd_word|wr_data", net):
        return 0.0, 2 * PERIOD_NS[sink], "FIFO memory data"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr report with --detailed-timing-report")
    parser.add_argument("--sdf", help="SDF of the same routed design, for the time reload toggle")
    args = parser.parse_args()
    try:
        report = json.load(open(args.report))
        nets = report["detailed_net_timings"]
    except (OSError, ValueError, KeyError) as error:
        print(f"crossings: cannot read the detailed net timings: {error}")
        print("0 passed, 1 failed")
        return 1

    rows, errors = {}, []

    # TIME RELOAD TOGGLE
    # Its bound holds for the delay from the ref_clk pin to each port's first flop, less that
    # port's receive clock insertion, so it is judged on the SDF and not on the net delay alone.
    toggles = [net for net in nets if net.get("net") == "time_toggle"]
    toggle_delay = {}
    if len(toggles) != 1:
        errors.append(f"{len(toggles)} nets named time_toggle in the report, wanted one")
    elif not args.sdf:
        errors.append("no SDF given, so the time reload toggle delay is not read")
    else:
        try:
            toggle_rows, pad = toggle_delays(args.sdf, toggles[0])
        except SdfError as error:
            errors.append(f"time reload toggle: {error}")
            toggle_rows = []
        if toggle_rows:
            print(f"time reload toggle from {toggles[0]['driver']} (clock from {pad}), ns:")
            print(f"{'first synchronizer flop':52} {'launch':>7} {'clk-Q':>6} {'route':>6} {'setup':>6} "
                  f"{'capture':>7} {'d':>6}")
        for cell, launch, clock_to_q, route, margin, capture, d, _ in toggle_rows:
            verdict = "" if -TOGGLE_BOUND_NS < d < TOGGLE_BOUND_NS else "  FAIL"
            print(f"{cell:52} {launch:7.3f} {clock_to_q:6.3f} {route:6.3f} {margin:6.3f} {capture:7.3f} "
                  f"{d:6.3f}{verdict}")
            toggle_delay[cell] = d
        if toggle_rows:
            print()

    for net in nets:
        source = domain(net.get("event", ""))
        if source is None:
            continue
        for endpoint in net["endpoints"]:
            sink = domain(endpoint.get("event", ""))
            if sink is None or sink == source:
                continue
            delay = max(endpoint["delay"]) + FLOP_MARGIN_NS
            # Flattening can name a net after logic of another unit, so the launching register's
            # own name is tried first and the net's name only when it is not a listed crossing.
            rule = bound(net.get("driver", ""), source, sink) or bound(net["net"], source, sink)
            if rule is None:
                errors.append(f"unlisted crossing {source} -> {sink}: {net['net']} ({delay:.2f} ns)")
                continue
            low, high, row = rule
            if row == "time toggle":
                if endpoint["cell"] not in toggle_delay:
                    if toggle_delay:
                        errors.append(f"time toggle to {endpoint['cell']} has no routed delay")
                    continue
                delay = toggle_delay[endpoint["cell"]]
            key = (source, sink, row)
            worst = rows.get(key, (0.0, "", low, high))
            if delay > worst[0]:
                rows[key] = (delay, net["net"], low, high)
            if high is not None and not low <= delay <= high:
                errors.append(f"{row} {source} -> {sink}: {net['net']} {delay:.2f} ns outside "
                              f"{low:.2f} to {high:.2f} ns")

    for required in REQUIRED:
        if not any(key[:2] == required[:2] and key[2] == required[2] for key in rows):
            errors.append(f"no {required[2]} crossing {required[0]} -> {required[1]} in the report")
    print(f"{'from':6} {'to':6} {'structure':32} {'worst ns':>9} {'bound ns':>9}  net")
    for (source, sink, row), (delay, net, low, high) in sorted(rows.items()):
        limit = "none" if high is None else f"{high:.2f}"
        print(f"{source:6} {sink:6} {row:32} {delay:9.2f} {limit:>9}  {net}")
    for error in errors:
        print(f"crossings: {error}")
    print(f"{len(rows) - min(len(rows), len(errors))} passed, {len(errors)} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
