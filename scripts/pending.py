"""Open items of the pending list, shared by the project's own checks."""


def read_pending(path):
    """Return {key: reason} from a pending list of 'key  reason' rows."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL cannot read the pending list {path}: {error.strerror}")
    rows = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise SystemExit(f"FAIL {path}:{number}: a row needs a key and a reason")
        rows[fields[0]] = fields[1]
    return rows


def report_misses(misses, pending, pending_path):
    """Print one MISS line for each (key, text) and return how many are not listed."""
    unlisted = 0
    for key, text in misses:
        if key in pending:
            print(f"MISS {key} {text} (listed in {pending_path})")
        else:
            print(f"MISS {key} {text}")
            unlisted += 1
    return unlisted
