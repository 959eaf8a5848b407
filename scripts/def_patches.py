#!/usr/bin/env python3
# =============================================================================
# def_patches.py  Patch rectangles of the routed nets in a DEF
# =============================================================================

# The odb Tcl interface names a patch in a wire but gives no offsets for
# it, so eco_route takes them from the DEF.

import argparse
import sys

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def tokens(path):
    with open(path) as handle:
        for line in handle:
            yield from line.split()


def nets_section(stream):
    for token in stream:
        if token == "NETS":
            break
    for token in stream:
        if token == "END":
            return
        yield token


def patches(stream):
    net = None
    layer = None
    point = None
    routing = False
    expect_layer = False
    for token in stream:
        if token == "-" and net is None:
            net = next(stream)
            routing = False
        elif token == ";":
            net = None
            routing = False
        elif token == "+":
            keyword = next(stream)
            routing = keyword in ROUTING_KEYWORDS
            expect_layer = routing
        elif not routing:
            continue
        elif token == "NEW":
            expect_layer = True
        elif expect_layer:
            layer = token
            expect_layer = False
        elif token == "RECT":
            values = [next(stream) for _ in range(6)]
            if values[0] != "(" or values[5] != ")":
                raise ValueError(f"unexpected RECT syntax on net {net}")
            yield net, layer, point, [int(value) for value in values[1:5]]
        elif token == "(":
            fields = []
            for field in stream:
                if field == ")":
                    break
                fields.append(field)
            x = point[0] if fields[0] == "*" else int(fields[0])
            y = point[1] if fields[1] == "*" else int(fields[1])
            point = (x, y)


def main():
    parser = argparse.ArgumentParser(description="List the RECT patches of the routed nets in a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--nets", help="file of net names, one a line, to restrict the list to")
    arguments = parser.parse_args()

    wanted = None
    if arguments.nets:
        with open(arguments.nets) as handle:
            wanted = {line.strip() for line in handle if line.strip()}

    count = 0
    with open(arguments.output, "w") as output:
        for net, layer, point, offsets in patches(nets_section(tokens(arguments.def_file))):
            if wanted is not None and net not in wanted:
                continue
            output.write("\t".join([net, layer, str(point[0]), str(point[1])] + [str(value) for value in offsets]) + "\n")
            count += 1
    print(f"def_patches: {count} patches in {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
