"""Add the tile's own on-chip variation to a view written by write_timing_model.

usage: python3 flow/liberty_ocv.py VIEW SHIFTS SIDE OUTPUT

SHIFTS is the table of flow/views_ocv.tcl for the view's corner. Setup and hold constraints of every
input grow by the port's shift. A view has one delay table for each output, so SIDE chooses the edge
that it carries: 'late' adds the output's late shift (for the SS and TT views, where setup binds), and
'early' takes off its early shift (for the FF view, where hold binds).
"""
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
DELAY_TABLES = ("cell_rise", "cell_fall")


def read_shifts(path):
    shifts = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["port", "kind", "shift_ps"]:
            sys.exit(f"liberty_ocv: FAIL, {path} has no shift table header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"liberty_ocv: FAIL, {path}:{number}: unparsed line {line.strip()!r}")
            shifts[(fields[0], fields[1])] = float(fields[2])
    return shifts


def main():
    if len(sys.argv) != 5 or sys.argv[3] not in ("late", "early"):
        sys.exit("usage: python3 flow/liberty_ocv.py VIEW SHIFTS late|early OUTPUT")
    view, table, side, output = sys.argv[1:]
    shifts = read_shifts(table)
    output_kind = "output_max" if side == "late" else "output_min"
    output_sign = 1.0 if side == "late" else -1.0

    pin = kind = table_name = None
    changed = set()
    lines = []
    with open(view) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin, kind, table_name = match.group(1), None, None
            match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if match:
                kind = match.group(1)
            match = re.match(r"\s*(\w+)\s*\(", line)
            if match and match.group(1) not in ("pin", "timing", "values", "index_1", "index_2"):
                table_name = match.group(1)
            match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line, re.S)
            shift = None
            if match and pin is not None:
                if kind in CHECKS and table_name in ("rise_constraint", "fall_constraint"):
                    shift = shifts.get((pin, CHECKS[kind]))
                elif kind == "rising_edge" and table_name in DELAY_TABLES:
                    value = shifts.get((pin, output_kind))
                    shift = None if value is None else output_sign * value
            if shift is not None:
                numbers = [float(value) for value in match.group(2).split(",")]
                line = match.group(1) + ",".join(f"{value + shift:.5f}" for value in numbers) + match.group(3)
                changed.add(pin)
            lines.append(line)

    ports = {port for port, _ in shifts}
    missing = sorted(ports - changed)
    if missing:
        sys.exit(f"liberty_ocv: FAIL, {len(missing)} ports of the shift table are not in the view, e.g. {missing[0]}")
    with open(output, "w") as handle:
        handle.writelines(lines)
    print(f"liberty_ocv: {len(changed)} ports shifted ({side} outputs), written to {output}")


if __name__ == "__main__":
    main()
