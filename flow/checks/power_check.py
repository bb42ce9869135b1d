#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent.parent
sys.path.insert(0, str(ROOT))

from model import encoder  # noqa: E402
from model.decoder import INT32, INT64, DOUBLE, RLE_DICTIONARY, DELTA_BINARY_PACKED, run_model  # noqa: E402
from model.encoder import Shape  # noqa: E402
from model.ideal import stream_ideal  # noqa: E402
from model.make_cases import (Stream, nested_pair_flip, nested_pair_flip_long, paginate, random_records,  # noqa: E402
                              virus_pages_long)
from model.vectors import write_case  # noqa: E402

LIBERTY_GROUPS = ["INVBUF_{vt}_TT_nldm_220122.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                  "AO_{vt}_TT_nldm_211120.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib"]
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")

# Every bench run but the virus, longest first so that the simulations
# finish close together.
BENCH_RUNS = ["stall_both", "stall_value", "stall_meta", "workload", "config", "dictionary", "errors", "reset",
              "nesting", "delta", "v2"]

# The bench's dictionary run ends with a chunk of 2,100,000 records, about
# 700,000 cycles, which the netlist simulation does not finish within its
# time-out. That chunk repeats one index for a whole page, so its value
# words repeat too. The dictionary run is played as its first case alone.
# The queue case is left out as well, with 920 value words in its 18,679
# cycles of the bench run against 2,500 in 17,682 for the first case.
CASE_RUNS = {"dictionary": "dictionary"}

# STEADY WINDOW
# Runs are compared over their steady window, from the first value word
# taken to the last input beat taken. Reset, the first fill (with any
# dictionary load) and the last drain stay out, so the length of a run does
# not weigh in its mean.
# A run whose window is shorter than MIN_WINDOW cycles fails the check.
MIN_WINDOW = 1000
SAIF_NET = re.compile(r"^(.*)\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")

# The probe is bound into the bench, which stays as it is. It prints the
# window's edges, and with +stop_at=N ends the run on edge N, so that a run
# cut at each edge gives the window's activity as the difference of two SAIFs.
# Its own signals stay out of the SAIF, because stop_at differs between cuts.
WINDOW_PROBE = """\
/* verilator tracing_off */
module power_window (
  input logic        clk,
  input logic [63:0] cycle,
  input logic        input_beat,
  input logic        value_word
);
  longint stop_at;
  longint first_value;
  longint last_input;

  initial begin
    first_value = -1;
    last_input = -1;
    if (!$value$plusargs("stop_at=%d", stop_at))
      stop_at = -1;
  end

  always @(posedge clk) begin
    if (value_word && first_value < 0)
      first_value = longint'(cycle);
    if (input_beat)
      last_input = longint'(cycle);
    if (longint'(cycle) == stop_at) begin
      $display("WINDOW STOP %0d", stop_at);
      $finish;
    end
  end

  final
    $display("WINDOW first_value %0d last_input %0d", first_value, last_input);
endmodule

bind pdec_tb power_window window (
  .clk         (clk),
  .cycle       (cycle),
  .input_beat  (s_axis_tvalid && s_axis_tready),
  .value_word  (m_axis_value_tvalid && m_axis_value_tready)
);
"""


# MODEL STREAMS
# Heavy legal page streams from the model's encoder, 7,000 to 20,000 ideal
# cycles each. virus_pages_long plays the virus's own plain pages and beats
# without its dictionary window, which is the strongest rival we know.
def random64(rng):
    return encoder.signed(rng.getrandbits(64), 64)


def lane_flip(position):
    """Value that is the complement of the one three positions earlier, so
    each lane's value flips every bit from one group to the next."""
    return encoder.signed(0x5555555555555555 if (position // 3) & 1 else 0xAAAAAAAAAAAAAAAA, 64)


def full_lists(rng, count, value):
    """Records four list levels deep, two elements a level and eight leaves."""
    def build(level):
        if level == 4:
            return [value(rng) for _ in range(8)]
        return [build(level + 1) for _ in range(2)]
    return [build(1) for _ in range(count)]


def plain_random(rng):
    shape = Shape(INT64)
    stream = Stream()
    stream.chunk(shape.descriptor(), paginate([random64(rng) for _ in range(24 * 1024)], shape))
    return stream


def plain_lane_flip(rng):
    shape = Shape(INT64)
    values = [lane_flip(position) for position in range(24 * 1024)]
    stream = Stream()
    stream.chunk(shape.descriptor(), paginate(values, shape))
    return stream


def optional_random_v2(rng):
    shape = Shape(DOUBLE, (), True)
    records = [None if rng.random() < 0.5 else rng.uniform(-1e300, 1e300) for _ in range(24000)]
    stream = Stream()
    stream.chunk(shape.descriptor(), paginate(records, shape, version=2))
    return stream


def nested_plain(rng):
    shape = Shape(INT64, (True, True, True, True), True)
    records = full_lists(rng, 384, random64)
    half = len(records) // 2
    pages = paginate(records[:half], shape, level_mode="packed")
    pages += paginate(records[half:], shape, version=2, level_mode="packed")
    stream = Stream()
    stream.chunk(shape.descriptor(), pages)
    return stream


def nested_lane_flip(rng):
    shape = Shape(INT64, (True, True, True, True), True)
    positions = iter(range(384 * 64))
    records = full_lists(rng, 384, lambda rng: lane_flip(next(positions)))
    half = len(records) // 2
    pages = paginate(records[:half], shape, level_mode="packed")
    pages += paginate(records[half:], shape, version=2, level_mode="packed")
    stream = Stream()
    stream.chunk(shape.descriptor(), pages)
    return stream


def nested_sparse(rng):
    shape = Shape(INT64, (True, True, True, True), True)
    records = random_records(rng, shape, 4500, random64, null=0.2, empty=0.2, length=(0, 4))
    stream = Stream()
    stream.chunk(shape.descriptor(), paginate(records, shape))
    return stream


def dictionary_random(rng):
    shape = Shape(INT64)
    dictionary = [random64(rng) for _ in range(256)]
    records = [rng.choice(dictionary) for _ in range(24000)]
    pages = [encoder.dictionary_page(dictionary, shape.descriptor())]
    pages += paginate(records, shape, encoding=RLE_DICTIONARY, dictionary=dictionary, index_mode="packed",
                      index_width=16)
    stream = Stream()
    stream.chunk(shape.descriptor(), pages)
    return stream


def dictionary_nested(rng):
    shape = Shape(INT64, (True, True, True, True), True)
    dictionary = [random64(rng) for _ in range(256)]
    records = full_lists(rng, 384, lambda rng: rng.choice(dictionary))
    pages = [encoder.dictionary_page(dictionary, shape.descriptor())]
    pages += paginate(records, shape, encoding=RLE_DICTIONARY, dictionary=dictionary, index_mode="packed",
                      level_mode="packed", index_width=16)
    stream = Stream()
    stream.chunk(shape.descriptor(), pages)
    return stream


def dictionary_reload(rng):
    # A new 256-entry dictionary every 768 values keeps the copies writing.
    shape = Shape(INT64)
    stream = Stream()
    for _ in range(16):
        dictionary = [random64(rng) for _ in range(256)]
        records = [rng.choice(dictionary) for _ in range(768)]
        stream.chunk(shape.descriptor(), [
            encoder.dictionary_page(dictionary, shape.descriptor()),
            encoder.page(records, shape, encoding=RLE_DICTIONARY, dictionary=dictionary, index_mode="packed")])
    return stream


def delta_wide64(rng):
    shape = Shape(INT64)
    stream = Stream()
    stream.chunk(shape.descriptor(), paginate([random64(rng) for _ in range(21000)], shape,
                                              encoding=DELTA_BINARY_PACKED))
    return stream


def delta_wide32(rng):
    shape = Shape(INT32, (), True)
    records = [None if rng.random() < 0.1 else encoder.signed(rng.getrandbits(32), 32) for _ in range(24000)]
    stream = Stream()
    stream.chunk(shape.descriptor(), paginate(records, shape, encoding=DELTA_BINARY_PACKED))
    return stream


def delta_nested(rng):
    shape = Shape(INT64, (True, True, True, True), True)
    records = full_lists(rng, 384, random64)
    stream = Stream()
    stream.chunk(shape.descriptor(), paginate(records, shape, encoding=DELTA_BINARY_PACKED, level_mode="packed"))
    return stream


STREAMS = [plain_random, plain_lane_flip, optional_random_v2, nested_plain, nested_lane_flip, nested_sparse,
           dictionary_random, dictionary_nested, dictionary_reload, delta_wide64, delta_wide32, delta_nested,
           nested_pair_flip, nested_pair_flip_long, virus_pages_long]


def write_streams(work, names):
    """Case folders of the model streams under work/streams, as the bench reads them."""
    folder = work / "streams"
    for seed, make in enumerate(STREAMS, start=1):
        if make.__name__ not in names:
            continue
        stream = make(random.Random(seed))
        output = run_model(stream.beats)
        rejected = [page.status for page in output.pages if page.status != 0]
        if rejected:
            fail(f"the model rejects {len(rejected)} pages of the stream {make.__name__}")
        write_case(folder / make.__name__, stream.beats, output, stream_ideal(output.traces))


def fail(message):
    print(f"POWER CHECK FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    Path(log).write_text(result.stdout + result.stderr)
    return result


# CELL MODELS
def cell_models(netlist, work, platform):
    """Verilog models of the kit's cells from their typical Liberty, which
    Verilator can read, and empty modules for the physical-only cells."""
    commands = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in LIBERTY_GROUPS:
            commands.append(f"read_liberty -ignore_miss_func {platform}/lib/NLDM/asap7sc7p5t_{group.format(vt=vt)}")
    cells = work / "cells.v"
    result = run(["yosys", "-q", "-p", "; ".join(commands) + f"; write_verilog -noattr {cells}"],
                 work / "cells.log", 600)
    if result.returncode != 0:
        fail(f"yosys could not write the cell models, see {work / 'cells.log'}")
    known = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M))
    known |= set(re.findall(r"^module\s+(\w+)", (CHECKS / "icg_model.v").read_text(), re.M))

    # Only a master whose instances connect nothing may stand as an empty module.
    used = {}
    for line in Path(netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            master, rest = match.group(1), match.group(3)
            used[master] = used.get(master, True) and rest.strip().startswith(");")
    stubs = []
    for master, empty in sorted(used.items()):
        if master in known or master.startswith(("fakeram", "fakeregfile")):
            continue
        if not empty:
            fail(f"no model for {master}")
        stubs.append(f"module {master};\nendmodule\n")
    (work / "physical_cells.v").write_text("\n".join(stubs))
    return [cells, work / "physical_cells.v"]


# SIMULATION
def build(netlist, work, platform, threads, regfile_model):
    design = json.loads((ROOT / "design.json").read_text())
    bench = [str(ROOT / name) for name in design["bench"]["files"]] + [str(ROOT / "tb" / "pdec_tb_dictionary_reads.sv")]
    sources = cell_models(netlist, work, platform) + [CHECKS / "icg_model.v", CHECKS / "fakeram_models.v",
                                                      Path(regfile_model), Path(netlist)]
    probe = work / "power_window.sv"
    probe.write_text(WINDOW_PROBE)
    sources.append(probe)
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--top-module", "power_top", "--Mdir", str(work / "model"), "-o", "power_sim",
               "--build-jobs", str(threads), str(CHECKS / "power_top.sv")] + bench + [str(source) for source in sources]
    result = run(command, work / "build.log", 7200)
    if result.returncode != 0:
        fail(f"verilator stopped, see {work / 'build.log'}")
    return work / "model" / "power_sim"


def simulate(binary, test, work, streams):
    """The whole run, which must pass, then the same run cut at each edge of
    its steady window. The window's SAIF is the difference of the two cuts."""
    if test in streams:
        plusargs = ["+test=stream", f"+case_root={work / 'streams'}/", f"+stream={test}"]
    elif test in CASE_RUNS:
        plusargs = ["+test=stream", f"+case_root={ROOT / 'tests' / 'cases'}/", f"+stream={CASE_RUNS[test]}"]
    else:
        plusargs = [f"+test={test}"]
    activity = work / f"{test}.saif"
    run([str(binary)] + plusargs + [f"+activity={activity}"], work / f"{test}.log", 3600, cwd=ROOT)
    counts = {"bench_cycles": bench_cycles(test, work), "cycles": saif_cycles(activity)}

    edges = re.search(r"^WINDOW first_value (-?\d+) last_input (-?\d+)$", (work / f"{test}.log").read_text(), re.M)
    if not edges:
        fail(f"the run {test} printed no window, see {work / f'{test}.log'}")
    start, end = int(edges.group(1)), int(edges.group(2))
    if start < 0 or end - start < MIN_WINDOW:
        fail(f"the run {test} has no steady window of {MIN_WINDOW} cycles: first value word on edge {start}, "
             f"last input beat on edge {end}")
    counts["window"] = [start, end]

    cuts = []
    for edge in (start, end):
        cut = work / "window" / f"{test}.{edge}.saif"
        log = work / "window" / f"{test}.{edge}.log"
        run([str(binary)] + plusargs + [f"+activity={cut}", f"+stop_at={edge}"], log, 3600, cwd=ROOT)
        if not re.search(rf"^WINDOW STOP {edge}$", log.read_text(), re.M):
            fail(f"the run {test} did not stop on edge {edge}, see {log}")
        cuts.append(cut)
    saif_difference(cuts[1], cuts[0], work / "window" / f"{test}.saif")
    for cut in cuts:
        cut.unlink()
    return counts


def saif_difference(later, earlier, output):
    """Activity between the ends of two cuts of one run, net by net."""
    with open(later) as late, open(earlier) as early, open(output, "w") as out:
        for number, (line, before) in enumerate(zip(late, early), start=1):
            match = SAIF_NET.match(line.rstrip("\n"))
            if match:
                other = SAIF_NET.match(before.rstrip("\n"))
                if not other or other.group(1) != match.group(1):
                    fail(f"{later} and {earlier} differ in their nets at line {number}")
                counts = [int(a) - int(b) for a, b in zip(match.groups()[1:], other.groups()[1:])]
                if min(counts) < 0:
                    fail(f"{earlier} is not a cut of {later} at line {number}")
                fields = " ".join(f"({key} {count})"
                                  for key, count in zip(("T0", "T1", "TZ", "TX", "TB", "TC"), counts))
                out.write(f"{match.group(1)}{fields})\n")
            elif line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")")) - int(before.split()[1].rstrip(")"))
                out.write(f"(DURATION {duration})\n")
            elif line != before:
                fail(f"{later} and {earlier} differ at line {number}")
            else:
                out.write(line)
        if late.readline() or early.readline():
            fail(f"{later} and {earlier} differ in length")


def bench_cycles(test, work):
    """The run's active cycles as the bench counts them, from a run that
    passed."""
    log = work / f"{test}.log"
    text = log.read_text() if log.exists() else ""
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL$", text, re.M):
        fail(f"the bench run {test} did not pass on the netlist, see {log}")
    figure = re.search(r"^FIGURE cycles (\d+)$", text, re.M)
    return int(figure.group(1)) if figure else None


# POWER
def measure(runs, args, work):
    """Power of each run's window SAIF, which power.tcl reads from work/window."""
    environment = dict(os.environ, CHECK_ODB=args.odb, CHECK_SPEF=args.spef, FUNC_SDC=args.sdc,
                       THREADS=str(args.threads), POWER_RUNS=" ".join(runs),
                       POWER_WORK=str(work / "window"), POWER_TABLE=str(work / "power_table.txt"))
    result = run(["openroad", "-exit", "-no_init", "-threads", str(args.threads), str(CHECKS / "power.tcl")],
                 work / "power.log", 7200, env=environment)
    if result.returncode != 0 or not (work / "power_table.txt").exists():
        fail(f"the power analysis stopped, see {work / 'power.log'}")
    return read_table(runs, work)


def read_table(runs, work):
    table = work / "power_table.txt"
    if not table.exists():
        fail(f"{table} is missing")
    figures = {}
    for line in table.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "parasitics":
            figures["parasitics"] = " ".join(fields[1:])
        elif len(fields) == 4 and all(re.fullmatch(r"[0-9.]+", field) for field in fields[1:]):
            figures[fields[0]] = {"annotated": float(fields[1]), "cells": float(fields[2]), "sram": float(fields[3])}
        else:
            fail(f"cannot read the line '{line}' of {table}")
    if any(name not in figures for name in runs) or "parasitics" not in figures:
        fail(f"the power table lacks a run, see {table}")
    return figures


def saif_cycles(path):
    """The simulated time of a SAIF file in clock cycles."""
    if not path.exists():
        fail(f"{path} is missing")
    with open(path) as handle:
        header = handle.read(4096)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", header)
    duration = re.search(r"\(DURATION\s+(\d+)\)", header)
    if not timescale or not duration:
        fail(f"cannot read the time scale and duration of {path}")
    unit_ns = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[timescale.group(2)]
    period_ns = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
    return int(duration.group(1)) * int(timescale.group(1)) * unit_ns / period_ns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True, help="the extracted SPEF, or 'estimate' before routing")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "pdec_func.sdc"))
    parser.add_argument("--regfile-model", default=str(ROOT / "rtl" / "models" / "fakeregfile_64x64.v"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--virus", default="virus", help="the run taken as the virus; another name is a negative test")
    parser.add_argument("--only", help="comma-separated runs to compare with the virus, instead of every run")
    parser.add_argument("--threads", type=int, default=3, help="also the number of simulations at a time")
    parser.add_argument("--min-annotated", type=float, default=95.0)
    parser.add_argument("--reuse", action="store_true",
                        help="judge the simulations and power table of an earlier run in the same folder")
    args = parser.parse_args()

    for path in (args.netlist, args.odb):
        if not Path(path).exists():
            fail(f"{path} is missing")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    work = Path(args.work).resolve()
    (work / "window").mkdir(parents=True, exist_ok=True)

    streams = [make.__name__ for make in STREAMS]
    runs = [args.virus] + [name for name in ["virus"] + BENCH_RUNS + streams if name != args.virus]
    if args.only:
        chosen = args.only.split(",")
        unknown = [name for name in chosen if name not in runs]
        if unknown:
            fail(f"no run named {', '.join(unknown)}")
        runs = [args.virus] + [name for name in runs[1:] if name in chosen]
    summary = work / "runs.json"
    if args.reuse:
        if not summary.exists():
            fail(f"{summary} is missing")
        cycles = json.loads(summary.read_text())
        for test in runs:
            if test not in cycles or bench_cycles(test, work) != cycles[test]["bench_cycles"] \
                    or "window" not in cycles[test]:
                fail(f"{summary} does not hold the run {test}")
        figures = read_table(runs, work)
    else:
        summary.unlink(missing_ok=True)
        write_streams(work, [name for name in streams if name in runs])
        binary = build(args.netlist, work, platform, args.threads, args.regfile_model)

        # Each simulation runs on one thread, so they share the thread budget.
        cycles = {}
        order = [name for name in BENCH_RUNS + ["virus"] + streams if name in runs]
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            for test, counts in zip(order, pool.map(lambda test: simulate(binary, test, work, streams), order)):
                cycles[test] = counts
                print(f"power_check: {test} passed on the netlist")
        summary.write_text(json.dumps(cycles, indent=1) + "\n")
        figures = measure(runs, args, work)

    # COMPARISON
    lines = [f"Power at TT of {args.netlist}, {figures['parasitics']}, activity of each run's steady window,",
             "from the first value word to the last input beat (edges counted from the start of the run).",
             "SRAM power is the specification's figure at one access a cycle, scaled by the accesses measured.",
             "Runs marked model play a page stream of the model's encoder (test=stream).", "",
             f"{'run':22s} {'from':6s} {'cells mW':>9s} {'SRAM mW':>8s} {'total mW':>9s} {'annotated %':>12s} "
             f"{'cycles':>8s} {'window':>14s}"]
    faults = []
    for name in runs:
        figure = figures[name]
        counts = cycles[name]
        window = "{} to {}".format(*counts["window"])
        figure["total"] = figure["cells"] + figure["sram"]
        source = "model" if name in streams else "bench"
        lines.append(f"{name:22s} {source:6s} {figure['cells']:9.2f} {figure['sram']:8.2f} {figure['total']:9.2f} "
                     f"{figure['annotated']:12.1f} {counts['cycles']:8.0f} {window:>14s}")
        if figure["annotated"] < args.min_annotated:
            faults.append(f"{name} annotates {figure['annotated']:.1f}% of the pins, under {args.min_annotated:g}%")
    virus = figures[args.virus]["total"]
    for name in runs[1:]:
        if figures[name]["total"] >= virus:
            faults.append(f"{args.virus} draws {virus:.2f} mW, not more than {name} at {figures[name]['total']:.2f} mW")
    strongest = max(runs[1:], key=lambda name: figures[name]["total"])
    margin = virus - figures[strongest]["total"]
    verdict = "FAIL" if faults else "PASS"
    verdict_line = (f"POWER CHECK {verdict}: {args.virus} {virus:.2f} mW, strongest other run {strongest} "
                    f"{figures[strongest]['total']:.2f} mW, margin {margin:+.2f} mW, {len(runs) - 1} runs compared")
    lines += [""] + faults + [verdict_line]
    Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines[:-1]:
        print(f"power_check: {line}" if line else "power_check:")
    print(verdict_line)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
