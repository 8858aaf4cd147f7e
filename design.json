{
  "top": "adm_slice",
  "files": [
    "rtl/adm_clk_mux.v",
    "rtl/adm_clk_scan_mux.v",
    "rtl/adm_clock_gate.v",
    "rtl/adm_fifo.v",
    "rtl/adm_framer.v",
    "rtl/adm_framer_search.v",
    "rtl/adm_host.v",
    "rtl/adm_host_presence.v",
    "rtl/adm_mcu.v",
    "rtl/adm_mcu_alu.v",
    "rtl/adm_mcu_csr.v",
    "rtl/adm_mcu_decode.v",
    "rtl/adm_mcu_load_align.v",
    "rtl/adm_mcu_regfile.v",
    "rtl/adm_mcu_slave.v",
    "rtl/adm_ovh.v",
    "rtl/adm_ovh_b2.v",
    "rtl/adm_ovh_b3.v",
    "rtl/adm_ovh_cap.v",
    "rtl/adm_ovh_ones.v",
    "rtl/adm_ovh_pos.v",
    "rtl/adm_ovh_route.v",
    "rtl/adm_pipe.v",
    "rtl/adm_ptr.v",
    "rtl/adm_ptr_lane.v",
    "rtl/adm_ptr_slot.v",
    "rtl/adm_regs.v",
    "rtl/adm_regs_b3.v",
    "rtl/adm_reset_sync.v",
    "rtl/adm_slice.v",
    "rtl/adm_sram_256x32.v",
    "rtl/adm_sram_512x32.v",
    "rtl/adm_sram_es.v",
    "rtl/adm_sync.v",
    "rtl/adm_tsi.v",
    "rtl/adm_tsi_buffer.v",
    "rtl/adm_tsi_drop.v",
    "rtl/adm_tsi_lane.v",
    "rtl/adm_tsi_map.v",
    "rtl/adm_tsi_position.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sys78_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "bp19_clk",
      "period_ns": 51.44,
      "target_ns": 51.44
    },
    {
      "port": "rx78_clk",
      "period_ns": 12.859,
      "target_ns": 12.859
    },
    {
      "port": "rx19_clk",
      "period_ns": 51.438,
      "target_ns": 51.438
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "line_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adm_slice_tb",
    "files": [
      "model/adm_model_pkg.sv",
      "tb/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
      "tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/adm_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stm4",
      "+test=sts48c",
      "+test=rate",
      "+test=resets",
      "+test=clocks",
      "+test=pointers",
      "+test=overhead",
      "+test=tsi",
      "+test=mcu",
      "+test=recentre"
    ],
    "timescale": "1ns/10fs"
  },
  "spec": "doc/specification.rst",
  "model": "model/adm_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/adm_slice_stm16.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
