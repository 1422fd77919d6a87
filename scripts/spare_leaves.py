#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SPARE_FLOP = re.compile(r"^spare_\w+_flop_\d+$")
CLOCK_PORTS = ("clk", "pclk")
OUTPUTS = ("Y", "GCLK")


def fail(message):
    print(f"FAIL spare leaves: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """{instance: master} and {net: [(owner, pin)]} from a DEF, with ports as owner PIN."""
    masters, nets = {}, {}
    section, entry = None, []
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(str(error))
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            masters[unescape(words[1])] = words[2]
        elif section == "NETS":
            entry.extend(words)
            if words[-1] == ";":
                connections = " ".join(entry).split(" + ")[0]
                nets[unescape(entry[1])] = [(unescape(owner), pin) for owner, pin in
                                            re.findall(r"\( (\S+) (\S+) \)", connections)]
                entry = []
    if not masters or not nets:
        fail(f"{path} has no components or nets")
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description="Each spare flop's leaf net and its buffers up to the clock port.")
    parser.add_argument("def_file", help="routed DEF with the spare cells")
    parser.add_argument("--count", type=int, required=True, help="spare flops expected")
    args = parser.parse_args()
    masters, nets = read_def(args.def_file)

    net_of = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net

    def driver(net):
        for owner, pin in nets[net]:
            if owner != "PIN" and pin in OUTPUTS:
                return owner
        return None

    flops = sorted(name for name in masters if SPARE_FLOP.match(name))
    if len(flops) != args.count:
        fail(f"{len(flops)} spare flops in {args.def_file}, {args.count} expected")

    faults = []
    leaves = {}
    print(f"{'spare flop':<20} {'leaf net':<22} {'port':<5} path")
    for flop in flops:
        net = net_of.get((flop, "CLK"))
        if net is None:
            faults.append(f"{flop} has no clock")
            continue
        leaves.setdefault(net, []).append(flop)
        for owner, pin in nets[net]:
            if owner != "PIN" and masters.get(owner, "").startswith("fake"):
                faults.append(f"{flop}: {net} clocks the SRAM {owner}")
        path, at, port = [], net, None
        while port is None and len(path) < 32:
            ports = [pin for owner, pin in nets[at] if owner == "PIN"]
            if ports:
                port = ports[0]
                break
            source = driver(at)
            if source is None:
                faults.append(f"{flop}: {at} has no driver")
                break
            master = masters[source]
            path.append(f"{source} ({master})")
            if not master.startswith("BUF"):
                faults.append(f"{flop}: {net} is behind {source} ({master}), a clock gate or other cell")
                break
            at = net_of.get((source, "A"))
            if at is None:
                faults.append(f"{flop}: {source} has no input")
                break
        if port is not None and port not in CLOCK_PORTS:
            faults.append(f"{flop}: {net} leads to {port}, not a clock port")
        print(f"{flop:<20} {net:<22} {port or '-':<5} {', '.join(path)}")

    for net, names in sorted(leaves.items()):
        if len(names) > 1:
            faults.append(f"{net} clocks {len(names)} spare flops: {', '.join(names)}")
    for fault in faults:
        print(f"FAIL spare leaves: {fault}")
    if faults:
        return 1
    print(f"SPARE LEAVES PASS: {len(flops)} spare flops on {len(leaves)} leaves, each reached from its clock port "
          f"through buffers alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
