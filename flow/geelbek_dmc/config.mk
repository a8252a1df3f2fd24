# ============================================================================
# config.mk : layout settings of the geelbek_dmc top
# ============================================================================

include $(DMC_ROOT)/flow/common.mk
include $(DMC_ROOT)/flow/stages.mk

export DESIGN_NAME       = geelbek_dmc
export DESIGN_NICKNAME   = geelbek_dmc
export FLOW_VARIANT      = base
export SDC_FILE          = $(DMC_TOP_SDC)
export DMC_LEVEL_SDC     = $(DMC_TOP_SDC)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
SRAM_NAMES               = fakeram7_2048x39 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS   = $(foreach name,$(SRAM_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef) \
                           $(DMC_CHAN_LEF)
SRAM_LIBS                = $(foreach name,$(SRAM_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
export ADDITIONAL_LIBS   = $(SRAM_LIBS) $(DMC_CHAN_LIB)

# The SRAMs have one view, which serves both corners; the partition has one
# of its own for each.
export DMC_SLOW_MACRO_LIBS = $(SRAM_LIBS) $(DMC_CHAN_LIB)
export DMC_FAST_MACRO_LIBS = $(SRAM_LIBS) $(DMC_CHAN_FAST_LIB)
export DMC_TYPICAL_MACRO_LIBS = $(SRAM_LIBS) $(DMC_CHAN_TYPICAL_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline follows from the partition's view, the SRAMs and the cells at
# CORE_UTILIZATION (floorplan_top.tcl).
export CORE_UTILIZATION  = 45
export CORE_MARGIN       = 2.16
export DMC_MAX_ASPECT    = 1.4

export DMC_CHANNEL_GAP     = 10
export DMC_EAST_STRIP      = 10
export DMC_SOUTH_GAP       = 2.16
export DMC_MACRO_GAP       = 4
export DMC_BAND_HEIGHT     = 40
export DMC_MIN_SPINE_LOGIC = 20
# Routing room in the spine: every north-south wire of the band's units
# runs between the SRAM columns and the partitions. With the cells' width
# alone, global routing overflowed 38,110 tracks there; 10 um more left
# 3,512, and 20 um 832.
export DMC_SPINE_MARGIN    = 20

export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO  = 1 1

export MAX_ROUTING_LAYER = M7

# Units of the band and the slice of each channel, by their registers'
# names, which size the band and the spine
export DMC_BAND_UNITS    = u_fabric_wr u_fabric_rd u_distributor u_desc_table u_reloc \
                           u_apb_regs u_clock_reset
export DMC_SLICE_UNIT    = g_spine[%d]

export PRE_FLOORPLAN_TCL   = $(DMC_ROOT)/flow/scripts/floorplan_top.tcl
export POST_FLOORPLAN_TCL  = $(DMC_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DMC_ROOT)/flow/scripts/macro_place_top.tcl
export POST_MACRO_PLACE_TCL = $(DMC_ROOT)/flow/scripts/pins_top.tcl
export PDN_TCL             = $(DMC_ROOT)/flow/scripts/pdn_top.tcl
export LAYER_PARASITICS_FILE = $(DMC_ROOT)/flow/scripts/layer_rc_top.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export DMC_SCAN_CHAINS   = core_clk:0,1,2,3,4,5,6 apb_clk:7 \
                           dfi_clk0:40 dfi_clk1:41 dfi_clk2:42 dfi_clk3:43 \
                           dfi_clk4:44 dfi_clk5:45 dfi_clk6:46 dfi_clk7:47

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DMC_ROOT)/flow/scripts/scan_stitch.tcl

# The top's chains start at gates on scan_en, put in after the tree, so that
# func mode has no path from a scan_in pin on the north edge to a chain in
# the east strip. The partitions' scan_in pins are not gated here: a trial
# of run 15 that gated them too passed the flat check's func setup, but the
# routed netlist then differed from the synthesized one at the partitions'
# scan_in pins, where equivalence compares the black boxes; that gate
# belongs in the RTL.
export DMC_SCAN_IN_GATE  = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY_LB_ADDON = 0.20

# The ports are buffered ahead of the placer, so that the DFI port buffers
# can be fenced into the east strip beside the partitions.
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL  = $(DMC_ROOT)/flow/scripts/east_strip.tcl
export POST_GLOBAL_PLACE_TCL = $(DMC_ROOT)/flow/scripts/east_strip_release.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is built of SLVT buffers, which the builder does not pick by
# itself, in clusters of up to 64 sinks over 100 um: the core_clk tree at
# the slices comes to about 710 ps at placement against about 940 ps with
# the stock settings.
CTS_BUFFERS              = BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24
export CTS_ARGS          = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
                           -sink_clustering_size 64 -sink_clustering_max_diameter 100 \
                           -buf_list {$(addsuffix _ASAP7_75t_SL,$(CTS_BUFFERS))}

# Design repair also runs on the nets behind test_mode, which the func
# constraints hold at 0 (cts_post.tcl).
export DMC_CASE_NET_PORTS = test_mode

# Every input port gets its buffer again after timing repair (cts_post.tcl).
export DMC_PORT_BUFFERS_AGAIN = 1

# The flow's sessions time the crossings with the PHY window at FF.
export DMC_PHY_WINDOW    = fast

# Each dfi_clk tree is delayed behind its mux (dfi_roots.tcl). The delay
# cells are SLVT, like the core_clk tree and the partition's launch path
# that they stand against: in run 14 the RVT cells took 2.0 times their FF
# delay at SS where the launch side took 1.65 times, so the strip
# registers captured about 90 ps later at SS than the FF balance allowed.
export DMC_DFI_DELAY_CELL = HB4xp67_ASAP7_75t_SL

# In shift mode scan_clk reaches every root through a branch of its own,
# built after the func trees and balanced against them (shift_roots.tcl).
export DMC_SHIFT_BUFFERS = $(addsuffix _ASAP7_75t_SL,BUFx4 BUFx8 BUFx12f BUFx16f)

# The core branch is then held back until each dfi_clk mux lags the core mux
# by the middle of the PHY window at FF (ps), and the APB branch until the
# APB registers clock with the core registers.
export DMC_SHIFT_DELAY_CELL = BUFx2_ASAP7_75t_R
export DMC_SHIFT_DFI_OFFSET = 120
# The APB branch is held back until the APB registers clock with the core
# registers of the APB bridge (shift_roots.tcl).
export DMC_SHIFT_APB_PARTNERS = u_apb_regs.

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The top's repairs on global-route estimates added 107,056 buffers on
# 88,986 nets in run 7, most for wires the estimates called long, which
# took the top past what sign-off can time in memory. Setup and hold are
# repaired once, after the tree.
export SKIP_INCREMENTAL_REPAIR = 1

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------
# Shift mode gets no general hold repair at the top: a shift session sees
# only shift timing, and a trial of run 15 that repaired shift hold padded
# paths that func mode bounds (func setup at SS went to -295.6 ps). In run
# 15 every register data pin that missed shift hold (1,752 at FF, all fed
# by the DFI, fw_ and APB inputs or by APB-to-core crossings) kept at least
# 78.7 ps of func setup at SS, so the shift session pads those pins alone
# (eco_shift_pads.tcl): delay cells before the pin while it keeps
# DMC_SHIFT_PAD_GUARD ps of its func setup slack at SS. The cells are SLVT,
# whose delay grows least from FF to SS (1.68 times, RVT 2.05), since func
# slack at SS bounds the strip registers' pads (run 16, first build). The
# margin is 15 ps, above the ECO's 5, since the session sees SS and FF and
# sign-off times TT too (run 16: a margin of 8 left 9 misses at TT and 3
# at SS, 15 left 8 and 1).
export DMC_SHIFT_PAD_CELLS  = HB4xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL
export DMC_SHIFT_PAD_MARGIN = 15
export DMC_SHIFT_PAD_GUARD  = 12
export DMC_SHIFT_PAD_ROUNDS = 8

# Output ports get shift pads too (run 21: without them sign-off read
# -4.0 ps of shift hold at FF on 16 DFI outputs of channel 1), where they
# miss hold by the ports' own margin and with a wider guard: with the
# registers' 15 and 12 ps the DFI outputs' func setup at SS fell to
# -31.3 ps in the flow's report, as the late arrival read at the port's
# driver in the shift session gave less than the pads add at SS. The
# session's view of the ports is the more cautious: 1,546 of them took
# pads where sign-off had found 16 short.
export DMC_SHIFT_PORT_MARGIN = 5
export DMC_SHIFT_PORT_GUARD  = 40

# At TT the constraints take the union of the PHY windows (70 to 280 ps),
# which neither the SS nor the FF session sees: in run 14, 1,530 write
# crossings missed hold at TT by up to 79.0 ps. The func_tt session pads
# them in func mode at TT alone, with its own margin, since sign-off's TT
# parasitics come from the same extraction rules as the flow's.
# The last session, func_ff_final, pads FF hold after the SS session's
# setup repair.
export DMC_ECO_MODES     = func shift func_tt func_ff func_ss func_ff_final
export DMC_ECO_TT_HOLD_MARGIN = 5

# The func session reads its constraints with SS and FF loaded, so each
# port budget counts from a register chosen at one corner. In run 17 that
# left fw_data[381] 0.5 ps short of func hold at FF in sign-off, where the
# session's view kept 12.2 ps. The func_ff session pads func hold at FF
# alone, with the reference registers that sign-off's FF session takes. Its
# margin is 15 ps: with 5 and with 10, sign-off read -0.7 and -0.4 ps at a
# relocation FIFO SRAM data pin fed by partition 7 (run 19), whose long
# wire sign-off extracts at minimum RC at FF and the session at nominal.
export DMC_ECO_FF_HOLD_MARGIN = 15

# Sign-off read -1.2 ps of func hold at FF at fw_data[149] on run 22's first
# layout, where the func_ff session had kept 15 ps: sign-off took the port's
# reference at slice 6's assembly registers, 64 ps before the fabric write
# registers' clock. A margin of 25 ps for every end took 24,218 cells, and
# for every register fed by an input port 1,542, which took the hold cells
# to 7.10% of the cell area. Only the registers fed by the fabric ports get
# it (eco_port_pads.tcl), with a delay cell a round where the pin keeps
# 60 ps of func setup slack at SS; the DFI and APB inputs passed with the
# session's own margin.
# SRAM input pins get pads to 20 ps the same way (run 23: -1.3 ps at a write
# FIFO's data pin, where this session had kept 15 ps). With 25 ps there,
# the session added 1,364 pads in all, and every delay cell counts as a
# hold cell.
export DMC_FF_PORT_NAMES  = fw_* fr_*
export DMC_SRAM_NAMES     = $(SRAM_NAMES)
export DMC_FF_SRAM_MARGIN = 20

# Each pad costs its pin about 40 ps of setup at SS (HB1xp67), so a pin
# takes another only while its room less 45 ps a pad stays above the
# room's bar. The last fast session pads every end under 10 ps at FF.
export DMC_FF_PAD_COST    = 45
export DMC_FF_FINAL_MARGIN = 10
export DMC_FF_PORT_MARGIN = 25
export DMC_FF_PORT_ROOM   = 60
export DMC_FF_PORT_CELL   = HB1xp67_ASAP7_75t_R
export DMC_FF_PORT_ROUNDS = 4

# The func ECO first sizes the cells of the ends that miss setup (run 14:
# -38.6 ps on 9 ends at SS, from the spine slices to channels 6 and 7),
# with 10 ps in hand: with none, sign-off still read -4.1 ps on one of them.
# The func_ss session sizes them again at SS alone, after the hold cells of
# every other session (run 19: without it sign-off read -47.1 ps on 16
# fabric input ends, fr_rsp_ready and fw_valid among them).
export DMC_ECO_SETUP_MODES  = func func_ss

# Each ECO session reads the parasitics before its constraints, so that
# the port budgets count from the reference registers that sign-off's
# sessions take (run 19: read after them, the SS session saw +9.9 ps where
# sign-off read -35.2 ps at fr_rsp_ready). The partition's sessions keep
# the earlier order, under which its whole sign-off run passes.
export DMC_ECO_SPEF_FIRST   = 1

# Sizes alone left -8.6 ps on 3 fabric input ends at SS, whose last gate
# drives two far loads (run 19), so the func_ss session may also buffer.
export DMC_ECO_SS_SETUP_MOVES = size,vt_swap,swap,buffer

# With buffers too, fr_rsp_ready still missed setup at the read unit's
# output clock gate (sign-off: -8.6 ps, run 19). The enable's last gate sat
# beside its other inputs, 52 um west of the clock gate, so the enable's
# wire gave a slew of 79 ps and the gate a setup time of 78 ps. Placing the
# last three cells at the clock gate (a trial) made it worse, -54.4 ps,
# since they drive other loads there too. The func session places such a
# clock gate beside the enable's last cell instead, when that lies more
# than 20 um away.
export DMC_ECO_GATE_PULL = 20

export DMC_ECO_SETUP_MARGIN = 10

# Sign-off's fast corner extracts minimum RC, and in run 11 it read hold at
# the APB input registers 7.5 ps worse than the flow's own extraction, so
# the top's ECO keeps more in hand than the flow before routing.
export DMC_ECO_HOLD_MARGIN = 12

# The flow's own hold margin stays equal to the ECO's.
export HOLD_SLACK_MARGIN   = 12

# The repair after the tree repairs setup alone, and hold is left to the
# routed ECO on extracted wires (cts_post.tcl): in two builds of run 15 that
# differed by 32 gates, hold repair on placement estimates added 9,692 and
# 17,585 cells.
export DMC_CTS_SETUP_ONLY  = 1

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
# The partition's layout goes into the top's GDS.
export ADDITIONAL_GDS    = $(DMC_CHAN_GDS)
