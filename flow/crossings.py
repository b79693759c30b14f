#!/usr/bin/env python3
"""Lists every routed net that crosses between clock domains and checks it against its bound."""
import json
import re
import sys

# Clock-to-out of the launching flop plus setup of the capturing one, added to each routed net delay
FLOP_MARGIN_NS = 0.6

# Crossings the design must show; a missing one means the report or the design is not what we think
REQUIRED = [("rx", "cell", "FIFO pointer, Gray code"), ("cell", "rx", "FIFO pointer, Gray code"),
            ("cell", "link", "FIFO pointer, Gray code"), ("link", "cell", "FIFO pointer, Gray code"),
            ("ref", "rx", "time toggle"), ("ref", "rx", "time holding register"),
            ("ref", "cell", "register bridge"), ("cell", "ref", "register bridge"),
            ("ref", "link", "register bridge"), ("link", "ref", "register bridge"),
            ("mgmt", "ref", "FIFO pointer, Gray code"), ("ref", "mgmt", "FIFO pointer, Gray code"),
            ("ref", "rx", "receive delay control"), ("ref", "mgmt", "receive delay control")]

PERIOD_NS = {"rx": 8.0, "cell": 1000 / 90, "link": 1000 / 150, "ref": 8.0, "mgmt": 8.0}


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
        return 1.19, 14.81, "time toggle"
    if "time_hold" in net:
        return 0.0, 88.0, "time holding register"
    if re.search(r"bridge|regbus|far_|near_|rb_|lb_", net):
        far = sink if source == "ref" else source
        return 0.0, 2 * PERIOD_NS["ref" if sink == "ref" else far], "register bridge"
    # nextpnr times the DELAYF control pins against the receive clock of their I/O logic
    if re.search(r"stage_(loadn|move|direction)", net):
        return 0.0, PERIOD_NS["ref"], "receive delay control"
    if re.search(r"reset|rst|held|hold|alive|flag|stop|down|ready|sync|level|abandon", net):
        return None, None, "single-bit synchronizer input"
    if re.search(r"mem|ram|DP16KD|rd_word|wr_data", net):
        return 0.0, 2 * PERIOD_NS[sink], "FIFO memory data"
    return None


def main():
    if len(sys.argv) != 2:
        print("usage: crossings.py REPORT.json")
        return 2
    try:
        report = json.load(open(sys.argv[1]))
        nets = report["detailed_net_timings"]
    except (OSError, ValueError, KeyError) as error:
        print(f"crossings: cannot read the detailed net timings: {error}")
        print("0 passed, 1 failed")
        return 1

    rows, errors = {}, []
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
