{
  "top": "msc_slice",
  "files": [
    "rtl/msc_pkg.sv",
    "rtl/msc_clock_gate.sv",
    "rtl/msc_march_collar.sv",
    "rtl/msc_rf_64x64.sv",
    "rtl/msc_rbuf.sv",
    "rtl/msc_wbuf.sv",
    "rtl/msc_bdi_base.sv",
    "rtl/msc_bdi_delta.sv",
    "rtl/msc_fpc_classify.sv",
    "rtl/msc_fpc_expand.sv",
    "rtl/msc_fpc_extract.sv",
    "rtl/msc_fpc_field.sv",
    "rtl/msc_fpc_nibbles.sv",
    "rtl/msc_fpc_place.sv",
    "rtl/msc_compressor.sv",
    "rtl/msc_decompressor.sv",
    "rtl/msc_tag_check.sv",
    "rtl/msc_packer.sv",
    "rtl/msc_slice_arb.sv",
    "rtl/msc_slice_rsp.sv",
    "rtl/msc_slice_sweep.sv",
    "rtl/msc_dram_cmd.sv",
    "rtl/msc_dram_rd.sv",
    "rtl/msc_dram_wr.sv",
    "rtl/msc_crq.sv",
    "rtl/msc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "msc_tb",
    "files": [
      "rtl/msc_pkg.sv",
      "rtl/msc_reset_sync.sv",
      "rtl/msc_sram_256x128.sv",
      "rtl/msc_top_arbiter.sv",
      "rtl/msc_predictor_bank.sv",
      "rtl/msc_predictor.sv",
      "rtl/msc_ingress.sv",
      "rtl/msc_egress.sv",
      "rtl/msc_xbar_buffer.sv",
      "rtl/msc_xbar_hub.sv",
      "rtl/msc_cfg.sv",
      "rtl/msc_bist_seq.sv",
      "rtl/phoebe_msc.sv",
      "tb/sram_fault_pkg.sv",
      "tb/msc_tb_pkg.sv",
      "tb/msc_tb_board.sv",
      "tb/dram_model.sv",
      "tb/msc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=write_rate",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=collide",
      "+test=reset",
      "+test=config",
      "+test=mbist",
      "+test=mbist_traffic",
      "+test=random_pages",
      "+test=queue_entries"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/msc_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/msc_slice.tcl",
    "sdc": [
      "flow/sdc/msc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "DICE: Compressing DRAM Caches for Bandwidth and Capacity"
    ]
  }
}
