# ============================================================================
# dmc_channel.toml : sign-off configuration of the channel partition
# ============================================================================
include = "signoff/dmc_channel.limits.toml"
design  = "designs/dmc_channel.json"

# The routed layout; a trial run on an earlier stage points this at it.
[vars]
layout = "build/dmc_channel/results/asap7/dmc_channel/base/6_final"

# ============================================================================
# Build outputs
# ============================================================================
[files]
synth = "build/dmc_channel/synth/dmc_channel.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/dmc_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmc_channel_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# The top interface keeps 40% of the core period outside the partition for
# the spine register beside it, and the DFI ports keep the top's 500 ps less
# the 120 ps of port buffers and wires in the east strip. In func the chains
# only hold their state, and the top's wires from its north edge keep 60% of
# the period on their pins. In shift, the tester's 4 ns and the top's wires
# keep half the scan period on every port.
[[timing.port]]
name       = "*"
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = ["rst_n", "cfg_row_*", "cfg_col_*", "wq_*", "rq_*", "lk_*", "rr_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]

[[timing.port]]
name       = ["st_*", "wq_*", "rq_*", "lk_*", "rr_*"]
modes      = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["dfi_rddata_w*", "dfi_rddata_valid_*", "dfi_init_complete"]
modes      = ["func"]
input_ns   = [0.0, 0.380]

[[timing.port]]
name       = ["dfi_address_*", "dfi_cs_*", "dfi_wrdata*", "dfi_rddata_en_*", "dfi_init_start"]
modes      = ["func"]
output_ns  = [0.0, 0.380]

[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [0.0, 60.0]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name       = ["rst_n", "cfg_row_*", "cfg_col_*", "wq_*", "rq_*", "lk_*", "rr_*", "dfi_rddata_w*",
              "dfi_rddata_valid_*",
              "dfi_init_complete", "scan_in*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]

[[timing.port]]
name       = ["st_*", "wq_*", "rq_*", "lk_*", "rr_*", "dfi_address_*", "dfi_cs_*", "dfi_wrdata*",
              "dfi_rddata_en_*", "dfi_init_start", "scan_out*"]
modes      = ["shift"]
output_pct = [0.0, 50.0]

# ============================================================================
# Structure
# ============================================================================
# A run always lies within 23 slots of the write pointer, so the run ring
# indexes it by the slot number's five low bits; the top sends the whole
# number, which its other consumers need.
[[allow]]
what   = "unread_input"
names  = ["wq_run_slot[5]", "wq_run_slot[6]", "wq_run_slot[7]", "wq_run_slot[8]", "wq_run_slot[9]",
          "wq_run_slot[10]", "wq_run_slot[11]", "wq_run_slot[12]", "wq_run_slot[13]",
          "wq_run_slot[14]", "wq_run_slot[15]", "wq_run_slot[16]", "wq_run_slot[17]",
          "wq_run_slot[18]"]
reason = "the run ring takes only the slot number's five low bits, since a run lies within 23 slots of the pointer"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "static"
from   = ["cfg_channel"]
reason = "the channel number is tied at the top and never changes"

# ============================================================================
# Memories of the bench
# ============================================================================
# The SRAMs stand at the top, which the partition's bench holds.
[[macro]]
name  = "fakeram7_2048x39"
model = ["model/sram/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
