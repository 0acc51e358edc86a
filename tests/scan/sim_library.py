#!/usr/bin/env python3
"""Simulation models for the cells of a gate-level netlist."""

import argparse
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.MULTILINE)
OR_WRITE = re.compile(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);")
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.MULTILINE | re.DOTALL)
MODULE_BODY = re.compile(r"^module\s+(\w+).*?^endmodule", re.MULTILINE | re.DOTALL)
STORAGE_OUTPUT = re.compile(r"^(\s*)buf\s*\((QN?),\s*(int_fwire_IQN?)\);", re.MULTILINE)
STORAGE_DELAY = "0.01"


def netlist_cells(path):
    cells = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells.add(match.group(1))
    return cells


def kit_modules(stdcell):
    modules = {}
    for path in sorted(stdcell.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in MODULE.finditer(text):
            body = text[match.end():text.find("endmodule", match.end())]
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.MULTILINE):
                for name in names.split(","):
                    directions[name.strip()] = kind
            ports = [name.strip() for name in match.group(2).split(",")]
            modules[match.group(1)] = (path, [(directions[name], name) for name in ports])
    return modules


def delay_storage(text):
    # Flop and latch outputs change one 10 ps step after the clock edge. The clock trees are zero-delay, so a flop
    # behind more buffers than its neighbour would otherwise take the neighbour's new value at the same edge.
    undelayed = []

    def rewrite(match):
        body = match.group(0)
        if not re.search(r"\baltos_(dff|latch)", body) or "GCLK" in body:
            return body
        body, count = STORAGE_OUTPUT.subn(rf"\1buf #({STORAGE_DELAY}) (\2, \3);", body)
        if count != 1:
            undelayed.append(match.group(1))
        return body

    return MODULE_BODY.sub(rewrite, text), undelayed


def wrapper(name, twin, ports):
    lines = [f"module {name} ({', '.join(port for _, port in ports)});"]
    for kind, port in ports:
        lines.append(f"  {kind} {port};")
    connections = ", ".join(f".{port}({port})" for _, port in ports)
    lines.append(f"  {twin} base ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--kit", required=True, help="the platform's verilog folder")
    parser.add_argument("--own", action="append", default=[], help="one of the project's own models")
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    modules = kit_modules(kit / "stdcell")
    if not modules:
        sys.exit(f"no cell models under {kit / 'stdcell'}")

    own = {}
    for path in args.own:
        for name in re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE):
            own[name] = Path(path).resolve()

    files = set()
    wrappers = []
    missing = []
    for cell in sorted(netlist_cells(args.netlist)):
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        sram = kit / f"{cell}.v"
        if cell in own:
            files.add(own[cell])
        elif cell in modules:
            files.add(modules[cell][0])
        # the kit models RVT alone, and the other thresholds share its functions
        elif twin in modules:
            files.add(modules[twin][0])
            wrappers.append(wrapper(cell, twin, modules[twin][1]))
        # The kit's SRAM models OR a write into the stored word. The copy under OUT stores the written word, and
        # leaves out the zero-delay specify block, whose edge path Icarus rejects.
        elif sram.exists():
            text, count = OR_WRITE.subn("mem[addr_in] <= wd_in;", sram.read_text())
            if count != 1:
                sys.exit(f"{sram}: write statement not found, model left unchanged")
            text = SPECIFY.sub("", text)
            corrected = out / f"{cell}.v"
            corrected.write_text(text)
            files.add(corrected)
        else:
            missing.append(cell)

    if missing:
        sys.exit(f"no model for {len(missing)} cells: {' '.join(missing)}")

    for path in sorted(path for path in files if path.parent == kit / "stdcell"):
        text, undelayed = delay_storage(path.read_text())
        if undelayed:
            sys.exit(f"{path}: output of {' '.join(undelayed)} not found, no delay added")
        if text != path.read_text():
            files.remove(path)
            files.add(out / path.name)
            (out / path.name).write_text(text)

    vt = out / "threshold_variants.v"
    vt.write_text("`timescale 1ns/10ps\n" + "".join(wrappers))
    files.add(vt)
    (out / "library.f").write_text("".join(f"{path}\n" for path in sorted(str(p) for p in files)))
    print(f"library: {len(files)} files, {len(wrappers)} threshold variants wrapped, flop and latch outputs delayed "
          f"{STORAGE_DELAY} ns")


if __name__ == "__main__":
    main()
