#!/usr/bin/env python3
"""Bad input for scripts/check_reset_outputs.tcl: a copy of the synthesized
netlist in which the gate that drives each of pt_tready, res_tvalid, idxw_ready
and idxe_valid takes rst_n on its A input, as a gate from the pin would.

    python3 tests/cases/reset_outputs_bad.py build/sgs/synth.v /tmp/reset_bad.v
    make reset-outputs OWN_RESET_NETLIST=/tmp/reset_bad.v     (must fail)
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
for port in ("pt_tready", "res_tvalid", "idxw_ready", "idxe_valid"):
    cell = re.search(r"\n  \w+ \w+ \((?:\n    \.\w+\([^)]*\),?)*?\n    \.Y\(" + port + r"\)\n  \);", text)
    if not cell:
        sys.exit(f"reset_outputs_bad: no cell drives {port}")
    rewired, count = re.subn(r"\.A\([^)]*\)", ".A(rst_n)", cell.group(0), count=1)
    if count != 1:
        sys.exit(f"reset_outputs_bad: the cell that drives {port} has no A input")
    text = text.replace(cell.group(0), rewired)
    print(f"reset_outputs_bad: {port} now gated by rst_n")
open(target, "w").write(text)
