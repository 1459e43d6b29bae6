#!/usr/bin/env python3
"""Spare-cell plan of revision 4's read-back comparison, written as a Tcl list for the ECO scripts.

    rev4_plan.py DUMP VARIANT OUT.tcl

DUMP is the listing that eco/rev4_dump.tcl writes from revision 3's final database. VARIANT is
one of full, upper, full_registered, upper_placed and upper_registered: the index against the
whole count, or index bits 9 to 5 against count bits 10 to 5, with the read-back flag made by
gates alone or held in a spare flop one cycle ahead of the acknowledge. The first three take
spares by distance from the count registers, the last two are placed by hand. The plan names every spare cell used, its
role and the net on each of its pins.
"""

import re
import sys

# One bit of the comparison
# c is "index below count" over the bits so far. Four kinds of stage pass it on without a spare
# inverter where the design already drives the inverted index bit:
#   A  takes ~c, gives c:  c  = AOI21(NAND2(~a, b), ~c, NOR2(~a, b))
#   M  takes c, gives ~c:  ~c = MUX2(S = a, NOR2(b, c), NAND2(b, c))
# The lowest bit starts the chain with ~c = NAND2(~a, b) or c = NOR2(a, ~b), and bit 10 of the
# count, which stands for a full stream, ends it with ~reached = NOR2(c, b10).

KINDS = {"inv": "sg13g2_inv_1", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "aoi21": "sg13g2_a21oi_1",
         "oai21": "sg13g2_o21ai_1", "mux2": "sg13g2_mux2_1", "buf": "sg13g2_buf_2", "flop": "sg13g2_sdfrbpq_1"}
OUTPUT = {"mux2": "X", "buf": "X", "flop": "Q"}

# A gate of one kind can stand in for another with its inputs joined:
# NAND2 by OAI21(x, x, y), NOR2 by AOI21(x, x, y), an inverter by NAND2(x, x) or NOR2(x, x).
STAND_INS = {"nand2": [("oai21", lambda ins: {"A1": ins["A"], "A2": ins["A"], "B1": ins["B"]})],
             "nor2": [("aoi21", lambda ins: {"A1": ins["A"], "A2": ins["A"], "B1": ins["B"]})],
             "inv": [("nand2", lambda ins: {"A": ins["A"], "B": ins["A"]}),
                     ("nor2", lambda ins: {"A": ins["A"], "B": ins["A"]})]}


def gate(name, kind, ins, out):
    return dict(name=name, kind=kind, ins=ins, out=out)


def stream_stages(stream, low, inverted_copies):
    """Stages of one stream, lowest bit first; each stage is placed in one group."""
    index = lambda bit: ("read_half", 0) if bit == 9 else (f"{stream}_address", bit)
    count = lambda bit: (f"{stream}_count", bit)
    new = lambda name: ("new", f"{stream}_{name}")
    stages = []

    def inverted_index(bit, stage):
        if index(bit) in inverted_copies:
            return ("inv",) + index(bit)
        stage.append(gate(f"{stream}_index{bit}_inv", "inv", {"A": index(bit)}, new(f"index{bit}_n")))
        return new(f"index{bit}_n")

    # Lowest bit: ~c for an A stage above it
    stage = []
    stage.append(gate(f"{stream}_bit{low}", "nand2", {"A": inverted_index(low, stage), "B": count(low)},
                      new(f"below{low}_n")))
    stages.append(stage)
    carry, polarity = new(f"below{low}_n"), "n"

    for bit in range(low + 1, 10):
        stage = []
        if polarity == "n":
            index_n = inverted_index(bit, stage)
            stage.append(gate(f"{stream}_bit{bit}_g", "nand2", {"A": index_n, "B": count(bit)}, new(f"g{bit}_n")))
            stage.append(gate(f"{stream}_bit{bit}_k", "nor2", {"A": index_n, "B": count(bit)}, new(f"k{bit}")))
            stage.append(gate(f"{stream}_bit{bit}", "aoi21", {"A1": new(f"g{bit}_n"), "A2": carry, "B1": new(f"k{bit}")},
                              new(f"below{bit}")))
            carry, polarity = new(f"below{bit}"), "p"
        else:
            stage.append(gate(f"{stream}_bit{bit}_or", "nor2", {"A": count(bit), "B": carry}, new(f"or{bit}_n")))
            stage.append(gate(f"{stream}_bit{bit}_and", "nand2", {"A": count(bit), "B": carry}, new(f"and{bit}_n")))
            stage.append(gate(f"{stream}_bit{bit}", "mux2", {"S": index(bit), "A0": new(f"or{bit}_n"), "A1": new(f"and{bit}_n")},
                              new(f"below{bit}_n")))
            carry, polarity = new(f"below{bit}_n"), "n"
        stages.append(stage)

    # Bit 10 ends the chain with ~reached
    if polarity == "p":
        stages[-1].append(gate(f"{stream}_reached", "nor2", {"A": carry, "B": count(10)}, new("reached_n")))
    else:
        stages[-1].append(gate(f"{stream}_count10_inv", "inv", {"A": count(10)}, new("count10_n")))
        stages[-1].append(gate(f"{stream}_reached_p", "nand2", {"A": carry, "B": new("count10_n")}, new("reached")))
        stages[-1].append(gate(f"{stream}_reached", "inv", {"A": new("reached")}, new("reached_n")))
    # The stream's result leaves its group through the group's buffer
    stages[-1].append(gate(f"{stream}_reached_buf", "buf", {"A": new("reached_n")}, new("reached_n_far")))
    return stages


# Read-back of the stream read

def final_gates(registered):
    gates = []
    if registered:
        # The select and the flop stand in the flop's group; read_stream reaches it through a buffer
        gates.append(gate("stream_buf", "buf", {"A": ("read_stream", 0)}, ("new", "read_stream_far")))
        gates.append(gate("select", "mux2", {"S": ("new", "read_stream_far"), "A0": ("new", "ref_reached_n_far"),
                                             "A1": ("new", "fb_reached_n_far")}, ("new", "reached_n_next")))
        gates.append(gate("reached_register", "flop", {"D": ("new", "reached_n_next")}, ("new", "reached_n_held")))
        gates.append(gate("reached_buf", "buf", {"A": ("new", "reached_n_held")}, ("new", "reached_n")))
    else:
        gates.append(gate("select", "mux2", {"S": ("read_stream", 0), "A0": ("new", "ref_reached_n_far"),
                                             "A1": ("new", "fb_reached_n_far")}, ("new", "reached_n")))
    gates.append(gate("captured_inv", "inv", {"A": ("captured", 0)}, ("new", "captured_n")))
    gates.append(gate("readable", "nand2", {"A": ("new", "captured_n"), "B": ("new", "reached_n")}, ("new", "readable")))
    return gates


# Registered comparison of index bits 9 to 5, placed by hand
# Bits 5 to 7 of each stream stand in a group beside the count registers (23 for the reference
# stream, 26 for the feedback stream) and bits 8, 9 and 10 in the next group along the channel
# (27 and 22). Count bits 8 to 10 reach those through the near group's buffer and inverters, since
# a 1x register output reaches only about 350 um at the transition limit. The index is the
# reference stream's address register for both streams, which both hold the read index. The
# streams' results leave the channel at its west end, the only side open, for the select beside
# the read-back gate in group 37, or for the select in group 34 and the spare flop of group 30.

def upper_placed(registered):
    a = lambda bit: ("read_half", 0) if bit == 9 else ("ref_address", bit)
    a_n = lambda bit: ("inv",) + a(bit)
    new = lambda name: ("new", name)
    cells = []

    def cell(group, name, kind, role, ins, out=None):
        cells.append(dict(cell=f"u_spare_cells.group{group}_{name}", kind=kind, name=role, ins=ins,
                          out=out and new(out)))

    cell(23, "inv0", "inv", "index5_inv", {"A": a(5)}, "index5_n")
    for stream, near, far in (("ref", 23, 27), ("fb", 26, 22)):
        b = lambda bit: (f"{stream}_count", bit)
        n = lambda name: new(f"{stream}_{name}")
        cell(near, "nand0", "nand2", f"{stream}_bit5", {"A": new("index5_n"), "B": b(5)}, f"{stream}_below5_n")
        cell(near, "nand1", "nand2", f"{stream}_bit6_g", {"A": a_n(6), "B": b(6)}, f"{stream}_g6_n")
        cell(near, "nor0", "nor2", f"{stream}_bit6_k", {"A": a_n(6), "B": b(6)}, f"{stream}_k6")
        cell(near, "aoi0", "aoi21", f"{stream}_bit6", {"A1": n("g6_n"), "A2": n("below5_n"), "B1": n("k6")},
             f"{stream}_below6")
        cell(near, "nor1", "nor2", f"{stream}_bit7_or", {"A": b(7), "B": n("below6")}, f"{stream}_or7_n")
        cell(near, "oai0", "oai21", f"{stream}_bit7_and", {"A1": b(7), "A2": b(7), "B1": n("below6")},
             f"{stream}_and7_n")
        cell(near, "mux0", "mux2", f"{stream}_bit7", {"S": a(7), "A0": n("or7_n"), "A1": n("and7_n")},
             f"{stream}_below7_n")
        cell(near, "buf0", "buf", f"{stream}_count8_buf", {"A": b(8)}, f"{stream}_count8")
        cell(near, "inv1" if stream == "ref" else "inv0", "inv", f"{stream}_count9_inv", {"A": b(9)},
             f"{stream}_count9_n")
        if stream == "fb":
            cell(near, "inv1", "inv", "fb_count10_inv", {"A": b(10)}, "fb_count10_n")
        cell(far, "nand0", "nand2", f"{stream}_bit8_g", {"A": a_n(8), "B": n("count8")}, f"{stream}_g8_n")
        cell(far, "nor0", "nor2", f"{stream}_bit8_k", {"A": a_n(8), "B": n("count8")}, f"{stream}_k8")
        cell(far, "aoi0", "aoi21", f"{stream}_bit8", {"A1": n("g8_n"), "A2": n("below7_n"), "B1": n("k8")},
             f"{stream}_below8")
        cell(far, "nor1", "nor2", f"{stream}_bit9_g", {"A": a(9), "B": n("count9_n")}, f"{stream}_g9")
        cell(far, "nand1", "nand2", f"{stream}_bit9_k", {"A": a(9), "B": n("count9_n")}, f"{stream}_k9_n")
        cell(far, "oai0", "oai21", f"{stream}_bit9", {"A1": n("g9"), "A2": n("below8"), "B1": n("k9_n")},
             f"{stream}_below9_n")
        # ~reached = ~c9 unless the stream is full; the other data input keeps its tie-low net
        if stream == "ref":
            cell(far, "mux0", "mux2", "ref_reached", {"S": b(10), "A0": n("below9_n")}, "ref_reached_n")
        else:
            cell(far, "mux0", "mux2", "fb_reached", {"S": n("count10_n"), "A1": n("below9_n")}, "fb_reached_n")
        cell(far, "buf0", "buf", f"{stream}_reached_buf", {"A": n("reached_n")}, f"{stream}_reached_n_far")
    if registered:
        # The feedback stream's result runs round the SRAMs from the channel's east end, so group
        # 25's buffer, by the channel's west end, relays it.
        cell(25, "buf0", "buf", "fb_reached_relay", {"A": new("fb_reached_n_far")}, "fb_reached_n_relay")
        cell(37, "buf0", "buf", "stream_buf", {"A": ("read_stream", 0)}, "read_stream_far")
        cell(34, "mux0", "mux2", "select", {"S": new("read_stream_far"), "A0": new("ref_reached_n_far"),
                                            "A1": new("fb_reached_n_relay")}, "reached_n_next")
        cell(30, "inv0", "inv", "reached_inv", {"A": new("reached_n_next")}, "reached_next")
        cell(30, "flop0", "flop", "reached_register", {"D": new("reached_next")}, "reached_held")
        cell(30, "buf0", "buf", "reached_buf", {"A": new("reached_held")}, "reached_far")
        cell(37, "inv1", "inv", "reached_far_inv", {"A": new("reached_far")}, "reached_n")
    else:
        # The select stands beside the read-back gate, where read_stream is
        cell(37, "mux0", "mux2", "select", {"S": ("read_stream", 0), "A0": new("ref_reached_n_far"),
                                            "A1": new("fb_reached_n_far")}, "reached_n")
    cell(37, "inv0", "inv", "captured_inv", {"A": ("captured", 0)}, "captured_n")
    cell(37, "nand0", "nand2", "readable", {"A": new("captured_n"), "B": new("reached_n")}, "readable")
    return cells


# Dump of the start database

def read_dump(path):
    spares, copies, outputs = {}, {}, {}
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "INST" and words[1].startswith("u_spare_cells."):
            spares[words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[0] == "PIN" and words[1].startswith("u_spare_cells.") and words[4] == "out":
            outputs[words[1]] = words[3]
        elif words[0] == "NET":
            root = re.sub(r"\$_DFF.*$", "", words[1]).replace("u_capture.", "").replace("\\", "")
            match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", root)
            fields = dict(word.split("=") for word in words[3:])
            net = dict(name=words[2], inverted=int(fields["inv"]), depth=int(fields["depth"]), places=[])
            copies.setdefault((match.group(1), int(match.group(2) or 0)), []).append(net)
        elif words[0] == "LOAD" and net is not None:
            net["places"].append((float(words[4]), float(words[5])))
    return spares, copies, outputs


def main():
    dump, variant, out = sys.argv[1:]
    low = 5 if variant.startswith("upper") else 0
    registered = variant.endswith("_registered")
    spares, copies, outputs = read_dump(dump)
    inverted = {signal for signal, nets in copies.items() if any(n["inverted"] for n in nets)}

    groups = {}
    for name in spares:
        groups.setdefault(int(re.search(r"group(\d+)_", name).group(1)), []).append(name)
    free = {g: sorted(names) for g, names in groups.items()}

    def take(group, kind):
        for name in free[group]:
            if spares[name][0] == KINDS[kind]:
                free[group].remove(name)
                return name
        return None

    # Groups along the capture channel first, nearest the count registers, then the rest by distance
    channel = [23, 26, 27, 22, 34, 25, 24, 46]
    centre = lambda g: (sum(spares[n][1] for n in groups[g]) / len(groups[g]), sum(spares[n][2] for n in groups[g]) / len(groups[g]))
    channel += sorted((g for g in groups if g not in channel + [30, 37]),
                      key=lambda g: abs(centre(g)[0] - 1840.0) + abs(centre(g)[1] - 280.0))
    flop_group = 30
    final_group = 37
    placed = []

    def place(stage, group_list):
        for group in group_list:
            saved = list(free[group])
            trial = []
            for item in stage:
                cell = take(group, item["kind"])
                substitute = None
                if cell is None:
                    for other, mapping in STAND_INS.get(item["kind"], []):
                        cell = take(group, other)
                        if cell is not None:
                            substitute = (other, mapping(item["ins"]))
                            break
                if cell is None:
                    break
                kind, ins = substitute if substitute else (item["kind"], item["ins"])
                trial.append(dict(item, cell=cell, kind=kind, ins=ins))
            else:
                placed.extend(trial)
                return group
            free[group] = saved
        sys.exit(f"no group can take stage {[item['name'] for item in stage]}")

    if variant in ("upper_placed", "upper_registered"):
        placed.extend(upper_placed(registered))
        for item in placed:
            if spares.get(item["cell"], ("",))[0] != KINDS[item["kind"]]:
                sys.exit(f"{item['cell']} is not a spare {item['kind']}")
        if len({item["cell"] for item in placed}) != len(placed):
            sys.exit("a spare cell is used twice")

    # Both streams take turns, so that each gets groups near the registers
    stages = {s: stream_stages(s, low, inverted) for s in ("ref", "fb")} if not placed else {"ref": [], "fb": []}
    for number in range(max(len(v) for v in stages.values())):
        for stream in ("ref", "fb"):
            if number < len(stages[stream]):
                place(stages[stream][number], channel)
    finals = final_gates(registered) if stages["ref"] else []
    if registered and finals:
        place([g for g in finals if g["name"] in ("select", "reached_register", "reached_buf")], [flop_group])
        place([g for g in finals if g["name"] == "stream_buf"], [final_group])
    if finals:
        place([g for g in finals if g["name"] in ("captured_inv", "readable")]
              + ([] if registered else [g for g in finals if g["name"] == "select"]), [final_group])

    # Existing nets: the copy of a signal of the polarity wanted that is nearest the cell, where
    # each buffer or inverter between it and the register counts as 300 um of wire
    added = {}

    def existing(signal, want_inverted, cell):
        x, y = spares[cell][1], spares[cell][2]
        best = None
        for net in copies.get(signal, []):
            if net["inverted"] != want_inverted:
                continue
            # The kit's fanout limit of 8, counting the loads that the plan has added already
            if len(net["places"]) + len(added.get(net["name"], set()) - {cell}) + 1 > 8:
                continue
            distance = min((abs(px - x) + abs(py - y) for px, py in net["places"]), default=1e9)
            cost = distance + 300.0 * net["depth"]
            if best is None or cost < best[0]:
                best = (cost, net["name"])
        if best is None:
            sys.exit(f"no {'inverted ' if want_inverted else ''}copy of {signal} with room for a load")
        added.setdefault(best[1], set()).add(cell)
        return best[1]

    # A flop keeps its output net, which carries its scan load, and its loads join that net.
    held = {}
    for item in placed:
        if item["kind"] == "flop":
            held[item["out"]] = outputs[item["cell"]]
    for item in placed:
        for pin, source in item["ins"].items():
            if source[0] == "new" and source not in held and not any(other["out"] == source for other in placed):
                sys.exit(f"{item['cell']}/{pin}: nothing drives {source[1]}")

    lines = [f"# Generated by eco/rev4_plan.py {variant} from revision 3's final database; do not edit",
             f"set plan_variant {variant}", "set plan_cells {"]
    for item in placed:
        connections = []
        for pin, source in item["ins"].items():
            if source in held:
                connections.append(f"{pin} {{{held[source]}}}")
            elif source[0] == "new":
                connections.append(f"{pin} eco4_{source[1]}")
            elif source[0] == "inv":
                connections.append(f"{pin} {{{existing(source[1:], 1, item['cell'])}}}")
            else:
                connections.append(f"{pin} {{{existing(source, 0, item['cell'])}}}")
        if item["kind"] != "flop":
            connections.append(f"{OUTPUT.get(item['kind'], 'Y')} eco4_{item['out'][1]}")
        lines.append(f"  {{{item['cell']} {item['kind']} {item['name']} {{{' '.join(connections)}}}}}")
    lines.append("}")
    # The net that leaves the channel's east end runs round the SRAMs on the upper layers.
    long_nets = ["eco4_fb_reached_n_far"] if variant in ("upper_placed", "upper_registered") else []
    lines.append(f"set plan_long_nets {{{' '.join(long_nets)}}}")
    open(out, "w").write("\n".join(lines) + "\n")
    used = sorted({int(re.search(r"group(\d+)_", item["cell"]).group(1)) for item in placed})
    print(f"{variant}: {len(placed)} cells in {len(used)} groups {used}")


if __name__ == "__main__":
    main()
