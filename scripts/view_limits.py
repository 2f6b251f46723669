#!/usr/bin/env python3

import argparse
import fnmatch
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


def parse_budgets(items, limit):
    budgets = []
    for item in items:
        pattern, separator, value = item.partition("=")
        try:
            slew = float(value)
        except ValueError:
            slew = None
        if not separator or not pattern or slew is None:
            sys.exit("view_limits: cannot parse budget '%s', expected PATTERN=SLEW" % item)
        if slew <= 0 or slew > limit:
            sys.exit("view_limits: budget %s outside 0 to the library's %g" % (item, limit))
        budgets.append((pattern, slew))
    return budgets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell library that gives default_max_transition")
    parser.add_argument("--budget", action="append", default=[], metavar="PATTERN=SLEW",
                        help="input pins whose slew the view was characterized at, the first match applies")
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
    budgets = parse_budgets(args.budget, limit)

    # write_timing_model leaves the inputs without max_transition, so a top that reads the view would
    # neither repair nor report their slew. An input with a budget holds it, since its arcs hold only up
    # to that slew, and the others the library's default of the cells behind them.
    def pin_limit(name):
        for pattern, slew in budgets:
            if fnmatch.fnmatchcase(name, pattern):
                return slew
        return limit

    pattern = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*\n(\s*)direction\s*:\s*input\s*;\s*$', re.MULTILINE)
    inputs = pattern.findall(view)
    if not inputs:
        sys.exit("view_limits: %s has no input pin" % args.view)
    for budget, slew in budgets:
        if not any(fnmatch.fnmatchcase(name, budget) for _, name, _ in inputs):
            sys.exit("view_limits: budget %s matches no input of %s" % (budget, args.view))
    limits = len(re.findall(r"\bmax_transition\s*:", view))
    if limits:
        # a view that this script wrote already, given again in place
        carried = re.findall(r'^\s*pin\("([^"]+)"\)\s*\{\s*\n\s*direction\s*:\s*input\s*;\s*\n'
                             r'\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;', view, re.MULTILINE)
        matching = [name for name, value in carried if float(value) == pin_limit(name)]
        if args.view != args.output or len(matching) != limits or len(matching) != len(inputs):
            sys.exit("view_limits: %s already has %d max_transition values, %d of them as expected on its %d inputs"
                     % (args.view, limits, len(matching), len(inputs)))
        print("view_limits: %s: max_transition already on %d input pins" % (args.output, len(inputs)))
        return
    counts = {}

    def add_limit(match):
        slew = pin_limit(match.group(2))
        counts[slew] = counts.get(slew, 0) + 1
        return "%s\n%smax_transition : %g;" % (match.group(0), match.group(3), slew)

    text = pattern.sub(add_limit, view)
    # an unchanged copy is left alone, since a running sign-off may be reading it
    try:
        unchanged = read_text(args.output) == text
    except FileNotFoundError:
        unchanged = False
    if not unchanged:
        with open(args.output, "w") as file:
            file.write(text)
    print("view_limits: %s: max_transition %s" % (args.output, ", ".join(
        "%g on %d input pins" % (slew, count) for slew, count in sorted(counts.items()))))


if __name__ == "__main__":
    main()
