#!/usr/bin/env python3
"""Change 2 (keep the previous bit) as a netlist change: writes the synthesized netlist of the
revision before with the change added by hand, for the late change stage to copy into the routed
database.

Synthesis of the patched RTL rebuilds the transmit read-out, so a copy of its cones replaces
thousands of gates. Here the read-out stays as it is and the change is added beside it:

    pin_valid = selected slot's valid bit: the half that is read, slot = count (0 above SLOTS-1)
    hold      = strobe_q & tx_live & ~pin_valid
    D         = hold ? tx_data : D of the revision before

which equals the patched RTL (load when strobe_q & (pin_valid | ~tx_live), then tx_live & bit):
with strobe_q low both keep the register; with tx_live low both load 0; with tx_live high a
valid slot loads the bit and an invalid one keeps the register.

The valid bit is selected by a tree of 4-input multiplexers: the first level takes slots 2k and
2k+1 of both halves under count[0] and the reading half, the next two levels count[2:1] and
count[4:3], and count[5] and the slots past SLOTS-1 give 0. Gates whose function the routed
database already has (a decode term, an inverter of a count bit) are taken from it by the stage.
The equivalence checker proves the revision's final netlist against the patched RTL.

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
    for stem in ("reading_half", "tx_live", "strobe_q"):
        found = register(r"\\u_tx\." + stem + r"\$\S*")
        if len(found) != 1:
            fail(f"u_tx.{stem}: {len(found)} flops")
        name, connections = next(iter(found.values()))
        single[stem] = connections["Q"]
        inverted[stem] = complemented(name)
    for name, _ in list(valid.values()) + list(count.values()) + list(data.values()):
        if complemented(name):
            fail(f"{name} holds its complement, which is not handled")
    if inverted["tx_live"] or inverted["strobe_q"]:
        fail("tx_live or strobe_q holds its complement, which is not handled")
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
    if len(count) != 6 * pins or slots > 32:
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

    live_strobe = wire("keep_live_strobe")
    cell("sg13g2_and2_1", "keep_live_strobe_and", A=single["strobe_q"], B=single["tx_live"], X=live_strobe)
    reading_half = single["reading_half"]
    for pin in range(pins):
        c = [count[pin, bit][1]["Q"] for bit in range(6)]
        stem = f"keep_p{pin}"
        # first level: slot 2k + count[0] of the half that is read
        first = []
        for k in range((slots + 1) // 2):
            inputs = []
            # the register's complement selects the halves the other way round
            for half in ((1, 0) if inverted["reading_half"] else (0, 1)):
                for slot in (2 * k, 2 * k + 1):
                    inputs.append(valid_net.get((half, slot, pin)))
            if None in inputs:
                fail(f"pin {pin}: an odd slot count is not handled")
            net = wire(f"{stem}_t{k}")
            cell("sg13g2_mux4_1", f"{stem}_t{k}_mux", A0=inputs[0], A1=inputs[1], A2=inputs[2], A3=inputs[3],
                 S0=c[0], S1=reading_half, X=net)
            first.append(net)
        # second level: count[2:1]; a last group of one is gated by count[2:1] == 0
        second = []
        for j in range((len(first) + 3) // 4):
            members_j = first[4 * j:4 * j + 4]
            net = wire(f"{stem}_g{j}")
            if len(members_j) == 4:
                cell("sg13g2_mux4_1", f"{stem}_g{j}_mux", A0=members_j[0], A1=members_j[1], A2=members_j[2],
                     A3=members_j[3], S0=c[1], S1=c[2], X=net)
            elif len(members_j) == 1:
                low = wire(f"{stem}_c21_low")
                cell("sg13g2_nor2_1", f"{stem}_c21_nor", A=c[1], B=c[2], Y=low)
                cell("sg13g2_and2_1", f"{stem}_g{j}_and", A=low, B=members_j[0], X=net)
            else:
                fail(f"{slots} slots leave a second-level group of {len(members_j)}")
            second.append(net)
        if len(second) != 4:
            fail(f"{slots} slots give {len(second)} second-level groups, not 4")
        # third level: count[4:3], then count[5] clear, as slots past SLOTS-1 read 0
        selected = wire(f"{stem}_y")
        cell("sg13g2_mux4_1", f"{stem}_y_mux", A0=second[0], A1=second[1], A2=second[2], A3=second[3],
             S0=c[3], S1=c[4], X=selected)
        invalid = wire(f"{stem}_invalid")
        cell("sg13g2_nand2b_1", f"{stem}_invalid_nand", A_N=c[5], B=selected, Y=invalid)
        hold = wire(f"{stem}_hold")
        cell("sg13g2_and2_1", f"{stem}_hold_and", A=live_strobe, B=invalid, X=hold)
        # the register keeps its bit while hold is set
        name, connections = data[pin,]
        start, end, master, _ = blocks[name]
        block = text[start:end]
        if block.count(".D(") != 1:
            fail(f"{name} has no single D pin")
        new_d = wire(f"{stem}_d")
        cell("sg13g2_mux2_1", f"{stem}_d_mux", A0=connections["D"], A1=connections["Q"], S=hold, X=new_d)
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
