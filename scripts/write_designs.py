"""Write design.json (kokako_eq) and designs/eq_slice.json from the RTL in rtl/.

The package comes first, then the wrappers, the slice, and the rest in name
order. Run from the project's root after adding or removing an RTL file.
"""
import glob
import json
import os

FIRST = ["eq_pkg", "eq_sync", "eq_reset_sync", "eq_clock_gate", "eq_sram_64x256"]
TESTS = ["workload", "min_gap", "busy", "late_window", "missed", "clk_reset",
         "hclk_reset", "both_resets", "quiet_gap", "payload_repeat", "phases",
         "early_window"]
BENCH_FILES = ["tb/kokako_eq_tb.sv"]


def rtl_files():
    names = sorted(os.path.basename(path)[:-3] for path in glob.glob("rtl/*.sv"))
    missing = [name for name in FIRST if name not in names]
    if missing:
        raise SystemExit("write_designs: missing " + " ".join(missing))
    slice_names = [name for name in names if name == "eq_slice" or name.startswith("eq_slice_")]
    rest = [name for name in names if name not in FIRST and name not in slice_names]
    return ["rtl/%s.sv" % name for name in FIRST + slice_names], ["rtl/%s.sv" % name for name in rest]


def sram():
    return {"name": "fakeram7_64x256", "model": "models/fakeram7_64x256.v"}


def design(top, files, clocks, reset, bench, flow, macros, more_resets=None):
    entry = {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "bench": bench,
        "spec": "doc/plan.rst",
        "model": "model/kokako_model.py",
        "macros": macros,
        "platform": "asap7",
        "flow": flow,
        "goal": {"figure": "area", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if more_resets:
        entry["more_resets"] = more_resets
    return entry


def main():
    slice_files, rest = rtl_files()
    clk = {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}
    hclk = {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
    plusargs = ["+test=%s" % name for name in TESTS]
    top = design(
        "kokako_eq", slice_files + rest, [clk, hclk],
        {"port": "rst_n", "active": "low", "sync": False},
        {"top": "kokako_eq_tb", "files": BENCH_FILES, "inc": [], "data": ["tests/cases"],
         "seconds": 40, "plusargs": plusargs},
        {"config": "Makefile", "sdc": ["constraints/kokako_eq/func.sdc"]},
        [sram(), {"name": "eq_slice", "lef": "build/eq_slice/eq_slice.lef",
                  "lib": "build/eq_slice/eq_slice_ss.lib", "gds": "build/eq_slice/eq_slice.gds"}],
        more_resets=[{"port": "hresetn", "active": "low", "sync": False}])
    # the slice is tested where it stands, by the top's bench
    block = design(
        "eq_slice", slice_files, [clk],
        {"port": "rst_n", "active": "low", "sync": True},
        {"top": "kokako_eq_tb", "files": rest + BENCH_FILES, "inc": [], "data": ["tests/cases"],
         "seconds": 40, "instance": "dut.u_slice_w0", "plusargs": plusargs},
        {"config": "Makefile", "sdc": ["constraints/eq_slice/func.sdc"]},
        [sram()])
    with open("design.json", "w") as out:
        json.dump(top, out, indent=2)
        out.write("\n")
    os.makedirs("designs", exist_ok=True)
    with open("designs/eq_slice.json", "w") as out:
        json.dump(block, out, indent=2)
        out.write("\n")


main()
