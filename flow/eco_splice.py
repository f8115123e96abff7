#!/usr/bin/env python3
"""Put the ECO's nets into the base DEF: trimmed base wiring, new branches and new connections, with every other
line of the base left as it is."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from def_nets import TOKEN, lef_via_layers  # noqa: E402
from def_wiring import join_statement, layer_widths, prune_overlap, read_statements, split_statement  # noqa: E402


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = lines.index("END " + name, start)
    return start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base routed DEF")
    parser.add_argument("--trimmed", required=True, help="base DEF with the stubs to leaving pins cut off")
    parser.add_argument("--scratch", required=True, help="DEF of the routing session, with the new branches")
    parser.add_argument("--edits", required=True, help="lines of INSTANCE PIN NET")
    parser.add_argument("--lef", required=True, help="technology LEF, for the vias it defines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base, base_statements = read_statements(args.base)
    trimmed, trimmed_statements = read_statements(args.trimmed)
    scratch, scratch_statements = read_statements(args.scratch)

    # Nets of the ECO: each net a pin leaves and each net a pin joins
    owner = {}
    for name, (first, last) in base_statements.items():
        head, _ = split_statement(base[first:last])
        tokens = TOKEN.findall(" ".join(head))
        at = 2
        while at < len(tokens) and tokens[at] == "(":
            close = tokens.index(")", at)
            owner[tuple(tokens[at + 1:close])] = name
            at = close + 1
    changed = []
    with open(args.edits) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 3 or words[0].startswith("#"):
                continue
            for name in (owner.get((words[0], words[1])), words[2]):
                if name and name not in changed:
                    changed.append(name)

    # Statements: connections from the routing session, base wiring from the trimmed DEF, branches appended
    # The router ends a branch on its tap pin, which lies along the net's own wire, so the part of the branch that
    # runs along that wire is taken off again.
    widths = layer_widths(args.lef)
    replaced = {}
    added = []
    for name in changed:
        head, branch = split_statement(scratch[slice(*scratch_statements[name])])
        kept = []
        if name in trimmed_statements:
            _, kept = split_statement(trimmed[slice(*trimmed_statements[name])])
        routed = len(branch)
        branch = prune_overlap(branch, kept, widths)
        statement = join_statement(head, kept + branch)
        if name in base_statements:
            replaced[name] = statement
        else:
            added.extend(statement)
        print(f"splice: {name}: {len(kept)} base items, {len(branch)} new items "
              f"({routed - len(branch)} along the base wire dropped or cut back)")

    # Vias that the branches use and the base does not define
    known = set(lef_via_layers([args.lef]))
    start, end = section(base, "VIAS")
    known.update(line.split()[1] for line in base[start + 1:end] if line.split()[:1] == ["-"])
    scratch_start, scratch_end = section(scratch, "VIAS")
    scratch_vias = {line.split()[1]: line for line in scratch[scratch_start + 1:scratch_end]
                    if line.split()[:1] == ["-"]}
    new_vias = []
    for name in changed:
        for line in split_statement(scratch[slice(*scratch_statements[name])])[1]:
            for word in TOKEN.findall(line):
                if word in scratch_vias and word not in known and scratch_vias[word] not in new_vias:
                    new_vias.append(scratch_vias[word])

    # Output
    output = []
    spans = sorted((base_statements[name][0], base_statements[name][1], name) for name in replaced)
    at = 0
    for first, last, name in spans:
        output.extend(base[at:first])
        output.extend(replaced[name])
        at = last
    output.extend(base[at:])
    if added:
        nets_start, nets_end = section(output, "NETS")
        count = int(output[nets_start].split()[1])
        output[nets_start] = f"NETS {count + len([line for line in added if line.lstrip().startswith('- ')])} ;"
        output[nets_end:nets_end] = added
    if new_vias:
        vias_start, vias_end = section(output, "VIAS")
        output[vias_start] = f"VIAS {int(output[vias_start].split()[1]) + len(new_vias)} ;"
        output[vias_end:vias_end] = new_vias
        print(f"splice: {len(new_vias)} via definitions added")
    with open(args.out, "w") as stream:
        stream.write("\n".join(output))
    print(f"splice: {len(replaced)} nets replaced, {len(changed) - len(replaced)} added, wrote {args.out}")


if __name__ == "__main__":
    main()
