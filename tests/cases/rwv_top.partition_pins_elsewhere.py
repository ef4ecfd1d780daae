# Deliberately bad netlist: a copy of the top's netlist in which u_part2's idle also drives the data
# input of a register of u_rec_merge, and bit 9 of u_part1's reg_rdata that of a register of
# u_ring_node. The connectivity query must fail on exactly these two pin bits.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()


def pin(part, name):
    block = re.search(r"\n\s*rwv_part " + part + r" \((.*?)\n\s*\);", text, re.S)
    if block is None:
        sys.exit(f"{source} has no {part}")
    connection = re.search(r"\." + name + r"\(([^()]*)\)", block.group(1))
    if connection is None:
        sys.exit(f"{source} has no pin {part}.{name}")
    return [bit.strip() for bit in connection.group(1).strip("{} ").split(",")]


def rewire(register, wire):
    global text
    cell = re.search(r"\n\s*sg13g2_\w+ \\" + re.escape(register) + r"\S*\s+\((.*?)\n\s*\);", text, re.S)
    if cell is None:
        sys.exit(f"{source} has no register {register}")
    data = re.search(r"\.D\(([^()]*)\)", cell.group(1))
    start = cell.start(1) + data.start(1)
    text = text[:start] + wire + text[cell.start(1) + data.end(1):]
    print(f"{register}: data input {data.group(1)} replaced by {wire}")


idle = pin("u_part2", "idle")[0]
read_data = pin("u_part1", "reg_rdata")[15 - 9]
rewire("u_rec_merge.turn[0]", idle)
rewire("u_ring_node.cfg_thr_e[0]", read_data)
with open(target, "w") as file:
    file.write(text)
