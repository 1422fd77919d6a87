#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

CORE_CHAINS = 16
EXTRA_SHIFTS = 24
PLATFORM = pathlib.Path("/opt/orfs/flow/platforms/asap7")
SRAM_MODELS = sorted(pathlib.Path("rtl/models").glob("*.sv"))
THROUGH = {"A": "Y"}          # buffer and inverter pins that a chain may pass


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# DEF READING
def read_def(path):
    masters = {}
    nets = {}
    section = None
    entry = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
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
                name = unescape(entry[1])
                # Connections come before the first property, and a routed net's points after it.
                connections = " ".join(entry).split(" + ")[0]
                pins = re.findall(r"\( (\S+) (\S+) \)", connections)
                nets[name] = [(unescape(owner), unescape(pin)) for owner, pin in pins]
                entry = []
    if not masters or not nets:
        fail(f"{path} has no components or nets")
    return masters, nets


# CHAIN TRACING
def trace_chains(masters, nets):
    pin_net = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net
    port_net = {pin: net for (owner, pin), net in pin_net.items() if owner == "PIN"}

    def sinks(net, parity, seen):
        found = []
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("out", pin, parity))
                continue
            master = masters[owner]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", owner, parity))
            elif pin in THROUGH and re.match(r"(CK)?(BUF|INV)|HB", master) and owner not in seen:
                seen.add(owner)
                following = pin_net.get((owner, THROUGH[pin]))
                if following:
                    found.extend(sinks(following, parity ^ master.startswith("INV"), seen))
        return found

    chains = []
    used = set()
    for index in range(CORE_CHAINS + 1):
        port = f"scan_in[{index}]"
        if port not in port_net:
            fail(f"{port} drives no net")
        flops = []
        net = port_net[port]
        parity = 0
        end = None
        while end is None:
            found = sinks(net, parity, set())
            next_flops = [item for item in found if item[0] == "flop"]
            outputs = [item for item in found if item[0] == "out"]
            if len(next_flops) + len(outputs) != 1:
                names = ", ".join(item[1] for item in found) or "nothing"
                fail(f"chain {index} breaks or forks after {len(flops)} flops: the net {net} reaches {names}")
            kind, name, parity = found[0]
            if kind == "out":
                if name != f"scan_out[{index}]":
                    fail(f"chain {index} ends at {name}")
                end = parity
                break
            if name in used:
                fail(f"chain {index} reaches {name} a second time")
            used.add(name)
            flops.append((name, parity))
            net = pin_net.get((name, "QN"))
            parity ^= 1
            if net is None:
                fail(f"chain {index} stops at {name}, whose QN drives nothing")
        chains.append({"index": index, "flops": flops, "out_parity": end})
    unchained = sorted(name for name, master in masters.items() if master.startswith("SDFH") and name not in used)
    if unchained:
        fail(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")
    return chains


def stitch_counts(log):
    counts = {int(index): int(count) for index, count in re.findall(r"^chain (\d+): (\d+) flops", log.read_text(), re.M)}
    if len(counts) != CORE_CHAINS + 1:
        fail(f"{log} lists {len(counts)} chains")
    return counts


# BENCH
def port_list(netlist_text):
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", netlist_text, re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


def write_bench(chains, ports, path):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append("  // PORTS")
    lines.append("  reg clk = 0;")
    lines.append("  reg pclk = 0;")
    lines.append("  reg [16:0] scan_in = 0;")
    lines.append("  wire [16:0] scan_out;")
    connections = []
    for direction, width, name in ports:
        if name in ("clk", "pclk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            level = "1'b1" if name in ("scan_mode", "scan_en", "rst_n", "presetn") else "'0"
            connections.append(f".{name}({level})")
    lines.append(f"  uop_cache dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  // CHAINS")
    lines.append(f"  localparam integer CHAINS = {len(chains)};")
    lines.append(f"  localparam integer EXTRA = {EXTRA_SHIFTS};")
    lines.append(f"  integer length [0:{len(chains) - 1}];")
    lines.append("  initial begin")
    for index, chain in enumerate(chains):
        lines.append(f"    length[{index}] = {len(chain['flops'])};")
    lines.append("  end")
    lines.append("""
  // PATTERN
  function automatic pattern(input integer chain, input integer shift);
    reg [31:0] mixed;
    begin
      mixed = shift * 32'h9E3779B1 + chain * 32'h85EBCA6B;
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'h2C1B3C6D;
      pattern = ^(mixed >> 11);
    end
  endfunction

  integer errors = 0;
  integer checks = 0;

  // A flop at POSITION holds the pattern bit shifted in POSITION shifts before the last, inverted by the
  // flops and inverters in front of it, and drives its complement on QN.
  task automatic check_flop(input integer chain, input integer position, input integer shifts, input parity,
                            input value);
    reg expected;
    begin
      expected = ~(pattern(chain, shifts - 1 - position) ^ parity);
      checks = checks + 1;
      if (value !== expected) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("MISMATCH chain %0d position %0d shift %0d: QN %b, expected %b", chain, position, shifts,
                   value, expected);
      end
    end
  endtask

  task automatic check_output(input integer chain, input integer shifts, input parity);
    reg expected;
    begin
      expected = pattern(chain, shifts - length[chain]) ^ parity;
      checks = checks + 1;
      if (scan_out[chain] !== expected) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("MISMATCH chain %0d scan_out shift %0d: %b, expected %b", chain, shifts, scan_out[chain], expected);
      end
    end
  endtask
""")
    for chain in chains:
        index = chain["index"]
        lines.append(f"  task automatic check_chain_{index}(input integer shifts);")
        lines.append("    begin")
        for position, (name, parity) in enumerate(chain["flops"]):
            lines.append(f"      check_flop({index}, {position}, shifts, {parity}, dut.\\{name} .QN);")
        lines.append(f"      check_output({index}, shifts, {chain['out_parity']});")
        lines.append("    end")
        lines.append("  endtask")
        lines.append("")
    lines.append("  task automatic check_chain(input integer chain, input integer shifts);")
    lines.append("    case (chain)")
    for chain in chains:
        lines.append(f"      {chain['index']}: check_chain_{chain['index']}(shifts);")
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("""
  // Shifts the chains FIRST to LAST on one clock, checking each chain once it is full.
  task automatic shift(input integer first, input integer last, input on_pclk);
    integer chain;
    integer shifts;
    integer longest;
    begin
      longest = 0;
      for (chain = first; chain <= last; chain = chain + 1)
        if (length[chain] > longest)
          longest = length[chain];
      for (shifts = 1; shifts <= longest + EXTRA; shifts = shifts + 1) begin
        for (chain = first; chain <= last; chain = chain + 1)
          scan_in[chain] = pattern(chain, shifts - 1);
        #5;
        if (on_pclk) pclk = 1; else clk = 1;
        #5;
        if (on_pclk) pclk = 0; else clk = 0;
        #1;
        for (chain = first; chain <= last; chain = chain + 1)
          if (shifts >= length[chain])
            check_chain(chain, shifts);
      end
    end
  endtask

  // SHIFT
  // The core chains shift on clk alone and the APB chain on pclk alone, so a flop on the wrong clock shows.
  reg [15:0] core_scan_out;
  initial begin
    #10;
    shift(0, CHAINS - 2, 0);
    core_scan_out = scan_out[15:0];
    shift(CHAINS - 1, CHAINS - 1, 1);
    if (scan_out[15:0] !== core_scan_out) begin
      errors = errors + 1;
      $display("MISMATCH core chains moved on pclk: %b, before %b", scan_out[15:0], core_scan_out);
    end
    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0 && checks > 0)
      $display("SCAN SHIFT SIMULATION PASS");
    $finish;
  end

endmodule""")
    path.write_text("\n".join(lines) + "\n")


# CELL MODELS
def write_cell_models(folder):
    """The PDK has RVT models only; the LVT and SLVT cells are the same logic under other names."""
    models = sorted((PLATFORM / "verilog/stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not models:
        fail("no cell models in the PDK")
    text = "\n".join(model.read_text() for model in models)
    written = []
    for suffix in ("R", "L", "SL"):
        path = folder / f"cells_{suffix}.v"
        if suffix == "R":
            path.write_text(text)
        else:
            renamed = re.sub(r"(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", text)
            renamed = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", renamed, flags=re.M | re.S)
            path.write_text(renamed)
        written.append(path)
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True, help="placed DEF with the chains")
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="netlist under test")
    parser.add_argument("--stitch-log", type=pathlib.Path, help="log of the stitching stage, for the chain lengths")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--simulate", help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--trace-only", action="store_true", help="write the chain listing without simulating")
    args = parser.parse_args()
    if not args.simulate and not args.trace_only:
        fail("no simulator command given")

    for path in (args.def_file, args.netlist):
        if not path.is_file():
            fail(f"missing {path}")
    args.out.mkdir(parents=True, exist_ok=True)

    masters, nets = read_def(args.def_file)
    chains = trace_chains(masters, nets)
    if args.stitch_log:
        if not args.stitch_log.is_file():
            fail(f"missing {args.stitch_log}")
        counts = stitch_counts(args.stitch_log)
        for chain in chains:
            if counts[chain["index"]] != len(chain["flops"]):
                fail(f"chain {chain['index']} holds {len(chain['flops'])} flops, the stitching stage made "
                     f"{counts[chain['index']]}")
    with open(args.out / "chains.txt", "w") as listing:
        for chain in chains:
            listing.write(f"chain {chain['index']} {len(chain['flops'])}\n")
            for position, (name, parity) in enumerate(chain["flops"]):
                listing.write(f"  {position} {name}\n")
    for chain in chains:
        print(f"chain {chain['index']}: {len(chain['flops'])} flops")
    if args.trace_only:
        return

    netlist_text = args.netlist.read_text()
    bench = args.out / "scan_shift_tb.v"
    write_bench(chains, port_list(netlist_text), bench)
    cells = write_cell_models(args.out)

    files = args.out / "files.f"
    files.write_text("".join(f"{path}\n" for path in (bench, args.netlist, *cells, *SRAM_MODELS)))
    command = [word.format(files=files, top="scan_shift_tb") for word in shlex.split(args.simulate)]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        fail(f"no simulator {command[0]}")
    log = result.stdout + result.stderr
    (args.out / "simulation.log").write_text(log)

    names = [[name for name, parity in chain["flops"]] for chain in chains]
    for chain, position in re.findall(r"MISMATCH chain (\d+) position (\d+)", log)[:20]:
        print(f"FAIL chain {chain} position {position}: {names[int(chain)][int(position)]}")
    print("\n".join(line for line in log.splitlines() if line.startswith(("MISMATCH", "checks"))))
    if result.returncode != 0 or "SCAN SHIFT SIMULATION PASS" not in log:
        if not re.search(r"^checks \d+ errors \d+", log, re.M):
            print(log[-3000:])
        fail(f"simulator exit {result.returncode}, see {args.out / 'simulation.log'}")
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {sum(len(names_) for names_ in names)} flops")


main()
