{
  "top": "qde",
  "files": ["rtl/qde_pkg.sv", "rtl/qde.sv", "rtl/qde_[!p]*.sv", "rtl/qde_p[!k]*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_pll_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "link_pll_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "ahb_hclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false},
    {"port": "ahb_hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "qde_tb",
    "files": ["tb/*.sv", "models/*.v"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=aligned",
      "+test=offset31",
      "+test=transit",
      "+test=random",
      "+test=small",
      "+test=ecc",
      "+test=collide",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_fab",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["fakeram7_128x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/qde.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
