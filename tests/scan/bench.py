#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"scan bench: {message}")


def read_ports(path, module):
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\s*\(", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                ports[name] = (direction, width)
    if not ports:
        fail(f"no ports of module {module} in {path}")
    return ports


# clocks and case values of the shift constraints
def read_shift_sdc(path):
    clocks = []
    constants = {}
    with open(path) as sdc:
        for line in sdc:
            line = line.split("#", 1)[0]
            match = re.match(r"\s*create_clock\b.*-period\s+(\S+).*\[get_ports\s+\{?(\w+)\}?\]", line)
            if match:
                clocks.append((match.group(2), float(match.group(1))))
                continue
            match = re.match(r"\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", line)
            if match:
                constants[match.group(2)] = match.group(1)
    if not clocks:
        fail(f"no create_clock on a port in {path}")
    return clocks, constants


# "  chain K: DOMAIN, N flops" lines and the "scan chains: C, flops: F" summary of the stitch step, and
# "  through K: N flop(s) added" lines with their "scan chains through blocks: T" summary where a chain through a
# block gains flops of this level at its ends
def read_stitch_log(path, offset):
    lengths = {}
    added = {}
    summary = None
    through = None
    with open(path) as log:
        for line in log:
            match = re.match(r"\s+chain (\d+): (\S+), (\d+) flops$", line.rstrip())
            if match:
                lengths[int(match.group(1)) + offset] = int(match.group(3))
                continue
            match = re.match(r"\s+through (\d+): (\d+) flops? added, .*$", line.rstrip())
            if match:
                added[int(match.group(1))] = int(match.group(2))
                continue
            match = re.match(r"scan chains through blocks: (\d+)$", line.rstrip())
            if match:
                through = int(match.group(1))
                continue
            match = re.match(r"scan chains: (\d+), flops: (\d+), longest chain: (\d+)$", line.rstrip())
            if match:
                summary = tuple(int(value) for value in match.groups())
    if summary is None:
        fail(f"no scan chain summary in {path}")
    chains, flops, longest = summary
    if len(lengths) != chains or sum(lengths.values()) != flops or max(lengths.values()) != longest:
        fail(f"{path}: {len(lengths)} chain lines of {sum(lengths.values())} flops do not add up to the summary "
             f"of {chains} chains and {flops} flops")
    if added and through != len(added):
        fail(f"{path}: {len(added)} chains through blocks, but the summary gives {through}")
    return lengths, added


# "scan chain K: N flops added ..." lines of an ECO's log
def read_added(path):
    added = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"scan chain (\d+): (\d+) flops? added\b", line)
            if match:
                chain = int(match.group(1))
                added[chain] = added.get(chain, 0) + int(match.group(2))
    if not added:
        fail(f"{path} adds no flops to a chain")
    return added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--resets", default="", help="active-low resets held high")
    parser.add_argument("--chains", action="append", required=True, metavar="LOG:OFFSET")
    parser.add_argument("--added", action="append", default=[], metavar="LOG",
                        help="log of an ECO that added flops to chains")
    parser.add_argument("--window", type=int, default=64)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.level)
    clocks, constants = read_shift_sdc(args.sdc)
    periods = {period for _, period in clocks}
    if len(periods) != 1:
        fail(f"shift clocks of different periods: {clocks}")

    lengths = {}
    added = {}
    for item in args.chains:
        path, offset = item.rsplit(":", 1)
        chain_lengths, chain_added = read_stitch_log(path, int(offset))
        added.update(chain_added)
        for chain, length in chain_lengths.items():
            if chain in lengths:
                fail(f"chain {chain} is given twice")
            lengths[chain] = length
    for path in args.added:
        for chain, flops in read_added(path).items():
            added[chain] = added.get(chain, 0) + flops
    for chain, flops in added.items():
        if chain not in lengths:
            fail(f"flops are added to chain {chain}, which no stitch log gives")
        lengths[chain] += flops

    for name in ("scan_in", "scan_out"):
        if name not in ports:
            fail(f"{args.level} has no port {name}")
    count = ports["scan_in"][1]
    if ports["scan_out"][1] != count or sorted(lengths) != list(range(count)):
        fail(f"{count} scan ports, but the stitch logs give chains {min(lengths)} to {max(lengths)} "
             f"({len(lengths)} in all)")
    if count > 256:
        fail("the chain marker holds 8 bits")

    connections = []
    clock_names = {name for name, _ in clocks}
    resets = set(args.resets.split())
    for name, (direction, width) in ports.items():
        if direction != "input":
            value = "scan_out" if name == "scan_out" else ""
        elif name in clock_names:
            value = "clock"
        elif name in constants:
            value = f"1'b{constants[name]}"
        elif name in resets:
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    missing = (clock_names | set(constants)) - set(ports)
    if missing:
        fail(f"the shift constraints name ports that {args.level} lacks: {sorted(missing)}")

    clocks_needed = max(lengths.values()) + 2 * args.window
    with open(f"{args.out}/scan_chains.svh", "w") as header:
        header.write(f"localparam int CHAINS = {count};\n")
        header.write(f"localparam int WINDOW = {args.window};\n")
        header.write(f"localparam int CLOCKS = {clocks_needed};\n")
        # the constraints give time in picoseconds, as the kit's libraries do
        header.write(f"localparam real HALF_PERIOD = {periods.pop() / 2000.0};\n")
        header.write("localparam int LENGTHS [CHAINS] = '{" +
                     ", ".join(str(lengths[chain]) for chain in range(count)) + "};\n")
    with open(f"{args.out}/scan_dut.svh", "w") as instance:
        instance.write(f"  {args.level} dut (\n" + ",\n".join(connections) + "\n  );\n")
    print(f"bench: {args.level}, {count} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
          f"{clocks_needed} clocks, clocks {' '.join(sorted(clock_names))}, held "
          + " ".join(f"{name}={value}" for name, value in sorted(constants.items()))
          + "".join(f" {name}=1" for name in sorted(resets & set(ports))))


if __name__ == "__main__":
    main()
