#!/usr/bin/env python3
"""Register clock gates with the reset term taken out of their enable, one at a time."""

import argparse
import concurrent.futures
import hashlib
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

RESET_TERM = "gate_reset_q"
GATE_MODULE = "bls_clock_gate"

RESETS_RUN = "review_sever_select,resets,review_pop_order"
INJECT_RUN = "inject,review_severed_tail"
RECLAIM_RUN = "reclaim,review_stamp"
LOCKED_BENCH = "hollyford_bls_tb"
GATE_BENCH = "gate_reset_tb"
SWEEP_RUN = f"{GATE_BENCH}:sweep_reset"

RUN_ARGS = ["+verilator+seed+1", "+period_ns=1.176"]
RUN_TIMEOUT = 900

VERILATOR_FLAGS = [
    "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
    "--prefix", "Vbench", "-o", "bench",
]


@dataclass
class Fault:
    name: str
    module: str
    path: str
    runs: list
    registers: str = ""
    cleared_by: tuple = ()
    results: dict = field(default_factory=dict)
    broken: list = field(default_factory=list)


FAULTS = [
    Fault("admit_port5", "bls_accounting", "g_port[5].u_gate", [RESETS_RUN, GATE_BENCH]),
    Fault("irq_mask", "bls_ring_regs", "u_mask_gate", [RESETS_RUN, GATE_BENCH]),
    Fault("corrected_count", "bls_ring_regs", "u_corrected_gate", [INJECT_RUN, GATE_BENCH]),
    Fault("uncorrectable_count", "bls_ring_regs", "u_uncorrectable_gate", [INJECT_RUN, GATE_BENCH]),
    Fault("reclaim_count", "bls_ring_regs", "u_reclaim_gate", [RECLAIM_RUN, GATE_BENCH]),
    Fault("pending_word", "bls_marker", "u_pend_gate", [RESETS_RUN, RECLAIM_RUN, GATE_BENCH, SWEEP_RUN],
          cleared_by=("cand_take", "reset holds reclaim idle and ready from its first edge, so cand_take opens "
                      "the gate at the next edge whenever pend_q is non-zero, and that edge clears it")),
]


class FaultError(Exception):
    pass


# RTL text scan

def blank_comments(text):
    """Comments and strings become spaces, so that offsets stay those of the file."""
    def spaces(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', spaces, text, flags=re.S)


def closing_paren(code, open_at):
    depth = 0
    for at in range(open_at, len(code)):
        if code[at] == "(":
            depth += 1
        elif code[at] == ")":
            depth -= 1
            if depth == 0:
                return at
    raise FaultError("unbalanced parentheses")


def block_scopes(code):
    """Named blocks open after each begin or end, as (offset, blocks) steps."""
    steps = []
    stack = []
    for match in re.finditer(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b", code):
        if match.group(0).startswith("begin"):
            stack.append((match.group(1), match.start()))
        elif stack:
            stack.pop()
        steps.append((match.end(), [entry for entry in stack if entry[0]]))
    return steps


def scope_at(steps, offset):
    scope = []
    for end, labels in steps:
        if end > offset:
            break
        scope = labels
    return scope


def loop_variable(code, begin_at, label):
    head = code[:begin_at].rstrip()
    match = re.search(r"for\s*\(\s*(?:genvar\s+)?(\w+)\s*=[^;]*;[^;]*;[^)]*\)\s*$", head)
    if not match:
        raise FaultError(f"generate block {label} is not a loop, so it takes no index")
    return match.group(1)


def find_gates(code):
    steps = block_scopes(code)
    gates = []
    for match in re.finditer(rf"\b{GATE_MODULE}\s+(\w+)\s*\(", code):
        open_at = match.end() - 1
        close_at = closing_paren(code, open_at)
        ports = {}
        for port in re.finditer(r"\.(\w+)\s*\(", code[open_at:close_at]):
            start = open_at + port.end() - 1
            ports[port.group(1)] = (start + 1, closing_paren(code, start))
        gates.append({
            "name": match.group(1),
            "scope": scope_at(steps, match.start()),
            "ports": ports,
        })
    return gates


def split_path(path):
    parts = []
    for part in path.split("."):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", part)
        if not match:
            raise FaultError(f"bad instance path {path}")
        parts.append((match.group(1), match.group(2)))
    return parts


def gate_registers(code, clock):
    """'reset' when a flop block on the gated clock uses a reset, else 'no reset'."""
    blocks = list(re.finditer(rf"always_ff\s*@\s*\(\s*posedge\s+{clock}\s*\)", code))

    # A gated clock that leaves the file counts as reset-taking, so that its
    # fault must be caught
    if not blocks:
        return "reset"
    for block in blocks:
        rest = code[block.end():]
        depth = 0
        end_at = len(rest)
        for word in re.finditer(r"\bbegin\b|\bend\b|;", rest):
            if word.group(0) == "begin":
                depth += 1
            elif word.group(0) == "end":
                depth -= 1
                if depth == 0:
                    end_at = word.end()
                    break
            elif depth == 0:
                end_at = word.end()
                break
        if re.search(r"\w*rst_n\b", rest[:end_at]):
            return "reset"
    return "no reset"


def apply_fault(rtl_dir, fault):
    """Edits the gate's enable in the copy, and returns the edit and the register kind."""
    source = rtl_dir / f"{fault.module}.sv"
    if not source.is_file():
        raise FaultError(f"{fault.name}: no file {source}")
    text = source.read_text()
    code = blank_comments(text)
    parts = split_path(fault.path)
    labels = [name for name, _ in parts[:-1]]
    instance, instance_index = parts[-1]
    if instance_index is not None:
        raise FaultError(f"{fault.name}: the instance itself takes no index")

    matches = [gate for gate in find_gates(code)
               if gate["name"] == instance and [label for label, _ in gate["scope"]] == labels]
    if len(matches) != 1:
        raise FaultError(f"{fault.name}: {fault.path} matches {len(matches)} clock gates in {fault.module}, expected 1")
    gate = matches[0]
    if "enable" not in gate["ports"] or "gated_clk" not in gate["ports"]:
        raise FaultError(f"{fault.name}: {fault.path} has no enable or gated_clk connection")

    start, end = gate["ports"]["enable"]
    enable = text[start:end]
    terms = list(re.finditer(rf"\s*\|\s*{RESET_TERM}\b", blank_comments(enable)))
    if len(terms) != 1:
        raise FaultError(f"{fault.name}: '| {RESET_TERM}' occurs {len(terms)} times in the enable of "
                         f"{fault.path} ({enable.strip()}), expected once")
    term = terms[0]

    # An indexed block keeps the term on every other iteration
    conditions = []
    for (label, index), (_, begin_at) in zip(parts[:-1], gate["scope"]):
        if index is not None:
            conditions.append(f"{loop_variable(code, begin_at, label)} == {index}")
    if conditions:
        replacement = f" | (!({' && '.join(conditions)}) && {RESET_TERM})"
    else:
        replacement = ""
    edited = enable[:term.start()] + replacement + enable[term.end():]
    source.write_text(text[:start] + edited + text[end:])

    # A gate reported as cleared in reset relies on a term that stays in its enable
    if fault.cleared_by:
        kept = fault.cleared_by[0]
        if not re.search(rf"(?:^|\|)\s*{kept}\s*(?:\||$)", blank_comments(edited).strip()):
            raise FaultError(f"{fault.name}: {kept} is no longer a term of the enable of {fault.path} "
                             f"({edited.strip()}), so its registers are not shown to be cleared in reset")

    clock_start, clock_end = gate["ports"]["gated_clk"]
    clock = code[clock_start:clock_end].strip()
    return f"{enable.strip()} -> {edited.strip()}", gate_registers(code, clock)


def reset_gates(rtl_dir):
    """Every register gate in the RTL, with [*] for a generate index, and its register kind."""
    found = []
    for source in sorted(rtl_dir.glob("*.sv")):
        code = blank_comments(source.read_text())
        for gate in find_gates(code):
            start, end = gate["ports"].get("enable", (0, 0))
            if not re.search(rf"\b{RESET_TERM}\b", code[start:end]):
                continue
            path = ".".join([f"{label}[*]" for label, _ in gate["scope"]] + [gate["name"]])
            clock_start, clock_end = gate["ports"].get("gated_clk", (0, 0))
            found.append((source.stem, path, gate_registers(code, code[clock_start:clock_end].strip())))
    return found


# Builds and runs

def bench_of(run):
    return GATE_BENCH if run.partition(":")[0] == GATE_BENCH else LOCKED_BENCH


def sources(rtl_dir, top):
    files = [HERE / "bench.vlt", HERE / "icg_model.sv"]
    files += sorted((ROOT / "models").glob("*.sv"))
    package = rtl_dir / "hollyford_bls_pkg.sv"
    files += [package] + [path for path in sorted(rtl_dir.glob("*.sv")) if path != package]
    if top == GATE_BENCH:
        files.append(HERE / "gate_reset_tb.sv")
    else:
        files.append(ROOT / "tb" / f"{LOCKED_BENCH}.sv")
    return [str(path) for path in files]


def build(folder, top, make_jobs):
    obj = folder / f"obj_{top}"
    shutil.rmtree(obj, ignore_errors=True)
    log = folder / f"build_{top}.log"
    verilate = ["verilator", *VERILATOR_FLAGS, "--top-module", top, "--Mdir", str(obj),
                f"-I{ROOT / 'tb'}", f"-I{folder / 'rtl'}", *sources(folder / "rtl", top)]
    make = ["make", "-C", str(obj), "-f", "Vbench.mk", "-f", str(HERE / "bench_opt.mk"), f"-j{make_jobs}"]
    with open(log, "w") as out:
        for command in (verilate, make):
            out.write(" ".join(command) + "\n")
            out.flush()
            if subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode != 0:
                return None
    return obj / "bench"


def run_name(run):
    return run.replace(",", "+").replace(":", "_")


def verdict(log_text, returncode):
    """None for a clean pass, else the first line that shows the failure."""
    lines = [line for line in log_text.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        if re.search(r"BENCH FAIL|%Error|Assertion failed", line):
            return line.strip()
    if returncode != 0:
        return f"exit status {returncode}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def printed(log_text):
    """Digest of what the bench printed, without the simulator's own report."""
    lines = [line for line in log_text.splitlines() if not line.startswith("- ")]
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def simulate(binary, folder, run):
    arguments = list(RUN_ARGS)
    bench, _, case = run.partition(":")
    if bench != GATE_BENCH:
        arguments.append(f"+test={run}")
    elif case:
        arguments.append(f"+case={case}")
    log = folder / f"{run_name(run)}.log"
    start = time.time()
    digest = ""
    try:
        with open(log, "w") as out:
            status = subprocess.run([str(binary), *arguments], stdout=out, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=RUN_TIMEOUT).returncode
        log_text = log.read_text(errors="replace")
        failure = verdict(log_text, status)
        digest = printed(log_text)
    except subprocess.TimeoutExpired:
        failure = f"no end within {RUN_TIMEOUT} s"
    return failure, time.time() - start, digest


def bench_job(folder, top, runs, make_jobs):
    start = time.time()
    binary = build(folder, top, make_jobs)
    built = time.time() - start
    if binary is None:
        return None, built
    return {run: simulate(binary, folder, run) for run in runs}, built


# Report

def changed_output(fault, baseline):
    """Runs that print other than the baseline does, though none fails."""
    return [run for run in fault.runs
            if run not in baseline.results or fault.results[run][2] != baseline.results[run][2]]


def outcome(fault, baseline):
    if fault.broken:
        return "BUILD FAILED"
    if any(failure for failure, _, _ in fault.results.values()):
        return "caught"
    if fault.registers == "no reset":
        return "redundant (not a fault)"

    # A gate whose registers take a reset counts as cleared in reset only when
    # its runs print what the baseline's print. The edit has already checked
    # that the term which clears them is still in the enable.
    if fault.cleared_by and not changed_output(fault, baseline):
        return "redundant (cleared in reset)"
    return "MISSED"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--out", default=str(ROOT / "build" / "gating"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--fault", action="append", default=[], metavar="MODULE:PATH",
                        help="another gate, run against the resets run and both runs of the gate bench")
    options = parser.parse_args()

    rtl = Path(options.rtl).resolve()
    out = Path(options.out).resolve()
    faults = list(FAULTS)
    for spec in options.fault:
        module, _, path = spec.partition(":")
        name = re.sub(r"\W+", "_", f"{module}_{path}").strip("_")
        faults.append(Fault(name, module, path, [RESETS_RUN, GATE_BENCH, SWEEP_RUN]))
    started = time.time()

    # Copies and edits, all before any build
    out.mkdir(parents=True, exist_ok=True)
    baseline = Fault("baseline", "", "", sorted({run for fault in faults for run in fault.runs}))
    try:
        for fault in [baseline] + faults:
            folder = out / fault.name
            shutil.rmtree(folder, ignore_errors=True)
            shutil.copytree(rtl, folder / "rtl")
            if fault is not baseline:
                edit, fault.registers = apply_fault(folder / "rtl", fault)
                print(f"gating: {fault.name}: {fault.module}.{fault.path} enable {edit}")
    except FaultError as error:
        print(f"gating: FAIL, {error}")
        return 1

    faulted = {(fault.module, re.sub(r"\[\d+\]", "[*]", fault.path)) for fault in faults}
    for module, path, registers in reset_gates(rtl):
        if (module, path) not in faulted:
            kind = "take a reset" if registers == "reset" else "take no reset"
            print(f"gating: note, {module}.{path} has no fault here, and its registers {kind}")

    # Builds, the locked bench first because it takes longest
    jobs = []
    for top in (LOCKED_BENCH, GATE_BENCH):
        for fault in [baseline] + faults:
            runs = [run for run in fault.runs if bench_of(run) == top]
            if runs:
                jobs.append((fault, top, runs))
    workers = max(1, min(options.jobs, len(jobs)))
    make_jobs = max(1, options.jobs // workers)
    print(f"gating: {len(jobs)} builds, {workers} at a time")
    run_lines = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {pool.submit(bench_job, out / fault.name, top, runs, make_jobs): (fault, top)
                   for fault, top, runs in jobs}
        for future in concurrent.futures.as_completed(futures):
            fault, top = futures[future]
            results, built = future.result()
            if results is None:
                fault.broken.append(top)
                run_lines.append(f"{fault.name} {top} build failed, see {out / fault.name / f'build_{top}.log'}")
                print(f"gating: {run_lines[-1]}")
                continue
            fault.results.update(results)
            for run, (failure, seconds, _) in results.items():
                state = "fails" if failure else "passes"
                run_lines.append(f"{fault.name} {run} {state} in {seconds:.0f} s (build {built:.0f} s)"
                                 + (f": {failure}" if failure else ""))
                print(f"gating: {run_lines[-1]}")

    # Table
    rows = [("fault", "gate", "registers", "outcome", "failing runs")]
    problems = []
    failing = [run for run in baseline.runs if run in baseline.results and baseline.results[run][0]]
    state = "BUILD FAILED" if baseline.broken else ("FAILS" if failing else "passes")
    rows.append(("baseline", "-", "-", state, "; ".join(failing) or "none"))
    if state != "passes":
        problems.append("the unmodified RTL does not pass")
    for fault in faults:
        state = outcome(fault, baseline)
        failing = [run for run in fault.runs if run in fault.results and fault.results[run][0]]
        rows.append((fault.name, f"{fault.module}.{fault.path}", fault.registers, state, "; ".join(failing) or "none"))
        if state == "MISSED":
            problems.append(f"{fault.name} is not caught by {', '.join(fault.runs)}")
            if fault.cleared_by and not fault.broken:
                problems.append(f"{fault.name} is not shown to be cleared in reset, because "
                                f"{', '.join(changed_output(fault, baseline))} print other than the baseline")
        if state == "BUILD FAILED":
            problems.append(f"{fault.name} did not build")

    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    lines = ["  ".join(row[column].ljust(widths[column]) for column in range(4)) + "  " + row[4] for row in rows]
    for fault in faults:
        state = outcome(fault, baseline)
        if state == "redundant (not a fault)":
            lines.append(f"{fault.name}: no run fails, and its registers take no reset, so the term only adds "
                         "edges on which their load enable is low and they hold")
        if state == "redundant (cleared in reset)":
            lines.append(f"{fault.name}: no run fails, each prints what the baseline prints, and the "
                         f"{fault.cleared_by[1]}")
    minutes = (time.time() - started) / 60.0
    lines.append(f"{len(faults)} faults, {minutes:.1f} minutes")
    for line in lines:
        print(f"gating: {line}")
    (out / "summary.txt").write_text("\n".join(lines + [""] + sorted(run_lines)) + "\n")
    for problem in problems:
        print(f"gating: FAIL, {problem}")
    if problems:
        return 1
    print("gating: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
