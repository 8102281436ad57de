#!/usr/bin/env python3
# usage: scripts/readout_check.py TREE OUT [--first] [--depth=N] [--equal=EXPRESSION ...] [proof|replay|restart|reset ...]
# runs the parts in the order given (default all four) and writes OUT/results.json

import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "formal" / "readout_progress.sv"
SBY = ROOT / "tests" / "formal" / "readout_progress.sby"
RTL = ["sbp_clock_gate.sv", "sbp_reset_sync.sv", "sbp_frame_seq.sv", "sbp_read_sched.sv", "sbp_fft_stage.sv",
       "sbp_fft_twiddle.sv", "sbp_fft_reorder.sv", "sbp_magnitude.sv", "sbp_doppler_lane.sv",
       "sbp_report_packer.sv"]
MODELS = ["ICGx1_ASAP7_75t_R.sv"]
PARTS = ["proof", "replay", "restart", "reset"]

# report schedule of tests/formal/readout_progress.sv
REPORT_CYCLES = 16435

# the first report is simulated with rpt_ready high; the restart check takes
# over this many cycles before its last beat, so that the solver can hold
# rpt_ready low and move that beat to any phase
RESTART_LEAD = 12
REPLAY_CYCLES = 16520
EXTENSION_CYCLES = REPORT_CYCLES + 40

sys.path.insert(0, subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                  check=True).stdout.strip() + "/python3")
import ywio  # noqa: E402


class CheckError(Exception):
    pass


def run(command, cwd, log):
    with open(log, "w") as stream:
        return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode


def stage(tree, out, equal, depth):
    src = out / "src"
    src.mkdir(parents=True)
    for name in RTL:
        path = tree / "rtl" / name
        if not path.is_file():
            raise CheckError(f"{path} not found")
        shutil.copy(path, src / name)
    for name in MODELS:
        path = tree / "tb" / "models" / name
        if not path.is_file():
            raise CheckError(f"{path} not found")
        shutil.copy(path, src / name)
    shutil.copy(HARNESS, src / HARNESS.name)

    # the harness is written for one Doppler lane and a lane latency of 43
    top = (tree / "rtl" / "sbp_top.sv").read_text()
    spine = (tree / "rtl" / "sbp_spine.sv").read_text()
    if not re.search(r"parameter int DOPPLER_LANES = 1$", top, re.M) \
       or "localparam int LANE_LATENCY = 43;" not in spine:
        raise CheckError("the lane count or lane latency of the tree differs from tests/formal")

    names = MODELS + RTL + [HARNESS.name]
    script = SBY.read_text()
    if equal:
        checks = "".join(f"    mutant_equal_{number}: assert ({expression});\n"
                         for number, expression in enumerate(equal, start=1))
        (src / "mutant_equal.svh").write_text(f"always_comb begin\n  if (!initial_cycle) begin\n{checks}  end\nend\n")
        names.append("mutant_equal.svh")
        script = script.replace("proof: read_slang --top", "proof: read_slang -DMUTANT_EQUAL --top")
    if depth:
        script = re.sub(r"^proof: depth \d+$", f"proof: depth {depth}", script, flags=re.M)
    files = [f"~restart: src/{name}" for name in names]
    (out / "readout_progress.sby").write_text(script + "\n[files]\n" + "\n".join(files) + "\nrestart: state.il\n")


def sby(out, task):
    started = time.time()
    run(["sby", "-f", "readout_progress.sby", task], out, out / f"sby_{task}.log")
    folder = out / f"readout_progress_{task}"
    status = (folder / "status").read_text().split()[0] if (folder / "status").is_file() else "none"
    log = (folder / "logfile.txt").read_text() if (folder / "logfile.txt").is_file() else ""
    failed = re.findall(r"summary:\s+failed assertion (\S+) at (\S+)(?: in step| step)? ?(\d+)?", log)
    return status, log, failed, time.time() - started


def part_proof(out):
    status, log, failed, seconds = sby(out, "proof")
    if status == "PASS" and "successful proof by k-induction" in log:
        tried = [int(step) for step in re.findall(r"Trying induction in step (\d+)", log)]
        checked = [int(step) for step in re.findall(r"basecase: .*Checking assertions in step (\d+)", log)]
        return "pass", (f"k-induction over {max(tried) - min(tried) + 1 if tried else '?'} steps, "
                        f"base case {max(checked) + 1 if checked else '?'} steps"), seconds
    if status == "FAIL" and "returned FAIL for basecase" in log:
        name, source, step = failed[0]
        return "fail", f"base case: {name.split('.')[-1]} ({source}) at step {step}", seconds
    if status == "UNKNOWN" and "returned FAIL for induction" in log:
        names = sorted({name.split(".")[-1] if "check_" not in name else source for name, source, _ in failed})
        return "undecided", "induction step fails on " + ", ".join(names[:4]), seconds
    return "error", f"status {status}, see {out}/readout_progress_proof/logfile.txt", seconds


def model(out):
    sources = " ".join(MODELS + RTL + [HARNESS.name])
    script = f"""read_slang -DPROPERTY_ONLY -DRESTART_CHECK --top readout_progress {sources}
chformal -remove a:src=sbp_*
prep -top readout_progress
flatten
opt_clean
select -assert-none t:$dlatch
async2sync
chformal -lower
write_rtlil ../model.il
"""
    (out / "model.ys").write_text(script)
    if run(["yosys", "-q", "-l", "../model.log", "../model.ys"], out / "src", out / "model.out") != 0:
        raise CheckError(f"the simulation model was not built, see {out}/model.log")
    inputs = re.findall(r"^\s*wire (?:width (\d+) )?input \d+ \\(\S+)$", (out / "model.il").read_text(), re.M)
    return {name: int(width or 1) for width, name in inputs if name != "clk"}


def stimulus(inputs, path, length, watch):
    # core reset in cycle 0, MODE 1 and CHAIN_ENABLE 0 throughout, START in
    # cycle 4, rpt_ready high
    with open(path, "w") as stream:
        witness = ywio.WriteWitness(stream, "readout_check")
        witness.add_clock(["\\clk"], 0, "posedge")
        signals = {name: witness.add_sig(["\\" + name], 0, width) for name, width in inputs.items()}
        for step in range(length):
            values = ywio.WitnessValues()
            for name, width in inputs.items():
                values[signals[name]] = "0" * width
            values[signals["mode"]] = "1"
            values[signals["core_rst_n"]] = "0" if step == 0 else "1"
            values[signals["rpt_ready"]] = "1"
            values[signals["command_start"]] = "1" if step == 4 else "0"
            values[signals["watch"]] = "1" if watch else "0"
            witness.step(values)
        witness.end_trace()


def read_vcd(path, names):
    codes = {}
    scope = []
    changes = {name: [] for name in names}
    now = 0
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var":
                name = ".".join(scope[1:] + [fields[4]])
                if name in changes:
                    codes.setdefault(fields[3], []).append(name)
            elif fields[0].startswith("#"):
                now = int(fields[0][1:])
            elif fields[0][0] in "01xz" and len(fields) == 1:
                for name in codes.get(fields[0][1:], []):
                    changes[name].append((now, fields[0][0]))
            elif fields[0][0] == "b":
                for name in codes.get(fields[1], []):
                    changes[name].append((now, fields[0][1:]))
    return changes


def steps(changes, period, count):
    # value of each signal at each step, as the state after that step's edge
    table = []
    position = {name: 0 for name in changes}
    current = {name: "x" for name in changes}
    for step in range(count):
        for name, events in changes.items():
            while position[name] < len(events) and events[position[name]][0] <= step * period:
                current[name] = events[position[name]][1]
                position[name] += 1
        table.append(dict(current))
    return table


def number(text):
    return int(text, 2) if text and set(text) <= {"0", "1"} else -1


def part_replay(out, inputs):
    stimulus(inputs, out / "replay.yw", REPLAY_CYCLES, True)
    started = time.time()
    if run(["yosys", "-q", "-p", "read_rtlil model.il; sim -r replay.yw -summary replay.json -vcd replay.vcd -q"],
           out, out / "replay.log") != 0:
        return "error", f"simulation failed, see {out}/replay.log", time.time() - started, None
    summary = json.loads((out / "replay.json").read_text())
    names = ["rpt_valid", "rpt_ready", "rpt_last", "watching", "report_cycle"]
    table = steps(read_vcd(out / "replay.vcd", names), 10, summary["steps"])
    (out / "replay.vcd").unlink()
    last = None
    for step, row in enumerate(table):
        if row["watching"] == "1" and row["rpt_valid"] == "1" and row["rpt_ready"] == "1" and row["rpt_last"] == "1":
            last = (step, number(row["report_cycle"]))
            break
    seconds = time.time() - started
    if summary["assertions"]:
        first = min(summary["assertions"], key=lambda entry: entry["step"])
        return "fail", f"{first['path'][-1].lstrip(chr(92))} at cycle {first['step']}", seconds, last
    if last is None:
        return "error", "no last beat in the simulated report", seconds, None
    return "pass", f"first report watched, last beat at report cycle {last[1]} (cycle {last[0]})", seconds, last


def part_restart(out, inputs, last):
    started = time.time()
    if last is None:
        return "error", "no last beat of a first report to start from", 0.0
    prefix = last[0] - RESTART_LEAD
    stimulus(inputs, out / "prefix.yw", prefix, False)
    if run(["yosys", "-q", "-p", "read_rtlil model.il; sim -r prefix.yw -w -q; write_rtlil state.il"],
           out, out / "prefix.log") != 0:
        return "error", f"prefix simulation failed, see {out}/prefix.log", time.time() - started
    status, log, failed, _ = sby(out, "restart")
    folder = out / "readout_progress_restart"
    if status == "PASS":
        return "pass", f"no counterexample within 100 cycles of cycle {prefix}", time.time() - started
    if status != "FAIL" or not failed:
        return "error", f"status {status}, see {folder}/logfile.txt", time.time() - started
    name, _, step = failed[0]
    name = name.split(".")[-1]
    detail = f"{name} at step {step} after cycle {prefix}"

    # key signals of the trace
    names = ["rpt_valid", "rpt_ready", "rpt_last", "watching", "report_cycle", "readout_start", "readout_enter",
             "u_scheduler.phase_q", "u_scheduler.column_q", "data_beats"]
    table = steps(read_vcd(folder / "engine_0" / "trace.vcd", names), 10, int(step) + 1)
    previous = [i for i, row in enumerate(table)
                if row["watching"] != "1" and row["rpt_valid"] == "1" and row["rpt_ready"] == "1" and row["rpt_last"] == "1"]
    header = [i for i, row in enumerate(table) if row["readout_start"] == "1"]
    lines = []
    if previous:
        i = previous[-1]
        lines.append(f"last beat of the report before taken at step {i}, phase {number(table[i]['u_scheduler.phase_q'])}")
    enter = [i for i, row in enumerate(table) if row["readout_enter"] == "1"]
    if enter:
        i = enter[-1]
        lines.append(f"readout_enter at step {i}, phase {number(table[i]['u_scheduler.phase_q'])}, "
                     f"column_q {number(table[i]['u_scheduler.column_q'])}")
    if header:
        i = header[-1] + 1
        lines.append(f"header offered at step {i} (report cycle 0), column_q {number(table[i]['u_scheduler.column_q'])}")
    row = table[int(step)]
    lines.append(f"step {step}: report cycle {number(row['report_cycle'])}, {number(row['data_beats'])} data beats taken, "
                 f"column_q {number(row['u_scheduler.column_q'])}")

    # the same trace, held on with its last inputs, breaks the deadline itself
    if name != "report_deadline":
        script = ("read_rtlil model/design_prep.il; delete c:beats_due; "
                  f"sim -r engine_0/trace.yw -append {EXTENSION_CYCLES} -summary extension.json -q")
        if run(["yosys", "-q", "-p", script], folder, folder / "extension.log") == 0:
            summary = json.loads((folder / "extension.json").read_text())
            deadline = [entry["step"] for entry in summary["assertions"]
                        if entry["path"][-1].lstrip("\\") == "report_deadline"]
            if deadline:
                lines.append(f"held on: report_deadline fails at step {min(deadline)}")
            else:
                lines.append("held on: report_deadline does not fail")
        else:
            lines.append(f"held on: simulation failed, see {folder}/extension.log")
    (out / "restart_trace.txt").write_text("\n".join(lines) + "\n")
    return "fail", detail + "; " + "; ".join(lines), time.time() - started


def part_reset(out):
    status, log, failed, seconds = sby(out, "reset")
    if status == "PASS":
        return "pass", "no counterexample within 80 cycles of reset", seconds
    if status == "FAIL" and failed:
        name, source, step = failed[0]
        return "fail", f"{name.split('.')[-1]} at step {step}", seconds
    return "error", f"status {status}, see {out}/readout_progress_reset/logfile.txt", seconds


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: scripts/readout_check.py TREE OUT [--first] [--depth=N] [--equal=EXPRESSION ...] [PART ...]")
    tree = pathlib.Path(sys.argv[1]).resolve()
    out = pathlib.Path(sys.argv[2]).resolve()
    options = [argument for argument in sys.argv[3:] if argument.startswith("--")]
    parts = [argument for argument in sys.argv[3:] if not argument.startswith("--")] or PARTS
    stop_at_fail = "--first" in options
    equal = [option.split("=", 1)[1] for option in options if option.startswith("--equal=")]
    depth = next((int(option.split("=", 1)[1]) for option in options if option.startswith("--depth=")), 0)
    if any(part not in PARTS for part in parts):
        sys.exit(f"unknown part in {parts}")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    results = {}
    try:
        stage(tree, out, equal, depth)
        inputs = model(out) if {"replay", "restart"} & set(parts) else None
    except CheckError as error:
        results["setup"] = {"result": "error", "detail": str(error), "seconds": 0}
        print(f"setup    error      {error}")
        (out / "results.json").write_text(json.dumps(results, indent=1) + "\n")
        return
    last = None
    for part in parts:
        if part == "proof":
            result, detail, seconds = part_proof(out)
        elif part == "replay":
            result, detail, seconds, last = part_replay(out, inputs)
        elif part == "restart":
            if last is None and "replay" not in results:
                _, _, _, last = part_replay(out, inputs)
            result, detail, seconds = part_restart(out, inputs, last)
        else:
            result, detail, seconds = part_reset(out)
        results[part] = {"result": result, "detail": detail, "seconds": round(seconds)}
        print(f"{part:<8} {result:<10} {round(seconds):>4} s  {detail}", flush=True)
        (out / "results.json").write_text(json.dumps(results, indent=1) + "\n")
        if stop_at_fail and result == "fail":
            break


if __name__ == "__main__":
    main()
