{
  "top": "pimc",
  "files": ["build/eco/tree/rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "pimc_tb",
    "files": ["build/eco/tree/tb/pimc_tb.sv"],
    "inc": [],
    "data": ["build/eco/tree/tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=reset +cases=build/eco/tree/tests/cases", "+test=config +cases=build/eco/tree/tests/cases",
                 "+test=paths +cases=build/eco/tree/tests/cases", "+test=workload +cases=build/eco/tree/tests/cases",
                 "+test=errors +cases=build/eco/tree/tests/cases", "+test=modes +cases=build/eco/tree/tests/cases",
                 "+test=load +cases=build/eco/tree/tests/cases", "+test=burst +cases=build/eco/tree/tests/cases",
                 "+test=loop +cases=build/eco/tree/tests/cases", "+test=depth +cases=build/eco/tree/tests/cases",
                 "+test=random +cases=build/eco/tree/tests/cases", "+test=saturate +cases=build/eco/tree/tests/cases"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/tree/model/pimc_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pimc_func.sdc"]},
  "goal": {"figure": "bench_workload_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
