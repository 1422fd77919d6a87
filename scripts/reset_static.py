#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import shutil
import subprocess
import sys
from pathlib import Path

NLDM = "{flow}/platforms/asap7/lib/NLDM"
GROUPS = ("SIMPLE", "AO", "OA", "INVBUF")
SRAMS = ("fakeregfile_64x64", "fakeram7_64x256", "fakeram7_256x32", "fakeram_256x64")
INTERFACES = r"(fill_|rename_|redirect_|retire_|apb_)"

# Scan flops by name: synthesis names its registers after their signals, and the spare flops, one of which
# holds D1's refused bit, keep their spare names.
SCAN_FLOP_NAMES = ("*$_DFF*", "*$_SDFF*", "spare_*_flop_*")


def fail(message):
    print(f"FAIL reset static: {message}")
    sys.exit(1)


def library_script(flow, folder):
    """Combinational cells with their functions, sequential cells and SRAMs as boxes."""
    lines = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in GROUPS:
            stamp = "220122" if group == "INVBUF" else "211120"
            source = Path(NLDM.format(flow=flow)) / f"asap7sc7p5t_{group}_{vt}_TT_nldm_{stamp}.lib.gz"
            if not source.exists():
                fail(f"no library {source}")
            target = folder / f"{group}_{vt}.lib"
            if not target.exists():
                with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                    shutil.copyfileobj(packed, plain)
            lines.append(f"read_liberty -ignore_miss_func {target}")
        lines.append(f"read_liberty -lib {NLDM.format(flow=flow)}/asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")
    lines += [f"read_liberty -lib {NLDM.format(flow=flow)}/{sram}.lib" for sram in SRAMS]
    return lines


def input_widths(cut):
    widths = {}
    for line in cut.read_text().splitlines():
        match = re.match(r"\s*wire (?:width (\d+) )?input \d+ \\(\S+)$", line)
        if match and "." not in match.group(2) and "$" not in match.group(2):
            widths[match.group(2)] = int(match.group(1) or 1)
    return widths


def miter_script(cut, widths, mode, port):
    # Held inputs of each mode; shift also holds every functional input still, as the tester does.
    if mode == "func":
        ties = {"scan_mode": 0, "scan_en": 0, "scan_in": 0}
    else:
        ties = {"scan_mode": 1, "scan_en": 1 if mode == "shift" else 0}
        ties.update({name: 0 for name in widths if re.match(INTERFACES, name)})
    # The handshake's two-flop copies of the resets are synchronizers too, and in test mode the pin reaches
    # their first stage.
    lines = [f"read_rtlil {cut}",
             "delete -port uop_cache/w:*_reset_sync.u_stage*.RESETN uop_cache/w:*_reset_sync.u_stage*.SETN "
             "uop_cache/w:*_reset_hold.u_stage0.D"]
    # In shift the scan flops' data pins are not sampled, and the functional outputs are false paths.
    if mode == "shift":
        lines += ["delete -port " + " ".join(f"uop_cache/w:{pattern}.D" for pattern in SCAN_FLOP_NAMES),
                  "delete -port uop_cache/w:apb_prdata uop_cache/w:apb_pready uop_cache/w:apb_pslverr "
                  "uop_cache/w:fill_ready uop_cache/w:miss_* uop_cache/w:rename_*"]
    lines += ["copy uop_cache gold", "copy uop_cache gate", "delete uop_cache"]
    for module, value in (("gold", 0), ("gate", 1)):
        lines.append(f"cd {module}")
        for name, level in list(ties.items()) + [(port, value)]:
            if name not in widths:
                fail(f"no input {name} in the netlist")
            width = widths[name]
            bits = format((1 << width) - 1 if level else 0, "b").zfill(width)
            lines += [f"delete -port w:{name}", f"connect -set {name} {width}'b{bits}"]
        lines.append("cd ..")
    # No -ignore_gold_x: with two-valued SAT it hides every difference where gold is 0.
    lines += ["miter -equiv -flatten -make_outputs gold gate miter", "hierarchy -top miter",
              "opt -fast", "opt_clean -purge", "sat -verify -prove trigger 0 -timeout 1200"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Proves that a reset pin reaches no register, macro or output "
                                                 "pin but the reset synchronizers' in a mode, on a netlist with every "
                                                 "register and macro cut out.")
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--flow", required=True)
    parser.add_argument("--mode", action="append", choices=("func", "shift", "capture"), required=True)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    if not netlist.exists():
        fail(f"no netlist {netlist}")
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    # CUT NETLIST
    cut = folder / "cut.il"
    prepare = library_script(args.flow, folder) + [
        f"read_verilog {netlist}", "hierarchy -top uop_cache", "flatten",
        "delete t:FILLER* t:TAPCELL*", "expose -evert t:SDFH* t:DFF* t:ICG* t:fake*",
        "opt_clean -purge", f"write_rtlil {cut}"]
    (folder / "cut.ys").write_text("\n".join(prepare) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(folder / "cut.ys")], capture_output=True, text=True)
    if result.returncode != 0 or not cut.exists():
        fail(f"cutting the netlist: {result.stderr.strip()[-300:]}")
    widths = input_widths(cut)

    # Every scan flop must fall under a name pattern, or shift would compare its unsampled data pin.
    scan_flops = re.findall(r"^\s*SDFH\w+\s+\\?(\S+)", netlist.read_text(), re.MULTILINE)
    if not scan_flops:
        fail(f"no scan flop in {netlist}")
    unnamed = [name for name in scan_flops if not any(fnmatch.fnmatchcase(name, p) for p in SCAN_FLOP_NAMES)]
    if unnamed:
        fail(f"{len(unnamed)} scan flops match no name pattern, such as {', '.join(unnamed[:3])}")

    # ONE MITER A MODE AND RESET
    failed = False
    for mode in args.mode:
        for port in ("rst_n", "presetn"):
            script = folder / f"{mode}_{port}.ys"
            script.write_text("\n".join(miter_script(cut, widths, mode, port)) + "\n")
            result = subprocess.run(["yosys", "-s", str(script)], capture_output=True, text=True)
            (folder / f"{mode}_{port}.log").write_text(result.stdout + result.stderr)
            if "SAT proof finished - no model found: SUCCESS!" in result.stdout and result.returncode == 0:
                print(f"PASS {mode} {port}: static at every cut pin but the synchronizers'")
            elif "model found: FAIL!" in result.stdout:
                print(f"FAIL {mode} {port}: a cut pin changes with {port}")
                failed = True
            else:
                print(f"FAIL {mode} {port}: no proof (exit {result.returncode})")
                failed = True
    print("RESET STATIC " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
