"""Summarises the detailed-routing calls of an OpenROAD log: for each call, the antenna repair
ahead of it, the violations after each iteration and the call's elapsed time.

usage: route_log_summary.py LOG [LOG ...]

A record of how a stage spent its time, not a check. A log with no detailed routing, or with a
call that does not end (a stopped run), is reported and makes the exit status 1."""
import re, sys

def seconds(text):
    h, m, s = (int(v) for v in text.split(":"))
    return 3600 * h + 60 * m + s

failed = False
for path in sys.argv[1:]:
    lines = open(path, errors="replace").read().splitlines()
    calls, call, pending = [], None, {"nets": None, "diodes": 0}
    last_elapsed = None
    for line in lines:
        m = re.search(r"ANT-0002\] Found (\d+) net violations", line)
        if m and call is None:
            pending["nets"] = int(m.group(1))
        m = re.search(r"Inserted (\d+) diodes", line)
        if m and call is None:
            pending["diodes"] += int(m.group(1))
        if "DRT-0194] Start detail routing" in line:
            call = {"violations": [], "start": last_elapsed, **pending}
            pending = {"nets": None, "diodes": 0}
        m = re.search(r"DRT-0199\]\s+Number of violations = (\d+)", line)
        if m and call is not None:
            call["violations"].append(int(m.group(1)))
        m = re.search(r"DRT-0267\] cpu time = \S+, elapsed time = (\S+),", line)
        if m:
            last_elapsed = seconds(m.group(1))
            if call is not None:
                call.setdefault("iteration_seconds", []).append(last_elapsed)
        if "DRT-0198] Complete detail routing" in line and call is not None:
            call["done"] = True
        m = re.search(r"DRT-0267\] cpu time = \S+, elapsed time = (\S+),", line)
        if m and call is not None and call.get("done"):
            # The line after DRT-0198 reports the whole call.
            call["total"] = seconds(m.group(1))
            calls.append(call)
            call = None
    if not calls and call is None:
        print(f"ROUTE-LOG FAIL {path}: no detailed routing")
        failed = True
        continue
    print(f"== {path}: {len(calls)} detailed routing calls, {sum(c['total'] for c in calls) / 60:.1f} min in them")
    for k, c in enumerate(calls, 1):
        ahead = f"antenna nets {c['nets']}" if c["nets"] is not None else "no antenna report"
        print(f"call {k}: {ahead}, {c['diodes']} diodes inserted ahead; {len(c['violations'])} iterations,"
              f" {c['total'] / 60:.1f} min; violations {' '.join(str(v) for v in c['violations'])}")
    if call is not None:
        print(f"ROUTE-LOG FAIL {path}: call {len(calls) + 1} does not end, the log stops after"
              f" {len(call['violations'])} iterations; violations {' '.join(str(v) for v in call['violations'])}")
        failed = True
sys.exit(1 if failed else 0)
