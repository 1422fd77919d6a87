#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from reset_deselect import cut_ports, run
from reset_static import library_script

SYNCHRONIZER = r"^\s*DFF\w+\s+\\?(\S+reset_sync)\.u_stage1\s"
SYNCHRONIZER_COUNT = 3
FUNC_TIES = {"scan_mode": 0, "scan_en": 0, "scan_in": 0}

# Registers that each reset keeps, by cut pin. rst_n clears the state of every unit but the core registers.
# What it leaves outside them is data behind a cleared count or valid bit (the fill unit's beat slots, the
# fetch and lookup way), written again before it is read, or C's active mask, which it loads from way_disable
# in every cycle that it is asserted. The core registers, and the spare flop that holds D1's STATUS bit 20,
# keep CONTROL, STATUS and the APB handshake over it. presetn keeps the whole core domain.
KEPT = {"u_core_reset_sync": ("u_core_registers.*", "spare_*")}


def fail(message):
    print(f"FAIL reset kept: {message}")
    sys.exit(1)


def released(synchronizer):
    return f"{synchronizer}.u_stage1.QN"


def escaped(name):
    return re.sub(r"([\[\]*?\\])", r"\\\1", name)


def tie_lines(widths, ties):
    lines = []
    for name, level in ties.items():
        width = widths[name]
        bits = format((1 << width) - 1 if level else 0, "b").zfill(width)
        lines += [f"delete -port w:{escaped(name)}", f"connect -set {name} {width}'b{bits}"]
    return lines


def bypass_lines(bypass):
    # The copy's output follows its input at once, as if the two flops were not there.
    lines = []
    for instance in bypass:
        lines += [f"delete -port w:{escaped(instance)}.u_stage1.QN",
                  f"connect -set {instance}.u_stage1.QN {instance}.u_stage0.D"]
    return lines


def widths_of(cut):
    widths = {}
    module = None
    for line in cut.read_text().splitlines():
        if line.startswith("module "):
            module = line.split()[1]
        match = re.match(r"\s*wire (?:width (\d+) )?input \d+ \\(\S+)$", line)
        if match and module == "\\uop_cache":
            widths[match.group(2)] = int(match.group(1) or 1)
    return widths


def asserted_pins(folder, cut, widths, synchronizer, bypass, seconds):
    """Cut pins that are constant while the reset is asserted, and the reset pin and clock of the synchronizer."""
    name = synchronizer.replace(".", "_")
    netlist = folder / f"{name}_asserted.json"
    netlist.unlink(missing_ok=True)
    ties = {port: level for port, level in FUNC_TIES.items() if port in widths}
    lines = [f"read_rtlil {cut}", "hierarchy -top uop_cache", "cd uop_cache"] + bypass_lines(bypass)
    lines += tie_lines(widths, {**ties, released(synchronizer): 0})
    lines += ["cd ..", "opt -full", "opt_clean -purge", f"write_json {netlist}"]
    script = folder / f"{name}_asserted.ys"
    script.write_text("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        return None, f"optimizing with the reset asserted timed out after {seconds} s"
    if result.returncode != 0 or not netlist.exists():
        return None, f"optimizing with the reset asserted: {result.stderr.strip()[-300:]}"

    ports = json.loads(netlist.read_text())["modules"]["uop_cache"]["ports"]
    constant = {port for port, item in ports.items()
                if item["direction"] == "output" and all(bit in ("0", "1") for bit in item["bits"])}

    def source(pin):
        bits = ports.get(f"{synchronizer}.u_stage1.{pin}", {}).get("bits")
        found = [port for port, item in ports.items() if item["direction"] == "input" and item["bits"] == bits]
        return found[0] if bits and found else "an internal net"

    return constant, f"{source('SETN')} on {source('CLK')}"


def miter_lines(cut, widths, synchronizer, bypass, dropped, seconds):
    ties = {port: level for port, level in FUNC_TIES.items() if port in widths}
    lines = [f"read_rtlil {cut}", "hierarchy -top uop_cache", "cd uop_cache"] + bypass_lines(bypass)
    lines += tie_lines(widths, ties) + ["opt_clean", "cd .."]

    # Pins outside the reset's fanout cannot change with it, so only the fanout is compared. The dropped pins
    # are read as a list, because a pattern for each would take minutes.
    lines += [f"delete -port uop_cache/o:* uop_cache/w:{escaped(released(synchronizer))} %co* %d",
              "opt_clean -purge", f"select -read {dropped}", "delete -port", "select -clear", "opt_clean -purge",
              "select -count uop_cache/o:*", "copy uop_cache gold", "copy uop_cache gate", "delete uop_cache"]
    for module, level in (("gold", 1), ("gate", 0)):
        lines += [f"cd {module}"] + tie_lines(widths, {released(synchronizer): level}) + ["cd .."]

    # No -ignore_gold_x: with two-valued SAT it hides every difference where gold is 0.
    lines += ["miter -equiv -flatten -make_outputs gold gate miter", "hierarchy -top miter",
              "opt -fast", "opt_clean -purge", f"sat -verify -prove trigger 0 -timeout {seconds} -show-outputs"]
    return lines


def prove(folder, cut, widths, outputs, synchronizer, bypass, rounds, seconds):
    head = synchronizer
    constant, reset = asserted_pins(folder, cut, widths, synchronizer, bypass, seconds)
    if constant is None:
        return False, [f"FAIL {head}: {reset}"]
    head = f"{synchronizer} ({reset})"

    # Only a flop's data pin may be constant by the reset. A clock gate or macro keeps its registers, so
    # its pins, like every other pin, must not change with the reset.
    cleared = sorted(pin for pin in constant if pin.endswith(".D"))
    primary = [pin for pin in outputs if "." not in pin]
    scope = KEPT.get(synchronizer, ("*",))
    outside = [pin for pin in outputs if "." in pin and pin not in constant
               and not any(fnmatch.fnmatchcase(pin, pattern) for pattern in scope)]
    messages = [f"{head}: {len(cleared)} flop data pins constant while asserted, kept registers {' '.join(scope)}"]

    # MITER ROUNDS
    # Each counterexample's changed pins are dropped and the miter proved again, so the failure lists every
    # pin that takes the reset and not only those of the first model.
    def changed(values):
        return sorted(pin[5:] for pin in values
                      if pin.startswith("gold_") and values[pin] != values.get("gate_" + pin[5:]))

    def kept(values):
        return {f"{copy}_{pin}" for pin in changed(values) for copy in ("gold", "gate")}

    taking = []
    name = synchronizer.replace(".", "_")
    for count in range(1, rounds + 1):
        dropped = folder / f"{name}_dropped{count}.txt"
        dropped.write_text("".join(f"uop_cache/{pin}\n" for pin in primary + cleared + outside + taking))
        lines = miter_lines(cut, widths, synchronizer, bypass, dropped, seconds)
        result, values = run(folder, f"{name}_miter{count}", lines, kept, seconds)
        if result is None:
            return False, messages + [f"FAIL {head}: no proof in round {count} (timed out)"]
        if count == 1:
            compared = re.search(r"^(\d+) objects\.$", result.stdout, re.MULTILINE)
            if not compared:
                return False, messages + [f"FAIL {head}: no count of the compared pins in round 1"]
            messages[0] += f", {compared.group(1)} cut pins in its fanout compared"
        pins = changed(values)
        if "SAT proof finished - no model found: SUCCESS!" in result.stdout and result.returncode == 0:
            break
        if "model found: FAIL!" in result.stdout and pins:
            taking += pins
            continue
        if "model found: FAIL!" in result.stdout:
            return False, messages + [f"FAIL {head}: counterexample with no changed pin read from the model"]
        return False, messages + [f"FAIL {head}: no proof in round {count} (exit {result.returncode})"]
    else:
        count = None

    (folder / f"{name}_pins.txt").write_text("".join(f"{pin}\n" for pin in sorted(taking)))
    if taking:
        extent = f"{len(taking)} in all" if count else f"{len(taking)} in {rounds} rounds and more left"
        registers = Counter(register(pin) for pin in taking)
        listed = ", ".join(f"{item} ({registers[item]})" for item in sorted(registers))
        return False, messages + [f"FAIL {head}: kept pins take the asserting reset, {extent}: {listed}"]
    return True, messages + [f"PASS {head}: every other cut pin is independent of the reset"]


def register(pin):
    """Register of a cut pin, with the bit indices and the synthesis suffix removed."""
    return re.sub(r"(\[\d+\])*(\$\w+)?\.\w+$", "", pin)


def main():
    parser = argparse.ArgumentParser(description="Proves in func mode that each reset synchronizer's output, "
                                                 "while it asserts, reaches only the data pins of flops that it "
                                                 "clears or sets, on a netlist with every register and macro cut "
                                                 "out.")
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--flow", required=True)
    parser.add_argument("--bypass", action="append", default=[],
                        help="two-flop synchronizer instance whose output is taken from its input")
    parser.add_argument("--rounds", type=int, default=40, help="miters for each synchronizer at most")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each SAT problem")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    if not netlist.exists():
        fail(f"no netlist {netlist}")
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    # SYNCHRONIZERS
    synchronizers = sorted(set(re.findall(SYNCHRONIZER, netlist.read_text(), re.MULTILINE)))
    if len(synchronizers) < SYNCHRONIZER_COUNT:
        fail(f"{len(synchronizers)} reset synchronizers found, {SYNCHRONIZER_COUNT} expected: "
             f"{' '.join(synchronizers) or 'none'}")

    # CUT NETLIST
    cut = folder / "cut.il"
    cut.unlink(missing_ok=True)
    prepare = library_script(args.flow, folder) + [
        f"read_verilog {netlist}", "hierarchy -top uop_cache", "flatten",
        "delete t:FILLER* t:TAPCELL*", "expose -evert t:SDFH* t:DFF* t:ICG* t:fake*",
        "opt_clean -purge", f"write_rtlil {cut}"]
    (folder / "cut.ys").write_text("\n".join(prepare) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(folder / "cut.ys")], capture_output=True, text=True)
    if result.returncode != 0 or not cut.exists():
        fail(f"cutting the netlist: {result.stderr.strip()[-300:]}")

    inputs, outputs = cut_ports(cut)
    widths = widths_of(cut)
    for port in ("scan_mode", "scan_en"):
        if port not in inputs:
            fail(f"no input {port} in the netlist")
    for synchronizer in synchronizers:
        if released(synchronizer) not in inputs:
            fail(f"no stage output {released(synchronizer)} in the cut netlist")
    for instance in args.bypass:
        for pin in (f"{instance}.u_stage1.QN", f"{instance}.u_stage0.D"):
            if pin not in inputs + outputs:
                fail(f"no pin {pin} to bypass in the cut netlist")
    print(f"cut netlist: {len(inputs)} inputs, {len(outputs)} outputs, synchronizers {' '.join(synchronizers)}")

    # ONE PROOF A SYNCHRONIZER
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(prove, folder, cut, widths, outputs, synchronizer, args.bypass, args.rounds,
                            args.timeout) for synchronizer in synchronizers]
        results = [job.result() for job in jobs]
    for _, messages in results:
        print("\n".join(messages))
    failed = not all(passed for passed, _ in results)
    print("RESET KEPT " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
