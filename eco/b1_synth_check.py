"""Checks B1's synthesised netlist for the counter clear register and the ID tie cells.

Usage: python3 eco/b1_synth_check.py NETLIST
"""
import re
import sys

REVISION = 0x02


def main():
    if len(sys.argv) != 2:
        print("usage: b1_synth_check.py NETLIST")
        return 1
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"b1_synth_check: FAIL, {error}")
        return 1
    problems = []

    # Clear register
    clear_flops = re.findall(r"^\s*(DFF\w+)\s+\\u_axi_regs\.counter_clear\S*\s*\(", text, re.M)
    if len(clear_flops) != 1:
        problems.append(f"{len(clear_flops)} counter_clear registers, expected 1")

    # Tie cells and the one of each pair that has a load
    ties = re.findall(r"^\s*(TIE(?:HI|LO)x1_ASAP7_75t_\w+)\s+\\u_axi_regs\.revision_tie\[(\d)\]\.u_(high|low)\.u_tie\s*\(\s*"
                      r"\.[HL]\((\\\S+) \)", text, re.M)
    if len(ties) != 16:
        problems.append(f"{len(ties)} revision tie cells, expected 16")
    revision = 0
    for cell, bit, kind, net in ties:
        if (kind == "high") != cell.startswith("TIEHI"):
            problems.append(f"revision_tie[{bit}].u_{kind} is a {cell}")
        loads = text.count(net + " )") - 1
        if loads > 1:
            problems.append(f"revision_tie[{bit}].u_{kind} drives {loads} loads")
        if loads == 1 and kind == "high":
            revision |= 1 << int(bit)
    if revision != REVISION:
        problems.append(f"the loaded tie cells give revision 0x{revision:02X}, expected 0x{REVISION:02X}")

    for problem in problems:
        print(f"b1_synth_check: {problem}")
    if problems:
        print(f"b1_synth_check: FAIL, {sys.argv[1]}")
        return 1
    print(f"b1_synth_check: pass, counter_clear ({clear_flops[0]}), 16 revision tie cells, revision 0x{revision:02X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
