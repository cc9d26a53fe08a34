# ==============================================================================
# grt_overflow.py : global-route overflow gate before detailed routing
# ==============================================================================

import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: grt_overflow.py 5_1_grt.log")
        sys.exit(2)
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"FAIL  cannot read {sys.argv[1]}: {error}")
        sys.exit(1)

    # The last congestion table of the log is the one after repair
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M)
    if not totals:
        print("FAIL  no congestion table in the global-route log")
        sys.exit(1)
    most_horizontal, most_vertical, total = (int(value) for value in totals[-1])
    print(f"global-route overflow {total} (largest {most_horizontal} horizontal, {most_vertical} vertical)")
    sys.exit(1 if total else 0)


main()
