# Scan shift bench for a routed netlist: every chain of the flow's list is shifted at 25 MHz on all clock
# ports with scan_mode and scan_en high, and must return a random pattern exactly its length later.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the level's routed netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--chains", required=True, help="the level's own chains, as the stitching lists them")
parser.add_argument("--block-chains", help="chains of a hardened block placed inside the level")
parser.add_argument("--copies", type=int, default=0, help="copies of that block, whose chains come first")
parser.add_argument("--clock", action="append", required=True, help="a clock port, run at 25 MHz")
parser.add_argument("--high", action="append", default=[], help="an input held at 1, the rest are 0")
parser.add_argument("--extra", type=int, default=64, help="pattern bits checked after each chain's length")
parser.add_argument("--bench", required=True)
args = parser.parse_args()


def chains_of(path):
    found = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"chain (\d+) clock (\S+) flops (\d+)", line)
            if match:
                found[int(match.group(1))] = int(match.group(3))
    if not found:
        sys.exit(f"no chains listed in {path}")
    return found


# Chain lengths by scan port: the block's copies take the first indices, each copy in its own group
lengths = {}
if args.block_chains:
    block = chains_of(args.block_chains)
    for copy in range(args.copies):
        for index, length in block.items():
            lengths[copy * len(block) + index] = length
for index, length in chains_of(args.chains).items():
    if index in lengths:
        sys.exit(f"chain {index} is listed twice")
    lengths[index] = length

# Ports of the top module, from its header declarations
with open(args.netlist) as file:
    text = file.read()
match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(args.top), text, re.S | re.M)
if not match:
    sys.exit(f"no module {args.top} in {args.netlist}")
ports = []
for declaration in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                               match.group(2), re.M):
    direction, _, msb, lsb, names = declaration.groups()
    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
    for name in names.split(","):
        ports.append((direction, name.strip(), width, msb, lsb))
names = {port[1]: port for port in ports}
for name in args.clock + args.high + ["scan_in", "scan_out"]:
    if name not in names:
        sys.exit(f"{args.top} has no port {name}")
chains = names["scan_in"][2]
if sorted(lengths) != list(range(chains)):
    sys.exit(f"{args.top} has {chains} scan ports, but the chains listed are {sorted(lengths)}")

longest = max(lengths.values())
cycles = longest + args.extra
lines = [
    "`timescale 1ns/1ps",
    "module scan_shift_tb;",
]
for direction, name, width, msb, lsb in ports:
    vector = f"[{msb}:{lsb}] " if msb is not None else ""
    if direction == "input":
        value = "{%d{1'b%s}}" % (width, "1" if name in args.high else "0")
        if name in args.clock:
            value = "1'b0"
        elif name == "scan_in":
            # Unknown until the pattern starts, so that a chain's output is unknown up to its length
            value = "{%d{1'bx}}" % width
        lines.append(f"  reg {vector}{name} = {value};")
    else:
        lines.append(f"  wire {vector}{name};")
connections = ",\n".join(f"    .{name}({name})" for _, name, *_ in ports)
lines += [f"  {args.top} dut (", connections, "  );", ""]
lines += [f"  always #20 {clock} = ~{clock};" for clock in args.clock]
lines += [
    "",
    f"  localparam integer CHAINS = {chains};",
    f"  localparam integer CYCLES = {cycles};",
    f"  localparam integer EXTRA = {args.extra};",
    "  integer length [0:CHAINS-1];",
    "  reg [CYCLES-1:0] pattern [0:CHAINS-1];",
    "  integer chain, cycle, bad, first_bad;",
    "  integer failed;",
    "  reg [CHAINS-1:0] seen [0:CYCLES-1];",
    "",
    "  initial begin",
]
lines += [f"    length[{index}] = {length};" for index, length in sorted(lengths.items())]
lines += [
    "    for (chain = 0; chain < CHAINS; chain = chain + 1)",
    "      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)",
    "        pattern[chain][cycle] = $random;",
    "",
    "    // The scan input changes on the falling edge, and the output is read just before it",
    "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
    f"      @(negedge {args.clock[0]});",
    "      seen[cycle] = scan_out;",
    "      for (chain = 0; chain < CHAINS; chain = chain + 1)",
    "        scan_in[chain] = pattern[chain][cycle];",
    "    end",
    "",
    "    // After exactly its length, each chain gives back the pattern, and before that its first state",
    "    failed = 0;",
    "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
    "      bad = 0;",
    "      first_bad = -1;",
    "      for (cycle = length[chain]; cycle < length[chain] + EXTRA; cycle = cycle + 1)",
    "        if (seen[cycle][chain] !== pattern[chain][cycle - length[chain]]) begin",
    "          bad = bad + 1;",
    "          if (first_bad < 0) first_bad = cycle;",
    "        end",
    "      if (seen[length[chain] - 1][chain] !== 1'bx) begin",
    "        bad = bad + 1;",
    "        $display(\"chain %0d: known output one cycle before its length, so the chain is shorter\", chain);",
    "      end",
    "      if (bad != 0) failed = failed + 1;",
    "      if (bad != 0)",
    "        $display(\"chain %0d length %0d: FAIL, %0d of %0d bits wrong, the first at cycle %0d\", chain, length[chain],",
    "                 bad, EXTRA, first_bad);",
    "      else",
    "        $display(\"chain %0d length %0d: pass\", chain, length[chain]);",
    "    end",
    "    $display(\"%0d of %0d chains failed\", failed, CHAINS);",
    "    if (failed) $display(\"SCAN FAIL\");",
    "    else $display(\"SCAN PASS\");",
    "    $finish;",
    "  end",
    "endmodule",
]
with open(args.bench, "w") as file:
    file.write("\n".join(lines) + "\n")
