{
  "top": "geelbek_dmc",
  "files": [
    "rtl/lib/dmc_sync.sv",
    "rtl/lib/dmc_clock_gate.sv",
    "rtl/lib/dmc_sram_128x64.sv",
    "rtl/lib/dmc_sram_64x64.sv",
    "rtl/lib/dmc_clock_mux.sv",
    "rtl/lib/dmc_sram_2048x39.sv",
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
    "rtl/chan/dmc_channel.sv",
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
    "rtl/top/geelbek_dmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "dfi_clk0",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "dfi_clk1",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "dfi_clk2",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "dfi_clk3",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "dfi_clk4",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "dfi_clk5",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "dfi_clk6",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "dfi_clk7",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmc_tb",
    "files": [
      "model/dmc_ref_pkg.sv",
      "tb/dmc_tb_pkg.sv",
      "tb/dmc_apb_master.sv",
      "tb/dmc_dfi_rank.sv",
      "tb/dmc_fabric_driver.sv",
      "tb/dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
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
      "+test=read_latency +seed=1",
      "+test=commit_table +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dmc_ref_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "dmc_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/geelbek_dmc/config.mk",
    "sdc": [
      "constraints/geelbek_dmc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
