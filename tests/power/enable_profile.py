#!/usr/bin/env python3
"""Flop load-enable activity on the workload run, and what gating each group would save."""
import argparse
import glob
import itertools
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOP = "hollyford_bls"

CLOCK_HZ = {"core_clk": 850e6, "ring_clk": 100e6, "tap_tck": 25e6}
MACRO_PINS = {
    "fakeram7_2048x39": [("clk", "ce_in")],
    "fakeregfile_128x64": [("rclk", "ren_in"), ("wclk", "wen_in")],
}
VT_TAG = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Gating estimate
GROUP_MIN = 8
FLOP_CELL = "SDFHx1_ASAP7_75t_L"
CLOCK_SLEW_PS = 30.0
WIRE_FF = 1.0

# A proposed gate drives its flops directly, so the smaller gate takes at most
# one leaf cluster of the clock tree (20 sinks)
GATE_SMALL = "ICGx2_ASAP7_75t_SL"
GATE_LARGE = "ICGx4_ASAP7_75t_SL"
GATE_SMALL_MAX = 20


class Fail(Exception):
    pass


def run_tool(command, log, what, env=None, cwd=ROOT):
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=cwd)
    if status != 0:
        with open(log, errors="replace") as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise Fail(f"{what} failed (exit {status}), see {log}")


# Liberty

def liberty_block(text, keyword, name):
    match = re.search(r"\b%s\s*\(\s*\"?%s\"?\s*\)\s*\{" % (keyword, re.escape(name)), text)
    if not match:
        return None
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():position + 1]
    return None


TOKEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;?", re.S)


def liberty_parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "root", "name": "", "attrs": {}, "children": []}
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            stack.pop()
        elif match.group(3):
            stack[-1]["attrs"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1]["attrs"][match.group(5)] = match.group(6).strip()
    return root


def numbers(text):
    return [float(x) for x in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def table_value(table, slew, load=None):
    values = numbers(table["attrs"]["values"])
    if "index_1" not in table["attrs"]:
        return values[0]
    first = numbers(table["attrs"]["index_1"])
    if "index_2" not in table["attrs"]:
        return interpolate(first, values, slew)
    second = numbers(table["attrs"]["index_2"])
    rows = [values[i * len(second):(i + 1) * len(second)] for i in range(len(first))]
    return interpolate(first, [interpolate(second, row, load) for row in rows], slew)


def when_holds(expression, state):
    if not expression:
        return True
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return eval(python, {}, dict(state))


class Library:
    def __init__(self, path):
        self.path = path
        with open(path, errors="replace") as handle:
            self.text = handle.read()
        header = self.text[:20000]
        cap = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", header)
        time_unit = re.search(r"time_unit\s*:\s*\"1(\w+)\"", header)
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", header)
        if not cap or not time_unit:
            raise Fail(f"no capacitance or time unit in {path}")
        self.cap_fF = {"ff": 1.0, "pf": 1000.0}[cap.group(1).lower()]
        self.time_ps = {"ps": 1.0, "ns": 1000.0}[time_unit.group(1).lower()]
        self.voltage = float(voltage.group(1)) if voltage else None
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            block = liberty_block(self.text, "cell", name)
            if block is None:
                raise Fail(f"no cell {name} in {self.path}")
            self.cells[name] = liberty_parse(block)["children"][0]
        return self.cells[name]

    def pin(self, cell, name):
        for child in self.cell(cell)["children"]:
            if child["type"] == "pin" and child["name"] == name:
                return child
        raise Fail(f"no pin {name} on {cell} in {self.path}")

    def capacitance_fF(self, cell, pin):
        return float(self.pin(cell, pin)["attrs"]["capacitance"]) * self.cap_fF

    def cycle_energy_fJ(self, cell, pin, states, load_fF=None, related=None):
        """Rise plus fall internal energy of a pin, averaged over the states
        that some internal_power group covers."""
        # The kit gives each arc once for VDD and once for VSS. The timer adds
        # the two, and so do we, to stay on sign-off's scale.
        groups = [g for g in self.pin(cell, pin)["children"] if g["type"] == "internal_power"]
        if related:
            groups = [g for g in groups if g["attrs"].get("related_pin") == related]
        slew = CLOCK_SLEW_PS / self.time_ps
        load = None if load_fF is None else load_fF / self.cap_fF
        energies = []
        for state in states:
            matched = [g for g in groups if when_holds(g["attrs"].get("when", ""), state)]
            if not matched:
                continue
            energy = 0.0
            for group in matched:
                for table in group["children"]:
                    if table["type"] in ("rise_power", "fall_power"):
                        energy += table_value(table, slew, load)
            energies.append(energy)
        if not energies:
            raise Fail(f"no internal power of {cell}/{pin} in the states asked, in {self.path}")
        # Liberty energy is in its capacitance unit times volts squared
        return sum(energies) / len(energies) * self.cap_fF


def states(names, **fixed):
    free = [n for n in names if n not in fixed]
    for values in itertools.product((False, True), repeat=len(free)):
        state = dict(fixed)
        state.update(zip(free, values))
        yield state


def kit_library(platform, vt, corner):
    paths = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_*.lib"))
    if not paths:
        raise Fail(f"no SEQ {vt} {corner} Liberty in {platform}")
    return Library(paths[0])


class PowerModel:
    def __init__(self, platform):
        flop_lib = kit_library(platform, "LVT", "TT")
        self.platform = platform
        self.voltage = flop_lib.voltage
        self.libraries = {}

        # Flop clock pin with its data steady, in functional mode
        steady = [s for s in states(["D", "SI", "QN"], SE=False) if s["D"] != s["QN"]]
        self.flop_internal = flop_lib.cycle_energy_fJ(FLOP_CELL, "CLK", steady)
        self.flop_cap = flop_lib.capacitance_fF(FLOP_CELL, "CLK")
        self.flop_cycle = self.flop_internal + self.flop_cap * self.voltage ** 2
        self.wire_cycle = WIRE_FF * self.voltage ** 2

    def library_of(self, cell):
        tag = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if not tag or tag.group(1) not in VT_TAG:
            raise Fail(f"no Liberty for cell {cell}")
        vt = VT_TAG[tag.group(1)]
        if vt not in self.libraries:
            self.libraries[vt] = kit_library(self.platform, vt, "TT")
        return self.libraries[vt]

    def gate_cycle_fJ(self, cell, load, active):
        """Own energy of a gate a cycle of its input clock, at enable-high fraction active."""
        library = self.library_of(cell)
        pins = ["ENA", "SE", "GCLK"]
        clock_on = library.cycle_energy_fJ(cell, "CLK", states(pins, ENA=True, SE=False))
        clock_off = library.cycle_energy_fJ(cell, "CLK", states(pins, ENA=False, SE=False))
        output_on = library.cycle_energy_fJ(cell, "GCLK", states(["ENA", "SE"], ENA=True, SE=False),
                                            load_fF=max(load, 0.1), related="CLK")
        cap = library.capacitance_fF(cell, "CLK") * self.voltage ** 2
        return active * (clock_on + output_on) + (1 - active) * clock_off + cap

    def gate_for(self, flops):
        return GATE_SMALL if flops <= GATE_SMALL_MAX else GATE_LARGE

    def gate_cost_uW(self, flops, active, hertz, gate, macro_pins=()):
        load = flops * (self.flop_cap + WIRE_FF) + sum(self.macro_pin(*pin)[1] for pin in macro_pins)
        return self.gate_cycle_fJ(gate, load, active) * hertz * 1e-9

    def saving_uW(self, flops, active, hertz, gate, macro_pins=()):
        held = flops * (self.flop_cycle + self.wire_cycle)
        for pin in macro_pins:
            energy, cap = self.macro_pin(*pin)
            held += energy + cap * self.voltage ** 2
        return (1 - active) * held * hertz * 1e-9 - self.gate_cost_uW(flops, active, hertz, gate, macro_pins)

    def macro_pin(self, macro, pin):
        """Internal energy a clock cycle (fJ) and capacitance (fF) of a macro clock pin."""
        if macro not in self.libraries:
            self.libraries[macro] = Library(f"{self.platform}/lib/NLDM/{macro}.lib")
        library = self.libraries[macro]
        return library.cycle_energy_fJ(macro, pin, [{}]), library.capacitance_fF(macro, pin)


# Netlist

def public_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index, len(net["bits"])))
    return names


def registered_names(rtl):
    """Signal names that each RTL file assigns with <=, by file name."""
    assigned = {}
    for path in glob.glob(os.path.join(rtl, "*.sv")):
        with open(path) as handle:
            text = re.sub(r"//.*", "", handle.read())
        assigned[os.path.basename(path)] = set(re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*(?:\.\w+\s*)?<=", text))
    return assigned


def source_file(cell):
    source = cell["attributes"].get("src", "")
    return os.path.basename(source.split(":")[0]) if source else ""


def source_line(cell):
    source = cell["attributes"].get("src", "")
    match = re.search(r"([^/|]+\.sv):(\d+)", source)
    return f"{match.group(1)}:{match.group(2)}" if match else "?"


def register_name(candidates, registered):
    """The register's own name among the aliases of its output bit: one that
    its RTL file assigns with <=, else the deepest."""
    def score(candidate):
        name = candidate[0]
        leaf = name.rsplit(".", 1)[-1]
        return (leaf in registered, name.count("."), -len(name))
    return max(candidates, key=score)


def compress(bits):
    """'name[hi:lo]' ranges from (name, index, width) bits."""
    by_name = {}
    for name, index, width in bits:
        by_name.setdefault(name, (width, set()))[1].add(index)
    parts = []
    for name in sorted(by_name):
        width, indices = by_name[name]
        if len(indices) == width:
            parts.append(name)
            continue
        ranges = []
        ordered = sorted(indices)
        start = previous = ordered[0]
        for index in ordered[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
            if index is not None:
                start = previous = index
        parts.append(f"{name}[{','.join(reversed(ranges))}]")
    return parts


def parameter_value(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def analyse(design, rtl):
    module = design["modules"][TOP]
    names = public_names(module)
    registered = registered_names(rtl)

    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                ports[bit] = name
    gate_outputs = {}
    for name, cell in module["cells"].items():
        if re.match(r"ICG\w*_ASAP7_75t_\w+$", cell["type"]):
            gate_outputs[cell["connections"]["GCLK"][0]] = name

    def bit_name(bit, near=""):
        """A public name of a bit, from the instance nearest to the name near."""
        if not isinstance(bit, int):
            return f"constant {bit}"
        if bit not in names:
            return None
        scopes = near.split(".")[:-1]

        def score(candidate):
            parts = candidate[0].split(".")[:-1]
            shared = 0
            while shared < min(len(parts), len(scopes)) and parts[shared] == scopes[shared]:
                shared += 1
            return (shared, -len(parts), -len(candidate[0]))
        name, index, width = max(names[bit], key=score)
        return f"{name}[{index}]" if width > 1 else name

    def clock_root(bit):
        seen = []
        while bit in gate_outputs:
            seen.append(gate_outputs[bit])
            bit = module["cells"][gate_outputs[bit]]["connections"]["CLK"][0]
        if bit not in ports:
            raise Fail(f"clock net {bit_name(bit) or bit} does not come from a port or a clock gate")
        if ports[bit] not in CLOCK_HZ:
            raise Fail(f"clock port {ports[bit]} has no frequency here")
        return ports[bit], seen

    clocks = {}

    def clock_index(bit, polarity):
        key = (bit, polarity)
        if key not in clocks:
            root, gates = clock_root(bit)
            label = root if not gates else f"{root} via {gates[0]}"
            clocks[key] = {"index": len(clocks), "bit": bit, "posedge": polarity, "root": root,
                           "gate": gates[0] if gates else "", "label": label, "enables": []}
        return clocks[key]

    # Flops by clock and enable
    groups = {}
    flop_total = 0
    plain_total = 0
    behind_gate = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if not (kind.startswith("$") and "dff" in kind and "CLK" in connections):
            continue
        width = len(connections["Q"])
        flop_total += width
        clock_bit = connections["CLK"][0]
        clock_posedge = parameter_value(cell["parameters"].get("CLK_POLARITY", "1"))
        registered_here = registered.get(source_file(cell), set())
        bits = []
        for bit in connections["Q"]:
            candidates = names.get(bit)
            bits.append(register_name(candidates, registered_here) if candidates else (f"{name}.Q", 0, 1))
        if clock_bit in gate_outputs:
            behind_gate.setdefault(clock_bit, []).extend(bits)
        if "EN" not in connections:
            plain_total += width
            continue
        key = (clock_bit, clock_posedge, connections["EN"][0], parameter_value(cell["parameters"]["EN_POLARITY"]))
        group = groups.setdefault(key, {"bits": [], "sources": set()})
        group["bits"].extend(bits)
        group["sources"].add(source_line(cell))

    candidates = []
    for (clock_bit, clock_posedge, enable_bit, enable_active), group in groups.items():
        if len(group["bits"]) < GROUP_MIN:
            continue
        clock = clock_index(clock_bit, clock_posedge)
        registers = compress(group["bits"])
        enable_name = bit_name(enable_bit, registers[0]) or "logic at " + ", ".join(sorted(group["sources"]))
        candidates.append({"kind": "group", "clock": clock["index"], "bit": enable_bit,
                           "active": enable_active, "flops": len(group["bits"]), "registers": registers,
                           "enable": enable_name if enable_active else "!" + enable_name})

    # Macro clock pins and their enables
    macros = []
    macro_pins = {}
    for name, cell in module["cells"].items():
        for clock_pin, enable_pin in MACRO_PINS.get(cell["type"], []):
            clock_bit = cell["connections"][clock_pin][0]
            clock = clock_index(clock_bit, 1)
            macros.append({"kind": "macro", "name": name, "macro": cell["type"], "pin": clock_pin,
                           "clock": clock["index"], "bit": cell["connections"][enable_pin][0], "active": 1})
            macro_pins.setdefault(clock_bit, []).append((name, cell["type"], clock_pin))

    # Clock gates, by the flops and macro pins behind them
    gates = []
    for name, cell in module["cells"].items():
        if not re.match(r"ICG\w*_ASAP7_75t_\w+$", cell["type"]):
            continue
        connections = cell["connections"]
        clock = clock_index(connections["CLK"][0], 1)
        behind = behind_gate.get(connections["GCLK"][0], [])
        pins = macro_pins.get(connections["GCLK"][0], [])
        gates.append({"kind": "gate", "name": name, "cell": cell["type"], "clock": clock["index"],
                      "bit": connections["ENA"][0], "active": 1, "flops": len(behind),
                      "registers": compress(behind) + [f"{macro}/{pin}" for macro, _, pin in pins],
                      "macro_pins": [[kind, pin] for _, kind, pin in pins],
                      "enable": bit_name(connections["ENA"][0], name) or "logic"})

    if "init_done" not in module["netnames"]:
        raise Fail("the netlist has no init_done")
    init_bit = module["netnames"]["init_done"]["bits"][0]

    entries = candidates + gates + macros
    for number, entry in enumerate(entries):
        entry["number"] = number
    ordered_clocks = sorted(clocks.values(), key=lambda c: c["index"])
    for entry in entries:
        ordered_clocks[entry["clock"]]["enables"].append(entry["number"])
    return {"entries": entries, "clocks": ordered_clocks, "init_bit": init_bit,
            "flop_total": flop_total, "plain_total": plain_total,
            "enabled_total": flop_total - plain_total}


def add_counter(design, profile):
    """Counter instance in the top module, on the bits that the profile watches."""
    module = design["modules"][TOP]
    ports = {"init_done": [profile["init_bit"]]}
    for clock in profile["clocks"]:
        ports[f"clock_{clock['index']}"] = [clock["bit"]]
        ports[f"enable_{clock['index']}"] = [profile["entries"][n]["bit"] for n in clock["enables"]]
    next_bit = 2
    box_ports = {}
    for name, bits in ports.items():
        box_ports[name] = {"direction": "input", "bits": list(range(next_bit, next_bit + len(bits)))}
        next_bit += len(bits)
    design["modules"]["enable_profile_counter"] = {
        "attributes": {"blackbox": "00000000000000000000000000000001"},
        "ports": box_ports, "cells": {}, "netnames": {}}
    module["cells"]["enable_profile"] = {
        "hide_name": 0, "type": "enable_profile_counter", "parameters": {}, "attributes": {},
        "port_directions": {name: "input" for name in ports}, "connections": ports}


def counter_source(profile):
    clocks = profile["clocks"]
    entries = len(profile["entries"])
    lines = ["// Enable and clock counts of the profiled netlist", "module enable_profile_counter (",
             "  input logic init_done"]
    for clock in clocks:
        width = len(clock["enables"])
        lines[-1] += ","
        lines.append(f"  input logic clock_{clock['index']},")
        lines.append(f"  input logic [{width - 1}:0] enable_{clock['index']}")
    lines += [");", "",
              f"  longint unsigned cycles [{len(clocks)}];",
              f"  longint unsigned init_cycles [{len(clocks)}];",
              f"  longint unsigned high [{entries}];",
              f"  longint unsigned init_high [{entries}];", ""]
    for clock in clocks:
        index = clock["index"]
        edge = "posedge" if clock["posedge"] else "negedge"
        enables = clock["enables"]
        lines.append(f"  localparam int unsigned FIRST_{index} [{len(enables)}] = "
                     f"'{{{', '.join(str(n) for n in enables)}}};")
        lines += [f"  always @({edge} clock_{index}) begin",
                  f"    cycles[{index}]++;",
                  "    if (init_done)",
                  f"      init_cycles[{index}]++;",
                  f"    for (int k = 0; k < {len(enables)}; k++) begin",
                  f"      if (enable_{index}[k]) begin",
                  f"        high[FIRST_{index}[k]]++;",
                  "        if (init_done)",
                  f"          init_high[FIRST_{index}[k]]++;",
                  "      end",
                  "    end",
                  "  end", ""]
    lines += ["  final begin",
              f"    for (int j = 0; j < {len(clocks)}; j++)",
              "      $display(\"PROFILE clock %0d %0d %0d\", j, cycles[j], init_cycles[j]);",
              f"    for (int k = 0; k < {entries}; k++)",
              "      $display(\"PROFILE enable %0d %0d %0d\", k, high[k], init_high[k]);",
              "    $display(\"PROFILE END\");",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def gate_models(design):
    """Zero-delay models of the kit's clock gates: a latch open while CLK is low."""
    lines = []
    for cell in sorted({c["type"] for c in design["modules"][TOP]["cells"].values()
                        if re.match(r"ICG\w*_ASAP7_75t_\w+$", c["type"])}):
        lines += [f"module {cell} (", "  output logic GCLK,", "  input  logic ENA,", "  input  logic SE,",
                  "  input  logic CLK", ");", "  logic open_q;", "",
                  "  always_latch", "    if (!CLK)", "      open_q = ENA | SE;", "",
                  "  assign GCLK = CLK & open_q;", "endmodule", ""]
    return "\n".join(lines)


# Report

def read_counts(log, profile):
    try:
        with open(log, errors="replace") as handle:
            text = handle.read()
    except OSError:
        raise Fail(f"no run log {log}")
    if not re.search(r"^BENCH PASS", text, re.M):
        raise Fail(f"the workload run did not end in BENCH PASS, see {log}")
    if not re.search(r"^PROFILE END", text, re.M):
        raise Fail(f"the run log {log} has no end of counts")
    clock_counts = {int(j): (int(c), int(i)) for j, c, i in re.findall(r"^PROFILE clock (\d+) (\d+) (\d+)$", text, re.M)}
    enable_counts = {int(k): (int(h), int(i)) for k, h, i in re.findall(r"^PROFILE enable (\d+) (\d+) (\d+)$", text, re.M)}
    missing_clocks = [c["index"] for c in profile["clocks"] if c["index"] not in clock_counts]
    missing_enables = [e["number"] for e in profile["entries"] if e["number"] not in enable_counts]
    if missing_clocks or missing_enables:
        raise Fail(f"the run log lacks {len(missing_clocks)} clock and {len(missing_enables)} enable counts")
    for clock in profile["clocks"]:
        cycles, init_cycles = clock_counts[clock["index"]]
        # A gated clock may rightly take no edge at all (the scrub gates on a
        # run without errors), a port clock never
        if (cycles == 0 or init_cycles == 0) and not clock["gate"]:
            raise Fail(f"clock {clock['label']} took no cycles after initialization")
        for number in clock["enables"]:
            high, init_high = enable_counts[number]
            if high > cycles or init_high > init_cycles:
                raise Fail(f"enable {number} counts more cycles than its clock")
    return clock_counts, enable_counts


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def shorten(registers, width=96):
    """Registers by scope, as 'scope.{a, b}', cut to width."""
    scopes = {}
    for register in registers:
        scope, _, leaf = register.rpartition(".")
        scopes.setdefault(scope, []).append(leaf)
    parts = []
    for scope, leaves in scopes.items():
        prefix = scope + "." if scope else ""
        parts.append(prefix + (leaves[0] if len(leaves) == 1 else "{" + ", ".join(leaves) + "}"))
    text = ", ".join(parts)
    if len(text) <= width:
        return text
    cut = text.rfind(", ", 0, width - 12)
    if cut < 0:
        cut = width - 12
    dropped = text[cut:].count(", ") + (0 if text[cut:].startswith(", ") else 1)
    closing = "}" if text[:cut].count("{") > text[:cut].count("}") else ""
    return f"{text[:cut]}, +{dropped} more{closing}"


def report(profile, clock_counts, enable_counts, model, out, top):
    clocks = profile["clocks"]
    root_cycles = {c["root"]: clock_counts[c["index"]] for c in clocks if not c["gate"]}

    def activity(entry):
        cycles, init_cycles = clock_counts[entry["clock"]]
        if cycles == 0 or init_cycles == 0:
            return 0.0, 0.0
        high, init_high = enable_counts[entry["number"]]
        if not entry["active"]:
            high, init_high = cycles - high, init_cycles - init_high
        return high / cycles, init_high / init_cycles

    def edge_rate(clock):
        # A gated clock runs at its root's rate scaled by its share of the root's edges
        rate = CLOCK_HZ[clock["root"]]
        if clock["gate"]:
            if clock["root"] not in root_cycles:
                raise Fail(f"no count of root clock {clock['root']}")
            rate *= clock_counts[clock["index"]][1] / root_cycles[clock["root"]][1]
        return rate

    rows = []
    for entry in profile["entries"]:
        if entry["kind"] == "macro":
            continue
        whole, init = activity(entry)
        clock = clocks[entry["clock"]]
        cell = entry.get("cell") or model.gate_for(entry["flops"])
        rate = edge_rate(clock)
        saving = model.saving_uW(entry["flops"], init, rate, cell, entry.get("macro_pins", []))
        cost = model.gate_cost_uW(entry["flops"], init, rate, cell, entry.get("macro_pins", []))
        recommend = entry["kind"] == "group" and entry["flops"] >= GROUP_MIN and init < 0.5 and saving > 0
        clock_name = clock["root"] + (" gated" if clock["gate"] else "")
        rows.append(dict(entry, whole=whole, init=init, saving=saving, cost=cost, clock_name=clock_name,
                         recommend=recommend))
    groups = sorted((r for r in rows if r["kind"] == "group"),
                    key=lambda r: (-round(r["saving"], 1), natural(" ".join(r["registers"]))))
    gates = sorted((r for r in rows if r["kind"] == "gate"), key=lambda r: natural(r["name"]))
    chosen = [r for r in groups if r["recommend"]]
    others = [r for r in groups if not r["recommend"]]

    # Method
    core = root_cycles.get("core_clk", (0, 0))
    head = [f"Enable profile of {TOP} on the workload run", "",
            f"core_clk cycles: {core[0]} in the run, {core[1]} after initialization",
            f"flops: {profile['flop_total']}, {profile['enabled_total']} with a load enable, "
            f"{sum(r['flops'] for r in groups)} in {len(groups)} groups of {GROUP_MIN} or more on one enable",
            "",
            f"Energy a clock cycle at TT, {model.voltage:.2f} V, {CLOCK_SLEW_PS:.0f} ps clock slew:",
            f"  {FLOP_CELL} clock pin {model.flop_internal:.3f} fJ internal with its data steady, "
            f"{model.flop_cap:.3f} fF: {model.flop_cycle:.3f} fJ",
            f"  clock wire, {WIRE_FF:.1f} fF a flop: {model.wire_cycle:.3f} fJ",
            f"  gate: {GATE_SMALL} up to {GATE_SMALL_MAX} flops, {GATE_LARGE} above; its clock pin every cycle, "
            f"its GCLK arc at the flops' load on enabled cycles",
            "Saving: flops x (1 - high after init) x f x (flop + wire) - gate, at "
            + ", ".join(f"{name} {hz / 1e6:.0f} MHz" for name, hz in CLOCK_HZ.items()),
            f"Gated when: {GROUP_MIN} or more flops, enable high in under half the cycles after init, "
            f"and a saving above 0",
            ""]

    # Groups
    table = [f"{'rank':>4} {'saving uW':>9} {'flops':>5} {'high run':>8} {'high init':>9} {'gate':>4}  "
             f"{'clock':<14} {'registers':<96}  enable"]
    for rank, row in enumerate(groups, 1):
        table.append(f"{rank:>4} {row['saving']:>9.1f} {row['flops']:>5} {row['whole']:>8.3f} {row['init']:>9.3f} "
                     f"{'yes' if row['recommend'] else 'no':>4}  {row['clock_name']:<14} "
                     f"{shorten(row['registers']):<96}  {row['enable']}")
    register_saving = sum(r["saving"] for r in chosen) / 1000
    totals = ["",
              f"Recommended: {len(chosen)} gates over {sum(r['flops'] for r in chosen)} flops, "
              f"net saving {register_saving:.2f} mW after the gates' own {sum(r['cost'] for r in chosen) / 1000:.2f} mW",
              f"Not recommended: {len(others)} groups over {sum(r['flops'] for r in others)} flops"]

    # Macro clock pins, charged on every edge whether accessed or not
    macro_lines = ["", "Macro clock pins after initialization (a pin cycle is a rise and a fall):"]
    macro_total = 0.0
    by_macro = {}
    for entry in profile["entries"]:
        if entry["kind"] == "macro":
            by_macro.setdefault(entry["macro"], []).append(entry)
    for macro, entries in sorted(by_macro.items()):
        energy = model.macro_pin(macro, entries[0]["pin"])[0] / 1000
        idle = 0.0
        for entry in entries:
            clock = clocks[entry["clock"]]
            idle += (clock_counts[clock["index"]][1] - enable_counts[entry["number"]][1]) / root_cycles[clock["root"]][1]
        power = idle * energy * CLOCK_HZ[clocks[entries[0]["clock"]]["root"]] * 1e-9
        macro_total += power
        macro_lines.append(f"  {macro}: {len(entries)} clock pins, {idle:.3f} idle pin cycles a core cycle, "
                           f"{energy:.3f} pJ a pin cycle from its Liberty: {power:.2f} mW")
    macro_lines += [f"  idle macro clock cycles in all: {macro_total:.2f} mW",
                    f"Recommended register gates and the macros' idle cycles together: "
                    f"{register_saving + macro_total:.2f} mW"]

    gate_lines = ["", "Clock gates in the design:"]
    if not gates:
        gate_lines.append("  none")
    for row in gates:
        gate_lines.append(f"  {row['name']} ({row['cell']}, {row['clock_name']}): ENA high {row['whole']:.3f} of the run, "
                          f"{row['init']:.3f} after init, {row['flops']} flops, saving {row['saving']:.1f} uW; "
                          f"behind it: {shorten(row['registers']) or 'nothing'}")

    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(head + table + totals + macro_lines + gate_lines) + "\n")
    with open(os.path.join(out, "groups.tsv"), "w") as handle:
        handle.write("saving_uW\tflops\thigh_run\thigh_init\tgate\tclock\tenable\tregisters\n")
        for row in groups:
            handle.write(f"{row['saving']:.2f}\t{row['flops']}\t{row['whole']:.4f}\t{row['init']:.4f}\t"
                         f"{'yes' if row['recommend'] else 'no'}\t{row['clock_name']}\t{row['enable']}\t"
                         f"{' '.join(row['registers'])}\n")
    return head + table[:top + 1 if top else None] + totals + macro_lines + gate_lines


# Steps

def build(args, env):
    os.makedirs(args.out, exist_ok=True)
    design_json = os.path.join(args.out, "design.json")
    for stale in ("design.json", "profiled.json", "profile.json", "netlist.v", "workload.log", "summary.txt",
                  "groups.tsv", "sim/bench"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))

    # Flat design with its enables
    yosys_env = dict(env, PROFILE_RTL=os.path.abspath(args.rtl), PROFILE_OUT=os.path.abspath(args.out))
    run_tool([args.yosys, "-q", "-c", os.path.join(ROOT, "tests/power/enable_profile.tcl")],
             os.path.join(args.out, "yosys.log"), "yosys", env=yosys_env)
    with open(design_json) as handle:
        design = json.load(handle)
    profile = analyse(design, args.rtl)
    if not [e for e in profile["entries"] if e["kind"] == "group"]:
        raise Fail("no flop group to profile")

    # Netlist with the counter inside it
    add_counter(design, profile)
    with open(os.path.join(args.out, "profiled.json"), "w") as handle:
        json.dump(design, handle)
    del design
    run_tool([args.yosys, "-q", "-p",
              "read_json profiled.json; hierarchy -top hollyford_bls; bmuxmap; demuxmap; bwmuxmap; "
              "write_verilog -noattr netlist.v"],
             os.path.join(args.out, "netlist.log"), "yosys netlist", cwd=args.out)
    with open(os.path.join(args.out, "netlist.v")) as handle:
        if not re.search(r"^\s*enable_profile_counter\s+enable_profile\s*\(", handle.read(), re.M):
            raise Fail("the netlist lacks its counter instance")
    with open(os.path.join(args.out, "enable_profile_counter.sv"), "w") as handle:
        handle.write(counter_source(profile))
    with open(os.path.join(args.out, "profiled.json")) as handle:
        models = gate_models(json.load(handle))
    with open(os.path.join(args.out, "clock_gates.sv"), "w") as handle:
        handle.write(models)
    with open(os.path.join(args.out, "profile.json"), "w") as handle:
        json.dump(profile, handle)

    # Bench on the netlist. The C++ is built at -O0, which takes about two
    # minutes against fourteen at -O1, and the run still takes under a minute.
    sim = os.path.join(args.out, "sim")
    sources = sorted(glob.glob(os.path.join(args.models, "*.sv")))
    if not sources:
        raise Fail(f"no macro models in {args.models}")
    sources += [os.path.join(args.out, "clock_gates.sv"), os.path.join(args.out, "enable_profile_counter.sv"),
                os.path.join(args.out, "netlist.v"), os.path.join(args.tb, "hollyford_bls_tb.sv")]
    run_tool([args.verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
              "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module",
              "hollyford_bls_tb", f"-I{args.tb}", "--Mdir", sim, "-j", str(args.jobs),
              "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-o", "bench"] + sources,
             os.path.join(args.out, "build.log"), "verilator")
    log = os.path.join(args.out, "workload.log")
    run_tool([os.path.join(sim, "bench"), "+test=workload", "+quiet", "+period_ns=1.176"], log,
             "the workload run")
    return profile, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--tb", default=os.path.join(ROOT, "tb"))
    parser.add_argument("--models", default=os.path.join(ROOT, "models"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power/enable_profile"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--top", type=int, default=0, help="groups printed, all when 0")
    parser.add_argument("--report", metavar="LOG",
                        help="report on a run log of an earlier build in --out, without building")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()

    start = time.time()
    env = dict(os.environ)
    try:
        if not env.get("FLOW_HOME"):
            raise Fail("FLOW_HOME is not set")
        platform = os.path.join(env["FLOW_HOME"], "platforms/asap7")
        model = PowerModel(platform)
        if args.report:
            try:
                with open(os.path.join(args.out, "profile.json")) as handle:
                    profile = json.load(handle)
            except OSError:
                raise Fail(f"no profile.json in {args.out}; run without --report first")
            log = args.report
            for stale in ("summary.txt", "groups.tsv"):
                if os.path.exists(os.path.join(args.out, stale)):
                    os.remove(os.path.join(args.out, stale))
        else:
            profile, log = build(args, env)
        clock_counts, enable_counts = read_counts(log, profile)
        summary = report(profile, clock_counts, enable_counts, model, args.out, args.top)
    except Fail as error:
        print(f"FAIL: {error}")
        return 1
    except (OSError, ValueError, KeyError, IndexError, NameError, SyntaxError) as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        return 1
    print("\n".join(summary))
    print(f"\nenable-profile: PASS in {time.time() - start:.0f} s, {os.path.join(args.out, 'summary.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
