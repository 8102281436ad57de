#!/usr/bin/env python3
"""Put the timing groups of a Liberty view in a fixed order, in place.

write_timing_model writes the timing() groups of a pin in an order that
varies from run to run, so two views of the same layout differ in text, and
every stage that hashes them runs again. This sorts each run of sibling
timing() groups by their text and leaves the rest of the file as written.

usage: lib_order.py FILE...
"""
import sys


def parse(lines, start, indent_of):
    """Items of one group body from lines[start:], up to its closing brace.

    An item is a plain line, or a group: (header line, items, closing line).
    Returns the items and the index after the closing line.
    """
    items = []
    index = start
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("}"):
            return items, index
        if stripped.endswith("{"):
            body, end = parse(lines, index + 1, indent_of)
            if end >= len(lines):
                raise ValueError(f"group at line {index + 1} is not closed")
            items.append((line, body, lines[end]))
            index = end + 1
        else:
            items.append(line)
            index += 1
    return items, index


def text(item):
    if isinstance(item, str):
        return item
    header, body, closing = item
    return header + "".join(text(child) for child in body) + closing


def is_timing(item):
    return not isinstance(item, str) and item[0].strip().replace(" ", "").startswith("timing()")


def order(items):
    result = []
    run = []
    for item in items:
        if not isinstance(item, str):
            item = (item[0], order(item[1]), item[2])
        if is_timing(item):
            run.append(item)
            continue
        result.extend(sorted(run, key=text))
        run = []
        result.append(item)
    result.extend(sorted(run, key=text))
    return result


def main(paths):
    if not paths:
        sys.exit("usage: lib_order.py FILE...")
    for path in paths:
        with open(path) as file:
            lines = file.readlines()
        items, end = parse(lines, 0, None)
        if end != len(lines):
            raise ValueError(f"{path}: unmatched closing brace at line {end + 1}")
        ordered = "".join(text(item) for item in order(items))
        if sorted(ordered.splitlines()) != sorted("".join(lines).splitlines()):
            raise ValueError(f"{path}: reordering changed the content")
        with open(path, "w") as file:
            file.write(ordered)


if __name__ == "__main__":
    main(sys.argv[1:])
