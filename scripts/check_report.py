# =====================================================================
# check_report.py : item lines, pending rows and exit codes
# =====================================================================

import fnmatch
import os
import sys
import traceback


class Report:
    """Collects one line per item. Exit 0 passes, 1 is a miss, 2 could not run."""

    def __init__(self, name, pending_path=None):
        self.name = name
        self.failed = []
        self.pending_rows = {}
        self.pending_used = set()
        self.count = 0
        self.skipped = 0
        if pending_path:
            self._read_pending(pending_path)

    def _read_pending(self, path):
        if not os.path.isfile(path):
            return
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if not words or words[0].startswith("#") or ":" in words[0]:
                    continue
                self.pending_rows[words[0]] = words[1].strip() if len(words) > 1 else ""

    def item(self, key, passed, text):
        key = f"{self.name}_{key}"
        if ":" in key or " " in key:
            raise ValueError(f"item key {key!r} holds a colon or a space")
        self.count += 1
        if passed:
            status = "PASS"
        elif any(fnmatch.fnmatchcase(key, row) for row in self.pending_rows):
            status = "OPEN"
            self.pending_used.update(row for row in self.pending_rows if fnmatch.fnmatchcase(key, row))
        else:
            status = "FAIL"
            self.failed.append(key)
        print(f"{status:<5} {key:<28} {text}", flush=True)

    def not_applicable(self, key, reason):
        key = f"{self.name}_{key}"
        self.count += 1
        self.skipped += 1
        print(f"{'N/A':<5} {key:<28} {reason}", flush=True)

    def finish(self):
        own = [key for key in self.pending_rows if key.startswith(self.name + "_")]
        for key in own:
            if key not in self.pending_used:
                self.count += 1
                self.failed.append(key)
                print(f"{'FAIL':<5} {key:<28} pending row matches no failing item, so it must go", flush=True)
        if self.count == 0:
            print(f"CHECK ERROR {self.name}: no item was judged", flush=True)
            return 2
        if self.failed:
            print(f"CHECK FAIL {self.name}: {' '.join(self.failed)}", flush=True)
            return 1
        if self.pending_used:
            print(f"CHECK OPEN {self.name}: {' '.join(sorted(self.pending_used))} pending", flush=True)
            return 0
        print(f"CHECK PASS {self.name}: {self.count - self.skipped} items passed, {self.skipped} not applicable",
              flush=True)
        return 0


def run(name, body):
    """Runs a check body; a crash or an unreadable input is an error, never a pass."""
    try:
        status = body()
    except Exception as error:
        traceback.print_exc(file=sys.stderr)
        print(f"CHECK ERROR {name}: {error}", flush=True)
        status = 2
    sys.exit(status)
