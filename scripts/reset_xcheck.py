#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/reset_xcheck_tb.sv"
MEMORY_MODEL = "sim/fakeram7_128x64.sv"
RUN_LIMIT_S = 120

# Control outputs and why each one counts. Data outputs are left out: corr_data carries corrected
# samples, sum_data is the head entry and is read only with sum_valid, and scan_out is shift data, tied
# low in the RTL until the chains are stitched.
CONTROL = {
    "top": {
        "ring_out_frame": "marks byte 0 of a packet, so an unknown bit starts or ends packets at the host",
        "ring_out_data": "carries every header, read-data and status byte of the ring",
    },
    "lane": {
        "sum_valid": "valid of the sum crossing, which the top's accumulator pops on",
        "coef_ready": "ready of the step crossing, which the top's update pass waits on",
        "lock_cal": "the lane's lock state, on which the top drops entries and abandons passes",
        "ring_out_frame": "frame bit to the next node",
        "ring_out_data": "ring symbols to the next node, with the lane node's status and read data",
    },
}

# Packets the bench sends after the release, by hop and address, with the read data the specification
# gives for a locked, idle block (None where any known value is right).
PACKETS = {
    "top": [
        (0, 0x10, "top LOCK", 0xFF),
        (0, 0x07, "top DBG_STATUS", 0x00),
        (0, 0x11, "top PASSES", 0x00),
    ] + [(lane + 1, 0x02, f"lane {lane} STATUS", 0x01) for lane in range(8)] + [
        (8, 0x08, "lane 7 WORD_CNT", None),
    ],
    "lane": [
        (0, 0x02, "STATUS", 0x01),
        (0, 0x00, "CTRL", 0x00),
        (0, 0x08, "WORD_CNT", None),
    ],
}

# ring nodes between the host's output and input
NODES = {"top": 9, "lane": 1}

# ports that must have been seen high after the release, or the run proves nothing
SEEN_HIGH = {"top": [], "lane": ["sum_valid", "lock_cal"]}

DESIGNS = {"top": "designs/tical_top.json", "lane": "designs/tical_lane.json"}
BENCH_TOPS = {"top": "reset_xcheck_top_tb", "lane": "reset_xcheck_lane_tb"}

SAMPLE = re.compile(r"^SAMPLE (\S+) (\w+) ([01xz]+)$")
PHASE = re.compile(r"^PHASE (\S+) (.+)$")
PACKET = re.compile(r"^PACKET (\S+) header ([01xz]{8}) address ([01xz]{8}) data ([01xz]{8}) status ([01xz]{8})$")
DONE = re.compile(r"^DONE (\S+)$")
COMPILE_ERROR = re.compile(r"(?<!\$)\berror", re.IGNORECASE)
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+\w+\)$")


class CannotRun(Exception):
    pass


def source_files(level, replacements):
    design_path = ROOT / DESIGNS[level]
    if not design_path.is_file():
        raise CannotRun(f"missing {DESIGNS[level]}")
    design = json.loads(design_path.read_text())
    files = list(design["files"])
    if level == "top":
        files.insert(0, MEMORY_MODEL)
    used = set()
    for index, name in enumerate(files):
        if name in replacements:
            files[index] = replacements[name]
            used.add(name)
    for name in replacements:
        if name not in used:
            raise CannotRun(f"{name} is not a source of {design['top']}")
    files.append(BENCH)
    for name in files:
        if not (ROOT / name).is_file():
            raise CannotRun(f"missing {name}")
    return files


def run_level(level, replacements, build):
    out = build / level
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    files = source_files(level, replacements)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} not found")

    image = out / "sim.vvp"
    compile_cmd = ["iverilog", "-g2012", "-s", BENCH_TOPS[level], "-o", str(image)] + files
    result = subprocess.run(compile_cmd, cwd=ROOT, capture_output=True, text=True)
    (out / "compile.log").write_text(" ".join(compile_cmd) + "\n" + result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if COMPILE_ERROR.search(line)]
    if result.returncode != 0 or errors or not image.is_file():
        raise CannotRun(f"compile failed (exit {result.returncode}), see {out / 'compile.log'}")

    try:
        result = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation still running after {RUN_LIMIT_S} s")
    (out / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun(f"simulation exit {result.returncode}, see {out / 'run.log'}")
    return judge(level, result.stdout + result.stderr)


def judge(level, log):
    control = CONTROL[level]
    samples = {name: [] for name in control}
    phases = {}
    packets = []
    done = None
    problems = []

    for line in log.splitlines():
        line = line.strip()
        if not line:
            continue
        if match := SAMPLE.match(line):
            name = match.group(2)
            if name not in samples:
                raise CannotRun(f"sample of a port outside the control list: {line}")
            samples[name].append((float(match.group(1)), match.group(3)))
        elif match := PHASE.match(line):
            phases[match.group(2)] = float(match.group(1))
        elif match := PACKET.match(line):
            packets.append(match.groups())
        elif match := DONE.match(line):
            done = float(match.group(1))
        elif FINISH.match(line):
            pass
        else:
            raise CannotRun(f"unparsed line in the simulation log: {line}")

    if done is None:
        raise CannotRun("the bench did not reach its end")
    for phase in ("held", "released"):
        if phase not in phases:
            raise CannotRun(f"no {phase} phase in the log")
    held = phases["held"]
    released = phases["released"]

    # every watched port known from the end of the held reset on
    for name, changes in samples.items():
        if not changes:
            raise CannotRun(f"no sample of {name}")
        in_force = [value for time, value in changes if time <= held]
        later = [(time, value) for time, value in changes if time > held]
        checked = ([(held, in_force[-1])] if in_force else []) + later
        for time, value in checked:
            if re.search("[xz]", value):
                problems.append(f"{name} unknown ({value}) at {time:.3f} ns")
                break
        if name in SEEN_HIGH[level] and not any(time > released - 80.0 and "1" in value for time, value in changes):
            problems.append(f"{name} never rose after the release, so the run checked nothing behind it")

    # the ring packets, in order
    expected = PACKETS[level]
    if len(packets) != len(expected):
        problems.append(f"{len(packets)} ring packets came back, {len(expected)} were sent")
    for (hop, address, label, value), (time, header, address_bits, data, status) in zip(expected, packets):
        fields = {"header": header, "address": address_bits, "read data": data, "status": status}
        unknown = [field for field, bits in fields.items() if re.search("[xz]", bits)]
        if unknown:
            problems.append(f"{label} read: {', '.join(unknown)} unknown at {time} ns "
                            f"(data {data}, status {status})")
            continue
        if int(header, 2) != ((hop - NODES[level]) % 16) << 3 or int(address_bits, 2) != address:
            problems.append(f"{label} read came back as header {header}, address {address_bits}")
        if int(status, 2) != 0x80:
            problems.append(f"{label} read status 0x{int(status, 2):02x}, not 0x80")
        elif value is not None and int(data, 2) != value:
            problems.append(f"{label} reads 0x{int(data, 2):02x}, the specification gives 0x{value:02x}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["top", "lane", "all"], default="all")
    parser.add_argument("--build", default="build/verify/reset_xcheck")
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=SUBSTITUTE",
                        help="simulate SUBSTITUTE in place of the design source SOURCE")
    args = parser.parse_args()

    replacements = {}
    for item in args.replace:
        source, _, substitute = item.partition("=")
        if not substitute:
            print(f"bad --replace {item}")
            print("FAIL")
            return 1
        replacements[source] = substitute

    build = ROOT / args.build
    levels = ["top", "lane"] if args.level == "all" else [args.level]
    passed = True
    for level in levels:
        try:
            problems = run_level(level, replacements, build)
        except CannotRun as error:
            print(f"{level}: cannot run: {error}")
            passed = False
            print(f"{level}: FAIL")
            continue
        for problem in problems:
            print(f"{level}: {problem}")
        verdict = "PASS" if not problems else "FAIL"
        passed = passed and not problems
        print(f"{level}: {verdict} ({', '.join(CONTROL[level])} and {len(PACKETS[level])} ring reads)")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
