#!/usr/bin/env python3
"""Clock ECO of the routed top: from the trees as sign-off's extraction times them (clock_dump.tcl),
the delay cells to take out, to change or to add so that every flop and SRAM clock pin, and every flop
inside the partitions, lands in the specification's window of insertion delay.

The window is 4.4 to 5.0 ns with the 5% derates, so 4.632 to 4.762 ns nominal. Delay is taken out as
high up the tree as all the sinks below can spare it, and added as high up as all of them need it;
where the latest sink under a delay cell is late and no cell below it could make up for that, the cell
goes out and the early branches below are padded again.

The partitions' flops sit behind their clock pin by the partition's own tree, which its slow view gives
as min_clock_tree_path and max_clock_tree_path against the slew at the pin.

With the flat clock report of the same layout (clock_report.tcl, which times the partitions' own
netlists and wires), each partition's flops are taken where that report finds them; the view alone
read them up to 75 ps early. The window counts from the clock port, so the port's own arrival, which
that report gives (the delay of the driving cell in the constraints), is taken off every arrival of the
dump. Without the report the arrivals stay counted from the clock edge.

A cell that the round before changed or put in is not changed or taken out again, so that a branch
that one size puts just late and the other just early is mended below it, not flipped back and forth
(PREVIOUS names that round's decisions, PREVIOUS_INSERTED the cells that it put in).

A delay cell never drives a register, SRAM or partition clock pin, whose slew limit its slow edge would
break: in front of such a pin the last cell is a buffer, and a delay cell there changes only into one.

Where the dump timed each tree cell in the other sizes or lengths (WHATIF), those changes are taken
as timed; else they are estimated from the delays measured on like loads.

Usage: clock_decide.py DUMP LIBERTY DECISIONS SUMMARY [FLAT_CLOCK_REPORT]
"""
import bisect
import math
import os
import re
import statistics
import sys

DERATE = 1.05                  # late derate: the dump's arrivals carry it
WINDOW = (4.4 / 0.95, 5.0 / 1.05)
AIM = 4.705                    # latest sink of every branch, nominal
CEILING = 4.745                # no padding takes a sink past this
LOW = 4.648                    # earliest sink, nominal: below this a branch is padded
TOLERANCE = 0.005
PADS = ["sg13g2_dlygate4sd3_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd1_1", "sg13g2_buf_4", "sg13g2_buf_1"]
# A delay cell may change into another one of these only: their delay is mostly their own, where a
# buffer's follows its load, and a buffer made larger was seen to come out faster on a long wire
DELAY_CELLS = ["sg13g2_dlygate4sd3_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd1_1"]
# The cells that may drive a sink's clock pin
# A single-drive buffer put in front of an SRAM's clock pin was legalized far from it and gave the
# pin a 1.2 ns edge (run top-24), so only the four-drive buffer serves there
SINK_DRIVERS = ["sg13g2_buf_4"]
# Delays at the slow corner driving one clock buffer, used until the dump measures them
DEFAULT_DELAY = {"sg13g2_dlygate4sd3_1": 0.570, "sg13g2_dlygate4sd2_1": 0.270, "sg13g2_dlygate4sd1_1": 0.195,
                 "sg13g2_buf_4": 0.124, "sg13g2_buf_1": 0.090}


def liberty_tables(path):
    """min and max clock tree path of the partition's clock pin against input slew"""
    text = open(path).read()
    indices = {}
    for name, index in re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text):
        indices[name] = [float(v) for v in index.split(",")]
    tables = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(r"timing_type : %s;\s*cell_rise\((\w+)\) \{[^}]*?values\(\"([^\"]+)\"\)" % kind, text)
        if not match:
            sys.exit("clock_decide: no %s in %s" % (kind, path))
        tables[kind] = (indices[match.group(1)], [float(v) for v in match.group(2).split(",")])
    return tables


def lookup(table, slew):
    index, values = table
    if slew <= index[0]:
        return values[0]
    if slew >= index[-1]:
        k = len(index) - 2
    else:
        k = bisect.bisect_right(index, slew) - 1
    x0, x1 = index[k], index[k + 1]
    return values[k] + (values[k + 1] - values[k]) * (slew - x0) / (x1 - x0)


class Node:
    def __init__(self, name, cell, pin, arrival, output, slew, x, y, driver):
        self.name, self.cell, self.pin, self.driver = name, cell, pin, driver
        self.arrival = arrival / DERATE
        self.output = None if output is None else output / DERATE
        self.slew, self.x, self.y = slew, x, y
        self.children = []
        self.early = self.late = None     # sinks below, nominal, as they stand

    def is_pad(self):
        # A pad that a round made larger than the pad kinds stays a pad, so that it can still come out
        # once its branch runs late (run top-42: two such buf_8 held 16 sinks 40 ps past the window)
        return self.name.startswith("clock_pad") and self.output is not None

    def delay(self):
        return self.output - self.arrival


def main():
    dump, liberty, decisions_path, summary_path = sys.argv[1:5]
    flat = sys.argv[5] if len(sys.argv) > 5 else None
    tables = liberty_tables(liberty)
    nodes = {}
    roots = {"clk_core": [], "clk_ring": []}
    rows = [line.rstrip("\n").split("\t") for line in open(dump)]
    header = rows[0]
    if header != ["driver", "load", "pin", "cell", "arrival", "output_arrival", "slew", "x", "y"]:
        sys.exit("clock_decide: unexpected header in %s" % dump)
    for driver, load, pin, cell, arrival, output, slew, x, y in rows[1:]:
        if cell == "sg13g2_antennanp":
            continue
        if arrival in ("", "NaN"):
            sys.exit("clock_decide: no arrival at %s" % pin)
        node = Node(load, cell, pin, float(arrival), float(output) if output else None, float(slew),
                    float(x), float(y), driver)
        nodes[pin] = node
        if driver in roots:
            roots[driver].append(node)
    by_instance = {n.name: n for n in nodes.values() if n.output is not None}
    for node in nodes.values():
        if node.driver in by_instance:
            by_instance[node.driver].children.append(node)
        elif node.driver not in roots:
            sys.exit("clock_decide: %s hangs on %s, which is no tree cell" % (node.pin, node.driver))

    # Arrivals from the clock port
    if flat:
        ports = {}
        for line in open(flat):
            m = re.match(r"(clk_core|clk_ring) port arrival late (-?[\d.]+) ns, early (-?[\d.]+) ns", line)
            if m:
                ports[m.group(1)] = float(m.group(2)) / DERATE
        if set(ports) != set(roots):
            sys.exit("clock_decide: %s gives the port arrival of %s, not of both clocks" % (flat, sorted(ports)))

        def from_port(node, offset):
            node.arrival -= offset
            if node.output is not None:
                node.output -= offset
            for child in node.children:
                from_port(child, offset)

        for clock in roots:
            for node in roots[clock]:
                from_port(node, ports[clock])

    # Measured delays of the delay cells, by kind
    delay = dict(DEFAULT_DELAY)
    for cell in PADS:
        measured = [n.delay() for n in by_instance.values() if n.is_pad() and n.cell == cell]
        if len(measured) >= 3:
            delay[cell] = statistics.median(measured)

    # A delay cell's delay follows what it drives: measured by the kind of its one load where the dump
    # has at least two such, else by its kind
    context = {}
    for n in by_instance.values():
        if n.is_pad() and len(n.children) == 1:
            context.setdefault((n.cell, n.children[0].cell), []).append(n.delay())

    def delay_into(cell, load):
        found = context.get((cell, load), [])
        return statistics.median(found) if len(found) >= 2 else delay[cell]

    # Sinks as they stand, with the partitions' own trees
    def view_times(node):
        return (node.arrival + lookup(tables["min_clock_tree_path"], node.slew),
                node.arrival + lookup(tables["max_clock_tree_path"], node.slew))

    # The flat report's early minimum and late maximum of each partition's flops, nominal
    correction = {}
    if flat:
        for line in open(flat):
            m = re.match(r"G(\d)\s+\d+\s+\d+\s+([\d.]+)\s+([\d.]+)\s", line)
            if m:
                pin = "u_part%s/clk" % m.group(1)
                if pin not in nodes:
                    sys.exit("clock_decide: the flat report names G%s, which has no pin %s" % (m.group(1), pin))
                early, late = view_times(nodes[pin])
                correction[pin] = (float(m.group(2)) / 0.95 - early, float(m.group(3)) / 1.05 - late)
        if len(correction) != 4:
            sys.exit("clock_decide: %s gives %d partitions, not 4" % (flat, len(correction)))

    def sink_times(node):
        if node.pin.endswith("/clk") and node.cell == "rwv_part":
            early, late = view_times(node)
            de, dl = correction.get(node.pin, (0.0, 0.0))
            return early + de, late + dl
        return node.arrival, node.arrival

    def measure(node):
        if node.output is None:
            node.early, node.late = sink_times(node)
        else:
            if not node.children:
                sys.exit("clock_decide: tree cell %s drives no sink" % node.name)
            for child in node.children:
                measure(child)
            node.early = min(c.early for c in node.children)
            node.late = max(c.late for c in node.children)

    def mark(node, clock, gate):
        """the clock and the clock gate that each node stands behind"""
        if "lgcp" in node.cell:
            gate = node.name
        node.clock, node.gate = clock, gate
        for child in node.children:
            mark(child, clock, gate)

    for clock in roots:
        for node in roots[clock]:
            measure(node)
            mark(node, clock, "")

    # What each tree buffer and delay cell gives in another size or length, timed on the same extraction
    # by clock_dump.tcl (WHATIF)
    whatif = {}
    if os.environ.get("WHATIF"):
        rows = [line.rstrip("\n").split("\t") for line in open(os.environ["WHATIF"])]
        if rows[0] != ["cell", "kind", "change"]:
            sys.exit("clock_decide: unexpected header in %s" % os.environ["WHATIF"])
        for cell, kind, change in rows[1:]:
            whatif.setdefault(cell, {})[kind] = float(change)

    decisions = []
    changed = set()            # cells that go or change: not changed again in this round
    previous = os.environ.get("PREVIOUS", "")
    if previous and os.path.exists(previous):
        for line in open(previous):
            words = line.rstrip("\n").split("\t")
            if words[0] == "swap":
                changed.add(words[1])
    inserted = os.environ.get("PREVIOUS_INSERTED", "")
    if inserted and os.path.exists(inserted):
        changed.update(line.strip() for line in open(inserted) if line.strip())
    held = set(changed)
    added = [0]
    MIDDLE = (WINDOW[0] + WINDOW[1]) / 2
    KEEP = 0.004               # a branch inside the window by this much is left as it stands
    ROOM = 0.012               # a change must leave this much on both sides, for what it misjudges
    BUFFERS = ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
    LIGHT = {"sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2",
             "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"}

    def weak_for(node, other):
        """a single-drive buffer behind more than two sinks: at the typical corner their clock pins came
        out at up to 159 ps, over the limit of 150 (run top-23)"""
        sinks = sum(1 for c in node.children if c.output is None)
        return other == "sg13g2_buf_1" and sinks > 2

    def by_pin_is_sink(node):
        """a delay cell that drives one clock pin of a register, SRAM or partition"""
        return len(node.children) == 1 and node.children[0].output is None

    def chain_delay(cells, load):
        """cells in front of a load, the last one driving it"""
        total = 0.0
        for k, cell in enumerate(cells):
            total += delay_into(cell, cells[k + 1] if k + 1 < len(cells) else load)
        return total

    def insertions(load, cap, sink=False):
        """sets of up to three delay cells in front of load, with their delays, up to cap; in front of a
        sink the last one is a buffer (PADS lists the buffers last)"""
        found = {}
        count = len(PADS)
        for a in range(count):
            for b in range(a, count + 1):
                for c in range(b, count + 1):
                    chosen = tuple(PADS[i] for i in (a, b, c) if i < count)
                    if sink and chosen[-1] not in SINK_DRIVERS:
                        continue
                    total = chain_delay(list(chosen), load)
                    if total <= cap:
                        found[chosen] = total
        return found

    def options_at(child, lowest, highest):
        """changes at child that keep its sinks between lowest and highest shift: (shift, decision)"""
        options = []
        for cells, total in insertions(child.cell, highest, child.output is None).items():
            if total >= lowest:
                options.append((total, ("insert", child.pin, cells)))
        if child.is_pad() and child.name not in changed:
            d = child.delay()
            if -d >= lowest:
                options.append((-d, ("remove", child.name)))
            load = child.children[0].cell if len(child.children) == 1 else None
            if child.name not in whatif:
                kinds = list(DELAY_CELLS) if child.cell in DELAY_CELLS else []
                if load is not None and by_pin_is_sink(child):
                    kinds = [k for k in SINK_DRIVERS]
                if child.cell in ("sg13g2_buf_1", "sg13g2_buf_4") and load is not None:
                    kinds += ["sg13g2_buf_1", "sg13g2_buf_4"]
                for other in kinds:
                    if other == child.cell or weak_for(child, other):
                        continue
                    change = delay_into(other, load) - delay_into(child.cell, load)
                    if lowest <= change <= highest:
                        options.append((change, ("swap", child.name, other)))
        if child.name in whatif and child.name not in changed:
            # timed: a buffer of the tree or a delay cell in another size or length
            for other, change in whatif[child.name].items():
                if by_pin_is_sink(child) and other in DELAY_CELLS or weak_for(child, other):
                    continue
                if lowest <= change <= highest:
                    options.append((change, ("swap", child.name, other)))
        if child.cell == "rwv_part":
            driver = by_instance.get(child.driver)
            if driver is not None and driver.name in whatif and driver.name not in changed:
                for other, change in whatif[driver.name].items():
                    if weak_for(driver, other):
                        continue
                    if lowest <= change <= highest:
                        options.append((change, ("swap", driver.name, other)))
            elif driver is not None and driver.cell in BUFFERS and driver.name not in changed:
                k = BUFFERS.index(driver.cell)
                # one size smaller comes later, larger earlier: measured in the next round
                # (buf_16 to buf_8 was measured at 70 ps on these branches)
                for step in (-2, -1, 1, 2):
                    change = -0.07 * step
                    if 0 <= k + step < len(BUFFERS) and lowest <= change <= highest:
                        options.append((change, ("swap", driver.name, BUFFERS[k + step])))
        return options

    # Tree cells that drive flops or SRAMs, with the mean arrival there
    leaves = []
    for n in by_instance.values():
        sinks = [c for c in n.children if c.output is None and c.cell not in ("rwv_part",)]
        if sinks and len(sinks) == len(n.children):
            n.sink_arrival = statistics.mean(c.arrival for c in sinks)
            leaves.append(n)

    def center(node, extra):
        """each load of node whose sinks leave the window: the whole branch moved by one change if its
        spread fits the window, else its own loads, each on its own"""
        for child in node.children:
            early, late = child.early + extra, child.late + extra
            child.extra = extra
            if early >= WINDOW[0] + KEEP and late <= WINDOW[1] - KEEP:
                set_extra(child, extra)
                continue
            if late - early <= WINDOW[1] - WINDOW[0] - 2 * ROOM:
                want = MIDDLE - (early + late) / 2
                # a change that leaves room for what it misjudges, else one that lands just inside,
                # else one that at least goes part of the way without passing the other side
                for room in (ROOM, ROOM / 3):
                    lowest, highest = WINDOW[0] + room - early, WINDOW[1] - room - late
                    options = options_at(child, lowest, highest)
                    if options:
                        break
                if not options:
                    if late > WINDOW[1]:
                        options = [o for o in options_at(child, WINDOW[0] - early, 0.0) if o[0] < 0]
                    elif early < WINDOW[0]:
                        options = [o for o in options_at(child, 0.0, WINDOW[1] - late) if o[0] > 0]
                if options:
                    shift, action = min(options, key=lambda o: (abs(o[0] - want), len(o[1][2]) if o[1][0] == "insert" else 0))
                    if action[0] == "move":
                        decisions.append("\t".join(action))
                        leaf = by_instance[action[2]]
                        leaf.children.append(child)
                        leaf.taken = getattr(leaf, "taken", 0) + 1
                        here = by_instance[child.driver]
                        here.children = [c for c in here.children if c is not child]
                    elif action[0] == "insert":
                        decisions.append("insert\t%s\t%s" % (action[1], "\t".join(action[2])))
                        added[0] += len(action[2])
                    else:
                        decisions.append("\t".join(action))
                        changed.add(action[1])
                    child.extra = extra + shift
                    set_extra(child, extra + shift)
                    continue
            if child.output is not None:
                before = len(decisions)
                center(child, extra)
                # A late branch that nothing below could pull in loses its pad even where the estimate
                # puts it early, since an early branch can be padded again in the next round. At the
                # far end of a long wire a pad's removal gains less than its own delay, because its
                # load then takes the wire's slow edge (run top-46: 0.21 ns foreseen, 0.06 ns measured).
                # A branch with a cell that the round before changed waits for that to be measured.
                if len(decisions) == before and late > WINDOW[1] and child.is_pad() and child.name not in changed \
                        and not holds(child):
                    decisions.append("remove\t%s" % child.name)
                    changed.add(child.name)
                    set_extra(child, extra - child.delay())

    def holds(node):
        """a cell at or below node that the round before changed or put in"""
        return node.name in held or any(holds(c) for c in node.children if c.output is not None)

    def set_extra(node, extra):
        for child in node.children:
            child.extra = extra
            if child.output is not None:
                set_extra(child, extra)

    # Coarse rounds, while some sink lies far outside: delay taken out of late branches as high up as
    # all their sinks can spare it, or, where no cell below could make up for it, out of the cell that
    # they share, and then the early branches padded again, each as high up as all its sinks need it
    def spare_below(node, shift):
        """the most that the delay cells below node can take out for its late sinks"""
        worst = math.inf
        for child in node.children:
            if child.late + shift <= CEILING:
                continue
            own = child.delay() if child.is_pad() else 0.0
            below = spare_below(child, shift) if child.output is not None else 0.0
            worst = min(worst, own + below)
        return 0.0 if worst is math.inf else worst

    def take_out(node, shift):
        for child in node.children:
            s = shift
            if child.is_pad() and child.late + shift > CEILING:
                need = child.late + shift - CEILING - spare_below(child, shift)
                soft = child.early + shift - LOW
                wanted = max(need, min(soft, child.late + shift - AIM))
                if wanted > TOLERANCE:
                    d = child.delay()
                    load = child.children[0].cell if len(child.children) == 1 else None
                    options = [(d, ("remove", child.name))]
                    if child.cell in DELAY_CELLS:
                        for other in (SINK_DRIVERS if by_pin_is_sink(child) else DELAY_CELLS):
                            cut = delay_into(child.cell, load) - delay_into(other, load)
                            if cut > 0:
                                options.append((cut, ("swap", child.name, other)))
                    fit = [o for o in options if o[0] >= need - TOLERANCE] or options
                    cut, action = min(fit, key=lambda o: (abs(o[0] - wanted), -o[0]))
                    decisions.append("\t".join(action))
                    changed.add(child.name)
                    if action[0] == "remove":
                        gone.add(child.name)
                    s = shift - cut
            child.extra = s
            if child.output is not None:
                take_out(child, s)

    def span(node):
        """sinks below node with the changes so far: (early, late)"""
        if node.output is None:
            e, l = sink_times(node)
            return e + node.extra, l + node.extra
        spans = [span(c) for c in node.children]
        return min(x[0] for x in spans), max(x[1] for x in spans)

    def add_extra(node, delta):
        node.extra += delta
        for child in node.children:
            add_extra(child, delta)

    def pad(node):
        for child in node.children:
            if child.name in gone:
                pad(child)
                continue
            early, late = span(child)
            add = 0.0
            if early < LOW and late < AIM - TOLERANCE:
                want, cap = AIM - late, CEILING - late
                options = []
                for cells, total in insertions(child.cell, cap, child.output is None).items():
                    options.append((total, ("insert", child.pin, cells)))
                if child.is_pad() and child.name not in changed and child.cell in DELAY_CELLS:
                    load = child.children[0].cell if len(child.children) == 1 else None
                    for other in (SINK_DRIVERS if by_pin_is_sink(child) else DELAY_CELLS):
                        grow = delay_into(other, load) - delay_into(child.cell, load)
                        if 0 < grow <= cap:
                            options.append((grow, ("swap", child.name, other)))
                if options:
                    add, action = min(options, key=lambda o: abs(want - o[0]))
                    if action[0] == "insert":
                        decisions.append("insert\t%s\t%s" % (action[1], "\t".join(action[2])))
                        added[0] += len(action[2])
                    else:
                        decisions.append("\t".join(action))
                        changed.add(action[1])
            if add:
                add_extra(child, add)
            if child.output is not None and early + add < LOW:
                pad(child)

    gone = set()
    worst = 0.0
    for clock in roots:
        for node in roots[clock]:
            worst = max(worst, node.late - WINDOW[1], WINDOW[0] - node.early)
    coarse = worst > 0.10
    for clock in ("clk_core", "clk_ring"):
        top = Node(clock, "port", clock, 0.0, 0.0, 0.0, 0.0, 0.0, "")
        top.children = roots[clock]
        if coarse:
            take_out(top, 0.0)
            pad(top)
        else:
            center(top, 0.0)

    lines = ["%s round: the furthest sink lies %.3f ns outside the window" % ("coarse" if coarse else "fine", worst)]
    for pin in sorted(correction):
        lines.append("%s: the flat report finds the flops %+.3f (earliest) and %+.3f ns (latest) from the view"
                     % (pin, correction[pin][0], correction[pin][1]))

    # Summary by region: the branch below each clock gate, the ungated branch and clk_ring
    def region_of(path):
        for name in path:
            m = re.search(r"u_gate_(part\d|hist)", name)
            if m:
                return {"hist": "GH"}.get(m.group(1), "G" + m.group(1)[-1])
        return None

    spans = {}

    outside = []

    def walk(node, path, clock, chain=[]):
        for child in node.children:
            p = path + [child.name]
            if child.output is None:
                e0, l0 = sink_times(child)
                e1, l1 = e0 + child.extra, l0 + child.extra
                region = "clk_ring" if clock == "clk_ring" else (region_of(p) or "ungated")
                s = spans.setdefault(region, [math.inf, -math.inf, math.inf, -math.inf, 0])
                s[0], s[1] = min(s[0], e0), max(s[1], l0)
                s[2], s[3] = min(s[2], e1), max(s[3], l1)
                s[4] += 1
                if e1 < WINDOW[0] or l1 > WINDOW[1]:
                    outside.append((e1, l1, child.pin, [(n.name, n.cell, round(n.extra, 3)) for n in chain + [child]]))
            else:
                walk(child, p, clock, chain + [child])

    for clock in ("clk_core", "clk_ring"):
        top = Node(clock, "port", clock, 0.0, 0.0, 0.0, 0.0, 0.0, "")
        top.children = roots[clock]
        walk(top, [], clock)
    lines.append("delay cells (ns, nominal, slow): " + ", ".join("%s %.3f" % (c, delay[c]) for c in PADS))
    lines.append("window nominal %.3f to %.3f ns; latest aimed at %.3f, earliest kept over %.3f"
                 % (WINDOW[0], WINDOW[1], AIM, LOW))
    lines.append("%-9s %6s %15s %15s" % ("region", "sinks", "now", "foreseen"))
    inside = True
    for region in sorted(spans):
        e0, l0, e1, l1, n = spans[region]
        lines.append("%-9s %6d %7.3f %7.3f %7.3f %7.3f" % (region, n, e0, l0, e1, l1))
        inside &= e1 >= WINDOW[0] and l1 <= WINDOW[1]
    counts = {}
    for d in decisions:
        counts[d.split("\t")[0]] = counts.get(d.split("\t")[0], 0) + 1
    lines.append("decisions: %s; %d delay cells added" % (
        ", ".join("%s %d" % kv for kv in sorted(counts.items())) or "none", added[0]))
    lines.append("foreseen inside the window: %s" % ("yes" if inside else "no"))
    outside.sort()
    for e1, l1, pin, chain in outside[:3] + outside[-3:]:
        lines.append("outside: %.3f %.3f %s" % (e1, l1, pin))
        for item in chain:
            lines.append("    %s" % (item,))
    lines.append("sinks foreseen outside the window: %d" % len(outside))
    with open(decisions_path, "w") as f:
        f.write("".join(d + "\n" for d in decisions))
    with open(summary_path, "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
