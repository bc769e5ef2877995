# Hand-off view comparison
import argparse
import hashlib
import os
import re
import shutil
import sys
import tempfile

SUMS = "sha256.txt"
SUM_LINE = re.compile(r"([0-9a-f]{64}) [ *](\S.*)")


class SumsError(Exception):
    pass


def read_sums(folder):
    path = os.path.join(folder, SUMS)
    if not os.path.isfile(path):
        raise SumsError(f"{path} is missing, run make handoff-sums in that build")
    sums = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            match = SUM_LINE.fullmatch(line)
            if not match:
                raise SumsError(f"{path}:{number}: unreadable line '{line}'")
            digest, name = match.groups()
            if os.path.isabs(name) or ".." in name.split("/"):
                raise SumsError(f"{path}:{number}: {name} lies outside the folder")
            if name in sums:
                raise SumsError(f"{path}:{number}: {name} is listed twice")
            sums[name] = digest
    if not sums:
        raise SumsError(f"{path} lists no views")
    return sums


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for chunk in iter(lambda: view.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def compare(first, second):
    failures = []

    # Read both listings
    listed = {}
    for label, folder in (("A", first), ("B", second)):
        print(f"compare-views: {label} is {folder}")
        try:
            listed[label] = read_sums(folder)
        except SumsError as error:
            failures.append(str(error))
            print(f"compare-views: FAIL, {error}")
    if failures:
        return failures

    # Check every view against its own listing, then across the builds
    names = list(listed["A"]) + [name for name in listed["B"] if name not in listed["A"]]
    same = 0
    for name in names:
        problems = []
        found = {}
        for label, folder in (("A", first), ("B", second)):
            if name not in listed[label]:
                problems.append(f"not listed in {label}")
                continue
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                problems.append(f"missing in {label}")
                continue
            found[label] = file_sum(path)
            if found[label] != listed[label][name]:
                problems.append(f"{label} does not match its {SUMS}")
        if not problems and found["A"] != found["B"]:
            problems.append(f"differs, A {found['A'][:12]} B {found['B'][:12]}")
        if problems:
            failures.append(f"{name} " + ", ".join(problems))
            print(f"compare-views: {name} " + ", ".join(problems))
        else:
            same += 1
            print(f"compare-views: {name} same {found['A'][:12]}")

    if failures:
        print(f"compare-views: FAIL, {len(failures)} of {len(names)} views not the same")
    else:
        print(f"compare-views: PASS, {same} views the same")
    return failures


def flip_byte(path):
    with open(path, "r+b") as view:
        view.seek(os.path.getsize(path) // 2)
        value = view.read(1)[0]
        view.seek(-1, os.SEEK_CUR)
        view.write(bytes([value ^ 0x01]))


def self_test(folder):
    sums = read_sums(folder)
    view = next(iter(sums))
    with tempfile.TemporaryDirectory(prefix="compare_views_") as scratch:
        # Copy the listed views and their listing
        copy = os.path.join(scratch, "copy")
        os.makedirs(copy)
        print(f"self-test: copying {len(sums)} views of {folder}")
        for name in [SUMS] + list(sums):
            target = os.path.join(copy, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(os.path.join(folder, name), target)
        view_path = os.path.join(copy, view)
        sums_path = os.path.join(copy, SUMS)
        with open(sums_path) as listing:
            listing_text = listing.read()

        # Undo each fault after its case, so each case holds one fault
        def alter_and_relist():
            flip_byte(view_path)
            with open(sums_path, "w") as listing:
                listing.write(listing_text.replace(sums[view], file_sum(view_path)))

        def restore_view():
            flip_byte(view_path)
            with open(sums_path, "w") as listing:
                listing.write(listing_text)

        def drop_view():
            os.rename(view_path, view_path + ".hidden")

        def return_view():
            os.rename(view_path + ".hidden", view_path)

        def garble_listing():
            with open(sums_path, "w") as listing:
                listing.write(listing_text + "not a checksum line\n")

        def restore_listing():
            with open(sums_path, "w") as listing:
                listing.write(listing_text)

        def drop_listing():
            os.remove(sums_path)

        cases = [
            ("an unaltered copy", None, None, None),
            (f"one byte of {view} altered and its sum listed", alter_and_relist, restore_view, f"{view} differs"),
            (f"one byte of {view} altered and its old sum kept", lambda: flip_byte(view_path), lambda: flip_byte(view_path),
             f"{view} B does not match"),
            (f"{view} missing", drop_view, return_view, f"{view} missing in B"),
            (f"an unreadable line in {SUMS}", garble_listing, restore_listing, "unreadable line"),
            (f"no {SUMS}", drop_listing, restore_listing, f"{SUMS} is missing"),
        ]
        judged = 0
        for what, fault, undo, expected in cases:
            print(f"self-test: {what}")
            if fault:
                fault()
            failures = compare(folder, copy)
            if undo:
                undo()
            if expected is None:
                right = not failures
            else:
                right = any(expected in failure for failure in failures)
            if right:
                judged += 1
            else:
                print(f"self-test: FAIL, {what} was judged wrongly")
    print(f"self-test: {judged} of {len(cases)} cases judged as they must be")
    return judged == len(cases)


parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="*")
parser.add_argument("--self-test", metavar="DIR")
arguments = parser.parse_args()
if arguments.self_test:
    try:
        sys.exit(0 if self_test(arguments.self_test) else 1)
    except SumsError as error:
        sys.exit(f"self-test: FAIL, {error}")
if len(arguments.folders) != 2:
    parser.error("give two hand-off folders, or --self-test DIR")
sys.exit(1 if compare(*arguments.folders) else 0)
