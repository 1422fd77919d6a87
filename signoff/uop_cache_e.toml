include = "signoff/uop_cache_e.limits.toml"
name = "uop_cache_e"
design = "design_d1.json"

[vars]
d1 = "build/d1"                    # revision D1's patched sources and their synthesis
eco_d1 = "build/eco_d1"            # revision D1's ECO, the start of E's
eco_e = "build/eco_e"              # the build folder of E's ECO

[files]
synth = "$d1/synth.v"
def = "$eco_e/final.def"
gds = "$eco_e/uop_cache.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture_b.sdc"]

# V7, M8, V8 and M9 carry only the power grid, since signals route on M2 to M7.
[frozen]
start = "$eco_d1/final.def"
keep = ["ports", "pins", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_core_flop_2"]
reason = """revision E is an all-layer change on revision D1's routed block: it adds hold delay cells and spare
cells and keeps the macros, pins, outline, power grid and clock tree. The spare flop that replaces the one D1
used joins a register leaf of the clock tree, as D's spare flops do."""

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["miss_address[0]", "miss_address[1]", "rename_address[0]", "rename_address[1]"]
reason = "fetch addresses are byte addresses of 4-byte instructions, so bits 1:0 are always zero"

[[allow]]
what = "constant_output"
names = ["rename_kill_slot"]
reason = "a kill keeps the whole named line and drops the lines after it, so the slot is always 8 (none of the line)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "fill_address[0]", "fill_address[1]", "redirect_address[0]",
         "redirect_address[1]", "retire_target[0]", "retire_target[1]"]
reason = "the registers are 32-bit words and fetch addresses point at 4-byte instructions, so bits 1:0 are not read"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.core_request", "u_core_registers.core_acknowledge"]
reason = "request and acknowledge of the APB-to-core handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_stage0", "u_core_reset_sync.u_stage1"]
modes = ["func", "shift"]
reason = "the core reset is released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_regs.u_reset_sync.u_stage0", "u_apb_regs.u_reset_sync.u_stage1",
      "u_core_registers.u_apb_reset_sync.u_stage0", "u_core_registers.u_apb_reset_sync.u_stage1"]
modes = ["func", "shift"]
reason = "the APB reset is released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_address", "u_apb_regs.core_write", "u_apb_regs.core_write_data",
        "u_apb_regs.core_write_strobe"]
reason = "held from the request until its acknowledge, and read by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.core_read_data", "u_core_registers.core_error"]
reason = "held from the acknowledge until the next request, and read by the APB side only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["func", "shift"]
reason = """each reset sets its synchronizer's output at once, and the registers that it clears or sets take that
output as a synchronous reset. Such a register that goes metastable on the asserting edge takes its reset
value on the next clock edge, because the reset is held for many cycles, and the release is synchronous.
Registers that a reset keeps see it only through the two-flop copies in the core registers, which a proof on
the netlist shows (make reset-kept)."""

# In capture the tester drives both resets as data, one clock pulsed a cycle, and the bypasses carry them
# to flop data pins of both domains, where they are timed with hold against the clock that captures them.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture"]
reason = """in capture scan_mode selects the raw reset in every synchronizer's bypass, so each reset is a
tester-driven data input of both clocks with a 4 ns budget and is timed to the flops of the clock that each
capture cycle pulses. The synchronizers' outputs are deselected, which a proof on the routed netlist shows."""

# The bench's own models of the tag arrays and data banks return random data from a disabled way.
[[macro]]
name = "fakeregfile_64x64"
model = ["$d1/tb/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["$d1/tb/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# Bumps on a 50 um array for each rail, VSS offset by half a pitch in both directions. Each bump feeds
# the M9 strap of its rail under its 16 um pad at three points, 6 um apart.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"          # the steady window that the workload run measures delivery over
to_ns = "steady_end_ns"
sources.VDD = [
    ["M9", 7.36, 9.0], ["M9", 7.36, 15.0], ["M9", 7.36, 21.0],
    ["M9", 7.36, 59.0], ["M9", 7.36, 65.0], ["M9", 7.36, 71.0],
    ["M9", 7.36, 109.0], ["M9", 7.36, 115.0], ["M9", 7.36, 121.0],
    ["M9", 7.36, 159.0], ["M9", 7.36, 165.0], ["M9", 7.36, 171.0],
    ["M9", 72.16, 9.0], ["M9", 72.16, 15.0], ["M9", 72.16, 21.0],
    ["M9", 72.16, 59.0], ["M9", 72.16, 65.0], ["M9", 72.16, 71.0],
    ["M9", 72.16, 109.0], ["M9", 72.16, 115.0], ["M9", 72.16, 121.0],
    ["M9", 72.16, 159.0], ["M9", 72.16, 165.0], ["M9", 72.16, 171.0],
    ["M9", 120.76, 9.0], ["M9", 120.76, 15.0], ["M9", 120.76, 21.0],
    ["M9", 120.76, 59.0], ["M9", 120.76, 65.0], ["M9", 120.76, 71.0],
    ["M9", 120.76, 109.0], ["M9", 120.76, 115.0], ["M9", 120.76, 121.0],
    ["M9", 120.76, 159.0], ["M9", 120.76, 165.0], ["M9", 120.76, 171.0],
    ["M9", 169.36, 9.0], ["M9", 169.36, 15.0], ["M9", 169.36, 21.0],
    ["M9", 169.36, 59.0], ["M9", 169.36, 65.0], ["M9", 169.36, 71.0],
    ["M9", 169.36, 109.0], ["M9", 169.36, 115.0], ["M9", 169.36, 121.0],
    ["M9", 169.36, 159.0], ["M9", 169.36, 165.0], ["M9", 169.36, 171.0],
    ["M9", 217.96, 9.0], ["M9", 217.96, 15.0], ["M9", 217.96, 21.0],
    ["M9", 217.96, 59.0], ["M9", 217.96, 65.0], ["M9", 217.96, 71.0],
    ["M9", 217.96, 109.0], ["M9", 217.96, 115.0], ["M9", 217.96, 121.0],
    ["M9", 217.96, 159.0], ["M9", 217.96, 165.0], ["M9", 217.96, 171.0],
]
sources.VSS = [
    ["M9", 36.56, 34.0], ["M9", 36.56, 40.0], ["M9", 36.56, 46.0],
    ["M9", 36.56, 84.0], ["M9", 36.56, 90.0], ["M9", 36.56, 96.0],
    ["M9", 36.56, 134.0], ["M9", 36.56, 140.0], ["M9", 36.56, 146.0],
    ["M9", 36.56, 184.0], ["M9", 36.56, 190.0], ["M9", 36.56, 196.0],
    ["M9", 85.16, 34.0], ["M9", 85.16, 40.0], ["M9", 85.16, 46.0],
    ["M9", 85.16, 84.0], ["M9", 85.16, 90.0], ["M9", 85.16, 96.0],
    ["M9", 85.16, 134.0], ["M9", 85.16, 140.0], ["M9", 85.16, 146.0],
    ["M9", 85.16, 184.0], ["M9", 85.16, 190.0], ["M9", 85.16, 196.0],
    ["M9", 133.76, 34.0], ["M9", 133.76, 40.0], ["M9", 133.76, 46.0],
    ["M9", 133.76, 84.0], ["M9", 133.76, 90.0], ["M9", 133.76, 96.0],
    ["M9", 133.76, 134.0], ["M9", 133.76, 140.0], ["M9", 133.76, 146.0],
    ["M9", 133.76, 184.0], ["M9", 133.76, 190.0], ["M9", 133.76, 196.0],
    ["M9", 182.36, 34.0], ["M9", 182.36, 40.0], ["M9", 182.36, 46.0],
    ["M9", 182.36, 84.0], ["M9", 182.36, 90.0], ["M9", 182.36, 96.0],
    ["M9", 182.36, 134.0], ["M9", 182.36, 140.0], ["M9", 182.36, 146.0],
    ["M9", 182.36, 184.0], ["M9", 182.36, 190.0], ["M9", 182.36, 196.0],
]
