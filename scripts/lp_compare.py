#!/usr/bin/env python3
"""Copies of two designs' RTL side by side, and the harness's port check."""
import argparse
import json
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[[^\]]+\])?\s*(\w+)")


def fail(message):
    print("lp_compare: " + message)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail("can't read %s (%s)" % (path, error))


def design_files(design):
    try:
        files = json.load(open(design))["files"]
    except (OSError, ValueError, KeyError) as error:
        fail("can't read the file list of %s (%s)" % (design, error))
    if not files:
        fail("%s names no files" % design)
    return files


# RENAME
# Every module that the design declares gets the prefix, at its declaration
# and at each instance. Kit cells and macros are not declared there, so both
# copies share them.
def rename(args):
    files = design_files(args.design)
    texts = {path: read(path) for path in files}
    modules = set()
    for text in texts.values():
        modules.update(MODULE.findall(COMMENT.sub("", text)))
    if args.top not in modules:
        fail("%s declares no module %s" % (args.design, args.top))

    names = "|".join(sorted(modules, key=len, reverse=True))
    declaration = re.compile(r"^(\s*module\s+)(%s)\b" % names, re.M)
    instance = re.compile(r"^(\s*)(%s)(\s*(?:#|\w+\s*\())" % names, re.M)

    os.makedirs(args.output, exist_ok=True)
    written = []
    for path in files:
        text = declaration.sub(lambda match: match.group(1) + args.prefix + match.group(2), texts[path])
        text = instance.sub(lambda match: match.group(1) + args.prefix + match.group(2) + match.group(3), text)
        target = os.path.join(args.output, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)
        written.append(os.path.abspath(target))

    # Each declared module must now carry the prefix, and no instance may
    # still name an unprefixed one.
    for target in written:
        text = COMMENT.sub("", read(target))
        for name in MODULE.findall(text):
            if not name.startswith(args.prefix):
                fail("%s still declares %s" % (target, name))
        for match in re.finditer(r"^\s*(\w+)\s*(?:#|\w+\s*\()", text, re.M):
            if match.group(1) in modules:
                fail("%s still instantiates %s" % (target, match.group(1)))

    with open(os.path.join(args.output, "files.f"), "w") as handle:
        handle.write("\n".join(written) + "\n")
    print("%s: %d modules renamed to %s* in %d files" % (args.design, len(modules), args.prefix, len(files)))


# PORTS
def module_ports(path, name):
    text = COMMENT.sub("", read(path))
    match = re.search(r"\bmodule\s+%s\b(.*?\));" % name, text, re.S)
    if not match:
        fail("no module %s in %s" % (name, path))
    ports = [(direction, re.sub(r"\s", "", width or ""), port) for direction, width, port in PORT.findall(match.group(1))]
    if not ports:
        fail("no ports of %s read in %s" % (name, path))
    return ports


def top_file(design, top):
    for path in design_files(design):
        if re.search(r"^\s*module\s+%s\b" % top, COMMENT.sub("", read(path)), re.M):
            return path
    fail("%s declares no module %s" % (design, top))


INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.M)


def macro_paths(design, top):
    """Hierarchical paths of every macro instance below the top."""
    try:
        macros = set(json.load(open(design))["macros"])
    except (OSError, ValueError, KeyError) as error:
        fail("can't read the macros of %s (%s)" % (design, error))
    bodies = {}
    for path in design_files(design):
        text = COMMENT.sub("", read(path))
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            bodies[match.group(1)] = match.group(2)

    paths = []

    def walk(module, prefix):
        for kind, name in INSTANCE.findall(bodies[module]):
            if kind in macros:
                paths.append(prefix + name)
            elif kind in bodies:
                walk(kind, prefix + name + ".")

    if top not in bodies:
        fail("%s declares no module %s" % (design, top))
    walk(top, "")
    if not paths:
        fail("no instance of %s found in %s" % (" or ".join(sorted(macros)), design))
    return sorted(paths)


def ports(args):
    harness = module_ports(args.harness, args.top)
    for design in args.designs:
        own = module_ports(top_file(design, args.top), args.top)
        if own != harness:
            fail("the ports of %s in %s differ from the harness's: %s" % (args.top, design, sorted(set(own) ^ set(harness))))

    text = COMMENT.sub("", read(args.harness))
    outputs = [port for direction, _, port in harness if direction == "output"]
    missing = [port for port in outputs if not re.search(r"`compare_port\(\s*%s\s*\)" % port, text)]
    if missing:
        fail("the harness does not compare %s" % ", ".join(missing))

    compared = sorted(re.findall(r"`compare_macro\(\s*([\w.]+)\s*\)", text))
    for design in args.designs:
        paths = macro_paths(design, args.top)
        if paths != compared:
            fail("the harness compares the macros %s, but %s has %s" % (compared, design, paths))
    print("%s: %d ports as in %s, all %d outputs and all %d macros compared"
          % (args.harness, len(harness), " and ".join(args.designs), len(outputs), len(compared)))


# EXTRA INPUTS
# A unit of the functional ECO that lacks an input of the derivative's unit
# gets it as an unused input in a copy of its file, so that both units have
# the same ports and the same names for a unit proof.
def extra_inputs(args):
    text = read(args.source)
    names = [name for _, _, name in module_ports(args.source, args.module)]
    header = re.search(r"^\s*module\s+%s\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\(" % args.module, text, re.M)
    if not header:
        fail("no module %s in %s" % (args.module, args.source))
    added = [name for name in args.inputs if name not in names]
    lines = "".join("\n  input  logic %s," % name for name in added)
    with open(args.output, "w") as handle:
        handle.write(text[:header.end()] + lines + text[header.end():])
    print("%s: %s with %d added inputs %s" % (args.output, args.module, len(added), " ".join(added)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("rename", help="copy a design's RTL with its modules renamed")
    command.add_argument("design")
    command.add_argument("prefix")
    command.add_argument("output")
    command.add_argument("--top", default="slice_conceal")
    command.set_defaults(run=rename)

    command = commands.add_parser("ports", help="check the harness against the designs' top ports")
    command.add_argument("harness")
    command.add_argument("designs", nargs="+")
    command.add_argument("--top", default="slice_conceal")
    command.set_defaults(run=ports)

    command = commands.add_parser("inputs", help="copy a unit's file with extra unused inputs")
    command.add_argument("source")
    command.add_argument("module")
    command.add_argument("output")
    command.add_argument("--inputs", nargs="+", required=True)
    command.set_defaults(run=extra_inputs)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
