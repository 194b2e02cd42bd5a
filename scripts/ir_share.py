#!/usr/bin/env python3
"""Worst static drop per rail over the ir checks of several sign-off reports, against the
block's share of the supply (percent)."""
import json
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: ir_share.py SHARE_PCT REPORT.json...")
    share = float(sys.argv[1])
    worst = {}
    for path in sys.argv[2:]:
        try:
            items = json.load(open(path))["checks"]["ir"]["items"]
        except (OSError, KeyError, ValueError) as error:
            print("ir_share: %s has no ir items (%s)" % (path, error))
            return 1
        for item in items:
            match = re.match(r"drop/(\w+)$", item["name"])
            value = re.match(r"([0-9.]+) % .*?, ([0-9.]+) mV", item["text"])
            if not match or not value:
                print("ir_share: unread item %s in %s" % (item, path))
                return 1
            rail = match.group(1)
            pct, mv = float(value.group(1)), float(value.group(2))
            if pct > worst.get(rail, (0.0, 0.0, ""))[0]:
                worst[rail] = (pct, mv, path)
    if set(worst) != {"VDD", "VSS"}:
        print("ir_share: rails found %s, expected VDD and VSS" % sorted(worst))
        return 1
    failed = 0
    for rail, (pct, mv, path) in sorted(worst.items()):
        verdict = "within" if pct <= share else "OVER"
        failed |= pct > share
        print("ir_share: %s worst %.3f%% (%.2f mV), %s the block's %.1f%%, in %s" % (rail, pct, mv, verdict, share, path))
    return failed


if __name__ == "__main__":
    sys.exit(main())
