#!/usr/bin/env python3
import argparse
import json
import sys

def check(figures, name):
    for key in ("stage", "markers", "by_type", "by_classes", "confirmation", "confirmed", "confirmed_by_type",
                "confirmed_by_classes", "unconfirmed", "unconfirmed_markers"):
        if key not in figures:
            raise ValueError(f"{name} has no {key}")
    for key in ("markers", "confirmed", "unconfirmed"):
        if not isinstance(figures[key], int) or isinstance(figures[key], bool) or figures[key] < 0:
            raise ValueError(f"{name} has a {key} count of {figures[key]!r}")
    if not isinstance(figures["confirmation"], bool):
        raise ValueError(f"{name} has a confirmation flag of {figures['confirmation']!r}")
    for key, total in (("by_type", "markers"), ("by_classes", "markers"),
                       ("confirmed_by_type", "confirmed"), ("confirmed_by_classes", "confirmed")):
        counts = figures[key]
        if not isinstance(counts, dict) or not all(isinstance(count, int) and count > 0 for count in counts.values()):
            raise ValueError(f"{name} has a malformed {key}")
        if sum(counts.values()) != figures[total]:
            raise ValueError(f"{name} {key} adds up to {sum(counts.values())}, not {figures[total]}")
    if figures["confirmed"] + figures["unconfirmed"] != figures["markers"]:
        raise ValueError(f"{name} has {figures['confirmed']} confirmed and {figures['unconfirmed']} unconfirmed"
                         f" of {figures['markers']} markers")
    if not figures["confirmation"] and figures["unconfirmed"]:
        raise ValueError(f"{name} has unconfirmed markers without a confirmation")
    listing = figures["unconfirmed_markers"]
    if not isinstance(listing, list) or len(listing) != figures["unconfirmed"] or not all(
            isinstance(marker, dict) and all(key in marker for key in ("type", "layer", "box", "classes"))
            for marker in listing):
        raise ValueError(f"{name} does not list its {figures['unconfirmed']} unconfirmed markers")
    return figures


def read(path):
    try:
        with open(path) as handle:
            return check(json.load(handle), path)
    except (OSError, ValueError) as error:
        sys.exit(f"router check summary: cannot use {path} ({error})")


def verdict(stages, final):
    if not final:
        return 0, "router check: no final stage named, so no verdict"
    matches = [figures for figures in stages if figures["stage"] == final]
    if not matches:
        return 1, f"router check: FAIL, stage {final} was not checked"
    figures = matches[0]
    if not figures["confirmation"]:
        if figures["markers"]:
            return 1, f"router check: FAIL, {final} has {figures['markers']} markers, not confirmed"
        return 0, f"router check: PASS, {final} has no markers, not confirmed"
    if figures["confirmed"]:
        return 1, (f"router check: FAIL, {final} has {figures['confirmed']} confirmed markers"
                   f" ({figures['markers']} found)")
    return 0, (f"router check: PASS, {final} has no confirmed markers"
               f" ({figures['markers']} found, {figures['unconfirmed']} unconfirmed)")


def self_test():
    artifact = {"type": "Metal Spacing", "layer": "M3", "box": "(3.9600, 1.5170) - (3.9780, 1.5250)",
                "classes": "signal"}
    clean = {"stage": "6_final", "markers": 0, "by_type": {}, "by_classes": {}, "confirmation": True,
             "confirmed": 0, "confirmed_by_type": {}, "confirmed_by_classes": {},
             "unconfirmed": 0, "unconfirmed_markers": []}
    dirty = dict(clean, markers=3, by_type={"Short": 2, "Metal Spacing": 1},
                 by_classes={"signal/supply": 2, "signal": 1},
                 confirmed=2, confirmed_by_type={"Short": 2}, confirmed_by_classes={"signal/supply": 2},
                 unconfirmed=1, unconfirmed_markers=[artifact])
    artifacts = dict(clean, markers=1, by_type={"Metal Spacing": 1}, by_classes={"signal": 1},
                     unconfirmed=1, unconfirmed_markers=[artifact])
    unchecked = dict(dirty, confirmation=False, confirmed=3, confirmed_by_type=dirty["by_type"],
                     confirmed_by_classes=dirty["by_classes"], unconfirmed=0, unconfirmed_markers=[])
    route = dict(dirty, stage="5_route")
    failures = []

    # stage files
    for name, figures, good in [
            ("clean final", clean, True),
            ("final with markers", dirty, True),
            ("final with unconfirmed markers only", artifacts, True),
            ("final without confirmation", unchecked, True),
            ("no marker count", {key: value for key, value in dirty.items() if key != "markers"}, False),
            ("no classes", {key: value for key, value in dirty.items() if key != "by_classes"}, False),
            ("no confirmed count", {key: value for key, value in dirty.items() if key != "confirmed"}, False),
            ("no confirmation flag", {key: value for key, value in dirty.items() if key != "confirmation"}, False),
            ("classes short of the count", dict(dirty, by_classes={"signal": 1}), False),
            ("types short of the count", dict(dirty, by_type={"Short": 2}), False),
            ("confirmed types short of the count", dict(dirty, confirmed_by_type={"Short": 1}), False),
            ("confirmed classes short of the count", dict(dirty, confirmed_by_classes={}), False),
            ("confirmed above found", dict(dirty, confirmed=4, unconfirmed=0, unconfirmed_markers=[]), False),
            ("confirmed and unconfirmed short of found", dict(dirty, unconfirmed=0, unconfirmed_markers=[]), False),
            ("unconfirmed not listed", dict(dirty, unconfirmed_markers=[]), False),
            ("unconfirmed listed without a layer", dict(dirty, unconfirmed_markers=[{"type": "Short"}]), False),
            ("unconfirmed without a confirmation", dict(dirty, confirmation=False), False),
            ("confirmation flag as number", dict(clean, confirmation=1), False),
            ("negative count", dict(clean, markers=-1), False),
            ("count as text", dict(clean, markers="0"), False),
            ("confirmed count as text", dict(clean, confirmed="0"), False),
            ("zero class entry", dict(dirty, by_classes={"signal/supply": 3, "signal": 0}), False)]:
        try:
            check(json.loads(json.dumps(figures)), name)
            accepted = True
        except ValueError:
            accepted = False
        if accepted != good:
            failures.append(f"{name} was {'accepted' if accepted else 'refused'}")

    # verdicts
    for name, stages, final, status in [
            ("clean final", [route, clean], "6_final", 0),
            ("final with confirmed markers", [route, dirty], "6_final", 1),
            ("final with unconfirmed markers only", [route, artifacts], "6_final", 0),
            ("final with markers and no confirmation", [route, unchecked], "6_final", 1),
            ("clean final without confirmation", [route, dict(clean, confirmation=False)], "6_final", 0),
            ("final not checked", [route], "6_final", 1),
            ("no final named", [route, dirty], "", 0)]:
        if verdict(stages, final)[0] != status:
            failures.append(f"verdict on {name} is not {status}")
    text = table([route, dirty])
    if "6_final" not in text or "signal/supply" not in text or "2 of 3" not in text:
        failures.append("table lacks a stage, a class or the confirmed count")

    for failure in failures:
        print(f"router check summary self-test: {failure}")
    print(f"router check summary self-test: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


def table(stages):
    totals = {}
    for figures in stages:
        for name, count in figures["by_classes"].items():
            totals[name] = totals.get(name, 0) + count
    classes = sorted(totals, key=lambda name: (-totals[name], name))
    header = ["stage", "confirmed of found"] + classes + ["main confirmed types"]
    rows = []
    for figures in stages:
        types = sorted(figures["confirmed_by_type"].items(), key=lambda item: (-item[1], item[0]))[:3]
        note = "" if figures["confirmation"] else " (not confirmed)"
        rows.append([figures["stage"], f"{figures['confirmed']} of {figures['markers']}{note}"]
                    + [f"{figures['confirmed_by_classes'].get(name, 0)} of {figures['by_classes'].get(name, 0)}"
                       for name in classes]
                    + [", ".join(f"{name} {count}" for name, count in types) or "none"])
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Tabulates the router check of each stage database.")
    parser.add_argument("reports", nargs="*", help="stage JSON files of flow/router_check.tcl, in flow order")
    parser.add_argument("--final", default="6_final",
                        help="stage that must be free of confirmed markers; empty for no verdict")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--self-test", action="store_true", help="run on built-in good and bad stage files")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.reports:
        parser.error("no stage JSON files given")

    stages = [read(path) for path in args.reports]
    text = table(stages)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")

    status, message = verdict(stages, args.final)
    print(message)
    return status


if __name__ == "__main__":
    sys.exit(main())
