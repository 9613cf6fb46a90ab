#!/usr/bin/env python3
"""Bad input for the reset-path check of scripts/pair_timing.tcl: a copy of
tests/cases/sgs_pair.v in which the east copy takes west_rst_n, as in a pair
that ties both copies to one main reset.

    python3 tests/cases/pair_reset_bad.py tests/cases/sgs_pair.v /tmp/sgs_pair_bad.v
    make pair-timing PAIR_NETLIST=/tmp/sgs_pair_bad.v PAIR_CORNERS=ss     (must fail)
"""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
if text.count(".rst_n(east_rst_n)") != 1:
    sys.exit("pair_reset_bad: the east copy's rst_n connection was not found once")
open(target, "w").write(text.replace(".rst_n(east_rst_n)", ".rst_n(west_rst_n)"))
print("pair_reset_bad: the east copy now takes west_rst_n")
