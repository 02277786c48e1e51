{
  "top": "ce_antenna_fr",
  "files": [
    "rtl/ce_clock_gate.v",
    "rtl/ce_sram_256x64.v",
    "rtl/ce_recip.v",
    "rtl/ce_descramble_fr.v",
    "rtl/ce_window_stats.v",
    "rtl/ce_solver.v",
    "rtl/ce_tracker.v",
    "rtl/ce_est_store.v",
    "rtl/ce_antenna_fr.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kootenay_ce_fr_tb",
    "files": [
      "rtl/ce_sync.v",
      "rtl/ce_reset_sync.v",
      "rtl/ce_gold_gen.v",
      "rtl/ce_re_fanout.v",
      "rtl/ce_ring_master.v",
      "rtl/ce_readout_fr.v",
      "rtl/ce_llr_pipe.v",
      "rtl/kootenay_ce_fr.v",
      "tb/kootenay_ce_fr_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "instance": "dut.u_ant0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=cases +seed=2",
      "+test=cases +seed=3",
      "+test=full_rate +seed=4",
      "+test=skew +seed=5",
      "+test=skew +seed=6",
      "+test=re_errors +seed=7",
      "+test=resets +seed=8",
      "+test=sweep_ring_settings +seed=9 +first=0 +last=19",
      "+test=sweep_core_settings +seed=10 +first=0 +last=71",
      "+test=sweep_ring_status +seed=11 +first=0 +last=15",
      "+test=sweep_core_status +seed=12 +first=0 +last=47"
    ]
  },
  "spec": [
    "doc/interface_fr.rst",
    "doc/specification_fr.rst"
  ],
  "model": "model/ce_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ce_antenna_fr/settings.tcl",
    "sdc": [
      "constraints/ce_antenna_fr.func.sdc",
      "constraints/ce_antenna_fr.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
