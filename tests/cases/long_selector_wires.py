"""Bad SPEF for the selector loop check: every net named in the selector carries ten times its resistance and capacitance."""
import sys

FACTOR = 10.0


def scale(token):
    return "%.6g" % (float(token) * FACTOR)


def main():
    source, target = sys.argv[1], sys.argv[2]
    selected = set()
    section = None
    current = False
    nets = 0

    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            fields = line.split()
            keyword = fields[0] if fields and fields[0][:2].lstrip("*").isalpha() else None

            if keyword:
                section = keyword
                if keyword == "*D_NET":
                    current = fields[1] in selected
                    if current:
                        nets += 1
                        fields[2] = scale(fields[2])
                        line = " ".join(fields) + "\n"
                elif keyword == "*END":
                    current = False

            # Name map entries, whose dots the SPEF escapes
            elif section == "*NAME_MAP" and len(fields) == 2:
                if "selector." in fields[1].replace("\\", ""):
                    selected.add(fields[0])

            elif current and section in ("*CAP", "*RES") and fields and fields[0].isdigit():
                fields[-1] = scale(fields[-1])
                line = " ".join(fields) + "\n"

            out.write(line)

    if not nets:
        sys.exit("long_selector_wires: no selector net in %s" % source)
    print("long_selector_wires: %d selector nets scaled by %g into %s" % (nets, FACTOR, target))


if __name__ == "__main__":
    main()
