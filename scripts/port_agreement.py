import re
import sys
from pathlib import Path

USAGE = "usage: python3 scripts/port_agreement.py PORT_REPORT SIGNOFF_TIMING_FOLDER PORT [LIMIT_PS]"
HEADER = re.compile(r"^# worst (setup|hold) path of each port, mode (\S+), corner (\S+), parasitics ")
LINE = re.compile(r"^\s*\d+\s+(-?\d+\.\d+)\s+(\S+)\s+(input|output)\s")


def miss(text):
    print(f"MISS: {text}")
    sys.exit(1)


def report_slack(path, port):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        miss(f"cannot read the port report {path}: {error}")
    header = HEADER.match(lines[0]) if lines else None
    if not header:
        miss(f"{path} is no port report (no header line)")
    check, mode, corner = header.groups()
    slacks = [float(found.group(1)) for found in map(LINE.match, lines[2:]) if found and found.group(2) == port]
    if len(slacks) != 1:
        miss(f"{path} has {len(slacks)} lines of {port}, not one")
    return check, mode, corner, slacks[0]


# the sign-off's facts: slack, side, role, at a port, slack in ns, endpoint, startpoint
def signoff_slack(folder, check, port):
    facts = Path(folder) / "sta.tsv"
    side = {"setup": "max", "hold": "min"}[check]
    ends, starts = [], []
    try:
        stream = facts.open()
    except OSError as error:
        miss(f"cannot read the sign-off's facts {facts}: {error}")
    with stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7 or fields[1] != side:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                miss(f"{facts}: unparsed slack line: {line.strip()}")
            if fields[5] == port:
                ends.append(slack)
            elif fields[6] == port:
                starts.append(slack)
    found = ends or starts
    if not found:
        miss(f"{facts} holds no {check} slack of {port}")
    return min(found), facts


def main():
    if len(sys.argv) not in (4, 5):
        print(USAGE)
        miss("wrong number of arguments")
    report, folder, port = sys.argv[1:4]
    try:
        limit = float(sys.argv[4]) if len(sys.argv) == 5 else 5.0
    except ValueError:
        miss(f"limit {sys.argv[4]} is no number")
    check, mode, corner, slack = report_slack(report, port)
    parts = Path(folder).resolve().parts
    if len(parts) < 2 or parts[-2] != mode or not parts[-1].startswith(corner + "_"):
        miss(f"{folder} is not the sign-off's timing of mode {mode} at corner {corner}")
    reference, facts = signoff_slack(folder, check, port)
    gap = 1000.0 * (slack - reference)
    verdict = "pass" if abs(gap) <= limit else "FAIL"
    print(f"port_agreement: {port} {check} {mode} {corner}: report {slack:.3f} ns, sign-off {reference:.6f} ns "
          f"({facts}), difference {gap:+.1f} ps, limit {limit:g} ps: {verdict}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
