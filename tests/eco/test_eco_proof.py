#!/usr/bin/env python3
# Self-test of the ECO patch's proofs

"""The ECO patch script's simulation and proofs on small netlists, with a tiny Liberty of its own.

Each case pairs a netlist with a changed copy. The proof must refute a difference that no random
pattern shows (a 128-input AND against a constant), refute a difference that lies behind a macro's
bus output (which the netlists write as a concatenation), and prove a restructured but equal
netlist. A bad input is thus seen to fail, and a good one to pass. A last case runs the whole script
on a change that the new netlist keeps apart on a net named *_released: the patch must join the
new term at the routed twin of that net, with two gates, and prove both changed points.
"""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import eco_patch  # noqa: E402

LIBERTY = """
library (tiny) {
  cell (AND2) { pin (A) { direction : input; } pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; } }
  cell (OR2) { pin (A) { direction : input; } pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A + B)"; } }
  cell (INV) { pin (A) { direction : input; } pin (Y) { direction : output; function : "(!A)"; } }
  cell (AND2x2_ASAP7_75t_R) { pin (A) { direction : input; } pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; } }
  cell (OR2x2_ASAP7_75t_R) { pin (A) { direction : input; } pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A + B)"; } }
  cell (INVx1_ASAP7_75t_R) { pin (A) { direction : input; } pin (Y) { direction : output; function : "(!A)"; } }
  cell (TIELO) { pin (L) { direction : output; function : "0"; } }
  cell (DFF) { ff (IQ, IQN) { next_state : "D"; clocked_on : "CLK"; }
    pin (CLK) { direction : input; } pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; } }
  cell (RAM) {
    bus (rd) { bus_type : b4; direction : output; }
    bus (addr) { bus_type : b4; direction : input; }
    pin (clk) { direction : input; } }
}
"""


def and_tree(width, prefix):
    """Gates of a balanced AND of the registers r0 to r(width-1), ending on net {prefix}top."""
    lines = []
    level = [f"r{i}" for i in range(width)]
    count = 0
    while len(level) > 1:
        following = []
        for i in range(0, len(level), 2):
            count += 1
            out = f"{prefix}{count}"
            lines.append(f"AND2 g_{prefix}{count} (.A({level[i]}), .B({level[i + 1]}), .Y({out}));")
            following.append(out)
        level = following
    lines.append(f"assign {prefix}top = {level[0]};")
    return lines


def netlist(body, width, data=None):
    """The registers r0 to r(width-1), each loaded from its own undriven net or from the net data."""
    registers = [f"DFF q{i} (.CLK(clk), .D({data or f'd{i}'}), .Q(r{i}));" for i in range(width)]
    return "\n".join(["module top (clk, d_in);", "input clk;", "input d_in;"] + registers + body + ["endmodule", ""])


def designs(folder, first, second, cells):
    paths = []
    for number, text in enumerate((first, second)):
        path = os.path.join(folder, f"n{number}.v")
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return (eco_patch.Design(eco_patch.Netlist(paths[0]), cells, "routed"),
            eco_patch.Design(eco_patch.Netlist(paths[1]), cells, "synthesized"))


def compare(first, second, point):
    """Simulation and proof of one register input: (differs on the patterns, proved equal)."""
    free = eco_patch.FreeValues("1")
    first.simulate(free, {})
    second.simulate(free, {})
    name, pin = point
    a = first.resolve(first.pins(name)[pin])
    b = second.resolve(second.pins(name)[pin])
    prover = eco_patch.Prover({})
    return first.values[a] != second.values[b], prover.equal(first, a, second, b)


def main():
    width = 128
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        liberty = os.path.join(folder, "tiny.lib")
        with open(liberty, "w") as handle:
            handle.write(LIBERTY)
        cells = eco_patch.read_liberty([liberty])

        # A rare difference: the AND of 128 registers against a constant 0
        tree = and_tree(width, "t")
        first = netlist(tree + ["DFF out (.CLK(clk), .D(ttop), .Q(o));"], width)
        second = netlist(tree + ["TIELO tie (.L(zero));", "DFF out (.CLK(clk), .D(zero), .Q(o));"], width)
        seen, proved = compare(*designs(folder, first, second, cells), ("out", "D"))
        print(f"rare difference: differs on the patterns {seen}, proved equal {proved}")
        if seen or proved:
            failures.append("the AND of 128 registers must look equal to 0 on the patterns and be refuted")

        # The same AND, built as a chain rather than a tree: equal
        chain = ["assign c0 = r0;"] + [f"AND2 c_{i} (.A(c{i - 1}), .B(r{i}), .Y(c{i}));" for i in range(1, width)]
        second = netlist(chain + ["DFF out (.CLK(clk), .D(c127), .Q(o));"], width)
        seen, proved = compare(*designs(folder, first, second, cells), ("out", "D"))
        print(f"restructured AND: differs on the patterns {seen}, proved equal {proved}")
        if seen or not proved:
            failures.append("the chain and the tree of the same AND must be proved equal")

        # A difference behind a macro's bus output, written as a concatenation
        ram = "RAM mem (.clk(clk), .addr({r3, r2, r1, r0}), .rd({m3, m2, m1, m0}));"
        first = netlist([ram, "AND2 x (.A(m2), .B(r4), .Y(y));", "DFF out (.CLK(clk), .D(y), .Q(o));"], 8)
        second = netlist([ram, "AND2 x (.A(m1), .B(r4), .Y(y));", "DFF out (.CLK(clk), .D(y), .Q(o));"], 8)
        seen, proved = compare(*designs(folder, first, second, cells), ("out", "D"))
        print(f"macro bus bits: differs on the patterns {seen}, proved equal {proved}")
        if not seen or proved:
            failures.append("bits 2 and 1 of a macro's bus output must differ")
        routed, _ = designs(folder, first, second, cells)
        if routed.pins("mem").get("addr[3]") != "r3" or routed.driver.get("m0") != ("mem", "rd[0]"):
            failures.append("a concatenation must give each bus bit its own pin, most significant first")

        # A join at a kept net: x stays the released AND, and the new netlist ORs a new term behind it
        body = ["AND2 gx (.A(r0), .B(r1), .Y(x));", "OR2 g1 (.A(x), .B(r4), .Y(y1));", "AND2 g2 (.A(x), .B(r5), .Y(y2));",
                "DFF a (.CLK(clk), .D(y1), .Q(oa));", "DFF b (.CLK(clk), .D(y2), .Q(ob));"]
        first = netlist(body, 8, "d_in")
        body = ["AND2 gx (.A(r0), .B(r1), .Y(x_released));", "AND2 gl (.A(r2), .B(r3), .Y(l));",
                "OR2 gj (.A(x_released), .B(l), .Y(x));"] + body[1:]
        second = netlist(body, 8, "d_in")
        paths = {}
        for label, text in (("routed", first), ("synthesized", second), ("def", "COMPONENTS 0 ;\nEND COMPONENTS\n")):
            paths[label] = os.path.join(folder, f"join_{label}")
            with open(paths[label], "w") as handle:
                handle.write(text)
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "eco_patch.py"), "--routed", paths["routed"],
                                 "--def", paths["def"], "--synthesized", paths["synthesized"], "--liberty", liberty,
                                 "--join-at", "_released$", "--out", os.path.join(folder, "join.patch"),
                                 "--report", os.path.join(folder, "join.rpt")], capture_output=True, text=True)
        joins = [line for line in result.stdout.splitlines() if line.startswith("eco_patch: join at")]
        print(f"join at a kept net: exit {result.returncode}, {joins}")
        if result.returncode != 0 or len(joins) != 1 or "net x replaced" not in joins[0] or "2 new gates" not in joins[0] \
                or "2 points met, 0 open" not in joins[0]:
            failures.append("the change must join at the routed twin of x_released with two gates and meet both points")
            print(result.stdout[-2000:] + result.stderr[-2000:])

    for failure in failures:
        print(f"test_eco_proof: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("test_eco_proof: PASS")


if __name__ == "__main__":
    main()
