#!/usr/bin/env python3
# ==========================================================================
# deadline_before.py
# Overrun deadline sweep on sources without the repair
# ==========================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

RUN = "+test=overrun_deadline"


def main():
    parser = argparse.ArgumentParser(description="Runs the deadline sweep alone and expects it to fail")
    parser.add_argument("--config", required=True, help="sign-off configuration of the sources")
    parser.add_argument("--design", required=True, help="its design file")
    parser.add_argument("--sources", help="OLD=NEW, a path prefix of the design file's RTL to replace")
    parser.add_argument("--gates", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", choices=["fail", "pass"], default="fail")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Design file with the sweep as its only run
    design = json.load(open(arguments.design))
    if arguments.sources:
        old, new = arguments.sources.split("=", 1)
        design["files"] = [new + name[len(old):] if name.startswith(old) else name for name in design["files"]]
    design["bench"]["plusargs"] = [RUN]
    design_path = out / "design.json"
    json.dump(design, open(design_path, "w"), indent=2)

    text = open(arguments.config).read()
    text, count = re.subn(r'(?m)^design = .*$', 'design = "%s"' % design_path, text)
    if count != 1:
        sys.exit("deadline_before: %s has no design line" % arguments.config)
    config_path = out / "config.toml"
    open(config_path, "w").write(text)

    result = subprocess.run(["signoff", "run", str(config_path), "--only", "design,bench", "--out",
                             str(out / "signoff")], capture_output=True, text=True)
    open(out / "signoff.log", "w").write(result.stdout + result.stderr)
    log_path = out / "signoff" / "bench" / ("run.%s.log" % RUN.lstrip("+"))
    if not log_path.exists():
        sys.exit("deadline_before: no log of the sweep in %s" % out)
    log = open(log_path).read()

    last_gate = arguments.gates - 1
    failed = re.findall(r"CHECK release at last pair \+ (\d+)\s+FAILED", log)
    errors = re.findall(r"ERROR\s+(.*)", log)
    summary = re.search(r"releases \d+ to \d+: .*", log)
    summary = summary.group(0) if summary else "no summary line"
    wrong_gate = [line for line in errors if not re.search(r"gate %d bin (2[4-9]|3[01]) " % last_gate, line)]

    if arguments.expect == "pass":
        if result.returncode != 0 or "BENCH PASS" not in log or failed:
            print("deadline_before: FAIL, the sweep fails on these sources: %s" % summary)
            sys.exit(1)
        print("deadline_before: PASS, the sweep passes on these sources: %s" % summary)
        return

    # Without the repair the sweep must fail, and only at the last gate's
    # bins of hypothesis 3, where the profile of pulse 0 is lost.
    if result.returncode == 0 or "BENCH FAIL" not in log or not failed:
        print("deadline_before: FAIL, the sweep passes on sources without the repair: %s" % summary)
        sys.exit(1)
    if wrong_gate:
        print("deadline_before: FAIL, errors outside bins 24 to 31 of gate %d: %s" % (last_gate, wrong_gate[0]))
        sys.exit(1)
    print("deadline_before: PASS, the sweep fails without the repair at releases %s, %d errors, all in bins "
          "24 to 31 of gate %d; %s" % (" ".join(failed), len(errors), last_gate, summary))


if __name__ == "__main__":
    main()
