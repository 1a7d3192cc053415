# writes design.json from the files in rtl/, in elaboration order
import json, glob, os
os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
order_first = ["reset_sync", "reset_stages", "sync_bit", "clock_gate", "window_ram", "phase_ram", "decision_ram", "tap_ram",
               "capture_reset", "capture_control", "capture_fifo", "window_writer", "window_port_arbiter",
               "decision_store", "tap_store"]
order_last = ["first_pass", "smoother", "second_pass", "sequencer", "host_bridge", "register_file", "limequat_srt"]
names = sorted(os.path.basename(p)[:-3] for p in glob.glob("rtl/*.sv"))
passes = [n for n in names if n not in order_first + order_last]
shared = [n for n in passes if not n.startswith(("first_", "loop_", "second_", "smoother_", "output_"))]
first = [n for n in passes if n.startswith(("first_", "loop_"))]
second = [n for n in passes if n.startswith(("second_", "smoother_", "output_"))]
files = order_first + shared + first + ["first_pass"] + second + ["smoother", "second_pass"] + ["sequencer", "host_bridge", "register_file", "limequat_srt"]
files = [f"rtl/{n}.sv" for n in files if os.path.exists(f"rtl/{n}.sv")]
assert sorted(files) == sorted(f"rtl/{n}.sv" for n in names), set(files) ^ set(f"rtl/{n}.sv" for n in names)
BENCH_RUNS = [
    "+test=workload",
    "+test=backpressure +seed=3",
    "+test=overflow +seed=5",
    "+test=reset_core +seed=7",
    "+test=reset_adc +seed=11",
    "+test=reset_host +seed=13",
    "+test=registers +seed=17",
    "+test=decisions +seed=19",
    "+test=lengths +seed=23",
    "+test=back_to_back +seed=29",
    "+test=capture_faults +seed=31",
    "+test=arithmetic +seed=37",
]
macros = [{"name": m, "model": f"rtl/models/{m}.sv"} for m in ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x256"]]
design = {
    "top": "limequat_srt",
    "files": files,
    "inc": [],
    "clocks": [{"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889}],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "adc_rst_n", "active": "low", "sync": False},
                    {"port": "hresetn", "active": "low", "sync": False}],
    "bench": {"top": "limequat_srt_tb", "files": ["tb/limequat_srt_tb.sv"], "inc": [], "data": ["tests/cases"], "plusargs": BENCH_RUNS},
    "spec": "doc/specification.rst",
    "model": "model/limequat_model.py",
    "macros": macros,
    "platform": "asap7",
    "flow": {"config": "flow/", "sdc": ["constraints/func.sdc"]},
    "goal": None,
    "lineage": {"kind": "own", "documents": []},
}
with open("design.json", "w") as f:
    json.dump(design, f, indent=2)
    f.write("\n")
