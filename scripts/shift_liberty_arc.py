#!/usr/bin/env python3
# Copy of a Liberty model with one output pin's delays shifted

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: shift_liberty_arc.py MODEL.lib PIN SHIFT_PS OUTPUT.lib")
    source, pin, shift, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    text = open(source).read()

    # Find the pin's group by its braces
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"shift_liberty_arc: no pin {pin} in {source}")
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    group = text[start:end + 1]

    # Shift every value of its delay tables
    shifted = 0

    def shift_table(match):
        nonlocal shifted
        values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + shift:.2f}", match.group(2))
        shifted += 1
        return match.group(1) + values

    group = re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{\s*values\()([^)]*)", shift_table, group)
    if not shifted:
        sys.exit(f"shift_liberty_arc: no delay table under {pin}")
    open(output, "w").write(text[:start] + group + text[end + 1:])
    print(f"Shifted {shifted} delay tables of {pin} by {shift:g} ps into {output}")


if __name__ == "__main__":
    main()
