#!/usr/bin/env python3

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def library_attribute(text, name, path):
    match = re.search(r"^\s*%s\s*:\s*\"?([^\";]+)\"?\s*;" % name, text, re.MULTILINE)
    if not match:
        sys.exit("view_limits: %s has no %s" % (path, name))
    return match.group(1).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell library that gives default_max_transition")
    parser.add_argument("view")
    parser.add_argument("output")
    args = parser.parse_args()

    cells = read_text(args.cells)
    view = read_text(args.view)
    limit = float(library_attribute(cells, "default_max_transition", args.cells))
    cell_unit = library_attribute(cells, "time_unit", args.cells)
    view_unit = library_attribute(view, "time_unit", args.view)
    if cell_unit != view_unit:
        sys.exit("view_limits: time units differ (%s in %s, %s in %s)" % (cell_unit, args.cells, view_unit,
                                                                         args.view))
    # write_timing_model leaves the inputs without max_transition, so a top that reads the view would
    # neither repair nor report their slew. The cells behind the ports hold the library's default.
    pattern = re.compile(r"^(\s*)direction\s*:\s*input\s*;\s*$", re.MULTILINE)
    limits = len(re.findall(r"\bmax_transition\s*:", view))
    if limits:
        # a view that this script wrote already, given again in place
        carried = len(re.findall(r"^\s*direction\s*:\s*input\s*;\s*\n\s*max_transition\s*:\s*%g\s*;" % limit,
                                 view, re.MULTILINE))
        inputs = len(pattern.findall(view))
        if args.view != args.output or carried != limits or carried != inputs:
            sys.exit("view_limits: %s already has %d max_transition values, %d of them %g on its %d inputs"
                     % (args.view, limits, carried, limit, inputs))
        print("view_limits: %s: max_transition %g already on %d input pins" % (args.output, limit, inputs))
        return
    text, count = pattern.subn(lambda match: "%s\n%smax_transition : %g;" % (match.group(0), match.group(1),
                                                                               limit), view)
    if count == 0:
        sys.exit("view_limits: %s has no input pin" % args.view)
    # an unchanged copy is left alone, since a running sign-off may be reading it
    try:
        unchanged = read_text(args.output) == text
    except FileNotFoundError:
        unchanged = False
    if not unchanged:
        with open(args.output, "w") as file:
            file.write(text)
    print("view_limits: %s: max_transition %g on %d input pins" % (args.output, limit, count))


if __name__ == "__main__":
    main()
