"""Fits wire resistance and capacitance per layer to an extraction.

Reads the per-layer lengths of every routed net (report_wire_length -file)
and the SPEF of the same database, and prints least-squares values for
Metal2 to Metal5 in the units of set_layer_rc (kohm/um, pF/um) and the
resistance of one via.
"""
import re
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def read_spef(path):
    names, capacitance, resistance = {}, {}, {}
    net, section = None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                net = names.get(key, key)
                capacitance[net] = float(total)
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net, section = None, None
            elif net is None:
                match = re.match(r"^(\*\d+) (\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    return capacitance, resistance


def solve(rows, values):
    """Least squares by the normal equations."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


def main():
    lengths_path, spef_path = sys.argv[1:3]
    capacitance, resistance = read_spef(spef_path)
    header, rows, caps, resistances = None, [], [], []
    for line in open(lengths_path):
        fields = line.split()
        if fields and fields[0] == "tool":
            header = fields[1:]
            continue
        if not fields or fields[0] != "drt:" or header is None:
            continue
        record = dict(zip(header, fields[1:]))
        net = record["net"].replace("\\", "")
        if net not in capacitance:
            continue
        lengths = [float(record[f"{layer}_wl"]) for layer in LAYERS]
        if sum(lengths) < 50:
            continue
        rows.append(lengths + [float(record["#vias"])])
        caps.append(capacitance[net])
        resistances.append(resistance[net])
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets over 50 um were matched in the SPEF")
    cap_fit = solve([row[:4] for row in rows], caps)
    res_fit = solve(rows, resistances)
    print(f"{len(rows)} nets over 50 um")
    print(f"{'layer':8} {'kohm/um':>10} {'pF/um':>10}")
    for layer, res, cap in zip(LAYERS, res_fit, cap_fit):
        print(f"{layer:8} {res / 1000:10.3e} {cap:10.3e}")
    print(f"via      {res_fit[4] / 1000:10.3e}")


if __name__ == "__main__":
    main()
