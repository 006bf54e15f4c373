#!/usr/bin/env python3
# Hand-off manifest
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"manifest.py: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


handoff, copied = Path(sys.argv[1]), Path(sys.argv[2])

# Collect each file's source: FILE=SOURCE arguments, and the lines that the SPEF copies wrote
sources = {}
for argument in sys.argv[3:]:
    file, separator, source = argument.partition("=")
    if not separator or not source:
        fail(f"argument {argument!r} is not FILE=SOURCE")
    sources[file] = source
for listing in sorted(copied.glob("*.tsv")):
    for line in listing.read_text().splitlines():
        file, source = line.split("\t", 1)
        sources[file] = source

# Every delivered file needs a source, and every source a file
delivered = sorted(str(path.relative_to(handoff)) for level in ("sgr_core", "sgr_chip")
                   for path in (handoff / level).rglob("*") if path.is_file())
unlisted = sorted(set(delivered) - set(sources))
absent = sorted(set(sources) - set(delivered))
if unlisted:
    fail(f"no source given for {', '.join(unlisted)}")
if absent:
    fail(f"missing in {handoff}: {', '.join(absent)}")
empty = [file for file in delivered if (handoff / file).stat().st_size == 0]
if empty:
    fail(f"empty: {', '.join(empty)}")

# Name the commit, and say whether the checkout differs from it
commit = git("rev-parse", "HEAD").strip()
changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
lines = [
    "# asolo-sgr hand-off",
    f"# commit\t{commit}",
    f"# tree\t{'dirty: ' + str(len(changed)) + ' tracked files differ from the commit' if changed else 'clean'}",
]
lines += [f"# changed\t{line[3:]}" for line in changed]

# Name the final files read, with the hashes that the stamps hold
for stamp in sorted(copied.parent.glob("*.stamp")):
    for line in stamp.read_text().splitlines():
        digest, path = line.split(maxsplit=1)
        lines.append(f"# input\t{path}\t{digest}")
lines += [
    f"# written\t{datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
    "file\tbytes\tsha256\tsource",
]

# List every file with its size and hash
for file in delivered:
    path = handoff / file
    print(f"hashing {file}", flush=True)
    lines.append(f"{file}\t{path.stat().st_size}\t{sha256(path)}\t{sources[file]}")
(handoff / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")
print(f"wrote {handoff / 'MANIFEST.tsv'}: {len(delivered)} files, commit {commit[:12]}, tree {'dirty' if changed else 'clean'}")
