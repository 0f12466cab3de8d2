# Detailed router violations by round

import re
import sys

ROUND = re.compile(r"\[INFO DRT-0195\] Start (\d+)\w* optimization iteration")
TOTAL = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)")
ELAPSED = re.compile(r"\[INFO DRT-0267\] cpu time = \S+, elapsed time = (\d+):(\d+):(\d+)")


def fail(message):
    print(f"route_violations: {message}", file=sys.stderr)
    sys.exit(1)


def read_rounds(path):
    rounds = []
    current = None
    layers = None
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = ROUND.search(line)
            if match:
                current = {"round": int(match.group(1)), "total": None, "minutes": None, "table": {}}
                rounds.append(current)
                layers = None
                continue
            if current is None:
                continue
            match = TOTAL.search(line)
            if match:
                current["total"] = int(match.group(1))
                continue
            if line.startswith("Viol/Layer"):
                layers = line.split()[1:]
                continue
            if layers is not None:
                fields = line.split()
                if len(fields) > len(layers) and all(field.isdigit() for field in fields[-len(layers):]):
                    kind = " ".join(fields[:-len(layers)])
                    current["table"][kind] = dict(zip(layers, map(int, fields[-len(layers):])))
                    continue
                if current["table"] and sum(sum(row.values()) for row in current["table"].values()) != current["total"]:
                    fail(f"round {current['round']}: table sums to a number other than {current['total']}")
                layers = None
            match = ELAPSED.search(line)
            if match and current["total"] is not None and current["minutes"] is None:
                hours, minutes, seconds = map(int, match.groups())
                current["minutes"] = hours * 60 + minutes + seconds / 60
    return rounds


def main():
    if len(sys.argv) != 2:
        fail("usage: route_violations.py 5_2_route.log")
    print(f"reading {sys.argv[1]}", flush=True)
    rounds = read_rounds(sys.argv[1])
    finished = [entry for entry in rounds if entry["total"] is not None and entry["table"]]
    if not finished:
        fail("no finished router round with a violation table in the log")

    # Print the totals of each round
    print("round  minutes  violations")
    for entry in finished:
        print(f"{entry['round']:5d}  {entry['minutes'] or 0:7.1f}  {entry['total']:10d}")
    for entry in rounds[len(finished):]:
        print(f"{entry['round']:5d}  did not finish")

    # Print the last round by type and layer
    last = finished[-1]
    layers = [layer for layer in next(iter(last["table"].values())) if any(row[layer] for row in last["table"].values())]
    print(f"\nround {last['round']} by type and layer")
    print(f"{'type':16s}" + "".join(f"{layer:>7s}" for layer in layers) + f"{'all':>8s}")
    for kind, row in sorted(last["table"].items(), key=lambda item: -sum(item[1].values())):
        print(f"{kind:16s}" + "".join(f"{row[layer]:7d}" for layer in layers) + f"{sum(row.values()):8d}")
    print(f"{'all':16s}" + "".join(f"{sum(row[layer] for row in last['table'].values()):7d}" for layer in layers) + f"{last['total']:8d}")


if __name__ == "__main__":
    main()
