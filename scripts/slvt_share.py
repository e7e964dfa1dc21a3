# ============================================================================
# slvt_share.py  Share of SLVT standard cells at one level
# ============================================================================

import argparse
import re
from collections import Counter

from layout_db import CheckError, open_layout, run

LIMIT_PERCENT = 32.0

THRESHOLD  = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES      = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL   = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
FILL_NAMES = ("TAPCELL", "FILLER", "DECAP")


def check(arguments):
    block, stage = open_layout(arguments.database)
    counts = Counter()
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            continue

        # Taps, fill and decaps carry no logic
        if master.getType() in PHYSICAL or master.getName().startswith(FILL_NAMES):
            continue

        match = THRESHOLD.search(master.getName())
        if match is None:
            raise CheckError(f"{instance.getName()}: no threshold voltage in cell name {master.getName()}")
        counts[NAMES[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"{arguments.database} holds no standard cell")
    share = 100.0 * counts["SLVT"] / total
    split = ", ".join(f"{name} {counts[name]}" for name in ("RVT", "LVT", "SLVT"))
    passed = share <= arguments.limit
    verdict = "PASS" if passed else "FAIL"
    excess = "" if passed else ", above the limit"
    print(f"slvt_share {verdict} {block.getName()} ({stage}): SLVT {share:.1f}% of {total} standard cells"
          f"{excess} (limit {arguments.limit:g}%; {split})")
    return passed


parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent of standard cells")
run("slvt_share", lambda: check(parser.parse_args()))
