{
  "top": "pimc",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "pimc_tb",
    "files": ["tb/pimc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=reset", "+test=config",
                 "+test=paths", "+test=workload",
                 "+test=errors", "+test=modes",
                 "+test=load", "+test=burst",
                 "+test=loop,drift,quiet", "+test=depth",
                 "+test=random", "+test=saturate"]
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pimc_func.sdc"]},
  "goal": {"figure": "bench_workload_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
