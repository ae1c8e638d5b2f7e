import sys

source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]

# every capacitance, to ground and between nets, and each net's total; resistance stays
section = None
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("*"):
            keyword = line.split(None, 1)[0]
            if keyword == "*D_NET":
                fields = line.split()
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            section = keyword
        elif section == "*CAP" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        out.write(line)
