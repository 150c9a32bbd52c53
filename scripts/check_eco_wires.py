import argparse
import sys

import odb


def read_names(path):
    if not path:
        return set()
    with open(path) as handle:
        return {line.rstrip("\n") for line in handle if line.strip()}


def wires(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    result = {}
    for net in db.getChip().getBlock().getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        terms = len(net.getITerms()) + len(net.getBTerms())
        data = None
        if wire is not None:
            data = tuple((wire.getOpcode(i), wire.getData(i)) for i in range(wire.length()))
        result[net.getName()] = (data, terms)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--free", action="append", default=[])
    args = parser.parse_args()

    touched = read_names(args.touched)
    free = set()
    for path in args.free:
        free |= read_names(path)
    before = wires(args.before)
    after = wires(args.after)

    failures = []
    compared = 0
    unchanged = 0
    changed_free = 0
    for name, (data, _) in sorted(before.items()):
        if data is None or name in touched:
            continue
        compared += 1
        now = after.get(name, (None, 0))[0]
        if now == data:
            unchanged += 1
            continue
        if name in free and now is not None:
            changed_free += 1
            continue
        failures.append(f"{name} {'lost its wire' if now is None else 'has a changed wire'}")

    routed = 0
    for name in sorted(touched | free):
        data, terms = after.get(name, (None, 0))
        if terms < 2:
            continue
        if data is None:
            failures.append(f"{name} is not routed")
        else:
            routed += 1

    print(f"eco wires: {compared} untouched routed nets compared, {unchanged} unchanged, "
          f"{changed_free} freed neighbours rerouted, {routed} touched or freed nets routed")
    for failure in failures[:50]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"FAIL  {len(failures)} nets")
        return 1
    print("PASS  every untouched net kept its wire")
    return 0


if __name__ == "__main__":
    sys.exit(main())
