#!/usr/bin/env python3
"""Put the routed patch nets of one DEF into another, leaving every other section and net as it is."""
import argparse
import re
import sys


def sections(text, name):
    start = re.search(r"^%s (\d+) ;" % name, text, re.M)
    if not start:
        return None, None, None
    end = text.index("END %s" % name, start.end())
    return start.start(), start.end(), end


def entries(body):
    """Entries of a DEF section body as (name, text), each text ending in ';'."""
    found = []
    for match in re.finditer(r"^\s*- (\S+).*?;\s*$", body, re.M | re.S):
        found.append((match.group(1), match.group(0).strip("\n")))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--into", required=True, help="DEF whose nets are replaced")
    parser.add_argument("--routed", required=True, help="DEF with the routed nets")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.into) as source:
        into = source.read()
    with open(args.routed) as source:
        routed = source.read()
    with open(args.nets) as source:
        names = {line.strip() for line in source if line.strip()}

    _, head_end, end = sections(routed, "NETS")
    routed_nets = dict(entries(routed[head_end:end]))
    start, head_end, end = sections(into, "NETS")
    body = into[head_end:end]
    kept = entries(body)
    missing = sorted(name for name in names if name not in routed_nets)
    if missing:
        print("FAIL: %d patch nets are not in %s, first %s" % (len(missing), args.routed, missing[0]))
        return 1
    replaced = 0
    lines = []
    for name, text in kept:
        if name in names:
            text = routed_nets[name]
            replaced += 1
        lines.append(text)
    if replaced != len(names):
        print("FAIL: %d of %d patch nets found in %s" % (replaced, len(names), args.into))
        return 1
    into = into[:head_end] + "\n" + "\n".join(lines) + "\n" + into[end:]

    # Vias that the router made for the patch
    _, via_head, via_end = sections(routed, "VIAS")
    new_vias = dict(entries(routed[via_head:via_end])) if via_head else {}
    start, via_head, via_end = sections(into, "VIAS")
    old_vias = dict(entries(into[via_head:via_end])) if via_head else {}
    added = [text for name, text in new_vias.items() if name not in old_vias]
    for name, text in new_vias.items():
        if name in old_vias and old_vias[name].split() != text.split():
            print("FAIL: via %s differs between the two DEF files" % name)
            return 1
    if added:
        if via_head is None:
            print("FAIL: %s has no VIAS section for %d new vias" % (args.into, len(added)))
            return 1
        count = len(old_vias) + len(added)
        into = (into[:start] + "VIAS %d ;" % count + into[via_head:via_end].rstrip("\n") + "\n" +
                "\n".join(added) + "\n" + into[via_end:])
    with open(args.out, "w") as target:
        target.write(into)
    print("%d patch nets spliced, %d vias added" % (replaced, len(added)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
