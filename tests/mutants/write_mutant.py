#!/usr/bin/env python3
"""Write the RTL of one mutant case: a copy of the files that design.json lists, with
at most one line changed, and a file list of the copy.

Usage: write_mutant.py CASE OUT_DIR

The cases are sign-off's two surviving mutants of the forwarder, the design unchanged,
a control mutant whose change shows at the APB port within a cycle, and a probe: a
forwarder mutant that the testbenches catch, which shows at a port only after an OPEN
has been granted and forwarded. Each change
must match exactly one place, so that an edit of the RTL stops the script instead of
testing nothing.
"""

import json
import os
import shutil
import sys

FORWARDER = "rtl/ecm_queue_forwarder.sv"
APB = "rtl/ecm_apb.sv"

# case: (file, text to find, text to put in its place, what the change is)
CASES = {
    "original": None,
    "capture": (
        FORWARDER,
        "~break_mask[read_source_q] &",
        "~(break_mask[read_source_q] & (read_source_q != PHY_W'(13))) &",
        "line 96: bit 13 of break_mask stuck at 0 in 'break_mask[read_source_q]' (capture)",
    ),
    "hit_active": (
        FORWARDER,
        "assign hit_active = break_mask[source_q] | break_mask[target_q];",
        "assign hit_active = break_mask[source_q] | 1'b0;",
        "line 99: 'break_mask[target_q]' stuck at 0 in hit_active",
    ),
    "count_step": (
        FORWARDER,
        "count_q <= count_q + 3'd1;",
        "count_q <= (count_q + 3'd1) & 3'b101;",
        "probe, line 120: bit 1 of the dword count's step stuck at 0, which the testbenches catch",
    ),
    "read_error": (
        APB,
        "assign apb_pslverr = apb_pwrite ? ~writable : ~readable;",
        "assign apb_pslverr = apb_pwrite ? ~writable : 1'b0;",
        "control, rtl/ecm_apb.sv line 255: a read of an unmapped address gives no error",
    ),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in CASES:
        sys.exit(f"usage: write_mutant.py {{{'|'.join(CASES)}}} OUT_DIR")
    case, out_dir = sys.argv[1], sys.argv[2]
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
    with open(os.path.join(root, "design.json")) as handle:
        files = json.load(handle)["files"]

    os.makedirs(out_dir, exist_ok=True)
    copies = []
    for name in files:
        target = os.path.join(out_dir, os.path.basename(name))
        shutil.copyfile(os.path.join(root, name), target)
        copies.append(os.path.abspath(target))

    change = CASES[case]
    if change is not None:
        source, old, new, what = change
        if source not in files:
            sys.exit(f"write_mutant: {source} is not in design.json")
        path = os.path.join(out_dir, os.path.basename(source))
        with open(path) as handle:
            text = handle.read()
        count = text.count(old)
        if count != 1:
            sys.exit(f"write_mutant: '{old}' found {count} times in {source}, expected once")
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))
        print(f"write_mutant: {case}: {what}")
    else:
        print("write_mutant: original: no change")

    with open(os.path.join(out_dir, "rtl.f"), "w") as handle:
        handle.write("\n".join(copies) + "\n")


if __name__ == "__main__":
    main()
