{
  "top": "dmc_channel",
  "files": [
    "rtl/lib/dmc_clock_gate.sv",
    "rtl/chan/dmc_slot_map.sv",
    "rtl/chan/dmc_barrel_walk.sv",
    "rtl/chan/dmc_dfi_if.sv",
    "rtl/chan/dmc_lookahead.sv",
    "rtl/chan/dmc_read_queue.sv",
    "rtl/chan/dmc_secded_dec.sv",
    "rtl/chan/dmc_secded_enc.sv",
    "rtl/chan/dmc_read_return.sv",
    "rtl/chan/dmc_run_ring.sv",
    "rtl/chan/dmc_sequencer.sv",
    "rtl/chan/dmc_write_stage.sv",
    "rtl/chan/dmc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "dmc_tb",
    "files": [
      "rtl/lib/dmc_sync.sv",
      "rtl/lib/dmc_sram_128x64.sv",
      "rtl/lib/dmc_sram_64x64.sv",
      "rtl/lib/dmc_clock_mux.sv",
      "rtl/lib/dmc_sram_2048x39.sv",
      "rtl/top/dmc_apb_regs.sv",
      "rtl/top/dmc_chan_slice.sv",
      "rtl/top/dmc_clock_reset.sv",
      "rtl/top/dmc_desc_table.sv",
      "rtl/top/dmc_dfi_boundary.sv",
      "rtl/top/dmc_fifo.sv",
      "rtl/top/dmc_distributor.sv",
      "rtl/top/dmc_fabric_rd.sv",
      "rtl/top/dmc_crc32.sv",
      "rtl/top/dmc_fabric_wr.sv",
      "rtl/top/dmc_reloc.sv",
      "rtl/top/dmc_spine_stage.sv",
      "rtl/top/geelbek_dmc.sv",
      "model/dmc_ref_pkg.sv",
      "tb/dmc_tb_pkg.sv",
      "tb/dmc_apb_master.sv",
      "tb/dmc_dfi_rank.sv",
      "tb/dmc_fabric_driver.sv",
      "tb/dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_chan0",
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=anylength +seed=1",
      "+test=core_reset +seed=1",
      "+test=apb_reset +seed=1",
      "+test=relocation +seed=1",
      "+test=full_buffer +seed=1",
      "+test=crc_errors +seed=1",
      "+test=ecc_errors +seed=1",
      "+test=apb_regs +seed=1",
      "+test=backpressure +seed=1",
      "+test=read_latency +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dmc_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmc_channel/config.mk",
    "sdc": [
      "constraints/dmc_channel_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
