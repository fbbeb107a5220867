import glob
import os
import re
import subprocess

scripts = os.path.dirname(os.path.abspath(__file__))

# The platform's own library dates. NLDM also holds a later RVT FF SIMPLE library with the same cells,
# which would redefine them.
families = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
flavors = ("LVT", "RVT", "SLVT")
memories = ("fakeram7_128x64",)
annotation_slack = 0.01


class SessionError(Exception):
    pass


def liberty(corner):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = []
    for family, date in families.items():
        for flavor in flavors:
            found = glob.glob(os.path.join(platform, f"asap7sc7p5t_{family}_{flavor}_{corner}_nldm_{date}.lib*"))
            if len(found) != 1:
                raise SessionError(f"{len(found)} Liberty files for {family} {flavor} at {corner} in {platform}")
            files.append(found[0])
    for memory in memories:
        path = os.path.join(platform, f"{memory}.lib")
        if not os.path.isfile(path):
            raise SessionError(f"{path} not found")
        files.append(path)
    return files


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def parse_blocks(pairs):
    """MASTER=SPEF pairs for the hardened blocks, read once for every instance of the master."""
    blocks = []
    for pair in pairs or []:
        master, _, path = pair.partition("=")
        if not master or not path:
            raise SessionError(f"block parasitics '{pair}' is not MASTER=FILE")
        blocks.append((master, path))
    return blocks


def run(name, corner, netlists, top, spef, blocks, body, settings=None, timeout=3600, threads=2, views=()):
    """Writes the session's script into build/measure/NAME, runs sta and returns its lines starting 'measure:'.

    Every input is checked before sta starts, and sta's exit status, a timeout and any error line fail the run."""
    missing = [path for path in list(netlists) + list(views) + ([spef] if spef else []) + [path for _, path in blocks]
               if not os.path.isfile(path)]
    if missing:
        raise SessionError("not found: " + ", ".join(missing))
    folder = os.path.join("build", "measure", name)
    os.makedirs(folder, exist_ok=True)
    lines = [
        f"set liberty_files {tcl_list(liberty(corner) + [os.path.abspath(path) for path in views])}",
        f"set netlists {tcl_list(os.path.abspath(path) for path in netlists)}",
        f"set top {top}",
        f"set top_spef {{{os.path.abspath(spef) if spef else ''}}}",
        "set block_spefs {" + " ".join(f"{{{master} {{{os.path.abspath(path)}}}}}" for master, path in blocks) + "}",
        f"set corner {corner}",
    ]
    for key, value in (settings or {}).items():
        lines.append(f"set {key} {{{value}}}")
    lines.append(f"source {{{os.path.join(scripts, 'flat_load.tcl')}}}")
    lines.append(f"source {{{os.path.join(scripts, body)}}}")
    session = os.path.join(folder, "session.tcl")
    with open(session, "w") as text:
        text.write("\n".join(lines) + "\n")
    log = os.path.join(folder, "sta.log")
    try:
        with open(log, "w") as output:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", session], stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SessionError(f"sta did not finish within {timeout} s, see {log}")
    except OSError as error:
        raise SessionError(f"sta could not start: {error}")
    with open(log) as text:
        report = text.read().split("\n")
    errors = [line for line in report if re.match(r"^(Error|\[ERROR)", line)]
    if result.returncode != 0 or errors:
        raise SessionError(f"sta stopped with status {result.returncode}: {errors[0] if errors else 'see ' + log}")
    if not any(line == "measure: done" for line in report):
        raise SessionError(f"sta ended before its last report, see {log}")
    lines = [line[len("measure: "):] for line in report if line.startswith("measure: ")]

    # A SPEF whose names miss the netlist is read with warnings only, and timing then runs without wires.
    if spef or blocks:
        counts = [line.split()[1:] for line in lines if line.startswith("unannotated ")]
        instances = [int(line.split()[1]) for line in lines if line.startswith("instances ")]
        if not counts or not instances:
            raise SessionError(f"no parasitic annotation report, see {log}")
        unannotated, partial = map(int, counts[0])
        if unannotated + partial > annotation_slack * instances[0]:
            raise SessionError(f"{unannotated} drivers without parasitics and {partial} partly without, "
                               f"more than {100 * annotation_slack:g} % of {instances[0]} instances, see {log}")
    return lines, log
