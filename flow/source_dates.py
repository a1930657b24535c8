"""Give each unchanged source file back the date it had at the last run, so that make redoes a stage
only when the content of its inputs changes.

A fresh checkout dates every file at the moment of the checkout, which makes every stage of a kept
build folder look stale. The record holds each file's SHA-256 and date from the last run. A file whose
content matches the record gets the recorded date back; a new or changed file keeps its own date and
its entry is renewed.

usage: python3 flow/source_dates.py RECORD [ROOT]
Prints one summary line. Exits non-zero, with the reason, when the file list or the record cannot be
read or written.
"""
import hashlib
import os
import subprocess
import sys


def source_files(root):
    """Tracked files from git where the root is a checkout's top, else every file outside build/ and .git/."""
    try:
        top = subprocess.run(["git", "-C", root, "rev-parse", "--show-toplevel"], capture_output=True, check=True)
        if os.path.realpath(top.stdout.decode().strip()) != os.path.realpath(root):
            raise OSError("not the top of a checkout")
        listing = subprocess.run(["git", "-C", root, "ls-files", "-z"], capture_output=True, check=True)
        names = [name for name in listing.stdout.decode().split("\0") if name]
    except (OSError, subprocess.CalledProcessError):
        names = []
        for folder, subfolders, files in os.walk(root):
            relative = os.path.relpath(folder, root)
            if relative == ".":
                subfolders[:] = [name for name in subfolders if name not in ("build", ".git")]
            names += [os.path.normpath(os.path.join(relative, name)) for name in files]
    # a tracked file deleted in the working tree is no input
    return sorted(name for name in names if os.path.isfile(os.path.join(root, name)))


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_record(path):
    record = {}
    if not os.path.exists(path):
        return record
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[1].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            record[fields[2]] = (fields[0], int(fields[1]))
    return record


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: python3 flow/source_dates.py RECORD [ROOT]")
    record_path = sys.argv[1]
    root = sys.argv[2] if len(sys.argv) == 3 else "."
    try:
        record = read_record(record_path)
    except ValueError as error:
        sys.exit(f"source_dates: FAIL, {error}")
    names = source_files(root)
    if not names:
        sys.exit(f"source_dates: FAIL, no source files found under {root}")

    restored = changed = 0
    entries = []
    for name in names:
        path = os.path.join(root, name)
        sha = digest(path)
        stat = os.stat(path)
        date = stat.st_mtime_ns
        if name in record and record[name][0] == sha:
            if date > record[name][1]:
                os.utime(path, ns=(stat.st_atime_ns, record[name][1]))
                date = record[name][1]
                restored += 1
        else:
            changed += 1
        entries.append(f"{sha}\t{date}\t{name}\n")

    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    temporary = f"{record_path}.{os.getpid()}"
    with open(temporary, "w") as handle:
        handle.writelines(entries)
    os.replace(temporary, record_path)
    print(f"source dates: {len(names)} files, {changed} new or changed, {restored} given back their recorded date")


if __name__ == "__main__":
    main()
