"""Checks that a resynthesized netlist of the metal fix keeps the base's kept cells.

The metal fix finds the kept decode and revision cells by name in the base's
layout, and the fix's netlist is proved against that layout, so every u_keep_*
instance of the base must stand in the fix's netlist under the same name, and
none may be added. Cell types stay too. The exceptions are listed here by level
and must appear exactly: ties that the fix's RTL writes with the other value
(the layout moves their loads to spare ties instead), and a cell that the fix
leaves without a load.

usage: python3 check_kept_cells.py LEVEL BASE_NETLIST FIX_NETLIST
"""
import re
import sys

# level -> instance -> (base cell, fix cell); None where the fix's netlist has no such cell
EXPECTED_CHANGES = {
    "hitbuf_bank": {
        # bank_kind_decode: the fix leaves the inverter without a load, and synthesis stops on
        # a kept cell that nothing reads, so the fix's RTL leaves it out
        "u_rsp.u_kind_decode.u_keep_inv0": ("INVx1_ASAP7_75t_R", None),
    },
    "hitbuf": {
        # csr_error_enable: both enables read 0 after the fix
        "u_csr.u_error_enable.u_keep_on": ("TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"),
        # hitbuf_revision: 8'h01 becomes 8'h02
        "u_csr.u_revision.u_keep_rev0": ("TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"),
        "u_csr.u_revision.u_keep_rev1": ("TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R"),
    },
}

INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S*u_keep_\S*)\s*\(")


def kept_cells(netlist):
    cells = {}
    with open(netlist) as source:
        for line in source:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("wire", "input", "output", "inout", "assign"):
                cells[match.group(2)] = match.group(1)
    return cells


def main():
    level, base_netlist, fix_netlist = sys.argv[1:4]
    base = kept_cells(base_netlist)
    fix = kept_cells(fix_netlist)
    faults = []

    if not base:
        faults.append("the base netlist %s has no u_keep_* cell" % base_netlist)
    expected = EXPECTED_CHANGES.get(level, {})
    changed = 0
    for instance in sorted(set(base) | set(fix)):
        seen = (base.get(instance), fix.get(instance))
        wanted = expected.get(instance, (seen[0], seen[0]))
        if seen == wanted:
            changed += seen[0] != seen[1]
        elif seen[0] is None:
            faults.append("%s (%s) is new in the fix" % (instance, seen[1]))
        else:
            faults.append("%s is %s in the base and %s in the fix, where %s and %s are wanted"
                          % (instance, seen[0], seen[1] or "missing", wanted[0], wanted[1] or "missing"))

    for instance in sorted(expected):
        if instance not in base and instance not in fix:
            faults.append("%s, which the fix changes, is in neither netlist" % instance)

    for fault in faults:
        print("%s: FAIL %s" % (level, fault))
    if faults:
        sys.exit(1)
    print("%s: %d kept cells in the base, %d in the fix, %d changed as the fix wants"
          % (level, len(base), len(fix), changed))


main()
