"""Writes soc_four_arrays.v: a scratch chip netlist with four Boiro-CGRA arrays,
for reading the top's hand-off views as the chip team would (make handoff-read).

Run from the repository's root: python3 tests/cases/soc_four_arrays.py
The port list follows the interface document, section Top-level ports.
"""

PORTS = [
    # name, direction, width, shared by the four arrays
    ("clk", "input", 1, True),
    ("rst_n", "input", 1, True),
    ("in_valid", "input", 4, False),
    ("in_data", "input", 128, False),
    ("out_valid", "output", 4, False),
    ("out_data", "output", 128, False),
    ("phase_strobe", "input", 1, False),
    ("clk_rp", "input", 1, True),
    ("rst_rp_n", "input", 1, True),
    ("rp_req", "input", 1, False),
    ("rp_we", "input", 1, False),
    ("rp_addr", "input", 16, False),
    ("rp_wdata", "input", 32, False),
    ("rp_ack", "output", 1, False),
    ("rp_rdata", "output", 32, False),
    ("scan_en", "input", 1, True),
    ("scan_in", "input", 9, False),
    ("scan_out", "output", 9, False),
]
ARRAYS = 4


def chip_name(array, name, shared):
    return name if shared else f"a{array}_{name}"


def main():
    lines = [
        "// Written by tests/cases/soc_four_arrays.py; do not edit.",
        "// A scratch chip netlist with four Boiro-CGRA arrays (make handoff-read).",
        "// Clocks, resets and scan_en are shared; every other port of each array",
        "// is a chip port of its own, prefixed a0_ to a3_.",
    ]
    declarations = []
    for name, direction, width, shared in PORTS:
        bits = f"[{width - 1}:0] " if width > 1 else ""
        for array in ([0] if shared else range(ARRAYS)):
            declarations.append(f"  {direction:6} {bits}{chip_name(array, name, shared)}")
    lines.append("module soc_four_arrays (")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for array in range(ARRAYS):
        lines.append(f"  boiro_cgra u_array{array} (")
        lines.append(",\n".join(f"    .{name}({chip_name(array, name, shared)})"
                                for name, _, _, shared in PORTS))
        lines.append("  );")
    lines.append("endmodule")
    with open("tests/cases/soc_four_arrays.v", "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
