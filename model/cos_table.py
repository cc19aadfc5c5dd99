#!/usr/bin/env python3
import math
import sys

ENTRIES = 140
AMPLITUDE = 2047
GRID = 278


# No value lies within 1e-3 of a rounding tie, so double precision gives the exact table.
def table():
    return [math.floor(AMPLITUDE * math.cos(math.pi * k / GRID) + 0.5) for k in range(ENTRIES)]


def module_text(values):
    lines = [
        "// written by model/cos_table.py, do not edit",
        "module prach_cos_rom (",
        "    input  logic [7:0]  index,",
        "    output logic [10:0] value",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for k, value in enumerate(values):
        lines.append(f"      8'd{k}: value = 11'd{value};")
    lines += [
        "      default: value = 11'd0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    text = module_text(table())
    if len(sys.argv) > 1:
        with open(sys.argv[1], "w", encoding="ascii") as out:
            out.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
