#!/usr/bin/env python3
# Hand-off copy of a sign-off run's SPEF
import hashlib
import json
import shutil
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"spef.py: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


run, corner, database, target = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3]), Path(sys.argv[4])
spef = run / "parasitics" / f"{corner}.spef"
report = run / "report.json"
for path in (spef, report, database):
    if not path.is_file():
        fail(f"missing {path}")

# Read the run's verdict and the inputs it recorded
try:
    record = json.loads(report.read_text())
    name, verdict, inputs = record["name"], record["verdict"], record["inputs"]
except (ValueError, KeyError) as error:
    fail(f"cannot read the run's name, verdict and inputs from {report}: {error}")
if record.get("early"):
    fail(f"{run} is an early run, which extracts nothing from the final layout")

# Check that the run extracted the database that is handed off. The run records the hash of every input inside the
# checkout; where it recorded no database of that name, the SPEF must at least be newer than the database.
database_hash = sha256(database)
recorded = {path: digest for path, digest in inputs.items() if Path(path).parts[-2:] == database.parts[-2:]}
if database_hash in recorded.values():
    match = "database hash recorded by the run"
elif recorded:
    fail(f"run {name} in {run} was made on another {'/'.join(database.parts[-2:])} ({', '.join(recorded)}), not on {database}; "
         "run its sign-off again")
elif spef.stat().st_mtime > database.stat().st_mtime:
    match = "run records no database hash; SPEF newer than the database"
else:
    fail(f"{spef} is older than {database} and run {name} records no database hash; run its sign-off again")

# Copy, and print the source line for the manifest
target.parent.mkdir(parents=True, exist_ok=True)
shutil.copyfile(spef, target)
print(f"copied {spef} to {target} (run {name}, {verdict}, {match})", file=sys.stderr)
print(f"{target.parent.parent.name}/{target.parent.name}/{target.name}\t"
      f"{spef} from sign-off run {name} (verdict {verdict}, {match}, database sha256 {database_hash[:16]})")
