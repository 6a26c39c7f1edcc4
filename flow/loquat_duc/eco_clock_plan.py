#!/usr/bin/env python3
"""Clock trim of the routed top: plans pad removals, lifts and new pads.

Usage: eco_clock_plan.py NODES.csv GROUPS.csv PLAN.txt REPORT.txt

Reads the clock nodes and sink groups that eco_clock.tcl writes from the
routed parasitics at SS and writes the edits that eco_clock.tcl applies, one
a line, in the order they must be applied.
"""

import csv
import os
import statistics
import sys

BAND_INSERTION = float(os.environ.get("BAND_CLOCK_INSERTION", "224"))
READ_ADVANCE = float(os.environ.get("READ_REGISTER_ADVANCE", "60"))

# A group counts as on time within this of the target.
TOLERANCE = float(os.environ.get("ECO_CLOCK_TOLERANCE", "12"))

# Trunk cells: nothing is lifted onto their nets, and they are never padded.
TRUNK_PREFIXES = ("clk_root_buf", "clk_trunk_buf", "clk_leg_buf", "clk_tap_buf")
FIXED_NETS = ("clk_lane",)

# Lane trim (ECO_CLOCK_LANES=1): the lane groups are balanced like the
# registers, by pads, removals and lifts above their lane buffer only. The
# lane net itself, with its flops and the forwarded-clock chain, is never
# edited, so data and forwarded clock move together and the lane window,
# which is taken after their common point, stays as it is.
TRIM_LANES = os.environ.get("ECO_CLOCK_LANES", "0") == "1"
# Names of the pads that a trim may take out again (BUFx2 only).
REMOVABLE_PREFIXES = tuple(os.environ.get("ECO_CLOCK_REMOVABLE", "clk_pad").split())
# Kinds of group that the trim may move (ECO_CLOCK_KINDS, default all). With
# a subset the others stay as they are, nothing above them is edited, and the
# target is the registers' mean arrival instead of one chosen by cost.
KINDS = tuple(os.environ.get("ECO_CLOCK_KINDS", "reg read band lane").split())


class Node:
    def __init__(self, row):
        self.name = row["inst"]
        self.master = row["master"]
        self.in_net = row["in_net"]
        self.out_net = row["out_net"]
        self.in_arr = float(row["in_arr"])
        self.out_arr = float(row["out_arr"])
        self.in_slew = float(row["in_slew"])
        self.parent = None
        self.children = []
        self.groups = []

    @property
    def delay(self):
        return self.out_arr - self.in_arr

    def removable(self):
        return self.name.startswith(REMOVABLE_PREFIXES) and self.master.startswith("BUFx2_")

    def on_fixed_net(self):
        # The forwarded-clock chain hangs on the lane net.
        return self.in_net.startswith(FIXED_NETS)

    def trunk(self):
        return self.name.startswith(TRUNK_PREFIXES)

    def holds_net(self):
        # The long upper nets keep their pins, so that they keep their
        # extracted parasitics in the ECO session: no edit may hang a cell on
        # or off a net that a trunk, region or partition buffer drives.
        return self.trunk() or self.name.startswith(("clk_region_buf", "clk_band_buf"))


class Group:
    def __init__(self, row):
        self.net = row["net"]
        self.kind = row["kind"]
        self.count = int(row["count"])
        self.mean = float(row["mean"])
        self.driver = None
        self.fixed = (not TRIM_LANES and (self.kind == "lane" or self.net.startswith(FIXED_NETS))) \
            or self.kind not in KINDS

    def target(self, top):
        if self.kind == "band":
            return top - BAND_INSERTION
        if self.kind == "read":
            return top - READ_ADVANCE
        return top


def load(nodes_csv, groups_csv):
    nodes = {row["inst"]: Node(row) for row in csv.DictReader(open(nodes_csv))}
    by_out = {node.out_net: node for node in nodes.values()}
    for node in nodes.values():
        node.parent = by_out.get(node.in_net)
        if node.parent:
            node.parent.children.append(node)
    groups = []
    for row in csv.DictReader(open(groups_csv)):
        group = Group(row)
        group.driver = by_out.get(group.net)
        if group.driver is None:
            sys.exit(f"eco_clock_plan: group net {group.net} has no clock driver")
        group.driver.groups.append(group)
        groups.append(group)
    roots = [node for node in nodes.values() if node.parent is None]
    return nodes, groups, roots


def subtree_groups(node):
    found = list(node.groups)
    for child in node.children:
        found.extend(subtree_groups(child))
    return found


def plan(groups, roots, top, step):
    arrival = {group: group.mean for group in groups}
    lateness = lambda group: arrival[group] - group.target(top)
    edits = []
    fixed = lambda node: node.on_fixed_net() or any(group.fixed for group in subtree_groups(node))

    def can_remove(pad):
        return pad.removable() and not fixed(pad) and pad.parent is not None and not pad.parent.holds_net()

    # The pad's children and sinks move up to its parent.
    def remove(pad):
        parent = pad.parent
        parent.children.remove(pad)
        edits.append(f"remove {pad.name}")
        for group in subtree_groups(pad):
            arrival[group] -= pad.delay
        for child in pad.children:
            child.parent = parent
            parent.children.append(child)
        for group in pad.groups:
            group.driver = parent
            parent.groups.append(group)
        return pad.children

    # Pads whose whole subtree is late; a pad right below a removed one is
    # judged again from its new parent
    def remove_pass(node):
        members = subtree_groups(node)
        if can_remove(node) and members and min(lateness(group) for group in members) >= node.delay - 5:
            for child in remove(node):
                remove_pass(child)
            return
        for child in list(node.children):
            remove_pass(child)

    for root in roots:
        remove_pass(root)

    # Late groups left: lift the highest ancestor whose subtree is late
    # enough, or take out the nearest pad above
    stuck = set()
    for _ in range(400):
        late = [group for group in groups
                if not group.fixed and group not in stuck and lateness(group) > TOLERANCE]
        if not late:
            break
        group = max(late, key=lateness)
        done = False
        node = group.driver
        chain = []
        while node is not None and not node.trunk():
            chain.append(node)
            node = node.parent
        for candidate in reversed(chain):
            parent = candidate.parent
            if parent is None or parent.parent is None or parent.holds_net() or parent.parent.holds_net():
                continue
            # Only a buffer may be passed. A lift past a clock gate took
            # 64 registers off their gate in a run (sign-off equiv), and one
            # past an inverter would turn the clock over.
            if not parent.master.startswith("BUFx"):
                continue
            if fixed(candidate):
                continue
            gain = candidate.in_arr - parent.in_arr
            members = subtree_groups(candidate)
            if gain > 5 and min(lateness(member) for member in members) >= gain - 10:
                parent.children.remove(candidate)
                candidate.parent = parent.parent
                parent.parent.children.append(candidate)
                edits.append(f"lift {candidate.name}")
                for member in members:
                    arrival[member] -= gain
                done = True
                break
        if done:
            continue
        for candidate in chain:
            if can_remove(candidate):
                remove(candidate)
                done = True
                break
        if not done:
            stuck.add(group)

    # Early subtrees: pads ahead of the highest node whose subtree is early
    def pad_pass(node):
        for child in list(node.children):
            members = subtree_groups(child)
            if not members or fixed(child) or child.trunk() or node.holds_net():
                pad_pass(child)
                continue
            deficit = -max(lateness(group) for group in members)
            count = int(deficit // step)
            if count > 0:
                edits.append(f"pad {child.name} {count}")
                for member in members:
                    arrival[member] += count * step
            pad_pass(child)

    for root in roots:
        pad_pass(root)

    # Leaf trim: groups still half a step early, and more than the tolerance
    for group in groups:
        if group.fixed or -lateness(group) <= TOLERANCE:
            continue
        count = int(round(-lateness(group) / step))
        if count <= 0:
            continue
        driver = group.driver
        pure = not driver.children and len(driver.groups) == 1
        lane = group.kind == "lane"
        if driver.trunk() or (driver.parent is not None and driver.parent.holds_net() and (pure or lane)) \
                or (driver.holds_net() and not pure):
            continue
        if pure or lane:
            # A lane buffer also drives the forwarded-clock chain, which must
            # follow its flops: the pads go ahead of the buffer, never a split.
            edits.append(f"pad {driver.name} {count}")
        else:
            edits.append(f"split {group.net} {count}")
        arrival[group] += count * step
    return edits, arrival


def main():
    nodes_csv, groups_csv, plan_txt, report_txt = sys.argv[1:5]
    nodes, groups, _ = load(nodes_csv, groups_csv)
    pads = [node.delay for node in nodes.values() if node.removable() and node.in_slew < 60]
    step = statistics.median(pads) if pads else 22.0

    band = [group.mean + BAND_INSERTION for group in groups if group.kind == "band"]
    tops = range(int(min(band)) - 10, int(max(band)) + 30, 2)
    if set(KINDS) != {"reg", "read", "band", "lane"}:
        registers = [group for group in groups if group.kind == "reg"]
        tops = [round(sum(g.mean * g.count for g in registers) / sum(g.count for g in registers), 1)]
    best = None
    for top in tops:
        _, trial_groups, trial_roots = load(nodes_csv, groups_csv)
        edits, arrival = plan(trial_groups, trial_roots, float(top), step)
        late = sum(g.count for g in trial_groups if not g.fixed and arrival[g] - g.target(top) > TOLERANCE)
        added = sum(int(e.split()[2]) for e in edits if e.startswith(("pad", "split")))
        cost = added + 20 * late
        if best is None or cost < best[0]:
            best = (cost, top, edits, arrival, trial_groups, late, added)
    cost, top, edits, arrival, trial_groups, late, added = best
    with open(plan_txt, "w") as out:
        out.write("\n".join(edits) + "\n")
    with open(report_txt, "w") as out:
        out.write(f"kinds {' '.join(KINDS)}, target {top} ps, step {step:.1f} ps, {len(edits)} edits, {added} pads, {late} sinks still late\n")
        for kind in ("reg", "read", "band", "lane"):
            members = [g for g in trial_groups if g.kind == kind]
            if not members:
                continue
            before = [g.mean for g in members]
            after = [arrival[g] for g in members]
            out.write(f"{kind:5s} {len(members):4d} nets: {min(before):6.1f} to {max(before):6.1f} ps before, "
                      f"{min(after):6.1f} to {max(after):6.1f} ps planned\n")
        counts = {}
        for edit in edits:
            counts[edit.split()[0]] = counts.get(edit.split()[0], 0) + 1
        out.write("edits: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())) + "\n")
        for g in sorted(trial_groups, key=lambda g: arrival[g] - g.target(top))[-10:]:
            out.write(f"latest {g.net} {g.kind} {g.mean:.1f} -> {arrival[g]:.1f}\n")
    print(open(report_txt).read(), end="")


if __name__ == "__main__":
    main()
