#!/usr/bin/env python3
import argparse
import os
import shutil
import sys
import tempfile

CLEAR_WRITE = "wr 10c "
MOST_LEADS = 2


def case_files(folder, exclude):
    found = set()
    for root, dirs, names in os.walk(folder):
        relative = os.path.relpath(root, folder)
        if relative == ".":
            dirs[:] = [name for name in dirs if name not in exclude]
        for name in names:
            found.add(os.path.normpath(os.path.join(relative, name)))
    return found


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def is_lead(old, new, next_old, next_new):
    old_fields, new_fields = old.split(), new.split()
    return (len(old_fields) == 3 and len(new_fields) == 3 and old_fields[0] == new_fields[0] == "at"
            and old_fields[2] == new_fields[2] and next_old == next_new and next_old.startswith(CLEAR_WRITE))


def compare_script(name, base, grade):
    """Problems and lead changes of one script. Clock steps may differ freely; any other
    change must be the time of the 'at' step right before a COUNTER_CLEAR write."""
    base = [line for line in base if not line.startswith("cclk ")]
    grade = [(number, line) for number, line in enumerate(grade, start=1) if not line.startswith("cclk ")]
    if len(base) != len(grade):
        return ["%s: %d steps besides clock steps, release has %d" % (name, len(grade), len(base))], []
    problems, leads = [], []
    for index, (old, (number, new)) in enumerate(zip(base, grade)):
        if old == new:
            continue
        following = index + 1 < len(base)
        if following and is_lead(old, new, base[index + 1], grade[index + 1][1]):
            leads.append("%s line %d: '%s' for '%s'" % (name, number, new, old))
        else:
            problems.append("%s line %d: '%s' for '%s'" % (name, number, new, old))
    if len(leads) > 1:
        problems.append("%s: %d clear leads changed, at most one in a script" % (name, len(leads)))
    return problems, leads


def compare(base, grade, exclude):
    problems, leads = [], []
    for folder in (base, grade):
        if not os.path.isdir(folder):
            return ["no folder %s" % folder], []
    base_files = case_files(base, exclude)
    grade_files = case_files(grade, exclude)
    if not grade_files:
        return ["no case files in %s" % grade], []
    for name in sorted(base_files - grade_files):
        problems.append("%s missing" % name)
    for name in sorted(grade_files - base_files):
        problems.append("%s not in the release's cases" % name)
    for name in sorted(base_files & grade_files):
        old = read_lines(os.path.join(base, name))
        new = read_lines(os.path.join(grade, name))
        if os.path.basename(name) == "script.txt":
            found, changed = compare_script(name, old, new)
            problems += found
            leads += changed
        elif old != new:
            first = next((index for index, pair in enumerate(zip(old, new)) if pair[0] != pair[1]),
                         min(len(old), len(new)))
            problems.append("%s differs from line %d" % (name, first + 1))
    if len(leads) > MOST_LEADS:
        problems.append("%d clear leads changed, at most %d" % (len(leads), MOST_LEADS))
    return problems, leads


# SELF-TEST
# Each damaged copy of the grade's cases must fail: a changed pixel line, a
# changed 'at' step that is no clear lead, a missing file and an extra file.
def first_case(folder, exclude):
    return sorted(name for name in os.listdir(folder)
                  if name not in exclude and os.path.isfile(os.path.join(folder, name, "script.txt")))[0]


def change_line(path, pick):
    lines = read_lines(path)
    index = next(index for index, line in enumerate(lines) if pick(line))
    lines[index] += "1"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def self_test(base, grade, exclude):
    case = first_case(grade, exclude)
    damages = [
        ("changed pixel line", lambda copy: change_line(os.path.join(copy, case, "pixels.txt"),
                                                        lambda line: not line.startswith("#"))),
        ("changed 'at' step", lambda copy: change_line(os.path.join(copy, case, "script.txt"),
                                                       lambda line: line.startswith("at "))),
        ("missing file", lambda copy: os.remove(os.path.join(copy, case, "events.txt"))),
        ("extra file", lambda copy: open(os.path.join(copy, case, "notes.txt"), "w").close()),
    ]
    with tempfile.TemporaryDirectory() as scratch:
        for what, damage in damages:
            copy = os.path.join(scratch, what.replace(" ", "_").replace("'", ""))
            shutil.copytree(grade, copy, ignore=shutil.ignore_patterns(*exclude))
            damage(copy)
            problems, _ = compare(base, copy, exclude)
            if not problems:
                print("FAIL  self-test: %s in %s was not caught" % (what, case))
                return False
            print("self-test: %s in %s caught: %s" % (what, case, problems[0]))
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release cases")
    parser.add_argument("--grade", required=True, help="grade cases")
    parser.add_argument("--exclude", nargs="*", default=[], help="folders of either left out")
    parser.add_argument("--self-test", action="store_true", help="damaged copies of the grade's cases must fail")
    args = parser.parse_args()

    if args.self_test and not self_test(args.base, args.grade, args.exclude):
        return 1
    problems, leads = compare(args.base, args.grade, args.exclude)
    for problem in problems:
        print("FAIL  %s" % problem)
    if problems:
        return 1
    for lead in leads:
        print("lead  %s" % lead)
    print("PASS  %s: the cases of %s, changed only in clock steps and in %d of %d clear leads"
          % (args.grade, args.base, len(leads), MOST_LEADS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
