"""SPEF of one RC corner from a nominal extraction: every capacitance, to
ground and coupling, and each net's total scaled by one factor."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("nominal")
parser.add_argument("output")
parser.add_argument("--capacitance", type=float, required=True)
parser.add_argument("--corner", required=True)
args = parser.parse_args()


def scaled(value):
    return f"{float(value) * args.capacitance:.6g}"


section = None
with open(args.nominal) as source, open(args.output, "w") as target:
    for line in source:
        fields = line.split()
        if line.startswith("*D_NET"):
            line = f"{fields[0]} {fields[1]} {scaled(fields[2])}\n"
        elif line.startswith("*PROGRAM"):
            line = f'*PROGRAM "{fields[1].strip(chr(34))}, capacitance x {args.capacitance} for the {args.corner} corner"\n'
        elif line.startswith("*"):
            section = fields[0] if fields else None
        elif section == "*CAP" and fields:
            line = " ".join(fields[:-1] + [scaled(fields[-1])]) + "\n"
        target.write(line)
