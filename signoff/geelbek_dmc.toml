# ============================================================================
# geelbek_dmc.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/geelbek_dmc.limits.toml"
design  = "designs/geelbek_dmc.json"

# The placed top holds about 140,000 cells besides its eight channels, so
# every tool gets twice its usual time.
patience = 2

# Each channel's PHY clock is synchronous to core_clk, with a latency window
# that the constraints state.
related_clocks = [
    ["core_clk", "dfi_clk0"],
    ["core_clk", "dfi_clk1"],
    ["core_clk", "dfi_clk2"],
    ["core_clk", "dfi_clk3"],
    ["core_clk", "dfi_clk4"],
    ["core_clk", "dfi_clk5"],
    ["core_clk", "dfi_clk6"],
    ["core_clk", "dfi_clk7"],
]

# The routed layout, and the channel's timing views; a trial run on an
# earlier stage points these at its files.
[vars]
layout          = "build/geelbek_dmc/results/asap7/geelbek_dmc/base/6_final"
channel_slow    = "build/dmc_channel/abstract/dmc_channel_slow.lib"
channel_typical = "build/dmc_channel/abstract/dmc_channel_typical.lib"
channel_fast    = "build/dmc_channel/abstract/dmc_channel_fast.lib"

# ============================================================================
# Build outputs
# ============================================================================
[files]
synth = "build/geelbek_dmc/synth/geelbek_dmc.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/geelbek_dmc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/geelbek_dmc_shift.sdc"]

# ============================================================================
# Port budgets beside the specification's
# ============================================================================
# Every port has the specification's driver and load. The chains only hold
# their state in func and get a short outside budget there, which leaves the
# cycle to the wires from the north edge. In shift the tester
# drives and samples every data pin on scan_clk as it does the chains.
[[timing.port]]
name       = "*"
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_ns   = [0.0, 0.100]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_ns  = [0.0, 0.100]

[[timing.port]]
name       = ["fw_*", "fr_*", "dfi0_*", "dfi1_*", "dfi2_*", "dfi3_*", "dfi4_*", "dfi5_*", "dfi6_*",
              "dfi7_*", "apb_p*"]
modes      = ["shift"]
input_ns   = [0.0, 4.0]
output_ns  = [0.0, 4.0]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram7_2048x39"
model = ["model/sram/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.sv"]

# The hardened channel, from its own build; its RTL is among the design's.
[[macro]]
name = "dmc_channel"
lef  = "build/dmc_channel/abstract/dmc_channel.lef"
gds  = "build/dmc_channel/results/asap7/dmc_channel/base/6_final.gds"

[macro.lib]
slow    = "$channel_slow"
typical = "$channel_typical"
fast    = "$channel_fast"

# ============================================================================
# Structure
# ============================================================================
# APB ignores byte-address bits 1:0, and no register holds write data above
# bit 22 (Geelbek-DMC Interface Specification, sections 2.5 and 3).
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]",
          "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "address bits 1:0 and write data bits 31:23 are unused by the register set"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
reason = "asynchronous resets, each into two-stage synchronizers of the domains that it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request"]
reason = "APB request level into the core side of the bridge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.acknowledge", "u_apb_regs.request_seen_idle"]
reason = "acknowledge and core readiness levels back to the APB side of the bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_write", "u_apb_regs.request_address", "u_apb_regs.request_data"]
reason = "access fields held while the request is up, read on core_clk only after the request is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
reason = "response held while the acknowledge is up, read on apb_clk only after the acknowledge is synchronized"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
