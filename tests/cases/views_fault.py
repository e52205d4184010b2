#!/usr/bin/env python3
"""Deliberate faults for the view check."""

import pathlib
import re
import sys

FAULTS = ("layout", "missing", "garbled")


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in FAULTS:
        sys.exit(f"usage: views_fault.py VIEWS OUT {'|'.join(FAULTS)}")
    source = pathlib.Path(sys.argv[1]).resolve()
    target = pathlib.Path(sys.argv[2])
    fault = sys.argv[3]
    target.mkdir(parents=True)

    # Link every view, then replace the ones that carry the fault
    for view in sorted(source.iterdir()):
        (target / view.name).symlink_to(view)
    print(f"views_fault: {fault} copy of {source} in {target}")

    if fault == "layout":
        # Drop the pin mcu_tx_valid and widen the macro by 10 um
        lef = (source / "prx_top.lef").read_text()
        lef, dropped = re.subn(r"\n  PIN mcu_tx_valid\n.*?\n  END mcu_tx_valid", "", lef, flags=re.S)
        lef, resized = re.subn(r"SIZE ([0-9.]+) BY", lambda match: f"SIZE {float(match.group(1)) + 10:.1f} BY", lef)
        if dropped != 1 or resized != 1:
            sys.exit("views_fault: the LEF has no pin mcu_tx_valid or no SIZE")
        (target / "prx_top.lef").unlink()
        (target / "prx_top.lef").write_text(lef)

        # Make ftb_out[0] 0.5 ns later from clk_smp in the slow view's late arc
        lib = (source / "prx_top_slow.lib").read_text()
        start = lib.index('pin("ftb_out[0]")')
        arc = re.compile(r'(timing\(\) \{\s*related_pin : "clk_smp";\s*timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*values\()([^;]*?)(\);)', re.S)
        end = lib.index("pin(", start + 1)
        match = arc.search(lib, start, end)
        if not match:
            sys.exit("views_fault: no late rising arc at ftb_out[0]")
        shifted = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group(0)) + 0.5:.5f}", match.group(2))
        lib = lib[:match.start(2)] + shifted + lib[match.end(2):]
        (target / "prx_top_slow.lib").unlink()
        (target / "prx_top_slow.lib").write_text(lib)

    elif fault == "missing":
        # Lose the BIST mode's constraints
        (target / "prx_top_bist.sdc").unlink()

    else:
        # Put a line that is no Liberty into the typical view
        lib = (source / "prx_top_typ.lib").read_text()
        at = lib.index("  cell (")
        (target / "prx_top_typ.lib").unlink()
        (target / "prx_top_typ.lib").write_text(lib[:at] + "  @ merge conflict\n" + lib[at:])


if __name__ == "__main__":
    main()
