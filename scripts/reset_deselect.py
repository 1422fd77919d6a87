#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from reset_static import library_script

SYNCHRONIZERS = ("u_core_reset_sync", "u_apb_regs.u_reset_sync", "u_core_registers.u_apb_reset_sync")
MODES = {"capture": (1, 0), "shift": (1, 1), "func": (0, 0)}
MODEL_ROW = r"\s+\\(\S+)\s+\S+\s+\S+\s+([01x]+)\s*$"


def fail(message):
    print(f"FAIL reset deselect: {message}")
    sys.exit(1)


def cut_ports(cut):
    inputs, outputs = [], []
    module = None
    for line in cut.read_text().splitlines():
        if line.startswith("module "):
            module = line.split()[1]
        match = re.match(r"\s*wire (?:width \d+ )?(input|output) \d+ \\(\S+)$", line)
        if match and module == "\\uop_cache":
            (inputs if match.group(1) == "input" else outputs).append(match.group(2))
    return inputs, outputs


def stage_outputs(synchronizer):
    return [f"{synchronizer}.u_stage{stage}.QN" for stage in (0, 1)]


def miter_script(cut, mode, synchronizer, seconds):
    scan_mode, scan_en = MODES[mode]

    # Stage 1 D is stage 0 QN by design, so it is the one cut pin left out of the comparison.
    lines = [f"read_rtlil {cut}", f"delete -port uop_cache/w:{synchronizer}.u_stage1.D",
             "copy uop_cache gold", "copy uop_cache gate", "delete uop_cache"]

    # Each copy gets its own stage outputs, so the proof covers every pair of values.
    for module in ("gold", "gate"):
        lines += [f"cd {module}",
                  "delete -port w:scan_mode", f"connect -set scan_mode 1'b{scan_mode}",
                  "delete -port w:scan_en", f"connect -set scan_en 1'b{scan_en}"]
        for name in stage_outputs(synchronizer):
            if module == "gate":
                lines += [f"rename {name} {name}_gate", f"add -input {name} 1"]
            else:
                lines.append(f"add -input {name}_gate 1")
        lines.append("cd ..")

    shown = " ".join(f"-show in_{name} -show in_{name}_gate" for name in stage_outputs(synchronizer))
    lines += ["miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter", "hierarchy -top miter",
              "opt -fast", "opt_clean -purge",
              f"sat -verify -prove trigger 0 -timeout {seconds} {shown} -show-outputs"]
    return lines


def unknown_script(cut, outputs, mode, synchronizer, seconds):
    scan_mode, scan_en = MODES[mode]
    names = stage_outputs(synchronizer)
    pins = ",".join(pin for pin in outputs if pin != f"{synchronizer}.u_stage1.D")

    # No opt pass may run here, because it would fold the unknown values as don't-cares.
    lines = [f"read_rtlil {cut}", "hierarchy -top uop_cache", f"delete -port w:{synchronizer}.u_stage1.D"]
    lines += [f"delete -port w:{name}" for name in names]
    lines.append(f"sat -set scan_mode 1'b{scan_mode} -set scan_en 1'b{scan_en} -set-def-inputs "
                 f"-set-all-undef {','.join(names)} -set-any-undef {pins} -timeout {seconds} "
                 f"-show {','.join(names)} -show-outputs")
    return lines


def model(output):
    """Values of the solver's model, by signal."""
    values = {}
    for line in output.splitlines():
        match = re.match(MODEL_ROW, line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def run(folder, name, lines, kept, seconds):
    """Runs one yosys script and keeps its log without the long signal lists and the model's other rows."""
    script = folder / f"{name}.ys"
    script.write_text("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["yosys", "-s", str(script)], capture_output=True, text=True,
                                timeout=seconds + 1800)
    except subprocess.TimeoutExpired:
        (folder / f"{name}.log").write_text("timed out\n")
        return None, {}
    values = model(result.stdout)
    chosen = kept(values)
    log = []
    for line in (result.stdout + result.stderr).splitlines():
        row = re.match(MODEL_ROW, line)
        if line.startswith(("Import show expression: ", "Import def constraint for this timestep: ")):
            continue
        if row and row.group(1) not in chosen:
            continue
        log.append(line if row or len(line) < 400 else line[:400] + " ...")
    (folder / f"{name}.log").write_text("\n".join(log) + "\n")
    return result, values


def prove(folder, cut, mode, synchronizer, seconds):
    def changed(values):
        return sorted(pin[5:] for pin in values
                      if pin.startswith("gold_") and values[pin] != values.get("gate_" + pin[5:]))

    def kept(values):
        pins = changed(values)
        return ({f"gold_{pin}" for pin in pins} | {f"gate_{pin}" for pin in pins}
                | {f"in_{name}{suffix}" for name in stage_outputs(synchronizer) for suffix in ("", "_gate")})

    result, values = run(folder, f"{mode}_{synchronizer}", miter_script(cut, mode, synchronizer, seconds), kept,
                         seconds)
    head = f"{mode} {synchronizer}"
    if result is None:
        return False, f"FAIL {head}: no proof (timed out)"
    pins = changed(values)
    if "SAT proof finished - no model found: SUCCESS!" in result.stdout and result.returncode == 0:
        return True, f"PASS {head}: its stage outputs reach no cut pin but u_stage1.D"
    if "model found: FAIL!" in result.stdout and pins:
        stages = ", ".join(f"{copy} " + "".join(values.get(f"in_{name}{suffix}", "?")
                                                for name in stage_outputs(synchronizer))
                           for copy, suffix in (("gold", ""), ("gate", "_gate")))
        return False, (f"FAIL {head}: stage outputs reach cut pins, {len(pins)} change in the counterexample "
                       f"(stage QN {stages}): {' '.join(pins[:3])}")
    if "model found: FAIL!" in result.stdout:
        return False, f"FAIL {head}: counterexample with no changed pin read from the model"
    return False, f"FAIL {head}: no proof (exit {result.returncode})"


def unknown(folder, cut, outputs, mode, synchronizer, seconds):
    def kept(values):
        return {pin for pin, value in values.items() if "x" in value}

    result, values = run(folder, f"{mode}_{synchronizer}_unknown",
                         unknown_script(cut, outputs, mode, synchronizer, seconds), kept, seconds)
    head = f"{mode} {synchronizer}"
    if result is None:
        return False, f"FAIL {head}: no unknown check (timed out)"
    pins = sorted(pin for pin in kept(values) if pin not in stage_outputs(synchronizer))
    if "SAT solving finished - no model found." in result.stdout and result.returncode == 0:
        return True, f"PASS {head}: no cut pin but u_stage1.D is unknown while its stage outputs are"
    if "SAT solving finished - model found:" in result.stdout and pins:
        return False, (f"FAIL {head}: unknown stage outputs reach cut pins, {len(pins)} unknown in the model: "
                       f"{' '.join(pins[:3])}")
    if "SAT solving finished - model found:" in result.stdout:
        return False, f"FAIL {head}: unknown check found a model with no unknown pin read from it"
    return False, f"FAIL {head}: no unknown check (exit {result.returncode})"


def main():
    parser = argparse.ArgumentParser(description="Proves that scan_mode deselects the reset synchronizers: with "
                                                 "every register and macro cut out, their stage outputs reach "
                                                 "no register, macro or output pin in a mode.")
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--flow", required=True)
    parser.add_argument("--mode", action="append", choices=tuple(MODES), required=True)
    parser.add_argument("--check", action="append", choices=("miter", "unknown"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each SAT problem")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    if not netlist.exists():
        fail(f"no netlist {netlist}")
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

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

    # SYNCHRONIZER PINS
    inputs, outputs = cut_ports(cut)
    for port in ("scan_mode", "scan_en"):
        if port not in inputs:
            fail(f"no input {port} in the netlist")
    for synchronizer in SYNCHRONIZERS:
        for pin in stage_outputs(synchronizer):
            if pin not in inputs:
                fail(f"no stage output {pin} in the cut netlist")
        if f"{synchronizer}.u_stage1.D" not in outputs:
            fail(f"no stage input {synchronizer}.u_stage1.D in the cut netlist")
    unlisted = {re.sub(r"\.u_stage\d\.QN$", "", pin) for pin in inputs
                if re.search(r"reset_sync\.u_stage\d\.QN$", pin)} - set(SYNCHRONIZERS)
    if unlisted:
        fail(f"synchronizers with no proof: {' '.join(sorted(unlisted))}")
    print(f"cut netlist: {len(inputs)} inputs, {len(outputs)} outputs")

    # TWO PROOFS A MODE AND SYNCHRONIZER
    # The miter shows that the stage outputs select nothing. The unknown check shows that no cut pin goes
    # unknown while a stage output is unknown, so a metastable or changing stage cannot leak through a hazard.
    checks = args.check or ["miter", "unknown"]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = []
        for mode in args.mode:
            for synchronizer in SYNCHRONIZERS:
                if "miter" in checks:
                    jobs.append(pool.submit(prove, folder, cut, mode, synchronizer, args.timeout))
                if "unknown" in checks:
                    jobs.append(pool.submit(unknown, folder, cut, outputs, mode, synchronizer, args.timeout))
        results = [job.result() for job in jobs]
    for passed, message in results:
        print(message)
    failed = not all(passed for passed, _ in results)
    print("RESET DESELECT " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
