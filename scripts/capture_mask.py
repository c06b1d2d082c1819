#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
EXCEPTION_COMMAND = re.compile(r"^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\b")
TIMER_LINE = re.compile(r"^(PHASE|EXCEPTION|EMPTY|CAPTURE|FAULT|DONE) ")
MESSAGE_LINE = re.compile(r"^(Warning|Error)\b")


class CannotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(
        description="List the capture registers of every timing exception for masking in at-speed patterns.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top", default="cru_top")
    parser.add_argument("--tile", default="cru_tile")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of one corner")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC",
                        help="a mode and its top-level SDC")
    parser.add_argument("--tile-sdc", nargs="+", required=True,
                        help="the tile's exception files, read inside every tile copy")
    parser.add_argument("--sources", nargs="+", required=True,
                        help="constraint folders whose every exception command must be read")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=3, help="modes timed side by side, one thread each")
    parser.add_argument("--work", required=True, help="folder for the timer's logs")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def relative(path):
    path = os.path.relpath(os.path.abspath(path))
    return path


def run_mode(options, name, sdc):
    environment = dict(os.environ)
    environment.update({
        "MASK_LIBS": " ".join(options.libs),
        "MASK_TILE_NETLIST": options.tile_netlist,
        "MASK_TOP_NETLIST": options.top_netlist,
        "MASK_TOP": options.top,
        "MASK_TILE": options.tile,
        "MASK_SDC": sdc,
        "MASK_TILE_SDC": " ".join(options.tile_sdc),
    })
    log = os.path.join(options.work, f"{name}.log")
    command = [options.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "capture_mask.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    return name, result.returncode, log


def parse_mode(name, log):
    # Anything but the session's own lines between the start of the constraints and the end is a fault,
    # so a warning such as an object that is not found stops the list.
    exceptions = {}
    faults = []
    phase = "load"
    done = None
    with open(log) as handle:
        for text in handle:
            text = text.rstrip("\n")
            if TIMER_LINE.match(text):
                words = text.split()
                kind = words[0]
                if kind == "PHASE":
                    phase = words[1]
                elif kind == "EXCEPTION":
                    index, command, file, line, scope = words[1:6]
                    exceptions[int(index)] = {"command": command, "file": "" if file == "-" else relative(file),
                                              "line": int(line), "scope": "" if scope == "-" else scope,
                                              "empty": [], "captures": []}
                elif kind == "EMPTY":
                    exceptions[int(words[1])]["empty"].append(words[2])
                elif kind == "CAPTURE":
                    exceptions[int(words[1])]["captures"].append((words[2], words[3], words[4]))
                elif kind == "FAULT":
                    faults.append(f"{name}: {text[len('FAULT '):]}")
                elif kind == "DONE":
                    done = int(words[1])
            elif phase != "load" and MESSAGE_LINE.match(text):
                faults.append(f"{name}: {text}")
    if done is None:
        raise CannotRun(f"mode {name}: the timer stopped before the end, see {log}")
    if done != len(exceptions):
        raise CannotRun(f"mode {name}: {done} exceptions reported, {len(exceptions)} parsed")
    for record in exceptions.values():
        if not record["file"]:
            faults.append(f"{name}: {record['command']} is read from no file")
    return exceptions, faults


def source_exceptions(folders):
    found = set()
    for folder in folders:
        names = sorted(entry for entry in os.listdir(folder) if entry.endswith(".sdc"))
        if not names:
            raise CannotRun(f"{folder} holds no SDC")
        for entry in names:
            path = relative(os.path.join(folder, entry))
            with open(path) as handle:
                for number, text in enumerate(handle, 1):
                    if EXCEPTION_COMMAND.match(text):
                        found.add((path, number))
    return found


def main():
    options = arguments()
    modes = []
    for entry in options.mode:
        name, equals, sdc = entry.partition("=")
        if not equals or not name or not os.path.isfile(sdc):
            raise CannotRun(f"--mode {entry!r} is not NAME=SDC of a file")
        modes.append((name, sdc))
    for path in [options.top_netlist, options.tile_netlist] + options.libs + options.tile_sdc:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
    os.makedirs(options.work, exist_ok=True)

    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        runs = list(pool.map(lambda mode: run_mode(options, *mode), modes))

    # Exceptions are keyed by the line that states them. The tile's lines are read once in every copy.
    table = {}
    faults = []
    for name, code, log in runs:
        exceptions, mode_faults = parse_mode(name, log)
        if code != 0:
            raise CannotRun(f"mode {name}: the timer exited with {code}, see {log}")
        faults += mode_faults
        for record in exceptions.values():
            key = (record["file"], record["line"])
            entry = table.setdefault(key, {"command": record["command"], "scopes": set(), "captures": {},
                                           "modes": set()})
            entry["modes"].add(name)
            entry["scopes"].add(record["scope"])
            for option in record["empty"]:
                scope = f" in {record['scope']}" if record["scope"] else ""
                faults.append(f"{key[0]}:{key[1]} {record['command']} {option} matches nothing{scope} ({name})")
            for kind, point, cell in record["captures"]:
                entry["captures"].setdefault((kind, point, cell), set()).add(name)

    for key in sorted(source_exceptions(options.sources) - set(table)):
        faults.append(f"{key[0]}:{key[1]} is never read in any mode")
    for key, entry in sorted(table.items()):
        if not entry["captures"]:
            faults.append(f"{key[0]}:{key[1]} {entry['command']} matches no path in any mode")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"capture_mask: {len(faults)} faults, no list written")
        return 1

    points = {}
    for key, entry in table.items():
        for (kind, point, cell), point_modes in entry["captures"].items():
            item = points.setdefault(point, {"kind": kind, "cell": cell, "exceptions": set(), "modes": set()})
            item["exceptions"].add(f"{key[0]}:{key[1]}")
            item["modes"] |= point_modes

    mode_order = [name for name, _ in modes]
    with open(options.output, "w") as handle:
        handle.write("# Capture points of the timing exceptions, written by scripts/capture_mask.py from the final "
                     "netlists.\n# instance or port, cell, exceptions, modes\n")
        for point in sorted(points):
            item = points[point]
            handle.write(" ".join([point, item["cell"] if item["kind"] == "cell" else "port",
                                   ",".join(sorted(item["exceptions"])),
                                   ",".join(name for name in mode_order if name in item["modes"])]) + "\n")

    for key, entry in sorted(table.items()):
        scopes = sorted(scope for scope in entry["scopes"] if scope)
        where = f" in {len(scopes)} tile copies" if scopes else ""
        registers = sum(1 for kind, _, _ in entry["captures"] if kind == "cell")
        ports = len(entry["captures"]) - registers
        print(f"EXCEPTION {key[0]}:{key[1]} {entry['command']}{where}: {registers} registers, {ports} ports")
    registers = sum(1 for item in points.values() if item["kind"] == "cell")
    print(f"capture_mask: {registers} registers and {len(points) - registers} ports in {options.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as reason:
        print(f"ERROR cannot run: {reason}")
        sys.exit(2)
