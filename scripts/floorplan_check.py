#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

from layout import CheckError, Def, read_lef
from utilization import utilization

UTILIZATION = (56.0, 3.0)        # percent, target and tolerance
OUTPUT_STRIP = 16.0              # um, least width east of the east data column
DATA_CHANNEL = (40.0, 50.0)      # um, between the data columns
PIN_CHANNEL = 15.0               # um, least free width in front of any SRAM's pin edge
TAG_SPAN = 60.0                  # um, largest distance between tag array centres
TOP_LAYER = "M7"
SIDES = {"west": ("fill_", "miss_"), "east": ("rename_",), "south": ("redirect_", "retire_"),
         "north": ("apb_", "scan_", "clk", "pclk", "rst_n", "presetn")}
CHAIN_CLOCKS = {**{index: "clk" for index in range(16)}, 16: "pclk"}
SYNCHRONIZER = re.compile(r"(u_sync|u_reset_sync|[./]u_stage[01]$)")
PASS_THROUGH = {"A": "Y", "CLK": "GCLK"}          # buffers, inverters and clock gates


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, met, detail):
        print(f"{'PASS' if met else 'FAIL'} {name}: {detail}")
        self.failed += not met


class Macro:
    def __init__(self, name, master, x, y, orientation, sizes):
        if orientation not in ("N", "FN", "S", "FS"):
            raise CheckError(f"{name} is turned ({orientation})")
        self.name, self.master, self.orientation = name, master, orientation
        width, height = sizes[master]
        self.box = (x, y, x + width, y + height)
        self.pins_east = orientation in ("FN", "S")

    @property
    def centre(self):
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


def find_macros(design, sizes):
    macros = {}
    for name, (master, x, y, orientation) in design.components.items():
        if master.startswith(("fakeram", "fakeregfile")):
            wrapper = re.split(r"[./]", name)[0]
            macros[wrapper] = Macro(name, master, x, y, orientation, sizes)
    wanted = ([f"u_data_way{way}_half{half}" for way in range(4) for half in range(2)] + [f"u_tag_way{way}" for way in range(4)]
              + ["u_bimodal"] + [f"u_tagged{table}" for table in range(1, 5)] + ["u_target0", "u_target1"])
    missing = [name for name in wanted if name not in macros]
    if missing or len(macros) != len(wanted):
        raise CheckError(f"expected the 19 SRAMs, missing {missing}, found {sorted(macros)}")
    return macros


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 0


def pin_channel(macro, macros, core):
    """Free width in front of the pin edge, up to the next macro or the core edge."""
    left, bottom, right, top = macro.box
    free = core[2] - right if macro.pins_east else left - core[0]
    for other in macros.values():
        if other is macro or not overlap(bottom, top, other.box[1], other.box[3]):
            continue
        gap = other.box[0] - right if macro.pins_east else left - other.box[2]
        if gap >= 0:
            free = min(free, gap)
    return free


def rows_in_front(macro, design, reach=3.0):
    """Whether rows cover at least half of the pin edge, a few um in front of it."""
    x = macro.box[2] + reach if macro.pins_east else macro.box[0] - reach
    covered = sum(0.27 for left, y, right in design.rows if left <= x <= right and macro.box[1] <= y < macro.box[3])
    return covered >= 0.5 * (macro.box[3] - macro.box[1])


def check_floorplan(design, sizes, report):
    core = design.core
    cells, macro_area, core_area = utilization(design, sizes)
    percent = 100 * (cells + macro_area) / core_area
    report.item("utilization", abs(percent - UTILIZATION[0]) <= UTILIZATION[1],
                f"{percent:.1f}% (target {UTILIZATION[0]:g} +/- {UTILIZATION[1]:g})")

    macros = find_macros(design, sizes)
    west = [macros[f"u_data_way{way}_half0"] for way in range(4)]
    east = [macros[f"u_data_way{way}_half1"] for way in range(4)]
    report.item("data orientation", all(m.pins_east for m in west) and not any(m.pins_east for m in east),
                "half 0 pins east, half 1 pins west")
    report.item("data order", all(a.box[1] > b.box[1] for column in (west, east) for a, b in zip(column, column[1:])),
                "way 0 at the top of each column")
    channel = min(m.box[0] for m in east) - max(m.box[2] for m in west)
    report.item("data channel", DATA_CHANNEL[0] <= channel <= DATA_CHANNEL[1],
                f"{channel:.1f} um (from {DATA_CHANNEL[0]:g} to {DATA_CHANNEL[1]:g})")
    strip = core[2] - max(m.box[2] for m in east)
    report.item("output strip", strip >= OUTPUT_STRIP, f"{strip:.1f} um (at least {OUTPUT_STRIP:g})")

    narrow = {name: pin_channel(m, macros, core) for name, m in macros.items()}
    narrow = {name: width for name, width in narrow.items() if width < PIN_CHANNEL}
    report.item("pin channels", not narrow, f"every SRAM has {PIN_CHANNEL:g} um free in front of its pins"
                + (f", not {', '.join(f'{n} ({w:.1f})' for n, w in sorted(narrow.items()))}" if narrow else ""))

    bare = [name for name, m in macros.items() if not rows_in_front(m, design)]
    report.item("pin channel rows", not bare, "rows along at least half of every SRAM's pin edge, for its buffers"
                + (f", not {', '.join(sorted(bare))}" if bare else ""))

    tags = [macros[f"u_tag_way{way}"] for way in range(4)]
    span = max(math.dist(a.centre, b.centre) for a in tags for b in tags)
    facing = sum(a.pins_east and not b.pins_east and a.box[2] < b.box[0] and overlap(a.box[1], a.box[3], b.box[1], b.box[3])
                 for a in tags for b in tags)
    report.item("tag arrays", span <= TAG_SPAN and facing >= 2, f"centres within {span:.1f} um (at most {TAG_SPAN:g}), {facing} facing pairs")

    tables = [macros["u_bimodal"]] + [macros[f"u_tagged{table}"] for table in range(1, 5)]
    targets = [macros["u_target0"], macros["u_target1"]]
    middle = (core[0] + core[2]) / 2
    south_row = all(abs(m.box[1] - core[1]) < 1.0 and m.box[2] <= middle for m in tables)
    second_row = len({round(m.box[1], 2) for m in targets}) == 1 and all(m.box[1] >= max(t.box[3] for t in tables) - 1.0 and m.box[2] <= middle for m in targets)
    targets_face = sorted(targets, key=lambda m: m.box[0])[0].pins_east and not sorted(targets, key=lambda m: m.box[0])[1].pins_east
    report.item("predictor rows", south_row and second_row and targets_face,
                "tables along the south edge in the west half, target banks facing in the row above")

    channel_box = (max(m.box[2] for m in west), min(m.box[0] for m in east))
    mouths = [box for soft, box in design.blockages if soft and overlap(box[0], box[2], *channel_box)]
    bottom = min(m.box[1] for m in west)
    top = max(m.box[3] for m in west)
    covered = [any(box[1] - 0.5 <= y <= box[3] + 0.5 for box in mouths) for y in (bottom, top)]
    report.item("channel mouths", all(covered), f"soft blockages at the south and north ends of the data channel: {covered}")


def side_of(design, x, y):
    left, bottom, right, top = design.die
    return min((x - left, "west"), (right - x, "east"), (y - bottom, "south"), (top - y, "north"))[1]


def check_pins(design, report):
    wrong, found = [], {prefix: 0 for prefixes in SIDES.values() for prefix in prefixes}
    layers = set()
    for name, (layer, x, y) in design.pins.items():
        layers.add(layer)
        for side, prefixes in SIDES.items():
            for prefix in prefixes:
                if name.startswith(prefix) and (prefix.endswith("_") or name == prefix):
                    found[prefix] += 1
                    if side_of(design, x, y) != side:
                        wrong.append(f"{name} ({side_of(design, x, y)})")
    absent = [prefix for prefix, count in found.items() if not count]
    report.item("pin sides", not wrong and not absent,
                f"{len(design.pins)} pins" + (f", wrong side: {', '.join(wrong[:5])}" if wrong else "")
                + (f", none found for {absent}" if absent else ""))
    high = sorted(layer for layer in layers if int(layer.lstrip("M")) > int(TOP_LAYER.lstrip("M")))
    report.item("pin layers", not high, f"pins on {sorted(layers)}, none above {TOP_LAYER}")


def check_routing_settings(flow_dir, report):
    settings = []
    for script in sorted(Path(flow_dir).glob("*.tcl")):
        for line in script.read_text().splitlines():
            if line.strip().startswith("set_routing_layers"):
                settings += re.findall(r"-(signal|clock)\s+(M\d+)-(M\d+)", line)
    tops = {kind: high for kind, _, high in settings}
    report.item("routing layers", bool(settings) and all(high == TOP_LAYER for high in tops.values()),
                f"set_routing_layers in {flow_dir}: {tops or 'none found'} (top {TOP_LAYER})")


class Netlist:
    def __init__(self, design, directions):
        self.design, self.directions = design, directions
        self.pin_net = {}
        for net, pins in design.nets.items():
            for inst, pin in pins:
                self.pin_net[inst, pin] = net

    def master(self, inst):
        return self.design.components[inst][0]

    def is_output(self, inst, pin):
        return self.directions.get(self.master(inst), {}).get(pin) == "OUTPUT"

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN" or self.is_output(inst, pin):
                return inst, pin
        raise CheckError(f"net {net} has no driver")

    def clock_root(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source, pin = self.driver(net)
            if source == "PIN":
                return pin
            inputs = [name for name, out in PASS_THROUGH.items() if out == pin and (source, name) in self.pin_net]
            if not inputs:
                return None
            net = self.pin_net[source, inputs[0]]
        return None

    def scan_loads(self, net):
        """Scan inputs and ports that the net reaches through buffers and inverters."""
        found, waiting, seen = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design.nets.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", self.master(inst)) and (inst, "Y") in self.pin_net:
                    waiting.append(self.pin_net[inst, "Y"])
        return found

    def chain(self, index):
        start = f"scan_in[{index}]"
        nets = [net for net, pins in self.design.nets.items() if ("PIN", start) in pins]
        if not nets:
            raise CheckError(f"{start} drives nothing")
        flops, net = [], nets[0]
        for _ in range(len(self.design.components)):
            loads = self.scan_loads(net)
            if loads == [("PIN", f"scan_out[{index}]")]:
                return flops
            if len(loads) != 1 or loads[0][0] == "PIN":
                raise CheckError(f"chain {index} branches or ends wrongly after {len(flops)} flops: {loads[:3]}")
            flop = loads[0][0]
            flops.append(flop)
            net = self.pin_net.get((flop, "QN"))
            if net is None:
                raise CheckError(f"chain {index} stops at {flop}, whose QN is open")
        raise CheckError(f"chain {index} loops")


def check_chains(design, directions, report):
    netlist = Netlist(design, directions)
    scan_cells = {name for name, (master, *_) in design.components.items() if master.startswith("SDFH")}
    chained, lengths, problems = set(), {}, []
    for index, clock in CHAIN_CLOCKS.items():
        try:
            flops = netlist.chain(index)
        except CheckError as error:
            problems.append(str(error))
            continue
        lengths[index] = len(flops)
        chained |= set(flops)
        if not flops:
            problems.append(f"chain {index} is empty")
            continue
        others = {netlist.clock_root(flop) for flop in flops} - {clock}
        if others:
            problems.append(f"chain {index} mixes {clock} with {sorted(map(str, others))}")
        bad = [flop for flop in flops if flop not in scan_cells or SYNCHRONIZER.search(flop)]
        if bad:
            problems.append(f"chain {index} holds synchronizer or plain flops such as {bad[0]}")
    left_out = scan_cells - chained
    if left_out:
        problems.append(f"{len(left_out)} scan flops are on no chain, such as {sorted(left_out)[0]}")
    core_lengths = [lengths[index] for index in range(16) if index in lengths]
    if core_lengths and max(core_lengths) > 1.1 * min(core_lengths) + 1:
        problems.append(f"clk chains range from {min(core_lengths)} to {max(core_lengths)} flops")
    report.item("scan chains", not problems and len(lengths) == len(CHAIN_CLOCKS),
                f"{len(lengths)} chains of {sorted(lengths.values())[:1] + sorted(lengths.values())[-1:]} flops"
                + (f"; {'; '.join(problems[:4])}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--flow", default="flow", help="folder of the flow's scripts")
    args = parser.parse_args()
    report = Report()
    try:
        design = Def(args.def_file)
        sizes, directions = read_lef()
        check_floorplan(design, sizes, report)
        check_pins(design, report)
        check_routing_settings(args.flow, report)
        check_chains(design, directions, report)
    except (CheckError, OSError, KeyError) as error:
        report.item("floorplan check", False, f"could not run: {error}")
    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
