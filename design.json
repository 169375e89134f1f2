{
  "top": "hrc_cipher",
  "files": [
    "rtl/hrc_bist_port.sv",
    "rtl/hrc_cipher.sv",
    "rtl/hrc_clock_gate.sv",
    "rtl/hrc_datapath.sv",
    "rtl/hrc_engine.sv",
    "rtl/hrc_fuse_loader.sv",
    "rtl/hrc_key_expand.sv",
    "rtl/hrc_key_store.sv",
    "rtl/hrc_ks_fifo.sv",
    "rtl/hrc_mbist.sv",
    "rtl/hrc_reg_port.sv",
    "rtl/hrc_regfile.sv",
    "rtl/hrc_reset_sync.sv",
    "rtl/hrc_round.sv",
    "rtl/hrc_sbox.sv",
    "rtl/hrc_skid_buffer.sv",
    "rtl/hrc_sram_256x64.sv",
    "rtl/hrc_sram_64x64.sv",
    "rtl/hrc_stream_ctr.sv",
    "rtl/hrc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hrc_cipher_tb",
    "files": [
      "tb/hrc_aes_ref.sv",
      "tb/hrc_fuse_bank.sv",
      "tb/hrc_cipher_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/aes_kat.hex"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=kat",
      "+test=regs",
      "+test=resets",
      "+test=align",
      "+test=rekey",
      "+test=bist",
      "+test=bist_faults",
      "+test=testmode",
      "+test=frames",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hrc_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
