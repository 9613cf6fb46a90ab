#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 8
SCAN_MASTER = re.compile(r"^SDFH")
FLOP_MASTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CHAIN_HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
RESULT = re.compile(r"^chain (\d+) length (\d+): (PASS|FAIL)\b.*$")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+[munpf]?s\)$")
# the SRAM inputs carry shifted data, so the fakeram models can see a write to an unknown address
MACRO_WARNING = re.compile(r"^warning: ce_in=1, we_in is [01x], addr_in = \S+ in fakeram_256x(64|128)$")


def fail(message):
    print(f"scan-shift: FAIL, {message}")
    sys.exit(1)


def run(step, command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{step} ran past {timeout} s ({log})")
        except FileNotFoundError:
            fail(f"{step} needs {command[0]}, which is not installed")
    print(f"scan-shift: {step} {time.monotonic() - start:.1f} s")
    if code != 0:
        with open(log) as output:
            tail = output.read().splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{step} exited with {code} ({log})")


def read_chains(path):
    chains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            header = CHAIN_HEADER.match(line)
            if header:
                index, scan_in, scan_out, length = map(int, header.groups())
                if not index == scan_in == scan_out == len(chains):
                    fail(f"{path}:{number}: chain {index} out of order or on other ports")
                chains.append((length, []))
            elif re.fullmatch(r"\S+", line) and chains:
                chains[-1][1].append(line)
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
    if len(chains) != CHAINS:
        fail(f"{path} lists {len(chains)} chains, not {CHAINS}")
    for index, (length, names) in enumerate(chains):
        if length != len(names) or length == 0:
            fail(f"{path}: chain {index} is given length {length} but lists {len(names)} flops")
    return [names for length, names in chains]


# the database escapes brackets in names, and the netlist writes such names as escaped identifiers
def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_]\w*", plain):
        return plain
    return "\\" + plain + " "


def write_chains(path, chains, margin):
    offsets = []
    total = 0
    for names in chains:
        offsets.append(total)
        total += len(names)
    lines = [
        f"localparam int MAX_LENGTH = {max(len(names) for names in chains)};",
        f"localparam int MARGIN = {margin};",
        "",
        "function automatic int chain_length(int c);",
        "  case (c)",
    ]
    lines += [f"    {index}: return {len(names)};" for index, names in enumerate(chains)]
    lines += ["    default: return 0;", "  endcase", "endfunction", ""]
    lines += ["function automatic int chain_offset(int c);", "  case (c)"]
    lines += [f"    {index}: return {offset};" for index, offset in enumerate(offsets)]
    lines += ["    default: return 0;", "  endcase", "endfunction", ""]
    lines += ["function automatic string flop_name(int c, int k);", "  case (chain_offset(c) + k - 1)"]
    position = 0
    for names in chains:
        for name in names:
            quoted = name.replace("\\", "\\\\").replace('"', '\\"')
            lines.append(f'    {position}: return "{quoted}";')
            position += 1
    lines += ['    default: return "";', "  endcase", "endfunction", ""]
    lines.append(f"wire [{total - 1}:0] flop_state;")
    position = 0
    for names in chains:
        for name in names:
            lines.append(f"assign flop_state[{position}] = dut.{verilog_name(name)}.QN;")
            position += 1
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="scanned database, exported with openroad")
    source.add_argument("--netlist", help="scanned netlist, used as it stands")
    parser.add_argument("--chains", required=True, help="chain list written by the scan stage")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    kit = os.path.join(flow_home, "platforms", "asap7", "verilog")
    cells = os.path.join(kit, "stdcell")
    os.makedirs(args.work, exist_ok=True)
    for path in [args.odb or args.netlist, args.chains, args.bench]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    chains = read_chains(args.chains)
    print("scan-shift: lengths " + " ".join(str(len(names)) for names in chains))

    # netlist
    netlist = args.netlist
    if args.odb:
        netlist = os.path.join(args.work, "sgs_scan.v")
        script = os.path.join(args.work, "export.tcl")
        with open(script, "w") as output:
            output.write(f"read_db {os.path.abspath(args.odb)}\nwrite_verilog {os.path.abspath(netlist)}\n")
        if os.path.exists(netlist):
            os.remove(netlist)
        run("export", ["openroad", "-exit", "-no_init", "-threads", "1", script],
            os.path.join(args.work, "export.log"), 300)
    with open(netlist) as source_file:
        text = source_file.read()

    # the kit models only the RVT flavour, and the LVT and SLVT cells share its function
    text, renamed = re.subn(r"\b(\w+_ASAP7_75t)_(L|SL)\b", r"\1_R", text)
    simulated = os.path.join(args.work, "sgs_scan_rvt.v")
    with open(simulated, "w") as output:
        output.write(text)

    # every flop is on exactly one chain and in the listed order
    flops = {}
    for master, name in INSTANCE.findall(text):
        if FLOP_MASTER.match(master):
            flops[name.strip().lstrip("\\")] = master
    listed = [name.replace("\\", "") for names in chains for name in names]
    if len(set(listed)) != len(listed):
        fail(f"{args.chains} lists a flop twice")
    missing = [name for name in listed if not SCAN_MASTER.match(flops.get(name, ""))]
    if missing:
        fail(f"{len(missing)} listed flops are not scan flops in the netlist, first {missing[0]}")
    unlisted = sorted(set(flops) - set(listed))
    if unlisted:
        fail(f"{len(unlisted)} flops are on no chain, first {unlisted[0]} ({flops[unlisted[0]]})")
    print(f"scan-shift: {len(flops)} flops, {renamed} cell names mapped to RVT")

    # models
    # a zero-delay QN lets a flop behind a clock gate take its neighbour's new value
    # in the same edge, so every flop output gets 10 ps
    with open(os.path.join(cells, "asap7sc7p5t_SEQ_RVT_TT_220101.v")) as source_file:
        sequential, delayed = re.subn(r"\bbuf \(QN, int_fwire_IQN\);", "buf #0.01 (QN, int_fwire_IQN);",
                                      source_file.read())
    if delayed == 0:
        fail("no flop output found to delay in the sequential cell models")
    models = [os.path.join(args.work, "asap7sc7p5t_SEQ_RVT_TT_220101.v")]
    with open(models[0], "w") as output:
        output.write(sequential)

    # icarus rejects the edge-sensitive paths in the fakeram specify blocks, which hold only zero delays
    for macro in ["fakeram_256x128", "fakeram_256x64"]:
        with open(os.path.join(kit, macro + ".v")) as source_file:
            model = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", source_file.read(), flags=re.M | re.S)
        models.append(os.path.join(args.work, macro + ".v"))
        with open(models[-1], "w") as output:
            output.write(model)
    for name in ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                 "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]:
        models.append(os.path.join(cells, name))

    # build and run
    write_chains(os.path.join(args.work, "scan_shift_chains.svh"), chains, args.margin)
    image = os.path.join(args.work, "scan_shift.vvp")
    if os.path.exists(image):
        os.remove(image)
    run("compile", ["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", args.work, "-o", image,
                    args.bench, *models, simulated], os.path.join(args.work, "compile.log"), args.timeout)
    log = os.path.join(args.work, "shift.log")
    run("simulation", ["vvp", "-n", image], log, args.timeout)

    # every line of the log must be a chain result, the summary or the finish notice
    results = {}
    summary = None
    with open(log) as output:
        for line in output.read().splitlines():
            result = RESULT.match(line)
            if result:
                print(line)
                index = int(result.group(1))
                if index in results or int(result.group(2)) != len(chains[index]):
                    fail(f"unexpected result line '{line}'")
                results[index] = result.group(3)
            elif line in ["SCAN SHIFT PASS", "SCAN SHIFT FAIL"]:
                summary = line
            elif not FINISH.match(line) and not MACRO_WARNING.match(line):
                fail(f"unexpected line in {log}: '{line}'")
    if sorted(results) != list(range(CHAINS)):
        fail(f"{log} holds results for {len(results)} of {CHAINS} chains")
    if summary != "SCAN SHIFT PASS" or any(value != "PASS" for value in results.values()):
        fail(f"{sum(value != 'PASS' for value in results.values())} of {CHAINS} chains")
    print("scan-shift: PASS")


if __name__ == "__main__":
    main()
