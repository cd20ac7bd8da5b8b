#!/usr/bin/env python3
"""Idle standard-cell power against full load, from the bench's idle and workload runs."""

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

SHARE_LIMIT_PCT = 14.0
SCRIPT_DIR = Path(__file__).resolve().parent


class CheckError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


# Cell models from Liberty

BRACE = re.compile(r"[{}]")


def liberty_groups(text, keyword):
    """Yield (name, body) for every group 'keyword (name) { ... }' at any depth."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                break
        if depth:
            raise CheckError(f"unbalanced group {keyword} ({match.group(1)})")
        yield match.group(1), text[match.end():brace.start()]


def liberty_attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";\n]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "1'b1", expression)
    expression = re.sub(r"\b0\b", "1'b0", expression)
    if re.search(r"[^\w\s~&|^()']", expression):
        raise CheckError(f"cannot translate function {function!r}")
    return expression


def edge_event(condition):
    """The edge on which an active-high or active-low pin condition starts."""
    if condition.startswith("!"):
        return f"negedge {condition[1:].strip()}"
    return f"posedge {condition.strip()}"


def cell_model(name, body):
    pins = []
    for pin_name, pin_body in liberty_groups(body, "pin"):
        direction = liberty_attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((pin_name, direction, pin_body))
    ports = ", ".join(f"{direction} wire {pin}" for pin, direction, _ in pins)
    lines = [f"module {name} ({ports});"]

    if liberty_attribute(body, "clock_gating_integrated_cell"):
        # The enable is caught while the clock is low, as the kit's statetable says.
        lines += ["  logic enable;",
                  "  always_latch if (!CLK) enable = ENA | SE;",
                  "  assign GCLK = CLK & enable;"]
        return "\n".join(lines + ["endmodule", ""])

    flops = list(liberty_groups(body, "ff"))
    latches = list(liberty_groups(body, "latch"))
    for state_names, flop_body in flops:
        state, inverse = [part.strip() for part in state_names.split(",")]
        events = [edge_event(liberty_attribute(flop_body, "clocked_on"))]
        update = f"{state} <= {verilog_expression(liberty_attribute(flop_body, 'next_state'))};"
        # Both asynchronous inputs low at once leaves the state low, as
        # clear_preset_var1 says for the kit's only such cell.
        for kind, value in (("preset", "1'b1"), ("clear", "1'b0")):
            condition = liberty_attribute(flop_body, kind)
            if condition:
                if not re.fullmatch(r"!?\w+", condition):
                    raise CheckError(f"{kind} of {name} is not a single pin: {condition}")
                events.append(edge_event(condition))
                update = f"if ({verilog_expression(condition)}) {state} <= {value}; else {update}"
        lines += [f"  logic {state};",
                  f"  wire {inverse} = ~{state};",
                  f"  always @({' or '.join(events)}) {update}"]
    for state_names, latch_body in latches:
        state, inverse = [part.strip() for part in state_names.split(",")]
        enable = verilog_expression(liberty_attribute(latch_body, "enable"))
        data = verilog_expression(liberty_attribute(latch_body, "data_in"))
        lines += [f"  logic {state};",
                  f"  wire {inverse} = ~{state};",
                  f"  always_latch if ({enable}) {state} = {data};"]
    for pin, direction, pin_body in pins:
        if direction != "output":
            continue
        function = liberty_attribute(pin_body, "function")
        if function is None:
            raise CheckError(f"{name} output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    return "\n".join(lines + ["endmodule", ""])


def write_models(arguments):
    used = set()
    connected = set()
    for netlist in arguments.netlist:
        text = read_text(netlist)
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
        connected |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\.", text, re.M))
    models = {}
    for library in arguments.lib:
        for name, body in liberty_groups(read_text(library), "cell"):
            if name in used and name not in models:
                models[name] = cell_model(name, body)
    # Fill and tap cells without Liberty are placed with no connections.
    missing = sorted((used - set(models)) & connected)
    if missing:
        raise CheckError("no Liberty model for " + ", ".join(missing))
    for name in used - set(models):
        models[name] = f"module {name} ();\nendmodule\n"
    Path(arguments.output).write_text(
        "// Cell models from Liberty functions, without delays\n"
        + "".join(models[name] for name in sorted(models)))
    print(f"models: {len(models)} cells written to {arguments.output}")


# Bench figures

def bench_figures(path):
    figures = {}
    text = read_text(path)
    for line in text.splitlines():
        match = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
        if match:
            figures.setdefault(match.group(1), float(match.group(2)))
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise CheckError(f"{path}: the bench run did not pass")
    return figures


WINDOWS = {
    "workload": ("window_start_ns", "window_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
    "idle_quiet": ("idle_start_ns", "idle_end_ns"),
    "mbist": ("mbist_start_ns", "mbist_end_ns"),
}


def print_window(arguments):
    figures = bench_figures(arguments.log)
    start, end = WINDOWS[arguments.run]
    if start not in figures or end not in figures:
        raise CheckError(f"{arguments.log}: no {start} and {end} lines")
    if figures[end] <= figures[start]:
        raise CheckError(f"{arguments.log}: empty window {figures[start]} to {figures[end]} ns")
    print(f"+vcd_from_ns={figures[start]} +vcd_to_ns={figures[end]}")


# Activity of the top's registers, from RTL signals of the same names

def netlist_instances(path):
    """Cell and pin names of every instance in a flat netlist, by unescaped instance name."""
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(read_text(path)):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = re.findall(r"\.(\w+)\s*\(", body)
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise CheckError(f"{path}: no instances")
    return instances


def vcd_counts(path, wanted_scope, keep):
    """Toggles and high time of every bit of the variables that keep() accepts.

    Returns the window in ps and, by variable path, a list of (toggles, high ps)
    per bit, least significant first.
    """
    scope = []
    variables = {}
    by_code = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                full = "/".join(scope + [name])
                if full.startswith(wanted_scope + "/") and keep(full[len(wanted_scope) + 1:]):
                    by_code.setdefault(code, []).append(full[len(wanted_scope) + 1:])
                    variables.setdefault(code, width)
            elif words[0] == "$enddefinitions":
                break
        if not by_code:
            raise CheckError(f"{path}: no signals under {wanted_scope}")
        value = {code: None for code in by_code}
        since = {code: 0 for code in by_code}
        toggles = {code: [0] * variables[code] for code in by_code}
        high = {code: [0] * variables[code] for code in by_code}
        start = None
        time = 0

        def settle(code, new):
            old = value[code]
            if old is not None:
                width = variables[code]
                bits = old
                while bits:
                    low = bits & -bits
                    high[code][low.bit_length() - 1] += time - since[code]
                    bits ^= low
                changed = old ^ new
                while changed:
                    low = changed & -changed
                    toggles[code][low.bit_length() - 1] += 1
                    changed ^= low
                if new >> width:
                    raise CheckError(f"{path}: value wider than its variable at {time}")
            value[code] = new
            since[code] = time

        for line in stream:
            head = line[:1]
            if head == "#":
                time = int(line[1:])
                if start is None:
                    start = time
            elif head in "01xz":
                code = line[1:].strip()
                if code in value:
                    settle(code, 1 if head == "1" else 0)
            elif head == "b":
                bits, code = line[1:].split()
                if code in value:
                    settle(code, int(bits.replace("x", "0").replace("z", "0"), 2))
    if start is None:
        raise CheckError(f"{path}: no value changes")
    for code in by_code:
        if value[code] is not None:
            settle(code, value[code])
    window = time - start
    if window <= 0:
        raise CheckError(f"{path}: empty window")
    counts = {}
    for code, names in by_code.items():
        for name in names:
            counts[name] = list(zip(toggles[code], high[code]))
    return window, counts


def rtl_bit(counts, rtl_name):
    """Counts of one RTL register bit, such as u_egress.state_q[3] or u_rb.data_q[2][17]."""
    path = rtl_name.split(".")
    indices = re.findall(r"\[(\d+)\]", path[-1])
    base = re.sub(r"\[.*$", "", path[-1])
    scope = "/".join(path[:-1] + [""])
    # A packed vector's bit, or a one-bit element of an unpacked array
    candidates = [(scope + base + "".join(f"[{i}]" for i in indices), 0)]
    if indices:
        candidates.insert(0, (scope + base + "".join(f"[{i}]" for i in indices[:-1]), int(indices[-1])))
    for name, bit in candidates:
        bits = counts.get(name)
        if bits is not None and bit < len(bits):
            return bits[bit]
    return None


def top_activity(arguments):
    instances = netlist_instances(arguments.netlist)
    flops = {}
    cells = {}
    for name, (cell, pins) in instances.items():
        register = re.match(r"^(.*)\$_\w+_$", name)
        if register and ("QN" in pins or "Q" in pins):
            flops[name] = (register.group(1), "QN" if "QN" in pins else "Q")
        elif "." in name:
            cells[name] = pins
    scopes = {name.replace(".", "/") for name in cells}
    registers = {"/".join(r.split(".")[:-1]) for r, _ in flops.values()}

    def keep(path):
        parent = path.rsplit("/", 1)[0] if "/" in path else ""
        return parent in registers or parent in scopes or "/" not in path

    window, counts = vcd_counts(arguments.vcd, arguments.scope, keep)
    dumped = {re.sub(r"\[.*$", "", name) for name in counts}
    lines = []
    missing = []
    undumped = []
    for name, (register, pin) in sorted(flops.items()):
        bit = rtl_bit(counts, register)
        if bit is None:
            # The simulator leaves out arrays of wide words, which the timing
            # engine then fills in from the registers' inputs.
            variable = re.sub(r"\[.*$", "", register.replace(".", "/"))
            (missing if variable in dumped else undumped).append(f"{name}/{pin}")
            continue
        toggles, high = bit
        duty = high / window
        if pin == "QN":
            duty = 1.0 - duty
        lines.append(f"set_power_activity -pins [get_pins {{{name}/{pin}}}] "
                     f"-density {toggles / window:.6g} -duty {min(max(duty, 0.0), 1.0):.4f}")
    for name, pins in sorted(cells.items()):
        # The top's clock tree copies a clock gate by location as NAME_partN, with
        # the original's enable and clock, so each copy switches as the original
        # does in the RTL run
        original = re.sub(r"_part\d+$", "", name)
        for pin in pins:
            bits = counts.get(f"{original.replace('.', '/')}/{pin}")
            if not bits:
                missing.append(f"{name}/{pin}")
                continue
            toggles, high = bits[0]
            lines.append(f"set_power_activity -pins [get_pins {{{name}/{pin}}}] "
                         f"-density {toggles / window:.6g} -duty {high / window:.4f}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    Path(arguments.missing).write_text("".join(f"{pin}\tnot found\n" for pin in missing)
                                       + "".join(f"{pin}\tnot dumped\n" for pin in undumped))
    print(f"top activity: {len(lines)} pins from the RTL run over {window / 1000:.1f} ns; "
          f"{len(undumped)} register outputs in arrays that were not dumped, {len(missing)} not found "
          f"(both listed in {arguments.missing})")
    if not lines or len(missing) > arguments.max_missing_pct / 100 * (len(lines) + len(missing)):
        raise CheckError(f"{len(missing)} of {len(lines) + len(missing)} dumped register and cell pins "
                         f"not found in the run")


# Power reports

def power_figures(path):
    """Read the 'POWER name value' lines that the analysis script prints, in watts."""
    figures = {}
    text = read_text(path)
    if "SCRIPT DONE" not in text:
        raise CheckError(f"{path}: the power analysis did not finish")
    for line in text.splitlines():
        match = re.match(r"POWER (\S+) (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    for needed in ("cells", "macros", "pins", "annotated_pct"):
        if needed not in figures:
            raise CheckError(f"{path}: no POWER {needed} line")
    return figures


def judge_share(arguments):
    totals = {}
    for load in ("idle", "workload"):
        slices = power_figures(getattr(arguments, f"{load}_slices"))
        top = power_figures(getattr(arguments, f"{load}_top"))
        if slices["annotated_pct"] < arguments.min_annotated:
            raise CheckError(f"{load}: only {slices['annotated_pct']:.1f}% of the slices' pins annotated, "
                             f"{arguments.min_annotated:.0f}% needed")
        totals[load] = (top["cells"], slices["cells"], slices["macros"], slices["annotated_pct"])
    idle = sum(totals["idle"][:2])
    load = sum(totals["workload"][:2])
    if load <= 0:
        raise CheckError("workload standard-cell power is zero")
    share = 100.0 * idle / load
    for name, (top, slices, macros, annotated) in totals.items():
        print(f"  {name}: top {1e3 * top:.3f} mW, slices {1e3 * slices:.3f} mW, standard cells "
              f"{1e3 * (top + slices):.3f} mW; macros apart {1e3 * macros:.3f} mW; "
              f"{annotated:.1f}% of the slices' pins from the dump")
    verdict = "FAIL" if share > SHARE_LIMIT_PCT else "PASS"
    print(f"{verdict} idle_power_share {share:.2f}% against {SHARE_LIMIT_PCT:.0f}% "
          f"(idle {1e3 * idle:.3f} mW, workload {1e3 * load:.3f} mW)")
    return 1 if verdict == "FAIL" else 0

# Power analysis

def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


def run_power(arguments):
    out_dir = Path(arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    inputs = [*arguments.lef, *arguments.lib, *arguments.netlist, arguments.sdc, arguments.vcd]
    inputs += [path for path in (arguments.spef, arguments.activity) if path]
    for path in inputs:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
    copies = []
    for pair in arguments.copy:
        name, _, scope = pair.rpartition("=")
        copies += [name, scope]
    resolved = lambda path: Path(path).resolve() if path else ""
    settings = [
        f"set lefs {tcl_list(Path(lef).resolve() for lef in arguments.lef)}",
        f"set libs {tcl_list(Path(lib).resolve() for lib in arguments.lib)}",
        f"set netlists {tcl_list(Path(netlist).resolve() for netlist in arguments.netlist)}",
        f"set top {arguments.top}",
        f"set sdc {{{resolved(arguments.sdc)}}}",
        f"set propagated {0 if arguments.ideal_clocks else 1}",
        f"set spef {{{resolved(arguments.spef)}}}",
        f"set vcd {{{resolved(arguments.vcd)}}}",
        f"set copies {tcl_list(copies)}",
        f"set activity {{{resolved(arguments.activity)}}}",
        f"set exclude {{{arguments.exclude}}}",
        f"set out_dir {{{out_dir}}}",
        f"source {{{SCRIPT_DIR / 'idle_power.tcl'}}}",
    ]
    script = out_dir / "run.tcl"
    script.write_text("\n".join(settings) + "\n")
    log = out_dir / "power.log"
    with open(log, "w") as stream:
        try:
            subprocess.run([arguments.sta, "-no_splash", "-exit", str(script)], stdout=stream,
                           stderr=subprocess.STDOUT, timeout=arguments.timeout, check=False)
        except subprocess.TimeoutExpired:
            raise CheckError(f"power analysis passed its {arguments.timeout} s limit, see {log}")
    figures = power_figures(log)
    print(f"{out_dir.name}: standard cells {1e3 * figures['cells']:.3f} mW, macros and blocks "
          f"{1e3 * figures['macros']:.3f} mW, {figures['annotated_pct']:.1f}% of {figures['pins']:.0f} "
          f"pins from the dump")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="cell models for the netlists' cells")
    models.add_argument("--lib", nargs="+", required=True)
    models.add_argument("--netlist", nargs="+", required=True)
    models.add_argument("-o", "--output", required=True)
    models.set_defaults(action=write_models)

    window = commands.add_parser("window", help="the measurement window of a bench run")
    window.add_argument("--log", required=True)
    window.add_argument("--run", choices=sorted(WINDOWS), required=True)
    window.set_defaults(action=print_window)

    power = commands.add_parser("power", help="power of a netlist under a bench run's activity")
    power.add_argument("--sta", required=True, help="timing engine executable")
    power.add_argument("--lef", nargs="*", default=[], help="LEF files, for an engine that reads a database")
    power.add_argument("--lib", nargs="+", required=True)
    power.add_argument("--netlist", nargs="+", required=True)
    power.add_argument("--top", required=True)
    power.add_argument("--sdc", required=True)
    power.add_argument("--spef")
    power.add_argument("--ideal-clocks", action="store_true", help="for a netlist without clock tree")
    power.add_argument("--vcd", required=True)
    power.add_argument("--copy", nargs="+", required=True,
                       help="NAME=SCOPE: a copy of the design and its path in the dump (NAME empty for the top)")
    power.add_argument("--activity", help="script of further pin activities")
    power.add_argument("--exclude", default="fakeram*", help="cells counted apart: macros and blocks")
    power.add_argument("--timeout", type=int, default=3600)
    power.add_argument("--out", required=True)
    power.set_defaults(action=run_power)

    top = commands.add_parser("top-activity", help="carry the RTL run's register activity to the top netlist")
    top.add_argument("--vcd", required=True)
    top.add_argument("--scope", required=True, help="the design's path in the dump, with slashes")
    top.add_argument("--netlist", required=True)
    top.add_argument("--max-missing-pct", type=float, default=2.0)
    top.add_argument("-o", "--output", required=True)
    top.add_argument("--missing", required=True)
    top.set_defaults(action=top_activity)

    share = commands.add_parser("share", help="judge idle against workload power")
    for load in ("idle", "workload"):
        share.add_argument(f"--{load}-slices", required=True, help=f"power log of the slices in the {load} run")
        share.add_argument(f"--{load}-top", required=True, help=f"power log of the top in the {load} run")
    share.add_argument("--min-annotated", type=float, default=95.0)
    share.set_defaults(action=judge_share)

    arguments = parser.parse_args()
    try:
        return arguments.action(arguments) or 0
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
