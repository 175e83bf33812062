#!/usr/bin/env python3
"""Copy a SPEF file with every capacitance multiplied by one factor.

The flow's extraction uses the kit's nominal rules, while sign-off reads the
slow corner with capacitance 1.12 times nominal. The post-route stage checks
slew and load on a copy scaled by this script, so that it sees what sign-off
will see.

    scale_spef.py FACTOR IN.spef OUT.spef
"""
import sys


def scale(factor, source, target):
    section = None
    nets = 0
    for line in source:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET" and len(fields) == 3:
                fields[2] = "%.6g" % (float(fields[2]) * factor)
                line = " ".join(fields) + "\n"
                nets += 1
                section = None
            elif keyword in ("*CAP", "*RES", "*CONN", "*END", "*INDUC"):
                section = keyword
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = "%.6g" % (float(fields[-1]) * factor)
            line = " ".join(fields) + "\n"
        target.write(line)
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    factor = float(sys.argv[1])
    with open(sys.argv[2]) as source, open(sys.argv[3], "w") as target:
        nets = scale(factor, source, target)
    if nets == 0:
        sys.exit("scale_spef: no *D_NET in %s" % sys.argv[2])
    print("scale_spef: %d nets, capacitance times %g" % (nets, factor))


if __name__ == "__main__":
    main()
