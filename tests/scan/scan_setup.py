#!/usr/bin/env python3
# Scan shift set-up

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
FLAVOURS = ("_L", "_SL")


class SetupError(Exception):
    pass


def say(message):
    print(f"scan_setup: {message}", flush=True)


def read_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.fullmatch(r"(\d+) (\d+) (\S+)", line.strip())
        if not match:
            raise SetupError(f"{path}:{number}: unparsed line: {line[:80]}")
        index, position, name = int(match.group(1)), int(match.group(2)), match.group(3)
        if position != len(chains[index]):
            raise SetupError(f"{path}:{number}: chain {index} has position {position} where {len(chains[index])} is next")
        chains[index].append(name)
    if sorted(chains) != list(range(CHAINS)):
        raise SetupError(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def read_masters(path):
    masters = defaultdict(int)
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    top = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^\s*module\s+(\w+)", line)
        if header:
            if top:
                raise SetupError(f"{path} holds more than one module")
            top = header.group(1)
            continue
        match = pattern.match(line)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    if top != "allier_ecm":
        raise SetupError(f"{path} has no module allier_ecm")
    return masters


def read_modules(paths):
    # Returns each module's ports in order, with their directions
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(\((.*?)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, ports, body = match.group(1), match.group(3), match.group(4)
            order = [port.strip() for port in (ports or "").split(",") if port.strip()]
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            modules[name] = (order, directions, path)
    return modules


def flavour_wrapper(name, twin, modules):
    order, directions, path = modules[twin]
    if any(port not in directions for port in order) or any(" " in port for port in order):
        raise SetupError(f"cannot read the ports of {twin} in {path}")
    lines = [f"module {name} ({', '.join(order)});"]
    for port in order:
        lines.append(f"  {directions[port]} {port};")
    connections = ", ".join(f".{port}({port})" for port in order)
    lines.append(f"  {twin} u_cell ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the chain lengths, cell wrappers and file list of the scan shift simulation.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--models", nargs="+", required=True, help="the project's cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    try:
        # Read the chains
        say(f"reading {args.chains}")
        chains = read_chains(args.chains)
        lengths = [len(chains[index]) for index in range(CHAINS)]
        say(f"{sum(lengths)} flip-flops on {CHAINS} chains, lengths {' '.join(str(length) for length in lengths)}")

        # Read the netlist's cells
        say(f"reading {args.netlist}")
        masters = read_masters(args.netlist)
        scan_flops = sum(count for master, count in masters.items() if master.startswith("SDFH"))
        say(f"{sum(masters.values())} instances of {len(masters)} masters, {scan_flops} scan flip-flops")
        if scan_flops != sum(lengths):
            raise SetupError(f"the netlist has {scan_flops} scan flip-flops and the chain file lists {sum(lengths)}")

        # Find a model for every master
        # Of the kit's other files only empty.v is read, for the tap and fill cells of a placed netlist,
        # because dff.v defines the DFFHQN flip-flops of the SEQ file a second time.
        kit_files = sorted(Path(args.kit).glob("asap7sc7p5t_*.v"))
        if not kit_files:
            raise SetupError(f"no cell models in {args.kit}")
        kit_files.append(Path(args.kit, "empty.v"))
        kit = read_modules(kit_files)
        project = read_modules(args.models)
        wrappers = []
        missing = []
        for master in sorted(masters):
            if master in project or master in kit:
                continue
            twin = next((master[:-len(flavour)] + "_R" for flavour in FLAVOURS if master.endswith(flavour)), None)
            if twin and (twin in project or twin in kit):
                wrappers.append(flavour_wrapper(master, twin, project if twin in project else kit))
            else:
                missing.append(master)
        if missing:
            raise SetupError(f"no model for {len(missing)} masters: {' '.join(missing[:8])}")
        say(f"{len(kit)} kit models in {len(kit_files)} files, {len(project)} project models,"
            f" {len(wrappers)} LVT and SLVT masters mapped to their RVT models")

        # Write the run's files
        out.mkdir(parents=True, exist_ok=True)
        (out / "scan_lengths.svh").write_text(
            f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        (out / "flavour_cells.v").write_text("`timescale 1ns/10ps\n\n" + "\n".join(wrappers))

        # Read the kit's files as libraries, so that the project's model of a cell (ICGx1_ASAP7_75t_R) stands
        # over the kit's own.
        files = [f"+incdir+{out.resolve()}"]
        files += [f"-v {path.resolve()}" for path in kit_files]
        files += [str(Path(path).resolve()) for path in args.models]
        files += [str((out / "flavour_cells.v").resolve()), str(Path(args.netlist).resolve()), str(Path(args.bench).resolve())]
        (out / "scan.f").write_text("\n".join(files) + "\n")
        say(f"wrote {out / 'scan.f'}")
    except (SetupError, OSError) as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
