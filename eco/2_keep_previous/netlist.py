#!/usr/bin/env python3
"""Change 2 (keep the previous bit) as a netlist change: writes the synthesized netlist of the
revision before with the change added by hand, for the late change stage to copy into the routed
database.

Synthesis of the patched RTL rebuilds the transmit read-out, so a copy of its cones replaces
thousands of gates. Here the read-out stays as it is and the change is added beside it:

    valid_h   = valid bit of half h at slot count (0 above SLOTS-1), for each half h
    pin_valid = valid_h of the half that is read
    load      = pin_valid | ~tx_live
    D         = load ? D of the revision before : tx_data

which equals the patched RTL (load when strobe_q & (pin_valid | ~tx_live), then tx_live & bit):
the revision before's D already keeps the register while strobe_q is low and loads tx_live & bit
when it is high; the new multiplexer keeps it as well in a live slot whose valid bit is clear.

Each valid_h is written as a tree over the count: two-way multiplexers under count[5:2], taken
from the top, and four-way multiplexers under count[1:0] at the slots; a branch wholly above
SLOTS-1 is 0 and its multiplexer an AND gate. The read-out of the revision before selects each
half's valid bit already, though in synthesis's own shape: the stage takes those of its nets that
agree with a branch of the tree wherever the branch is seen, and copies only the rest. The
equivalence checker proves the revision's final netlist against the patched RTL.

usage: netlist.py PREVIOUS.v OUT.v
"""
import re
import sys


def fail(message):
    sys.exit(f"netlist.py: {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: netlist.py PREVIOUS.v OUT.v")
    text = open(sys.argv[1]).read()
    if text.count("endmodule") != 1:
        fail("the previous netlist must hold one flat module")

    # instances: master, name, connections
    instance = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    outputs = {}
    blocks = {}
    for match in instance.finditer(text):
        master, name, body = match.group(2), match.group(3), match.group(4)
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        blocks[name] = (match.start(), match.end(), master, pins)
        if master.startswith("sg13g2_df"):
            outputs[name] = pins

    def register(pattern):
        """{groups: (cell, pins)} of the flops whose names match."""
        found = {}
        expression = re.compile(pattern)
        for name, pins in outputs.items():
            match = expression.fullmatch(name)
            if match:
                if "Q" not in pins or not pins["Q"]:
                    fail(f"{name} has no Q")
                found[tuple(int(word) for word in match.groups())] = (name, pins)
        return found

    valid = register(r"\\u_tx\.g_half\[(\d+)\]\.g_slot\[(\d+)\]\.g_parity\[(\d+)\]\.g_group\[(\d+)\]"
                     r"\.group_valid\[(\d+)\]\$\S*")
    count = register(r"\\u_tx\.g_pin\[(\d+)\]\.count\[(\d+)\]\$\S*")
    data = register(r"\\u_tx\.tx_data\[(\d+)\]\$\S*")
    def complemented(name):
        """A register that resets to 1 on a flop that resets to 0 holds its complement."""
        match = re.search(r"\$_S?DFFE?_[PN]([PN])([01])", name)
        return bool(match) and match.group(2) == "1" and blocks[name][2].startswith("sg13g2_dfrbp")

    single = {}
    inverted = {}
    for stem in ("reading_half", "tx_live"):
        found = register(r"\\u_tx\." + stem + r"\$\S*")
        if len(found) != 1:
            fail(f"u_tx.{stem}: {len(found)} flops")
        name, connections = next(iter(found.values()))
        single[stem] = connections["Q"]
        inverted[stem] = complemented(name)
    for name, _ in list(valid.values()) + list(count.values()) + list(data.values()):
        if complemented(name):
            fail(f"{name} holds its complement, which is not handled")
    if inverted["tx_live"]:
        fail("tx_live holds its complement, which is not handled")
    if not valid or not count or not data:
        fail("transmit registers not found")

    halves = 1 + max(key[0] for key in valid)
    slots = 1 + max(key[1] for key in valid)
    groups = 1 + max(key[3] for key in valid)
    members = 1 + max(key[4] for key in valid)
    pins = 2 * groups * members
    if halves != 2 or len(valid) != halves * slots * pins:
        fail(f"{len(valid)} valid flops for {halves} halves, {slots} slots, {pins} pins")
    if sorted(data) != [(pin,) for pin in range(pins)]:
        fail(f"{len(data)} tx_data flops for {pins} pins")
    if len(count) != 6 * pins or slots > 64:
        fail(f"{len(count)} count flops for {pins} pins, or {slots} slots")

    # the valid bit of (half, slot, pin), as the RTL numbers lane members: pin 2l + parity
    valid_net = {}
    for (half, slot, parity, group, member), (_, connections) in valid.items():
        valid_net[half, slot, 2 * (members * group + member) + parity] = connections["Q"]

    wires = []
    cells = []

    def escaped(net):
        """An escaped name ends at white space."""
        return net + " " if net.startswith("\\") else net

    def cell(master, name, **connections):
        body = ",\n".join(f"    .{pin}({escaped(net)})" for pin, net in connections.items())
        cells.append(f"  {master} {name} (\n{body}\n  );")

    def wire(name):
        wires.append(f"  wire {name};")
        return name

    reading_half = single["reading_half"]
    for pin in range(pins):
        c = [count[pin, bit][1]["Q"] for bit in range(6)]
        stem = f"keep_p{pin}"

        def tree(half, low, width):
            """The valid bit of slot low + count[width-1:0] of the half, or None where every
            slot of the branch lies above SLOTS-1; count bits from width up are left to the
            branches above."""
            if low >= slots:
                return None
            if width == 2 and low + 3 < slots:
                net = wire(f"{stem}_h{half}_s{low}_w2")
                cell("sg13g2_mux4_1", f"{net}_mux", A0=valid_net[half, low, pin], A1=valid_net[half, low + 1, pin],
                     A2=valid_net[half, low + 2, pin], A3=valid_net[half, low + 3, pin], S0=c[0], S1=c[1], X=net)
                return net
            if width == 0:
                return valid_net[half, low, pin]
            select = c[width - 1]
            first = tree(half, low, width - 1)
            second = tree(half, low + (1 << (width - 1)), width - 1)
            net = wire(f"{stem}_h{half}_s{low}_w{width}")
            if second is None:
                # the upper branch reads 0
                cell("sg13g2_nor2b_1", f"{net}_and", A=select, B_N=first, Y=net)
            else:
                cell("sg13g2_mux2_1", f"{net}_mux", A0=first, A1=second, S=select, X=net)
            return net

        valid_half = [tree(half, 0, 6) for half in (0, 1)]
        # the register's complement selects the halves the other way round
        if inverted["reading_half"]:
            valid_half.reverse()
        selected = wire(f"{stem}_valid")
        cell("sg13g2_mux2_1", f"{stem}_valid_mux", A0=valid_half[0], A1=valid_half[1], S=reading_half, X=selected)
        load = wire(f"{stem}_load")
        cell("sg13g2_nand2b_1", f"{stem}_load_or", A_N=selected, B=single["tx_live"], Y=load)
        # the register keeps its bit unless load is set
        name, connections = data[pin,]
        start, end, master, _ = blocks[name]
        block = text[start:end]
        if block.count(".D(") != 1:
            fail(f"{name} has no single D pin")
        new_d = wire(f"{stem}_d")
        cell("sg13g2_mux2_1", f"{stem}_d_mux", A0=connections["Q"], A1=connections["D"], S=load, X=new_d)
        blocks[name] = (start, end, master, dict(connections, D=new_d))

    # rewrite the flops' D pins, from the end of the text backwards so offsets hold
    edits = sorted((blocks[name][0], blocks[name][1], name) for name in (value[0] for value in data.values()))
    for start, end, name in reversed(edits):
        block = re.sub(r"\.D\(([^()]*)\)", f".D({blocks[name][3]['D']})", text[start:end])
        text = text[:start] + block + text[end:]
    # wires ahead of the first instance, since the flops above name them; cells at the end
    closing = text.rindex("endmodule")
    text = (text[:closing] + "  // change 2, written by eco/2_keep_previous/netlist.py\n" + "\n".join(cells)
            + "\n" + text[closing:])
    first = instance.search(text).start()
    text = text[:first] + "\n  // change 2\n" + "\n".join(wires) + "\n" + text[first:]
    with open(sys.argv[2], "w") as out:
        out.write(text)
    print(f"netlist.py: {pins} pins, {slots} slots, {len(cells)} cells added")


if __name__ == "__main__":
    main()
