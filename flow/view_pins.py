#!/usr/bin/env python3
# ==============================================================
# view_pins.py  timing view pins taken from a second model
# ==============================================================

import argparse
import re
import sys

TEMPLATE_USE = re.compile(r"\((template_\d+)\)")


def group_end(text, start):
    """Index just past the brace that closes the group opened at or
    after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


def pin_group(text, pin, path):
    """Start and end of the pin's group, which must stand once."""
    starts = [match.start() for match in re.finditer(r'^\s*pin\("%s"\)\s*\{' % re.escape(pin), text, re.M)]
    if len(starts) != 1:
        sys.exit("view_pins: %s holds pin %s %d times" % (path, pin, len(starts)))
    return starts[0], group_end(text, starts[0])


def template_group(text, name, path):
    match = re.search(r"^\s*lu_table_template\(%s\)\s*\{" % name, text, re.M)
    if not match:
        sys.exit("view_pins: %s has no %s" % (path, name))
    return text[match.start():group_end(text, match.start())]


def main():
    parser = argparse.ArgumentParser(description="Replace pins of a timing view with those of a second model.")
    parser.add_argument("view", help="view to change in place")
    parser.add_argument("donor", help="model that gives the pins")
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of the donor's table templates in the view")
    arguments = parser.parse_args()

    with open(arguments.view) as file:
        view = file.read()
    with open(arguments.donor) as file:
        donor = file.read()

    templates = []
    for pin in arguments.pins:
        start, end = pin_group(donor, pin, arguments.donor)
        group = donor[start:end]
        if "timing()" not in group:
            sys.exit("view_pins: pin %s of %s has no timing arc" % (pin, arguments.donor))
        for name in sorted(set(TEMPLATE_USE.findall(group))):
            if name not in templates:
                templates.append(name)
        group = TEMPLATE_USE.sub(lambda match: "(%s%s)" % (arguments.prefix, match.group(1)), group)
        start, end = pin_group(view, pin, arguments.view)
        view = view[:start] + group + view[end:]

    # The donor's templates stand after the view's own
    last = list(re.finditer(r"^\s*lu_table_template\(", view, re.M))
    if not last:
        sys.exit("view_pins: %s has no table template" % arguments.view)
    at = group_end(view, last[-1].start())
    added = "".join("\n" + template_group(donor, name, arguments.donor).replace(
        "lu_table_template(%s)" % name, "lu_table_template(%s%s)" % (arguments.prefix, name))
        for name in templates)
    view = view[:at] + added + view[at:]

    with open(arguments.view, "w") as file:
        file.write(view)


if __name__ == "__main__":
    main()
