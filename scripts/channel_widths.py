# ============================================================================
# channel_widths.py  Channels between the slices of the top column
# ============================================================================

import argparse

from layout_db import CheckError, micron, open_layout, run, slice_instances

LIMIT_UM = 12.0


def check(arguments):
    block, stage = open_layout(arguments.database)
    slices = slice_instances(block)
    if len(slices) < 2:
        raise CheckError(f"{block.getName()} holds {len(slices)} slices, so no channel between slices")

    findings = []
    widths = []
    for below, above in zip(slices, slices[1:]):
        low, high = below.getBBox(), above.getBBox()
        pair = f"{below.getName()} to {above.getName()}"
        if high.xMin() >= low.xMax() or high.xMax() <= low.xMin():
            findings.append(f"{pair}: {above.getName()} does not stand above {below.getName()}")
        width = micron(block, high.yMin() - low.yMax())
        widths.append(width)
        if width < 0:
            findings.append(f"{pair} {width:.3f} um, overlap")
        elif width > arguments.limit:
            findings.append(f"{pair} {width:.3f} um, too wide")

    for finding in findings[1:]:
        print(f"channel_widths: {finding}")
    figure = f"{len(widths)} channels of {min(widths):.3f} to {max(widths):.3f} um (limit {arguments.limit:g} um)"
    if findings:
        print(f"channel_widths FAIL {block.getName()} ({stage}): {findings[0]}; {figure}")
        return False
    print(f"channel_widths PASS {block.getName()} ({stage}): {figure}")
    return True


parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--limit", type=float, default=LIMIT_UM)
run("channel_widths", lambda: check(parser.parse_args()))
