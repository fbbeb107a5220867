#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a gate-level netlist.")
parser.add_argument("--top", required=True, help="module to test")
parser.add_argument("--out", required=True, help="folder for generated files")
parser.add_argument("--cells", default="$FLOW_HOME/platforms/asap7/verilog/stdcell", help="ASAP7 verilog models")
parser.add_argument("--liberty", default="$FLOW_HOME/platforms/asap7/lib/NLDM", help="ASAP7 Liberty folder")
parser.add_argument("--sram", action="append", default=[], help="extra models, such as the SRAM")
parser.add_argument("--cut", help="file naming one scan connection to break in a copy of the netlist")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=900, help="seconds for each of compile and run")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--keep-all", action="store_true", help="simulate every cell, not only the scan cones")
parser.add_argument("netlists", nargs="+")
args = parser.parse_args()

failures = []
printed = []


def report(line):
    print(line, flush=True)
    printed.append(line)


def finish():
    report("FAIL" if failures else "PASS")
    if os.path.isdir(args.out):
        with open(os.path.join(args.out, "scan_shift.log"), "w") as stream:
            stream.write("\n".join(printed) + "\n")
    sys.exit(1 if failures else 0)


def fail(message):
    report(f"error: {message}")
    failures.append(message)
    finish()


def expand(path):
    return os.path.expandvars(path)


for path in args.netlists + [expand(p) for p in args.sram] + [expand(args.cells), expand(args.liberty)] + ([args.cut] if args.cut else []):
    if "$" in path or not os.path.exists(path):
        fail(f"missing input {path}")

os.makedirs(args.out, exist_ok=True)
cell_dir = os.path.join(args.out, "cells")
os.makedirs(cell_dir, exist_ok=True)


# Each tool runs in a session of its own, so that a time-out also stops the compiler processes
# that Verilator's make has started.
def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            fail(f"{command[0]}: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"time-out after {timeout} s: {os.path.basename(command[0])} (log {log})")
    if code != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        report("\n".join(f"    {line}" for line in tail))
        fail(f"{os.path.basename(command[0])} exited with {code} (log {log})")
    return time.time() - start


# cell models
# Combinational cells come from the kit's verilog models, renamed for the L and SL flavours, which
# have the same functions. The kit's sequential models are UDP tables, which Verilator evaluates
# without a nonblocking update, so a chain shifts straight through in one edge. Flops and latches
# are therefore built from the Liberty functions by Yosys, and the clock gate, which Yosys leaves
# out, is written here.
flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
cell_files = []
combinational = ["AO", "OA", "INVBUF", "SIMPLE"]
for suffix in flavours:
    text = []
    for group in combinational:
        found = [name for name in sorted(os.listdir(expand(args.cells))) if re.fullmatch(rf"asap7sc7p5t_{group}_RVT_TT_\d+\.v", name)]
        if not found:
            fail(f"no {group} verilog model in {expand(args.cells)}")
        with open(os.path.join(expand(args.cells), found[-1])) as stream:
            text.append(stream.read().replace("_ASAP7_75t_R ", f"_ASAP7_75t_{suffix} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{suffix}("))
    path = os.path.join(cell_dir, f"combinational_{suffix}.v")
    with open(path, "w") as stream:
        stream.write("\n".join(text))
    cell_files.append(path)

# The scan flops are written as a multiplexer, because Verilator does not reduce the Liberty form
# (!D * !SE) + (!D * !SI) + (SE * !SI) to !SI with SE tied high, and would keep every functional
# cone alive. Each is proven equal to its Liberty function before use.
scan_flops = [f"SDF{edge}x{drive}" for edge in "HL" for drive in range(1, 5)]
for suffix, vt in flavours.items():
    found = [name for name in sorted(os.listdir(expand(args.liberty))) if re.fullmatch(rf"asap7sc7p5t_SEQ_{vt}_TT_nldm_\d+\.lib(\.gz)?", name)]
    if not found:
        fail(f"no sequential Liberty for {vt} in {expand(args.liberty)}")
    scan_path = os.path.join(cell_dir, f"scan_{suffix}.v")
    with open(scan_path, "w") as stream:
        for flop in scan_flops:
            edge = "posedge" if flop[3] == "H" else "negedge"
            stream.write(f"module {flop}_ASAP7_75t_{suffix} (QN, D, SE, SI, CLK);\n"
                         "  output QN;\n  input D, SE, SI, CLK;\n  reg state;\n"
                         f"  always @({edge} CLK) state <= ~(SE ? SI : D);\n"
                         "  assign QN = state;\nendmodule\n")
    path = os.path.join(cell_dir, f"sequential_{suffix}.v")
    script = [f"read_liberty -ignore_miss_func {os.path.join(expand(args.liberty), found[-1])}"]
    script += [f"rename {flop}_ASAP7_75t_{suffix} liberty_{flop}" for flop in scan_flops]
    script += [f"read_verilog {scan_path}", "proc"]
    for flop in scan_flops:
        script += [f"miter -equiv -flatten -make_assert liberty_{flop} {flop}_ASAP7_75t_{suffix} miter_{flop}",
                   f"sat -verify -prove-asserts -tempinduct -set-init-zero miter_{flop}"]
    script += ["delete liberty_* miter_* SDF*", f"write_verilog -noattr {path}"]
    run(["yosys", "-p", "; ".join(script)], os.path.join(cell_dir, f"yosys_{suffix}.log"), 300)
    cell_files += [path, scan_path]

clock_gates = ["ICGx1", "ICGx2", "ICGx2p67DC", "ICGx3", "ICGx4DC", "ICGx4", "ICGx5", "ICGx5p33DC", "ICGx6p67DC", "ICGx8DC"]
path = os.path.join(cell_dir, "clock_gates.v")
with open(path, "w") as stream:
    for suffix in flavours:
        for gate in clock_gates:
            stream.write(f"module {gate}_ASAP7_75t_{suffix} (GCLK, ENA, SE, CLK);\n"
                         "  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n"
                         "  always @* if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\nendmodule\n")
cell_files.append(path)
cell_files.append(os.path.join(expand(args.cells), "empty.v"))


# netlists
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+")
pin_pattern = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
instance_pattern = re.compile(r"(?m)^\s*([A-Za-z_][\w$]*|\\\S+)\s+([A-Za-z_][\w$]*|\\\S+)\s*\((.*?)\)\s*;", re.S)
declaration_pattern = re.compile(r"(?m)^\s*(input|output|inout|wire|reg|tri)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")
assign_pattern = re.compile(r"(?m)^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.S)
keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}


class Module:
    def __init__(self, name, path, start, body):
        self.name = name
        self.path = path
        self.ports = []
        self.ranges = {}
        for found in declaration_pattern.finditer(body):
            for net in found.group(4).split(","):
                net = net.strip()
                if found.group(2) is not None:
                    self.ranges[net] = (int(found.group(2)), int(found.group(3)))
                if found.group(1) in ("input", "output", "inout"):
                    self.ports.append((found.group(1), net))
        self.instances = []
        for found in instance_pattern.finditer(body):
            if found.group(1) not in keywords:
                self.instances.append([found.group(1), found.group(2), dict(pin_pattern.findall(found.group(3))),
                                       start + found.start(), start + found.end()])
        self.assigns = [(found.group(1), found.group(2)) for found in assign_pattern.finditer(body)]

    def width(self, net):
        msb, lsb = self.ranges.get(net, (0, 0))
        return abs(msb - lsb) + 1

    def keys(self, expression):
        result = []
        for token in token_pattern.findall(expression):
            if token[0].isdigit() or token[0] == "'":
                continue
            if token[0] == "\\":
                result.append(token)
                continue
            found = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", token)
            name, high, low = found.groups()
            if high is None and name in self.ranges:
                high, low = self.ranges[name]
            elif high is not None and low is None:
                low = high
            if high is None:
                result.append(name)
            else:
                high, low = int(high), int(low)
                result += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        return result


def read_cell_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for found in re.finditer(r"(?m)^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S):
            names = set()
            for declared in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", found.group(2)):
                names.update(net.strip() for net in declared.group(1).split(","))
            outputs[found.group(1)] = names
    return outputs


texts = {}
modules = {}
for path in args.netlists:
    with open(path) as stream:
        texts[path] = stream.read()
    for found in re.finditer(r"(?m)^\s*module\s+([A-Za-z_][\w$]*|\\\S+)\s*(?:\(.*?\))?\s*;(.*?)^\s*endmodule", texts[path], re.S):
        modules[found.group(1)] = Module(found.group(1), path, found.start(2), found.group(2))
if args.top not in modules:
    fail(f"module {args.top} is in none of {' '.join(args.netlists)}")
cell_outputs = read_cell_outputs(cell_files)

# every module's flop count, down the hierarchy, bounds the length of any chain
flop_counts = {}


def count_flops(name):
    if name not in flop_counts:
        total = 0
        for kind, *_ in modules[name].instances:
            if re.match(r"(SDF|DFF)\w*_ASAP7_75t_", kind):
                total += 1
            elif kind in modules:
                total += count_flops(kind)
        flop_counts[name] = total
    return flop_counts[name]


flops = count_flops(args.top)
top = modules[args.top]
port_names = {net: direction for direction, net in top.ports}
for name in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
    if name not in port_names:
        fail(f"{args.top} has no port {name}")
chains = top.width("scan_in")
if top.width("scan_out") != chains:
    fail("scan_in and scan_out differ in width")
report(f"{args.top}: {flops} flops, {chains} chains")


# cut
# The case file names a chain and a flop position counted from scan_in. The chain is traced
# through the top module across buffers, inverters and lockup latches, and that flop's SI is tied
# to a constant or left open in a copy of the netlist.
def trace_cut(chain, position, value, short=False):
    loads = {}
    for index, (kind, name, pins, first, last) in enumerate(top.instances):
        for pin, expression in pins.items():
            for key in top.keys(expression):
                loads.setdefault(key, []).append((index, pin))

    def successors(key):
        found = []
        pending = [key]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for index, pin in loads.get(current, []):
                kind = top.instances[index][0]
                if pin == "SI" and kind.startswith("SDF"):
                    found.append((index, "QN"))
                elif pin == "D" and kind.startswith("DLL"):
                    found.append((index, "Q"))
                elif pin == "A" and re.match(r"(BUF|HB|INV)", kind):
                    pending += top.keys(top.instances[index][2].get("Y", ""))
        return found

    key = f"scan_in[{chain}]"
    count = 0
    while True:
        found = successors(key)
        if len(found) != 1:
            fail(f"cut: chain {chain} splits or ends after {count} flops ({len(found)} successors of {key})")
        index, output = found[0]
        kind, name, pins, first, last = top.instances[index]
        if kind.startswith("SDF"):
            count += 1
            if count == position and short:
                net = pins.get("SI", "")
                top.assigns.append((net, value))
                text = texts[top.path][first:last]
                edits.setdefault(top.path, []).append((first, last, f"{text}\n  assign {net} = {value};"))
                report(f"cut: chain {chain} flop {position} ({name}) SI net {net} also driven to {value}")
                return
            if count == position:
                pins["SI"] = value
                text = texts[top.path][first:last]
                edits.setdefault(top.path, []).append((first, last, re.sub(r"\.SI\s*\(.*?\)(?=\s*[,)])", f".SI({value})", text, count=1, flags=re.S)))
                report(f"cut: chain {chain} flop {position} ({name}) SI {'left open' if not value else 'tied to ' + value}")
                return
        keys = top.keys(pins.get(output, ""))
        if len(keys) != 1:
            fail(f"cut: {name} has no {output} net")
        key = keys[0]


edits = {}
if args.cut:
    spec = []
    with open(args.cut) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if words:
                spec.append(words)
    shapes = {"tie": r"tie \d+ \d+ [01]", "open": r"open \d+ \d+", "short": r"short \d+ \d+ [01]"}
    if len(spec) != 1 or not re.fullmatch(shapes.get(spec[0][0], "-"), " ".join(spec[0])):
        fail(f"{args.cut}: expected one line 'tie CHAIN POSITION 0|1', 'open CHAIN POSITION' or 'short CHAIN POSITION 0|1'")
    trace_cut(int(spec[0][1]), int(spec[0][2]), f"1'b{spec[0][3]}" if spec[0][0] != "open" else "", spec[0][0] == "short")


# prune
# With scan_en held high, a flop's D cone cannot reach scan_out. Only the cones of scan_out, of SI,
# SE and CLK at the scan flops, and of the latches' and clock gates' inputs are kept, which cuts
# the compile time several fold, since Verilator folds constants only inside a module and keeps
# the functional logic of a partition placed eight times. A flop that does not see SE high then
# loads an undriven D and fails its chain.
def root_pins(kind):
    if kind.startswith("SDF"):
        return ("SI", "SE", "CLK")
    if kind.startswith(("DLL", "DHL", "ICG")):
        return ("D", "CLK", "ENA", "SE")
    return ()


needed_outputs = {name: set() for name in modules}
needed_inputs = {name: set() for name in modules}
needed_outputs[args.top].add("scan_out")
kept = {}
for module in modules.values():
    module.drivers = {}
    driven = {}
    for direction, net in module.ports:
        if direction == "input":
            for key in module.keys(net):
                module.drivers[key] = ("port", net)
    for index, (kind, name, pins, first, last) in enumerate(module.instances):
        if kind in modules:
            outputs = {net for direction, net in modules[kind].ports if direction == "output"}
        else:
            outputs = cell_outputs.get(kind, set())
        for pin in outputs & set(pins):
            for key in module.keys(pins[pin]):
                module.drivers[key] = ("instance", index, pin)
                driven.setdefault(key, []).append(f"{name}/{pin}")
    for index, (left, right) in enumerate(module.assigns):
        for key in module.keys(left):
            module.drivers[key] = ("assign", index)
            driven.setdefault(key, []).append("assign")
    # a net with two drivers shows only one of them in a two-state simulator
    for key, sources in driven.items():
        if len(sources) > 1:
            fail(f"{module.name}: net {key} has {len(sources)} drivers: {' '.join(sources[:4])}")

changed = True
while changed and not args.keep_all:
    changed = False
    for module in modules.values():
        stack = []
        for net in needed_outputs[module.name]:
            stack += module.keys(net)
        for kind, name, pins, first, last in module.instances:
            wanted = needed_inputs[kind] if kind in modules else root_pins(kind)
            for pin in wanted:
                stack += module.keys(pins.get(pin, ""))
        seen = set()
        reached = set()
        while stack:
            key = stack.pop()
            if key in seen:
                continue
            seen.add(key)
            driver = module.drivers.get(key)
            if driver is None:
                continue
            if driver[0] == "port":
                if driver[1] not in needed_inputs[module.name]:
                    needed_inputs[module.name].add(driver[1])
                    changed = True
            elif driver[0] == "assign":
                stack += module.keys(module.assigns[driver[1]][1])
            else:
                kind, name, pins, first, last = module.instances[driver[1]]
                if kind in modules:
                    if driver[2] not in needed_outputs[kind]:
                        needed_outputs[kind].add(driver[2])
                        changed = True
                elif driver[1] not in reached:
                    reached.add(driver[1])
                    for pin, expression in pins.items():
                        if pin not in cell_outputs.get(kind, ()) and (pin in root_pins(kind) or not kind.startswith("SDF")):
                            stack += module.keys(expression)
        kept[module.name] = reached

netlist_files = []
cells_kept = 0
cells_total = 0
for path in args.netlists:
    changes = list(edits.get(path, []))
    for module in modules.values():
        if module.path != path or args.keep_all:
            continue
        for index, (kind, name, pins, first, last) in enumerate(module.instances):
            if kind in cell_outputs:
                cells_total += 1
                if index in kept[module.name]:
                    cells_kept += 1
                else:
                    changes.append((first, last, ""))
    pieces = []
    position = 0
    for first, last, replacement in sorted(changes):
        pieces += [texts[path][position:first], replacement]
        position = last
    text = "".join(pieces) + texts[path][position:]
    copy = os.path.join(args.out, f"netlist_{len(netlist_files)}_{os.path.basename(path)}")
    with open(copy, "w") as stream:
        stream.write(text)
    netlist_files.append(copy)
if not args.keep_all:
    report(f"prune: {cells_kept} of {cells_total} cells kept")


# testbench
# Every input other than scan_clk and scan_in is a constant, with scan_en and test_mode high and
# the rest low, so that Verilator folds the functional logic away and keeps the chains and clock
# trees. Functional clocks stand still and resets stay asserted. scan_in changes 1 ns after the
# falling edge and scan_out is sampled 1 ns before the rising edge, after the closing lockup latch
# has opened.
lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
connections = []
for direction, name in top.ports:
    width = top.width(name)
    vector = f"[{width - 1}:0] " if width > 1 else ""
    if name in ("scan_clk", "scan_in"):
        lines.append(f"  logic {vector}{name} = '0;")
    elif name in ("scan_en", "test_mode"):
        lines.append(f"  wire {name} = 1'b1;")
    elif direction == "input":
        lines.append(f"  wire {vector}{name} = '0;")
    else:
        lines.append(f"  wire {vector}{name};")
    connections.append(f".{name}({name})")
lines.append(f"  {args.top} dut ({', '.join(connections)});")
lines.append("""
  always #5 scan_clk = ~scan_clk;

  initial begin
    int stimulus;
    int response;
    int count;
    int unsigned value;
    string path;
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (stimulus == 0) $fatal(1, "cannot read %s", path);
    if (!$value$plusargs("response=%s", path)) $fatal(1, "no +response");
    response = $fopen(path, "w");
    if (response == 0) $fatal(1, "cannot write %s", path);
    forever begin
      @(negedge scan_clk);
      #1;
      count = $fscanf(stimulus, "%h\\n", value);
      if (count != 1) break;
      scan_in = value;
      #3;
      $fwrite(response, "%b\\n", scan_out);
    end
    $fclose(response);
    $finish;
  end
endmodule""")
bench = os.path.join(args.out, "scan_shift_tb.sv")
with open(bench, "w") as stream:
    stream.write("\n".join(lines) + "\n")


# compile
object_dir = os.path.join(args.out, "obj")
if os.path.isdir(object_dir):
    shutil.rmtree(object_dir)
command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "--timescale", "1ns/10ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
           "--x-initial", "unique", "--x-assign", "unique",
           "--threads", str(args.threads), "--build-jobs", str(args.threads), "--verilate-jobs", str(args.threads),
           "-Mdir", object_dir, "-o", "scan_shift",
           bench] + cell_files + [expand(p) for p in args.sram] + netlist_files
seconds = run(command, os.path.join(args.out, "compile.log"), args.timeout)
report(f"compile: {seconds:.0f} s")
binary = os.path.join(object_dir, "scan_shift")


def simulate(name, command, stimulus):
    stimulus_path = os.path.join(args.out, f"{name}.stimulus")
    response_path = os.path.join(args.out, f"{name}.response")
    with open(stimulus_path, "w") as stream:
        stream.write("".join(f"{value:x}\n" for value in stimulus))
    seconds = run(command + [f"+stimulus={stimulus_path}", f"+response={response_path}"],
                  os.path.join(args.out, f"{name}.log"), args.timeout)
    with open(response_path) as stream:
        response = stream.read().split()
    if len(response) != len(stimulus) or any(len(word) != chains for word in response):
        fail(f"{name}: {len(response)} responses for {len(stimulus)} cycles")
    report(f"{name}: {len(stimulus)} cycles in {seconds:.0f} s")
    return response


def verilator(name, stimulus, seed):
    response = simulate(name, [binary, f"+verilator+seed+{seed}", "+verilator+rand+reset+2"], stimulus)
    return [int(word, 2) for word in response]


def bits(words, chain):
    return [(word >> chain) & 1 for word in words]


def pack(streams):
    return [sum(stream[t] << k for k, stream in enumerate(streams)) for t in range(len(streams[0]))]


# lengths
# A flush of zeros longer than any chain, then a single one, gives each chain's length from the
# marker's arrival and its inversion from the level it settled at.
bound = flops + 8
stimulus = [0] * bound + [(1 << chains) - 1] + [0] * bound
response = verilator("measure", stimulus, args.seed)
lengths = {}
levels = {}
reasons = {}
for k in range(chains):
    output = bits(response, k)
    level = output[bound - 1]
    arrival = next((t for t in range(bound, len(output)) if output[t] != level), None)
    if arrival is None:
        reasons[k] = f"stuck at {level}, no marker in {bound} cycles"
        continue
    lengths[k] = arrival - bound
    levels[k] = level
    if any(bit != level for bit in output[lengths[k]:bound] + output[arrival + 1:]):
        reasons[k] = "level not constant around the marker"


# patterns
# One pseudo-random stream a chain of at least twice the longest chain, between two flushes of
# opposite sense, is compared bit by bit with the stream shifted by the chain's length, in both
# polarities.
longest = max(lengths.values(), default=0)
flush = longest + 16
size = 2 * longest + 64
generator = random.Random(args.seed)
inputs = []
for k in range(chains):
    inputs.append([0] * flush + [1] + [0] * flush + [1] * flush + [0] + [1] * flush +
                  [generator.getrandbits(1) for _ in range(size)] + [0] * flush)
response = verilator("pattern", pack(inputs), args.seed + 1)

# four-state flush
# Verilator has two states, so unknowns are looked for in Icarus. Once a flush of zeros has passed
# a chain, its scan_out must be known and at the level that Verilator found.
four_state = os.path.join(args.out, "scan_shift.vvp")
seconds = run(["iverilog", "-g2012", "-o", four_state, "-s", "scan_shift_tb", bench] + cell_files +
              [expand(p) for p in args.sram] + netlist_files, os.path.join(args.out, "iverilog.log"), args.timeout)
report(f"iverilog: {seconds:.0f} s")
flushed = simulate("four_state", ["vvp", "-n", four_state], [0] * (longest + 32))
for k in range(chains):
    seen = "".join(word[chains - 1 - k] for word in flushed[lengths.get(k, longest):])
    if set(seen) - set("01"):
        reasons[k] = ", ".join(filter(None, [reasons.get(k), "X on scan_out after the flush"]))
    elif k in lengths and set(seen) != {str(levels[k])}:
        reasons[k] = "four-state level differs from two-state"

results = []
for k in range(chains):
    output = bits(response, k)
    if k not in lengths:
        results.append((k, None, None, reasons[k]))
        continue
    length = lengths[k]
    source = inputs[k]
    mismatches = {}
    for inverted in (0, 1):
        mismatches[inverted] = sum(1 for t in range(length, len(output)) if output[t] != source[t - length] ^ inverted)
    polarity = min(mismatches, key=mismatches.get)
    compared = len(output) - length
    problems = [reasons[k]] if k in reasons else []
    if mismatches[polarity]:
        # look for the pattern at any other length, in either polarity
        window = "".join(map(str, output[-flush - 256:-flush]))
        found = []
        for inverted in (0, 1):
            text = "".join(str(bit ^ inverted) for bit in source)
            at = text.find(window)
            if at >= 0:
                found.append(f"{len(output) - flush - 256 - at} {'inverted' if inverted else 'true'}")
        if len(set(output[2 * flush:])) == 1:
            problems.append(f"stuck at {output[-1]} under the pattern")
        else:
            problems.append(f"{mismatches[polarity]} of {compared} bits wrong at length {length}" + (
                f", pattern seen at length {found[0]}" if found else ", pattern never seen"))
    elif polarity != levels[k]:
        problems.append("polarity differs from the flushed level")
    reason = ", ".join(problems)
    if length % 2 != polarity:
        report(f"note: chain {k} inverts {'' if polarity else 'not '}with {length} flops")
    results.append((k, length, polarity, reason))

for k, length, polarity, reason in results:
    shown = f"{length:6d}" if length is not None else "     -"
    sense = {None: "-", 0: "true", 1: "inverted"}[polarity]
    report(f"chain {k} length {shown} polarity {sense:8s} {'FAIL ' + reason if reason else 'PASS'}")
    if reason:
        failures.append(f"chain {k}")
total = sum(length for _, length, _, _ in results if length is not None)
report(f"{total} flops on the chains of {flops}")
if total != flops and not failures:
    failures.append("flops off the chains")
    report(f"error: {flops - total} flops are on no chain")
finish()
